# ECO placement

# Note the master, location and orientation of every cell
proc eco_note_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Legalize the new and resized cells only
# New cells packed among kept wires left the router of the release 1.1 ECO with 163 violations
# around their pins, so each new cell keeps two free sites beside it.
proc eco_legalize {block cells} {
  set locked {}
  set added {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      lappend added $inst
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $added] cells added, $resized resized, [llength $locked] locked"
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  if {[llength $added]} {
    set_placement_padding -instances [lmap inst $added {get_cells [$inst getName]}] -left 2 -right 2
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Mark the clock gates' subtrees as clock nets again
  # route_layers.tcl gave them the signal type for the global route, and their kept wires go
  # on as clock nets, as in the base block.
  foreach name $::clock_nets_as_signal {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setSigType CLOCK
    }
  }
  return [llength $added]
}
