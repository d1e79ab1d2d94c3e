.. Written by scripts/release_compare.py from the sign-off, clock and cell checks of runs route-r13, release 1.2 and g56-r6, 56G grade.

.. list-table::
   :header-rows: 1

   * - figure
     - route-r13, release 1.2
     - g56-r6, 56G grade
   * - setup slack, func, SS / TT / FF (ps)
     - +18.1 / +89.3 / +123.5
     - +3.5 / +73.2 / +104.4
   * - hold slack, func, SS / TT / FF (ps)
     - +7.9 / +10.4 / +5.7
     - +7.9 / +8.9 / +6.2
   * - setup slack, shift, SS / TT / FF (ps)
     - +38.9 / +288.8 / +430.3
     - +22.4 / +267.2 / +400.7
   * - hold slack, shift, SS / TT / FF (ps)
     - +14.0 / +8.3 / +2.1
     - +10.8 / +4.9 / +2.2
   * - setup slack, capture, SS / TT / FF (ps)
     - +18.1 / +89.3 / +123.5
     - +3.5 / +73.2 / +104.4
   * - hold slack, capture, SS / TT / FF (ps)
     - +7.9 / +10.4 / +5.7
     - +7.9 / +8.9 / +6.2
   * - static IR drop, worst rail at SS
     - 2.218% (14.0 mV)
     - 2.269% (14.3 mV)
   * - rx tree, insertion at SS / worst skew in any mode and corner (ps)
     - 354.5 / 37.4
     - 356.0 / 56.2
   * - sys tree, insertion at SS / worst skew in any mode and corner (ps)
     - 344.1 / 52.6
     - 360.0 / 26.3
   * - ring tree, insertion at SS / worst skew in any mode and corner (ps)
     - 170.3 / 3.6
     - 161.1 / 3.6
   * - standard cells (cell check)
     - 59,415
     - 62,832
   * - SLVT share (%)
     - 4.01
     - 3.83
   * - cell area (um2)
     - 8,777.9
     - 9,034.1
   * - signal wire length (um)
     - 341,082.4
     - 346,198.7
   * - vias
     - 610,762
     - 626,264
   * - router violations
     - 0
     - 0
   * - DRC violations
     - 0
     - 0
   * - total power at SS (mW)
     - 127.5
     - 133.1
