# Hold ECO at one corner on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

# Load one corner and the routed ECO
# The port budgets count from the register nearest the mean clock arrival of every corner
# loaded. The repair session loads SS and FF together and chose another register than
# sign-off, which times each corner alone, so its port hold read up to 26 ps better than
# sign-off's at FF. This session therefore loads the fast corner alone, as sign-off does.
# read_liberty.tcl unsets its own variable corner, so the name here differs.
set ::hold_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTED)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells [lmap cell $::env(HOLD_CELLS) {string cat */ $cell}]]
set block [ord::get_db_block]
puts "eco_hold: [llength [$block getInsts]] instances read from $::env(ECO_ROUTED), corner $::hold_corner"

# Extract the routed block
# Extraction rewrites the kept wires, and the incremental route copies them back from the
# routed ECO.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_hold_$::hold_corner.spef
write_spef $spef
read_spef -corner $::hold_corner $spef

# Read the flow SDC and time the AXI inputs from clk as well, as the repair session does
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay [get_ports -filter "direction == input" cfg_*]

# Report hold with scan_en at 0 and free
proc report_hold {stage} {
  foreach {label value} {en0 0 free {}} {
    if {$value ne ""} {
      set_case_analysis $value [get_ports scan_en]
    }
    set count [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "eco_hold: %-6s %-4s %s hold WNS %7.1f ps  %4d endpoints below 0" $stage $label $::hold_corner \
      [expr {[sta::worst_slack_scene $::hold_corner min] * 1e12}] $count]
    if {$value ne ""} {
      unset_case_analysis [get_ports scan_en]
    }
  }
}
report_hold before

# Repair hold with the margins of the repair session
source [file join [file dirname [info script]] eco_place.tcl]
source [file join [file dirname [info script]] scan_hops.tcl]
remove_fillers
set cells [eco_note_cells $block]
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental
est::estimate_parasitics_cmd detailed_routing ""
repair_hold_by_class 10 25
report_hold repair

# Legalize the new cells and keep the block for the incremental route
set added [eco_legalize $block $cells]
write_db $::env(ECO_HOLD_PLACED)
set file [open $::env(ECO_HOLD_ADDED) w]
puts $file $added
close $file
puts "eco_hold: $added cells added, block written to $::env(ECO_HOLD_PLACED)"
puts [format "eco_hold: session %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
