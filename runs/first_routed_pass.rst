======================================
First routed pass to GDS, func figures
======================================

Stage reached: GDS (``make finish``), with eight scan chains, the clock tree of
the earlier records and no ECO. The run picked up the full pass of
full_pass_aligned_macros.rst from its global-route database, because the
first attempt at detailed routing was stopped with its session. The flow files
were those of commit 41947e5.

Detailed routing converged in its later iterations::

    [INFO DRT-0199]   Number of violations = 22462.
    [INFO DRT-0199]   Number of violations = 3612.
    [INFO DRT-0199]   Number of violations = 2780.
    [INFO DRT-0199]   Number of violations = 181.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report reads the extracted parasitics of the routed block, one
corner in each session::

    report: final: corner slow
    report: final: setup WNS     18.2 ps   TNS        0.0 ps
    report: final: hold  WNS    -13.1 ps   TNS      -45.3 ps
    report: final: insertion clk     10604 registers  min  245.9  mean  298.7  max  357.5 ps
    report: final: insertion cfg_clk   593 registers  min  368.8  mean  373.9  max  381.9 ps
    report: final: corner fast
    report: final: hold  WNS    -60.4 ps   TNS    -7333.8 ps

.. list-table:: Routed block in func (ps; insertion min / mean / max over the registers)
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - worst hold
     - hold TNS
     - clk insertion
     - cfg_clk insertion
   * - SS
     - +18.2
     - 0.0
     - -13.1
     - -45.3
     - 246 / 299 / 358
     - 369 to 382
   * - FF
     - +165.9
     - 0.0
     - -60.4
     - -7,333.8
     - 148 / 187 / 253
     - 230 to 245

Other figures: die 286.20 x 143.10 um, 22,587 um2 of cells and macros (56% of
the core), every row filled, 0 router violations, and no shape above M7 in
``6_final.gds`` (``gds: no shape above M7`` from the GDS layer check).

Cause of the misses. Hold was repaired only at the clock-tree stage, against a
tree estimated on M6 and M7 that global routing then put on M4 to M7, which
raised the core insertion delay from 341 to 358 ps at SS and lengthened the
branch to the registers along the south strip. Hold at FF is therefore 60 ps
short on scan and link-input paths there, and the core insertion delay is
7.5 ps over its 350 ps target. The fix is in the tree, not in repair: estimate
the tree where it is routed, buffer the south branch on its own, and then
repair hold at both corners, with an ECO on the routed database for the last
endpoints.

Not checked here: shift mode, IR drop, DRC and LVS of the GDS, which are left
to the sign-off run.
