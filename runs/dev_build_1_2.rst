=====================================
First full build of the release 1.2 flow
=====================================

One ``make signoff`` on 8 threads in the head's build folder, from the working
tree of commit da6091a (the clock-tree and scan-order flow of release 1.2)
with the ECO scripts of the working tree, started at 20:43 UTC. Placement
came from an earlier ``make place`` of the same inputs in the same folder.
This is a development run, not a release run: the build folder was not
empty, and the ECO scripts changed while it ran (see "ECO" below).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - clock tree (``4_1_cts``)
     - 829 s
     - 3,635 hold buffers inserted; 9,658 scan hops within one leaf at 5 ps
   * - global route (``5_1_grt``)
     - 711 s
     - overflow 0; setup WNS +0.1 ps at SS, hold WNS -38.7 ps at FF
       (TNS -354.9 ps) on the write data of the two drain SRAMs of
       ``u_builder``; ``clk`` 253.2 to 332.5 ps at SS by the stage report
   * - detailed route (``5_2_route``)
     - 1,578 s
     - 0 router violations, 0 antenna violations
   * - final database and GDS
     - about 2 min
     -

Routed block before the ECO
===========================

``make check-targets`` and ``make check-hold-cells`` on ``base/6_final.odb``
with its SPEF (work folders outside the checkout):

.. code-block:: text

   targets: FAIL clk spread at most 45 ps at SS: 224.8 ps at u_matcher.range_queue_ram\[1\].u_queue.u_macro
            to 327.3 ps at u_builder.slot\[63\].queue$_DFF_P_, spread 102.5 ps over 10614 registers and SRAMs,
            SRAM clock pins 224.8 to 294.5 ps
   targets:   command link: 290 port registers (clk 290) next to 122 of 133 ports, mean arrival 277.3 ps at SS, 181.0 ps at FF
   targets:   write link: 204 port registers (clk 204) next to 229 of 325 ports, mean arrival 283.7 ps at SS, 187.5 ps at FF
   targets:   texture links: 944 port registers (clk 944) next to 944 of 944 ports, mean arrival 274.2 ps at SS, 178.7 ps at FF
   targets:   AXI4-Lite: 93 port registers (cfg_clk 93) next to 96 of 114 ports, mean arrival 329.5 ps at SS, 212.7 ps at FF
   targets:   scan: 16 port registers (clk 16) next to 16 of 16 ports, mean arrival 281.1 ps at SS, 182.2 ps at FF
   targets: PASS SLVT at most 35% of cells: 5272 of 56080 cells, 9.4%
   targets: FAIL hold cells at most 1,500: 3614 hold cells
   targets: FAIL scan hop wire at most 1.5 times the stitched order: 41456 um in 6_final.odb against 17123 um
            stitched in 3_place.odb, ratio 2.42, 8 chains

   hold_cells: clk-to-cfg_clk                     57        17       26.9      37.4     57        57
   hold_cells: SRAM pins                        1225       354       17.3      25.3    273       273
   hold_cells: functional between clk leaves      50        47        3.5      38.0     29        29
   hold_cells: port                             1059       845        1.9      13.2    226       226
   hold_cells: scan hop at a leaf change        1223      1220        1.3      41.3    954        16
   hold_cells: shift: hops without a hold cell, hold slack (ps): min 9.8, p5 13.2, p25 14.6, median 16.6,
               p75 20.2, max 55.7; below 0 ps 0, 5 ps 0, 10 ps 1, 15 ps 3068

The targets check then ran without the list of missed targets, so each miss
reads FAIL. Every other target passed, among them both insertion-delay
limits (``clk`` 327.3 ps, ``cfg_clk`` 332.5 ps at SS).

What this build shows
=====================

- ``clk`` registers alone span about 236 to 327 ps at SS by the clock-tree
  estimate; 99% of them lie within 270.5 to 322.4 ps. The late tail is the
  builder's slot-entry gates, whose copies hang two buffer levels below a
  leaf net; the early end is the four SRAMs clocked early on purpose (224.8
  to 249 ps), which the spread counts.
- Setup at SS on the routed block, before the ECO, is -25.4 ps with
  ``scan_en`` free and -19.7 ps on the write data of ``u_drain_high`` with it
  held at 0. The write data leave the slot-entry registers at up to 327 ps
  and reach the drain SRAM, clocked at about 294 ps, so the late tail of the
  tree costs those paths about 30 ps against release 1.1. The paths at
  -25.4 ps end on the test-enable pins of the copied slot-entry gates, which
  no sign-off mode times (``func`` holds ``scan_en`` at 0 and ``shift`` at 1).
- Why the late gates stayed: variant G (the same flow on 4 threads with a
  line for each late node left in place) showed 70 nodes more than 15 ps
  late that the balancing script did not move. The slot-entry gates at 306
  to 308 ps found the net one level up already holding the four moved inputs
  that a net may take a level, and the net two levels up 52 ps earlier,
  which would have put their earliest register more than 12 ps before the
  median. Other late nodes, such as ``delaybuf_4_clk`` (672 registers,
  mean 304.0 ps, earliest 249.1 ps), hold early and late registers at once,
  so no move of theirs helps.
- Variant H lets a net take eight moved inputs a level in place of four, and
  a move bring a node's earliest register to 20 ps before the median in place
  of 12. At the clock-tree stage (4 threads) it put ``clk`` at 254.0 to
  308.5 ps at SS (mean 281.8 ps) against 250.6 to 318.7 ps, with 3,620 hold
  buffers against 3,635. At global route it read 257.1 to 332.9 ps at SS,
  against 253.2 to 332.5 ps for the head, setup +13.7 ps at SS against
  +0.1 ps, hold at FF -39.5 ps (TNS -212.3 ps) against -38.7 ps (TNS
  -354.9 ps), and no overflow. The late end at global route is therefore
  not the slot-entry gates of the estimate, and was not traced in this run.

ECO
===

The ECO started at 21:38 UTC. Its repair session (3.4 min) read:

.. code-block:: text

   eco: before en0  fast hold WNS  -115.2 ps  TNS   -5625.4 ps    82 endpoints
   eco: before setup WNS slow  -25.4 ps  TNS  -1311.7 ps
   eco: round 1, 468 cells swapped to SLVT
   eco: swap   setup WNS slow  -21.6 ps  TNS   -335.9 ps
   scan_hops: 9658 scan hops within one leaf take a hold margin of 5 ps
   eco: repair en0  fast hold WNS     9.8 ps  TNS       0.0 ps     0 endpoints
   eco: 267 cells added, 468 resized, 55938 locked

The fast-corner hold misses before the repair are the AXI inputs timed from
``clk`` for shift mode. The incremental route found 1,660 changed nets and
57,179 kept ones. Its first session stopped on a kept pin without an access
point (DRT-1231, ``u_builder.skid_data[153]$_DFFE_PP_/SE``) after about 15
minutes, and the second one after about 20 minutes on
``u_builder.slot[31].address[30]$_DFF_P_/SI``; make started a third session
with both pins' nets rerouted from the start.

The make stopped there. The route script then gained two rules (commit of
this record): a swap between Vt flavours no longer counts as a change of the
cell's pins, since the kit's flavours share outline and pin shapes, and every
signal net of a cell within 1 um of a new or moved cell is routed again from
the start. A second ``make signoff`` in the same folder at 22:40 UTC reran
only the ECO. Its repair session (3.8 min):

.. code-block:: text

   eco: before setup WNS slow  -25.4 ps  TNS  -1311.7 ps
   eco: before setup WNS slow  -19.7 ps  TNS   -433.2 ps with scan_en at 0
   eco: round 1, 446 cells swapped to SLVT
   eco: swap   setup WNS slow  -25.4 ps  TNS   -878.7 ps
   eco: swap   setup WNS slow   64.4 ps  TNS      0.0 ps with scan_en at 0
   eco: repair en0  fast hold WNS     9.8 ps  TNS       0.0 ps     0 endpoints
   eco: 267 cells added, 446 resized, 55960 locked

Two of the 446 swapped cells are delay buffers of the clock tree
(``clkdelay_*``), which the swap should leave alone as it leaves the tree's
other buffers; the script now excludes them, after this run.

The route of the second make:

.. code-block:: text

   eco_route: 529 nets changed, 58310 nets kept
   eco_route: 1615 kept nets of the cells within 1.0 um of 268 new or moved cells routed again
   (first session stopped on DRT-1231 at u_builder.skid_data\[153\]$_DFFE_PP_/SE after about 16 min;
   the second rerouted the nets of that pin and of the two pins of the first make)
   eco_route: 2147 nets rerouted, 56521 of 56692 kept wires equal to the starting database, 171 changed by the router
   eco_route: 0 router violations, detailed route 19.5 min, 20.1 min in all
   eco: after  en0  fast hold WNS     9.9 ps  TNS       0.0 ps     0 endpoints
   eco: after  setup WNS slow   63.8 ps  TNS      0.0 ps with scan_en at 0
   eco: after  max slew 0 pins over, worst slack 6.6 ps
   flow: ECO wall time 41 min 13 s from the repair to the GDS

``u_builder.skid_data[153]$_DFFE_PP_`` has no new, moved or swapped cell
within 3 um, so the rule on neighbours of new cells does not explain the
stops; the pins that the router finds without access were not traced
further. The three pins of the second session were added to its list by hand
from the first make's log.

Sign-off
========

``signoff run signoff/tme.toml`` in the same make gave SIGNOFF FAIL with 27
passed. ``slack`` passed (setup +63.8 ps at func SS, hold +9.9 ps at FF),
and so did ``drc``, ``lvs``, ``ir``, ``clocks``, ``power`` and every other
check but three:

- ``rebuilt``: the views in ``views/`` are those of release 1.0.1, and this
  build's differ, as they must until a release writes its own.
- ``goals``: ``die_area_um2`` 41,110 against at most 40,956, and
  ``power_mw`` 58.489 against at most 57.24. ``placed_cells`` (56,673, at
  most 57,759) and ``setup_slack_func_SS_ns`` (+0.0638) passed.
- ``record``: power 58.489 mW against 57.239 recorded.

.. code-block:: text

   figures: ... die_area_um2=41110 core_area_um2=40186 cell_area_um2=8964.1 wire_length_um=5.3462e+05
            power_mw=58.489 period_ns=1.176 setup_slack_ns=0.063823 hold_slack_ns=0.009869 ...

The die grew because ``outline.tcl`` sizes it from the synthesized area, and
the 1.1 logic folded into the RTL synthesizes to 48,828 cells where release
1.0 had 48,633: the die came out 286.74 x 143.37 um, and every signal pin
moved with it (1,561 of 1,692 pin shapes differ from the 1.1 abstract). The
flow now takes the outline's rows from ``OUTLINE_ROWS`` (522, the outline of
release 1.0). A floorplan of the head with it, in a folder of its own, gave
the 286.200 x 143.100 um die and every signal pin of the 1.1 abstract in
place, layer and size (only the supply pins, which hold several shapes each,
were left out of that comparison).

Power by kind of cell, from sign-off's ``power/instances.tsv`` (TT, the
workload; the SRAMs' own power of 44.35 mW is added from their macro models
and does not appear per instance):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power (mW)
   * - registers and latches
     - 11,198
     - 5.252
   * - clock buffers
     - 1,944
     - 4.945
   * - logic
     - 39,219
     - 3.450
   * - clock gates
     - 437
     - 0.281
   * - hold cells
     - 3,875
     - 0.211

A hold cell draws 0.05 uW on average here, a buffer of the ungated tree
13.8 uW: one buffer of the main tree costs as much as about 250 hold cells.
The 1.25 mW over release 1.1 is therefore not in the hold cells. Of the
clock buffers, the 226 of the ungated tree draw 3.126 mW, the 32 delay
buffers that the tree builder adds 0.362 mW, the balancing script's leaf
splits, strip branch and SRAM drivers 0.65 mW, and the 946 cells under the
copied clock gates 0.620 mW. The release 1.1 block was not measured by kind
of cell, so which of these grew was not settled in this run.

Project checks of the same make
===============================

``make signoff`` ran its other steps on the ECO block: 6 passed, 2 failed
(``signoff-run`` as above, and ``check-views``).

.. code-block:: text

   CHECK four_state PASS 0 unknown samples in 815 cycles
   CHECK scan_shift PASS 8 chains of 1399 to 1400 flops
   targets: MISS clk spread at most 45 ps at SS: 224.9 ps at u_matcher.range_queue_ram\[1\].u_queue.u_macro
            to 327.7 ps at u_builder.slot\[63\].queue$_DFF_P_, spread 102.9 ps over 10614 registers and SRAMs
   targets: PASS SLVT at most 35% of cells: 5720 of 56347 cells, 10.2%
   targets: MISS hold cells at most 1,500: 3875 hold cells
   targets: MISS scan hop wire at most 1.5 times the stitched order: ... ratio 2.42, 8 chains
   targets: PASS outline 2:1: 286.740 x 143.370 um, ratio 2.0000
   CHECK targets PASS 10 targets met, 3 listed misses
   hold_cells: 3875 hold cells: 3873 HB4xp67_ASAP7_75t_R, 2 BUFx2_ASAP7_75t_R
   CHECK hold_cells PASS 3875 hold cells in 5 classes
   CHECK abstract_pins FAIL (the outline and pins moved with the die, as above)
   view_timing: FAIL wr    output setup flat    480.13 ... model    490.08 difference   +9.95  wr_data[2]
   view_timing: FAIL wr    output setup flat    511.71 ... model    530.32 difference  +18.61  wr_data[218]

The targets check read the list of missed targets written during the run.
The view check found the late models of the write link's outputs optimistic
at SS and TT by 10.0 and 18.6 ps in both modes (two pairs of six passed, FF
in both modes), where release 1.1 agreed within 1.3 ps. The cause was not
traced in this run.

Copies of the clock gates
=========================

Variant NS ran the clock-tree stage of variant H (4 threads, same placement
and scripts) with no gate copied (``CLOCK_GATE_SPAN`` above the die's size).
Counted in each ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Variant
     - Clock gates
     - Clock buffers (``BUFx12f``)
     - Hold cells
     - ``clk`` at SS, stage report (ps)
   * - H, copies at 60 um
     - 437
     - 1,926
     - 3,620
     - 254.0 to 308.5
   * - NS, no copies
     - 223
     - 1,559
     - 3,483
     - 240.4 to 324.1

The copies narrow the tree by 29 ps but add 214 gates and 367 buffers that
toggle every cycle, and 137 hold cells rather than removing any. A buffer of
the ungated tree drew 13.8 uW in this build against 0.05 uW for a hold cell,
so the flow now makes no copies (``CLOCK_GATE_SPAN = 0``). Its power was not
measured in this session.

The head's flow to global route
===============================

The head at commit 5b8ae7c (the outline of release 1.0, the balancing of
variant H, no gate copies) ran from synthesis to global route on 8 threads
in a build folder of its own:

.. code-block:: text

   outline: die 286.200 x 143.100 um, core 284.040 x 140.940 um, 522 rows, 52.1% estimated utilization
   clock: cfg_clk mean 323.1 -> 284.0 ps at SS against 291.4 ps
   clock: 5 SRAMs clocked early
   scan_order: after all chains, 1645 of 11186 flop hops change leaf, 40292 um
   4_cts.odb: 1,556 clock buffers, 223 clock gates, 3,287 hold cells
   report: grt: global route overflow 0
   report: grt: setup WNS     -0.7 ps   TNS       -1.0 ps      (SS)
   report: grt: hold  WNS    -44.0 ps   TNS    -1301.9 ps      (FF)
   report: grt: latency clk     10604 registers  min  266.7  mean  298.1  max  351.5 ps   (SS)
   report: grt: latency cfg_clk   594 registers  min  326.6  mean  330.9  max  342.7 ps   (SS)

The resizer's own line read 718 hold buffers inserted; the database holds
3,287, so that line counts only part of the repair. Without the gate copies
the latest ``clk`` register comes at 351.5 ps at SS at global route, over the
specification's 350 ps, where the first full build with copies read 332.5 ps
at the same stage and 327.7 ps routed. The copies therefore hold the
insertion delay inside its limit, at the cost in clock buffers above.

The same run with ``CLOCK_GATE_SPAN=100`` given to make, from the same
placement, copied 75 gates (69 split):

.. code-block:: text

   4_cts.odb: 1,658 clock buffers, 298 clock gates, 3,270 hold cells
   report: grt: global route overflow 0
   report: grt: setup WNS      0.4 ps   TNS        0.0 ps      (SS)
   report: grt: hold  WNS    -20.3 ps   TNS     -120.1 ps      (FF)
   report: grt: latency clk     10604 registers  min  272.4  mean  291.5  max  319.7 ps   (SS)
   report: grt: latency cfg_clk   594 registers  min  341.7  mean  345.9  max  356.5 ps   (SS)

It keeps the latest register 30 ps inside the limit with 102 buffers more
than no copies and 268 fewer than copies at 60 um, so the flow now copies at
100 um. Neither run went past global route.

Open after this build
=====================

- Power: 58.489 mW against 57.241 mW for release 1.1, and 14.14 mW without
  the SRAMs against 12.88 mW, both higher where the release must be lower.
  Hold cells draw 0.21 mW in all, so the gain must come from the clock tree,
  whose buffers draw 4.9 mW; the 1.1 block is to be measured by kind of cell
  the same way.
- The outline, now fixed, and the balancing change have been run to the
  clock tree and global route only (the build that follows this record).
- The write link's output models.
- The ECO's stops on kept pins without access.
