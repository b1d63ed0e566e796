# ECO on the routed block

# The ECO reads the base variant's final database and SPEF and writes the variant eco beside it.
# Give ECO_WORK a folder of your own, with a copy of the base results, to run it away from the flow.
ECO_WORK    ?= $(FLOW_WORK)
ECO_BASE    ?= $(ECO_WORK)/results/asap7/tme/base
ECO_RESULTS  = $(ECO_WORK)/results/asap7/tme/eco
ECO_LOGS     = $(ECO_WORK)/logs/asap7/tme/eco
ECO_STAMPS   = $(ECO_WORK)/stamps
ECO_PLACED   = $(ECO_RESULTS)/6_0_eco_placed.odb
ECO_ROUTED   = $(ECO_RESULTS)/6_1_eco_routed.odb
ECO_HOLD_PLACED = $(ECO_RESULTS)/6_1_eco_hold_placed.odb
ECO_HOLD_ADDED  = $(ECO_RESULTS)/6_1_eco_hold_added.txt
ECO_HOLD_ROUTED = $(ECO_RESULTS)/6_1_eco_hold_routed.odb
ECO_SWAPS    = $(ECO_RESULTS)/6_1_eco_swaps.tcl

# The router repeats a run exactly only at the same thread count, so the count is fixed and is
# part of each step's stamp.
ECO_CORES   ?= 4

ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_LAYOUT) WORK_HOME=$(ECO_WORK) PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_VARIANT=eco \
  NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
eco_run = $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) ECO_BASE=$(ECO_BASE)

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.gds $(ECO_STAMPS)/eco_report.done

# Content stamps of each step, as for the flow's stages
# The base block's final files are among the hashed inputs, so they are made first.
define eco_stamp
$(ECO_STAMPS)/eco_$(1).hash: FORCE $(ECO_BASE)/6_final.gds
	@mkdir -p $$(@D)
	@set -o pipefail; sha256sum $(2) | sed 's| .*/| |' > $$(@:.hash=.inputs)
	@echo '$(FLOW_SETTINGS) $(ECO_CORES)' >> $$(@:.hash=.inputs)
	@sha256sum < $$(@:.hash=.inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: eco $(1) inputs changed"; fi
endef
$(eval $(call eco_stamp,repair,$(FLOW_CONFIG) $(FLOW_LAYOUT) \
  $(addprefix $(ROOT)/flow/scripts/,eco.tcl eco_place.tcl checks.tcl route_layers.tcl clock_nets.tcl scan_hops.tcl) \
  $(addprefix $(ECO_BASE)/6_final.,odb spef sdc)))
$(eval $(call eco_stamp,hold,$(addprefix $(ROOT)/flow/scripts/,eco_hold.tcl eco_place.tcl route_layers.tcl clock_nets.tcl scan_hops.tcl)))
$(eval $(call eco_stamp,route,$(addprefix $(ROOT)/flow/scripts/,eco_reroute.tcl eco_route.tcl checks.tcl)))
$(eval $(call eco_stamp,finish,$(ROOT)/flow/scripts/gds_layers.py))

# Repair slew, setup near the limit and hold on the base block's own parasitics, and legalize
$(ECO_PLACED): $(ECO_STAMPS)/eco_repair.hash
	@echo "flow: hold and slew ECO on $(ECO_BASE)/6_final.odb"
	@mkdir -p $(ECO_LOGS)
	date +%s > $(ECO_LOGS)/eco_start.txt
	rm -f $@ $(ECO_RESULTS)/6_final.gds
	$(call eco_run,eco,6_0_eco_repair)
	test -f $@

# Reroute the nets whose pins changed and keep every other wire
# A session that stops on DRT-1231 lists the pin, and the next one reroutes its net from the
# start. Each session found at most one such pin: one restart in the first full build of the 1.2
# flow, two in the build of commit e2ed958 (about 12 minutes a session), so make allows six.
# Arguments: routed database, repaired database, starting database, log stem, pin list
ECO_ROUTE_ATTEMPTS := 1 2 3 4 5 6
define eco_route_sessions
rm -f $(1) $(5); \
	for attempt in $(ECO_ROUTE_ATTEMPTS); do \
	  $(call eco_run,eco_reroute,$(4)_$$attempt) ECO_ROUTE_INPUT=$(2) ECO_ROUTE_FROM=$(3) \
	    ECO_ROUTE_OUTPUT=$(1) ECO_ROUTE_ACCESS=$(5) || true; \
	  if [ -f $(1) ]; then break; fi; \
	  if [ $$attempt = $(lastword $(ECO_ROUTE_ATTEMPTS)) ] || ! grep -q 'DRT-1231 on .* kept pins' $(ECO_LOGS)/$(4)_$$attempt.log; then exit 1; fi; \
	  echo "flow: the ECO route starts again with the nets of $$(wc -l < $(5)) kept pins without access"; \
	done
endef

$(ECO_ROUTED): $(ECO_STAMPS)/eco_route.hash $(ECO_PLACED)
	@echo "flow: incremental route of the ECO"
	$(call eco_route_sessions,$@,$(ECO_PLACED),$(ECO_BASE)/6_final.odb,6_0_eco_route,$(ECO_RESULTS)/6_0_eco_access_pins.txt)
	test -f $@

# Repair hold at FF alone on the routed ECO, as sign-off times it, and route the new cells
$(ECO_HOLD_PLACED): $(ECO_STAMPS)/eco_hold.hash $(ECO_ROUTED)
	@echo "flow: hold repair at FF alone on the routed ECO"
	rm -f $@ $(ECO_HOLD_ADDED)
	$(call eco_run,eco_hold,6_1_eco_hold) CORNERS=fast ECO_ROUTED=$(ECO_ROUTED) ECO_HOLD_PLACED=$@ \
	  ECO_HOLD_ADDED=$(ECO_HOLD_ADDED)
	test -f $@ -a -f $(ECO_HOLD_ADDED)

$(ECO_HOLD_ROUTED): $(ECO_STAMPS)/eco_route.hash $(ECO_HOLD_PLACED)
	@echo "flow: incremental route of the hold repair at FF"
	if [ "$$(cat $(ECO_HOLD_ADDED))" = 0 ]; then \
	  echo "flow: no cells added at FF, the routed ECO stands"; cp $(ECO_ROUTED) $@; \
	else \
	  $(call eco_route_sessions,$@,$(ECO_HOLD_PLACED),$(ECO_ROUTED),6_1_eco_hold_route,$(ECO_RESULTS)/6_1_eco_hold_access_pins.txt); \
	fi
	test -f $@

# Time the routed ECO on an extracted copy, then apply its Vt swaps to the routed database
# The ECO keeps the base block's SDC, because the sessions add a second delay on the AXI inputs
# that the views' functional SDC must not carry.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_HOLD_ROUTED)
	@echo "flow: timing of the routed ECO"
	rm -f $@ $(ECO_SWAPS)
	$(call eco_run,eco,6_0_eco_timing) ECO_ROUTED=$(ECO_HOLD_ROUTED)
	if [ -f $(ECO_SWAPS) ]; then \
	  $(call eco_run,eco,6_0_eco_swaps) ECO_ROUTED=$(ECO_HOLD_ROUTED) ECO_SWAPS=$(ECO_SWAPS); \
	else cp $(ECO_HOLD_ROUTED) $@; fi
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	test -f $@

# Final database, parasitics, netlist and GDS of the ECO
# The ECO writes 6_1_fill itself, so the flow's fill step is left out of do-finish.
$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/eco_finish.hash $(ECO_RESULTS)/6_1_fill.odb
	@echo "flow: final database and GDS of the ECO"
	rm -f $@
	$(ORFS_ECO) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-gds
	set -o pipefail; $(PYTHON_EXE) $(ROOT)/flow/scripts/gds_layers.py $@ | tee $(ECO_LOGS)/6_gds_layers.log
	@elapsed=$$(( $$(date +%s) - $$(cat $(ECO_LOGS)/eco_start.txt) )); \
	  echo "flow: ECO wall time $$((elapsed / 60)) min $$((elapsed % 60)) s from the repair to the GDS"

# Flow reports of the ECO, one corner a session
eco_report = $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/scripts/stage_report.tcl \
  RUN_LOG_NAME_STEM=final_report_$(1) REPORT_STAGE=final CORNERS=$(1)

$(ECO_STAMPS)/eco_report.done: $(ECO_RESULTS)/6_final.gds $(ROOT)/flow/scripts/stage_report.tcl
	$(call eco_report,slow)
	$(call eco_report,fast)
	touch $@
