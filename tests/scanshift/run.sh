#!/usr/bin/env bash
# Scan shift simulation through every chain of a placed database
# Usage: tests/scanshift/run.sh [database.odb] [build folder]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scanshift
database=$(realpath -ms "${1:-$root/build/flow/5_place.odb}")
build=$(realpath -ms "${2:-$root/build/scanshift}")
start=$(date +%s)

fail() {
  echo "scanshift: FAIL $*"
  exit 1
}

test -f "$database" || fail "no database $database"
test -n "${FLOW_HOME:-}" || fail "FLOW_HOME is not set"
for tool in openroad python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$build"
rm -f "$build"/{netlist.v,cells.v,chains.txt,srams.svh,scanshift.vvp}

# Netlist
cd "$root"
env FLOW_SCRIPTS=flow/scripts STAGE_IN="$database" NETLIST_OUT="$build/netlist.v" \
  timeout 600 openroad -no_init -no_splash -threads 3 -exit "$here/write_netlist.tcl" > "$build/netlist.log" 2>&1 \
  || fail "openroad could not write the netlist, see $build/netlist.log"
test -s "$build/netlist.v" || fail "empty netlist"

# Cell models and chain table
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_*.lib*)
timeout 600 python3 "$here/netlist.py" "$build/netlist.v" "$build" --liberty $libraries | tee "$build/chains.log"
test "${PIPESTATUS[0]}" -eq 0 || fail "$(tail -1 "$build/chains.log" | sed 's/^netlist: //')"

# Compile and shift
timeout 900 iverilog -g2012 -o "$build/scanshift.vvp" -s scanshift_tb -I "$build" \
  "$here/scanshift_tb.sv" "$build/cells.v" "$root"/tb/macros/*.sv "$build/netlist.v" > "$build/compile.log" 2>&1 \
  || { tail -5 "$build/compile.log"; fail "iverilog could not compile, see $build/compile.log"; }
timeout 1800 vvp -n "$build/scanshift.vvp" +chains="$build/chains.txt" > "$build/simulation.log" 2>&1
status=$?
grep -E "^(chain|srams|result)" "$build/simulation.log"
test $status -eq 0 || fail "simulation stopped with status $status, see $build/simulation.log"

echo "scanshift: $(( $(date +%s) - start )) s for $database"
result=$(grep "^result:" "$build/simulation.log" | tail -1)
case "$result" in
  "result: PASS") echo "scanshift: PASS" ;;
  "result: FAIL"*) fail "${result#result: FAIL }" ;;
  *) fail "simulation gave no result, see $build/simulation.log" ;;
esac
