# Broken scan chain case for the ordering

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set design $root/build/flow/results/asap7/tme/base/4_cts.odb
if {[info exists ::env(SCAN_CASE_DB)] && $::env(SCAN_CASE_DB) ne ""} {
  set design $::env(SCAN_CASE_DB)
}

# Read a database with its clock tree
puts "order_broken: reading $design"
read_db $design
set block [ord::get_db_block]

# Find the middle of chain 5
# The chain list beside the database gives the order that the database holds.
set cut_chain 5
set cut_index 700
set cut_flop ""
set cut_previous ""
set file [open [file join [file dirname $design] scan_chains.txt]]
foreach line [split [read $file] "\n"] {
  lassign [split $line " "] line_chain line_index line_name
  if {$line_chain eq $cut_chain && $line_index == $cut_index - 1} {
    set cut_previous $line_name
  }
  if {$line_chain eq $cut_chain && $line_index == $cut_index} {
    set cut_flop $line_name
  }
}
close $file
if {$cut_flop eq "" || $cut_previous eq "" || [$block findInst $cut_flop] eq "NULL"} {
  puts "order_broken: FAIL no flop at position $cut_index of chain $cut_chain"
  exit 1
}

# Open its SI pin
set pin [[$block findInst $cut_flop] findITerm SI]
puts "order_broken: opening SI of $cut_flop (chain $cut_chain, position $cut_index), was on [[$pin getNet] getName]"
$pin disconnect

# Order the chains
# The script sets chain and other names at the top level, so the cut is kept in its own names.
if {![catch {source $root/flow/scripts/scan_order.tcl} message]} {
  puts "order_broken: FAIL the ordering ran through the open chain"
  exit 1
}
puts "order_broken: stopped with $message"

# Check the reason
if {![string match "scan_order: chain $cut_chain after *reaches no chain element" $message] \
    || [string first "($cut_previous)" $message] < 0} {
  puts "order_broken: FAIL the ordering did not stop behind $cut_previous"
  exit 1
}
puts "order_broken: PASS the ordering stopped at the open SI pin of chain $cut_chain"
