Notch ECO
=========

Release 1.0 left the supply grid inside the 4 um keep-out along the notch edges. The grid generator takes
every strap out to the core or die edge, so the M8 and M9 straps and the VDD and VSS pins on them ended
0.53 um from the edges. Measured in the final database of route-r11, supply shapes on M2, M3, M5, M6 and
M7 and their vias came within 4 um as well: the VSS rails on M2 ran to the last M5 strap at 3.974 um, the
M5 and M6 straps of the core mesh ended 3.78 um from the vertical edge, and six VSS M7 straps of the east leg
ran up to 2.2 um below the horizontal edge.

Release 1.1 removes all of it with a metal-only ECO on release 1.0's final database, as make rebuilds it.
The notch ECO stage (flow/notch_eco.tcl, ``make notch-eco``) reads the final database and cuts the
supply wiring back to a square band 4 um outside both edges (x 105.674 and y 93.470 um). The band holds the
4 um circle round the inner corner, so every remaining shape is at least 4 um from the notch.

- Every supply via that reaches into the band is removed.
- Every supply wire that reaches into it is shortened along its length, so a strap keeps its width and the
  end that joins the rest of the grid. A piece shorter than its width, or one that then meets no via and no
  other wire of its net on its layer, is removed. This takes out the M3 landing pads of the rail via stacks
  whose vias went.
- The VDD and VSS pins are written again with their boxes cut the same way.
- check_power_grid then finds both nets connected, and the stage writes the database, DEF, GDS and SPEF
  in notch_eco/, as the final stage does.

The first version of the stage shortened the M3 pads of the rail via stacks instead of removing them.
Their vias were gone, so 127 pads floated, and check_power_grid stopped the stage::

    [WARNING PSM-0038] Unconnected shape on net VSS at (105.595um, 161.983um) - (105.674um, 162.017um), layer: M3.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The stage now removes a cut wire that meets nothing of its net on its layer.

The stages up to final, flow/pdn.tcl among them, are unchanged, so release 1.0 still rebuilds from its
commit. The stage took 3 min 11 s on 8 threads. Run notch-r1 is this stage on the final database of
route-r11 (copied, with its stage hashes, from that clean run).

Shapes changed
--------------

From build/ripple_lm/notch_eco/notch_cuts.rpt, which lists each of the 818 shapes with its box before and
after. The excerpt in 11_notch_cuts.txt gives every strap, via and pin box on M5 to M9 and the first and
last of the 127 rail ends.

.. list-table::
   :header-rows: 1

   * - layer
     - VDD
     - VSS
   * - M2 rails
     - 
     - 127 cut by 26 nm
   * - V2, V3, V4 (rail via stacks) and their M3 pads
     - 
     - 127 stacks and 127 pads removed
   * - M5 straps
     - 1 cut to a 0.38 um stub
     - 1 cut to a 0.57 um stub
   * - V5
     - 12 removed
     - 12 removed
   * - M6 straps
     - 12 cut
     - 12 cut
   * - M7 straps
     - 
     - 6 cut
   * - V7
     - 
     - 6 removed
   * - M8 straps
     - 12 cut
     - 13 cut
   * - V8
     - 1 removed
     - 24 removed
   * - M9 straps
     - 11 cut
     - 12 cut, one of them (x 104.8) down from the north edge to y 93.47
   * - pin boxes on M8 / M9
     - 12 / 11 cut
     - 13 / 12 cut

No M1 rail, M4 wire or V1 and V6 via reached the band.

Frozen check
------------

Sign-off's ``[frozen]`` compares the ECO's database with release 1.0's final database. It keeps the
netlist, placement, base layers, clock tree, ports, pins, pin order and outline, and the wiring of every
layer from M1 to M9, with the two supply nets excepted. In the recording run (notch-r1):

::

    PASS  frozen       26 of 26 items passed, 242 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The two rerouted nets are VDD and VSS, the only nets that the exception allows on any layer. Nothing else
had to be excepted. The pins item reported no change although the supply pin boxes were cut, also in a
first run without the exception, so it does not compare the supply pins; the views check measures them.

Before and after
----------------

Sign-off figures of route-r11 (release 1.0) against notch-r1. Slack is sign-off's, on its own extraction,
in the order SS / TT / FF.

.. list-table::
   :header-rows: 1

   * - figure
     - route-r11
     - notch-r1
   * - setup, func and capture
     - +17.0 / +88.5 / +123.5 ps
     - +17.0 / +88.5 / +123.5 ps
   * - hold, func and capture
     - +12.8 / +10.4 / +6.0 ps
     - +12.8 / +10.4 / +6.0 ps
   * - setup, shift
     - +38.9 / +288.8 / +430.3 ps
     - +38.9 / +288.8 / +430.3 ps
   * - hold, shift
     - +15.8 / +8.3 / +2.1 ps
     - +15.8 / +8.3 / +2.1 ps
   * - static IR drop, VDD
     - 2.065% (13 mV) at u_lane[2].u_deskew/u_ram (11.0, 50.7)
     - 2.065%, same place
   * - static IR drop, VSS
     - 2.218% (14 mV) at ram_clock_1 (16.8, 26.5)
     - 2.218%, same place
   * - VSS landing points
     - 238 under 15 bumps
     - 216 under 14 bumps
   * - supply pins and straps, nearest to the notch
     - 0.53 um
     - 4.000 um
   * - DRC, LVS, routing, grid
     - pass
     - pass

Every slack agrees in every digit that sign-off prints, at every mode and corner, so the cut moved no
path's coupling enough to show. The worst drops sit in the south-west, far from the notch, so the lost
feed points beside the notch do not show. The VSS bump at (150, 100) stands over the notch and lost all six
of its landing points. The bumps at (100, 100) and (100, 150) lost the strap beside the vertical edge, eight
points each.

The views were written again from the ECO's database and ``make check-views`` passes. It now fails on a pin
shape of any net and on any supply shape closer than 4 um to a notch edge, and its spoiled copies with a
strap end or a supply pin put back into the strip fail, as does release 1.0's database.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - wall time
     - result
   * - notch-r1
     - ``signoff run signoff/ripple_lm.toml --record``
     - 14 min
     - SIGNOFF PASS, 30 checks passed, figures written to runs/signoff.csv (unchanged from release 1.0)
   * - notch-r1
     - ``signoff run signoff/ripple_lm.toml --release``
     - 14 min
     - SIGNOFF PASS, 31 checks passed, the record among them, nothing pending
   * - notch-r1
     - ``signoff run ... --only drc --seed N`` for N from 1 to 8
     - 8 to 9 min each
     - DRC passes in all eight, each on 58 windows of its own draw
   * - CI
     - ``.ci/run`` at 21b50bf, empty HOME
     - 23 min
     - 13 of 13 steps pass

Clean run
---------

Run route-r12 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of 21b50bf
(release 1.1) with ``build/`` linked to an empty folder. It built synthesis to the final stage, the notch
ECO stage and the views, and took 2 h 13 min of wall time on 8 threads with a peak of 12.9 GB. For most of
that time it shared the machine with CI and the DRC draws above, so the time is an upper bound.

::

    pass  signoff (747 s)
            SIGNOFF PASS ripple_lm: 31 passed; not applicable: antenna, rebuilt, levels
    ...
    pass  views (798 s)

    14 passed, 0 failed

Every database of route-r12 from synthesis to the final stage is byte-identical to route-r11's, and its
notch ECO database, DEF and cut list are byte-identical to notch-r1's. Its GDS and SPEF differ from
notch-r1's only in their time stamps (strmcmp finds the layouts equal). The clock check gives the same
trees as in release 1.0 (354.5 and 344.1 ps at SS, skew at most 52.6 ps).

Not checked
-----------

- Sign-off's DRC deck runs on 58 of the 289 windows of 10 um. In the recording run two drawn windows held
  cut strap ends, both on the horizontal notch edge. Eight more draws (``--seed`` 1 to 8) all passed. Read
  from the shapes in each window's GDS, the nine draws together ran the deck on all seven windows along the
  vertical edge, on the inner corner's window with both M5 stubs, and on five of the six windows along the
  horizontal edge. The window at x 109 to 119 along that edge was not drawn.
- Timing moved by nothing that sign-off prints, so the coupling of signal nets to the removed metal was
  not measured on its own.

Pictures
--------

The notch's inner corner before and after the cut (M5 to M9 and the outline, x 92 to 124 and y 80 to 112
um), drawn by ``make notch-picture`` from the GDS of the final and the notch ECO stage of notch-r1:

.. image:: notch_r1_before.png
   :width: 45%

.. image:: notch_r1_after.png
   :width: 45%
