#!/usr/bin/env bash
# The project's own checks on the final database, each run whatever the others gave
# Usage: scripts/own_checks.sh [flow folder]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
flow=$(realpath -ms "${1:-$root/build/flow}")
logs=$flow/own_checks
mkdir -p "$logs"
cd "$root"

python_check() {
  openroad -no_init -no_splash -threads 4 -exit -python "$@"
}

passed=()
failed=()
check() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    passed+=("$name")
    echo "PASS $name"
  else
    failed+=("$name")
    grep -E "FAIL|Error|error" "$logs/$name.log" | head -5
    echo "FAIL $name, log in $logs/$name.log"
  fi
}

check floorplan python_check scripts/check_floorplan.py --floorplan "$flow/2_floorplan.odb" --placed "$flow/5_place.odb"
check slvt python_check scripts/check_slvt.py --db "$flow/10_final.odb"
check clock_tree_ss python_check scripts/check_clock_tree.py --db "$flow/10_final.odb" --spef "$flow/10_final.spef" --corner slow
check clock_tree_ff python_check scripts/check_clock_tree.py --db "$flow/10_final.odb" --spef "$flow/10_final.spef" --corner fast
check chains python_check scripts/check_chains.py --db "$flow/10_final.odb"
check scanshift bash tests/scanshift/run.sh "$flow/10_final.odb" "$logs/scanshift"
check fourstate env FOURSTATE_BUILD_DIR="$logs/fourstate" bash tests/fourstate/run.sh "$flow/1_synth.v"
check reciprocal_latency env UNIT_BUILD_DIR="$logs/unit" bash tests/unit/reciprocal_unit/run.sh

# Hand-off views against the routed block (make views)
check views "${PYTHON_EXE:-python3}" scripts/check_views.py --views "$flow/views" \
  --db "$flow/10_final.odb" --spef "$flow/10_final.spef" --work "$logs/views"

echo "own checks: ${#passed[@]} passed, ${#failed[@]} failed${failed:+ (${failed[*]})}"
test ${#failed[@]} -eq 0
