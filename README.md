# RIPPLE-LM

RIPPLE-LM is the eight-lane dual-edge lane merger and error logger of a bit-error-ratio tester ASIC. It
captures each 53.125 Gb/s PAM4 lane as two 24-bit half-words per clk_rx cycle, deskews and aligns the
lanes, puts them in logical order and checks 384 bits every cycle against self-synchronizing PRBS7 to
PRBS31 references. Errors are counted per lane and logged as 64-bit records in a 1,024-record log that is
read out over AXI4-Stream. Configuration goes over a byte-wide register ring. The block is one flat level,
`ripple_lm`, in ASAP7 at 1.107 GHz (clk_rx), with clk_sys at 1.0 GHz, clk_ring at 200 MHz and clk_scan at
100 MHz, in the modes func, shift and capture. Release 2.0, the 56G grade, is the same block for 56.25 Gb/s
lanes, with clk_rx at 1.172 GHz (853 ps), laid out anew in the same outline and pins.

![56G grade layout, trim stage database of run g56-r2](runs/g56_r2_layout.png)

The picture is the 56G grade's layout, the last database of run g56-r2 (its PHY window trim stage): the L
outline with the PLL's notch and its keep-out (hatched), the twelve RAMs in grey, the cells coloured by
unit, and the clk_rx, clk_sys and ring/scan clock trees drawn over them. Release 1.2's layout is
runs/slip_r2_layout.png.

## Release 2.0 (56G grade), not yet signed off

The 56G grade runs clk_rx at 853 ps for 56.25 Gb/s lanes. Everything else is release 1.2's: the function
(rtl/ with the slip patch), the die, rows, pins and pin order, the twelve RAMs, the other clocks, the modes
and every target. Its limits are signoff/ripple_lm_56g.limits.toml, and signoff/ripple_lm_56g.toml sets
the clk_rx period, the PHY window (28 to 189 ps after each edge) and the 850 ps bound of the crossings as
mode variables, which the same constraint files read. `make GRADE=56g TARGET` (or `make 56g-TARGET`)
builds it in build/ripple_lm_56g, at 7 threads, from a patched copy of the RTL. Each stage takes its grade
settings from flow/grade_56g/, which release 1.x never reads.

- Retiming release 1.2's layout at 853 ps failed 28 setup endpoints, all at SS, and no hold
  ([runs/13_grade_retime.rst](runs/13_grade_retime.rst)). The plan (Speed grade 56G) derives the PHY
  capture window at SS and FF and how it is shared, and the design review has rows GR-1 to GR-9.
- The grade's floorplan blocks every layer in the 4 um strip along both notch edges, so the grid leaves no
  supply shape and the router no wire there, with no ECO cut.
- The rx tree's root chain is built of inverter pairs, so both edges pass alike. Repair aims 20 ps above
  setup. The ECO stage shares each PHY capture flop's window between setup and hold with the delay cells
  of its own lane bit, and a trim stage after the final one changes buffer flavours where a flop is still
  a few picoseconds short, with every footprint and wire kept
  ([runs/14_grade_layout.rst](runs/14_grade_layout.rst)).
- `signoff run signoff/ripple_lm_56g.toml --release` on run g56-r2 gave **SIGNOFF FAIL**: 28 checks
  passed, and static IR drop failed at 14.98% on VSS. The row of cells just below the horizontal notch
  edge, from x 107 to 168 um, has a VSS rail with no via up to the straps, because the strip's
  obstructions kept the grid generator's vias off it. Closing it needs a new grid and placement. Every
  timing check passes, with thin margins: setup +0.6 ps at SS and hold +0.3 ps at FF on lane 0's PHY
  capture flops, and shift hold +0.7 ps at FF. signoff/pending lists the misses.
- Release 1.0 to 1.2 build as before: route-r14 rebuilt every stage of release 1.x from a clean checkout
  (8344b3a) beside the grade's chain, and each database equals route-r13's byte for byte.
  `signoff run signoff/ripple_lm_slip.toml --release` on it gave SIGNOFF PASS (31 checks).

## Release 1.2

Release 1.2 closes the last open finding of the design review (RV-5). A slip request that a check unit
sent in the first cycle of a LANE_MAP write that moved it went through the new map and moved the new
source, so a locked unit reading that source lost lock. The interface specification now rules on every
cycle round a map write (Lane processing, Slip requests across a map write): the request of a moved unit's
last compare before the write is dropped, and the CHECK-write rule stands as it was.

The change is a functional ECO on release 1.1's routed database, as the requirements set it out
([runs/12_slip_eco.rst](runs/12_slip_eco.rst)). The RTL, model and bench stay frozen, and eco/slip/ holds
the change as patches that `make slip-eco` applies to a copy.

- The RTL patch adds no flop: rx_regs forms a move term for each lane, and lane_check registers its slip
  only without it. The bench patch adds the map_slip trials (moves onto and off a locked lane's source, a
  duplicate entry and a CHECK write, each swept over the cycles round the slip) and aims the restart trial
  at the slip cycle too. Release 1.1's RTL fails them (eco/slip/release_1_1_bench.txt), the patched RTL
  passes every run.
- The ECO stage finds the changed register inputs by simulation and proves every other one unchanged with
  z3 (8 slip registers changed, 23,404 inputs proved equal). It adds 21 cells and removes 8, places the new
  ones in fill near their cones without moving any other cell, and routes only the changed nets. The router
  moved 5 other nets, which are listed, and the clock trunks keep their wires.
- signoff/ripple_lm_slip.toml includes the locked limits, and its `[frozen]` table against release 1.1's
  database passes with cells added 21, removed 8, resized 0, moved 0 and nets rerouted 78, the bounds of
  its own goals. Equivalence of the ECO netlist with the patched RTL's synthesis passes.
- `make signoff` now judges both releases, each with its configuration, and runs every own check a second
  time on the ECO's database and the patched RTL.

Release 1.2 is commit 57b6fb3. Run slip-r2 is the slip ECO on notch-r1's database: `signoff run
signoff/ripple_lm_slip.toml --release` gave SIGNOFF PASS (31 checks, nothing pending), and a `--record`
run gave SIGNOFF PASS (30 checks). `make signoff THREADS=8 SIGNOFF_ARGS=--release` then ran once, end to
end, from a clean checkout of 57b6fb3 with `build/` linked to an empty folder (run route-r13, 3 h 26 min on
8 threads). It built release 1.0's stages, the notch ECO and the slip ECO, and gave **SIGNOFF PASS** with
`--release` in both configurations (31 checks each, nothing pending), and all 27 steps of the target
passed, the 25 own checks on both databases among them. Its databases equal route-r12's up to the notch
ECO, and its slip ECO database equals slip-r2's byte for byte. CI passed at 9508c75 and at 17ccba2 (18 of 18 steps, 19 minutes). The
commits after 57b6fb3 change the README, the run records, the generated tables and the scripts that
generate them.

## Release 1.1

Release 1.1 is commit 21b50bf. It takes the supply grid and its pins out of the 4 um keep-out along the
notch edges, which the requirements keep free of pins because of the PLL's supply noise. In release 1.0 the
M8 and M9 straps and the VDD and VSS pins on them ran to 0.53 um of the edges, and supply wiring on M2 to
M7 came within 4 um as well.

The change is a metal-only ECO on release 1.0's final database, as make rebuilds it: the notch ECO stage
(`make notch-eco`, flow/notch_eco.tcl) removes every supply via in the band 4 um outside both edges and
shortens every supply wire and pin box that reaches into it, 818 shapes in all
([runs/11_notch_eco.rst](runs/11_notch_eco.rst)). No cell, signal wire or stage before it changes, so
release 1.0 still rebuilds from its commit. Sign-off, the views and the own checks now read this stage.

- Sign-off's `[frozen]` check against release 1.0's final database passes, keeping the netlist, placement,
  base layers, clock tree, ports, pins, pin order, outline and every layer's wiring but the two supply
  nets: cells added, removed, resized and moved 0, nets rerouted 2 (VDD and VSS).
- Supply pins and straps now end exactly 4.000 um from the notch, and no supply shape of any layer is
  nearer (integration notes, Notch).
- Static IR drop is unchanged at 2.065% (VDD) and 2.218% (VSS) at SS, with the bump landing points
  derived again (216 VSS points under 14 bumps, from 238 under 15).
- Setup and hold slack are unchanged in every digit that sign-off prints, in every mode and corner (table
  below).
- `signoff run --record` on run notch-r1 gave SIGNOFF PASS (30 checks, 14 minutes), and a separate
  `--release` run on the same build gave SIGNOFF PASS (31 checks, the record among them) with nothing
  pending.
- `make signoff THREADS=8 SIGNOFF_ARGS=--release` ran once, end to end, from a clean checkout of 21b50bf with
  `build/` linked to an empty folder (run route-r12, 2 h 13 min on 8 threads, 12.9 GB peak). It built
  release 1.0's stages, the notch ECO stage and the views, and gave **SIGNOFF PASS** with `--release`
  (31 checks passed, nothing pending), and all 14 steps of the target passed, the 13 own scripts among
  them. Every database of route-r12 up to the final stage is byte-identical to route-r11's, and its notch
  ECO database, DEF and cut list to notch-r1's. CI passed at 21b50bf (13 of 13 steps).

The integration notes gain a Notch table with the nearest shapes of each kind and the signal wiring left in
the strip, a table of the duty cycle at each tree's leaves at SS and FF, and the rise and fall arrivals along
the clock path of the worst setup endpoint, all generated from route-r12. The fall edge reaches the rx
leaves 19.9 ps after the rise at SS (a 52.2% high phase). The tree is unchanged. Pictures of the notch
corner before and after the cut are in the run record.

## Release 1.0

Release 1.0 is commit 14bc535. `make signoff THREADS=8 SIGNOFF_ARGS=--release` ran once, end to end, from a
clean checkout of that commit with `build/` linked to an empty folder, in 1 h 58 min on 8 threads (12.9 GB
peak). Sign-off gave **SIGNOFF PASS** at ripple_lm with `--release` (30 checks passed, the lock, the record
and the die_area_um2 goal among them, nothing pending), and all 14 steps of the target passed, the 13 own
scripts among them. That run is route-r11, recorded with the run before it in
[runs/10_clean_signoff.rst](runs/10_clean_signoff.rst).

The run before it, route-r10 at commit a881cf2, built every stage from a clean checkout in 1 h 51 min and
passed every own script, but its sign-off step stopped at once, because a release run cannot also record.
The figures were then recorded by `signoff run --record` on route-r10's layout (signoff-10, SIGNOFF PASS,
29 checks). Commit 14bc535 differs from a881cf2 only in documents, and every database of route-r11 is
byte-identical to route-r10's, so the figures below, taken from route-r10 and signoff-10, are route-r11's
too. The commits after 14bc535 change only the README, the documents and the run records, runs/signoff.csv
among them, which sign-off's --record run wrote. CI passed at a881cf2 (13 of 13 steps, 18.5 minutes).

The RTL is frozen at commit 07673d5. Changes after it are in the constraints, the flow, the checks and the
documents.

## Targets and results

Release 1.2's layout figures are from run slip-r2, the slip ECO on notch-r1's database, and its sign-off
release run (SIGNOFF PASS, 31 checks). The 56G grade's figures are from run g56-r2 at commit cc46138 with
the trim stage of the release commit, from `signoff run signoff/ripple_lm_56g.toml --release` (SIGNOFF
FAIL, 28 checks passed) and the own checks run on its trim database. The grade's specification differs in
clk_rx (853 ps), the PHY window and the crossings' bound; every other target is the same. Function figures come from the same run, on the patched RTL and
bench. The clean release run route-r13 gave the same figures in both configurations (runs/12). Each row
names its run, and release 1.1's figures are in runs/12 beside them. Slack rests on
typical-only RAM views with a 10% derate and is an estimate.

| target | specification | release 1.2 (slip-r2, route-r13) | 56G grade (g56-r2) | state (1.2 / 56G) |
|---|---|---|---|---|
| compared bits per clk_rx cycle | 384 | 384 (bench workload, slip-r2) | 384 (bench at 853 ps) | met / met |
| size | about 50,000 cells | 49,997 logic cells (54,806 with buffers and ties) (synthesis of the patched copy, slip-r2) | the same netlist, 49,997 logic cells (54,806) | met / met |
| RECORDS_PER_CYCLE | 2 to 4 | built at 2; the patched bench passes at 3 and 4 (24 of 24 runs) (`make slip-bench-records` on slip-r2) | the patched bench passes at 3 and 4 at 853 ps (`make 56g-slip-bench-records`) | met / met |
| die area | at most 27,440 um2 (goal) | 27,429 um2 (168.75 x 162.54 um, L-shaped) (slip-r2) | 27,429 um2, the same die | met / met |
| setup, func, SS / TT / FF | slack >= 0 | +18.1 / +89.3 / +123.5 ps (slip-r2) | +0.6 / +72.1 / +108.1 ps | met / met |
| hold, func, SS / TT / FF | slack >= 0 | +7.9 / +10.4 / +5.7 ps (slip-r2) | +5.7 / +6.6 / +0.3 ps | met / met, thin at FF |
| setup and hold, shift | slack >= 0 | setup +38.9 ps, hold +14.0 / +8.3 / +2.1 ps (SS / TT / FF) (slip-r2) | setup +27.5 ps, hold +3.4 / +2.5 / +0.7 ps | met / met, thin at FF |
| setup and hold, capture | slack >= 0 | setup +18.1 ps, hold +7.9 / +10.4 / +5.7 ps (SS / TT / FF) (slip-r2) | setup +0.6 ps, hold +5.7 / +6.6 / +0.3 ps | met / met, thin at FF |
| setup uncertainty, hold uncertainty | 3% of period, 8 ps | in the SDC of every mode; sdc check passes (slip-r2) | 25.6 ps and 8 ps; sdc check passes | met / met |
| insertion delay clk_rx, clk_sys | 350 ps within 5% | 354.5 and 344.1 ps at SS, extracted, in func and capture (+4.5 and -5.9 ps from 350) (`make slip-check-clocks` on slip-r2) | 358.3 and 359.5 ps at SS, extracted (`make 56g-slip-check-clocks`) | met / met |
| skew per domain | 80 ps | at most 52.6 ps in every mode and corner, extracted (`make slip-check-clocks` on slip-r2) | at most 55.9 ps | met / met |
| starting utilization over the L | 53% | 52.99% (placement of route-r10 (unchanged since)) | 52.99% (`make 56g-check-floorplan`) | met / met |
| region density at placement | at most 65% | 60.0% (deskew columns) (scripts/check_floorplan.tcl in route-r12 (placement unchanged by the ECO)) | passes (`make 56g-check-floorplan`) | met / met |
| SLVT share | at most 28% of cells | 4.01% (`make slip-check-cells` on slip-r2) | 3.99% (`make 56g-slip-check-cells`) | met / met |
| notch keep-out | no cells within 4 um, no pins on the notch edges | cells 4.05 um, signal pins 6.25 um, VDD and VSS pins and every supply shape 4.000 um (`make slip-check-views` on slip-r2) | no shape of any layer within 4 um: supply straps end 5.000 um from the notch | met / met |
| signal layers | M1 to M7 | routing check passes, 0 router violations (slip-r2) | routing check passes, 0 router violations | met / met |
| static IR drop | 3% per rail at SS | 2.22% VSS (14.0 mV), 2.07% VDD, unchanged from release 1.1 (slip-r2) | 14.98% VSS (94.4 mV) on one row below the notch edge | met / **missed** |
| OCC check | two functional-period pulses per trigger, no short pulse | RTL: passes (696 triggers); ECO netlist with SDF at SS and FF: passes (tests/occ_check, `make slip-occ-gate` on slip-r2) | RTL at 853 ps passes (676 triggers); trim netlist with SDF at SS and FF passes | met / met |
| reset four-state check | no unknown control output | passes on the patched RTL (`make slip-reset-x`) | passes on the patched RTL at 853 ps | met / met |
| coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches (slip-r2) | 99.5% of lines, 99.1% of branches | met / met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor (timestamp carry into bit 36) is caught only by `make bench-carry` (slip-r2) | 28 of 30, 20 of 20 | met / met |
| scan chains | 16, none crossing a domain | 16 (14 clk_rx, 1 clk_sys, 1 ring), 731 shift cycles; Icarus on the kit's models shifts every chain of the ECO netlist (`make slip-scan-shift` on slip-r2) | 16, every chain shifts on the trim netlist (`make 56g-slip-scan-shift`) | met / met |
| DRC, LVS | clean | 0 DRC violations (58 of 289 windows), LVS passes (slip-r2) | 0 DRC violations, LVS passes | met / met |
| clock-domain crossings | every crossing listed and of its scheme | passes (15 of 15 items) (slip-r2) | passes (15 of 15 items) | met / met |
| hand-off views | GDS, LEF, DEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, pin table | written from the slip ECO database; views check passes (`make slip-check-views` on slip-r2) | written from the trim database; views check passes; pin table equals release 1.2's but for the supply pins' ends | met / open |
| slip ruling (design review RV-5) | a slip never reaches the new source of a moved unit | bench map_slip trials pass on the patched RTL and fail on release 1.1's (slip-r2) | the same RTL and bench | met / met |
| functional slip ECO | changed logic only, every other cell and wire kept | cells added 21, removed 8, resized 0, moved 0; nets rerouted 78 (5 moved by the router, listed); `[frozen]` and equivalence pass (slip-r2) | not an ECO: laid out anew | met / - |
| metal-only notch ECO | no cell changed, only the supply wiring | cells added, removed, resized, moved 0; nets rerouted 2 (VDD, VSS); `[frozen]` passes (notch-r1) | not an ECO: the grid stops at the strip by itself | met / - |
| every mode passes sign-off | SIGNOFF PASS | release 1.2: SIGNOFF PASS with `--release` (31 checks) and with `--record` (30 checks) on slip-r2, and with `--release` in both configurations in the clean `make signoff` route-r13 (27 of 27 steps); release 1.1: notch-r1, route-r12 and route-r13; release 1.0: route-r11 (slip-r2, route-r13) | SIGNOFF FAIL on g56-r2 (28 checks pass; IR drop fails) | met / **open** |

## Closed and open

Open in release 2.0 (the 56G grade, run g56-r2), each in signoff/pending with its figure:

- Static IR drop on VSS, 14.98% at SS against 3%. The one row below the horizontal notch edge, x 107 to
  168 um, has a VSS rail without a via to the straps (33 such vias in release 1.x's grid, 0 in the
  grade's), because the notch strip's obstructions on every cut layer keep pdngen's vias off the rail at
  the core's edge. The fix is a grid whose strip obstructions leave that rail its vias, which means a new
  grid and placement. Sign-off's record therefore waits as well.
- The grade's VDD and VSS pins end 5.000 um from the notch edges, where release 1.2's end at 4.000 um,
  so `make 56g-check-pin-table` fails on the two supply pins. Signal pins, die, rows and pin order are
  equal.
- No `make signoff` has run from a clean checkout with all three configurations. route-r14 rebuilt release
  1.x beside the grade's chain, and its databases equal route-r13's.
- Every timing check of the grade passes, but by tenths of a picosecond: setup +0.6 ps at SS and hold
  +0.3 ps at FF on lane 0's PHY capture flops, and shift hold +0.7 ps at FF on the scan inputs. The plan
  asked for about 5 ps on each side of the PHY window. Lane 0's capture flops sit in the south-west corner,
  their clock comes 11 to 13 ps late at both corners, mostly in wire, and their window's sum is the
  smallest of the eight lanes. A capture clock for each lane driven nearer the root, placed on purpose, is
  the fix the next tree needs (runs/14).


Closed in release 1.2: the slip that met a lane map write (design review, RV-5), by the specification's
ruling, the bench's map_slip trials and the slip ECO, with `[frozen]` and equivalence passing against
release 1.1's database (runs/12).

Closed in release 1.1: the supply grid and its pins keep 4 um from both notch edges, by the metal-only
notch ECO, with `[frozen]` passing against release 1.0's final database (runs/11).

Closed in release 1.0: every check of the release sign-off run on route-r11 (func, shift and capture at SS,
TT and FF, crossings, IR drop at the bump landing points, DRC, LVS, gate-level simulation, equivalence,
coverage, mutants, the die-area goal and the planted faults of the own checks), and every own script in the
same `make signoff`:
clock insertion and skew, floorplan and region density, SLVT share, scan shift on the final netlist, the
OCC check in RTL and on the final netlist, the four-state reset check, the shift proof, the timestamp carry
bench, the bench at RECORDS_PER_CYCLE 3 and 4, the power sources check and the views check.

Both fast trees read within 10 ps of 350 ps at SS on the extracted layout (354.5 ps on clk_rx and
344.1 ps on clk_sys, where route-r8 read 338.1 and 365.9), since each root chain now aims from its own
tree's extraction ratio (runs/09). In release 1.0 an ECO that routes only the changed nets was tried and
dropped (runs/09): it stalled at 16 shorts against unchanged wires, so the hold ECO stage still routes
every signal net again. The slip ECO of release 1.2 routes only its changed nets, and the router cleared
its own violations by moving 5 other nets (runs/12).

Open in release 1.x: nothing. No limit of either locked limits file was found to misstate the
requirements.

Weaknesses:

- The grade's flow times the PHY budgets with a reference register picked with both corners loaded, and
  sign-off picks it one corner at a time. In g56-r2 sign-off read the worst PHY hold about 2.4 ps below
  the trim stage's own figure, so the trim aims 5 ps above hold.
- Resizing in the grade's ECO stage on the routed database crashed OpenROAD in the global router's
  callbacks, so the ECO's PHY window sharing edits the database directly, and no setup repair runs in
  test mode. The reset pins' test-mode paths met the 850 ps bound without it.
- The relock bench accepts relocks of 1 to 9 cycles and counts gaps other than 7 only in a note, so it
  does not enforce the specification's exactly 7 cycles of the grade. The bench is locked.
- The OCC check at 853 ps reads the shortest functional rx phase at 94.8% of the half period (404.3 ps at
  SS, release 1.2's netlist) and the sys tree's at 93.3%, under the 95% that the check reports but does
  not judge (design review GR-8).

- Signal wiring still runs inside the 4 um strip, about 1,400 um on M2 to M6 and most of it on M2 along
  the horizontal notch edge (nearest 0.07 um), and one clk_rx leaf net crosses it on M6 for 0.5 um. The
  requirements do not forbid it and the deck passes it (integration notes, Notch). A wiring keep-out
  would need a new route.
- Sign-off's DRC deck samples 58 of the 289 windows of 10 um. Over nine draws (the recording run and
  `--seed` 1 to 8, all passing) it ran on every window along the cut ends but one, at x 109 to 119 on the
  horizontal notch edge (runs/11). On the slip ECO, nine draws (the release run and `--seed` 1 to 8, all
  passing) covered 20 of the 21 new cells; the window of slip_eco_8 was never drawn (runs/12).
- The grid script still draws the straps to the edges, and the notch ECO cuts them afterwards. The next
  full build must fold the cut into the grid (plan, Power grid).
- Hold margins are thin at FF: +2.1 ps in shift and +5.7 ps in func and capture (release 1.2). The worst endpoints
  start at scan_in and rx_data ports, so they rest on the port budgets. No RAM pin is among the ten worst
  of any mode, but every path rests on the RAMs' typical-only views (runs/10).
- The hold ECO stage of release 1.0 routes every signal net again, about 25 minutes of a run.
- Input budgets take a -reference_pin at the register nearest the tree's mean arrival. In release 1.2 the
  mean moved by 0.01 ps and the chosen register changed to one clocked 4.9 ps earlier, so the hold of the
  rx_data inputs at SS reads 4.9 ps lower (+7.9 ps in func at rx_data_1[19], from +12.8) with no path
  changed (runs/12).
- The slip patch script matches registers, RAMs, clock gates and ports by name and cannot add a register.
  Its random simulation alone missed lane 7, and the z3 proof found it (runs/12).
- The slip ECO places its cells by its own search for free sites and runs no legalizer, so no other cell
  can move. The router rewrites every wire of the clock trunks' non-default rule without its TAPER flags,
  and the stage copies those 117 wires back from the start database.
- The map_slip trials run inside the idle_loss run after a second reset, because sign-off allows the bench
  twelve runs.
- The views check holds the ports to rtl/ripple_lm.sv, not to the patched copy. The ECO changes no port.
- Survivor 16 of sign-off's mutants (the timestamp's carry into bit 36) is caught only by `make
  bench-carry`, which presets the counter by a force in a wrapper, because sign-off's bench may not reach
  inside the design and no run from reset reaches 2^36 cycles. Sign-off still lists it.
- Equivalence rests on random cycles for 12 merge register bits.
- The gate-level OCC check simulates a cut of the netlist (both OCCs, their fan-in and the whole rx and sys
  trees, 1,406 cells) with ideal input clocks and no timing checks. Icarus cannot read the SDF's COND arcs,
  so the unconditional arc of each stands in. The tree's rise and fall delays differ, so a functional
  pulse at a leaf is not half a period (clk_sys low phase 465 ps at SS), and each capture pulse is held to
  its leaf's own functional phases.
- The scan shift simulation has no timing, and a zero-delay race can only make it fail, never pass.
- In shift, an ASAP7 clock gate whose SE is held at 1 passes no edge in OpenROAD's timer, so the flow's own
  shift sessions and clock check see no clock at 1,492 sinks behind the functional gates. Sign-off times
  them. The shift Liberty models put the scan_en value on its loads instead of the port to get around it.
- The LEF abstract can state only the bounding box, so it obstructs the notch on every layer. The DEF and
  the GDS carry the L.

The block is flat, so a flat timing run across a hierarchy does not apply. The SDC sets no clock-path
transition limit, so no clock-tree slew script applies; sign-off's clock slew figure is 18.0 ps.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog 13 and KLayout, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `build/` is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench of all three configurations, coverage and mutants of the grade's, own checks on the RTL and both patched copies, the patch script's bad inputs, and the grade's synthesis, placement, floorplan check, early sign-off and scan shift on the placed netlist |
| `make synth` | synthesis to `build/ripple_lm/synth/ripple_lm.v` |
| `make place` | floorplan, scan swap, power grid and placement, a database per stage |
| `make final` | clock trees with the test-mode sessions, routing, the ECO stage, fill, extraction and GDS |
| `make notch-eco` | the metal-only ECO that cuts the supply wiring back from the notch, on the final database |
| `make slip-eco` | release 1.2's functional ECO on the notch ECO's database, from the patches in eco/slip |
| `make slip-check-views` | release 1.2's hand-off views, from the slip ECO's database, in `build/ripple_lm/slip_views`, and their check |
| `make slip-bench-records` | the patched bench at RECORDS_PER_CYCLE 3 and 4, from the patched copy (also `slip-bench-carry`, `slip-reset-x`, `slip-scan-shift`, `slip-occ-gate`, `slip-check-clocks`, `slip-check-cells`, `slip-check-floorplan`, `slip-check-power-sources`, `slip-notch-table`) |
| `make signoff` | rebuilds release 1.x and the grade side by side, runs the whole `signoff` run of all three configurations and every own check on each database; passes only on SIGNOFF PASS of all three (`SIGNOFF_ARGS=--release` passes options to the runs; `--record` needs a run of its own) |
| `make views` | LEF, DEF, pin table, Liberty per mode and corner, SDC per mode, netlists and SPEF in `build/ripple_lm/views` |
| `make check-views` | checks every view against the RTL ports and the notch ECO database, with the notch keep-out for every pin and supply shape |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make scan-shift-final` | shifts a pattern through every chain of the final netlist (Icarus, kit models) |
| `make occ-check-final` | the OCC check on the final netlist with SDF at SS and FF |
| `make bench-records` | the whole top-level bench at RECORDS_PER_CYCLE 3 and 4 |
| `make bench-carry` | the timestamp's carry into bit 36, from a preset count |
| `make doc-tables RUN=name` | the scan chain and clock tables of the integration notes, from the final database and the clock check |
| `make layout-picture` | the picture of the released layout (`PICTURE_DB` names another database) |
| `make notch-picture` | the upper supply layers at the notch corner (`NOTCH_STAGE=final` for release 1.0) |
| `make notch-table RUN=name` | the Notch table of the integration notes, from the notch ECO database |
| `make clock-phases RUN=name` | the duty-cycle tables of the integration notes, at SS and FF |
| `make power-sources` | writes the bump landing points of the notch ECO database to `signoff/power_sources.toml` |
| `make bench` | `signoff run signoff/ripple_lm.toml --only lock,design,bench` |
| `make 56g-trim` | the 56G grade from synthesis to its PHY window trim stage, in `build/ripple_lm_56g` (`make GRADE=56g TARGET` runs any target there) |
| `make 56g-slip-check-views` | the grade's hand-off views and their check, from its trim database (also `56g-slip-check-clocks`, `56g-slip-check-cells`, `56g-slip-scan-shift`, `56g-slip-occ-gate`, `56g-slip-reset-x`, `56g-slip-bench-records`, `56g-slip-bench-carry`, `56g-occ-check`, `56g-check-floorplan`, `56g-slip-notch-table`) |
| `make 56g-check-pin-table` | the grade's DEF pins, die, rows and pin table against release 1.2's |
| `make retime RUN=name` | a routed database timed with the grade's constraints in every mode at SS and FF, failing endpoints sorted by path class |

Each stage is redone when the content of its inputs changes. The thread count is pinned at 8 (`THREADS`)
for release 1.x and at 7 for the grade, and is part of every stage's input hash, since results repeat
exactly only at one count.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, records, ring protocol, resets and test modes
- [doc/plan.rst](doc/plan.rst): units, pipeline, floorplan, clocking and budgets
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes, supplies and bump array, pins, clocks,
  scan chains, views and the notch
- [runs/runs.rst](runs/runs.rst): every run, with a record of each that decided something
