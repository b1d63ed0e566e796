# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
proc note {line} {
  global report
  puts "place: $line"
  puts $report $line
}

# Check constraints and macros again on the placed netlist
source [file join [file dirname [info script]] checks.tcl]
check_constraints $::env(FLOW_SDC_FILE)
check_macros

# check_placement stops the run on an overlap, a cell off its site or a padding fault.
check_placement -verbose

# Check every legal cell reaches the grid
check_supply_pins
check_grids

# Count cells
set counts [dict create cells 0 scan_flops 0 plain_flops 0 clock_gates 0 taps 0 buffers 0 macros 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    TAPCELL* { dict incr counts taps; continue }
    SDF* { dict incr counts scan_flops }
    DFF* { dict incr counts plain_flops }
    ICG* { dict incr counts clock_gates }
    BUF* { dict incr counts buffers }
  }
  dict incr counts cells
  if {[string match *_SL $name]} {
    dict incr counts SL
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
note [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] [expr {[$core dx] / $micron}] [expr {[$core dy] / $micron}]]
dict for {key value} $counts {
  note [format "%-12s %8d" $key $value]
}
note [format "SLVT share   %8.1f%%" [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
note [format "utilization  %8.1f%% (cells, taps and macros over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Setup at the slow corner
# The SDC carries the 5% derates and the uncertainty. Clocks are ideal before the tree is built.
note [format "setup WNS    %8.1f ps at slow" [expr {[sta::worst_slack_scene slow max] * 1e12}]]
note [format "setup TNS    %8.1f ps at slow" [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e12}]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/3_place_setup.rpt

# Save a picture of the placed block
# Below about 0.25 um a pixel the viewer stops drawing standard cells, so the picture is 1200 wide.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/3_place.png
puts "place: picture in $::env(REPORTS_DIR)/3_place.png"
