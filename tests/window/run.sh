#!/usr/bin/env bash
# Top-level testbench with the PHY pin checks bound to every partition, and its delayed-pin cases
# usage (from the repository root): tests/window/run.sh [CASE ...]
# Cases: pins (the committed design, every run must pass), partition_pin and band_flop (one pin
# delayed by 1 ps by the patch of that name, every run must fail on the window check where the
# delay sits). With no CASE all three run. WINDOW_OUT and WINDOW_JOBS set the folder and the jobs.
set -u
out_root=${WINDOW_OUT:-build/window}
jobs=${WINDOW_JOBS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
root=$(pwd -P)
[ $# -gt 0 ] || set -- pins partition_pin band_flop

# the signoff bench's runs
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/hasel_dsc.json"))["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || { echo "no bench runs in designs/hasel_dsc.json"; exit 1; }

status=0
for name in "$@"; do
  case $name in
    pins) expect="passed" ;;
    partition_pin) expect="dut\.u_port[0-3]\.u_pin_check: PHY pins moved at" ;;
    band_flop) expect="g_phy\[[0-3]\]\.u_pins: PHY pins moved at" ;;
    *) echo "$name: unknown case"; status=1; continue ;;
  esac
  out=$out_root/$name
  rm -rf "$out"
  mkdir -p "$out"
  out=$(cd "$out" && pwd -P)

  # committed sources, with the delay of the case
  git archive HEAD rtl tb tests/window | tar -x -C "$out"
  if [ "$name" != pins ]; then
    patch -s --fuzz=0 -d "$out" -p1 < "tests/window/$name.patch" > "$out/patch.log" 2>&1 \
      || { echo "$name: tests/window/$name.patch does not apply"; status=1; continue; }
  fi

  # the kit's cell models that the RTL names; dff.v stands in for the flops' tables
  cd "$out"
  files=(rtl/dsc_pkg.sv rtl/common/*.sv rtl/macros/*.sv rtl/mem/*.sv rtl/port_engine/*.sv rtl/top/*.sv
         "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
         "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$kit/dff.v" tb/hasel_dsc_tb.sv tests/window/partition_pins.sv)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
         --x-initial unique --x-assign unique -j "$jobs" --top-module hasel_dsc_tb -Mdir obj -o bench \
         "${files[@]}" > build.log 2>&1; then
    tail -20 build.log
    echo "$name: the bench did not build"
    status=1
    cd "$root"
    continue
  fi

  # every run, a few at a time
  printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} sh -c \
    'log=run.$(echo "{}" | tr -c "a-zA-Z0-9=\n" "_").log; timeout 300 obj/bench {} +period_ns=1.111 > "$log" 2>&1'

  # a run passes on BENCH PASS as its last line and no BENCH FAIL
  matched=0
  for run in "${runs[@]}"; do
    log=run.$(echo "$run" | tr -c 'a-zA-Z0-9=\n' '_').log
    last=$(grep -v "^- \|^$\|^SIGNOFF" "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      result="passed"
    else
      result="failed: $(grep -m1 "^FAIL\|^WATCHDOG\|%Error" "$log")"
    fi
    echo "$name $run: $result"
    if [ "$name" = pins ]; then
      [ "$result" = passed ] && matched=$((matched + 1))
    elif grep -q "^FAIL.*$expect" "$log"; then
      matched=$((matched + 1))
    fi
  done
  cd "$root"

  if [ "$name" = pins ]; then
    echo "$name: $matched of ${#runs[@]} runs pass"
  else
    echo "$name: $matched of ${#runs[@]} runs fail on the window check"
  fi
  [ $matched -eq ${#runs[@]} ] || status=1
done
exit $status
