# Hold repair of the bad-opcode ECO at the fast corner

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set_thread_count $::env(NUM_CORES)

# Load the fast corner and the edited block
# With the slow corner loaded as well, cfg_clk would take the slow latency up to its gate at the
# fast corner too, and the new path from clk to the cfg_irq register would read 60 ps worse
# than sign-off reads it.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_1_1_edit.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells [lmap cell $::env(HOLD_CELLS) {string cat */ $cell}]]
set block [ord::get_db_block]
read_spef $::env(ECO_START)/6_final.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Time functional hold, as sign-off's func mode does
set_case_analysis 0 [get_ports scan_en]

# Read the new cells and the nets that the change touched
proc read_list {file} {
  set input [open $file r]
  set names [split [string trim [read $input]] \n]
  close $input
  return $names
}
set new_cells [read_list $::env(RESULTS_DIR)/6_0_eco_1_1_cells.txt]
set touched [read_list $::env(RESULTS_DIR)/6_0_eco_1_1_touched.txt]
puts "eco_1_1: [llength $new_cells] new cells, [llength $touched] nets touched"

# Report hold at the endpoints behind the new cells
proc report_new_hold {stage} {
  set pins {}
  foreach name $::new_cells {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set failing 0
  foreach end [find_timing_paths -through $pins -path_delay min -group_path_count 100 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    puts [format "eco_1_1: %-8s hold %8.1f ps  %s" $stage $slack [get_full_name [$end pin]]]
    if {$slack < 0} {
      incr failing
    }
  }
  return $failing
}
report_new_hold before

# Repair hold on the touched nets only
# Every other net is held, so the repair can only put delay cells on the new nets. The 10 ps
# margin covers the estimate of the new wires, which have no extracted parasitics yet.
set_dont_touch [get_nets *]
unset_dont_touch [lmap name $touched {get_nets $name}]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin 10 -verbose
unset_dont_touch [get_nets *]
set failing [report_new_hold repaired]

# Legalize the delay cells with every other cell locked
set locked {}
set delay_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend delay_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco_1_1: [llength $delay_cells] delay cells added"

# Keep the repaired block and the lists for routing
foreach inst $delay_cells {
  lappend new_cells [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched [$net getName]] < 0} {
      lappend touched [$net getName]
    }
  }
}
foreach {file names} [list 6_0_eco_1_1_placed_cells.txt $new_cells 6_0_eco_1_1_placed_nets.txt [lsort $touched]] {
  set output [open $::env(RESULTS_DIR)/$file w]
  puts $output [join $names \n]
  close $output
}
if {$failing} {
  error "eco_1_1: $failing endpoints behind the new cells still miss hold"
}
write_db $::env(RESULTS_DIR)/6_0_eco_1_1_placed.odb
puts "eco_1_1: wrote $::env(RESULTS_DIR)/6_0_eco_1_1_placed.odb"
