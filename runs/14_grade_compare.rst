.. Written by scripts/release_compare.py from the sign-off, clock and cell checks of runs route-r13, release 1.2 and g56-r2, 56G grade.

.. list-table::
   :header-rows: 1

   * - figure
     - route-r13, release 1.2
     - g56-r2, 56G grade
   * - setup slack, func, SS / TT / FF (ps)
     - +18.1 / +89.3 / +123.5
     - +0.6 / +72.1 / +108.1
   * - hold slack, func, SS / TT / FF (ps)
     - +7.9 / +10.4 / +5.7
     - +5.7 / +6.6 / +0.3
   * - setup slack, shift, SS / TT / FF (ps)
     - +38.9 / +288.8 / +430.3
     - +27.5 / +270.7 / +396.9
   * - hold slack, shift, SS / TT / FF (ps)
     - +14.0 / +8.3 / +2.1
     - +3.4 / +2.5 / +0.7
   * - setup slack, capture, SS / TT / FF (ps)
     - +18.1 / +89.3 / +123.5
     - +0.6 / +72.1 / +108.1
   * - hold slack, capture, SS / TT / FF (ps)
     - +7.9 / +10.4 / +5.7
     - +5.7 / +6.6 / +0.3
   * - static IR drop, worst rail at SS
     - 2.218% (14.0 mV)
     - 14.978% (94.4 mV)
   * - rx tree, insertion at SS / worst skew in any mode and corner (ps)
     - 354.5 / 37.4
     - 358.3 / 55.9
   * - sys tree, insertion at SS / worst skew in any mode and corner (ps)
     - 344.1 / 52.6
     - 359.5 / 25.3
   * - ring tree, insertion at SS / worst skew in any mode and corner (ps)
     - 170.3 / 3.6
     - 161.2 / 3.7
   * - standard cells (cell check)
     - 59,415
     - 62,572
   * - SLVT share (%)
     - 4.01
     - 3.99
   * - cell area (um2)
     - 8,777.9
     - 9,016.8
   * - signal wire length (um)
     - 341,082.4
     - 346,417.9
   * - vias
     - 610,762
     - 625,214
   * - router violations
     - 0
     - 0
   * - DRC violations
     - 0
     - 0
   * - total power at SS (mW)
     - 127.5
     - 133.3

The verdict of g56-r2, 56G grade is FAIL.
