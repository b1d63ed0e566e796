==============================================
Release 1.1 measured as release 1.2 is measured
==============================================

Every 1.1 figure in the targets of release 1.2 (review row P6) was taken on the
release database of 82b34d9, the build folder of the run recorded in "Release
run of 82b34d9", with the checks of this repository: ``make check-targets`` of
commit 9a9934b and ``make check-hold-cells`` of commit 61acff5, each pointed at
``eco_1_1/6_final.odb`` with its ``6_final.spef``, ``base/2_floorplan.odb`` and
``base/3_place.odb`` of that build. Power, placed cells and setup are those of
the release run's own sign-off (``--record``). The build folder was on a
machine that has since been replaced, so these runs cannot be repeated here
without building 82b34d9 again (``make signoff-1.1`` at that commit).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Source
   * - Power at TT on the workload, total
     - 57.241 mW
     - sign-off of the release run
   * - Power without the SRAMs (logic and clock)
     - 12.88 mW (57.241 less 44.359 mW in the ten SRAMs)
     - sign-off's power report of the release run
   * - Placed cells
     - 57,760
     - sign-off of the release run
   * - Setup at func SS
     - +46.9 ps
     - sign-off of the release run
   * - Hold cells
     - 6,009 (6,006 ``HB4xp67``, 3 ``BUFx2``)
     - ``check-hold-cells``; classes in "Hold cells of release 1.1 by cause"
   * - ``clk`` spread at SS, routed
     - 91.6 ps (241.3 to 332.8 ps)
     - ``check-targets``
   * - Scan hop wire
     - 49,404 um against 17,101 um stitched, 2.89 times
     - ``check-targets``
   * - Mean clock arrival at the port registers, SS / FF
     - command link 273.0 / 176.8 ps, write link 282.6 / 188.3 ps, texture
       links 266.8 / 173.3 ps, AXI4-Lite 348.5 / 228.3 ps (``cfg_clk``),
       scan 251.2 / 159.6 ps
     - ``check-targets``

The spread of 91.6 ps differs from the 89.2 ps that the plan quotes for 1.0:
the targets check reads every ``clk`` register and SRAM of the routed block
with its SPEF at nominal delays, and the 1.1 block also carries the release
1.0 ECO and the bad-opcode ECO. The hold cells are 6,009 rather than the about
3,900 that the plan quotes (3,606 at the clock-tree stage and 287 by the ECO):
the attribution counts every delay cell and every ``hold*`` instance, and
finds 5,760 of them already in the clock-tree database of the same run. Where
the plan's count came from was not traced.

Not kept
========

The scan enable's row of the port-arrival item and the SLVT share of 1.1
were printed by the same run but not carried into this record; the SLVT share
of 1.0 (8.9%) stands in the targets table as the plan gives it.
