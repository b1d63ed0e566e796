=============================================================
Whole sign-off of the ECO block of the clean checkout 245605b
=============================================================

The clean checkout of 245605b (run record "Clean checkout of 245605b") was
taken through the second ECO attempt, with commit cd11c98, which lets the
incremental global route end with its last overflow. The ECO's own lines, on
8 threads, with both corners loaded (pessimistic at FF for ``cfg_clk``):

.. code-block:: text

   eco: 0 detailed route violations
   eco: after  en0  slow hold WNS    33.1 ps  TNS       0.0 ps     0 endpoints
   eco: after  en0  fast hold WNS     6.1 ps  TNS       0.0 ps     0 endpoints
   eco: after  free fast hold WNS   -19.5 ps  TNS    -289.0 ps    21 endpoints
   eco: after  setup WNS slow   46.8 ps  TNS      0.0 ps
   eco: after  max slew 0 pins over, worst slack 5.5 ps

It added 287 buffers (hold and slew) and swapped 30 cells to SLVT. The
"free" line leaves ``scan_en`` free, as no sign-off mode does.

Sign-off
========

``signoff run signoff/tme.toml --out build/signoff/eco_early`` (sign-off
1.6d) on the ECO's ``6_final`` database and GDS, configuration of cd11c98 and
views still those of the first-pass block. Verdict line:

.. code-block:: text

   SIGNOFF FAIL tme (not signed off): 24 passed; failed: ir, slack, clocks,
   electrical, rebuilt, record; not applicable: frozen, antenna, levels, faults

Every failure in ir, slack, clocks and electrical was the same kind: nothing
failed under the pending rows for hold, data slew, clock slew, port skew and
static drop, so the rows had to go. ``rebuilt`` failed because the committed
views were those of the first-pass block, and ``record`` because the figures
had moved from the recorded ones (hold -60.4 to +6.1 ps, setup +19.5 to
+46.8 ps). Commits e7e2397 and 9dfae62 remove the rows and commit the views.

.. list-table:: Slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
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

Other figures of the same run (``report.json``):

- static drop 2.31% on VDD (16.2 mV) and 2.23% on VSS (15.6 mV), against 3%;
- clock slew 43.9 ps (limit 60 ps), clock latency figure 334.7 ps, clock
  skew figure 108.2 ps, port skew figure 74.4 ps; the clocks check passed all
  its items except the two unneeded pending rows;
- power 57.24 mW, of it 44.36 mW in the SRAMs (Liberty plus 2 mW each);
- 57,741 placed cells, cell area 8,996.5 um2, utilization 55.0%;
- wire length 540,521 um, 654,074 vias, 0 router violations, 0 DRC markers;
- coverage 100% of lines and 98.3% of branches; mutants 96.7% (control
  85.0%).

Recorded run
============

``signoff run signoff/tme.toml --record --out build/signoff/tme`` in the same
build, configuration of 9dfae62 (pending rows cleared, views of the ECO block
committed), 17:06 to 17:34 UTC. Verdict line:

.. code-block:: text

   SIGNOFF PASS tme: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its 14 figures are the last row of runs/signoff.csv (setup 0.04684 ns, hold
0.006083 ns, power 57.239 mW, wire length 540,520 um).

Own checks on the ECO block
===========================

Run one by one in the same build (the make targets of ``make signoff``):

- four-state simulation of the final netlist: PASS, 0 unknown samples in 815
  cycles;
- scan shift: PASS, 8 chains of 1,399 to 1,400 flops;
- view checks: the abstract PASS, and the six timing models PASS (20 slacks
  each, within 5.0 ps of the flat block);
- targets: 8 of 9 pass, among them insertion delay (``clk`` 241.3 / 272.1 /
  332.8 ps at SS, 154.0 / 176.2 / 227.9 at FF; ``cfg_clk`` 339.4 to 352.4 ps
  at SS, 218.5 to 232.4 at FF) and SLVT share (8.9%). The ninth, the 52%
  starting utilization, did not run: ``signoff-targets`` points the check at
  the ECO folder, which holds no floorplan database. It is listed in
  ``signoff/pending`` as targets_starting_utilization.

``layout-bad-inputs`` and ``check-views-case`` were not run on this build.
