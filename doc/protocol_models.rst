==============================
Narbonne-TME protocol models
==============================

The rules by which reports, invalidates, retires and fences interact, and the
pipeline that sweeps the shadow-tag store while reports are written into it,
are checked with two Murphi models in ``model/murphi``. The message model
(``tme_protocol.m``) treats each message as one atomic step. The pipeline model
(``tme_sweep.m``) advances every table of the sweep side by one clock cycle per
step. Both models are small on purpose, because an explicit-state checker only
finishes at the smallest sizes at which requests collide.

Running the models
==================

You run both models with ``make model``. The target installs the ``rumur``
package with ``apt-get`` when it is missing, generates each verifier under
``build/model``, compiles it with ``cc -O2 -mcx16`` and runs it on four threads
with a limit of five minutes. Each run prints its result and the number of
states explored, and the full output is kept in ``build/model/NAME.log``.
A run that reaches the time limit fails. The models do not run in CI.

``make model-faults`` runs the same models with one rule of the design or of
the driver switched off at a time. Every switch is a Murphi constant that is
true in the committed models, and the target edits it to false in a copy under
``build/model``. The target passes only when each broken setting gives the
expected counterexample, so you can see that each check can fail.

Message protocol model
======================

The model contains two texture caches on bank 0 (caches 0 and 4, whose
entries lie in two different rows), two entries in one group per cache, one
context and two tiles. Each of the two command queues carries one update of
its own tile: an UNMAP, an INVALIDATE of that tile with a retire target, and a
FENCE with the same target. A pass can hold the ranges of both queues.

A cache starts a page walk for an empty entry, and the walk reads the PTE when
it starts, so it can return after the PTE has changed. A returning walk makes
the entry valid and places its fill report on the link. Each link holds one
report, and the engine holds one more in the link's report queue, so the queue
can be full. A cache retires the sample after its fill report has been taken.
Two samples are issued in each run. The engine side runs a pass as these steps:

#. The pass loads every range waiting in the range queues and stops report
   intake.
#. The pass starts after every report already taken has been written.
#. Each row is swept in one step, and every in-range tag sends an invalidate.
   Fills taken while rows remain are compared with the pass's ranges.
#. The pass completes when every invalidate has been delivered.

Report writes, sweep steps, invalidate deliveries, retires and commands
interleave freely. One ``rst_n`` pulse may fall anywhere. It empties the
report queues, the range queues and every command not yet complete, and the
clear walk then invalidates both caches row by row. The driver submits a lost
update again with a new retire target.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Rule
   * - Ownership
     - Every valid cache entry is in the shadow store, or its fill report is
       on the link or in the report queue, or an invalidate of it is waiting,
       or the clear walk has not yet reached its row.
   * - Data
     - Once the FENCE of an update has completed, no cache holds a
       translation that was read before that update's PTE write.
   * - Order
     - A queue's INVALIDATE and FENCE complete only after its PTE write was
       accepted and its range has left the range queue. Reports of one link
       are written in the order they were taken. The model writes them from
       a queue in that order and checks ownership on the result, but no
       run writes them out of order.
   * - Deadlock
     - Every state in which a FENCE has not completed has a successor. Apart
       from an idle step once both fences are complete, the model has no
       cycles, so every run ends with both fences complete.
   * - Unexpected messages
     - A report taken into a full queue, an invalidate that meets an unknown
       entry state, a pass that completes a range no INVALIDATE waits for, and
       a retire without a sample are errors.

Sweep pipeline model
====================

Each step of this model is one clock edge. The reports offered on every link
in that cycle are the inputs, and a separate step lets a range arrive. The
model holds these tables:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Table
     - Contents
   * - Banks
     - Rows of tag slots, single port, no write mask, read data in the next
       cycle.
   * - Bank read data
     - The last row read from each bank.
   * - Slot reports
     - The report whose row a bank read in the first cycle of a report slot.
   * - Input registers
     - The report taken on each link at the last edge.
   * - Report queues
     - Two reports a link, in order.
   * - ``tex_rpt_ready``
     - One register a link.
   * - Tag register, hit register
     - The row of every bank read by the sweep, then its compare result.
   * - Entry invalidate queues
     - Two waiting invalidates a link, from fills compared at entry.
   * - Link output registers
     - The invalidate on each link, taken by its cache in that cycle.
   * - Range register, pass state
     - The loaded range, the next row, and whether a report slot has taken
       the banks since the last sweep read.

A report slot takes every bank together. Its first cycle reads the row of
each bank's oldest report, and its second cycle writes the row back with that
slot changed. While a pass sweeps, a slot is taken only when some queue holds a
report and a sweep read came after the previous slot. Outside a sweep, reports
take every slot. A fill that leaves its input register while the pass is
active is compared with the range register as it enters its queue, and a hit
waits in the link's entry invalidate queue. A sweep invalidate has priority
at the link output register. The pass is active from its start through the
cycle of its last row read. It completes when the tag register, the hit
register, the entry invalidate queues and the link output registers are empty.

Every tag in the model is in range, so a loaded range register matches every
valid slot. The model runs at two sizes, because two links at three rows of two
slots ran past five minutes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Run
     - Banks, rows, slots
     - Purpose
   * - ``sweep``
     - 2, 2, 1
     - Report slots shared by two banks and two links.
   * - ``sweep_rows``
     - 1, 3, 2
     - Rows of more than one slot, written back without a write mask, and
       more rows than the sweep reads before the first report is queued.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Rule
   * - Ownership
     - A slot that a cache holds is valid in its bank, or a fill report for
       it is in an input register, a report queue or a slot.
   * - Invalidation
     - When a pass completes, no cache still holds an in-range tag that it
       held when the pass started or whose fill entered a report queue while
       the pass was active.
   * - Progress
     - Intake is stopped for at most ``2 * REPORT_DEPTH + 2`` cycles before a
       pass starts, and a pass completes at most ``3 * ROWS`` cycles after it
       starts. A cycle counter carries this check, because a deadlock check
       cannot see a sweep that is starved while reports still move.
   * - Overflow
     - A report pushed into a full queue, or an invalidate into a full entry
       invalidate queue, is an error.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 20 25 15 40

   * - Run
     - States
     - Time
     - Result
   * - ``protocol``
     - 9,897,850
     - 42 s
     - No error.
   * - ``sweep``
     - 3,420,179
     - 130 s
     - No error.
   * - ``sweep_rows``
     - 6,069,987
     - 94 s
     - No error.

Each broken setting below gives a counterexample in ``make model-faults``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Setting switched off
     - Run
     - Counterexample
   * - INVALIDATE waits for its retire target
     - ``protocol_no_retire_wait``
     - Data check fails (case P1).
   * - Driver holds the context during an update
     - ``protocol_no_context_hold``
     - Data check fails (case P2).
   * - Retire counters kept through ``rst_n``
     - ``protocol_rst_clears_retire``
     - Deadlock (case P3).
   * - Fills compared at entry
     - ``sweep_no_entry_compare``
     - Invalidation check fails (case S1).
   * - A sweep read after every report slot
     - ``sweep_rows_no_read_after_slot``
     - Progress check fails (case S2).
   * - Row read merged into the slot write
     - ``sweep_rows_write_one_slot``
     - Ownership check fails (case S3).

Removing the compare at entry gives no counterexample in the message model.
There, every fill that can carry a stale translation belongs to a sample
counted in the retire target, so its report is written before the pass starts.
The compare at entry is still needed, because the plan promises that every
fill taken while a pass is active is invalidated, and the pipeline model shows
a fill into a swept row that stays in its cache without it.

Removing the intake stop before a pass gives no counterexample at either
pipeline size. With one link a bank, a queue never holds more than one report
when a pass starts, and the first slot of the pass writes it before the first
sweep read. In the design four links share each bank, so the stop stays.

Rules the models settled
========================

These rules were open in the plan and are fixed by the models. The interface
specification and the RTL follow them.

#. The retire target of an INVALIDATE counts every sample of its context
   issued before the update was submitted, since the last RETIRE_CLEAR. The
   driver issues no further sample of that context until the FENCE behind the
   INVALIDATE completes. The counter only counts retires, and samples retire
   out of order across links, so an early retire of a later sample could
   otherwise stand in for a sample whose fill report is still held
   (case P2). The model lets sampling resume once the INVALIDATE is
   dispatched, which the driver rule implies.
#. A cache that receives an invalidate for an entry whose page walk is still
   outstanding ignores it. The walk's fill report follows and is handled like
   any other fill.
#. A cache sends no evict report for an entry dropped by an invalidate. The
   shadow tag stays until the entry's next report, and costs at most a
   redundant invalidate.
#. A pass loads its ranges when it stops intake. A range that arrives later
   waits for the next pass.
#. A pass is active from its start through the cycle of its last row read. A
   fill taken at the edge that ends the read of its row is compared at entry.
   Fills that enter a queue after the last row read are not compared, and the
   pass does not wait for them, so a steady report stream cannot hold a pass
   open.
#. Reports of one link are written in the order they were taken.
#. ``tex_rpt_ready`` is a register computed without the valid pin. It is
   asserted for the next cycle only when the queue occupancy after this
   cycle, plus one if ready is asserted now, plus one, is at most the queue
   depth. The same rule applies to the link's entry invalidate queue.
#. While a pass sweeps, a report slot is taken only when a queue holds a
   report and a sweep read has followed the previous slot. The second cycle
   of a slot always writes, so no sweep read can fall between a slot's read
   and its write.
#. The write of a report slot carries the whole row from the slot read with
   one slot changed, because the banks have no write mask.
#. Sweep invalidates have priority over invalidates from the compare at
   entry at the link output register.
#. The retire counters keep counting through ``rst_n``, and a retire in the
   reset cycles is counted. Clearing them on ``rst_n`` hangs the next
   INVALIDATE whose target was counted since power-up (case P3).
#. After ``rst_n`` a report held on a link is taken once the clear walk ends.
   Reports already taken are lost with the queues, which is safe because the
   clear walk invalidates every cache entry.

Testbench cases
===============

Each counterexample is a directed testbench case. The cases below give the
message sequence and the outcome that the correct design must show.

P1, INVALIDATE before its samples retire
  Cache 0 misses on tile T of context x, its walk reads the PTE, and the
  cache holds the fill report of entry e. RETIRE_COUNT[x] is 0. Submit UNMAP T,
  INVALIDATE [T, T] with target 1 and FENCE with target 1 on one queue, and let
  the PTE write be accepted. Keep the fill report back until well after the
  PTE write, then offer it, and retire the sample in the cycle after it is
  taken. The INVALIDATE must not enter a pass before the retire, and cache 0
  must receive an invalidate of entry e before FENCE_COUNT increments.

P2, early retire of another sample
  As P1, but while the fill report of entry e is held, cache 4 issues a sample
  of context x on another tile. Its fill is reported and the sample retires,
  which brings RETIRE_COUNT[x] to 1. This breaks the driver rule, and the
  fence completes while cache 0 keeps the stale entry. The testbench driver
  must never produce this sequence. The directed case runs the sequence with
  the second sample left out, and checks that the fence waits for the held
  report.

P3, retire counter through ``rst_n``
  Retire one sample of context x, so RETIRE_COUNT[x] is 1. Pulse ``rst_n``
  alone and wait for the clear walk to end. Submit UNMAP T, INVALIDATE [T, T]
  with target 1 and FENCE with target 1. The INVALIDATE must dispatch without
  a further retire, and the fence must complete. Also retire during the
  ``rst_n`` cycles and check that the count includes it.

S1, fill into a swept row
  Start a pass whose range covers tile T with no reports pending. In the cycle
  in which the sweep reads row r of bank b, offer on a link of bank b a fill of
  T into an entry of row r, so that the fill is taken at the edge after the
  read. Send no other reports. The link must receive an invalidate with that
  entry's group and slot bit before the pass completes and before the FENCE
  behind the INVALIDATE posts.

S2, sweep under full report load
  Run back-to-back passes while every link offers a report in every cycle.
  Each pass must complete within 192 cycles plus the row-to-invalidate
  latency, and the fences must post. In the model's counterexample, three
  fills on one link during a pass of three rows were enough to push the pass
  past ``3 * ROWS`` cycles once reports took every slot. Under a steady
  stream the sweep never reaches its last row.

S3, two fills in one row
  Fill slot 1 and then slot 0 of one row of one bank, in two different report
  slots. Start a pass whose range covers both tags. The link must receive one
  invalidate of that group with both mask bits set. Without the merged row
  read, the second write clears slot 1 and only slot 0 is invalidated.

Mutants
-------

Sign-off runs every bench run against mutants of the RTL. The cases below were
added for mutants that the other runs let through, and each checks a rule of
the interface or block specification.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Case
     - Run
     - Check
   * - Every core reset
     - All runs
     - ``cmd_ready`` must be high in the first cycle in which ``cfg_phase`` is
       high after ``rst_n`` is released. Both rise at the first ``clk`` edge
       with ``rst_n`` high, and both queues are empty then.
   * - Empty MAP into another line between two MAPs into one line
     - ``+test=registers``
     - With the engine disabled, you queue a MAP of tile 4096, a MAP of count
       0 from tile 4160 and a MAP of tile 4097 in one context, and then enable
       the engine. The empty MAP names another line, so the first line closes
       before the third MAP. Exactly two beats must leave, both at one
       address, with ``wr_be`` 0x0000_00FF and then 0x0000_FF00. The case runs
       on each queue in turn.
   * - R2 full report rate during back-to-back passes
     - ``+test=reports``
     - Under full report load a report slot follows each sweep read, so a bank
       applies about 64 reports while a pass sweeps. The four links of each
       bank must take at least 32 reports together between the row 0 and the
       row 63 invalidate of every pass.
   * - Payload between beats
     - All runs
     - ``wr_addr``, ``wr_data`` and ``wr_be`` must not change in a cycle with
       ``wr_valid`` low, also in core reset. A mutant with ``push`` stuck
       at 1 in the load condition of the write-link output register
       (``tme_builder``) loads that register whenever it is free, so after a
       MAP of tile 4096 alone it shows the odd address of the empty high beat
       with ``wr_be`` 0, where the RTL keeps the low beat that was taken. Every
       beat offered is the same, so the case rests on the interface rule that
       the payload holds between beats.

What the models leave out
=========================

The message model issues two samples a run, because three samples ran past
five minutes. It uses one context, compares retire counts as plain integers
rather than modulo 2^16, merges all waiting invalidates of one cache into one
mask, and leaves out ``cfg_rst_n``, RETIRE_CLEAR, MAP commands and the write
combiner. A MAP that replaces a PTE is seen by the checks in the same way as
an UNMAP.

The pipeline model cuts four banks of 64 rows of eight slots to the sizes in
the table above, and gives each bank one link instead of four. It holds one
range register whose range matches every tag, so the bound compares of the
32 lanes are not modelled. The clear walk, ``rst_n``, the range queues and
the fence tracker are left out. Its cycle bounds hold for its own sizes, and
the design's figures follow from its queue depths and the 64 rows.
