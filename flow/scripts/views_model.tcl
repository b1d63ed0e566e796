# Timing model of the routed block at one mode and corner

source [file join [file dirname [info script]] views_libraries.tcl]
source [file join [file dirname [info script]] views_outputs.tcl]

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_ODB)
set spef $::env(VIEWS_SPEF)
set root $::env(VIEWS_ROOT)
set variant $::env(VIEWS_VARIANT)
set model_file $::env(VIEWS_MODEL)
set early_file $::env(VIEWS_EARLY_MODEL)
set work $::env(VIEWS_WORK)
file mkdir $work

# Load one corner
# With several corners loaded, each view gets the slow corner's clock-to-output.
puts "views: timing model of $mode at $corner from $database"
suppress_message STA 1212
views_read_libraries $corner
read_db $database
read_spef $spef

# Read the mode's constraints without port drivers and loads
# write_timing_model counts the clock port's driver into every arc, and the top counts its
# own driver again. The output loads would be counted twice as well, once in the delays and
# once in the model's load tables.
foreach command {set_driving_cell set_load} {
  rename $command views_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
cd $root
foreach file $::env(VIEWS_SDC) {
  source $file
}
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename views_$command $command
}
set_propagated_clock [all_clocks]

# Give each input the slew of its driver in the flat timing
set input [open $::env(VIEWS_FLAT_TABLE) r]
set slews 0
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slew"} continue
  lassign $fields - port max_rise max_fall min_rise min_fall
  set object [get_ports $port]
  set_input_transition -rise -max $max_rise $object
  set_input_transition -fall -max $max_fall $object
  set_input_transition -rise -min $min_rise $object
  set_input_transition -fall -min $min_fall $object
  incr slews
}
close $input
puts "views: $slews input slews from $::env(VIEWS_FLAT_TABLE)"
if {$slews != [llength [all_inputs]]} {
  error "views: $slews slews for [llength [all_inputs]] inputs"
}
read_spef $spef

# Time each output on its own wire
# write_timing_model gives an output its driver's own load table, with the wire from the
# driver to the port lumped onto the pin, so the delay and slew that a load at the port adds
# through the wire's resistance are missing from the model. On a resistive port wire of
# several kiloohms that is over 15 ps at FF. The block is therefore timed here with each load
# of the list at every output, derated as the SDC says, and the arrival and slew at each port
# replace the clock-to-output tables of both models, after the models are written below.
# The outputs are timed with cfg_clk still defined, since OpenSTA stops with ORD-2018 on a
# search for early paths once it is deleted. Its registers' outputs arrive at the same time
# from either clock, as the comparison with the written models below shows.
puts "views: timing the outputs at [llength $output_loads] loads"
set output_timing [output_port_timing $output_loads $spef]
set_load 0 [all_outputs]
read_spef $spef
puts "views: [llength [lsort -unique [lmap key [dict keys $output_timing] { lindex $key 0 }]]] outputs timed"

# Clock the configuration registers by clk through their gate
# A model arc can only refer to a clock port, and cfg_clk starts inside the block. Its
# registers keep the same latency, and the AXI4-Lite ports' two-cycle span is stated at the top.
if {[llength [get_clocks -quiet cfg_clk]]} {
  delete_generated_clock [get_clocks cfg_clk]
}

# Write the delays without derates
set raw_sdf $work/tme_${mode}_$corner.sdf
set derated_sdf $work/tme_${mode}_${corner}_derated.sdf
puts "views: writing $raw_sdf"
write_sdf -digits 6 -no_timestamp $raw_sdf

# Derate the delays of an SDF file
# write_timing_model sets the derates aside, so the model would hold nominal delays. The
# SDF gets the SDC's derates instead: 5% early and late on every cell and wire, 10% on the
# SRAMs, and timing checks stay as they are. With early_only set, every slot of a delay
# takes the early value, so that the late paths of the session are the early ones.
proc derate_sdf {raw derated early_only} {
  set input [open $raw r]
  set output [open $derated w]
  set factors {0.95 1.05}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*\(CELLTYPE "([^"]*)"} $line -> cell_type]} {
      set factors [expr {[string match fakeram* $cell_type] ? {0.90 1.10} : {0.95 1.05}}]
    }
    if {[string first "(IOPATH" $line] >= 0 || [string first "(INTERCONNECT" $line] >= 0} {
      set wire [expr {[string first "(INTERCONNECT" $line] >= 0}]
      lassign [expr {$wire ? {0.95 1.05} : $factors}] early late
      set result ""
      set start 0
      foreach {whole low typical high} [regexp -all -inline -indices {\(([-0-9.eE]*):([-0-9.eE]*):([-0-9.eE]*)\)} $line] {
        append result [string range $line $start [expr {[lindex $whole 0] - 1}]]
        set values {}
        foreach range [list $low $typical $high] factor [list $early 1.0 $late] {
          if {$early_only} {
            set range $low
            set factor $early
          }
          set value [string range $line {*}$range]
          lappend values [expr {$value eq "" ? "" : [format %.6g [expr {$value * $factor}]]}]
        }
        append result "([join $values :])"
        set start [expr {[lindex $whole 1] + 1}]
      }
      set line "$result[string range $line $start end]"
    }
    puts $output $line
  }
  close $input
  close $output
}

puts "views: derating $derated_sdf"
derate_sdf $raw_sdf $derated_sdf 0

# Time with the derated delays
unset_timing_derate
read_sdf $derated_sdf

# Write the late model
set library tme_${mode}_$corner
set written $work/$library.lib
write_timing_model -library_name $library -cell_name tme $written

# Give its outputs the timing at the ports
# The written delay at a pin's own capacitance and the arrival timed with no load added count
# the same path with the same derates, so they must agree.
set retimed $work/${library}_retimed.lib
lassign [retime_model_outputs $written $retimed $output_timing max] tables difference
puts "views: $tables late clock-to-output tables retimed, written and timed delays [format %.2f $difference] ps apart at most"
if {$difference > 2.0} {
  error "views: the written late model and the timed outputs differ by [format %.2f $difference] ps"
}

# Mark the model as generated
set output [open $model_file w]
puts $output "/* Generated by make views (flow/scripts/views_model.tcl) from the $variant routed block: $mode mode at [string toupper $corner] */"
set input [open $retimed r]
fcopy $input $output
close $input
close $output
puts "views: wrote $model_file"

# Time with the early delays alone
# write_timing_model keeps one clock-to-output delay, the latest. Every output leaves from a
# register, so one path reaches it, and with the early delay in every slot the latest delay
# of that path is its early one.
set early_sdf $work/tme_${mode}_${corner}_early.sdf
puts "views: early delays into $early_sdf"
derate_sdf $raw_sdf $early_sdf 1
read_sdf $early_sdf
set early_written $work/${library}_early_arcs.lib
write_timing_model -library_name ${library}_early -cell_name tme $early_written

# Split a written model into its lines and the timing groups of its pins
# Result: a list of items, each {line TEXT} or {group PIN LINES}.
proc model_items {file} {
  set items {}
  set input [open $file r]
  set pin ""
  set depth 0
  set group {}
  while {[gets $input line] >= 0} {
    regexp {^    pin\("([^"]+)"\)} $line -> pin
    if {$pin ne "" && $depth == 0 && [regexp {^      timing\(\) \{} $line]} {
      set depth 1
      set group [list $line]
    } elseif {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        lappend items [list group $pin $group]
      }
    } else {
      lappend items [list line $line]
    }
  }
  close $input
  return $items
}

# Fields of a timing group
proc group_field {group name} {
  set found [lsearch -inline -regexp $group "^ +$name : "]
  return [string trim [lindex [split $found :] 1] " ;\""]
}

# Write the early model
# It is the late model with each clock-to-output arc taken from the early timing, so its
# setup and hold constraints are those of the late model, which OpenSTA's hold checks take
# from the library read with -min.
set early_groups {}
set expected 0
foreach item [model_items $early_written] {
  if {[lindex $item 0] eq "group"} {
    lassign $item - pin group
    dict lappend early_groups $pin $group
    incr expected [expr {[group_field $group timing_type] eq "rising_edge"}]
  }
}
set early_arcs $work/${library}_early_late_checks.lib
set output [open $early_arcs w]
puts $output "/* Generated by make views (flow/scripts/views_model.tcl) from the $variant routed block: $mode mode at [string toupper $corner], early clock-to-output */"
set index {}
set replaced 0
foreach item [model_items $written] {
  if {[lindex $item 0] eq "line"} {
    set line [lindex $item 1]
    if {[regexp {^library \(([^)]+)\)} $line -> name]} {
      set line "library (${name}_early) \{"
    }
    puts $output $line
    continue
  }
  lassign $item - pin group
  dict incr index $pin
  set early_group [lindex [dict get $early_groups $pin] [dict get $index $pin]-1]
  if {[group_field $group timing_type] eq "rising_edge"} {
    if {[group_field $early_group timing_type] ne "rising_edge"
        || [group_field $early_group related_pin] ne [group_field $group related_pin]} {
      error "views: the early timing has no matching arc for $pin"
    }
    set group $early_group
    incr replaced
  }
  puts $output [join $group \n]
}
close $output
if {$replaced != $expected} {
  error "views: $replaced clock-to-output arcs replaced of the $expected in the early timing"
}
lassign [retime_model_outputs $early_arcs $early_file $output_timing min] tables difference
puts "views: $tables early clock-to-output tables retimed, written and timed delays [format %.2f $difference] ps apart at most"
if {$difference > 2.0} {
  error "views: the written early model and the timed outputs differ by [format %.2f $difference] ps"
}
puts "views: wrote $early_file with $replaced early clock-to-output arcs"
