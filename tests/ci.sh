#!/usr/bin/env bash
# Checks run on every landing; the closing line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== ${name}"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL"
  fi
}

# Reference model
step model python3 -m pytest -q tests/test_model.py

# Derived Liberty, which the sign-off configuration names for every check
step libs make libs

# Sign-off function checks on the RTL
step signoff-function signoff run signoff/gemlik_ct.toml --only lock,design,bench,coverage,mutants -j "${threads}" --out build/ci/function

# Flow through placement, with its own constraint and supply checks
step flow make THREADS="${threads}" libs synth floorplan place

# Floorplan and scan targets on the placed design
step floorplan-check python3 tests/check_floorplan.py build/gemlik_ct/3_place.odb
step floorplan-check-bad-input python3 tests/check_floorplan.py --facts tests/cases/floorplan_bad.facts --expect-failures

# Sign-off early checks on the placed database
step signoff-early signoff run signoff/gemlik_ct.toml --early build/gemlik_ct/3_place.odb --out build/ci/early

# Four-state simulation after reset
step four-state bash tests/fourstate/run.sh

# Reset runs from random and all-ones start states
step reset-starts bash sim/reset_starts.sh

if [ "${failed}" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
