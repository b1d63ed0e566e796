====================================
Narbonne-TME interface specification
====================================

The engine takes commands on a 128-bit link, writes page-table entries (PTEs)
on a 256-bit link to the MMU L2 port, exchanges reports, invalidates and
retires with the 16 texture translation caches, and is configured over
AXI4-Lite. This document gives what you can see at these ports. The internal
plan is in the Narbonne-TME block specification.

Ports
=====

Texture-link ports are packed. The field of link ``c`` in a port of ``W`` bits
a link is ``[W*c +: W]``. Outputs leave from registers, and inputs are
registered next to their pins.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, synchronous, active low
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - Command offered
   * - ``cmd_queue``
     - in
     - 1
     - ``clk``
     - Target queue (0 graphics, 1 async compute)
   * - ``cmd_data``
     - in
     - 128
     - ``clk``
     - Command word
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - Engine takes a command
   * - ``wr_valid``
     - out
     - 1
     - ``clk``
     - Beat offered
   * - ``wr_addr``
     - out
     - 35
     - ``clk``
     - Beat address (byte address bits 39:5)
   * - ``wr_data``
     - out
     - 256
     - ``clk``
     - Beat data, four PTEs
   * - ``wr_be``
     - out
     - 32
     - ``clk``
     - Byte enables
   * - ``wr_ready``
     - in
     - 1
     - ``clk``
     - L2 port takes the beat
   * - ``tex_rpt_valid``
     - in
     - 16
     - ``clk``
     - Report offered, one bit a link
   * - ``tex_rpt_evict``
     - in
     - 16
     - ``clk``
     - 0 fill, 1 evict
   * - ``tex_rpt_entry``
     - in
     - 112
     - ``clk``
     - Entry number (7 bits a link)
   * - ``tex_rpt_tag``
     - in
     - 496
     - ``clk``
     - ``{context[3:0], tile[26:0]}`` of a fill (31 bits a link)
   * - ``tex_rpt_ready``
     - out
     - 16
     - ``clk``
     - Engine takes the report
   * - ``tex_ret_valid``
     - in
     - 16
     - ``clk``
     - One sample retired (no ready)
   * - ``tex_ret_ctx``
     - in
     - 64
     - ``clk``
     - Context of the retired sample (4 bits a link)
   * - ``tex_inv_valid``
     - out
     - 16
     - ``clk``
     - Invalidate (no ready)
   * - ``tex_inv_group``
     - out
     - 64
     - ``clk``
     - Entry bits 6:3 (4 bits a link)
   * - ``tex_inv_mask``
     - out
     - 128
     - ``clk``
     - Slots to drop (8 bits a link)
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - Configuration reset, synchronous, active low
   * - ``cfg_awvalid``, ``cfg_awready``
     - in, out
     - 1
     - ``cfg_clk``
     - Write address handshake
   * - ``cfg_awaddr``
     - in
     - 12
     - ``cfg_clk``
     - Write byte address
   * - ``cfg_awprot``
     - in
     - 3
     - ``cfg_clk``
     - Ignored
   * - ``cfg_wvalid``, ``cfg_wready``
     - in, out
     - 1
     - ``cfg_clk``
     - Write data handshake
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``cfg_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - Byte strobes
   * - ``cfg_bvalid``, ``cfg_bready``
     - out, in
     - 1
     - ``cfg_clk``
     - Write response handshake
   * - ``cfg_bresp``
     - out
     - 2
     - ``cfg_clk``
     - Write response
   * - ``cfg_arvalid``, ``cfg_arready``
     - in, out
     - 1
     - ``cfg_clk``
     - Read address handshake
   * - ``cfg_araddr``
     - in
     - 12
     - ``cfg_clk``
     - Read byte address
   * - ``cfg_arprot``
     - in
     - 3
     - ``cfg_clk``
     - Ignored
   * - ``cfg_rvalid``, ``cfg_rready``
     - out, in
     - 1
     - ``cfg_clk``
     - Read data handshake
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data
   * - ``cfg_rresp``
     - out
     - 2
     - ``cfg_clk``
     - Read response
   * - ``cfg_irq``
     - out
     - 1
     - ``cfg_clk``
     - Fence interrupt, and from release 1.1 bad-opcode interrupt, level
   * - ``cfg_phase``
     - out
     - 1
     - ``clk``
     - High in each core cycle that ends on a ``cfg_clk`` edge
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, 0 in normal operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - Scan chain outputs, tied low in the RTL

Clocks at the ports
===================

``clk`` has a period of 1.176 ns. ``cfg_clk`` is made inside the block and is
not a port. It rises on the ``clk`` rising edge that ends each core cycle in
which ``cfg_phase`` is high. ``cfg_phase`` is 0 from the first ``clk`` edge
with ``rst_n`` low and is first high in the cycle after the first edge with
``rst_n`` high. It then toggles in each cycle.

The AXI4-Lite ports are sampled and driven on ``cfg_clk`` edges only. In a
testbench that has only ``clk``, you change the AXI inputs after a ``clk`` edge
that ends a cycle with ``cfg_phase`` high, and you sample the AXI outputs at
such edges. This is also how the partition AXI master runs on ``clk``.

Command link
============

A command is taken at a rising edge of ``clk`` with ``cmd_valid`` and
``cmd_ready`` both high, and goes to the queue that ``cmd_queue`` selects. The
sender holds the command until it is taken. Each queue holds 257 commands,
256 in its memory and one at its head. ``cmd_ready`` is high only while both
queues have room for one more command besides those already taken. There is
one ``cmd_ready`` for both queues, so a full queue also holds back commands
for the other queue. ``cmd_ready`` falls at the first edge with ``rst_n`` low
and rises again at the first edge with ``rst_n`` high. The queues keep taking
commands while ``CONTROL.ENABLE`` is 0 and hold them until it is set.
A FENCE is not held. It completes once its conditions hold, also while
``ENABLE`` is 0.

Command word
------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Bits
     - MAP (0x1)
     - UNMAP (0x2)
     - INVALIDATE (0x3)
     - FENCE (0x4)
   * - 3:0
     - opcode
     - opcode
     - opcode
     - opcode
   * - 7:4
     - context
     - context
     - context
     - context
   * - 14:8
     - attributes (PTE bits 7:1)
     - ignored
     - ignored
     - ignored
   * - 31:16
     - tile count
     - tile count
     - retire target
     - retire target
   * - 58:32
     - first tile
     - first tile
     - lower tile (inclusive)
     - ignored
   * - 95:64
     - first physical tile number
     - ignored
     - ignored
     - ignored
   * - 122:96
     - ignored
     - ignored
     - upper tile (inclusive)
     - ignored

Bits not named in the table are ignored. Any other opcode (0x0 and 0x5 to 0xF)
is a no-operation that completes at once and sets ``STATUS.BAD_OPCODE``. A MAP
or UNMAP with a count of 0 writes nothing and completes at once. Within one
command, tile numbers wrap modulo 2^27 and physical tile numbers modulo 2^32.
An INVALIDATE whose upper tile is below its lower tile matches nothing but
still takes a pass.

The sequencer dispatches commands from the head of each queue and arbitrates
round-robin between the two queues at command boundaries. A command other
than a FENCE is dispatched only while ``CONTROL.ENABLE`` is 1.

PTEs and addresses
==================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - PTE bits
     - Contents
   * - 0
     - valid
   * - 7:1
     - attributes
   * - 15:8
     - zero
   * - 47:16
     - physical tile number
   * - 63:48
     - zero

Tile ``i`` of a MAP (``i`` from 0 to count-1) is tile ``first + i`` and gets
the PTE ``{16'b0, phys + i, 8'b0, attributes, 1'b1}``. An UNMAP writes the PTE
``64'b0`` with its bytes enabled.

The byte address of the PTE of a tile is ``PT_BASE[context] * 4096 + 8 *
tile``, modulo 2^40. ``PT_BASE`` is the page-table base of the context as it
stands when the command is dispatched, not when it was received. A command
that is in progress keeps the base it captured.

A 512-bit line holds the eight PTEs of the tiles with equal ``tile[26:3]``. Its
low beat (``wr_addr`` even) holds the tiles with ``tile[2] = 0`` and its high
beat those with ``tile[2] = 1``. The PTE of a tile with ``tile[1:0] = s`` sits
at ``wr_data[64*s +: 64]`` with ``wr_be[8*s +: 8] = 8'hFF``. Bytes of PTEs that
are not written have ``wr_be`` low and ``wr_data`` 0.

Write link
==========

Handshake
---------

A beat is taken at a rising edge with ``wr_valid`` and ``wr_ready`` both high.
Once ``wr_valid`` is high, ``wr_addr``, ``wr_data`` and ``wr_be`` hold until the
beat is taken. While ``wr_valid`` is low they keep the last beat offered
outside core reset, and a core reset does not change them, so the 256-bit bus
toggles only when a new beat is offered.
``wr_valid`` never depends on ``wr_ready`` in the same cycle.
The only exception is ``rst_n``, which drops a beat that has not been taken.

Merging and closing
-------------------

Each queue has one open line. PTEs of consecutive MAP and UNMAP commands of one
queue into the same line (same page-table base and same ``tile[26:3]``) are
merged into it, and a later PTE for a tile replaces the earlier one. The open
line of a queue closes when the next command of that queue is not a MAP or
UNMAP into the same line, when that queue holds no waiting command, or when
``CONTROL.ENABLE`` is 0. In the last case no further MAP or UNMAP is
dispatched, and every open line is closed at once. A command that completes at
once (a bad opcode, or a MAP or UNMAP of count 0) is held at the head of its
queue while a MAP or UNMAP of that queue is still being expanded, so the rule
above sees it as the next command.

A closed line is sent as its low beat and then its high beat. A beat whose
byte enables are all zero is never sent. For example, a MAP of 12 tiles from
tile 6, with the queue otherwise empty, sends exactly four beats: the high
beat of tiles 4 to 7 (tiles 6 and 7 enabled), both beats of tiles 8 to 15, and
the low beat of tiles 16 to 19 (tiles 16 and 17 enabled).

Whether two commands share a line depends on whether the second was already
waiting when the first finished, so the beat count of a command stream depends
on timing. A testbench therefore checks the memory image and the order rules,
and counts beats only for a lone command.

Order
-----

Beats of one queue leave in the order in which their lines closed, so a later
command of a queue overwrites an earlier one at the same address. Beats of the
two queues may interleave in any order, also when they write the same
address. Software that needs an order between queues uses a FENCE.

Throughput
----------

With ``wr_ready`` high, a stream of MAP commands of 64 tiles whose first tile
is a multiple of 8 sends one beat a cycle. The testbench prints ``FIGURE
pte_per_cycle``, which is the number of PTEs written divided by the cycles from
the first to the last beat taken (both counted), over such a stream of at
least eight commands on one queue. It must be at least 4.0.

Texture links
=============

Link ``c`` serves texture cache ``c``. A cache has 128 entries, and its entry
``e`` is addressed as group ``e[6:3]`` and slot ``e[2:0]``.

Reports
-------

A report of link ``c`` is taken at a rising edge with ``tex_rpt_valid[c]`` and
``tex_rpt_ready[c]`` both high, and the cache holds it until then. A fill
(``tex_rpt_evict`` 0) says that the cache now holds the tag in entry
``tex_rpt_entry``, replacing what was there. An evict says that the cache no
longer holds that entry, and its tag field is ignored. Reports of one link are
applied in the order in which they were taken.

``tex_rpt_ready[c]`` is low from the first edge with ``rst_n`` low to the end
of the clear walk, while a pass is waiting to start, when the report queue of
the link is full, and while invalidates waiting for the link could overflow.
It may also be low for other short periods.

Invalidates
-----------

In a cycle with ``tex_inv_valid[c]`` high, cache ``c`` drops entry
``{tex_inv_group[c], s}`` for each set bit ``s`` of ``tex_inv_mask[c]``,
whatever the entry then holds. There is no ready, so the cache must take an
invalidate in any cycle. A link carries at most one invalidate a cycle. An
invalidate may name an entry that no longer matches, and the cache only
refetches it.

Outside the clear walk, an invalidate names only entries whose tag, by the
reports taken so far, matched a range of a pass that is not yet complete, at
some time between the start of that pass and the invalidate.

Retires
-------

In a cycle with ``tex_ret_valid[c]`` high, one sample of context
``tex_ret_ctx[c]`` has retired on link ``c``. Retires are counted in all
cycles, also while ``rst_n`` or ``cfg_rst_n`` is low.

A cache retires a sample only after the fill report of every entry that the
sample used has been taken. The retire target of INVALIDATE relies on this
rule.

Clear walk
----------

After ``rst_n`` is released, the engine clears its copy of the tags in 64
cycles, one row a cycle. Row ``r`` sends the links ``c`` with ``c[3:2] =
r[5:4]`` an invalidate of group ``r[3:0]`` with mask ``8'hFF``. Each link thus
receives all 16 groups with full masks, and ``tex_rpt_ready`` stays low until
the walk ends. No pass starts before the walk ends.

Passes
======

An INVALIDATE of queue ``q``, context ``x``, range [lower, upper] and retire
target ``t`` is dispatched only when every PTE write of earlier commands of
``q`` has been taken on the write link and retire counter ``x`` has reached
``t``.
Its range then waits for a pass, and later commands of ``q`` may be
dispatched, except that a FENCE waits for the pass.

A pass loads as soon as a range waits and no other pass runs. It takes up to
``RANGES_PER_PASS`` ranges (a parameter of ``tme`` from 1 to 4, default 1),
oldest first, from the queue served first and then from the other. The queue
served first alternates at every pass. While the pass waits to start, reports
are not taken. The pass then reads rows 0 to 63, one row a cycle when no report
contends. A stored tag hits a range when it is valid, its context equals the
range context, and lower <= tile <= upper.

The hits of row ``r`` go out as one invalidate for each of the four links with
``c[3:2] = r[5:4]``, with group ``r[3:0]`` and the mask of the hit slots. A
link with no hit in that row gets no invalidate. With no report traffic, the
invalidate of row 63 leaves exactly 63 cycles after that of row 0 of the same
pass. The testbench prints ``FIGURE sweep_cycles``, the cycle of the row-63
invalidate less the cycle of the row-0 invalidate plus one, for a pass whose
ranges hit a tag in row 0 and in row 63. It must be at most 64. Under full
report load a pass takes at most 192 cycles, counted from its first row read.
The report drain while the pass waits to start comes ahead of these cycles and
takes at most about 40 cycles under full load.

Every fill taken from the start of a pass up to the edge that ends its last
row read is compared with the ranges of that pass as it is taken, and a hit
sends the cache an invalidate of that entry. That invalidate may wait behind
the sweep invalidates of its link. A fill taken later is not compared and does
not delay the pass.

A pass is complete when its last row has been read, every fill taken up to the
edge that ends that read has been compared, and every invalidate that resulted
has left the port. Each of its ranges is then complete. ``STATUS.PASS_ACTIVE``
is high while a pass runs.

A pass completes within 256 cycles of its start, which covers the report drain,
the sweep under full report load and the last invalidates. Because the queue
served first alternates, the oldest waiting range of a queue is taken by the
first or the second pass that starts after it, however many ranges the other
queue holds. An INVALIDATE whose earlier writes have been taken, whose retire
target is reached and whose queue has no earlier range still waiting therefore
completes within 800 cycles of being taken.

Fences and retire counters
==========================

The engine keeps 16 retire counters of 16 bits, one for each context. In each
cycle a counter adds the number of links that retire its context in that cycle
(0 to 16). The counters are not reset by ``rst_n`` or ``cfg_rst_n``. Writing 1
to bit ``x`` of ``RETIRE_CLEAR`` sets counter ``x`` to 0 in exactly one core
cycle. Retires of that context in that cycle are lost, so software clears a
context only while it is idle.

Counter ``x`` has reached target ``t`` when ``(counter - t) mod 2^16 <
2^15``.

A FENCE of queue ``q``, context ``x`` and target ``t`` completes when every
earlier command of ``q`` is complete and counter ``x`` has reached ``t``. A
MAP or UNMAP is complete when all its PTE writes have been taken, and an
INVALIDATE when its pass is complete. The queue dispatches nothing after a
FENCE until it completes. On completion ``FENCE_COUNT`` of the queue
increments. Commands of one queue complete in order as far as a fence can
show, and the two queues are independent. A FENCE whose earlier commands are
complete and whose retire target is reached completes within 32 cycles of
being taken, whatever the other queue holds.

Registers
=========

Registers are 32 bits wide at 12-bit byte addresses, and address bits 1:0 are
ignored. Fields not listed read 0 and ignore writes. The reset column names the
reset that sets the value.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 
     - 0x544D_4501
   * - 0x004
     - ``CONTROL``
     - RW
     - ``cfg_rst_n``: 0
     - bit 0 ``ENABLE``, bit 1 ``IRQ_EN_GFX``, bit 2 ``IRQ_EN_ASYNC``, and
       from release 1.1 bit 3 ``IRQ_EN_BAD_OPCODE``
   * - 0x008
     - ``STATUS``
     - RO, and from release 1.1 bit 4 W1C
     - 
     - bit 0 ``GFX_BUSY``, bit 1 ``ASYNC_BUSY``, bit 2 ``PASS_ACTIVE``,
       bit 3 ``CLEARING``, bit 4 ``BAD_OPCODE``
   * - 0x010
     - ``FENCE_COUNT_GFX``
     - RO
     - ``rst_n``: 0
     - bits 15:0, fences completed on the graphics queue, wraps
   * - 0x014
     - ``FENCE_COUNT_ASYNC``
     - RO
     - ``rst_n``: 0
     - bits 15:0, fences completed on the async compute queue, wraps
   * - 0x018
     - ``FENCE_ACK_GFX``
     - RW
     - ``cfg_rst_n``: 0
     - bits 15:0
   * - 0x01C
     - ``FENCE_ACK_ASYNC``
     - RW
     - ``cfg_rst_n``: 0
     - bits 15:0
   * - 0x020
     - ``RETIRE_CLEAR``
     - WO
     - 
     - bit ``x`` clears retire counter ``x``, reads 0
   * - 0x040 + 4x
     - ``PT_BASE[x]``, x = 0 to 15
     - RW
     - ``cfg_rst_n``: 0
     - bits 27:0, page-table base (byte address bits 39:12)
   * - 0x080 + 4x
     - ``RETIRE_COUNT[x]``, x = 0 to 15
     - RO
     - none
     - bits 15:0, retire counter ``x``

``GFX_BUSY`` and ``ASYNC_BUSY`` are high while that queue holds a command or
has one dispatched and not complete. ``CLEARING`` is high during the clear walk.
``BAD_OPCODE`` is sticky. In release 1.0 only ``rst_n`` clears it, and release
1.1 adds a software clear (below). The interrupt is

.. code-block:: text

   cfg_irq = (IRQ_EN_GFX   & FENCE_COUNT_GFX   != FENCE_ACK_GFX)
           | (IRQ_EN_ASYNC & FENCE_COUNT_ASYNC != FENCE_ACK_ASYNC)
           | (IRQ_EN_BAD_OPCODE & BAD_OPCODE)                         release 1.1

registered on ``cfg_clk``. Software acknowledges fences by writing the count it
has seen to ``FENCE_ACK``. The fence counts and the retire counters belong to
the core domain, so a read returns their value in some core cycle between the
read address and the read data.

Bad-opcode interrupt (release 1.1)
----------------------------------

Release 1.1 raises ``cfg_irq`` on a malformed command and lets software clear
``STATUS.BAD_OPCODE``. Nothing else changes. In release 1.0, ``CONTROL`` bit 3
reads 0 and ignores writes, and a write to ``STATUS`` has no effect.

``CONTROL.IRQ_EN_BAD_OPCODE`` (bit 3) is read and written like the other
``CONTROL`` bits, and ``cfg_rst_n`` resets it to 0. While it is 1 and
``BAD_OPCODE`` is 1, ``cfg_irq`` is high from the next ``cfg_clk`` edge on.

A write to ``STATUS`` with ``cfg_wstrb[0]`` high and ``cfg_wdata[4]`` high
clears ``BAD_OPCODE`` once, and its response is OKAY. A write with
``cfg_wstrb[0]`` low, or with ``cfg_wdata[4]`` low, changes nothing and is also
answered OKAY. The other ``STATUS`` bits ignore writes.

The clear acts at the ``clk`` edge at which ``cfg_bvalid`` rises for the write,
which is a ``cfg_clk`` edge. At that edge the bit becomes 0, unless a command
with a bad opcode is dispatched in the core cycle that ends at that edge. The
set then wins and the bit stays 1. A bad opcode dispatched in any later cycle
sets the bit again, so no bad opcode dispatched after the write was answered is
lost. A bad opcode dispatched before the cycle that ends at that edge is
cleared with the rest.

Under the resets:

* ``rst_n`` clears ``BAD_OPCODE``, as in release 1.0. While ``rst_n`` is low,
  ``cfg_clk`` stops, so a clear written then waits with the rest of the write
  and acts at the edge at which its response rises after release.
* ``cfg_rst_n`` does not clear ``BAD_OPCODE``. It resets
  ``IRQ_EN_BAD_OPCODE`` to 0, so ``cfg_irq`` falls.
* A write that completes at the first ``cfg_clk`` edge at which ``cfg_rst_n``
  is low loses its response, as any write does, and its clear still acts at
  that edge, as a write to ``CONTROL`` would. A write that has not completed
  by that edge is dropped with its clear.

After a clear, ``cfg_irq`` falls at the first ``cfg_clk`` edge after the one at
which the clear acted, unless another enabled term holds it high.

AXI4-Lite behaviour
===================

One read and one write may be outstanding at a time. The write address and
write data may arrive in either order or together, and the write takes effect
when both have been taken. The read address and write address channels are
independent.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Access
     - Response
   * - Write to an RW register
     - OKAY. Byte strobes select the bytes written.
   * - Write to ``RETIRE_CLEAR``
     - OKAY. Byte strobes select the bytes whose set bits clear counters.
   * - Write to an RO register
     - OKAY, no effect.
   * - Read of any mapped register
     - OKAY with its value.
   * - Read or write of an unmapped address
     - SLVERR (``2'b10``), read data 0, no effect.

``cfg_awprot`` and ``cfg_arprot`` are ignored. A write that starts core work
(``RETIRE_CLEAR``) acts exactly once.

Resets at the ports
===================

Both resets are synchronous and active low. No port takes a transfer while the
logic behind it is in reset. A transfer offered in the first cycle after a
reset ends is taken at the first edge at which its ready is high, as at any
other time.

``rst_n`` alone:

* ``cmd_ready``, ``tex_rpt_ready``, ``wr_valid`` and ``tex_inv_valid`` are
  low, and ``cfg_phase`` is 0, so ``cfg_clk`` stops. They fall at the first
  ``clk`` edge with ``rst_n`` low, because they are registered, and a command
  or report taken at that edge is cleared with the queues.
* The command queues, any command in progress, open lines, undelivered beats,
  pending ranges, the pass and ``FENCE_COUNT`` are cleared, and
  ``STATUS.BAD_OPCODE`` is cleared.
* The configuration registers keep their values. An AXI4-Lite transaction in
  flight pauses and completes after release.
* The retire counters keep counting.
* After release, the clear walk runs.
* Reports already taken are lost with the report queues, which is safe
  because the clear walk invalidates every cache entry. A report held on a
  link is taken after the walk.

``cfg_rst_n`` alone:

* It acts on ``cfg_clk`` edges and must be low for at least two of them while
  ``rst_n`` is high.
* ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and
  ``cfg_rvalid`` are low, so a transaction in flight is dropped. The partition
  AXI master must be reset with it.
* ``CONTROL``, ``FENCE_ACK`` and ``PT_BASE`` return to 0. From the next
  command boundary the sequencer then holds every command other than a FENCE,
  every open line is closed, and work already dispatched completes with the
  base it captured.
* Fences that complete during the reset are counted in ``FENCE_COUNT``.

At power-up you assert both resets, release ``rst_n`` first, and keep
``cfg_rst_n`` low for at least two ``cfg_clk`` edges after that. ``cfg_irq``
is unknown until the second of these edges, and the other configuration
outputs until the first. You then release ``cfg_rst_n``, write
``RETIRE_CLEAR`` with 0xFFFF, write ``PT_BASE`` and set ``CONTROL.ENABLE``.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Resource
     - Requests
     - Outcome
   * - Command link
     - Commands for both queues
     - One ``cmd_ready`` serves both, so a full queue holds back the other.
   * - Sequencer
     - Heads of both queues ready
     - Round-robin at command boundaries.
   * - One queue
     - Commands behind an INVALIDATE
     - They wait until it is dispatched, then run while its pass is pending.
   * - One queue
     - Commands behind a FENCE
     - They wait until the FENCE completes.
   * - One line
     - Consecutive MAP and UNMAP of one queue
     - Merged, and a later PTE replaces the earlier one.
   * - One PTE address
     - Two commands of one queue
     - The later command wins.
   * - One PTE address
     - Commands of the two queues
     - Order free. Either value may be left.
   * - Write link
     - Beats of both queues
     - Interleave in any order. Within a queue, close order, low before high.
   * - Page-table base
     - ``PT_BASE`` write and dispatch
     - A command uses the base current at its dispatch.
   * - One bank
     - Reports and sweep reads
     - A report slot is followed by at least one sweep read, so a pass ends
       within its bound.
   * - One row
     - A fill and the sweep of that row in one pass
     - The fill is compared as it is taken, so a matching fill is invalidated
       whether it is written before or after the row is read.
   * - One row
     - An evict and the sweep of that row
     - The sweep may still read the old tag and send a redundant invalidate.
   * - One entry
     - Fill and evict on one link
     - Applied in the order taken.
   * - One entry
     - A report and an invalidate in one cycle
     - The cache drops the entry. The report is still applied to the engine
       copy, which can cause later redundant invalidates.
   * - One texture link
     - Sweep and fill-compare invalidates
     - At most one invalidate a cycle. Fill-compare invalidates wait, and
       ``tex_rpt_ready`` of the link falls while they could overflow.
   * - One texture link
     - Clear walk and passes
     - No pass runs during the walk.
   * - One pass
     - Ranges of both queues
     - Oldest first, from the queue served first and then from the other. The
       queue served first alternates at every pass.
   * - One retire counter
     - Several links retire the context in one cycle
     - Each retire counts.
   * - One retire counter
     - ``RETIRE_CLEAR`` and retires in one cycle
     - The counter becomes 0 and those retires are lost.
   * - Fence counts
     - A fence completes while ``cfg_rst_n`` is low
     - Counted.
   * - ``STATUS.BAD_OPCODE`` (release 1.1)
     - A clear and a bad opcode dispatched in the cycle that ends at the clear's
       edge
     - The bit stays 1.
   * - ``cfg_irq``
     - ``FENCE_COUNT`` increment and ``FENCE_ACK`` write
     - ``cfg_irq`` follows the values as they stand at the next
       ``cfg_clk`` edge.
   * - One register
     - A read and a write outstanding together
     - Order free. The read returns the old or the new value.
