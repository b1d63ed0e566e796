# Incremental route of the hold and slew ECO

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] checks.tcl]
source_env_var_if_exists PLATFORM_TCL
set_thread_count $::env(NUM_CORES)
set session_start [clock seconds]

# Load the repaired block
# The first route starts from the base block and the second, after the hold repair at FF
# alone, from the routed ECO.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Route the nets whose pins changed and keep every other wire of the base block
# Nothing in this session extracts parasitics, so the kept wires keep the router's patch shapes.
set eco_route_base $::env(ECO_ROUTE_FROM)
set eco_route_report $::env(REPORTS_DIR)/5_route_drc.rpt

# Route the nets of kept pins without access again from the start
# With the kept wires in place, the router's pin access can find no access point on a kept pin
# (DRT-1231). A route started again in the same session keeps the markers of the stopped one,
# which no iteration clears (858 markers on a trial of this ECO). Such a session therefore lists
# the pins and stops, and the next session, started by make, reroutes their nets from the start.
set eco_route_access_file $::env(ECO_ROUTE_ACCESS)
# The nets of the cells within 1 um of a new or moved cell are routed again as well.
set eco_route_neighbour 1.0
set eco_route_nets {}
if {[file exists $eco_route_access_file]} {
  set file [open $eco_route_access_file]
  foreach pin [split [string trim [read $file]] "\n"] {
    # The router prints the name as the database holds it, or with its brackets unescaped
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on $pin of $eco_route_access_file"
    }
    lappend eco_route_nets [[$iterm getNet] getName]
  }
  close $file
  set eco_route_nets [lsort -unique $eco_route_nets]
  puts "eco: [llength $eco_route_nets] nets of kept pins without access rerouted from the start"
}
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
puts [format "eco: route session %.1f min" [expr {([clock seconds] - $session_start) / 60.0}]]
if {[llength $faults]} {
  write_db $::env(RESULTS_DIR)/6_1_eco_failed.odb
  error "eco: [join $faults {, }]"
}
write_db $::env(ECO_ROUTE_OUTPUT)
puts "eco: routed ECO written to $::env(ECO_ROUTE_OUTPUT)"
