Full pass with the SRAM pins on the M4 tracks
==============================================

Stage reached at the time of writing: detailed routing, third iteration, with no DRT-0255.
The router's violation count fell from 22,462 after the first iteration to 3,612 after the
second::

    [INFO DRT-0199]   Number of violations = 22462.
    [INFO DRT-0199]   Number of violations = 3612.

This pass rebuilt the block from the floorplan with the SRAM origins on the M4 pitch, scan
chains stitched after global placement (eight chains of 1,399 to 1,400 flops), the clock tree
structure recorded before, the nets above the clock leaves on M4 to M7 with the trunk rule on
the 116 nets that span 20 um or more, and hold repaired at the clock tree stage only.

Placement ended 2.8 ps short at SS (it was 39.2 ps ahead with the old macro origins). The clock
tree stage inserted 6,474 hold buffers. Global routing converged with no overflow, and pin
access gave no off-grid warning for any SRAM. Each corner was reported in a session of its own.

.. list-table:: Figures by stage (ps; insertion min / mean / max over the registers)
   :header-rows: 1

   * - stage
     - corner
     - setup WNS
     - setup TNS
     - worst hold
     - hold TNS
     - clk insertion
     - cfg_clk insertion
     - overflow
   * - clock tree
     - SS
     - +13.0
     - 0.0
     - -3.8
     - -8.2
     - 255 / 304 / 341
     - 379 to 387
     -
   * - clock tree
     - FF
     - +191.7
     - 0.0
     - -52.4
     - -4,855.1
     - 149 / 183 / 225
     - 230 to 239
     -
   * - global route
     - SS
     - +0.6
     - 0.0
     - -16.6
     - -85.9
     - 275 / 331 / 393
     - 409 to 421
     - 0
   * - global route
     - FF
     - +156.6
     - 0.0
     - -65.6
     - -8,330.5
     - 165 / 205 / 276
     - 255 to 269
     - 0

The clock tree stage estimates the nets above the leaves on M6 and M7, but global routing
now puts them on M4 to M7, and the core insertion delay at SS rose from 341 to 393 ps between
the two stages. The worst hold paths at FF are scan paths into registers at the south edge that
hang on one long branch of the register tree, for example::

    126.24  293.19 ^ clkbuf_leaf_93_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
      1.21  294.40 ^ u_tags.in_tag[93]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -68.02   slack (VIOLATED)

(from the previous pass at the same stage). Both are open. The clock tree must either be routed
where it is estimated or be estimated where it is routed, and the branch to the south strip
needs its own buffering, before hold is repaired against a tree that stays put.

Not yet checked in this pass: detailed routing, DRC count, fill, extraction, the GDS and its
layer check. Those figures come from ``make finish``, which was still running.
