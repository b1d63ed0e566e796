# Power grid

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails follow the rows, M5 and M7 straps run north to south and M6 straps east
# to west. M4 is left to signals. The block pins are made from the ends of the M7 straps by
# supply_check.tcl, so the grid itself declares none.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The grid is fed only at the strap ends on the north and south edges, so the drop builds up
# along the vertical straps toward the middle of the die. M7 is at its widest legal width
# (0.544 um), so its straps stand 3.6 um apart, and M5 takes the next legal width above 0.12.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.056 -pitch 7.2 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch stand 34 nm apart, and the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macro grid
# The SRAM supply pins are M4 rails across the whole macro. The core's M5 straps pass over
# them, so the macro grid only adds the vias from M4 to M5 and from M5 to M6.
# The rows stop 2.16 um from each macro. A macro grid with that halo drops the via stacks on
# the rail at the row edge, so it gets half of it. In this floorplan those rails carry VSS,
# and one of them in the south strip rose 16 mV along 40 um without a via.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
