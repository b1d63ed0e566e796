# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 8

# Centre of an instance in database units
proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Order points in strips of the first key, alternating along the second
# Each point is {first second name}. The last strip runs with the second key rising.
proc scan_snake {points strip descending} {
  set strips [dict create]
  foreach point $points {
    dict lappend strips [expr {int(floor([lindex $point 0] / $strip))}] $point
  }
  set bands [lsort -integer [dict keys $strips]]
  if {$descending} {
    set bands [lreverse $bands]
  }
  set rising [expr {[llength $bands] % 2}]
  set order {}
  foreach band $bands {
    set members [lsort -real -index 1 [dict get $strips $band]]
    if {!$rising} {
      set members [lreverse $members]
    }
    set rising [expr {!$rising}]
    foreach point $members {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

# Output net of a chain element, made if the pin is open
proc scan_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

# Place a new cell at a point, clamped to the core
proc scan_place {block inst x y} {
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Walk the chains in the database and judge them
# Every element must feed exactly one next element, and the walk ends on the chain's own scan_out.
# Returns the faults found, and writes one line for each element to chain_file.
proc scan_check_chains {block chain_count cfg_flops total port chain_file} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set faults {}
  set chained 0
  set chain_lengths {}
  set segments 0
  set segment_flops 0
  set listing {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    set ending ""
    set previous_point $port
    set wire 0.0
    set seen [dict create]
    while {$ending eq ""} {
      if {$net eq "NULL"} {
        set ending "an open pin after [llength $elements] elements"
        break
      }
      set next {}
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend next [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set latch [string match D?Lx* [[$inst getMaster] getName]]
        set port_buffer [string match scan_*_buffer_* [$inst getName]]
        if {$pin eq "SI" || ($pin eq "D" && $latch) || ($pin eq "A" && $port_buffer)} {
          lappend next [list cell $inst]
        }
      }
      if {[llength $next] != 1} {
        set ending "net [$net getName] with [llength $next] chain loads"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set ending [$object getName]
        break
      }
      if {[dict exists $seen [$object getName]]} {
        set ending "a loop back to [$object getName]"
        break
      }
      dict set seen [$object getName] 1
      set master_name [[$object getMaster] getName]
      if {[$object findITerm QN] ne "NULL"} {
        set output [$object findITerm QN]
      } elseif {[$object findITerm Q] ne "NULL"} {
        set output [$object findITerm Q]
      } else {
        set output [$object findITerm Y]
      }
      if {![string match BUF* $master_name]} {
        set domain [expr {[dict exists $cfg_flops [$object getName]] ? "cfg" : "core"}]
        if {[string match D?Lx* $master_name]} {
          set domain lockup
        }
        set inverting [expr {[[$output getMTerm] getName] eq "QN"}]
        lappend elements [list [$object getName] $master_name $domain $inverting]
        set point [scan_centre $object]
        lassign $point x y
        lassign $previous_point previous_x previous_y
        set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
        set previous_point $point
      }
      set net [$output getNet]
    }
    lassign $port x y
    lassign $previous_point previous_x previous_y
    set wire [expr {($wire + abs($x - $previous_x) + abs($y - $previous_y)) / $micron}]

    # Judge the chain
    # Each element is a letter: c core register, g cfg_clk register, l lockup latch.
    set flops [lsearch -all -inline -not -index 2 $elements lockup]
    set latches [expr {[llength $elements] - [llength $flops]}]
    set letters [join [lmap element $elements { string map {core c cfg g lockup l} [lindex $element 2] }] ""]
    set inversions 0
    set index 0
    foreach element $elements {
      lassign $element name master_name domain inverting
      incr inversions $inverting
      lappend listing [list $chain $index $name $master_name $domain [expr {$inverting ? "yes" : "no"}] $inversions]
      incr index
    }
    if {$ending ne "scan_out\[$chain\]"} {
      lappend faults "scan_in\[$chain\] ends on $ending"
    }
    set registers [string map {l ""} $letters]
    if {[string index $registers 0] eq "g" || [string index $registers end] eq "g"} {
      lappend faults "chain $chain begins or ends on a cfg_clk register"
    }
    if {[string first g $letters] < 0 && [string first l $letters] < 0} {
      if {![regexp {^c+$} $letters]} {
        lappend faults "chain $chain holds no register"
      }
    } elseif {![regexp {^c+lg+lc+$} $letters]} {
      lappend faults "chain $chain does not hold its cfg_clk registers as one segment between two lockup latches"
    } else {
      incr segment_flops [regexp -all g $letters]
      incr segments
    }
    lappend chain_lengths [llength $flops]
    incr chained [llength $flops]
    puts "scan_stitch: chain $chain, scan_in\[$chain\] to $ending, [llength $flops] flops, $latches lockup latches,\
      $inversions inversions, [format %.0f $wire] um"
  }

  # Judge the set of chains
  if {$chained != $total} {
    lappend faults "[expr {$total - $chained}] of $total scan flops are on no chain"
  }
  if {[dict size $cfg_flops] && ($segments != 1 || $segment_flops != [dict size $cfg_flops])} {
    set cfg_count [dict size $cfg_flops]
    lappend faults "$segment_flops of $cfg_count cfg_clk registers lie in $segments fenced segments, expected all in one"
  }
  set mean [expr {double([tcl::mathop::+ {*}$chain_lengths]) / $chain_count}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [lindex $chain_lengths $chain]
    if {abs($length - $mean) > 0.10 * $mean} {
      lappend faults "chain $chain has $length flops, over 10% from the mean of [format %.1f $mean]"
    }
  }
  puts "scan_stitch: $chained of $total scan flops on $chain_count chains of\
    [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths], mean [format %.1f $mean]"

  # Write the chain list
  set file [open $chain_file w]
  puts $file "# chain index instance master domain inverting inversions_from_scan_in"
  foreach row $listing {
    puts $file [join $row " "]
  }
  close $file
  puts "scan_stitch: chain list in $chain_file"
  return $faults
}

# Check the scan ports
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan_stitch: scan_en is missing or unconnected"
}
set port_x 0.0
set port_y 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach side {in out} {
    set bterm [$block findBTerm "scan_${side}\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "scan_stitch: port scan_${side}\[$chain\] is missing"
    }
    set box [$bterm getBBox]
    set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set port_x [expr {$port_x / (2 * $chain_count)}]
set port_y [expr {$port_y / (2 * $chain_count)}]
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] || [string match scan_*_buffer_* [$inst getName]]} {
    error "scan_stitch: [$inst getName] exists, so the database is already stitched"
  }
}

# Find the scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    error "scan_stitch: [$inst getName] is a [$master getName], and only rising-edge SDFH flops are stitched"
  }
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    error "scan_stitch: SE of [$inst getName] is open"
  }
  lappend scan_flops $inst
}
if {![llength $scan_flops]} {
  error "scan_stitch: the design has no scan flop"
}

# Find the cfg_clk registers
# They hang on the divider's clock gate, directly or behind further gates and buffers.
set divider_gates {}
foreach inst [$block getInsts] {
  if {[string match u_clkdiv* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend divider_gates $inst
  }
}
if {[llength $divider_gates] != 1} {
  error "scan_stitch: [llength $divider_gates] clock gates in u_clkdiv, expected one"
}
set cfg_clock [[[lindex $divider_gates 0] findITerm GCLK] getNet]
if {$cfg_clock eq "NULL"} {
  error "scan_stitch: the cfg_clk gate drives nothing"
}
set cfg_flops [dict create]
set clock_nets [list $cfg_clock]
set seen [dict create]
while {[llength $clock_nets]} {
  set clock_nets [lassign $clock_nets net]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master_name] && $pin eq "CLK"} {
      lappend clock_nets [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clock_nets [$output getNet]
        }
      }
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      error "scan_stitch: cfg_clk is inverted at [$inst getName], so the lockup latches would face the wrong edge"
    } elseif {$pin eq "CLK" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
      dict set cfg_flops [$inst getName] 1
    }
  }
}
puts "scan_stitch: [llength $scan_flops] scan flops, [dict size $cfg_flops] of them on cfg_clk"

# Measure each flop from the scan ports
# The angle runs from south through west to north as seen from the ports, so that each chain
# takes a wedge that starts and ends next to its own ports.
set core_points {}
set cfg_points {}
set all_points {}
foreach inst $scan_flops {
  lassign [scan_centre $inst] x y
  set radius [expr {hypot($x - $port_x, $y - $port_y)}]
  set angle [expr {atan2($y - $port_y, $port_x - $x)}]
  set name [$inst getName]
  lappend all_points [list $angle $name]
  if {[dict exists $cfg_flops $name]} {
    lappend cfg_points [list $y $x $name]
  } else {
    lappend core_points [list $angle $radius $name]
  }
}

# Share the flops out
set total [llength $scan_flops]
set cfg_count [dict size $cfg_flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# Give the cfg_clk segment to the wedge that holds most of it
set all_points [lsort -real -index 0 $all_points]
set cfg_chain 0
set most -1
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count 0
  foreach point [lrange $all_points $start [expr {$start + [lindex $lengths $chain] - 1}]] {
    incr count [dict exists $cfg_flops [lindex $point 1]]
  }
  if {$count > $most} {
    set most $count
    set cfg_chain $chain
  }
  incr start [lindex $lengths $chain]
}
set core_lengths $lengths
lset core_lengths $cfg_chain [expr {[lindex $lengths $cfg_chain] - $cfg_count}]
if {$cfg_count && [lindex $core_lengths $cfg_chain] < 2} {
  error "scan_stitch: $cfg_count cfg_clk registers leave no room for core registers in a chain of\
    [lindex $lengths $cfg_chain]"
}

# Order each chain
# A chain runs out along one half of its wedge and back along the other, in strips of 2 um.
# That width gave the shortest scan wiring of those from 1 to 8 um on this block.
# The cfg_clk segment sits at the far end, between the two halves.
set strip [expr {2.0 * $micron}]
set core_points [lsort -real -index 0 $core_points]
set orders {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wedge [lrange $core_points $start [expr {$start + [lindex $core_lengths $chain] - 1}]]
  incr start [lindex $core_lengths $chain]
  set outward [expr {[llength $wedge] / 2}]
  set wedge [lmap point $wedge { list [lindex $point 1] [lindex $point 0] [lindex $point 2] }]
  set first_half [lrange $wedge 0 $outward-1]
  set second_half [lrange $wedge $outward end]
  set order [scan_snake $first_half $strip 0]
  if {$chain == $cfg_chain && $cfg_count} {
    lappend order lockup_entry {*}[scan_snake $cfg_points $strip 0] lockup_exit
  }
  lappend order {*}[scan_snake $second_half $strip 1]
  lappend orders $order
}

# Pick the masters
# New cells take the Vt of the scan flops.
set flavour [regsub {^.*(_ASAP7_75t_[A-Z]+)$} [[[lindex $scan_flops 0] getMaster] getName] {\1}]
set buffer_master [$db findMaster "BUFx2$flavour"]
set latch_master [$db findMaster "DLLx1$flavour"]
if {$buffer_master eq "NULL" || $latch_master eq "NULL"} {
  error "scan_stitch: no BUFx2$flavour or DLLx1$flavour in the libraries"
}

# Stitch the chains
# SDFH has only QN, so each flop inverts. Each lockup latch is transparent while its clock is low
# and takes the clock of the flop before it, so data launched on one domain's rising edge moves
# on at the falling edge and the later domain captures it a whole cycle after launch.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  scan_place $block $buffer $port_x $port_y
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net
  set previous $buffer

  foreach name [lindex $orders $chain] {
    if {[string match lockup_* $name]} {
      set latch [odb::dbInst_create $block $latch_master "scan_$name"]
      lassign [scan_centre $previous] x y
      scan_place $block $latch $x $y
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_${name}_out"]
      [$latch findITerm Q] connect $net
      set previous $latch
      continue
    }
    set flop [$block findInst $name]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [scan_output_net $block [$flop findITerm QN]]
    set previous $flop
  }

  # Replace the tie on scan_out
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set output_net [$output_port getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $output_port connect $output_net
  }
  foreach iterm [$output_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal]} {
      error "scan_stitch: scan_out\[$chain\] already has a load at [$inst getName]"
    }
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$inst getName], not by a tie cell"
    }
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  scan_place $block $buffer $port_x $port_y
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
}

# Connect the supplies of the new cells
global_connect

# Check the chains
set faults [scan_check_chains $block $chain_count $cfg_flops $total [list $port_x $port_y] \
  [file join $::env(RESULTS_DIR) scan_chains.txt]]
foreach fault $faults {
  puts "scan_stitch: $fault"
}
if {[llength $faults]} {
  error "scan_stitch: [llength $faults] faults in the stitched chains"
}
