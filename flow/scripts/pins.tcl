# Pin placement

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $micron}]
set die_height [expr {[$die dy] / $micron}]

# Track grids from make_tracks: offset and pitch in um
array set ::pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M7 {0.016 0.064}}

# Place a row of pins along one edge
# Pins go on every step-th track of the layer, starting at the track nearest to start (um).
proc place_pin_row {names edge layer start step} {
  lassign $::pin_tracks($layer) offset pitch
  set die [[ord::get_db_block] getDieArea]
  set die_width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set die_height [expr {[$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set length 0.24
  set index [expr {round(($start - $offset) / $pitch)}]
  foreach name $names {
    set along [expr {$offset + $index * $pitch}]
    switch $edge {
      south { set location [list $along 0.0]; set size [list $width $length] }
      north { set location [list $along $die_height]; set size [list $width $length] }
      west { set location [list 0.0 $along]; set size [list $length $width] }
      east { set location [list $die_width $along]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index $step
  }
}

# Names of a bus, lowest bit first
proc bus_bits {name width {low 0}} {
  set bits {}
  for {set bit $low} {$bit < $low + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Texture links
# The hit slice of bank b serves only the links with c[1:0] = b, so those four links sit
# under bank b, each link's pins together.
set step 2
foreach bank {0 1 2 3} {
  set inst [$block findInst [lindex [tme_macros tag_bank] $bank]]
  set left [expr {[[$inst getBBox] xMin] / $micron}]
  set names {}
  foreach link [list $bank [expr {$bank + 4}] [expr {$bank + 8}] [expr {$bank + 12}]] {
    lappend names "tex_rpt_valid\[$link\]" "tex_rpt_ready\[$link\]" "tex_rpt_evict\[$link\]"
    lappend names {*}[bus_bits tex_rpt_entry 7 [expr {7 * $link}]]
    lappend names {*}[bus_bits tex_rpt_tag 31 [expr {31 * $link}]]
    lappend names "tex_ret_valid\[$link\]" {*}[bus_bits tex_ret_ctx 4 [expr {4 * $link}]]
    lappend names "tex_inv_valid\[$link\]" {*}[bus_bits tex_inv_group 4 [expr {4 * $link}]]
    lappend names {*}[bus_bits tex_inv_mask 8 [expr {8 * $link}]]
  }
  set span [expr {[llength $names] * $step * [lindex $::pin_tracks(M5) 1]}]
  set bank_width [expr {[[$inst getBBox] getDX] / $micron}]
  if {$span > $bank_width} {
    error "pins: [llength $names] texture pins need $span um, wider than bank $bank"
  }
  place_pin_row $names south M5 [expr {$left + ($bank_width - $span) / 2.0}] $step
  puts "pins: links of bank $bank placed under [$inst getName]"
}

# Write link
# The beats leave from registers at the top of the drain channel, so the pins are centred over it.
lassign [tme_macros drain] drain_high drain_low
set channel_left [expr {[[[$block findInst $drain_low] getBBox] xMax] / $micron}]
set channel_right [expr {[[[$block findInst $drain_high] getBBox] xMin] / $micron}]
set names [list wr_valid wr_ready {*}[bus_bits wr_addr 35]]
for {set byte 0} {$byte < 32} {incr byte} {
  lappend names "wr_be\[$byte\]" {*}[bus_bits wr_data 8 [expr {8 * $byte}]]
}
set step 3
set span [expr {[llength $names] * $step * [lindex $::pin_tracks(M5) 1]}]
place_pin_row $names north M5 [expr {($channel_left + $channel_right - $span) / 2.0}] $step
puts "pins: write link centred over the drain channel"

# Clock
# The clock enters at the middle of the north edge on M7, on a pin five minimum widths wide.
set clock_x [expr {[lindex $::pin_tracks(M7) 0] + round(($die_width / 2.0 - [lindex $::pin_tracks(M7) 0]) / [lindex $::pin_tracks(M7) 1]) * [lindex $::pin_tracks(M7) 1]}]
place_pin -pin_name clk -layer M7 -location [list $clock_x $die_height] -pin_size {0.16 0.48} -force_to_die_boundary
puts "pins: clk on M7 at x = $clock_x"

# Command link
# Its pins face the intake channel between the command queues in the north-west.
set queue [$block findInst [lindex [tme_macros command_queue] 0]]
set queue_middle [expr {([[$queue getBBox] yMin] + [[$queue getBBox] yMax]) / 2.0 / $micron}]
set names [list cmd_valid cmd_ready cmd_queue {*}[bus_bits cmd_data 128]]
set step 3
set span [expr {[llength $names] * $step * [lindex $::pin_tracks(M4) 1]}]
place_pin_row $names west M4 [expr {$queue_middle - $span / 2.0}] $step
puts "pins: command link beside [$queue getName]"

# Reset and divider phase at mid-height
place_pin_row {rst_n cfg_phase} west M4 [expr {$die_height / 2.0}] 8

# AXI4-Lite
# The configuration band runs along the whole west edge. Its pins sit in the south half.
set names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match cfg_* $name] && $name ne "cfg_phase"} {
    lappend names $name
  }
}
set names [lsort -dictionary $names]
set span [expr {[llength $names] * $step * [lindex $::pin_tracks(M4) 1]}]
place_pin_row $names west M4 [expr {$die_height / 4.0 - $span / 2.0}] $step
puts "pins: [llength $names] AXI4-Lite pins in the south-west"

# Scan
set names [list scan_en {*}[bus_bits scan_in 8] {*}[bus_bits scan_out 8]]
set step 4
set span [expr {[llength $names] * $step * [lindex $::pin_tracks(M4) 1]}]
place_pin_row $names east M4 [expr {($die_height - $span) / 2.0}] $step
puts "pins: scan on the east edge"

# Every port must have a place
set missing {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: [llength $missing] ports have no pin: [lrange $missing 0 9]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
