# Clock-to-output timing read back from a timing model, with an offset
#
# Usage: tclsh retime_offset.tcl MODEL OFFSET OUTPUT
# For every clock-to-output arc of MODEL, the arrival and slew that the model itself gives at
# each load of the retiming's list, with OFFSET ps added to every arrival, go through
# retime_model_outputs into OUTPUT. It prints the largest difference between the written and
# the timed delays at a pin's capacitance, the figure that make views holds to 2 ps.

lassign $argv model offset output_file
source [file join [file dirname [info script]] .. .. .. flow scripts views_outputs.tcl]

# Read the model's clock-to-output tables
set input [open $model r]
set lines [split [read $input] \n]
close $input
set pin ""
set capacitance ""
set depth 0
set timing [dict create]
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set capacitance ""
  }
  regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> capacitance
  if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
    set depth 1
    set rising 0
    continue
  }
  if {$depth == 0} continue
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {[regexp {^\s*timing_type : rising_edge;} $line]} {
    set rising 1
  } elseif {[regexp {^\s*(cell|rise|fall)_?(rise|fall|transition)\(} $line -> first second]} {
    set quantity [expr {$first eq "cell" ? "arrival" : "slew"}]
    set edge [expr {$first eq "cell" ? $second : $first}]
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
    set axis [lmap value [split $text ,] { string trim $value }]
  } elseif {$rising && [regexp {^\s*values\("([^"]*)"\)} $line -> text]} {
    set points [lmap load $axis value [split $text ,] { list $load [string trim $value] }]
    dict set read $pin $edge $quantity [lmap load $output_loads { interpolate $points [expr {$capacitance + $load}] }]
  }
}
dict for {name edges} $read {
  dict for {edge quantities} $edges {
    set entries [lmap load $output_loads arrival [dict get $quantities arrival] slew [dict get $quantities slew] {
      list $load [expr {$arrival + $offset}] $slew
    }]
    dict set timing [list $name max $edge] $entries
  }
}
puts "retime_offset: [dict size $read] outputs read from $model, arrivals moved by $offset ps"

lassign [retime_model_outputs $model $output_file $timing max] tables difference
puts "retime_offset: $tables tables retimed, written and timed delays [format %.2f $difference] ps apart at most"
