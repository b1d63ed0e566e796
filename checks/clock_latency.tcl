# Clock insertion delay at one corner

set platform $::env(LATENCY_PLATFORM)
set corner $::env(LATENCY_CORNER)
set tag [dict get {slow SS fast FF} $corner]

# Read the design and the corner's views
read_db $::env(LATENCY_DB)
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${tag}_nldm_2*.lib*] {
  read_liberty $library
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
foreach file $::env(LATENCY_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Take the SPEF, or estimate wires from placement
if {$::env(LATENCY_SPEF) ne ""} {
  read_spef $::env(LATENCY_SPEF)
  puts "latency: $corner parasitics from $::env(LATENCY_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "latency: $corner parasitics estimated from placement"
}

# Report the latest rising arrival of each clock
# The latency of cfg_clk includes its source latency, so both count from the clk port.
foreach clock {clk cfg_clk} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 2
  set text [sta::redirect_string_end]
  set rising 0
  set found 0
  foreach line [split $text "\n"] {
    if {[string match "rise -> rise*" [string trim $line]]} {
      set rising 1
    } elseif {$rising && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> low high]} {
      puts "latency: $clock $corner $high"
      set found 1
      break
    }
  }
  if {!$found} {
    puts "latency: unparsed report for $clock"
    exit 1
  }
}
