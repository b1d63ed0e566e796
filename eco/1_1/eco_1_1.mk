# Bad-opcode interrupt ECO on the released block (release 1.1)

# The ECO starts from the database that make eco builds for release 1.0 and writes the flow
# variant eco_1_1 beside it. Each step keeps its database, so a change restarts the step that
# it feeds.
ECO_1_1_START   ?= $(ECO_RESULTS)
ECO_1_1_RESULTS  = $(ECO_WORK)/results/asap7/tme/eco_1_1
ECO_1_1_LOGS     = $(ECO_WORK)/logs/asap7/tme/eco_1_1
# The signed-off route was made on 4 threads, and a run repeats exactly only at the same
# thread count, so the count is fixed and is part of each step's stamp.
ECO_1_1_CORES   ?= 4

ORFS_ECO_1_1 = $(subst FLOW_VARIANT=eco,FLOW_VARIANT=eco_1_1,$(ORFS_ECO))
eco_1_1_run = $(ORFS_ECO_1_1) run RUN_SCRIPT=$(ROOT)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
  ECO_START=$(ECO_1_1_START) NUM_CORES=$(ECO_1_1_CORES)

ECO_1_1_START_FILES = $(ECO_1_1_START)/6_final.odb $(ECO_1_1_START)/6_final.spef $(ECO_1_1_START)/6_final.sdc

.PHONY: eco-1.1

eco-1.1: $(ECO_1_1_RESULTS)/6_final.gds

# Content stamps of each step
# The released block's final files are among the hashed inputs, so the 1.0 ECO is made first.
define eco_1_1_stamp
$(ECO_STAMPS)/eco_1_1_$(1).hash: FORCE $(ECO_RESULTS)/6_final.gds
	@mkdir -p $$(@D)
	@set -o pipefail; sha256sum $(2) | sed 's| .*/| |' > $$(@:.hash=.inputs)
	@echo '$(FLOW_SETTINGS) $(ECO_1_1_CORES)' >> $$(@:.hash=.inputs)
	@sha256sum < $$(@:.hash=.inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: eco_1_1 $(1) inputs changed"; fi
endef
$(eval $(call eco_1_1_stamp,edit,$(FLOW_LAYOUT) $(ROOT)/flow/scripts/eco_1_1.tcl $(ECO_1_1_START_FILES)))
$(eval $(call eco_1_1_stamp,hold,$(ROOT)/flow/scripts/eco_1_1_hold.tcl))
$(eval $(call eco_1_1_stamp,route,$(addprefix $(ROOT)/flow/scripts/,eco_1_1_route.tcl eco_route.tcl route_layers.tcl checks.tcl)))

# Edit the netlist and place the new cells
$(ECO_1_1_RESULTS)/6_0_eco_1_1_edit.odb: $(ECO_STAMPS)/eco_1_1_edit.hash
	@echo "flow: bad-opcode ECO, netlist edit on $(ECO_1_1_START)/6_final.odb"
	rm -f $@
	$(call eco_1_1_run,eco_1_1,6_0_eco_1_1_edit)
	test -f $@

# Repair hold on the new nets at the fast corner
$(ECO_1_1_RESULTS)/6_0_eco_1_1_placed.odb: $(ECO_STAMPS)/eco_1_1_hold.hash $(ECO_1_1_RESULTS)/6_0_eco_1_1_edit.odb
	@echo "flow: bad-opcode ECO, hold repair"
	rm -f $@
	$(call eco_1_1_run,eco_1_1_hold,6_0_eco_1_1_hold) CORNERS=fast
	test -f $@

# Route the touched nets and keep every other wire
$(ECO_1_1_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/eco_1_1_route.hash $(ECO_1_1_RESULTS)/6_0_eco_1_1_placed.odb
	@echo "flow: bad-opcode ECO, incremental route"
	rm -f $@
	$(call eco_1_1_run,eco_1_1_route,6_0_eco_1_1_route)
	test -f $@

# Final database, parasitics, netlist and GDS
$(ECO_1_1_RESULTS)/6_final.gds: $(ECO_1_1_RESULTS)/6_1_fill.odb
	@echo "flow: final database and GDS of the bad-opcode ECO"
	rm -f $@
	$(ORFS_ECO_1_1) do-6_report
	cp $(ECO_1_1_RESULTS)/6_1_fill.sdc $(ECO_1_1_RESULTS)/6_final.sdc
	$(ORFS_ECO_1_1) do-gds
	set -o pipefail; $(PYTHON_EXE) $(ROOT)/flow/scripts/gds_layers.py $@ | tee $(ECO_1_1_LOGS)/6_gds_layers.log
