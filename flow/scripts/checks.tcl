# Flow stop checks

# Macros legal
# Every macro must lie inside the core, on the placement grid, in R0 or MY (the pin edge then
# faces a channel), and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set row [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is in [$inst getOrient], not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
      lappend faults "$name is off the placement grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$boxes eq ""} {
    lappend faults "no macro found"
  }
  foreach fault $faults {
    puts "check: macro: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] illegal macros"
  }
  puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# Constraints cover the design
# Every endpoint must be constrained, and every object that the SDC names must exist. The SDC
# is read again with its messages captured, because the stages read a canonical copy from
# which unmatched names have already been dropped.
proc check_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  set faults {}
  if {$failed} {
    lappend faults "read_sdc stopped: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {(WARNING|ERROR) STA-} $line]} {
      lappend faults $line
    }
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [sta::redirect_string_end]
  foreach line [split $log "\n"] {
    if {[string trim $line] ne ""} {
      lappend faults "check_setup: [string trim $line]"
    }
  }
  foreach fault [lrange $faults 0 29] {
    puts "check: constraints: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] constraint faults in [file tail $sdc]"
  }
  puts "check: [file tail $sdc] matches the design, and check_setup is clean"
}

# Straps take at most a fifth of the tracks
# The share is the strap-blocked length of every track over the total track length of the die,
# on each of M4 to M7. M4 must carry no strap outside the macros. The small fill patches that
# pdngen adds around stacked vias are not straps.
proc check_strap_share {{limit 0.20}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set faults {}
  foreach layer_name {M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set track_length [expr {$vertical ? [$die dy] : [$die dx]}]
    set blocked 0.0
    set straps 0
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] eq "DRCFILL"} {
            continue
          }
          incr straps
          if {$vertical} {
            set low [$box xMin]; set high [$box xMax]; set length [$box getDY]
          } else {
            set low [$box yMin]; set high [$box yMax]; set length [$box getDX]
          }
          set count 0
          foreach track $tracks {
            if {$track > $low - $reach && $track < $high + $reach} {
              incr count
            }
          }
          set blocked [expr {$blocked + double($count) * $length}]
        }
      }
    }
    set share [expr {$blocked / ([llength $tracks] * double($track_length))}]
    puts [format "check: straps: %s %3d shapes take %5.1f%% of %d tracks" $layer_name $straps [expr {100.0 * $share}] [llength $tracks]]
    if {$share > $limit} {
      lappend faults "$layer_name straps take [format %.1f [expr {100.0 * $share}]]% of the tracks"
    }
    if {$layer_name eq "M4" && $straps} {
      lappend faults "M4 carries $straps strap shapes"
    }
  }
  foreach fault $faults {
    puts "check: straps: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] strap faults"
  }
}

# Supply pins connected
# Every supply pin of every instance must be on a net. check_power_grid does not see a pin that
# is on no net at all, so the pins are counted here.
proc check_supply_pins {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open_pins < 10} {
          puts "check: supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    error "$open_pins supply pins are not connected"
  }
  puts "check: every supply pin is connected"
}

# Supply grids connected
# With floorplanning set, instances are not checked, because cells are not legal yet.
proc check_grids {{floorplanning 0}} {
  set options [expr {$floorplanning ? "-floorplanning" : ""}]
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name {*}$options} result] || $result != 1} {
      error "check_power_grid on $net_name failed: $result"
    }
  }
  puts [string trim "check: VDD and VSS grids pass check_power_grid $options"]
}
