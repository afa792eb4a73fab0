#!/usr/bin/env bash
# Four-state reset simulation of the peq_solver netlist with Icarus Verilog
# Usage: run.sh [netlist] [plusargs...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
netlist=${1:-$repo/build/flow/1_synth.v}
shift $(( $# > 0 ? 1 : 0 ))
out=${FOURSTATE_BUILD_DIR:-$repo/build/fourstate}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "fourstate: FAIL $*"
  exit 1
}

# Tools and inputs
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
test -s "$netlist" || fail "no netlist at $netlist"
mkdir -p "$out" || fail "cannot create $out"

models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  test -n "$model" || fail "no $group cell models in $cells"
  models+=("$model")
done
test -f "$cells/empty.v" && models+=("$cells/empty.v")
for macro in fakeram7_2048x39 fakeram7_256x32 fakeram_256x128; do
  test -f "$repo/tb/macros/$macro.sv" || fail "missing tb/macros/$macro.sv"
  models+=("$repo/tb/macros/$macro.sv")
done

# Netlist copy on the kit's RVT models
# Cell function does not depend on threshold voltage, so every cell is mapped
# to its RVT model. Edge flops go to the delayed wrappers in delayed_flops.sv.
sed -E \
  -e 's/^( +)(DFFHQNx[123]|SDFHx[1-4])_ASAP7_75t_(L|R|SL) /\1\2_delayed /' \
  -e 's/^( +)([A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1\2_ASAP7_75t_R /' \
  "$netlist" > "$out/netlist.v" || fail "cannot copy $netlist"

# Compile
start=$(date +%s)
if ! timeout 300 iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
    "${models[@]}" "$here/delayed_flops.sv" "$here/fourstate_tb.sv" "$out/netlist.v" \
    > "$out/compile.log" 2>&1; then
  grep -v -e 'sorry: ifnone' -e 'warning' "$out/compile.log" | head -20
  fail "iverilog could not compile the netlist, log in $out/compile.log"
fi
echo "fourstate: compiled $netlist in $(( $(date +%s) - start )) s"

# Simulate
start=$(date +%s)
plusargs=("$@")
timeout 300 vvp -n "$out/fourstate.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
grep -E -e '^[0-9]+ ps: ' -e '^fourstate: ' "$out/sim.log" | grep -v -e 'PASS' -e 'FAIL' | head -30
echo "fourstate: simulation took $(( $(date +%s) - start )) s"

test $status -eq 124 && fail "simulation timed out after 300 s"
result=$(grep -E '^fourstate: (PASS|FAIL)' "$out/sim.log" | tail -1)
test -n "$result" || fail "simulation ended with status $status and no result, log in $out/sim.log"
echo "$result"
test $status -eq 0 || exit 1
test "$result" = "fourstate: PASS"
