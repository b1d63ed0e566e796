# Bad-opcode interrupt ECO on the released block

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] checks.tcl]
source_env_var_if_exists PLATFORM_TCL
set_thread_count $::env(NUM_CORES)

# Load both corners and the released block
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells [lmap cell $::env(HOLD_CELLS) {string cat */ $cell}]]
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco_1_1: [llength [$block getInsts]] instances read from $::env(ECO_START)/6_final.odb"

# Annotate the released parasitics
# ASAP7 has one set of extraction rules, so both corners read the released SPEF. The new nets
# are estimated from their global routes further down.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START)/6_final.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Note every released cell and net
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# Find a cell of the netlist by its name
# Names in the database carry escaped brackets.
proc cell {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco_1_1: no cell $name"
  }
  return $inst
}

# Net on a pin of a cell
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_1_1: [$inst getName]/$pin is on no net"
  }
  return $net
}

# Cell that drives a pin's net
proc driver {inst pin} {
  foreach iterm [[pin_net $inst $pin] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_1_1: no cell drives [$inst getName]/$pin"
}

# Add a cell with its pins on the given nets
# Each entry of pins is a pin name and a dbNet. A cell takes the name of the net that it drives
# with its kind appended, since Verilog gives cells and nets one name space. The cell is placed at the mean of the released
# cells on those nets, and detailed placement moves it to a free site later.
set added {}
proc add_cell {name master pins {near {}}} {
  set lib_cell [$::db findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "eco_1_1: no cell $master in the libraries"
  }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  set xs {}
  set ys {}
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    if {[llength [$net getITerms]] > 20} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend near [$iterm getInst]
    }
  }
  foreach other $near {
    if {[dict exists $::released [$other getName]]} {
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# Make a net
proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

# Check that a cell is of the expected kind
proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco_1_1: [$inst getName] is $master, not $pattern"
  }
}

# Registers that the change reads or changes
set control2 [cell {u_cfg.control[2]$_SDFFE_PN0P_}]
set write_data3 [cell {u_cfg.w_data[3]$_DFFE_PP_}]
set write_data4 [cell {u_cfg.w_data[4]$_DFFE_PP_}]
set write_strobe0 [cell {u_cfg.w_strobe[0]$_DFFE_PP_}]
set cfg_reset [cell {u_cfg.cfg_reset_n$_DFF_P_}]
set phase [cell {u_clkdiv.cfg_phase$_DFF_P_}]
set irq [cell {u_cfg.cfg_irq$_DFF_P_}]
set bad_opcode [cell {u_sequencer.bad_opcode$_SDFFE_PN0P_}]
set read_data3 [cell {u_cfg.cfg_rdata[3]$_SDFFCE_PN0P_}]
for {set bit 0} {$bit < 10} {incr bit} {
  set read_word($bit) [pin_net [cell "u_cfg.ar_word\[$bit\]\$_DFFE_PP_"] QN]
  set write_word($bit) [pin_net [cell "u_cfg.aw_word\[$bit\]\$_DFFE_PP_"] QN]
}

# Write CONTROL bit 3 as bit 2 is written
# Bit 2's next state is (data | ~enable) & (bit | enable) & reset in one OA211, whose A2 input
# is the inverted write enable of CONTROL and whose C input is the reset.
set control2_next [driver $control2 D]
expect_master $control2_next OA211*
set control_disable [pin_net $control2_next A2]
set control_reset [pin_net $control2_next C]
expect_master [driver $control2_next B] NAND2*
set control3_qn [new_net eco_control3_qn]
set control3_data [new_net eco_control3_data]
set control3_hold [new_net eco_control3_hold]
set control3_next [new_net eco_control3_next]
add_cell eco_control3_data_inv INVx1_ASAP7_75t_R [list A [pin_net $write_data3 QN] Y $control3_data]
add_cell eco_control3_hold_nand NAND2x1_ASAP7_75t_R [list A $control3_qn B $control_disable Y $control3_hold]
add_cell eco_control3_next_oa211 OA211x2_ASAP7_75t_R \
  [list A1 $control3_data A2 $control_disable B $control3_hold C $control_reset Y $control3_next]
set control3 [add_cell {u_cfg.control\[3\]$_SDFFE_PN0P_} [[$control2 getMaster] getName] \
  [list D $control3_next QN $control3_qn SE [pin_net $control2 SE]] [list $control2]]

# Clock the new register from the nearest leaf of the cfg_clk register tree
lassign [$control3 getLocation] x y
set leaf ""
foreach net [$block getNets] {
  if {![string match clknet_*leaf_cfg_clk_regs [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
      }
    }
  }
}
[$control3 findITerm CLK] connect $leaf
puts "eco_1_1: control bit 3 clocked by [$leaf getName], [expr {$leaf_distance / 1000.0}] um from its buffer"

# Stitch the new register into the scan chain behind bit 2
# The chain runs from bit 2's QN, through buffers at most, to the scan input of the next stage.
set net [pin_net $control2 QN]
set scan_input ""
while {$scan_input eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
      set scan_input $iterm
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      set next [pin_net [$iterm getInst] Y]
    }
  }
  if {$scan_input eq ""} {
    if {$next eq ""} {
      error "eco_1_1: no scan input behind [$control2 getName]"
    }
    set net $next
  }
}
set scan_net [$scan_input getNet]
$scan_input disconnect
$scan_input connect $control3_qn
[$control3 findITerm SI] connect $scan_net
puts "eco_1_1: scan chain runs [$control2 getName], [$control3 getName], [[$scan_input getInst] getName]"

# Read CONTROL bit 3 at word 1
# Read-data bit 3's next state is (bit | read) & (~read | value), with the read strobe on the
# OA21's A2 input, so read & word 1 & control bit 3 is ORed in front of its D pin.
set read_next [driver $read_data3 D]
expect_master $read_next OA21*
set read_fire [pin_net $read_next A2]
set read_upper [new_net eco_read_upper]
set read_middle [new_net eco_read_middle]
set read_bit0 [new_net eco_read_bit0]
set read_word1 [new_net eco_read_word1]
set control3_q [new_net eco_control3_q]
set read_term [new_net eco_read_term]
set read3_next [new_net eco_read3_next]
add_cell eco_read_upper_and4 AND4x1_ASAP7_75t_R \
  [list A $read_word(6) B $read_word(7) C $read_word(8) D $read_word(9) Y $read_upper]
add_cell eco_read_middle_and4 AND4x1_ASAP7_75t_R \
  [list A $read_word(1) B $read_word(2) C $read_word(3) D $read_word(4) Y $read_middle]
add_cell eco_read_bit0_inv INVx1_ASAP7_75t_R [list A $read_word(0) Y $read_bit0]
add_cell eco_read_word1_and4 AND4x1_ASAP7_75t_R \
  [list A $read_upper B $read_middle C $read_word(5) D $read_bit0 Y $read_word1]
add_cell eco_control3_q_inv INVx1_ASAP7_75t_R [list A $control3_qn Y $control3_q]
add_cell eco_read_term_and3 AND3x1_ASAP7_75t_R [list A $read_fire B $read_word1 C $control3_q Y $read_term]
set old_next [pin_net $read_data3 D]
[$read_data3 findITerm D] disconnect
add_cell eco_read3_next_or2 OR2x2_ASAP7_75t_R [list A $old_next B $read_term Y $read3_next]
[$read_data3 findITerm D] connect $read3_next

# Decode a write of STATUS
# CONTROL's write enable is OR2(low, high), with the word bits 3:0 and strobe 0 in the low
# OR4 and the upper word bits and the write itself in high. STATUS, word 2, gets a low part
# of its own beside it.
set enable_cell [driver $control2_next A2]
expect_master $enable_cell OR2*
set write_high [pin_net $enable_cell B]
set low_cell [driver $enable_cell A]
expect_master $low_cell OR4*
set word_bits23 [pin_net $low_cell D]
set status_bit0 [new_net eco_status_bit0]
set status_low [new_net eco_status_low]
set status_disable [new_net eco_status_disable]
set status_clear [new_net eco_status_clear]
add_cell eco_status_bit0_inv INVx1_ASAP7_75t_R [list A $write_word(0) Y $status_bit0]
add_cell eco_status_low_or4 OR4x1_ASAP7_75t_R \
  [list A $status_bit0 B $write_word(1) C [pin_net $write_strobe0 QN] D $word_bits23 Y $status_low]
add_cell eco_status_disable_or2 OR2x2_ASAP7_75t_R [list A $status_low B $write_high Y $status_disable]

# Clear BAD_OPCODE in the core cycle with cfg_phase high
# The clear needs the write, data bit 4, the configuration domain out of reset and cfg_phase,
# so that it acts at the cfg_clk edge at which the write's response rises.
add_cell eco_status_clear_nor4 NOR4xp25_ASAP7_75t_R [list A $status_disable B [pin_net $write_data4 QN] \
  C [pin_net $cfg_reset QN] D [pin_net $phase QN] Y $status_clear]

# Pass the BAD_OPCODE feedback through the clear
# Its next state is AOI21(QN, ~set, reset), so the feedback input A1 takes QN | clear.
set bad_next [driver $bad_opcode D]
expect_master $bad_next AOI21*
if {[pin_net $bad_next A1] ne [pin_net $bad_opcode QN]} {
  error "eco_1_1: [$bad_next getName]/A1 is not the feedback of [$bad_opcode getName]"
}
set bad_keep [new_net eco_bad_opcode_keep]
[$bad_next findITerm A1] disconnect
add_cell eco_bad_opcode_keep_or2 OR2x2_ASAP7_75t_R [list A [pin_net $bad_opcode QN] B $status_clear Y $bad_keep]
[$bad_next findITerm A1] connect $bad_keep

# Add the third interrupt term
set irq_term [new_net eco_irq_term]
set irq_next [new_net eco_irq_next]
add_cell eco_irq_term_nor3 NOR3x1_ASAP7_75t_R \
  [list A [pin_net $cfg_reset QN] B $control3_qn C [pin_net $bad_opcode QN] Y $irq_term]
set old_next [pin_net $irq D]
[$irq findITerm D] disconnect
add_cell eco_irq_next_or2 OR2x2_ASAP7_75t_R [list A $old_next B $irq_term Y $irq_next]
[$irq findITerm D] connect $irq_next
puts "eco_1_1: [llength $added] cells added"

# Legalize the new cells with every released cell locked
# The fill is taken out so that the new cells find free sites, and put back after routing.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Keep two free sites beside each new cell
# Packed together at the mean of their fan-in, the new cells left the router 163 violations
# around their pins, among the released wires of the configuration registers.
set_placement_padding -instances [lmap inst $added {get_cells [$inst getName]}] -left 2 -right 2
detailed_placement
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco_1_1: %-34s %-22s at %8.3f %8.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Report the paths through the new cells
proc report_new_paths {stage} {
  set pins {}
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths -through $pins -path_delay $side -scenes $corner -group_path_count 100 \
                     -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set pin [get_full_name [$end pin]]
        }
      }
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      puts [format "eco_1_1: %-6s %-4s %-5s worst %8.1f ps  %s" $stage $corner $check $worst $pin]
    }
  }
}
report_new_paths placed

# Keep the edited block and the nets that the change touched
# Every pin of a new cell and every net whose pins changed is listed, so that the later steps
# repair and reroute those nets alone.
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $pin_counts $name] && [dict get $pin_counts $name] != [llength [$net getITerms]]} {
    dict set touched $name 1
  }
}
set file [open $::env(RESULTS_DIR)/6_0_eco_1_1_touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $::env(RESULTS_DIR)/6_0_eco_1_1_cells.txt w]
puts $file [join [lmap inst $added {$inst getName}] \n]
close $file
puts "eco_1_1: [dict size $touched] nets touched"
write_db $::env(RESULTS_DIR)/6_0_eco_1_1_edit.odb
puts "eco_1_1: wrote $::env(RESULTS_DIR)/6_0_eco_1_1_edit.odb"
