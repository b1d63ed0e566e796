=================================
Clock power of release 1.2
=================================

The first full build of the 1.2 flow drew 58.489 mW at TT on the workload,
1.25 mW over release 1.1 (run record "First full build of the release 1.2
flow"), and its hold cells drew only 0.21 mW of it. This record finds where
the clock tree's power goes, and holds the runs that decided the leaf sizing
of commit e2ed958.

Where the clock power goes
==========================

Every clock cell of that build's ECO database was classed by the loads of its
output net (a one-off OpenROAD session over ``eco/6_final.odb``), and its power
taken from sign-off's ``power/instances.tsv`` of the same build (TT, the
workload):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
   * - ``BUFx12f`` driving registers (leaves)
     - 1,145
     - 1.108
     - 1.033
     - 0.015
   * - ``BUFx12f`` driving buffers, gates or SRAMs
     - 454
     - 0.572
     - 0.795
     - 0.005

The leaves clock 9.0 registers each on average: 642 of them drive four to
seven, 300 eight to eleven, and 78 more than 28. The tree builder takes its one
buffer, ``BUFx12f``, for every leaf, and half of a leaf's power is drawn inside
that buffer, every cycle. Its input pin of about 2 fF also loads the level
above.

The same session then swapped the 518 buffers that drive only registers for
smaller SLVT buffers and read the power again with the build's SPEF and
activity (the parasitics kept, so the figures show the cells alone):

.. list-table::
   :header-rows: 1

   * - Leaf cell
     - Leaves, internal (mW)
     - Leaves, leakage (mW)
     - Level above, switching (mW)
   * - ``BUFx12f`` (as built)
     - 0.696
     - 0.038
     - 1.086
   * - ``BUFx8``
     - 0.443
     - 0.022
     - 1.039
   * - ``BUFx6f``
     - 0.327
     - 0.019
     - 1.050
   * - ``BUFx4f``
     - 0.221
     - 0.013
     - 1.044

A leaf in ``BUFx4f`` saves about 1.0 uW, and one in ``BUFx6f`` about 0.8 uW.

Slew and arrival of smaller leaves
==================================

On the clock-tree database of the head (commit 5b8ae7c with gate copies at
100 um, the build of the run record's section "The head's flow to global
route"), a one-off session at SS with the placement estimate swapped every one
of the 1,250 leaves that drive registers and no SRAM:

.. list-table::
   :header-rows: 1

   * - Leaf cell
     - Sink slew, median / largest (ps)
     - Register arrival, 1st percentile / median / largest (ps)
   * - ``BUFx12f`` (as built)
     - 14.8 / 59.2
     - 287.6 / 302.9 / 363.3
   * - ``BUFx8``
     - 20.3 / 64.7
     - 276.7 / 297.2 / 373.0
   * - ``BUFx6f``
     - 20.6 / 67.4
     - 269.9 / 292.5 / 366.1
   * - ``BUFx4f``
     - 27.9 / 94.2
     - 280.5 / 304.5 / 379.7

The largest arrivals of this table include the ``cfg_clk`` registers. A
smaller leaf is slower itself but unloads its parent, so the median barely
moves; the wide leaves break the 60 ps slew limit in a small cell. The leaves
are therefore sized one by one, to the smallest cell that keeps their sinks'
slew within a bound, ahead of the flow's balancing.

The same session also sized every level of the tree in that way (30 ps): the
median register came 60 ps earlier and the latest ones stayed, which would
move every port's timing and leave the balancing a spread of 180 ps. Only the
leaves are sized.

Variants at the clock-tree stage and global route
=================================================

Both ran from the head's placement in build folders of their own, ``make
cts`` and the flow's global-route report, on 4 (V1) and 3 (V2) threads. The
power figure is the clock group of ``report_power`` at TT on each
``4_cts.odb`` with the placement estimate and a default input activity of
0.1: a comparison between the variants, not the workload's power.

.. list-table::
   :header-rows: 1

   * - Variant
     - ``BUFx12f`` in ``4_cts.odb``
     - Clock group at TT (mW)
     - Hold cells
     - ``clk`` at SS (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Head (5b8ae7c, gate copies at 100 um), 8 threads
     - 1,657
     - 8.16
     - 3,270
     - 272.4 to 319.7 (global route)
     - +0.4 (global route)
     - -20.3 (global route)
   * - V1: leaves sized, ``CLOCK_LEAF_SLEW`` = 30
     - 607
     - 6.79
     - 3,185
     - 273.0 to 330.0 (global route)
     - +0.2 (global route)
     - -45.7 (global route)
   * - V2: the tree builder given all four cells (``-buf_list``)
     - 447
     - 6.49
     - 3,328
     - 285.0 to 346.9 (clock-tree stage)
     - -29.2, TNS -6,467 (clock-tree stage)
     - not run

V2's builder used the smaller cells in its upper levels as well (its leaves were
then sized by the flow: 787 ``BUFx4f``, 211 ``BUFx6f``, 20 ``BUFx8``, 37 left) and clocked the latest
register 3 ps inside the 350 ps limit at the clock-tree stage, with setup
missed on many paths; it was stopped before global route. V1 keeps the
builder's tree, sizes 1,058 of its 1,247 leaves down (802 ``BUFx4f``, 225
``BUFx6f``, 31 ``BUFx8``; 189 stay ``BUFx12f``) and ends the balancing at 267.0
to 309.1 ps, against 264.3 to 307.7 ps for the head. Its hold misses at global
route lie on the inputs of one drain SRAM, whose early driver's wire came out
longer at global route than at the placement estimate; the ECO repairs hold on
the routed block. V1 became the flow (commit e2ed958).

Release 1.1 and the builds of 1.2 by kind of cell
=================================================

Release 1.1 was built again from commit 82b34d9 in a build folder of its own
(``make eco-1.1 synth-1.1 rtl-1.1``, 8 threads), and ``signoff run
signoff/tme_1_1.toml --only power`` on it gave 57.241 mW, the figure of its
release run. Each instance of the sign-off power table (TT, the workload) was
classed by its cell and, for buffers, by whether it drives a clock net (a
one-off session over each ECO database):

.. list-table:: Power by kind of cell (mW; count in brackets)
   :header-rows: 1

   * - Cells
     - Release 1.1
     - First full build (afc7a61)
     - Build of e2ed958
     - Build of 652645b
   * - registers and latches
     - 5.266 (11,198)
     - 5.252 (11,198)
     - 5.277 (11,198)
     - 5.293 (11,198)
   * - clock buffers
     - 3.836 (1,589)
     - 4.937 (1,936)
     - 3.847 (1,678)
     - 3.439 (1,679)
   * - clock gates
     - 0.132 (223)
     - 0.281 (437)
     - 0.184 (298)
     - 0.191 (298)
   * - hold cells
     - 0.249 (6,009)
     - 0.211 (3,875)
     - 0.192 (3,535)
     - 0.194 (3,606)
   * - other logic
     - 3.399 (38,741)
     - 3.458 (39,227)
     - 3.415 (39,057)
     - 3.420 (39,057)
   * - SRAM instances
     - 24.359
     - 24.351
     - 24.337
     - 24.338
   * - sign-off total
     - 57.241
     - 58.489
     - 57.253
     - 56.875

The SRAMs' total in sign-off's figures (44.36 mW in 1.1) adds their macro
models' power to the instance table. The first full build's 1.25 mW over 1.1
lay in the clock buffers (+1.10 mW: 347 more, from the gate copies at 60 um,
the balancing's leaf splits, strip branch and SRAM drivers) and the copied
clock gates (+0.15 mW). Copies at 100 um and the sized leaves (build of
e2ed958, below) brought the clock buffers back to 1.1's power with 89 more of
them, and the hold cells' power fell by a quarter.

The build of e2ed958
====================

``make signoff`` of commit e2ed958 (the head with sized leaves) ran on 8
threads from the clock tree, on the placement of the head's own build
(commit 5b8ae7c; the stages up to placement read nothing that changed since).
Sign-off gave SIGNOFF FAIL (27 passed): ``rebuilt`` (its views are not
committed), ``goals`` (power 57.253 mW against at most 57.24) and ``record``
(cell area 8,665.5 um2 against 8,996.5 recorded, more than 2% apart).

.. code-block:: text

   figures: ... die_area_um2=40955 core_area_um2=40033 cell_area_um2=8665.5 wire_length_um=5.2907e+05
            power_mw=57.253 period_ns=1.176 setup_slack_ns=0.051872 hold_slack_ns=0.001241 ...
   goals:   power_mw 57.253 (at most 57.24) FAIL, placed_cells 55766 (at most 57759),
            setup_slack_func_SS_ns 0.051872 (at least 0.0468)
   targets: MISS clk spread at most 45 ps at SS: 223.8 ps at u_tags.bank\[2\].u_bank.u_macro
            to 312.1 ps at u_builder.out_data\[2\]$_DFFE_PP_, spread 88.3 ps over 10614 registers and SRAMs
   targets: MISS hold cells at most 1,500: 3535 hold cells
   targets: MISS scan hop wire at most 1.5 times the stitched order: ... ratio 2.45, 8 chains
   targets: PASS SLVT at most 35% of cells: 5267 of 55440 cells, 9.5%
   CHECK abstract_pins PASS 4 items as in the release
   view_timing: FAIL tex   input  setup flat    151.90 (   151.90 without credit) model    146.72 difference   -5.18  tex_ret_ctx[48]

Without the SRAMs the block drew 12.916 mW (57.253 less 44.337 mW), against
12.882 mW for release 1.1: both power figures missed by 12 and 34 uW. The
ECO rerouted 4,292 nets and kept 53,669 of 53,859 kept wires equal; its route
stopped twice on DRT-1231 (one pin each time, neither near a new or moved
cell) and passed in its third session, 65 min from repair to GDS, where make
allowed three sessions. The view check found one figure 0.18 ps over its 5 ps
bound: ``tex_ret_ctx[48]`` at SS drives a single hold cell 37 um from its
pin, with 104.5 ps of slew at the port, and the model's setup was 5.18 ps
pessimistic there (4.75 at TT, 4.36 at FF); ``check-abstract-pins``, which the
failed view step left out, passed when run alone on the same build.

Upper buffers sized, and leaves up to 40 ps
===========================================

The power session of the build of e2ed958 (its SPEF and activity, the cells
alone swapped) put its 392 upper clock buffers, those that drive only
buffers, at 0.145 mW less as ``BUFx8`` and 0.204 mW less as ``BUFx6f``; its
298 clock gates at 7 uW less as ``ICGx2``, and all ``BUFx6f`` at 39 uW less as
``BUFx4f``. Three builds of ``make signoff`` (8 threads, from the clock tree on
the same placement) sized the upper buffers bottom-up after the leaves, and
each was stopped at the clock-tree stage on the arrivals that its log printed
(SS, placement estimate):

.. list-table::
   :header-rows: 1

   * - Commit
     - Rule for an upper buffer
     - Upper buffers sized
     - ``clk`` before balancing (ps)
     - ``clk`` after balancing (ps)
   * - e2ed958 (leaves only, for comparison)
     - none
     - none
     - 238.3 to 320.9, median 282.9
     - 267.0 to 309.1
   * - 81c6210
     - smallest with 30 ps of slew at its loads
     - 289 ``BUFx6f``, 17 ``BUFx8``, 80 kept
     - 241.7 to 343.4, median 296.4
     - 280.5 to 336.7 (110 nodes delayed)
   * - 4cec070
     - as above, and its loads' inputs at most 1 ps later
     - 278 ``BUFx6f``, 108 kept
     - 241.7 to 343.4, median 296.4
     - 280.5 to 337.6 (121 nodes delayed)
   * - 65947f0
     - as above, measured at its loads' outputs
     - 211 ``BUFx6f``, 175 kept
     - 241.7 to 341.0, median 295.2
     - 278.9 to 337.6 (83 nodes delayed)

In the build of e2ed958 the latest register came 21 ps later at global route
than after balancing (330.0 against 309.1 ps), which would put these trees at
the 350 ps limit,
and the balancing delayed three to four times as many nodes. A one-off
session on the balanced clock-tree database of e2ed958 sized its upper
buffers by the same rules and found the registers 55 ps earlier on average,
with the latest one unmoved; the flow's own order (sizing before the
balancing, with the builder's delay chains still in place) gave the later
arrivals above, and that difference was not traced further. The upper buffers
keep ``BUFx12f`` (commit 652645b), and the leaves may take up to 40 ps of slew
at SS, well inside the 60 ps limit.

The build of 652645b
====================

``make signoff`` of commit 652645b (leaves up to 40 ps, upper buffers in
``BUFx12f``) ran on 8 threads from the clock tree on the same placement, in a
checkout of that commit of its own. Its leaves took
1,022 ``BUFx4f``, 135 ``BUFx6f``, 62 ``BUFx8`` and kept 28 ``BUFx12f``; the
balancing ended at 271.6 to 314.2 ps at SS. The setup repair after the tree
took 1,053 s (80 s in the build of e2ed958): 7,095 endpoints missed setup
before it, against 3,964, and the worst of them for most of that time was a
clock gate's test enable (-64.3 ps). At global route
setup was -0.5 ps at SS, hold -42.4 ps at FF, ``clk`` 277.5 to 341.2 ps at SS,
no overflow. Sign-off gave SIGNOFF FAIL (27 passed): ``slack``, ``rebuilt``
(views not committed) and ``record`` (cell area and wire length more than 2%
under the recorded figures).

.. code-block:: text

   figures: ... cell_area_um2=8648.8 wire_length_um=5.2911e+05 power_mw=56.875
            period_ns=1.176 setup_slack_ns=0.056566 hold_slack_ns=-0.007974 ...
   slack:   hold/func/FF -0.007974 ns (at least 0), tex_rpt_tag[480] to u_tags.in_tag[480]$_DFF_P_/D;
            4 of 24472 endpoints miss, by 0.0249 ns in all
   slack:   hold/shift/FF -0.005973 ns, the same path; 4 of 24472 endpoints miss
   goals:   power_mw 56.875 (at most 57.24), placed_cells 55838 (at most 57759),
            setup_slack_func_SS_ns 0.056566 (at least 0.0468): all passed
   targets: MISS clk spread at most 45 ps at SS: ... spread 97.2 ps over 10614 registers and SRAMs
   targets: MISS hold cells at most 1,500: 3606 hold cells
   targets: MISS scan hop wire at most 1.5 times the stitched order: ... ratio 2.45, 8 chains
   targets: PASS SLVT at most 35% of cells: 5375 of 55512 cells, 9.7%
   CHECK view_timing PASS 20 slacks, setup and hold within 5.0 ps   (each of the six pairs)
   CHECK abstract_pins PASS 4 items as in the release

Power fell to 56.875 mW, 0.366 mW under release 1.1, and to 12.537 mW without
the SRAMs (56.875 less 44.338), 0.345 mW under 1.1's 12.882 mW. The clock
buffers drew 3.439 mW against 3.836 mW in 1.1.

Hold missed at FF on four texture-link inputs (``tex_rpt_tag[477]`` to
``[481]``), each a port, an input buffer and the register, with no hold cell.
The ECO's repair reported +8.4 ps as the worst hold slack at FF left after
it, on the base block's parasitics; its timing of the routed, extracted ECO
read -8.4 ps on these four, and the flow repairs no hold after that. The capture register's clock comes
25 ps after the reference register that the port's budget counts from
(191.0 against 166.0 ps at FF). The SDC takes that register from
``at_mean_arrival``, the register nearest the mean arrival at every corner
that the session holds, and sign-off, one corner a session, names a
different one at each corner (FF ``u_builder.line[1].slot[2].value[4]``, TT
``u_sequencer.queue[0].target[3]``, SS ``u_builder.slot[59].address[18]``).
That choice explains the miss. One-off OpenSTA sessions with the flow's SDC
and SPEF read this path at FF as follows:

.. list-table::
   :header-rows: 1

   * - Block
     - Corners loaded
     - Reference register chosen
     - Hold slack at FF (ps)
   * - base block, before the ECO
     - slow and fast, as the ECO's sessions
     - ``u_builder.slot[23].address[12]``
     - +18.43
   * - base block, before the ECO
     - fast alone, as sign-off
     - ``u_builder.line[1].slot[2].value[4]``
     - -7.97
   * - ECO block
     - slow and fast
     - ``u_builder.slot[35].address[5]``
     - -8.40

The ECO's repair timed the port paths against a reference register that a
two-corner session chooses, and sign-off times them against the one that each
corner chooses alone, 26 ps apart at FF on this path. With the sized leaves
no register lies near the mean at both corners, so the choice moves. The port
paths need their hold repaired against sign-off's choice at each corner. A
trial in a one-off two-corner session took, for each loaded corner, the
register nearest that corner's own mean (through the SDC helper's
``::clock_arrival`` procedures) and added the ports' minimum delays from it:
at FF it chose ``u_builder.slot[58].queue``, not sign-off's register, and the
path kept +18.5 ps. The FF arrivals of a two-corner session therefore do not
rank the registers as a session of the fast corner alone does, and the repair
of the port paths has to run in a session that holds the fast corner alone.
That change was not made in this session, and no flow file was changed for
it. The ECO's route
stopped three times on DRT-1231, each time on a scan-enable pin (``SE``) of
a kept register, and passed in its fourth session: 4,352 nets rerouted,
53,659 of 53,871 kept wires equal, 72 min from repair to GDS.

What was not run
================

- V2 did not reach global route, and neither variant was routed.
- The builds of 81c6210, 4cec070 and 65947f0 were stopped at the clock-tree
  stage; their power was not measured.
- The build of 652645b reused the placement of 5b8ae7c and was not a clean
  checkout with an empty build folder; its views were not committed.
- The power figures of the variants' table are estimates.
