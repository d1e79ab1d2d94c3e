Runs
====

One row per run of the flow. Slack is at SS with the func constraints. Placement slack uses placement
parasitics and ideal clocks, synthesis slack ideal clocks and no wires. RAM timing rests on typical-only
views with a 10% derate, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synth-r4
     - cabaaea
     - synthesis
     - -76 (clk_sys), -60 (clk_rx)
     - not read
     - not read
     -
     -
     - 62,215 cells, 56,708 logic
     - :doc:`01_size`
   * - place-r4
     - 2d520fb
     - placement
     - -194.2
     - -8.61
     - +21.7
     - 0.099
     - not run
     - 8,311 um2 cells, 57% of the L
     - :doc:`02_first_placement`
   * - synth-r2
     - 33ac81c
     - synthesis
     - not read
     - not read
     - not read
     -
     -
     - 54,825 cells, 50,021 logic
     - :doc:`01_size`
   * - place-r2
     - 33ac81c
     - placement
     - +29.4
     - 0
     - +21.7
     - 0.0995
     - not run
     - 7,385 um2 cells, 53% of the L at start
     - :doc:`03_placement_r2`
   * - cts-r2
     - ffe2b2e
     - clock tree
     - +1.13
     - 0
     - +6.55
     -
     - not run
     - 3,058 hold buffers added
     - :doc:`04_clock_tree_route`
   * - grt-r2
     - ffe2b2e
     - global route
     - +1.13
     - 0
     - +10.0
     - 0
     - not run
     - 441,599 um of wire
     - :doc:`04_clock_tree_route`
   * - route-r2
     - 478b2a7
     - GDS
     - +8.6 (func, sign-off), -4452 (shift, capture)
     - not read
     - +5.4 (func), -245 (shift)
     - 0
     - 0
     - 8,759 um2 cells, 50.2% of the core
     - :doc:`05_first_signoff`
   * - route-r3
     - a9e191a
     - GDS
     - +11.5 (func, sign-off), -4459 (shift, capture)
     - not read
     - +4.0 (func), -290 (shift)
     - 0
     - 0
     - insertion clk_rx 340.3, clk_sys 361.9 ps at SS
     - :doc:`06_route_r3_signoff`
   * - route-r5
     - ed0be5b
     - GDS
     - +18.3 (func, sign-off)
     - 0
     - +1.8 (func), -30.0 (shift), -9.8 (capture)
     - 0
     - 0
     - 8,752 um2 cells, IR drop 2.22%
     - :doc:`07_route_r5_signoff`
   * - route-r6
     - 3a41e62
     - GDS
     - +18.1 (func, sign-off)
     - 0
     - +5.7 (func), -8.4 (shift)
     - 0
     - 0
     - 8,749 um2 cells, one slew at 0.3209 ns
     - :doc:`08_test_modes_eco`
   * - route-r7
     - fb27263
     - GDS after the ECO
     - +18.9 (func, sign-off)
     - 0
     - +5.4 (func), -1.4 (shift)
     - 0
     - 16,593 (patches dropped)
     - 8,760 um2 cells
     - :doc:`08_test_modes_eco`
   * - route-r8
     - 9ee3636
     - GDS after the ECO
     - +18.0 (func, sign-off)
     - 0
     - +5.6 (func), +3.2 (shift), at FF
     - 0
     - 0
     - 8,772 um2 cells, 50.2% of the core, IR drop 2.22%
     - :doc:`08_test_modes_eco`
   * - route-r9
     - 0bdd296
     - GDS after the ECO
     - +17.0 (func, sign-off)
     - 0
     - +6.0 (func), +2.1 (shift), at FF
     - 0
     - 0
     - 8,777 um2 cells, trees at 354.5 and 344.1 ps
     - :doc:`09_route_r9_tree_aim`
   * - route-r10
     - a881cf2
     - GDS, clean `make signoff`
     - +17.0 (func, sign-off)
     - 0
     - +6.0 (func), +2.1 (shift), at FF
     - 0
     - 0
     - 8,777 um2 cells, identical to route-r9
     - :doc:`10_clean_signoff`
   * - route-r11
     - 14bc535
     - GDS, clean `make signoff` with --release
     - +17.0 (func, sign-off)
     - 0
     - +6.0 (func), +2.1 (shift), at FF
     - 0
     - 0
     - identical to route-r10, SIGNOFF PASS with --release
     - :doc:`10_clean_signoff`
   * - notch-r1
     - e489480
     - notch ECO on route-r11's final database
     - +17.0 (func, sign-off)
     - 0
     - +6.0 (func), +2.1 (shift), at FF
     - 0
     - 0
     - 818 supply shapes cut, no cell changed, SIGNOFF PASS with --record and with --release
     - :doc:`11_notch_eco`
   * - route-r12
     - 21b50bf
     - GDS and views, clean `make signoff` with --release
     - +17.0 (func, sign-off)
     - 0
     - +6.0 (func), +2.1 (shift), at FF
     - 0
     - 0
     - identical to route-r11 and notch-r1, SIGNOFF PASS with --release, 14 of 14 steps
     - :doc:`11_notch_eco`
   * - slip-r1
     - 98aaf8d less the trunk copy
     - slip ECO on notch-r1's database
     - +7.8 (flow, all corners)
     - 0
     - +7.3 (flow, all corners)
     - 0
     - 0
     - 21 cells added, 8 removed; the router dropped the TAPER flag on the 117 clock trunk nets, and
       `[frozen]` failed on their M2 wires
     - :doc:`12_slip_eco`
   * - slip-r2
     - 98aaf8d
     - slip ECO with the trunk wires copied back
     - +18.1 (func, sign-off)
     - 0
     - +5.7 (func), +2.1 (shift), at FF
     - 0
     - 0
     - `[frozen]` and equivalence pass; the first recording run failed only the design check (13 bench
       runs, at most 12); after the bench fold SIGNOFF PASS with --release (31 checks) and with --record
       (30 checks)
     - :doc:`12_slip_eco`
   * - route-r13
     - 57b6fb3
     - GDS and views of both releases, clean `make signoff` with --release
     - +18.1 (func, sign-off, release 1.2)
     - 0
     - +5.7 (func), +2.1 (shift), at FF
     - 0
     - 0
     - identical to route-r12 up to the notch ECO and to slip-r2 after; SIGNOFF PASS with --release in
       both configurations, 27 of 27 steps, 3 h 26 min
     - :doc:`12_slip_eco`
   * - retime-r1
     - 751420a
     - slip-r2's database timed with the 56G grade's constraints, every mode at SS and FF
     - -11.1 (crossings, test modes), -3.9 (func)
     - -0.04 (shift and capture), -0.006 (func)
     - +3.7 (func, FF)
     - -
     - -
     - 28 failing setup endpoints in three classes, none in hold; release 1.x's constraints give the
       sign-off figures to 0.01 ps
     - :doc:`13_grade_retime`
   * - g56-r1
     - before 751420a
     - 56G grade, placement and tree at 8 threads (a trial; the grade is pinned at 7)
     - -23.3 (placement), +0.35 (tree, repaired)
     - -0.156 (placement)
     - +6.8 (tree, flow)
     - -
     - -
     - synthesis at 853 ps gives release 1.2's netlist (54,806 cells); die, rows and pins kept; 0 supply
       shapes within 4 um of the notch
     - this table
   * - route-r14
     - 8344b3a
     - release 1.x's stages from a clean checkout (``make signoff-release``), beside g56-r2
     - as route-r13
     - as route-r13
     - as route-r13
     - 0
     - 0
     - every stage database, both synthesis netlists, the slip ECO plan and DEF equal route-r13's byte for
       byte with the grade-aware constraint files and flow; 1 h 29 min on 8 threads, largest process
       13.4 GB
     - this table
   * - g56-r2
     - 751420a to cc46138
     - 56G grade at 7 threads, synthesis to the final stage; the ECO stage ran four times (two crashed in
       setup repair, one was stopped to refine the PHY window sharing)
     - -4.85 (global route), -0.28 (sign-off, final stage)
     - -0.030 (final stage, flow)
     - -1.57 (func, FF, sign-off, final stage), +0.73 (shift, FF)
     - 0
     - 0
     - every miss on lane 0's PHY capture flops; scan shift first failed 4 chains on release 1.x's chain
       report; supply straps end 5.000 um from the notch; IR read 15.0% with release 1.1's bump points
     - :doc:`14_grade_layout`
   * - g56-r3
     - before dbb065f
     - 56G grade from the grid on (placement equal to g56-r2's), to the trim stage
     - -0.2 (sign-off, lane 0 PHY)
     - not read
     - +2.6 (func, FF, sign-off)
     - 0
     - not run
     - IR drop 2.27% VSS and 2.16% VDD (``--only slack,ir``); supply pins end 5.000 um from the notch on
       six shapes 1 um short
     - :doc:`15_grade_closure`
   * - g56-r4
     - before dbb065f
     - g56-r3 with the rx chain's end sized for equal edges, from g56-r3's placement, in a second checkout
     - +3.3 (sign-off, lane 0 PHY)
     - not read
     - -4.1 (shift, FF, into a log RAM behind a clock gate)
     - 0
     - not run
     - PHY window +3.3 / +3.7 ps; IR 2.27% VSS
     - :doc:`15_grade_closure`
   * - g56-r5
     - dbb065f
     - 56G grade from the grid on, to the trim stage, with --record
     - +3.2 (sign-off, lane 0 PHY)
     - 0
     - -1.8 (shift, FF, scan_in[5])
     - 0
     - 0
     - 28 checks pass, slack fails on 2 shift input endpoints; pins equal release 1.2's
     - :doc:`15_grade_closure`
   * - g56-r6
     - 90ce63b
     - g56-r5's tree and route, ECO stage on
     - +3.5 (sign-off, lane 4 PHY)
     - 0
     - +2.2 (shift, FF, sign-off), +6.2 (func, FF)
     - 0
     - 0
     - SIGNOFF PASS with --record (29 checks) and with --release; IR 2.27% VSS; every own check passes on the trim database
     - :doc:`15_grade_closure`
   * - route-r15
     - 03a4659
     - release 1.0 with its notch ECO, the slip ECO and the 56G grade from a clean checkout, ``make signoff``
       with --release
     - +18.1 (release 1.2), +3.5 (grade), sign-off
     - 0
     - +5.7 (release 1.2, func), +6.2 (grade, func), at FF
     - 0
     - 0
     - every database equals route-r13's (release 1.x) or g56-r6's (grade); SIGNOFF PASS with --release in
       all three configurations, 43 of 43 steps, 4 h 55 min, 25.4 GB peak
     - :doc:`16_clean_signoff`
   * - route-r16
     - 312a48b
     - 1.107 GHz block from the repaired RTL, from an empty build/, to the notch ECO; recording sign-off
     - -21.1 (shift and capture, SS, rst_sys_n into the log RAMs)
     - -0.35
     - +1.9 (func, TT)
     - 0
     - 7 (V7.AUX.1)
     - 27,383 um2 die, one row lower
     - :doc:`17_rtl_repairs`
   * - route-r16
     - 593ce35
     - input trim stage (14 cells faster) and the notch ECO's supply via cleanup (2 arrays) on route-r16's
       final database
     - +23.2 (func, sign-off)
     - 0
     - +1.9 (func, TT), +2.6 (shift, FF)
     - 0
     - 0
     - SIGNOFF PASS with --record (30 checks) and with --release (31 checks); the own checks run pass
     - :doc:`17_rtl_repairs`
   * - g56-r7
     - 312a48b
     - 56G grade from the repaired RTL, from an empty build/, beside route-r16
     - -
     - -
     - -
     - 0
     - -
     - ECO stage crashed in the shift session's SPEF writer, on the terminal of a PHY buffer that the
       capture session had removed
     - :doc:`17_rtl_repairs`
   * - g56-r7
     - 5e5da01
     - ECO stage again with the PHY edits dropping the wires they touch, final and PHY trim
     - -54.66 (func, SS, record merge)
     - -0.09
     - +1.16 (func, final stage)
     - 0
     - -
     - PHY window +3.17 / +3.63 ps after the trim
     - :doc:`17_rtl_repairs`
   * - g56-r7
     - 593ce35
     - input trim stage on every short path in capture (48 cells faster)
     - +9.7 (func, SS, sign-off)
     - 0
     - -1.5 (shift, FF, sign-off)
     - 0
     - 0
     - SIGNOFF FAIL with --record: shift hold at FF (2 endpoints) and slew at 5 record merge pins; clk_rx insertion 325.2 ps at SS fails the clock check, since the trim also sped up launch clock cells
     - :doc:`17_rtl_repairs`
   * - route-r17
     - e0c78d1
     - 1.107 GHz block on the RTL freeze die (168.75 x 162.54 um), from an empty build/, to the notch ECO;
       input trim found nothing to change
     - +16.3 (shift and capture, SS, sign-off); +19.9 in func
     - 0
     - +4.6 (func and shift, FF, sign-off)
     - 0
     - 0
     - SIGNOFF PASS with --record (30 checks) and with --release (31 checks); 27,429 um2 die
     - :doc:`18_frozen_die`
   * - g56-r8
     - e0c78d1
     - 56G grade from an empty build/, beside route-r17, to the input trim (107 cells faster, 4 slew
       buffers)
     - +1.0 (func, SS, PHY capture flop, sign-off)
     - 0
     - +1.3 (func, SS, PHY capture flop, sign-off); +7.0 in shift at FF
     - 0
     - 0
     - --record failed only the stale pending row of g56-r7's shift hold; SIGNOFF PASS with --release (30
       checks)
     - :doc:`18_frozen_die`
   * - g56-r9
     - d98622a
     - 56G grade: g56-r8's input trim database with the PHY window stage (55 cell changes, 21 into
       HB2xp67, 40 nets routed again, 0 router violations)
     - +6.2 (func and capture, SS, PHY capture flop, sign-off)
     - 0
     - +6.0 (func and capture, FF, PHY capture flop, sign-off)
     - 0
     - 15,874 (sign-off deck)
     - SIGNOFF FAIL with --release: routing, DRC and LVS, since the stage's extraction had rewritten every
       net's wire before the database was written
     - :doc:`19_phy_window`
   * - g56-r10
     - ef09790
     - 56G grade: the same stage, extracting in a session of its own; the same changes as g56-r9
     - +6.2 (func and capture, SS, PHY capture flop, sign-off)
     - 0
     - +6.0 (func and capture, FF, PHY capture flop, sign-off)
     - 0
     - 0 (sign-off deck)
     - SIGNOFF PASS with --release (30 checks); PHY window +6.18 ps setup at SS, +6.58 ps hold at SS, +6.02 ps hold at FF; release 2.2
     - :doc:`19_phy_window`
