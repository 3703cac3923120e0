#!/usr/bin/env bash
# Landing checks, each run even when an earlier one fails
set -u
cd "$(dirname "$0")/.."

placed=${PLACED_DEF:-build/tarakihi_olc/3_3_place.def}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name failed in $((SECONDS - start)) s"
  fi
}

step function signoff run signoff/tarakihi_olc.toml --only lock,design,bench,mutants,coverage --out build/ci/so_function

step lock-1100 signoff run signoff/tarakihi_olc_1100.toml --only lock --out build/ci/so_lock_1100

step flow make flow-ci

step flow-fault make flow-ci-fault

step equivalence make equivalence

step early signoff run signoff/tarakihi_olc.toml --early "$placed" --out build/ci/so_early

step early-1100 signoff run signoff/tarakihi_olc_1100.toml --early "$placed" --out build/ci/so_early_1100

step model python3 -m pytest -q -p no:cacheprovider model

step floorplan python3 scripts/check_floorplan.py "$placed"

step pin-table make pins-test

step floorplan-test env FLOORPLAN_DEF="$placed" python3 -m pytest -q -p no:cacheprovider scripts/test_check_floorplan.py

step vt-share make vt-check

step spares make spares SPARES_ODB=build/tarakihi_olc/3_3_place.odb

step spares-fault make spares-fault

step spares-test python3 -m pytest -q -p no:cacheprovider scripts/test_spares.py

step vt-share-test make vt-check-test

step scan-shift make scan-shift

step scan-shift-fault make scan-shift-fault

step four-state make four-state

step four-state-fault make four-state-fault

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
