=====================================
Layout of the port-rule change
=====================================

The RTL change of commit 59c64ba (report "tex_inv_valid and the write bus in
the first cycles of a core reset, and a line left open across a command that
completes at once") was laid out again by a new run of the head's flow. One
clone of commit 59c64ba beside the specification folder, with an empty build
folder under ``/var/cache``, ran ``make finish`` on 8 threads from 17:18:35
UTC. The ECO, the views and the sign-off ran in the same build after the clone
was brought to the later commits, which change no input of the stages before
the ECO (the stamps hash contents, and none restarted).

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
   * - platform and synthesis
     - 17:22:27
     - 3 min 52 s
   * - floorplan
     - 17:25:22
     - 2 min 55 s
   * - placement
     - 17:34:58
     - 9 min 36 s
   * - clock tree and its report
     - 18:04:14
     - 29 min 16 s
   * - global route and its report
     - 18:30:11
     - 25 min 57 s
   * - detailed route, fill and report
     - 19:26:57
     - 56 min 46 s
   * - final database, GDS and reports
     - 19:33:09
     - 6 min 12 s

Placement read setup +11.9 ps at SS with 50,070 cells and 5,254 taps (52.4%
of the core). The clock tree stage read setup -1.2 ps at SS and hold +4.7 ps
at FF after its repair, global route 0 overflow, and detailed route 0
violations. The routed block before the ECO:

.. code-block:: text

   report: final: corner slow
   report: final: setup WNS     -4.8 ps   TNS       -6.6 ps
   report: final: hold  WNS     23.6 ps   TNS        0.0 ps
   report: final: latency clk     10604 registers  min  240.0  mean  259.6  max  285.1 ps
   report: final: corner fast
   report: final: hold  WNS    -25.9 ps   TNS     -154.2 ps

ECO
===

The ECO's repair session (SS and FF loaded together) ran from 19:44:04 UTC,
after a first start was stopped by its process group three minutes in to take
commit 43e5d15 (the hold step at FF stopped on a variable that
``read_liberty.tcl`` unsets, found by a trial of that step on the base block):

.. code-block:: text

   eco: before en0  fast hold WNS  -106.7 ps  TNS   -6212.0 ps    67 endpoints
   eco: round 1, 403 cells swapped to SLVT
   eco: repair en0  fast hold WNS     8.6 ps  TNS       0.0 ps     0 endpoints
   eco: repair setup WNS slow   47.0 ps  TNS      0.0 ps with scan_en at 0
   eco: 205 cells added, 403 resized, 55200 locked
   eco: repair session 6.6 min

The trial of the new hold step on the base block itself (a work folder outside
the build, 4 threads) read what sign-off reads at FF alone:

.. code-block:: text

   eco_hold: before en0  fast hold WNS   -33.8 ps    63 endpoints below 0
   [INFO RSZ-0032] Inserted 60 hold buffers.
   eco_hold: repair en0  fast hold WNS     8.6 ps     0 endpoints below 0
   eco_hold: session 3.4 min

The incremental route stopped once on DRT-1231 after 25 minutes, on the kept
pin ``u_matcher.tag_a\[436\]$_DFF_P_/SI``, and make started it again with that
pin's net rerouted:

.. code-block:: text

   eco_route: 1607 nets rerouted, 56454 of 56575 kept wires equal to the starting database, 121 changed by the router
   eco_route: 0 router violations, detailed route 45.2 min, 47.0 min in all

The hold step at FF alone then timed the routed ECO as sign-off times that
corner and found nothing under the repair session's margin, so the routed ECO
stood and no second route ran:

.. code-block:: text

   eco_hold: before en0  fast hold WNS     8.6 ps     0 endpoints below 0
   [INFO RSZ-0033] No hold violations found.
   eco_hold: 0 cells added
   flow: no cells added at FF, the routed ECO stands

The routed ECO's timing session read setup +53.9 ps at SS with ``scan_en`` at
0 and needed no Vt swap. The make was stopped by its process group once more,
by mistake, as its timing session started, and a new ``make eco`` took it up
at that session, since every earlier step's stamp was unchanged. The ECO took
93 min 51 s from the repair to the GDS.

Views and sign-off
==================

``make -j6 views`` took 8 minutes. The abstract came out equal to the
committed one, and the six pairs of models were committed (65dbb78) before
``make signoff SIGNOFF_FLAGS=--record`` ran on the same build:

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 29 s
   PASS  slack        36 of 36 items passed, 314 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=8653.4 wire_length_um=5.2774e+05 power_mw=56.766 period_ns=1.176
            setup_slack_ns=0.053883 hold_slack_ns=0.008597 timed_endpoints=49942 exceptions=2
   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of 652645b
     - Head's layout
   * - Setup at func SS
     - +56.6 ps
     - +53.9 ps
   * - Hold at FF / TT / SS (func)
     - -8.0 ps / +0.2 ps / not recorded
     - +8.6 / +18.4 / +31.0 ps
   * - Clock slew at TT
     - not recorded
     - 59.5 ps (limit 60 ps)
   * - Static drop VDD / VSS
     - not recorded
     - 2.30% / 2.26%
   * - Power at TT on the workload
     - 56.875 mW
     - 56.766 mW
   * - Placed cells
     - 55,838
     - 55,808
   * - Hold cells (``make signoff-targets``)
     - 3,606
     - 3,495

The project checks of the same make, one after another: four-state PASS (0
unknown samples in 815 cycles), scan shift PASS (8 chains of 1,399 to 1,400
flops), targets PASS (10 met, the 3 listed misses), hold cells PASS (3,495 in
5 classes), the view checks' bad inputs and the layout checks' bad inputs
failed as they must. ``check-views`` FAILED on one figure in two of the six
models, so ``make signoff`` ended with an error (3,422 s):

.. code-block:: text

   view_timing: tme_func_ff
   view_timing: FAIL wr    output setup flat    520.90 (   520.90 without credit) model    531.22 difference  +10.32  wr_be[29]
   view_timing: tme_shift_ff
   view_timing: FAIL wr    output setup flat   5816.22 (  5816.22 without credit) model   5826.52 difference  +10.30  wr_be[29]

Every other figure of the six pairs was within 5 ps. The cause was not traced
in this run; an earlier development build missed the same bound on one long
port wire (``tex_ret_ctx[48]``), which the models' lumped load does not follow.

The first start of this make signoff ran a version of the Makefile (c9f9855)
that ran the project's checks beside the sign-off command. Both lanes
evaluated the flow's content stamps at once, every stage's stamp took a new
date, two platform derivations collided and removed part of the platform
folder, and every step stopped within 13 s. The stamps' contents were equal to
their inputs' hashes, so their dates were set back, the platform was derived
again (equal file for file to a fresh derivation in another folder), and the
Makefile change was reverted (201e557). A second start stopped at once on the
missing platform LEF before that derivation and was stopped by its process
group.

The targets check read ``clk`` at 197.4 to 294.1 ps at SS (spread 96.6 ps), ``cfg_clk`` up to
323.2 ps, SLVT 10.4%, 3,495 hold cells and a scan hop wire of 2.50 times the
stitched order. The mean arrival at the port registers, SS / FF: command link
266.5 / 171.2 ps, write link 270.1 / 174.9, texture links 261.7 / 167.3,
AXI4-Lite 299.7 / 192.8, scan 273.4 / 173.5.

CI
==

``.ci/run`` on a clean clone of 43e5d15 with HOME unset, beside the ECO
route on 4 threads: 5 of 5 steps in 1,544 s (ci-function 239 s, four-state
1 s, flow-ci 815 s, ci-early 140 s, checks-bad-inputs 589 s), over the 20
minute aim.

Not checked
===========

The bench builds ``RANGES_PER_PASS`` at 1 only. No release run was made of
this layout.
