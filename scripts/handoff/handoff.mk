# ============================================================================
# handoff.mk
# Hand-off SDCs with resolved references, and their read check
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

HANDOFF                  ?= build/handoff
HANDOFF_WORK             ?= build/handoff_work
HANDOFF_MODES            ?= func shift
HANDOFF_CORNERS          ?= slow fast
HANDOFF_BANK_VIEWS       ?= build/llc_bank/views
HANDOFF_OPENROAD         ?= openroad
HANDOFF_STA              ?= sta

# Sign-off output folders, whose layout, parasitics and figures are read
SIGNOFF_llc_slice        ?= build/signoff/llc_slice
SIGNOFF_llc_bank         ?= build/signoff/llc_bank

# Netlists of the hand-off, the same layouts as sign-off's
HANDOFF_NETLIST_llc_slice ?= build/llc_slice/results/asap7/llc_slice/eco/6_final.v
HANDOFF_NETLIST_llc_bank  ?= build/llc_bank/results/asap7/llc_bank/eco/6_final.v

HANDOFF_CORNER_slow    = SS
HANDOFF_CORNER_fast    = FF
HANDOFF_CORNER_typical = TT

HANDOFF_ENV = FLOW_HOME='$(or $(FLOW_HOME),/opt/orfs/flow)' HANDOFF_WORK='$(HANDOFF_WORK)' \
              BANK_VIEWS='$(HANDOFF_BANK_VIEWS)'

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# One file for each level, mode and corner, such as llc_slice_func_slow.sdc
HANDOFF_SDC_NAMES = $(foreach level,llc_bank llc_slice,$(foreach mode,$(HANDOFF_MODES), \
                      $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
HANDOFF_SDCS      = $(HANDOFF_SDC_NAMES:%=$(HANDOFF)/%.sdc)
HANDOFF_CHECKS    = $(HANDOFF_SDC_NAMES:%=handoff-check-%)

# Level, mode and corner of a name
handoff_level  = $(word 1,$(subst _, ,$1))_$(word 2,$(subst _, ,$1))
handoff_mode   = $(word 3,$(subst _, ,$1))
handoff_corner = $(HANDOFF_CORNER_$(word 4,$(subst _, ,$1)))

# ----------------------------------------------------------------------------
# Hand-off SDCs
# ----------------------------------------------------------------------------

.PHONY: handoff-sdc handoff-check $(HANDOFF_CHECKS)

handoff-sdc: $(HANDOFF_SDCS)

HANDOFF_SDC_SCRIPTS = scripts/handoff/resolve_sdc.tcl scripts/handoff/libraries.tcl

# The sign-off reports are written by make signoff, which the hand-off does
# not run
$(SIGNOFF_llc_bank)/report.json $(SIGNOFF_llc_slice)/report.json:
	@test -s $@ || { echo "$@ is missing, so make signoff must run first"; exit 1; }

# A failed session leaves no file behind
define handoff_resolve
@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
@name=$(basename $(notdir $@)); log=$(HANDOFF_WORK)/logs/resolve_$$name.log; \
  $(HANDOFF_ENV) LEVEL=$1 MODE=$(call handoff_mode,$(basename $(notdir $@))) \
  CORNER=$(call handoff_corner,$(basename $(notdir $@))) SIGNOFF_DIR=$(SIGNOFF_$1) OUTPUT=$@ \
  $(HANDOFF_OPENROAD) -no_init -no_splash -threads 4 -exit scripts/handoff/resolve_sdc.tcl \
  > $$log 2>&1 || { grep -E 'Error|ERROR' $$log | head -5; echo "handoff-sdc: $@ not written, see $$log"; exit 1; }; \
  grep '^resolve_sdc:' $$log
endef

$(HANDOFF)/llc_bank_%.sdc: constraints/llc_bank.sdc constraints/llc_bank_func.sdc constraints/llc_bank_shift.sdc \
                           $(SIGNOFF_llc_bank)/report.json $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_resolve,llc_bank)

$(HANDOFF)/llc_slice_%.sdc: constraints/llc_slice.sdc constraints/llc_slice_func.sdc constraints/llc_slice_shift.sdc \
                            $(SIGNOFF_llc_slice)/report.json $(HANDOFF_SDC_SCRIPTS) \
                            $(HANDOFF_BANK_VIEWS)/llc_bank.lef $(HANDOFF_BANK_VIEWS)/llc_bank_slow.lib
	$(call handoff_resolve,llc_slice)

# ----------------------------------------------------------------------------
# Read check
# ----------------------------------------------------------------------------

# Each hand-off SDC is read in a fresh session with the hand-off netlist and
# sign-off's parasitics of its corner, and its slack set against sign-off's.
handoff-check: $(HANDOFF_CHECKS)

$(HANDOFF_CHECKS): handoff-check-%: $(HANDOFF)/%.sdc scripts/handoff/read_check.tcl scripts/handoff/libraries.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	@$(HANDOFF_ENV) LEVEL=$(call handoff_level,$*) MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) SDC=$< \
	  NETLIST=$(HANDOFF_NETLIST_$(call handoff_level,$*)) \
	  SPEF=$(SIGNOFF_$(call handoff_level,$*))/parasitics/$(call handoff_corner,$*).spef \
	  SIGNOFF_REPORT=$(SIGNOFF_$(call handoff_level,$*))/report.json \
	  $(HANDOFF_STA) -no_init -no_splash -threads 4 -exit scripts/handoff/read_check.tcl \
	  > $(HANDOFF_WORK)/logs/check_$*.log 2>&1; status=$$?; \
	  grep '^read_check:' $(HANDOFF_WORK)/logs/check_$*.log; \
	  [ $$status -eq 0 ] && grep -q '^read_check: .*: PASS$$' $(HANDOFF_WORK)/logs/check_$*.log \
	  || { echo "handoff-check: $* FAIL, see $(HANDOFF_WORK)/logs/check_$*.log"; exit 1; }
