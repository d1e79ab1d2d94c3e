RIPPLE-LM design review
=======================

Each row is a fault of the plan, shown by a concrete case, with the fix that the plan now carries and the
test or run that covers it. Bench runs are runs of the top-level testbench, named by their plusarg. Rows
DR-1 to DR-10 came from the first reading of the plan and RV-1 to RV-4 from a second one. RV-5 came from a
scratch run of the top-level bench after release 1.0. Rows GR-1 to GR-9 came from a reading of the plan's
Speed grade 56G section (release 2.0) against the RIPPLE-LM requirements. Where the grade's own layout must
show the fix, the row names the make target or sign-off check and what runs g56-r2 and g56-r6 gave there.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
   * - DR-1
     - high
     - At a rising edge the falling-edge flops already hold A(k) and the rising-edge flops B(k-1). Merging
       with A first in time swaps the half-words of every word, and no lane ever locks.
     - The merged word is {B(k-1), A(k)}, B first in time.
     - tests/unit/run.sh (rx_capture with A carrying 2k and B carrying 2k+1 at the PHY's input timing),
       '+test=lock' on every lane
   * - DR-2
     - high
     - At skew 63 the read distance was 64, so the read address equalled the write address at every edge.
     - The read distance equals the skew. Skew 0 comes from a bypass register, 1 to 63 from the RAM.
     - '+test=skew' (sweep 0 to 63 on one lane, assertion that no enabled read meets an enabled write at
       one address, RAM model that returns X on a collision)
   * - DR-3
     - high
     - A slip past bit 47 took the next word early, so each wrap cut the deskew distance by one word until
       the RAM ran empty.
     - The offset wraps from 47 to 0 within the same window, and the repeated bits fall inside the relock.
     - '+test=relock' (at least 300 forced losses of lock at skew 0 and at skew 63, each relocked within 9
       cycles, RAM address assertion, timestamps still aligned)
   * - DR-4
     - high
     - With axis_tready taken from a register, the output register chose its next value before it knew
       whether the beat was taken, so a single-cycle stall lost a record or sent it twice.
     - The live axis_tready drives the output register's load and the skid select, with about 416 ps at
       SS.
     - '+test=stream' (tready toggling every cycle and random stalls, hold assertion on tdata, tvalid and
       tlast, each record seen exactly once), signoff timing of axis_tready at SS and FF
   * - DR-5
     - high
     - The counter and bank gates were closed in reset (unlocked lane, idle bank), so the synchronous reset
       never reached them. Stale counts and X pointers remained, and axis_tvalid was X after power-up.
     - Every gate's enable holds the domain's reset and every clear or snapshot strobe.
     - tests/reset_x/run.sh (four-state run from power-up, no lane locked, no records), '+test=resets'
       (rx reset in traffic with a count on an unlocked lane read in the first cycle after release, sys
       reset with a partly full bank), '+test=min_resets'
   * - DR-6
     - high
     - A handshaking mux for clk_scan needs clk_scan edges to switch, but the tester stops clk_scan around
       scan_en changes. The rx and sys chains lost two shift pulses against the ring chain, and capture
       gave no pulse.
     - clk_scan is selected by an AND-OR on scan_en, and the OCC's own gate closes the functional branch in
       test outside the capture window. Only test_mode changes use a handshake. The test protocol is part
       of the interface specification.
     - tests/occ_check/run.sh (func, shift, capture and shift with clk_scan stopped around each scan_en
       edge and test_capture swept over every phase, pulses counted at each tree root),
       tests/scan_shift/run.sh (shift through every chain)
   * - DR-7
     - medium
     - With three FIFOs and a fixed FIFO-to-bank map two banks filled after 768 records. A merge into the
       lowest free FIFO sent sparse records to bank 0 only, so 256 were kept.
     - Bank by FIFO and cycle with a rotating first FIFO, since replaced by one write pointer (RV-2).
     - '+test=logfill' (RECORDS_PER_CYCLE as built, 2, uniform bursts and sparse records, axis_tready
       low, 1,024 records kept, exact lost count). R = 3 and 4 ran only in unit benches that are not part
       of the repository.
   * - DR-8
     - medium
     - The compare that declared loss of lock made an error record and a lock record in one cycle for one
       holding register, so one was counted lost with the logger idle.
     - That compare makes one record whose kind says both.
     - '+test=idle_loss' (one forced loss of lock with the logger idle, then a lane map swap, stream
       checked, lost count 0)
   * - DR-9
     - high
     - The east leg (49 um wide) held two RAM columns and a 15 um channel with 0.56 um to spare, and its
       12,000 cells needed about 100% of its rows.
     - Die sized from the first synthesis (168.8 x 162.5 um at RECORDS_PER_CYCLE 2), logger region at x 75 to 160 below the notch with the log RAMs as a 2 x 2
       block, merge and FIFOs to its west, AXI registers in a 16 um east strip, every region at most 65%
       at global placement.
     - scripts/check_floorplan.tcl (density of each region at global placement), global-route overflow in
       the RAM channels
   * - DR-10
     - medium
     - A 28 um deskew RAM centred on a 22 um band put lanes 0 and 7 outside the die.
     - The RAMs are clamped to the die, lane 0 at the south edge and lane 7 at the north edge.
     - scripts/check_floorplan.tcl (every macro inside the die), signoff macros check
   * - RV-1
     - high
     - A dead lane (data stuck at 0) is reseeded from an all-zero word. The reference then predicts zeros,
       and the lane locks with no errors.
     - A seed whose state bits are all zero is a failed lock attempt, detected in a register beside the
       reference loop.
     - '+test=orders' (a stuck lane stays unlocked)
   * - RV-2
     - medium
     - With the bank chosen as (FIFO + cycle) mod 4, records arriving one every three clk_sys cycles move
       the FIFO by 1 and the cycle by 3, so every record goes to one bank and the log is full after 256.
     - Log record i goes to bank i mod 4 from one write pointer. Record n of the merged stream enters FIFO
       n mod RECORDS_PER_CYCLE, the log reads the FIFOs in the same order, and read-out follows log order,
       so the bank levels stay within one record.
     - '+test=logfill'
   * - RV-3
     - high
     - The chip's two copies sit on one ring, and a frame had no field to tell them apart.
     - Every frame carries a hop count that each node decrements, and the node that receives 0 takes the
       request. The copies answer to hop counts 0 and 1.
     - '+test=ring' (hop counts 0 and 1)
   * - RV-4
     - high
     - One test_capture pulsed both OCCs, each at its own synchronized edge, so paths between clk_rx and
       clk_sys were captured at a random phase.
     - The ring register TEST_CAPTURE, set by the scan load, selects which OCCs answer test_capture. Each
       at-speed pattern pulses one domain, and the ring domain has patterns of its own on clk_scan.
     - tests/occ_check/run.sh with capture_select, '+test=capture' (ring reads of rx and sys registers
       complete only through pulses of the named OCC), capture-mode constraints
   * - RV-5
     - high
     - A slip that a check unit sends in the first cycle of a lane map write that moves it goes through the
       new map to the new source. With lane 3 moved onto locked lane 4's source in the cycle of lane 3's
       slip, lane 4 lost lock, and lanes 3, 4 and 5 kept losing lock in turn.
     - Release 1.2: a slip from the last compare before a map write that moves its unit is dropped, and
       no physical lane takes it. The interface specification gives the outcome for every cycle around the
       write. The change is a functional ECO on release 1.1's routed database and adds no flop.
     - The map_slip trials in '+test=idle_loss', also alone as '+test=map_slip' (lane 3 moved onto and off a
       locked lane's source, two lanes moved onto one source, and a CHECK write, each with the write swept
       over the cycles round lane 3's slip), and the restart trial of '+test=idle_loss' (writes on lane 3's
       slip and seed cycles). Release 1.1's RTL fails both.
   * - GR-1
     - high
     - PHY window at 853 ps. Under the grade's constraints release 1.2's worst PHY paths keep +5.61 ps of
       setup at SS (rx_data_0[7] to u_lane[0].u_capture/half_b[7]_reg) and +3.71 ps of hold at FF
       (rx_data_2[16] to u_lane[2].u_capture/half_b[16]_reg), against +18.1 and +5.7 ps at 903 ps. The
       grade takes 12.5 ps of setup and 2 ps of hold, so the hold side is under 5 ps as built.
     - The plan derives the window of each capture flop (at least 60.94 ps at SS and 140.62 ps at FF) and
       shares it by the rise/fall balance (GR-2) and a PHY hold margin in repair at global route (rx_data's
       earliest arrival at 22 ps). Each side must keep at least 5 ps at SS and FF in func and capture.
     - Retime of slip-r2 (runs/13_grade_retime.rst) for the figures. g56-r2 sign-off: the PHY window
       passes in func and capture at every corner, but by +0.6 ps of setup at SS and +0.3 ps of hold at FF
       on lane 0. g56-r6 sign-off (SIGNOFF PASS): +3.5 ps of setup at SS (lane 4) and +6.2 ps of hold at
       FF (lane 0). The hold side keeps 5 ps, the setup side is 1.5 ps short (open, README and
       runs/15_grade_closure.rst). g56-r8 sign-off (release 2.1): +1.0 ps of setup at SS (lane 4), +1.3 ps
       of hold at SS (lane 6) and +3.2 ps of hold at FF (lane 0). g56-r10 sign-off (release 2.2, PHY window
       stage): +6.18 ps of setup at SS (lane 4), +6.58 ps of hold at SS and +6.02 ps of hold at FF (lane 0),
       the same in func and capture, so each side keeps 5 ps (closed; the check ``make check-phy-window``
       reads sign-off's tables, runs/19_phy_window.rst).
   * - GR-2
     - medium
     - The rx leaves see the fall 19.9 ps after the rise at SS and 6.4 ps at FF (route-r12). The PHY launches
       half-word B on the fall, which sign-off places at the reference register's fall, so the offset (17.19
       ps at slip-r2's SS reference register, without derates) comes off the setup of every rising-edge
       capture flop. Half-word B holds the worst setup at SS.
     - The rx root chain is built from INVx2 pairs instead of buffers, and pairs are added until the mean
       arrival is back on target. Estimated on placement parasitics, the fall-minus-rise of the capture flops
       went from 17.3 to 2.2 ps on release 1.x's tree and from 13.8 to 5.4 ps in g56-r2. About 15 ps of SS
       setup moves from half-word A (+25.31 ps in release 1.2 at 853 ps) to half-word B.
     - g56-r2's sign-off timing passes on both half-words, but lane 0's capture flops still saw the fall
       8.2 ps after the rise at SS (extracted). From g56-r4 the chain's last inverter is sized for the least
       gap (INVxp67, 334.3 and 334.6 ps estimated), and lane 0's window went from +0.6 / +0.3 ps to about
       +3.3 / +3.7 ps at sign-off (runs/15_grade_closure.rst). The grade's duty-cycle table was not run.
   * - GR-3
     - medium
     - Sign-off refers the input budgets to the register nearest the rx tree's mean arrival, picked at each
       corner. In release 1.2 the mean moved by 0.01 ps, the chosen register changed to one clocked 4.9 ps
       earlier, and every rx_data hold at SS fell by 4.9 ps with no path changed (runs/12_slip_eco.rst).
       The grade's layout is new, so its register is too, and a like move at +3.71 ps of FF hold fails.
     - Each side of the PHY window keeps at least 5 ps at SS and FF (GR-1), which covers a move of that
       size. The choice itself is sign-off's and is not changed.
     - g56-r2: sign-off read the worst PHY hold 2.4 ps below the flow's own figure, and the window kept
       +0.6 ps of setup and +0.3 ps of hold on lane 0. g56-r6: +3.5 ps of setup and +6.2 ps of hold, so a
       move of 4.9 ps could still fail setup. g56-r8: +1.0 ps of setup and +1.3 ps of hold at SS, so such a
       move could fail either side. g56-r10: the PHY window stage judges each corner with the register
       that sign-off picks there, and every side keeps at least +6.02 ps at SS and FF, more than a 4.9 ps
       move. Closed (README).
   * - GR-4
     - high
     - The plan kept 2 spare relock cycles for register stages on the crossbar and slip wires, but the
       interface specification states the first corrected compare at exactly 7 cycles and the lock record 7
       above the loss record, so a stage changes the specification. At 853 ps the reference update of
       u_check[4] fails by 0.04 ps at SS on release 1.2's layout, and the crossbar keeps +82.73 ps (retime of
       slip-r2). The bench fails a relock only beyond 9 cycles and counts other gaps than 7 in a note.
     - The plan now gives the grade no spare cycle. The crossbar and the reference update close in their
       own cycles by placement, the tree and sizing at the 20 ps repair margin, and the RTL is release
       1.2's. A stage would need a change of the specification and a review row of its own.
     - g56-r2 sign-off: equivalence with the patched RTL and setup in func and capture at SS pass, and the
       bench passes every run at 853 ps. The bench still does not enforce exactly 7 cycles.
   * - GR-5
     - high
     - Crossings and asynchronous inputs at 850 ps. On release 1.2's layout 11 endpoints fail in shift and
       capture at SS (-11.11 ps, TNS -34.80 ps), all from rst_sys_n through the sys reset synchronizer's
       bypass to the log RAMs' address pins, with 34.2 ps on one net of fanout 12. The flow repairs setup in
       func only, where these paths do not exist.
     - A setup repair in a capture-mode session of the ECO stage was planned, but it crashed OpenROAD on
       the routed database (runs/14_grade_layout.rst) and was taken out. The grade's new layout meets the
       bound without it.
     - g56-r2 sign-off: timing passes in every mode, the 850 ps bound included.
   * - GR-6
     - low
     - In release 1.x about 1,405 um of signal wire on M2 to M6 runs within 4 um of the notch edges, nearest
       0.072 um (record[424] on M2 and M3), and one clk_rx leaf net crosses the strip on M6 for 0.5 um
       (route-r12). The requirements keep cells, pins and supply shapes out of the strip, not signal wires,
       so release 1.x stands as released.
     - The grade blocks every routing and cut layer in the 4 um strip (40 obstructions), so neither the
       grid nor the router puts a shape there. g56-r2's grid stage has no supply box within 4 um of the
       notch, against 740 in release 1.0's. From g56-r3 the grid stage blocks only the layers along each
       strip while pdngen draws and every layer after it, so the rails next to the strip keep their vias.
     - make 56g-slip-notch-table on g56-r2: 0 shapes within 4 um on every layer, nearest signal wire
       4.075 um (M3), nearest supply strap 4.089 um, supply pins 5.000 um. make 56g-slip-check-views
       passes. The strip's obstructions cost the row below the horizontal edge its VSS vias (IR drop
       14.98%). g56-r6: the row has its 33 vias, IR drop 2.27%, the supply pins end on the 4 um line and
       equal release 1.2's, and make 56g-slip-notch-table and make 56g-check-pin-table pass.
   * - GR-7
     - medium
     - Shift hold at FF is +2.1 ps in release 1.2 (scan_in[13] to u_counters[0].u_unit/errors_snap[28]_reg,
       slip-r2 sign-off) and the same under the grade's constraints. The grade's trees are new, and the
       scan ports may land below zero.
     - Shift hold repair in the ECO stage aims 15 ps above zero instead of 10.
     - g56-r2 sign-off: shift hold +0.7 ps at FF, met but thinner than release 1.2's. g56-r5 failed it
       by 4.1 ps behind a clock gate and by 1.8 ps at scan_in[5], both paths the flow's repair did not see
       as sign-off does (runs/15_grade_closure.rst). g56-r6: +2.2 ps at FF, +10.8 ps at SS. Thin (README).
   * - GR-8
     - low
     - The gate-level OCC check with SDF on slip-r2's netlist at 853 ps passes, but the shortest functional
       phase of the rx tree at SS is 404.3 ps, 94.8% of the half period, under the 95% line that the check
       only reports. The sys tree reads 93.3% in the same run. The low phase is short by the rise/fall
       offset at the leaves.
     - None to the check. The requirement asks for two functional-period pulses and no shorter pulse, which
       the check judges at every leaf against its own functional phases, and the half-cycle paths are timed
       on the real edges. The rise/fall balance (GR-2) lengthens the rx phase.
     - g56-r2: make 56g-slip-occ-gate passes at SS and FF, with the shortest functional rx phase at
       97.8% of the half period at SS (417.0 ps) and sys at 94.0%; make 56g-occ-check passes in RTL (676
       triggers).
   * - GR-9
     - medium
     - Full-cycle paths at 853 ps on release 1.2's layout fail in func and capture at SS: lane 6's error
       counter by 3.90 ps (2 endpoints, TNS -6.14 ps), behind its clock gate with 34.0 ps of skew, and the
       reference update by 0.04 ps (retime of slip-r2).
     - The grade's tree is built anew, and setup repair aims 20 ps above zero at the tree and at global
       route. After the tree g56-r2 reads -2.55 ps (TNS -7.49 ps) on placement parasitics.
     - g56-r2 sign-off: setup passes in func and capture at SS.

Closed findings
---------------

RV-5 stood open through release 1.1, with the RTL frozen and the specification silent on slips that meet a
map write. Release 1.2 closes it with the ruling in the interface specification (Lane processing) and the
slip ECO.
