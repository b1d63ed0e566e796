# Broken scan chain case

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set design $root/build/flow/results/asap7/tme/base/3_3_place_gp.odb
if {[info exists ::env(SCAN_CASE_DB)] && $::env(SCAN_CASE_DB) ne ""} {
  set design $::env(SCAN_CASE_DB)
}

# Stitch a placed database
puts "stitch_broken: stitching $design"
read_db $design
source $root/flow/scripts/scan_stitch.tcl

# Cut the cfg_clk chain after its segment
# scan_out of that chain is moved onto the last cfg_clk register, and the exit latch and the
# core registers behind it are left hanging.
set chain_of_latch ""
set file [open [file join $::env(RESULTS_DIR) scan_chains.txt]]
foreach line [split [read $file] "\n"] {
  set fields [split $line " "]
  if {[lindex $fields 2] eq "scan_lockup_exit"} {
    set chain_of_latch [lindex $fields 0]
  }
}
close $file
if {$chain_of_latch eq ""} {
  puts "stitch_broken: FAIL the chain list names no exit latch"
  exit 1
}
set latch [$block findInst scan_lockup_exit]
set segment_end [[$latch findITerm D] getNet]
[$latch findITerm D] disconnect
set output_buffer [$block findInst "scan_out_buffer_$chain_of_latch"]
[$output_buffer findITerm A] disconnect
[$output_buffer findITerm A] connect $segment_end
puts "stitch_broken: scan_out\[$chain_of_latch\] now leaves from the last cfg_clk register"

# Check the cut chains
set faults [scan_check_chains $block $chain_count $cfg_flops $total [list $port_x $port_y] \
  [file join $::env(RESULTS_DIR) scan_chains_broken.txt]]
foreach fault $faults {
  puts "stitch_broken: found $fault"
}
set missed {}
foreach expected {"ends on a cfg_clk register" "on no chain" "from the mean" "fenced segments"} {
  if {[lsearch -glob $faults "*$expected*"] < 0} {
    lappend missed $expected
  }
}
if {[llength $missed]} {
  puts "stitch_broken: FAIL the check missed: [join $missed {, }]"
  exit 1
}
puts "stitch_broken: PASS the check found all [llength $faults] faults of the cut chain"
