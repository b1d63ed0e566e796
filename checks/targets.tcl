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
set missed {}

# Listed misses
# A target that the block misses after three reasoned attempts is listed, one a line, as its
# name, a tab and its reason. A listed target whose figure misses is reported as MISS and does
# not fail the check. A listed target that is met, or never measured, fails it, so the list
# cannot outlive the miss. A fault in the measurement fails the check whether listed or not.
set listed [dict create]
set listed_file [setting TARGETS_MISSED "$root/checks/targets_missed.tsv"]
if {$listed_file ne "none"} {
  if {![file exists $listed_file]} {
    puts "targets: list of missed targets $listed_file not found"
    puts "CHECK targets FAIL no_missed_list"
    exit 1
  }
  set file [open $listed_file]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 2} {
      puts "targets: unparsed line in $listed_file: $line"
      puts "CHECK targets FAIL missed_list"
      exit 1
    }
    dict set listed [lindex $fields 0] [lindex $fields 1]
  }
  close $file
}

# Print one item and keep its verdict
# MISSED is a measured figure beyond its target, FAIL a fault in the measurement.
proc result {name verdict figure} {
  global failed passed missed listed
  if {[dict exists $listed $name]} {
    set reason [dict get $listed $name]
    dict unset listed $name
    if {$verdict eq "MISSED"} {
      puts "targets: MISS $name: $figure (listed: $reason)"
      lappend missed $name
      return
    }
    if {$verdict eq "PASS"} {
      puts "targets: FAIL $name: $figure (listed as missed, but met)"
      lappend failed $name
      return
    }
  }
  if {$verdict eq "MISSED"} {
    set verdict FAIL
  }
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
set sink_arrival [dict create]
foreach corner {slow fast} corner_spef $spef_files {
  if {$timing_fault ne ""} {
    break
  }
  set ::env(LATENCY_SINKS) 1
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
    } elseif {[string match "sink: *" $line]} {
      lassign [string range $line 6 end] clock at time instance
      dict set sink_arrival $corner $instance [list $clock $time]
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

# Spread of the clk arrival at SS
# The arrival is the one of the insertion-delay item: the clock's rising edge at the pin, late
# path, nominal delays.
set name "clk spread at most 45 ps at SS"
if {$timing_fault ne ""} {
  result $name FAIL $timing_fault
} elseif {![dict exists $sink_arrival slow]} {
  result $name FAIL "no sink arrival read at slow"
} else {
  set times {}
  set sram_times {}
  dict for {instance entry} [dict get $sink_arrival slow] {
    lassign $entry clock time
    if {$clock ne "clk"} {
      continue
    }
    lappend times [list $time $instance]
    if {[[[$block findInst $instance] getMaster] isBlock]} {
      lappend sram_times $time
    }
  }
  if {![llength $times]} {
    result $name FAIL "no clk sink listed at slow"
  } else {
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] low low_instance
    lassign [lindex $times end] high high_instance
    set spread [expr {$high - $low}]
    set srams ""
    if {[llength $sram_times]} {
      set sram_times [lsort -real $sram_times]
      set srams ", SRAM clock pins [format %.1f [lindex $sram_times 0]] to [format %.1f [lindex $sram_times end]] ps"
    }
    result $name [expr {$spread <= 45.0 ? "PASS" : "MISSED"}] \
      "[format %.1f $low] ps at $low_instance to [format %.1f $high] ps at $high_instance, spread\
      [format %.1f $spread] ps over [llength $times] registers and SRAMs$srams$parasitics"
  }
}

# Registers next to the ports
# A trace from an input runs forward through every cell that is no register, latch, SRAM or clock
# gate, and a trace from an output runs back the same way. A clock gate, a tie cell or another port
# ends a trace without a register.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]}]
}

proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set found [dict create]
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      if {[regexp {^(ICG|TIE)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {$input ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend queue [$next getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# Mean clock arrival at the port registers of each interface
# The first pattern that a port matches names its interface. scan_en is an interface of its own,
# because it reaches the SE pin of every scan flop, and its mean would hide the chain ends.
set name "mean clock arrival at the port registers of each interface, SS and FF"
set interfaces {
  "command link" {cmd_* rst_n cfg_phase}
  "write link" {wr_*}
  "texture links" {tex_*}
  "AXI4-Lite" {cfg_*}
  "scan" {scan_in* scan_out*}
  "scan enable" {scan_en}
}
set members [dict create]
set port_faults {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $port eq "clk"} {
    continue
  }
  set interface ""
  dict for {candidate patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set interface $candidate
        break
      }
    }
    if {$interface ne ""} {
      break
    }
  }
  if {$interface eq ""} {
    lappend port_faults "port $port belongs to no interface"
    continue
  }
  dict lappend members $interface $bterm
}
if {$timing_fault ne ""} {
  result $name FAIL $timing_fault
} else {
  set measured 0
  dict for {interface patterns} $interfaces {
    if {![dict exists $members $interface]} {
      lappend port_faults "$interface: no port"
      continue
    }
    set registers [dict create]
    set open_ports 0
    foreach bterm [dict get $members $interface] {
      set found [port_registers $bterm]
      if {![llength $found]} {
        incr open_ports
      }
      foreach instance $found {
        dict set registers $instance 1
      }
    }
    set port_count [llength [dict get $members $interface]]
    if {![dict size $registers]} {
      lappend port_faults "$interface: no register behind its $port_count ports"
      continue
    }
    set means {}
    set clocks [dict create]
    foreach corner {slow fast} {
      set total 0.0
      set missing {}
      foreach instance [dict keys $registers] {
        if {![dict exists $sink_arrival $corner $instance]} {
          lappend missing $instance
          continue
        }
        lassign [dict get $sink_arrival $corner $instance] clock time
        set total [expr {$total + $time}]
        if {$corner eq "slow"} {
          dict incr clocks $clock
        }
      }
      if {[llength $missing]} {
        lappend port_faults "$interface: [llength $missing] port registers without a clock arrival at $corner, such as [lindex $missing 0]"
        break
      }
      lappend means [expr {$total / [dict size $registers]}]
    }
    if {[llength $means] != 2} {
      continue
    }
    set clock_counts [lmap clock [lsort [dict keys $clocks]] { format "%s %d" $clock [dict get $clocks $clock] }]
    puts [format "targets:   %s: %d %s (%s) next to %d of %d ports, mean arrival %.1f ps at SS, %.1f ps at FF" \
      $interface [dict size $registers] [expr {[dict size $registers] == 1 ? "port register" : "port registers"}] \
      [join $clock_counts {, }] [expr {$port_count - $open_ports}] $port_count {*}$means]
    incr measured
  }
  foreach fault [lrange $port_faults 0 7] {
    puts "targets:   $fault"
  }
  if {[llength $port_faults]} {
    result $name FAIL "[llength $port_faults] faults, $measured of [dict size $interfaces] interfaces measured"
  } else {
    result $name PASS "$measured interfaces measured$parasitics"
  }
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

# Hold cells
# A hold cell is a delay cell (HB*) or an instance that the resizer named hold*, as in the
# attribution of checks/hold_cells.tcl, which gives their classes.
set hold_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^HB} [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
result "hold cells at most 1,500" [expr {$hold_cells <= 1500 ? "PASS" : "MISSED"}] "$hold_cells hold cells"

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

# Scan hop wire against the stitched order
# The chains are traced and their hops measured by the procedures of the flow's ordering script,
# so that the figures match its report. Only the procedures are taken from the script, because
# its body orders the chains again.
set name "scan hop wire at most 1.5 times the stitched order"
set placed [setting TARGETS_PLACED [file join [file dirname $design] 3_place.odb]]
set order_script [file join $root flow scripts scan_order.tcl]

proc hop_wire {block} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set indices {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend indices $index
    }
  }
  if {![llength $indices]} {
    error "no scan_in port"
  }
  set wire 0
  foreach index [lsort -integer $indices] {
    lassign [scan_order_trace $block $index] elements
    incr wire [lindex [scan_order_hops $elements] 2]
  }
  return [list [llength $indices] [expr {$wire / $micron}]]
}

proc open_block {path} {
  global platform
  set db [odb::dbDatabase_create]
  if {[file extension $path] ne ".def"} {
    odb::read_db $db $path
    return [[$db getChip] getBlock]
  }
  odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    odb::read_lef $db $lef
  }
  foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    odb::read_lef $db $platform/lef/$sram.lef
  }
  return [[odb::read_def [$db getTech] $path] getBlock]
}

if {![file exists $order_script]} {
  result $name FAIL "$order_script not found"
} elseif {![file exists $placed]} {
  result $name FAIL "placed database $placed not found"
} else {
  # Take the procedures of the ordering script
  set source [open $order_script]
  set command ""
  foreach line [split [read $source] "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      if {[regexp {^\s*proc\s} $command]} {
        eval $command
      }
      set command ""
    }
  }
  close $source

  puts "targets: reading the stitched chains of $placed"
  if {[catch {hop_wire $block} final]} {
    result $name FAIL "chains of [file tail $design] not traced: $final"
  } elseif {[catch {hop_wire [open_block $placed]} stitched]} {
    result $name FAIL "chains of [file tail $placed] not traced: $stitched"
  } else {
    lassign $final final_chains final_wire
    lassign $stitched stitched_chains stitched_wire
    if {$final_chains != $stitched_chains} {
      result $name FAIL "$final_chains chains in [file tail $design], $stitched_chains in [file tail $placed]"
    } elseif {$stitched_wire <= 0} {
      result $name FAIL "no stitched hop wire in [file tail $placed]"
    } else {
      set ratio [expr {$final_wire / $stitched_wire}]
      result $name [expr {$ratio <= 1.5 ? "PASS" : "MISSED"}] \
        "[format %.0f $final_wire] um in [file tail $design] against [format %.0f $stitched_wire] um stitched in\
        [file tail $placed], ratio [format %.2f $ratio], $final_chains chains"
    }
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

foreach name [dict keys $listed] {
  puts "targets: FAIL $name: listed as missed, but not measured"
  lappend failed $name
}
set total [expr {[llength $failed] + $passed + [llength $missed]}]
if {[llength $failed]} {
  puts "CHECK targets FAIL [llength $failed] of $total targets failed"
  exit 1
}
if {[llength $missed]} {
  puts "CHECK targets PASS $passed targets met, [llength $missed] listed misses: [join $missed {; }]"
} else {
  puts "CHECK targets PASS $passed targets met"
}
