========================
Release run of d1249e0
========================

Release 1.0.1 hands off timing models that time output hold. The layout, the
RTL, the constraints and the limits are those of release 1.0. Commit d1249e0
was cloned into a new folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran once from 02:52:08 to 06:54:03 UTC (14,515 s) on
8 threads (``FLOW_CORES`` and ``ECO_CORES``). It built the platform and every
stage to GDS, the ECO on the routed block and the views, then ran the sign-off
command in both modes and the project's own checks. No stage was restarted
and no commit was pulled in. ``signoff run signoff/tme.toml --release --out
build/signoff/release`` then ran on the same build, started once the make's
sign-off step had ended, beside its own checks.

Two things went wrong in the run and are recorded as they happened:

- The clone lay in a folder with no specification folder beside it, so the
  make's sign-off step read ``lock`` as not applicable (28 passed, against 29
  at release 1.0). That folder was linked in before the ``--release`` run,
  which compared the locked limits and passed ``lock``.
- A ``pkill`` by command-line pattern, meant for a scratch run of the
  release 1.1 checks in another folder, also matched the make's scan shift
  step and stopped it while Verilator was building. The make therefore ended
  with 6 of 7 steps passed. ``make signoff-scan-shift`` was run again on the
  same build once the make had ended (below).

Flow and ECO
============

Wall time by stage, from the make's start to the time of each stage's last
result file. Other work shared the machine's 15 cores during the run, so the
routing and ECO stages took longer than at release 1.0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
     - Release 1.0
   * - platform and synthesis
     - 02:55:22
     - 3 min 14 s
     - 2 min 21 s
   * - floorplan
     - 02:57:52
     - 2 min 30 s
     - 1 min 56 s
   * - placement
     - 03:07:54
     - 10 min 2 s
     - 7 min 18 s
   * - clock tree
     - 03:19:46
     - 11 min 52 s
     - 8 min 16 s
   * - global route
     - 03:48:14
     - 28 min 28 s
     - 22 min 30 s
   * - detailed route and fill
     - 04:54:38
     - 66 min 24 s
     - 45 min 16 s
   * - final database and GDS
     - 04:58:06
     - 3 min 28 s
     - 2 min 31 s
   * - ECO, its GDS and reports
     - 06:15:14
     - 77 min 8 s
     - 63 min 57 s
   * - views (extraction, 6 flat timings, 6 pairs of models, abstract), six jobs
     - 06:23:40
     - 8 min 26 s
     - 33 min 54 s, one job
   * - sign-off command (``--record``)
     - 06:48:02
     - 24 min 22 s
     - 27 min 27 s
   * - project checks
     - 06:54:03
     - 6 min 1 s (scan shift stopped)
     - 17 min 14 s

The figures of the layout equal those of release 1.0 to the last digit.
Global route ended with overflow 0 and detailed route with 0 violations. The
ECO's own lines:

.. code-block:: text

   eco: 287 cells added, 30 resized, 57424 locked
   eco: 0 detailed route violations
   eco: after  en0  fast hold WNS     6.1 ps  TNS       0.0 ps     0 endpoints
   eco: after  setup WNS slow   46.8 ps  TNS      0.0 ps

Sign-off
========

.. code-block:: text

   SIGNOFF PASS tme: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` passed 13 of 13 items: the abstract and the twelve models
(six late, six early) that make built equal the committed ones. The record
check wrote its 14 figures to ``runs/signoff.csv``, and they equal the
committed ones, so the file did not change.

``signoff run signoff/tme.toml --release``, from 06:49:23 to 07:20:52 UTC
beside the make's own checks, with the specification folder linked in:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tme: 30 passed; not applicable: frozen, antenna, levels, faults

Its report holds ``"release": true``, and its figures equal those of the
make's sign-off step.

Project checks
==============

.. code-block:: text

   CHECK four_state PASS 0 unknown samples in 815 cycles
   signoff: signoff-scan-shift FAILED          (stopped, see above)
   CHECK targets PASS 9 targets met
   CHECK view_abstract PASS
   CHECK view_timing PASS 20 slacks, setup and hold within 5.0 ps   (each of six pairs)
   views: every bad view failed its check, as it must
   checks: every bad layout input failed as it must
   signoff: 6 passed, 1 failed

``make signoff-scan-shift`` run again on the same build:

.. code-block:: text

   CHECK scan_shift PASS 8 chains of 1399 to 1400 flops

It ran from 06:57:34 to 07:18:35 UTC, beside the ``--release`` run.

Largest difference of a pair's slack from the flat block's over the five
interfaces (ps), equal to those of the run record "Timing models with early
clock-to-output":

.. list-table::
   :header-rows: 1

   * - Pair
     - Setup
     - Input hold
     - Output hold
   * - ``func`` SS
     - 1.26
     - 1.80
     - 0.62
   * - ``func`` TT
     - 0.96
     - 1.69
     - 0.52
   * - ``func`` FF
     - 1.18
     - 0.85
     - 0.34
   * - ``shift`` SS
     - 1.21
     - 1.76
     - 0.67
   * - ``shift`` TT
     - 0.89
     - 1.74
     - 0.49
   * - ``shift`` FF
     - 1.21
     - 0.81
     - 0.38

The five bad cases of the view check each failed for the reason named: the
late ``cmd_ready`` arc 20% slower on output setup, the early arc 20% slower
and cut to a tenth on output hold, and the pair read plainly in either order.

.. list-table:: Release 1.0 and release 1.0.1
   :header-rows: 1

   * - Figure
     - 1.0 (run record "Release run of 6df9f6f")
     - 1.0.1 (this run)
   * - setup at func SS, hold at FF (ps)
     - +46.8, +6.1
     - +46.8, +6.1
   * - static drop VDD, power
     - 2.31%, 57.24 mW
     - 2.31%, 57.24 mW
   * - placed cells, DRC, LVS
     - 57,741, 0, pass
     - 57,741, 0, pass
   * - committed views equal to the built ones
     - 7 of 7
     - 13 of 13
   * - output hold of the models against the flat block
     - 28.5 to 103.7 ps optimistic, fails
     - within 0.7 ps, passes
   * - view check
     - fails on output hold alone
     - passes in all six pairs, five bad cases fail
   * - views wall time
     - 33 min 54 s
     - 8 min 26 s
   * - make signoff wall time
     - 13,961 s
     - 14,515 s
