# ============================================================================
# config.mk
# Bank partition flow settings
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME     = llc_bank
export DESIGN_NICKNAME = llc_bank
export PLATFORM        = asap7

export VERILOG_FILES       = $(addprefix $(PROJECT_DIR)/rtl/,llc_pkg.sv llc_bch_encoder.sv llc_bch_decoder.sv llc_sram_256x128.sv llc_sram_256x32.sv llc_bank.sv)
export SDC_FILE            = $(PROJECT_DIR)/constraints/llc_bank_func.sdc
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/llc_bank/synth/llc_bank.v

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

SRAM_NAMES = fakeram_256x128 fakeram7_256x32

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline holds the twelve SRAMs (12,640 um2 by their LEF) and the first
# synthesis's 1,311 um2 of cells, grown by a quarter for port buffers and
# repair, plus 180 um2 of taps, at 52% utilization: 27,700 um2. The height is
# the lane column (210 um) with its halo and a 21 um north strip, so the core
# is 116.64 x 234.09 um inside a 1.08 um margin.
export DIE_AREA  = 0 0 118.8 236.25
export CORE_AREA = 1.08 1.08 117.72 235.17

export MAX_ROUTING_LAYER = M6
export MIN_ROUTING_LAYER = M2

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/scripts/llc_bank_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/llc_bank_macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/scripts/llc_bank_pdn.tcl

# Standard-cell rows keep 2.16 um from every SRAM
export MACRO_PLACE_HALO   = 2.16 2.16
export MACRO_ROWS_HALO_X  = 2.16
export MACRO_ROWS_HALO_Y  = 2.16

# Scan swap after the floorplan, stitch after the first global placement
export POST_FLOORPLAN_TCL            =
export POST_GLOBAL_PLACE_SKIP_IO_TCL =

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY   = 0.55
export TNS_END_PERCENT = 100
export OR_SEED         = 7
