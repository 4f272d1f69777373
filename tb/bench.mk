# ============================================================================
# bench.mk
# Build and run the slice testbench
# ============================================================================

# ----------------------------------------------------------------------------
# Testbench sources
# ----------------------------------------------------------------------------

# The testbench files of the RTL freeze stay as they are. The cases added
# since are one patch, applied to a copy that every run of the bench reads.
TB_PATCH  := tb/llc_tb_cases.patch
TB_SRC    := build/tb_src
TB_FROZEN := tb/llc_tb_pkg.sv tb/llc_tb_model.sv tb/llc_tb_agents.sv tb/llc_tb.sv
TB_FILES  := $(TB_FROZEN:tb/%=$(TB_SRC)/tb/%)

$(TB_FILES) &: $(TB_PATCH) $(TB_FROZEN)
	rm -rf $(TB_SRC)
	mkdir -p $(TB_SRC)/tb
	cp $(TB_FROZEN) $(TB_SRC)/tb/
	patch -s -F0 --no-backup-if-mismatch -d $(TB_SRC) -p1 < $(TB_PATCH)

.PHONY: tb-src
tb-src: $(TB_FILES)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

BENCH_BUILD ?= build/tb
BENCH_RUNS  := workload phases misses coherence ring writeback reset_core \
               reset_axi errors regs random1 random2 faults1 faults2 \
               ring_age ring_age_reset
BENCH_FILES := rtl/llc_pkg.sv $(filter-out rtl/llc_pkg.sv,$(wildcard rtl/*.sv)) \
               $(wildcard models/*.sv) tb/kit_cells.sv $(TB_FILES)
BENCH_BIN   := $(BENCH_BUILD)/obj_dir/llc_tb

# A second build with a miss and fill queue of 24 entries
DEPTH24_RUNS := inv_order24
DEPTH24_BIN  := $(BENCH_BUILD)/depth24/llc_tb

plusargs_random1 := +test=random +seed=1
plusargs_random2 := +test=random +seed=2
plusargs_faults1 := +test=faults +sram_fault_seed=5
plusargs_faults2 := +test=faults +sram_fault_seed=6 +sram_fault_bits=3
plusargs_inv_order24 := +test=inv_order
plusargs_for = $(if $(plusargs_$(1)),$(plusargs_$(1)),+test=$(1))

# Build: object folder, log name, extra options
verilate_bench = mkdir -p $(BENCH_BUILD); \
  verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module llc_tb -Mdir $(BENCH_BUILD)/$(1) -o llc_tb $(3) $(BENCH_FILES) \
  > $(BENCH_BUILD)/$(2).log 2>&1 || (tail -40 $(BENCH_BUILD)/$(2).log; exit 1)

# Run: binary, run name
run_bench = $(1) $(call plusargs_for,$(2)) +period_ns=0.937 +verilator+quiet > $(BENCH_BUILD)/$(2).log 2>&1; \
  tail -1 $(BENCH_BUILD)/$(2).log | grep -qx 'BENCH PASS' \
  && echo "$(2): pass" || (grep -m5 'FAIL\|Error' $(BENCH_BUILD)/$(2).log; echo "$(2): FAIL"; exit 1)

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS) $(DEPTH24_RUNS))

$(BENCH_BIN): $(BENCH_FILES)
	$(call verilate_bench,obj_dir,build)

$(DEPTH24_BIN): $(BENCH_FILES)
	$(call verilate_bench,depth24,build_depth24,+define+LLC_TB_MFQ_DEPTH=24)

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@$(call run_bench,$(BENCH_BIN),$*)

$(addprefix bench-,$(DEPTH24_RUNS)): bench-%: $(DEPTH24_BIN)
	@$(call run_bench,$(DEPTH24_BIN),$*)

bench: $(BENCH_BIN) $(DEPTH24_BIN)
	@status=0; for run in $(BENCH_RUNS) $(DEPTH24_RUNS); do \
	  $(MAKE) --no-print-directory -f tb/bench.mk bench-$$run || status=1; \
	done; exit $$status
