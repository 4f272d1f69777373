#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# Equivalence of a level's netlist with its RTL
# ============================================================================
set -euo pipefail

# Usage: tools/equiv.sh LEVEL NETLIST WORK_DIR JOB RTL..., with the libraries
# in EQUIV_LIBS. Exits 0 only if eqcheck proves the two equal.
level=$1
netlist=$2
work=$3
job=$4
shift 4

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
mkdir -p "$work/ref" "$work/net"
work=$(realpath "$work")
job=$(realpath "$job")

# Reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "$@" > "$work/ref/ref.log" 2>&1 \
  || { tail -20 "$work/ref/ref.log"; exit 1; }

# Netlist copy with the scan outputs as inner wires
sed -E -e '1,/\);/{/^[[:space:]]*scan_out,[[:space:]]*$/d}' \
       -e 's/^([[:space:]]*)output (\[[0-9]+:0\] )?scan_out;/\1wire \2scan_out;/' \
       "$netlist" > "$work/net/net.v"
if grep -q "output .*scan_out" "$work/net/net.v"; then
  echo "equiv: scan_out is still a port of the netlist copy" >&2
  exit 1
fi

cd "$work"
rm -f report.json
eqcheck --config "$job"
