#!/usr/bin/env tclsh
# Seven-layer ASAP7 platform

set usage "usage: tclsh derive_platform.tcl OUTDIR | tclsh derive_platform.tcl -check TECH_LEF"
# Pad goes too, because it is reached only through M9. Kept, it would be a routing layer right
# above M7 with no cut layer between them, and the router's pin access stops on any M7 pin.
set removed_layers {M8 V7 V8 M9 V9 Pad}
set tech_name asap7_tech_1x_201209.lef

proc fail {message} {
  puts stderr "derive_platform: FAIL: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Split the technology LEF into its top-level blocks and the lines between them.
# Each part is {kind name layers text}, where layers lists what a VIA or VIARULE block names.
proc split_lef {text} {
  set parts {}
  set kind ""
  foreach line [split $text "\n"] {
    if {$kind eq ""} {
      if {[regexp {^\s*(UNITS|PROPERTYDEFINITIONS)\s*$} $line -> kind]} {
        set name $kind
      } elseif {![regexp {^\s*(LAYER|VIA|VIARULE|SITE|NONDEFAULTRULE)\s+(\S+)} $line -> kind name]} {
        lappend parts [list text "" {} $line]
        continue
      }
      set layers {}
      set body [list $line]
      continue
    }
    lappend body $line
    if {$kind ne "LAYER" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend layers $layer
    }
    if {[regexp "^\\s*END\\s+[regsub -all {\W} $name {\\&}]\\s*$" $line]} {
      lappend parts [list $kind $name $layers [join $body "\n"]]
      set kind ""
    }
  }
  if {$kind ne ""} {
    fail "$kind $name has no END line"
  }
  return $parts
}

# Check that no removed layer is named and that OpenROAD reads the LEF with the cell LEFs.
proc check_lef {tech_lef cell_lefs} {
  global removed_layers
  puts "derive_platform: checking $tech_lef"

  set pattern "(^|\[^A-Za-z0-9\])([join $removed_layers |])(\[^0-9\]|$)"
  set number 0
  set leftovers 0
  foreach line [split [read_text $tech_lef] "\n"] {
    incr number
    if {[regexp $pattern $line]} {
      puts "derive_platform: line $number still names a removed layer: [string trim $line]"
      incr leftovers
    }
  }
  if {$leftovers} {
    fail "$leftovers lines of $tech_lef name [join $removed_layers {, }]"
  }

  # Read the LEFs in OpenROAD and list the stack it builds.
  set lines [list "read_lef [list $tech_lef]"]
  foreach lef $cell_lefs {
    lappend lines "read_lef [list $lef]"
  }
  lappend lines {set tech [[ord::get_db] getTech]}
  lappend lines {foreach layer [$tech getLayers] { puts "stack: [$layer getName] [$layer getType]" }}
  lappend lines {puts "vias: [llength [$tech getVias]] via rules: [llength [$tech getViaGenerateRules]]"}
  lappend lines {set masters 0}
  lappend lines {foreach lib [[ord::get_db] getLibs] { incr masters [llength [$lib getMasters]] }}
  lappend lines {puts "masters: $masters"}
  set channel [file tempfile script check_lef.tcl]
  puts $channel [join $lines "\n"]
  close $channel
  set status [catch {exec openroad -no_init -no_splash -exit $script 2>@1} log]
  file delete $script
  puts $log
  if {$status} {
    fail "OpenROAD stopped while reading $tech_lef"
  }
  if {[regexp -line {^\[ERROR.*$} $log found]} {
    fail "OpenROAD reported $found"
  }
  if {[regexp -line {^\[WARNING ODB.*$} $log found]} {
    fail "OpenROAD reported $found"
  }
  foreach layer $removed_layers {
    if {[regexp -line "^stack: $layer " $log]} {
      fail "OpenROAD still has layer $layer"
    }
  }
  if {![regexp {masters: ([1-9][0-9]*)} $log]} {
    fail "OpenROAD read no cell from the cell LEFs"
  }
  puts "derive_platform: $tech_lef passes"
}

# Find the installed kit
if {![info exists env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set kit_dir [file normalize [file join $env(FLOW_HOME) platforms asap7]]
set kit_tech [file join $kit_dir lef $tech_name]
if {![file exists $kit_tech]} {
  fail "$kit_tech not found"
}
puts "derive_platform: kit $kit_dir"

# Check a given technology LEF alone
if {[llength $argv] == 2 && [lindex $argv 0] eq "-check"} {
  set cell_lefs [glob -directory [file join $kit_dir lef] asap7sc7p5t_28_*_1x_*.lef]
  check_lef [file normalize [lindex $argv 1]] [lsort $cell_lefs]
  exit 0
}
if {[llength $argv] != 1} {
  fail $usage
}

# Start from an empty copy
set out_dir [file normalize [lindex $argv 0]]
if {[file exists $out_dir]} {
  if {![file exists [file join $out_dir config.mk]]} {
    fail "$out_dir exists and is not a platform copy"
  }
  file delete -force $out_dir
}
file mkdir [file join $out_dir lef]

# Link unchanged files
set filtered {setRC.tcl openRoad/make_tracks.tcl}
foreach path [glob -directory $kit_dir *] {
  set tail [file tail $path]
  if {$tail eq "lef" || $tail eq "openRoad" || $tail in $filtered} {
    continue
  }
  file link -symbolic [file join $out_dir $tail] $path
}
file mkdir [file join $out_dir openRoad]
foreach path [glob -directory [file join $kit_dir openRoad] *] {
  if {"openRoad/[file tail $path]" ni $filtered} {
    file link -symbolic [file join $out_dir openRoad [file tail $path]] $path
  }
}

# Drop removed layers from the RC and track settings
# These scripts name every layer of the kit, so OpenROAD stops on the first one that is gone.
set pattern "(^|\[^A-Za-z0-9\])([join $removed_layers |])(\[^0-9\]|$)"
foreach name $filtered {
  set kept {}
  foreach line [split [read_text [file join $kit_dir $name]] "\n"] {
    if {[regexp $pattern $line]} {
      puts "derive_platform: deleted from $name: [string trim $line]"
      continue
    }
    lappend kept $line
  }
  write_text [file join $out_dir $name] [join $kept "\n"]
}
foreach path [glob -directory [file join $kit_dir lef] *] {
  if {[file tail $path] ne $tech_name} {
    file link -symbolic [file join $out_dir lef [file tail $path]] $path
  }
}

# Drop removed layers and every via or via rule on them
set kept {}
set deleted 0
foreach part [split_lef [read_text $kit_tech]] {
  lassign $part kind name layers text
  set drop [expr {$kind eq "LAYER" && $name in $removed_layers}]
  foreach layer $layers {
    if {$layer in $removed_layers} {
      set drop 1
    }
  }
  if {!$drop} {
    lappend kept $text
    continue
  }
  if {$kind eq "LAYER"} {
    puts "derive_platform: deleted LAYER $name"
  } else {
    puts "derive_platform: deleted $kind $name (uses [join $layers {, }])"
  }
  incr deleted
}
set out_tech [file join $out_dir lef $tech_name]
write_text $out_tech [join $kept "\n"]
puts "derive_platform: deleted $deleted blocks, wrote $out_tech"

# Check the result with the cell LEFs of every threshold voltage
set cell_lefs [glob -directory [file join $out_dir lef] asap7sc7p5t_28_*_1x_*.lef]
check_lef $out_tech [lsort $cell_lefs]
puts "derive_platform: platform ready in $out_dir"
