# ============================================================================
# ring_age.mk
# Release 1.2 ring age rule as an ECO on the 1.1 top
# Runs at release 1.3 (tag v1.3, commit 12e3857) and is outside the build
# ============================================================================

# The committed rtl/ and tb/ stay those of release 1.1. The age rule is one
# patch, applied to a copy in the build folder, which is synthesized for the
# patch's reference netlist and simulated by the patched testbench. The
# layout change is a scripted ECO on the routed, signed-off 1.1 top.
AGE_PATCH   = eco/ring_age.patch
AGE_SRC     = build/ring_age/src
AGE_RTL     = $(AGE_SRC)/rtl
AGE_TB      = $(AGE_SRC)/tb
AGE_APPLIED = $(AGE_SRC)/applied

RTL_ring_age = $(patsubst rtl/%,$(AGE_RTL)/%,$(RTL_llc_slice))

build/ring_age/keys/src.key: FORCE
	$(call stage_key,$(AGE_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk)),)

$(AGE_APPLIED): build/ring_age/keys/src.key
	rm -rf $(AGE_SRC)
	mkdir -p $(AGE_SRC)
	cp -r rtl tb $(AGE_SRC)/
	patch -s -d $(AGE_SRC) -p1 < $(AGE_PATCH)
	touch $@

.PHONY: ring-age-src
ring-age-src: $(AGE_APPLIED)

# ----------------------------------------------------------------------------
# Reference netlist of the patched RTL
# ----------------------------------------------------------------------------

AGE_SYNTH_DIR = build/ring_age/synth
AGE_NETLIST   = $(AGE_SYNTH_DIR)/llc_slice.v

build/ring_age/keys/synth.key: FORCE $(AGE_APPLIED)
	$(call stage_key,$(RTL_ring_age) $(SDC_llc_slice) $(SYNTH_SCRIPT) tools/tools.mk,$(llc_slice_SYNTH_SETTINGS))

$(AGE_NETLIST): build/ring_age/keys/synth.key
	@mkdir -p $(@D)
	DESIGN_NAME=llc_slice SYNTH_OUT_DIR=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS) $(SRAMS_llc_slice:%=$(ASAP7_LEF)/%.lef) $(EXTRA_LEFS_llc_slice)' \
	SYNTH_MACRO_LIBS='$(SRAMS_llc_slice:%=$(ASAP7_LIB)/%.lib) $(EXTRA_LIBS_llc_slice)' SYNTH_DONT_USE='$(llc_slice_SYNTH_DONT_USE)' \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE_llc_slice)' SYNTH_RTL='$(RTL_ring_age)' SYNTH_SDC=constraints/llc_slice_func.sdc \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/vt.txt

# ----------------------------------------------------------------------------
# Patch of the routed netlist
# ----------------------------------------------------------------------------

# Gate-level netlists of both RTL revisions name the signals that changed;
# the patch script finds them in the routed netlist and in the reference.
AGE_WORK = build/ring_age/patch

$(AGE_WORK)/rtl_old.json: $(RTL_llc_slice) scripts/eco/rtl_json.sh
	@mkdir -p $(@D)
	scripts/eco/rtl_json.sh rtl $@ > $(AGE_WORK)/rtl_old.log 2>&1 || { tail -5 $(AGE_WORK)/rtl_old.log; exit 1; }

$(AGE_WORK)/rtl_new.json: $(AGE_APPLIED) scripts/eco/rtl_json.sh
	@mkdir -p $(@D)
	scripts/eco/rtl_json.sh $(AGE_RTL) $@ > $(AGE_WORK)/rtl_new.log 2>&1 || { tail -5 $(AGE_WORK)/rtl_new.log; exit 1; }

AGE_LIBERTY = $(ASAP7_LIB)/asap7sc7p5t_*_SS_nldm_2*

# The new logic is copied from a netlist of the patched RTL mapped for delay
# onto the fast flavour: the reference netlist is mapped for area, and its
# grant logic, copied as it stands, read 300 ps slower than the routed
# logic that it replaces.
AGE_MAPPED_LIBS = $(foreach group,AO OA SIMPLE INVBUF,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*))
AGE_MAPPED_DELAY = 150

$(AGE_WORK)/source.json: $(AGE_WORK)/rtl_new.json scripts/eco/rtl_mapped.sh
	ABC_DELAY_PS=$(AGE_MAPPED_DELAY) scripts/eco/rtl_mapped.sh $(AGE_RTL) $@ $(AGE_WORK)/rtl_new_stubs.sv \
	  '$(AGE_MAPPED_LIBS)' > $(AGE_WORK)/source.log 2>&1 || { tail -5 $(AGE_WORK)/source.log; exit 1; }

# The age rule reaches the existing logic only through allow_q: each source
# valid of the arbiter is ANDed with its allow bit. The patch keeps the
# routed arbiter gate for gate and masks the nets that carry the sources'
# valids (for the response pass-through head, its open grant and lock
# source; for the request pass-through head, its valid, its pass credit and
# one gate input whose net also serves local delivery). Pins whose net also
# feeds logic that keeps the old function are found by simulation; the two
# that it finds (the line buffer's own load enable) are given, so that the
# search only confirms them. Every sink on the masked logic takes it, so
# the routed arbiter is rewired in place with no clone.
AGE_R = u_ring_stop
AGE_MASKS = \
  --mask '$(AGE_R).allow_q[0]:$(AGE_R).open_grant[0],$(AGE_R).lock_source_q[0]' \
  --mask '$(AGE_R).allow_q[1]:$(AGE_R).source_valid[1],$(AGE_R).line_valid' \
  --mask '$(AGE_R).allow_q[2]:$(AGE_R).source_valid[2],$(AGE_R).msg_rsp_valid' \
  --mask '$(AGE_R).allow_q[3]:$(AGE_R).source_valid[3],$(AGE_R).req_pass_ok' \
  --mask '$(AGE_R).allow_q[4]:$(AGE_R).source_valid[4],$(AGE_R).writeback_valid' \
  --mask '$(AGE_R).allow_q[5]:$(AGE_R).source_valid[5],$(AGE_R).msg_req_valid' \
  --mask-pin '$(AGE_R).allow_q[3]:remap21284/A2:and' \
  --all-sinks --unmask remap19387/B --unmask remap20638/B --unmask _53797_/A2 \
  --fast-copy --scan-flop SDFHx2_ASAP7_75t_SL --tap-buffer BUFx2_ASAP7_75t_SL \
  --tap $(AGE_R).grant[0] --tap $(AGE_R).open_grant[0] \
  --tap $(AGE_R).grant[1] --tap $(AGE_R).open_grant[1] \
  --tap $(AGE_R).grant[2] --tap $(AGE_R).open_grant[2] \
  --tap $(AGE_R).grant[3] --tap $(AGE_R).open_grant[3] \
  --tap $(AGE_R).grant[4] --tap $(AGE_R).open_grant[4] \
  --tap $(AGE_R).grant[5] --tap $(AGE_R).open_grant[5] \
  --tap $(AGE_R).rsp_taken --tap $(AGE_R).req_taken

$(AGE_WORK)/patch.tcl: $(SLICE_ECO)/6_final.v $(AGE_NETLIST) $(AGE_WORK)/rtl_old.json $(AGE_WORK)/rtl_new.json \
                       scripts/eco/eco_mask.py scripts/eco/eco_patch.py scripts/eco/netsig.py
	python3 scripts/eco/eco_mask.py --liberty '$(AGE_LIBERTY)' --routed $(SLICE_ECO)/6_final.v \
	  --synth $(AGE_NETLIST) --rtl-old $(AGE_WORK)/rtl_old.json --rtl-new $(AGE_WORK)/rtl_new.json \
	  $(AGE_MASKS) --tcl $@.new --report $(AGE_WORK)/patch.txt > $(AGE_WORK)/patch.log 2>&1 \
	  || { tail -20 $(AGE_WORK)/patch.log; exit 1; }
	mv $@.new $@

.PHONY: ring-age-patch
ring-age-patch: $(AGE_WORK)/patch.tcl

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------

# The signed-off 1.1 top (its threshold recovery variant) is copied to a
# variant of its own, ring_age_patch, where the patch is made and routed.
# The variant ring_age then takes the timing repair on the project's
# extraction of the patched layout: flavour swaps for setup, new delay
# cells for hold.
SLICE_AGE_PATCH = build/llc_slice/results/asap7/llc_slice/ring_age_patch
SLICE_AGE       = build/llc_slice/results/asap7/llc_slice/ring_age
SLICE_AGE_PATCH_FINAL = $(addprefix $(SLICE_AGE_PATCH)/,6_final.odb 6_final.def 6_final.v 6_final.sdc)
SLICE_AGE_FINAL = $(addprefix $(SLICE_AGE)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds)
# Free sites kept on either side of each new cell while it is legalised
AGE_PADDING     = 2
# Calls of the router, each going on from the wires of the last
AGE_ROUTE_CALLS = 8
# New registers on each new leaf buffer of the clock tree, and the reach
# in um from their centre to the branch that takes the buffer
AGE_CLOCK_GROUP = 16
AGE_CLOCK_REACH = 60
# Setup slack that the swaps aim for on the project's extraction (the 1.1
# layout reads up to 16 ps less on the bank input budgets than sign-off
# does, and those ends are left to the budgets), and hold slack for the
# new delay cells
AGE_SETUP_MARGIN = 10
AGE_HOLD_MARGIN  = 6

# Endpoint slacks of the signed-off 1.1 top on the project's extraction,
# against which the timing stage tells the paths that the ECO slowed
AGE_SLACK_LIMIT = 40
AGE_SLACKS_V11  = $(AGE_WORK)/slacks_v11.txt

$(AGE_SLACKS_V11): $(SLICE_ECO_FINAL) $(SLICE_ECO)/6_final_rc.spef flow/scripts/eco_endpoint_slacks.tcl
	@mkdir -p $(@D)
	$(call orfs,llc_slice) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_endpoint_slacks.tcl \
	  RUN_LOG_NAME_STEM=eco_endpoint_slacks ECO_SPEF=$(CURDIR)/$(SLICE_ECO)/6_final_rc.spef \
	  ECO_SLACKS_FILE=$(CURDIR)/$@.new ECO_SLACK_LIMIT=$(AGE_SLACK_LIMIT) > $(AGE_WORK)/slacks_v11.log 2>&1 \
	  || { tail -20 $(AGE_WORK)/slacks_v11.log; exit 1; }
	mv $@.new $@

build/llc_slice/keys/ring_age_patch.key: FORCE $(SLICE_ECO_FINAL) $(SLICE_ECO)/6_final_rc.spef $(AGE_WORK)/patch.tcl
	$(call stage_key,$(SLICE_ECO)/6_final.odb $(SLICE_ECO)/6_final_rc.spef $(AGE_WORK)/patch.tcl $(llc_slice_RESULTS)/scan_chains_tree.txt flow/scripts/eco_ring_age.tcl flow/llc_slice/config.mk tools/tools.mk $(PNR_SETTINGS),$(ORFS_SETTINGS) $(AGE_PADDING) $(AGE_ROUTE_CALLS) $(AGE_CLOCK_GROUP) $(AGE_CLOCK_REACH) $(AGE_SETUP_MARGIN) $(AGE_HOLD_MARGIN))

$(SLICE_AGE_PATCH_FINAL) &: build/llc_slice/keys/ring_age_patch.key
	rm -rf $(SLICE_AGE_PATCH)
	mkdir -p $(SLICE_AGE_PATCH)
	cp $(SLICE_ECO)/6_final.odb $(SLICE_AGE_PATCH)/6_1_fill.odb
	cp $(SLICE_ECO)/6_final.sdc $(SLICE_AGE_PATCH)/6_1_fill.sdc
	cp $(SLICE_ECO)/5_route.sdc $(SLICE_AGE_PATCH)/
	$(call orfs,llc_slice) FLOW_VARIANT=ring_age_patch run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_ring_age.tcl \
	  RUN_LOG_NAME_STEM=ring_age_patch ECO_PATCH_TCL=$(CURDIR)/$(AGE_WORK)/patch.tcl ECO_PADDING=$(AGE_PADDING) \
	  ECO_ROUTE_CALLS=$(AGE_ROUTE_CALLS) ECO_CLOCK_GROUP=$(AGE_CLOCK_GROUP) ECO_CLOCK_REACH=$(AGE_CLOCK_REACH) \
	  ECO_SPEF_V11=$(CURDIR)/$(SLICE_ECO)/6_final_rc.spef ECO_SETUP_MARGIN=$(AGE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(AGE_HOLD_MARGIN) \
	  ECO_CHAINS_IN=$(CURDIR)/$(llc_slice_RESULTS)/scan_chains_tree.txt
	$(call orfs,llc_slice) FLOW_VARIANT=ring_age_patch do-6_final.sdc do-6_report

$(SLICE_AGE_PATCH)/6_final_rc.spef: $(SLICE_AGE_PATCH)/6_final.def flow/scripts/extract_spef.tcl
	LEF_FILES='$(llc_slice_LAYOUT_LEFS)' DEF_FILE=$< SPEF_FILE=$@ RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/extract_spef.tcl \
	  > build/llc_slice/extract_spef_ring_age_patch.log 2>&1 || { tail -5 build/llc_slice/extract_spef_ring_age_patch.log; exit 1; }

build/llc_slice/keys/ring_age.key: FORCE $(SLICE_AGE_PATCH_FINAL) $(SLICE_AGE_PATCH)/6_final_rc.spef $(AGE_SLACKS_V11)
	$(call stage_key,$(SLICE_AGE_PATCH)/6_final.odb $(SLICE_AGE_PATCH)/6_final_rc.spef $(AGE_SLACKS_V11) flow/scripts/eco_ring_age_timing.tcl flow/scripts/llc_slice_bank_budgets.tcl flow/llc_slice/config.mk tools/tools.mk $(PNR_SETTINGS),$(ORFS_SETTINGS) $(AGE_PADDING) $(AGE_ROUTE_CALLS) $(AGE_SETUP_MARGIN) $(AGE_HOLD_MARGIN))

$(SLICE_AGE_FINAL) &: build/llc_slice/keys/ring_age.key
	rm -rf $(SLICE_AGE)
	mkdir -p $(SLICE_AGE)
	cp $(SLICE_AGE_PATCH)/6_final.odb $(SLICE_AGE)/6_1_fill.odb
	cp $(SLICE_AGE_PATCH)/6_final.sdc $(SLICE_AGE)/6_1_fill.sdc
	cp $(SLICE_AGE_PATCH)/5_route.sdc $(SLICE_AGE_PATCH)/scan_chains_tree.txt $(SLICE_AGE)/
	cp $(SLICE_AGE_PATCH)/ring_age_cells.txt $(SLICE_AGE_PATCH)/ring_age_nets.txt $(SLICE_AGE)/
	$(call orfs,llc_slice) FLOW_VARIANT=ring_age run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_ring_age_timing.tcl \
	  RUN_LOG_NAME_STEM=ring_age_timing ECO_SPEF=$(CURDIR)/$(SLICE_AGE_PATCH)/6_final_rc.spef \
	  ECO_SETUP_MARGIN=$(AGE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(AGE_HOLD_MARGIN) ECO_PADDING=$(AGE_PADDING) \
	  ECO_SLACKS_V11=$(CURDIR)/$(AGE_SLACKS_V11) \
	  ECO_ROUTE_CALLS=$(AGE_ROUTE_CALLS)
	$(call orfs,llc_slice) FLOW_VARIANT=ring_age do-6_final.sdc do-6_report do-gds

$(SLICE_AGE)/6_final_rc.spef: $(SLICE_AGE)/6_final.def flow/scripts/extract_spef.tcl
	LEF_FILES='$(llc_slice_LAYOUT_LEFS)' DEF_FILE=$< SPEF_FILE=$@ RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/extract_spef.tcl \
	  > build/llc_slice/extract_spef_ring_age.log 2>&1 || { tail -5 build/llc_slice/extract_spef_ring_age.log; exit 1; }

.PHONY: ring-age
ring-age: $(SLICE_AGE_FINAL) $(SLICE_AGE)/6_final_rc.spef

# Routed top of release 1.2 with the ECO's added cells marked, whole and
# around the ring stop, for the README
.PHONY: ring-age-picture
ring-age-picture: $(SLICE_AGE)/6_final.def flow/scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SLICE_AGE)/6_final.def \
	CELL_LISTS='$(SLICE_AGE)/ring_age_cells.txt $(SLICE_AGE)/ring_age_hold_cells.txt' \
	IMAGE_FILE=build/llc_slice/llc_slice_ring_age.png ZOOM_FILE=build/llc_slice/llc_slice_ring_age_zoom.png \
	ZOOM_AREA='300 220 420 300' LEF_FILES='$(llc_slice_LAYOUT_LEFS)' \
	timeout 600 openroad -no_init -no_splash -gui flow/scripts/eco_picture.tcl > build/llc_slice/picture_ring_age.log 2>&1
