=====================================
Bad-opcode ECO on the released block
=====================================

Release 1.1 adds the bad-opcode interrupt as an ECO on the released database
(``flow/eco_1_1.mk``). These runs started from the ECO database of the release
run of 6df9f6f, which equals that of release 1.0, with 4 threads, from the
working tree of the commits named below. Each step was run by hand in the
flow's environment, as ``make eco-1.1`` runs it.

Netlist edit and placement
==========================

``flow/scripts/eco_1_1.tcl`` finds each changed register by name and its D
cone by structure, and adds 18 cells: the ``CONTROL`` bit 3 register (a scan
flop like bit 2) with a copy of bit 2's next-state gates, the word-1 read
term ORed in front of read-data bit 3, a decode of a ``STATUS`` write beside
``CONTROL``'s own, the clear (a NOR4 of that decode, data bit 4, the
configuration reset and ``cfg_phase``) ORed into the ``BAD_OPCODE``
feedback, and the third interrupt term ORed in front of ``cfg_irq``. No
released cell is removed. The new register takes the leaf
``clknet_3_3__leaf_cfg_clk_regs``, 3.6 um from its buffer, and sits in the
scan chain between bits 2 and 1 of ``CONTROL``, inside the ``cfg_clk``
segment. Every released cell stays locked while ``detailed_placement``
legalizes the new ones.

.. code-block:: text

   eco_1_1: placed slow setup worst     99.3 ps  u_cfg.cfg_rdata[3]$_SDFFCE_PN0P_/D
   eco_1_1: placed fast hold  worst   -104.9 ps  u_cfg.cfg_irq$_DFF_P_/D

The fast-corner hold figure of that two-corner session is pessimistic,
because ``cfg_clk`` takes the slow latency up to its gate there. The hold step
(``flow/scripts/eco_1_1_hold.tcl``) therefore loads the fast corner alone,
holds ``scan_en`` at 0 and lets ``repair_timing -hold`` buffer the touched
nets only:

.. code-block:: text

   eco_1_1: before   hold    -14.8 ps  u_cfg.cfg_irq$_DFF_P_/D
   eco_1_1: repaired hold     30.0 ps  u_cfg.cfg_irq$_DFF_P_/D
   eco_1_1: 1 delay cells added

Incremental route
=================

``flow/scripts/eco_1_1_route.tcl`` routes with ``flow/scripts/eco_route.tcl``
(run record "Kept wires in an incremental ECO route"), which reroutes only the
nets whose pins changed. No session of the ECO extracts parasitics, so no
kept wire had to be copied back.

The first attempt, with the scripts as first written, changed 47 nets. The router's pin access stopped it twice with
DRT-1231 on scan-enable pins of released cells far from the change
(``u_matcher.fill_hit_entry[24]$_DFF_P_/SE``, then
``u_tags.link[9].entry[0].report[34]$_DFF_P_/SE``), and each time the route
started again with that net added. It then ran all 64 iterations:

.. code-block:: text

   eco_route: 49 nets rerouted, 60017 of 60062 kept wires equal to the starting database, 45 changed by the router
   eco_route: 163 router violations, detailed route 96.8 min, 98.2 min in all

Every violation lies between x = 3 and 21 um and y = 33 and 37 um, where the
new cells sit packed at the mean of their fan-in among the configuration
registers near the west pin edge. They are shorts (73), end-of-line keep-out
and spacing (54), corner spacing (24) and metal spacing (9) between the new
nets and the released nets beside them, on M2 to M4. The cell density there is
40 to 70%, and the pin density up to 96 pins per 2.16 um bin against a median
of 51.

The second attempt (commit 6df4258) keeps two free sites beside each new
cell, routes from the start the two scan-enable nets whose pins lost their
access point and a third that lost it in the run of the record "Kept wires
in an incremental ECO route" (``u_matcher.tag_a[48]$_DFF_P_/SE``), and, if
violations remain, gives every net of the violation report a new global and
detailed route once. The new cells moved by at most 0.4 um. The router's pin
access found every pin this time, and its iterations converged without the
second route:

.. code-block:: text

   eco_route: 50 nets changed, 60061 nets kept
   eco_route: 0 kept wires copied back from the starting database
   eco_route: 50 nets rerouted, 60013 of 60061 kept wires equal to the starting database, 48 changed by the router
   eco_route: 0 router violations, detailed route 45.8 min, 47.4 min in all

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Second attempt
   * - Nets changed by the edit
     - 47
     - 50 (3 scan-enable nets added)
   * - Pin access stops (DRT-1231)
     - 2
     - 0
   * - Violations after iterations 0, 1, 2, 3, 4, 5
     - 419, then 163 from iteration 38 to 64
     - 239, 26, 34, 3, 3, 0
   * - Kept nets rerouted by the router
     - 45
     - 48
   * - Router violations at the end
     - 163
     - 0
   * - Wall time of the route step (4 threads)
     - 98.2 min
     - 47.4 min

The four-state simulation of the final netlist then stopped in Icarus:

.. code-block:: text

   6_final.v:184873: error: 'eco_read_upper' has already been declared in this scope.

The edit had given each new cell the name of the net that it drives, and
Verilog gives cells and nets one name space. The cells now carry their kind
as a suffix (``eco_read_upper_and4``), and a third run repeated every step
from the edit. It gave the second run's figures to the last digit (50 nets
rerouted, 48 kept nets changed by the router, 0 violations, detailed route
45.8 min). Its steps took 3 min 43 s (edit), 1 min 50 s (hold), 48 min 14 s
(route) and 2 min 51 s (final database and GDS) while other runs shared the
machine. The GDS has no shape above M7.

Checks of the ECO block
=======================

The project's own checks ran on the third run's database and netlist:

.. code-block:: text

   CHECK four_state PASS 0 unknown samples in 815 cycles
   targets: PASS eight scan chains, each within 10% of the mean: lengths 1400 1400 1401 1399 1399 1399 1399 1399, mean 1399.5, widest 0.1% off
   targets: PASS every scan port on a clk register, each cfg_clk segment between lockup latches: 8 chains, 593 cfg_clk registers in 1 segment
   targets: PASS clk insertion delay at most 350 ps at every corner: slow 332.8 ps
   targets: PASS cfg_clk insertion delay at most 420 ps at every corner: slow 352.6 ps
   CHECK targets PASS 9 targets met

Sign-off of the ECO block
=========================

``signoff run signoff/tme_1_1.toml`` (commit 69e5b26) on the third run's
database:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF FAIL tme_1_1 (not signed off): 29 passed; failed: frozen, record; not applicable: antenna, levels, faults

``frozen`` failed on one change, ``clock_tree: 1 changes:
u_cfg.control[3]$_SDFFE_PN0P_ (added)``, the new register as a new sink of a
released leaf. Ports, pins, pin order, outline and placement showed no
change. That register is now the one name under ``except``, with its reason.
``record`` failed because ``runs/signoff.csv`` had no row for the
configuration yet. Every other check passed, ``equiv`` against the patched
RTL's own synthesis among them. ``signoff run signoff/tme_1_1.toml --record``
then ran on the same database with that ``except`` (1,103 s):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS tme_1_1: 30 passed; not applicable: antenna, levels, faults, record

Its figures went to ``runs/signoff.csv`` as the rows of ``tme_1_1``.

.. list-table:: Release 1.0 and the ECO block of release 1.1
   :header-rows: 1

   * - Figure
     - 1.0 (run record "Release run of 6df9f6f")
     - 1.1 ECO block
   * - cells added, resized, moved, removed
     - 
     - 19 (18 and one delay cell), 0, 0, 0
   * - nets rerouted (sign-off's count, goal at most 590)
     - 
     - 95
   * - setup at func SS, shift SS (ps)
     - +46.8, +4,737.1
     - +46.9, +4,737.0
   * - hold at FF, func and shift (ps)
     - +6.1, +6.1
     - +6.1, +6.1
   * - static drop VDD, power at TT
     - 2.31%, 57.24 mW
     - 2.31%, 57.24 mW
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - placed cells, cell area
     - 57,741, 8,996.5 um2
     - 57,760, 8,998.5 um2
   * - scan chains
     - 1,399 to 1,400
     - 1,399 to 1,401
   * - ECO wall time, 4 threads (edit, hold, route, final)
     - 
     - 56 min 38 s (third run, shared machine)

What failed or went unchecked
=============================

- The ECO steps were run by hand in the flow's environment, as ``make
  eco-1.1`` runs them, not by ``make eco-1.1`` itself, and not from a clean
  checkout. ``make signoff-1.1`` has not been run. (Both have since run as
  one make from a clean checkout of 82b34d9, which built the same netlist and
  DEF: run record "Release run of 82b34d9".)
- The pin access stops (DRT-1231) on kept scan-enable pins are not
  understood. The three nets that showed them are rerouted by name, and
  another block state may stop on other pins.
- Hold was repaired on the touched nets at the fast corner in ``func`` only.
  Shift-mode hold of the new scan hops is left to sign-off, where it passes.
