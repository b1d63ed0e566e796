# Release 1.1 RTL

# rtl/ stays as released, so that make rebuilds the released database. Release 1.1 is that
# RTL with eco/1_1/rtl.patch applied to a copy.
RELEASE_1_1        := $(BUILD)/release_1_1
RELEASE_1_1_PATCH  := eco/1_1/rtl.patch
RELEASE_1_1_RTL    := $(RELEASE_1_1)/rtl
RELEASE_1_1_FILES   = $(addprefix $(RELEASE_1_1_RTL)/,$(notdir $(sort $(wildcard rtl/*.v))))

.PHONY: rtl-1.1 bench-1.1 synth-1.1

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, as for the flow's stages, so
# that a fresh checkout with new file times rebuilds nothing.
define release_1_1_stamp
$(RELEASE_1_1)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; sha256sum $(2) | sed 's| .*/| |' > $$(@:.hash=.inputs)
	@echo '$(3)' >> $$(@:.hash=.inputs)
	@sha256sum < $$(@:.hash=.inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "release 1.1: $(1) inputs changed"; fi
endef

$(eval $(call release_1_1_stamp,rtl,$$(sort $$(wildcard rtl/*.v)) $(RELEASE_1_1_PATCH)))

# Patched copy
# Patch with no fuzz into a fresh folder, so that a patch that no longer fits the released
# files stops the build and never leaves a half-patched copy.
rtl-1.1: $(RELEASE_1_1)/rtl.done

$(RELEASE_1_1)/rtl.done: $(RELEASE_1_1)/rtl.hash
	@echo "release 1.1: applying $(RELEASE_1_1_PATCH) to a copy of rtl/"
	rm -rf $(RELEASE_1_1)/patch $(RELEASE_1_1_RTL)
	mkdir -p $(RELEASE_1_1)/patch/rtl
	cp rtl/*.v $(RELEASE_1_1)/patch/rtl/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(RELEASE_1_1)/patch \
	  < $(RELEASE_1_1_PATCH) || { echo "release 1.1: $(RELEASE_1_1_PATCH) does not apply to rtl/"; exit 1; }
	mv $(RELEASE_1_1)/patch/rtl $(RELEASE_1_1_RTL)
	rmdir $(RELEASE_1_1)/patch
	touch $@

# Testbench on the patched copy
# The released bench recipe runs in a make of its own, with its folder, design files and runs
# pointed at release 1.1. Every run gets +release=1.1.
RELEASE_1_1_BENCH_DESIGN = $(RELEASE_1_1_FILES) $(wildcard tb/models/*.v) $(BENCH_CELLS)

bench-1.1: $(RELEASE_1_1)/rtl.done
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(RELEASE_1_1)/bench \
	  BENCH_DESIGN='$(RELEASE_1_1_BENCH_DESIGN)' BENCH_RUNS='$(BENCH_RUNS) bad_opcode' \
	  BENCH_PLUSARGS=+release=1.1

# Synthesis of the patched copy
# The flow's own synthesis runs in a work folder of its own on four threads, with the patched
# copy in place of rtl/.
RELEASE_1_1_WORK    := $(ROOT)/$(RELEASE_1_1)/flow
RELEASE_1_1_RESULTS := $(RELEASE_1_1_WORK)/results/asap7/tme/base
RELEASE_1_1_CORES   ?= 4
RELEASE_1_1_SDC      = $(or $(SDC_FILE),$(wildcard $(ROOT)/flow/constraints/*.sdc))

ORFS_1_1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(RELEASE_1_1_WORK) PLATFORM_DIR=$(FLOW_PLATFORM) \
  NUM_CORES=$(RELEASE_1_1_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  VERILOG_FILES='$(addprefix $(ROOT)/,$(RELEASE_1_1_FILES))'

$(eval $(call release_1_1_stamp,synth,$(FLOW_CONFIG) $$(RELEASE_1_1_SDC) $$(RELEASE_1_1_FILES),$(FLOW_PLATFORM) $(FLOW_DONT_USE) $(VERILOG_TOP_PARAMS)))

# hash the patched copy once it is made
$(RELEASE_1_1)/synth.hash: $(RELEASE_1_1)/rtl.done

synth-1.1: $(RELEASE_1_1_RESULTS)/1_synth.odb

$(RELEASE_1_1_RESULTS)/1_synth.odb: $(RELEASE_1_1)/synth.hash $(RELEASE_1_1)/rtl.done $(FLOW_STAMPS)/platform.done
	@echo "release 1.1: synthesis of the patched copy"
	$(ORFS_1_1) clean_synth
	$(ORFS_1_1) synth
	$(ORFS_1_1) run RUN_SCRIPT=$(ROOT)/flow/scripts/synth_report.tcl RUN_LOG_NAME_STEM=1_4_synth_report
	@echo "release 1.1: netlist $(RELEASE_1_1_RESULTS)/1_2_yosys.v"
