#!/usr/bin/env bash
# Continuous integration steps
set -u

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci step: $name"
  if "$@"; then
    echo "ci step: $name passed"
    passed=$((passed + 1))
  else
    echo "ci step: $name FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step function signoff run signoff/addax_vwp.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step eco-config signoff run signoff/addax_vwp_eco.toml -j 8 --only lock,design --out build/signoff/ci_eco_lock
step config-850 signoff run signoff/addax_vwp_850.toml -j 8 --only lock,design --out build/signoff/ci_850_lock
step place make place
step early make early
step floorplan make check-floorplan
step checks-fail-on-bad-input make check-fails
step vt-share make vt-share
step scan-sim make scan-sim
step reset-sim make reset-sim
step bist-faults make bist-faults
step bist-faults-fail-on-bad-input make bist-faults-fail-on-bad-input
step sims-fail-on-bad-input make checks-fail-on-bad-input-sim
step verdicts-fail-on-bad-input make release-verdicts-fail-on-bad-input

# Summarize
for name in "${failures[@]}"; do
  echo "ci: failed step $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
