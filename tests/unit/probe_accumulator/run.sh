#!/bin/sh
# Build and run the probe_accumulator unit testbench with Verilator
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
# UNIT_RTL_DIR builds the bench on another copy of rtl/
rtl=${UNIT_RTL_DIR:-$root/rtl}
out=${UNIT_BUILD_DIR:-$root/build/accum/unit_probe_accumulator}
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal \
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
timeout 120 "$out/obj/probe_accumulator_tb" "$@" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q '^PASS probe_accumulator' "$out/run.log"
