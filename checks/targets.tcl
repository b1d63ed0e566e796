# Block targets outside sign-off

source [file join [file dirname [info script]] scan_trace.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [setting TARGETS_PLATFORM $root/build/platform/asap7_m7]
set design [setting TARGETS_DB ""]
set gds [setting TARGETS_GDS ""]
set spef [setting TARGETS_SPEF ""]
set sdc [setting TARGETS_SDC "$root/flow/constraints/tme_func.sdc $root/flow/constraints/tme_func_mode.sdc"]

set failed {}
set passed 0

# Print one item and keep its verdict
proc result {name verdict figure} {
  global failed passed
  puts "targets: $verdict $name: $figure"
  if {$verdict eq "PASS"} {
    incr passed
  } else {
    lappend failed $name
  }
}

# Read the design
if {$design eq "" || ![file exists $design]} {
  puts "targets: database '$design' not found"
  puts "CHECK targets FAIL no_database"
  exit 1
}
puts "targets: reading $design"
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_lef $platform/lef/$sram.lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Find the clock tree
# A built tree leaves only buffers, inverters and clock gates on the clock port's net.
proc direct_sinks {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $port is missing or unconnected"
  }
  set count 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB|CKINV|ICG)} [$master getName]]} {
      incr count
    }
  }
  return $count
}

set timing_fault ""
if {[catch {direct_sinks clk} sinks]} {
  set timing_fault $sinks
} elseif {$sinks > 0} {
  set timing_fault "no clock tree, clk drives $sinks register and macro pins directly"
}

# Insertion delay at each corner
# Each corner is timed in a session of its own, because a generated clock's latency
# mixes the corners when several are loaded together.
set spef_files [expr {[llength $spef] == 1 ? [list $spef $spef] : $spef}]
set latency [dict create]
foreach corner {slow fast} corner_spef $spef_files {
  if {$timing_fault ne ""} {
    break
  }
  set ::env(LATENCY_DB) $design
  set ::env(LATENCY_CORNER) $corner
  set ::env(LATENCY_PLATFORM) $platform
  set ::env(LATENCY_SDC) $sdc
  set ::env(LATENCY_SPEF) $corner_spef
  set status [catch {exec openroad -exit -no_init -no_splash -threads 2 [file join $root checks clock_latency.tcl] 2>@1} output]
  foreach line [split $output "\n"] {
    if {[regexp {^latency: (\S+) (slow|fast) sinks (\d+) min (\S+) mean (\S+) max (\S+) at (\S+)$} $line -> clock at count low mean high pin]} {
      if {[string is double -strict $low] && [string is double -strict $mean] && [string is double -strict $high]} {
        dict set latency $clock $corner [list $high $pin]
      }
      puts "targets: $line"
    } elseif {[string match "latency: *" $line]} {
      puts "targets: $line"
    }
  }
  if {$status} {
    set lines [lsearch -all -inline [split $output "\n"] "latency: FAIL *"]
    if {[llength $lines]} {
      regsub {^latency: FAIL } [lindex $lines end] {} timing_fault
    } else {
      set timing_fault "timing at $corner did not run: [lindex [split $output "\n"] end-1]"
    }
    break
  }
}

# Compare the latest sink of each clock with its limit
set parasitics [expr {$spef eq "" ? ", placement estimate" : ""}]
foreach clock {clk cfg_clk} limit {350 420} {
  set name "$clock insertion delay at most $limit ps at every corner"
  if {$timing_fault ne ""} {
    result $name FAIL $timing_fault
    continue
  }
  if {![dict exists $latency $clock slow] || ![dict exists $latency $clock fast]} {
    result $name FAIL "no latency read for $clock"
    continue
  }
  lassign [dict get $latency $clock slow] slow slow_pin
  lassign [dict get $latency $clock fast] fast fast_pin
  result $name [expr {max($slow, $fast) <= $limit ? "PASS" : "FAIL"}] \
    "slow [format %.1f $slow] ps at $slow_pin, fast [format %.1f $fast] ps at $fast_pin$parasitics"
}

# SLVT share of the cells
# Taps, fillers and decaps are not counted, nor are macros.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  result "SLVT at most 35% of cells" FAIL "no standard cells"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  result "SLVT at most 35% of cells" [expr {$share <= 35.0 ? "PASS" : "FAIL"}] \
    "$slvt of $cells cells, [format %.1f $share]%"
}

# Strap share of the tracks on M4 to M7
# A strap of width w takes the tracks within w plus one spacing, counted over its length
# as a part of the die span. Vias and fill are left out.
set figures {}
set worst 0.0
set strap_fault ""
foreach layer_name {M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    set strap_fault "no layer $layer_name"
    break
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set pitch [expr {$vertical ? [$layer getPitchX] : [$layer getPitchY]}]
  set across [expr {$vertical ? [$die dx] : [$die dy]}]
  set along [expr {$vertical ? [$die dy] : [$die dx]}]
  set tracks [expr {double($across) / $pitch}]
  set used 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] eq "DRCFILL"} {
          continue
        }
        set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
        set length [expr {$vertical ? [$box getDY] : [$box getDX]}]
        set taken [expr {ceil(double($width + [$layer getSpacing]) / $pitch)}]
        set used [expr {$used + $taken * double($length) / $along}]
      }
    }
  }
  set share [expr {100.0 * $used / $tracks}]
  set worst [expr {max($worst, $share)}]
  lappend figures "$layer_name [format %.1f $share]%"
}
if {$strap_fault ne ""} {
  result "straps at most a fifth of the tracks on M4 to M7" FAIL $strap_fault
} else {
  result "straps at most a fifth of the tracks on M4 to M7" [expr {$worst <= 20.0 ? "PASS" : "FAIL"}] \
    [join $figures {, }]
}

# Shapes above M7 in the GDS
set name "no shape above M7 in the GDS"
set python [setting PYTHON_EXE python3]
if {$gds eq ""} {
  result $name FAIL "no GDS given"
} elseif {![file exists $gds]} {
  result $name FAIL "$gds not found"
} elseif {[catch {exec $python [file join $root checks gds_layers.py] $gds $platform/KLayout/asap7.lyt 2>@1} output]} {
  set lines [lsearch -all -inline -not [split $output "\n"] "child process exited abnormally"]
  foreach line [lrange $lines 0 end-1] {
    puts "targets:   $line"
  }
  result $name FAIL [lindex $lines end]
} else {
  result $name PASS [lindex [split $output "\n"] end]
}

# Scan chains
set name "eight scan chains, each within 10% of the mean"
set trace [scan_trace_chains $block]
set faults [dict get $trace faults]
set lengths [lmap chain [dict get $trace chains] { llength [dict get $chain flops] }]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 7] {
    puts "targets:   $fault"
  }
  result $name FAIL "[llength $lengths] chains traced, [llength $faults] faults"
} elseif {[llength $lengths] != 8} {
  result $name FAIL "[llength $lengths] chains"
} else {
  set mean [expr {[tcl::mathop::+ {*}$lengths] / 8.0}]
  set spread 0.0
  foreach length $lengths {
    set spread [expr {max($spread, abs($length - $mean) / $mean)}]
  }
  result $name [expr {$spread <= 0.10 ? "PASS" : "FAIL"}] \
    "lengths [join $lengths { }], mean [format %.1f $mean], widest [format %.1f [expr {100.0 * $spread}]]% off"
}

# Clock domain of a clock net
# The net is traced back through buffers, inverters and clock gates. It is cfg_clk once it meets
# the clock gate of u_clkdiv, and clk once it reaches the clk port.
set clock_roots [dict create]
proc clock_domain {net} {
  global clock_roots
  set path {}
  set domain ""
  while {$domain eq ""} {
    if {$net eq "NULL"} {
      set domain "an open clock pin"
      break
    }
    if {[dict exists $clock_roots [$net getId]]} {
      set domain [dict get $clock_roots [$net getId]]
      break
    }
    lappend path [$net getId]
    if {[llength $path] > 200} {
      set domain "a clock path of over 200 stages at [$net getName]"
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set domain "port [$bterm getName]"
      }
    }
    if {$domain ne ""} {
      break
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      set domain "net [$net getName] with [llength $drivers] drivers"
      break
    }
    set inst [[lindex $drivers 0] getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      if {[string match u_clkdiv* [$inst getName]]} {
        set domain cfg_clk
        break
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set domain "[$inst getName] ($master_name)"
    }
  }
  if {$domain eq "port clk"} {
    set domain clk
  }
  foreach id $path {
    dict set clock_roots $id $domain
  }
  return $domain
}

# Scan ports against the clock domains
# A cfg_clk register next to a scan port sees its clock 70 to 94 ps after the mean clk arrival,
# more than the clock check allows at port registers in func.
set name "every scan port on a clk register, each cfg_clk segment between lockup latches"
set divider_gates 0
foreach inst [$block getInsts] {
  if {[string match u_clkdiv* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    incr divider_gates
  }
}
set chains [dict get $trace chains]
if {[llength [dict get $trace faults]]} {
  result $name FAIL "chains not traced, [lindex [dict get $trace faults] 0]"
} elseif {![llength $chains]} {
  result $name FAIL "no chain traced"
} elseif {$divider_gates != 1} {
  result $name FAIL "$divider_gates clock gates in u_clkdiv, expected one"
} else {
  set port_faults {}
  set segments 0
  set cfg_count 0
  foreach chain $chains {
    set index [dict get $chain index]
    set flops [dict get $chain flops]
    set domains [lmap flop $flops { clock_domain [[[$block findInst $flop] findITerm CLK] getNet] }]
    foreach flop $flops domain $domains {
      if {$domain ni {clk cfg_clk}} {
        lappend port_faults "chain $index: $flop is clocked from $domain"
      }
    }
    if {[lindex $domains 0] ne "clk"} {
      lappend port_faults "scan_in\[$index\] meets [lindex $flops 0] on [lindex $domains 0]"
    }
    if {[lindex $domains end] ne "clk"} {
      lappend port_faults "scan_out\[$index\] leaves from [lindex $flops end] on [lindex $domains end]"
    }
    incr cfg_count [llength [lsearch -all $domains cfg_clk]]
    if {[lindex $domains 0] eq "cfg_clk"} {
      incr segments
    }

    # Look for a lockup latch at each change of domain
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set before [lindex $domains $position-1]
      set after [lindex $domains $position]
      if {$before eq $after} {
        continue
      }
      if {$after eq "cfg_clk"} {
        incr segments
      }
      set flop [lindex $flops $position-1]
      set next [scan_next_elements [[scan_output [$block findInst $flop]] getNet]]
      if {[lindex $next 0 0] ne "latch"} {
        lappend port_faults "chain $index: no lockup latch from $flop on $before to [lindex $flops $position] on $after"
      }
    }
  }
  foreach fault [lrange $port_faults 0 7] {
    puts "targets:   $fault"
  }
  set fault_count [llength $port_faults]
  if {$fault_count} {
    result $name FAIL "$fault_count [expr {$fault_count == 1 ? "fault" : "faults"}] in [llength $chains] chains"
  } else {
    result $name PASS "[llength $chains] chains, $cfg_count cfg_clk registers in\
      $segments [expr {$segments == 1 ? "segment" : "segments"}]"
  }
}

# Outline ratio
set ratio [expr {double([$die dx]) / [$die dy]}]
result "outline 2:1" [expr {abs($ratio - 2.0) <= 0.01 ? "PASS" : "FAIL"}] \
  "[format %.3f [expr {[$die dx] / $micron}]] x [format %.3f [expr {[$die dy] / $micron}]] um, ratio [format %.4f $ratio]"

# Utilization
# The target is the starting utilization at freeze (cells, taps and macros over the core),
# so it is read from the floorplan database. The figure of the database read is printed as well.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^FILLER} [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

puts "targets: [format %.1f [utilization $block]]% utilization in [file tail $design]"
set floorplan [setting TARGETS_FLOORPLAN [file join [file dirname $design] 2_floorplan.odb]]
set name "52% starting utilization"
if {[file normalize $floorplan] eq [file normalize $design]} {
  # A case that gives its own layout as the floorplan is read as it is
  set start [utilization $block]
  result $name [expr {abs($start - 52.0) <= 1.0 ? "PASS" : "FAIL"}] \
    "[format %.1f $start]% in [file tail $floorplan]"
} elseif {![file exists $floorplan]} {
  result $name FAIL "floorplan database $floorplan not found"
} else {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan
  set start [utilization [[$floorplan_db getChip] getBlock]]
  result $name [expr {abs($start - 52.0) <= 1.0 ? "PASS" : "FAIL"}] \
    "[format %.1f $start]% in [file tail $floorplan]"
}

if {[llength $failed]} {
  puts "CHECK targets FAIL [llength $failed] of [expr {[llength $failed] + $passed}] targets missed"
  exit 1
}
puts "CHECK targets PASS $passed targets met"
