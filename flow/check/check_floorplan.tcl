# Floorplan and scan targets

set design $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_DESIGN)] && $::env(CHECK_DESIGN) ne ""} {
  set design $::env(CHECK_DESIGN)
}
set floorplan $::env(RESULTS_DIR)/2_floorplan.odb
if {[info exists ::env(CHECK_FLOORPLAN)] && $::env(CHECK_FLOORPLAN) ne ""} {
  set floorplan $::env(CHECK_FLOORPLAN)
}
# Global placement is not legalized, so its cells are left out of the keep-out item
set legalized [expr {!([info exists ::env(CHECK_GLOBAL_PLACEMENT)] && $::env(CHECK_GLOBAL_PLACEMENT))}]
puts "check_floorplan: design $design"
puts "check_floorplan: floorplan $floorplan"

# Read the design
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Run one item
# An item passes only when its body returns an empty list of faults. An error inside it is a fault.
set failed {}
set passed 0
proc item {name body} {
  global failed passed
  if {[catch {uplevel 1 $body} faults]} {
    set faults [list "could not run: $faults"]
  }
  if {[llength $faults]} {
    puts "check_floorplan: FAIL $name"
    foreach fault [lrange $faults 0 19] {
      puts "check_floorplan:      $fault"
    }
    if {[llength $faults] > 20} {
      puts "check_floorplan:      and [expr {[llength $faults] - 20}] more"
    }
    lappend failed $name
  } else {
    puts "check_floorplan: pass $name"
    incr passed
  }
}

proc um {value} {
  global micron
  return [format %.3f [expr {$value / $micron}]]
}

item "outline is twice as wide as it is tall" {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  puts "check_floorplan:      die [um [$die dx]] x [um [$die dy]] um, ratio [format %.4f $ratio]"
  expr {abs($ratio - 2.0) > 0.002 ? [list "ratio is [format %.4f $ratio]"] : {}}
}

set target $::env(CORE_UTILIZATION_TARGET)
item "utilization at floorplan within one point of [expr {round(100 * $target)}]%" {
  if {![file exists $floorplan]} {
    error "$floorplan not found"
  }
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set area 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set floorplan_core [$floorplan_block getCoreArea]
  set util [expr {$area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
  puts "check_floorplan:      [format %.2f [expr {100.0 * $util}]]% of the core (cells, taps and macros)"
  expr {abs($util - $target) > 0.01 ? [list "utilization [format %.2f [expr {100.0 * $util}]]%"] : {}}
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

item "ten macros, each R0 or MY" {
  set faults {}
  if {[llength $macros] != 10} {
    lappend faults "[llength $macros] macros"
  }
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "[$inst getName] is [$inst getOrient]"
    }
  }
  set faults
}

item "every macro inside the core, on the placement grid and fixed" {
  set faults {}
  set site [expr {round(0.054 * $micron)}]
  set row [expr {round(0.27 * $micron)}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
      lappend faults "[$inst getName] is off the grid at [um [$box xMin]] [um [$box yMin]]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
  }
  set faults
}

item "no row and no cell inside a macro keep-out" {
  set faults {}
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
  set zones {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "row [$row getName] enters the keep-out of $name"
      }
    }
  }
  if {!$legalized} {
    puts "check_floorplan:      rows only: the cells of a global placement are not legalized yet"
  }
  foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
  set faults
}

# Edge of a placed pin
proc pin_edge {bterm} {
  global die
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return none
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

item "pins on their edges" {
  set faults {}
  set counts [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -glob $name {
      tex_* { set want south }
      wr_* - clk { set want north }
      cmd_* - cfg_* - rst_n { set want west }
      scan_* { set want east }
      default { set want unknown }
    }
    set edge [pin_edge $bterm]
    dict incr counts $edge
    if {$edge ne $want} {
      lappend faults "$name is on the $edge edge, not $want"
    }
  }
  puts "check_floorplan:      [join [lmap {edge count} $counts {format "%s %d" $edge $count}] {, }]"
  set faults
}

item "texture links under their banks" {
  set faults {}
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [regexp -nocase {tag|bank} [$inst getName]]} {
      lappend banks [$inst getName]
    }
  }
  set banks [lsort -dictionary $banks]
  if {[llength $banks] != 4} {
    error "found [llength $banks] tag banks"
  }
  foreach bterm [$block getBTerms] {
    if {![regexp {^tex_(\w+)\[(\d+)\]$} [$bterm getName] -> field bit]} {
      continue
    }
    set width [dict get {rpt_valid 1 rpt_evict 1 rpt_entry 7 rpt_tag 31 rpt_ready 1 ret_valid 1 ret_ctx 4
      inv_valid 1 inv_group 4 inv_mask 8} $field]
    set bank [expr {($bit / $width) % 4}]
    set box [[$block findInst [lindex $banks $bank]] getBBox]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} {
      lappend faults "[$bterm getName] is not under bank $bank"
    }
  }
  set faults
}

item "clk at the middle of the north edge on M7" {
  set bterm [$block findBTerm clk]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set faults {}
  if {[[$box getTechLayer] getName] ne "M7"} {
    lappend faults "clk is on [[$box getTechLayer] getName]"
  }
  if {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) > $micron} {
    lappend faults "clk is [um [expr {([$box xMin] + [$box xMax]) / 2.0 - $middle}]] um off the middle"
  }
  if {[pin_edge $bterm] ne "north"} {
    lappend faults "clk is on the [pin_edge $bterm] edge"
  }
  set faults
}

item "routing layers M2 to M7 and nothing above M7" {
  set faults {}
  if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    lappend faults "the flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  }
  set top [[$tech findLayer M7] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          lappend faults "pin [$bterm getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {![$box isVia] && [$layer getRoutingLevel] > $top} {
          lappend faults "net [$net getName] has a wire on [$layer getName]"
        }
      }
    }
  }
  set faults
}

item "supply pins only at the ends of M7 straps on the north and south edges" {
  set faults {}
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      lappend faults "$net_name has no block pin"
      continue
    }
    set count 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr count
        set layer [[$box getTechLayer] getName]
        set at_edge [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
        if {$layer ne "M7" || !$at_edge || [$box getDY] > 2 * $micron} {
          lappend faults "$net_name pin on $layer at [um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]]"
        }
      }
    }
    puts "check_floorplan:      $net_name $count pin shapes"
    if {!$count} {
      lappend faults "$net_name has no pin shape"
    }
  }
  set faults
}

item "scan flops in place of plain flops" {
  set scan 0
  set plain {}
  foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
      SDF* { incr scan }
      DFF* { lappend plain [$inst getName] }
    }
  }
  puts "check_floorplan:      $scan scan flops, [llength $plain] plain flops"
  set faults [lmap name $plain { format "%s is not a scan flop" $name }]
  if {!$scan} {
    lappend faults "no scan flop"
  }
  set faults
}

item "scan ports" {
  set faults {}
  foreach name [list scan_en {*}[lmap bit {0 1 2 3 4 5 6 7} { format "scan_in\[%d\]" $bit }] \
      {*}[lmap bit {0 1 2 3 4 5 6 7} { format "scan_out\[%d\]" $bit }]] {
    if {[$block findBTerm $name] eq "NULL"} {
      lappend faults "$name is missing"
    }
  }
  set faults
}

item "straps take at most a fifth of the tracks of M4 to M7" {
  set faults {}
  foreach layer_name {M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "$layer_name has no tracks"
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [lsort -integer [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set blocked 0.0
    set shapes 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] eq "DRCFILL"} {
            continue
          }
          incr shapes
          set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
          set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
          set length [expr {$vertical ? [$box getDY] : [$box getDX]}]
          set count 0
          foreach track $tracks {
            if {$track > $low - $reach && $track < $high + $reach} {
              incr count
            }
          }
          set blocked [expr {$blocked + $count * double($length)}]
        }
      }
    }
    set span [expr {$vertical ? [$die dy] : [$die dx]}]
    set share [expr {$blocked / ([llength $tracks] * double($span))}]
    puts "check_floorplan:      $layer_name $shapes strap shapes, [format %.1f [expr {100.0 * $share}]]% of the tracks"
    if {$share > 0.20} {
      lappend faults "$layer_name straps take [format %.1f [expr {100.0 * $share}]]%"
    }
    if {$layer_name eq "M4" && $shapes} {
      lappend faults "M4 carries $shapes strap shapes"
    }
    if {$layer_name ne "M4" && !$shapes} {
      lappend faults "$layer_name has no straps"
    }
  }
  set faults
}

puts "check_floorplan: chain lengths are not checked, because the chains are not stitched yet"
if {[llength $failed]} {
  puts "check_floorplan: FAIL, [llength $failed] of [expr {[llength $failed] + $passed}] items: [join $failed {; }]"
  exit 1
}
puts "check_floorplan: PASS, $passed items"
