Sign-off of route-r3
====================

Run route-r3 rebuilt the clock tree with the root chains aimed 10% above 350 ps and the OCC gates upsized
(ICGx4, OR2x6 in LVT), then routed and streamed as before. We ran the whole `signoff run
signoff/ripple_lm.toml` on it (signoff-3) and the project's clock check.

.. list-table::
   :header-rows: 1

   * - figure
     - route-r2 (signoff-1)
     - route-r3 (signoff-3)
   * - setup slack, func, SS / TT / FF
     - +8.6 / +86.6 / +122.2 ps
     - +11.5 / +90.9 / +125.7 ps
   * - hold slack, func, SS / TT / FF
     - +12.7 / +7.7 / +5.4 ps
     - +12.6 / +6.6 / +4.0 ps
   * - insertion clk_rx / clk_sys, SS, func
     - 311.6 / 321.2 ps
     - 340.3 / 361.9 ps
   * - skew, worst tree, any mode and corner
     - 39.9 ps
     - 39.4 ps
   * - setup slack, shift and capture, SS
     - -4.45 ns
     - -4.46 ns
   * - hold slack, shift, SS
     - -245 ps
     - -290 ps (153 endpoints)
   * - static IR drop, VDD / VSS
     - 3.80 / 3.57%
     - 3.81 / 3.57%

The clock check passes on route-r3, so the insertion target is met (332.5 to 367.5 ps). The verdict was
FAIL because the recorded figures of runs/signoff.csv moved (hold in shift, -290 against -245 ps); the
other misses are the pending rows.

Shift hold
----------

The clock check prints the mean arrival of each tree in shift. At SS the ring tree arrives at 212.6 ps and
the rx and sys trees at 486.3 and 509.1 ps. The rx and sys paths from clk_scan pass the OCC's scan AND and
the 350 ps root chains, while the ring tree's path through its clock mux has no chain. Every crossing from
the ring domain to rx or sys therefore misses hold by close to the difference, for example::

    Startpoint: u_sys_bridge/request_toggle_reg (clk_scan, ring tree, CLK at 0.195 ns)
    Endpoint:   u_sys_bridge/u_request_sync/stage1_reg (clk_scan, sys tree, CLK at 0.538 ns)
    -0.2897   slack (VIOLATED)

The ring outputs miss hold in shift for the same reason: their budget is taken from the mean arrival of
clk_scan over every tree, and the ring flops launch 270 ps before it.

The fix is a delay chain on clk_scan ahead of the ring clock mux, built after the tree with the shift
constraints loaded, so that the ring tree meets the others in shift and func is left alone. Hold in shift
is then repaired in the same session.

Reset paths to the outputs
--------------------------

axis_tvalid and ring_out_valid are gated by their domain's reset so that they drop with the pin. The gate
took the reset after the test bypass, so in shift and capture the pin reached the port through two gates,
timed from a port with no clock against a 50% output budget. The gates now take the reset synchronizer's
own output, which the pin still sets at once but which no path from the pin crosses as a timing arc.

IR drop
-------

The worst nodes are the deskew RAMs' supply nodes (0.606 V), with the logic beside them at 0.614 to
0.622 V. Over each deskew RAM the grid had three M5 straps, one M7 strap, and one M8 and one M9 strap per
net, and the supplies were fed over the whole M9 pin shapes.

Not run on route-r3: the scan shift simulation on the final netlist (it ran on the placed one).
