Sign-off of route-r5
====================

Run route-r5 is the first layout after the fixes that route-r3 called for (see :doc:`06_route_r3_signoff`):

* the output valid gates take the reset synchronizer's output (commit 07673d5), so no path runs from a
  reset pin through the test bypass to a port;
* a delay chain of 11 buffers on clk_scan ahead of the ring clock mux, built with the shift constraints
  after the tree, and hold repaired in shift in the same session;
* a buffer on each scan_out port;
* the power grid for the bump array of the integration notes, with the landing points given to sign-off
  as power.sources.

It was synthesized, placed, routed and streamed at commit ed0be5b's flow with 8 threads, and `signoff
run --record` ran on it (signoff-4).

.. list-table::
   :header-rows: 1

   * - figure
     - route-r3 (signoff-3)
     - route-r5 (signoff-4)
   * - setup slack, func, SS
     - +11.5 ps
     - +18.3 ps
   * - hold slack, func, SS / FF
     - +12.6 / +4.0 ps
     - +15.8 / +1.8 ps
   * - setup slack, shift and capture, SS
     - -4.46 ns
     - passes
   * - hold slack, shift, SS / FF
     - -290 ps
     - -28.1 / -30.0 ps (56 and 204 endpoints)
   * - hold slack, capture, FF
     - passes
     - -9.8 ps (7 endpoints, ring_in_data)
   * - clk_scan mean arrival in shift, ring / rx / sys, SS
     - 212.6 / 486.3 / 509.1 ps
     - 489.7 / 486.4 / 506.6 ps
   * - insertion clk_rx / clk_sys, SS, func
     - 340.3 / 361.9 ps
     - 337.8 / 362.8 ps
   * - static IR drop
     - 3.81% VDD, 3.57% VSS, over the M9 pins
     - 2.22% (14.0 mV) at the bumps' landing points
   * - scan_out port buffers
     - missing
     - passes
   * - slew, worst pin, SS / FF
     - passes
     - 0.321 / 0.339 ns (limit 0.32), 10 and 31 pins

Verdict FAIL: crossings, slack, electrical and ir failed, the last only because its pending row no
longer fails.

Causes and fixes:

* Crossings: the reset synchronizer's second flop now drives the new output as well, and synthesis named
  it `synchronized_reg`. The [[crossing]] entries named `stage2_reg`, so they matched nothing. The entries
  now use the new name.
* Shift hold, 54 of 56 endpoints at SS: rx_data to the capture flops' D pins, timed against the mean
  clk_scan arrival, which the ring chain moved 10 ps later. While scan_en is high every scan flop loads SI,
  as tests/proofs/shift_d.sh proves, so shift now drops the hold check at the D pin of every scan flop.
* Shift hold, the rest: u_rx_bridge/acknowledge_toggle_reg to its synchronizer, -15.2 ps at SS. The shift
  repair had left +10 ps on placement estimates; its margin is now 30 ps. At FF scan_in[15] also missed
  (-4.7 ps), because the shift session took every port out of repair; scan_in and scan_out now stay in.
* Capture hold on ring_in_data: in capture the ring runs on clk_scan through the chain, and no session
  repaired hold in capture. A capture session now follows the shift one at the tree.
* Slew: repair at global route now keeps a 10% margin.

Our own scripts on route-r5: the clock check passes (skew at most 52.8 ps, clk_sys at SS), the views check
passes, and the power sources file matches the database. The scan shift simulation on the final netlist
failed to build, because its cell models lacked the upsized ICGx4 of the OCCs; the models now cover
ICGx1 to ICGx5.
