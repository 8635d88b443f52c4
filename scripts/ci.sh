#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Continuous integration steps and their tally
# =============================================================================

# Each step is a make target. The function checks and the layouts through
# placement run as two groups side by side, each step after the other within
# its group. Every step runs even after a failure, so one run shows all that
# is broken, and the tally line closes the output.

tally=$(mktemp)
logs=$(mktemp -d)
trap 'rm -rf "${tally}" "${logs}"' EXIT

# Sign-off runs of the two groups share the machine.
export SIGNOFF_JOBS=${SIGNOFF_JOBS:-6}

run_step() {
  local name=$1
  shift
  echo "=== ${name}"
  local start=$SECONDS
  if "$@"; then
    echo "pass ${name}" >> "${tally}"
    echo "=== ${name}: pass ($((SECONDS - start)) s)"
  else
    echo "FAIL ${name}" >> "${tally}"
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

function_steps() {
  run_step model-test          make model-test
  run_step signoff-function    make signoff-function
  run_step eco-function        make eco-signoff-function
  run_step irq-sim             make irq-sim
  run_step irq-function        make irq-signoff-function
}

# -----------------------------------------------------------------------------
# Layouts through placement
# -----------------------------------------------------------------------------

# Release 1.4 runs the release 1.2 flow with the spare islands added after
# global placement, so its steps take the place of those of release 1.2.
layout_steps() {
  run_step place               make place
  run_step check-placed        make check-placed
  run_step equivalence         make equivalence-placed
  run_step signoff-early       make signoff-early
  run_step check-floorplan     make check-floorplan
  run_step check-cases         make check-cases

  run_step spares-place        make spares-place
  run_step spares-placed       make spares-check-placed
  run_step spares-early        make spares-signoff-early
  run_step spares-floorplan    make spares-check-floorplan

  run_step grade-place         make grade-place
  run_step grade-placed        make grade-check-placed
  run_step grade-equivalence   make grade-equivalence-placed
  run_step grade-early         make grade-signoff-early
  run_step grade-floorplan     make grade-check-floorplan
}

# Sources and netlists that both groups read are made first.
run_step sources               make synth eco-sources eco-synth irq-sources

function_steps > "${logs}/function.log" 2>&1 &
function_pid=$!
layout_steps > "${logs}/layout.log" 2>&1 &
layout_pid=$!
wait "${function_pid}" "${layout_pid}"
cat "${logs}/function.log" "${logs}/layout.log"

# -----------------------------------------------------------------------------
# Tally
# -----------------------------------------------------------------------------

passed=$(grep -c '^pass ' "${tally}")
failed=$(grep -c '^FAIL ' "${tally}")
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: $(grep '^FAIL ' "${tally}" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
