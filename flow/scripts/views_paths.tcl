# Port paths by interface

# Ports of one interface and direction
proc interface_ports {prefix direction} {
  set found {}
  foreach port [get_ports -quiet ${prefix}_*] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

# Names of a list of objects
proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_full_name $object]
  }
  return $found
}

# Bus patterns of a list of port names
proc bus_patterns {names} {
  set patterns {}
  foreach name $names {
    regsub {\[[0-9]+\]$} $name {[*]} pattern
    if {$pattern ni $patterns} {
      lappend patterns $pattern
    }
  }
  return $patterns
}

# Worst slack of the paths from or to some ports, in ps
proc worst_path {side direction ports} {
  if {![llength $ports]} {
    return {none -}
  }
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  set worst_pin -
  foreach end [find_timing_paths $where $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[get_property $end slack] * 1.0}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set pin [expr {$direction eq "input" ? [get_property $end startpoint] : [get_property $end endpoint]}]
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    return {none -}
  }
  return [list [format %.2f $worst] $worst_pin]
}
