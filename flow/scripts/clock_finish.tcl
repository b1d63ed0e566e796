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

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
report_clock_latency -clocks {clk cfg_clk}
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
unset_dont_use [get_lib_cells [lmap cell $::env(HOLD_CELLS) {string cat */ $cell}]]
repair_timing_helper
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
