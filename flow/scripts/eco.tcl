# Hold and slew ECO on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] checks.tcl]
source_env_var_if_exists PLATFORM_TCL
set_thread_count $::env(NUM_CORES)

# Apply the Vt swaps to the routed database
# The swaps are found on the extracted block, which has lost the router's patch wires, so a
# second session applies them to the database that was written before extraction.
if {[info exists ::env(ECO_SWAPS)]} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_1_eco_routed.odb
  source $::env(ECO_SWAPS)
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file delete $::env(RESULTS_DIR)/6_1_eco_routed.odb
  puts "eco: swaps of $::env(ECO_SWAPS) applied, wrote $::env(RESULTS_DIR)/6_1_fill.odb"
  exit
}

# Load both corners and the routed block
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# The hold buffers of the kit's HB cells are barred by the platform, as at the clock tree stage
unset_dont_use [get_lib_cells [lmap cell $::env(HOLD_CELLS) {string cat */ $cell}]]
set block [ord::get_db_block]
puts "eco: [llength [$block getInsts]] instances read from $::env(ECO_BASE)/6_final.odb"

# Extract the block and annotate both corners
# ASAP7 has one set of extraction rules, so both corners read the same SPEF. Each reads it
# under its own name, which the flow's final report does not do.
define_process_corner -ext_model_index 0 X
proc annotate {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco_$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_$name.spef
  }
}
annotate before

# Read the flow SDC
# Its scan_en is free, so the scan paths are timed at the core clock.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Time the AXI inputs from clk as well
# In shift mode the configuration registers take clk through the divider's gate, and the shift
# SDC counts every input from the mean arrival of clk, about 75 ps ahead of cfg_clk at SS. That
# hold check is the one that the flow SDC lacks. The SDC helper refuses to read a second SDC
# into one session, so the inputs get a second minimum delay from clk. With both corners
# loaded, the fast corner captures on cfg_clk with its slow latency up to the divider, so every
# hold check that ends on cfg_clk, these among them, is pessimistic at FF.
set axi_inputs [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $axi_inputs
puts "eco: [llength $axi_inputs] AXI inputs also timed from clk"

# Report hold, setup and slew
# The en0 lines hold scan_en at 0 as functional sign-off does, and the free lines leave it free
# as the flow does. Both hold the AXI inputs to the shift-mode check.
proc report_hold {stage mode} {
  foreach corner {slow fast} {
    set count 0
    set total 0.0
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0] {
      if {[$path slack] < 0} {
        incr count
        set total [expr {$total + [$path slack]}]
      }
    }
    puts [format "eco: %-6s %-4s %-4s hold WNS %7.1f ps  TNS %9.1f ps  %4d endpoints" $stage $mode $corner \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}] [expr {$total * 1e12}] $count]
  }
}
proc report_timing {stage} {
  set_case_analysis 0 [get_ports scan_en]
  report_hold $stage en0
  unset_case_analysis [get_ports scan_en]
  report_hold $stage free
  puts [format "eco: %-6s setup WNS slow %6.1f ps  TNS %8.1f ps" $stage \
    [expr {[sta::worst_slack_scene slow max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e12}]]
  puts [format "eco: %-6s max slew %d pins over, worst slack %.1f ps" $stage \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
}
report_timing before

# Remove the fill and note every cell and net
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# Start the incremental global route
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

# Repair the slew misses
# The margin keeps pins just under the 320 ps limit from crossing it once the new wires are
# extracted.
repair_design -slew_margin 5 -verbose

# Speed up the paths near the SS setup limit with Vt swaps
# Routing every net again cost the SRAM write paths 21 ps of setup at SS against the repair's
# estimate, and the same SRAM pins need hold buffers at FF. The cells of every path within
# 40 ps of the limit therefore go to SLVT before the hold repair. A swap between the kit's Vt
# flavours keeps the cell's outline and pins. The cells are swapped by hand, because
# repair_timing -sequence vt_swap crashed on this block. Hold buffers, clock cells and
# registers are left alone.
proc swap_vt {margin} {
  set swapped 0
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[regexp {^(hold|clkbuf|delaybuf)} $name] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] ||
          ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
        continue
      }
      replace_cell $name ${stem}SL
      lappend ::swaps $name ${stem}SL
      incr swapped
    }
  }
  return $swapped
}
set swaps {}
for {set round 1} {$round <= 3 && [sta::worst_slack_scene slow max] < 40e-12} {incr round} {
  puts "eco: round $round, [swap_vt 40] cells swapped to SLVT"
}
report_timing swap

# Time the changed nets from their global routes
# The extracted parasitics stay on every net that the repair leaves alone. estimate_parasitics
# has no flag for this source, so its command is called directly.
est::estimate_parasitics_cmd detailed_routing ""

# Repair hold at both corners
# The 10 ps hold margin covers the 4 to 6 ps that hold loses in the chip's flat timing and
# the few ps that rerouting moves the neighbours' wires. The 25 ps setup margin covers the
# 21 ps that the routed wires cost against the estimate, so setup at SS stays met.
repair_timing -hold -hold_margin 10 -setup_margin 25 -verbose
report_timing repair

# Legalize the new and resized cells only
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $added cells added, $resized resized, [llength $locked] locked"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of nets whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] &&
      [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pin_counts $name] ||
      [dict get $pin_counts $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}
set destroyed 0
dict for {name net} $touched {
  incr destroyed [destroy_wire $net]
}
puts "eco: [dict size $touched] nets touched, $destroyed wires destroyed"

# Destroy every other signal wire as well
# With the untouched wires kept, the router's first pass on this block ended with 2.27 million
# violations (shorts, rect-only and minimum area on M2 and M3) at 15 GB. Every net is therefore
# routed again from its guides, as in the flow's own routing, and only the touched nets get new
# guides.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr destroyed [destroy_wire $net]
  }
}
puts "eco: $destroyed wires destroyed in all"

# Finish the incremental global route
# The flow's global route needed extra iterations to clear its last overflow, and the
# incremental end stopped with GRT-0116 on the ECO of commit 423a597. The few overflowed edges
# are left to the detailed router, whose violations the stage counts and refuses below.
global_route -end_incremental -allow_congestion -congestion_iterations 30 -verbose

# Route the block
# DRT-1231 (a pin without an access point) can stop the router on nets that the ECO did not
# touch. The wires of those pins' nets are destroyed and the route is run again, once.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1]
set route_log $::env(LOG_DIR)/eco_detailed_route.log
if {[catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
  set file [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read $file]]
  close $file
  if {![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: detailed route failed on $pin, which is on no net"
    }
    puts "eco: DRT-1231 on $pin, net [[$iterm getNet] getName] rerouted"
    destroy_wire [$iterm getNet]
  }
  detailed_route {*}$route_args
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supply_pins

# Count the router violations
set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $violations detailed route violations"

# Write the routed database before extraction
# Extraction drops the router's patch wires, which the minimum-area rule needs.
write_db $::env(RESULTS_DIR)/6_1_eco_routed.odb

# Time the routed ECO
annotate after
report_timing after

# Recover setup at SS on the routed block with Vt swaps
set swaps {}
for {set round 1} {$round <= 3 && [sta::worst_slack_scene slow max] < 0} {incr round} {
  puts "eco: round $round, [swap_vt 0] cells of the routed block swapped to SLVT"
  report_timing routed_swap
}
set setup_wns [expr {[sta::worst_slack_scene slow max] * 1e12}]

# Keep the ECO database
# A database that fails a check is kept under another name, so that make does not take it as
# the result.
set faults {}
if {$violations} {
  lappend faults "$violations router violations"
}
if {$setup_wns < 0} {
  lappend faults [format "setup WNS %.1f ps at SS" $setup_wns]
}
if {![design_is_routed]} {
  lappend faults "unrouted nets"
}
if {[llength $faults]} {
  file rename -force $::env(RESULTS_DIR)/6_1_eco_routed.odb $::env(RESULTS_DIR)/6_1_eco_failed.odb
  error "eco: [join $faults {, }]"
}
if {[llength $swaps]} {
  set file [open $::env(RESULTS_DIR)/6_1_eco_swaps.tcl w]
  foreach {name master} $swaps {
    puts $file [list replace_cell $name $master]
  }
  close $file
  puts "eco: [expr {[llength $swaps] / 2}] swaps left for $::env(RESULTS_DIR)/6_1_eco_routed.odb"
} else {
  file rename -force $::env(RESULTS_DIR)/6_1_eco_routed.odb $::env(RESULTS_DIR)/6_1_fill.odb
}

# Keep the routed block's SDC
# The session's constraints hold the extra AXI input delay, which is not part of the functional
# SDC that the views are written with.
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: routed ECO kept in $::env(RESULTS_DIR)"
