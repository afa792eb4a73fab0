#!/bin/sh
# Build and run the csr_block and scheduler testbenches with Verilator
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
# UNIT_RTL_DIR builds the bench on another copy of rtl/
rtl=${UNIT_RTL_DIR:-$root/rtl}
out=${UNIT_BUILD_DIR:-$root/build/control/unit}
mkdir -p "$out"

build() {
  top=$1
  shift
  verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal \
    --x-assign unique --x-initial unique \
    --top-module "$top" --Mdir "$out/$top" -o "$top" \
    "$rtl/clock_gate.sv" "$root/tb/macros/ICGx2_ASAP7_75t_L.sv" "$@" \
    > "$out/$top.build.log" 2>&1 || { tail -40 "$out/$top.build.log"; exit 1; }
}

build csr_block_tb "$rtl/csr_block.sv" "$root/tests/unit/control/csr_block_tb.sv"
build scheduler_tb "$rtl/scheduler.sv" "$root/tests/unit/control/scheduler_tb.sv"

# Registers start from random values, so a group that misses its reset shows.
# A run that stops without its PASS line is a failure.
status=0
for phase in 0 1; do
  log="$out/csr_block_phase$phase.log"
  timeout 60 "$out/csr_block_tb/csr_block_tb" +phase=$phase +verilator+rand+reset+2 \
    +verilator+seed+$((phase + 11)) > "$log" 2>&1 || true
  grep -E '^(PASS|FAIL)' "$log" || echo "FAIL csr_block phase $phase: no result"
  grep -q '^PASS csr_block' "$log" || status=1
done

for seed in 3 4; do
  log="$out/scheduler_seed$seed.log"
  timeout 60 "$out/scheduler_tb/scheduler_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
  grep -E '^(PASS|FAIL)' "$log" | head -20 || echo "FAIL scheduler seed $seed: no result"
  grep -q '^PASS scheduler' "$log" || status=1
done

exit $status
