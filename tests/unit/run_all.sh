#!/usr/bin/env bash
# Unit testbenches, each one's own runner; the count line is read by CI
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
export UNIT_BUILD_DIR=${UNIT_BUILD_DIR:-$root/build/unit}
mkdir -p "$UNIT_BUILD_DIR"

passed=0
failed=0
run() {
    local name=$1
    shift
    if "$@" > "$UNIT_BUILD_DIR/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        tail -15 "$UNIT_BUILD_DIR/$name.log"
        echo "FAIL $name"
        failed=$((failed + 1))
    fi
}

run reciprocal_unit bash "$root/tests/unit/reciprocal_unit/run.sh"
run east bash "$root/tests/unit/east/run.sh"
run probe_accumulator bash "$root/tests/unit/probe_accumulator/run.sh"
run control bash "$root/tests/unit/control/run.sh"
run power_up bash "$root/tests/powerup/run.sh"
run reset_alone bash "$root/tests/resetalone/run.sh"
run transform_engine python3 "$root/tests/unit/transform_engine/run.py" --butterflies 1 2 4 --build "$UNIT_BUILD_DIR/transform_engine"

echo "unit: $passed passed, $failed failed"
test "$failed" -eq 0
