# Stage report at one corner

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)

# Load one corner
# A generated clock's latency mixes the corners in a session that holds both, so the flow
# calls this once a corner.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "report: give exactly one corner, not '$corner'"
}
switch $stage {
  cts { load_design 4_cts.odb 4_cts.sdc }
  grt { load_design 5_1_grt.odb 5_1_grt.sdc }
  route { load_design 5_route.odb 5_route.sdc }
  final { load_design 6_final.odb 6_final.sdc }
  default { error "report: unknown stage $stage" }
}
set_propagated_clock [all_clocks]

# Load the clock arrival helpers
# The written SDC keeps the port delays that the project's SDC set, but not the helpers that
# measure the registers' arrivals.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# Annotate the stage's parasitics
switch $stage {
  cts {
    # Estimate the trunk on M6 and M7, as the tree builder did.
    set_wire_rc -clock -layers {M6 M7}
    estimate_parasitics -placement
  }
  grt {
    if {![grt::have_routes]} {
      error "report: 5_1_grt.odb holds no global routes"
    }
    estimate_parasitics -global_routing
  }
  route {
    # The timer reads extracted parasitics only from SPEF, so they go through a file.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/5_route_$corner.spef
    read_spef $::env(OBJECTS_DIR)/5_route_$corner.spef
  }
  final { read_spef $::env(RESULTS_DIR)/6_final.spef }
}

set name [format "%s_%s" $stage $corner]
set summary [open $::env(REPORTS_DIR)/$name.rpt w]
proc note {line} {
  global summary stage
  puts "report: $stage: $line"
  puts $summary $line
}

# Report slack
note [format "corner %s" $corner]
set setup_wns [expr {[sta::worst_slack_scene $corner max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene $corner min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]
note [format "setup WNS %8.1f ps   TNS %10.1f ps" $setup_wns $setup_tns]
note [format "hold  WNS %8.1f ps   TNS %10.1f ps" $hold_wns $hold_tns]

# Measure the register latencies
# Each register's latency is the middle of its early and late arrival, as the port budgets
# take it. Macros and clock gates are not counted. The insertion delay that the caps hold is
# the latest nominal arrival, which make check-targets measures.
foreach clock {clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  set values {}
  dict for {pin corners} $pins {
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  if {![llength $values]} {
    error "report: $clock reaches no register"
  }
  set values [lsort -real $values]
  note [format "latency %-7s %5d registers  min %6.1f  mean %6.1f  max %6.1f ps" $clock [llength $values] \
    [lindex $values 0] [expr {[dict get $means $corner] * 1e12}] [lindex $values end]]
}

# Report the SRAM clock arrivals
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrival clk $corner]} {
    error "report: [$inst getName] is not clocked by clk"
  }
  note [format "sram clock %-44s %6.1f ps" [$inst getName] [expr {[dict get $arrival clk $corner] * 1e12}]]
}

# Report area
sta::redirect_string_begin
report_design_area
note [string trim [sta::redirect_string_end]]

# Read the global routing overflow
if {$stage eq "grt"} {
  set log [open $::env(LOG_DIR)/5_1_grt.log]
  set total ""
  foreach line [split [read $log] "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} {
      set total $overflow
    }
  }
  close $log
  if {$total eq ""} {
    error "report: no congestion table in 5_1_grt.log"
  }
  note "global route overflow $total"
}

# Check that every row is filled
# Every site of every row must hold a cell, so that fill leaves no gap in the wells.
if {$stage in {route final}} {
  set block [ord::get_db_block]
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {wide([$box dx]) * [$box dy]}]
  }
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      incr cell_area [expr {wide([$master getWidth]) * [$master getHeight]}]
    }
  }
  set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set empty [expr {($row_area - $cell_area) / $micron2}]
  note [format "rows %.1f um2, %.3f um2 of them empty" [expr {$row_area / $micron2}] $empty]
  if {$empty > 0.0} {
    error [format "report: %.3f um2 of the rows hold no cell" $empty]
  }
}

# Count detailed routing violations
if {$stage in {route final}} {
  set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  note "detailed route violations $violations"
}
close $summary

# Write the worst paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded \
  > $::env(REPORTS_DIR)/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/${name}_hold.rpt

# Stop short of detailed routing
# Detailed routing takes most of the run, so it starts only when setup at the slow corner is
# within ROUTE_SETUP_FLOOR (ps) of being met.
if {$stage eq "grt" && [info exists ::env(ROUTE_SETUP_FLOOR)] && $setup_wns < -$::env(ROUTE_SETUP_FLOOR)} {
  error [format "report: setup WNS %.1f ps at %s is more than %s ps short, so detailed routing is not started" \
    $setup_wns $corner $::env(ROUTE_SETUP_FLOOR)]
}

# Save a picture of the routed block
# Below about 0.25 um a pixel the viewer leaves out the standard cells, so the picture is 1200 wide.
if {$stage eq "final" && $corner eq "slow"} {
  save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(REPORTS_DIR)/6_final.png
  puts "report: picture in $::env(REPORTS_DIR)/6_final.png"
}
