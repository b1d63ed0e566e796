==========================
Release run of 82b34d9
==========================

Release 1.1 adds the bad-opcode interrupt as an ECO on the layout of release
1.0. Commit 82b34d9 was cloned into a new folder, beside a link to the
specification folder so that sign-off's ``lock`` applies, with an empty build
folder, and ``make signoff-1.1 SIGNOFF_FLAGS=--record`` ran once from
09:05:22 to 13:40:59 UTC (16,537 s). It built the platform and every stage to
GDS on 8 threads, the ECO of release 1.0 on 8 threads, the RTL patch and its
synthesis, the bad-opcode ECO on 4 threads, the views of that block, then ran
the sign-off command on ``signoff/tme_1_1.toml`` and the project's own checks.
No stage was restarted, no commit was pulled in and no step was stopped.
``signoff run signoff/tme_1_1.toml --release --out
build/signoff/release_1_1`` then ran on the same build from 13:26:42 to
13:52:10 UTC, started once the make's sign-off step had ended, beside the
make's own checks.

For part of the run the machine was shared: the CI run of 82b34d9 (17 min,
see run record "CI time on a clean clone, run alone") and the chain test
below ran beside the synthesis, placement and routing stages. The run's
results do not depend on that, since each stage's thread count is fixed.

Wall time by stage
==================

From the make's start to the time of each stage's last result file.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Release 1.0.1 run (make signoff)
   * - platform and synthesis
     - 3 min 20 s
     - 3 min 14 s
   * - floorplan
     - 2 min 26 s
     - 2 min 30 s
   * - placement
     - 7 min 0 s
     - 10 min 2 s
   * - clock tree
     - 8 min 30 s
     - 11 min 52 s
   * - global route
     - 21 min 50 s
     - 28 min 28 s
   * - detailed route and fill
     - 60 min 7 s
     - 66 min 24 s
   * - final database and GDS
     - 3 min 20 s
     - 3 min 28 s
   * - ECO of release 1.0, its GDS and reports
     - 61 min 5 s
     - 77 min 8 s
   * - bad-opcode ECO: netlist edit, hold repair (4 threads)
     - 2 min 14 s, 1 min 39 s
     -
   * - bad-opcode ECO: incremental route (4 threads)
     - 43 min 54 s (detailed route 41.5 min)
     -
   * - bad-opcode ECO: final database and GDS
     - 3 min 46 s
     -
   * - RTL patch and synthesis of the patched copy (4 threads)
     - 3 min 41 s
     -
   * - views of the ECO block, six jobs
     - 8 min 46 s
     - 8 min 26 s
   * - sign-off command (``--record``)
     - 23 min 8 s
     - 24 min 22 s
   * - project checks
     - 20 min 51 s
     - 6 min 1 s (scan shift stopped)

The stages up to the ECO of release 1.0 wrote the same netlist and DEF as the
release run of d1249e0, byte for byte (``6_final.v`` and ``6_final.def`` of the
variants ``base`` and ``eco``; the SPEF files differ in their date line only).
The ECO's own lines are those of release 1.0:

.. code-block:: text

   eco: after  en0  fast hold WNS     6.1 ps  TNS       0.0 ps     0 endpoints
   eco: after  setup WNS slow   46.8 ps  TNS      0.0 ps

The bad-opcode ECO's route:

.. code-block:: text

   eco_route: 50 nets changed, 60061 nets kept
   eco_route: 68 pins of changed nets without an access point
   eco_route: 50 nets rerouted, 60013 of 60061 kept wires equal to the starting database, 48 changed by the router
   eco_route: 0 router violations, detailed route 41.5 min, 43.2 min in all

Its ``6_final.v`` and ``6_final.def`` equal, byte for byte, those of the block
signed off in the run record "Bad-opcode ECO on the released block", which
was built step by step in a development build. The figures of that record
(57,760 placed cells, 8,998.5 um2 of cell area) therefore hold for this
block.

Sign-off
========

The make's sign-off step:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 21 s
   PASS  frozen       7 of 7 items passed, 435 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tme_1_1: 30 passed; not applicable: antenna, levels, faults, record

The figures written equal the committed ``tme_1_1`` rows, so
``runs/signoff.csv`` did not change. ``rebuilt`` found the abstract and the
twelve models of ``views/1_1`` equal to the ones just built. ``frozen``
passed with its one ``except``, the new ``CONTROL`` bit 3 register as a sink
of the ``cfg_clk`` tree. Goals: 19 cells added, 0 removed, 0 moved, 95 nets
rerouted (at most 590).

``signoff run signoff/tme_1_1.toml --release``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 24 s
   PASS  frozen       7 of 7 items passed, 483 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=57.241 period_ns=1.176 setup_slack_ns=0.046852 hold_slack_ns=0.006078 ...
   SIGNOFF PASS tme_1_1: 31 passed; not applicable: antenna, levels, faults

Its report holds ``"release": true``, and its figures equal those of the
make's sign-off step.

Project checks
==============

.. code-block:: text

   CHECK four_state PASS 0 unknown samples in 815 cycles
   CHECK scan_shift PASS 8 chains of 1399 to 1401 flops
   CHECK targets PASS 9 targets met
   CHECK view_abstract PASS
   CHECK view_timing PASS 20 slacks, setup and hold within 5.0 ps   (each of six pairs)
   views: every bad view failed its check, as it must
   signoff-1.1: 5 passed, 0 failed

The ``signoff-1.1`` chain has no step for the layout checks' bad inputs,
which ``make signoff`` of release 1.0.1 runs: those checks and their bad
inputs are those of release 1.0, and CI runs them.

Largest difference of a pair's slack from the flat block's over the five
interfaces (ps):

.. list-table::
   :header-rows: 1

   * - Pair
     - Setup
     - Input hold
     - Output hold
   * - ``func`` SS
     - 1.30
     - 1.83
     - 0.61
   * - ``func`` TT
     - 0.96
     - 1.69
     - 0.52
   * - ``func`` FF
     - 1.17
     - 0.85
     - 0.36
   * - ``shift`` SS
     - 1.23
     - 1.78
     - 0.64
   * - ``shift`` TT
     - 0.91
     - 1.69
     - 0.52
   * - ``shift`` FF
     - 1.17
     - 0.82
     - 0.37

Release 1.0.1 and release 1.1
=============================

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (run record "Release run of d1249e0")
     - 1.1 (this run)
   * - setup at func SS, hold at FF (ps)
     - +46.8, +6.1
     - +46.9, +6.1
   * - static drop VDD, power at TT
     - 2.31%, 57.24 mW
     - 2.31%, 57.24 mW
   * - placed cells, DRC, LVS
     - 57,741, 0, pass
     - 57,760, 0, pass
   * - scan chains
     - 8 of 1,399 to 1,400 flops
     - 8 of 1,399 to 1,401 flops
   * - cells added, removed, moved, resized by the release's own ECO
     - none (views only)
     - 19, 0, 0, 0; 95 nets rerouted
   * - views: largest pair difference, setup / input hold / output hold (ps)
     - 1.26 / 1.80 / 0.67
     - 1.30 / 1.83 / 0.64
   * - sign-off
     - SIGNOFF PASS, 30 passed with ``--release``
     - SIGNOFF PASS, 31 passed with ``--release`` (``frozen`` and ``goals``
       apply to an ECO)
   * - make wall time
     - 14,515 s (``make signoff``)
     - 16,537 s (``make signoff-1.1``)

Chain test beforehand
=====================

``make signoff-1.1`` had not run as one make before. While the release run
built its first stages, the same target ran on 82b34d9 in the build folder of
the release 1.0.1 run, whose stages up to the ECO of release 1.0 were already
built, from 09:07:23 to 10:47:42 UTC on the same thread counts. A first start
there ran at an older checkout by mistake, on 8 threads for the ECO, and was
stopped within a minute in the netlist edit; the run that counts started
afresh from that step. It passed 5 of 5 steps with SIGNOFF PASS tme_1_1 (31
passed, no ``--record``), and its bad-opcode ECO wrote the same netlist and
DEF as the release run. It was a test of the make chain only; the release
rests on the run above.

What was not done
=================

- The layout checks' bad inputs are not part of ``make signoff-1.1`` (see
  above).
- The release run shared the machine for part of its time, so its wall times
  are not those of an idle machine.
