# Macro placement and channels

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $micron}]
set core_y [expr {[$core yMin] / $micron}]
set core_width [expr {[$core dx] / $micron}]
set core_height [expr {[$core dy] / $micron}]
set halo $::env(MACRO_ROWS_HALO_X)

# A row segment under 14 um beside a macro gets no tap cell, so every gap between a macro and
# another macro or the core edge is either closed or leaves at least that much row.
set min_gap [expr {14.0 + 2.0 * $halo}]

# Find the macros by role
proc tme_macros {role} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set tag [regexp -nocase {tag|bank} $name]
    switch $role {
      command_queue { set match [expr {$master eq "fakeram_256x128"}] }
      range_queue { set match [expr {$master eq "fakeram7_128x64"}] }
      tag_bank { set match [expr {$master eq "fakeram7_64x256" && $tag}] }
      drain { set match [expr {$master eq "fakeram7_64x256" && !$tag}] }
      default { error "unknown macro role $role" }
    }
    if {$match} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

set expected {command_queue 2 range_queue 2 tag_bank 4 drain 2}
dict for {role count} $expected {
  set names [tme_macros $role]
  if {[llength $names] != $count} {
    error "floorplan: found [llength $names] macros for $role, expected $count: $names"
  }
  set macros($role) $names
  puts "floorplan: $role: [join $names {, }]"
}

# Macro sizes
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
}
lassign [macro_size [lindex $macros(command_queue) 0]] queue_width queue_height
lassign [macro_size [lindex $macros(range_queue) 0]] range_width range_height
lassign [macro_size [lindex $macros(tag_bank) 0]] bank_width bank_height

# Put SRAM pins on the M4 tracks
# The SRAM pins are M4 shapes on the 0.048 um track pitch counted from the macro origin. An
# origin between tracks leaves every pin off the grid, and the detailed router then found no
# path to the pins of a mirrored macro (DRT-0255). The origin steps along the row grid, up or
# down, until it is on the track pitch as well.
proc snap_pin_y {y direction core_y} {
  for {set step 0} {$step < 8} {incr step} {
    set candidate [expr {$y + $direction * $step * 0.27}]
    if {round(($core_y + $candidate) * 1000) % 48 == 0} {
      return $candidate
    }
  }
  error "floorplan: no row near y = $y puts the SRAM pins on the M4 tracks"
}

# Snap core-relative offsets to the placement grid
proc snap_x {x} { return [expr {floor($x / 0.054 + 1e-6) * 0.054}] }
proc snap_y {y} { return [expr {floor($y / 0.27 + 1e-6) * 0.27}] }
proc snap_up_x {x} { return [expr {ceil($x / 0.054 - 1e-6) * 0.054}] }

# West third
# The configuration band holds the AXI4-Lite slave beside its pins. The command queues stand
# against the north edge and face each other across the intake and sequencer channel, and the
# range queues stand against the south edge below them with the same channel between.
set config_band 18.0
set queue_channel 24.0
set queue_west [snap_x $config_band]
set queue_east [snap_x [expr {$queue_west + $queue_width + $queue_channel}]]
set queue_y [snap_pin_y [snap_y [expr {$core_height - $queue_height}]] -1 $core_y]
set range_y [snap_pin_y 0.0 1 $core_y]
set west_end [expr {$queue_east + $queue_width}]

# Tag banks
# Banks 0 and 1 face across channel A, banks 2 and 3 across channel B, and banks 1 and 2 stand
# back to back. The strip below them holds the report queues and link registers. The lane
# channels take the width left over, up to 28 um.
set strip 16.2
set lane_channel [snap_x [expr {min(28.0, ($core_width - $west_end - $min_gap - 4.0 * $bank_width) / 2.0)}]]
set bank_x(3) [snap_x [expr {$core_width - $bank_width}]]
set bank_x(2) [snap_x [expr {$bank_x(3) - $lane_channel - $bank_width}]]
set bank_x(1) [snap_x [expr {$bank_x(2) - $bank_width}]]
set bank_x(0) [snap_x [expr {$bank_x(1) - $lane_channel - $bank_width}]]
set bank_y [snap_pin_y [snap_y $strip] 1 $core_y]

# Drain buffer
# The drain SRAMs stand against the north edge, and the write-link registers sit at the top of
# their channel, under the pins. The channel is centred under the clock pin where the command
# queues leave room.
set drain_channel 24.0
set drain_west [snap_up_x [expr {max($core_width / 2.0 - $drain_channel / 2.0 - $bank_width, $west_end + $min_gap)}]]
set drain_east [snap_x [expr {$drain_west + $bank_width + $drain_channel}]]
set drain_y [snap_pin_y [snap_y [expr {$core_height - $bank_height}]] -1 $core_y]

# Check the gaps that hold rows
# Between two macros both halos come off the gap, and between a macro and the core edge one.
set gaps [list \
  "config band" [expr {$queue_west - $halo}] \
  "report strip" [expr {$bank_y - $halo}] \
  "queues to bank 0" [expr {$bank_x(0) - $west_end - 2.0 * $halo}] \
  "queues to drain" [expr {$drain_west - $west_end - 2.0 * $halo}] \
  "command queues to range queues" [expr {$queue_y - $range_y - $range_height - 2.0 * $halo}] \
  "tag banks to drain" [expr {$drain_y - $bank_y - $bank_height - 2.0 * $halo}] \
  "lane channels" [expr {$lane_channel - 2.0 * $halo}] \
  "intake channel" [expr {$queue_east - $queue_west - $queue_width - 2.0 * $halo}] \
  "drain channel" [expr {$drain_east - $drain_west - $bank_width - 2.0 * $halo}]]
foreach {what gap} $gaps {
  puts [format "floorplan: %-32s %7.2f um of rows" $what $gap]
  if {$gap < 14.0} {
    error "floorplan: $what leaves [format %.2f $gap] um of rows, under 14 um, so they get no taps"
  }
}

# Place the macros
proc core_origin {} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] $micron]
}

# The left macro of each pair is mirrored so that both pin edges face the channel.
proc put_macro {name x y orientation} {
  lassign [core_origin] core_x core_y
  set location [list [expr {$core_x + $x}] [expr {$core_y + $y}]]
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-48s %-2s at %8.3f %8.3f" $name $orientation {*}$location]
}

lassign $macros(command_queue) west_queue east_queue
put_macro $west_queue $queue_west $queue_y MY
put_macro $east_queue $queue_east $queue_y R0

lassign $macros(range_queue) west_range east_range
put_macro $west_range $queue_west $range_y MY
put_macro $east_range $queue_east $range_y R0

foreach bank {0 1 2 3} orientation {MY R0 MY R0} {
  put_macro [lindex $macros(tag_bank) $bank] $bank_x($bank) $bank_y $orientation
}

lassign $macros(drain) drain_high drain_low
put_macro $drain_low $drain_west $drain_y MY
put_macro $drain_high $drain_east $drain_y R0

# Keep the channel mouths open
# Global placement packs the ends of a channel, and global routing then overflows where the
# lanes leave it. Soft blockages keep the first rows at each inner end free until legalization.
set mouth 2.16
proc soft_blockage {x0 y0 x1 y1} {
  lassign [core_origin] core_x core_y micron
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round(($core_x + $x0) * $micron)}] [expr {round(($core_y + $y0) * $micron)}] \
    [expr {round(($core_x + $x1) * $micron)}] [expr {round(($core_y + $y1) * $micron)}]]
  $blockage setSoft
}
set bank_top [expr {$bank_y + $bank_height}]
foreach left {0 2} {
  set x0 [expr {$bank_x($left) + $bank_width}]
  set x1 $bank_x([expr {$left + 1}])
  soft_blockage $x0 $bank_y $x1 [expr {$bank_y + $mouth}]
  soft_blockage $x0 [expr {$bank_top - $mouth}] $x1 $bank_top
}
soft_blockage [expr {$drain_west + $bank_width}] $drain_y $drain_east [expr {$drain_y + $mouth}]
soft_blockage [expr {$queue_west + $queue_width}] $queue_y $queue_east [expr {$queue_y + $mouth}]
soft_blockage [expr {$queue_west + $range_width}] [expr {$range_y + $range_height - $mouth}] $queue_east [expr {$range_y + $range_height}]

# Check the macros
source [file join [file dirname [info script]] checks.tcl]
check_macros

# Pins
source [file join [file dirname [info script]] pins.tcl]
