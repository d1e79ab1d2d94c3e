Clean make signoff with all three configurations
================================================

Run route-r15 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of 03a4659,
with build/ linked to an empty folder, under ``/usr/bin/time -v``. It built release 1.0, its notch ECO and
the slip ECO at 8 threads, and beside them the 56G grade's chain (the slip patch of the RTL, synthesis to
the trim stage) at 7 threads, within the machine's 15 cores. It then ran sign-off with ``--release`` and
every own check of each configuration, one step after the other. Times are UTC on 2026-12-27.

.. list-table::
   :header-rows: 1

   * - phase
     - from
     - to
     - wall time
   * - both chains side by side (release 1.x to the slip ECO, the grade to its trim stage)
     - 04:44:35
     - 06:44
     - 2 h 00 min
   * - release 1.0 and 1.1: sign-off and 13 own checks
     - 06:44
     - 07:44
     - 1 h 00 min
   * - release 1.2: sign-off and 12 own checks
     - 07:44
     - 08:41:40
     - 57 min
   * - 56G grade: sign-off and 15 own checks
     - 08:41:40
     - 09:39:58
     - 58 min
   * - whole run
     - 04:44:35
     - 09:39:58
     - 4 h 55 min

Peak memory: 25.4 GB in use on the machine (``free``, sampled every 20 s), and 13.6 GB for the largest
single process (``/usr/bin/time -v``). The machine has 48 GB.

Its last lines::

    pass  signoff (942 s)
            SIGNOFF PASS ripple_lm: 31 passed; not applicable: antenna, rebuilt, levels
    ...
    pass  slip_signoff (954 s)
            SIGNOFF PASS ripple_lm_slip: 31 passed; not applicable: antenna, rebuilt, levels
    ...
    pass  g56_signoff (900 s)
            SIGNOFF PASS ripple_lm_56g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    ...
    pass  g56_views (1010 s)
    pass  g56_pins (17 s)
    pass  g56_notch_table (49 s)

    43 passed, 0 failed

Repeatability
-------------

Every release 1.x database (floorplan, scan, place, pdn, cts, route, eco, final, notch ECO, slip ECO),
both synthesis netlists and the DEF files are byte-identical to route-r13's. The GDS files of the final
stage, the notch ECO and the slip ECO differ from route-r13's in time stamps only (``strmcmp`` finds the
layouts equal). Every database of the grade, from synthesis to the trim stage, is byte-identical to g56-r6's,
and so are its GDS (``strmcmp``) and SPEF but for the time stamp. Sign-off's figures therefore equal those
of g56-r6 and slip-r2 recorded in runs/signoff.csv, which the ``--release`` runs compare with.

What this run did not do
------------------------

- Beside the run, only byte and ``strmcmp`` comparisons of finished databases and GDS files ran, on one
  core each; no other flow or sign-off run shared the machine.
- The own checks and the three sign-off runs ran one after the other, so after 06:44 most cores were idle;
  only the two build chains shared the cores. The figure of peak memory in use includes about 0.9 GB that
  the machine used before the run began.
- The figures were not recorded again: each sign-off ran with ``--release`` alone and compared its figures
  with those that the recording runs of slip-r2 and g56-r6 wrote to runs/signoff.csv.
