# Antenna repair after global routing

# Check and repair with a margin
# The margin keeps the rule met after detailed routing moves the wires. ASAP7's technology
# LEF has no antenna rules, so the check is expected to find nothing there.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "antennas: $violations nets break the antenna rules after global routing"
if {$violations} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
  puts "antennas: $violations nets after repair"
}

# Mark the clock gates' subtrees as clock nets again
set block [ord::get_db_block]
set restored 0
foreach name $::clock_nets_as_signal {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setSigType CLOCK
    incr restored
  }
}
puts "antennas: $restored of [llength $::clock_nets_as_signal] clock nets marked as clock nets again"
