# Hold and slew ECO on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] checks.tcl]
source_env_var_if_exists PLATFORM_TCL
set_thread_count $::env(NUM_CORES)
set start [clock seconds]

proc report_session {name} {
  puts [format "eco: %s session %.1f min" $name [expr {([clock seconds] - $::start) / 60.0}]]
}

# Apply the Vt swaps to the routed database
# The swaps are found on an extracted copy of the routed block, which has lost the router's
# patch wires, so this session applies them to the routed database itself.
if {[info exists ::env(ECO_SWAPS)]} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_ROUTED)
  source $::env(ECO_SWAPS)
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "eco: swaps of $::env(ECO_SWAPS) applied, wrote $::env(RESULTS_DIR)/6_1_fill.odb"
  report_session swaps
  exit
}

# Load both corners and the block
# The repair starts from the base block. With ECO_ROUTED set, the session times the routed ECO.
set routed [info exists ::env(ECO_ROUTED)]
set design [expr {$routed ? $::env(ECO_ROUTED) : "$::env(ECO_BASE)/6_final.odb"}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $design
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# The hold buffers of the kit's HB cells are barred by the platform, as at the clock tree stage
unset_dont_use [get_lib_cells [lmap cell $::env(HOLD_CELLS) {string cat */ $cell}]]
set block [ord::get_db_block]
puts "eco: [llength [$block getInsts]] instances read from $design"

# Annotate both corners
# ASAP7 has one set of extraction rules, so both corners read the same SPEF, each under its own
# name. The repair reads the base block's own SPEF and never extracts, because extraction
# rewrites every wire of its session and drops the router's patch shapes, which the kept wires
# need. The routed ECO is extracted in a session of its own, which writes no database.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco_routed.spef
  write_spef $spef
} else {
  set spef $::env(ECO_BASE)/6_final.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "eco: both corners annotated from $spef"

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
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco: %-6s setup WNS slow %6.1f ps  TNS %8.1f ps with scan_en at 0" $stage \
    [expr {[sta::worst_slack_scene slow max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e12}]]
  unset_case_analysis [get_ports scan_en]
  puts [format "eco: %-6s max slew %d pins over, worst slack %.1f ps" $stage \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
}

# Swap the cells of paths near the SS setup limit to SLVT
# A swap between the kit's Vt flavours keeps the cell's outline and pins. The cells are swapped
# by hand, because repair_timing -sequence vt_swap crashed on this block. Hold buffers, clock
# cells and registers are left alone.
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
      if {[regexp {^(hold|clkbuf|delaybuf|clkdelay)} $name] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] ||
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

# Time the routed ECO and recover setup at SS with Vt swaps
# The swaps go to a file, and a later session applies them to the routed database.
# The setup goal of the release is the +46.8 ps of release 1.0 at func SS, so paths within
# 55 ps of the limit are swapped until the worst keeps 50 ps. Sign-off's own extraction read 0 to
# 2 ps from this session's on earlier blocks. Setup is judged with scan_en at 0, as sign-off's
# func mode holds it: no sign-off mode times a path from scan_en, since shift mode holds it at 1.
if {$routed} {
  report_timing after
  set swaps {}
  set_case_analysis 0 [get_ports scan_en]
  for {set round 1} {$round <= 3 && [sta::worst_slack_scene slow max] < 50e-12} {incr round} {
    puts "eco: round $round, [swap_vt 55] cells of the routed block swapped to SLVT"
    puts [format "eco: round %d setup WNS slow with scan_en at 0 %.1f ps" $round [expr {[sta::worst_slack_scene slow max] * 1e12}]]
  }
  set setup_wns [expr {[sta::worst_slack_scene slow max] * 1e12}]
  unset_case_analysis [get_ports scan_en]
  report_timing routed_swap
  if {$setup_wns < 0} {
    error [format "eco: setup WNS %.1f ps at SS on the routed ECO" $setup_wns]
  }
  if {[llength $swaps]} {
    set file [open $::env(RESULTS_DIR)/6_1_eco_swaps.tcl w]
    foreach {name master} $swaps {
      puts $file [list replace_cell $name $master]
    }
    close $file
    puts "eco: [expr {[llength $swaps] / 2}] swaps left for $::env(ECO_ROUTED)"
  }
  report_session timing
  exit
}
report_timing before

# Remove the fill and note every cell
source [file join [file dirname [info script]] eco_place.tcl]
remove_fillers
set cells [eco_note_cells $block]

# Start the incremental global route
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

# Repair the slew misses
# The margin keeps pins just under the 320 ps limit from crossing it once the new wires are
# extracted.
repair_design -slew_margin 5 -verbose

# Speed up the paths near the SS setup limit
# Routing every net again cost the SRAM write paths 21 ps of setup at SS against the repair's
# estimate, and the same SRAM pins need hold buffers at FF. The cells of every path within
# 40 ps of the limit therefore go to SLVT before the hold repair.
# Setup is judged with scan_en at 0, as in the timing of the routed ECO below.
set swaps {}
set_case_analysis 0 [get_ports scan_en]
for {set round 1} {$round <= 3 && [sta::worst_slack_scene slow max] < 40e-12} {incr round} {
  puts "eco: round $round, [swap_vt 40] cells swapped to SLVT"
}
unset_case_analysis [get_ports scan_en]
report_timing swap

# Time the changed nets from their global routes
# The base block's parasitics stay on every net that the repair leaves alone.
# estimate_parasitics has no flag for this source, so its command is called directly.
est::estimate_parasitics_cmd detailed_routing ""

# Repair hold at both corners
# The 10 ps hold margin covers the 4 to 6 ps that hold loses in the chip's flat timing and
# the few ps that rerouting moves the neighbours' wires. The 25 ps setup margin covers the
# 21 ps that the routed wires cost against the estimate, so setup at SS stays met.
# A scan hop within one leaf takes SCAN_LEAF_HOLD_MARGIN, as at the clock tree stage.
source [file join [file dirname [info script]] scan_hops.tcl]
repair_hold_by_class 10 25
report_timing repair

# Legalize the new and resized cells only
eco_legalize $block $cells

# Keep the repaired block for the incremental route
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
puts "eco: repaired block written to $::env(RESULTS_DIR)/6_0_eco_placed.odb"
report_session repair
