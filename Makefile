# Narbonne-TME block build

SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := build

.PHONY: all
all: place

include model/model.mk
include tb/tb.mk

# The bench runs the release 1.1 function, which rtl/ holds
BENCH_RUNS     := $(BENCH_RUNS) bad_opcode bounds
BENCH_PLUSARGS  = +release=1.1

include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include checks/checks.mk

# Continuous integration
# The RTL steps run beside the flow steps. Each step prints its verdict and time, and CI
# passes only when every step printed a pass.
SIGNOFF_OUT    := $(BUILD)/signoff
PLACED_DB      := $(BUILD)/flow/results/asap7/tme/base/3_3_place_gp.odb
CI_LOGS        := $(BUILD)/ci
CI_RTL_STEPS   := ci-function check-four-state
CI_FLOW_STEPS  := flow-ci ci-early checks-bad-inputs
CI_STEP_COUNT  := $(words $(CI_RTL_STEPS) $(CI_FLOW_STEPS))

.PHONY: ci ci-function ci-early

# Bench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/tme.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

# Constraints and taps on the globally placed database
ci-early: flow-ci
	signoff run signoff/tme.toml --early $(PLACED_DB) --out $(SIGNOFF_OUT)/ci-early

# Run steps one after another, each with its verdict and time
ci_lane = for step in $(1); do \
	  echo "ci: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then verdict=passed; else verdict=FAILED; fi; \
	  echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); all=$$(date +%s); \
	( $(call ci_lane,$(CI_RTL_STEPS)) ) > $(CI_LOGS)/rtl.log 2>&1 & \
	( $(call ci_lane,$(CI_FLOW_STEPS)) ) 2>&1 | tee $(CI_LOGS)/flow.log; \
	wait; \
	echo "ci: steps run beside the flow"; cat $(CI_LOGS)/rtl.log; \
	echo "ci: summary"; grep -h -E '^ci: [a-z0-9.-]+ (passed|FAILED) in' $(CI_LOGS)/rtl.log $(CI_LOGS)/flow.log; \
	passed=$$(cat $(CI_LOGS)/rtl.log $(CI_LOGS)/flow.log | grep -c -E '^ci: [a-z0-9.-]+ passed in'); \
	echo "$$passed of $(CI_STEP_COUNT) passed in $$(( $$(date +%s) - all )) s"; \
	[ $$passed -eq $(CI_STEP_COUNT) ]

# Layout picture for the README, scaled from the flow's final picture
picture: doc/images/tme_routed.png

doc/images/tme_routed.png: $(BUILD)/flow/reports/asap7/tme/eco/6_final.png
	magick $< -resize 800x -colors 64 -strip $@

# Full sign-off from a clean checkout: every stage to GDS, the ECO on the routed block, the
# hand-off views, the sign-off command, then the project's own checks on the final layout
# The views are made once the ECO has ended, since they name its files without a rule, and
# their sessions run side by side on one thread each.
FINAL_DIR     := $(BUILD)/flow/results/asap7/tme/eco
VIEWS_JOBS    := 6
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-run signoff-four-state signoff-scan-shift signoff-targets signoff-hold-cells check-views check-views-case \
  layout-bad-inputs

.PHONY: signoff signoff-run signoff-four-state signoff-scan-shift signoff-targets signoff-hold-cells

signoff-run: eco views
	signoff run signoff/tme.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tme

signoff-four-state: eco
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_NETLIST=$(FINAL_DIR)/6_final.v

signoff-scan-shift: eco
	$(MAKE) --no-print-directory check-scan-shift CHECKS_RESULTS=$(FINAL_DIR)

signoff-targets: eco
	$(MAKE) --no-print-directory check-targets CHECKS_RESULTS=$(FINAL_DIR) CHECKS_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb \
	  CHECKS_PLACED=$(FLOW_RESULTS)/3_place.odb

# Hold cells of the final block by cause, timed at FF with its SPEF
signoff-hold-cells: eco
	$(MAKE) --no-print-directory check-hold-cells CHECKS_DB=$(FINAL_DIR)/6_final.odb CHECKS_SPEF=$(FINAL_DIR)/6_final.spef

# Run every step, then fail if any failed: label, steps
signoff_steps = passed=0; failed=0; \
	for step in $(2); do \
	  echo "$(1): $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$(1): $$step FAILED"; fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff: eco
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) views
	@$(call signoff_steps,signoff,$(SIGNOFF_STEPS))
