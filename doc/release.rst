========
Releases
========

Each release of ``tme`` is one commit, made from a clean checkout of that
commit with an empty build folder by one make target and then ``signoff run
--release`` on the same build.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Make target
     - What it hands off
   * - 1.0
     - 6df9f6f
     - ``make signoff``
     - the signed-off block, its abstract and late timing models
   * - 1.0.1
     - d1249e0
     - ``make signoff``
     - the same layout, with an early timing model beside each late one
   * - 1.1
     - 82b34d9
     - ``make signoff-1.1``
     - the bad-opcode interrupt as an ECO on the 1.0 layout, with its own
       abstract and pairs of timing models in ``views/1_1/`` of that commit
   * - 1.2
     - 475f853
     - ``make signoff``
     - the function of 1.1 in ``rtl/`` with the port-rule change, laid out
       again on the same outline and pins, its abstract and pairs of timing
       models in ``views/`` and ``views/early/`` of that commit

Release 1.2
===========

Release 1.2 is commit 475f853, the next tape-out database: the function of
release 1.1, folded into ``rtl/`` (its one reason is release 1.1), with the
port-rule change, built again on the same outline and pins with the hold
padding removed at its causes. It contains:

- The fold: ``make bench`` ran the nine runs of 1.1 with ``+release=1.1``,
  and sign-off's ``bench``, ``coverage`` and ``mutants`` hold the bars of 1.0
  (design review row P1). The release adds a tenth run, ``bounds``.
- The causes of the 6,009 hold cells of the 1.1 block, traced one by one by
  ``make check-hold-cells`` (run record "Hold cells of release 1.1 by cause").
- The clock tree, ``cfg_clk`` and scan order of the flow (run record "Clock
  tree, cfg_clk and scan order of release 1.2"): 3,635 hold cells at the
  clock-tree stage, against 5,760 in the clock-tree database of the release
  run of 1.1.
- An ECO of the routed block that reroutes only the nets that it changed and
  those of pins that the router finds without access (run record "First full
  build of the release 1.2 flow").
- The targets check reports the ``clk`` spread, the scan hop wire, the hold
  cells and each interface's port arrival, and names the targets that the
  block misses in ``checks/targets_missed.tsv``.
- The clock tree's power: release 1.1 rebuilt and measured by kind of cell,
  the clock buffers and copied gates that put the first full build 1.25 mW
  over it, and leaf buffers sized down to the smallest cell that holds their
  slew, which brought a build to 57.253 mW, 12 uW over release 1.1 (run
  record "Clock power of release 1.2"). With the leaves allowed 40 ps of slew
  (commit 652645b) a build drew 56.875 mW, 12.537 mW without the SRAMs, under
  both figures of 1.1; it missed hold by 8.0 ps at FF on four texture-link
  inputs after the ECO's route.
- The port-rule change of commit 59c64ba, whose reason is the report
  "tex_inv_valid and the write bus in the first cycles of a core reset, and a
  line left open across a command that completes at once" (design review,
  section "Port-rule review"), and a hold step at FF alone after the ECO's
  route. A layout of both gave SIGNOFF PASS (29 passed) in
  ``make signoff`` on a clean clone's build, with 56.766 mW, setup +53.9 ps at
  func SS, hold +8.6 ps at FF and 3,495 hold cells (run record "Layout of the
  port-rule change").
- Timing models whose clock-to-output tables are timed at the ports, so that
  a resistive port wire keeps its delay and slew. With them, ``make signoff``
  on the same build gave SIGNOFF PASS and passed every project check (run
  record "Timing models on resistive port wires").
- Tests for two faults that had passed CI, a floating ``scan_out`` and a
  28-bit lower-bound compare in lanes 16 to 31. The four-state run now checks
  ``scan_out``, and the bench run ``bounds`` compares the invalidates of seven
  passes with the stored tags of every lane (run record "Tests for a floating
  scan_out and a bound compare"). The RTL did not change for them.

From a clean checkout of 475f853 with an empty build folder, one ``make
signoff SIGNOFF_FLAGS=--record`` (6,828 s) built every stage, the ECO and the
views and gave SIGNOFF PASS on ``signoff/tme.toml`` (29 passed, ``record``
writing figures equal to the committed rows), and all 8 project checks passed.
``signoff run signoff/tme.toml --release`` on the same build gave SIGNOFF PASS
with 30 passed. Figures: setup +53.9 ps at func SS, hold +8.6 ps at FF, power
56.766 mW at TT, 55,808 placed cells, drop 2.30% (VDD) and 2.26% (VSS), clock
slew 59.5 ps at TT, DRC 0, LVS pass, and each pair of models within 0.79 ps
of the flat block in setup, 2.62 ps in input hold and 0.25 ps in output hold.
Three targets of release 1.2 are missed and listed with their best figures in
``checks/targets_missed.tsv``: 3,495 hold cells (at most 1,500), a ``clk``
spread of 96.6 ps at SS (at most 45 ps) and a scan hop wire 2.50 times the
stitched order (at most 1.5 times). The run is recorded in the run record
"Release run of 475f853". Commits after 475f853 touch only ``runs/``,
``doc/`` and the README.

Release 1.1
===========

Release 1.1 is commit 82b34d9. It adds the bad-opcode interrupt
(``CONTROL.IRQ_EN_BAD_OPCODE``, a third ``cfg_irq`` term and a
write-one-to-clear of ``STATUS.BAD_OPCODE``, Narbonne-TME interface
specification, Bad-opcode interrupt) as an ECO on the layout of release 1.0.
Ports, pins, outline and the placement of every released cell are unchanged.

- ``eco/1_1/rtl.patch`` is applied to a copy of ``rtl/`` by ``make rtl-1.1``,
  and ``rtl/`` stays as released. The bench passes its eight runs on the
  released RTL and nine, with ``+test=bad_opcode``, on the patched copy
  (``+release=1.1``). Sign-off's ``bench``, ``coverage``, ``mutants``,
  ``gatesim`` and ``equiv`` (against the synthesized patched copy) pass on
  ``signoff/tme_1_1.toml``.
- ``make eco-1.1`` edits the released database at the changed registers'
  inputs (18 cells, none removed), repairs hold on the touched nets at the
  fast corner, adds one delay cell there, and routes only the nets whose pins
  changed: 0 router violations, and the wires of all but 98 signal nets kept
  (run records "Bad-opcode ECO on the released block" and "Release run of
  82b34d9").
- The views of the ECO block are in ``views/1_1/`` and ``views/1_1/early/``,
  with the same library names, pins and outline as those of 1.0.1 (integration
  notes, Release 1.1).

From a clean checkout of 82b34d9 with an empty build folder, one ``make
signoff-1.1 SIGNOFF_FLAGS=--record`` (16,537 s) built every stage, the ECO of
1.0, the bad-opcode ECO and its views, and gave SIGNOFF PASS on
``signoff/tme_1_1.toml`` (30 passed, ``record`` writing its figures), with
the four-state simulation, the scan shift (8 chains of 1,399 to 1,401 flops),
the targets check (9 of 9) and the view checks passing. ``signoff run
signoff/tme_1_1.toml --release`` on the same build gave SIGNOFF PASS with 31
passed. Figures: 19 cells added, none removed, moved or resized, 95 nets
rerouted, setup +46.9 ps at func SS, hold +6.1 ps at FF, drop 2.31%, power
57.24 mW, DRC 0, LVS pass; each pair of models within 1.3 ps of the flat
block in setup, 1.8 ps in input hold and 0.6 ps in output hold. The run is
recorded in the run record "Release run of 82b34d9". Commits after 82b34d9
touch only ``runs/``, ``doc/`` and the README.

Commit 82b34d9 also fixed CI's step count, which missed step names holding
digits, so the CI run of the commit before it failed with every step passed
(run record "CI time on a clean clone, run alone").

Release 1.0.1
=============

Release 1.0.1 is commit d1249e0. It changes the hand-off views alone. The
layout, the RTL, the constraints and the limits are those of release 1.0, and
the late models are equal to those of 1.0 byte for byte. Each mode and corner
now has an early model in ``views/early/``, which you read with
``read_liberty -min`` beside the late one read with ``-max`` (Narbonne-TME
integration notes, Timing models).

From a clean checkout of d1249e0, one ``make signoff SIGNOFF_FLAGS=--record``
built every stage, the ECO and the views and gave SIGNOFF PASS (28 passed,
``lock`` not applicable there), and ``signoff run signoff/tme.toml
--release`` on the same build gave SIGNOFF PASS (30 passed). The project's view check
passed on all six pairs, within 1.3 ps in setup, 1.8 ps in input hold and
0.7 ps in output hold of the flat block, and each of its five bad cases
failed. The scan shift step of that make was stopped by mistake and run
again on the same build, where it passed. The run is recorded in the run
record "Release run of d1249e0". Commits after d1249e0 touch only ``runs/``,
``doc/``, the README and the release 1.1 work, except ``signoff/pending``,
whose view_output_hold row left once the release run had passed the pairs.

Release 1.0
===========

Release 1.0 of ``tme`` is commit 6df9f6f. From a clean checkout of that commit
with an empty build folder, one ``make signoff SIGNOFF_FLAGS=--record`` built
every stage to GDS, the ECO on the routed block and the views, and gave
SIGNOFF PASS (29 passed) in both modes. ``signoff run signoff/tme.toml
--release`` on the same build then gave SIGNOFF PASS (30 passed). The run is
recorded in the run record "Release run of 6df9f6f". Commits after 6df9f6f
touch only ``runs/``, ``doc/`` and the README, except ``signoff/pending``: the
row of the starting-utilization item left it because the item passed in the
release run, and the row of the model output hold took that run's figure.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup, worst of both modes and three corners
     - +46.8 ps (func, SS)
   * - Hold, worst
     - +6.1 ps (FF, both modes)
   * - Clock slew, port skew
     - 43.9 ps at TT; 23.6 ps worst port skew against 58.8 ps
   * - Static IR drop
     - 2.31% on VDD, 2.23% on VSS
   * - Power at TT, workload run
     - 57.24 mW, 44.36 mW of it in the SRAMs
   * - DRC, LVS, router
     - 0 markers beyond stock classes, pass, 0 violations
   * - Placed cells, cell area
     - 57,741, 8,996.5 um2
   * - Insertion delay at SS
     - ``clk`` 332.8 ps, ``cfg_clk`` 352.4 ps at the latest register
   * - Scan
     - eight chains of 1,399 to 1,400 flops, each shifted through
   * - Mutants, coverage
     - 30 of 30 (20 of 20 in control logic), 100% of lines, 98.3% of branches

Views
-----

``make views`` builds them from the ECO's database: the routed GDS, the
abstract LEF, Liberty models for ``func`` and ``shift`` at SS, TT and FF (each
written in a session of its own), the final netlist, a SPEF for each corner
and an integration SDC for each mode and corner. The abstract LEF and the six
models are committed under ``views/``. In the release run they were equal to
the ones built (sign-off ``rebuilt``, 7 of 7), and the abstract check passed.
How you use them is described in the Narbonne-TME integration notes.

Open items of release 1.0
-------------------------

- Output hold read from the timing models is 28.5 to 103.7 ps optimistic,
  because ``write_timing_model`` keeps the late clock-to-output delay only.
  Release 1.0.1 closes it with an early model of each mode and corner.
- The ECO destroys and reroutes every signal wire. With the untouched wires
  kept, the router ended its first pass with 2,269,378 violations. Their
  cause, extraction in the routing session, was found later (run record
  "Kept wires in an incremental ECO route").
- The scan order by clock leaf makes the scan hop wire 3.3 times that of the
  stitched order.
- The ECO session loads both corners at once, which makes its hold figure on
  ``cfg_clk`` pessimistic at FF (-19.5 ps on 21 endpoints with ``scan_en``
  free, which no sign-off mode sees).
- About 3,900 buffers for hold (3,606 at the clock tree and the ECO's 287 for
  hold and slew) come from a routed ``clk`` spread of 89 ps at SS.
- The SRAM views are typical only, so SRAM timing, power and drop are
  estimates.
