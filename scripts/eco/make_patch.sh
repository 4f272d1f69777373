#!/usr/bin/env bash
# ============================================================================
# make_patch.sh
# Write eco/ring_age.patch from an edited copy of rtl/ and tb/
# ============================================================================
# Usage: scripts/eco/make_patch.sh DIR [PATCH]
# DIR holds the edited rtl/ and tb/; the patch is their difference from the
# committed rtl/ and tb/, with the file dates left out so that it changes
# only with its content.
set -euo pipefail
dir=$1
out=${2:-eco/ring_age.patch}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a" "$work/b"
cp -r rtl tb "$work/a/"
cp -r "$dir/rtl" "$dir/tb" "$work/b/"
rc=0
(cd "$work" && diff -ruN a b) > "$work/raw.patch" || rc=$?
[ "$rc" -le 1 ] || { echo "make_patch: diff failed" >&2; exit 1; }
sed -E 's/^(--- a\/[^\t]*|\+\+\+ b\/[^\t]*)\t.*$/\1/' "$work/raw.patch" > "$out"
echo "make_patch: $(grep -c '^+++ ' "$out") files in $out"
