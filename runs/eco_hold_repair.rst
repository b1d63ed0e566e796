=====================================
Hold and slew ECO on the routed block
=====================================

The hold and slew ECO (``make eco``, with ``flow/eco.mk`` and
``flow/scripts/eco.tcl``) starts from the base variant's ``6_final.odb``. It
writes the flow variant ``eco`` beside that variant and takes it to
``6_final.odb``, ``.v``, ``.sdc``, ``.spef`` and ``.gds``. This record is the
first run of the stage. It started from the routed pass of commit db1f814, which
is the database of first_signoff.rst. The run used its own work folder, which
held a copy of those base results (``ECO_WORK=build/eco-dev/flow``), and 4
threads.

Cause
=====

Hold was repaired only at the clock tree stage, and routing then moved the
tree. Sign-off therefore found hold misses at every corner in both modes, the
worst being -60.4 ps at FF. Shift mode adds misses of its own. Its SDC counts
the AXI inputs from the mean arrival of ``clk``, about 75 ps ahead of
``cfg_clk`` at SS, and the flow SDC has no such check (shift SS -49.7 ps at
``cfg_wdata[24]``). The 12 slew misses at SS lie on two nets.

Fix
===

The stage extracts the block with the platform's OpenRCX rules and reads the
SPEF under each corner. It then reads the flow SDC, in which ``scan_en`` is
free. The SDC helper refuses a second SDC in one session, so the stage gives the
72 AXI inputs a second minimum delay from ``clk`` in place of the shift SDC.
After that it takes these steps:

1. It removes the fill and starts an incremental global route.
2. It runs ``repair_design`` with a 5% slew margin.
3. It swaps the cells of every SS path within 40 ps of the setup limit to SLVT.
4. It runs ``repair_timing -hold`` at both corners, with a hold margin of 10 ps
   and a setup margin of 25 ps.
5. It legalizes the new and swapped cells while every other cell is locked, and
   then ends the global route.
6. It routes, fills and connects the supplies. It writes the database before
   extraction, extracts, and swaps to SLVT any cell on a path that still misses
   setup at SS.

A second session applies those last swaps to the database that was written
before extraction. The stage keeps nothing under ``6_1_fill.odb`` if any of
these is found: a router violation, negative setup at SS, or an unrouted net.

The earlier attempts changed the recipe in four places. You should know them
before you change it again:

- With the untouched wires kept, the router's first pass ended with 2,269,378
  violations at 15.2 GB. That session had run extraction before routing, and
  extraction drops the router's patch wires, so the extraction may have caused
  the failure. This was not tested apart. The stage now destroys every wire and
  routes the block again from its guides. That took 40.5 minutes on 4 threads
  and ended with 0 violations.
- The first routed database was written after extraction. It failed sign-off
  routing with 22,247 minimum-area markers on M2 and about 3,300 more on M3 to
  M6. Writing the database before extraction removed them.
- Setup at SS came out 21 ps below the repair's estimate, on the SRAM write
  paths into ``u_drain_high``. Those same pins need hold buffers at FF. This is
  the reason for the Vt swaps before the hold repair and the setup margin of
  25 ps.
- ``repair_timing -sequence vt_swap`` crashed (signal 11), so the stage swaps
  the cells by name with ``replace_cell``.

The tool's own lines::

    eco: before en0  slow hold WNS   -54.0 ps  TNS   -2587.4 ps    79 endpoints
    eco: before en0  fast hold WNS  -166.7 ps  TNS  -17217.2 ps   514 endpoints
    eco: before setup WNS slow   18.5 ps  TNS      0.0 ps
    eco: before max slew 12 pins over, worst slack -11.9 ps
    [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
    eco: round 1, 315 cells swapped to SLVT
    [INFO RSZ-0046] Found 1323 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco: 2833 cells added, 315 resized, 68179 locked
    [INFO DRT-0199]   Number of violations = 25171.
    [INFO DRT-0199]   Number of violations = 0.
    eco: after  setup WNS slow   -2.1 ps  TNS     -4.4 ps
    eco: round 1, 10 cells of the routed block swapped to SLVT
    eco: routed_swap setup WNS slow   13.8 ps  TNS      0.0 ps

The ECO session loads both corners. In that session the fast corner captures on
``cfg_clk`` with the slow latency up to the divider, so its FF figures (-166.7
ps before) are pessimistic. The repair therefore added more buffers in the
configuration domain than sign-off asks for. The flow's final report times one
corner per session, and it reads setup +13.8 ps at SS and hold -12.4 ps at FF
(TNS -13.3 ps).

Results
=======

"Before" is the first whole sign-off run (first_signoff.rst). "After" is
``signoff run build/eco-dev/tme_eco.toml --only slack,electrical,routing --out
build/eco-dev/so``. That configuration is ``signoff/tme.toml`` with ``[files]``
odb and gds pointing at the ECO's ``6_final`` files.

.. list-table:: Hold by mode and corner (ps; endpoints that miss, of 24,395)
   :header-rows: 1

   * - mode
     - corner
     - WNS before
     - TNS before
     - endpoints before
     - WNS after
     - TNS after
     - endpoints after
   * - func
     - SS
     - -13.1
     - -45.3
     - 19
     - +22.5
     - 0
     - 0
   * - func
     - TT
     - -42.0
     - -2,188
     - 118
     - +17.3
     - 0
     - 0
   * - func
     - FF
     - -60.4
     - -7,284
     - 437
     - -12.4
     - -13.3
     - 2
   * - shift
     - SS
     - -49.7
     - -2,327
     - 79
     - +26.9
     - 0
     - 0
   * - shift
     - TT
     - -52.6
     - -4,851
     - 178
     - +18.0
     - 0
     - 0
   * - shift
     - FF
     - -60.4
     - -10,030
     - 474
     - -12.4
     - -13.3
     - 2

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, func SS
     - +19.5 ps
     - +13.8 ps
   * - slew at SS (limit 320 ps)
     - 12 pins over, worst 331.9 ps
     - 0 pins over, worst 297.8 ps
   * - cells added
     - none
     - 2,833 (4 slew and 2,829 hold buffers)
   * - cells swapped to SLVT
     - none
     - 325
   * - router violations (sign-off routing)
     - 0
     - 0, all 7 items pass
   * - wire length
     - 513,276 um
     - 529,303 um
   * - run time on 4 threads
     - none
     - 53.5 min for the ECO session (40.5 of them in detailed routing), 2.4 min to finish and report

The two endpoints that still miss at FF are SRAM write-data pins of
``u_drain_high`` (``wd_in[236]``, among others). The setup path at SS also ends
on these pins, so neither margin leaves room for a further hold buffer there. A
later clock tree or a faster write path must provide that room.

Not run or not checked
======================

The proof did not run as one ``make eco``. The full session stopped at its setup
check, because post-route swaps were not yet part of it. The tail of the final
script was then run in a second session on the same routed database. That
session used the same procedures and read the SPEF that the first session had
extracted. The swap session and ``make eco`` with ``-o`` on ``6_1_fill.odb``
came after it.

Only slack, electrical and routing were run on the ECO. Clocks, DRC, LVS, IR
drop, power, equivalence and the gate-level simulation were not run, and neither
were the project's own scan-shift, four-state and targets checks. The new
buffers and the SLVT swaps change power and the SLVT share, and the full reroute
moved the tree wires (core insertion at SS rose from 357.5 to 362.6 ps at the
latest register in the flow's report). The 10 ps hold margin has not been
checked against the chip's flat timing.
