==============================================
Clock tree, cfg_clk and scan order of release 1.2
==============================================

Release 1.2 builds the 1.1 function again and removes hold padding at its
causes, in the order that the run record "Hold cells of release 1.1 by cause"
gives. This record holds the clock-tree runs that decided the flow of 1.2.
Each variant ran in a build folder of its own, copied from the head's
placement (``3_place.odb`` of the working tree that became this commit), with
``make cts`` and then the flow's global-route report on 4 threads. The head's
own build runs the same stages on 8 threads, so its figures differ from these
by a few cells and picoseconds.

The arrival figures of the clock tree are the flow's stage report (SS and FF,
placement estimate with the trunk on M6 and M7), the hold cells come from
``make check-hold-cells`` on each ``4_cts.odb`` (FF, placement estimate), and
the scan figures from the lines of ``flow/scripts/scan_order.tcl``. The hop
wire is the Manhattan length of the flop-to-flop hops, as the 1.0 record "Scan
chains ordered by clock leaf" measured it; the stitched order of this
placement has 17,125 um.

Starting point
==============

The head with the 1.1 patch folded in and the flow of release 1.1, at the
clock-tree stage on 8 threads, held 6,020 hold cells: 1,920 on scan hops within
one leaf, 1,613 on scan hops at a leaf change, 1,429 at SRAM pins, 934 at
ports, 47 on functional paths between leaves and 77 on ``clk``-to-``cfg_clk``
paths. Its ``clk`` registers spread from 234 to 303 ps at SS by the stage
report, and ``cfg_clk`` lay at 352 to 362 ps.

Changes and their causes
========================

Scan hops within one leaf (review row P4)
   The repair runs twice. The first pass leaves out the SI check of every
   hop whose two flops share their leaf net (``set_disable_timing -from CLK -to
   SI``) and keeps the 15 ps margin everywhere else; the second repairs hold
   with ``SCAN_LEAF_HOLD_MARGIN`` (5 ps), which then binds only those hops.
   At the clock-tree stage of variant D, shift mode at FF with the 10 ps hold
   uncertainty, the 9,658 such hops all pass without a hold cell: minimum
   slack 11.0 ps, 5th percentile 13.7 ps, median 16.7 ps.

Scan order by region
   ``scan_order.tcl`` cuts the flops into eight regions by their angle from
   the scan ports, keeping each chain's flop count and the ``cfg_clk``
   segment between its lockup latches, and orders each region by nearest
   neighbour and 2-opt. A hop to another leaf costs ``SCAN_LEAF_PENALTY`` um
   more, and one to a leaf whose clock is not at least 5 ps earlier at FF
   ``SCAN_LEAF_CLIMB`` um more again.

Wide clock gates
   ``clock_prep.tcl`` gives a clock gate whose registers spread over more
   than ``CLOCK_GATE_SPAN`` um (width plus height) a copy for each part, with
   the same clock and enables. The flow later set the span to 100 um, which
   copies only the widest gates, once their cost in clock buffers and the
   insertion delay without them were measured (run record "First full build
   of the release 1.2 flow", sections "Copies of the clock gates" and "The
   head's flow to global route").

Balancing
   ``clock_balance.tcl`` takes the tree's buffers and clock gates level by
   level from the port. A node whose sinks come late moves to an earlier net
   of its own branch (clock gates at any size, buffers above 20 sinks), and an
   early one gets ``BUFx2`` delay buffers ahead of it.

``cfg_clk``
   ``clock_finish.tcl`` tries the divider's gate on each net between the port
   buffer and its own net, times each, and keeps the one that brings the mean
   ``cfg_clk`` arrival nearest the ``clk`` median plus ``CFG_CLK_LAG``
   (10 ps). Delay buffers make up the rest.

SRAM clocks
   An SRAM whose inputs keep more than ``SRAM_CLOCK_LEAD`` (70 ps) plus 150 ps
   of setup at SS, and whose outputs keep enough hold, gets a driver of its
   own on an earlier net of its branch. The SRAM's driver stands just outside
   the macro's edge beside its clock pin.

Variants
========

.. list-table:: Clock-tree stage, 4 threads
   :header-rows: 1

   * - Variant
     - Settings
     - Hold cells
     - Scan hops at a leaf change
     - Hop wire (um, against stitched)
     - ``clk`` at SS (ps)
     - ``cfg_clk`` mean at SS (ps)
   * - A
     - span 60, penalty 4, climb 0
     - 5,718
     - 3,507
     - 24,801 (1.45)
     - 250.6 to 315.1
     - 358.6
   * - B
     - span 60, penalty 4, climb 20
     - 3,756
     - 1,509
     - 41,875 (2.45)
     - 250.6 to 315.1
     - 358.6
   * - C
     - span 40, penalty 4, climb 0
     - 5,465
     - 3,475
     - 24,780 (1.45)
     - 236.9 to 302.7
     - 325.5
   * - D
     - as B, with the ``cfg_clk`` trial, clock gates moved up at any size,
       SRAM clocks and their drivers' place
     - 3,635
     - 1,528
     - 41,456 (2.42)
     - 250.6 to 318.7
     - 333.1
   * - E
     - as D, climb 40
     - 3,569
     - 1,479
     - 43,569 (2.54)
     - not read
     - not read

Hold cells by class (``check-hold-cells``, FF, placement estimate):

.. list-table::
   :header-rows: 1

   * - Class
     - A
     - B
     - C
     - D
   * - ``clk``-to-``cfg_clk``
     - 73
     - 72
     - 64
     - 57
   * - SRAM pins
     - 1,442
     - 1,418
     - 1,415
     - 1,244
   * - functional between ``clk`` leaves
     - 54
     - 53
     - 49
     - 50
   * - port
     - 995
     - 995
     - 844
     - 1,059
   * - scan hop at a leaf change
     - 3,154
     - 1,218
     - 3,093
     - 1,225
   * - scan hop within one leaf
     - 0
     - 0
     - 0
     - 0

What the variants showed
========================

- Within one leaf, no hop needs a cell at 5 ps, so 1,920 cells go with row
  P4 alone.
- A hop at a leaf change needs a cell about nine times in ten, even with a
  mean arrival difference of 0.4 ps (A): the hop gives about 18 ps of hold
  slack at FF against the 15 ps margin, and the derates on the two leaves'
  own buffers, which the common path does not cancel, take the rest. The
  number of leaf changes therefore sets this class. With no climb penalty
  (A, C) the hop wire is 1.45 times the stitched order and 3,154 cells pad
  the leaf changes; with a climb penalty of 20 um (B) the wire is 2.45 times
  and 1,218 cells remain. A placement with the 1,936 more cells of A would
  hold more placed cells than release 1.1 (57,760), so the flow keeps B's
  order, and the hop wire misses its aim of 1.5 times. A penalty of 40 um
  (E) saved 66 more cells for 2,100 um more wire.
- Splitting the gates at 40 um in place of 60 um (C) moved the whole tree
  14 ps earlier but left its width at 65.8 ps against 64.5 ps.
- ``cfg_clk``: the prediction from the tree's arrivals left the divider's
  gate where it was (A, B: 316.9 to 314.1 ps against a target of 286.4 ps by
  the balancing script's measure), because the gate stands at the west edge
  and the wire to its tap sets much of its arrival. Trying each net and timing
  it (D) moved it to 295.3 ps against 291.1 ps, and the crossing's cells fell
  from 72 to 57, with a mean arrival difference at FF of 27.3 ps against 44.0.
  A first form of the trial also tried the port's own net, whose driver is the
  specification's ``BUFx2``: the gate's wire on it made every ``clk`` register
  125 ps later (375.8 to 440.8 ps), so that net is left out.
- SRAM clocks: the two drain SRAMs of ``u_builder`` keep 35 and 41 ps of setup
  at their write data at SS and the four tag banks 154 to 191 ps, so only the
  two intake queues and the two matcher queues move, by 44 to 66 ps at SS,
  and their SRAM cells fall by 174 (1,418 to 1,244). The drain SRAMs hold
  most of the rest.
- At global route, A and B showed a hold miss of 35 ps at FF on the write
  data of ``u_builder.u_drain_low``: the driver that the balancing script
  gave that SRAM stood on the clock pin inside the macro, legalization moved
  it away, and its wire took 43.5 ps at FF. The driver now stands just
  outside the macro's edge. A and B routed globally without overflow, with
  setup at SS of +3.9 and -0.0 ps, and ``clk`` at 254.0 to 325.0 ps at SS.

Not run
=======

- E was stopped after the clock-tree stage, and D after its hold-cell table;
  the head's own build gives D's flow at global route and beyond.
- No variant tested a negative ``CFG_CLK_LAG``, which the 27 ps left at FF on
  the crossing suggests.
- The clock spread was read at the clock-tree stage only; the routed figure
  comes from the head's build.
