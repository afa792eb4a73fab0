#!/bin/sh
# Build and run the probe_accumulator unit testbench with Verilator
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
# UNIT_RTL_DIR builds the bench on another copy of rtl/
rtl=${UNIT_RTL_DIR:-$root/rtl}
out=${UNIT_BUILD_DIR:-$root/build/accum/unit}/probe_accumulator
mkdir -p "$out"

# Registers start at zero unless a run asks for random values with +verilator+rand+reset+2
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal \
  --x-initial unique \
  --top-module probe_accumulator_tb \
  --Mdir "$out/obj" -o probe_accumulator_tb \
  "$rtl/clock_gate.sv" \
  "$rtl/reset_pipe.sv" \
  "$rtl/sram_2048x39.sv" \
  "$rtl/probe_accumulator.sv" \
  "$root/tb/macros/ICGx2_ASAP7_75t_L.sv" \
  "$root/tb/macros/fakeram7_2048x39.sv" \
  "$root/tests/unit/probe_accumulator/probe_accumulator_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# A run that stops without its PASS line is a failure
failed=0
run() {
  name=$1
  shift
  timeout 60 "$out/obj/probe_accumulator_tb" "$@" > "$out/$name.log" 2>&1 || true
  if grep -q '^PASS probe_accumulator' "$out/$name.log"; then
    echo "PASS $name"
  else
    grep -E '^(ERROR|CASE FAIL)|Fatal' "$out/$name.log" | head -20
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

# Zero start, both resets together
run zero_start "$@"
cat "$out/zero_start.log"

# Random start, each order of the two resets at power-up
for order in together cfg_then_core core_then_cfg_in_sweep; do
  for seed in 1 2 3 4 5 6 7 8; do
    run "$order.$seed" +power_up=$order +verilator+rand+reset+2 +verilator+seed+$seed "$@"
  done
done

# Only a seed whose random start has an open record that the core reset keeps ends the sweep in
# a resync for the cfg reset to end. That is about one seed in four, so this order runs twice as
# many and must see at least one.
open_records=0
for seed in 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16; do
  run "core_then_cfg_after_sweep.$seed" +power_up=core_then_cfg_after_sweep \
    +verilator+rand+reset+2 +verilator+seed+$seed "$@"
  if grep -q '^power-up: resync_active 1' "$out/core_then_cfg_after_sweep.$seed.log"; then
    open_records=$((open_records + 1))
  fi
done
echo "core_then_cfg_after_sweep: resync under way after the sweep in $open_records of 16 seeds"
if [ "$open_records" -eq 0 ]; then
  failed=$((failed + 1))
fi

echo "probe_accumulator: $failed failed runs"
test "$failed" -eq 0
