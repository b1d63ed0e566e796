# Clock tree balancing

# The flow sources this file inside a procedure, so the tables that the procedures below
# share are global.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_BUFFER_CELL)]
set ::clock_buffer_master $buffer_master

# Time with the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(FLOW_SDC_FILE)

# Register and SRAM clock pins of clk, by their database pins
set ::clock_pins {}
foreach pin [concat [sta::all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]] {
  dict set ::clock_pins [sta::sta_to_db_pin $pin] $pin
}

# Mean slow-corner arrival of clk at some clock pins, midway between early and late
proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    if {![dict exists $::clock_pins $iterm]} {
      continue
    }
    set vertex [lindex [[dict get $::clock_pins $iterm] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    if {[dict exists $arrival clk slow]} {
      set sum [expr {$sum + [dict get $arrival clk slow]}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count * 1e12}]
}

# Sink pins of a net
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [clock_sink $iterm]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Add a clock buffer ahead of some inputs
proc add_clock_buffer {name inputs source x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::clock_buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  foreach input $inputs {
    $input disconnect
    $input connect $net
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc refresh_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
refresh_timing

# Buffer the clock port
# The specification's driver on clk is a BUFx2, which took 68 ps at SS to drive the wire from
# the pin to the root buffers. A clock buffer at the pin drives that wire instead.
set core [$block getCoreArea]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set pin_y [ord::dbu_to_microns [expr {[$core yMax] - 2 * $row_height}]]
insert_buffer -buffer_cell $::env(CLOCK_BUFFER_CELL) -net [[[$block findBTerm clk] getNet] getName] \
  -location [list $pin_x $pin_y] -buffer_name clkbuf_port -net_name clknet_port
set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
[[$port_buffer findITerm Y] getNet] setSigType CLOCK
puts "clock: [$port_buffer getName] drives the clock port's loads"
refresh_timing

# Leaf nets of the ungated tree, and the mean arrival of every clk register
set root_net [[$block findBTerm clk] getNet]
set leaves [leaf_nets $root_net]
set all_sinks [dict keys $::clock_pins]
set overall [mean_arrival $all_sinks]
puts [format "clock: mean clk arrival %.1f ps at SS before balancing" $overall]

# Find the strip under the tag banks
set strip_top ""
set strip_west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp -nocase {tag|bank} [$inst getName]]} {
    set box [$inst getBBox]
    set strip_top [expr {$strip_top eq "" ? [$box yMin] : min($strip_top, [$box yMin])}]
    set strip_west [expr {$strip_west eq "" ? [$box xMin] : min($strip_west, [$box xMin])}]
  }
}
if {$strip_top eq ""} {
  error "clock: no tag banks found"
}

# Collect the strip's leaves
# A leaf belongs to the strip when it clocks only flip-flops and all of them lie below the banks.
set strip_leaves {}
foreach leaf $leaves {
  set sinks [net_sinks $leaf]
  set inside [llength $sinks]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master] || $y >= $strip_top || $x < $strip_west} {
      set inside 0
      break
    }
  }
  if {$inside} {
    lappend strip_leaves $leaf
  }
}
puts "clock: [llength $strip_leaves] of [llength $leaves] leaves clock only strip registers"

# Give the strip a branch of its own
# The tree builder clocks the strip from buffers in the middle of the die, so each strip leaf
# hangs on a wire of about 60 um over the banks and its registers land about 30 ps after the
# others. The strip's leaf buffers are moved to a branch along the strip, which is taken from the
# nearest common ancestor of their old parents and then delayed to the mean arrival.
if {[llength $strip_leaves]} {
  set strip_sinks {}
  set ancestors {}
  set level {}
  foreach leaf $strip_leaves {
    lappend strip_sinks {*}[net_sinks $leaf]
    set driver [[$leaf getFirstOutput] getInst]
    set chain {}
    set net [[$driver findITerm A] getNet]
    while {$net ne "NULL"} {
      set chain [linsert $chain 0 $net]
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        break
      }
      set net [[[$output getInst] findITerm A] getNet]
    }
    lappend ancestors $chain
    lassign [$driver getLocation] x y
    lappend level [list [$driver findITerm A] $x $y]
  }
  set strip_before [mean_arrival $strip_sinks]

  # Nearest common ancestor of the old parents
  set depth 0
  while {1} {
    set candidate [lindex $ancestors 0 $depth]
    set common [expr {$candidate ne ""}]
    foreach chain $ancestors {
      if {[lindex $chain $depth] ne $candidate} {
        set common 0
      }
    }
    if {!$common} {
      break
    }
    set tap $candidate
    incr depth
  }

  # Build the branch bottom-up, six leaves or four buffers to a driver, in order along the strip
  set strip_y [expr {$strip_top / 2}]
  set fanout 6
  set stage 0
  while {[llength $level] > 1} {
    set level [lsort -real -index 1 $level]
    set groups [expr {int(ceil([llength $level] / double($fanout)))}]
    set size [expr {int(ceil([llength $level] / double($groups)))}]
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $level [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0.0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
      }
      set x [expr {$sum_x / [llength $members]}]
      set inst [add_clock_buffer clkbuf_strip_${stage}_$group [lmap member $members {lindex $member 0}] \
        $tap $x $strip_y]
      lappend next [list [$inst findITerm A] $x $strip_y]
    }
    set level $next
    set fanout 4
    incr stage
  }
  set strip_root [lindex $level 0 0]

  # Remove the buffers left without a load
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {[$inst getMaster] ne $buffer_master || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set removed 1
      }
    }
  }
  refresh_timing

  # Delay the branch to the mean arrival
  # A buffer ahead of the branch adds about 12 ps, so the branch stops within 6 ps of the rest.
  set rest_sinks {}
  foreach iterm $all_sinks {
    if {$iterm ni $strip_sinks} {
      lappend rest_sinks $iterm
    }
  }
  set rest [mean_arrival $rest_sinks]
  set added 0
  while {[set strip_mean [mean_arrival $strip_sinks]] < $rest - 6.0 && $added < 8} {
    lassign [[$strip_root getInst] getLocation] x y
    set inst [add_clock_buffer clkbuf_strip_delay_$added [list $strip_root] $tap $x $y]
    set strip_root [$inst findITerm A]
    incr added
    refresh_timing
  }
  puts [format "clock: strip branch of %d leaves from %s with %d delay buffers, strip %.1f -> %.1f ps, rest %.1f ps" \
    [llength $strip_leaves] [$tap getName] $added $strip_before $strip_mean $rest]
}

# Split the wide leaves
# A leaf buffer that drives a leaf wider than 40 um in half perimeter, or more than 30 pins,
# left up to 93 ps of clock slew at TT on the builder's slot registers and the SRAM leaves,
# against 60 ps. Such a leaf gets a second driver on the same parent net, which takes the
# sinks of one half, so its arrival barely moves. An SRAM on a leaf gets a driver of its own
# beside its clock pin in the same way.
set leaf_nets {}
dict for {iterm pin} $::clock_pins {
  dict set leaf_nets [$iterm getNet] 1
}
set split 0
foreach net [dict keys $leaf_nets] {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || [[$output getInst] getMaster] ne $buffer_master} {
    continue
  }
  set driver [$output getInst]
  set parent [[$driver findITerm A] getNet]
  set loads {}
  set srams {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend srams [list $iterm $x $y]
    } else {
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  foreach sram $srams {
    add_clock_buffer clkbuf_sram_$split [list [lindex $sram 0]] $parent {*}[lrange $sram 1 2]
    incr split
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[ord::dbu_to_microns [expr {$width + $height}]] <= 40.0 && [llength $loads] <= 30} {
    continue
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
  set centres {}
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }
  add_clock_buffer clkbuf_split_$split [lmap load [lindex $groups 1] {lindex $load 0}] $parent {*}[lindex $centres 1]
  lassign [lindex $centres 0] x y
  $driver setLocation [expr {round($x)}] [expr {round($y)}]
  incr split
}
refresh_timing
puts "clock: $split wide leaves and SRAMs given a second driver"

# Delay the early leaves
# Leaves behind shallow clock gates land up to 50 ps before the mean, which costs hold buffers
# on every path from them into the rest of the core. Each leaf that is more than 25 ps early gets
# buffers ahead of its driver, as many as fit in its lead less 15 ps. The delay of one buffer is
# measured on the earliest leaf first.
set overall [mean_arrival $all_sinks]
set early {}
set leaf_nets {}
dict for {iterm pin} $::clock_pins {
  dict set leaf_nets [$iterm getNet] 1
}
foreach net [dict keys $leaf_nets] {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || [[$output getInst] getMaster] ne $buffer_master} {
    continue
  }
  set mean [mean_arrival [net_sinks $net]]
  if {$mean ne "" && $mean < $overall - 25.0} {
    lappend early [list [$output getInst] $mean [net_sinks $net]]
  }
}
set early [lsort -real -index 1 $early]
set buffers 0
set step ""
foreach leaf $early {
  lassign $leaf driver mean sinks
  if {$step eq ""} {
    set count 1
  } else {
    set count [expr {min(3, int(floor(($overall - 15.0 - $mean) / $step)))}]
  }
  lassign [$driver getLocation] x y
  set input [$driver findITerm A]
  for {set added 0} {$added < $count} {incr added} {
    set inst [add_clock_buffer clkbuf_early_$buffers [list $input] [$input getNet] $x $y]
    set input [$inst findITerm A]
    incr buffers
  }
  if {$step eq ""} {
    refresh_timing
    set step [expr {max(5.0, [mean_arrival $sinks] - $mean)}]
    puts [format "clock: one delay buffer adds %.1f ps" $step]
  }
}
refresh_timing
puts [format "clock: %d early leaves delayed by %d buffers, mean clk arrival %.1f ps at SS" \
  [llength $early] $buffers [mean_arrival $all_sinks]]
