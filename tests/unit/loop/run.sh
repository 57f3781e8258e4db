#!/bin/sh
# Builds the coding-pipeline unit bench and runs it on the model's cases.
# Usage: tests/unit/loop/run.sh [case ...]   (from the repository root)
set -e
out=build/loop2
cases=${*:-"tiny smoke dither noise flat fractional bpp12 highwater blackside tests/unit/loop/narrow.json"}
mkdir -p $out/sim
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module pe_code_tb \
  -Mdir $out/sim -o pe_code_tb \
  rtl/dsc_pkg.sv rtl/common/clock_gate.sv rtl/port_engine/pe_csc.sv rtl/port_engine/pe_above.sv rtl/port_engine/pe_predict.sv \
  rtl/port_engine/pe_code_path.sv rtl/port_engine/pe_quant.sv rtl/port_engine/pe_history.sv rtl/port_engine/pe_ratectl.sv \
  rtl/port_engine/pe_code.sv rtl/port_engine/pe_code_select.sv tests/unit/loop/pe_code_tb.sv > $out/sim/build.log 2>&1 \
  || { tail -30 $out/sim/build.log; exit 1; }
status=0
for path in $cases; do
  c=$(basename $path .json)
  python3 tests/unit/loop/make_vectors.py $path $out/vec/$c
  for gaps in 0 30; do
    $out/sim/pe_code_tb +dir=$out/vec/$c +gaps=$gaps +seed=7 > $out/sim/$c.gaps$gaps.log 2>&1 || true
    grep -h "UNIT" $out/sim/$c.gaps$gaps.log || echo "UNIT FAIL $c gaps $gaps: no verdict"
    grep -q "UNIT PASS" $out/sim/$c.gaps$gaps.log || status=1
  done
done
# frames in sequence, each with its own parameters
python3 tests/unit/loop/make_vectors.py smoke $out/vec/sequence --then bpp12 --then noise --then tiny
for gaps in 0 30; do
  $out/sim/pe_code_tb +dir=$out/vec/sequence +gaps=$gaps +seed=7 > $out/sim/sequence.gaps$gaps.log 2>&1 || true
  grep -h "UNIT" $out/sim/sequence.gaps$gaps.log || echo "UNIT FAIL sequence gaps $gaps: no verdict"
  grep -q "UNIT PASS" $out/sim/sequence.gaps$gaps.log || status=1
done
exit $status
