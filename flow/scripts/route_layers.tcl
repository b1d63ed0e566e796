# Routing layers

# Keep the trunk rule on long clock nets only
# The rule's double spacing on the short nets under the 64 slot gates of the builder
# overflowed M6 there, so nets that span less than 20 um route at the default spacing.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
set kept 0
set dropped 0
foreach net [$block getNets] {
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

# Route the clock above the leaves on M4 to M7
# With M6 and M7 alone, the same builder nets overflowed M6, the only horizontal layer in that
# range. The global router applies this range to every clock net above the leaves.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Repair setup only at global routing
# Hold is repaired after the tree. At global routing every hold buffer reroutes its nets,
# so 2,457 hold endpoints got only 193 buffers in four minutes. The hold margin for this
# stage is therefore set far below any real slack.
set ::env(HOLD_SLACK_MARGIN) -1000
