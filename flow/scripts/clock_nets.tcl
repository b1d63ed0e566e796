# Clock net queries

# Registers, clock gates, latches and macros end a branch of the tree
proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# Leaf nets of the tree below a net, through its buffers only
proc leaf_nets {root} {
  set leaves {}
  foreach net [buffered_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [clock_sink $iterm]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Every net of the tree below a net, through its buffers only
proc buffered_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![clock_sink $iterm] \
          && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}
