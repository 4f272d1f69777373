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

# The typical corner serves the timing view alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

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
export POST_FLOORPLAN_TCL            = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/llc_bank_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY   = 0.55
export TNS_END_PERCENT = 100
export OR_SEED         = 7

# Timed placement keeps no buffers of its own: its repair at an overflow of
# 0.3 left 2,000 buffers that the legal placement did not need.
export GPL_KEEP_OVERFLOW = 0

# Port buffers go back beside their pins after global placement, so a pin
# loads one buffer input.
export POST_GLOBAL_PLACE_TCL   = $(PROJECT_DIR)/flow/scripts/port_buffers.tcl
export PORT_BUFFER_INPUT_CELL  = BUFx2_ASAP7_75t_L
export PORT_BUFFER_OUTPUT_CELL = BUFx4f_ASAP7_75t_L
export LANE_HALO               = 2.16

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM clock pins join the register tree after it is built, and timing
# is repaired once the constraints have measured the tree. Skew is bounded
# by the 30 ps that port registers may lie from the mean arrival.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export SCAN_RESTITCH_TCL      = $(PROJECT_DIR)/flow/scripts/scan_restitch.tcl
export CLOCKED_SDC_FILE       = $(PROJECT_DIR)/constraints/llc_bank_func.sdc
export CLOCK_WIRE_LAYER       = M5
export MACRO_CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_R
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired at both corners. With the chains ordered by leaf and a
# margin of 20 ps, sign-off read 15.2 ps of hold at FF against the flow's
# 13.9, and flat timing reads each bank's hold no lower than the bank alone
# (release 1.0), so 16 ps leaves sign-off some 13 ps.
export HOLD_SLACK_MARGIN  = 16
export SETUP_SLACK_MARGIN = 10

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

export FASTROUTE_TCL       = $(PROJECT_DIR)/flow/scripts/llc_bank_fastroute.tcl
export SKIP_REPORT_METRICS = 1
