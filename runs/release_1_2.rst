======================
Release run of 475f853
======================

Release 1.2 is the function of release 1.1 folded into ``rtl/`` with the
port-rule change of commit 59c64ba, laid out again by the 1.2 flow, with the
timing models timed at the ports and the four-state and bench tests of the run
record "Tests for a floating scan_out and a bound compare". Commit 475f853 was
cloned into a new folder beside the specification folder, so that sign-off's
``lock`` applies, with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran once from 21:57:12 to 23:51:00 UTC (6,828 s).
It built the platform and every stage to GDS on 8 threads, the ECO on 4
threads, the views in six jobs, then ran the sign-off command on
``signoff/tme.toml`` and the project's own checks. No stage was restarted by
hand, no commit was pulled in and no step was stopped. ``signoff run
signoff/tme.toml --release --out build/signoff/release`` then ran on the same
build from 23:49:44 to 23:59:51 UTC (607 s), started once the make's sign-off
step had ended, beside the make's last checks.

For part of the run the machine was shared with a second clean build of the
layout (``make eco`` on a clone of 8fa7386, 8 and then 4 threads) and with CI
on a clone of d8c38b4. The results do not depend on that, since each stage's
thread count is fixed.

Wall time by stage
==================

From the make's start to the time of each stage's last result file, beside the
build of the run record "Layout of the port-rule change", which shared the
machine with other flow runs for most of its time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Port-rule layout build
   * - platform and synthesis
     - 1 min 13 s
     - 3 min 52 s
   * - floorplan
     - 54 s
     - 2 min 55 s
   * - placement
     - 3 min 15 s
     - 9 min 36 s
   * - clock tree
     - 11 min 3 s
     - 29 min 16 s
   * - global route
     - 9 min 28 s
     - 25 min 57 s
   * - detailed route and fill
     - 22 min 7 s
     - 56 min 46 s
   * - final database and GDS
     - 1 min 4 s
     - 6 min 12 s
   * - ECO: repair, route, hold step at FF, final database, GDS and reports
     - 35 min 52 s
     -
   * - views, six jobs
     - 7 min 2 s
     -
   * - sign-off command (``--record``)
     - 11 min 40 s
     -
   * - project checks
     - 10 min 8 s
     -

The ECO's route stopped once on a kept pin without an access point (DRT-1231)
and was started again with that pin's net rerouted, as ``make eco`` does:

.. code-block:: text

   eco: 1 nets of kept pins without access rerouted from the start
   eco_route: 1607 nets rerouted, 56454 of 56575 kept wires equal to the starting database, 121 changed by the router
   eco_route: 0 router violations, detailed route 17.3 min, 17.8 min in all
   eco_hold: before en0  fast hold WNS     8.6 ps     0 endpoints below 0
   eco_hold: 0 cells added, block written to .../eco/6_1_eco_hold_placed.odb
   eco: after  setup WNS slow   53.9 ps  TNS      0.0 ps with scan_en at 0

The ``6_final.v`` and ``6_final.def`` of the variants ``base`` and ``eco``
equal, byte for byte, those of the second clean build of 8fa7386 on the same
machine, whose flow inputs are the same.

Sign-off
========

The make's sign-off step:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 18 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  clocks       13 of 13 items passed, 698 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures written equal the committed ``tme`` rows, so ``runs/signoff.csv``
did not change. ``rebuilt`` found the abstract and the twelve models of
``views/`` and ``views/early/`` equal to the ones just built. Goals: power
56.766 mW (at most 57.24), 55,808 placed cells (at most 57,759), setup
+53.9 ps at func SS (at least +46.8).

``signoff run signoff/tme.toml --release``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=56.766 period_ns=1.176 setup_slack_ns=0.053883 hold_slack_ns=0.008597 ...
   SIGNOFF PASS tme: 30 passed; not applicable: frozen, antenna, levels, faults

Its report holds ``"release": true``, and its figures equal those of the
make's sign-off step.

Project checks
==============

.. code-block:: text

   CHECK four_state PASS 0 unknown samples in 815 cycles
   CHECK scan_shift PASS 8 chains of 1399 to 1400 flops
   CHECK targets PASS 10 targets met, 3 listed misses: clk spread at most 45 ps at SS; hold cells at most 1,500; scan hop wire at most 1.5 times the stitched order
   CHECK hold_cells PASS 3495 hold cells in 5 classes
   CHECK view_abstract PASS
   CHECK view_timing PASS 20 slacks, setup and hold within 5.0 ps   (each of the six pairs)
   CHECK abstract_pins PASS 4 items as in the release
   signoff: 8 passed, 0 failed

The four-state run of the final netlist now also fails a floating
``scan_out`` bit. Each pair of models read within 0.79 ps of the flat block in
setup, 2.62 ps in input hold (``wr_ready`` at func SS) and 0.25 ps in output
hold. The view checks' and the layout checks' bad inputs failed as they must.

Beside release 1.1
==================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at func SS
     - +46.9 ps
     - +53.9 ps
   * - Hold at FF, TT and SS, both modes
     - +6.1 ps at FF
     - +8.6, +18.4, +31.0 ps
   * - Power at TT on the workload
     - 57.241 mW
     - 56.766 mW
   * - Placed cells
     - 57,760
     - 55,808
   * - Hold cells
     - 6,009
     - 3,495 (target at most 1,500: listed miss)
   * - ``clk`` spread at SS, routed
     - 91.6 ps
     - 96.6 ps (target at most 45 ps: listed miss)
   * - Scan hop wire against the stitched order
     - 2.89 times
     - 2.50 times (target at most 1.5 times: listed miss)
   * - Static drop VDD and VSS
     - 2.31%
     - 2.30% and 2.26%
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Timing models against the flat block (setup, input hold, output hold)
     - 1.3, 1.8, 0.6 ps
     - 0.79, 2.62, 0.25 ps
   * - Scan chains
     - 1,399 to 1,401
     - 1,399 to 1,400

Not checked here
================

``make lvs`` of the flow scripts was not run, as it fails as installed; LVS is
sign-off's. The SRAM views are typical only, so SRAM timing, power and drop
are estimates. ``make picture`` on the release build wrote a picture equal to
the committed one, byte for byte. The clock slew at TT is 59.5 ps against the
limit of 60 ps.
