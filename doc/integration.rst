===============================
Narbonne-TME integration notes
===============================

The engine ``tme`` is a hardened block of the memory-management partition,
placed twice on the chip. It is closed flat on the seven-layer ASAP7 stack and
delivered with the views listed below. The ports are described in the
Narbonne-TME interface specification and the plan of the block in the
Narbonne-TME block specification.

Outline and pins
================

The block is 286.20 by 143.10 um. Every signal pin lies on the edge of its
interface, and every layer from M1 to M7 is blocked over the whole block in the
abstract, so you route to the pins only from outside the outline.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 38

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - ``clk``
     - north
     - M7
     - 1
     - x = 143.12, the middle of the edge
   * - ``cmd_*``
     - west
     - M4
     - 131
     - y = 88.72 to 107.44
   * - ``rst_n``
     - west
     - M4
     - 1
     - y = 71.53
   * - ``cfg_*``
     - west
     - M4
     - 115
     - y = 27.56 to 71.92
   * - ``wr_*``
     - north
     - M5
     - 325
     - x = 119.72 to 166.38
   * - ``tex_*``
     - south
     - M5
     - 944
     - x = 101.44 to 279.71
   * - ``scan_*``
     - east
     - M4
     - 17
     - y = 69.90 to 72.97

The supply pins are the end segments of the M7 straps at the north and south
edges, 1.08 um deep. In the routed block of these views there are 26 ``VDD``
straps and 27 ``VSS`` straps, 0.544 um wide, each with a pin at both ends (52
and 54 pins). The first ``VSS`` strap is at x = 3.508 um and the straps repeat
every 10.8 um, ``VDD`` 5.4 um after ``VSS``. The abstract gives the positions
of the block you receive.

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

The measured insertion delays are below. They come from the flat timing that
``make views`` runs on the ECO block of the release run (run record "Release
1.0", commit 6df9f6f), with the block's own extracted parasitics. Each figure
is the middle of a register's early and late arrival, counted from the clock
edge at the driver of the ``clk`` pin. The SRAMs are not counted, and because
their clock pins hang on the register tree and their views are typical only,
any figure at an SRAM is an estimate.

.. list-table:: Insertion delay in ``func`` (ps), make views on the ECO block
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` earliest to latest
     - ``cfg_clk`` mean
     - ``cfg_clk`` earliest to latest
     - ``clk`` pin, early to late
   * - SS
     - 264.8
     - 234.7 to 323.5
     - 334.7
     - 329.2 to 342.9
     - 23.3 to 27.5
   * - TT
     - 203.8
     - 179.7 to 256.0
     - 257.7
     - 252.9 to 266.2
     - 15.2 to 17.8
   * - FF
     - 172.2
     - 149.9 to 222.2
     - 217.7
     - 213.0 to 227.1
     - 10.8 to 12.6

The last column is the delay of the ``BUFx2_ASAP7_75t_R`` that the block is
timed with on ``clk``, which is part of every other figure. Every core register
lies within the 350 ps target at SS and every ``cfg_clk`` register within
420 ps.


Port budgets
============

Budgets count from the mean clock arrival at the port registers, which lie
within 5% of the period of that mean. Each input is driven by
``BUFx2_ASAP7_75t_R``, each port carries 5 fF, and both clocks carry 35 ps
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

The integration SDC of each mode and corner states the same budgets as plain
delays at the pins, measured from the clock edge at the ``clk`` pin's driver. A
maximum delay holds the late arrival of the block's reference register (the
register nearest the mean) and a minimum delay its early arrival, so the
figures change with the corner. The AXI4-Lite ports appear there against
``clk`` as multicycle paths of two, the form described under Clocks.

Resets
======

Both resets are synchronous and active low. ``rst_n`` belongs to ``clk`` and
``cfg_rst_n`` to ``cfg_clk``. No port takes a transfer while the logic behind
it is in reset, and a transfer offered in the first cycle after a reset ends is
taken at the first edge at which its ready is high.

At power-up you assert both, release ``rst_n`` first, and keep ``cfg_rst_n``
low for at least two ``cfg_clk`` edges after that. Because ``cfg_clk`` stops
while ``rst_n`` is low, ``cfg_rst_n`` has no effect until ``rst_n`` is
released. Reset the partition AXI4-Lite master together with ``cfg_rst_n``.
After releasing ``cfg_rst_n`` you write ``RETIRE_CLEAR`` with 0xFFFF, write
``PT_BASE`` and set ``CONTROL.ENABLE``.

A core reset alone leaves the configuration registers as they are and pauses
an AXI4-Lite transaction until release. It then flushes the texture caches
with a walk of full-mask invalidates before it takes reports again. A
configuration reset alone stops the engine at the next command boundary.

Scan
====

The block has full scan in eight chains of 1,399 to 1,400 flops, stitched by
placement. Every scan port meets a core-domain register. The ``cfg_clk`` flops
form a segment in the middle of chain 2 with a lockup latch on each side.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Port
     - Direction
     - Use
   * - ``scan_en``
     - in
     - 1 to shift. Hold it at 0 in normal operation.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs, one for each chain
   * - ``scan_out[7:0]``
     - out
     - Chain outputs

All 17 pins are on the east edge. You shift at 100 MHz on ``clk`` with
``scan_en`` high, which also opens every clock gate, so ``cfg_clk`` equals
``clk``. The shift budgets are those of the ``shift`` row above.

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

The block's static drop, fed at those pins only, is 2.31% on VDD (16.2 mV)
and 2.23% on VSS (15.6 mV) at sign-off of the ECO block, the block that the
views come from (run record "Whole sign-off of the ECO block of the clean
checkout 245605b"). Total power in that run is 57.2 mW, 44.4 mW of it in the
SRAMs.

Each SRAM is counted at its Liberty power plus 2 mW, which is how the
specification's 2 mW per SRAM is carried. The SRAM views are typical only, so
the SRAM power, and with it the drop, is an estimate.

Hand-off views
==============

``make views`` builds these views from the routed block into
``build/views``. ``VIEWS_VARIANT`` names the flow variant to read, ``eco`` by
default and ``base`` for the block of the main flow. The abstract and the
timing models are also kept under ``views/`` in the repository, copied there by
``make views-commit``, and sign-off compares those copies with the ones just
built.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - View
     - File
     - Contents
   * - GDS
     - ``gds/tme.gds``
     - The routed block. No shape lies above M7.
   * - LEF abstract
     - ``lef/tme.lef``, ``views/tme.lef``
     - Outline, the 1,534 signal pins, the M7 strap ends as supply pins, and
       obstructions over the whole block on M1 to M7.
   * - Liberty, late
     - ``lib/tme_MODE_CORNER.lib``, ``views/``
     - Timing models for ``func`` and ``shift`` at SS, TT and FF (library
       ``tme_func_ss`` and so on), read with ``-max``.
   * - Liberty, early
     - ``early/tme_MODE_CORNER_early.lib``, ``views/early/``
     - The early model of each late one (library ``tme_func_ss_early`` and so
       on), read with ``-min``.
   * - Netlist
     - ``verilog/tme.v``
     - The final Verilog netlist with the scan chains stitched.
   * - SPEF
     - ``spef/tme_CORNER.spef``
     - Parasitics of the routed block, extracted by OpenRCX with the
       platform's rules. The kit has one rule set, so the three corners carry
       the same parasitics, as in sign-off.
   * - SDC
     - ``sdc/tme_MODE_CORNER.sdc``
     - The clock at the ``clk`` pin, its driver's delay and slew, the port
       budgets as delays at the pins, drivers and loads.
   * - Technology-derivation script
     - ``flow/platform/derive_platform.tcl``
     - Builds the seven-layer technology from the installed ASAP7 platform.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that has loaded
one corner, because with several corners loaded each view gets the slow
clock-to-output. The session reads the routed netlist, that corner's SPEF and
the mode's SDC without port drivers or loads, so that the clock driver is not
counted into each arc and the output load is not counted twice. Each input
gets the slew that its driver gave in the flat timing instead.

The clock-to-output tables are timed at the ports. ``write_timing_model``
gives an output its driver's own load table, with the wire from the driver to
the port lumped onto the pin, so it leaves out the delay and slew that a load
at the pin adds through that wire's resistance. The session therefore times
the block with 0 to 92.16 fF added at every output, derated as the SDC says,
and each entry of an output's tables takes the arrival and slew at the port
for the load that it stands for above the pin's capacitance. The pin's
capacitance is the block's port wire and the loads on it. The pin of a
resistive port wire therefore shows a steeper table than its driver, and a
slew at the pin that grows with the load.

The models hold the block's on-chip variation. ``write_timing_model`` sets the
SDC's derates aside, so the delays of the block (5% early and late, 10% on the
SRAMs) are written out, scaled and read back before the model is made. You
must therefore set no derate on the ``tme`` instance at the partition level.

The configuration registers are clocked by ``clk`` through their gate in the
models, since a model arc can only refer to a clock pin. Their arcs are those
of ``cfg_clk``, and you time the AXI4-Lite ports as multicycle paths of two on
``clk``, as the integration SDC does.

Each mode and corner has a pair of models. The late model serves setup and the
early model serves hold, so you must read the pair with ``-max`` and ``-min``
into the corner that you time it at, for example at SS in ``func``::

    read_liberty -corner ss -max views/tme_func_ss.lib
    read_liberty -corner ss -min views/early/tme_func_ss_early.lib

With one corner defined, leave out ``-corner``. Never read the pair plainly,
and never list the early model in a corner's list of libraries. A plain
``read_liberty`` of both files serves minimum and maximum delays from the file
read last, without a warning. With the early model last, output setup is
timed with the early delays and reads about 30 to 40 ps optimistic. With the
late model last, the early model is dropped and output hold reads 28 to 104 ps
optimistic. The early models therefore sit in ``views/early/``, where no
pattern such as ``views/*_ss.lib`` finds them.

``write_timing_model`` keeps one clock-to-output delay for each output, the
latest. The model session therefore writes the late model first, then reads
the early delays back into every slot of the SDF and writes the model again,
and the early model is the late one with each clock-to-output arc taken from
that second model. Its setup and hold constraints are those of the late model,
because OpenSTA times an input's hold from the library read with ``-min``.

The SRAM arcs inside a model rest on typical-only views, so any path through
an SRAM is an estimate.

The view check reads each pair as shown above, under the integration SDC of
its mode and corner, and compares the worst setup, input hold and output hold
slack of every interface with the flat block. Inputs are compared with the
flat figure without the common-path credit, which a top that launches from its
own registers cannot take. Output hold is compared with the figure with the
credit, which puts the reference register at its early arrival, as the
integration SDC states. On the models of release 1.2 (run records "Timing
models on resistive port wires" and "Release run of 475f853"), every pair agreed with the flat block within 0.79 ps
in setup, 2.62 ps in input hold and 0.25 ps in output hold, in each mode and
corner. Read alone, the late models of release 1.0 read output hold 28.5 to
103.7 ps optimistic.

Technology-derivation script
----------------------------

The script removes M8, M9, their cut layers V7 and V8, and every via and via
rule that uses them. It also removes V9 and the ``Pad`` layer above it, which
goes beyond M8, M9 and their vias. With M9 gone no via reaches ``Pad``, and
kept, ``Pad`` would be a routing layer directly above M7 with no cut layer
between them, where the router's pin access stopped on the M7 ``clk`` pin (run
record "Global routing stops in pin access on the M7 clock pin"). Nothing else
in the technology changes, so the stock DRC and LVS decks of the kit still
apply to the GDS.

Release 1.1
-----------

Release 1.1 adds the bad-opcode interrupt as an ECO on the block of release
1.0 (Narbonne-TME interface specification, Bad-opcode interrupt). The outline,
the 1,534 signal pins with their layers and places, the supply pins and the
library names of the models are those of 1.0.1, so a partition swaps the
folder and nothing else. The files below are those of commit 82b34d9; the
head, which folds the 1.1 change into its RTL, no longer carries them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.1
   * - LEF abstract
     - ``views/1_1/tme.lef`` (equal to ``views/tme.lef`` but for its header
       line)
   * - Liberty, late and early
     - ``views/1_1/tme_MODE_CORNER.lib`` with ``-max`` and
       ``views/1_1/early/tme_MODE_CORNER_early.lib`` with ``-min``, read as
       under Timing models
   * - GDS, netlist, SPEF, SDC
     - ``make views-1.1`` builds them into ``build/views_1_1``

``cfg_irq`` gains a third term and stays a level output of a ``cfg_clk``
register. A driver that uses the interrupt sets
``CONTROL.IRQ_EN_BAD_OPCODE`` (bit 3) and clears ``STATUS.BAD_OPCODE`` by
writing 1 to bit 4 with ``cfg_wstrb[0]`` high. The new ``CONTROL`` bit 3
register is a scan flop in the ``cfg_clk`` segment, so one chain holds 1,401
flops. In the release run (run record "Release run of 82b34d9") each pair of
models agreed with the flat block within 1.3 ps in setup, 1.8 ps in input
hold and 0.6 ps in output hold, in each mode and corner.

Release 1.2
-----------

Release 1.2 builds the function of release 1.1 again on the same outline and
pins, with the hold padding removed at its causes: a clock tree balanced level
by level, ``cfg_clk`` placed near the core's median, four SRAMs clocked early
where their inputs have setup to spare, and scan chains ordered by region. It
also carries the port-rule change of commit 59c64ba: ``tex_inv_valid`` falls at
the first ``clk`` edge with ``rst_n`` low, the write bus keeps the last beat
offered through a core reset, and a command that completes at once no longer
leaves a line open (interface specification, Resets at the ports, Write link
and Merging and closing). It is commit 475f853, and its views are in
``views/`` and ``views/early/`` of that commit (run record "Release run of
475f853"). The abstract keeps the outline and every pin's place, layer and
order of release 1.1 (``make check-abstract-pins``).

The clock arrivals at the port registers move, so the port timing moves with
them (design review row P3). The mean arrival at each interface's port
registers, release 1.1 against release 1.2, whose layout is that of the run
record "Layout of the port-rule change" (run records "Release 1.1 measured as
release 1.2 is measured" and "Layout of the port-rule change"),
SS / FF:

.. list-table::
   :header-rows: 1

   * - Interface
     - Release 1.1 (ps)
     - Head's layout (ps)
     - Change (ps)
   * - command link (``clk``)
     - 273.0 / 176.8
     - 266.5 / 171.2
     - -6.5 / -5.6
   * - write link (``clk``)
     - 282.6 / 188.3
     - 270.1 / 174.9
     - -12.5 / -13.4
   * - texture links (``clk``)
     - 266.8 / 173.3
     - 261.7 / 167.3
     - -5.1 / -6.0
   * - AXI4-Lite (``cfg_clk``)
     - 348.5 / 228.3
     - 299.7 / 192.8
     - -48.8 / -35.5
   * - scan ports (``clk``)
     - 251.2 / 159.6
     - 273.4 / 173.5
     - +22.2 / +13.9

An earlier arrival at a port register gives setup to the paths into it and
takes it from output hold, and a later one does the reverse. In release 1.2
every interface but scan is clocked earlier than in release 1.1, the
AXI4-Lite registers by about 49 ps at SS, so their outputs lose up to 36 ps of
hold at FF and the scan inputs about 14 ps of hold. Time the partition with the 1.2 models before swapping the abstract.

Status
======

The released blocks are signed off (SIGNOFF PASS in the release runs of
commits 6df9f6f and d1249e0, of 82b34d9 for release 1.1 and of 475f853 for
release 1.2). The views of release 1.0.1 are in ``views/`` of commit d1249e0,
those of release 1.1 in ``views/1_1/`` of commit 82b34d9, whose ``make
signoff-1.1`` builds them again, and those of release 1.2 in ``views/`` and
``views/early/`` of commit 475f853. These points concern integration:

* Take the views of a release from its commit. Those of release 1.2 are what
  ``make views`` built from its ECO block, and sign-off found them equal to
  the built ones. They pass the view check, and their clock-to-output tables
  are timed at the ports. Those of releases 1.0.1 and
  1.1 follow each output's driver alone, so where a port wire is resistive
  their delay and slew can fall short of the block's at loads above the
  integration SDC's 5 fF, the one load at which the view check compared them.
* Read each pair of timing models with ``-max`` and ``-min``, as described
  under Timing models.
* The SRAM views are typical only, so SRAM timing and power are estimates.
