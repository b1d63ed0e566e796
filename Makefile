# Narbonne-TME block build

SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := build

.PHONY: all
all: place

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include checks/checks.mk

# Continuous integration
SIGNOFF_OUT := $(BUILD)/signoff
PLACED_DB   := $(BUILD)/flow/results/asap7/tme/base/3_place.odb
CI_STEPS    := ci-function flow-ci ci-early check-four-state checks-bad-inputs

.PHONY: ci ci-function ci-early $(CI_STEPS)

# Bench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/tme.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

# Constraints and taps on the placed database
ci-early: flow-ci
	signoff run signoff/tme.toml --early $(PLACED_DB) --out $(SIGNOFF_OUT)/ci-early

# Run every step, then print the count of passed and failed steps
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Layout picture for the README, scaled from the flow's final picture
picture: doc/images/tme_routed.png

doc/images/tme_routed.png: $(BUILD)/flow/reports/asap7/tme/eco/6_final.png
	magick $< -resize 800x -colors 64 -strip $@

# Full sign-off from a clean checkout: every stage to GDS, the ECO on the routed block, the
# hand-off views, the sign-off command, then the project's own checks on the final layout
FINAL_DIR     := $(BUILD)/flow/results/asap7/tme/eco
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-run signoff-four-state signoff-scan-shift signoff-targets check-views check-views-case \
  layout-bad-inputs

.PHONY: signoff signoff-run signoff-four-state signoff-scan-shift signoff-targets

signoff-run: eco views
	signoff run signoff/tme.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tme

signoff-four-state: eco
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_NETLIST=$(FINAL_DIR)/6_final.v

signoff-scan-shift: eco
	$(MAKE) --no-print-directory check-scan-shift CHECKS_RESULTS=$(FINAL_DIR)

signoff-targets: eco
	$(MAKE) --no-print-directory check-targets CHECKS_RESULTS=$(FINAL_DIR) CHECKS_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb

signoff: eco views
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
