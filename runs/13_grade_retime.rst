56G grade timing of release 1.2
===============================

Release 2.0, the 56G grade, runs clk_rx at 853 ps instead of 903 ps in the same outline, with 25.6 ps of
setup uncertainty, a PHY window of 28 to 189 ps after each clk_rx edge and an 850 ps bound on the
crossings and asynchronous inputs. Before any layout change we timed the routed database of release 1.2,
run slip-r2 (release 1.2), under the grade's constraints in all three modes at SS and FF, and sorted every
failing endpoint into a path class of the design.

How the database was timed
--------------------------

scripts/retime.tcl reads the database, its SPEF and one mode's constraints at one corner per session. The
constraints take the grade from RX_PERIOD_PS, PHY_WINDOW_PS and CROSSING_BOUND_PS (853, "28 189" and 850).
The script lists every endpoint with negative setup or hold slack, with its worst path only, and reports
the five worst full paths of each class. scripts/retime_classes.py sorts the endpoints by start and end
point against the instance and register names of the RTL and writes the table below. The make target
``retime`` (flow/retime.mk) runs the six sessions and the classifier. For this run we called both scripts
directly, six sessions of one thread, with the patched RTL of release 1.2 for the names::

    RX_PERIOD_PS=853 PHY_WINDOW_PS="28 189" CROSSING_BOUND_PS=850 MODE=func CORNER=SS \
      DB=build/ripple_lm/slip_eco/ripple_lm.odb SPEF=build/ripple_lm/slip_eco/ripple_lm.spef \
      OUT=endpoints_func_SS.txt PATHS=paths_func_SS.txt openroad -no_init -exit scripts/retime.tcl
    python3 scripts/retime_classes.py --work . --run "slip-r2 (release 1.2)" --rst runs/13_grade_retime_table.rst

Two details must follow sign-off, or the figures move by several picoseconds:

- The SPEF is read before the constraints. The port budgets are placed at the mean clock arrival that the
  constraints measure as they are read. With the constraints read first, release 1.x's own constraints gave
  +4.3 ps of setup and +17.1 ps of hold at SS in func, against +18.1 ps and +7.9 ps at sign-off.
- The kit's clock gate Liberty is read from a copy without the condition on the falling GCLK arc, the mend
  that sign-off makes. Without it a gate held open in shift passes no edge, the counters and log banks lose
  their clock, and hold at FF in shift read +4.8 ps because the worst path (scan_in[13] to
  u_counters[0].u_unit/errors_snap[28]_reg) was unconstrained.

Each session also counts the register clock pins without a clock. It found 2 in func and capture and 16 in
shift, the flops of the clock controllers that an idle clock leaves behind, and no others.

Release 1.x against the grade
-----------------------------

With the three variables unset, release 1.x's own constraints give no failing endpoint in any session,
and every worst slack equals the sign-off figure of release 1.2 to 0.01 ps.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, 1.x (ps)
     - hold, 1.x (ps)
     - setup, 56G (ps)
     - hold, 56G (ps)
     - failing endpoints, 56G
   * - func SS
     - +18.11
     - +7.88
     - -3.90
     - +5.88
     - 3
   * - func FF
     - +123.54
     - +5.71
     - +111.04
     - +3.71
     - 0
   * - shift SS
     - +38.89
     - +13.96
     - -11.11
     - +13.96
     - 11
   * - shift FF
     - +430.29
     - +2.11
     - +380.29
     - +2.11
     - 0
   * - capture SS
     - +18.11
     - +7.88
     - -11.11
     - +5.88
     - 14
   * - capture FF
     - +123.54
     - +5.71
     - +111.04
     - +3.71
     - 0

The table of classes comes from scripts/retime_classes.py on the endpoint lists of run slip-r2's database.
WNS and TNS are in ps, and an empty cell means no failing endpoint.

.. include:: 13_grade_retime_table.rst

No hold check fails. The worst hold at FF in func and capture is +3.71 ps, at rx_data_2[16] to
u_lane[2].u_capture/half_b[16]_reg, which is the 2 ps that the window minimum lost.

Failing paths
-------------

Crossings and asynchronous inputs. All 11 endpoints start at rst_sys_n and end at address pins of the log
RAMs of banks 0, 1 and 3, in shift and in capture. In test mode the sys reset synchronizer is bypassed, so
the pin reaches the read-out's bank select and every bank's address mux within the bound. The worst path,
to u_bank[1]/u_ram/u_ram/addr_in[6], carries no clock latency::

     12   26.99   78.65   47.21  178.87 ^ place3161/Y (BUFx5_ASAP7_75t_L)
                 125.13   34.18  213.05 ^ u_readout/_2904_/A (NOR2x1_ASAP7_75t_R)
                                811.11   data arrival time
                        850.00  850.00   max_delay
                        -50.00  800.00   library setup time
                                -11.11   slack (VIOLATED)

The port takes 9.4 ps, its 16 cells 742.3 ps and its wires 59.4 ps, of which 34.2 ps sit on the one net from place3161,
with a fanout of 12, to the read-out. At the 900 ps bound the same path had +38.9 ps.

Counters. Both endpoints are in lane 6, u_counters[6].u_unit/errors[35]_reg (-3.90 ps) and errors[43]_reg
(-2.24 ps), in func and capture at SS, and both start at u_check[6].u_unit/error_count[1]_reg. The launch
clock arrives at 381.0 ps on the main rx tree. The capture flop sits behind the lane's error counter gate,
whose clock arrives at 324.4 ps, so after 22.6 ps of reconvergence credit the skew costs the path 34.0 ps.
The data path takes 772.6 ps, 757.7 ps in 13 cells and 14.9 ps in wires. The clock to output is 79.2 ps,
an INVx1 with a 111 ps output slew takes 67.8 ps, and the saturating add takes the rest in 11 cells.

Reference update. One endpoint, u_check[4].u_unit/reference[8]_reg, fails by 0.04 ps in func and capture at
SS. It starts at u_rx_regs/enable[4]_reg and runs through the seed condition, the history select, the
48-bit advance and the order select. The skew costs 26.5 ps (launch at 385.4 ps, capture at 330.5 ps, 28.4 ps
of credit). The data path takes 781.7 ps, 754.8 ps in 13 cells and 26.9 ps in wires, and its largest cells
are the advance's XOR2 with 13 loads at 126 ps of slew (97.9 ps) and the XNOR2 behind it (91.6 ps).

The classes without a failure keep the following setup slack at SS in func, from report_checks on the same
database and constraints:

- PHY capture window +5.61 ps (rx_data_0[7] to u_lane[0].u_capture/half_b[7]_reg)
- crossbar +82.73 ps into the check units and +223.27 ps for the slip requests back to the aligners
- deskew RAM read +459.88 ps
- record path +27.88 ps (into u_merge/held_record)
- AXI +45.59 ps (axis_tready to u_readout/axis_tdata[12]_reg)
- crossings in func +363.01 ps

What it means for the grade
---------------------------

The grade fails this database by 11.11 ps on the reset path in test mode and by 3.90 ps on the counters
in func. The reference update misses by 0.04 ps. Each class is a single path in one lane or from one pin,
not many endpoints, and none of them touches the PHY window, the crossbar or the relock loop. The two func
paths both start at a flop that drives an INVx1 at over 110 ps of slew, and both lose 26 to 34 ps to
clock skew against a later launch. The reset path spends 34.2 ps on one wire. We expect a resize or a
buffer on each path to close the grade without a new placement, but we have not tried it.

Not checked
-----------

- TT was not timed. Sign-off times SS, TT and FF.
- Only setup and hold endpoints are listed. Slew, capacitance, fanout, minimum pulse width and minimum
  period at 853 ps were not checked, and sign-off was not run with the grade's limits.
- The capture session times the rx OCC's two pulses as clk_rx periods of 853 ps. The OCC was not simulated
  at that period.
- RAM timing rests on typical-only views with a 10% derate, so the deskew RAM and log RAM figures are
  estimates.
- Both corners use the SPEF that the slip ECO stage extracted. Sign-off extracts each corner again from the
  same rules.
