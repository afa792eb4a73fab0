#!/bin/sh
# Build and run the regularized inverse and compounder testbench with Verilator
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/east/unit}/east
mkdir -p "$out"

python3 "$root/tests/unit/east/make_cases.py" --out "$out/cases" --seed 5 > "$out/cases.log" 2>&1 \
  || { cat "$out/cases.log"; echo "FAIL east: cases not generated"; exit 1; }

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --assert \
  --x-assign unique --x-initial unique \
  --top-module east_tb --Mdir "$out/obj" -o east_tb \
  "$root/rtl/clock_gate.sv" "$root/tb/macros/ICGx2_ASAP7_75t_L.sv" \
  "$root/rtl/booth_multiplier.sv" "$root/rtl/reciprocal_unit.sv" "$root/rtl/regularized_inverse.sv" "$root/rtl/compounder.sv" \
  "$root/tests/unit/east/east_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; echo "FAIL east: build"; exit 1; }

# The engine's result port answers two cycles after a read. Five more cycles is the most that
# still lets every unit take an operand each frame, and the second run checks that case.
status=0
for latency in 2 7; do
  log="$out/latency$latency.log"
  timeout 120 "$out/obj/east_tb" +cases="$out/cases" +result_latency=$latency +verilator+rand+reset+2 \
    +verilator+seed+$latency > "$log" 2>&1 || true
  grep -E '^(east|PASS|FAIL)' "$log" || echo "FAIL east latency $latency: no result"
  grep -q '^PASS east' "$log" || status=1
done

exit $status
