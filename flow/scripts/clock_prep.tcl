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

# Split the wide clock gates
# A gate whose registers spread over more than CLOCK_GATE_SPAN um gets a copy for each part of
# them, with the same clock and enables, so that each copy drives a compact subtree. The builder's
# slot gates each clocked 43 registers over about 90 by 50 um, and their three-level subtrees
# came up to 60 ps apart within one gate and up to 60 ps after the rest of the core.
set gate_span [expr {$::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron]}]
proc gate_groups {loads span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $loads] < 16} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [gate_groups [lrange $loads 0 $half-1] $span] [gate_groups [lrange $loads $half end] $span]]
}
set copies 0
set split 0
foreach inst [expr {$gate_span > 0 ? [$block getInsts] : {}}] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_cfg_gate* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {![llength $loads]} {
    continue
  }
  set groups [gate_groups $loads $gate_span]
  if {[llength $groups] < 2} {
    continue
  }
  incr split
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock: $split clock gates wider than $::env(CLOCK_GATE_SPAN) um split, $copies copies added"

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
