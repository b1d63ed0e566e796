===================================
CI time on a clean clone, run alone
===================================

The specification asks CI to aim at 20 minutes. Both runs below are
``.ci/run`` in a fresh clone of main with an empty build folder and HOME
unset, on the 15-core machine with no flow run beside it. Each output line was
stamped with the seconds since the start. A bench helper ran short Verilator
builds and simulations on up to two cores during both runs, so the figures are
a little high.

Where the time went at dfd4a91
==============================

CI ran its five steps one after another and took 1,386 s (23 min 6 s), 5 of 5
passed. The flow through detailed placement took most of it, and after that
the unstitched global placement that the scan cases need.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Of it
   * - ``ci-function`` (lock, design, bench, coverage, mutants)
     - 180
     - mutants 96, coverage 14, bench 62
   * - ``flow-ci``
     - 817
     - synthesis 145, floorplan 113, global placement 287, resizing 44,
       detailed placement 62, placement report and floorplan checks 129
   * - ``ci-early`` on ``3_place.odb``
     - 95
     - sign-off's constraint checks 86
   * - ``check-four-state``
     - 1
     -
   * - ``checks-bad-inputs``
     - 293
     - placement of the scan cases 227

Cut
===

Commit 3004e87 stops the CI flow at global placement (``make place-gp``,
``3_3_place_gp.odb``). The scan chains are stitched inside that step, so the
floorplan check still sees them, and early sign-off accepts a database from the
floorplan on. Resizing, detailed placement and the placement report leave CI
and stay in the full flow. At global placement the cells are not legalized, so
the keep-out item of the floorplan check judges the rows there and prints that
it does. The full flow's check still judges every cell. The RTL steps
(``ci-function`` and ``check-four-state``) run beside the flow, since
synthesis and floorplan use one core for most of their time.

The unstitched placement of the scan cases stays. It ran at two threads, and
global placement here gains little from more threads (201% CPU at eight
threads in the flow).

After the cut, at 3004e87
=========================

``make ci`` prints each step's verdict and time. 5 of 5 passed in 1,109 s
(18 min 29 s)::

    ci: ci-function passed in 200 s
    ci: check-four-state passed in 1 s
    ci: flow-ci passed in 653 s
    ci: ci-early passed in 101 s
    ci: checks-bad-inputs passed in 355 s
    5 of 5 passed in 1109 s

Of ``flow-ci``, synthesis took 186 s (151 s in Yosys, beside the RTL steps),
floorplan 111 s and global placement 349 s (313 s in the placer). The scan
cases' placement took 296 s against 227 s in the first run, with the bench
helper's builds beside it.

Six steps, at 82b34d9
=====================

Commit d125494 added a sixth step, ``ci-function-1.1`` (lock, design and bench
of ``signoff/tme_1_1.toml`` on the release 1.1 copy of the RTL), to the RTL
lane. CI on 085189a then failed with 5 of 6 in 1,091 s although every step
printed "passed": the summary counted step names with the pattern
``[a-z-]+``, which does not match ``ci-function-1.1``. Commit 82b34d9 widens
the pattern to ``[a-z0-9.-]+``. ``.ci/run`` with HOME empty in a fresh clone
of 82b34d9, with an empty build folder, then passed::

    ci: ci-function passed in 179 s
    ci: check-four-state passed in 1 s
    ci: ci-function-1.1 passed in 114 s
    ci: flow-ci passed in 666 s
    ci: ci-early passed in 95 s
    ci: checks-bad-inputs passed in 302 s
    6 of 6 passed in 1063 s

This run was not alone: the release 1.1 run (synthesis, floorplan and
placement on up to 8 threads) and an ECO run on 4 threads shared the
machine. The RTL lane (294 s) still ends well inside the flow lane (1,063 s),
so the sixth step adds no time to CI.

What was not done
=================

- Neither run was on an otherwise idle machine, because of the bench builds
  named above. The second run meets the aim with about 90 s to spare.
- CI time depends on the machine. A machine with fewer cores or slower single
  threads will take longer, mostly in Yosys and the two global placements.
