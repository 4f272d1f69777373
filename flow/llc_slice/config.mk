# ============================================================================
# config.mk
# Slice top flow settings
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BANK_DIR    := $(PROJECT_DIR)/build/llc_bank/views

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

# The routed bank's views stand in for the bank
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(BANK_DIR)/llc_bank.lef
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
# The layout reads the bank's slow view padded to its port budgets, so that
# the top keeps to the times outside the bank that the bank was closed to.
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_DIR)/llc_bank_slow_budget.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_DIR)/llc_bank_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline keeps the plan's 1.8:1 rectangle of about 582 x 323 um. The
# four banks of 118.8 x 236.25 um stand in one row on the south core edge
# with 10.8 um channels between them (at most 12 um), which leaves two end
# columns of 36.18 um for the express and ring buffers. Above the banks the
# spine is 85.05 um high, with the tag row under a 6.48 um strip for the
# north-pin registers. Die 582.12 x 323.46 um, 10,780 sites by 1,198 rows,
# with a 1.08 um margin to the core.
export DIE_AREA  = 0 0 582.12 323.46
export CORE_AREA = 1.08 1.08 581.04 322.38

export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/scripts/llc_slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/llc_slice_macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/scripts/llc_slice_pdn.tcl

# Standard-cell rows keep 2.16 um from every macro
export MACRO_PLACE_HALO   = 2.16 2.16
export MACRO_ROWS_HALO_X  = 2.16
export MACRO_ROWS_HALO_Y  = 2.16

# Ring and AXI4-Lite registers held at their pins
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/llc_slice_regions.tcl

# Clock gate test enables onto scan_en and the scan swap after the
# floorplan, the chains through the banks after the first global placement,
# and the scan enable's buffer tree and the bank output buffers after the
# second
export POST_FLOORPLAN_TCL            = $(PROJECT_DIR)/flow/scripts/llc_slice_scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/llc_slice_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_DIR)/flow/scripts/llc_slice_global_place.tcl
export SCAN_LOCKUP_CELL              = DLLx1_ASAP7_75t_L
export SCAN_OUT_BUFFER_CELL          = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_LEAF_CELL         = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_TREE_CELL         = BUFx12f_ASAP7_75t_L
export SCAN_ENABLE_REPEATER_DISTANCE = 100

# Bank output nets that reach beyond 40 um get a buffer at the bank pin
export BANK_OUTPUT_BUFFER_CELL     = BUFx6f_ASAP7_75t_L
export BANK_OUTPUT_BUFFER_DISTANCE = 40

# Each stage reports the banks' port groups against their budgets, the
# inputs' against the budget view's margin (flow.mk)
export BANK_BUDGETS_TCL  = $(PROJECT_DIR)/flow/scripts/llc_slice_bank_budgets.tcl
export BANK_INPUT_MARGIN = 20

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY   = 0.60
export TNS_END_PERCENT = 100
export OR_SEED         = 7

# Repairs leave crosstalk alone, which no limit asks for, and price one
# percent of period at ten percent of area from the floorplan on. With the
# router's crosstalk cures, timed placement's first repair left 18,700
# buffers (1,740 um2) that later steps never took out.
export REPAIR_AREA_PRICE = 10
export REPAIR_EFFORT     = high
export NOISE_REPAIR      = 0

# Repair keeps 15% of each slew limit in hand, since long nets read up to
# 13% slower once routed than on the placement (0.36 ns against 0.32 on two
# data nets with a margin of a tenth). A slew repair on the global routes is
# no way out: it buffered thousands of ring and bus wires.
export SLEW_MARGIN     = 15

# Setup repair on the detailed placement
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/llc_slice_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM and bank clock pins stay on the tree, and timing is repaired once
# the constraints have measured it, at both corners. The tree may spend skew
# on the paths from the spine centre to the ring outputs and the end banks,
# within the 100 ps that the specification allows across both levels. The
# tree builder keeps the port registers at the mean arrival.
export PRE_CTS_TCL             = $(PROJECT_DIR)/flow/scripts/llc_slice_pre_cts.tcl
export POST_CTS_TCL            = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export SCAN_RESTITCH_TCL       = $(PROJECT_DIR)/flow/scripts/scan_restitch.tcl
export CLOCKED_SDC_FILE        = $(PROJECT_DIR)/constraints/llc_slice_func.sdc
export CLOCK_WIRE_LAYER        = M5
export MACRO_CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_R
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets -max_skew 100 -useful_skew 60 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING  = 1

# Every scan flop's SI sits a short wire from the flop before it, so a hold
# margin of 25 ps, the bank's, padded 13,700 ends with 16,000 buffers; 15 ps
# keeps some room for sign-off's extraction.
export HOLD_SLACK_MARGIN       = 15
export SETUP_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

export FASTROUTE_TCL           = $(PROJECT_DIR)/flow/scripts/llc_slice_fastroute.tcl
export PRE_FINAL_REPORT_TCL    = $(PROJECT_DIR)/flow/scripts/llc_slice_final_report.tcl
export SKIP_REPORT_METRICS     = 1

# The flow's own repair after global routing is left out, and hold alone is
# repaired there.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/scripts/llc_slice_global_route.tcl

# The routed bank's GDS is merged in. The fakeregfile has no layout.
export ADDITIONAL_GDS          = $(PROJECT_DIR)/build/llc_bank/results/asap7/llc_bank/eco/6_final.gds
export GDS_ALLOW_EMPTY         = fake.*
