RIPPLE-LM design plan
=====================

RIPPLE-LM takes the eight lanes of one 53.125 Gb/s PAM4 port as 24-bit half-words on both edges of clk_rx.
It deskews and aligns the lanes, puts them in logical order and checks 384 bits every cycle against a PRBS
reference of each lane. Every event of interest becomes a 64-bit record. Records cross to clk_sys, are kept
in a log of 1,024 and are read out over AXI4-Stream. The chip holds two copies, one per port, on one
register ring. What is seen at the ports and registers is given in the RIPPLE-LM interface specification.

We build the block as one flat level named ripple_lm. About 50,000 cells and 12 RAMs are a normal size for
one placement. A hardened lane tile would put a partition boundary into the half-cycle capture path and a
second clock-tree stage between the capture flops and the check units. Synthesis keeps the hierarchy, so
that the equal registers of the eight lanes are not merged and cells keep their module names, and the
layout is flat.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - clock
     - function
   * - rx_capture
     - 8
     - clk_rx
     - 24 falling-edge and 24 rising-edge flops at the pins, merged into one 48-bit word a cycle
   * - rx_deskew
     - 8
     - clk_rx
     - one 64x64 two-port RAM read SKEW[p] words behind the write, and a bypass register for skew 0
   * - rx_align
     - 8
     - clk_rx
     - 48 bits from a 96-bit window at the lane's bit offset, which slip requests move
   * - lane_permute
     - 1
     - clk_rx
     - 8x8 crossbar of 48-bit words by LANE_MAP, and the inverse map for slip requests
   * - lane_check
     - 8
     - clk_rx
     - PRBS7 to PRBS31 reference advanced 48 bits a cycle, compare, popcount, first error, lock state
   * - lane_counters
     - 8
     - clk_rx, gated
     - 48-bit saturating bit and error counters with snapshots
   * - timestamp
     - 1
     - clk_rx
     - 47-bit cycle count, delayed to match each word's latency at the check units
   * - record_merge
     - 1
     - clk_rx
     - one holding register a lane, up to RECORDS_PER_CYCLE records a cycle into the FIFOs, lost records
       counted
   * - record_fifo
     - RECORDS_PER_CYCLE
     - clk_rx to clk_sys
     - asynchronous FIFO of 8 records, Gray pointers
   * - log_bank
     - 4
     - clk_sys, gated
     - one 256x64 single-port RAM and its controller
   * - log_readout
     - 1
     - clk_sys
     - log write and read pointers, AXI4-Stream output register and skid buffer
   * - ring_node
     - 1
     - clk_ring
     - ring node, ring registers and the bridges to the rx and sys registers (reg_bridge, rx_regs, sys_regs)
   * - occ
     - 2
     - clk_rx, clk_sys
     - on-chip clock controller

Cells that must not be inferred sit behind wrappers: deskew_ram (fakeregfile_64x64), log_ram
(fakeram_256x64), clock_gate (ICG with its test enable on scan_en), clock_mux, sync_cell (two flops) and
reset_sync.

RECORDS_PER_CYCLE sets how many records can cross to clk_sys in one clk_rx cycle. It stays at 4, as
planned, until the first synthesis says otherwise. Values 2 to 4 are accepted, and each step moves about
2,500 cells.

Pipeline
--------

One word takes these clk_rx stages from the pins to the FIFO.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - registered at the end of the stage
   * - L0
     - rx_capture
     - half-word A (launched on the rising edge) on the falling edge, half-word B (launched on the falling
       edge) on the rising edge
   * - L1
     - rx_capture
     - merged word {B(k-1), A(k)}, B first in time, because at a rising edge the falling-edge flops already
       hold the newer half-word
   * - L2
     - rx_deskew
     - RAM write address and data, written on the rising edge, and the skew-0 bypass register
   * - L3
     - rx_deskew
     - RAM read address (the word leaves the RAM 218 ps after the edge, typical model)
   * - L4
     - rx_deskew
     - read register, and the previous word for the window
   * - L5
     - rx_align
     - shift by 32, 16 and 8
   * - L6
     - rx_align
     - shift by 4, 2 and 1, giving the lane word
   * - L7
     - lane_permute
     - 8-to-1 select, registered in the check unit
   * - L8
     - lane_check
     - error word (data xor reference), reference advanced by 48 bits
   * - L9
     - lane_check
     - popcount, first-error position, lock decision
   * - L10
     - lane_counters
     - counters updated, record formed
   * - L11
     - record_merge
     - holding register, then the FIFO write

Relock loop
~~~~~~~~~~~

The specification allows at most 9 clk_rx cycles from the compare that declares loss of lock to the first
corrected compare. With the loss declared by the compare in cycle c:

* c+1: the decision is registered (L9).
* c+2: the slip request passes the inverse map and reaches the offset register of the physical lane.
* c+3 and c+4: the first word at the new offset is shifted (L5, L6).
* c+5: it crosses the crossbar (L7).
* c+6: it reaches the compare, and the reference is seeded from it.
* c+7: the first compare against the new seed.

The loop takes 7 cycles, and the 2 spare cycles are kept for register stages on the long crossbar and slip
wires. No other logic may enter the loop. The reference state register is the only one-cycle loop in the
design and stays that way. In HUNT the same path sets the spacing of lock attempts, so their compares are 7
cycles apart.

A LANE_MAP write changes the inverse map at the edge that registers it, so a decision registered at that
edge would pass the new map at c+2. From release 1.2 the moved units' decisions of that cycle are gated off
before L9, by a term that rx_regs forms from the write's address, data and the current LANE_MAP. The term is
combinational, so the loop keeps its 7 cycles and no flop is added (interface specification, Lane
processing).

The offset moves one bit per slip and wraps from 47 to 0 within the same window. The 47 bits seen twice
fall inside the relock, before the reseed, so the deskew distance never changes and the RAM never runs
empty.

A seed whose state bits are all zero makes the reference predict zeros forever, and a dead lane (data
stuck at 0) would lock with no errors. Such a seed is a failed lock attempt. The check for it is a register
beside the reference loop, loaded from the seed word in the seed cycle and read with the next compare's
result, so it adds nothing to the one-cycle update.

Deskew
~~~~~~

The read distance equals SKEW[p]. Skew 0 comes from the bypass register and skews 1 to 63 from the RAM, so
no read ever meets the write to the same address in one cycle. The RAM model flags such a collision. The
upper 16 data bits of each deskew RAM carry the low bits of the write pointer and a valid flag, which the
read side checks against the expected distance (DESKEW_STATUS).

Records and the log
~~~~~~~~~~~~~~~~~~~

A record is made for every locked compare with errors and for every move into LOCKED. The compare that
declares loss of lock makes one record whose kind says both, so one holding register never receives two
records in a cycle.

The order of records is kept by three pointers that all count in one sequence:

* record_merge serves the holding registers in round-robin order and puts record n of the merged stream
  into FIFO n mod RECORDS_PER_CYCLE.
* The log takes records from the FIFOs in the same order and writes log record i into bank i mod 4, from
  one write pointer.
* Read-out reads the banks in log order.

Consecutive records go to different banks, so no bank is written twice in a cycle, and the levels of the
four banks stay within one record of each other. The log therefore keeps 1,024 records for any spread of
records and any RECORDS_PER_CYCLE. Both FIFO pointers return to FIFO 0 whenever the FIFOs are reset, to
avoid the log waiting on an empty FIFO while the next record sits in another. A bank written in a cycle
is not read in that cycle, and read-out waits one cycle.

Register ring
~~~~~~~~~~~~~

Every ring frame carries a hop count in its first beat. A node decrements it on every request it forwards,
and the node that receives a request with hop count 0 does the access and sends the response in its place.
The chip's two copies therefore answer to hop counts 0 and 1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - count
     - size (um)
     - pins
     - orientation
   * - u_lane[p].u_deskew.u_ram.u_ram
     - fakeregfile_64x64
     - 8
     - 8.36 x 28.0
     - west edge of the master, M4
     - MY, pins facing east to the lane logic
   * - u_bank[b].u_ram.u_ram
     - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - west edge of the master, M4
     - 2 x 2 block, MY in the western column and R0 in the eastern one, so both face a 12 um channel

Both masters have a typical view only. Their timing carries a 10% derate at every corner, and every figure
that rests on them is an estimate. Their inputs need 50 ps of setup and 50 ps of hold at every corner. We
write the two-port model of fakeregfile_64x64 to the pins of its LEF.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - reaches
   * - clk_rx
     - 903 ps
     - west edge, mid-height
     - lanes, crossbar, check units, counters, write side of the FIFOs
   * - clk_sys
     - 1,000 ps
     - east edge, below the notch
     - read side of the FIFOs, log banks, read-out
   * - clk_ring
     - 5 ns
     - south edge
     - ring node, ring registers, bridges
   * - clk_scan
     - 10 ns
     - south edge
     - every register in shift, the ring domain in capture

The four clocks are asynchronous to one another. Setup uncertainty is 3% of each period and hold uncertainty
8 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - clk_rx, clk_sys, clk_ring
   * - shift
     - 1
     - 1
     - clk_scan through both OCCs and the ring clock mux
   * - capture
     - 1
     - 0
     - two clk_rx or two clk_sys pulses per test_capture, as TEST_CAPTURE selects, or one clk_scan pulse to
       the ring domain

Resets
~~~~~~

Each domain has its own active-low reset (rst_rx_n, rst_sys_n, rst_ring_n), asserted at once and released
through a reset synchronizer in that domain. Registers behind the synchronizer use a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. A crossing FIFO or bridge is reset whole when either of
its domains is reset. Each side's reset is synchronized into the other side, and both halves stay in reset
until both have released.

In test mode the reset synchronizers are bypassed and the reset pins drive the resets directly, so that the
tester controls them.

Every reset must be held for at least 20 ns. The slowest to see a reset is the far side of a crossing in
clk_ring::

      3 x 5 ns   two-flop synchronizer in clk_ring, worst phase
    +     5 ns   one more edge puts the registers behind it in reset
    =    20 ns

Clock structure
---------------

Each OCC sits beside its clock pin, ahead of the first branch of its tree.

* In func it passes the functional clock.
* In shift it passes clk_scan. The scan clock is selected by a plain AND-OR on scan_en, so every clk_scan
  pulse reaches every tree, and the select changes only while both inputs are low.
* In capture it stays low until a synchronized rising edge of test_capture, then passes exactly two
  functional-period pulses, but only when its bit of TEST_CAPTURE is set.

The functional branch goes through the OCC's own clock gate, which is closed whenever test_mode is 1 outside
the two-pulse window. test_mode reaches each OCC through a synchronizer, and the ring clock mux moves between
clk_ring and clk_scan with a synchronized handshake on test_mode. The tester holds clk_scan low for one
clk_scan period around each scan_en edge and changes test_mode only with scan_en low.

TEST_CAPTURE is a ring register on the ring chain, so the scan load sets it. Each at-speed pattern then
pulses one domain, and no path between clk_rx and clk_sys is captured at a random phase. The ring domain is
captured in patterns of its own, with TEST_CAPTURE at 0 and one clk_scan pulse. The select is steady from
the last shift edge to the unload, and in func each OCC masks it with its synchronized test_mode, so its
path into the OCCs is a static crossing.

.. list-table::
   :header-rows: 1

   * - domain
     - insertion at SS
     - skew
     - tree
   * - clk_rx
     - 350 ps mean, within 5%, from clk_rx through the OCC to the flops
     - 80 ps over every sink, RAM clock pins included
     - spans the west and centre, trunk on M5 and M6 at double width and spacing
   * - clk_sys
     - 350 ps mean, within 5%
     - 80 ps
     - compact, so delay is added at the root
   * - clk_ring
     - none stated
     - 80 ps
     -

The 350 ps matches the PHY's launch tree, and the port budgets are taken at the mean arrival. The delay
chain at each root is sized on placement estimates, which overstate each tree by a factor of its own. The
factors were measured on an earlier layout (0.886 for clk_rx, 0.942 for clk_sys), and each chain aims at
350 ps divided by its factor.

Clock gates sit on each lane's counters and on each log bank. The bit counter runs while its lane is
locked and the error counter only on cycles with errors. A bank's gate (RAM clock and controller) is open
when the bank is written or read. Every gate's enable also holds the domain's synchronous reset and every
clear or snapshot strobe, so a gated register is reset and cleared like any other.

Floorplan
---------

The outline is an L with the PLL in a north-east notch of about 35% of the width and 40% of the height.

Outline
~~~~~~~

The die is sized for a starting utilization of 53% over the placeable L, which is the core less the two
notch keep-outs. The die keeps the proportions of the first cut and is scaled by s, where A_place is the
placeable area of the first cut::

    s = sqrt((A_cells + A_macros) / (0.53 x A_place))

    A_macros = 8 x 8.36 x 28.0 + 4 x 16.72 x 42.0 = 1,873 + 2,809 = 4,682 um2

The first cut is a bounding box of 160 x 154 um with the notch at x 104 to 160, y 92.4 to 154
(56 / 160 = 35%, 61.6 / 154 = 40%)::

    L        = 160 x 154 - 56 x 61.6                     = 21,190 um2
    A_place  = L less a 0.54 um core margin and keep-outs = 20,424 um2

With the estimate of 6,500 um2 for the cells (about 50,000 cells), the first cut is at 54.7%, so s = 1.016.
The synthesis at RECORDS_PER_CYCLE 2 (run synth-r2) has 7,385 um2 of cells, so::

    s = sqrt((7,385 + 4,682) / (0.53 x 20,424)) = 1.055

which gives a die of 168.8 x 162.5 um with the notch from x 109.7, y 97.5, at 52.95% over the core (run
place-r2). The die is drawn as the L polygon, which OpenROAD accepts. If a later step refuses the polygon, the bounding box takes its
place with the notch under placement and routing blockages. The abstract states the L in either case.

Regions
~~~~~~~

Coordinates are those of the first cut and scale with the die.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
     - macros
   * - west strip
     - 0 to 6
     - 0 to 154
     - capture and merge flops of each lane in its 19.25 um band, within 5 um of its pins
     -
   * - deskew columns
     - 6 to 31
     - 0 to 154
     - write and read registers, bypass, aligner
     - 8 deskew RAMs, even lanes in the west column (x 6.5) and odd lanes in the east column (x 21.5), each
       centred on its band and clamped to the die (lane 0 at y 0, lane 7 at y 126)
   * - centre column
     - 31 to 75, and 31 to 100 above the logger
     - 0 to 154
     - crossbar as a vertical 384-bit bus, the check units and counters in their logical lanes' bands,
       snapshots, timestamp
     -
   * - ring
     - 31 to 75
     - 0 to 12
     - ring node, ring registers and bridges at the foot of the centre column, near the ring and test pins
     -
   * - logger
     - 75 to 160
     - 0 to 88
     - merge and FIFO storage at x 75 to 98, bank controllers and read-out in the channel, AXI registers,
       skid buffer and sys OCC in a 16 um strip at the east edge
     - 4 log RAMs as a 2 x 2 block at x 98 to 143, y 1 to 87

A 4 um keep-out runs along both notch edges (x 100 to 104 above y 88.4, and y 88.4 to 92.4 east of x 100),
because of the PLL's supply noise. It holds no cells and no pins.

Every region is held to at most 65% at global placement. Only records, 64 bits a lane and sparse, leave
the centre column for the logger, and the 384-bit crossbar stays beside the lanes. The estimated densities
with their macros are::

    logger          (2,809 + 12,000 cells x 0.131 um2) / (85 x 88)  = 59%
    deskew columns  (1,873 +  7,000 cells x 0.131 um2) / (25 x 154) = 73%

The 0.131 um2 is the average of the size estimate (6,500 um2 over 49,500 cells). The deskew columns hold
the 8,000 cells of rx_capture, rx_deskew and rx_align less the input buffers and the capture and merge flops
of the west strip. If the first synthesis confirms a figure over 65%, the second
shifter stage (L6) moves to the west edge of the centre column, which adds no cycle.

Timing budgets at SS
--------------------

All budgets are at SS, 0.63 V and 100 C with 5% OCV. The 17.5 ps of OCV on a capture clock is 5% of the
350 ps insertion.

PHY pin to capture flop. The capture flop of each half-word sees half a cycle::

      451.5 ps   half of 903 ps
    - 200.0 ps   input delay
    -  27.1 ps   setup uncertainty
    -  17.5 ps   OCV on the capture clock
    = 206.9 ps   for the input buffer, the wire and the flop's setup

The scan flops' setup at SS is up to about 40 ps, which leaves about 165 ps for the input buffer and at
most 5 um of wire. The capture flops therefore stand at the pins with an input buffer only. For hold, the
30 ps minimum input delay less 8 ps of uncertainty and 17.5 ps of OCV leaves 4.5 ps before the input
buffer's own delay.

Falling-edge flop to merge register. Half a cycle, 451.5 ps less 27.1 ps of uncertainty, about 90 ps
from clock to output and the setup, leaves nearly 300 ps with the flops abutted.

Deskew RAM read. The Liberty table of fakeregfile_64x64 gives 218 ps from rclk to rdata_out at any load,
240 ps with the 10% derate (estimate). Its output transition rises to 227 ps at the table's 500 fF, so
the read register stands beside the RAM pins to keep the load at a few fF.

Crossbar. The longest route runs from lane 0's aligner (y about 10) to lane 7's check unit (y about 144)
and across the column, about 150 um, followed by an 8-to-1 select. One cycle less uncertainty, OCV, clock
to output and setup leaves about 700 ps for the buffered wire and the select. If it misses, a register stage
takes one of the two spare relock cycles.

Reference update. The 31-bit state, the 48-step advance, the order select and the reseed select fit in one
cycle. The zero-seed test is outside this loop.

AXI outputs. 1,000 ps less 450 ps output delay and 30 ps uncertainty leaves 520 ps from the output
register in the east strip to the pins.

axis_tready. The live axis_tready drives the output register's load and the skid select in the same
cycle::

      1,000.0 ps   clk_sys period
    -   500.0 ps   input delay
    -    30.0 ps   setup uncertainty
    -    17.5 ps   OCV on the capture clock
    -    36.0 ps   setup of the output register
    =   416.5 ps   for an input buffer and a fanout of about 130

Crossings. Gray pointers, bridge data, FIFO entries and the asynchronous inputs (resets, test_capture)
carry set_max_delay of at most 900 ps, under one clk_rx period, with set_false_path -hold. A FIFO entry is
read two clk_sys edges after its write pointer has passed the synchronizers.

Power grid
----------

Rails run on M1 and M2 and a mesh on M5 and M6 covers the whole L. M5 straps cross each RAM's M4 supply
pins. The block's supply pins (VDD, VSS) are M8 and M9 straps where the chip grid lands, and signals stay
on M1 to M7. The feed points are the chip grid's landing points.

The grid generator takes every strap and the supply pins out to the core or die edge, so in release 1.0 the
M8 and M9 straps ran to 0.53 um of the notch edges. Release 1.1 cuts them back by a metal-only ECO on the
final database (the notch ECO stage), which shortens every supply wire, via and pin box to 4 um from both
notch edges and changes nothing else. The next full build of the block, a derivative or a new outline, must
fold that cut into the grid itself, with the straps and rails ending 4 um short of the notch in the grid
script, so that the ECO stage is no longer needed.

Static drop is at most 3% of 0.63 V, which is 18.9 mV per rail at SS. The current is::

    I = (P_logic + 8 x 3 mW + 4 x 5 mW) / 0.63 V = (P_logic + 44 mW) / 0.63 V

P_logic comes from the workload run's activity. Until then we take about 32 mW, which gives about 120 mA
(estimate).

Scan
----

There are 16 chains on 16 scan_in and scan_out pins. About 13 chains are in clk_rx, 2 in clk_sys and 1 in
clk_ring, and no chain crosses a domain. Chains are balanced within a domain and stitched by location after
global placement. Synchronizers, reset synchronizers and the OCCs' own flops stay off the chains. ASAP7's
scan flops (SDFH, SDFL) have only QN, so a chain may invert. The scan ports stand in the RTL with scan_out
tied low until stitching, and each chain ends in a port buffer.

In shift every tree runs on clk_scan, so the crossings between domains become paths of one clock. A delay
chain on clk_scan ahead of the ring clock mux brings the ring tree to the arrival of the rx and sys trees,
which reach clk_scan through the OCCs and their 350 ps root chains. Hold is then repaired in shift and in
capture after the tree, and once more in shift on the extracted layout (the ECO stage). In shift rx_data
has no phase to clk_scan and is bounded as an asynchronous input.

Known risks
-----------

* Falling-edge capture leaves half a cycle at the west edge. The capture flops stand at the pins with an
  input buffer only, and the OCC sits ahead of the first branch, so the capture flops' clock is near the
  mean arrival.
* The permutation network gathers 384 bits. It stays in the centre column beside the lanes, and only
  records go east.
* The relock loop is fixed at 9 cycles. We use 7 and keep 2 for wire stages.
* Shift hold between trees. No chain crosses a domain, but in shift the crossings are timed on one clock,
  so the trees must meet on clk_scan (see Scan).
* The deskew columns are the fullest region by estimate. The first synthesis decides whether L6 moves into
  the centre column.
