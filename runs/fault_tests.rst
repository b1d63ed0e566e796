=================================================
Tests for a floating scan_out and a bound compare
=================================================

Two one-line faults passed every step of CI at commit 8fa7386. The first
removes the tie of ``scan_out`` in ``rtl/tme.v``, so the port floats in the
RTL. The second widens the lower-bound compare of lanes 16 to 31 in
``rtl/tme_matcher.v`` to 28 bits (``tag[27:0] >= lower_b``), so a tag of an odd
context (tag bit 27 is context bit 0) passes that compare whatever its tile.
The RTL was not changed for either. Each now fails a test, and the tests pass
on the RTL as it is.

Why they passed
===============

The bench and sign-off's runs of it are two-state Verilator simulations, and
they passed with the port undriven. The four-state run, the one simulation
with x and z, watched only the handshake, phase and interrupt outputs.

The reference model takes every invalidate as allowed and only clears the
cache entries that it names, and no run checked that a tag outside the range
is left alone. An extra invalidate therefore failed no check.

Tests
=====

The four-state run now flags ``scan_out`` (commit 475f853). The RTL ties it,
so an unknown or floating bit fails there. In a netlist the chain ends drive
it, and in function mode it reads x from flops without reset, so a netlist run
fails only a floating bit. On the final netlist of commit 8fa7386, built from
a clean clone, a stricter copy of the run that also fails x found
``scan_out`` at ``xxx1x111`` in 814 of 815 cycles, which is why the netlist
rule is z only.

The bench's new run ``bounds`` (commit 511eedd) fills all 2,048 tags of a
quiet engine so that each of the 32 lanes holds, for five ranges of odd and
even contexts, the tiles at lower, upper and between, lower-1, upper+1, far
below and far above, the same tiles with each context bit flipped, and an
evicted entry inside the range. The bounds sit at 0, around 2^26 and at
2^27-1. Seven INVALIDATE passes follow, each behind a FENCE, on alternating
queues (the five ranges, an empty range and the whole tile field). After each
pass every entry is compared with the slots invalidated at the ports, 14,336
compares in all.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make check-four-state`` (RTL)
     - 475f853
     - PASS, 0 unknown in 815 cycles
   * - ``make check-four-state`` with the tie line removed from ``rtl/tme.v``
     - 475f853
     - FAIL, ``scan_out is zzzzzzzz`` from cycle 9, 814 of 815 cycles
   * - ``make check-four-state-scan-bad`` (part of ``checks-bad-inputs``)
     - 475f853
     - fails in the RTL run and in a netlist run given the RTL as one file,
       which passes without the fault
   * - four-state run of the final netlist (clean clone of 8fa7386 built by
       ``make eco``, checks of d8c38b4)
     - d8c38b4
     - PASS, 0 unknown in 815 cycles
   * - ``make bench``
     - 511eedd
     - ten runs, each BENCH PASS, 1.40 s in all (``bounds`` 39 ms)
   * - the nine earlier runs and ``bounds`` on a copy of the RTL with the
       28-bit lower compare in lanes 16 to 31
     - 475f853
     - the nine pass, ``bounds`` fails (32 entries invalidated below the
       bound in the first pass)
   * - ``.ci/run`` in a clean clone, HOME unset
     - d8c38b4
     - 5 of 5 passed in 685 s; bench 13 of 13, lines 511 of 511, branches
       236 of 240, mutants 30 of 30 and 20 of 20 in control logic

The CI run shared the machine with a flow run at 8 threads and an ECO at 4
threads, so its time is not that of an idle machine.

On copies of the RTL, ``bounds`` also fails the 28-bit lower compare in lanes
0 to 15 and ``>`` for ``>=`` or ``<`` for ``<=`` in either half. These copies
were built with Verilator at -O0 to save build time, where ``make bench``
builds at the default optimisation.

Not covered
===========

A tag outside a range is checked only in ``bounds``, and only for the sweep's
compares and range slot 0, since the bench builds ``RANGES_PER_PASS`` at 1.
The compare of fills taken during a pass (the fill block of
``tme_matcher``) is not checked for invalidates that must not come, and the
same 28-bit lower compare there passed all ten runs on a copy of the RTL. The
run uses one fixed pattern, with tiles at the bounds and 2^26 away, so a
stuck middle bit of one lane's compare could still pass.
