# Scan chain order by clock leaf

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 8

# A hop to another leaf costs this many um more than its length when the chains are ordered
set leaf_penalty [expr {[info exists ::env(SCAN_LEAF_PENALTY)] ? $::env(SCAN_LEAF_PENALTY) : 4.0}]

# A hop to another leaf whose clock comes less than scan_leaf_drop ps earlier at FF costs
# leaf_climb um more again
set leaf_climb [expr {[info exists ::env(SCAN_LEAF_CLIMB)] ? $::env(SCAN_LEAF_CLIMB) : 10.0}]
set ::scan_leaf_drop 5.0

# Clock arrival at FF of a flop, in ps, or 0 without a timed clock
proc scan_order_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    return 0.0
  }
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach {clock corners} $arrival {
    foreach corner {fast slow} {
      if {[dict exists $corners $corner]} {
        return [expr {[dict get $corners $corner] * 1e12}]
      }
    }
  }
  return 0.0
}

# Centre of an instance in database units
proc scan_order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Next chain element behind a net
# Only buffers are passed, and each one passed is returned, so that a hop that is stitched
# anew can drop the buffers it leaves without a load. An element is the SI of a scan flop, the
# D of a lockup latch, the A of a port buffer or a scan_out port. Returns {element buffers}.
proc scan_order_next {net where} {
  set found {}
  set buffers {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[dict size $seen] > 500} {
      error "scan_order: $where, net [$net getName] fans out through more than 500 buffered nets"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [$master findMTerm SE] ne "NULL"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [regexp {^D[LH]Lx} $master_name]} {
        lappend found [list latch $inst]
      } elseif {$pin eq "A" && [string match scan_*_buffer_* [$inst getName]]} {
        lappend found [list buffer $inst]
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend buffers $inst
          lappend queue [$output getNet]
        }
      } elseif {[regexp {^(INV|CKINV)} $master_name]} {
        # An inverter in a hop would change the chain's parity once the hop is stitched anew.
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
              error "scan_order: $where, inverter [$inst getName] sits on the scan hop to [[$load getInst] getName]"
            }
          }
        }
      }
    }
  }
  if {![llength $found]} {
    error "scan_order: $where, net [$net getName] reaches no chain element"
  }
  if {[llength $found] > 1} {
    set names [lmap element $found { [lindex $element 1] getName }]
    error "scan_order: $where, net [$net getName] reaches [llength $found] chain elements ([join [lrange $names 0 3] {, }])"
  }
  return [list [lindex $found 0] $buffers]
}

# Output net of a chain element
proc scan_order_output {inst} {
  foreach pin {QN Q Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "scan_order: $pin of [$inst getName] is open"
      }
      return $net
    }
  }
  error "scan_order: [$inst getName] ([[$inst getMaster] getName]) has no QN, Q or Y"
}

# Count the loads on a net
proc scan_order_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Input pin of a chain element
proc scan_order_input {inst} {
  foreach pin {SI D A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
}

# Trace one chain from its port
# Returns {elements buffers}: the instances from scan_in_buffer to scan_out_buffer, and the
# buffers met on the hops.
proc scan_order_trace {block chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  if {$input_port eq "NULL" || [$input_port getNet] eq "NULL"} {
    error "scan_order: scan_in\[$chain\] is missing or open"
  }
  lassign [scan_order_next [$input_port getNet] "scan_in\[$chain\]"] element buffers
  lassign $element kind inst
  if {$kind ne "buffer" || [$inst getName] ne "scan_in_buffer_$chain"} {
    error "scan_order: scan_in\[$chain\] does not reach scan_in_buffer_$chain"
  }
  set elements [list $inst]
  set hop_buffers {}
  while {1} {
    if {[llength $elements] > 100000} {
      error "scan_order: chain $chain does not end"
    }
    set where "chain $chain after [llength $elements] elements ([[lindex $elements end] getName])"
    lassign [scan_order_next [scan_order_output [lindex $elements end]] $where] element buffers
    lappend hop_buffers {*}$buffers
    lassign $element kind object
    if {$kind eq "port"} {
      error "scan_order: chain $chain reaches [$object getName] without its scan_out_buffer_$chain"
    }
    if {$kind eq "buffer"} {
      if {[$object getName] ne "scan_out_buffer_$chain"} {
        error "scan_order: chain $chain runs into [$object getName]"
      }
      lappend elements $object
      break
    }
    lappend elements $object
  }
  lassign [scan_order_next [scan_order_output [lindex $elements end]] "scan_out_buffer_$chain"] element buffers
  lassign $element kind object
  if {$kind ne "port" || [$object getName] ne "scan_out\[$chain\]"} {
    error "scan_order: scan_out_buffer_$chain does not drive scan_out\[$chain\]"
  }
  return [list $elements $hop_buffers]
}

# Hop figures of one chain
# Returns {flop_hops leaf_changes wire longest} with lengths in database units. Every hop
# counts for the wire, and only hops between two flops count for the leaf changes.
proc scan_order_hops {elements} {
  set flop_hops 0
  set changes 0
  set wire 0
  set longest 0
  set previous ""
  foreach inst $elements {
    set point [scan_order_centre $inst]
    if {$previous ne ""} {
      lassign $point x y
      lassign $previous_point previous_x previous_y
      set length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      incr wire $length
      set longest [expr {max($longest, $length)}]
      if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$previous getMaster] findMTerm SI] ne "NULL"} {
        incr flop_hops
        if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
          incr changes
        }
      }
    }
    set previous $inst
    set previous_point $point
  }
  return [list $flop_hops $changes $wire $longest]
}

# Short open path through points between two fixed ends
# Each point is {x y payload}. The path starts by nearest neighbour from start, keeps last (a
# payload, or the point nearest end if empty) for the end, and is then shortened by 2-opt.
proc scan_order_path {points start end last} {
  if {[llength $points] < 2} {
    return [lmap point $points { lindex $point 2 }]
  }
  lassign $end end_x end_y
  if {$last eq ""} {
    set best -1
    foreach point $points {
      lassign $point x y payload
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set last $payload
      }
    }
  }
  set final [lsearch -exact -inline -index 2 $points $last]
  set rest [lsearch -exact -all -inline -not -index 2 $points $last]

  # Walk to the nearest point each time
  lassign $start x y
  set route [list [list $x $y start]]
  while {[llength $rest]} {
    set best -1
    set index 0
    foreach point $rest {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set chosen $index
      }
      incr index
    }
    set point [lindex $rest $chosen]
    set rest [lreplace $rest $chosen $chosen]
    lappend route $point
    lassign $point x y
  }
  lappend route $final [list $end_x $end_y end]

  # Reverse segments while that shortens the path
  set count [llength $route]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      lassign [lindex $route $i] ax ay
      lassign [lindex $route $i+1] bx by
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 2}]} {$j < $count - 2} {incr j} {
        lassign [lindex $route $j] cx cy
        lassign [lindex $route $j+1] dx dy
        set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set route [lreplace $route $i+1 $j {*}[lreverse [lrange $route $i+1 $j]]]
          set improved 1
          lassign [lindex $route $i+1] bx by
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap point [lrange $route 1 end-1] { lindex $point 2 }]
}

# Short open path through flops that keeps to their leaves
# Each point is {x y leaf payload arrival}, with the flop's clock arrival at FF in ps. A hop
# between two leaves costs penalty more than its length, and climb more again where the next
# flop's clock comes less than scan_leaf_drop ps before the last one's, because such a hop keeps
# too little hold slack and takes a hold cell. The path starts by nearest neighbour from start,
# keeps last (a payload, or none) for the end, and is then shortened by 2-opt over segments of up
# to 60 points.
proc scan_order_bad {a b} {
  expr {[lindex $a 2] ne [lindex $b 2] && [lindex $a 2] ne "" && [lindex $b 2] ne "" \
    && [lindex $b 4] > [lindex $a 4] - $::scan_leaf_drop}
}

proc scan_order_cost {a b penalty climb} {
  lassign $a ax ay aleaf
  lassign $b bx by bleaf
  set cost [expr {abs($ax - $bx) + abs($ay - $by)}]
  if {$aleaf ne $bleaf && $aleaf ne "" && $bleaf ne ""} {
    set cost [expr {$cost + $penalty + ([lindex $b 4] > [lindex $a 4] - $::scan_leaf_drop ? $climb : 0)}]
  }
  return $cost
}

# Running sums of the climbs along a route, forwards and backwards
proc scan_order_climbs {route} {
  set forward {0}
  set backward {0}
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    lappend forward [expr {[lindex $forward end] + [scan_order_bad $a $b]}]
    lappend backward [expr {[lindex $backward end] + [scan_order_bad $b $a]}]
  }
  return [list $forward $backward]
}

proc scan_order_leaf_path {points start end last penalty climb} {
  if {[llength $points] < 2} {
    return [lmap point $points { lindex $point 3 }]
  }
  set final {}
  if {$last ne ""} {
    set final [lsearch -exact -inline -index 3 $points $last]
    set points [lsearch -exact -all -inline -not -index 3 $points $last]
  }
  set current [list {*}$start "" start 0.0]
  set route [list $current]
  set rest $points
  while {[llength $rest]} {
    set best -1
    set index 0
    foreach point $rest {
      set cost [scan_order_cost $current $point $penalty $climb]
      if {$best < 0 || $cost < $best} {
        set best $cost
        set chosen $index
      }
      incr index
    }
    set current [lindex $rest $chosen]
    set rest [lreplace $rest $chosen $chosen]
    lappend route $current
  }
  if {[llength $final]} {
    lappend route $final
  }
  lappend route [list {*}$end "" end 0.0]

  # Reverse segments while that lowers the cost
  # A reversed segment turns its inner hops round, so the climbs inside it are counted again
  # from running sums of the climbs in each direction.
  set count [llength $route]
  set limit_end [expr {[llength $final] ? $count - 3 : $count - 2}]
  for {set pass 0} {$pass < 10} {incr pass} {
    lassign [scan_order_climbs $route] forward backward
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $route $i]
      set b [lindex $route $i+1]
      set ab [scan_order_cost $a $b $penalty $climb]
      set limit [expr {min($limit_end, $i + 60)}]
      for {set j [expr {$i + 2}]} {$j < $limit} {incr j} {
        set c [lindex $route $j]
        set d [lindex $route $j+1]
        set inner [expr {$climb * (([lindex $backward $j] - [lindex $backward $i+1]) - ([lindex $forward $j] - [lindex $forward $i+1]))}]
        set gain [expr {$ab + [scan_order_cost $c $d $penalty $climb] - [scan_order_cost $a $c $penalty $climb] \
          - [scan_order_cost $b $d $penalty $climb] - $inner}]
        if {$gain > 0} {
          set route [lreplace $route $i+1 $j {*}[lreverse [lrange $route $i+1 $j]]]
          lassign [scan_order_climbs $route] forward backward
          set improved 1
          set b [lindex $route $i+1]
          set ab [scan_order_cost $a $b $penalty $climb]
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap point [lrange $route 1 end-1] { lindex $point 3 }]
}

# Hop figures of every chain
proc scan_order_report {chains label micron} {
  set totals {0 0 0 0}
  set chain 0
  foreach elements $chains {
    lassign [scan_order_hops $elements] flop_hops changes wire longest
    puts [format "scan_order: %s chain %d, %d flops, %d of %d flop hops change leaf, %.0f um, longest hop %.1f um" \
      $label $chain [llength [lsearch -all -regexp [lmap inst $elements { [$inst getMaster] getName }] {^SDF}]] \
      $changes $flop_hops [expr {$wire / $micron}] [expr {$longest / $micron}]]
    lassign $totals total_hops total_changes total_wire total_longest
    set totals [list [expr {$total_hops + $flop_hops}] [expr {$total_changes + $changes}] \
      [expr {$total_wire + $wire}] [expr {max($total_longest, $longest)}]]
    incr chain
  }
  lassign $totals flop_hops changes wire longest
  puts [format "scan_order: %s all chains, %d of %d flop hops change leaf, %.0f um, longest hop %.1f um" \
    $label $changes $flop_hops [expr {$wire / $micron}] [expr {$longest / $micron}]]
}

# Trace the chains
puts "scan_order: tracing $chain_count chains"
set chains {}
set traced [dict create]
set hop_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_order_trace $block $chain] elements buffers
  foreach inst [lrange $elements 1 end-1] {
    if {[dict exists $traced [$inst getName]]} {
      error "scan_order: [$inst getName] is on two chains"
    }
    dict set traced [$inst getName] $chain
  }
  set latches {}
  foreach inst $elements {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend latches [$inst getName]
    }
  }
  if {[llength $latches] && $latches ne {scan_lockup_entry scan_lockup_exit}} {
    error "scan_order: chain $chain holds the lockup latches [join $latches {, }], not scan_lockup_entry then scan_lockup_exit"
  }
  lappend chains $elements
  lappend hop_buffers {*}$buffers
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    incr scan_flops
    if {![dict exists $traced [$inst getName]]} {
      error "scan_order: scan flop [$inst getName] is on no chain"
    }
  }
}
puts "scan_order: $scan_flops scan flops on $chain_count chains"

# Report the stitched order
scan_order_report $chains before $micron

# Give each chain a region
# The core flops are grouped by the leaf net on their CLK pin. The groups are sorted by the angle
# of their centre seen from the scan ports, as the stitching cut its wedges, and cut into one run
# a chain, with each chain's own count of core flops, so that every leaf but the few cut at a
# region's edge stays in one chain. The chain that holds the cfg_clk segment takes the run that
# points towards that segment. Its segment keeps its flops and its two lockup latches, and goes
# between the two groups of its run where it adds the least wire.
set port_x 0.0
set port_y 0.0
foreach elements $chains {
  foreach inst [list [lindex $elements 0] [lindex $elements end]] {
    lassign [scan_order_centre $inst] x y
    set port_x [expr {$port_x + $x / (2.0 * $chain_count)}]
    set port_y [expr {$port_y + $y / (2.0 * $chain_count)}]
  }
}
proc scan_order_angle {point} {
  return [expr {atan2([lindex $point 1] - $::scan_port_y, [lindex $point 0] - $::scan_port_x)}]
}
set ::scan_port_x $port_x
set ::scan_port_y $port_y

set cfg_chain -1
set segment {}
set core_counts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [lindex $chains $chain]
  set entry [lsearch -exact [lmap inst $elements { $inst getName }] scan_lockup_entry]
  set flops [expr {[llength $elements] - 2}]
  if {$entry >= 0} {
    set exit [lsearch -exact [lmap inst $elements { $inst getName }] scan_lockup_exit]
    set cfg_chain $chain
    set segment [lrange $elements $entry $exit]
    set flops [expr {$flops - [llength $segment]}]
  }
  lappend core_counts $flops
}
set segment_flops [lrange $segment 1 end-1]

# Group the core flops by leaf and sort the groups by angle
set leaf_groups [dict create]
foreach elements $chains {
  foreach inst [lrange $elements 1 end-1] {
    if {[lsearch -exact $segment $inst] >= 0} {
      continue
    }
    dict lappend leaf_groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
# Centre of some flops
proc scan_order_group_centre {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [scan_order_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set group_points {}
dict for {clock_name members} $leaf_groups {
  lappend group_points [list [scan_order_angle [scan_order_group_centre $members]] $clock_name]
}
set group_points [lsort -real -index 0 $group_points]
set core_flops {}
foreach point $group_points {
  set members [dict get $leaf_groups [lindex $point 1]]
  set members [lmap inst $members { list [scan_order_angle [scan_order_centre $inst]] $inst }]
  lappend core_flops {*}[lmap member [lsort -real -index 0 $members] { lindex $member 1 }]
}

# Place the cfg_clk chain's run where its segment lies
set chain_order [lsearch -all -inline -not -exact [lsort -integer [lsearch -all $core_counts *]] $cfg_chain]
if {$cfg_chain >= 0} {
  set sum 0.0
  foreach inst $segment_flops {
    set sum [expr {$sum + [scan_order_angle [scan_order_centre $inst]]}]
  }
  set segment_angle [expr {$sum / [llength $segment_flops]}]
  set position [llength [lsearch -all -inline -not [lmap point $group_points { expr {[lindex $point 0] < $segment_angle} }] 0]]
  set position [expr {min($chain_count - 1, $position * $chain_count / max(1, [llength $group_points]))}]
  set chain_order [linsert $chain_order $position $cfg_chain]
}

# Cut the sorted flops into runs
set region_chains [lrepeat $chain_count {}]
set start 0
foreach chain $chain_order {
  set count [lindex $core_counts $chain]
  lset region_chains $chain [lrange $core_flops $start [expr {$start + $count - 1}]]
  incr start $count
}

# Put the cfg_clk segment where it adds the least wire
# The groups of the run follow a short path from the ports and back, and the segment goes
# between two groups, never at either end, so that every scan port meets a core register.
if {$cfg_chain >= 0} {
  set run [lindex $region_chains $cfg_chain]
  set groups [dict create]
  foreach inst $run {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set points {}
  dict for {clock_name members} $groups {
    lappend points [list {*}[scan_order_group_centre $members] $clock_name]
  }
  set path [scan_order_path $points [list $port_x $port_y] [list $port_x $port_y] ""]
  lassign [scan_order_centre [lindex $segment 0]] entry_x entry_y
  lassign [scan_order_centre [lindex $segment end]] exit_x exit_y
  set best -1
  set cut 1
  for {set index 0} {$index < [llength $path] - 1} {incr index} {
    lassign [lsearch -exact -inline -index 2 $points [lindex $path $index]] ax ay
    lassign [lsearch -exact -inline -index 2 $points [lindex $path $index+1]] bx by
    set cost [expr {abs($ax - $entry_x) + abs($ay - $entry_y) + abs($exit_x - $bx) + abs($exit_y - $by) \
      - abs($ax - $bx) - abs($ay - $by)}]
    if {$best < 0 || $cost < $best} {
      set best $cost
      set cut [expr {$index + 1}]
    }
  }
  set before {}
  set after {}
  foreach clock_name [lrange $path 0 $cut-1] {
    lappend before {*}[dict get $groups $clock_name]
  }
  foreach clock_name [lrange $path $cut end] {
    lappend after {*}[dict get $groups $clock_name]
  }
  lset region_chains $cfg_chain [concat $before $segment $after]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [lindex $chains $chain]
  lset region_chains $chain [concat [list [lindex $elements 0]] [lindex $region_chains $chain] [list [lindex $elements end]]]
}
puts [format "scan_order: regions cut by angle from the ports at (%.1f, %.1f) um, cfg_clk segment in chain %d" \
  [expr {$port_x / $micron}] [expr {$port_y / $micron}] $cfg_chain]

# Order each chain
# A chain is cut at its lockup latches into sections, and every section keeps its flops. Within
# a section the flops are grouped by the leaf net on their CLK pin, the groups follow a short
# path through the middle of their flops from the element before the section to the one after
# it, and the flops of a group follow a short path from the previous flop towards the next group.
# A section that ends on a lockup latch ends on the latch's own leaf where it can, because the
# latch takes the clock of the flop ahead of it.
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [lindex $region_chains $chain]
  set sections {}
  set section {}
  set bounds [list [lindex $elements 0]]
  foreach inst [lrange $elements 1 end-1] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      if {![string match scan_lockup_* [$inst getName]]} {
        error "scan_order: chain $chain holds [$inst getName], which is neither a scan flop nor a lockup latch"
      }
      if {![llength $section]} {
        error "scan_order: chain $chain has no flop ahead of [$inst getName]"
      }
      lappend sections $section
      lappend bounds $inst
      set section {}
      continue
    }
    lappend section $inst
  }
  if {![llength $section]} {
    error "scan_order: chain $chain has no flop behind its last lockup latch"
  }
  lappend sections $section
  lappend bounds [lindex $elements end]

  set order [list [lindex $bounds 0]]
  foreach section $sections before [lrange $bounds 0 end-1] after [lrange $bounds 1 end] {
    set points {}
    foreach inst $section {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL"} {
        error "scan_order: CLK of [$inst getName] is open"
      }
      lappend points [list {*}[scan_order_centre $inst] [$clock getName] $inst [scan_order_arrival $inst]]
    }

    # End a section on its lockup latch's leaf, next to the latch
    set last ""
    if {[string match scan_lockup_* [$after getName]]} {
      set latch_clock [[$after findITerm CLK] getNet]
      lassign [scan_order_centre $after] latch_x latch_y
      set best -1
      foreach point $points {
        lassign $point x y clock_name inst
        set distance [expr {abs($x - $latch_x) + abs($y - $latch_y)}]
        if {$latch_clock ne "NULL" && $clock_name eq [$latch_clock getName] && ($best < 0 || $distance < $best)} {
          set best $distance
          set last $inst
        }
      }
    }
    lappend order {*}[scan_order_leaf_path $points [scan_order_centre $before] [scan_order_centre $after] $last \
      [expr {round($leaf_penalty * $micron)}] [expr {round($leaf_climb * $micron)}]]
    lappend order $after
  }
  if {[llength $order] != [llength $elements]} {
    error "scan_order: chain $chain ordered [llength $order] elements of [llength $elements]"
  }
  lappend orders $order
}

# Note the hop buffers that drive something now
set candidates {}
foreach inst [lsort -unique $hop_buffers] {
  if {[scan_order_loads [[$inst findITerm Y] getNet]]} {
    lappend candidates $inst
  }
}

# Stitch the new order
# A hop that joins the same two elements as before is left as it is. Every other input is
# moved to the output net of its new predecessor, which keeps scan_en, the port buffers and
# the lockup latches on their own nets.
set successors [dict create]
foreach elements $chains {
  foreach previous [lrange $elements 0 end-1] inst [lrange $elements 1 end] {
    dict set successors $previous $inst
  }
}
set moved 0
foreach order $orders {
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    if {[dict get $successors $previous] eq $inst} {
      continue
    }
    set input [scan_order_input $inst]
    $input disconnect
    $input connect [scan_order_output $previous]
    incr moved
  }
}
puts "scan_order: $moved scan inputs moved"

# Remove the hop buffers left without a load
# Only buffers met on the traced hops are candidates, and a chain of them goes one at a time.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $candidates {
    set output [[$inst findITerm Y] getNet]
    if {[scan_order_loads $output]} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {![llength [$output getITerms]]} {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
  set candidates $kept
}
puts "scan_order: $removed hop buffers removed"

# Trace the chains again and hold them to the order
set listing {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_order_trace $block $chain] elements
  set names [lmap inst $elements { $inst getName }]
  set wanted [lmap inst [lindex $orders $chain] { $inst getName }]
  if {$names ne $wanted} {
    error "scan_order: chain $chain traces differently from its new order"
  }
  lset chains $chain $elements
  set domain core
  set inversions 0
  set index 0
  foreach inst [lrange $elements 1 end-1] {
    set master_name [[$inst getMaster] getName]
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend listing [list $chain $index [$inst getName] $master_name lockup no $inversions]
      set domain [expr {$domain eq "core" ? "cfg" : "core"}]
    } else {
      incr inversions
      lappend listing [list $chain $index [$inst getName] $master_name $domain yes $inversions]
    }
    incr index
  }
}
scan_order_report $chains after $micron

# Count the hops to another leaf that climb
set climbs 0
set changes 0
foreach elements $chains {
  set previous ""
  foreach inst $elements {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      set previous ""
      continue
    }
    set point [list 0 0 [[[$inst findITerm CLK] getNet] getName] $inst [scan_order_arrival $inst]]
    if {$previous ne "" && [lindex $previous 2] ne [lindex $point 2]} {
      incr changes
      incr climbs [scan_order_bad $previous $point]
    }
    set previous $point
  }
}
puts [format "scan_order: %d flop hops change leaf, %d of them to a clock less than %.0f ps earlier at FF" \
  $changes $climbs $::scan_leaf_drop]

# Write the chain list
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set file [open $chain_file w]
puts $file "# chain index instance master domain inverting inversions_from_scan_in (written by scan_order.tcl)"
foreach row $listing {
  puts $file [join $row " "]
}
close $file
puts "scan_order: chain list in $chain_file"
