================================
Narbonne-TME block specification
================================

The tile-mapping update engine (block ``tme``) sits in the memory-management
partition of the GPU. It applies batched MAP and UNMAP commands for 64 KB tiles
to the page tables, invalidates the 16 texture translation caches by virtual
range, and uses fences to order both against sampling that is still in flight.
The chip holds two engines, one for each half of the die.

The block is closed flat on ASAP7 with a seven-layer stack (M1 to M7), derived
from the installed kit by removing M8, M9 and their vias. The core clock runs at
850 MHz (1.176 ns) at SS, 0.63 V, 100 C. The block holds ten SRAM macros and
about 50,000 placed instances.

You will find the ports, the command word and the registers in the
Narbonne-TME interface specification. This document is the plan of the block.

Units and data flow
===================

Commands enter on the west edge, PTE lines leave on the north edge, and the
texture links sit on the south edge. Each unit is a separate module under
``tme``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Command intake and sequencer
     - ``tme_intake``, ``tme_sequencer``
     - Registers the 128-bit command link and writes the command into the
       graphics or async compute queue (``cmd_queue`` selects). Decodes the
       queue heads, arbitrates round-robin between the queues at command
       boundaries and enforces the ordering rules below.
   * - PTE builder and write combiner
     - ``tme_builder``
     - Expands MAP and UNMAP into four 64-bit PTEs a cycle, merges them into
       512-bit lines with byte enables, queues closed lines in the drain
       buffer and sends them as 256-bit beats. A beat with no byte enabled is
       skipped.
   * - Shadow-tag store
     - ``tme_tags``
     - Mirrors the 2,048 entries of the texture caches as 32-bit tags, eight
       to a row, and applies fill and evict reports by read-modify-write.
       Runs the clear walk after a core reset.
   * - Range matcher
     - ``tme_matcher``
     - Holds pending ranges, loads up to ``RANGES_PER_PASS`` of them into a
       pass, sweeps the four banks together and compares 32 tags a cycle.
   * - Invalidate broadcaster and fence tracker
     - ``tme_broadcast``, ``tme_fence``
     - Turns hit masks into texture-link invalidates, tracks pass completion,
       keeps the 16 per-context retire counters and completes fences.
   * - Configuration
     - ``tme_cfg``
     - AXI4-Lite slave on ``cfg_clk`` with the page-table bases, enables,
       status and interrupt.
   * - Clock divider
     - ``tme_clkdiv``
     - Makes ``cfg_phase`` and, through a clock gate, ``cfg_clk``.

``RANGES_PER_PASS`` is a parameter of ``tme`` between 1 and 4. It was planned
at 2 and is set to 1 after trial synthesis, which brings the placed cell count
nearest the estimate (49,758 cells at 1 and 57,503 at 2). A pass then carries
one range, so the engine retires one range each 64-cycle sweep without report
traffic.

Memories
========

The SRAMs sit behind wrappers (``tme_sram_256x128``, ``tme_sram_64x256``,
``tme_sram_128x64``). The macros are single-port, have no write mask, and give
read data one cycle after the address. The kit has no usable simulation model
for ``fakeram7_64x256`` and ``fakeram7_128x64``, so the project keeps a
behavioural model of each of the three macro types in ``tb/models``. Sizes are
those of the kit LEFs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 20 12 12 10

   * - Memory
     - Unit
     - Macro
     - Words x bits
     - Size (um)
     - Count
   * - Command queues (graphics, async compute)
     - ``tme_intake``
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.0
     - 2
   * - Drain buffer (low and high line halves, 64 lines)
     - ``tme_builder``
     - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.8
     - 2
   * - Shadow-tag banks 0 to 3
     - ``tme_tags``
     - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.8
     - 4
   * - Range queues (graphics, async compute)
     - ``tme_matcher``
     - ``fakeram7_128x64``
     - 128 x 64
     - 16.72 x 21.6
     - 2

A range entry uses 58 of its 64 bits (context, lower and upper tile). The
address and PTE enables of each drain line are kept in registers beside the
drain buffer.

Tag addressing
==============

Entry ``e`` (0 to 127) of texture cache ``c`` (0 to 15) is stored in bank
``c[1:0]``, row ``{c[3:2], e[6:3]}``, slot ``e[2:0]``. A tag is 32 bits wide
and holds a valid bit, the context (4 bits) and the tile number (27 bits).

The 32 tags of one row across the four banks are compared in lanes numbered
``8*b + slot``. Lanes 0 to 15 serve banks 0 and 1, and lanes 16 to 31 serve
banks 2 and 3. Each lane compares its tag with each loaded range (lower
bound, upper bound, context, valid) and ANDs the result in one cycle.

Row ``r`` of the four banks holds one row of each of the caches ``4*r[5:4]``
to ``4*r[5:4]+3``. A row read therefore produces at most one invalidate for
each texture link, carried as a group (``e[6:3]``) and an eight-bit slot mask.
The hit slice of bank ``b`` only feeds the four links with ``c[1:0] = b``, so
it never has to cross the die.

Sweeps and report slots
=======================

A pass reads row ``r`` of all four banks in cycle ``r`` when no report
contends, so one sweep takes 64 cycles. The path from a row read to the first
texture-link invalidate is four cycles (bank read, tag register, compare and
hit register, link output register). The limit is six.

Sweep reads and report updates share the banks. A report costs its bank one
read and one write. Reports are applied in report slots that all four banks
take together, one read-modify-write in each bank, and at least one sweep read
follows every report slot. Each link has a report queue of four entries, and
``tex_rpt_ready`` of that link falls when its queue is full.

Ordering and hazards
====================

Command queues
--------------

Commands of one queue complete in order as seen through fences. The two queues
are independent except where they share a unit. Each command carries the
page-table base of its context, captured when the sequencer dispatches it, so
a configuration reset or a new base cannot redirect work already dispatched.

Write combining
---------------

Each queue has its own open line in the builder. PTEs of consecutive MAP and
UNMAP commands of one queue that fall into the same line are merged, and a
later PTE for a tile replaces the earlier one. The open line of a queue is
closed when one of the following holds:

* the next command of that queue is not a MAP or UNMAP into the same line,
* that queue is empty,
* the engine-enable bit (``CONTROL.ENABLE``) is 0, in which case no further
  MAP or UNMAP is dispatched and every open line is closed at once.

The third rule was added after the second review of the plan. Without it, a
dispatched PTE could wait in an open line for as long as the engine stays
disabled. A closed line leaves as a low beat and then a high beat, and each is
sent only if it has an enabled byte. Beats of one queue leave in the order in
which their lines closed. Beats of the two queues may interleave in any order.

Invalidate passes
-----------------

An INVALIDATE of queue ``q`` names a context, an inclusive tile range and a
retire target. The sequencer dispatches it only when every PTE write of
earlier commands of ``q`` has been accepted on the write link and the retire
counter of its context has reached the target. Its range then enters the range
queue of ``q``, and later commands of ``q`` may be dispatched.

A pass loads its ranges as soon as a range waits and no other pass runs, and
stops report intake from then until it starts. It takes up to
``RANGES_PER_PASS`` ranges, oldest first, from the range queue served first and
then from the other. The queue served first alternates at every pass. A range
that arrives later waits for the next pass. The pass starts once every report
already accepted has been written to its bank. A tag hits when it is valid, its
context equals the range context and its tile lies within the bounds.

A pass is active from its start through the cycle of its last row read. Every
fill that a link accepts in that time is compared with the ranges of the pass
as it is taken, and a hit is sent to its cache as an invalidate. This includes
a fill taken at the edge that ends the read of its own row, because the sweep
has read that row without it. Later fills are not compared and the pass does
not wait for them, so a report stream cannot hold a pass open. A pass is
complete when its last row has been read and every invalidate from the sweep
and from the compare has left the port.

Reports of one link are written to the banks in the order in which they were
taken. On each link, sweep invalidates have priority over invalidates from the
compare. A compare invalidate waits in a small queue of its link, and report
intake of that link stops while the waiting invalidates could overflow.

The shadow store may hold tags that a cache has already dropped, because a
stale tag costs only a redundant invalidate. It must never lack a tag that a
cache holds.

The retire target of INVALIDATE was added after the second review. A fill
whose page walk read a PTE before the UNMAP write was accepted can be reported
after the pass has swept its row and completed, so the cache keeps a stale
translation while the fence behind it is released. The target closes this
case together with a rule for the texture caches, which retire a sample only
after the fill report of every entry that the sample used has been accepted.
When the counter reaches the target, every fill used by the counted samples
has therefore been taken, and it is either in the store before the pass starts
or compared during the pass.

The fix covers only fills that a counted sample used. A fill that read the old
PTE for a prefetch or for a sample outside the target, and that is reported
after the pass, can still leave a stale translation. The Narbonne-TME
integration notes forbid such fills (Texture units, Driver).

Fences and retire counters
--------------------------

A FENCE names a context and a retire target. It completes when every earlier
command of its queue is complete (all PTE writes of a MAP or UNMAP accepted,
the pass of an INVALIDATE complete) and the retire counter of its context has
reached the target. The queue dispatches nothing after a FENCE until the FENCE
completes. Completions are counted per queue in ``tme_fence``, which only
``rst_n`` clears, and ``tme_cfg`` raises ``cfg_irq`` from these counts.

The retire counters (16 contexts of 16 bits) count all retires in each
cycle. After the second review they were taken out of the core reset, together
with the registers that capture the retire inputs, because a core reset in the
middle of traffic would otherwise lose retires and leave pending targets
unreachable or wrong. A counter is cleared only by a write to
``RETIRE_CLEAR``, one context at a time if needed. Software clears all
counters after power-up before relying on them.

Clock crossings
---------------

Signals between the two clock domains are levels or counts held in the
sending domain, never one-cycle strobes. A request from the configuration
domain that the core acts on (``RETIRE_CLEAR``) is taken in exactly one core
cycle, the one in which ``cfg_phase`` is high.

Protocol models
---------------

The message protocol (reports, invalidates, retires and fences) and the sweep
and read-modify-write pipeline are model-checked in Murphi. The models, what
they decided and what they leave out are described in Narbonne-TME protocol
models. Each counterexample becomes a testbench case.

Clocks
======

The core clock ``clk`` enters on port ``clk`` with a period of 1.176 ns.
``tme_clkdiv`` holds the core-domain register ``cfg_phase``, which toggles in
each core cycle and drives the enable of a clock gate (``tme_clock_gate``,
an ICG cell) on ``clk``. The gate output is ``cfg_clk`` with a period of
2.352 ns. It rises at the end of each core cycle in which ``cfg_phase`` is
high and is high for half a core period. The SDC defines it as a generated
clock on the gate output pin with ``-edges {1 2 5}``.

``cfg_phase`` is also an output port, so the partition AXI master can run on
``clk`` with ``cfg_phase`` as its enable. The gate test enable is ``scan_en``,
so ``cfg_clk`` equals ``clk`` in shift mode. Both clocks come from one root and
the crossings between them are synchronous, so the block has no synchronizer.
The timer checks paths between the two clocks against the nearest pair of
edges, which is one core period.

Clock gates (ICG cells with their test enable on ``scan_en``) cover the tag
pipeline, the range registers, the line staging, the drain buffer and the
configuration registers.

Resets
======

Both resets are synchronous and active low.

``rst_n`` resets the core domain. It clears the command queues, the sequencer,
the builder lines, the drain buffer, the pass state and the fence counts, and
holds ``cmd_ready``, ``tex_rpt_ready``, ``wr_valid`` and ``tex_inv_valid``
low. While it is low, ``cfg_phase`` is held at 0, so ``cfg_clk`` stops and the
configuration domain keeps its state. An AXI4-Lite transaction in flight pauses
and completes after release, because the master advances only on ``cfg_clk``
edges. The retire counters and their input registers are not reset. After
release, the shadow store is cleared by a walk of 64 cycles over all four
banks. Each row cleared sends its four links an invalidate with a full mask, so
the texture caches are flushed to match the empty store. ``tex_rpt_ready``
stays low until the walk ends, and no pass can start before it.

``cfg_rst_n`` resets only the configuration domain, on ``cfg_clk`` edges. It
must stay low for at least two ``cfg_clk`` edges while ``rst_n`` is high.
``CONTROL.ENABLE`` then reads 0, so from the next command boundary the
sequencer holds every command other than a FENCE, every open line is closed,
and work already dispatched completes. Page-table bases return to 0, but
dispatched commands keep the base they captured, and fence completions during
the reset are still counted.

At power-up you assert both resets, release ``rst_n`` first, and keep
``cfg_rst_n`` low for at least two ``cfg_clk`` edges after that, because
``cfg_clk`` does not run while ``rst_n`` is low. The configuration registers
and ``cfg_irq`` are reset from a registered copy of ``cfg_rst_n``, so they are
unknown until the second of these edges, and the other configuration outputs
until the first.

No port accepts a transfer while the logic behind it is in reset. The retire
inputs have no handshake and are counted in every cycle.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Clocks
     - Use
   * - ``func``
     - ``clk`` 1.176 ns, ``cfg_clk`` 2.352 ns (generated)
     - Normal operation. ``scan_en`` is 0.
   * - ``shift``
     - ``clk`` 10 ns
     - Scan shift at 100 MHz. ``scan_en`` is 1, so ``cfg_clk`` equals
       ``clk`` and one clock shifts all chains.

The design uses full scan with eight chains whose lengths lie within 10% of
their mean. The chains are stitched by placement, and ``scan_out`` is tied low
in the RTL until the flow connects it. The ``cfg_clk`` flops form a segment in
the middle of one chain with a lockup latch on each side. Each scan port then
meets a core-domain register, whose clock arrives near the mean of the port
registers.

Floorplan
=========

The die is a 2:1 rectangle at 52% starting utilization (cells, taps and macros
over the core). The estimate in Sizes and margins gives about 275 x 137.5 um.
The flow derives the outline from the synthesized area, and the trial
synthesis at ``RANGES_PER_PASS`` = 1 gave a 286.20 x 143.10 um die with a
284.04 x 140.94 um core, at 51.97% utilization at floorplan. The outline is
fixed only at RTL freeze.

The macro signal pins all lie on one vertical edge on M4, so the macros keep
R0 or MY and are placed in facing pairs with a logic channel between
their pin faces. The arrangement follows the data flow:

* The two command queues face each other across the intake and sequencer
  channel in the west third, next to the command pins.
* The two range-queue SRAMs are placed between the sequencer and the two tag
  channels.
* Tag banks 0 and 1 face each other across channel A, and banks 2 and 3 across
  channel B, in the south half. Lanes 0 to 15 are placed in channel A and lanes
  16 to 31 in channel B, so the 1,024 tag bits never leave their channel. Each
  channel has its own copy of the range registers.
* A strip under the tag banks along the south edge holds the report queues and
  the texture-link registers.
* The two drain SRAMs face each other under the north edge, with the write-link
  registers above their channel.
* The configuration domain lies at the west edge beside the AXI4-Lite pins,
  and its clock gate is placed next to it.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Edge
     - Ports
     - Pins
   * - West
     - command link, ``rst_n``, AXI4-Lite, ``cfg_irq``, ``cfg_phase``
     - 247
   * - North
     - write link, ``clk`` (centre, on M7)
     - 326
   * - South
     - texture links, ordered by bank so that the links with ``c[1:0] = b``
       lie under bank ``b``
     - 944
   * - East
     - scan
     - 17

Inputs are registered next to their pins and outputs leave from registers.

Power grid
==========

The grid has M1 and M2 rails, vertical straps on M5, horizontal straps on M6
and vertical straps on M7. Each of M4 to M7 gives at most a fifth of its
tracks to straps, and M4 carries no strap outside the macros. The macro supply
pins on M4 join M5 and M6 in a macro grid.

The M7 straps run from the north edge to the south edge. Only their end
segments at those two edges are supply pins. IR analysis feeds a net over its
pins, so it then feeds the grid where the top level joins it and sees the drop
along M7 as well. This was decided after the second review. With whole straps
as pins, the analysis would treat all of M7 as a supply and hide that
drop.

Clock tree
==========

``clk`` enters at the middle of the north edge on M7. The trunk runs on M7 and
M6 with a double-width rule and low-Vt buffers. The insertion delay is at most
350 ps to the core registers and macros and at most 420 ps to the ``cfg_clk``
registers, so the tree balances with the L2 TLB and page walker on the same
root. These caps leave the trunk no room to detour. The clock gates are placed
next to their registers, not at the root.

The insertion delay of a clock is the latest arrival of its rising edge at any
of its sinks, counted from that edge at the ``clk`` port. It is taken with
propagated clocks at the corner's nominal delays and with the extracted
parasitics of the routed block, and the caps hold at SS and at FF. OCV derates
and clock uncertainty belong to the timing checks, so they are left out. The
sinks are the clock pins of the flip-flops, of the latches (the scan lockup
latches among them) and of the SRAMs. A clock gate is a stage of the tree, so
its ``CLK`` pin does not count, but every register behind it does. The
``cfg_clk`` figure also counts from the ``clk`` port, through the core tree and
the divider's clock gate. The constraints drive the ``clk`` port from a
``BUFx2`` cell, and the delay of that cell into the root buffers is part of the
figure.

You measure it with ``make check-targets``, which traces the tree from the
``clk`` port, requires every register, latch and SRAM clock pin to be reached
by exactly one of the two clocks, and reports the least, mean and latest
arrival of each clock with the pin of the latest. The flow's stage reports and
sign-off give each register's latency as the middle of its early and late
arrival, as the port budgets use it. That figure lies below the insertion
delay, because the early arrival is shorter, and is not compared with the
caps.

Sizes and margins
=================

Core area
---------

From the kit LEFs, the macros take

.. code-block:: text

   2 x 16.72 x 84.0    =  2,809 um2   command queues
   6 x 33.25 x 46.8    =  9,337 um2   drain buffer and tag banks
   2 x 16.72 x 21.6    =    722 um2   range queues
   total               = 12,868 um2

which confirms the macro figure of 12,868 um2 used for the outline. The cell
estimate is 9,500 scan flops at 0.36 um2 and 41,000 other cells at about
0.085 um2. That sum is 6,905 um2, a little above the 6,800 um2 that the first
estimate rounded to. At 52% utilization the core is then
(12,868 + 6,905) / 0.52 = 38,025 um2, or about 276 x 138 um. With 6,800 um2 it
is 37,823 um2, or 275 x 137.5 um. The difference is under 1% and lies well
inside the error of the cell estimate.
Tap cells (at most 25 um apart in each row) add about 200 um2, which the
estimate leaves out. These are estimates, and the trial outline given in
Floorplan takes their place.

The floorplan fits the estimated outline. The west third is about 92 um wide.
The four tag banks take 133 um of width, which leaves about 50 um for channels
A and B and the macro halos in a die 275 um wide, and about 59 um in the
284.04 um width of the trial core. The pins fit their edges. At
two M5 tracks (96 nm) a pin, the 236 pins of the four links under one bank
need 22.7 um of its 33.25 um width.

Timing budget
-------------

The core period of 1,176 ps less 35 ps of setup uncertainty leaves 1,141 ps.
With 350 ps of clock path on each side derated by 5% (35 ps in total), and the
data path derated by 5%, a path across the die has 1,106 / 1.05 = 1,053 ps of
nominal delay. The common part of the clock path is not credited here.

SRAM path
---------

The kit gives each macro a read delay of 218 ps and an input setup of 50 ps,
in a typical view only (0.7 V, 25 C). A typical-only view is derated by 10%,
so the read delay is taken as 240 ps. The kit cells are taken as 1.40 to 1.46
times slower at SS than at TT, and the kit inverter table (``INVx1``, rise)
gives 1.44 at its lightest load and about 1.6 at its heaviest. A read that
scaled like the cells would take 305 to 318 ps, so SRAM paths keep about
70 ps of slack beyond the 240 ps figure. A path from a macro output to a
register therefore has about 1,053 - 240 - 70 = 743 ps for wire and logic.
Every SRAM figure is an estimate.

Sweep rate
----------

One pass sweeps 64 rows in 64 cycles when no report contends. Under full
report load each report slot takes two cycles (a read and a write) and is
followed by one sweep read, so a pass takes at most 3 x 64 = 192 cycles,
counted from its first row read.

The report drain before the pass starts comes ahead of this count. A bank then
holds at most 16 accepted reports (four links of four), which take 32 cycles of
report slots, so with the pipeline stages the drain takes at most about 40
cycles under full load. The longest drain measured so far is 35 cycles.

With ``RANGES_PER_PASS`` at 1, a pass retires one range. That is about 13.3
million ranges a second without reports and 4.4 million under full load, not
counting the range load and the report drain of each pass.

Write rate
----------

Four PTEs of 64 bits are 256 bits, one beat of the write link. At one beat
a cycle the block writes 27.2 GB/s, or 3.4 billion PTEs a second. A
line-aligned MAP of 64 tiles fills eight lines and takes 16 beats. At this rate
each drain SRAM stores one line half and sends one beat every two cycles, so
both macros are busy in each cycle and the drain has no spare port cycle. The
command queues move at most half a command a cycle, which is far more than a
stream of 64-tile commands needs.

Strap share
-----------

A strap of width ``w`` on a layer of pitch ``p`` and spacing ``s`` takes about
``(w + s) / p`` routing tracks. A VDD and VSS pair at a pitch of ``P`` um takes
``2 (w + s) / P`` of the tracks, and this must stay at or below one fifth. For
example, 0.288 um straps on M6 or M7 (pitch 64 nm) take five tracks each and
need a pair pitch of at least 3.2 um, and 0.12 um straps on M5 (pitch 48 nm)
take three tracks each and need at least 1.44 um. The power-grid script sets
the final widths and pitches, and the floorplan check measures the share.

IR budget
---------

The limit is 3% of 0.63 V, which is 18.9 mV on each rail, measured from the M7
strap ends. Each SRAM is taken at 2 mW, so the ten macros draw 20 mW, or 32 mA.
The cells add the power of the workload run on the final netlist. Because the
grid is fed at the north and south edges, the largest drop is expected near
mid-height, about 69 um from either edge. The drops of the block and of the top
level add, so the top level must budget its own drop to these pins separately.
The grid is sized from the result of the analysis. IR analysis has not been
run yet.

Results
=======

Results are kept in the run records (``runs/``) and in the README.
