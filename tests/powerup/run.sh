#!/bin/sh
# Build the top-level testbench and run its power-up test from random start states
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
# UNIT_RTL_DIR builds the bench on another copy of rtl/
rtl=${UNIT_RTL_DIR:-$root/rtl}
out=${UNIT_BUILD_DIR:-$root/build/unit}/powerup
mkdir -p "$out"

sources=$(python3 "$root/tests/bench_files.py" "$rtl")

# The bench compiles into one large coroutine that takes minutes to optimize,
# and these runs are short, so the C++ is built without optimization.
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal \
  --x-initial unique -MAKEFLAGS OPT_FAST=-O0 \
  --top-module peq_solver_tb --Mdir "$out/obj" -o peq_solver_tb \
  $sources "$root/tb/peq_solver_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; echo "FAIL power_up: build"; exit 1; }

# Twenty random starts and all ones for each order. A random start leaves a
# probe open in only a few of them. A run passes only when its last bench
# line is BENCH PASS and nothing failed on the way.
cd "$root"
status=0
for order in cfg_first core_first; do
  for start in $(seq 1 20) ones; do
    if [ "$start" = ones ]; then
      state="+verilator+rand+reset+1 +seed=1"
    else
      state="+verilator+rand+reset+2 +verilator+seed+$start +seed=$start"
    fi
    log="$out/${order}_$start.log"
    timeout 120 "$out/obj/peq_solver_tb" +test=power_up +order=$order $state +period_ns=0.943 > "$log" 2>&1 || true
    if [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      echo "PASS power_up order=$order start=$start"
    else
      grep -E 'BENCH FAIL|%Error|Assertion failed' "$log" | head -8 || true
      echo "FAIL power_up order=$order start=$start"
      status=1
    fi
  done
done

exit $status
