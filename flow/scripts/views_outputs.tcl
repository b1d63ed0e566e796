# Clock-to-output timing of the routed block at its ports, on the ports' own wires

# Loads added at every output, in fF
# They span the model's load axis, so that each entry of the axis above a pin's own
# capacitance lies between two of them.
set output_loads {0 1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# Arrival and slew at each output for each added load, in ps
# A load set on a port drops the parasitics of its net, so they are read again after it.
# Result: a dict from {port side edge} (side max or min, edge rise or fall) to a list of
# {load arrival slew}. An output that no path reaches is left out.
proc output_port_timing {loads spef} {
  set result [dict create]
  foreach load $loads {
    set_load $load [all_outputs]
    read_spef $spef
    # A search for paths to the outputs brings the arrivals up to date (sta::find_timing
    # stops with ORD-2018 here).
    find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 1
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach side {max min} {
        foreach edge {rise fall} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
          if {$path eq "NULL"} {
            continue
          }
          set arrival [expr {[$path arrival] * 1e12}]
          set slew [get_property $port slew_${side}_$edge]
          dict lappend result [list $name $side $edge] [list $load $arrival $slew]
        }
      }
    }
  }
  return $result
}

# Linear interpolation in a list of {x y} sorted by x, extended beyond its ends
proc interpolate {points x} {
  set count [llength $points]
  for {set i 1} {$i < $count - 1} {incr i} {
    if {$x <= [lindex $points $i 0]} break
  }
  lassign [lindex $points [expr {$i - 1}]] x0 y0
  lassign [lindex $points $i] x1 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Clock-to-output tables of one arc, retimed
# Each entry of the load axis is the total capacitance on the output's net at the top: the
# pin's own capacitance, which holds the block's port wire, and the load that the top adds.
# An entry takes the arrival or slew timed with the difference added at the port. An entry
# below the pin's capacitance, which no top reaches, continues the timed values' first
# segment, so that a table read between it and the next entry follows the timed values
# rather than bending at the pin's capacitance.
# Result: the new values and, for a delay table, the written value at the pin's capacitance
# less the arrival timed with no load added.
proc retimed_values {axis values capacitance timing quantity} {
  set column [expr {$quantity eq "arrival" ? 1 : 2}]
  set points [lsort -real -index 0 [lmap entry $timing { list [lindex $entry 0] [lindex $entry $column] }]]
  set written [lmap load $axis value $values { list $load $value }]
  set at_pin [interpolate $written $capacitance]
  set unloaded [interpolate $points 0.0]
  set result {}
  foreach load $axis {
    lappend result [format %.5f [expr {max(0.0, [interpolate $points [expr {$load - $capacitance}]])}]]
  }
  return [list $result [expr {$at_pin - $unloaded}]]
}

# Rewrite the clock-to-output tables of a written model with the timing at the ports
# side: max for the late model, min for the early one.
# Result: the number of tables rewritten and the largest difference, in ps, between a written
# delay and the arrival timed with no load added, where both describe the same thing.
proc retime_model_outputs {input_file output_file timing side} {
  set input [open $input_file r]
  set lines [split [read $input] \n]
  close $input
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  set output [open $output_file w]
  set pin ""
  set capacitance ""
  set tables 0
  set largest 0.0
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set capacitance ""
    }
    regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> capacitance
    if {![regexp {^\s*timing\(\) \{} $line]} {
      puts $output $line
      continue
    }

    # Gather the timing group
    set group [list $line]
    set depth 1
    while {$depth > 0 && [incr i] < $count} {
      set line [lindex $lines $i]
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    }
    if {![llength [lsearch -all -regexp $group {^\s*timing_type : rising_edge;}]]} {
      puts $output [join $group \n]
      continue
    }
    if {$capacitance eq ""} {
      error "views: output $pin has no capacitance"
    }

    # Rewrite its four tables
    set quantity ""
    set axis {}
    set rewritten {}
    foreach line $group {
      if {[regexp {^\s*(cell|rise|fall)_?(rise|fall|transition)\(} $line -> first second]} {
        set quantity [expr {$first eq "cell" ? "arrival" : "slew"}]
        set edge [expr {$first eq "cell" ? $second : $first}]
        set key [list $pin $side $edge]
        if {![dict exists $timing $key]} {
          error "views: no $side $edge timing at output $pin"
        }
      } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
        set axis [lmap value [split $text ,] { string trim $value }]
      } elseif {[regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head text tail]} {
        set values [lmap value [split $text ,] { string trim $value }]
        if {$quantity eq "" || [llength $axis] != [llength $values]} {
          error "views: unexpected table at output $pin"
        }
        lassign [retimed_values $axis $values $capacitance [dict get $timing $key] $quantity] values difference
        set line "$head[join $values ,]$tail"
        if {$quantity eq "arrival"} {
          set largest [expr {max($largest, abs($difference))}]
        }
        incr tables
        set quantity ""
      }
      lappend rewritten $line
    }
    puts $output [join $rewritten \n]
  }
  close $output
  return [list $tables $largest]
}
