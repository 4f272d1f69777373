# ============================================================================
# ring_age.mk
# Release 1.2 ring age rule as an ECO on the 1.1 top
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

$(AGE_WORK)/patch.tcl: $(SLICE_ECO)/6_final.v $(AGE_NETLIST) $(AGE_WORK)/rtl_old.json $(AGE_WORK)/rtl_new.json \
                       scripts/eco/eco_patch.py scripts/eco/netsig.py
	python3 scripts/eco/eco_patch.py --liberty '$(AGE_LIBERTY)' --routed $(SLICE_ECO)/6_final.v \
	  --synth $(AGE_NETLIST) --rtl-old $(AGE_WORK)/rtl_old.json --rtl-new $(AGE_WORK)/rtl_new.json \
	  --tcl $@.new --report $(AGE_WORK)/patch.txt
	mv $@.new $@

.PHONY: ring-age-patch
ring-age-patch: $(AGE_WORK)/patch.tcl

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------

# The signed-off 1.1 top (its threshold recovery variant) is copied to a
# variant of its own, where the patch is made and routed. Setup repair on
# the project's extraction is not part of the stage yet: the copied grant
# logic misses setup by far more than flavour swaps can give back (run
# record ring_age_eco).
SLICE_AGE       = build/llc_slice/results/asap7/llc_slice/ring_age
SLICE_AGE_FINAL = $(addprefix $(SLICE_AGE)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds)

build/llc_slice/keys/ring_age.key: FORCE $(SLICE_ECO_FINAL) $(AGE_WORK)/patch.tcl
	$(call stage_key,$(SLICE_ECO)/6_final.odb $(AGE_WORK)/patch.tcl $(llc_slice_RESULTS)/scan_chains_tree.txt flow/scripts/eco_ring_age.tcl flow/llc_slice/config.mk tools/tools.mk $(PNR_SETTINGS),$(ORFS_SETTINGS))

$(SLICE_AGE_FINAL) &: build/llc_slice/keys/ring_age.key
	rm -rf $(SLICE_AGE)
	mkdir -p $(SLICE_AGE)
	cp $(SLICE_ECO)/6_final.odb $(SLICE_AGE)/6_1_fill.odb
	cp $(SLICE_ECO)/6_final.sdc $(SLICE_AGE)/6_1_fill.sdc
	cp $(SLICE_ECO)/5_route.sdc $(SLICE_AGE)/
	$(call orfs,llc_slice) FLOW_VARIANT=ring_age run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_ring_age.tcl \
	  RUN_LOG_NAME_STEM=ring_age_patch ECO_PATCH_TCL=$(CURDIR)/$(AGE_WORK)/patch.tcl \
	  ECO_CHAINS_IN=$(CURDIR)/$(llc_slice_RESULTS)/scan_chains_tree.txt
	$(call orfs,llc_slice) FLOW_VARIANT=ring_age do-6_final.sdc do-6_report do-gds

$(SLICE_AGE)/6_final_rc.spef: $(SLICE_AGE)/6_final.def flow/scripts/extract_spef.tcl
	LEF_FILES='$(llc_slice_LAYOUT_LEFS)' DEF_FILE=$< SPEF_FILE=$@ RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/extract_spef.tcl \
	  > build/llc_slice/extract_spef_ring_age.log 2>&1 || { tail -5 build/llc_slice/extract_spef_ring_age.log; exit 1; }

.PHONY: ring-age
ring-age: $(SLICE_AGE_FINAL) $(SLICE_AGE)/6_final_rc.spef
