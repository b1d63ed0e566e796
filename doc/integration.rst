===============================
Narbonne-TME integration notes
===============================

The engine ``tme`` is a hardened block of the memory-management partition,
placed twice on the chip. It is closed flat on the seven-layer ASAP7 stack and
delivered with the views listed below. The ports are described in the
Narbonne-TME interface specification and the plan of the block in the
Narbonne-TME block specification.

Clocks
======

``clk`` enters at the middle of the north edge on M7 and shares its root with
the L2 TLB and the page walker. The block tree is built to these insertion
delays, which you balance against at the partition level:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Clock
     - Period
     - Insertion delay from the ``clk`` pin
   * - ``clk`` (core registers and macros)
     - 1.176 ns
     - at most 350 ps
   * - ``cfg_clk`` (configuration registers)
     - 2.352 ns
     - at most 420 ps

``cfg_clk`` is made inside the block by a clock gate on ``clk`` and is not a
port. The block gives its phase on ``cfg_phase``, a core-domain output that is
high in each core cycle ending on a ``cfg_clk`` edge. You run the partition
AXI4-Lite master on ``clk`` and advance it only in cycles with ``cfg_phase``
high. Its paths into the block then span two core cycles. If the partition SDC
states them as a multicycle path of two, the ``cfg_phase`` enable is its
written reason, and the partition needs its own proof or assertion of it.

In shift mode ``cfg_clk`` follows ``clk``, so one 10 ns scan clock shifts all
eight chains.

Port budgets
============

Budgets count from the mean clock arrival at the port registers, which lie
within 5% of the period of that mean. Each input is driven by
``BUFx2_ASAP7_75t_R``, each output drives 5 fF, and both clocks carry 35 ps
setup and 10 ps hold uncertainty. The minimum delay of all ports is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 28

   * - Ports
     - Mode
     - Clock
     - Max delay in and out
     - Edge
   * - ``cmd_*``, ``rst_n``, ``cfg_phase``
     - ``func``
     - ``clk``
     - 530 ps
     - west
   * - ``scan_*``
     - ``func``
     - ``clk``
     - 530 ps
     - east
   * - ``wr_*``
     - ``func``
     - ``clk``
     - 470 ps
     - north
   * - ``tex_*``
     - ``func``
     - ``clk``
     - 640 ps
     - south
   * - ``cfg_*`` other than ``cfg_phase``
     - ``func``
     - ``cfg_clk``
     - 1,180 ps
     - west
   * - every port
     - ``shift``
     - ``clk`` (10 ns)
     - 4 ns
     - 

Note that ``cfg_phase`` matches the ``cfg_*`` pattern as well. It is a
core-clock output, and the core-clock budget is the one that applies.

Resets
======

Both resets are synchronous and active low. ``rst_n`` belongs to ``clk`` and
``cfg_rst_n`` to ``cfg_clk``. At power-up you assert both, release ``rst_n``
first, and keep ``cfg_rst_n`` low for at least two ``cfg_clk`` edges after
that. Because ``cfg_clk`` stops while ``rst_n`` is low, ``cfg_rst_n`` has no
effect until ``rst_n`` is released. Reset the partition AXI4-Lite master
together with ``cfg_rst_n``.

A core reset alone leaves the configuration registers as they are and pauses
an AXI4-Lite transaction until release. It then flushes the texture caches
with a walk of full-mask invalidates before it takes reports again. A
configuration reset alone stops the engine at the next command boundary.

Texture units
=============

Each texture unit must keep these rules:

* A sample is retired only after the fill report of every entry that it used
  has been taken by the engine. The ordering of INVALIDATE and FENCE depends on
  this.
* A prefetch counts as used by the sample that caused it, so that sample is
  retired only after the prefetch's fill report has been taken. The retire
  target covers only fills that counted samples used, and any other fill
  that read an old PTE can leave a stale translation behind a completed FENCE.
* An invalidate is taken in the cycle in which it arrives. There is no ready,
  and an invalidate can arrive in any cycle.
* An invalidate of an entry whose page walk is outstanding is ignored. The
  walk's fill report follows and is handled like any other fill.
* No evict report is sent for an entry that an invalidate dropped. The engine
  keeps the stale tag, which costs only a redundant invalidate later.
* A report is held on its link until the engine takes it.

An invalidate can name entries that no longer match, and the cache only
refetches them.

The links are ordered along the south edge by bank. Links 0, 4, 8 and 12 lie
under bank 0, links 1, 5, 9 and 13 under bank 1, and so on.

Driver
======

An update of a context is submitted as its MAP or UNMAP commands, an
INVALIDATE of the changed range and a FENCE. The driver must keep two rules
for every such update:

* The retire target of the INVALIDATE counts every sample of that context
  issued before the update is submitted, since the last ``RETIRE_CLEAR`` of
  the context.
* No further sample of that context is issued until the FENCE that follows
  the INVALIDATE completes. Samples retire out of order across the links, so
  a later sample could otherwise retire early and bring the counter up to the
  target while an earlier fill report is still held.

Write link
==========

The engine counts a PTE write as done once the L2 port takes its beat. It
releases an INVALIDATE after that, so a beat that has been taken must be seen
by every page walk that starts later. A core reset drops a beat that has been
offered and not taken.

Power
=====

The block supply pins are the end segments of its M7 straps at the north and
south edges. You connect VDD and VSS there and nowhere else along M7, because
the block IR analysis is fed at those points.

The static drop limit of the block is 3% of the supply on each rail, measured
from these pins, with each SRAM taken at 2 mW. Drops of the levels add, so the
drop of the partition and chip grid up to these pins must be budgeted on top
of the block figure.

Hand-off views
==============

The Makefile builds these views from the routed block:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - The routed block. No shape lies above M7.
   * - LEF abstract
     - Outline, signal pins, the M7 strap ends as supply pins, and
       obstructions.
   * - Liberty
     - Timing models for ``func`` and ``shift`` at each sign-off corner. Each
       view is written in a session that has loaded one corner, because with
       several corners loaded each view gets the slow clock-to-output. The
       views are written from an SDC without a driving cell on the clock port,
       so that its delay is not counted into each arc.
   * - Netlist
     - The final Verilog netlist with the scan chains stitched.
   * - SPEF
     - Parasitics of the routed block for each corner.
   * - SDC
     - Constraints for ``func`` and ``shift``.
   * - Technology-derivation script
     - Builds the seven-layer technology from the installed ASAP7 platform by
       removing M8, M9, their cut layers and every via and via rule that uses
       them. The stock DRC and LVS decks still apply.

Status
======

The block is not signed off yet. Results, and the targets that are still
open, are listed in the README.
