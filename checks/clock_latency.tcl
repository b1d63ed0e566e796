# Clock insertion delay at one corner

set platform $::env(LATENCY_PLATFORM)
set corner $::env(LATENCY_CORNER)
set design $::env(LATENCY_DB)
set tag [dict get {slow SS fast FF} $corner]

# Read the corner's libraries
# The files are named as the flow names them, because the kit holds a second SIMPLE_RVT_FF
# library whose cells would replace the ones that the flow timed.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $lib_dir/$sram.lib
}

# Read the design and its constraints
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
foreach file $::env(LATENCY_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Take the SPEF, or estimate wires from placement
if {$::env(LATENCY_SPEF) ne ""} {
  read_spef $::env(LATENCY_SPEF)
  puts "latency: $corner parasitics from $::env(LATENCY_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "latency: $corner parasitics estimated from placement"
}

# Time at nominal delays
# The OCV derates of the constraints belong to the timing checks, not to the insertion delay.
unset_timing_derate
sta::find_timing_cmd 1

# Trace the tree from the clk port
# Buffers, inverters and clock gates pass the clock on, and every other pin that it reaches is a
# sink. A clock gate counts only through the sinks behind it.
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "latency: FAIL port clk is missing or unconnected"
  exit 1
}
set leaves [dict create]
set strays {}
set seen [dict create]
set queue [list [$port getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  foreach bterm [$net getBTerms] {
    if {$bterm ne $port} {
      lappend strays "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    set stage [expr {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([string match ICG* $master] && $pin_name eq "CLK")}]
    if {!$stage} {
      dict set leaves [$iterm getId] "[$inst getName]/$pin_name"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Measure every sink
# The arrival of the clock's rising edge counts, whatever the edge at the pin. Each sink must be
# a register, latch or SRAM clock pin that exactly one clock reaches.
set faults {}
foreach stray $strays {
  lappend faults "the clock reaches $stray"
}
set arrivals [dict create clk {} cfg_clk {}]
set kinds [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![dict exists $leaves [$iterm getId]]} {
    lappend faults "$name is not reached from the clk port"
    continue
  }
  dict unset leaves [$iterm getId]
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ [v^]max (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
          dict set found $clock $time
        }
      }
    }
    $paths finish
  }
  if {[dict size $found] != 1 || ![dict exists $arrivals [lindex $found 0]]} {
    lappend faults "$name is reached by [expr {[dict size $found] ? [join [dict keys $found] { and }] : {no propagated clock}}]"
    continue
  }
  lassign $found clock time
  if {![string is double -strict $time]} {
    lappend faults "$name has the arrival '$time'"
    continue
  }
  dict lappend arrivals $clock [list $time $name [[$iterm getInst] getName]]
  set master [[[$iterm getInst] getMaster] getName]
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "SRAMs" : [regexp {^D[HL]L} $master] ? "latches" : "flip-flops"}]
  dict incr kinds "$clock $kind"
}
dict for {id name} $leaves {
  lappend faults "the clock reaches $name, which is no register, latch or SRAM clock pin"
}
foreach clock {clk cfg_clk} {
  if {![llength [dict get $arrivals $clock]]} {
    lappend faults "no sink of $clock found"
  }
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] {
    puts "latency: $fault"
  }
  puts "latency: FAIL [llength $faults] faults in the clock tree at $corner"
  exit 1
}

# List every sink when asked
# Each line is a Tcl list of clock, corner, arrival in ps and instance, as the database names it.
if {[info exists ::env(LATENCY_SINKS)] && $::env(LATENCY_SINKS)} {
  dict for {clock entries} $arrivals {
    foreach entry $entries {
      lassign $entry time name instance
      puts "sink: [list $clock $corner [format %.2f $time] $instance]"
    }
  }
}

# Report each clock
foreach clock {clk cfg_clk} {
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  set times [lmap entry $sorted { lindex $entry 0 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set counts [lmap kind {flip-flops latches SRAMs} {
    expr {[dict exists $kinds "$clock $kind"] ? "$kind [dict get $kinds "$clock $kind"]" : "$kind 0"}
  }]
  puts "latency: $clock $corner sinks by kind: [join $counts {, }]"
  puts [format "latency: %s %s sinks %d min %.1f mean %.1f max %.1f at %s" $clock $corner [llength $times] \
    [lindex $times 0] $mean [lindex $times end] [lindex $sorted end 1]]
}
