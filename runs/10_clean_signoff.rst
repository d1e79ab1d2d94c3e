Clean make signoff
==================

Two runs of `make signoff` started from a clean checkout, each with `build/` linked to an empty folder and
`THREADS=8`:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - wall time
     - result
   * - route-r10
     - a881cf2
     - ``make signoff THREADS=8 SIGNOFF_ARGS="--release --record"``
     - 1 h 51 min, 13.1 GB peak
     - every stage built, 13 of 13 own checks pass, the sign-off step refused its options
   * - route-r11
     - 14bc535
     - ``make signoff THREADS=8 SIGNOFF_ARGS="--release"``
     - 1 h 58 min, 12.9 GB peak
     - SIGNOFF PASS with --release (30 checks), 13 of 13 own checks pass

The sign-off step of route-r10 stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run cannot also record, so `make signoff` failed there while every stage and every own check
passed. The figures were then recorded by ``signoff run signoff/ripple_lm.toml --record`` on route-r10's
build (SIGNOFF PASS, 29 checks passed, lock included, 19 minutes at -j 6), and route-r11 repeated the
whole `make signoff` from a clean checkout with ``--release`` alone. Commit 14bc535 differs from a881cf2
only in documents. Each run shared the machine for about 20 minutes, route-r10 with a CI run and route-r11
with the recording run, so the wall times are upper bounds.

Repeatability
-------------

Every database from synthesis to placement of route-r10 is byte-identical to route-r8's, whose inputs for
those stages are unchanged. From the clock tree to the final stage its databases and DEF are byte-identical
to route-r9's, which ran the same flow in a copy of the checkout, and its GDS and SPEF differ only in their
time stamps. Route-r11's databases are byte-identical to route-r10's at every stage. No figure differs from
route-r8 at unchanged inputs, so no stage input was found missing from its hash. The thread count joined
the stage hashes at c455b13, since the layout repeats exactly only at one count.

Before and after
----------------

Route-r8 against route-r10 (sign-off's own extraction for slack, scripts/check_clocks.tcl for the trees):

.. list-table::
   :header-rows: 1

   * - figure
     - route-r8 (signoff-8)
     - route-r10
   * - setup slack, func and capture, SS / TT / FF
     - +18.0 / +90.9 / +125.5 ps
     - +17.0 / +88.5 / +123.5 ps
   * - hold slack, func and capture, SS / TT / FF
     - +14.8 / +9.0 / +5.6 ps
     - +12.8 / +10.4 / +6.0 ps
   * - setup slack, shift, SS
     - +40.9 ps
     - +38.9 ps
   * - hold slack, shift, SS / TT / FF
     - +15.3 / +8.7 / +3.1 ps
     - +15.8 / +8.3 / +2.1 ps
   * - insertion at SS, clk_rx / clk_sys
     - 338.1 / 365.9 ps
     - 354.5 / 344.1 ps
   * - sign-off's mean arrival at SS, clk_rx / clk_sys
     - not read
     - 354.6 / 339.7 ps
   * - skew, worst domain
     - 51.9 ps (sys)
     - 52.6 ps (sys)
   * - cell area
     - 8,771.7 um2
     - 8,776.9 um2
   * - static IR drop, worst rail
     - 2.22%
     - 2.22%
   * - power at SS, workload
     - 127.4 mW
     - 127.5 mW
   * - router violations, DRC, LVS
     - 0, 0, passes
     - 0, 0, passes

Sign-off reads clk_sys 4.4 ps earlier than the project's clock check, because it extracts the layout
itself. Both trees are within 10 ps of 350 ps in both readings.

Hold at FF
----------

The ten worst hold endpoints of each mode at FF, from sign-off's timing tables of route-r10
(scripts/hold_list.py). A start or end marked port rests on the port budget of the SDC, and one marked RAM on
the RAM's typical-only timing view.

::

    mode     slack_ps  start end    startpoint                                         endpoint
    func          6.0  port         rx_data_2[16]                                      u_lane[2].u_capture/half_b[16]_reg/D
    func          6.5  port         rx_data_2[17]                                      u_lane[2].u_capture/half_b[17]_reg/D
    func          6.6  port         rx_data_2[15]                                      u_lane[2].u_capture/half_b[15]_reg/D
    func          7.1  port         rx_data_2[19]                                      u_lane[2].u_capture/half_b[19]_reg/D
    func          7.1  port         rx_data_2[18]                                      u_lane[2].u_capture/half_b[18]_reg/D
    func          7.2  port         rx_data_2[14]                                      u_lane[2].u_capture/half_b[14]_reg/D
    func          7.3               u_rx_bridge/rdata_hold[29]_reg/QN                  u_counters[0].u_unit/bits_snap[22]_reg/SI
    func          7.3               u_rx_bridge/rdata_hold[15]_reg/QN                  u_counters[0].u_unit/bits_snap[21]_reg/SI
    func          7.4  port         rx_data_2[21]                                      u_lane[2].u_capture/half_b[21]_reg/D
    func          7.6               u_lane[1].u_align/coarse_word[41]_reg/QN           u_counters[2].u_unit/errors_snap[5]_reg/SI
    shift         2.1  port         scan_in[13]                                        u_counters[0].u_unit/errors_snap[28]_reg/SI
    shift         4.0  port         scan_in[11]                                        u_counters[4].u_unit/bits_snap[45]_reg/SI
    shift         4.7               u_rx_bridge/rdata_hold[4]_reg/QN                   u_rx_bridge/rdata[4]_reg/D
    shift         4.9  port         scan_in[12]                                        u_counters[0].u_unit/errors[32]_reg/SI
    shift         5.1               u_rx_bridge/rdata_hold[3]_reg/QN                   u_rx_bridge/rdata[3]_reg/D
    shift         5.1               u_rx_bridge/rdata_hold[30]_reg/QN                  u_rx_bridge/rdata[30]_reg/D
    shift         5.1               u_rx_bridge/rdata_hold[6]_reg/QN                   u_rx_bridge/rdata[6]_reg/D
    shift         5.2  port         scan_in[14]                                        u_counters[4].u_unit/errors[28]_reg/SI
    shift         5.3               u_rx_bridge/rdata_hold[20]_reg/QN                  u_rx_bridge/rdata[20]_reg/D
    shift         5.4               u_rx_bridge/rdata_hold[24]_reg/QN                  u_rx_bridge/rdata[24]_reg/D
    capture       6.0  port         rx_data_2[16]                                      u_lane[2].u_capture/half_b[16]_reg/D
    capture       6.5  port         rx_data_2[17]                                      u_lane[2].u_capture/half_b[17]_reg/D
    capture       6.6  port         rx_data_2[15]                                      u_lane[2].u_capture/half_b[15]_reg/D
    capture       7.1  port         rx_data_2[19]                                      u_lane[2].u_capture/half_b[19]_reg/D
    capture       7.1  port         rx_data_2[18]                                      u_lane[2].u_capture/half_b[18]_reg/D
    capture       7.2  port         rx_data_2[14]                                      u_lane[2].u_capture/half_b[14]_reg/D
    capture       7.3               u_rx_bridge/rdata_hold[29]_reg/QN                  u_counters[0].u_unit/bits_snap[22]_reg/SI
    capture       7.3               u_rx_bridge/rdata_hold[15]_reg/QN                  u_counters[0].u_unit/bits_snap[21]_reg/SI
    capture       7.4  port         rx_data_2[21]                                      u_lane[2].u_capture/half_b[21]_reg/D
    capture       7.6               u_lane[1].u_align/coarse_word[41]_reg/QN           u_counters[2].u_unit/errors_snap[5]_reg/SI

In func and capture the worst paths start at the rx_data ports of lane 2, so they rest on the PHY's port
budget. In shift the two worst, and four of the ten, start at scan_in ports, whose budget refers to a ring
register, and the others run from rdata_hold to rdata inside the rx bridge. No RAM pin is among the ten
worst of any mode at FF. Nothing was changed for these margins, since sign-off asks for none.

Unchecked
---------

The scan shift and OCC simulations have no timing checks. The gate-level OCC check cuts the clock
controllers and trees out of the netlist. Flat timing across a hierarchy does not apply to this flat block.
