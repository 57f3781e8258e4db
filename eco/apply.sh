#!/usr/bin/env bash
# Patched copy of the frozen RTL and testbench for the ERROR_MASK change
# usage (from the repository root): eco/apply.sh FOLDER
set -eu
[ $# -eq 1 ] || { echo "usage: eco/apply.sh FOLDER" >&2; exit 2; }
out=$1
mkdir -p "$out"
[ -z "$(ls -A "$out")" ] || { echo "eco/apply.sh: $out is not empty" >&2; exit 1; }

# committed sources, then the patches as checked out
git archive HEAD rtl tb | tar -x -C "$out"
for part in rtl tb; do
  patch -s --fuzz=0 -p1 -d "$out" < "eco/$part.patch" \
    || { echo "eco/apply.sh: eco/$part.patch does not apply" >&2; exit 1; }
done
