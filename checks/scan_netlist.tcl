# Scan chains and netlist for the shift simulation

source [file join [file dirname [info script]] scan_trace.tcl]

set work $::env(SCAN_WORK)

# Read the design
if {[info exists ::env(SCAN_DB)] && $::env(SCAN_DB) ne ""} {
  puts "scan_shift: reading $::env(SCAN_DB)"
  read_db $::env(SCAN_DB)
} else {
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
  puts "scan_shift: reading $::env(SCAN_NETLIST)"
  read_verilog $::env(SCAN_NETLIST)
  link_design $::env(SCAN_TOP)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "scan_shift: the design has no block"
  exit 1
}

# Trace the chains
set trace [scan_trace_chains $block]
set chains [dict get $trace chains]
set faults [dict get $trace faults]
set total [scan_flop_count $block]
set chained 0
foreach chain $chains {
  incr chained [llength [dict get $chain flops]]
}
puts "scan_shift: [llength $chains] chains traced, $chained of $total scan flops on them"
if {$chained < $total && ![llength $faults]} {
  lappend faults "[expr {$total - $chained}] scan flops are on no chain"
}
foreach fault $faults {
  puts "scan_shift: $fault"
}

# Write the chain list
# One line a chain: index, length, odd inversions from scan_in to scan_out, lockup latches.
set chain_file [open $work/chains.txt w]
set order_file [open $work/chain_order.txt w]
foreach chain $chains {
  set length [llength [dict get $chain flops]]
  puts "scan_shift: [dict get $chain input] to [dict get $chain output], $length flops,\
    [dict get $chain latches] lockup latches, [dict get $chain inversions] inversions"
  puts $chain_file "[dict get $chain index] $length [expr {[dict get $chain inversions] % 2}] [dict get $chain latches]"
  puts $order_file "[dict get $chain input] [join [dict get $chain flops] { }] [dict get $chain output]"
}
close $chain_file
close $order_file

if {[llength $faults] || ![llength $chains]} {
  exit 1
}

# Write the netlist and its masters
write_verilog $work/netlist.v
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set master_file [open $work/masters.txt w]
puts $master_file [join [lsort [dict keys $masters]] "\n"]
close $master_file
puts "scan_shift: netlist of [$block getName] written with [dict size $masters] masters"
