# Timing model against the flat block

source [file join [file dirname [info script]] .. flow scripts views_paths.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "view_timing: no $name given"
    puts "CHECK view_timing FAIL no_input"
    exit 1
  }
  return $::env($name)
}

set model [setting VIEW_MODEL]
set early_model [setting VIEW_EARLY_MODEL]
set reading [setting VIEW_READ]
set netlist [setting VIEW_NETLIST]
set sdc [setting VIEW_SDC]
set flat [setting VIEW_FLAT]
set platform [setting VIEW_PLATFORM]
set corner [setting VIEW_CORNER]
set work [setting VIEW_WORK]
set tolerance 5.0
foreach file [list $model $early_model $netlist $sdc $flat] {
  if {![file exists $file]} {
    puts "view_timing: $file not found"
    puts "CHECK view_timing FAIL no_input"
    exit 1
  }
}
file mkdir $work

# Read the flat block's slacks
set reference {}
set input [open $flat r]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack"} {
    lassign $fields - prefix direction check slack bare pin
    dict set reference "$prefix $direction $check" [list $slack $bare $pin]
  }
}
close $input
if {[dict size $reference] != 20} {
  puts "view_timing: $flat holds [dict size $reference] slacks, not 20"
  puts "CHECK view_timing FAIL no_reference"
  exit 1
}

# Write a top that holds the model in place of the block
# The ports are the routed netlist's own, so the top sees the same names and widths.
set declarations {}
set connections {}
set input [open $netlist r]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line]} break
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z0-9_]+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
}
close $input
puts "view_timing: [llength $connections] ports from $netlist"
if {![llength $connections]} {
  puts "CHECK view_timing FAIL no_ports"
  exit 1
}
set top $work/tme_model_top.v
set output [open $top w]
puts $output "module tme_model_top ([join [lmap connection $connections { regsub {^\.([A-Za-z0-9_]+).*} $connection {\1} }] {, }]);"
puts $output [join $declarations \n]
puts $output "  tme u_tme ([join $connections {, }]);"
puts $output "endmodule"
close $output

# Read the models and the port drivers of their corner
# The late model serves setup and the early one hold, read as the integration notes say.
# A plain read of both, as a corner's list of libraries does, is kept for the bad cases.
set tag [string toupper $corner]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
switch $reading {
  pair {
    puts "view_timing: reading $model with -max and $early_model with -min"
    read_liberty -max $model
    read_liberty -min $early_model
  }
  plain {
    puts "view_timing: reading $model, then $early_model, plainly"
    read_liberty $model
    read_liberty $early_model
  }
  plain_reversed {
    puts "view_timing: reading $early_model, then $model, plainly"
    read_liberty $early_model
    read_liberty $model
  }
  default {
    puts "view_timing: unknown reading $reading"
    puts "CHECK view_timing FAIL no_input"
    exit 1
  }
}
read_verilog $top
link_design tme_model_top

# Read the integration constraints
# The model holds the block's derates. The top's own drivers get the flat timing's 5%.
source $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_cells u_tme]
set_timing_derate -late 1.0 -cell_delay [get_cells u_tme]

# Compare each interface
set failed 0
set rows {}
foreach prefix {cmd wr tex cfg scan} {
  foreach direction {input output} {
    set ports [interface_ports $prefix $direction]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      lassign [worst_path $side $direction $ports] slack pin
      lassign [dict get $reference "$prefix $direction $check"] flat_slack bare_slack flat_pin

      # Choose the flat figure
      # Inputs take the figure without the common-path credit, which a top launching from its
      # own registers cannot take. Output hold takes the figure with it: there the credit falls
      # between the launching register and the reference register, and it brings the reference
      # back to its early arrival, which the integration SDC states. Without it OpenSTA
      # captures cfg_clk at the gate's late source latency.
      set against [expr {$direction eq "output" && $check eq "hold" ? $flat_slack : $bare_slack}]
      if {$slack eq "none" || $against eq "none"} {
        set difference -
        set verdict [expr {$slack eq $against ? "PASS" : "FAIL"}]
      } else {
        set difference [format %+.2f [expr {$slack - $against}]]
        set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
      }
      if {$verdict eq "FAIL"} {
        incr failed
      }
      lappend rows [list $prefix $direction $check $flat_slack $bare_slack $slack $difference $verdict]
      puts [format "view_timing: %-4s %-5s %-6s %-5s flat %9s (%9s without credit) model %9s difference %7s  %s" \
        $verdict $prefix $direction $check $flat_slack $bare_slack $slack $difference $pin]
    }
  }
}

# Keep the table for the run record
set output [open $work/[file rootname [file tail $model]].tsv w]
foreach row $rows {
  puts $output [join $row \t]
}
close $output

if {$failed} {
  puts "CHECK view_timing FAIL $failed of [llength $rows] slacks differ by more than $tolerance ps"
  exit 1
}
puts "CHECK view_timing PASS [llength $rows] slacks, setup and hold within $tolerance ps"
