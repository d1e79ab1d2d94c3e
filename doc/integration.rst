RIPPLE-LM integration notes
===========================

RIPPLE-LM is a flat hard block with an L outline. The chip places two copies, one for each eight-lane PHY
port, and the north-east notch of the L holds the PLL. The first cut of the outline is 160 x 154 um with the
notch at x 104 to 160, y 92.4 to 154. The final size comes from the first synthesis and will be given
with the abstract, which states the L.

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
A copy placed off the lattice or mirrored loses that alignment and must be analysed again.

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
     - 15, of which 8 have part of the pad outside the outline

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

Test
----

The tester follows the sequence given in the RIPPLE-LM interface specification, section Test modes. In
short, test_mode is static within a test, scan_en changes only with clk_scan held low for one period on
each side of the edge, and the scan load sets TEST_CAPTURE to the domain of each at-speed pattern. The 16
chains do not cross clock domains and may invert. In test mode the reset pins drive the resets directly, so
the tester must hold rst_rx_n, rst_sys_n and rst_ring_n high except to reset.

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

The chip takes the block from the views below. ``make views`` writes them from the final database and its
SPEF into build/ripple_lm/views, each in an OpenROAD session of its own, and ``make check-views`` checks
them against the RTL ports.

.. list-table::
   :header-rows: 1

   * - file
     - holds
     - leaves out
   * - ripple_lm.lef
     - abstract of the routed block: outline, signal pins on M4 and M6 (west and east) and M5 (south), VDD
       and VSS on the M8 and M9 straps, obstructions that follow the block's own shapes on every layer
     - antenna values, wiring inside the block
   * - ripple_lm_SS.lib, ripple_lm_TT.lib, ripple_lm_FF.lib
     - func mode timing model of one corner each, with the routed parasitics, the derates of the sign-off
       constraints and the corner's operating conditions
     - shift and capture modes, power, noise
   * - ripple_lm_func.sdc, ripple_lm_shift.sdc, ripple_lm_capture.sdc
     - each mode's constraints as the block was signed off, with the clock tree built
     - the sign-off's other corners, which may pick other reference pins
   * - ripple_lm.v, ripple_lm_pg.v
     - gate-level netlist, without and with supply pins. The first leaves out tap, filler and decap cells.
     -
   * - ripple_lm.spef
     - parasitics of the final stage, extracted once with the platform's one rule set
     - a separate extraction for each corner

The LEF outline is a rectangle of 168.804 x 162.54 um. The notch, at x 109.728 to 168.804 and y 97.47 to
162.54 um, is obstructed on every layer, so the chip's tools see it as blocked. The PLL that stands
there must be allowed to overlap the block's outline.

The timing models are written without the driving cell on the inputs, because write_timing_model adds the
clock port's driver to every arc. With it, the clock-to-output of ring_out_data at SS came out 23 ps longer
and the hold requirement of axis_tready 9 ps smaller, which hides hold misses at the top. At the chip the
real drivers of the block's inputs take its place. Output arcs are tables over the load. Each model has only its own corner loaded, because with
several corners in one session the fast model takes the slow corner's clock-to-output.

The RAMs have a typical view only, which is read at every corner under the derates of the constraints (0.90
early and 1.10 late). The resets and test_capture carry only the setup arcs of their bounds, and their
release is governed by the sections Resets and Test above. clk_scan, test_mode and scan_en carry no arcs,
since func mode holds them.

The port budgets in the SDC files refer to the register nearest each clock's mean arrival, which was picked
at SS.
