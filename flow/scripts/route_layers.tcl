# Routing layers

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_nets.tcl]

# Find the trunk
# The trunk is the ungated tree above its leaves: the nets from the clock port through
# buffers alone, the strip branch among them, that drive no register or clock gate.
set trunk {}
foreach net [buffered_nets [[$block findBTerm clk] getNet]] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [clock_sink $iterm]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    dict set trunk $net 1
  }
}

# Route the subtrees of the clock gates as signals
# The global router holds every clock net above the leaves to the clock layers. The 64 slot
# gates of the builder stand close together, and their subtrees on M6 and M7 alone overflowed M6,
# the only horizontal layer there. These nets are short, so they are routed on every layer and
# marked as clock nets again after global routing.
set ::clock_nets_as_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $trunk $net]} {
    continue
  }
  $net setSigType SIGNAL
  $net setNonDefaultRule NULL
  lappend ::clock_nets_as_signal [$net getName]
}
puts "route: [dict size $trunk] trunk nets on M6 and M7, [llength $::clock_nets_as_signal] other clock nets routed as signals"

# Keep the trunk rule on long trunk nets only
set rule [$block findNonDefaultRule clock_trunk]
set kept 0
set dropped 0
foreach net [dict keys $trunk] {
  if {$rule eq "NULL" || [$net getNonDefaultRule] ne $rule} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [ord::dbu_to_microns [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
  if {$span < 20.0} {
    $net setNonDefaultRule NULL
    incr dropped
  } else {
    incr kept
  }
}
puts "route: clock_trunk rule kept on $kept nets, dropped from $dropped short ones"

# Route the trunk on M6 and M7, where the tree builder estimated it
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Repair setup only at global routing
# Hold is repaired after the tree. At global routing every hold buffer reroutes its nets,
# so 2,457 hold endpoints got only 193 buffers in four minutes. The hold margin for this
# stage is therefore set far below any real slack.
set ::env(HOLD_SLACK_MARGIN) -1000
