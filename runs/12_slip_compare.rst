.. Written by scripts/release_compare.py from the sign-off, clock and cell checks of runs route-r13, release 1.1 and route-r13, release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - route-r13, release 1.1
     - route-r13, release 1.2
   * - setup slack, func, SS / TT / FF (ps)
     - +17.0 / +88.5 / +123.5
     - +18.1 / +89.3 / +123.5
   * - hold slack, func, SS / TT / FF (ps)
     - +12.8 / +10.4 / +6.0
     - +7.9 / +10.4 / +5.7
   * - setup slack, shift, SS / TT / FF (ps)
     - +38.9 / +288.8 / +430.3
     - +38.9 / +288.8 / +430.3
   * - hold slack, shift, SS / TT / FF (ps)
     - +15.8 / +8.3 / +2.1
     - +14.0 / +8.3 / +2.1
   * - setup slack, capture, SS / TT / FF (ps)
     - +17.0 / +88.5 / +123.5
     - +18.1 / +89.3 / +123.5
   * - hold slack, capture, SS / TT / FF (ps)
     - +12.8 / +10.4 / +6.0
     - +7.9 / +10.4 / +5.7
   * - static IR drop, worst rail at SS
     - 2.218% (14.0 mV)
     - 2.218% (14.0 mV)
   * - rx tree, insertion at SS / worst skew in any mode and corner (ps)
     - 354.5 / 37.4
     - 354.5 / 37.4
   * - sys tree, insertion at SS / worst skew in any mode and corner (ps)
     - 344.1 / 52.6
     - 344.1 / 52.6
   * - ring tree, insertion at SS / worst skew in any mode and corner (ps)
     - 170.3 / 3.6
     - 170.3 / 3.6
   * - standard cells (cell check)
     - 59,402
     - 59,415
   * - SLVT share (%)
     - 4.01
     - 4.01
   * - cell area (um2)
     - 8,776.9
     - 8,777.9
   * - signal wire length (um)
     - 340,478.3
     - 341,082.4
   * - vias
     - 610,365
     - 610,762
   * - router violations
     - 0
     - 0
   * - DRC violations
     - 0
     - 0
   * - cells added ([frozen], against each release's start)
     - 0
     - 21
   * - cells removed ([frozen], against each release's start)
     - 0
     - 8
   * - cells resized ([frozen], against each release's start)
     - 0
     - 0
   * - cells moved ([frozen], against each release's start)
     - 0
     - 0
   * - nets rerouted ([frozen], against each release's start)
     - 2
     - 78

The ECO's changes against its start database, from the DEF of each:

- cells added: 52 (21 logic, 31 fill)
- cells removed: 81 (8 logic, 73 fill)
- cells changed in master, place or orientation: 0 (0 logic, 0 fill)
- nets added: 21
- nets removed: 8
- nets with other connections: 44
- nets with the same connections and other wiring: 5
- nets that differ only in the TAPER flag of their wires: 0
- special nets changed: 0
