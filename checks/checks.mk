# Project checks outside sign-off

CHECKS_WORK     := $(BUILD)/checks
CHECKS_RESULTS  := $(BUILD)/flow/results/asap7/tme/base
CHECKS_CASES    := tests/cases/checks
CHECKS_PLATFORM ?= $(BUILD)/platform/asap7_m7

# Inputs of the layout checks, latest stage first
CHECKS_DB   ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
CHECKS_GDS  ?= $(wildcard $(CHECKS_RESULTS)/6_final.gds)
# The floorplan database gives the starting utilization. The ECO variant has none of its own, so
# make signoff names the base variant's.
CHECKS_FLOORPLAN ?= $(CHECKS_RESULTS)/2_floorplan.odb
# The placed database holds the chains in the order stitched after global placement
CHECKS_PLACED ?= $(CHECKS_RESULTS)/3_place.odb
# The routed database is timed with the flow's SPEF, an earlier one with a placement estimate
CHECKS_SPEF ?= $(if $(filter %/6_final.odb,$(CHECKS_DB)),$(wildcard $(CHECKS_RESULTS)/6_final.spef))

# Netlist for the four-state run, empty for RTL
FOUR_STATE_NETLIST ?=

OPENROAD_CHECK = openroad -exit -no_init -no_splash -threads 2

.PHONY: check-four-state check-scan-shift check-targets checks-bad-inputs layout-bad-inputs
.PHONY: check-four-state-bad check-four-state-scan-bad check-scan-shift-small check-scan-shift-bad check-targets-bad check-targets-skew-bad check-targets-missed-bad
.PHONY: check-scan-stitch-bad check-targets-scan-ports-bad check-targets-latency-bad check-targets-latency-sinks-bad check-scan-order-bad

# Unstitched global placement for the scan cases
# The flow stitches its chains inside global placement, so its own 3_3_place_gp.odb is
# already stitched and the stitching script refuses it. The cases place the flow's
# 3_2_place_iop.odb again without the hook and without the routability mode. The timing mode
# stays on because it removes the synthesis buffers, and the stitching script needs the tie cells
# on scan_out that lie behind them.
CHECKS_GP_WORK := $(CHECKS_WORK)/scan_gp
CHECKS_GP_DB   ?= $(CHECKS_GP_WORK)/results/asap7/tme/base/3_3_place_gp.odb
ORFS_CHECKS_GP  = $(subst NUM_CORES=$(FLOW_CORES),NUM_CORES=2,$(subst WORK_HOME=$(FLOW_WORK),WORK_HOME=$(ROOT)/$(CHECKS_GP_WORK),$(ORFS)))

$(CHECKS_GP_WORK)/results/asap7/tme/base/3_3_place_gp.odb: $(CHECKS_RESULTS)/3_2_place_iop.odb $(CHECKS_RESULTS)/2_floorplan.sdc
	@mkdir -p $(@D)
	@echo "checks: placing $< again without stitching"
	@cp $^ $(@D)/
	@$(ORFS_CHECKS_GP) do-3_3_place_gp GPL_ROUTABILITY_DRIVEN=0 POST_GLOBAL_PLACE_TCL= \
	  > $(CHECKS_GP_WORK)/place_gp.log 2>&1 || { echo "checks: placement failed, see $(CHECKS_GP_WORK)/place_gp.log"; exit 1; }

check-four-state:
	checks/four_state.sh $(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST) --work $(CHECKS_WORK)/four_state_netlist)

check-scan-shift:
	checks/scan_shift.sh $(if $(CHECKS_DB),--db $(CHECKS_DB))

check-targets:
	@mkdir -p $(CHECKS_WORK)
	@command -v openroad > /dev/null || { echo "CHECK targets FAIL no_openroad"; exit 1; }
	@set -o pipefail; \
	TARGETS_DB=$(CHECKS_DB) TARGETS_GDS=$(CHECKS_GDS) TARGETS_SPEF='$(CHECKS_SPEF)' TARGETS_FLOORPLAN=$(CHECKS_FLOORPLAN) \
	  TARGETS_PLACED=$(CHECKS_PLACED) TARGETS_PLATFORM=$(CHECKS_PLATFORM) \
	  timeout 1800 $(OPENROAD_CHECK) checks/targets.tcl 2>&1 | tee $(CHECKS_WORK)/targets.log | grep --line-buffered -E '^(targets:|CHECK )'; \
	  status=$$?; \
	  if ! grep -q '^CHECK targets ' $(CHECKS_WORK)/targets.log; then \
	    echo "CHECK targets FAIL no_result, see $(CHECKS_WORK)/targets.log"; exit 1; fi; \
	  [ $$status -eq 0 ] && grep -q '^CHECK targets PASS' $(CHECKS_WORK)/targets.log

# Each bad input must make its check fail, for the reason named
# The scan order case needs the clock tree, so it runs with the layout checks of make signoff
# and not in continuous integration, which stops at placement.
checks-bad-inputs: check-four-state-bad check-four-state-scan-bad check-scan-shift-small check-scan-shift-bad check-targets-bad check-targets-skew-bad check-targets-missed-bad \
  check-scan-stitch-bad check-targets-scan-ports-bad check-targets-latency-bad check-targets-latency-sinks-bad \
  check-hold-cells-bad
	@echo "checks: every bad input failed as it must"

layout-bad-inputs: check-scan-order-bad
	@echo "checks: every bad layout input failed as it must"

# The divider phase without its reset leaves cfg_phase unknown after reset.
check-four-state-bad:
	@mkdir -p $(CHECKS_WORK)
	@if checks/four_state.sh --swap rtl/tme_clkdiv.v=$(CHECKS_CASES)/tme_clkdiv_no_reset.v \
	    --work $(CHECKS_WORK)/four_state_bad > $(CHECKS_WORK)/four_state_bad.log 2>&1; then \
	  echo "checks: four_state passed the unreset divider, see $(CHECKS_WORK)/four_state_bad.log"; exit 1; fi
	@grep -m 3 'cfg_phase is x' $(CHECKS_WORK)/four_state_bad.log
	@grep '^CHECK four_state FAIL' $(CHECKS_WORK)/four_state_bad.log
	@echo "checks: four_state failed on the unreset divider, as it must"

# The top without its scan_out tie leaves the port floating. The RTL run must fail on it, and so
# must a netlist run, which is given the same RTL as one file. That run passes on the RTL as it is,
# so the case fails for its fault alone.
FOUR_STATE_SCAN_WORK := $(CHECKS_WORK)/four_state_scan
FOUR_STATE_SCAN_TOP  := $(FOUR_STATE_SCAN_WORK)/tme_scan_out_open.v

check-four-state-scan-bad:
	@mkdir -p $(FOUR_STATE_SCAN_WORK)
	@sed '/assign scan_out = /d' rtl/tme.v > $(FOUR_STATE_SCAN_TOP)
	@[ $$(( $$(wc -l < rtl/tme.v) - $$(wc -l < $(FOUR_STATE_SCAN_TOP)) )) -eq 1 ] \
	  || { echo "checks: no single scan_out tie found in rtl/tme.v"; exit 1; }
	@if checks/four_state.sh --swap rtl/tme.v=$(FOUR_STATE_SCAN_TOP) --work $(FOUR_STATE_SCAN_WORK)/rtl \
	    > $(FOUR_STATE_SCAN_WORK)/rtl.log 2>&1; then \
	  echo "checks: four_state passed the RTL with scan_out floating, see $(FOUR_STATE_SCAN_WORK)/rtl.log"; exit 1; fi
	@grep -m 1 'scan_out is z' $(FOUR_STATE_SCAN_WORK)/rtl.log
	@grep '^CHECK four_state FAIL' $(FOUR_STATE_SCAN_WORK)/rtl.log
	@cat $(wildcard rtl/*.v) > $(FOUR_STATE_SCAN_WORK)/netlist_good.v
	@checks/four_state.sh --netlist $(FOUR_STATE_SCAN_WORK)/netlist_good.v --work $(FOUR_STATE_SCAN_WORK)/netlist_good \
	  > $(FOUR_STATE_SCAN_WORK)/netlist_good.log 2>&1 \
	  || { echo "checks: four_state failed the RTL given as a netlist, see $(FOUR_STATE_SCAN_WORK)/netlist_good.log"; exit 1; }
	@grep '^CHECK four_state PASS' $(FOUR_STATE_SCAN_WORK)/netlist_good.log
	@cat $(filter-out rtl/tme.v,$(wildcard rtl/*.v)) $(FOUR_STATE_SCAN_TOP) > $(FOUR_STATE_SCAN_WORK)/netlist.v
	@if checks/four_state.sh --netlist $(FOUR_STATE_SCAN_WORK)/netlist.v --work $(FOUR_STATE_SCAN_WORK)/netlist \
	    > $(FOUR_STATE_SCAN_WORK)/netlist.log 2>&1; then \
	  echo "checks: four_state passed a netlist with scan_out floating, see $(FOUR_STATE_SCAN_WORK)/netlist.log"; exit 1; fi
	@grep -m 1 'scan_out is z' $(FOUR_STATE_SCAN_WORK)/netlist.log
	@grep '^CHECK four_state FAIL' $(FOUR_STATE_SCAN_WORK)/netlist.log
	@echo "checks: four_state failed on scan_out floating, in the RTL run and in a netlist run, as it must"

# The good small netlist shows that the bad one fails for its fault alone.
check-scan-shift-small:
	checks/scan_shift.sh --netlist $(CHECKS_CASES)/scan_small.v --top scan_small --work $(CHECKS_WORK)/scan_small

# Flop b1 has SE tied low, so chain 1 loses the pattern.
check-scan-shift-bad:
	@mkdir -p $(CHECKS_WORK)
	@if checks/scan_shift.sh --netlist $(CHECKS_CASES)/scan_small_broken.v --top scan_small_broken \
	    --work $(CHECKS_WORK)/scan_small_broken > $(CHECKS_WORK)/scan_shift_bad.log 2>&1; then \
	  echo "checks: scan_shift passed the broken chain, see $(CHECKS_WORK)/scan_shift_bad.log"; exit 1; fi
	@grep 'chain 0 passes' $(CHECKS_WORK)/scan_shift_bad.log
	@grep 'chain 1 fails' $(CHECKS_WORK)/scan_shift_bad.log
	@grep '^CHECK scan_shift FAIL' $(CHECKS_WORK)/scan_shift_bad.log
	@echo "checks: scan_shift failed on the broken chain, as it must"

# A square die, half SLVT, wide M5 straps, an M8 shape, no stitched chain, and as floorplan
# the same layout, far from 52% utilization
check-targets-bad:
	@mkdir -p $(CHECKS_WORK)
	@if TARGETS_MISSED=none TARGETS_DB=$(CHECKS_CASES)/targets_bad.def TARGETS_GDS=$(CHECKS_CASES)/gds_above_m7.txt \
	    TARGETS_FLOORPLAN=$(CHECKS_CASES)/targets_bad.def \
	    TARGETS_PLATFORM=$(CHECKS_PLATFORM) timeout 600 $(OPENROAD_CHECK) checks/targets.tcl \
	    > $(CHECKS_WORK)/targets_bad.log 2>&1; then \
	  echo "checks: targets passed the bad layout, see $(CHECKS_WORK)/targets_bad.log"; exit 1; fi
	@for item in 'clk insertion' 'SLVT at most' 'straps at most' 'no shape above M7' 'eight scan chains' 'every scan port' 'outline 2:1' \
	    '52% starting utilization'; do \
	  grep "^targets: FAIL $$item" $(CHECKS_WORK)/targets_bad.log || { echo "checks: no failure of '$$item'"; exit 1; }; \
	done
	@grep '^CHECK targets FAIL' $(CHECKS_WORK)/targets_bad.log
	@echo "checks: targets failed on the bad layout, as it must"

# Six buffers more on one branch of the tree, a chain stitched anew out of its placed order, and
# ports of the command link and scan alone
check-targets-skew-bad:
	@mkdir -p $(CHECKS_WORK)
	@if TARGETS_MISSED=none TARGETS_DB=$(CHECKS_CASES)/targets_skew.def TARGETS_PLACED=$(CHECKS_CASES)/targets_skew_placed.def \
	    TARGETS_SDC=$(CHECKS_CASES)/latency_long.sdc TARGETS_PLATFORM=$(CHECKS_PLATFORM) \
	    timeout 600 $(OPENROAD_CHECK) checks/targets.tcl > $(CHECKS_WORK)/targets_skew_bad.log 2>&1; then \
	  echo "checks: targets passed the skewed layout, see $(CHECKS_WORK)/targets_skew_bad.log"; exit 1; fi
	@grep -E '^targets: FAIL clk spread at most 45 ps at SS: .* spread [0-9.]+ ps' $(CHECKS_WORK)/targets_skew_bad.log
	@grep -E '^targets:   (command link|scan): [0-9]+ port registers? .* mean arrival [0-9.]+ ps at SS' $(CHECKS_WORK)/targets_skew_bad.log
	@grep '^targets:   write link: no port$$' $(CHECKS_WORK)/targets_skew_bad.log
	@grep '^targets: FAIL mean clock arrival at the port registers' $(CHECKS_WORK)/targets_skew_bad.log
	@grep -E '^targets: FAIL scan hop wire at most 1.5 times the stitched order: .* ratio [0-9.]+' $(CHECKS_WORK)/targets_skew_bad.log
	@grep '^CHECK targets FAIL' $(CHECKS_WORK)/targets_skew_bad.log
	@echo "checks: targets failed on the skewed layout, as it must"

# The skewed layout again, with a list of missed targets that names one target it meets, one it
# misses, one whose measurement fails and one that it never measures
check-targets-missed-bad:
	@mkdir -p $(CHECKS_WORK)
	@if TARGETS_MISSED=$(CHECKS_CASES)/targets_missed_stale.tsv TARGETS_DB=$(CHECKS_CASES)/targets_skew.def \
	    TARGETS_PLACED=$(CHECKS_CASES)/targets_skew_placed.def \
	    TARGETS_SDC=$(CHECKS_CASES)/latency_long.sdc TARGETS_PLATFORM=$(CHECKS_PLATFORM) \
	    timeout 600 $(OPENROAD_CHECK) checks/targets.tcl > $(CHECKS_WORK)/targets_missed_bad.log 2>&1; then \
	  echo "checks: targets passed the stale list of misses, see $(CHECKS_WORK)/targets_missed_bad.log"; exit 1; fi
	@grep -E '^targets: FAIL hold cells at most 1,500: .*\(listed as missed, but met\)' $(CHECKS_WORK)/targets_missed_bad.log
	@grep -E '^targets: MISS clk spread at most 45 ps at SS: .*\(listed: listed and missed\)' $(CHECKS_WORK)/targets_missed_bad.log
	@grep -E '^targets: FAIL eight scan chains, each within 10% of the mean: ' $(CHECKS_WORK)/targets_missed_bad.log
	@grep '^targets: FAIL no such target: listed as missed, but not measured' $(CHECKS_WORK)/targets_missed_bad.log
	@grep '^CHECK targets FAIL' $(CHECKS_WORK)/targets_missed_bad.log
	@echo "checks: targets failed on the stale list of misses, as it must"

# Cut the cfg_clk chain after its segment, so the stitching check must find the faults
check-scan-stitch-bad: $(CHECKS_GP_DB)
	@mkdir -p $(CHECKS_WORK)/stitch_broken
	@echo "checks: stitching and cutting $(CHECKS_GP_DB)"
	@if ! SCAN_CASE_DB=$(CHECKS_GP_DB) RESULTS_DIR=$(CHECKS_WORK)/stitch_broken \
	    timeout 600 $(OPENROAD_CHECK) tests/cases/scan/stitch_broken.tcl > $(CHECKS_WORK)/stitch_broken.log 2>&1; then \
	  grep -E '^(Error|stitch_broken: FAIL)' $(CHECKS_WORK)/stitch_broken.log; \
	  echo "checks: stitch_broken did not pass, see $(CHECKS_WORK)/stitch_broken.log"; exit 1; fi
	@grep '^stitch_broken: found' $(CHECKS_WORK)/stitch_broken.log
	@grep '^stitch_broken: PASS' $(CHECKS_WORK)/stitch_broken.log
	@echo "checks: the stitching check failed on the cut chain, as it must"

# The same cut, written out, leaves a scan_out port on a cfg_clk register
check-targets-scan-ports-bad: $(CHECKS_GP_DB)
	@mkdir -p $(CHECKS_WORK)/scan_port_cfg_clk
	@echo "checks: writing the cut database"
	@if ! SCAN_CASE_DB=$(CHECKS_GP_DB) RESULTS_DIR=$(CHECKS_WORK)/scan_port_cfg_clk \
	    timeout 600 $(OPENROAD_CHECK) $(CHECKS_CASES)/scan_port_cfg_clk.tcl > $(CHECKS_WORK)/scan_port_cfg_clk.log 2>&1; then \
	  echo "checks: no cut database, see $(CHECKS_WORK)/scan_port_cfg_clk.log"; exit 1; fi
	@if TARGETS_MISSED=none TARGETS_DB=$(CHECKS_WORK)/scan_port_cfg_clk/scan_port_cfg_clk.odb TARGETS_PLATFORM=$(CHECKS_PLATFORM) \
	    timeout 600 $(OPENROAD_CHECK) checks/targets.tcl > $(CHECKS_WORK)/targets_scan_ports_bad.log 2>&1; then \
	  echo "checks: targets passed the cut chain, see $(CHECKS_WORK)/targets_scan_ports_bad.log"; exit 1; fi
	@grep -E '^targets:   scan_out\[[0-7]\] leaves from .* on cfg_clk$$' $(CHECKS_WORK)/targets_scan_ports_bad.log
	@grep '^targets: FAIL every scan port' $(CHECKS_WORK)/targets_scan_ports_bad.log
	@grep '^CHECK targets FAIL' $(CHECKS_WORK)/targets_scan_ports_bad.log
	@echo "checks: targets failed on the scan port at a cfg_clk register, as it must"

# A chain of fourteen buffers puts both clocks above their insertion-delay limits
check-targets-latency-bad:
	@mkdir -p $(CHECKS_WORK)
	@if TARGETS_MISSED=none TARGETS_DB=$(CHECKS_CASES)/latency_long.def TARGETS_SDC=$(CHECKS_CASES)/latency_long.sdc \
	    TARGETS_PLATFORM=$(CHECKS_PLATFORM) timeout 600 $(OPENROAD_CHECK) checks/targets.tcl \
	    > $(CHECKS_WORK)/targets_latency_bad.log 2>&1; then \
	  echo "checks: targets passed the long clock tree, see $(CHECKS_WORK)/targets_latency_bad.log"; exit 1; fi
	@grep -E '^targets: latency: (clk|cfg_clk) (slow|fast) sinks [0-9]+ min' $(CHECKS_WORK)/targets_latency_bad.log
	@for clock in clk cfg_clk; do \
	  grep -E "^targets: FAIL $$clock insertion delay at most [0-9]+ ps at every corner: slow [0-9.]+ ps at flop_" \
	    $(CHECKS_WORK)/targets_latency_bad.log || { echo "checks: no failure of the $$clock insertion delay"; exit 1; }; \
	done
	@grep '^CHECK targets FAIL' $(CHECKS_WORK)/targets_latency_bad.log
	@echo "checks: targets failed on the long clock tree, as it must"

# The same tree with the cfg_clk register clocked from a data port leaves cfg_clk without a sink
check-targets-latency-sinks-bad:
	@mkdir -p $(CHECKS_WORK)
	@if TARGETS_MISSED=none TARGETS_DB=$(CHECKS_CASES)/latency_unreached.def TARGETS_SDC=$(CHECKS_CASES)/latency_long.sdc \
	    TARGETS_PLATFORM=$(CHECKS_PLATFORM) timeout 600 $(OPENROAD_CHECK) checks/targets.tcl \
	    > $(CHECKS_WORK)/targets_latency_sinks_bad.log 2>&1; then \
	  echo "checks: targets passed the unreached register, see $(CHECKS_WORK)/targets_latency_sinks_bad.log"; exit 1; fi
	@grep '^targets: latency: flop_2/CLK is not reached from the clk port' $(CHECKS_WORK)/targets_latency_sinks_bad.log
	@grep '^targets: latency: no sink of cfg_clk found' $(CHECKS_WORK)/targets_latency_sinks_bad.log
	@grep -E '^targets: FAIL cfg_clk insertion delay .*: [0-9]+ faults in the clock tree at slow$$' $(CHECKS_WORK)/targets_latency_sinks_bad.log
	@grep '^CHECK targets FAIL' $(CHECKS_WORK)/targets_latency_sinks_bad.log
	@echo "checks: targets failed on the unreached register, as it must"

# Open one SI pin of chain 5, so the ordering must stop at the open hop
check-scan-order-bad: $(CHECKS_RESULTS)/4_cts.odb
	@mkdir -p $(CHECKS_WORK)/order_broken
	@echo "checks: opening a scan input of $<"
	@if ! SCAN_CASE_DB=$< RESULTS_DIR=$(CHECKS_WORK)/order_broken \
	    timeout 600 $(OPENROAD_CHECK) tests/cases/scan/order_broken.tcl > $(CHECKS_WORK)/order_broken.log 2>&1; then \
	  grep -E '^(Error|order_broken: FAIL)' $(CHECKS_WORK)/order_broken.log; \
	  echo "checks: order_broken did not pass, see $(CHECKS_WORK)/order_broken.log"; exit 1; fi
	@grep '^order_broken: stopped' $(CHECKS_WORK)/order_broken.log
	@grep '^order_broken: PASS' $(CHECKS_WORK)/order_broken.log
	@echo "checks: the ordering stopped on the open chain, as it must"

# Hold cells by cause
# The routed database is timed with its SPEF, the clock-tree database with a placement estimate.
HOLD_CELLS_WORK ?= $(CHECKS_WORK)/hold_cells

.PHONY: check-hold-cells check-hold-cells-bad

check-hold-cells:
	@mkdir -p $(HOLD_CELLS_WORK)
	@command -v openroad > /dev/null || { echo "CHECK hold_cells FAIL no_openroad"; exit 1; }
	@set -o pipefail; \
	HOLD_CELLS_DB=$(CHECKS_DB) HOLD_CELLS_SPEF='$(CHECKS_SPEF)' HOLD_CELLS_PLATFORM=$(CHECKS_PLATFORM) \
	  HOLD_CELLS_WORK=$(HOLD_CELLS_WORK) \
	  timeout 1800 $(OPENROAD_CHECK) checks/hold_cells.tcl 2>&1 | tee $(HOLD_CELLS_WORK)/hold_cells.log \
	  | grep --line-buffered -E '^(hold_cells:|CHECK )'; \
	  status=$$?; \
	  if ! grep -q '^CHECK hold_cells ' $(HOLD_CELLS_WORK)/hold_cells.log; then \
	    echo "CHECK hold_cells FAIL no_result, see $(HOLD_CELLS_WORK)/hold_cells.log"; exit 1; fi; \
	  [ $$status -eq 0 ] && grep -q '^CHECK hold_cells PASS' $(HOLD_CELLS_WORK)/hold_cells.log

# hold_1 drives an inverter without a load and slow_2 drives nothing, so neither reaches an
# endpoint, while hold_0 on a scan hop is still attributed.
check-hold-cells-bad:
	@mkdir -p $(CHECKS_WORK)/hold_cells_bad
	@if HOLD_CELLS_DB=$(CHECKS_CASES)/hold_unloaded.def HOLD_CELLS_SDC=$(CHECKS_CASES)/hold_unloaded.sdc \
	    HOLD_CELLS_SHIFT_SDC=$(CHECKS_CASES)/hold_unloaded.sdc HOLD_CELLS_PLATFORM=$(CHECKS_PLATFORM) \
	    HOLD_CELLS_WORK=$(CHECKS_WORK)/hold_cells_bad timeout 600 $(OPENROAD_CHECK) checks/hold_cells.tcl \
	    > $(CHECKS_WORK)/hold_cells_bad.log 2>&1; then \
	  echo "checks: hold_cells passed the unloaded hold cells, see $(CHECKS_WORK)/hold_cells_bad.log"; exit 1; fi
	@grep -E '^hold_cells: scan hop within one leaf +1 +1 ' $(CHECKS_WORK)/hold_cells_bad.log
	@grep '^hold_cells:   hold_1 (HB4xp67_ASAP7_75t_R) reaches no endpoint$$' $(CHECKS_WORK)/hold_cells_bad.log
	@grep '^hold_cells:   slow_2 (HB2xp67_ASAP7_75t_R) reaches no endpoint$$' $(CHECKS_WORK)/hold_cells_bad.log
	@grep '^CHECK hold_cells FAIL 2 faults' $(CHECKS_WORK)/hold_cells_bad.log
	@echo "checks: hold_cells failed on the unloaded hold cells, as it must"
