# Hand-off views

# Routed block
# The ECO stage writes its block as a flow variant of its own. Give VIEWS_VARIANT=base for
# the block of the main flow. The files are named from the project's root, unlike the flow's
# own targets, so that make takes them as they are and never reruns the flow for them.
VIEWS_VARIANT ?= eco
VIEWS_RESULTS ?= $(BUILD)/flow/results/asap7/tme/$(VIEWS_VARIANT)
VIEWS_ODB     ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_NETLIST ?= $(VIEWS_RESULTS)/6_final.v
VIEWS_GDS     ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_DIR     ?= $(BUILD)/views
VIEWS_COMMIT  := views

VIEWS_MODES     := func shift
VIEWS_CORNERS   := ss tt ff
VIEWS_SDC_func  := flow/constraints/tme_func.sdc flow/constraints/tme_func_mode.sdc
VIEWS_SDC_shift := flow/constraints/tme_shift.sdc
VIEWS_SCRIPTS   := $(addprefix flow/scripts/,views_libraries.tcl views_paths.tcl)
VIEWS_OPENROAD   = openroad -exit -no_init -no_splash -threads 1

# Sequential libraries
# The clock gates' arc to GCLK holds only while the enable or the test enable is low in the
# kit's view, so the copies drop that condition, as sign-off does, and shift mode times the
# gated registers.
VIEWS_SEQUENTIAL := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(VIEWS_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(VIEWS_DIR)/liberty/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $< > $@

# Environment of the view scripts
views_env = VIEWS_ODB=$(VIEWS_ODB) VIEWS_VARIANT=$(VIEWS_VARIANT) VIEWS_ROOT=$(ROOT) \
  VIEWS_PLATFORM=$(FLOW_PLATFORM) VIEWS_LIBERTY_DIR=$(VIEWS_DIR)/liberty

# Parasitics for each corner
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/tme_$(corner).spef)

$(VIEWS_SPEF) &: $(VIEWS_ODB) flow/scripts/views_extract.tcl
	@mkdir -p $(VIEWS_DIR)/spef
	@echo "views: extracting $(VIEWS_ODB)"
	$(views_env) VIEWS_RCX_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules VIEWS_SPEF_DIR=$(VIEWS_DIR)/spef \
	  VIEWS_CORNERS='$(VIEWS_CORNERS)' $(VIEWS_OPENROAD) flow/scripts/views_extract.tcl > $(VIEWS_DIR)/spef/extract.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/spef/extract.log; exit 1; }

# Flat timing, integration constraints and timing model of one mode and corner
# The flat timing gives the port slews that stand in for the drivers when the model is written.
define views_timing
$(VIEWS_DIR)/timing/$(1)_$(2).flat.tsv $(VIEWS_DIR)/sdc/tme_$(1)_$(2).sdc &: $(VIEWS_ODB) $(VIEWS_DIR)/spef/tme_$(2).spef \
    $(VIEWS_SDC_$(1)) flow/scripts/views_flat.tcl $(VIEWS_SCRIPTS) $(VIEWS_SEQUENTIAL)
	@mkdir -p $(VIEWS_DIR)/timing $(VIEWS_DIR)/sdc
	@echo "views: flat timing of $(1) at $(2)"
	$(views_env) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SPEF=$(VIEWS_DIR)/spef/tme_$(2).spef VIEWS_SDC='$(VIEWS_SDC_$(1))' \
	  VIEWS_FLAT_TABLE=$(VIEWS_DIR)/timing/$(1)_$(2).flat.tsv VIEWS_INTEGRATION_SDC=$(VIEWS_DIR)/sdc/tme_$(1)_$(2).sdc \
	  $(VIEWS_OPENROAD) flow/scripts/views_flat.tcl > $(VIEWS_DIR)/timing/$(1)_$(2).flat.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/timing/$(1)_$(2).flat.log; exit 1; }
	@grep '^views: ' $(VIEWS_DIR)/timing/$(1)_$(2).flat.log

$(VIEWS_DIR)/lib/tme_$(1)_$(2).lib $(VIEWS_DIR)/early/tme_$(1)_$(2)_early.lib &: $(VIEWS_DIR)/timing/$(1)_$(2).flat.tsv \
    $(VIEWS_ODB) $(VIEWS_DIR)/spef/tme_$(2).spef $(VIEWS_SDC_$(1)) flow/scripts/views_model.tcl flow/scripts/views_outputs.tcl \
    $(VIEWS_SCRIPTS) $(VIEWS_SEQUENTIAL)
	@mkdir -p $(VIEWS_DIR)/lib $(VIEWS_DIR)/early $(VIEWS_DIR)/work
	@echo "views: timing models of $(1) at $(2)"
	$(views_env) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SPEF=$(VIEWS_DIR)/spef/tme_$(2).spef VIEWS_SDC='$(VIEWS_SDC_$(1))' \
	  VIEWS_FLAT_TABLE=$(VIEWS_DIR)/timing/$(1)_$(2).flat.tsv VIEWS_MODEL=$(VIEWS_DIR)/lib/tme_$(1)_$(2).lib \
	  VIEWS_EARLY_MODEL=$(VIEWS_DIR)/early/tme_$(1)_$(2)_early.lib VIEWS_WORK=$(VIEWS_DIR)/work \
	  $(VIEWS_OPENROAD) flow/scripts/views_model.tcl > $(VIEWS_DIR)/work/$(1)_$(2).model.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/work/$(1)_$(2).model.log; exit 1; }
	@grep '^views: ' $(VIEWS_DIR)/work/$(1)_$(2).model.log
	@rm -f $(VIEWS_DIR)/work/tme_$(1)_$(2).sdf $(VIEWS_DIR)/work/tme_$(1)_$(2)_derated.sdf $(VIEWS_DIR)/work/tme_$(1)_$(2)_early.sdf
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_timing,$(mode),$(corner)))))

# The early models sit in a folder of their own, where no pattern of a corner's list of
# libraries finds them beside the late ones.
VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/tme_$(mode)_$(corner).lib))
VIEWS_EARLY_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/early/tme_$(mode)_$(corner)_early.lib))
VIEWS_CONSTRAINTS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sdc/tme_$(mode)_$(corner).sdc))

# Abstract
$(VIEWS_DIR)/lef/tme.lef: $(VIEWS_ODB) flow/scripts/views_abstract.tcl
	@mkdir -p $(@D)
	$(views_env) VIEWS_ABSTRACT=$@ $(VIEWS_OPENROAD) flow/scripts/views_abstract.tcl > $(VIEWS_DIR)/lef/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/lef/abstract.log; exit 1; }
	@grep '^views: ' $(VIEWS_DIR)/lef/abstract.log

# Layout and netlist
$(VIEWS_DIR)/gds/tme.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	ln -sf $(abspath $<) $@

$(VIEWS_DIR)/verilog/tme.v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

VIEWS_ALL := $(VIEWS_DIR)/gds/tme.gds $(VIEWS_DIR)/lef/tme.lef $(VIEWS_DIR)/verilog/tme.v $(VIEWS_SPEF) \
  $(VIEWS_CONSTRAINTS) $(VIEWS_MODELS) $(VIEWS_EARLY_MODELS)

.PHONY: views views-commit check-views check-views-case check-views-abstract check-views-timing
.PHONY: check-views-abstract-case check-views-timing-case check-views-retime-case abstract-pins-table check-abstract-pins check-abstract-pins-bad

views: $(VIEWS_ALL)
	@echo "views: $(VIEWS_VARIANT) block in $(VIEWS_DIR)"

# Copy the abstract and the timing models into the repository
views-commit: $(VIEWS_DIR)/lef/tme.lef $(VIEWS_MODELS) $(VIEWS_EARLY_MODELS)
	@mkdir -p $(VIEWS_COMMIT)/early
	cp $(VIEWS_DIR)/lef/tme.lef $(VIEWS_MODELS) $(VIEWS_COMMIT)/
	cp $(VIEWS_EARLY_MODELS) $(VIEWS_COMMIT)/early/

# View checks
VIEWS_CHECK_WORK := $(VIEWS_DIR)/check

check-views: check-views-abstract check-views-timing check-abstract-pins

check-views-abstract: $(VIEWS_DIR)/lef/tme.lef
	@mkdir -p $(VIEWS_CHECK_WORK)
	@set -o pipefail; VIEW_ABSTRACT=$< VIEW_ODB=$(VIEWS_ODB) VIEW_NETLIST=$(VIEWS_NETLIST) \
	  timeout 900 $(VIEWS_OPENROAD) checks/view_abstract.tcl 2>&1 | tee $(VIEWS_CHECK_WORK)/abstract.log \
	  | grep --line-buffered -E '^(view_abstract:|CHECK )'; \
	  grep -q '^CHECK view_abstract PASS' $(VIEWS_CHECK_WORK)/abstract.log

# Outline and pins against release 1.1
# The partition swaps the abstract without a floorplan change, so the outline and every pin's
# direction, layer, rectangle and place in the order must stay as in the committed table, which
# abstract-pins-table writes from the release's abstract.
ABSTRACT_PINS_COMMIT := 82b34d9
ABSTRACT_PINS_SOURCE := views/1_1/tme.lef
ABSTRACT_PINS_TABLE  := views/pins_1_1.txt
ABSTRACT_PINS_LEF    ?= $(VIEWS_DIR)/lef/tme.lef

abstract-pins-table:
	@mkdir -p $(VIEWS_CHECK_WORK)
	git show $(ABSTRACT_PINS_COMMIT):$(ABSTRACT_PINS_SOURCE) > $(VIEWS_CHECK_WORK)/tme_1_1.lef
	tclsh checks/abstract_pins.tcl --write $(ABSTRACT_PINS_TABLE) \
	  --from "release 1.1, $(ABSTRACT_PINS_SOURCE) at $(ABSTRACT_PINS_COMMIT) (make abstract-pins-table)" \
	  $(VIEWS_CHECK_WORK)/tme_1_1.lef

check-abstract-pins: $(ABSTRACT_PINS_LEF)
	@mkdir -p $(VIEWS_CHECK_WORK)
	@set -o pipefail; timeout 300 tclsh checks/abstract_pins.tcl $< $(ABSTRACT_PINS_TABLE) 2>&1 \
	  | tee $(VIEWS_CHECK_WORK)/abstract_pins.log; \
	  grep -q '^CHECK abstract_pins PASS' $(VIEWS_CHECK_WORK)/abstract_pins.log

# Run one pair of models against its flat timing: mode, corner, late model, early model, how
# the pair is read (pair: -max and -min as the integration notes say), log name
view_timing_run = VIEW_MODEL=$(3) VIEW_EARLY_MODEL=$(4) VIEW_READ=$(5) VIEW_NETLIST=$(VIEWS_NETLIST) \
  VIEW_SDC=$(VIEWS_DIR)/sdc/tme_$(1)_$(2).sdc VIEW_FLAT=$(VIEWS_DIR)/timing/$(1)_$(2).flat.tsv \
  VIEW_PLATFORM=$(FLOW_PLATFORM) VIEW_CORNER=$(2) VIEW_WORK=$(VIEWS_CHECK_WORK) \
  timeout 600 sta -no_splash -exit checks/view_timing.tcl > $(VIEWS_CHECK_WORK)/$(6).log 2>&1

check-views-timing: $(VIEWS_MODELS) $(VIEWS_EARLY_MODELS) $(VIEWS_CONSTRAINTS)
	@mkdir -p $(VIEWS_CHECK_WORK)
	@failed=0; \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  echo "view_timing: tme_$${mode}_$${corner}"; \
	  $(call view_timing_run,$${mode},$${corner},$(VIEWS_DIR)/lib/tme_$${mode}_$${corner}.lib,$(VIEWS_DIR)/early/tme_$${mode}_$${corner}_early.lib,pair,timing_$${mode}_$${corner}); \
	  grep -E '^(view_timing: (PASS|FAIL)|CHECK )' $(VIEWS_CHECK_WORK)/timing_$${mode}_$${corner}.log; \
	  grep -q '^CHECK view_timing PASS' $(VIEWS_CHECK_WORK)/timing_$${mode}_$${corner}.log || failed=$$((failed + 1)); \
	done; done; \
	echo "view_timing: $$failed of 6 pairs failed"; [ $$failed -eq 0 ]

# Bad inputs
# Each must make its check fail, for the reason named.
VIEWS_CASES := tests/cases/views

check-views-case: check-views-abstract-case check-views-timing-case check-abstract-pins-bad check-views-retime-case
	@echo "views: every bad view failed its check, as it must"

# One pin moved to another edge, one left out and a supply pin in the middle of M7
check-views-abstract-case: $(VIEWS_DIR)/lef/tme.lef
	@mkdir -p $(VIEWS_CHECK_WORK)
	tclsh $(VIEWS_CASES)/abstract_faults.tcl $< $(VIEWS_CHECK_WORK)/abstract_bad.lef
	@if VIEW_ABSTRACT=$(VIEWS_CHECK_WORK)/abstract_bad.lef VIEW_ODB=$(VIEWS_ODB) VIEW_NETLIST=$(VIEWS_NETLIST) \
	    timeout 900 $(VIEWS_OPENROAD) checks/view_abstract.tcl > $(VIEWS_CHECK_WORK)/abstract_bad.log 2>&1; then \
	  echo "views: view_abstract passed the bad abstract, see $(VIEWS_CHECK_WORK)/abstract_bad.log"; exit 1; fi
	@for item in "signal pins are the netlist's ports" "pins on the routed block's edges and layers" "VDD pins only at the M7 strap ends"; do \
	  grep "^view_abstract: FAIL $$item" $(VIEWS_CHECK_WORK)/abstract_bad.log || { echo "views: no failure of '$$item'"; exit 1; }; \
	done
	@grep '^CHECK view_abstract FAIL' $(VIEWS_CHECK_WORK)/abstract_bad.log
	@echo "views: view_abstract failed on the bad abstract, as it must"

# The release's own abstract with cmd_valid one track south on the west edge
ABSTRACT_PINS_MOVED := RECT  0 88.56 0.24 88.584 ;

check-abstract-pins-bad:
	@mkdir -p $(VIEWS_CHECK_WORK)
	git show $(ABSTRACT_PINS_COMMIT):$(ABSTRACT_PINS_SOURCE) > $(VIEWS_CHECK_WORK)/tme_1_1.lef
	sed '/^  PIN cmd_valid$$/,/^  END cmd_valid$$/s/RECT  0 88.704 0.24 88.728 ;/$(ABSTRACT_PINS_MOVED)/' \
	  $(VIEWS_CHECK_WORK)/tme_1_1.lef > $(VIEWS_CHECK_WORK)/pin_moved.lef
	@if cmp -s $(VIEWS_CHECK_WORK)/tme_1_1.lef $(VIEWS_CHECK_WORK)/pin_moved.lef; then \
	  echo "views: the edit left cmd_valid where it was"; exit 1; fi
	@if timeout 300 tclsh checks/abstract_pins.tcl $(VIEWS_CHECK_WORK)/pin_moved.lef $(ABSTRACT_PINS_TABLE) \
	    > $(VIEWS_CHECK_WORK)/abstract_pins_bad.log 2>&1; then \
	  echo "views: abstract_pins passed the moved pin, see $(VIEWS_CHECK_WORK)/abstract_pins_bad.log"; exit 1; fi
	@grep '^abstract_pins:   cmd_valid: M4 0.000 88.560 0.240 88.584, release M4 0.000 88.704 0.240 88.728$$' \
	  $(VIEWS_CHECK_WORK)/abstract_pins_bad.log
	@grep '^abstract_pins: FAIL pin layers and rectangles' $(VIEWS_CHECK_WORK)/abstract_pins_bad.log
	@grep '^CHECK abstract_pins FAIL' $(VIEWS_CHECK_WORK)/abstract_pins_bad.log
	@echo "views: abstract_pins failed on the moved pin, as it must"

# Each case runs the func pair at SS and must fail for the reason named:
# - the late cmd_ready arc 20% slower fails output setup;
# - the early cmd_ready arc 20% slower fails output hold with the model above the flat block;
# - the early cmd_ready arc cut to a tenth fails output hold with the model below it;
# - both models read plainly, late first, leave the early one to serve setup, which fails;
# - both models read plainly, early first, drop the early one, so output hold fails.
VIEWS_CASE_LATE  := $(VIEWS_DIR)/lib/tme_func_ss.lib
VIEWS_CASE_EARLY := $(VIEWS_DIR)/early/tme_func_ss_early.lib

# Run one bad case: name, late model, early model, reading, pattern that its failure must show
define view_timing_case
	@if $(call view_timing_run,func,ss,$(2),$(3),$(4),timing_bad_$(1)); then \
	  echo "views: view_timing passed the bad case $(1), see $(VIEWS_CHECK_WORK)/timing_bad_$(1).log"; exit 1; fi
	@grep -E '$(5)' $(VIEWS_CHECK_WORK)/timing_bad_$(1).log
	@grep '^CHECK view_timing FAIL' $(VIEWS_CHECK_WORK)/timing_bad_$(1).log
	@echo "views: view_timing failed on the bad case $(1), as it must"
endef

check-views-timing-case: $(VIEWS_CASE_LATE) $(VIEWS_CASE_EARLY) $(VIEWS_DIR)/sdc/tme_func_ss.sdc
	@mkdir -p $(VIEWS_CHECK_WORK)
	tclsh $(VIEWS_CASES)/model_arc_scaled.tcl $(VIEWS_CASE_LATE) $(VIEWS_CHECK_WORK)/late_slow.lib cmd_ready 1.2
	$(call view_timing_case,late_slow,$(VIEWS_CHECK_WORK)/late_slow.lib,$(VIEWS_CASE_EARLY),pair,^view_timing: FAIL cmd +output setup)
	tclsh $(VIEWS_CASES)/model_arc_scaled.tcl $(VIEWS_CASE_EARLY) $(VIEWS_CHECK_WORK)/early_slow.lib cmd_ready 1.2
	$(call view_timing_case,early_slow,$(VIEWS_CASE_LATE),$(VIEWS_CHECK_WORK)/early_slow.lib,pair,^view_timing: FAIL cmd +output hold .* difference +\+[0-9])
	tclsh $(VIEWS_CASES)/model_arc_scaled.tcl $(VIEWS_CASE_EARLY) $(VIEWS_CHECK_WORK)/early_fast.lib cmd_ready 0.1
	$(call view_timing_case,early_fast,$(VIEWS_CASE_LATE),$(VIEWS_CHECK_WORK)/early_fast.lib,pair,^view_timing: FAIL cmd +output hold .* difference +-[0-9])
	$(call view_timing_case,plain,$(VIEWS_CASE_LATE),$(VIEWS_CASE_EARLY),plain,^view_timing: FAIL cmd +output setup .* difference +\+[0-9])
	$(call view_timing_case,plain_reversed,$(VIEWS_CASE_LATE),$(VIEWS_CASE_EARLY),plain_reversed,^view_timing: FAIL cmd +output hold .* difference +\+[0-9])

# The retiming of the outputs must find a timed arrival 3 ps off the written model, which
# views_model.tcl stops on (more than 2 ps), and the model's own timing within that.
VIEWS_RETIME_BOUND := 2.0

check-views-retime-case: $(VIEWS_CASE_LATE)
	@mkdir -p $(VIEWS_CHECK_WORK)
	@for offset in 0 3; do \
	  timeout 300 tclsh $(VIEWS_CASES)/retime_offset.tcl $< $$offset $(VIEWS_CHECK_WORK)/retime_$$offset.lib \
	    > $(VIEWS_CHECK_WORK)/retime_$$offset.log 2>&1 || { tail -3 $(VIEWS_CHECK_WORK)/retime_$$offset.log; exit 1; }; \
	  grep '^retime_offset: ' $(VIEWS_CHECK_WORK)/retime_$$offset.log; \
	done
	@sed -n 's/^retime_offset: .* delays \([0-9.]*\) ps apart at most$$/\1/p' $(VIEWS_CHECK_WORK)/retime_0.log \
	  | awk '{ found = 1; if ($$1 > $(VIEWS_RETIME_BOUND)) { print "views: the model'"'"'s own timing read " $$1 " ps apart"; exit 1 } } \
	    END { if (!found) { print "views: no figure in the retiming of the model'"'"'s own timing"; exit 1 } }'
	@sed -n 's/^retime_offset: .* delays \([0-9.]*\) ps apart at most$$/\1/p' $(VIEWS_CHECK_WORK)/retime_3.log \
	  | awk '{ found = 1; if ($$1 <= $(VIEWS_RETIME_BOUND)) { print "views: a timing 3 ps off read " $$1 " ps apart"; exit 1 } } \
	    END { if (!found) { print "views: no figure in the retiming of the offset timing"; exit 1 } }'
	@echo "views: the retiming read the offset timing beyond $(VIEWS_RETIME_BOUND) ps, as make views must stop on it"
