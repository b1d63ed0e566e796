# Scan chain tracing

# Follow one net through buffers and inverters to the chain elements it feeds.
# Returns a list of {kind object inversions}, where kind is flop (the SI iterm),
# latch (the D iterm of a lockup latch) or port (the scan_out bterm).
proc scan_next_elements {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[dict size $seen] > 500} {
      error "net [$net getName] fans out through more than 500 buffered nets"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [$master findMTerm SE] ne "NULL"} {
        lappend found [list flop $iterm $inversions]
      } elseif {[regexp {^D[LH]Lx} $master_name] && $pin eq "D"} {
        lappend found [list latch $iterm $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
        set output [scan_output [$iterm getInst]]
        set next [$output getNet]
        if {$next ne "NULL"} {
          set flip [string match INV* $master_name]
          lappend queue [list $next [expr {$inversions + $flip}]]
        }
      }
    }
  }
  return $found
}

# The one signal output of a cell
proc scan_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    error "[$inst getName] ([[$inst getMaster] getName]) has [llength $outputs] signal outputs"
  }
  return [lindex $outputs 0]
}

# Trace every chain from its scan_in port.
# Returns a dict with chains (a list of dicts: input, output, flops, latches,
# inversions) and faults (a list of messages). A chain with a fault is left out.
proc scan_trace_chains {block} {
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend inputs [list $index $bterm]
    }
  }
  set inputs [lsort -integer -index 0 $inputs]
  set chains {}
  set faults {}
  if {![llength $inputs]} {
    lappend faults "the design has no scan_in port"
  }

  foreach entry $inputs {
    lassign $entry index bterm
    set name [$bterm getName]
    set net [$bterm getNet]
    set flops {}
    set latches 0
    set inversions 0
    set output ""
    set fault ""
    set seen [dict create]
    while {$fault eq "" && $output eq ""} {
      if {$net eq "NULL"} {
        set fault "$name: chain breaks after [llength $flops] flops on an unconnected pin"
        break
      }
      if {[catch {scan_next_elements $net} elements]} {
        set fault "$name: $elements"
        break
      }
      if {![llength $elements]} {
        if {![llength $flops]} {
          set fault "$name drives no scan flop, so the chain is not stitched"
        } else {
          set fault "$name: net [$net getName] after [llength $flops] flops reaches no SI, lockup latch or scan_out"
        }
        break
      }
      if {[llength $elements] > 1} {
        set names [lmap element $elements {
          lassign $element kind object
          expr {$kind eq "port" ? [$object getName] : [[$object getInst] getName]}
        }]
        set fault "$name: net [$net getName] feeds [llength $elements] chain elements ([join [lrange $names 0 3] {, }])"
        break
      }
      lassign [lindex $elements 0] kind object flips
      incr inversions $flips
      switch $kind {
        port {
          set output [$object getName]
        }
        latch {
          incr latches
          set next [scan_output [$object getInst]]
          set net [$next getNet]
        }
        flop {
          set inst [$object getInst]
          if {[dict exists $seen [$inst getName]]} {
            set fault "$name: chain loops back to [$inst getName]"
            break
          }
          dict set seen [$inst getName] 1
          lappend flops [$inst getName]
          set next [scan_output $inst]
          if {[[$next getMTerm] getName] eq "QN"} {
            incr inversions
          }
          set net [$next getNet]
        }
      }
    }
    if {$fault eq "" && $output ne "scan_out\[$index\]"} {
      set fault "$name ends on $output"
    }
    if {$fault ne ""} {
      lappend faults $fault
      continue
    }
    lappend chains [dict create index $index input $name output $output flops $flops \
      latches $latches inversions $inversions]
  }
  return [dict create chains $chains faults $faults]
}

# Count the scan flops of the design
proc scan_flop_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      incr count
    }
  }
  return $count
}
