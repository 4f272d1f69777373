#!/usr/bin/env bash
# ============================================================================
# rtl_json.sh
# Gate-level Yosys netlist of the top's RTL
# ============================================================================
set -euo pipefail

rtl=$1
out=$2
stubs=${out%.json}_stubs.sv

# The SRAMs, the bank and the kit's clock gate are black boxes here
{
  for model in models/*.sv; do
    echo '(* blackbox *)'
    sed -n '/^module/,/);/p' "$model"
    echo endmodule
  done
  echo '(* blackbox *)'
  sed -n '/^module llc_bank/,/^);/p' "$rtl/llc_bank.sv"
  echo endmodule
  echo '(* blackbox *)'
  sed -n '/^module ICGx1_ASAP7_75t_L/,/);/p' tb/kit_cells.sv
  echo endmodule
} > "$stubs"

files=$(ls "$rtl"/*.sv | grep -v -e '/llc_pkg.sv' -e '/llc_bank.sv' -e '/llc_bch_' -e '/llc_sram_256x' | tr '\n' ' ')
yosys -q -p "read_slang $rtl/llc_pkg.sv $stubs $files --top llc_slice; hierarchy -top llc_slice; \
  proc; flatten; opt_expr; opt_clean; memory_map; techmap; opt_expr; opt_clean; write_json $out"
