======================================
Power grid for static drop within 2.7%
======================================

The first whole sign-off run read a static drop of 3.28% on VDD (23.0 mV) and
4.15% on VSS (29.1 mV), against 3%. The block is fed only at the ends of its M7
straps on the north and south edges, and every SRAM counts at its Liberty power
plus 2 mW, which makes 44.4 mW of the 59.1 mW total. This record finds where the
drop builds up, and sizes the grid in ``flow/scripts/pdn.tcl`` for at most 2.7%
on each rail.

Where the drop builds up
========================

The voltage and current files of that run (ir/VDD and ir/VSS) give the split
below. The M7 voltage was summed along each strap from its two end pins, by
the segment currents and the sheet resistance of 0.401 ohm a square that
sign-off uses. VDD takes 48.7 mA from its south ends and 35.8 mA from its north
ends, and VSS 47.5 and 37.0 mA, because the tag banks and the south strip lie in
the south half. On the east half of the die the current in each strap turns at
y = 50 to 56 um, and the drop is largest there.

.. list-table:: Drop at the two worst points of the first sign-off run (mV)
   :header-rows: 1

   * - rail
     - worst pin
     - on the nearest M7 strap
     - below M7
     - total
   * - VDD
     - ``clkbuf_4_11_0_clk_regs`` (225.1, 71.55)
     - 20.7
     - 2.3
     - 23.0
   * - VSS
     - ``hold13546`` (275.4, 15.12)
     - 12.8
     - 16.3
     - 29.1

On VDD nine tenths of the drop lies along the M7 straps. The rails and the via
stacks at the 5.4 um pitch add little: a VSS pin on the rail at y = 14.58 um,
next to the worst one, reads 13.1 mV over a strap at 12.8 mV.

The VSS hot spot is a rail without vias. The rows stop 2.16 um from each SRAM,
and the SRAM grid had a halo of 2.16 um, so pdngen dropped the M2 to M5 via
stacks on the rail at the row edge. Four rails lost them, all VSS: y = 15.12 um
under the tag banks (11 stacks on 206 um), y = 92.88 um under the drain SRAMs
(24), and y = 25.92 and 54.00 um beside the west queues (10 each). No VDD rail
lost its stacks. Along y = 15.12 um the drop climbs
from 11.5 mV near the last stack (x = 244.4 um) to 29.1 mV at the east end::

    row y=15.12 pin drop vs x: 240:11.5 246:12.9 251:16.7 255:21.0 260:24.4 265:27.0 270:28.5 275:29.1 280:29.1 285:29.1

This is why VSS read 0.9 points worse than VDD. VSS has more feeds (54 pins
against 52) and reads less than VDD in the middle of the die (21.4 against
23.0 mV).

Grids tried
===========

Each grid was built by pdngen, with ``supply_check.tcl`` after it, on a copy of
the routed database of the first sign-off run with its grid removed, so the
cells and their power are those of that run. ``signoff run --only ir,grid`` on
such a copy then gives sign-off's own figure. The estimate is OpenROAD's
``analyze_power_grid`` on the same database with sign-off's instance power and
the same layer resistances. On grids 0, 2 and 4 the estimate and sign-off agree to
the digit. The database is that of the first sign-off run
(flow of commit 41947e5), and the grid scripts are those of commit db1f814 with
the grid changes below. Track shares are from
``check_strap_share`` in ``supply_check.tcl``.

.. list-table:: Grids (width and pitch in um; shares of the M5, M6 and M7 tracks; drop in %)
   :header-rows: 1

   * - grid
     - change
     - M5
     - M7
     - shares
     - VDD
     - VSS
     - worst pins
     - figure from
   * - 0
     - first sign-off grid, SRAM halo 2.16
     - 0.12 / 5.4
     - 0.544 / 10.8
     - 6.1, 14.0, 11.9
     - 3.28
     - 4.15
     - (225.1, 71.55), (275.4, 15.12)
     - sign-off and estimate
   * - 1
     - SRAM halo 1.08
     - 0.12 / 5.4
     - 0.544 / 10.8
     - 6.1, 14.0, 11.9
     - 3.28
     - 3.06
     - (225.1, 71.55), (225.1, 71.28)
     - estimate
   * - 2
     - 1 and M7 pitch 7.2
     - 0.12 / 5.4
     - 0.544 / 7.2
     - 6.1, 14.0, 17.7
     - 2.51
     - 2.39
     - (225.1, 71.55), (213.3, 70.20)
     - sign-off and estimate
   * - 3
     - 1 and M5 width 0.312
     - 0.312 / 5.4
     - 0.544 / 10.8
     - 13.1, 14.0, 11.9
     - 2.53
     - 2.32
     - (197.2, 69.39), (207.2, 40.37)
     - estimate
   * - 4
     - 2 and M5 width 0.216 (chosen)
     - 0.216 / 5.4
     - 0.544 / 7.2
     - 9.6, 14.0, 17.7
     - 2.18
     - 2.12
     - (197.2, 69.39), (16.7, 106.38)
     - sign-off and estimate

M6 stays at 0.288 um on a 5.4 um pitch in every grid, because it runs across
the current. M1 and M2 rails, the via stacks and the offsets are unchanged.

The chosen grid
===============

Grid 4 takes the SRAM halo down to 1.08 um, which puts 45 stacks on the rails
at y = 15.12 and 92.88 um and 26 on each west rail. It then adds vertical
conduction on the two layers that carry the current to the feeds. M7 is at
the widest width that its width table allows (0.544 um), so its straps stand
3.6 um apart instead of 5.4 um (7.2 um between straps of one net), and every
strap end is a pin (78 VDD and 80
VSS pins). M5 goes from 0.12 to 0.216 um, the next width that its table
allows. The ``-cut_pitch`` of the V6 arrays is kept. With the wider M5, pdngen
drops the M5 to M6 vias on the topmost VSS M6 strap (22 PDN-0195 warnings at
y = 141.94 um), where the M6 strap overhangs the end of the M5 straps at the
core edge. The figures above include that. The clock pin at x = 143.04
to 143.20 um on the north edge keeps 0.7 um to the nearest strap, as before.

Sign-off on grid 4 ended::

    PASS  ir           2 of 2 items passed, 463 s
    drop/VDD: 2.1786 % (at most 3), 15.2 mV at clkbuf_1_1_0_clk (197.154, 69.39)
    drop/VSS: 2.119 % (at most 3), 14.8 mV at hold12401 (16.659, 106.38)

In the south strip the worst pin now reads 10.4 mV on VDD and 10.8 mV on VSS,
against 15.5 and 14.9 mV with the halo change alone.

Global routing of the clock-tree database, with each grid put in its place and
the committed routing-layer script (layer adjustment 0.25), ended with no
overflow on either grid. Grid 4 took two extra iterations, against one, and
its wire length rose 0.2%::

    grid 0: M5 852224 resource 18.03% used, M7 672250 3.12%, total overflow 0, 628019 um
    grid 4: M5 818341 resource 18.79% used, M7 631500 4.13%, total overflow 0, 629226 um

Floorplan
=========

No floorplan change is needed for the drop. The south strip holds 5.50 mW of
the 14.78 mW of cell power on 2,898 um2 (1.9 uW/um2, against 0.4 uW/um2 over
the core and 0.4 uW/um2 above bank 3). That power lies within 15 um of the
south feeds, and with its rails joined it is not the worst place on either
rail. Moving it north would shift load from the south feeds toward the north
feeds (the south ends carry 56 to 58% of each rail's current now), but only by
restarting placement.

Unchecked
=========

- The figures rest on the routed database of the first sign-off run with
  only its grid replaced, so the new straps overlap signal wires there. The
  flow has not been run again with this grid, and placement and routing will
  move once it is.
- SRAM power is Liberty's plus 2 mW each, so every figure is an estimate.
- DRC of the new grid (V5 arrays under the wider M5, stacks on the rails at
  the SRAM row edges) is left to the next sign-off run.
- The drop below M7 was not split between M6, M5, the via stacks and the rails.
- Sign-off's ``grid`` check does not judge the strap share of the tracks. The
  fifth is held by ``supply_check.tcl`` and the floorplan check only.
