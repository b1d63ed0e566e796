==============================================
Trial synthesis and placement, RANGES_PER_PASS
==============================================

The full-size RTL was synthesized for the SS corner and placed at 1.176 ns
with scan flops and clock gates in, to choose ``RANGES_PER_PASS``. The
specification asks for the value between 1 and 4 that comes nearest 50,000
placed instances. Each step of the parameter adds a second set of bound
compares to every one of the 32 lanes and to the 16 fill compares, so the
count moves by about 8,000 cells a step.

Runs
====

Both runs used ``make place`` with eight threads. The run at 2 was made from
the RTL of commit 006aa2c with ``VERILOG_TOP_PARAMS='RANGES_PER_PASS 2'``, and
the run at 1 from commit 4b8b093, whose default is 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``RANGES_PER_PASS`` = 2
     - ``RANGES_PER_PASS`` = 1
   * - Synthesized cells
     - 56,862
     - 48,643
   * - Flops (all scan flops after the swap)
     - 11,313
     - 11,195
   * - Clock gates
     - 223
     - 223
   * - Die
     - 292.68 x 146.34 um
     - 286.20 x 143.10 um
   * - Placed cells (no taps)
     - 57,503
     - 49,758
   * - Taps
     - 5,319
     - 5,229
   * - Utilization after placement
     - 52.2%
     - 52.3%
   * - SLVT share
     - 6.8%
     - 5.8%
   * - Setup WNS at SS
     - -1.6 ps
     - +43.3 ps
   * - Setup TNS at SS
     - -5.2 ps
     - 0

The placement report of the run at 1 reads::

   place: cells           49758
   place: scan_flops      11195
   place: taps             5229
   place: utilization      52.3% (cells, taps and macros over the core)
   place: setup WNS        43.3 ps at slow
   place: setup TNS         0.0 ps at slow

Decision
========

``RANGES_PER_PASS`` is set to 1 on ``tme``. It gives 49,758 placed cells,
within 0.5% of the plan, where 2 gives 15% more. One pass then retires one
range, so the range rate is one range for each 64-cycle sweep without report
traffic. The testbench passes at 1 with both throughput figures met
(``FIGURE pte_per_cycle 4.000``, ``FIGURE sweep_cycles 64``).

The worst path at 1 starts at ``scan_en`` (530 ps budget) and fans out
through five buffers to the scan-enable pins of the builder's drain slots. The
worst functional paths have more slack. The global-route estimate of the run at 2
showed no overflow on any layer (18.9% of the routing resource used).

Not checked
===========

No clock tree, routing, hold analysis or extraction was run for these
figures. The chains were not stitched.
