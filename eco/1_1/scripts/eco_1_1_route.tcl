# Incremental route of the bad-opcode ECO

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] checks.tcl]
source_env_var_if_exists PLATFORM_TCL
set_thread_count $::env(NUM_CORES)

# Load both corners and the repaired block
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_1_1_placed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Route the nets whose pins changed and keep every other wire of the released block
set eco_route_base $::env(ECO_START)/6_final.odb

# Route the scan-enable nets of three released pins again as well
# With the released wires kept, the router's pin access found no access point on these pins
# (DRT-1231), once each on one detailed route that had to start again each time.
set eco_route_nets {}
foreach pin {{u_matcher.tag_a[48]$_DFF_P_/SE} {u_matcher.fill_hit_entry[24]$_DFF_P_/SE}
             {u_tags.link[9].entry[0].report[34]$_DFF_P_/SE}} {
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_1_1: no net on $pin"
  }
  lappend eco_route_nets [[$iterm getNet] getName]
}
set eco_route_report $::env(REPORTS_DIR)/5_route_drc.rpt
source [file join [file dirname [info script]] eco_route.tcl]

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supply_pins

# Keep the routed block
# A database that fails a check is kept under another name, so that make does not take it as
# the result.
set faults {}
if {$eco_route_violations} {
  lappend faults "$eco_route_violations router violations"
}
if {![design_is_routed]} {
  lappend faults "unrouted nets"
}
if {[llength $faults]} {
  write_db $::env(RESULTS_DIR)/6_1_eco_1_1_failed.odb
  error "eco_1_1: [join $faults {, }]"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco_1_1: routed ECO kept in $::env(RESULTS_DIR)"
