# Clock tree preparation

set block [ord::get_db_block]

# Estimate the trunk on its own layers
# The platform takes 51 ohm/um for every clock wire, so the nets above the leaves are estimated
# on M6 and M7, where route_layers.tcl holds the trunk.
set_wire_rc -clock -layers {M6 M7}

# Size up the clock gates
# The RTL's ICGx1 drives a whole register bank. Every gate is swapped for CLOCK_GATE_CELL,
# which has the same pins, because the resizer never touches a clock gate.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "clock: no cell $::env(CLOCK_GATE_CELL)"
}
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "clock: $swapped clock gates swapped for $::env(CLOCK_GATE_CELL)"

# Place each clock gate among its registers
# The gate then drives a short local tree, and its enable path is the one that stretches.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set master [$inst getMaster]
  set x [expr {round($sum_x / $sinks - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / $sinks - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "clock: $moved clock gates moved to the middle of their registers"
detailed_placement
check_placement

# Take the SRAMs off the clock
# The tree builder would give the macros a tree of their own, clocked well before the
# registers. clock_finish.tcl hangs each on the nearest leaf of its register tree instead.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock: [$inst getName] has no clock"
  }
  lappend ::sram_clocks [$inst getName] [$net getName]
  $iterm disconnect
}
puts "clock: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins disconnected for the tree"
