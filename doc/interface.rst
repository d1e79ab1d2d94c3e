RIPPLE-LM interface
===================

RIPPLE-LM receives eight PHY lanes, checks every bit against a local PRBS reference and writes one 64-bit
record for each event of interest into a 1,024-record log, which is read out over AXI4-Stream. Configuration
and status go over a byte-wide register ring. This note gives what is seen at the ports and registers, fully
enough to build a testbench from. Where two requests can meet on one resource, the outcome is given, or the
note says that the order is free.

All four clocks are asynchronous to one another. Times below count rising edges of the named clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - clk_rx
     - 1
     - in
     -
     - PHY parallel clock, 903 ps in release 1.x and 853 ps in the 56G grade (release 2.x)
   * - rst_rx_n
     - 1
     - in
     - async
     - reset of the rx domain, active low
   * - rx_data_0 to rx_data_7
     - 24
     - in
     - clk_rx, both edges
     - one half-word of lane p on each edge
   * - clk_sys
     - 1
     - in
     -
     - log and read-out clock, 1.0 ns
   * - rst_sys_n
     - 1
     - in
     - async
     - reset of the sys domain, active low
   * - axis_tdata
     - 64
     - out
     - clk_sys
     - record
   * - axis_tvalid
     - 1
     - out
     - clk_sys
     - record valid
   * - axis_tlast
     - 1
     - out
     - clk_sys
     - last record of a packet
   * - axis_tready
     - 1
     - in
     - clk_sys
     - sink ready
   * - clk_ring
     - 1
     - in
     -
     - register ring clock, 5.0 ns
   * - rst_ring_n
     - 1
     - in
     - async
     - reset of the ring domain, active low
   * - ring_in_data, ring_in_valid
     - 8, 1
     - in
     - clk_ring
     - ring beats from the previous node
   * - ring_out_data, ring_out_valid
     - 8, 1
     - out
     - clk_ring
     - ring beats to the next node
   * - clk_scan
     - 1
     - in
     -
     - test clock, 10 ns
   * - test_mode
     - 1
     - in
     - static
     - 1 in both test modes
   * - scan_en
     - 1
     - in
     - clk_scan
     - 1 in shift
   * - test_capture
     - 1
     - in
     - async
     - a rising edge starts one at-speed capture
   * - scan_in, scan_out
     - 16, 16
     - in, out
     - clk_scan
     - scan chains

In functional mode test_mode, scan_en and test_capture are held at 0 and scan_in is ignored.

PHY lanes
---------

Each lane carries a serial bit stream, delivered as 24-bit half-words. Half-word A is launched on the rising
edge of clk_rx and half-word B on the falling edge. Each is valid from the window's maximum after its own
edge to the window's minimum after the next edge of the other polarity. The two grades differ only in
these figures:

.. list-table::
   :header-rows: 1

   * - grade
     - clk_rx
     - lane rate
     - window after each clk_rx edge, min / max
   * - release 1.x
     - 903 ps (1.107 GHz)
     - 53.125 Gb/s
     - 30 / 200 ps
   * - 56G grade (release 2.x)
     - 853 ps (1.172 GHz)
     - 56.25 Gb/s
     - 28 / 189 ps

Within a half-word bit 23 is the earliest in time. A follows B in time, so the block forms 48-bit words
{B, A}, where B is the half-word launched on the falling edge before A's rising edge. In a word, bit 47 is
the earliest bit and is called position 0. Position i is word bit 47-i.

The word boundary is arbitrary. The check units lock at any bit offset, because the reference is seeded from
the received stream.

Lane processing
---------------

Physical lane p (the pins rx_data_p) passes through three steps before its check unit.

1. Deskew delays the lane by SKEW[p] words (0 to 63). Skew 0 is the shortest path. Lanes that arrive early
   get the larger skew. The delay is exact, so an event that appears on two lanes in words that are d words
   apart at the pins appears in the same word after deskew when the skews differ by d.
2. Align takes 48 bits from a window of two consecutive words at a bit offset (0 to 47). The offset starts at
   0 after reset and moves one bit later in time on each slip request of the lane. From 47 it wraps to 0
   within the same window, so 47 bits are seen twice. After a gap in the delivered words, the first aligned
   word takes both words of its window from after the gap. The offset is not visible at the registers.
3. The lane map routes physical lane LANE_MAP[l] to logical lane l, for l = 0 to 7. Records, counters and
   lock status use logical lanes. A slip request of logical lane l goes to physical lane LANE_MAP[l] when l
   is the lowest logical lane that the map routes that physical lane to. If the map names one physical lane
   for several logical lanes, all of them see its words, and only the lowest of them slips it. The requests
   of the others are dropped, and their units lock at the offset that the lowest one leaves, since they
   reseed from the stream. A second reader of a lane therefore never moves the words under the first one's
   reference.

After an rx reset, and after SKEW[p] is written, lane p delivers no words until the RAM holds SKEW[p]
words written since, which takes at most SKEW[p] + 8 cycles. After a reset the first word written is the
one whose half-words were both sampled with the domain out of reset (B at the third rising edge after the
pin rises, and A at the falling edge after it), so no half-word sampled in reset reaches a check unit. The check
units of the logical lanes that it feeds compare nothing and count nothing while no words arrive, and return
to hunt. Changing LANE_MAP takes effect in one clk_rx cycle. The check units that it moves also return to
hunt, without a record.

Slip requests across a map write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A LANE_MAP write takes effect at one clk_rx edge. The cycle before that edge is the last cycle of the old
map, and the cycle after it is the first cycle of the new map. A slip request leaves its check unit in the
cycle after the compare that made it, and goes to the physical lane that the map names in that cycle, if the
unit is the lowest logical lane on that lane in that map. At most one request therefore reaches a physical
lane in a cycle, and two requests to one lane in one cycle move it one bit. For a unit whose entry the write
changes (a moved unit), the physical lane that takes its request, when it is the lowest reader, is:

.. list-table::
   :header-rows: 1

   * - compare that makes the request
     - physical lane that takes it
   * - before the last cycle of the old map
     - the old source
   * - in the last cycle of the old map
     - none, the request is dropped
   * - on a word of the old source that is still in the unit after the edge
     - none, such words are not compared
   * - the first attempt on the new source, and every later compare
     - the new source

The request of the last cycle is dropped because it would leave in the first cycle of the new map and move
the new source, which a locked unit may be reading. The old source has been left and is not moved either.
Release 1.1 sent that request to the new source (design review, RV-5).

A word is compared two clk_rx cycles after the cycle in which it is at the crossbar. A moved unit's first
attempt seeds from the fourth word of its new source and compares the fifth. On a clean PRBS of its order
that attempt declares lock, so the lock record carries a timestamp 4 above that of the first word of the new
map, the word at the crossbar in the first cycle of the new map. Units that one write moves onto lanes of
equal skew therefore lock on the same word.

A unit whose entry the write leaves unchanged sees nothing of another unit's move, and keeps its requests
while it is the lowest reader of its source. A source is moved only by the requests of its lowest reader at
the time. In particular, a unit moved onto the source of a locked unit sends no request there before its own
first attempt. On a clean PRBS of its order that attempt locks, so the locked unit keeps lock without an
error record. If the moved unit's attempts fail (for example with another ORDER), its requests move the
shared source only when it is the lower logical lane of the two, and the locked unit then loses lock. A
locked unit left on the old source of a moved unit is moved only by the moved unit's requests from compares
before the last cycle of the old map.

Check unit
----------

Each logical lane has a PRBS reference of order n, chosen by CHECK[l].ORDER:

.. list-table::
   :header-rows: 1

   * - ORDER
     - n
     - polynomial
   * - 0
     - 7
     - x^7 + x^6 + 1
   * - 1
     - 9
     - x^9 + x^5 + 1
   * - 2
     - 11
     - x^11 + x^9 + 1
   * - 3
     - 15
     - x^15 + x^14 + 1
   * - 4
     - 23
     - x^23 + x^18 + 1
   * - 5
     - 31
     - x^31 + x^28 + 1

For x^n + x^k + 1, the stream obeys b(t) = b(t-n) xor b(t-k), with no inversion. ORDER values 6 and 7 read
back as written and act as 5.

The unit has two states, HUNT and LOCKED. In HUNT, it seeds the reference from the last n bits of a word and
compares the next word with the bits that the reference predicts.

* The attempt succeeds when that compare has no error and the seed is not all zeros. The unit enters LOCKED,
  writes a lock record, and that compare is the first counted one.
* Otherwise the unit sends one slip request and tries again with the first word at the new offset. The
  compares of an attempt are 7 cycles apart.

A seed of all zeros is rejected because the reference would then predict zeros forever, and a stuck lane
would lock with no errors.

In LOCKED, every word is compared with the reference, and the reference runs on without reseeding. A compare
whose error count (the number of positions that differ) is at least CHECK[l].THRESHOLD declares loss of lock.
It writes one loss-of-lock record, is counted, and puts the unit in HUNT, with a slip request. THRESHOLD 0
never declares loss of lock. Any other locked compare with errors writes one error record.

From the compare that declares loss of lock, the first compare against a reference seeded at the new offset
comes exactly 7 cycles later. If the lane carries a clean PRBS of the selected order, that compare declares
lock, so the lock record's timestamp is 7 above the loss-of-lock record's. The limit is 9.

A unit with CHECK[l].ENABLE at 0 stays in HUNT, compares nothing, sends no slip and writes no record.
Writing CHECK[l] with ENABLE at 1 while the unit is locked keeps it locked unless the value of the ORDER
field changed, in which case it returns to HUNT without a record. Writing 6 or 7 over 5 is such a change,
although all three act as 31. A write that changes ORDER while the unit hunts restarts the hunt. After a
write that returns the unit to HUNT or restarts its hunt, it takes no seed in the first 4 clk_rx cycles of the
new setting, so that a slip request from a compare before the write moves the offset before the first
attempt. For a CHECK write this includes the request of the compare in the write's own cycle, which goes to
the unit's unchanged source. A LANE_MAP write drops that request, as given under Lane processing. After
ENABLE is written from 0 to 1, the first seed is taken in the fourth cycle of the new setting, or in the
fifth when the same write changes ORDER.

Counters
--------

Each logical lane has a 48-bit bit counter and a 48-bit error counter. Every counted compare adds 48 to the
bit counter and its error count to the error counter. Both saturate at 2^48 - 1. They are read through
snapshots:

* Writing RX_CONTROL.SNAPSHOT copies all 16 counters and the timestamp into the snapshot registers in one
  clk_rx cycle. The snapshot holds the counters' values before that cycle's compare. TIME_SNAP is 3 above
  the timestamp of the first compare that the snapshot leaves out.
* Writing RX_CONTROL.CLEAR zeroes all 16 counters and LOST_RECORDS in one clk_rx cycle, and that cycle's
  compare is not counted.
* Both bits in one write give a snapshot and a clear in the same cycle. The snapshot holds the values before
  that cycle's compare, and the cleared counters start with it, so no count is lost between them. Two such
  writes, or one and a later snapshot, leave exactly 48 x (difference of the TIME_SNAP values) in the bit
  counter of a lane that stays locked.

The compared-bits figure of the workload run is the sum of the bit counters' growth over the locked cycles,
divided by the number of cycles. With eight locked lanes it is 384.

Records
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - kind
     - 0 error, 1 lock, 2 loss of lock, 3 never written
   * - 61:59
     - lane
     - logical lane
   * - 58:53
     - position
     - first position in error (0 to 47), 0 for a lock record
   * - 52:47
     - count
     - error count of the word (1 to 48), 0 for a lock record
   * - 46:0
     - timestamp
     - clk_rx cycle of the word

The timestamp is a 47-bit count of clk_rx cycles, started by the rx reset, that follows each word through
the pipeline. Words that left the pins in one cycle on lanes of equal skew carry one timestamp, and
consecutive words of a lane carry consecutive timestamps. The absolute offset between the timestamp and the
cycle at the pins is fixed by the pipeline and is not specified.

Records of one logical lane reach the log in the order they were made. The order between lanes is free.

Each logical lane has one holding register. Up to RECORDS_PER_CYCLE records a clk_rx cycle (2 as delivered,
and 2 to 4 accepted) move from the holding registers into RECORDS_PER_CYCLE crossing FIFOs of 8 records each,
the holding registers being served in round-robin order. A
new record is lost, and counted in LOST_RECORDS, when its lane's holding register still holds an older record
at the end of the cycle in which the new one is made. No other record is ever lost in functional mode,
except those that a reset discards.

Log and read-out
----------------

The log holds 1,024 records in four banks of 256, written as one circular buffer: record i of the log goes to
bank i mod 4. In each clk_sys cycle, the log takes at most one record from each crossing FIFO, in the order
in which they entered them, while it has space. When it holds 1,024 records it takes none, the FIFOs fill,
then the holding registers, and only then are records lost.

Read-out takes records in log order and presents them on the stream. A bank that is written in a cycle is
not read in that cycle, and a bank that is not written can be. The stream follows AXI4-Stream: once
axis_tvalid is high, axis_tdata, axis_tlast and axis_tvalid hold until a cycle with axis_tready high. With
axis_tready held high and records waiting, one record is sent every cycle while the log takes no records.
While it takes records, read-out uses the cycles in which the bank of the next record is not written. A cycle
writes at most RECORDS_PER_CYCLE of the four banks, so with 2 or 3 read-out goes on during a burst of
records, and with 4 at full rate the stream waits until the writes stop.

Packets have LOG_CONTROL.PACKET + 1 records, and axis_tlast is high on the last record of each. From the sys
reset the first packet starts with the first record sent. Where the packet that is open at a PACKET write
ends is free, and every later packet has the new PACKET + 1 records. A packet stays open until its last
record arrives.

LOG_LEVEL counts the records in the banks. Up to 3 records that have been read wait in the output register
and its skid buffer, and these are in LOG_WRITTEN but not in LOG_LEVEL.

Register ring
-------------

The ring joins a controller and one or more nodes in a loop. A node forwards every beat two clk_ring cycles
later, because a request and a response with hop count 0 are told apart only by the second beat. A frame
is 7 beats with ring_in_valid high in 7 consecutive cycles. Beats with valid low separate frames. A beat
sampled by a node at a clk_ring edge is sampled by the next node two edges later.

A beat count other than 7 sets RING_STATUS.FRAME_ERROR, and such a fragment is never answered. A one-beat
fragment is forwarded unchanged. A longer one is judged by its first two beats, as a frame is: a request with
hop count 0 is dropped, and any other is forwarded, a request with its hop count decremented. A fragment
addressed to the node has no effect.

.. list-table::
   :header-rows: 1

   * - beat
     - content
   * - 0
     - hop count
   * - 1
     - command: bit 0 write, bit 1 response, bit 2 error, other bits 0
   * - 2
     - register address
   * - 3 to 6
     - data, least significant byte first

A node forwards a response frame (bit 1 set) unchanged. It forwards a request with a hop count above 0,
decremented by one. It takes a request with hop count 0, does the access, and sends a response in its place:
hop count 0, the command with bit 1 set, the address, and the read data (for a read) or the written data (for
a write). The chip's two copies therefore answer to hop counts 0 and 1.

A node takes one request at a time. Between taking a request and sending its response it forwards nothing,
and beats that arrive then are dropped and set RING_STATUS.OVERRUN. The controller must therefore wait for
each response before sending the next frame. The first beat of a response is sampled at most 4 clk_ring
edges after the edge at which the node sampled the request's last beat for a ring-domain register, and at
most 16 edges after it for a register of the rx or sys domain. An address that matches no register, and any
access to a domain whose reset is asserted as seen by the ring node, returns bit 2 (error) with data 0, and
a write then has no effect. An access whose domain is reset after it was taken and before its response is
still answered within those 16 edges, and a write answered with the error bit then had no effect. The ring
node sees a reset of the rx or sys domain up to 4 clk_ring cycles after rst_rx_n or rst_sys_n rises.

A write to an rx or sys register takes effect before its response leaves the node.

Registers
---------

Each register is 32 bits. Bits that the table does not name read 0 and ignore writes. RX_CONTROL reads 0. A
write to a read-only register has no effect and is answered without the error bit.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - fields
     - reset
   * - 0x00
     - ID
     - ring
     - RO
     - 0x524C0001
     -
   * - 0x01
     - SCRATCH
     - ring
     - RW
     - 31:0
     - 0
   * - 0x02
     - RING_STATUS
     - ring
     - RO, W1C
     - 0 OVERRUN, 1 FRAME_ERROR (sticky, write 1 to clear), 8 RX_IN_RESET, 9 SYS_IN_RESET (live)
     - 0
   * - 0x03
     - TEST_CAPTURE
     - ring
     - RW
     - 0 RX, 1 SYS: which OCCs answer test_capture
     - 0
   * - 0x40
     - RX_CONTROL
     - rx
     - WO
     - 0 SNAPSHOT, 1 CLEAR (strobes)
     -
   * - 0x41
     - LANE_MAP
     - rx
     - RW
     - 3l+2:3l, physical lane of logical lane l
     - 0xFAC688 (identity)
   * - 0x42
     - LOCK_STATUS
     - rx
     - RO
     - 7:0, LOCKED of each logical lane
     - 0
   * - 0x43
     - LOST_RECORDS
     - rx
     - RO
     - 31:0, saturating
     - 0
   * - 0x44
     - DESKEW_STATUS
     - rx
     - RO, W1C
     - 7:0, sticky deskew check error of each physical lane
     - 0
   * - 0x48 + p
     - SKEW[p]
     - rx
     - RW
     - 5:0
     - 0
   * - 0x50 + l
     - CHECK[l]
     - rx
     - RW
     - 2:0 ORDER, 13:8 THRESHOLD, 16 ENABLE
     - ORDER 5, THRESHOLD 8, ENABLE 1
   * - 0x5E
     - TIME_SNAP_LO
     - rx
     - RO
     - timestamp 31:0 at the last snapshot
     - 0
   * - 0x5F
     - TIME_SNAP_HI
     - rx
     - RO
     - timestamp 46:32
     - 0
   * - 0x60 + 4l
     - BITS_LO[l]
     - rx
     - RO
     - bit counter 31:0 at the last snapshot
     - 0
   * - 0x61 + 4l
     - BITS_HI[l]
     - rx
     - RO
     - bit counter 47:32
     - 0
   * - 0x62 + 4l
     - ERRORS_LO[l]
     - rx
     - RO
     - error counter 31:0
     - 0
   * - 0x63 + 4l
     - ERRORS_HI[l]
     - rx
     - RO
     - error counter 47:32
     - 0
   * - 0x80
     - LOG_CONTROL
     - sys
     - RW
     - 7:0 PACKET, records per packet minus one
     - 15
   * - 0x81
     - LOG_LEVEL
     - sys
     - RO
     - 10:0, records held in the log
     - 0
   * - 0x82
     - LOG_WRITTEN
     - sys
     - RO
     - 31:0, records written into the log since the sys reset, wrapping
     - 0

The deskew check compares the write pointer stored with each word against the read address. A mismatch, or
a read of a word that was never written, sets DESKEW_STATUS for that lane. It never fires in a working RAM.

Writing LANE_MAP, SKEW or CHECK while traffic runs is allowed, and the effects above follow. A snapshot
during traffic is consistent across lanes, because all counters are copied in one cycle. LOG_LEVEL and
LOG_WRITTEN are read at one clk_sys edge and may be older by the time the response leaves.

Resets
------

Each domain has its own reset. A reset is asserted at once, and released through a two-flop synchronizer:
after the pin rises, the domain is still in reset at its first two rising edges and works from the third. A
crossing FIFO or register bridge between two domains is reset whole when either domain is reset, and each
side stays in reset until both sides have released.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - effect on the other domains
   * - rst_rx_n
     - lane pipelines, offsets, check units (to HUNT), counters and snapshots, LOST_RECORDS, holding
       registers, timestamp, every rx register to its reset value
     - the crossing FIFOs lose their records, which are not counted. The log keeps its records and the stream
       goes on. Ring accesses to rx registers return errors.
   * - rst_sys_n
     - the log (level 0), read-out, stream (axis_tvalid low), sys registers
     - the crossing FIFOs lose their records, which are not counted. While the FIFOs are in reset the holding
       registers are not served, so records can be lost and counted. Ring accesses to sys registers return
       errors.
   * - rst_ring_n
     - ring node, ring registers, both register bridges
     - an access in flight is abandoned with no response. A write that had reached its domain stays done.
       Lanes, counters and the log go on.

While a domain is in reset, its ports accept nothing: rx_data is ignored, axis_tvalid is low, ring_out_valid
is low and ring beats are dropped. A ring frame whose first beat is sampled at the third clk_ring edge after
rst_ring_n rises is taken.

In both test modes the synchronizers are bypassed and each reset pin drives its domain's reset directly,
so the tester holds the reset pins high during shift and capture. The gates that hold axis_tvalid and
ring_out_valid low take the synchronizer's output in every mode, so in test they open two clk_scan edges
after the pin rises.

Every reset must be held low for at least 20 ns while all clocks run. The far side of each crossing is the
slowest to see a reset: a two-flop synchronizer in clk_ring needs up to three clk_ring periods (15 ns) to
assert, and one more edge puts the registers behind it in reset.

Test modes
----------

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
     - clk_scan reaches every register
   * - capture
     - 1
     - 0
     - two clk_rx or two clk_sys pulses per test_capture, or one clk_scan pulse for the ring domain

There are sixteen scan chains. No chain crosses a clock domain. The scan flops have an inverting output, so a
chain may invert. Synchronizers, reset synchronizers and the OCCs' own registers are not on a chain.

The tester follows this sequence:

1. With scan_en at 0 and all functional clocks running, raise test_mode. Each OCC closes its functional gate
   within 4 cycles of its own clock, and the ring clock mux moves to clk_scan once it has seen 4 clk_scan and
   4 clk_ring edges.
2. With clk_scan low for one clk_scan period before and after the edge, raise scan_en. Shift with clk_scan.
   The scan load sets TEST_CAPTURE to the domains of the pattern.
3. With clk_scan low for one period before and after the edge, lower scan_en.
4. For an rx or sys pattern, hold clk_scan low, and raise test_capture for at least 8 ns. The OCC of each
   domain named by TEST_CAPTURE synchronizes the edge and gives exactly two clock pulses at its functional
   period. The other domains get no pulse, so no path between domains is captured. For a ring pattern, set
   TEST_CAPTURE to 0 and give one clk_scan pulse.
5. Lower test_capture, wait 8 ns, and return to step 2 to unload.
6. To leave test, lower scan_en as in step 3, then lower test_mode with clk_scan low for one clk_scan period
   before and after the edge. The ring clock mux returns to clk_ring at once when test_mode falls.
7. The registers then hold the last scan load, so each domain must be reset before functional use.

No clock tree sees a pulse shorter than its functional half period at any step. In the layout, where the
tree's rising and falling delays differ, the functional clock's own high and low phases at each point of the
tree are the measure: every capture pulse matches them, and no phase at any step is shorter than both.

In both test modes the ring domain runs on clk_scan, so ring frames are clocked by clk_scan. An access to
an rx or sys register then needs clock edges of that domain, which in capture mode come only from its OCC.
With TEST_CAPTURE naming the domain, such an access completes within 4 capture triggers. With the domain
not named it never completes, and the node stays busy until rst_ring_n is asserted.
