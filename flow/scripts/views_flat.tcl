# Flat timing of the routed block and its integration constraints

source [file join [file dirname [info script]] views_libraries.tcl]
source [file join [file dirname [info script]] views_paths.tcl]

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_ODB)
set spef $::env(VIEWS_SPEF)
set root $::env(VIEWS_ROOT)
set variant $::env(VIEWS_VARIANT)
set table_file $::env(VIEWS_FLAT_TABLE)
set sdc_file $::env(VIEWS_INTEGRATION_SDC)

# Load one corner
puts "views: flat timing of $mode at $corner from $database"
suppress_message STA 1212
views_read_libraries $corner
read_db $database
read_spef $spef

# Read the mode's constraints
set ::clock_tree_built 1
cd $root
foreach file $::env(VIEWS_SDC) {
  source $file
}
set_propagated_clock [all_clocks]
read_spef $spef

# Write the slack of each interface
# The second pass leaves out the common-path credit that the reference registers give
# cfg_clk, which a top that launches from its own registers cannot take.
set interfaces {cmd wr tex cfg scan}
foreach credit {1 0} {
  set sta_crpr_enabled $credit
  foreach prefix $interfaces {
    foreach direction {input output} {
      set ports [interface_ports $prefix $direction]
      foreach side {max min} {
        set worst($credit,$prefix,$direction,$side) [worst_path $side $direction $ports]
      }
    }
  }
}
set sta_crpr_enabled 1
set table [open $table_file w]
foreach prefix $interfaces {
  foreach direction {input output} {
    foreach side {max min} {
      lassign $worst(1,$prefix,$direction,$side) slack pin
      lassign $worst(0,$prefix,$direction,$side) bare
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      puts $table [join [list slack $prefix $direction $check $slack $bare $pin] \t]
      puts [format "views: %-5s %-6s %-5s %9s ps (%9s ps without credit)  %s" $prefix $direction $check $slack $bare $pin]
    }
  }
}

# Write the slew at each input
# The model is written without port drivers, and these slews stand in for them.
foreach port [all_inputs] {
  set line [list slew [get_full_name $port]]
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend line [format %.2f [get_property $port $property]]
  }
  puts $table [join $line \t]
}

# Measure the insertion of each clock
# The mean is the one that the port budgets count from. The reference register is the one
# that the SDC chose, and its early and late arrival carry the corner's derate.
set insertion {}
foreach clock [lsort [names [all_clocks]]] {
  lassign [::clock_arrival::measure $clock] name pins means
  set values {}
  dict for {pin corners} $pins {
    foreach {scene time} $corners {
      lappend values [expr {$time * 1e12}]
    }
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set reference [lindex [at_mean_arrival $clock] end]
  set vertex [lindex [$reference vertices] 0]
  foreach side {min max} {
    set arrival($side) ""
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key label scene edge
      if {$label eq $clock && $edge eq "rise"} {
        set arrival($side) [expr {$time * 1e12}]
      }
    }
  }
  set line [list clock $clock [format %.1f $mean] [format %.1f [lindex $values 0]] [format %.1f [lindex $values end]] \
    [llength $values] [format %.1f $arrival(min)] [format %.1f $arrival(max)] [get_full_name $reference]]
  puts $table [join $line \t]
  puts "views: $clock insertion mean [format %.1f $mean] ps over [llength $values] registers,\
    [format %.1f [lindex $values 0]] to [format %.1f [lindex $values end]] ps"
  dict set insertion $clock [list $mean $arrival(min) $arrival(max)]
}

# Measure the clock at the clk pin, behind its driver
# The driver's delay shows at the loads of the clk net, so the figure is taken at the load
# nearest the pin, whose wire adds next to nothing. The wires to the other loads are in the
# model's arcs.
set early ""
set late ""
foreach load [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set vertex [lindex [$load vertices] 0]
  set load_arrival {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq "clk"} {
        dict set load_arrival $side [expr {$time * 1e12}]
      }
    }
  }
  if {[dict size $load_arrival] == 2 && ($late eq "" || [dict get $load_arrival max] < $late)} {
    set early [dict get $load_arrival min]
    set late [dict get $load_arrival max]
  }
}
set clock_pin [dict create arrival_min_rise [format %.2f $early] arrival_max_rise [format %.2f $late]]
foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
  dict set clock_pin $property [format %.2f [get_property [get_ports clk] $property]]
}
puts $table [join [concat clock_pin [dict values $clock_pin]] \t]
puts "views: clk pin arrival [dict get $clock_pin arrival_min_rise] to [dict get $clock_pin arrival_max_rise] ps"
close $table

# Port budgets of the mode, by clock
# Each entry: clock, budget in ps, input ports, output ports.
if {$mode eq "func"} {
  set budgets [list \
    [list clk 530 {rst_n cmd_valid cmd_queue cmd_data[*] scan_en scan_in[*]} {cmd_ready cfg_phase scan_out[*]}] \
    [list clk 470 [names [interface_ports wr input]] [names [interface_ports wr output]]] \
    [list clk 640 [names [interface_ports tex input]] [names [interface_ports tex output]]] \
    [list cfg_clk 1180 [names [interface_ports cfg input]] \
      [lsearch -all -inline -not [names [interface_ports cfg output]] cfg_phase]]]
} else {
  set inputs [lsearch -all -inline -not [names [all_inputs]] clk]
  set budgets [list [list clk 4000 $inputs [names [all_outputs]]]]
}

# Write the integration constraints
set period [get_property [get_clocks clk] period]
set sdc [open $sdc_file w]
puts $sdc "# Generated by make views (flow/scripts/views_flat.tcl) from the $variant routed block: tme $mode mode at [string toupper $corner]"
puts $sdc ""
puts $sdc "# clock at the clk pin"
puts $sdc "create_clock -name clk -period [format %.0f $period] \[get_ports clk\]"
puts $sdc "set_clock_uncertainty -setup 35 \[get_clocks clk\]"
puts $sdc "set_clock_uncertainty -hold 10 \[get_clocks clk\]"
if {$mode eq "func"} {
  puts $sdc "set_case_analysis 0 \[get_ports scan_en\]"
} else {
  puts $sdc "set_case_analysis 1 \[get_ports scan_en\]"
}
puts $sdc ""
puts $sdc "# clock driver"
puts $sdc "# The block was timed with BUFx2_ASAP7_75t_R driving clk. Its delay and slew at this corner"
puts $sdc "# stand here for it, so that a top can set its own clock driver in their place."
puts $sdc "set_clock_latency -source -early [dict get $clock_pin arrival_min_rise] \[get_clocks clk\]"
puts $sdc "set_clock_latency -source -late [dict get $clock_pin arrival_max_rise] \[get_clocks clk\]"
foreach side {min max} {
  foreach edge {rise fall} {
    puts $sdc "set_input_transition -$side -$edge [dict get $clock_pin slew_${side}_$edge] \[get_ports clk\]"
  }
}
puts $sdc ""
puts $sdc "# insertion from the clk pin to the registers, ps"
dict for {clock figures} $insertion {
  lassign $figures mean early late
  puts $sdc "#   $clock mean [format %.1f $mean], reference register early [format %.1f $early] and late [format %.1f $late]"
}
puts $sdc ""
puts $sdc "# The timing models hold the block's 5% derates, and 10% on the SRAMs, so the tme"
puts $sdc "# instance takes no derate of its own."
puts $sdc ""
puts $sdc "# port drivers and loads"
puts $sdc "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]"
puts $sdc "set_load 5 \[all_inputs\]"
puts $sdc "set_load 5 \[all_outputs\]"
puts $sdc ""
puts $sdc "# port budgets"
puts $sdc "# Each budget counts from the block's mean clock arrival, so the delays below hold the"
puts $sdc "# reference register's late arrival for maximum delays and its early arrival for minimum ones."
puts $sdc "# Those arrivals include the clock driver, so the delays include the source latency."
foreach entry $budgets {
  lassign $entry clock budget inputs outputs
  lassign [dict get $insertion $clock] mean early late
  set inputs [bus_patterns $inputs]
  set outputs [bus_patterns $outputs]
  set in_ports "\[get_ports {$inputs}\]"
  set out_ports "\[get_ports {$outputs}\]"
  if {[llength $inputs]} {
    puts $sdc "set_input_delay -clock clk -source_latency_included -max [format %.1f [expr {$budget + $late}]] $in_ports"
    puts $sdc "set_input_delay -clock clk -source_latency_included -min [format %.1f $early] $in_ports"
  }
  if {[llength $outputs]} {
    puts $sdc "set_output_delay -clock clk -source_latency_included -max [format %.1f [expr {$budget - $late}]] $out_ports"
    puts $sdc "set_output_delay -clock clk -source_latency_included -min [format %.1f [expr {-$early}]] $out_ports"
  }
  if {$clock eq "cfg_clk"} {
    puts $sdc "# The AXI4-Lite ports run on cfg_clk, which rises on every second clk edge, so their"
    puts $sdc "# paths span two clk cycles. The partition keeps them so by advancing its master only"
    puts $sdc "# in cycles with cfg_phase high."
    foreach {ports direction} [list $inputs -from $outputs -to] {
      if {[llength $ports]} {
        puts $sdc "set_multicycle_path 2 -setup $direction \[get_ports {$ports}\]"
        puts $sdc "set_multicycle_path 1 -hold $direction \[get_ports {$ports}\]"
      }
    }
  }
}
close $sdc
puts "views: wrote $table_file and $sdc_file"
