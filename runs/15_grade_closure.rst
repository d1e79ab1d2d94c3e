56G grade closure, runs g56-r3 to g56-r6
=========================================

Run g56-r2 passed every timing check of the grade but failed static IR drop at 14.98% on VSS, and its PHY
window kept only +0.6 ps of setup and +0.3 ps of hold on lane 0 (runs/14_grade_layout.rst). These runs
rebuild the grade from its grid on (7 threads, placement identical to g56-r2's) and close both.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - what changed
     - where it ran
   * - g56-r3
     - grid: strips blocked only on the layers along them while pdngen draws
     - build/ripple_lm_56g, working tree before dbb065f
   * - g56-r4
     - g56-r3 and the rx edge balance at the end of the root chain
     - a second checkout beside g56-r3, from g56-r3's placement
   * - g56-r5
     - g56-r4, supply pins ending on the 4 um line, and shift hold repair behind the clock gates
     - dbb065f
   * - g56-r6
     - g56-r5 and shift hold repair of the scan and ring inputs from sign-off's FF register (ECO stage on)
     - 90ce63b

Grid and IR drop
----------------

In g56-r2 the floorplan blocked every routing and cut layer over both 4 um strips before the grid was
drawn. pdngen keeps a wide distance from an obstruction: the M5 straps under the notch's south edge ended
at the last M6 strap (y 92.997 um), and the top row's VSS rail at y 93.42 um, 0.04 um below the strip,
got no via to anything from x 107 to 168 um. Release 1.x's grid has 33 there.

The strips now come from the floorplan's two keep-out blockages, and flow/grade_56g/pdn.tcl blocks only
the layers whose straps run along each strip while pdngen draws (M5 and M7 along the west strip, M1, M2
and M6 along the south one). Straps across a strip end at the core, which already stops 4 um short of the
notch. After pdngen every routing and cut layer is blocked over both strips for the router, as before.
On g56-r2's placement the grid stage gives::

    VSS: top east rail vias 33, shapes in strip 0
    VDD: top east rail vias 0, shapes in strip 0        (the rail at y 93.42 is VSS)

``signoff run --only slack,ir`` on g56-r3 read 2.27% on VSS and 2.16% on VDD, at the deskew RAMs.

The M8 and M9 supply pins cross the strips. pdngen keeps 1.0 um from an obstruction on those layers, so
with the strip itself blocked they ended 5.000 um from the notch (g56-r2) and, after the first change, six
shapes still ended 1 um short of release 1.2's where the strips meet the core. From g56-r5 on, M8 and M9
are blocked over both strips less 1 um on each side that faces the core, and the pins equal release 1.2's
shape for shape. scripts/compare_pins.py now compares each pin as a set of shapes in die coordinates,
since the grade's DEF lists the same boxes in another order and from another origin.
tests/cases/pin_compare_bad_inputs.sh shows it passing such a copy and failing a VSS strap 1 um short and
a moved rx_data pin.

PHY window and the rx edges
---------------------------

The PHY launches half-word B on the falling edge, and sign-off places that launch at the reference
register's fall, while half_b's flop captures on the rise. Every picosecond by which the tree passes a fall
later than a rise comes off half_b's setup at SS and goes to half_a's. Both flops of a bit share the delay
cells of its path, so the bit's window is set by the worse of the two. In g56-r2 the worst setup was on
half_b, and the capture flops of lane 0 saw the fall 8.2 ps after the rise at SS (6.7 ps on the rx mean,
extracted): the OCC's gate and mux and each BUFx12f of the tree add 1 to 3 ps, and the leaf buffer 3 ps.

A weaker inverter at the end of the root chain slows its rising output into the tree's load more than its
falling one. On g56-r2's database, with its SPEF, one swap gave at SS::

    chain end      rx mean rise / fall (ps)   lane 0 leaf rise / fall (ps)
    INVx2          358.3 / 365.0              374.5 / 382.7
    INVx1          379.7 / 382.2              395.8 / 399.8
    INVxp67        400.0 / 399.5              416.1 / 417.1

The tree stage now tries INVx2, INVx1 and INVxp67 there and keeps the one with the least gap at the
capture flops, then takes out root pairs for the delay it adds::

    rx chain end clk_rx_delay_0_inv1 INVxp67: rise 367.4 ps, fall 367.5 ps at SS, estimated
    rx chain end INVxp67, 3 pairs removed, mean arrival 407.5 ps for a target of 394.9
    rx capture flops: rise 334.3 ps, fall 334.6 ps at SS, estimated

The last pair holds the chain's end, so the estimated mean stays 12.6 ps over its aim, and the extracted
insertion lands at 356.0 (own clock check at SS) ps.

.. list-table:: Worst PHY paths at sign-off, func (capture mode gives the same)
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - hold at FF (ps)
     - source
   * - g56-r2
     - +0.6 (lane 0, half_b)
     - +0.3 (lane 0, half_a)
     - release run
   * - g56-r3
     - -0.2 (lane 0, half_b)
     - +2.6 (lane 0, half_a)
     - ``--only slack,ir``
   * - g56-r4
     - +3.3 (lane 0, half_a)
     - +3.7 (lane 0, half_a)
     - ``--only slack,ir``
   * - g56-r5
     - +3.2 (lane 0, half_a)
     - +2.9 (lane 0, half_a)
     - recording run
   * - g56-r6
     - +3.5 (lane 4, half_a)
     - +6.2 (lane 0, half_a)
     - release run

g56-r3 and g56-r4 differ only in the chain's end, so the balance is worth about 3.5 ps on each side of
lane 0's window. The window still misses the plan's 5 ps per side. The flow's trim reads hold at FF
about 2.5 ps above sign-off (g56-r5: +5.38 ps in trim.log, +2.9 ps at sign-off), because it picks the
budgets' reference register with both corners loaded, and sign-off at each corner alone.

Shift hold behind the clock gates
---------------------------------

g56-r4 failed shift hold at FF by 4.1 ps, from u_fifo[1]/entry[133]_reg into u_bank[3]'s write data (5
endpoints). The flow never saw the path: in shift the mode holds scan_en at 1, and with SE at a constant 1
the kit's ICG passes no rising edge in OpenSTA, so every register and RAM behind a functional clock gate
drops out of hold repair. Sign-off times them. A session with one corner reported "No paths found" for
the endpoint as the flow sets it up, and -4.09 ps, equal to sign-off's figure, once scan_en was held at
every load of its buffer tree but the 20 clock gates. The shift session of the ECO stage now does that
before repair, which took the hold buffers from 2,805 to 3,037 in g56-r5.

Shift hold at the scan and ring inputs
--------------------------------------

g56-r5's recording run passed every check but one: shift hold at FF, -1.8 ps from scan_in[5] to
u_ring/in_data[2]_reg/SI and -0.8 ps at ring_in_valid, on the ring tree. The flow's shift session saw
+3.86 ps on the same path. The input budgets count from the register nearest the mean clock arrival, which
the session picks over both corners and sign-off at FF alone (u_counters[2].u_unit/bits[25]_reg, clocked
earlier). The shift session now times every scan and ring input a second time, with the minimum delay from
sign-off's FF register and -add_delay, so hold takes the earlier launch. On g56-r5's database that gave
-1.76 and -0.78 ps in the flow's session, sign-off's figures exactly. Shift setup keeps over 25 ps.

Sign-off
--------

g56-r6 reruns the ECO stage, the final stage and the trim on g56-r5's route. The shift session picked
u_counters[7].u_unit/bits_snap[11]_reg as the FF register, added 3,056 hold buffers (3,037 in g56-r5) and
read +2.18 ps of hold after routing. ``signoff run signoff/ripple_lm_56g.toml --record`` on the trim
database gave SIGNOFF PASS with 29 checks and wrote the grade's figures to runs/signoff.csv::

    PASS  slack        63 of 63 items passed, 580 s
    PASS  ir           2 of 2 items passed, 588 s
    figures: ... cell_area_um2=9034.1 wire_length_um=3.462e+05 power_mw=133.13 period_ns=0.853
             setup_slack_ns=0.003481 hold_slack_ns=0.002182 ...
    SIGNOFF PASS ripple_lm_56g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

A second run with ``--release`` then gave SIGNOFF PASS with 30 checks, the record among them::

    SIGNOFF PASS ripple_lm_56g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.2 against the grade, generated by ``make grade-compare`` (GRADE_COMPARE=runs/15_grade_compare.rst)
from route-r13's release 1.2 sign-off and g56-r6's release run, clock check and cell check:

.. include:: 15_grade_compare.rst

.. list-table:: Before and after, sign-off at SS unless named
   :header-rows: 1

   * - figure
     - g56-r2
     - g56-r6
   * - setup, func and capture (ps)
     - +0.6 (lane 0, half_b)
     - +3.5 (lane 4, half_a)
   * - hold, func and capture, SS / FF (ps)
     - +5.7 / +0.3
     - +7.9 / +6.2
   * - hold, shift, SS / TT / FF (ps)
     - +3.4 / +2.5 / +0.7
     - +10.8 / +4.9 / +2.2
   * - static IR drop, VSS / VDD
     - 14.98% / not read
     - 2.27% / 2.15%
   * - rx tree insertion / worst skew (ps)
     - 358.3 / 55.9
     - 356.0 / 56.2
   * - standard cells / SLVT share
     - 62,572 / 3.99%
     - 62,832 / 3.83%
   * - cell area (um2) / power (mW)
     - 9,016.8 / 133.3
     - 9,034.1 / 133.1
   * - supply pins against release 1.2's
     - end 5.000 um from the notch
     - equal

Own checks on g56-r6's trim database, through ``make GRADE=56g``: slip-scan-shift (16 chains),
slip-occ-gate (SS and FF), check-floorplan, slip-check-floorplan, slip-check-clocks, slip-check-cells,
slip-check-power-sources (the bump points did not move), slip-check-views, check-pin-table and
slip-notch-table pass. The RTL checks (occ-check, slip-unit, slip-reset-x, slip-bench-carry,
slip-bench-records) were not rerun, since the RTL, bench and period are those of their passing runs in
g56-r2.

Not done: the clean ``make signoff`` with all three configurations, and the lane capture clocks that the
PHY window's last 1.5 ps of setup would need.
