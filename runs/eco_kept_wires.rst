======================================
Kept wires in an incremental ECO route
======================================

The hold and slew ECO of release 1.0 destroys and reroutes every signal wire,
because the router's first pass ended with 2,269,378 violations when the
untouched wires were kept (run record "Hold and slew ECO on the routed
block"). The functional ECO of release 1.1 must keep every wire that it does
not touch. This record finds the cause of those violations on a small change
to the released block and tries ``flow/scripts/eco_route.tcl``, which reroutes
only the changed nets.

Every run read the released ``6_final.odb`` from a copy in
``/var/cache/narbonne-tme/hd/base`` and used 4 threads. The folders named below
lie in ``/var/cache/narbonne-tme/hd``. The test change is made by a scratch
script kept there (``scripts/test_change.tcl``), which is not part of the
repository.

Test change
===========

The change has the shape of the release 1.1 patch. It adds four cells and
four nets, and every released cell stays locked while ``detailed_placement``
legalizes the new ones (largest move 0.3 um):

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Function
   * - ``eco_irq_or``
     - ``OR2x2_ASAP7_75t_R``
     - old D of ``u_cfg.cfg_irq$_DFF_P_`` ORed with the new flop's QN
   * - ``eco_control_and``
     - ``AND2x2_ASAP7_75t_R``
     - old D of ``u_cfg.control[2]`` ANDed with that register's own QN
   * - ``eco_bad_opcode``
     - ``DFFHQNx1_ASAP7_75t_R``
     - new register on the clock net of ``cfg_irq``
   * - ``eco_bad_opcode_mux``
     - ``AO22x1_ASAP7_75t_R``
     - multiplexer in front of the new register, fed by three released nets
       and the register's own QN

This changes the pins of 11 signal nets, among them one clock leaf net, and
leaves 59,798 signal nets as they were.

Cause
=====

The 1.0 ECO session extracts parasitics before it routes. Extraction
rewrites every wire of the session in tree order. It also drops the router's
patch rectangles, which the minimum-area rule needs. The router then reads
the kept wires back as broken shapes. The opcodes of all signal wires in
``6_final.odb``, counted before and after ``extract_parasitics`` in the same
session, show the rewrite:

.. list-table::
   :header-rows: 1

   * - Wire opcode
     - Released database
     - After extraction
   * - PATH
     - 1,271,055
     - 59,554
   * - POINT
     - 1,784,712
     - 687,334
   * - RECT (router patches)
     - 89,542
     - 0
   * - JUNCTION
     - 0
     - 87,013
   * - ITERM
     - 0
     - 206,861
   * - RULE (non-default rule)
     - 2,248
     - 181

The shapes of 36,086 of the 59,805 signal nets differ after extraction. The
router's own rule check (``drt::check_drc``) was run on the window from (0,
20) to (40, 60) um, around the configuration registers, once on the released
wiring and once after extraction (folders ``c0`` and ``c1``,
``scripts/check_window.tcl`` with ``EXTRACT=0`` and ``EXTRACT=1``):

.. list-table:: Router rule check of one 40 x 40 um window
   :header-rows: 1

   * - Rule
     - Released wiring
     - After extraction
   * - Short (M3 6,356, M2 2,981)
     - 0
     - 10,000 or more
   * - Min Area (M2 7,094, M3 2,653)
     - 0
     - 10,000 or more
   * - Rect Only (M3 6,366, M2 2,361)
     - 0
     - 10,000 or more
   * - Metal Spacing
     - 1
     - 6,924
   * - End-of-line keep-out and spacing
     - 11
     - 8,651
   * - Corner Spacing
     - 1
     - 862
   * - Enclosure (M5)
     - 0
     - 220
   * - All
     - 13, on 5 nets
     - 46,657, on 3,566 nets

The check stops counting a rule at 10,000, so the first three rows are
lower bounds. The window is 4% of the die, so the whole block holds well over
a million such markers, which is the size of the 1.0 failure. The types and
layers are those that the 1.0 run reported (shorts, rect-only and minimum area
on M2 and M3). Every marker lies on kept wires.

These candidates were ruled out for the test change:

- Guides and the incremental global route. The global route rerouted the 11
  changed nets only (``GRT-0009``), and the kept nets keep the guides of the
  released global route. The router read 610,437 guides, against 610,381 in
  the flow's own route.
- Non-default rules and obstructions. The released database gives the
  ``clock_trunk`` rule to 39 trunk nets, the test session changes no rule,
  and no obstruction is added.
- A DEF round trip. The ECO works on the database alone.

Fix
===

Extraction must not run in the session that routes. The ECO session should
read the released ``6_final.spef`` for its timing instead. As a guard,
``eco_route.tcl`` compares every kept net's wire with the starting database
and copies the starting wire back wherever the two differ. A test copy of the
wire of ``_00002_`` back from a second database gave the released opcodes to
the last word.

The script takes these steps:

1. It reads the starting database beside the session's own.
2. It sorts the signal nets into changed nets (new, or with a pin whose cell
   was added, moved, flipped or given another master, or named in
   ``::eco_route_nets``) and kept nets.
3. It copies back the kept wires that differ from the starting database.
4. It destroys the wires of the changed nets only.
5. It ends an incremental global route in which only the changed nets are
   dirty.
6. It runs ``detailed_route``, and reroutes the net of any kept pin that
   stops the router with ``DRT-1231``.
7. It prints the nets rerouted, the kept wires that still equal the starting
   database and the router violations.

An ECO session sources it after its edits and legalization, with no
incremental global route open. ``::eco_route_base`` must name the starting
database, and ``::eco_route_report`` may name the violation report.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 ECO, wires kept
     - ``k1``, wires kept, no extraction
   * - extraction in the session
     - yes
     - no
   * - violations in the first pass
     - 2,269,378 at its end
     - 14 at 30% of it
   * - nets rerouted
     - not recorded
     - 11
   * - result
     - stopped
     - stopped by ``DRT-1231``

What failed or went unchecked
=============================

Run ``k1`` stopped 5.6 minutes into the router's first pass, after 12.6
minutes of pin access::

   [INFO GRT-0009] rerouting 11 nets.
   [INFO DRT-0157] Number of guides:     610437
       Completing 30% with 14 violations.
   [ERROR DRT-1231] Pin u_matcher.tag_a\[48\]$_DFF_P_/SE does not have access point

The pin is on ``net9646``, a kept scan-enable net of 55 pins, far from the
change, and the released database holds a preferred access point for it.
The router's pin access, run again with the kept wires in place, found none.
The router can reuse the database's access points (``-no_pin_access``), but
the 14 pins of the new cells have none, so the script uses that option only
when no changed pin lacks one.

Run ``k3`` repeated ``k1`` with the script's retry and stopped on the same two
pins at 30% and 40% of the first pass, on ``net9646`` and ``net9455``. The
script moved both nets to the changed set, destroyed their wires and started
the router again. That second route was stopped during its pin access, so no
figure for 0 violations, wall time or kept-wire equality stands here. The
13 markers that the rule check finds in the released wiring, where the flow's
router reported 0, were not followed up. The fill and decap cells (98,402)
are removed and placed again around the change, and their effect on the
router was not checked apart.
