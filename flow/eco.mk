# ECO on the routed block

# The ECO reads the base variant's final database and writes the variant eco beside it. Give
# ECO_WORK a folder of your own, with a copy of the base results, to run it away from the flow.
ECO_WORK    ?= $(FLOW_WORK)
ECO_BASE    ?= $(ECO_WORK)/results/asap7/tme/base
ECO_RESULTS  = $(ECO_WORK)/results/asap7/tme/eco
ECO_LOGS     = $(ECO_WORK)/logs/asap7/tme/eco
ECO_STAMPS   = $(ECO_WORK)/stamps
ECO_CORES   ?= 8
ECO_SWAPS    = $(ECO_RESULTS)/6_1_eco_swaps.tcl

ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_LAYOUT) WORK_HOME=$(ECO_WORK) PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_VARIANT=eco \
  NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

ECO_INPUTS = $(FLOW_CONFIG) $(FLOW_LAYOUT) \
  $(addprefix $(ROOT)/flow/scripts/,eco.tcl checks.tcl route_layers.tcl gds_layers.py) \
  $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.gds $(ECO_STAMPS)/eco_report.done

# Content stamp, as for the flow's stages
# The base block's final files are among the hashed inputs, so they are made first.
$(ECO_STAMPS)/eco.hash: FORCE $(ECO_BASE)/6_final.gds
	@mkdir -p $(@D)
	@set -o pipefail; sha256sum $(ECO_INPUTS) | sed 's| .*/| |' > $(@:.hash=.inputs)
	@echo '$(FLOW_SETTINGS) $(ECO_CORES)' >> $(@:.hash=.inputs)
	@sha256sum < $(@:.hash=.inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: eco inputs changed"; fi

# Repairs, legalization and routing
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/eco.hash $(ECO_BASE)/6_final.gds
	@echo "flow: hold and slew ECO on $(ECO_BASE)/6_final.odb"
	rm -f $@ $(ECO_RESULTS)/6_final.gds $(ECO_SWAPS)
	$(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_BASE=$(ECO_BASE)
	if [ -f $(ECO_SWAPS) ]; then \
	  $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_swaps ECO_SWAPS=$(ECO_SWAPS); fi
	test -f $@

# Final database, parasitics, netlist and GDS of the ECO
# The ECO writes 6_1_fill itself, so the flow's fill step is left out of do-finish.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	@echo "flow: final database and GDS of the ECO"
	rm -f $@
	$(ORFS_ECO) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-gds
	set -o pipefail; $(PYTHON_EXE) $(ROOT)/flow/scripts/gds_layers.py $@ | tee $(ECO_LOGS)/6_gds_layers.log

# Flow reports of the ECO, one corner a session
eco_report = $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/scripts/stage_report.tcl \
  RUN_LOG_NAME_STEM=final_report_$(1) REPORT_STAGE=final CORNERS=$(1)

$(ECO_STAMPS)/eco_report.done: $(ECO_RESULTS)/6_final.gds $(ROOT)/flow/scripts/stage_report.tcl
	$(call eco_report,slow)
	$(call eco_report,fast)
	touch $@
