PHY window stage of the 56G grade (g56-r9, g56-r10)
===================================================

Release 2.1 (run g56-r8) passed sign-off, but its PHY capture window kept +1.0 ps of setup at SS
(rx_data_4[7] into u_lane[4].u_capture/half_a[7]_reg), +1.3 ps of hold at SS (lane 6, half_a[21]) and
+3.2 ps of hold at FF (lane 0, half_a[2]), in func and capture alike. The plan (Speed grade 56G, PHY capture
window) asks for at least 5 ps on each side at SS and FF on the extracted layout, and release 2.0 (g56-r6)
had kept +3.5 ps of setup at SS and +6.2 and +7.9 ps of hold at FF and SS.

Cause
-----

The PHY trim stage judged setup at SS and hold at FF only, in one session with SS and FF loaded. Sign-off
times one corner at a time and takes the rx_data budgets from the register nearest the rx tree's mean
arrival at that corner: u_counters[5].u_unit/errors[13]_reg at SS and u_fifo[0]/entry[239]_reg at FF on
g56-r8. The two-corner session picks a register that is near the mean at both, so its slacks differ from
sign-off's by -2.30 to +2.21 ps of setup at SS, -6.15 to -2.40 ps of hold at SS and -0.39 to -0.21 ps of
hold at FF, flop by flop (the corrections measured in this run). The trim also ran before the input trim,
not on the database that sign-off reads.

What changed
------------

- ``flow/grade_56g/window_slacks.tcl`` times the 384 PHY capture flops with one corner and one mode loaded,
  the parasitics read before the constraints, as sign-off does. ``window_judge.sh`` runs func and capture at
  SS and FF side by side. On g56-r8's input trim database, with the flow's own extraction, it gave the
  slack of every flop, setup and hold at SS and FF in func, within 0.001 ps of sign-off's ``sta.tsv``.
- ``flow/grade_56g/phy_window.tcl`` is the grade's last stage (``make GRADE=56g phy-window``), after the
  input trim. It judges the database, measures each flop's correction between its own two-corner session and
  the judge, and then tries, for each flop under 6 ps, every other flavour of each buffer on the flop's path
  and, for a BUFx2, the HB2xp67 of the same width in each flavour, timing each trial in the session. It keeps
  the change that leaves the least side of the flops behind that buffer highest, capped at 6 ps, a flavour
  before a new cell. Where no single change helps, it tries pairs of changes on two buffers of the path.
  Cells that changed between BUFx2 and HB2xp67 have other pin shapes, so their nets are routed again, the
  clock trunks' wires are copied back, the layout is extracted, and flavour-only rounds follow on the new
  extraction. The judge times the result each time.
- ``scripts/check_phy_window.py`` (``make check-phy-window``) reads sign-off's ``timing/MODE/CORNER/sta.tsv``
  of func and capture at SS and FF and fails where a PHY capture flop keeps under 5 ps of setup or hold, or
  where a table, a flop's line or a field is missing or does not parse. ``make signoff`` runs it for both
  configurations. ``tests/cases/phy_window_bad_inputs.sh`` (CI step phy_window_cases) writes a good set of
  tables and five spoiled ones, and the check fails on each spoiled one with its own message.
- Sign-off and the grade's layout checks read the PHY window stage's database
  (``build/ripple_lm_56g/phy_window``).

The check on g56-r8's sign-off tables failed, as it must::

    func     SS     setup       1.00     10  u_lane[4].u_capture/half_a[7]_reg/D
    func     SS     hold        1.29      6  u_lane[6].u_capture/half_a[21]_reg/D
    func     FF     hold        3.23     14  u_lane[0].u_capture/half_a[2]_reg/D
    capture  (the same three lines)
    PHY WINDOW CHECK FAIL: 60 flop sides under 5.0 ps

On route-r17's tables (release 1.4) it passes: the least sides are +19.9 ps of setup at SS, +11.3 ps of
hold at SS and +10.2 ps of hold at FF.

Run g56-r9
----------

g56-r9 is g56-r8's input trim database with the PHY window stage of commit d98622a run on it, at 7 threads,
from 15:07 to 15:31 UTC on 2026-12-28. Every stage before it is g56-r8's: its inputs are the same files.
(The first try of this session ran the grade's ECO stage again, because the new make targets had been put in
``flow/grade.mk``, which that stage hashes. It was stopped before it wrote its database; ``flow/grade.mk`` is
back to release 2.1's content, the targets are in ``flow/stage_checks.mk``, and the ECO database's date was
set after its input hash, which is again the one of g56-r8.)

.. code-block:: text

    PHY window A before, judged: setup at SS 1.00 ps, hold at SS 1.29 ps, hold at FF 3.23 ps
    PHY window A1 round 1: 45 flops under 6.0 ps
    PHY window A1 round 2: 4 flops under 6.0 ps
    PHY window A1 round 3: 3 flops under 6.0 ps
    PHY window A1 round 4: 0 flops under 6.0 ps
    PHY window A1 after, judged: setup at SS 6.02 ps, hold at SS 6.58 ps, hold at FF 6.14 ps
    PHY window: 21 cells changed between BUFx2 and HB2xp67, 40 nets routed again
    Router violations: 0
    PHY window B before, judged: setup at SS 5.74 ps, hold at SS 6.58 ps, hold at FF 6.02 ps
    PHY window B1 after, judged: setup at SS 6.18 ps, hold at SS 6.58 ps, hold at FF 6.02 ps
    PHY window: 55 changes

``signoff run signoff/ripple_lm_56g.toml --release`` gave SIGNOFF FAIL (27 passed; routing, drc and lvs
failed). Timing passed, at +6.18 ps of setup and +6.02 ps of hold overall, but the routing check found
21,363 violations all over the block (14,694 of them M2 minimum area), the deck found 15,874 (14,591 of
them V1 enclosure by M2), and 7 wires of the database were missing from the GDS. The DEF showed every
net's wiring rewritten, also on nets that the stage never touched: the stage had extracted the rerouted
layout in its own session before it wrote the database, and OpenRCX orders each net's wire again in the
session that extracts. The input trim and the PHY trim extract only after their database, DEF and GDS are
written. The stage now writes the routed database and extracts it in a session of its own
(``flow/grade_56g/window_extract.tcl``), and keeps its own wires as the router wrote them.

Run g56-r10
-----------

g56-r10 is the same stage with that change (commit ef09790), again on g56-r8's input trim database, at
7 threads, from 15:55 to 16:23 UTC. It made the same changes as g56-r9, and its judged figures are the
same.

The incremental detailed route took 11 min 23 s. The new routes of the 40 nets cost 0.28 ps of setup at SS
(6.02 to 5.74), which one flavour round gave back.

.. list-table:: Changes of the PHY window stage
   :header-rows: 1

   * - from
     - to
     - cells
   * - BUFx2 RVT
     - HB2xp67 SLVT
     - 15
   * - BUFx2 RVT
     - HB2xp67 LVT
     - 6
   * - BUFx2 RVT
     - BUFx2 LVT
     - 11
   * - BUFx2 RVT
     - BUFx2 SLVT
     - 10
   * - BUFx2 LVT
     - BUFx2 SLVT
     - 1
   * - BUFx2 SLVT
     - BUFx2 RVT
     - 5
   * - BUFx2 LVT
     - BUFx2 RVT
     - 4
   * - BUFx12f SLVT
     - BUFx12f RVT
     - 2
   * - BUFx3 SLVT
     - BUFx3 RVT
     - 1

Lane 0's half_a[5] kept +4.96 ps of hold at FF and +7.2 ps of setup at SS, and no one change helped: an
HB2xp67 on one of its four RVT buffers gave 3.3 to 4.8 ps of hold at FF but cost 3.9 to 7.2 ps of setup at
SS. The pair hold5762 to HB2xp67 SLVT and hold5995 to BUFx2 LVT took the bit's least side to 7.47 ps.

.. list-table:: Least sides of the PHY window after the stage, judged (ps)
   :header-rows: 1

   * - flop
     - setup SS
     - hold SS
     - hold FF
   * - u_lane[0].u_capture/half_a[12]_reg
     - 12.26
     - 17.85
     - 6.02
   * - u_lane[0].u_capture/half_a[2]_reg
     - 6.88
     - 16.87
     - 6.18
   * - u_lane[4].u_capture/half_a[19]_reg
     - 6.18
     - 25.07
     - 15.32
   * - u_lane[2].u_capture/half_a[10]_reg
     - 23.70
     - 11.87
     - 6.19

Sign-off
--------

``signoff run signoff/ripple_lm_56g.toml --release`` on g56-r10 gave SIGNOFF PASS (30 checks, nothing
pending; 16:24 to 16:46 UTC at 8 jobs). Routing and the deck found 0 violations, and LVS passed. The DEF's
wiring differs from g56-r8's on 31 nets, all of them on PHY lane bits whose cells changed.

.. list-table:: g56-r8 (release 2.1) against g56-r10 (release 2.2) at sign-off (ps)
   :header-rows: 1

   * - figure
     - g56-r8
     - g56-r10
   * - setup, func and capture, SS / TT / FF
     - +1.0 / +71.7 / +104.6
     - +6.2 / +74.3 / +104.6
   * - hold, func and capture, SS / TT / FF
     - +1.3 / +6.5 / +3.2
     - +6.6 / +9.6 / +6.0
   * - setup, shift, SS
     - +110.6
     - +110.6
   * - hold, shift, SS / TT / FF
     - +29.3 / +16.9 / +7.0
     - +29.3 / +16.9 / +7.0
   * - static IR drop, VSS / VDD
     - 2.27% / 2.16%
     - 2.27% / 2.16%
   * - cell area (um2)
     - 9,059.7
     - 9,059.7 (an HB2xp67 has a BUFx2's width)

``make GRADE=56g check-phy-window`` on those tables::

    func     SS     setup       6.18      0  u_lane[4].u_capture/half_a[19]_reg/D
    func     SS     hold        6.58      0  u_lane[6].u_capture/half_a[3]_reg/D
    func     FF     setup     104.61      0  u_lane[6].u_capture/half_b[20]_reg/D
    func     FF     hold        6.02      0  u_lane[0].u_capture/half_a[12]_reg/D
    capture  (the same four lines)
    PHY WINDOW CHECK PASS

The grade's setup and hold at SS and FF in func and capture are now the PHY window's own least sides, so
every other path of the grade keeps more.

Release 1.4's database (route-r17) did not change. ``signoff run signoff/ripple_lm.toml --release`` gave
SIGNOFF PASS again (31 checks, 15:08 to 15:29 UTC).

Own checks on g56-r10
---------------------

The grade's layout checks, by the same commands that ``make signoff`` runs, all passed on g56-r10's
database: scan shift on the PHY window netlist, the OCC gate check with SDF at SS and FF, the floorplan
check, the routed floorplan check, clocks (clk_rx 361.1 ps and clk_sys 344.9 ps at SS, skew at most 58.8
ps), cells (SLVT 4.52%, 2,850 cells), power sources, views, the pin comparison with route-r17's DEF and
views, and the notch table (10 of 10).

``signoff run signoff/ripple_lm_56g.toml --record`` after the release run gave SIGNOFF PASS (29 checks)
and wrote g56-r10's figures to runs/signoff.csv (setup +6.179 ps, hold +6.022 ps, 133.164 mW).

Not run in this session: ``make signoff`` as one command, and the grade's checks of the RTL at 853 ps and
the 1.107 GHz block's own checks outside CI, whose inputs did not change since they passed on release 1.4
and 2.1.

