# ============================================================================
# bench.mk
# Build and run the bank testbench
# ============================================================================

BANK_BENCH_BUILD ?= build/tb_bank
BANK_BENCH_RUNS  := random1 random2 random3 rows inject reset faults1 faults2 faults3 \
                    faults4
BANK_BENCH_FILES := rtl/llc_pkg.sv rtl/llc_bch_encoder.sv rtl/llc_bch_decoder.sv \
                    rtl/llc_sram_256x128.sv rtl/llc_sram_256x32.sv rtl/llc_bank.sv \
                    models/fakeram_256x128.sv models/fakeram7_256x32.sv \
                    tb/bank/llc_bank_tb_pkg.sv tb/bank/llc_bank_tb.sv
BANK_BENCH_BIN   := $(BANK_BENCH_BUILD)/obj_dir/llc_bank_tb

bank_plusargs_random1 := +test=random +seed=1
bank_plusargs_random2 := +test=random +seed=2
bank_plusargs_random3 := +test=random +seed=3
bank_plusargs_faults1 := +test=faults +sram_fault_seed=1
bank_plusargs_faults2 := +test=faults +sram_fault_seed=2
bank_plusargs_faults3 := +test=faults +sram_fault_seed=3 +sram_fault_scope=u_lane2
bank_plusargs_faults4 := +test=faults +sram_fault_seed=4 +sram_fault_scope=u_lane1
bank_plusargs_for = $(if $(bank_plusargs_$(1)),$(bank_plusargs_$(1)),+test=$(1))

.PHONY: bank-bench $(addprefix bank-bench-,$(BANK_BENCH_RUNS))

$(BANK_BENCH_BIN): $(BANK_BENCH_FILES) tb/bank/bench.mk
	mkdir -p $(BANK_BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --build-jobs 4 \
	  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module llc_bank_tb -Mdir $(BANK_BENCH_BUILD)/obj_dir -o llc_bank_tb \
	  $(BANK_BENCH_FILES) > $(BANK_BENCH_BUILD)/build.log 2>&1 \
	  || (tail -40 $(BANK_BENCH_BUILD)/build.log; exit 1)

$(addprefix bank-bench-,$(BANK_BENCH_RUNS)): bank-bench-%: $(BANK_BENCH_BIN)
	@$(BANK_BENCH_BIN) $(call bank_plusargs_for,$*) +period_ns=0.937 +verilator+quiet \
	  > $(BANK_BENCH_BUILD)/$*.log 2>&1; \
	  tail -1 $(BANK_BENCH_BUILD)/$*.log | grep -qx 'BENCH PASS' \
	  && echo "$*: pass" || (grep -m5 'FAIL\|Error' $(BANK_BENCH_BUILD)/$*.log; echo "$*: FAIL"; exit 1)

bank-bench: $(BANK_BENCH_BIN)
	@status=0; for run in $(BANK_BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f tb/bank/bench.mk bank-bench-$$run || status=1; \
	done; exit $$status
