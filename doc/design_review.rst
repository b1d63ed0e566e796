==========================
Narbonne-TME design review
==========================

The plan was reviewed against the requirements before design work started,
and again after it changed. Each row gives a failing case that the review
showed, its severity, the fix now in the plan, and the testbench run (by its
``+test`` plusarg), model run or flow check that exercises it.

At the release commit 6df9f6f the testbench passes all eight runs in the bench
check of the release run (run record "Release run of 6df9f6f"), and at the
same commit ``make model`` passes its three models and ``make model-faults``
sees each of its six fault variants fail as expected.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Under light report traffic, an in-range fill taken mid-pass into a row
       already swept is written after the pass ends and never compared. The
       FENCE completes while the cache holds a stale translation.
     - serious
     - Every fill taken during a pass is compared with its ranges as it is
       taken. A pass completes only when every fill taken up to the end of
       its last row read has been compared and every resulting invalidate has
       left.
     - ``+test=reports`` (an in-range fill into an already swept row
       mid-pass), and the counterexample of the sweep model with the compare
       at entry switched off (``make model-faults``,
       ``sweep_no_entry_compare``). The protocol model shows no R1
       counterexample once the retire target is in place.
   * - R2
     - Reports preempt the sweep whenever a bank queue is half full and stall
       all four banks. At 0.5 reports a cycle on one bank the sweep never
       advances, and passes and FENCEs wait forever.
     - serious
     - All four banks take report slots together, at least one sweep read
       follows every slot, and ``tex_rpt_ready`` falls when a queue is full.
       A pass takes at most 192 cycles.
     - ``+test=reports`` (all 16 links at full report rate during
       back-to-back passes, each pass at most 192 cycles from row 0 to row 63,
       186 seen), and the progress check of the sweep model
       (``sweep_rows_no_read_after_slot``).
   * - R3
     - An UNMAP of three tiles that ends inside a line, then INVALIDATE and
       FENCE, with the other queue idle. The line never closes and the queue
       hangs.
     - serious
     - The open line closes when the next command of its queue is not a MAP
       or UNMAP into the same line, or when the queue is empty.
     - ``+test=backpressure``.
   * - R4
     - A FENCE that completes in a core cycle with ``cfg_phase`` low loses its
       one-cycle strobe before the next ``cfg_clk`` edge. An AXI write strobe
       lasts two core cycles and acts twice.
     - serious
     - Crossings carry levels or counts held in the sending domain.
       Configuration requests act in one core cycle, qualified by
       ``cfg_phase``.
     - ``+test=fences`` (fences on both phases, each counted once with
       ``cfg_irq``, and ``RETIRE_CLEAR`` acting once).
   * - R5
     - ``cfg_rst_n`` during a 1,024-tile MAP held back by ``wr_ready`` sends
       the remaining lines near address 0, and a FENCE that completes during
       the reset is lost.
     - serious
     - Each command carries the base captured at dispatch. Fence completions
       are counted in the core domain and only ``rst_n`` clears them.
     - ``+test=config_reset``.
   * - R6
     - ``rst_n`` alone empties the shadow store while the caches keep their
       entries, so later INVALIDATEs miss them.
     - serious
     - The clear walk after ``rst_n`` sends each link all 16 groups with full
       masks before reports are taken.
     - ``+test=core_reset``.
   * - R7
     - ``rst_n`` alone also reset the configuration domain, so a pending write
       response or a lone write address was lost while the master was not in
       reset.
     - serious
     - ``rst_n`` holds ``cfg_phase`` at 0, so ``cfg_clk`` stops and the
       configuration domain keeps its state. ``cfg_rst_n`` alone resets that
       domain and must be low for two ``cfg_clk`` edges with ``rst_n`` high.
     - ``+test=core_reset`` (a write response and a lone write address
       pending across ``rst_n``).
   * - R8
     - A chain that ends on a ``cfg_clk`` flop gives its scan port a register
       70 to 94 ps after the mean ``clk`` arrival, beyond the 59 ps allowed at
       port registers in ``func``.
     - serious
     - The ``cfg_clk`` flops form a segment in the middle of one chain, with a
       lockup latch on each side.
     - Not a testbench case. In the release run the targets check
       (``make signoff-targets``) traces every chain and finds each scan port
       on a ``clk`` register and the 592 ``cfg_clk`` flops in one segment
       between two lockup latches, and the sign-off clocks check passes port
       skew at every corner (23.6 ps worst against 58.8 ps).
   * - R9
     - The core budget left out the clock-path derate across the die, and the
       SRAM figure rests on a typical-only view while the cells are 1.40 to
       1.46 times slower at SS.
     - minor
     - A budget of 1,053 ps of nominal delay across the die, about 70 ps of
       extra slack on SRAM paths, and every SRAM figure marked as an estimate.
     - Derived in the block specification, Sizes and margins. The release
       run reads setup +46.8 ps at func SS with the 10% SRAM derate, the worst
       path ending at an SRAM write-data pin.
   * - R10
     - Short or unaligned MAP batches fall to two PTEs a cycle when every line
       drains two beats, and a single-port command queue moves at most half a
       command a cycle.
     - minor
     - A beat with no enabled byte is skipped. The rate of four PTEs a cycle
       is stated for line-aligned MAPs of 64 tiles with ``wr_ready`` high.
     - ``+test=backpressure`` (a 12-tile MAP from tile 6 sends four beats
       with the expected enables) and ``+test=workload``
       (``FIGURE pte_per_cycle 4.000``).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A fill whose page walk read the old PTE is reported after the pass has
       swept its row and completed. The cache keeps a stale translation and
       the FENCE is still released.
     - serious
     - INVALIDATE carries a retire target and is dispatched only when the
       counter of its context has reached it. A cache retires a sample only
       after the fill reports of the entries it used have been taken.
     - ``+test=fences`` (a fill report held back, and a fill report behind
       a full queue), and the counterexample of the protocol model with the
       retire wait switched off (``protocol_no_retire_wait``).
   * - S2
     - Clearing ``CONTROL.ENABLE`` stops the sequencer while a dispatched PTE
       waits in an open line, which then never closes.
     - serious
     - Every open line is closed when the sequencer stops.
     - ``+test=fences`` (the engine disabled with an open line and a waiting
       MAP into it).
   * - S3
     - A core reset in the middle of traffic clears the retire counters, so
       retires are lost and later targets are never reached or are reached
       early.
     - serious
     - The retire counters and their input registers keep counting through
       ``rst_n``. ``RETIRE_CLEAR`` clears them one context at a time.
     - ``+test=core_reset`` (retires counted during the reset, and a fence
       target honoured after it), and the counterexample of the protocol
       model with the counters cleared by ``rst_n``
       (``protocol_rst_clears_retire``).
   * - S4
     - With whole M7 straps as supply pins, IR analysis feeds the grid along
       the whole of M7 and hides the drop along it.
     - serious
     - Only the strap end segments at the north and south edges are pins, and
       the analysis is fed there only. The grid is sized from that result.
     - The flow places supply pins at the M7 strap ends only, and
       ``make check-floorplan`` checks them (item "supply pins only at the
       ends of M7 straps on the north and south edges"). Fed there only,
       the first sign-off run read 3.28% on VDD and 4.15% on VSS against
       3% (run record "First whole sign-off run"). The grid of ``flow/scripts/pdn.tcl``
       was sized from that result (run record "Power grid for static
       drop within 2.7%"), and the release run reads 2.31% on VDD and 2.23% on
       VSS.

Change review
=============

The bad-opcode interrupt of release 1.1 and the timing models of release
1.0.1 were reviewed with the requirements, the plan, the interface
specification and the configuration and sequencer RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A netlist patch that copies the changed cones and sweeps the old ones
       removes released cells, such as the two 16-bit compares behind
       ``cfg_irq``, which ``[frozen]`` placement counts as a failure, and it
       touches about a hundred nets.
     - serious
     - The patch works at the changed registers' inputs and keeps the
       released cones: the old D of ``cfg_irq`` ORed with the new term, the
       ``BAD_OPCODE`` feedback through the clear, and ``CONTROL`` bit 3 into
       the read multiplexer under its own decode.
     - ``flow/scripts/eco_1_1.tcl`` adds 18 cells and removes none. The
       sign-off of ``signoff/tme_1_1.toml`` on the ECO block found
       ``[frozen]`` placement unchanged, ``cells_removed`` 0, ``cells_moved``
       0 and ``nets_rerouted`` 95 (run record "Bad-opcode ECO on the released
       block"), and the release run found the same (run record "Release run
       of 82b34d9").
   * - E2
     - With the ``RETIRE_CLEAR`` scheme the clear acts two core cycles after
       ``cfg_bvalid`` rises, so a bad opcode dispatched in those cycles is
       erased and software reads 0 for an error that came after the write
       was answered.
     - serious
     - The sequencer takes the clear from the write decode, qualified by
       ``cfg_phase``, so it acts at the edge at which ``cfg_bvalid`` rises.
       A bad opcode dispatched in the cycle that ends at that edge wins.
     - ``+test=bad_opcode +release=1.1`` (a bad opcode dispatched in each
       core cycle from two before that edge to two after it, with the write
       address and data in each order).
   * - E3
     - Five hours cannot hold the 1.1 release run if the 1.0 views, sign-off
       and checks stay in its chain.
     - serious
     - ``make signoff-1.1`` builds the 1.0 stages and ECO it starts from and
       leaves out the 1.0 views and sign-off. ``--release`` runs beside the
       project's checks, within five and a half hours.
     - Release run of 82b34d9: ``make signoff-1.1`` took 4 h 35 min 37 s,
       and ``--release``, started beside the checks, ended 4 h 46 min 48 s
       after the make's start.
   * - E4
     - An early and a late model read with a plain ``read_liberty`` serve
       minimum and maximum delays from the file read last. Read after the
       late model, the early one makes output setup optimistic, and read
       before it, it is dropped. No warning is given.
     - serious
     - The integration notes give the ``-max`` and ``-min`` reads, the early
       models sit in ``views/early/``, and the view check reads each pair as
       the notes say.
     - ``make check-views`` and its bad cases (the pair read plainly in
       either order fails), run record "Timing models with early
       clock-to-output" and the 1.0.1 release run.
   * - E5
     - The ``except`` list of ``[frozen]`` names new cells that match no
       change, so the check fails, and a released cell upsized by the repair
       moves.
     - minor
     - ``except`` names only what the check reports as changed. The repair
       may buffer only the nets that the change touched, and the ECO stops
       if a released cell moved.
     - The sign-off of ``signoff/tme_1_1.toml`` on the ECO block:
       ``frozen`` reported exactly one change, the new register as a clock
       sink, which is the one name under ``except``, and ``cells_resized``
       was 0.
   * - E6
     - ``cfg_rst_n`` falling in the write's cycle drops the response while the
       clear still acts.
     - minor
     - The interface specification says what the clear does under each
       reset.
     - ``+test=bad_opcode +release=1.1`` (each reset alone around the
       write).

Power and area recovery review
==============================

The plan of release 1.2 (plan, section "Release 1.2: power and area
recovery") was reviewed with the requirements and the plan, at the limits, in
mode changes and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - With the release 1.1 RTL folded into ``rtl/`` and the 1.1 sign-off
       configuration gone, a design file that still lists the eight runs of
       1.0 without ``+release=1.1`` never tests the folded change, and the
       register run fails on ``CONTROL`` bit 3.
     - serious
     - The commit that folds ``eco/1_1/rtl.patch`` into ``rtl/`` (its one
       reason is release 1.1) gives ``design.json`` the nine runs of the 1.1
       configuration, each with ``+release=1.1``. ``make bench`` runs the
       same nine.
     - ``signoff run signoff/tme.toml --only bench,coverage,mutants`` after
       the fold: bench 12 of 12, lines 100% (511 of 511), branches 98.3%
       (236 of 240), mutants 30 of 30 and 20 of 20 in control logic, the
       bars of 1.0. ``make bench``: nine runs, each BENCH PASS.
   * - P2
     - A target on the ``cfg_clk`` median leaves the crossing padded both
       ways: a core register early in a 45 ps window launches into a late
       ``cfg_clk`` register, and the mirror case hits ``cfg_clk``-to-core
       paths that the late ``cfg_clk`` of 1.0 protected.
     - serious
     - ``clock_finish.tcl`` tries the divider's gate on each net from the
       port buffer down to its own net, times each, and keeps the one nearest
       the ``clk`` median plus ``CFG_CLK_LAG`` (10 ps); delay buffers make up
       the rest. The lag is judged by the crossing's rows of the hold-cell
       attribution, both directions.
     - Run record "Clock tree, cfg_clk and scan order of release 1.2": at the
       clock-tree stage ``clk``-to-``cfg_clk`` 57 cells (77 with the flow of
       1.1, 75 in the 1.1 block), ``cfg_clk``-to-``clk`` 0. The routed and
       released figures come from the release run, not yet made.
   * - P3
     - Moving ``cfg_clk`` towards the core median clocks the AXI port
       registers earlier, so a partition path timed with the 1.1 models can
       fail after the swap; the ``clk`` ports move too, and keeping the
       outline and pins catches none of it.
     - serious
     - The targets check reports the mean clock arrival at the port
       registers of each interface at SS and FF; the integration notes give
       each change, and tell the partition to time with the 1.2 models before
       it swaps the abstract. ``make check-abstract-pins`` holds the outline
       and every pin's place, layer and order to release 1.1.
     - ``make signoff-targets`` on the 1.1 block (run record "Release 1.1
       measured as release 1.2 is measured") and on the 1.2 block;
       ``check-abstract-pins-bad`` fails on a moved pin. The release run is
       not yet made.
   * - P4
     - With chains ordered by region, a hop within one leaf keeps 13 to 20 ps
       at FF and is padded again under the 15 ps margin: 2,200 to 2,700 cells
       on such hops alone.
     - serious
     - A scan hop whose two flops share their leaf net takes
       ``SCAN_LEAF_HOLD_MARGIN`` (5 ps) at the clock-tree stage and in the
       ECO (``flow/scripts/scan_hops.tcl``); every other path keeps its
       margin. The attribution reports this class apart from hops at a leaf
       change.
     - ``make check-hold-cells`` at the clock-tree stage: 0 cells on 9,658
       hops within one leaf (1,920 with the flow of 1.1), with at least
       11.0 ps of hold slack at FF in shift mode with the 10 ps uncertainty
       and no cell. Sign-off's hold in shift mode at FF on the released block
       is the proof that stands; the release run is not yet made.
   * - P5
     - Fewer hold cells raise the SLVT share without a new SLVT cell, and
       holding setup with less useful skew adds SLVT cells.
     - minor
     - The targets check reports the SLVT share.
     - ``make signoff-targets`` on the first full build of the 1.2 flow:
       9.4% before its ECO and 10.2% (5,720 of 56,347 cells) after it, against
       8.9% at 1.0 (run record "First full build of the release 1.2 flow");
       9.7% (5,375 of 55,512) in the build of 652645b (run record "Clock power
       of release 1.2").
   * - P6
     - The baselines were 1.0's figures, while 1.2 carries the 1.1 function,
       and the SRAMs' 44.36 mW hide changes in the 12.88 mW that the release
       can act on.
     - minor
     - Every 1.1 figure is taken on the 1.1 release database the same way as
       on 1.2, with logic and clock power without the SRAMs beside the total.
     - Run record "Release 1.1 measured as release 1.2 is measured"; the 1.2
       side comes from the release run, not yet made.

Port-rule review
================

The report "tex_inv_valid and the write bus in the first cycles of a core
reset, and a line left open across a command that completes at once" named
three places where the RTL broke a rule that the interface specification
states for its ports. They are mended in one RTL change after freeze, whose
reason is that report, and the testbench now holds each rule at the ports.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - ``tex_inv_valid`` stays high for one cycle after the first edge of a
       core reset, because the link output registers of ``tme_broadcast``
       reset from the registered copy of ``rst_n``. A partition that relies
       on the reset rule of the ports takes an invalidate of a dropped sweep
       or clear walk.
     - serious
     - The link output registers reset while either ``rst_n`` or its core
       copy is low, so they clear at the first edge and the clear walk after
       release is unchanged.
     - ``+test=core_reset``, case "tex_inv_valid low from the first edge of
       core reset": seven resets, each in a cycle that shows an invalidate
       (four in the clear walk, three in passes), and a monitor in every run.
   * - F2
     - In a core reset the write bus steps on to later beats of the dropped
       stream while ``wr_valid`` is low, because the output register of
       ``tme_builder`` loads whenever ``wr_valid`` is low and the beat source
       resets one cycle after the pin.
     - minor
     - The output register loads only while ``rst_n`` and its core copy are
       both high, so the bus keeps the last beat offered outside core reset.
     - ``+test=core_reset``, case "write bus held through core reset": 20
       resets, each on an offered beat with more beats due. The payload
       monitor of every run now holds the bus in core reset too.
   * - F3
     - A bad opcode or a MAP or UNMAP of count 0 behind a long MAP of the same
       queue completes while the builder still expands that MAP. The builder
       decides at the last quad from the head it sees then, so the line stays
       open, and a later MAP into it merges PTEs across the command that
       should have closed it.
     - serious
     - ``tme_sequencer`` holds such a command at the head while
       ``tme_builder`` expands a command of its queue (``expanding``), so the
       builder sees it at the last quad and closes the line.
     - ``+test=registers``, eight variants (both queues, a bad opcode or an
       empty MAP into another line, the engine enabled before or after the
       commands are queued): two beats to the line, in order. The reference
       model now keeps writes of one open line apart from those of the next.
