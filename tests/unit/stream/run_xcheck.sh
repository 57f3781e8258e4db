#!/bin/sh
# Four-state check of the stream side in Icarus (run from the repository root)
set -e
out=build/stream
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
mkdir -p $out
iverilog -g2012 -gno-assertions -o $out/xcheck.vvp -s xcheck_tb \
  rtl/dsc_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/clock_gate.sv \
  rtl/macros/fakeregfile_128x64.sv rtl/mem/rb_mem.sv \
  rtl/port_engine/pe_ingress.sv rtl/port_engine/pe_ssm.sv rtl/port_engine/pe_entropy.sv \
  rtl/port_engine/pe_ratebuf.sv rtl/port_engine/pe_tx.sv rtl/port_engine/pe_tx_outstage.sv \
  rtl/port_engine/pe_stream_path.sv rtl/port_engine/pe_stream_link.sv \
  rtl/port_engine/pe_stream_ptr_sync.sv rtl/port_engine/pe_stream_afifo.sv \
  $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/dff.v \
  tests/unit/stream/xcheck_tb.sv > $out/xcheck_build.log 2>&1 || { tail -20 $out/xcheck_build.log; exit 1; }
vvp -n $out/xcheck.vvp | tee $out/xcheck.log | grep -E "BENCH (PASS|FAIL)"
grep -q "BENCH PASS" $out/xcheck.log
