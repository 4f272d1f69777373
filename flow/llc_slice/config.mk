# ============================================================================
# config.mk
# Slice top flow settings
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BANK_DIR    := $(PROJECT_DIR)/build/llc_bank/results/asap7/llc_bank/base

export DESIGN_NAME     = llc_slice
export DESIGN_NICKNAME = llc_slice
export PLATFORM        = asap7

export SDC_FILE            = $(PROJECT_DIR)/constraints/llc_slice_func.sdc
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/llc_slice/synth/llc_slice.v

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

SRAM_NAMES = fakeram7_128x64 fakeregfile_64x64

# The placed bank's abstract stands in for the bank until it is routed
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(BANK_DIR)/llc_bank.lef
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_DIR)/llc_bank_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_DIR)/llc_bank_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Four banks of 118.8 um with three 8.1 um channels, and 15.1 um columns of
# top rows at each end, make the die 529.2 um wide. At 1.8:1 it is 294.3 um
# high, which leaves the spine a 47.9 um band above the banks and an 8 um
# channel.
export DIE_AREA  = 0 0 529.2 294.3
export CORE_AREA = 1.08 1.08 528.12 293.22

export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/scripts/llc_slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/llc_slice_macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/scripts/llc_slice_pdn.tcl

# Standard-cell rows keep 2.16 um from every macro
export MACRO_PLACE_HALO   = 2.16 2.16
export MACRO_ROWS_HALO_X  = 2.16
export MACRO_ROWS_HALO_Y  = 2.16

# Scan swap after the floorplan, stitch after the first global placement
export POST_FLOORPLAN_TCL            =
export POST_GLOBAL_PLACE_SKIP_IO_TCL =

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY   = 0.60
export TNS_END_PERCENT = 100
export OR_SEED         = 7
