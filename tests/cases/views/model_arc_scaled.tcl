# Timing model with one clock-to-output arc scaled

lassign $argv good bad pin factor
set input [open $good r]
set output [open $bad w]
set inside 0
set table ""
set scaled 0
while {[gets $input line] >= 0} {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
    set inside [expr {$name eq $pin}]
  }
  if {$inside && [regexp {^\s+(cell_rise|cell_fall)\(} $line]} {
    set table delay
  } elseif {[regexp {^\s+[a-z_]+\(} $line] && ![regexp {^\s+values\(} $line]} {
    set table ""
  }

  # Scale the delays of the pin's arc
  if {$table eq "delay" && [regexp {^(\s+values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    set values [lmap value [split $numbers ,] { format %.5f [expr {$value * $factor}] }]
    set line "$head[join $values ,]$tail"
    incr scaled
  }
  puts $output $line
}
close $input
close $output
if {!$scaled} {
  puts "model_arc_scaled: no delay table of $pin in $good"
  exit 1
}
puts "model_arc_scaled: scaled $scaled tables of $pin by $factor into $bad"
