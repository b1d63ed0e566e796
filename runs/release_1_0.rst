=======================
Release run of 6df9f6f
=======================

Commit 6df9f6f was cloned into a new folder with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record`` ran once from 19:54 to 23:47 UTC
(13,961 s) on 8 threads (``FLOW_CORES`` and ``ECO_CORES``). It built the
platform and every stage to GDS, the ECO on the routed block and the views,
then ran the sign-off command in both modes and the project's own checks. No
stage was restarted and no commit was pulled in. ``signoff run
signoff/tme.toml --release --out build/signoff/release`` then ran on the same
build, started once the make's sign-off step had ended and beside its own
checks.

A first attempt at e0b6495 stopped at once, because the ECO's content stamp
hashed the base block's final files before any stage had made them. Commit
6df9f6f makes the base block first, and the run was started again from a new
clone.

Flow and ECO
============

Wall time by stage, from the make's start at 19:54:30 to the time of each
stage's last result file (the stage reports that follow a stage count into the
next one):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
   * - platform and synthesis
     - 19:56:51
     - 2 min 21 s
   * - floorplan
     - 19:58:47
     - 1 min 56 s
   * - placement
     - 20:06:05
     - 7 min 18 s
   * - clock tree
     - 20:14:21
     - 8 min 16 s
   * - global route
     - 20:36:51
     - 22 min 30 s
   * - detailed route and fill
     - 21:22:07
     - 45 min 16 s
   * - final database and GDS
     - 21:24:38
     - 2 min 31 s
   * - ECO, its GDS and reports
     - 22:28:35
     - 63 min 57 s
   * - views (extraction, 6 flat timings, 6 models, abstract)
     - 23:02:29
     - 33 min 54 s
   * - sign-off command (``--record``)
     - 23:29:56
     - 27 min 27 s
   * - project checks
     - 23:47:10
     - 17 min 14 s


The figures are those of the clean checkout of 245605b to the last digit, and
so are the views (the committed models and abstract are equal to the built ones,
sign-off ``rebuilt`` 7 of 7). Global route ended with overflow 0 and detailed
route with 0 violations. The clock tree inserted 3,606 hold buffers. At global
route the flow report read setup +0.7 ps and hold +5.1 ps at SS, and setup
+169.6 ps and hold -29.2 ps (TNS -550.5 ps) at FF. The ECO's own lines:

.. code-block:: text

   eco: 287 cells added, 30 resized, 57424 locked
   eco: 59211 wires destroyed in all
   eco: 0 detailed route violations
   eco: after  en0  slow hold WNS    33.1 ps  TNS       0.0 ps     0 endpoints
   eco: after  en0  fast hold WNS     6.1 ps  TNS       0.0 ps     0 endpoints
   eco: after  free fast hold WNS   -19.5 ps  TNS    -289.0 ps    21 endpoints
   eco: after  setup WNS slow   46.8 ps  TNS      0.0 ps

.. list-table:: Before (clean checkout of 245605b with the ECO of cd11c98) and after (this run)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold buffers at the clock tree
     - 3,606
     - 3,606
   * - ECO cells added, swapped to SLVT
     - 287, 30
     - 287, 30
   * - setup at func SS, sign-off (ps)
     - +46.8
     - +46.8
   * - hold at FF, sign-off (ps)
     - +6.1
     - +6.1
   * - static drop VDD / VSS
     - 2.31% / 2.23%
     - 2.31% / 2.23%
   * - power (mW)
     - 57.24
     - 57.24
   * - starting utilization item
     - not run (wrong folder)
     - 52.0%, pass
   * - view check
     - pass (output hold shown, not judged)
     - fails on output hold alone
   * - mutants caught
     - 29 of 30, 17 of 20 in control logic
     - 30 of 30, 20 of 20

Sign-off
========

.. code-block:: text

   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check wrote its 14 figures to runs/signoff.csv, and they equal the
committed ones, so the file did not change.

.. list-table:: Slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +46.8
     - +33.1
   * - func
     - TT
     - +227.3
     - +20.3
   * - func
     - FF
     - +298.1
     - +6.1
   * - shift
     - SS
     - +4,737.1
     - +33.1
   * - shift
     - TT
     - +4,794.3
     - +20.3
   * - shift
     - FF
     - +4,826.7
     - +6.1

Other figures of the run:

- static drop 2.31% on VDD (16.2 mV) and 2.23% on VSS (15.6 mV);
- clock slew 43.9 ps at TT, port skew at most 23.6 ps on ``clk`` and 9.4 ps on
  ``cfg_clk`` (limits 58.8 and 117.6 ps);
- power 57.24 mW at TT on the workload run, 44.36 mW of it in the SRAMs;
- 57,741 placed cells, 45,083 logic cells, cell area 8,996.5 um2;
- wire length 540,521 um, 654,074 vias, 0 router violations, 0 DRC markers
  beyond the 15 stock classes;
- equivalence with the synthesized netlist on 592 outputs and 11,197
  registers, gate-level simulation 16 of 16 items;
- line coverage 100%, branch coverage 98.3%, mutants 30 of 30 and 20 of 20
  in control logic; ``FIGURE pte_per_cycle`` 4.000 and ``sweep_cycles`` 64.

Project checks
==============

``make signoff`` ended with 6 of 7 steps passed::

    CHECK four_state PASS 0 unknown samples in 815 cycles
    CHECK scan_shift PASS 8 chains of 1399 to 1400 flops
    CHECK targets PASS 9 targets met
    CHECK view_abstract PASS
    CHECK view_timing FAIL 5 of 20 slacks differ by more than 5.0 ps   (each of six models)
    views: every bad view failed its check, as it must
    checks: every bad layout input failed as it must
    signoff: 6 passed, 1 failed

The targets check read:

.. code-block:: text

   targets: PASS clk insertion delay at most 350 ps at every corner: slow 332.8 ps, fast 227.9 ps
   targets: PASS cfg_clk insertion delay at most 420 ps at every corner: slow 352.4 ps, fast 232.4 ps
   targets: PASS SLVT at most 35% of cells: 5091 of 57415 cells, 8.9%
   targets: PASS straps at most a fifth of the tracks on M4 to M7: M4 0.0%, M5 8.7%, M6 11.7%, M7 15.9%
   targets: PASS no shape above M7 in the GDS: no shape above M7 in tme, 39 layers read
   targets: PASS eight scan chains, each within 10% of the mean: lengths 1400 1400 1400 1399 1399 1399 1399 1399
   targets: PASS every scan port on a clk register, each cfg_clk segment between lockup latches: 8 chains, 592 cfg_clk registers in 1 segment
   targets: PASS outline 2:1: 286.200 x 143.100 um, ratio 2.0000
   targets: PASS 52% starting utilization: 52.0% in 2_floorplan.odb

The view check fails on output hold alone. Setup and input hold agree with
the flat block within 2 ps in every model. Output hold reads optimistic
because ``write_timing_model`` keeps the late clock-to-output delay only:

.. list-table:: Model slack less flat slack (ps)
   :header-rows: 1

   * - Model
     - Setup and input hold
     - Output hold
   * - ``tme_func_ss``
     - -0.92 to +1.80
     - +48.7 to +103.7
   * - ``tme_func_tt``
     - -0.86 to +1.69
     - +36.0 to +75.3
   * - ``tme_func_ff``
     - -0.03 to +1.18
     - +28.5 to +61.0
   * - ``tme_shift_ss``
     - -0.87 to +1.76
     - +48.7 to +69.2
   * - ``tme_shift_tt``
     - -0.79 to +1.74
     - +36.0 to +49.8
   * - ``tme_shift_ff``
     - -0.05 to +1.21
     - +28.6 to +34.2

The bad models failed as they must: ``cmd_ready`` 20% slower read 85.35 ps
less output setup slack, and ``cmd_ready`` cut to a tenth read 320.86 ps less
output hold slack than the flat block.

Outside the make, at the same commit, ``make model`` passed its three models
and ``make model-faults`` saw each of its six fault variants fail as expected.

Release
=======

``signoff run signoff/tme.toml --release --out build/signoff/release``, 23:30
to 23:55 UTC (1,506 s), in the same build. Verdict line:

.. code-block:: text

   SIGNOFF PASS tme: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of the make's run, and the record check passed 16 of
16 items against runs/signoff.csv. The report marks the run as a release run
(``"release": true``). The project's own row view_output_hold in
``signoff/pending`` is not a key of the command, so the release bars do not
judge it.

What failed or went unchecked
=============================

- The view check fails on output hold in every model, as listed in
  ``signoff/pending`` (view_output_hold). An early model of each corner is
  not built.
- The ECO session loads both corners, so its hold figure on ``cfg_clk`` at FF
  is pessimistic (the "free" line, -19.5 ps on 21 endpoints, which no sign-off
  mode sees).
- The ECO destroys and reroutes every signal wire (59,211 wires). With the
  untouched wires kept, an earlier attempt ended the router's first pass with
  2,269,378 violations (run record "Hold and slew ECO on the routed block"),
  and the cause is not known.
- About 3,900 buffers for hold (3,606 at the clock tree, and the ECO's 287
  for hold and slew) follow from a routed ``clk`` spread of 89 ps at SS.
- The scan order by clock leaf makes the hop wire 3.3 times that of the
  stitched order (run record "Scan chains ordered by clock leaf").
- The SRAM views are typical only, so SRAM timing, power and drop are
  estimates.
