.. Written by scripts/release_compare.py from the sign-off, clock and cell checks of runs route-r17, release 1.4 and g56-r8, release 2.1 (56G grade).

.. list-table::
   :header-rows: 1

   * - figure
     - route-r17, release 1.4
     - g56-r8, release 2.1 (56G grade)
   * - setup slack, func, SS / TT / FF (ps)
     - +19.9 / +88.9 / +121.4
     - +1.0 / +71.7 / +104.6
   * - hold slack, func, SS / TT / FF (ps)
     - +11.3 / +7.7 / +4.6
     - +1.3 / +6.5 / +3.2
   * - setup slack, shift, SS / TT / FF (ps)
     - +16.3 / +291.8 / +448.4
     - +110.6 / +316.6 / +415.4
   * - hold slack, shift, SS / TT / FF (ps)
     - +11.8 / +7.7 / +4.6
     - +29.3 / +16.9 / +7.0
   * - setup slack, capture, SS / TT / FF (ps)
     - +16.3 / +88.9 / +121.4
     - +1.0 / +71.7 / +104.6
   * - hold slack, capture, SS / TT / FF (ps)
     - +11.3 / +7.7 / +4.6
     - +1.3 / +6.5 / +3.2
   * - static IR drop, worst rail at SS
     - 2.178% (13.7 mV)
     - 2.270% (14.3 mV)
   * - rx tree, insertion at SS / worst skew in any mode and corner (ps)
     - 360.9 / 47.6
     - 361.1 / 58.8
   * - sys tree, insertion at SS / worst skew in any mode and corner (ps)
     - 346.9 / 45.5
     - 344.9 / 53.5
   * - ring tree, insertion at SS / worst skew in any mode and corner (ps)
     - 174.7 / 5.3
     - 171.4 / 4.4
   * - standard cells (cell check)
     - 59,930
     - 63,102
   * - SLVT share (%)
     - 3.70
     - 4.49
   * - cell area (um2)
     - 8,815.3
     - 9,059.7
   * - signal wire length (um)
     - 338,626.7
     - 341,156.8
   * - vias
     - 611,412
     - 624,999
   * - router violations
     - 0
     - 0
   * - DRC violations
     - 0
     - 0
   * - total power at SS (mW)
     - 127.6
     - 133.2
