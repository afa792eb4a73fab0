#!/usr/bin/env bash
# Four-state reset simulation of peq_solver with Icarus Verilog
# Usage: run.sh [source root], default the checkout that holds this script
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
root=$(cd "${1:-$repo}" && pwd)
out=${FOURSTATE_BUILD_DIR:-$repo/build/fourstate}
mkdir -p "$out"

fail() {
  echo "fourstate: FAIL $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

# Sources in design.json order, then the macro models
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
for name in design["files"]:
    print(sys.argv[1] + "/" + name)
' "$root") || fail "cannot read $root/design.json"
test "${#sources[@]}" -gt 0 || fail "no RTL files in $root/design.json"
for source in "${sources[@]}" "$root"/tb/macros/*.sv; do
  test -f "$source" || fail "missing $source"
done

# Compile
start=$(date +%s)
if ! timeout 300 iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
    "${sources[@]}" "$root"/tb/macros/*.sv "$here/fourstate_tb.sv" > "$out/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/compile.log" | head -20
  fail "iverilog could not compile the design, log in $out/compile.log"
fi

# Simulate
timeout 600 vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E '^[0-9]+ ps: ' "$out/sim.log" | head -20
echo "fourstate: compile and simulation took $(( $(date +%s) - start )) s"

test $status -eq 124 && fail "simulation timed out"
result=$(grep '^fourstate: ' "$out/sim.log" | tail -1)
test -n "$result" || fail "simulation ended with status $status and no result, log in $out/sim.log"
echo "$result"
test $status -eq 0 || exit 1
test "$result" = "fourstate: PASS"
