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

# Location for the driver of an SRAM's clock pin, just outside the macro's edge beside the pin
# A driver put on the pin itself lies inside the macro, and legalization moved one 40 ps of
# wire away at FF.
proc sram_driver_location {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set gap [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $gap}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  return [list $x $y]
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
    add_clock_buffer clkbuf_sram_$split [list [lindex $sram 0]] $parent {*}[sram_driver_location [lindex $sram 0]]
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

# Size the leaf buffers down
# The tree builder drives every leaf with CLOCK_BUFFER_CELL, though most leaves clock four to
# twelve registers within 30 um. A clock buffer toggles every cycle: in the first full build of
# the 1.2 flow the 1,145 leaf buffers drew 2.16 mW at TT, half of it inside the buffers. Each
# buffer of a clock net that drives registers or clock gates, and no SRAM, takes the smallest of
# CLOCK_LEAF_CELLS that keeps the slew at its sinks within CLOCK_LEAF_SLEW ps at SS. Its
# parent's load falls with it, so the arrivals move; the balancing below follows.
set leaf_masters {}
foreach name [concat $::env(CLOCK_LEAF_CELLS) $::env(CLOCK_BUFFER_CELL)] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock: no cell $name"
  }
  lappend leaf_masters $master
}
proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![clock_sink $iterm]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "clock: no timing pin for [[$iterm getInst] getName]"
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set sized [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $buffer_master} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    } elseif {[clock_sink $iterm]} {
      incr sinks
    }
  }
  if {!$sinks || $macro} {
    continue
  }
  foreach master $leaf_masters {
    $inst swapMaster $master
    if {[sink_slew $net] <= $::env(CLOCK_LEAF_SLEW)} {
      break
    }
  }
  dict incr sized [[$inst getMaster] getName]
}
refresh_timing
puts "clock: leaf buffers sized: [lsort -stride 2 $sized]"

# Balance the clock gates and the leaves
# The tree builder balances each gated subtree as one sink and puts chains of delay buffers
# above the builder's slot gates, so that release 1.1 clocked its registers from 241 to 333 ps
# at SS. Every clock gate, and then every leaf, is moved towards the median arrival of the clk
# registers. A late one is joined to an earlier net of its own branch, which frees the buffers
# between them, and an early one gets small delay buffers ahead of it. A small buffer drives one
# clock pin, so it costs far less power than a tree buffer.
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
if {$delay_master eq "NULL"} {
  error "clock: no cell $::env(CLOCK_DELAY_CELL)"
}

# Arrival at SS of one clock at a pin, in ps
proc pin_arrival {iterm clock} {
  set inst [$iterm getInst]
  set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return ""
  }
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival $clock slow]} {
    return ""
  }
  return [expr {[dict get $arrival $clock slow] * 1e12}]
}

# Mean arrival of one clock over some pins
proc clock_mean {iterms clock} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [pin_arrival $iterm $clock]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Register and SRAM clock pins below a net, through buffers and clock gates
proc subtree_sinks {root} {
  set sinks {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[dict exists $::clock_pins $iterm] || [regexp {^DLL} $master_name]} {
        lappend sinks $iterm
      } elseif {[regexp {^BUF} $master_name] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master_name] && [[$iterm getMTerm] getName] eq "CLK" \
                && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $sinks
}

# Put a chain of delay buffers ahead of a clock input, at its cell's place
proc add_delay_buffers {input count} {
  set block [ord::get_db_block]
  lassign [[$input getInst] getLocation] x y
  set source [$input getNet]
  for {set added 0} {$added < $count} {incr added} {
    set buffer [odb::dbInst_create $block $::delay_master clkdelay_$::delay_count]
    set net [odb::dbNet_create $block clkdelay_${::delay_count}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set source $net
    incr ::delay_count
  }
  $input disconnect
  $input connect $source
}

# Move a clock input to the net whose arrival brings its sinks nearest the target
# The input is first compared with each net above it through buffers alone. An input that is
# still early gets delay buffers, as many as fit in its lead less half a buffer.
proc retarget {input sinks clock target tolerance {earlier 1} {reach ""}} {
  if {$reach eq ""} {
    set reach $::retarget_reach
  }
  if {[$input getNet] eq "NULL" || ![llength $sinks]} {
    return none
  }
  set mean [clock_mean $sinks $clock]
  set here [pin_arrival $input $::balance_clock]
  if {$mean eq "" || $here eq ""} {
    return none
  }
  set best_net [$input getNet]
  set best_mean $mean
  set net $best_net
  lassign [[$input getInst] getLocation] input_x input_y
  while {$earlier && $mean > $target + $tolerance} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lassign [[$driver getInst] getLocation] x y
    if {[ord::dbu_to_microns [expr {abs($x - $input_x) + abs($y - $input_y)}]] > $reach} {
      break
    }
    set upstream [[$driver getInst] findITerm A]
    if {[$upstream getNet] eq "NULL"} {
      break
    }
    set arrival [pin_arrival $upstream $::balance_clock]
    if {$arrival eq ""} {
      break
    }
    set net [$upstream getNet]
    set predicted [expr {$mean - ($here - $arrival)}]
    set added [expr {[dict exists $::retarget_loads $net] ? [dict get $::retarget_loads $net] : 0}]
    if {$added >= $::retarget_limit || [llength [$net getITerms]] > 17} {
      continue
    }
    if {abs($predicted - $target) < abs($best_mean - $target)} {
      set best_net $net
      set best_mean $predicted
    }
  }
  if {$best_net ne [$input getNet]} {
    dict incr ::retarget_loads $best_net
    $input disconnect
    $input connect $best_net
    return earlier
  }
  if {$mean < $target - $tolerance} {
    set count [expr {min(4, int(floor(($target - $mean) / $::delay_step + 0.5)))}]
    if {$count < 1} {
      return none
    }
    add_delay_buffers $input $count
    return later
  }
  return none
}
set ::delay_master $delay_master
set ::delay_count 0
set ::delay_step 15.0

# A net farther than this adds wire delay that the prediction leaves out
set ::retarget_reach 60.0

# Each net takes at most eight moved inputs a round and 17 pins in all, so that no buffer is
# loaded far past its tree's fanout. At four, the builder's slot-entry gates found their nets
# full and stayed up to 30 ps late (variant G of the run record of the first full build).
set ::retarget_loads [dict create]
set ::retarget_limit 8

# Remove the buffers left without a load
proc remove_unloaded {} {
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set output [$inst findITerm Y]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set removed 1
        incr count
      }
    }
  }
  return $count
}

# Median arrival of the clk registers and SRAMs
proc clock_median {} {
  set arrivals {}
  dict for {iterm pin} $::clock_pins {
    set arrival [pin_arrival $iterm clk]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals 0] [lindex $arrivals end]]
}
set ::balance_clock clk
lassign [clock_median] target earliest latest
puts [format "clock: clk at SS %.1f to %.1f ps, median %.1f ps before balancing" $earliest $latest $target]

# Move every clock cell from the root down
# Each buffer and clock gate of the clk tree is a node with the registers and SRAMs below it. The
# nodes are taken level by level from the port. A node whose sinks come late on average moves its
# input to a net above it, and one whose sinks come early gets delay buffers ahead of it, in both
# cases only as far as keeps its own latest sink inside the window around the target, and its
# earliest no more than 20 ps before it: a level of the tree is 25 to 30 ps, so a late gate moved
# up one level lands up to 15 ps early. A move high in the tree shifts a whole branch at once, so
# the nodes below only correct what is left.
set window 12.0
proc node_output {inst} {
  foreach pin {Y GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc node_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Find the nodes by level, and the sinks below each
set levels {}
set node_sinks [dict create]
set level [list [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]]
while {[llength $level]} {
  lappend levels $level
  set next {}
  foreach inst $level {
    set net [node_output $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master_name [[$load getMaster] getName]
      if {[string match *u_cfg_gate* [$load getName]]} {
        continue
      }
      if {[regexp {^BUF} $master_name] || ([regexp {^ICG} $master_name] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend next $load
      }
    }
  }
  set level $next
}
foreach level [lreverse $levels] {
  foreach inst $level {
    set sinks {}
    set net [node_output $inst]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $node_sinks $load]} {
          lappend sinks {*}[dict get $node_sinks $load]
        } elseif {[dict exists $::clock_pins $iterm]} {
          lappend sinks $iterm
        }
      }
    }
    dict set node_sinks $inst $sinks
  }
}
puts "clock: [llength $levels] levels of clock cells below the port"

# Arrival of every sink at SS
proc sink_arrivals {} {
  set arrivals [dict create]
  dict for {iterm pin} $::clock_pins {
    set arrival [pin_arrival $iterm clk]
    if {$arrival ne ""} {
      dict set arrivals $iterm $arrival
    }
  }
  return $arrivals
}

set moved 0
set delayed 0
set depth 0
foreach level $levels {
  set arrivals [sink_arrivals]
  set ::retarget_loads [dict create]
  foreach inst $level {
    set values {}
    foreach iterm [dict get $node_sinks $inst] {
      if {[dict exists $arrivals $iterm]} {
        lappend values [dict get $arrivals $iterm]
      }
    }
    if {![llength $values]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set input [node_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }

    # Move a late node up
    # A leaf driver moved onto its parent's net loads that net and makes every leaf beside it late,
    # so only clock gates, which load a net with one pin, and buffers above 20 sinks move.
    if {$mean > $target + $window / 2 && ([llength $values] > 20 || [regexp {^ICG} [[$inst getMaster] getName]])} {
      set here [pin_arrival $input clk]
      if {$here eq ""} {
        continue
      }
      set best_net ""
      set best_mean $mean
      set net [$input getNet]
      lassign [$inst getLocation] input_x input_y
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        lassign [[$driver getInst] getLocation] x y
        if {[ord::dbu_to_microns [expr {abs($x - $input_x) + abs($y - $input_y)}]] > $::retarget_reach} {
          break
        }
        set upstream [[$driver getInst] findITerm A]
        if {[$upstream getNet] eq "NULL"} {
          break
        }
        set arrival [pin_arrival $upstream clk]
        if {$arrival eq ""} {
          break
        }
        set net [$upstream getNet]
        set shift [expr {$here - $arrival}]
        set added [expr {[dict exists $::retarget_loads $net] ? [dict get $::retarget_loads $net] : 0}]
        if {$added >= $::retarget_limit || [llength [$net getITerms]] > 17 || $earliest - $shift < $target - 20.0} {
          continue
        }
        if {abs($mean - $shift - $target) < abs($best_mean - $target)} {
          set best_net $net
          set best_mean [expr {$mean - $shift}]
        }
      }
      if {$best_net ne ""} {
        dict incr ::retarget_loads $best_net
        $input disconnect
        $input connect $best_net
        incr moved
      }
      continue
    }

    # Delay an early node
    if {$mean < $target - $window / 2} {
      set count [expr {int(floor(min($target - $mean, $target + $window - $latest) / $::delay_step))}]
      set count [expr {min(4, $count)}]
      if {$count < 1} {
        continue
      }
      add_delay_buffers $input $count
      incr delayed
    }
  }
  set freed [remove_unloaded]
  refresh_timing
  if {$depth == 0 || $moved + $delayed} {
    lassign [clock_median] median earliest latest
    puts [format "clock: level %d, %d nodes, %d moved up and %d delayed so far, %d buffers freed, clk %.1f to %.1f ps" \
      $depth [llength $level] $moved $delayed $freed $earliest $latest]
  }
  incr depth
}
puts "clock: $::delay_count delay buffers of $::env(CLOCK_DELAY_CELL) added"

# Report the earliest and latest leaves
set leaf_means {}
dict for {iterm pin} $::clock_pins {
  dict set leaf_means [$iterm getNet] 1
}
set leaf_means [lmap net [dict keys $leaf_means] {
  list [$net getName] [clock_mean [net_sinks $net] clk] [llength [net_sinks $net]]
}]
set leaf_means [lsort -real -index 1 [lsearch -all -inline -not -index 1 $leaf_means {}]]
foreach leaf [concat [lrange $leaf_means 0 2] [lrange $leaf_means end-2 end]] {
  puts [format "clock: leaf %s, mean %.1f ps, %d sinks" {*}$leaf]
}
