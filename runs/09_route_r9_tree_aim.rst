Tree aim per domain, and an ECO that routes only the changed nets
=================================================================

Tree aim
--------

Route-r8 read 338.1 ps of insertion on clk_rx and 365.9 ps on clk_sys at SS, extracted, against 350 ps
within 5%. Both trees aimed at one root target, 10% over the 350 ps, on placement estimates. The estimate
overstates the two trees by different factors, so the trees came out 28 ps apart and clk_sys sat 1.6 ps
from its bound.

The chain at each root now aims from the ratio of that domain's extracted to estimated mean arrival in
route-r8 (flow/cts.tcl, commit 0bdd296):

.. list-table::
   :header-rows: 1

   * - clock
     - route-r8 estimated / extracted
     - ratio
     - route-r9 target, estimated
     - route-r9 estimated / extracted
   * - clk_rx
     - 381.5 / 338.1 ps
     - 0.886
     - 394.9 ps
     - 396.9 / 354.5 ps
   * - clk_sys
     - 388.5 / 365.9 ps
     - 0.942
     - 371.6 ps
     - 371.8 / 344.1 ps

Run route-r9 took the placement of route-r8, whose inputs are unchanged, through the tree, routing, the ECO
and the final stage of commit 0bdd296, in a copy of the checkout. The ratios moved a little in the new layout
(0.893 and 0.926), so clk_rx landed 4.5 ps above 350 and clk_sys 5.9 ps below. Both are within the 10 ps
that the chip's PHY and DMA trees are matched to. Mean insertion in ps from scripts/check_clocks.tcl on the
extracted layout:

.. list-table::
   :header-rows: 1

   * - tree, mode
     - SS r8 / r9
     - TT r8 / r9
     - FF r8 / r9
     - skew at SS r8 / r9
   * - rx, func and capture
     - 338.1 / 354.5
     - 247.2 / 259.1
     - 196.1 / 205.5
     - 37.4 / 37.4
   * - sys, func and capture
     - 365.9 / 344.1
     - 267.6 / 252.3
     - 211.9 / 200.3
     - 51.9 / 52.6
   * - ring, func
     - 169.6 / 170.3
     - 117.6 / 118.0
     - 89.1 / 89.4
     - 4.1 / 3.6
   * - rx, shift (clk_scan)
     - 479.9 / 498.6
     - 342.1 / 355.5
     - 264.7 / 275.5
     - 37.4 / 37.4
   * - sys, shift (clk_scan)
     - 499.6 / 474.5
     - 355.8 / 338.2
     - 274.9 / 261.8
     - 51.9 / 52.6
   * - ring, shift and capture (clk_scan)
     - 479.2 / 490.0
     - 341.9 / 350.5
     - 263.2 / 270.2
     - 4.1 / 3.6

The ring chain in shift follows the other trees by itself (12 buffers now, 11 before). Sign-off passes on
route-r9 (a whole run in the copy, SIGNOFF PASS, 29 checks, with the lock check not applicable there
because the copy has no lock to compare with). Worst slack in ps, sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS r8 / r9
     - hold SS r8 / r9
     - hold TT r8 / r9
     - hold FF r8 / r9
   * - func
     - +18.0 / +17.0
     - +14.8 / +12.8
     - +9.0 / +10.4
     - +5.6 / +6.0
   * - shift
     - +40.9 / +38.9
     - +15.3 / +15.8
     - +8.7 / +8.3
     - +3.1 / +2.1
   * - capture
     - +18.0 / +17.0
     - +14.8 / +12.8
     - +9.0 / +10.4
     - +5.6 / +6.0

ECO that routes only the changed nets
-------------------------------------

The ECO stage routes every signal net again, about 25 minutes. The attempt below followed the round of
`signoff help closing`: extract, repair, legalize with every unchanged cell LOCKED, destroy the wires of
each net whose pins changed or moved between ``global_route -start_incremental`` and
``-end_incremental``, then detailed_route. It ran on route-r8's routed database in a scratch folder, with
the script kept at commit f50359d (flow/eco_incremental.tcl). The repair put in 217 cells and changed 429
nets.

1. As the round reads, the router's first pass ended with 1,751,936 violations, and the log filled with
   ``Error2: bp.y() >= ep.y()( 94149 111195 ) ( 94149 111195 )``, zero-length segments in the old wires. The
   router had read the guides of every net (``Number of guides: 572689``).
2. With the guides of the unchanged nets cleared, the router read 3,318 guides and still reached 1,752,008
   violations. The cause was not the guides. The extraction at the start of the session rewrites the routed
   wires in memory, the same effect that dropped the router's patches in route-r7 (runs/08).
3. With extraction in a session of its own, the first pass ended with 278 violations and the second with
   17. The third stopped with ``[ERROR DRT-1231] Pin u_sys_bridge/rdata\[28\]_reg/SE does not have access
   point``, the case that the closing notes describe. The script then read the pin from its log, destroyed
   that net's wires, routed it globally again and restarted the router. The router settled at 16
   violations after 64 passes, all shorts and one cut spacing between a new net and an unchanged one (for
   example ``net:clknet_leaf_48_sys_clk_regs net:u_sys_bridge/net8330`` on M2). The unchanged nets have no
   guides, so the router cannot move them out of the way. Shift hold after this ECO read -75.3 ps on the
   session's own extraction.

The attempt took 46 minutes and did not converge, against 25 minutes and 0 violations for the full reroute.
The stage keeps the full reroute. A version that also gives back the guides of the nets next to each new
cell was not tried.

Not run on route-r9: the views, the OCC check on the netlist and the scan shift on the final netlist. Those
run in the clean `make signoff` that follows.
