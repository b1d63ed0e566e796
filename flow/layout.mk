# tme settings from clock tree to GDS

# The stages up to placement read config.mk alone, so a change here restarts the clock tree
# and the stages after it, never synthesis or placement.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# BUFx12f in SLVT builds the whole tree, because LVT buffers left the core registers up to
# 60 ps over their 350 ps. The clock gates are swapped for ICGx4 in SLVT, and the gates form
# clusters of their own as small as the registers' clusters. Register clusters span at most
# 30 um, because the builder's slot registers lie far apart and wider clusters broke the 60 ps
# clock slew limit there.
export CLOCK_GATE_CELL   = ICGx4_ASAP7_75t_SL
export CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -buf_list $(CLOCK_BUFFER_CELL) -root_buf $(CLOCK_BUFFER_CELL) \
  -sink_clustering_enable -sink_clustering_max_diameter 30 \
  -macro_clustering_size 10 -macro_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none
# Leaf buffers are sized down to the smallest of these that keeps their sinks' slew within
# CLOCK_LEAF_SLEW ps at SS, well inside the 60 ps limit. At 30 ps the build of commit e2ed958
# drew 57.253 mW; a BUFx4f leaf in place of a BUFx6f saves about 0.2 uW. The buffers above the
# leaves keep BUFx12f: sized down as well (commits 81c6210 to 65947f0), they moved the clk
# registers to 279 to 338 ps at SS after balancing, against 267 to 309 ps.
export CLOCK_LEAF_CELLS = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export CLOCK_LEAF_SLEW  = 40
# Early gates and leaves are delayed by small buffers, which drive a single clock pin each.
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
# A clock gate whose registers spread wider than this (width plus height, um) is copied for each
# part; 0 copies none. At global route with the 1.0 outline: no copies put the latest clk register
# at 351.5 ps at SS, over the 350 ps limit, with 1,556 clock buffers; copies at 100 um (75 of
# them) 272.4 to 319.7 ps with 1,658; copies at 60 um cost 367 buffers over none at the clock-tree
# stage. A clock buffer toggles every cycle, so the flow copies only the widest gates.
export CLOCK_GATE_SPAN = 100
# cfg_clk lands this many ps after the median clk register at SS.
export CFG_CLK_LAG = 10
# An SRAM with setup to spare takes its clock this many ps before its registers at SS.
export SRAM_CLOCK_LEAD = 70
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_prep.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold repair may use the kit's RVT delay cells, which the platform's *xp* pattern bars. With
# them the repair after the tree inserted 5,800 hold buffers in place of 9,983.
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# The SDC is in ps, so both margins are too. Hold keeps 15 ps for the flat timing of the
# chip and for the fast corner's own extraction.
export HOLD_SLACK_MARGIN  = 15
# A scan hop between two flops of one leaf keeps its skew in any chip, so it takes less.
export SCAN_LEAF_HOLD_MARGIN = 5
# Scan chains stay in a leaf while a flop of the same leaf lies within this many um more than the nearest flop.
export SCAN_LEAF_PENALTY = 4
# A hop to a leaf whose clock is not at least 5 ps earlier at FF costs this many um more again.
export SCAN_LEAF_CLIMB = 20
export SETUP_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_SCRIPTS)/antennas.tcl
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# finishing
# Static drop is judged by sign-off on its own sources, so the flow's analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
