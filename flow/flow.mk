# ============================================================================
# flow.mk
# Synthesis and layout targets of both levels
# ============================================================================

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
# Every stage runs at a fixed thread count, so that a run repeats exactly
NUM_CORES := 8

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF := $(ASAP7_DIR)/lef

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_llc_bank  = $(addprefix rtl/,llc_pkg.sv llc_bch_encoder.sv llc_bch_decoder.sv \
                  llc_sram_256x128.sv llc_sram_256x32.sv llc_bank.sv)
# The top sees the bank as a hard block through its timing view
RTL_llc_slice = rtl/llc_pkg.sv \
                $(filter-out rtl/llc_pkg.sv $(RTL_llc_bank),$(sort $(wildcard rtl/*.sv)))

SRAMS_llc_bank  = fakeram_256x128 fakeram7_256x32
SRAMS_llc_slice = fakeram7_128x64 fakeregfile_64x64

SDC_llc_bank  = $(wildcard constraints/llc_bank*.sdc)
SDC_llc_slice = $(wildcard constraints/llc_slice*.sdc)

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------

# Worst-case libraries, LVT first as the main flavour
SYNTH_VTS = LVT RVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# DFFHQx4 has no scan twin, so no register may use it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The layout frees the kit's delay cells (HB1xp67 to HB4xp67) for hold
# repair. One HB4xp67 gives the 35 ps that took three BUFx2 on a port or
# scan path, in 0.10 um2 against 0.22. The other weak cells stay barred.
LAYOUT_DONT_USE = $(filter-out *xp*_ASAP7*,$(DONT_USE)) \
  A*xp*_ASAP7* F*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*

# Clock gates in place of hold multiplexers, by level. Synthesis refuses a
# gate cell that a dont-use pattern names, so that level's synthesis drops
# the ICG pattern and names the gate exactly.
SYNTH_CLOCK_GATE_llc_slice = ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A stage reruns only when the content of a file or setting that it reads
# changes, the previous stage's result included: its key file is written
# anew on every call, and replaced only if it differs.
define stage_key
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Layout flow calls
# ----------------------------------------------------------------------------

results_dir = build/$(1)/results/asap7/$(1)/base

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  VERILOG_FILES='$(abspath $(RTL_$(1)))' NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(PNR_ORFS_ARGS)

ORFS_SETTINGS = $(NUM_CORES) $(LAYOUT_DONT_USE) $(PNR_ORFS_ARGS)

FLOORPLAN_STEPS = do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
GLOBAL_PLACE_STEPS = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
DETAIL_PLACE_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Each saved database also goes out as DEF, which other tools read
write_def = $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
  RUN_LOG_NAME_STEM=write_def_$(2) \
  ODB_FILE=$(CURDIR)/$(call results_dir,$(1))/$(2).odb \
  DEF_FILE=$(CURDIR)/$(call results_dir,$(1))/$(2).def

# ----------------------------------------------------------------------------
# Hook scripts of each level
# ----------------------------------------------------------------------------

# Generic hooks that a level's configuration names, counted in the keys of
# the stages that run them
FLOORPLAN_HOOKS_llc_bank = flow/scripts/scan_swap.tcl
PLACE_HOOKS_llc_bank     = flow/scripts/scan_stitch.tcl flow/scripts/port_buffers.tcl \
                           $(wildcard flow/scripts/llc_bank_*.tcl)
CTS_HOOKS_llc_bank       = flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/scan_restitch.tcl
ROUTE_HOOKS_llc_bank     = flow/scripts/llc_bank_fastroute.tcl
PLACE_HOOKS_llc_slice    = flow/scripts/llc_slice_stitch.tcl flow/scripts/llc_slice_global_place.tcl \
                           flow/scripts/llc_slice_scan_enable.tcl flow/scripts/llc_slice_bank_outputs.tcl \
                           flow/scripts/llc_slice_repair.tcl flow/scripts/llc_slice_bank_budgets.tcl
CTS_HOOKS_llc_slice      = flow/scripts/llc_slice_pre_cts.tcl flow/scripts/post_cts.tcl \
                           flow/scripts/scan_restitch.tcl flow/scripts/llc_slice_bank_budgets.tcl
ROUTE_HOOKS_llc_slice    = flow/scripts/llc_slice_fastroute.tcl flow/scripts/llc_slice_global_route.tcl \
                           flow/scripts/llc_slice_bank_budgets.tcl

# ----------------------------------------------------------------------------
# Rules of one level
# ----------------------------------------------------------------------------

define level_rules
$(1)_BUILD   := build/$(1)
$(1)_RESULTS := $(call results_dir,$(1))
$(1)_NETLIST := build/$(1)/synth/$(1).v
$(1)_SYNTH_DONT_USE = $(if $(SYNTH_CLOCK_GATE_$(1)),$(filter-out ICG*,$(DONT_USE)),$(DONT_USE))
$(1)_SYNTH_SETTINGS = $(SYNTH_LIBS) $(SYNTH_LEFS) $$($(1)_SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE_$(1)) $(SYNTH_CMD) $(SYNTH_THREADS)

# Synthesis
build/$(1)/keys/synth.key: FORCE
	$$(call stage_key,$$(RTL_$(1)) $$(SDC_$(1)) $$(SYNTH_SCRIPT) tools/tools.mk $$(EXTRA_LIBS_$(1)),$$($(1)_SYNTH_SETTINGS))

$$($(1)_NETLIST): build/$(1)/keys/synth.key
	@mkdir -p $$(@D)
	DESIGN_NAME=$(1) SYNTH_OUT_DIR=$$(@D) SYNTH_THREADS=$$(SYNTH_THREADS) \
	SYNTH_LIBS='$$(SYNTH_LIBS)' SYNTH_LEFS='$$(SYNTH_LEFS) $$(SRAMS_$(1):%=$$(ASAP7_LEF)/%.lef) $$(EXTRA_LEFS_$(1))' \
	SYNTH_MACRO_LIBS='$$(SRAMS_$(1):%=$$(ASAP7_LIB)/%.lib) $$(EXTRA_LIBS_$(1))' SYNTH_DONT_USE='$$($(1)_SYNTH_DONT_USE)' \
	SYNTH_CLOCK_GATE='$$(SYNTH_CLOCK_GATE_$(1))' SYNTH_RTL='$$(RTL_$(1))' SYNTH_SDC=constraints/$(1)_func.sdc SYNTH_SDC_DIR=$$(SYNTH_SDC_DIR) \
	$$(SYNTH_CMD) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/vt.txt

# Floorplan: outline, SRAMs, pins, taps and power grid
build/$(1)/keys/floorplan.key: FORCE $$($(1)_NETLIST)
	$$(call stage_key,$$($(1)_NETLIST) flow/$(1)/config.mk $$(SDC_$(1)) $$(wildcard flow/scripts/$(1)_*.tcl) $$(FLOORPLAN_HOOKS_$(1)) $$(EXTRA_LIBS_$(1)) $$(EXTRA_LEFS_$(1)) $$(EXTRA_FAST_LIBS_$(1)) tools/tools.mk $$(PNR_SETTINGS),$$(ORFS_SETTINGS))

$$($(1)_RESULTS)/2_floorplan.odb: build/$(1)/keys/floorplan.key
	$$(call orfs,$(1)) $$(FLOORPLAN_STEPS)
	$$(call write_def,$(1),2_floorplan)

# Global placement
build/$(1)/keys/place.key: FORCE $$($(1)_RESULTS)/2_floorplan.odb
	$$(call stage_key,$$($(1)_RESULTS)/2_floorplan.odb flow/$(1)/config.mk $$(SDC_$(1)) $$(PLACE_HOOKS_$(1)) tools/tools.mk $$(PNR_SETTINGS),$$(ORFS_SETTINGS))

$$($(1)_RESULTS)/3_3_place_gp.odb: build/$(1)/keys/place.key
	$$(call orfs,$(1)) $$(GLOBAL_PLACE_STEPS)
	$$(call write_def,$(1),3_3_place_gp)

# Repair and detailed placement
$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$(call orfs,$(1)) $$(DETAIL_PLACE_STEPS)
	$$(call write_def,$(1),3_place)

# Placement checks
build/$(1)/checks/%.pass: $$($(1)_RESULTS)/%.odb flow/scripts/check_placed.tcl $$(SDC_$(1))
	@mkdir -p $$(@D)
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_$$*_func CHECK_ODB=$$*.odb CHECK_SDC=$(CURDIR)/constraints/$(1)_func.sdc
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_$$*_shift CHECK_ODB=$$*.odb CHECK_SDC=$(CURDIR)/constraints/$(1)_shift.sdc
	@touch $$@

# Floorplan and scan targets on the placed level
build/$(1)/checks/floorplan.pass: $$($(1)_RESULTS)/3_place.odb scripts/check_floorplan.tcl flow/$(1)/config.mk
	@mkdir -p $$(@D)
	LEVEL=$(1) DEF=$$($(1)_RESULTS)/3_place.def \
	LEF_FILES='$$(SYNTH_LEFS) $$(SRAMS_$(1):%=$$(ASAP7_LEF)/%.lef) $$(EXTRA_LEFS_$(1))' \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/$(1)/checks/floorplan.log 2>&1 \
	  || { grep -E 'FAIL|Error' build/$(1)/checks/floorplan.log; exit 1; }
	@grep -E '^(pass|note|check_floorplan)' build/$(1)/checks/floorplan.log
	@touch $$@

# Picture of the placed level
build/$(1)/$(1)_placed.png: $$($(1)_RESULTS)/3_place.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$($(1)_RESULTS)/3_place.def IMAGE_FILE=$$@ \
	LEF_FILES='$$(SYNTH_LEFS) $$(SRAMS_$(1):%=$$(ASAP7_LEF)/%.lef) $$(EXTRA_LEFS_$(1))' \
	openroad -no_init -no_splash -exit flow/scripts/picture.tcl > build/$(1)/picture.log 2>&1
endef

$(eval $(call level_rules,llc_bank))
$(eval $(call level_rules,llc_slice))

# ----------------------------------------------------------------------------
# Clock tree, routing, finish and views of one level
# ----------------------------------------------------------------------------

# Each stage runs the layout flow's own steps and saves its database, and is
# keyed by the previous database, the level's settings and its hooks. The
# views are written from the finished database, one corner a session, from a
# copy of its constraints without set_driving_cell.
VIEW_CORNERS = slow fast typical

define late_rules
$(1)_FINAL = $$(addprefix $$($(1)_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.gds)
$(1)_VIEWS = build/$(1)/views/$(1).lef $$(VIEW_CORNERS:%=build/$(1)/views/$(1)_%.lib) \
  build/$(1)/views/$(1)_slow_budget.lib

# Clock tree and its repair
build/$(1)/keys/cts.key: FORCE $$($(1)_RESULTS)/3_place.odb
	$$(call stage_key,$$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc flow/$(1)/config.mk $$(SDC_$(1)) $$(CTS_HOOKS_$(1)) tools/tools.mk $$(PNR_SETTINGS),$$(ORFS_SETTINGS))

$$($(1)_RESULTS)/4_cts.odb: build/$(1)/keys/cts.key
	$$(call orfs,$(1)) do-4_1_cts do-4_cts
	$$(call write_def,$(1),4_cts)

# Global route and its repair
build/$(1)/keys/grt.key: FORCE $$($(1)_RESULTS)/4_cts.odb
	$$(call stage_key,$$($(1)_RESULTS)/4_cts.odb $$($(1)_RESULTS)/4_cts.sdc flow/$(1)/config.mk $$(ROUTE_HOOKS_$(1)) tools/tools.mk $$(PNR_SETTINGS),$$(ORFS_SETTINGS))

$$($(1)_RESULTS)/5_1_grt.odb: build/$(1)/keys/grt.key
	$$(call orfs,$(1)) do-5_1_grt

# Detailed route and fill cells
build/$(1)/keys/route.key: FORCE $$($(1)_RESULTS)/5_1_grt.odb
	$$(call stage_key,$$($(1)_RESULTS)/5_1_grt.odb flow/$(1)/config.mk tools/tools.mk $$(PNR_SETTINGS),$$(ORFS_SETTINGS))

$$($(1)_RESULTS)/5_route.odb: build/$(1)/keys/route.key
	$$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call write_def,$(1),5_route)

# Final database, netlist, DEF and GDS
build/$(1)/keys/final.key: FORCE $$($(1)_RESULTS)/5_route.odb
	$$(call stage_key,$$($(1)_RESULTS)/5_route.odb flow/$(1)/config.mk tools/tools.mk $$(PNR_SETTINGS),$$(ORFS_SETTINGS))

$$($(1)_FINAL) &: build/$(1)/keys/final.key
	$$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$$(call orfs,$(1)) do-gds

# Picture of the routed level
build/$(1)/$(1)_routed.png: $$($(1)_RESULTS)/6_final.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$($(1)_RESULTS)/6_final.def IMAGE_FILE=$$@ \
	LEF_FILES='$$(SYNTH_LEFS) $$(SRAMS_$(1):%=$$(ASAP7_LEF)/%.lef) $$(EXTRA_LEFS_$(1))' \
	openroad -no_init -no_splash -exit flow/scripts/picture.tcl > build/$(1)/picture_routed.log 2>&1

# Routed parasitics with via resistance, by the open OpenROAD from the DEF
$(1)_LAYOUT_LEFS = $(SYNTH_LEFS) $$(SRAMS_$(1):%=$(ASAP7_LEF)/%.lef) $$(EXTRA_LEFS_$(1))

$$($(1)_RESULTS)/6_final_rc.spef: $$($(1)_RESULTS)/6_final.def flow/scripts/extract_spef.tcl
	LEF_FILES='$$($(1)_LAYOUT_LEFS)' DEF_FILE=$$< SPEF_FILE=$$@ RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/extract_spef.tcl \
	  > build/$(1)/extract_spef.log 2>&1 || { tail -5 build/$(1)/extract_spef.log; exit 1; }

# Views for the level above
$$($(1)_VIEWS) &: $$($(1)_VIEW_RESULTS)/6_final.odb $$($(1)_VIEW_RESULTS)/6_final_rc.spef flow/scripts/write_views.tcl scripts/budget_view.py
	@mkdir -p build/$(1)/views
	grep -v set_driving_cell $$($(1)_VIEW_RESULTS)/6_final.sdc > $$($(1)_VIEW_RESULTS)/6_final_views.sdc
	for corner in $$(VIEW_CORNERS); do \
	  $$(call orfs,$(1)) FLOW_VARIANT=$$(notdir $$($(1)_VIEW_RESULTS)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_final_$$$$corner VIEW_ODB=6_final.odb VIEW_SDC=6_final_views.sdc \
	    VIEW_DIR=$(CURDIR)/build/$(1)/views VIEW_ROUTED=1 \
	    VIEW_SPEF=$(CURDIR)/$$($(1)_VIEW_RESULTS)/6_final_rc.spef VIEW_SLACK=1 CORNERS=$$$$corner || exit 1; \
	done
	python3 scripts/budget_view.py build/$(1)/views/$(1)_slow.lib build/$(1)/views/$(1)_slow_slack.txt \
	  build/$(1)/views/$(1)_slow_budget.lib $(BANK_INPUT_MARGIN)
endef

# Flat timing read the bank inputs' time outside up to 17.1 ps longer than
# the top's timing against the budget view (slice run r16b), since the top's
# tree adds its own delay variation ahead of the bank clock pin. The budget
# view asks that much more of every input, rounded up.
BANK_INPUT_MARGIN = 20

# The bank's views come from its threshold recovery, the top's from its base
# layout
llc_bank_VIEW_RESULTS  = build/llc_bank/results/asap7/llc_bank/eco
llc_slice_VIEW_RESULTS = build/llc_slice/results/asap7/llc_slice/base

$(eval $(call late_rules,llc_bank))
$(eval $(call late_rules,llc_slice))

# ----------------------------------------------------------------------------
# Bank threshold recovery on the routed database
# ----------------------------------------------------------------------------

# The routed bank is copied to a variant of its own, where cells with setup
# slack take slower flavours. That variant's final report and GDS are the
# bank's sign-off layout, and its views serve the top.
BANK_ECO       = $(llc_bank_VIEW_RESULTS)
BANK_ECO_FINAL = $(addprefix $(BANK_ECO)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.gds)
BANK_RECOVERY_MARGIN = 12

build/llc_bank/keys/eco.key: FORCE $(llc_bank_FINAL) $(llc_bank_RESULTS)/6_final_rc.spef
	$(call stage_key,$(llc_bank_RESULTS)/6_1_fill.odb $(llc_bank_RESULTS)/6_final_rc.spef flow/scripts/eco_threshold_recovery.tcl flow/llc_bank/config.mk tools/tools.mk $(PNR_SETTINGS),$(ORFS_SETTINGS) $(BANK_RECOVERY_MARGIN))

$(BANK_ECO_FINAL) &: build/llc_bank/keys/eco.key
	rm -rf $(BANK_ECO)
	mkdir -p $(BANK_ECO)
	cp $(addprefix $(llc_bank_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 5_route.sdc) $(BANK_ECO)/
	$(call orfs,llc_bank) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_threshold_recovery.tcl \
	  RUN_LOG_NAME_STEM=eco_recovery ECO_RECOVERY_MARGIN=$(BANK_RECOVERY_MARGIN) \
	  ECO_SPEF=$(CURDIR)/$(llc_bank_RESULTS)/6_final_rc.spef
	$(call orfs,llc_bank) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# Routed parasitics of the bank's sign-off layout
$(BANK_ECO)/6_final_rc.spef: $(BANK_ECO)/6_final.def flow/scripts/extract_spef.tcl
	LEF_FILES='$(llc_bank_LAYOUT_LEFS)' DEF_FILE=$< SPEF_FILE=$@ RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/extract_spef.tcl \
	  > build/llc_bank/extract_spef_eco.log 2>&1 || { tail -5 build/llc_bank/extract_spef_eco.log; exit 1; }

.PHONY: bank-eco
bank-eco: $(BANK_ECO_FINAL) $(BANK_ECO)/6_final_rc.spef

# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------

.PHONY: bank-synth bank-floorplan bank-place bank-abstract bank-picture
.PHONY: bank-cts bank-route bank-final bank-views bank-picture-routed

bank-synth: $(llc_bank_NETLIST)
bank-floorplan: $(llc_bank_RESULTS)/2_floorplan.odb
bank-place: $(llc_bank_RESULTS)/3_place.odb
bank-picture: build/llc_bank/llc_bank_placed.png
bank-cts: $(llc_bank_RESULTS)/4_cts.odb
bank-route: $(llc_bank_RESULTS)/5_route.odb
bank-final: $(llc_bank_FINAL)
bank-views: $(llc_bank_VIEWS)
bank-picture-routed: build/llc_bank/llc_bank_routed.png

# Views of the placed bank for the top, one corner a session, because a
# session with both corners gives the fast view the slow clock-to-output.
# The flow's own constraints name the slow library in set_driving_cell, so
# the views are written from a copy without those lines.
BANK_VIEWS = $(addprefix $(llc_bank_RESULTS)/,llc_bank.lef llc_bank_slow.lib llc_bank_fast.lib)

bank-abstract: $(BANK_VIEWS)

$(BANK_VIEWS) &: $(llc_bank_RESULTS)/3_place.odb flow/scripts/write_views.tcl
	grep -v set_driving_cell $(llc_bank_RESULTS)/3_place.sdc > $(llc_bank_RESULTS)/3_place_views.sdc
	$(call orfs,llc_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_slow \
	  VIEW_ODB=3_place.odb VIEW_SDC=3_place_views.sdc CORNERS=slow
	$(call orfs,llc_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_fast \
	  VIEW_ODB=3_place.odb VIEW_SDC=3_place_views.sdc CORNERS=fast

# Worst slack of each port group and the clock arrival at the SRAMs, from the
# layout and parasitics of the last whole sign-off run, one corner a session
BANK_PORT_GROUPS = command=cmd_*,rst_n write=wdata* read=rdata* express_in=exp_e_in*,exp_w_in* \
                   express_out=exp_e_out*,exp_w_out* scan_in=scan_en,scan_in* scan_out=scan_out*
BANK_SIGNOFF_OUT ?= build/so_bank_full

.PHONY: bank-port-slack
bank-port-slack: scripts/port_slack.tcl
	for corner in SS FF; do \
	  SIGNOFF_OUT=$(BANK_SIGNOFF_OUT) CORNER=$$corner SDC=constraints/llc_bank_func.sdc \
	  LIBS="$$(echo '$(SYNTH_LIBS)' | sed "s/_SS_/_$${corner}_/g") $(SRAMS_llc_bank:%=$(ASAP7_LIB)/%.lib)" \
	  PORT_GROUPS='$(BANK_PORT_GROUPS)' openroad -no_init -no_splash -exit scripts/port_slack.tcl \
	  | grep -E '^(group|macro|registers)' || exit 1; \
	done

# The same for the top, with the banks' own views of the corner
SLICE_PORT_GROUPS = ring_in=ring_in_valid,ring_in_flit*,ring_out_credit* \
                    ring_out=ring_out_valid,ring_out_flit*,ring_in_credit* node=ring_node_id* \
                    express_in=exp_e_in*,exp_w_in* express_out=exp_e_out*,exp_w_out* \
                    axi_in=s_axi_awaddr*,s_axi_awvalid,s_axi_wdata*,s_axi_wstrb*,s_axi_wvalid,s_axi_bready,s_axi_araddr*,s_axi_arvalid,s_axi_rready \
                    axi_out=s_axi_awready,s_axi_wready,s_axi_bresp*,s_axi_bvalid,s_axi_arready,s_axi_rdata*,s_axi_rresp*,s_axi_rvalid \
                    phase=axi_phase scan_in=scan_in* scan_out=scan_out* resets=rst_n,axi_rst_n
SLICE_SIGNOFF_OUT ?= build/signoff/llc_slice

.PHONY: slice-port-slack
slice-port-slack: scripts/port_slack.tcl
	for corner in SS FF; do \
	  view=$$([ $$corner = SS ] && echo slow || echo fast); \
	  SIGNOFF_OUT=$(SLICE_SIGNOFF_OUT) CORNER=$$corner SDC=constraints/llc_slice_func.sdc \
	  LIBS="$$(echo '$(SYNTH_LIBS)' | sed "s/_SS_/_$${corner}_/g") $(SRAMS_llc_slice:%=$(ASAP7_LIB)/%.lib) build/llc_bank/views/llc_bank_$$view.lib" \
	  PORT_GROUPS='$(SLICE_PORT_GROUPS)' openroad -no_init -no_splash -exit scripts/port_slack.tcl \
	  | grep -E '^(group|macro|registers)' || exit 1; \
	done

# ----------------------------------------------------------------------------
# Bank equivalence and scan shift
# ----------------------------------------------------------------------------

# The placed netlist, the last that the CI flow leaves, is proved against the
# RTL with the scan enable held low. BANK_EQUIV_NETLIST names another.
BANK_PLACED_NETLIST = build/llc_bank/equiv/llc_bank_placed.v
BANK_EQUIV_NETLIST ?= $(BANK_PLACED_NETLIST)

$(BANK_PLACED_NETLIST): $(llc_bank_RESULTS)/3_place.odb flow/scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call orfs,llc_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist_3_place \
	  ODB_FILE=$(CURDIR)/$(llc_bank_RESULTS)/3_place.odb VERILOG_FILE=$(CURDIR)/$@

.PHONY: bank-equiv bank-scan-sim
bank-equiv: $(BANK_EQUIV_NETLIST)
	EQUIV_LIBS='$(SYNTH_LIBS) $(SRAMS_llc_bank:%=$(ASAP7_LIB)/%.lib)' \
	  $(EQUIV_CMD) llc_bank $(BANK_EQUIV_NETLIST) build/llc_bank/equiv/work $(EQUIV_JOB_llc_bank) $(RTL_llc_bank)

# The routed netlist shifts a random stream through every chain. The kit's
# models come in one flavour, which stands in for the others. Another netlist
# can be given as BANK_SCAN_NETLIST.
BANK_SCAN_NETLIST ?= $(BANK_ECO)/6_final.v
BANK_SCAN_CHAINS   = $(llc_bank_RESULTS)/scan_chains_tree.txt
BANK_SCAN_DIR      = build/llc_bank/scan_shift
KIT_CELL_MODELS    = $(filter-out %/dff.v,$(wildcard $(ASAP7_DIR)/verilog/stdcell/*.v))

# The clock tree stage writes each level's chains as it stitches them again,
# so this rule only checks that the file is there.
$(BANK_SCAN_CHAINS): $(llc_bank_RESULTS)/4_cts.odb
	@test -s $@ || { echo "$@ is missing after the clock tree stage"; exit 1; }

bank-scan-sim: $(BANK_SCAN_NETLIST) $(BANK_SCAN_CHAINS) scripts/scan_shift/scan_shift_tb.sv
	@mkdir -p $(BANK_SCAN_DIR)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(BANK_SCAN_NETLIST) > $(BANK_SCAN_DIR)/llc_bank.v
	$(SIM_CMD) --top scan_shift_tb scripts/scan_shift/scan_shift_tb.sv $(BANK_SCAN_DIR)/llc_bank.v \
	  $(KIT_CELL_MODELS) $(SRAMS_llc_bank:%=models/%.sv) \
	  $$(awk '/^chain/ {printf "+length%s=%s ", $$2, $$4}' $(BANK_SCAN_CHAINS)) \
	  > $(BANK_SCAN_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E '^scan shift|passed' $(BANK_SCAN_DIR)/sim.log; \
	  [ $$status -eq 0 ] && grep -qx 'scan shift: PASS' $(BANK_SCAN_DIR)/sim.log

# ----------------------------------------------------------------------------
# Slice top
# ----------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-place slice-picture
.PHONY: slice-cts slice-route slice-final slice-picture-routed

# The routed bank's views stand in for the bank in synthesis and layout of
# the top, and are built first on a clean build. The layout reads the slow
# view padded to the bank's budgets.
SLICE_BANK_DIR   = build/llc_bank/views
SLICE_BANK_VIEWS = $(llc_bank_VIEWS)
EXTRA_LEFS_llc_slice = $(CURDIR)/$(SLICE_BANK_DIR)/llc_bank.lef
EXTRA_LIBS_llc_slice = $(CURDIR)/$(SLICE_BANK_DIR)/llc_bank_slow_budget.lib
EXTRA_FAST_LIBS_llc_slice = $(CURDIR)/$(SLICE_BANK_DIR)/llc_bank_fast.lib

build/llc_slice/keys/synth.key: $(SLICE_BANK_VIEWS)

slice-synth: $(llc_slice_NETLIST)
slice-floorplan: $(llc_slice_RESULTS)/2_floorplan.odb
slice-place: $(llc_slice_RESULTS)/3_place.odb
slice-picture: build/llc_slice/llc_slice_placed.png build/llc_slice/llc_slice_units.png
slice-cts: $(llc_slice_RESULTS)/4_cts.odb
slice-route: $(llc_slice_RESULTS)/5_route.odb
slice-final: $(llc_slice_FINAL)
slice-picture-routed: build/llc_slice/llc_slice_routed.png

build/llc_slice/keys/floorplan.key: $(SLICE_BANK_VIEWS)

# The units in colour need the viewer's window mode, which the script ends
build/llc_slice/llc_slice_units.png: $(llc_slice_RESULTS)/3_place.odb flow/scripts/units_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(llc_slice_RESULTS)/3_place.def IMAGE_FILE=$@ \
	LEF_FILES='$(SYNTH_LEFS) $(SRAMS_llc_slice:%=$(ASAP7_LEF)/%.lef) $(EXTRA_LEFS_llc_slice)' \
	timeout 600 openroad -no_init -no_splash -gui flow/scripts/units_picture.tcl \
	  > build/llc_slice/picture_units.log 2>&1

# ----------------------------------------------------------------------------
# Slice scan shift
# ----------------------------------------------------------------------------

# The top's and the bank's sign-off netlists shift a random stream through
# every top chain. A chain's length is its own top flops plus those of the two
# bank chains that it passes. Another top netlist can be given as
# SLICE_SCAN_NETLIST.
SLICE_SCAN_NETLIST ?= build/llc_slice/results/asap7/llc_slice/eco/6_final.v
SLICE_SCAN_CHAINS   = $(llc_slice_RESULTS)/scan_chains_tree.txt
SLICE_SCAN_DIR      = build/llc_slice/scan_shift

$(SLICE_SCAN_CHAINS): $(llc_slice_RESULTS)/4_cts.odb
	@test -s $@ || { echo "$@ is missing after the clock tree stage"; exit 1; }

.PHONY: slice-scan-sim
slice-scan-sim: $(SLICE_SCAN_NETLIST) $(SLICE_SCAN_CHAINS) $(BANK_SCAN_NETLIST) $(BANK_SCAN_CHAINS) \
                scripts/scan_shift/slice_scan_shift_tb.sv
	@mkdir -p $(SLICE_SCAN_DIR)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(SLICE_SCAN_NETLIST) > $(SLICE_SCAN_DIR)/llc_slice.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(BANK_SCAN_NETLIST) > $(SLICE_SCAN_DIR)/llc_bank.v
	$(SIM_CMD) --top slice_scan_shift_tb scripts/scan_shift/slice_scan_shift_tb.sv \
	  $(SLICE_SCAN_DIR)/llc_slice.v $(SLICE_SCAN_DIR)/llc_bank.v $(KIT_CELL_MODELS) \
	  $(SRAMS_llc_slice:%=models/%.sv) $(SRAMS_llc_bank:%=models/%.sv) \
	  $$(awk 'FNR == NR && /^chain/ {bank[$$2] = $$4; next} \
	          /^chain/ {printf "+length%s=%s ", $$2, $$4 + bank[$$7] + bank[$$8]}' \
	        $(BANK_SCAN_CHAINS) $(SLICE_SCAN_CHAINS)) \
	  > $(SLICE_SCAN_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E '^scan shift|passed' $(SLICE_SCAN_DIR)/sim.log; \
	  [ $$status -eq 0 ] && grep -qx 'scan shift: PASS' $(SLICE_SCAN_DIR)/sim.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Synthesis and global placement of the bank, then a check that fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply.
.PHONY: ci-flow check-floorplan
ci-flow: build/llc_bank/checks/3_3_place_gp.pass

check-floorplan: build/llc_bank/checks/floorplan.pass $(if $(wildcard $(llc_slice_RESULTS)/3_place.odb),build/llc_slice/checks/floorplan.pass)

# ----------------------------------------------------------------------------
# Slice threshold swaps on the routed database
# ----------------------------------------------------------------------------

# The routed top is copied to a variant of its own, where a first session
# finds the flavour swaps that repair the last setup misses and a second
# makes them on the routed database alone. A third gives cells with setup
# slack slower flavours, as in the bank. The final report and the GDS of
# that variant are the top's sign-off layout.
SLICE_ECO         = build/llc_slice/results/asap7/llc_slice/eco
SLICE_ECO_FINAL   = $(addprefix $(SLICE_ECO)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds)
ECO_SETUP_MARGIN = 5
ECO_BLOCK_CLOCK_LATENCY = 195
ECO_SLEW_BUFFER_CELL = BUFx12f_ASAP7_75t_SL
SLICE_RECOVERY_MARGIN = 10

build/llc_slice/keys/eco.key: FORCE $(llc_slice_FINAL) $(llc_slice_RESULTS)/6_final_rc.spef
	$(call stage_key,$(llc_slice_RESULTS)/6_1_fill.odb $(llc_slice_RESULTS)/6_final_rc.spef flow/scripts/eco_threshold_swaps.tcl flow/scripts/eco_threshold_recovery.tcl flow/scripts/eco_slew_buffers.tcl flow/scripts/llc_slice_bank_budgets.tcl flow/llc_slice/config.mk tools/tools.mk $(PNR_SETTINGS),$(ORFS_SETTINGS) $(ECO_SETUP_MARGIN) $(ECO_BLOCK_CLOCK_LATENCY) $(ECO_SLEW_BUFFER_CELL) $(SLICE_RECOVERY_MARGIN))

$(SLICE_ECO_FINAL) &: build/llc_slice/keys/eco.key
	rm -rf $(SLICE_ECO)
	mkdir -p $(SLICE_ECO)
	cp $(addprefix $(llc_slice_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 5_route.sdc) $(SLICE_ECO)/
	for step in plan apply; do \
	  $(call orfs,llc_slice) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_threshold_swaps.tcl \
	    RUN_LOG_NAME_STEM=eco_$$step ECO_STEP=$$step ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_BLOCK_MASTERS=llc_bank ECO_BLOCK_CLOCK_LATENCY=$(ECO_BLOCK_CLOCK_LATENCY) \
	    ECO_SPEF=$(CURDIR)/$(llc_slice_RESULTS)/6_final_rc.spef || exit 1; \
	done
	$(call orfs,llc_slice) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_threshold_recovery.tcl \
	  RUN_LOG_NAME_STEM=eco_recovery ECO_RECOVERY_MARGIN=$(SLICE_RECOVERY_MARGIN) \
	  ECO_SPEF=$(CURDIR)/$(llc_slice_RESULTS)/6_final_rc.spef
	$(call orfs,llc_slice) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew_buffers.tcl \
	  RUN_LOG_NAME_STEM=eco_buffers ECO_SLEW_BUFFER_CELL=$(ECO_SLEW_BUFFER_CELL) \
	  ECO_SPEF=$(CURDIR)/$(llc_slice_RESULTS)/6_final_rc.spef
	$(call orfs,llc_slice) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# Routed parasitics of the sign-off layout, for flat timing
$(SLICE_ECO)/6_final_rc.spef: $(SLICE_ECO)/6_final.def flow/scripts/extract_spef.tcl
	LEF_FILES='$(llc_slice_LAYOUT_LEFS)' DEF_FILE=$< SPEF_FILE=$@ RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/extract_spef.tcl \
	  > build/llc_slice/extract_spef_eco.log 2>&1 || { tail -5 build/llc_slice/extract_spef_eco.log; exit 1; }

.PHONY: slice-eco
slice-eco: $(SLICE_ECO_FINAL) $(SLICE_ECO)/6_final_rc.spef

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF, Liberty at each corner, netlist, SPEF at each corner (sign-off's
# extraction) and the constraints of both levels, the top's from its sign-off
# layout at the two corners it is signed off at. The constraints are written
# for each mode and corner with their clock references resolved
# (scripts/handoff), and each is read back in a fresh timer session.
HANDOFF = build/handoff
SLICE_VIEW_CORNERS = slow fast
SLICE_HANDOFF_VIEWS = $(HANDOFF)/llc_slice.lef $(SLICE_VIEW_CORNERS:%=$(HANDOFF)/llc_slice_%.lib)

# The top's slow view is written against the bank's own slow view, not the
# budget view that its layout reads.
SLICE_HANDOFF_SLOW_LIBS = $(SYNTH_LIBS) $(SRAMS_llc_slice:%=$(ASAP7_LIB)/%.lib) $(CURDIR)/build/llc_bank/views/llc_bank_slow.lib

$(SLICE_HANDOFF_VIEWS) &: $(SLICE_ECO_FINAL) $(SLICE_ECO)/6_final_rc.spef flow/scripts/write_views.tcl
	@mkdir -p $(HANDOFF)
	grep -v set_driving_cell $(SLICE_ECO)/6_final.sdc > $(SLICE_ECO)/6_final_views.sdc
	for corner in $(SLICE_VIEW_CORNERS); do \
	  $(call orfs,llc_slice) FLOW_VARIANT=$(notdir $(SLICE_ECO)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_ODB=6_final.odb VIEW_SDC=6_final_views.sdc \
	    SLOW_LIB_FILES='$(SLICE_HANDOFF_SLOW_LIBS)' VIEW_SPEF=$(CURDIR)/$(SLICE_ECO)/6_final_rc.spef \
	    VIEW_DIR=$(CURDIR)/$(HANDOFF) VIEW_ROUTED=1 CORNERS=$$corner || exit 1; \
	done

# Routed top with its macros, units and port groups, signal and supply
# wiring left out, for the README
.PHONY: slice-picture-units
slice-picture-units: $(SLICE_ECO)/6_final.def flow/scripts/units_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SLICE_ECO)/6_final.def IMAGE_FILE=build/llc_slice/llc_slice_units_routed.png \
	SIGNAL_WIRES=0 PIN_GROUPS=1 IMAGE_WIDTH=1000 \
	LEF_FILES='$(llc_slice_LAYOUT_LEFS)' timeout 600 openroad -no_init -no_splash -gui flow/scripts/units_picture.tcl \
	  > build/llc_slice/picture_units_routed.log 2>&1

.PHONY: views
views: $(BANK_ECO_FINAL) $(llc_bank_VIEWS) $(SLICE_ECO_FINAL) $(SLICE_HANDOFF_VIEWS) handoff-sdc handoff-check
	@mkdir -p $(HANDOFF)
	cp $(BANK_ECO)/6_final.gds $(HANDOFF)/llc_bank.gds
	cp $(BANK_ECO)/6_final.v $(HANDOFF)/llc_bank.v
	cp build/llc_bank/views/llc_bank.lef $(VIEW_CORNERS:%=build/llc_bank/views/llc_bank_%.lib) $(HANDOFF)/
	cp $(SLICE_ECO)/6_final.gds $(HANDOFF)/llc_slice.gds
	cp $(SLICE_ECO)/6_final.v $(HANDOFF)/llc_slice.v
	for corner in slow:SS fast:FF typical:TT; do \
	  cp $(SIGNOFF_llc_bank)/parasitics/$${corner#*:}.spef $(HANDOFF)/llc_bank_$${corner%:*}.spef || exit 1; \
	  cp $(SIGNOFF_llc_slice)/parasitics/$${corner#*:}.spef $(HANDOFF)/llc_slice_$${corner%:*}.spef || exit 1; \
	done
	ls -l $(HANDOFF)
