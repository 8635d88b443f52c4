#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Continuous integration steps and their tally
# =============================================================================

# Each step is a make target. Every step runs even after a failure, so one
# run shows all that is broken, and the tally line closes the output.

passed=0
failed=0
failed_steps=""

run_step() {
  local name=$1
  shift
  echo "=== ${name}"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps="${failed_steps} ${name}"
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

run_step model-test          make model-test
run_step signoff-function    make signoff-function
run_step eco-function        make eco-signoff-function

# -----------------------------------------------------------------------------
# Layout through placement
# -----------------------------------------------------------------------------

run_step place               make place
run_step check-placed        make check-placed
run_step equivalence         make equivalence-placed
run_step signoff-early       make signoff-early
run_step check-floorplan     make check-floorplan
run_step check-cases         make check-cases

# -----------------------------------------------------------------------------
# Release 1.2 through placement
# -----------------------------------------------------------------------------

run_step recovery-place      make recovery-place
run_step recovery-placed     make recovery-check-placed
run_step recovery-early      make recovery-signoff-early
run_step recovery-floorplan  make recovery-check-floorplan

# -----------------------------------------------------------------------------
# 900 MHz grade through placement
# -----------------------------------------------------------------------------

run_step grade-place         make grade-place
run_step grade-placed        make grade-check-placed
run_step grade-equivalence   make grade-equivalence-placed
run_step grade-early         make grade-signoff-early
run_step grade-floorplan     make grade-check-floorplan

# -----------------------------------------------------------------------------
# Tally
# -----------------------------------------------------------------------------

if [ "${failed}" -gt 0 ]; then
  echo "failed steps:${failed_steps}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
