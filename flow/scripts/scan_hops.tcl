# Scan hops within one leaf

# The cells whose SI pin a flop of the same clock leaf net drives. Such a hop shares its whole
# clock path, so no timing outside the block changes its skew, and the hold repair gives it
# SCAN_LEAF_HOLD_MARGIN in place of the block's margin (design review row P4).
proc scan_leaf_hops {} {
  set hops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$scan_input getNet] eq "NULL"} {
      continue
    }
    set driver [[$scan_input getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm SI] eq "NULL"} {
      continue
    }
    if {[[[$driver getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      lappend hops [get_cells [$inst getName]]
    }
  }
  return $hops
}

# Repair hold with the block's margin everywhere but on the scan hops within one leaf, then
# with SCAN_LEAF_HOLD_MARGIN, which binds only those hops. The hops' SI checks are left out of
# the first repair.
proc repair_hold_by_class {margin setup_margin} {
  set hops [scan_leaf_hops]
  puts "scan_hops: [llength $hops] scan hops within one leaf take a hold margin of $::env(SCAN_LEAF_HOLD_MARGIN) ps"
  foreach cell $hops {
    set_disable_timing -from CLK -to SI $cell
  }
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
  foreach cell $hops {
    unset_disable_timing -from CLK -to SI $cell
  }
  repair_timing -hold -hold_margin $::env(SCAN_LEAF_HOLD_MARGIN) -setup_margin $setup_margin -verbose
}
