Detailed routing stops at the pin edge of the mirrored west macros
===================================================================

Stage reached: global routing done with no overflow. Detailed routing stopped in its first
iteration.

The clock tree stage ended as recorded before it. With the nets above the leaves on M4 to M7
and the trunk rule on the 119 nets that span 20 um or more, global routing converged after two
extra iterations::

    Total          4623031        878665           19.01%             0 /  0 /  0

Setup was then repaired at both corners. Hold was left to the clock tree stage, since hold
repair at this stage reroutes each buffer's nets and had placed only 193 buffers in four
minutes for 2,457 endpoints in the run before. Each corner in a session of its own gave this.

.. list-table:: After global routing, global-route parasitics
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - worst hold (ps)
     - hold TNS (ps)
     - clk insertion min / mean / max (ps)
     - cfg_clk insertion (ps)
   * - SS
     - +1.9
     - 0.0
     - -5.9
     - -8.6
     - 281 / 328 / 394
     - 392 to 403
   * - FF
     - +186.0
     - 0.0
     - -68.0
     - -5,776.1
     - 170 / 204 / 281
     - 242 to 257

Area was 22,546 um2 (56% of the core, macros included), and the run reached detailed routing
through the setup gate (WNS at SS within 30 ps of zero).

Detailed routing stopped after 20% of its first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net fetch_data_async\[0\] in worker of routeBox ( 31920 55860 ) ( 35910 59850 ).
    Error: detail_route.tcl, 54 DRT-0255

All 14 failing route boxes lie in one column, x = 31.92 to 35.91 um, from y = 0 to the top of
the die. That column is the pin edge of the two mirrored west macros, the command queue
``u_intake.u_queue_async`` (MY at x = 19.062 um) and the range queue
``u_matcher.range_queue_ram[0]`` (MY at x = 19.062 um), whose pins face the intake channel at
x = 35.78 um. The failing nets are their read and write data and the buffers on them. Pin
access had already warned that the pins of both kinds of macro lie off the routing grid::

    [WARNING DRT-0418] Term u_matcher.range_queue_ram\[1\].u_queue.u_macro/wd_in[26] has no pins on routing grid
    [WARNING DRT-0419] No routing tracks pass through the center of Term u_intake.u_queue_async.u_macro/rd_out[0]

There are two such warnings for each of the 267 signal pins of each ``fakeram_256x128`` and the
138 of each ``fakeram7_128x64``, and none for ``fakeram7_64x256``. The y origins of the
``fakeram7_64x256`` macros (17.280 and 95.040 um) are whole multiples of the M4 pitch
(0.048 um). Those of the other two kinds (57.780 and 1.080 um) are multiples of the row height
only, so their M4 pins sit between tracks. The mirrored pair fails and the R0 pair across the channel
does not, so the pin side of the channel matters too. That was not explained in this run.

Fix. ``floorplan.tcl`` now steps every SRAM origin along the row grid until it is also a whole
multiple of the M4 pitch, which on this core means a multiple of 2.16 um. The command queues
moved from y = 57.780 to 56.160 um and the range queues from 1.080 to 2.160 um. The tag banks
and drain SRAMs were already there. On the rebuilt placement ``check_floorplan`` still passes
all 13 items, and pin access gave no DRT-0418 or DRT-0419 warning at all (1,620 before).

.. list-table::
   :header-rows: 1

   * - run
     - queue origins y (um)
     - off-grid pin warnings
     - detailed route
   * - before
     - 57.780 and 1.080
     - 1,620
     - DRT-0255 in 14 route boxes
   * - after
     - 56.160 and 2.160
     - 0
     - running at the time of writing

Not checked: detailed routing, DRC, fill, the final extraction and the GDS, none of which was
reached. Hold at FF is 68 ps short and the core insertion delay at SS is 44 ps over its
350 ps target after global routing.
