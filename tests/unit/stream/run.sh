#!/bin/sh
# Stream-side unit bench: builds once, then runs each case against the reference model's PHY words.
# Usage (from the repository root): tests/unit/stream/run.sh [case[:plusargs] ...]
set -e
out=build/stream
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
cases=${*:-"smoke bpp12 fractional noise dither highwater flat tiny blackside blockpred workload workload8 twoframes
  workload:+stall=40 highwater:+stall=20,+tx_stop_ns=5000 bpp12:+tx_stop_ns=10000 tiny:+stall=70
  highwater:+repeat=3,+tx_stop_ns=10000 smoke:+repeat=3 fractional:+repeat=4 tiny:+repeat=4,+stall=50
  twoframes:+fault=abort,+fault_pixel=1 twoframes:+fault=abort,+fault_pixel=71 twoframes:+fault=abort,+fault_pixel=143
  twoframes:+fault=tx_reset,+fault_pixel=20 twoframes:+fault=tx_reset,+fault_pixel=142
  twoframes:+fault=core_reset,+fault_pixel=50 twoframes:+fault=core_reset,+fault_pixel=143 twoframes:+fault=long
  twoframes:+fault=tx_reset,+fault_phy=100 smoke:+repeat=3,+fault=tx_reset,+fault_phy=380 smoke:+repeat=3,+fault=abort,+fault_phy=300
  smoke:+repeat=3,+fault=core_reset,+fault_phy=383"}
mkdir -p $out
# model and vectors as committed, so that work in progress elsewhere does not mix in
rm -rf $out/head
mkdir -p $out/head
git archive HEAD model tests/cases tb/vectors rtl/dsc_pkg.sv | tar -x -C $out/head
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module stream_tb \
  -Mdir $out/obj_stream_tb -o stream_tb \
  rtl/dsc_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/clock_gate.sv \
  rtl/macros/fakeregfile_128x64.sv rtl/mem/rb_mem.sv \
  rtl/port_engine/pe_cfg.sv rtl/port_engine/pe_ingress.sv rtl/port_engine/pe_ssm.sv \
  rtl/port_engine/pe_entropy.sv rtl/port_engine/pe_ratebuf.sv rtl/port_engine/pe_tx.sv \
  rtl/port_engine/pe_tx_outstage.sv \
  rtl/port_engine/pe_stream_path.sv rtl/port_engine/pe_stream_link.sv \
  rtl/port_engine/pe_stream_ptr_sync.sv rtl/port_engine/pe_stream_afifo.sv \
  $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/dff.v \
  tests/unit/stream/stream_tb.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
status=0
for item in $cases; do
  name=${item%%:*}
  extra=$(echo "$item" | sed -n 's/^[^:]*://p' | tr ',' ' ')
  python3 tests/unit/stream/records.py $name $out/$name $out/head
  for port in 0 1 2 3; do
    log=$out/$name$(echo "$extra" | tr -d "+ =" | sed "s/^/_/;s/^_$//").port$port.log
    $out/obj_stream_tb/stream_tb +case=$name +port=$port +vectors=$out/head/tb/vectors $extra > $log 2>&1 || true
    result=$(grep -E "BENCH (PASS|FAIL)" $log | tail -1)
    echo "$name port $port $extra: ${result:-no result}"
    case "$result" in "BENCH PASS") ;; *) status=1 ;; esac
  done
done
exit $status
