# Supply pins and grid checks

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Make the block's supply pins
# Only the end of each M7 strap at the north and south die edges is a pin, because the top
# level joins the grid there and nowhere else. Pins along whole straps would feed the IR
# analysis everywhere on M7 and hide the drop along the straps.
set pin_length [expr {round(1.08 * $micron)}]
set m7 [$tech findLayer M7]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }

  # pdngen leaves a sliver pin where each strap meets the die edge. It is replaced by one
  # pin a strap end, of a length that the top level can land a via stack on.
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7 || [$box isVia]} {
        continue
      }
      if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
        continue
      }
      foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + $pin_length}] [expr {[$die yMax] - $pin_length}] [$die yMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m7 [$box xMin] $y0 [$box xMax] $y1
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  if {$pins == 0} {
    error "supply: $net_name has no M7 strap from the south edge to the north edge"
  }
  puts "supply: $net_name has $pins pins at the ends of its M7 straps"
}

# Check the supplies
source [file join [file dirname [info script]] checks.tcl]
check_supply_pins
check_grids 1

# Report the tracks taken by straps
# A track is taken when a minimum-width wire on it would come closer to a strap than the
# layer's minimum spacing.
check_strap_share
