=====================================
Hold cells of release 1.1 by cause
=====================================

The release 1.1 block carries 6,009 hold cells: 6,006 ``HB4xp67`` delay cells
and three ``BUFx2`` buffers, all named ``hold*`` by the resizer. The clock tree
stage inserted 5,760 of them, and the hold repair of the release 1.0 ECO added
the rest. Release 1.2 removes them at their causes, so each cell was first
traced to the path that it protects and given one cause.

``checks/hold_cells.tcl`` does this on a database at FF alone (the fast
libraries and the three SRAM views), with propagated clocks and the flow's
``tme_func.sdc``, in which ``scan_en`` is free so that shift paths are timed at
the core clock as the flow's hold repair saw them. A routed database is read
with its SPEF, an earlier one with the placement estimate of the flow's clock
tree stage. Every instance whose master is a delay cell (``HB*``) or whose
name starts with ``hold`` counts as a hold cell. Each is traced forward
through any cell that is no register, latch, clock gate or SRAM, up to 32
stages, to the data pins and output ports that it feeds. A cell that reaches
none fails the check.

All endpoints are then timed in one ``find_timing_paths`` call, worst min path
each. The timer's slack at each cell's output shows whether that cell's own
worst path is among them. The rest lie on side branches, so the check searches
again through the cells left (three rounds on the release block) and then one
by one (247 cells). Each cell is bound to the path of smallest slack through
it, which is its own worst min path. The clock arrival of a register is the
rising edge at its clock pin, midway between early and late, so it leaves out
the derates that the slack holds. A port counts from the register that the
constraints take as their reference near the mean arrival. The cause follows
from the binding path, in this order:

.. list-table::
   :header-rows: 1

   * - Class
     - Binding path
   * - SRAM pins
     - an SRAM launches or captures
   * - port
     - a port launches or captures
   * - ``clk``-to-``cfg_clk``, ``cfg_clk``-to-``clk``
     - launch and capture clocks differ
   * - scan hop within one leaf
     - SI endpoint, launching register on the capture register's leaf net
   * - scan hop at a leaf change
     - SI endpoint, launching register on another leaf net
   * - functional between clk leaves
     - every other path, ``cfg_clk`` to ``cfg_clk`` included

The gain of a fix is the number of cells that a class's paths would no longer
need once the cause is removed, that is with capture no later than launch. A
scan hop then lies within one leaf, so both scan classes are judged against
the smaller margin that design review row P4 allows for such hops (0 ps here,
so the 10 ps hold uncertainty alone), and every other class against the flow's
15 ps. The last column keeps 15 ps for every class. Each cell is taken to add
the mean delay of the hold cells on its path.

A second session times shift mode with ``tme_shift.sdc`` and reports the hold
slack at FF of every flop-to-flop scan hop within one leaf, with the delay of
its hold cells taken off. The case analysis on ``scan_en`` is removed there,
because OpenSTA passes no rising edge through a clock gate whose test enable
is held at 1 and would leave every gated register untimed. Hold at SI does not
depend on SE.

Run
===

The databases are those of the release run of 82b34d9 (run record "Release run
of 82b34d9"): ``eco_1_1/6_final.odb`` with its ``6_final.spef``, and
``base/4_cts.odb``. Each ran once through the make target on 2 threads, with
``REL11`` the build folder of that run and the work folders outside the
checkout::

    make check-hold-cells CHECKS_DB=$REL11/flow/results/asap7/tme/eco_1_1/6_final.odb \
      CHECKS_SPEF=$REL11/flow/results/asap7/tme/eco_1_1/6_final.spef \
      CHECKS_PLATFORM=$REL11/platform/asap7_m7 CHECKS_WORK=$WORK HOLD_CELLS_WORK=$WORK/rel11_final
    make check-hold-cells CHECKS_DB=$REL11/flow/results/asap7/tme/base/4_cts.odb CHECKS_SPEF= \
      CHECKS_PLATFORM=$REL11/platform/asap7_m7 CHECKS_WORK=$WORK HOLD_CELLS_WORK=$WORK/rel11_cts

They took 3 min 52 s and 2 min 7 s. A run of the release block on 1 thread
gave the same lines and the same per-cell rows. Each writes ``hold_cells.tsv``
with one row a hold cell: master, endpoint pin and kind, startpoint, both
clocks, both leaf nets, both arrivals and their difference, slack, slack
without the path's hold cells, unit and class. From the release block::

    hold_cells: 6009 hold cells: 6006 HB4xp67_ASAP7_75t_R, 3 BUFx2_ASAP7_75t_R
    hold_cells: 5913 endpoints: SI 4023, D 1151, SRAM wd_in 665, SRAM addr_in 58, SE 7, SRAM ce_in 5, SRAM we_in 4
    hold_cells: round 3: 268 cells off their worst path, 74 paths through them, 247 left
    hold_cells: 3 cells off their worst path after that (hold15675, hold15597, hold15593)
    hold_cells: 6009 hold cells bound to a path, 0 not
    hold_cells: gain: cells freed with the cause removed, margin 15 ps and 0 ps for scan hops, 3715 in all; at 15 ps for every class 671
    CHECK hold_cells PASS 6009 hold cells in 6 classes

The three cells left off are the ``BUFx2`` buffers. Their paths hold a
reconvergence credit that the timer's pin slack leaves out (82.1 ps on the
path against 75.1 ps at the pin of ``hold15675``), so they are bound
correctly. A separate session timed 300 cells drawn at random, each with its
own ``report_checks -through``, and found the same slack and endpoint for all
300.

Release block
=============

``eco_1_1/6_final.odb``, FF, routed SPEF. Arrival differences are capture
minus launch, over the binding paths. The SRAM figures rest on the SRAMs'
typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Endpoints
     - Mean difference (ps)
     - Max difference (ps)
     - Gain
     - Gain at 15 ps
   * - ``clk``-to-``cfg_clk``
     - 75
     - 17
     - 54.9
     - 58.0
     - 75
     - 75
   * - functional between clk leaves
     - 133
     - 109
     - 10.2
     - 38.2
     - 113
     - 113
   * - SRAM pins
     - 1,282
     - 544
     - 9.6
     - 24.9
     - 194
     - 194
   * - scan hop at a leaf change
     - 1,574
     - 1,564
     - 3.4
     - 51.2
     - 1,191
     - 41
   * - scan hop within one leaf
     - 1,913
     - 1,913
     - 0.0
     - 4.0
     - 1,913
     - 19
   * - port
     - 1,032
     - 860
     - -0.7
     - 46.8
     - 229
     - 229
   * - all
     - 6,009
     -
     -
     -
     - 3,715
     - 671

No path runs from ``cfg_clk`` to ``clk`` through a hold cell. By unit, the
SRAM pins are mostly the drain SRAMs' write data in ``u_builder`` (1,030), the
ports are the texture links into ``u_tags`` (646), the AXI inputs into
``u_cfg`` (229), the command link into ``u_intake`` (119) and the retire links
into ``u_fence`` (38). ``u_builder`` (935) and ``u_tags`` (424) hold most hops
at a leaf change, and ``u_tags`` (1,088) and ``u_builder`` (371) most hops
within one leaf.

Clock-tree database
===================

``base/4_cts.odb``, FF, placement estimate with the trunk on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Endpoints
     - Mean difference (ps)
     - Max difference (ps)
     - Gain
     - Gain at 15 ps
   * - ``clk``-to-``cfg_clk``
     - 77
     - 17
     - 56.6
     - 59.9
     - 77
     - 77
   * - SRAM pins
     - 1,252
     - 536
     - 11.1
     - 25.5
     - 189
     - 189
   * - functional between clk leaves
     - 101
     - 83
     - 10.5
     - 33.4
     - 83
     - 83
   * - scan hop at a leaf change
     - 1,559
     - 1,558
     - 3.0
     - 35.1
     - 1,301
     - 16
   * - port
     - 856
     - 856
     - 1.5
     - 13.4
     - 3
     - 3
   * - scan hop within one leaf
     - 1,915
     - 1,915
     - 0.0
     - 1.5
     - 1,915
     - 2
   * - all
     - 5,760
     -
     -
     -
     - 3,568
     - 370

Of the 282 cells that the release block holds beyond the clock-tree database,
174 are on the AXI inputs into ``u_cfg``. The ECO of release 1.0 added them for
shift mode, whose constraints count those inputs from the mean ``clk`` arrival
(run record "Hold and slew ECO on the routed block"). In ``func`` they keep
176 ps of slack on average, so this table counts them as port cells that a
fix would free, while their cause is the ``cfg_clk`` arrival in shift mode.

Scan hops within one leaf in shift mode
=======================================

Shift mode at FF, routed SPEF, 9,128 flop hops within one leaf of the release
block. The slack holds the 10 ps hold uncertainty, the derates and the
reconvergence credit.

.. list-table::
   :header-rows: 1

   * - Hops
     - Count
     - Min
     - 5%
     - Median
     - Max
     - Below 10 ps
     - Below 15 ps
   * - without a hold cell, hold slack (ps)
     - 6,758
     - 11.2
     - 14.8
     - 18.5
     - 61.5
     - 0
     - 495
   * - with hold cells, slack less their delay (ps)
     - 2,370
     - 7.8
     - 10.7
     - 13.2
     - 22.8
     - 32
     - 2,245

::

    hold_cells: shift: hops without a hold cell: clock to QN plus wire 35.7 ps (min 28.5, p5 29.9, p25 31.9, median 34.5, p75 37.9, max 71.2), less hold time 5.3 ps gives 30.3 ps, slack 20.0 ps

A hop within one leaf gives at least 7.8 ps of hold slack without a hold cell,
beyond the 10 ps uncertainty. A margin of 5 ps would therefore need no cell
on these hops, 10 ps would need cells on 32 of them, and the flow's 15 ps
needs them on 2,740. The clock-tree database gave 9.8 ps at least, 2 hops below
10 ps and 2,276 below 15 ps. What the slack leaves out of clock to QN plus wire
less hold time is the uncertainty and 0.3 ps of skew within the leaf.

Ranking and expected gains
==========================

The scan hops hold 3,487 cells (58%), with a mean arrival difference of 0.0 ps
within a leaf and 3.4 ps at a leaf change. Their cause is the 15 ps margin
against the 8 to 23 ps that a padded hop gives at FF, not the clock spread, so a
narrower spread frees 60 of them at 15 ps. With the smaller margin on hops
within one leaf (review row P4), those 1,913 cells go, and hops at a leaf
change free 1,191 more once region ordering keeps them within a leaf.

The crossing row is small (75 cells on 17 endpoints) but has the largest
difference, 54.9 ps: ``cfg_clk`` reaches the capturing registers at 223 ps at FF,
and ``clk`` the launching ones at 167 to 172 ps. Timed at FF alone, 64 of its 75 cells
would still meet 15 ps without any hold cell. The flow repaired hold at the
clock tree stage with both corners in one session, and there ``cfg_clk``
takes the slow corner's latency up to its gate at the fast corner as well. A
two-corner session on ``4_cts.odb`` put the FF capture of ``u_cfg.cfg_rdata[14]``
93 ps later than the one-corner session (required 350.0 against 257.0 ps, the
path through ``hold9803`` at 101.7 against 194.6 ps of slack).

SRAM pins (1,282) and ports (1,032) are padded because of the SRAMs' 50 ps
hold time and the ports' zero minimum input delay, not skew: their paths
would miss hold by 32.5 ps and 7.5 ps on average without the cells. Removing
the skew frees 194 and 229 of them, and the 229 are mostly the shift-mode
cells on the AXI inputs. With every cause removed and the smaller margin on
scan hops, 3,715 cells go and 2,294 stay, of which 1,088 at SRAM pins and 803
at ports. The target of 1,500 therefore needs a fix at the SRAM pins or the
ports as well.

Bad case
========

``make check-hold-cells-bad`` reads ``tests/cases/checks/hold_unloaded.def``,
three scan flops on one leaf in which ``hold_0`` pads a hop, ``hold_1``
drives an inverter without a load and ``slow_2`` (an ``HB2xp67``) drives
nothing. The check attributes ``hold_0`` and fails::

    hold_cells: scan hop within one leaf            1         1        0.8       0.8      1         1
    hold_cells:   hold_1 (HB4xp67_ASAP7_75t_R) reaches no endpoint
    hold_cells:   slow_2 (HB2xp67_ASAP7_75t_R) reaches no endpoint
    CHECK hold_cells FAIL 2 faults, first: hold_1 (HB4xp67_ASAP7_75t_R) reaches no endpoint

Not checked
===========

- Only FF was timed. The slow and typical corners, and the flat timing of the
  chip that the 15 ps margin covers, were not.
- The attribution times ``func`` alone, so cells inserted for shift-mode
  paths are classed by their ``func`` path (the 174 AXI input cells above).
- The gains assume that each removed cell takes its path's mean hold-cell
  delay with it and that a removed cause leaves capture at launch. Loads and
  wires that change with the cells, and a spread cut to 45 ps rather than to
  0, were not modelled.
- The shift figures of hops with hold cells subtract the cells' delay from
  the slack and were not timed again without the cells.
- The two-corner comparison covers one crossing path. The flow's own
  two-corner repair was not run again.
- Clock-tree figures rest on the placement estimate.
