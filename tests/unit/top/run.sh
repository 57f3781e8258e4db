#!/bin/sh
# Unit testbenches of the top-level blocks, run with Verilator from the repository root
set -u
out=build/top/unit
rtl="-Irtl/common -Irtl/mem -Irtl/macros -Irtl/top rtl/dsc_pkg.sv"
status=0
mkdir -p "$out"

for bench in pix_fifo_tb lb_path_tb top_ctrl_tb; do
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique -j 4 \
    --Mdir "$out/$bench" --top-module "$bench" $rtl "tests/unit/top/$bench.sv" -o "$bench" \
    > "$out/$bench.build.log" 2>&1 || { echo "FAIL $bench (build, see $out/$bench.build.log)"; status=1; continue; }
  for seed in 1 2 3; do
    result=$("$out/$bench/$bench" +seed=$seed +verilator+rand+reset+2 2>&1 | tee "$out/$bench.$seed.log" | grep -E "^(PASS|FAIL)")
    echo "${result:-FAIL $bench no verdict} seed $seed"
    case "$result" in
      PASS*) ;;
      *) status=1 ;;
    esac
  done
done

exit $status
