#!/usr/bin/env bash
# Expects the floorplan check to fail on a partition whose east rate buffer faces away from
# the transmitter. Argument: the run folder that holds port_engine/4_place.odb.
set -u
run=$1
case=tests/cases/turned_rate_buffer
out=$run/cases/turned_rate_buffer
mkdir -p "$out"
STAGE_IN=$run/port_engine/4_place.odb STAGE_OUT=$out/turned.odb \
  openroad -no_init -exit $case/turn.tcl > "$out/turn.log" 2>&1 || { echo "case: could not build the bad database"; exit 1; }
LEVEL=port_engine STAGE_IN=$out/turned.odb FLOORPLAN=$run/port_engine/2_floorplan.odb RUN_DIR=$run THREADS=4 \
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} openroad -no_init -exit scripts/check_floorplan.tcl > "$out/check.log" 2>&1
status=$?
grep -E "^(FAIL|OPEN)" "$out/check.log"
if [ $status -ne 0 ] && grep -q "^FAIL  port_engine.pins_inward/" "$out/check.log"; then
  echo "case: the check failed on the turned buffer, as it must"
  exit 0
fi
echo "case: the check did not fail on pins_inward (exit $status)"
exit 1
