#!/bin/sh
# Prove the digit selection table, then run the reciprocal unit testbench with Verilator
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/east/unit}/reciprocal_unit
mkdir -p "$out"

status=0
python3 "$root/tests/unit/reciprocal_unit/selection_table.py" "$root/rtl/reciprocal_unit.sv" > "$out/selection_table.log" 2>&1 || true
grep -E '^(selection|PASS|FAIL)' "$out/selection_table.log" || echo "FAIL selection table: no result"
grep -q '^PASS selection table' "$out/selection_table.log" || status=1

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --assert \
  --x-assign unique --x-initial unique \
  --top-module reciprocal_unit_tb --Mdir "$out/obj" -o reciprocal_unit_tb \
  "$root/rtl/clock_gate.sv" "$root/tb/macros/ICGx2_ASAP7_75t_L.sv" "$root/rtl/reciprocal_unit.sv" \
  "$root/tests/unit/reciprocal_unit/reciprocal_unit_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; echo "FAIL reciprocal_unit: build"; exit 1; }

# The latency bound is the specification's 17 cycles unless LATENCY_BOUND says otherwise.
log="$out/reciprocal_unit.log"
timeout 120 "$out/obj/reciprocal_unit_tb" +latency_bound=${LATENCY_BOUND:-17} +verilator+rand+reset+2 \
  +verilator+seed+7 > "$log" 2>&1 || true
grep -E '^(reciprocal_unit|PASS|FAIL)' "$log" | head -20 || echo "FAIL reciprocal_unit: no result"
grep -q '^PASS reciprocal_unit' "$log" || status=1

if [ $status -eq 0 ]; then
  echo "PASS reciprocal_unit tests"
else
  echo "FAIL reciprocal_unit tests"
fi
exit $status
