RIPPLE-LM integration notes
===========================

RIPPLE-LM is a flat hard block with an L outline. The chip places two copies, one for each eight-lane PHY
port, and the north-east notch of the L holds the PLL. The die is 168.75 x 162.54 um with the notch at
x 109.674 to 168.75 and y 97.47 to 162.54 um. It was scaled from a first cut of 160 x 154 um at RTL freeze,
so that the starting utilization over the L was 53%, and the floorplan now fixes it for both speed grades.
The DEF and the GDS state the L, and the LEF its bounding box.

No cell of the block stands within 4 um of the notch edges, and no pin stands on the notch edges or on the
north edge. Signals use M1 to M7.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - voltage
     - pins
   * - VDD
     - 0.63 V at SS
     - M8 and M9 straps under the bump pads
   * - VSS
     - 0 V
     - M8 and M9 straps under the bump pads

The block is fed from the flip-chip bump array directly above it. VDD and VSS bumps stand in a
checkerboard, with each rail's bumps on a 50 um square lattice and the two lattices offset by 25 um in x
and y, so that neighbouring bumps of opposite rails are 35.4 um apart. Each bump has a 16 um square pad,
which lands through V9 on every M9 strap of its own net that lies wholly under it.

The block must be placed unmirrored with its origin on a VSS bump centre. The M8 and M9 straps are drawn
on the same lattice, nine of each net every 50 um, so that every pad covers three straps of its own net.
A copy placed off the lattice or mirrored loses that alignment and must be analysed again. Both copies
on the chip follow the rule, so their origins stand a whole number of 50 um steps apart in x and in y.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres in block coordinates (um)
     - bumps over the block
   * - VDD
     - (25 + 50i, 25 + 50j)
     - 8
   * - VSS
     - (50i, 50j)
     - 14 that land, of which 7 have part of the pad outside the outline

The VSS bump at (150, 100) stands over the notch and lands on no strap, since the notch ECO cut the
straps under it back to the keep-out. The bumps at (100, 100) and (100, 150) lose the VSS strap that ran
beside the notch edge and land on two straps each.

The M9 landing points under these pads are the feed points of the block's static drop analysis, and the
block's own drop from them is held to 3% of 0.63 V (18.9 mV) per rail at SS. The chip grid's drop up to
the pads adds to it. The block draws about 128 mW at SS, or 203 mA, counting 3 mW for each deskew RAM and
5 mW for each log RAM on top of the workload's power.

Pins
----

Positions are along each edge on the first cut and scale with the die. Lane 0 is at the south end of the
west edge.

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - layers
     - pins
   * - west
     - 0 to 154
     - M4, M6
     - rx_data_0 to rx_data_7, 24 pins each in a 19.25 um band
   * - west
     - 76.6 to 77.4
     - M4, M6
     - clk_rx, rst_rx_n
   * - east
     - 1 to 43
     - M4, M6
     - axis_tdata[0:31]
   * - east
     - 43.2 to 44.8
     - M4, M6
     - clk_sys, rst_sys_n
   * - east
     - 45 to 87
     - M4, M6
     - axis_tdata[32:63], axis_tvalid, axis_tlast, axis_tready
   * - south
     - 6 to 30
     - M5
     - scan_in[0:15]
   * - south
     - 31 to 75
     - M5
     - ring_in_data, ring_in_valid, clk_ring, rst_ring_n, ring_out_data, ring_out_valid
   * - south
     - 76 to 84
     - M5
     - clk_scan, test_mode, scan_en, test_capture
   * - south
     - 84 to 98
     - M5
     - scan_out[0:15]

The final positions are in the pin table of the views (ripple_lm_pins.csv), one row for each signal pin with
its direction, side, layer, centre in um and the clock of its func budget. A pin without a budget has the
clock "none" and the reason in its note (a clock, an asynchronous input or a pin held by case analysis).
``make check-views`` holds the table to the final database and to the floorplan's pin order.

The port budgets below are taken at the mean clock arrival inside the block, so the chip's trees on the
other side must have the same insertion. Every input is driven as by BUFx4_ASAP7_75t_R, and every output
drives 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - rx_data_0 to rx_data_7
     - clk_rx, both edges
     - input valid from 200 ps to 30 ps after each edge
   * - axis_tdata, axis_tvalid, axis_tlast
     - clk_sys
     - output delay 450 ps
   * - axis_tready
     - clk_sys
     - input delay 500 ps
   * - ring_in_data, ring_in_valid, ring_out_data, ring_out_valid
     - clk_ring
     - 2.5 ns in and out
   * - scan_in, scan_out, test_mode, scan_en, test_capture
     - clk_scan
     - 50% of the period in and out

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion at SS
     - skew
   * - clk_rx
     - 903 ps
     - 350 ps mean, within 5%, from the pin through the rx OCC to the flops
     - 80 ps
   * - clk_sys
     - 1,000 ps
     - 350 ps mean, within 5%, from the pin through the sys OCC to the flops
     - 80 ps
   * - clk_ring
     - 5 ns
     - none stated, through the ring clock mux
     - 80 ps
   * - clk_scan
     - 10 ns
     - shift clock of every tree, capture clock of the ring domain
     -

The four clocks are asynchronous to one another. The PHY's launch tree for rx_data must match the 350 ps of
clk_rx, and the capture DMA's tree the 350 ps of clk_sys.

The trees below were measured by the clock check on the final layout of run |clock_run|, in every mode at
each corner. The insertion of a tree is the mean arrival over its sinks, and the skew is the spread from its
earliest to its latest sink. At SS the last column gives the distance of the clk_rx and clk_sys means from
the 350 ps above.

.. include:: generated/clock_trees.rst

The lanes capture rx_data on both edges of clk_rx, so the chip team also needs each tree's duty cycle at its
leaves. The tables below give the mean rise and fall arrivals over the leaves in func mode on the final
layout of run |phases_run|, the high and low phase that result for a clock that enters with a 50% duty
cycle, and the rise and fall along the clock path of one PHY capture flop, u_lane[0].u_capture/half_b[7]
(from rx_data_0[7]).

.. include:: generated/clock_phases.rst

The buffers of the trees fall more slowly than they rise, so the fall edge reaches the rx leaves 19.6 ps
after the rise at SS (a 52.2% high phase) and 7.0 ps after it at FF. The clk_sys tree is the same at SS
(32.2 ps, 53.2%). Along the path above the gap grows from about 1 ps after the OCC gate to 20 ps at the
register, a little at every stage. A full-clock report of that path seems to show about 60 ps between the
fall and the rise, but that compares the late fall of the launch with the early rise of the capture, so
it holds the 5% derates of both as well. The numbers here are measurements only.

Test
----

The tester follows the sequence given in the RIPPLE-LM interface specification, section Test modes. In
short, test_mode is static within a test, scan_en and the fall of test_mode come only with clk_scan held low
for one period on each side of the edge, and the scan load sets TEST_CAPTURE to the domain of each at-speed
pattern. After test each domain is reset before functional use. The 16
chains do not cross clock domains and may invert. In test mode the reset pins drive the resets directly, so
the tester must hold rst_rx_n, rst_sys_n and rst_ring_n high except to reset.

The chains below were traced from each scan_in pin to its scan_out pin in the final database of run
|chain_run|. Every scan flop drives only its inverted output, so a chain returns the inverse of the bits
shifted in when its flops and inverters add up to an odd count.

.. include:: generated/scan_chains.rst

The chains were stitched by location after global placement and balanced within each domain. Each domain
first took one chain, and every further chain went to the domain whose chains were longest at that point.
The flops of a domain were then cut west to east into stripes of equal count, one for each chain, so that
the chains of one domain differ by one flop at most. Falling-edge flops lead their chain, because one
placed behind a rising-edge flop would take the bit launched in the same pulse, and in that order the chains
need no lock-up latch.

Resets
------

Each clock domain has its own active-low reset pin, asserted at once and released through a two-flop
synchronizer. Every reset must be held low for at least 20 ns while all clocks run. The resets are
independent, and what each one does to the other domains is given in the interface specification, section
Resets.

Register ring
-------------

Both copies sit on the chip's one register ring, with ring_out of the first copy feeding ring_in of the
second. Every frame carries a hop count in its first beat. A node forwards a request with the hop count
decremented, takes a request that arrives with hop count 0, and forwards every response unchanged. The
copy first after the controller therefore answers to hop count 0 and the second to hop count 1. Each node
delays every beat by two clk_ring cycles, and the controller must wait for each response before sending the
next frame.

Views
-----

The chip takes the block from the views below. ``make views`` writes them from the notch ECO's database
and its SPEF into build/ripple_lm/views, each in an OpenROAD session of its own, and ``make check-views``
checks them against the RTL ports and that database. The 56G grade's views come from its PHY window stage:
``make 56g-stage-check-views`` writes them into build/ripple_lm_56g/stage_views and checks them the same
way.

.. list-table::
   :header-rows: 1

   * - file
     - holds
     - leaves out
   * - ripple_lm.lef
     - abstract of the routed block: bounding rectangle, signal pins on M4 and M6 (west and east) and M5
       (south), VDD and VSS on the M8 and M9 straps, obstructions that follow the block's own shapes on every
       layer and cover the notch
     - antenna values, wiring inside the block
   * - ripple_lm.def
     - the routed block with the L outline as its DIEAREA polygon, cells, pins and wiring
     -
   * - ripple_lm_pins.csv
     - pin table, described in the section Pins
     - supply pins
   * - ripple_lm_MODE_CORNER.lib, for func, shift and capture at SS, TT and FF
     - timing model of one mode at one corner, with the routed parasitics, the derates of the sign-off
       constraints and the corner's operating conditions
     - power, noise
   * - ripple_lm_func.sdc, ripple_lm_shift.sdc, ripple_lm_capture.sdc
     - each mode's constraints as the block was signed off, with the clock tree built
     - the sign-off's other corners, which may pick other reference pins
   * - ripple_lm.v, ripple_lm_pg.v
     - gate-level netlist, without and with supply pins. The first leaves out tap, filler and decap cells.
     -
   * - ripple_lm.spef
     - parasitics of the final stage, extracted once with the platform's one rule set
     - a separate extraction for each corner

Timing models
~~~~~~~~~~~~~

Each model is written from its mode's own constraints, so the case analysis of test_mode and scan_en and
the clocks that the mode stops are built into its arcs. The models carry no case analysis themselves, and
the chip must time each one with the pin values of its mode (section Test above). Every mode can be
modelled, with the clocks below.

.. list-table::
   :header-rows: 1

   * - mode
     - clock pins
     - scan_in and scan_out timed on
     - other ports
   * - func
     - clk_rx, clk_sys, clk_ring
     - the clock of the register at the chain's end, from the falling edge where that register is a
       falling-edge flop
     - as in the budget table of the section Pins
   * - shift
     - clk_scan
     - clk_scan
     - axis, ring and scan ports on clk_scan. rx_data has setup arcs only, from its 900 ps bound as an
       asynchronous input.
   * - capture
     - clk_rx, clk_sys, clk_scan
     - the chain's capture clock, which is clk_scan for the ring domain
     - rx_data on clk_rx, axis ports on clk_sys, ring ports on clk_scan

In shift, scan_en holds the SE pin of every functional clock gate (lane counters and log banks) at 1. With
that constant, OpenROAD turns off the ICG's unconditional arc from CLK to GCLK, because the kit's ICGs have a
conditional arc there for the falling edge only. The rising edge then stops at the gate, the registers
behind it are unclocked, and five scan inputs and five scan outputs had no arcs in the first shift models.
The shift models are therefore written with the scan enable's value set on the scan flops' SE pins and on
the two OCC AND gates instead of on the scan_en port, which leaves the gates' SE unknown, and with a false
path from scan_en, which then carries no arcs, as under case analysis.

The timing models are written without the driving cell on the inputs, because write_timing_model adds the
clock port's driver to every arc. With it, the clock-to-output of ring_out_data at SS came out 23 ps longer
and the hold requirement of axis_tready 9 ps smaller, which hides hold misses at the top. At the chip the
real drivers of the block's inputs take its place. Output arcs are tables over the load. Each model has only
its own corner loaded, because with several corners in one session the fast model takes the slow corner's
clock-to-output.

The RAMs have a typical view only, which is read at every corner under the derates of the constraints (0.90
early and 1.10 late). The resets and test_capture carry only the setup arcs of their bounds, and their
release is governed by the sections Resets and Test above. In func, clk_scan, test_mode and scan_en carry no
arcs, since the mode holds them. test_capture has no arcs in shift, where the functional clocks of its
synchronizers are stopped.

The port budgets in the SDC files refer to the register nearest each clock's mean arrival, which was picked
at SS.

Notch
~~~~~

The die is 168.75 x 162.54 um with the notch at x 109.674 to 168.75 and y 97.47 to 162.54 um, in both
speed grades. The DEF
states the L as its DIEAREA polygon, and the GDS carries the same polygon on the outline layer (235/0), so
both give the true outline. The LEF can state only the bounding rectangle, and it obstructs the notch on
every layer, because the kit's technology LEF has no overlap layer.

The chip floorplan places the PLL in the notch, overlapping the LEF rectangle there, and takes the block's
outline from the DEF or the GDS for overlap and spacing checks. No shape of the block lies in the notch.

A 4 um keep-out runs along both notch edges, because of the PLL's supply noise. It holds no cells, no pins
of any net and no supply wiring. In release 1.0 the power grid still took its M8 and M9 straps and the VDD
and VSS pins to 0.53 um of the edges. Release 1.1 cuts every supply shape back to 4 um from both edges by a
metal-only ECO on the final database (the notch ECO stage), so the supply pins and straps now end on the
keep-out's boundary. The chip grid must therefore land no VDD or VSS via within 4 um of the notch. The
landing points in the bump array above are those of the cut grid.

The nearest shapes of each kind and the signal wiring inside the strip are:

.. include:: generated/notch.rst

The requirements keep cells and pins out of the strip but not signal wiring, the kit's deck passes it, and
the chip plan states no spacing from the PLL's own wiring, so the signal wires stay where the router put
them. The table above gives their length on each layer. If the PLL needs a wiring keep-out as well, it must be
given as a routing blockage before the block is routed again.

``make check-views`` fails on a pin shape of any net or a supply shape of any layer that lies closer than
4 um to a notch edge, in the database, the LEF and the DEF, and on a cell there. ``make notch-table``
writes the table above from the ECO's database.
