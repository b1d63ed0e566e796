# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Check the scan ports
foreach name {scan_en scan_in[0] scan_in[7] scan_out[0] scan_out[7]} {
  if {[$block findBTerm $name] eq "NULL"} {
    error "scan: port $name is missing"
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin
# SDFH and SDFL have QN only, like the DFFHQN and DFFLQN that synthesis maps to, so D, CLK and
# QN carry over. A flop is replaced rather than swapped in place because the twin has two more
# pins. SI is tied to the flop's own QN, so that no pin floats, until the chains are stitched.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$} $master -> edge drive flavour]} {
    error "scan: [$inst getName] is a $master, which has no scan twin"
  }
  set twin [$db findMaster "SDF${edge}x${drive}${flavour}"]
  if {$twin eq "NULL"} {
    error "scan: no SDF${edge}x${drive}${flavour} for [$inst getName]"
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

# Count what is left
set plain 0
set scan 0
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    DFF* { incr plain }
    SDF* { incr scan }
  }
}
puts "scan: $swapped flops swapped, $scan scan flops, $plain plain flops"
if {$plain || !$scan} {
  error "scan: $plain plain flops left, $scan scan flops"
}

# Check the constraints with the scan flops in
source [file join [file dirname [info script]] checks.tcl]
check_constraints $::env(FLOW_SDC_FILE)
