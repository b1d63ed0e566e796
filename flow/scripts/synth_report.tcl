# Synthesis cell count

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Count cells by kind and threshold voltage
set counts [dict create cells 0 flops 0 macros 0 clock_gates 0 latches 0 L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  }
  switch -glob $name {
    DFF* - SDF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
    DHL* - DLL* { dict incr counts latches }
  }
}

# Write the report
set cells [dict get $counts cells]
set lines {}
lappend lines [format "%-22s %10d" "cells" $cells]
foreach key {flops clock_gates latches macros} {
  lappend lines [format "%-22s %10d" $key [dict get $counts $key]]
}
foreach {key label} {L LVT R RVT SL SLVT} {
  set share [expr {$cells ? 100.0 * [dict get $counts $key] / $cells : 0.0}]
  lappend lines [format "%-22s %10d %6.1f%%" "$label cells" [dict get $counts $key] $share]
}
lappend lines [format "%-22s %10.1f um2" "cell area" $cell_area]
lappend lines [format "%-22s %10.1f um2" "macro area" $macro_area]
set report [open $::env(REPORTS_DIR)/synth_cells.rpt w]
foreach line $lines {
  puts "synth: $line"
  puts $report $line
}
close $report

# Hold the threshold-voltage mix to the specification
set slvt_share [expr {$cells ? double([dict get $counts SL]) / $cells : 0.0}]
if {$slvt_share > 0.35} {
  error [format "SLVT cells are %.1f%% of all cells, over 35%%" [expr {100.0 * $slvt_share}]]
}
