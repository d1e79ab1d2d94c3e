RTL repairs and new layouts of both configurations
==================================================

Four faults were found at the ports of the RTL that release 1.2 and the 56G grade were built from (rtl/
with the slip patch). We repaired them in rtl/, which now holds the slip patch as well, gave each a test
in the top-level bench, and laid out both configurations anew from the repaired RTL: run route-r16 at
1.107 GHz (release 1.3) and run g56-r7 for the 56G grade (release 2.1).

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair
   * - two units on one physical lane knock each other out of lock for ever
     - lane_permute ORed the slip requests of every logical lane that named a physical lane, so one
       unit's relock slip moved the words under the other's locked reference
     - a physical lane takes the requests of the lowest logical lane that LANE_MAP routes it to; the owner
       term comes from the map register alone and adds one AND input, so the relock loop keeps 7 cycles
   * - read-out stops during a burst at RECORDS_PER_CYCLE 2 and 3
     - log_readout blocked the read whenever every FIFO held a record, although a read slot at or above
       RECORDS_PER_CYCLE takes no record of the cycle
     - the read is blocked only for a slot below RECORDS_PER_CYCLE
   * - SNAPSHOT with CLEAR loses the compare of the write's cycle
     - the snapshot takes the counters before the compare, and the clear zeroed them without it
     - the cleared counters start with that compare; a plain CLEAR still drops it
   * - rx_data sampled in reset reaches the check units
     - rx_deskew counted and delivered words from the first edge out of reset, when the merge register
       held half-words sampled in reset
     - the fill count and the valid flag start two cycles later, behind a two-flop count in each lane

The interface specification states each repaired rule (Lane processing, Slip requests across a map write,
Counters, Log and read-out), and the plan gives the logic (Relock loop, Deskew, Records and the log).
Synthesis of the repaired RTL gives 50,062 logic cells (54,878 with buffers and ties), 65 logic cells
more than release 1.2's 49,997.

Tests
-----

Each repair has a part in one of the bench's twelve runs, since sign-off allows no more runs:

.. list-table::
   :header-rows: 1

   * - part (run)
     - input
     - rule checked
   * - shared_lane (relock)
     - lanes 0 and 5 on physical lane 0, one planted error bit with THRESHOLD 1 and 8, 8 and 1, 1 and 1
     - every record of both lanes as the kept pin words predict it, and both locked for 1,000 clean cycles
       at the offset the owner left
   * - readout_rate (stream)
     - a 700-cycle error burst on RECORDS_PER_CYCLE lanes, axis_tready high
     - at least 25 records in every 50 clk_sys cycles with records waiting at RECORDS_PER_CYCLE 2, and 12
       at 3 (RECORDS_PER_CYCLE measured from the lost-record count); no bound at 4
   * - snap_clear (workload)
     - an error burst on one lane across a SNAPSHOT|CLEAR write, then a SNAPSHOT
     - BITS equal 48 x (TIME_SNAP2 - TIME_SNAP1) on every lane, and the errors of both snapshots add up to
       those of the records
   * - reset_data (resets)
     - rst_rx_n rising 50 to 250 ps after a clk_rx edge, with random data in the words sampled in reset
     - every lane locks at offset 0 with the lock and word timestamps of the clean trial

The workload run's own counter check had encoded the lost compare, and now follows the repaired rule. The
reference model's counter strobe takes the compare of the write's cycle, and its slip routing drops the
request of a unit that is not the lowest reader of its source.

On the RTL before the repairs the new parts fail, as do the runs that hold them::

    ERROR 10423.710 ns [shared_lane] owner loses lock (THRESHOLD 1 and 8, error in ts 10450): lane 0 wrote loss ts 10462 pos 0 count 25, not expected
    ERROR 15179.886 ns [readout_rate] 0 records sent in clk_sys cycles 0 to 49 of the watch, during the burst on lanes 6 and 7 with records waiting, at least 25 expected at RECORDS_PER_CYCLE 2
    ERROR 38904.226 ns [snap_clear] lane 0 BITS 225072 after SNAPSHOT|CLEAR at TIME_SNAP 33711 and SNAPSHOT at 38401, expected 48 x 4690
    ERROR 25965.646 ns [reset_data] lane 0 locked at bit offset 1 after an rx reset with random data in word c1

.. list-table:: Bench runs that fail (of twelve)
   :header-rows: 1

   * - RTL
     - RECORDS_PER_CYCLE 2
     - 3
     - 4
   * - before the repairs
     - workload, relock, stream, resets
     - workload, relock, stream, resets
     - workload, relock, resets
   * - repaired
     - none (18.4 s for all twelve)
     - none
     - none

At RECORDS_PER_CYCLE 3 a two-lane burst did not stall the old read-out for long (lowest window 23 of 50),
so the part bursts on as many lanes as RECORDS_PER_CYCLE, and three lanes stalled it for 257 cycles. At 4 the
repaired read-out still sent 29 of 50 in the lowest window, so the stall that the rule allows there was not
seen. The repaired RTL also passes the whole bench at 853 ps, and workload, relock, stream and resets for
seeds 21 to 26 at RECORDS_PER_CYCLE 2, 3 and 4.

Sign-off's function checks on the repaired RTL and bench (``--only lock,design,bench,coverage,mutants``)
passed: coverage 3 of 3 items, mutants 2 of 2 items, with survivor 16 (the timestamp's carry into bit
36) as before.

Layout runs
-----------

Both chains ran from an empty build/ folder side by side, the 1.107 GHz block at 8 threads and the grade at
7, with the flow of commit 312a48b. Neither floorplan nor flow setting changed for the repairs.

route-r16 (1.107 GHz)
~~~~~~~~~~~~~~~~~~~~~

The chain took 3 h 35 min to the notch ECO (20:06 to 23:41 UTC). A bench
and a sign-off function run shared the cores in its first hour, and the ECO stage's reroute took 66 min.
Detailed routing and the ECO's reroute both ended with 0 violations, and the final stage read +14.02 ps of
setup and +3.19 ps of hold in func.

The first recording sign-off failed two items:

.. code-block:: text

    fail setup/shift/SS: -0.021108 ns (at least 0), rst_sys_n to u_bank[0]/u_ram/u_ram/addr_in[6]; 27 of 22665 endpoints miss, by 0.3517 ns in all
    fail setup/capture/SS: -0.021108 ns (at least 0), rst_sys_n to u_bank[0]/u_ram/u_ram/addr_in[6]; 27 of 22679 endpoints miss, by 0.3517 ns in all
    fail rule/V7.AUX.1: 7 of 'V7 must be inside M7 and M8' at (13.11, 106.37) in ripple_lm, (13.18, 106.37) in ripple_lm, (13.26, 106.37) in ripple_lm and 4 more; stock blocks have none

- In shift and capture the reset pins bypass their synchronizers, and rst_sys_n reaches the log RAMs'
  address pins through 16 cells of the FIFO read reset and log_readout (871 ps against the 900 ps bound
  less the RAM's 50 ps setup). No ECO session times the test modes for setup. The new input trim stage
  times capture at SS on the final database and its SPEF, and takes every cell of the worst short path
  one flavour faster, which keeps footprints and wires. One round of 14 changes (12 RVT to LVT, 2 LVT to
  SLVT) left the least setup from an input at +23.87 ps.
- An M7 VSS strap starts 22 nm inside the edge of an M8 VSS strap at (13.1, 106.4), and the grid put two
  via7_8 arrays into that sliver, the cuts of one reaching 10 nm past the M8. The notch ECO now takes out
  every V5 to V8 supply via whose cuts are not inside both metals: 2 arrays here, none in the grade's
  routed database. check_power_grid still passes on both nets.

The second recording run (SIGNOFF PASS, 30 checks) gave these figures, against release 1.2's (slip-r2):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (slip-r2)
     - release 1.3 (route-r16)
   * - setup, func and capture, SS / TT / FF (ps)
     - +18.1 / +89.3 / +123.5
     - +23.2 / +93.6 / +126.2
   * - hold, func and capture, SS / TT / FF (ps)
     - +7.9 / +10.4 / +5.7
     - +3.2 / +1.9 / +2.9
   * - setup, shift, SS (ps)
     - +38.9
     - +99.9
   * - hold, shift, SS / TT / FF (ps)
     - +14.0 / +8.3 / +2.1
     - +7.5 / +5.3 / +2.6
   * - die (um)
     - 168.75 x 162.54
     - 168.75 x 162.27
   * - synthesized cells / cell area (um2)
     - 54,806 / 8,777.9
     - 54,878 / 8,814.6
   * - signal wire length (um)
     - 341,082
     - 340,758
   * - total power at SS (mW)
     - 127.5
     - 127.6
   * - static IR drop, VSS / VDD
     - 2.22% / 2.07%
     - 2.19% / 2.05%

The die is one row lower than release 1.2's: the floorplan scales the die to 53% over the L from the
synthesized area, and the repaired netlist differs. The notch corner stays at (109.674, 97.47).

g56-r7 (56G grade)
~~~~~~~~~~~~~~~~~~

The grade's chain reached its ECO stage in 2 h 53 min, where the shift session crashed in write_spef::

    3# rcx::extSpef::writeITerm(unsigned int) in /usr/local/bin/openroad.bin
    Segmentation fault

The capture session's PHY window sharing had taken 9 buffers out by plain database edits, and the routed
wire of each one's input net still named its deleted terminal. The edits now drop the routed wire of every
net that they touch, since the shift session routes every signal net again in any case. The ECO stage then
added 307 cells in capture and 2,910 hold buffers in shift, and its reroute ended with 0 violations.

The final stage read -54.66 ps of setup at SS in func (tns -94.2 ps), from u_merge/held[1]_reg to
u_fifo[0]/stage_data[35]_reg, where an AND3x1 and an INVx1 of the record merge take 160 and 120 ps. No stage
after the ECO times setup outside the PHY window, so the grade now runs the input trim stage after its PHY
window trim, on every short path in capture rather than only those from the inputs, and leaving the PHY
capture paths to the trim. Three rounds made 48 cells one flavour faster: the record merge paths and the
rst_sys_n paths into the log RAMs, which missed the grade's 850 ps bound by 37.07 ps. The least setup left
in that scope was +30.16 ps, and capture hold +5.10 ps in the stage's own timing. A first try of this stage,
before the PHY paths were left out, also sped up a path of rx_data_0[18], and was run again.

The recording sign-off of the input trim database failed one item:

.. code-block:: text

    fail hold/shift/FF: -0.001534 ns (at least 0), u_fifo[1]/entry[386]_reg/QN to u_bank[0]/u_ram/u_ram/wd_in[2]; 2 of 22253 endpoints miss, by 0.002548 ns in all

Both endpoints are shift hold paths at FF into clk_sys: the write data of a log RAM behind its clock gate,
and the first flop of a Gray pointer synchronizer (-1.0 ps). None of their cells was changed by the input
trim, and no stage after the ECO times shift hold, so the figure was not seen before sign-off; we did not
compare it with the ECO stage's own shift timing in this run. A shift hold pass on the routed database, timed
as sign-off times it, is the next step. Release 2.1 is therefore not signed off.

What was run and what was not
-----------------------------

- Both layout chains, the stages added after them, the recording and release sign-off runs and the own
  checks ran as separate commands, several at a time on the 15 cores, rather than as one ``make signoff``.
  The stage databases were rebuilt where an input changed, so each figure above names its database.
- The input trim stage changed twice after route-r16's database was built (a wider scope setting for the
  grade, and leaving out PHY capture paths and clock cells). Its 14 changes on route-r16 all lie on the
  rst_sys_n path from the port, which none of those changes touches, but the stage was not run again on
  route-r16 to show that its database repeats.
- On g56-r7 the views, notch table, floorplan and pin comparison checks were not run to the end, and no
  sign-off ran on the database of the input trim's last pass, which ran at the end of the session.
- The grade's slew failures at the record merge (u_merge/_3393_/A and u_fifo[0]/_4553_/A) were read from
  sign-off's report only; their cause in the ECO stage was not looked into.
- CI was not run in full before the landing; its new steps ran one at a time on this machine.
