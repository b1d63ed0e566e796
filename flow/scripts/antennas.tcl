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
