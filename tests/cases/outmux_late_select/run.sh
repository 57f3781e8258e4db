#!/bin/sh
# The output-multiplexer check must reject a select that switches after a flop's output.
# Usage: tests/cases/outmux_late_select/run.sh RUN_FOLDER   (from the repository root)
set -u
run=$1
out=$run/checks/outmux_late_select
mkdir -p $out
LEVEL=port_engine STAGE_IN=$run/port_engine/6_final.odb RUN_DIR=$run THREADS=2 CORNER=slow \
  SPEF=$run/port_engine/6_final.spef REPORT=$out/report.txt \
  EXTRA=tests/cases/outmux_late_select/late_select.tcl \
  openroad -no_init -threads 2 -exit scripts/check_outmux.tcl > $out/log.txt 2>&1
status=$?
tail -1 $out/log.txt
if [ $status -eq 0 ]; then
  echo "outmux_late_select: the check passed a late select"
  exit 1
fi
if ! grep -q "outmux: FAIL" $out/log.txt; then
  echo "outmux_late_select: the check stopped without a verdict"
  exit 1
fi
echo "outmux_late_select: rejected, as it must be"
