==========================================
Clock tree balanced at the port and strip
==========================================

Stage reached: GDS (``make finish``) in a work folder of its own, from the
placed database of the first routed pass (flow of commit 41947e5, whose
placement inputs are unchanged), with the tree and routing scripts of commit
edc2503 except that hold repair still used ``BUFx2`` alone. The grid is the
first pass's grid.

Cause
=====

The first routed pass landed ``clk`` between 246 and 358 ps at SS (middle
latency) and its latest register at 368.7 ps nominal. A trace of every clock
pin of that block back to the port showed three causes::

    clkbuf_leaf_107_clk_regs (253.9, 8.4) <- clkbuf_4_10_0_clk_regs (225.5, 71.8)
    strip 1,347 registers  mean 350 ps  rest 9,277 registers  mean 318 ps  (late, derated)

- The port wire. The specification drives ``clk`` with a ``BUFx2``, which took
  68 ps at SS to drive the wire from the north pin to the root buffers.
- The south strip. The registers below the tag banks hung on leaves that
  level-4 buffers in the middle of the die drove over the banks, about 60 um
  away, so they came about 30 ps after the rest once routed.
- Shallow gates. Leaves behind the matcher's and the builder's shallow clock
  gates came up to 50 ps early.

Routing also put the trunk on M4 to M7 while the tree was estimated on M6 and
M7, and the builder's slot registers had wide clusters with 85 ps of clock slew
at TT.

Fix
===

``clock_balance.tcl`` runs in the clock-tree stage after the SRAMs are hung on
the tree. It puts a ``BUFx12f`` at the ``clk`` pin, moves the strip's 37 leaves
to a branch along the strip taken from the register tree's root (it landed
within 4 ps of the rest, so no delay buffer was needed), and delays every leaf
more than 25 ps early by buffers whose delay it measures first (13.8 ps; 55
leaves, 29 buffers)::

    clock: mean clk arrival 267.9 ps at SS before balancing
    clock: strip branch of 37 leaves from clknet_0_clk_regs with 0 delay buffers, strip 285.3 -> 271.4 ps, rest 267.7 ps
    clock: one delay buffer adds 13.8 ps
    clock: 55 early leaves delayed by 29 buffers, mean clk arrival 269.3 ps at SS

Register clusters span at most 30 um. ``route_layers.tcl`` holds the 60 trunk
nets to M6 and M7 and routes the 1,481 nets of the gates' subtrees as signals,
so the slot gates' subtrees no longer crowd M6. The scan chains are then
ordered by leaf (runs/scan_order.rst).

Figures
=======

Flow stage reports, one corner a session (latency is the middle of early and
late arrival, min / mean / max over the core registers).

.. list-table::
   :header-rows: 1

   * - stage and corner
     - first pass
     - this run
   * - clock tree, SS latency ``clk``
     - 255 / 304 / 341
     - 238 / 269 / 302
   * - clock tree, FF latency ``clk``
     - 149 / 183 / 225
     - 149 / 172 / 199
   * - clock tree, hold after repair SS / FF
     - -3.8 / -52.4
     - +31.8 / +11.8
   * - hold buffers after the tree
     - 6,474 (repair stopped short at FF)
     - 9,983 (``BUFx2``); 5,800 with the HB cells
   * - global route, SS latency ``clk``
     - 275 / 331 / 393
     - 243 / 277 / 320
   * - global route, FF latency ``clk``
     - 165 / 205 / 276
     - 155 / 179 / 216
   * - global route, ``cfg_clk`` at SS
     - 409 to 421
     - 354 to 365
   * - global route, setup WNS SS
     - +0.6
     - +0.2
   * - global route, hold WNS SS / FF
     - -16.6 / -65.6 (TNS -8,330)
     - +24.3 / -6.4 (TNS -28)
   * - global route overflow
     - 0
     - 0 (after extra iterations)

The HB figure is from a second clock-tree run on the same placement with the
kit's RVT delay cells ``HB1xp67`` to ``HB4xp67`` freed for hold repair, which is
now in the flow: 5,800 hold buffers, setup -2.9 ps and hold +14.7 ps at the end
of the stage (both corners in one session).

Global routing needed extra iterations to reach 0 overflow (9.7 minutes), and
its wire grew from 628,019 to 663,612 um, mostly from the ordered scan chains.

After detailed routing (0 router violations) the flow's final report read::

    report: final: setup WNS    -17.0 ps   TNS      -54.2 ps
    report: final: hold  WNS      7.7 ps   TNS        0.0 ps
    report: final: latency clk     10604 registers  min  228.3  mean  260.0  max  303.5 ps
    report: final: latency cfg_clk   593 registers  min  330.9  mean  335.4  max  342.8 ps
    report: final: corner fast
    report: final: hold  WNS    -15.1 ps   TNS      -39.5 ps
    report: final: latency clk     10604 registers  min  143.8  mean  168.1  max  205.8 ps

The setup miss there is on ``scan_en`` into the SE pins, which the flow's
constraints leave free and sign-off's func mode holds at 0. Sign-off's slack,
clocks and electrical checks on this block (no ECO) then gave:

.. list-table::
   :header-rows: 1

   * - item
     - first pass
     - this run
   * - setup func SS
     - +19.5 ps
     - +1.9 ps (``u_builder.cmd_queue`` to the drain SRAM's ``wd_in``)
   * - hold func SS / TT / FF
     - -13.1 / -42.0 / -60.4 ps (437 endpoints at FF)
     - met / -3.9 / -15.1 ps (5 and 47 endpoints)
   * - hold shift SS / TT / FF
     - -49.7 / -52.6 / -60.4 ps
     - -41.8 / -44.2 / -49.8 ps, on ``cfg_*`` inputs, which func mode times on ``cfg_clk``
   * - port skew at FF
     - 65.8 ps (53 of 1,418 registers over 58.8)
     - 25.9 ps, none over
   * - clock-pin slew at TT
     - 85.2 ps on 64 pins
     - 93.0 ps on 120 pins (the builder's slot leaves and the SRAM leaves)
   * - data slew over 0.32 ns
     - 12 pins, 0.332 ns
     - none, worst 0.309 ns

The clock slew led to the leaf splitting of commit 245605b. The setup loss
on the drain SRAM's data inputs and the shift-mode hold on the ``cfg_*``
inputs are left to the ECO stage. Not checked on this run: IR drop (old
grid), DRC, LVS and the rest of sign-off.
