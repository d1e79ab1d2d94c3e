Slip ECO
========

Release 1.1 left one functional finding open (design review, RV-5). A slip request that a check unit sends in
the first cycle after a LANE_MAP write that moves it goes through the new map, because lane_permute takes
the registered slip through the current lane_map and rx_regs updates lane_map and restart at the same edge.
The request then moves the new source, and a locked unit reading that source loses lock.

Release 1.2 closes it as a functional ECO on release 1.1's routed database. The interface specification now
rules on every cycle round a map write (Lane processing, Slip requests across a map write): the request of
the moved unit's last compare before the write is dropped, and no physical lane takes it.

Test first
----------

The bench patch (eco/slip/bench.patch) adds ``+test=map_slip`` and changes the restart trial of
``+test=idle_loss`` so that its writes also land on lane 3's slip cycle, with lane 3's new source read by a
locked lane. ``+test=map_slip`` moves lane 3, one slip due, onto locked lane 4's source and off it again,
moves lanes 3 and 6 onto source 4 in one write, and changes lane 3's ORDER by a CHECK write, each with the
write swept over the cycles round the slip (-4 to +4 for the moves, -1 to +1 for the duplicate entry, -2 to
+2 for the CHECK write). Lane 5 moves with every write and its lock record places the write, so each offset
is hit exactly once. Every record of the lanes involved is predicted, and a marker bit afterwards checks
each source's offset.

On release 1.1's RTL both tests fail (eco/slip/release_1_1_bench.txt holds the bench's lines)::

    ERROR 1546.255 ns [map_slip] main offset 0 (lane 3 compare at ts 1250, new map from ts 1253): lane 4 wrote loss ts 1256 pos 0 count 31, not expected
    ERROR 4898.204 ns [idle_loss] restart: lane 7 wrote loss ts 4990 pos 1 count 23 after a map write moved lane 3 onto locked lane 7's source 371 cycles into its hunt, in its slip cycle

With the RTL patch every run of design.json passes, ``+test=map_slip`` and ``+test=idle_loss`` for seeds 1
to 24 as well. Two spoiled copies of the patched RTL fail it: one that drops the slip for a CHECK write too,
and one that sends the last cycle's slip to the old source.

The RTL change
--------------

eco/slip/rtl.patch touches three files and adds no flop. rx_regs forms ``moving``, one bit a logical lane,
from the write decode, the write data and the current lane_map, the same term that feeds the restart
register. lane_check registers ``relock & ~moving`` as its slip. The relock loop keeps its 7 cycles.

The ECO stage
-------------

``make slip-eco`` applies both patches to a copy under build/ripple_lm/slip/src, synthesizes the copy with
its own copy of flow/synth.tcl, and runs two steps on the notch ECO's database.

- scripts/slip_patch.py compares the routed netlist with the patched one. Registers, RAMs, clock gates
  and ports keep their names, and their outputs are the free inputs of a random simulation of both. A
  register or RAM input that simulation finds different is changed, and z3 proves every other one equal.
  The patch is the new netlist's cone behind each changed input, cut at every net that the routed netlist
  already has, each cut proved equal by z3. tests/cases/slip_patch_cases.sh holds its bad inputs.
- flow/slip_eco.tcl adds the cells, moves the changed inputs, removes the gates that are left without a
  load, places each new cell in the nearest run of fill or free sites near its cone with every other cell
  left where it is, fills the gaps, routes the changed nets and writes the database, DEF, GDS, SPEF and
  netlist.

From build/ripple_lm/slip_eco/patch.rpt::

    changed register and macro inputs: 8 (1 of them found only by the proof)
    register and macro inputs proved unchanged: 23404
    cuts proved equal: 45
      u_check[0].u_unit/slip_reg/D: u_check[0].u_unit/_0308_ -> slip_eco_net_1
    cells added: 21

Random simulation with 65,536 patterns found lane 0 to 6, and the proof found lane 7. With 8,192 patterns
it had found four lanes, because ``moving`` is true only for one address and data that differ from the
map. Each lane gains an OA211 and an inverter, and lanes 2 and 3 need 5 cells for their move terms, which
the old netlist has no equal for. Each lane loses the OA21 that drove the old D input, and its net.

The first routing, with the patch's nets given new wires and every other net left as routed, ended with 0
violations after four passes (184, 7, 4, 0). It moved 5 other nets to clear its own violations against
the new wires, and it wrote every net of the clock trunks' non-default rule back without the TAPER flag
on 2,009 segments, which widens them to the rule. The signoff ``[frozen]`` check saw those as new trunk
wires on M2. The stage now copies the 117 trunk nets' wires back from the start database after routing,
and the DEF comparison finds no trunk net changed.

From build/ripple_lm/slip_eco/changes.rpt (scripts/slip_changes.py, notch ECO DEF against slip ECO DEF)::

    cells added: 52 (21 logic, 31 fill)
    cells removed: 81 (8 logic, 73 fill)
    cells changed in master, place or orientation: 0 (0 logic, 0 fill)
    nets added: 21
    nets removed: 8
    nets with other connections: 44
    nets with the same connections and other wiring: 5
    nets that differ only in the TAPER flag of their wires: 0
    special nets changed: 0

The 5 nets that the router moved are locked[2], u_check[1].u_unit/_0772_, u_check[5].u_unit/_0003_,
u_check[6].u_unit/_0033_ and u_check[7].u_unit/_0749_. They are listed, with every other changed cell and
net, under ``[frozen]`` except in signoff/ripple_lm_slip.toml. In route-r13 the stage took 14 minutes on 8
threads, most of it in detailed routing, after 51 s of synthesis and 27 s for the patch.

Sign-off
--------

signoff/ripple_lm_slip.toml includes the locked limits. Its design is the patched copy, its files the
patched synthesis and the ECO's database, and its ``[frozen]`` table starts from release 1.1's database and
keeps the netlist, placement, base layers, clock tree, ports, pins, pin order, outline and the wiring of
M1 to M9 but for the listed changes. Its goals bound the patch at what it needs: cells added 21, removed 8,
resized 0, moved 0, nets rerouted 78.

The recording run on slip-r2 failed one check, the design's::

    FAIL  design       13 of 14 items passed, 166 s
            fail bench/runs: 13 runs (at most 12)

Sign-off allows the bench twelve runs. The map_slip trials now follow the restart trial inside
``+test=idle_loss +seed=8``, after a second reset, and ``+test=map_slip`` still runs them alone. With that,
``signoff run signoff/ripple_lm_slip.toml --release`` on slip-r2 gave SIGNOFF PASS (31 checks passed, the
record among them, nothing pending), in 22 minutes, and a second ``--record`` run gave SIGNOFF PASS (30
checks) and wrote the same figures to runs/signoff.csv. Among the checks:

- equiv, against the patched synthesis, passes (6 of 6 items), and rtl, against the patched RTL, passes.
- ``[frozen]`` passes (26 of 26 items) with cells added 21, removed 8, resized 0, moved 0 and nets
  rerouted 78, and the five goals pass.
- The bench (12 runs), coverage (99.46% of lines, 99.05% of branches), mutants (29 of 30, 20 of 20), gate
  simulation of both netlists, crossings, DRC (58 windows), LVS, routing, the grid and IR drop (2.218% on
  VSS, unchanged) pass.

Every own check passes on the ECO's database and the patched copy: the unit and reset checks, the bench
carry and the bench at RECORDS_PER_CYCLE 3 and 4, scan shift and the OCC check on the ECO's netlist, the
floorplan check (region densities printed, not judged, since their limit holds at placement), cells,
power sources, clocks, the views and their check, and the Notch table, which equals release 1.1's.

Clean run
---------

Run route-r13 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of 57b6fb3, with
build/ linked to an empty folder. It took 3 h 26 min on 8 threads. It built every stage of release 1.0, the
notch ECO and the slip ECO. Every database up to the notch ECO equals route-r12's, and the slip ECO's plan,
database and DEF equal slip-r2's. Its last lines::

    pass  signoff (800 s)
            SIGNOFF PASS ripple_lm: 31 passed; not applicable: antenna, rebuilt, levels
    pass  slip_signoff (896 s)
            SIGNOFF PASS ripple_lm_slip: 31 passed; not applicable: antenna, rebuilt, levels
    27 passed, 0 failed

Release 1.1 against release 1.2
-------------------------------

The table comes from route-r13, which judged both releases in one build, and equals the same comparison of
notch-r1 with slip-r2. Clock insertion and skew are unchanged to 0.1 ps, and so is IR drop. Setup at SS improves by 1.1 ps and
hold at SS in func reads 4.9 ps lower, at rx_data_1[19]. That path did not change. The SDC gives the input
budgets a -reference_pin at the register nearest the tree's mean arrival, the mean moved by 0.01 ps, and
the chosen register changed from u_lane[6].u_deskew/word_out[1]_reg (clock at 798.3 ps) to
u_counters[5].u_unit/errors_snap[20]_reg (793.4 ps), so every input's hold at SS moved with it.

.. include:: 12_slip_compare.rst

The full list of changed cells and nets is in 12_slip_changes.txt.

Not checked
-----------

- DRC samples 58 of 289 windows. The release run on slip-r2 drew windows that hold 2 of the 21 new cells.
  Eight more draws (``--only drc --seed`` 1 to 8, all passing) ran the deck on windows that hold 20 of
  them. The window of slip_eco_8, an AO22 at (61.2, 67.8) um, was never drawn.
- The map_slip trials run inside one run after a second reset, so their timestamps restart.
- The views check holds the ports to rtl/ripple_lm.sv rather than to the patched copy. The patch changes
  no port.
