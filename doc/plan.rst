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

Releases 1.0 to 1.2 run clk_rx at 903 ps for 53.125 Gb/s lanes. Release 2.0, the 56G grade, is the same
design at 853 ps for 56.25 Gb/s lanes, in the same outline (see Speed grade 56G).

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

RECORDS_PER_CYCLE sets how many records can cross to clk_sys in one clk_rx cycle. It is 2, the value that
the first synthesis set (run synth-r2, used for the outline below). Values 2 to 4 are accepted, and each
step moves about 2,500 cells.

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

The loop takes 7 cycles against the limit of 9. In release 1.x the 2 spare cycles were kept for register
stages on the long crossbar and slip wires, and none was used. The interface specification states the first
corrected compare at exactly 7 cycles, so a stage in the loop would change the specification as well as
the design, and the 56G grade has no spare cycle (see Speed grade 56G). No other logic may enter the loop.
The reference state register is the only one-cycle loop in the design and stays that way. In HUNT the same
path sets the spacing of lock attempts, so their compares are 7 cycles apart.

A LANE_MAP write changes the inverse map at the edge that registers it, so a decision registered at that
edge would pass the new map at c+2. From release 1.2 the moved units' decisions of that cycle are gated off
before L9, by a term that rx_regs forms from the write's address, data and the current LANE_MAP. The term is
combinational, so the loop keeps its 7 cycles and no flop is added (interface specification, Lane
processing).

A physical lane takes the slip requests of the lowest logical lane that LANE_MAP routes it to, and drops
those of its other readers, so two units on one lane never knock each other out of lock. The owner term is
formed in lane_permute from the LANE_MAP register alone and meets the request in one more AND input at c+2,
so it is settled long before the request and the loop keeps its 7 cycles.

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

The merge register of the first cycle out of reset holds half-words sampled while the domain was in reset,
and that of the second cycle one such half-word. The fill count and the valid flag therefore start two
cycles after the reset releases, behind a two-flop count in each lane, which still delivers the first word
within SKEW[p] + 8 cycles.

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
is not read in that cycle, and read-out waits one cycle. A cycle writes the banks of at most
RECORDS_PER_CYCLE records, so a read waits only when its bank is one of those, and with 2 or 3 the stream
goes on during a burst of records.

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
     - 903 ps (853 ps in the 56G grade)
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
the two-pulse window. test_mode reaches each OCC through a synchronizer. The ring clock mux moves from
clk_ring to clk_scan with a synchronized handshake on test_mode, and returns to clk_ring at once when
test_mode falls, because its clk_scan side is cleared without a synchronizer. The tester therefore holds
clk_scan low for one clk_scan period around each scan_en edge and around the fall of test_mode, and changes
test_mode only with scan_en low.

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
place-r2). On the site and row grid that die is 168.75 x 162.54 um. It is fixed from RTL freeze on, so the
floorplan no longer scales it when the netlist changes, and both speed grades share it. The repaired RTL's
7,389 um2 of cells give 52.99% over the core (route-r17). The die is drawn as the L polygon, which OpenROAD accepts. If a later step refuses the polygon, the bounding box takes its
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
350 ps insertion. These are release 1.x's budgets at 903 ps. The 56G grade's are under Speed grade 56G.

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
to output and setup leaves about 700 ps for the buffered wire and the select. In release 1.x a miss could
have taken one of the two spare relock cycles. The 56G grade has none.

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
script, so that the ECO stage is no longer needed. The 56G grade does so with blockages in the strip,
which the grid generator respects (see Speed grade 56G).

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
* The relock loop is fixed at 9 cycles. We use 7. Release 1.x kept 2 for wire stages, and the 56G grade
  has no spare cycle.
* Shift hold between trees. No chain crosses a domain, but in shift the crossings are timed on one clock,
  so the trees must meet on clk_scan (see Scan).
* The deskew columns are the fullest region by estimate. The first synthesis decides whether L6 moves into
  the centre column.

Speed grade 56G (release 2.0)
-----------------------------

The 56G grade takes lanes at 56.25 Gb/s, so clk_rx runs at the line rate over 48, 853 ps. Everything else
is that of the 1.107 GHz block: the function (the same RTL), the L outline and die, the pins and their
order, the twelve RAMs, the other three clocks, the modes and every other target. The grade drops into the
same place on the chip, next to the same PLL.

.. list-table:: Clocks and interface timing of both grades
   :header-rows: 1

   * - item
     - release 1.x
     - 56G grade (release 2.0)
   * - clk_rx
     - 903 ps, 1.107 GHz, 53.125 Gb/s lanes
     - 853 ps, 1.172 GHz, 56.25 Gb/s lanes
   * - clk_rx setup uncertainty (3%)
     - 27.1 ps
     - 25.6 ps
   * - clk_sys, clk_ring, clk_scan
     - 1,000 ps, 5 ns, 10 ns
     - unchanged
   * - hold uncertainty, every clock
     - 8 ps
     - 8 ps
   * - PHY window after each clk_rx edge, min / max
     - 30 / 200 ps
     - 28 / 189 ps
   * - crossings and asynchronous inputs, every mode
     - at most 900 ps
     - at most 850 ps
   * - rx OCC capture pulses
     - two at 903 ps
     - two at 853 ps
   * - RX_PERIOD_PS, PHY_WINDOW_PS, CROSSING_BOUND_PS
     - 903, "30 200", 900 (the defaults)
     - 853, "28 189", 850

The PHY window keeps its share of the half period (28 and 189 of 426.5 ps, as 30 and 200 of 451.5 ps).

The grade is a configuration of its own. signoff/ripple_lm_56g.toml includes the grade's locked limits and
sets the three variables as mode variables, and ``make GRADE=56g TARGET`` (or ``make 56g-TARGET``) exports
them to the flow, where the constraint files read them. The grade builds in build/ripple_lm_56g from the
same RTL, at 7 threads where the 1.107 GHz block uses 8, so that both fit the 15 cores in one run. Each
stage reads its own settings from flow/grade_56g/STAGE.tcl, which the 1.107 GHz block never reads.

PHY capture window
~~~~~~~~~~~~~~~~~~

Sign-off places the PHY window at the clock pin of the register nearest the rx tree's mean arrival, picked
at each corner (u_counters[5].u_unit/errors_snap[20]_reg at SS and u_lane[5].u_align/previous_word[19]_reg
at FF in slip-r2's sign-off reports). For a rising-edge capture flop (half-word B) setup runs from that
register's late fall to the flop's early rise, and hold from the register's early rise to the flop's late
rise. The falling-edge flops of half-word A swap the edges. The launch is an input delay, so the common root
of the two clocks gets no reconvergence credit.

The terms below are release 1.2's worst PHY paths (slip-r2) under the grade's func constraints, from
report_checks with one corner per session, read as in the retime (runs/13_grade_retime.rst). Capture mode
gives the same figures. Both flops are half-word B flops, and all figures are in ps.

.. list-table:: PHY window terms, lane 0 half_b[7] at SS and lane 2 half_b[16] at FF
   :header-rows: 1

   * - term
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - half period
     - +426.50
     -
     - +426.50
     -
   * - PHY input delay, max / min
     - -189.00
     - +28.00
     - -189.00
     - +28.00
   * - uncertainty
     - -25.60
     - -8.00
     - -25.60
     - -8.00
   * - setup / hold time of the flop
     - -18.78
     - -4.41
     - -13.11
     - -4.77
   * - data path, late / early (port, input buffer, hold buffers)
     - -122.93
     - +108.54
     - -30.74
     - +27.75
   * - reference register's clock, late fall / early rise
     - -401.97
     - +325.34
     - -227.53
     - +190.80
   * - capture flop's clock, early rise / late rise
     - +337.39
     - -394.13
     - +198.43
     - -230.07
   * - slack
     - +5.61
     - +55.34
     - +138.95
     - +3.71

Lane 0's data path holds three hold buffers and lane 2's one. Setup and hold of one flop at one corner add
up to its window. The data path and the offset between the capture flop's clock and the reference's cancel
in the sum, except for their early and late spread, so the window depends only on the PHY, the flop and the
trees:

.. list-table:: PHY window of lane 0 half_b[7] at SS and lane 2 half_b[16] at FF (ps)
   :header-rows: 1

   * - term
     - SS
     - FF
   * - half period less the PHY window (426.5 - 161)
     - +265.50
     - +265.50
   * - setup and hold uncertainty
     - -33.60
     - -33.60
   * - setup and hold time
     - -23.19
     - -17.88
   * - rise/fall offset at the reference register, without derates
     - -17.19
     - -7.01
   * - early and late spread without derates (clocks and data)
     - -46.23
     - -19.16
   * - 5% OCV on cells and nets (clocks and data)
     - -84.35
     - -45.19
   * - window at 853 ps
     - 60.94
     - 142.66
   * - window at 903 ps (release 1.x)
     - 75.44
     - 157.16

The OCV term is the change when the derates are set to 1.0 in the same session. Of it, 72.78 ps at SS and
42.28 ps at FF sit on the two clocks. The spread that remains without derates comes from the early and late
pin loads that the library gives as capacitance ranges. Over all 384 capture flops the smallest window is
60.94 ps at SS and 140.62 ps at FF for half-word B, and 63.28 and 141.01 ps for half-word A. The A flops
(SDFL) need 19 ps more setup and hold at SS than the B flops (SDFH), but they gain the rise/fall offset
that the B flops lose.

The grade takes 12.5 ps of setup (25 ps of half period, less 11 ps of input delay and 1.5 ps of
uncertainty) and 2 ps of hold from every window. We want each side to keep about 5 ps at SS and FF in func
and capture, so that a new choice of reference register, which moved the rx_data inputs by 4.9 ps in
release 1.2, cannot fail a side. That needs 10 ps of each window, and the smallest has 60.94 ps, so the sum
is enough at each corner. What release 1.2 lacks is the share, which differs from pin to pin:

.. list-table:: Share of the window in release 1.2 under the grade's constraints (ps)
   :header-rows: 1

   * - capture flop
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - u_lane[0].u_capture/half_b[7]_reg
     - +5.61
     - +55.34
     - +115.05
     - +26.13
   * - u_lane[2].u_capture/half_b[16]_reg
     - +57.31
     - +9.50
     - +138.95
     - +3.71
   * - u_lane[1].u_capture/half_a[19]_reg
     - +67.90
     - +5.88
     - +134.24
     - +11.24

A delay added for hold at FF costs 2 to 2.3 times as much setup at SS. On lane 2 the hold buffer hold5526
takes 30.9 ps late at SS and 13.5 ps early at FF, and the input buffer input68 21.0 and 10.3 ps. The hold
buffers therefore set each pin's share across corners, and the position of the capture flops against the
reference register sets the share at each corner. Across corners the window holds as well. Setup at SS
plus 2 times hold at FF is at least 57.33 ps on every capture flop, where 5 ps on each side needs 15 ps.
The grade shares the window in two ways:

* Rise/fall balance. The rx tree's root chain is built from INVx2 pairs instead of buffers, because every
  buffer passes a fall later than a rise. This gives the offset at the reference register to the setup of
  half-word B and takes the offset at the capture flop from the setup of half-word A. Hold barely moves,
  since both ends of a hold check see the same edge. On release 1.x's tree the pairs took the capture
  flops' fall-minus-rise from 17.3 to 2.2 ps at SS (placement parasitics). Applied to release 1.2's
  paths, a 15 ps smaller offset would leave the worst setup at SS near +20 ps for half-word B and near
  +10 ps for half-word A.
* PHY hold margin. During repair at global route the rx_data ports' earliest arrival is taken 6 ps before
  the window, at 22 ps, so the 10 ps hold margin of repair aims for 16 ps of hold against the PHY's 28 ps at
  SS and FF. On a pin like lane 2's, the 12 ps of FF hold that this adds would cost 25 to 28 ps of its
  57 ps of setup at SS.

We expect each side to keep at least 5 ps at SS and FF in func and capture on the extracted layout. The
grade's sign-off run decides it, since the layout, and with it the reference register, is new.

Full-cycle paths
~~~~~~~~~~~~~~~~

Every other clk_rx path loses 50 ps of period and gets 1.5 ps back as uncertainty. The retime of slip-r2
under the grade's constraints, in three modes at SS and FF (runs/13_grade_retime.rst), sorts every failing
endpoint by path class. No hold check fails. Setup fails in three classes, all at SS, with the same figures
in both modes of each class:

.. list-table:: Failing setup endpoints of release 1.2 at 853 ps
   :header-rows: 1

   * - class
     - modes
     - endpoints
     - WNS (ps)
     - TNS (ps)
   * - crossings and asynchronous inputs
     - shift, capture
     - 11
     - -11.11
     - -34.80
   * - counters
     - func, capture
     - 2
     - -3.90
     - -6.14
   * - reference update
     - func, capture
     - 1
     - -0.04
     - -0.04
   * - PHY capture window, deskew RAM read, crossbar, record path, AXI, other
     - all
     - 0
     -
     -

The fix planned for each class:

* Crossings and asynchronous inputs. All 11 paths run from rst_sys_n through the sys reset synchronizer's
  bypass in test mode to the log RAMs' address pins, and 34.2 ps of the worst sit on one net with a
  fanout of 12. Setup repair in the flow runs in func only, where test_mode is 0 and these paths do not
  exist, so release 1.x's flow repairs none of them. A setup repair in a capture-mode session of the ECO
  stage was planned, but resizing on the routed database crashed OpenROAD, and the grade's new layout
  meets the bound without it (g56-r2, runs/14_grade_layout.rst).
* Counters. Lane 6's error counter (errors[35] and errors[43]) captures behind its clock gate, and the
  skew against the launch on the main tree costs 34.0 ps after reconvergence credit. The path starts with
  an INVx1 at 111 ps of slew. The grade's tree is built anew, so the skew is not inherited, and setup
  repair at 20 ps sizes the inverter and the saturating add.
* Reference update. u_check[4].u_unit/reference[8]_reg loses 26.5 ps to skew, and its largest cell is an
  XOR2 with 13 loads at 126 ps of slew. It stays one cycle (Relock loop in the grade, below), so it closes
  by placement, the tree and sizing at the 20 ps repair margin.

The classes that pass keep the margins that the retime lists, the crossbar +82.73 ps into the check units
among them. If a class still cannot close by floorplan, placement, tree and sizing, an RTL change is made
for the grade only, as a patch applied to a copy of the RTL, with the timing report as its reason. It keeps
every cycle count of the interface specification, passes the same bench and gets its own review row.

Relock loop in the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification states the first compare against the new seed at exactly 7 cycles after the
compare that declares loss of lock, and the lock record 7 above the loss record. Release 1.x's loop takes
exactly those 7 cycles, so the grade has no spare cycle. The slip path, the crossbar and the reference
update keep their stages and must close at 853 ps as they stand. The crossbar has about 650 ps for its wire
and select (release 1.x's 700 ps less 48.5 ps), and the reference update one cycle for the 31-bit state,
the 48-step advance and both selects.

Test clocks
~~~~~~~~~~~

The rx OCC passes two pulses of the functional clock per capture trigger, so at 853 ps in the grade. The
capture constraints time them at that period, and the OCC check runs at the grade's period in RTL and on
the final netlist with SDF. On slip-r2's netlist at 853 ps the gate-level check passes, and the shortest
functional phase of the rx tree is 404.3 ps at SS, 94.8% of the half period, and 418.7 ps at FF. The check
measures every capture pulse against its leaf's own functional phases and only reports the 95% line
against the ideal half period. The rise/fall balance lengthens the short low phase toward 426.5 ps.

Crossings and asynchronous inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Gray pointers, FIFO entries, bridge fields, the TEST_CAPTURE select, the reset pins, test_capture, and
rx_data in shift all take the bound of 850 ps in every mode, still under one clk_rx period, with their
false hold paths as before. In func the retime leaves +363.01 ps. The reset paths in test mode are the
failing class above.

Layout
~~~~~~

.. list-table:: What the grade changes in the flow
   :header-rows: 1

   * - stage
     - release 1.x
     - 56G grade
   * - synthesis
     - 903 ps
     - 853 ps, which gives the same netlist (54,806 cells, 8.4% SLVT in g56-r2), so closure comes from
       placement, the tree and repair
   * - floorplan
     - die from the first synthesis
     - release 1.2's die kept exactly (168.75 x 162.54 um)
   * - power grid
     - straps to the edges, cut back by the notch ECO in release 1.1
     - only the layers along each 4 um strip blocked while the grid is drawn, so the row under the notch
       keeps its rail vias, and M8 and M9 blocked 1 um short of the core so that the supply pins end on the
       4 um line; every routing and cut layer blocked over both strips afterwards. No supply shape in the
       strip, and no notch ECO
   * - routing
     - about 1,405 um of signal wire in the strip (route-r12), one clk_rx leaf net among it
     - no wire in the strip
   * - clock tree
     - buffer chain at the rx root
     - INVx2 pairs at the rx root, the chain's last inverter sized for equal rise and fall at the capture
       flops (INVxp67), and pairs added or taken out until the mean arrival is back near its target
   * - setup repair at the tree and at global route
     - 10 ps margin
     - 20 ps margin
   * - hold repair at global route
     - PHY window as given
     - rx_data's minimum input delay 6 ps earlier during repair
   * - shift hold repair in the ECO stage
     - 10 ps margin
     - 15 ps margin, with the clock gates' SE left free so that registers and RAMs behind them are
       repaired, and the scan and ring inputs timed also from sign-off's FF reference register
   * - PHY window in the ECO stage
     - left to hold repair
     - a capture-mode session shares each capture flop's window by the delay cells of its own lane bit
       (flavour changes, a buffer at the D pin, a bypass of a shared one)
   * - after the final stage
     - nothing
     - a trim stage changes buffer flavours on the PHY paths, with footprints and wires kept; after the
       input trim, the PHY window stage judges each corner as sign-off does and changes flavours or a
       BUFx2 into an HB2xp67, routing those cells' nets again

Placement of the grade (g56-r2, ideal clocks and placement parasitics) reads -23.31 ps of setup with
-155.93 ps TNS at SS, where release 1.x's placement, unchanged since route-r10, reads +28.28 ps at 903 ps.
After the tree and repair at the 20 ps margin, the first trial (g56-r1, 8 threads) read +0.35 ps and g56-r2
reads -2.55 ps with -7.49 ps TNS, both on placement parasitics. In g56-r2 the inverter pairs took the rx
capture flops' fall-minus-rise from 13.8 to 5.4 ps at SS (estimated), with one pair added at the root.

At sign-off g56-r2 passed every timing check, but its PHY window kept only +0.6 ps of setup at SS and
+0.3 ps of hold at FF on lane 0. The half-word launched on the fall is captured on the rise, so the gap by
which the tree passes a fall later than a rise comes straight off half_b's setup at SS. With the INVx2
pairs alone lane 0's capture flops still saw the fall 8.2 ps after the rise at SS, from the OCC's gate and
mux and the buffers below the chain. Since g56-r4 the chain ends in the inverter size that gives the least
gap at the capture flops, which took lane 0's window from +0.6 / +0.3 ps (setup at SS / hold at FF) to about
+3.3 / +3.7 ps. In run g56-r6 sign-off reads +3.5 ps of setup at SS (lane 4) and +6.2 ps of hold at FF (lane 0) on the
PHY paths. The hold side keeps the 5 ps that this section asks for, and the setup side is 1.5 ps short of
it, so a move of sign-off's reference register like release 1.2's 4.9 ps could still fail setup. What is left is mostly the 5% derates on two unshared clock paths of about 360 ps at
SS and 210 ps at FF, and the different reference registers that sign-off picks at SS and FF. The capture
flops' own clock, driven from nearer the root, is the next step (runs/15_grade_closure.rst).

A PHY window stage after the input trim shares the window on the database that sign-off reads. It times
every capture flop as sign-off does, one corner and mode a session, so that the budgets come from the
register that sign-off picks at each corner, and judges setup and hold at SS and FF in func and capture. It
changes the flavour of the lane bit's buffers, or a BUFx2 into the HB2xp67 of the same width, whose delay
grows more at FF than at SS, and routes again the nets of the cells whose pins moved. Release 2.2 (run
g56-r10) reads +6.18 ps of setup at SS (lane 4), +6.58 ps of hold at SS and +6.02 ps of hold at FF (lane 0)
at sign-off, so each side keeps the 5 ps that this section asks for.
