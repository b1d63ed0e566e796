# Hold cells by cause

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [setting HOLD_CELLS_PLATFORM $root/build/platform/asap7_m7]
set design [setting HOLD_CELLS_DB ""]
set spef [setting HOLD_CELLS_SPEF ""]
set mode [setting HOLD_CELLS_MODE func]
set sdc [setting HOLD_CELLS_SDC $root/flow/constraints/tme_func.sdc]
set shift_sdc [setting HOLD_CELLS_SHIFT_SDC $root/flow/constraints/tme_shift.sdc]
set work [setting HOLD_CELLS_WORK $root/build/checks/hold_cells]
set margin [setting HOLD_CELLS_MARGIN 15]
set leaf_margin [setting HOLD_CELLS_LEAF_MARGIN 0]
set depth_limit 32
set prefix [expr {$mode eq "shift" ? "hold_cells: shift:" : "hold_cells:"}]

proc say {line} {
  puts "$::prefix $line"
  flush stdout
}

proc fail {reason} {
  if {$::mode eq "shift"} {
    say "FAIL $reason"
  } else {
    puts "CHECK hold_cells FAIL $reason"
  }
  exit 1
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc value {dictionary default args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return $default
}

# Read the fast corner
# The files are named as the flow names them, because the kit holds a second SIMPLE_RVT_FF
# library whose cells would replace the ones that the flow timed.
if {$design eq "" || ![file exists $design]} {
  say "database '$design' not found"
  fail no_database
}
set lib_dir $platform/lib/NLDM
if {![file isdirectory $lib_dir]} {
  fail "no libraries in $lib_dir"
}
say "reading the FF libraries of $platform"
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
      OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $lib_dir/$sram.lib
}

# Read the design
say "reading $design"
set status [catch {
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
} message]
if {$status || [ord::get_db_block] eq "NULL"} {
  say "reading failed: $message"
  fail "unreadable database [file tail $design]"
}
set block [ord::get_db_block]

# Annotate parasitics
if {$spef ne ""} {
  if {![file exists $spef]} {
    fail "SPEF $spef not found"
  }
  say "reading $spef"
  if {[catch {read_spef $spef} message]} {
    fail "unreadable SPEF: $message"
  }
} else {
  # Estimate the trunk on M6 and M7, as the tree builder did
  source $platform/setRC.tcl
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
  say "parasitics estimated from placement"
}

# Read the constraints with the built tree
set ::clock_tree_built 1
set constraints [expr {$mode eq "shift" ? $shift_sdc : $sdc}]
foreach file $constraints {
  say "reading $file"
  if {[catch {source $file} message]} {
    fail "constraints $file: $message"
  }
}
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Clock arrival at a clock pin, midway between early and late, in ps
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  foreach upright {1 0} {
    set found [::clock_arrival::at_vertex $vertex rise $upright]
    if {[dict exists $found $clock]} {
      return [ps [lindex [dict get $found $clock] 1]]
    }
  }
  return ""
}

# Register clock pins by database pin
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [[sta::sta_to_db_pin $pin] getId] $pin
}
proc clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Hold cells
# A delay cell, or a buffer that the resizer named for hold
proc is_hold_cell {inst} {
  return [expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}]
}

# Worst min path at each endpoint that a search reaches
# Each record holds the slack, the startpoint, both clocks and the hold cells on the path
# with their delays.
proc min_paths {count args} {
  set records {}
  set ends [find_timing_paths -path_delay min {*}$args -endpoint_path_count 1 \
    -group_path_count $count -unique_paths_to_endpoint]
  foreach end $ends {
    set start [get_property $end startpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    set cells {}
    set previous ""
    set previous_arrival 0.0
    foreach point [get_property $end points] {
      set pin [$point pin]
      set arrival [$point arrival]
      set instance [$pin instance]
      if {$previous ne "" && $instance ne "NULL" && [$previous instance] eq $instance} {
        set inst [sta::sta_to_db_inst $instance]
        if {$inst ne "NULL" && [is_hold_cell $inst]} {
          lappend cells [$inst getId] [ps [expr {$arrival - $previous_arrival}]]
        }
      }
      set previous $pin
      set previous_arrival $arrival
    }
    lappend records [dict create endpoint [get_full_name [get_property $end endpoint]] \
      end_pin [get_property $end endpoint] slack [ps [$end slack]] start $start \
      start_name [get_full_name $start] \
      start_clock [expr {$start_clock eq "NULL" ? "" : [get_name $start_clock]}] \
      end_clock [expr {$end_clock eq "NULL" ? "" : [get_name $end_clock]}] \
      data_arrival [ps [$end data_arrival_time]] margin [ps [$end margin]] cells $cells]
  }
  return $records
}

proc percentile {sorted fraction} {
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

proc distribution {values {limits {0 5 10 15}}} {
  set sorted [lsort -real $values]
  set figures {}
  foreach {label fraction} {min 0 p5 0.05 p25 0.25 median 0.5 p75 0.75 max 1} {
    lappend figures "$label [format %.1f [percentile $sorted $fraction]]"
  }
  if {![llength $limits]} {
    return [join $figures {, }]
  }
  set below {}
  foreach limit $limits {
    set count 0
    foreach value $values {
      if {$value < $limit} {
        incr count
      }
    }
    lappend below "$limit ps $count"
  }
  return "[join $figures {, }]; below [join $below {, }]"
}

if {$mode eq "shift"} {
  # Free scan_en again
  # OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so the
  # case analysis would leave every gated register untimed. Hold at SI does not depend on SE.
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} {
    unset_case_analysis $scan_enable
  }

  # Find the flop-to-flop scan hops
  # A hop runs from a register output to an SI pin through buffers and delay cells only.
  set hops {}
  set hop_pins {}
  set counted 0
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      continue
    }
    incr counted
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set hold_count 0
    set launch ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set clock_iterm [clock_iterm $inst]
      if {$clock_iterm ne "NULL" && [dict exists $clock_pins [$clock_iterm getId]]} {
        set launch $inst
        break
      }
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        break
      }
      if {[is_hold_cell $inst]} {
        incr hold_count
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$launch eq ""} {
      continue
    }
    set capture [$iterm getInst]
    set launch_leaf [[clock_iterm $launch] getNet]
    set capture_leaf [[clock_iterm $capture] getNet]
    if {$launch_leaf eq "NULL" || $launch_leaf ne $capture_leaf} {
      continue
    }
    lappend hops [list [get_full_name $pin] $hold_count [dict get $clock_pins [[clock_iterm $launch] getId]]]
    lappend hop_pins $pin
  }
  say "$counted scan inputs, [llength $hops] flop hops within one leaf"
  if {![llength $hops]} {
    fail "no scan hop within one leaf"
  }

  # Time the hops
  set records [dict create]
  foreach record [min_paths [llength $hop_pins] -to $hop_pins] {
    dict set records [dict get $record endpoint] $record
  }
  set bare {}
  set padded {}
  set clock_to_pin {}
  set hold_times {}
  set hop_slacks {}
  set untimed 0
  foreach hop $hops {
    lassign $hop name hold_count launch_pin
    if {![dict exists $records $name]} {
      incr untimed
      continue
    }
    set record [dict get $records $name]
    set delay 0.0
    foreach {id cell_delay} [dict get $record cells] {
      set delay [expr {$delay + $cell_delay}]
    }
    set slack [expr {[dict get $record slack] - $delay}]
    if {$hold_count == 0} {
      lappend bare $slack
      set early [::clock_arrival::edges [lindex [$launch_pin vertices] 0] rise min]
      dict for {key time} $early {
        if {[lindex $key 0] eq [dict get $record start_clock] && [lindex $key 2] eq "rise"} {
          lappend clock_to_pin [expr {[dict get $record data_arrival] - [ps $time]}]
          break
        }
      }
      lappend hold_times [dict get $record margin]
      lappend hop_slacks [dict get $record slack]
    } else {
      lappend padded $slack
    }
  }
  say "[llength $bare] hops without a hold cell, [llength $padded] with, $untimed untimed"
  if {![llength $bare]} {
    fail "every hop within one leaf carries a hold cell"
  }
  say "hops without a hold cell, hold slack (ps): [distribution $bare]"
  if {[llength $padded]} {
    say "hops with hold cells, hold slack less their delay (ps): [distribution $padded]"
  }

  # Split the slack of the hops without a hold cell
  # What the slack leaves out of clock to QN plus wire less hold time is the hold uncertainty
  # and the skew that remains within the leaf.
  if {[llength $clock_to_pin] != [llength $bare]} {
    fail "no early clock arrival at [expr {[llength $bare] - [llength $clock_to_pin]}] launching registers"
  }
  set mean_clock_to_pin [expr {[tcl::mathop::+ {*}$clock_to_pin] / [llength $clock_to_pin]}]
  set mean_hold [expr {[tcl::mathop::+ {*}$hold_times] / [llength $hold_times]}]
  set mean_slack [expr {[tcl::mathop::+ {*}$hop_slacks] / [llength $hop_slacks]}]
  say [format "hops without a hold cell: clock to QN plus wire %.1f ps (%s), less hold time %.1f ps gives %.1f ps, slack %.1f ps" \
    $mean_clock_to_pin [distribution $clock_to_pin {}] $mean_hold [expr {$mean_clock_to_pin - $mean_hold}] $mean_slack]
  say "done"
  exit 0
}

# Find the hold cells
set hold_cells {}
set masters [dict create]
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
    dict incr masters [[$inst getMaster] getName]
  }
}
set counts [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] { string cat "$count $master" }]
say "[llength $hold_cells] hold cells: [join $counts {, }]"

# Endpoint pins by database pin
# Register data pins come from the timer, the enables of the clock gates are added, and
# output ports are found by name.
set endpoint_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set endpoint_pins [[sta::sta_to_db_pin $pin] getId] $pin
}
set stops [dict create]
foreach inst [all_registers -cells] {
  dict set stops [[sta::sta_to_db_inst $inst] getId] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    dict set stops [$inst getId] 1
  }
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![dict exists $clock_pins [$iterm getId]] && [[$iterm getMTerm] getName] ne "CLK"} {
    dict set endpoint_pins [$iterm getId] $pin
  }
}
set output_ports [dict create]
foreach port [all_outputs] {
  dict set output_ports [get_full_name $port] $port
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    regsub {\[\d+\]$} $name {} name
    return "SRAM $name"
  }
  if {[regexp {^D[HL]L} [$master getName]]} {
    return "latch $name"
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate $name"
  }
  return $name
}

# Trace each hold cell forward to the endpoints it feeds
# The search passes every cell that is no register, latch, clock gate or SRAM, up to the stage
# limit, and a pin of such a cell that is no data pin counts as an untimed endpoint.
say "tracing [llength $hold_cells] hold cells forward, at most $depth_limit stages"
set fed [dict create]
set endpoints [dict create]
set faults {}
foreach cell $hold_cells {
  set found {}
  set queue {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  set seen [dict create]
  set bounded 0
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [dict exists $output_ports [$bterm getName]]} {
        set name [$bterm getName]
        lappend found $name
        dict set endpoints $name [dict create pin [dict get $output_ports $name] kind port]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $stops [$inst getId]]} {
        if {[dict exists $endpoint_pins [$iterm getId]]} {
          set pin [dict get $endpoint_pins [$iterm getId]]
          set name [get_full_name $pin]
          set kind [pin_kind $iterm]
        } else {
          set pin ""
          set name "[$inst getName]/[[$iterm getMTerm] getName]"
          set kind "[pin_kind $iterm] (no data pin)"
        }
        lappend found $name
        dict set endpoints $name [dict create pin $pin kind $kind]
        continue
      }
      if {$depth >= $depth_limit} {
        set bounded 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  if {![llength $found]} {
    lappend faults "[$cell getName] ([[$cell getMaster] getName]) reaches no endpoint[expr {$bounded ? " within $depth_limit stages" : ""}]"
  }
  dict set fed [$cell getId] $found
}
set kinds [dict create]
dict for {name endpoint} $endpoints {
  dict incr kinds [dict get $endpoint kind]
}
set kind_counts [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { string cat "$kind $count" }]
say "[dict size $endpoints] endpoints: [join $kind_counts {, }]"
if {[llength $faults]} {
  say "[llength $faults] hold cells reach no endpoint"
}

# Time every endpoint at FF in one search
set pins {}
dict for {name endpoint} $endpoints {
  if {[dict get $endpoint pin] ne ""} {
    lappend pins [dict get $endpoint pin]
  }
}
say "timing [llength $pins] endpoints, worst min path each"
set paths [dict create]
set through [dict create]
proc keep_paths {records round} {
  global paths through
  foreach record $records {
    set id "[dict get $record endpoint] $round"
    dict set paths $id $record
    foreach {cell delay} [dict get $record cells] {
      dict lappend through $cell $id
    }
  }
  return [llength $records]
}
say "[keep_paths [min_paths [llength $pins] -to $pins] 0] endpoints timed"

# Find the worst path through each cell
# The timer gives each cell's worst min slack, but not its path. A cell whose worst path is
# not yet among those found lies on a side branch of its endpoint, or feeds an endpoint
# whose worst path runs elsewhere. Each round takes the worst path at each endpoint through
# any cell still left. Once a round settles less than a tenth of them, the cells left are
# searched one by one. The pin slack leaves out the reconvergence credit, so a cell whose
# path holds that credit stays off by a few ps and keeps the worst path found.
set outputs [dict create]
set worst_slack [dict create]
foreach cell $hold_cells {
  if {![llength [dict get $fed [$cell getId]]]} {
    continue
  }
  set instance [sta::find_instance [$cell getName]]
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [$instance find_pin [[$iterm getMTerm] getName]]
      dict set outputs [$cell getId] $pin
      dict set worst_slack [$cell getId] [get_property $pin slack_min]
    }
  }
}
proc unsettled {} {
  global outputs worst_slack through paths
  set left {}
  dict for {id pin} $outputs {
    set best ""
    foreach path [value $through {} $id] {
      set slack [dict get $paths $path slack]
      if {$best eq "" || $slack < $best} {
        set best $slack
      }
    }
    set worst [dict get $worst_slack $id]
    if {$best eq "" || ([string is double -strict $worst] && $best > $worst + 0.05)} {
      lappend left $id
    }
  }
  return $left
}
set left [unsettled]
for {set round 1} {[llength $left] && $round <= 16} {incr round} {
  set pins [lmap id $left { dict get $outputs $id }]
  set found [keep_paths [min_paths [llength $pins] -through $pins] $round]
  set remaining [unsettled]
  say "round $round: [llength $left] cells off their worst path, $found paths through them, [llength $remaining] left"
  set settled [expr {[llength $left] - [llength $remaining]}]
  set left $remaining
  if {$settled * 10 < [llength $remaining] + $settled} {
    break
  }
}
if {[llength $left]} {
  say "searching [llength $left] cells one by one"
  foreach id $left {
    keep_paths [min_paths 1 -through [dict get $outputs $id]] "cell $id"
  }
  set left [unsettled]
  set names {}
  foreach cell $hold_cells {
    if {[$cell getId] in [lrange $left 0 2]} {
      lappend names [$cell getName]
    }
  }
  say "[llength $left] cells off their worst path after that[expr {[llength $left] ? " ([join $names {, }])" : ""}]"
}

# Reference arrival of the port budgets
# A port delay counts from the register that the constraints chose nearest the mean arrival.
set port_arrival [dict create]
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock
  dict set port_arrival $clock [clock_arrival $::clock_arrival::chosen($key) $clock]
}

# Launch and capture of each path
# Arrival is the clock's rising edge at the register's clock pin, midway between early and
# late, so the figure leaves out the derates that the slack holds.
set arrivals [dict create]
proc register_arrival {inst clock} {
  global arrivals clock_pins
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL" || ![dict exists $clock_pins [$iterm getId]]} {
    return [list "" ""]
  }
  set leaf [expr {[$iterm getNet] eq "NULL" ? "open" : [[$iterm getNet] getName]}]
  set key "[$iterm getId] $clock"
  if {![dict exists $arrivals $key]} {
    dict set arrivals $key [clock_arrival [dict get $clock_pins [$iterm getId]] $clock]
  }
  return [list $leaf [dict get $arrivals $key]]
}

dict for {id record} $paths {
  set start [dict get $record start]
  set start_clock [dict get $record start_clock]
  set end_clock [dict get $record end_clock]
  set end_pin [dict get $record end_pin]
  set start_inst [expr {[$start is_top_level_port] ? "NULL" : [sta::sta_to_db_inst [$start instance]]}]
  set end_inst [expr {[$end_pin is_top_level_port] ? "NULL" : [[sta::sta_to_db_pin $end_pin] getInst]}]
  set sram 0

  # Launch
  if {$start_inst eq "NULL"} {
    set launch_leaf port
    set launch [value $port_arrival "" $start_clock]
  } else {
    lassign [register_arrival $start_inst $start_clock] launch_leaf launch
    set sram [[$start_inst getMaster] isBlock]
  }

  # Capture
  if {$end_inst eq "NULL"} {
    set capture_leaf port
    set capture [value $port_arrival "" $end_clock]
    set kind port
    set unit top
  } else {
    lassign [register_arrival $end_inst $end_clock] capture_leaf capture
    set sram [expr {$sram || [[$end_inst getMaster] isBlock]}]
    set kind [pin_kind [sta::sta_to_db_pin $end_pin]]
    set unit top
    regexp {^(u_[a-z]+)[.]} [$end_inst getName] -> unit
  }
  set difference [expr {$launch ne "" && $capture ne "" ? $capture - $launch : ""}]

  # Class
  if {$sram} {
    set class "SRAM pins"
  } elseif {$launch_leaf eq "port" || $capture_leaf eq "port"} {
    set class port
  } elseif {$start_clock ne $end_clock} {
    set class "$start_clock-to-$end_clock"
  } elseif {$kind eq "SI"} {
    set class [expr {$launch_leaf eq $capture_leaf ? "scan hop within one leaf" : "scan hop at a leaf change"}]
  } else {
    set class "functional between clk leaves"
  }

  # Slack without the hold cells of the path
  set cells_delay 0.0
  foreach {cell delay} [dict get $record cells] {
    set cells_delay [expr {$cells_delay + $delay}]
  }
  dict set paths $id [dict merge $record [dict create kind $kind unit $unit launch_leaf $launch_leaf \
    capture_leaf $capture_leaf launch $launch capture $capture difference $difference \
    bare [expr {[dict get $record slack] - $cells_delay}] cells_delay $cells_delay \
    on_path [expr {[llength [dict get $record cells]] / 2}] class $class bound {}]]
}

# Bind each hold cell to its worst path
# The binding path is the one of smallest slack among the paths found through the cell.
set bound [dict create]
foreach cell $hold_cells {
  if {![dict exists $through [$cell getId]]} {
    if {[llength [dict get $fed [$cell getId]]]} {
      lappend faults "no timed min path runs through [$cell getName], which feeds [lrange [dict get $fed [$cell getId]] 0 2]"
    }
    continue
  }
  set choice [lmap id [dict get $through [$cell getId]] { list $id [dict get $paths $id slack] }]
  set id [lindex [lsort -real -index 1 $choice] 0 0]
  dict set bound [$cell getId] $id
  dict set paths $id bound [concat [dict get $paths $id bound] [list $cell]]
}
say "[dict size $bound] hold cells bound to a path, [expr {[llength $hold_cells] - [dict size $bound]}] not"

# Expected gain of a fix at each cause
# A path keeps the cells that it would still need once its cause is removed, that is with
# capture no later than launch. A scan hop then lies within one leaf, so both scan classes
# take the smaller margin of such hops; the second figure keeps the flow's margin for all.
# Each cell is taken to add the mean delay of the hold cells on its path.
proc still_needed {short delay} {
  return [expr {$short > 0 ? int(ceil($short / $delay)) : 0}]
}
set classes [dict create]
dict for {id record} $paths {
  set count [llength [dict get $record bound]]
  if {!$count} {
    continue
  }
  set class [dict get $record class]
  set delay [expr {max([dict get $record cells_delay] / [dict get $record on_path], 1.0)}]
  set difference [dict get $record difference]
  set fixed [expr {[dict get $record bare] + ($difference eq "" ? 0 : max($difference, 0))}]
  set target [expr {[string match "scan hop*" $class] ? $leaf_margin : $margin}]
  set gain [expr {max(0, $count - [still_needed [expr {$target - $fixed}] $delay])}]
  set kept [expr {max(0, $count - [still_needed [expr {$margin - $fixed}] $delay])}]
  set unit [dict get $record unit]
  dict set classes $class cells [expr {[value $classes 0 $class cells] + $count}]
  dict set classes $class endpoints [dict get $record endpoint] 1
  dict set classes $class gain [expr {[value $classes 0 $class gain] + $gain}]
  dict set classes $class kept [expr {[value $classes 0 $class kept] + $kept}]
  if {$difference ne ""} {
    dict set classes $class differences [concat [value $classes {} $class differences] $difference]
  }
  dict set classes $class units $unit [expr {[value $classes 0 $class units $unit] + $count}]
}

# Rank the classes by mean arrival difference
set rows {}
dict for {class figures} $classes {
  set differences [value $figures {} differences]
  set mean [expr {[llength $differences] ? [tcl::mathop::+ {*}$differences] / [llength $differences] : -1e9}]
  set high [expr {[llength $differences] ? [tcl::mathfunc::max {*}$differences] : ""}]
  lappend rows [list $class [dict get $figures cells] [dict size [dict get $figures endpoints]] $mean $high \
    [dict get $figures gain] [dict get $figures kept]]
}
set rows [lsort -real -decreasing -index 3 $rows]
say [format "%-30s %6s %9s %10s %9s %6s %9s" class cells endpoints "mean diff" "max diff" gain "at $margin ps"]
foreach row $rows {
  lassign $row class cells count mean high gain kept
  say [format "%-30s %6d %9d %10s %9s %6d %9d" $class $cells $count \
    [expr {$mean > -1e8 ? [format %.1f $mean] : "-"}] [expr {$high ne "" ? [format %.1f $high] : "-"}] $gain $kept]
}
set total_gain [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 5 }]]
set total_kept [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 6 }]]
say "arrival differences in ps at FF, capture minus launch, over the binding paths"
say "gain: cells freed with the cause removed, margin $margin ps and $leaf_margin ps for scan hops, $total_gain in all;\
  at $margin ps for every class $total_kept"
foreach row $rows {
  set class [lindex $row 0]
  set units [lsort -stride 2 -index 1 -integer -decreasing [dict get $classes $class units]]
  say "units of $class: [join [lmap {unit count} $units { string cat "$unit $count" }] {, }]"
}

# Write one row a cell
file mkdir $work
set table [file join $work hold_cells.tsv]
set out [open $table w]
puts $out [join {"hold cell" master "endpoint pin" "pin kind" startpoint "launch clock" "capture clock" \
  "launch leaf" "capture leaf" "launch arrival ps" "capture arrival ps" "arrival difference ps" \
  "slack ps" "slack without hold cells ps" unit class} "\t"]
proc figure {value} {
  return [expr {$value eq "" ? "" : [format %.1f $value]}]
}
foreach cell $hold_cells {
  if {![dict exists $bound [$cell getId]]} {
    continue
  }
  set record [dict get $paths [dict get $bound [$cell getId]]]
  puts $out [join [list [$cell getName] [[$cell getMaster] getName] [dict get $record endpoint] \
    [dict get $record kind] [dict get $record start_name] [dict get $record start_clock] \
    [dict get $record end_clock] [dict get $record launch_leaf] [dict get $record capture_leaf] \
    [figure [dict get $record launch]] [figure [dict get $record capture]] \
    [figure [dict get $record difference]] [figure [dict get $record slack]] \
    [figure [dict get $record bare]] [dict get $record unit] [dict get $record class]] "\t"]
}
close $out
say "wrote $table"

# Run the shift session
# Shift mode is timed in a session of its own, since its constraints redefine the clock.
set ::env(HOLD_CELLS_MODE) shift
set status [catch {exec openroad -exit -no_init -no_splash -threads [ord::thread_count] [info script] 2>@1} output]
set shift_lines [lsearch -all -inline [split $output "\n"] "hold_cells: shift: *"]
foreach line $shift_lines {
  puts $line
}
if {$status || [lindex $shift_lines end] ne "hold_cells: shift: done"} {
  lappend faults "shift session failed: [lindex [split $output "\n"] end]"
}

# Verdict
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] {
    say "  $fault"
  }
  fail "[llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}], first: [lindex $faults 0]"
}
puts "CHECK hold_cells PASS [llength $hold_cells] hold cells in [llength $rows] classes"
