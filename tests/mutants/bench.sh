#!/usr/bin/env bash
# Top-level testbench on a hand-built mutant: every design file as committed, one patch applied
# usage (from the repository root): tests/mutants/bench.sh PATCH RUN [RUN ...]
# Assertions are left out, as in the sign-off draw, so only the bench's own checks can catch.
# A RUN is a test name with optional plusargs after a colon (markers, stall:+seed=2). The mutant
# is caught when a run fails or hangs; the unpatched RTL must pass the same runs
# (tests/mutants/bench.sh none RUN ...).
set -u
patch_file=$1
shift
name=$(basename "$patch_file" .patch)
out=${MUTANT_OUT:-build/mutants}/$name
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd -P)

# committed sources with the patch applied
git archive HEAD rtl tb | tar -x -C "$out"
if [ "$patch_file" != none ]; then
  patch -s --fuzz=0 -d "$out" -p1 < "$patch_file" > "$out/patch.log" 2>&1 \
    || { echo "$name: $patch_file does not apply"; exit 1; }
fi

cd "$out"
# the kit's cell models that the RTL may name; dff.v stands in for the flops' tables
files=(rtl/dsc_pkg.sv rtl/common/*.sv rtl/macros/*.sv rtl/mem/*.sv rtl/port_engine/*.sv rtl/top/*.sv
       "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
       "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$kit/dff.v" tb/hasel_dsc_tb.sv)
verilator --binary --no-assert --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
  --x-initial unique --x-assign unique -j "${MUTANT_JOBS:-2}" --top-module hasel_dsc_tb -Mdir obj -o bench \
  "${files[@]}" > build.log 2>&1 || { tail -20 build.log; echo "$name: the bench did not build"; exit 1; }

failed=0
for item in "$@"; do
  test=${item%%:*}
  extra=$(echo "$item" | sed -n 's/^[^:]*://p' | tr ',' ' ')
  log=run.$(echo "$item" | tr -c 'a-zA-Z0-9=\n' '_').log
  timeout 300 obj/bench +test="$test" $extra +period_ns=1.111 > "$log" 2>&1
  status=$?
  last=$(grep -v "^- " "$log" | tail -1)
  if [ $status -eq 124 ]; then
    result="hung"
  elif [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result="passed"
  else
    result="failed: $(grep -m1 "^FAIL" "$log")"
    failed=$((failed + 1))
  fi
  [ "$result" = hung ] && failed=$((failed + 1))
  echo "$name $item: $result"
done
if [ "$patch_file" = none ]; then
  [ $failed -eq 0 ]
else
  echo "$name: $([ $failed -gt 0 ] && echo caught || echo survived) ($failed of $# runs fail)"
  [ $failed -gt 0 ]
fi
