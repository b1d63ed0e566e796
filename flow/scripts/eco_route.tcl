# Incremental route of an ECO

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {name value} [list eco_route_nets {} eco_route_restore 1 eco_route_repair 1 eco_route_args {} eco_route_access_file {} eco_route_neighbour 0 \
                        eco_route_report [file join [pwd] eco_route_drc.rpt]] {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}
set extra_nets {}
foreach name $::eco_route_nets {
  dict set extra_nets $name 1
}

# Open the starting database beside the session's own
set start [clock seconds]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::eco_route_base
set base_block [[$base_db getChip] getBlock]
puts "eco_route: starting database $::eco_route_base read"

# Describe a net by its pins
# Each pin carries its cell's master, location and orientation, so a net whose cell moved,
# flipped or changed master counts as changed.
# The kit's Vt flavours of a cell share its outline and pin shapes, so a swap between them
# leaves the cell's wires as they are, and the master counts without its flavour.
proc eco_route_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t} master
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $master \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Read a wire as its opcodes and data
proc eco_route_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  set size [$wire length]
  for {set i 0} {$i < $size} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

# Sort the signal nets into changed and kept
set changed {}
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set base_net [$base_block findNet $name]
  if {$base_net eq "NULL" || [dict exists $extra_nets $name] ||
      [eco_route_pins $net] ne [eco_route_pins $base_net]} {
    dict set changed $name $net
  } else {
    dict set kept $name $base_net
  }
}
puts "eco_route: [dict size $changed] nets changed, [dict size $kept] nets kept"

# Route the nets of the cells beside a new or moved cell again
# With the kept wires in place, the router's pin access around a new cell found no access point
# on a kept pin beside it (DRT-1231), once ten and once twenty minutes into a route of this ECO.
# Every signal net of a cell whose outline comes within eco_route_neighbour um of a new or moved
# cell's outline is therefore routed again from the start. Clock nets keep their wires.
if {$::eco_route_neighbour > 0} {
  set bin [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
  set reach [expr {round($::eco_route_neighbour * [$block getDbUnitsPerMicron])}]
  set boxes [dict create]
  set new_cells 0
  foreach inst [$block getInsts] {
    set base_inst [$base_block findInst [$inst getName]]
    if {$base_inst ne "NULL" && [$inst getLocation] eq [$base_inst getLocation] && [$inst getOrient] eq [$base_inst getOrient]} {
      continue
    }
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    incr new_cells
    set box [$inst getBBox]
    for {set bx [expr {([$box xMin] - $reach) / $bin}]} {$bx <= ([$box xMax] + $reach) / $bin} {incr bx} {
      for {set by [expr {([$box yMin] - $reach) / $bin}]} {$by <= ([$box yMax] + $reach) / $bin} {incr by} {
        dict lappend boxes "$bx $by" [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach key [list "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" "[expr {[$box xMax] / $bin}] [expr {[$box yMax] / $bin}]"] {
      if {![dict exists $boxes $key]} {
        continue
      }
      foreach area [dict get $boxes $key] {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set name [$net getName]
      if {[dict exists $kept $name]} {
        dict unset kept $name
        dict set changed $name $net
        incr neighbours
      }
    }
  }
  puts "eco_route: $neighbours kept nets of the cells within $::eco_route_neighbour um of $new_cells new or moved cells routed again"
}

# Copy back kept wires that differ from the starting database
# Extraction rewrites every wire of the session in tree order and drops the router's patch
# rectangles, which the minimum-area rule needs. The router then reads the kept wires as
# broken. A kept net whose wire no longer matches the starting one gets that wire back.
set restored 0
if {$::eco_route_restore} {
  dict for {name base_net} $kept {
    set net [$block findNet $name]
    if {[eco_route_wire $net] eq [eco_route_wire $base_net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$base_net getWire] ne "NULL"} {
      [odb::dbWire_create $net] append [$base_net getWire]
    }
    incr restored
  }
}
puts "eco_route: $restored kept wires copied back from the starting database"

# Destroy the wires of the changed nets
set destroyed 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_route: $destroyed wires of changed nets destroyed"

# Route the changed nets globally
# The incremental global route reroutes a net only when its pins differ from those it saw
# when it was opened, and the edits came before that. Every pin of a changed net but the first
# is therefore disconnected while it is opened and connected again after. Every changed net
# gets the signal layers, clock nets too, as the flow's global route gave the clock leaves.
set layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25

proc eco_route_global {nets} {
  set held {}
  foreach net $nets {
    foreach iterm [lrange [$net getITerms] 1 end] {
      lappend held $iterm $net
      $iterm disconnect
    }
  }
  global_route -start_incremental
  foreach {iterm net} $held {
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion -verbose
}
eco_route_global [dict values $changed]

# Route in detail around the kept wires
# The router's own pin access, run again with the kept wires in place, can find no access
# point on a kept pin that has one in the database. The database's access points are
# therefore used whenever every pin of a changed net has one.
proc eco_route_detailed {} {
  set missing 0
  dict for {name net} $::eco_route_changed {
    foreach iterm [$net getITerms] {
      if {![llength [$iterm getPrefAccessPoints]]} {
        incr missing
      }
    }
  }
  set pin_access_args {}
  if {!$missing} {
    set pin_access_args -no_pin_access
  }
  puts "eco_route: $missing pins of changed nets without an access point"
  set route_log [file rootname $::eco_route_report].log
  set route_args [list -output_drc $::eco_route_report -verbose 1 {*}$pin_access_args {*}$::eco_route_args]

  # Reroute the nets of kept pins that lost their access point
  # DRT-1231 stops the router on a kept pin with no access point. That pin's net is moved to
  # the changed nets, its wire destroyed, and the route run again, at most three times.
  for {set attempt 1} {[catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {incr attempt} {
    set file [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read $file]]
    close $file
    if {![llength $pins] || $attempt > 3} {
      error "eco_route: detailed route failed: $message"
    }
    # With an access file named, the pins go to it and the session stops, so that the next
    # session routes their nets from the start without this route's markers.
    if {$::eco_route_access_file ne ""} {
      set file [open $::eco_route_access_file a]
      foreach {line pin} $pins {
        puts $file $pin
      }
      close $file
      error "eco_route: DRT-1231 on [expr {[llength $pins] / 2}] kept pins, listed in $::eco_route_access_file for the next session"
    }
    foreach {line pin} $pins {
      set net [[$::block findITerm $pin] getNet]
      puts "eco_route: DRT-1231 on $pin, net [$net getName] rerouted"
      eco_route_change $net
    }
  }
  set file [open $::eco_route_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $violations
}

# Move a kept net to the changed ones and destroy its wire
proc eco_route_change {net} {
  dict set ::eco_route_changed [$net getName] $net
  dict unset ::eco_route_kept [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_start [clock seconds]
set ::eco_route_changed $changed
set ::eco_route_kept $kept
set ::eco_route_violations [eco_route_detailed]

# Route the nets of the remaining violations again, once
# Violations left around the new cells involve their nets and the kept nets beside them. Each
# such net gets a new global route, which sees the new cells, and a new detailed route.
if {$::eco_route_violations && $::eco_route_repair} {
  set file [open $::eco_route_report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set repair {}
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      eco_route_change $net
      lappend repair $net
    }
  }
  puts "eco_route: $::eco_route_violations violations, [llength $repair] of their nets routed again"
  eco_route_global $repair
  set ::eco_route_violations [eco_route_detailed]
}
set changed $::eco_route_changed
set kept $::eco_route_kept
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set file [open $::eco_route_report]
set ::eco_route_violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file

# Compare the kept wires with the starting database
set ::eco_route_rerouted 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    incr ::eco_route_rerouted
  }
}
set ::eco_route_kept 0
set ::eco_route_moved {}
dict for {name base_net} $kept {
  if {[eco_route_wire [$block findNet $name]] eq [eco_route_wire $base_net]} {
    incr ::eco_route_kept
  } else {
    lappend ::eco_route_moved $name
  }
}
odb::dbDatabase_destroy $base_db
puts [format "eco_route: %d nets rerouted, %d of %d kept wires equal to the starting database, %d changed by the router" \
  $::eco_route_rerouted $::eco_route_kept [dict size $kept] [llength $::eco_route_moved]]
puts [format "eco_route: %d router violations, detailed route %.1f min, %.1f min in all" \
  $::eco_route_violations $route_minutes [expr {([clock seconds] - $start) / 60.0}]]
