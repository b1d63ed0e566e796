# Abstract with a moved pin, a missing pin and a stray supply pin

lassign $argv good bad
set input [open $good r]
set lines [split [string trimright [read $input] \n] \n]
close $input

set output [open $bad w]
set pin ""
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set pin $name
  }

  # Leave scan_out[7] out
  if {$pin eq "scan_out\[7\]"} {
    if {[regexp {^  END } $line]} {
      set pin ""
    }
    continue
  }

  # Move wr_valid from the north edge to the west edge on M4
  if {$pin eq "wr_valid"} {
    regsub {LAYER M5 ;} $line {LAYER M4 ;} line
    regsub {RECT .*;} $line {RECT  0 70.056 0.24 70.08 ;} line
  }

  # Add a VDD pin in the middle of M7
  if {$pin eq "VDD" && $line eq "  END VDD"} {
    puts $output "    PORT"
    puts $output "      LAYER M7 ;"
    puts $output "        RECT  138.508 70 139.052 71.08 ;"
    puts $output "    END"
  }
  if {[regexp {^  END } $line]} {
    set pin ""
  }
  puts $output $line
}
close $output
puts "abstract_faults: wrote $bad"
