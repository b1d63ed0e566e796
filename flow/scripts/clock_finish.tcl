# Clock tree completion and repair

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_nets.tcl]

# Take the divider's gate off its delay chain
# The tree builder balances the gate as one more sink of the core tree and puts a chain of
# delay buffers ahead of it, which lands cfg_clk about 300 ps after the core registers. The
# gate is joined to the net ahead of the chain, and the chain is removed.
set divider_gates {}
foreach inst [$block getInsts] {
  if {[string match *u_cfg_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend divider_gates $inst
  }
}
if {[llength $divider_gates] != 1} {
  error "clock: found [llength $divider_gates] divider gates"
}
set clock_pin [[lindex $divider_gates 0] findITerm CLK]
set removed 0
while {1} {
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    break
  }
  set inst [$driver getInst]
  if {![string match delaybuf_* [$inst getName]]} {
    break
  }
  set upstream [[$inst findITerm A] getNet]
  $clock_pin connect $upstream
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "clock: $removed delay buffers removed ahead of [[lindex $divider_gates 0] getName]"

# Hang each SRAM on the nearest leaf of its register tree
foreach {name net_name} $::sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "clock: no leaf of $net_name for $name"
  }
  $pin connect $best
  puts [format "clock: %s on %s, %.1f um from its driver" $name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Balance the tree
# The port budgets count from the mean arrival at the registers, which the SDC finds only
# once the tree is built, so the balancing script also reads the SDC again.
source [file join [file dirname [info script]] clock_balance.tcl]

# Place cfg_clk on its own target
# A core register launches into cfg_clk and a cfg_clk register into the core, so the hold cells of
# both directions follow the lag of cfg_clk behind the core. CFG_CLK_LAG sets it from the
# crossing's count of hold cells in each direction.
set divider [lindex $divider_gates 0]
set cfg_sinks [subtree_sinks [[$divider findITerm GCLK] getNet]]
set cfg_before [clock_mean $cfg_sinks cfg_clk]
set cfg_target [expr {$target + $::env(CFG_CLK_LAG)}]
# The divider's gate lies at the west edge, far from the trunk, so that the wire to its tap
# decides much of its arrival and a prediction from the tree's arrivals misses it. Each net on
# the path from the port buffer to the gate is therefore tried in turn and timed, and the gate
# stays on the one that brings cfg_clk nearest its target, taken again from the median each
# time, since the gate's wire loads the net that it joins. Delay buffers make up what is left.
# The port's own net is left out: its driver is the specification's BUFx2, and the gate's wire
# on it made every register 125 ps later.
set cfg_input [$divider findITerm CLK]
set candidates {}
set net [$cfg_input getNet]
while {$net ne "NULL" && ![llength [$net getBTerms]]} {
  lappend candidates $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
set best_net ""
set best_error ""
foreach net $candidates {
  $cfg_input disconnect
  $cfg_input connect $net
  refresh_timing
  set mean [clock_mean $cfg_sinks cfg_clk]
  set goal [expr {[lindex [clock_median] 0] + $::env(CFG_CLK_LAG)}]
  puts [format "clock: cfg_clk on %s, mean %.1f ps at SS against %.1f ps" [$net getName] $mean $goal]
  if {$best_net eq "" || abs($mean - $goal) < $best_error} {
    set best_net $net
    set best_error [expr {abs($mean - $goal)}]
  }
}
$cfg_input disconnect
$cfg_input connect $best_net
refresh_timing
set cfg_target [expr {[lindex [clock_median] 0] + $::env(CFG_CLK_LAG)}]
set ::retarget_loads [dict create]
retarget $cfg_input $cfg_sinks cfg_clk $cfg_target 7.5 0
set freed [remove_unloaded]
refresh_timing
puts [format "clock: cfg_clk mean %.1f -> %.1f ps at SS against %.1f ps, %d buffers freed" \
  $cfg_before [clock_mean $cfg_sinks cfg_clk] $cfg_target $freed]

# Clock the SRAMs with setup to spare early
# An SRAM needs 50 ps of hold at each input at every corner, which a register beside it gives
# only with hold cells. Where an SRAM's inputs keep more than SRAM_CLOCK_LEAD plus 150 ps of setup
# at SS and its outputs more than two thirds of the lead plus 15 ps of hold, its clock pin gets a
# driver of its own on an earlier net of its branch, so that it takes the clock that much before
# the registers around it. Setup on its read paths gains the same.
set sram_lead $::env(SRAM_CLOCK_LEAD)
set sram_moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set setup ""
  set hold ""
  foreach pin [get_pins -quiet $name/*] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set slack [get_property $pin [expr {$direction eq "input" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$direction eq "input"} {
      set setup [expr {$setup eq "" ? $slack : min($setup, $slack)}]
    } else {
      set hold [expr {$hold eq "" ? $slack : min($hold, $slack)}]
    }
  }
  set clock_pin [$inst findITerm clk]
  set here [pin_arrival $clock_pin clk]
  if {$sram_lead <= 0 || $setup eq "" || $hold eq "" || $here eq "" || $setup < $sram_lead + 150.0 || $hold < $sram_lead * 2.0 / 3.0 + 15.0} {
    puts [format "clock: SRAM %s stays, setup %s ps, hold %s ps" $name $setup $hold]
    continue
  }
  # Nets above the clock pin, with the arrival at their driver's output
  set goal [expr {$here - $sram_lead}]
  set best_net ""
  set best_error ""
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upstream [$net getFirstOutput]
    if {$net eq "NULL" || $upstream eq "NULL"} {
      break
    }
    set arrival [pin_arrival $upstream clk]
    if {$arrival eq ""} {
      break
    }
    # The new driver and its wires add about 25 ps
    set error [expr {abs($arrival + 25.0 - $goal)}]
    if {$best_net eq "" || $error < $best_error} {
      set best_net $net
      set best_error $error
    }
  }
  if {$best_net eq ""} {
    puts "clock: SRAM $name stays, no earlier net"
    continue
  }
  add_clock_buffer clkbuf_sram_early_$sram_moved [list $clock_pin] $best_net {*}[sram_driver_location $clock_pin]
  incr sram_moved
  refresh_timing
  puts [format "clock: SRAM %s on %s, %.1f -> %.1f ps at SS against %.1f ps, setup %.1f ps, hold %.1f ps" \
    $name [$best_net getName] $here [pin_arrival $clock_pin clk] $goal $setup $hold]
}
puts "clock: $sram_moved SRAMs clocked early, [remove_unloaded] buffers freed"
refresh_timing

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
report_clock_latency -clocks {clk cfg_clk}
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
# A scan hop between two flops of one leaf shares its whole clock path, so no timing outside the
# block can change its skew, and it takes SCAN_LEAF_HOLD_MARGIN in place of the 15 ps margin.
# Its SI check is left out of the first repair and is the only one left below margin in the
# second. Sign-off's hold in shift mode at FF holds it to the 10 ps uncertainty.
unset_dont_use [get_lib_cells [lmap cell $::env(HOLD_CELLS) {string cat */ $cell}]]
source [file join [file dirname [info script]] scan_hops.tcl]
set leaf_hops [scan_leaf_hops]
puts "clock: [llength $leaf_hops] scan hops within one leaf take a hold margin of $::env(SCAN_LEAF_HOLD_MARGIN) ps"
foreach cell $leaf_hops {
  set_disable_timing -from CLK -to SI $cell
}
repair_timing_helper
foreach cell $leaf_hops {
  unset_disable_timing -from CLK -to SI $cell
}
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(SCAN_LEAF_HOLD_MARGIN) -hold -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Give the trunk its wider spacing
# Every clock net above the leaves gets twice the spacing on M6 and M7. A doubled width is
# an even multiple of the minimum width, which the kit's rules forbid on both layers.
set tech [ord::get_db_tech]
set spacing {}
set width {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  lappend width $layer_name [ord::dbu_to_microns [$layer getWidth]]
  lappend spacing $layer_name [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $width -spacing $spacing
set rule [$block findNonDefaultRule clock_trunk]
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [clock_sink $iterm]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $rule
    incr trunk
  }
}
puts "clock: $trunk trunk nets on the clock_trunk rule"

# Connect the new cells
global_connect
source [file join [file dirname [info script]] checks.tcl]
check_supply_pins
