56G grade layout, run g56-r2
============================

Release 2.0 is laid out anew at clk_rx 853 ps from release 1.2's patched RTL, in the same die, rows, pins
and pin order, in its own build folder (build/ripple_lm_56g, 7 threads). Run g56-r2 is the first full
chain, from synthesis to the final stage, and a PHY window trim stage after it.

Flow changes for the grade
--------------------------

All of them sit in flow/grade_56g/STAGE.tcl, which release 1.x never reads:

- Synthesis at 853 ps gives release 1.2's netlist exactly (54,806 cells), so ABC's delay target moves
  nothing here.
- The floorplan keeps release 1.2's die and blocks every routing and cut layer in the 4 um strip along
  both notch edges. pdngen then leaves no supply shape within 4 um of the notch (the nearest M8 and M9
  straps end 5.000 um from it), and the router no wire.
- The rx tree's root delay chain is built of INVx2 pairs instead of buffers. At the tree stage the rx
  capture flops' fall came 13.8 ps after the rise before the change and 5.4 ps after it (estimated, both
  corners mixed in one session).
- Repair aims 20 ps above setup at the tree and at global route (release 1.x: 10 ps). At global route
  the PHY lanes' earliest input arrival is taken 6 ps early during repair.
- The ECO stage opens with a capture-mode session, which shares each PHY capture flop's window between
  setup and hold by the delay cells of its own lane bit, then a shift session repairs hold to 15 ps and
  routes every net again.
- A trim stage after the final one changes the flavour of buffers on the PHY paths that are still a few
  picoseconds short, on the extracted layout. Footprints and wires stay, so nothing is routed again.

What failed on the way
----------------------

- Setup repair inside the ECO stage's capture session (meant for the reset pins' test-mode paths,
  runs/13) crashed OpenROAD twice in the global router's callbacks when it resized a cell on the routed
  database, once with and once without an incremental global route. The session now makes every change
  as a plain database edit and repairs no setup. The reset paths closed without it (table below).
- The first scan shift run on the grade failed 4 of 16 chains. tests/scan_shift/run.sh read the chain
  lengths from release 1.x's placement report, whose chain order differs. It now takes the report of the
  build it checks (SCAN_CHAIN_REPORT), and every chain of the grade shifts.
- The views check took the LEF's north-east obstruction as the notch. With the strip blocked on every
  layer that obstruction starts 4 um outside the notch, so the check read the pins 4 um too close. It now
  accepts an obstruction that covers the notch and its strip, and the spoiled-copy cases still fail.
- scripts/power_sources.tcl finds the bump landing points on the grade's own M9 straps, which differ
  from the notch ECO's cut ones, so the grade has its own signoff/power_sources_56g.toml. With release
  1.1's points the IR check read 15.0% on VSS, a figure of the wrong points.

PHY window
----------

The capture flops of lane 0, in the die's south-west corner, are the tightest. Their clock is 11 to 13 ps
later than the rx mean at both corners, mostly wire, so their window sum is the smallest of the eight
lanes (runs/13 and doc/plan.rst derive the sum).

.. list-table:: Worst PHY capture flop, func mode (capture mode gives the same figures)
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - source
   * - global route, repaired
     - -4.85
     - -17.25 against the 6 ps early window
     - flow, route.log
   * - ECO capture session, before the window is shared
     - -1.59
     - -5.40
     - flow, eco_capture.log, extracted
   * - final stage
     - -0.28 (2 endpoints)
     - -1.57 (5 endpoints)
     - sign-off on the final database
   * - trim stage, 8 flavour changes
     - +2.39
     - +2.33
     - trim.log, extracted, reference register as sign-off picks it
   * - trim stage, hold aimed at 5 ps, 12 flavour changes
     - +1.44
     - +2.69
     - trim.log; sign-off read +0.6 ps and +0.3 ps

The first trim (hold aimed at 2 ps) gave sign-off a hold of -0.08 ps on lane 0's half_a[5], 2.4 ps below
the trim's own figure, because sign-off picks the PHY budgets' reference register one corner at a time and
the trim session loads both corners. The trim now aims 5 ps above hold, and no further change fits lane 0's
window.

Sign-off
--------

``signoff run signoff/ripple_lm_56g.toml --release`` on g56-r2's trim database gave SIGNOFF FAIL: 28 checks
passed, and ir and record failed (frozen, antenna, rebuilt and levels do not apply)::

    PASS  slack        63 of 63 items passed, 332 s
    FAIL  ir           1 of 2 items passed, 731 s
            fail drop/VSS: 14.978 % (at most 3), 94.4 mV at u_check[1].u_unit/event_time[40]_reg (164.241, 93.42)

The drop sits on one row only. 321 VSS pins read above 3%, all at y 93.42 um from x 107 to 168 um, the
top row of cells below the horizontal notch edge. That row's VSS rail has no via up to the straps east of
x 107 um in the grade's grid, where release 1.x's grid has 33. The strip's obstructions start 0.04 um above
the rail, and pdngen keeps its vias clear of them. The grid must leave that rail its vias, for example by
obstructing the cut layers from the first row outside the rail, and that means a new grid, placement and
route. signoff/pending lists the miss.

Own checks on the trim database, all through ``make GRADE=56g``: slip-check-cells (SLVT 3.99%),
slip-check-power-sources, slip-check-floorplan, slip-scan-shift (16 of 16 chains), slip-occ-gate (SS and
FF), slip-check-views and slip-notch-table pass. check-floorplan on the placed database passes.
check-pin-table fails on the VDD and VSS pins only, which end 5.000 um from the notch edges where release
1.2's end at 4.000 um. occ-check, slip-unit, slip-reset-x, slip-bench-carry and slip-bench-records pass at
853 ps.

Release 1.2 against the grade
-----------------------------

Generated by ``make grade-compare`` from route-r13's release 1.2 run and g56-r2's sign-off, clock check
and cell check:

.. include:: 14_grade_compare.rst

Not done: the grade's duty-cycle table, the views of the final stage before the trim, and a clean
``make signoff`` with all three configurations.
