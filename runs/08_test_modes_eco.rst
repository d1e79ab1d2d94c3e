Test-mode timing and the ECO stage
==================================

Run route-r6 took the fixes of :doc:`07_route_r5_signoff` through the flow of commit 3a41e62 (the tree's
shift and capture sessions, the slew margin at global route), without the ECO stage, which that commit
added. Sign-off on it (signoff-5):

.. list-table::
   :header-rows: 1

   * - figure
     - route-r5 (signoff-4)
     - route-r6 (signoff-5)
   * - setup slack, func, SS
     - +18.3 ps
     - +18.1 ps
   * - hold slack, func, SS / FF
     - +15.8 / +1.8 ps
     - +14.8 / +5.7 ps
   * - hold slack, shift, SS
     - -28.1 ps (56 endpoints)
     - -8.4 ps (1 endpoint)
   * - hold slack, capture, FF
     - -9.8 ps (7 endpoints)
     - +5.7 ps
   * - slew, pins over 0.32 ns at SS
     - 10
     - 1 (0.3209 ns, on the test_mode net)
   * - crossings
     - 10 of 15 items
     - passes
   * - static IR drop
     - 2.22%
     - 2.22%

The shift repair at the tree first ran with a 30 ps margin, to cover the estimate's error on the ring
chain, and asked for a buffer on nearly every scan link (12,770 before RSZ-0060). It runs at 10 ps.

Three things were left:

* One shift hold endpoint, u_rx_bridge/acknowledge_toggle_reg to its synchronizer, at -8.4 ps SS. The
  repair at the tree left +10 ps on placement estimates.
* One slew, on the test_mode net into u_occ_sys/u_mode_sync. Repair skips a net under case analysis, and
  func holds test_mode at 0.
* `constrained` failed: the hold cut at every scan flop's D pin in shift left 202 ports timed for setup with
  hold cut. That cut is gone. In shift the PHY's data has no phase to clk_scan, so rx_data is bounded as an
  asynchronous input there (set_max_delay 900 and no hold check), which also retired the two shift
  multicycles of the capture flops. A hold buffer on rx_data is no option, because its func setup slack is
  18 ps at SS.

The ECO stage (flow/eco.tcl, one session for each mode in ECO_MODES, here shift) extracts the routed
layout, frees test_mode and scan_en for repair_design, repairs hold with a 5 ps margin and routes every
signal net again. A first version routed only the changed nets after an incremental global route; on
route-r5 the router treated the old wires as other nets' and its first pass grew to 1.1 million
violations, so that version was stopped.

ECO on route-r7
---------------

Run route-r7 is commit fb27263's flow from placement on: the constraints above, the shift repair with
ring_in, then the ECO stage in shift. The ECO found -13.4 ps of shift hold on its own extraction, put in 51
hold buffers and 3 slew buffers, and routed again with 0 router violations. Sign-off on it (signoff-6):

.. list-table::
   :header-rows: 1

   * - figure
     - route-r7 (signoff-6)
   * - setup slack, func, SS / TT / FF
     - +18.9 / +90.7 / +125.6 ps
   * - hold slack, func, SS / TT / FF
     - +11.4 / +10.1 / +5.4 ps
   * - hold slack, shift, SS / FF
     - +12.0 / -1.4 ps (1 endpoint, scan_in[9] to u_sys_bridge/rdata_hold[25]_reg/SI)
   * - slew, electrical
     - passes
   * - routing
     - 21,611 markers (Min_Area on M2 to M5, and 3 spacing pairs on M3)
   * - drc, lvs
     - 16,593 violations; 19 database shapes missing from the GDS

The ECO session extracted the layout before it wrote the database, and extraction drops the router's
patches, which carry most of the minimum-area fixes. The database now goes out before the extraction that
reports the timing after the ECO, and the ECO repairs hold with a 10 ps margin, since its 5 ps left one
endpoint 1.4 ps short at FF in sign-off's extraction.

ECO on route-r8
---------------

Run route-r8 is the ECO and final stages of commit 9ee3636 on route-r7's routed database. The ECO found the
same -13.4 ps, put in 214 hold buffers and 3 slew buffers at the 10 ps margin, routed again with 0 router
violations and read +8.6 ps of shift hold on its own extraction. Sign-off on it with --record (signoff-7)
failed only on the two pending rows that no longer failed; with them removed, signoff-8 is the run that
the README's verdict names.

.. list-table::
   :header-rows: 1

   * - figure
     - route-r7 (signoff-6)
     - route-r8 (signoff-7)
   * - setup slack, func, SS / TT / FF
     - +18.9 / +90.7 / +125.6 ps
     - +18.0 / +90.9 / +125.5 ps
   * - hold slack, func, SS / TT / FF
     - +11.4 / +10.1 / +5.4 ps
     - +14.8 / +9.0 / +5.6 ps
   * - setup slack, shift, SS
     - +43.0 ps
     - +40.9 ps
   * - hold slack, shift, SS / TT / FF
     - +12.0 / +4.7 / -1.4 ps
     - +15.3 / +8.7 / +3.2 ps
   * - router markers, DRC, LVS
     - 21,611, 16,593, fails
     - 0, 0, passes
   * - static IR drop
     - 2.22%
     - 2.22%
   * - cell area, utilization of the core
     - 8,760 um2, 50.2%
     - 8,772 um2, 50.2%

Our own scripts on route-r8: the clock check passes (insertion 338.1 ps on clk_rx and 365.9 ps on clk_sys
at SS in func, skew at most 51.9 ps on clk_sys), the cell check passes (SLVT 3.94%), the scan shift
simulation on the final netlist passes for all 16 chains, the views check passes and the power sources
file matches the database. The floorplan check passes on place-r7, which route-r8 shares.

With the two stale rows removed from signoff/pending, the whole run on route-r8 (signoff-8) gave SIGNOFF
PASS: 30 checks passed, record included, and frozen, antenna, rebuilt and levels had nothing to judge.
