#!/bin/sh
# Build the top-level testbench at 1, 2 and 4 butterflies and run its reset_alone cases
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
# UNIT_RTL_DIR builds the bench on another copy of rtl/
rtl=${UNIT_RTL_DIR:-$root/rtl}
out=${UNIT_BUILD_DIR:-$root/build/unit}/resetalone
mkdir -p "$out"

sources=$(python3 "$root/tests/bench_files.py" "$rtl")

# Unoptimized C++, as for the power-up runs. Nearly all of a build is one
# large C++ file that compiles on one core, so two builds run side by side
# with one job each and the third follows with two.
# The bench itself never overrides a parameter, so each build compiles a copy
# of it that sets BUTTERFLIES on the dut.
build() {
  build_dir="$out/b$1"
  mkdir -p "$build_dir"
  sed "s/^  peq_solver dut (/  peq_solver #(.BUTTERFLIES($1)) dut (/" "$root/tb/peq_solver_tb.sv" > "$build_dir/peq_solver_tb.sv"
  if [ "$(grep -c "peq_solver #(.BUTTERFLIES($1)) dut (" "$build_dir/peq_solver_tb.sv")" -ne 1 ]; then
    echo "FAIL reset_alone butterflies=$1: the bench's dut instance was not found"
    return 1
  fi
  verilator --binary --timing --assert --timescale 1ns/1ps -j "$2" -Wno-fatal \
    --x-initial unique -MAKEFLAGS OPT_FAST=-O0 \
    --top-module peq_solver_tb --Mdir "$build_dir/obj" -o peq_solver_tb \
    $sources "$build_dir/peq_solver_tb.sv" \
    > "$build_dir/build.log" 2>&1 || { tail -40 "$build_dir/build.log"; echo "FAIL reset_alone butterflies=$1: build"; return 1; }
}

build 1 1 &
first=$!
build 2 1 &
second=$!
built=0
wait $first || built=1
wait $second || built=1
build 4 2 || built=1
[ $built -eq 0 ] || exit 1

# Seeds 1 and 2 start from zero, and 3 and 4 from a random state. A run
# passes only when its last bench line is BENCH PASS and nothing failed.
cd "$root"
status=0
for butterflies in 1 2 4; do
  for case_name in abort_after_cfg abort_after_cfg_other drop_across_cfg abort_drop_both; do
    for seed in 1 2 3 4; do
      if [ "$seed" -ge 3 ]; then
        state="+verilator+rand+reset+2 +verilator+seed+$seed"
      else
        state=""
      fi
      log="$out/b$butterflies/${case_name}_$seed.log"
      timeout 120 "$out/b$butterflies/obj/peq_solver_tb" +test=reset_alone +case=$case_name +seed=$seed $state \
        +period_ns=0.943 > "$log" 2>&1 || true
      if [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        echo "PASS reset_alone butterflies=$butterflies case=$case_name seed=$seed"
      else
        grep -E 'BENCH FAIL|%Error|Assertion failed' "$log" | head -8 || true
        echo "FAIL reset_alone butterflies=$butterflies case=$case_name seed=$seed"
        status=1
      fi
    done
  done
done

exit $status
