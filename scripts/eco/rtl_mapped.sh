#!/usr/bin/env bash
# ============================================================================
# rtl_mapped.sh
# Delay-mapped netlist of the top's RTL for ECO logic
# ============================================================================
set -euo pipefail

rtl=$1
out=$2
stubs=$3
libs=$4
work=$(dirname "$out")

# Registers stay generic flip-flops named by their outputs; the logic is
# mapped for delay onto the kit's fast flavour, without the weak cells
liberty=""
for lib in $libs; do
  name=$work/$(basename "${lib%.gz}")
  case $lib in
    *.gz) zcat "$lib" > "$name" ;;
    *) cp "$lib" "$name" ;;
  esac
  liberty="$liberty -liberty $name"
done

files=$(ls "$rtl"/*.sv | grep -v -e '/llc_pkg.sv' -e '/llc_bank.sv' -e '/llc_bch_' -e '/llc_sram_256x' | tr '\n' ' ')
yosys -q -p "read_slang $rtl/llc_pkg.sv $stubs $files --top llc_slice; hierarchy -top llc_slice; \
  proc; flatten; opt_expr; opt_clean; memory_map; opt -fast; techmap; opt -fast -nodffe -nosdff; \
  dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01 -cell \$_ALDFF_PN_ 01; \
  abc -D ${ABC_DELAY_PS:-150} $liberty -dont_use *xp* -dont_use *x1p* -dont_use ICG* -dont_use SDF* -dont_use DFF* \
    -dont_use DLL* -dont_use DHL* -dont_use TIE* -dont_use FA* -dont_use HA* -dont_use MAJ*; \
  opt_clean; write_json $out"
