# Scan port on a cfg_clk register

# Cut the cfg_clk chain after its segment
source [file join [file dirname [file normalize [info script]]] .. scan stitch_broken.tcl]

# Write the cut database
set cut [file join $::env(RESULTS_DIR) scan_port_cfg_clk.odb]
write_db $cut
puts "scan_port_cfg_clk: cut database in $cut"
