# tme flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# design
export DESIGN_NAME     = tme
export DESIGN_NICKNAME = tme
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(PROJECT_ROOT)/build/platform/asap7_m7
export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE       ?= $(PROJECT_ROOT)/flow/constraints/tme_func.sdc

# The flow drops SDC_FILE after synthesis, and the later checks read the SDC again.
export FLOW_SDC_FILE   = $(SDC_FILE)

# macros
SRAM_TYPES = fakeram_256x128 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_TYPES),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAM_TYPES),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# Adders are left to ABC and low-Vt cells come first, because the kit's full-adder cells and an
# RVT-first mapping are slow at SS. The first Vt named also gives the flops.
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
# The outline file holds DIE_AREA and CORE_AREA, derived from the synthesized area by outline.tcl.
-include $(WORK_HOME)/outline.mk
export CORE_UTILIZATION_TARGET = 0.52
# The outline of release 1.0, which every later release keeps with its pins: 522 rows make a
# 284.04 x 140.94 um core in a 286.20 x 143.10 um die. Without it, the 1.1 logic folded into the
# RTL sized the die at 286.74 x 143.37 um.
export OUTLINE_ROWS = 522
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/supply_check.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/connect.tcl

# reports
export SKIP_REPORT_METRICS = 1
