Frozen die, and the grade's input trim in path order
=====================================================

Release 1.3's floorplan scaled the die to 53% over the L from the synthesized area, so the repaired netlist
gave 168.75 x 162.27 um, one row lower than the outline of RTL freeze (168.75 x 162.54 um) that the 56G
grade keeps. The north edge and the west and east pins then differed between the grades. The floorplan now
fixes the die at the RTL freeze outline for both grades and reports the utilization it gives (52.99%).

The grade's first layout of the repaired RTL (g56-r7) had failed sign-off on shift hold at FF and on slew
at the record merge, and its clock check on clk_rx insertion (325.2 ps at SS). The input trim stage had
read each path's pins from the startpoint, but OpenSTA can give them endpoint first, so the stage took the
launch clock tree cells and not the data cells of the record merge paths one flavour faster. The stage now
finds the data cells between startpoint and endpoint in either order and takes every cell of every short
path. A net over 288 ps of slew at SS (the 320 ps pin limit less a tenth, since sign-off's extraction can
read a long net a little higher) gets a faster driver, and a net still over it gets a BUFx4 made in the
database beside its driver. Only the new cell is placed, with every other cell locked, and only the nets it
splits are routed again. Clock pins are left to the tree.

Both configurations were laid out from an empty build/ folder at commit 23ae2f9 with the input trim of
e0c78d1, side by side (8 and 7 threads), while CI ran in a clone at a lower priority. Times are UTC on
2026-12-28.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan to its last stage
     - last stage
   * - route-r17 (1.107 GHz, release 1.4)
     - 03:21 to 05:08, 1 h 47 min
     - notch ECO
   * - g56-r8 (56G grade, release 2.1)
     - 03:21 to 05:44, 2 h 23 min
     - input trim

route-r17
---------

The final stage read +13.06 ps of setup and +4.59 ps of hold in func. The input trim found no path in
capture under 10 ps of setup at SS and no net over 288 ps, and changed nothing::

    Input trim round 1: 0 endpoints under 10.0 ps
    Input trim slew round 1: 0 nets over 288 ps
    Input trim, least setup at SS in its scope: 16.32 ps

The notch ECO changed 818 supply shapes and found no supply via whose cuts reach past their metal (route-r16
had 2 such arrays). `signoff run signoff/ripple_lm.toml --record` gave SIGNOFF PASS (30 checks, 22 min
at 8 cores), and `--release` gave SIGNOFF PASS (31 checks).

The gate-level OCC check failed at first on the final netlist, with 4 SDF errors at each corner::

    SDF ERROR: build/ripple_lm/occ_gate/work/FF/occ_cut.sdf:55: Submodule u_counters[6] in port path not found!
    SDF at FF, min values: 1441 of 1441 IOPATH and 1466 of 1467 INTERCONNECT entries annotated, 4 SDF errors

The clock tree had put a delay buffer under u_counters[6] whose flat name holds a '.', and Icarus's SDF
reader took the escaped '.' as a level of hierarchy. The check's cut netlist now gives every cell whose name
is not a plain identifier a plain name, in its netlist and its SDF alike. The check then passed at SS and FF
with 0 SDF errors, 696 capture triggers and no pulse fault.

g56-r8
------

The ECO stage added 307 cells in capture and 2,911 hold buffers in shift, both reroutes ending with 0
violations, and the final stage read -58.46 ps of setup at SS in func (the record merge, as in g56-r7). The
PHY trim made 14 flavour changes for +3.29 ps of setup at SS and +3.59 ps of hold at FF in its own timing.
The input trim then ran on every short path in capture:

.. code-block:: text

    Input trim round 1: 25 endpoints under 10.0 ps
    Input trim round 1: worst -58.46 ps, u_merge/held[1]_reg/QN to u_fifo[0]/stage_data[35]_reg/D
    Input trim round 2: 0 endpoints under 10.0 ps
    Input trim slew round 1: 4 nets over 288 ps
    Input trim slew round 2: 4 nets over 288 ps
    Router violations: 0
    Input trim: 4 slew buffers
    Input trim: 107 flavour changes
    Input trim, least setup at SS in its scope: 30.03 ps
    Input trim: 0 nets over 288 ps at SS

.. list-table:: Slew buffers
   :header-rows: 1

   * - buffer
     - net, driver
     - loads
     - placed at (um)
   * - slew_buffer_0
     - u_fifo[0]/_0015_, full_flag_reg/QN (SDFHx1, SLVT)
     - 2
     - (127.116, 92.610)
   * - slew_buffer_1
     - u_merge/_1578_, u_merge/_3392_ (AND3x1, SLVT)
     - 1
     - (100.170, 99.900)
   * - slew_buffer_2
     - u_rx_regs/net3971, u_rx_regs/place3971 (BUFx6f, SLVT)
     - 60
     - (65.286, 50.220)
   * - slew_buffer_3
     - fifo_write_data[40], u_merge/_3368_ (OR3x1, SLVT)
     - 1
     - (105.084, 93.960)

slew_buffer_3 ends at the core's edge beside the notch strip (x 105.624 um), and the routed floorplan check
finds no instance within 4 um of the notch. slew_buffer_2 is weaker than the BUFx6f that drove the net
before, which the stage does not size (README, Weaknesses).

The recording sign-off passed every check but one item::

    fail pending/hold/shift/FF: nothing fails under the pending row ripple_lm_56g:slack:hold/shift/FF: remove the row

Shift hold at FF is +7.0 ps (u_lane[3].u_capture/word[2]_reg to u_lane[2].u_deskew/write_pointer[5]_reg).
Both endpoints that failed in g56-r7 are clk_rx to clk_sys paths, and in g56-r7 the input trim had made
cells of the rx clock path faster (tree cells, the rx OCC's gate and OR, and the root inverters), which
moves every rx launch earlier. We did not time g56-r7's database again to
show that those cells were the whole cause. The row was removed, and `signoff run signoff/ripple_lm_56g.toml --release` gave SIGNOFF PASS (30 checks,
the record among them, nothing pending). Release 2.1 is signed off.

.. list-table:: g56-r7 against g56-r8 at sign-off (ps)
   :header-rows: 1

   * - figure
     - g56-r7
     - g56-r8
   * - setup, func and capture, SS / TT / FF
     - +9.7 / +73.3 / +106.7
     - +1.0 / +71.7 / +104.6
   * - hold, func and capture, SS / TT / FF
     - +10.3 / +9.4 / +4.0
     - +1.3 / +6.5 / +3.2
   * - setup, shift, SS
     - +36.7
     - +110.6
   * - hold, shift, SS / TT / FF
     - +9.6 / +1.7 / -1.5
     - +29.3 / +16.9 / +7.0
   * - worst slew at SS (limit 320)
     - 382 (u_fifo[0]/_4553_/A)
     - 287.5 (u_check[5].u_unit/compare_time[25]_reg/SE)
   * - clk_rx and clk_sys insertion at SS
     - 325.2 and 344.9
     - 361.1 and 344.9

The PHY window's figures moved the other way. g56-r7's faster rx tree cells had moved the capture flops'
clock, and with the tree as built sign-off reads +1.0 ps of setup at SS (rx_data_4[7] into
u_lane[4].u_capture/half_a[7]_reg), +1.3 ps of hold at SS (lane 6 half_a[21]) and +3.2 ps of hold at FF
(lane 0 half_a[2]). The PHY trim judges only setup at SS and hold at FF, against a reference register
picked with both corners loaded, so neither side keeps the plan's 5 ps (open).

Own checks
----------

Each ran by the make target or script that ``make signoff`` runs, on these databases.

.. list-table::
   :header-rows: 1

   * - check
     - route-r17
     - g56-r8
   * - RTL unit, OCC, reset four-state, shift proof, bench carry, bench at RECORDS_PER_CYCLE 3 and 4
     - pass
     - pass (at 853 ps)
   * - scan shift on the final netlist
     - pass
     - pass
   * - OCC check on the netlist with SDF at SS and FF
     - fail (SDF names), then pass
     - pass
   * - floorplan at placement, routed floorplan
     - pass, pass (52.99%, 0 instances within 4 um)
     - pass, pass
   * - clocks
     - pass (360.9 / 346.9 ps, skew at most 47.6 ps)
     - pass (361.1 / 344.9 ps, skew at most 58.8 ps)
   * - cells (SLVT share)
     - pass (3.70%)
     - pass (4.49%)
   * - power sources, views, notch table
     - pass
     - pass
   * - pin comparison with the 1.107 GHz block
     - -
     - pass (die, 2,138 rows, 321 DEF pins and 319 table rows equal)

What was run and what was not
-----------------------------

- The stages ran by their make targets, and sign-off and the own checks by the commands that ``make
  signoff`` runs, several at a time, not as one ``make signoff``.
- The OCC check's fix was run on route-r17 and g56-r8. It was not run on an earlier netlist.
- CI passed at 23ae2f9 (22 of 22 steps) in a clone, in 55 min beside both layout chains, and at e18bdf9
  (22 of 22 steps) in 33 min on its own.
- The grade's PHY window was not trimmed again.
