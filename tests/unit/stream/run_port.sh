#!/bin/sh
# Port engine bench with the coding loop: builds once, then runs each case against the model's PHY words.
# Usage (from the repository root): tests/unit/stream/run_port.sh [case[:plusargs] ...]
set -e
out=build/stream
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
cases=${*:-"tiny smoke fractional noise dither flat highwater bpp12 blockpred blackside workload workload8 twoframes
  workload:+stall=40 bpp12:+tx_stop_ns=10000 highwater:+repeat=3,+tx_stop_ns=10000 fractional:+repeat=3
  twoframes:+fault=abort,+fault_pixel=71 twoframes:+fault=tx_reset,+fault_pixel=142 twoframes:+fault=core_reset,+fault_pixel=50
  smoke:+repeat=3,+fault=tx_reset,+fault_phy=380 smoke:+repeat=3,+fault=abort,+fault_phy=300"}
mkdir -p $out
# model and vectors as committed, so that work in progress elsewhere does not mix in
rm -rf $out/head
mkdir -p $out/head
git archive HEAD model tests/cases tb/vectors rtl/dsc_pkg.sv | tar -x -C $out/head
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module port_tb \
  -Mdir $out/obj_port_tb -o port_tb \
  rtl/dsc_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/clock_gate.sv \
  rtl/macros/fakeregfile_128x64.sv rtl/mem/rb_mem.sv rtl/port_engine/*.sv \
  $kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  tests/unit/stream/port_tb.sv > $out/build_port.log 2>&1 || { tail -30 $out/build_port.log; exit 1; }
status=0
for item in $cases; do
  name=${item%%:*}
  extra=$(echo "$item" | sed -n 's/^[^:]*://p' | tr ',' ' ')
  python3 tests/unit/stream/records.py $name $out/$name $out/head
  for port in 0 1 2 3; do
    log=$out/port_$name$(echo "$extra" | tr -d "+ =" | sed "s/^/_/;s/^_$//").port$port.log
    $out/obj_port_tb/port_tb +case=$name +port=$port +vectors=$out/head/tb/vectors $extra > $log 2>&1 || true
    result=$(grep -E "BENCH (PASS|FAIL)" $log | tail -1)
    echo "$name port $port $extra: ${result:-no result}"
    case "$result" in "BENCH PASS") ;; *) status=1 ;; esac
  done
done
exit $status
