# Physical design flow

FLOW_CONFIG   := $(ROOT)/flow/config.mk
FLOW_WORK     := $(ROOT)/$(BUILD)/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/tme/base
FLOW_STAMPS   := $(FLOW_WORK)/stamps
FLOW_PLATFORM ?= $(ROOT)/$(BUILD)/platform/asap7_m7
FLOW_CORES    := 8

# The platform's config.mk assigns DONT_USE_CELLS outright, so the list goes on make's command line.
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the RTL and scan.tcl.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) PLATFORM_DIR=$(FLOW_PLATFORM) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Run one of the project's scripts in the flow's environment
flow_run = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/$(1) RUN_LOG_NAME_STEM=$(2)

# The stages from the clock tree on read layout.mk, which includes config.mk, so that their
# settings never restart synthesis or placement.
FLOW_LAYOUT    := $(ROOT)/flow/layout.mk
ORFS_LAYOUT     = $(subst DESIGN_CONFIG=$(FLOW_CONFIG),DESIGN_CONFIG=$(FLOW_LAYOUT),$(ORFS))
FLOW_LOGS      := $(FLOW_WORK)/logs/asap7/tme/base

# Scan stitching after global placement
# Placement runs the stitching script as its POST_GLOBAL_PLACE_TCL hook, and the script and
# its chain list join the placement stamp.
SCAN_STITCH    ?= $(ROOT)/flow/scripts/scan_stitch.tcl
SCAN_CHAINS    ?=
PLACE_HOOKS     = $(if $(SCAN_STITCH),POST_GLOBAL_PLACE_TCL=$(SCAN_STITCH))

# Report a stage at one corner
stage_report = $(call flow_run,scripts/stage_report.tcl,$(1)_report_$(2)) REPORT_STAGE=$(1) CORNERS=$(2)

# Stage inputs
FLOW_RTL         = $(or $(VERILOG_FILES),$(sort $(wildcard $(ROOT)/rtl/*.v))) \
                   $(or $(SDC_FILE),$(wildcard $(ROOT)/flow/constraints/*.sdc))
PLATFORM_INPUTS  = $(ROOT)/flow/platform/derive_platform.tcl
SYNTH_INPUTS     = $(FLOW_CONFIG)
FLOORPLAN_INPUTS = $(FLOW_CONFIG) $(addprefix $(ROOT)/flow/scripts/,outline.tcl floorplan.tcl pins.tcl scan.tcl pdn.tcl supply_check.tcl checks.tcl)
PLACE_INPUTS     = $(FLOW_CONFIG) $(addprefix $(ROOT)/flow/scripts/,checks.tcl connect.tcl place_report.tcl) \
                   $(SCAN_STITCH) $(SCAN_CHAINS)
CTS_INPUTS       = $(FLOW_CONFIG) $(FLOW_LAYOUT) $(addprefix $(ROOT)/flow/scripts/,clock_prep.tcl clock_finish.tcl \
                   clock_nets.tcl clock_balance.tcl scan_order.tcl scan_hops.tcl checks.tcl)
ROUTE_INPUTS     = $(FLOW_CONFIG) $(FLOW_LAYOUT) $(addprefix $(ROOT)/flow/scripts/,route_layers.tcl clock_nets.tcl antennas.tcl)
FINISH_INPUTS    = $(FLOW_CONFIG) $(FLOW_LAYOUT) $(ROOT)/flow/scripts/gds_layers.py
FLOW_SETTINGS    = $(FLOW_PLATFORM) $(FLOW_CORES) $(FLOW_DONT_USE) $(VERILOG_FILES) $(SDC_FILE) $(VERILOG_TOP_PARAMS)

.PHONY: platform synth floorplan place place-gp cts route finish check-floorplan check-floorplan-case check-gds-case flow-ci flow-clean FORCE
FORCE:

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so make's date test on it
# follows file contents rather than file times.
# The .inputs file beside each stamp lists what was hashed.
define flow_stamp
$(FLOW_STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; sha256sum $(2) | sed 's| .*/| |' > $$(@:.hash=.inputs)
	@echo '$(3)' >> $$(@:.hash=.inputs)
	@sha256sum < $$(@:.hash=.inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

$(eval $(call flow_stamp,platform,$(PLATFORM_INPUTS),$(FLOW_PLATFORM)))
$(eval $(call flow_stamp,synth,$(SYNTH_INPUTS) $$(FLOW_RTL),$(FLOW_SETTINGS)))
$(eval $(call flow_stamp,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS)))
$(eval $(call flow_stamp,place,$(PLACE_INPUTS),$(FLOW_SETTINGS)))
$(eval $(call flow_stamp,cts,$(CTS_INPUTS),$(FLOW_SETTINGS)))
$(eval $(call flow_stamp,route,$(ROUTE_INPUTS),$(FLOW_SETTINGS) $(ROUTE_SETUP_FLOOR)))
$(eval $(call flow_stamp,finish,$(FINISH_INPUTS),$(FLOW_SETTINGS)))

# Platform
platform: $(FLOW_STAMPS)/platform.done

$(FLOW_STAMPS)/platform.done: $(FLOW_STAMPS)/platform.hash
	@echo "flow: deriving the seven-layer platform"
	tclsh $(ROOT)/flow/platform/derive_platform.tcl $(FLOW_PLATFORM)
	touch $@

# Synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.hash $(FLOW_STAMPS)/platform.done
	@echo "flow: synthesis"
	$(ORFS) clean_synth
	$(ORFS) synth
	$(call flow_run,scripts/synth_report.tcl,1_4_synth_report)

# Floorplan, scan swap and power grid
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.hash $(FLOW_RESULTS)/1_synth.odb
	@echo "flow: floorplan"
	$(call flow_run,scripts/outline.tcl,2_0_outline)
	$(ORFS) do-floorplan

# Placement
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.hash $(FLOW_RESULTS)/2_floorplan.odb
	@echo "flow: placement"
	$(ORFS) do-place $(PLACE_HOOKS)
	$(call flow_run,scripts/place_report.tcl,3_6_place_report)

# Global placement alone, for continuous integration
# The stitching hook runs here too, so the chains of this database are those of the full flow.
place-gp: $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place.hash $(FLOW_RESULTS)/2_floorplan.odb
	@echo "flow: global placement"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp $(PLACE_HOOKS)

# Clock tree and timing repair
cts: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/cts_report.done

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.hash $(FLOW_RESULTS)/3_place.odb
	@echo "flow: clock tree"
	$(ORFS_LAYOUT) do-cts

$(FLOW_STAMPS)/cts_report.done: $(FLOW_RESULTS)/4_cts.odb $(ROOT)/flow/scripts/stage_report.tcl
	$(call stage_report,cts,slow)
	$(call stage_report,cts,fast)
	touch $@

# Global and detailed routing, fill
# Global routing stops on any overflow. Detailed routing then starts only once the slow
# corner's setup WNS at global route is within ROUTE_SETUP_FLOOR ps of zero.
ROUTE_SETUP_FLOOR ?= 30

route: cts $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/route_report.done

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/route.hash $(FLOW_RESULTS)/4_cts.odb
	@echo "flow: global route"
	rm -f $(FLOW_STAMPS)/grt_report.done
	$(ORFS_LAYOUT) do-5_1_grt

$(FLOW_STAMPS)/grt_report.done: $(FLOW_RESULTS)/5_1_grt.odb $(ROOT)/flow/scripts/stage_report.tcl
	$(call stage_report,grt,fast)
	$(call stage_report,grt,slow) ROUTE_SETUP_FLOOR=$(ROUTE_SETUP_FLOOR)
	touch $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb | $(FLOW_STAMPS)/grt_report.done
	@echo "flow: detailed route and fill"
	$(ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_STAMPS)/route_report.done: $(FLOW_RESULTS)/5_route.odb $(ROOT)/flow/scripts/stage_report.tcl
	$(call stage_report,route,slow)
	$(call stage_report,route,fast)
	touch $@

# Final database, parasitics, netlist and GDS
finish: route $(FLOW_RESULTS)/6_final.gds $(FLOW_STAMPS)/finish_report.done

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/finish.hash $(FLOW_RESULTS)/5_route.odb
	@echo "flow: final database and GDS"
	rm -f $@
	$(ORFS_LAYOUT) do-finish
	$(ORFS_LAYOUT) do-gds
	set -o pipefail; $(PYTHON_EXE) $(ROOT)/flow/scripts/gds_layers.py $@ | tee $(FLOW_LOGS)/6_gds_layers.log

$(FLOW_STAMPS)/finish_report.done: $(FLOW_RESULTS)/6_final.gds $(ROOT)/flow/scripts/stage_report.tcl
	$(call stage_report,final,slow)
	$(call stage_report,final,fast)
	touch $@

# Floorplan and scan targets
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(call flow_run,check/check_floorplan.tcl,check_floorplan)

# The check must fail on a floorplan with a macro in R180 and a texture pin on the north edge.
FLOORPLAN_CASE = $(ROOT)/tests/cases/check_floorplan_rotated_macro.def
FLOORPLAN_CASE_LOG = $(FLOW_WORK)/check_floorplan_case.log

check-floorplan-case: $(FLOW_STAMPS)/platform.done
	@echo "flow: check_floorplan on $(notdir $(FLOORPLAN_CASE)), which must fail"
	@mkdir -p $(FLOW_WORK)
	@if $(call flow_run,check/check_floorplan.tcl,check_floorplan_case) \
	    CHECK_DESIGN=$(FLOORPLAN_CASE) CHECK_FLOORPLAN=$(FLOORPLAN_CASE) > $(FLOORPLAN_CASE_LOG) 2>&1; then \
	  echo "flow: check_floorplan passed the bad case, see $(FLOORPLAN_CASE_LOG)"; exit 1; fi
	@grep "check_floorplan: FAIL" $(FLOORPLAN_CASE_LOG)
	@grep -q "FAIL ten macros, each R0 or MY" $(FLOORPLAN_CASE_LOG)
	@grep -q "FAIL pins on their edges" $(FLOORPLAN_CASE_LOG)
	@echo "flow: check_floorplan failed on the rotated macro and the misplaced pin, as it must"

# The layer check must fail on a stream with one shape on M8.
GDS_CASE = $(FLOW_WORK)/gds_layers_case.gds

check-gds-case:
	@echo "flow: gds_layers.py on a stream with a shape on M8, which must fail"
	@mkdir -p $(FLOW_WORK)
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); top = layout.create_cell("tme"); \
	  [top.shapes(layout.layer(layer, 0)).insert(db.Box(0, 0, 1000, 1000)) for layer in (70, 80)]; layout.write("$(GDS_CASE)")'
	@if $(PYTHON_EXE) $(ROOT)/flow/scripts/gds_layers.py $(GDS_CASE); then \
	  echo "flow: gds_layers.py passed the bad case"; exit 1; fi
	@echo "flow: gds_layers.py failed on the shape above M7, as it must"

# Flow run for continuous integration
# CI stops at global placement and checks the floorplan on that database, with the keep-outs
# judged by the rows, since its cells are not legalized yet.
flow-ci: place-gp check-floorplan-case
	$(call flow_run,check/check_floorplan.tcl,check_floorplan_gp) CHECK_DESIGN=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  CHECK_GLOBAL_PLACEMENT=1

flow-clean:
	rm -rf $(FLOW_WORK)
