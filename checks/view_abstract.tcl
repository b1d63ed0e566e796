# Abstract against the routed block

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "view_abstract: no $name given"
    puts "CHECK view_abstract FAIL no_input"
    exit 1
  }
  return $::env($name)
}

set abstract [setting VIEW_ABSTRACT]
set database [setting VIEW_ODB]
set netlist [setting VIEW_NETLIST]
foreach file [list $abstract $database $netlist] {
  if {![file exists $file]} {
    puts "view_abstract: $file not found"
    puts "CHECK view_abstract FAIL no_input"
    exit 1
  }
}

set failed {}
proc result {name verdict figure} {
  global failed
  puts "view_abstract: $verdict $name: $figure"
  if {$verdict ne "PASS"} {
    lappend failed $name
  }
}

# List the netlist's ports, one name a bit
set ports {}
set input [open $netlist r]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line]} break
  if {[regexp {^\s*(input|output|inout)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?([A-Za-z0-9_]+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
close $input
puts "view_abstract: [llength $ports] port bits in $netlist"

# Read the routed block and the abstract
puts "view_abstract: reading $database"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
puts "view_abstract: reading $abstract"
read_lef -library $abstract
set master [[ord::get_db] findMaster tme]
if {$master eq "NULL"} {
  puts "view_abstract: $abstract holds no macro tme"
  puts "CHECK view_abstract FAIL no_macro"
  exit 1
}

# Name the edges that a box touches
proc edges {box} {
  global width height
  set found {}
  if {[$box xMin] == 0} { lappend found west }
  if {[$box xMax] == $width} { lappend found east }
  if {[$box yMin] == 0} { lappend found south }
  if {[$box yMax] == $height} { lappend found north }
  return $found
}
proc shape {box} {
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Compare the size
set size "[$master getWidth] x [$master getHeight], die $width x $height"
result "size equals the die" [expr {[$master getWidth] == $width && [$master getHeight] == $height ? "PASS" : "FAIL"}] $size

# Collect the shapes of the block's pins and the abstract's pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend routed [$bterm getName] [shape $box]
    }
  }
}
foreach mterm [$master getMTerms] {
  dict set kinds [$mterm getName] [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend drawn [$mterm getName] [shape $box]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict lappend sides [$mterm getName] {*}[edges $box]
      }
    }
  }
}

# Compare the signal pins with the netlist's ports
set signals [lsort [lmap name [dict keys $kinds] { expr {[dict get $kinds $name] in {POWER GROUND} ? [continue] : $name} }]]
set missing [lmap port $ports { expr {$port in $signals ? [continue] : $port} }]
set extra [lmap name $signals { expr {$name in $ports ? [continue] : $name} }]
set figure "[llength $signals] signal pins for [llength $ports] ports"
if {[llength $missing]} { append figure ", missing [lrange $missing 0 4]" }
if {[llength $extra]} { append figure ", extra [lrange $extra 0 4]" }
result "signal pins are the netlist's ports" [expr {[llength $missing] + [llength $extra] == 0 ? "PASS" : "FAIL"}] $figure

# Compare each signal pin's layer and shape with the routed block's
set moved {}
set counts {}
foreach name $signals {
  if {![dict exists $routed $name] || [lsort [dict get $drawn $name]] ne [lsort [dict get $routed $name]]} {
    lappend moved $name
    continue
  }
  set side [lindex [dict get $sides $name] 0]
  set layer [lindex [dict get $drawn $name] 0 0]
  dict incr counts "$side $layer"
}
set figure [join [lmap {key count} $counts { format "%s %d" $key $count }] ", "]
if {[llength $moved]} { set figure "[llength $moved] differ ([lrange $moved 0 4]); $figure" }
result "pins on the routed block's edges and layers" [expr {[llength $moved] ? "FAIL" : "PASS"}] $figure

# Hold the supply pins to the M7 strap ends
foreach net {VDD VSS} {
  set away {}
  set shapes [expr {[dict exists $drawn $net] ? [dict get $drawn $net] : {}}]
  set ends [expr {[dict exists $routed $net] ? [dict get $routed $net] : {}}]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set edge [expr {$y0 == 0 ? "south" : ($y1 == $height ? "north" : "")}]
    if {$layer ne "M7" || $edge eq "" || $shape ni $ends} {
      lappend away $shape
    }
  }
  set figure "[llength $shapes] pins for [llength $ends] strap ends"
  if {[llength $away]} { append figure ", away from them: [lrange $away 0 2]" }
  result "$net pins only at the M7 strap ends" \
    [expr {![llength $away] && [llength $shapes] == [llength $ends] && [llength $ends] ? "PASS" : "FAIL"}] $figure
}

# Hold the obstructions to the whole block on M1 to M7
set open {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 \
        && [$box xMax] >= $width && [$box yMax] >= $height} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open $layer
  }
}
result "obstructions cover the block on M1 to M7" [expr {[llength $open] ? "FAIL" : "PASS"}] \
  [expr {[llength $open] ? "open on $open" : "seven layers"}]

if {[llength $failed]} {
  puts "CHECK view_abstract FAIL [join $failed {; }]"
  exit 1
}
puts "CHECK view_abstract PASS"
