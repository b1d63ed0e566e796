==========================================================
Clean checkout of 245605b: stages to GDS, the ECO, and CI
==========================================================

This record is the start of ``make signoff`` from a clean checkout: a clone
of commit 245605b with an empty build folder, on a new machine, 8 threads
(``FLOW_CORES``). ``make finish`` ran from 10:00 to 12:22 UTC. The commits of
the ECO stage (06d7ae1), of the sign-off configuration (423a597) and of the
global-route fix (cd11c98) were pulled into that clone afterwards. Their
content stamps left every stage up to GDS as it was, so only the ECO and what
follows it ran again.

Stages to GDS (flow reports)
============================

The figures are the flow's own stage reports (``report:`` lines of the make
log), one corner a session. Latency is counted from the ``clk`` port at the
registers, SRAMs listed apart.

.. list-table:: Clock tree and slack by stage
   :header-rows: 1

   * - stage
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - ``clk`` min / mean / max (ps)
     - ``cfg_clk`` min / max (ps)
   * - clock tree
     - SS
     - -12.1
     - +33.4
     - 0
     - 243.1 / 272.4 / 315.0
     - 346.2 / 357.0
   * - clock tree
     - FF
     - +208.1
     - +8.7
     - 0
     - 155.1 / 174.7 / 208.4
     - 223.5 / 233.1
   * - global route
     - SS
     - +0.7
     - +5.1
     - 0
     - 248.8 / 280.4 / 334.4
     - 354.8 / 367.0
   * - global route
     - FF
     - +169.6
     - -29.2
     - -550.5
     - 159.6 / 182.2 / 227.5
     - 230.9 / 242.7
   * - routed (final)
     - SS
     - +6.9
     - +7.1
     - 0
     - 234.5 / 264.6 / 323.7
     - 329.3 / 342.3
   * - routed (final)
     - FF
     - +188.4
     - -32.9
     - -550.4
     - 149.7 / 172.0 / 222.5
     - 213.1 / 226.3

Other figures of the routed block:

- spread of ``clk`` at SS: 89.2 ps (234.5 to 323.7), against 112 ps in the
  first routed pass; the latest register is 26.3 ps inside the 350 ps target
  and ``cfg_clk`` 77.7 ps inside its 420 ps;
- SRAM clock pins at SS, routed: 267.5 to 286.5 ps;
- hold buffers inserted at the clock-tree stage: 3,606 (``RSZ-0032``), against
  6,474 in the first routed pass; timing-repair buffers in all 9,935;
- global-route overflow 0, after extra iterations (1,118 s);
- detailed-route violations 0;
- 161,120 instances, of them 98,402 fill cells, so 62,718 placed cells with
  10 SRAMs and 5,254 taps; 11,197 sequential cells; design area 21,988 um2
  (55%).

First ECO attempt
=================

``make eco`` (commit 06d7ae1) read the routed block, extracted it and timed
it with both corners loaded. Its own lines:

.. code-block:: text

   eco: before en0  slow hold WNS    -8.9 ps  TNS     -25.5 ps    12 endpoints
   eco: before en0  fast hold WNS  -116.1 ps  TNS   -6888.1 ps    90 endpoints
   eco: before free fast hold WNS  -116.1 ps  TNS   -6945.9 ps   111 endpoints
   eco: before setup WNS slow   17.0 ps  TNS      0.0 ps
   eco: before max slew 60 pins over, worst slack -32.0 ps
   eco: round 1, 30 cells swapped to SLVT
   eco: repair en0  fast hold WNS    10.1 ps  TNS       0.0 ps     0 endpoints
   eco: repair free fast hold WNS   -16.1 ps  TNS    -211.8 ps    19 endpoints
   eco: repair setup WNS slow   37.6 ps  TNS      0.0 ps
   eco: repair max slew 0 pins over, worst slack 19.7 ps
   eco: 287 cells added, 30 resized, 57424 locked
   [ERROR GRT-0116] Global routing finished with congestion.

The fast figures in this session are pessimistic for every check that ends on
``cfg_clk``, because with both corners loaded the fast corner takes the slow
latency up to the divider (runs/eco_hold_repair.rst). The 19 endpoints left
with ``scan_en`` free are scan-enable pins of the configuration registers,
timed from the AXI inputs through ``clk``.

The repair needed 287 cells where the first ECO run on the first-pass block
needed 2,833. The incremental global route then stopped with congestion; the
flow's own global route had needed extra iterations on the same placement.
Commit cd11c98 lets the incremental route end with its last overflow and
leaves it to the detailed router, whose violations the stage refuses. The
second attempt started at 15:27 UTC. Its result, the views and the sign-off
run had not ended when this record was written, so none of their figures
stand here.

CI on a clean clone
===================

``.ci/run`` with HOME unset, in clones of main:

- clone of 245605b, beside the 8-thread flow run above: 5 of 5 steps passed,
  52 min 27 s;
- clone of 423a597, beside the first ECO attempt (8 threads): 5 of 5 steps
  passed, 26 min 57 s (user time 53 min).

Both ran with other work on the machine, and neither is under the 20 minute
aim. CI was not timed alone.
