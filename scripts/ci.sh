#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Continuous integration steps and their tally
# =============================================================================

# Each step is a make target. After the sources and the release 1.0
# placement, which the later steps share, five groups run side by side,
# each step after the other within its group. Every step runs even after a
# failure, so one run shows all that is broken, and the tally line closes
# the output.

tally=$(mktemp)
logs=$(mktemp -d)
trap 'rm -rf "${tally}" "${logs}"' EXIT

# Sign-off runs of the five groups share the machine.
export SIGNOFF_JOBS=${SIGNOFF_JOBS:-4}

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
# Shared inputs
# -----------------------------------------------------------------------------

# The patched sources and netlists, the release 1.0 placement, whose pins
# releases 1.3 and 1.4 take, and the flow settings of the own checks.
run_step sources               make synth eco-sources eco-synth irq-sources clockroot-sources clockroot-netlist repair-sources
run_step place                 make place build/checks/flow_settings.sh

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Function checks of releases 1.0 and 1.1.
function_steps() {
  run_step model-test          make model-test
  run_step signoff-function    make signoff-function
  run_step eco-function        make eco-signoff-function
}

# The release 1.4.1 bench and function checks, and the 900 MHz grade
# through placement.
irq_grade_steps() {
  run_step irq-sim             make irq-sim
  run_step irq-function        make irq-signoff-function
  run_step grade-place         make grade-place
  run_step grade-placed        make grade-check-placed
  run_step grade-equivalence   make grade-equivalence-placed
  run_step grade-early         make grade-signoff-early
  run_step grade-floorplan     make grade-check-floorplan
}

# Release 1.0 and release 1.4 through placement. Release 1.4 runs the
# release 1.2 flow with the spare islands added after global placement, so
# its steps take the place of those of release 1.2.
layout_steps() {
  run_step check-placed        make check-placed
  run_step equivalence         make equivalence-placed
  run_step signoff-early       make signoff-early
  run_step check-floorplan     make check-floorplan
  run_step check-cases         make check-cases
  run_step spares-place        make spares-place
  run_step spares-placed       make spares-check-placed
  run_step spares-early        make spares-signoff-early
  run_step spares-floorplan    make spares-check-floorplan
}

# Release 1.5: the bench on the patched RTL, the root arcs check on the
# synthesized and the layout netlist, the function proof and the mux
# comparison with their bad inputs, and the layout through placement with
# the constraint, macro and supply check, the early sign-off, and the
# floorplan, scan and spare checks of its own copies.
clockroot_steps() {
  run_step clockroot-sim       make clockroot-sim
  run_step clockroot-arcs      make clockroot-root-arcs clockroot-root-arcs-case
  run_step clockroot-arcs-layout make clockroot-root-arcs ROOT_ARCS_NETLIST=build/eco/clockroot/netlist/mxu.v
  run_step clockroot-function  make clockroot-function clockroot-function-case
  run_step clockroot-place     make clockroot-place
  run_step clockroot-placed    make clockroot-check-placed
  run_step clockroot-early     make clockroot-signoff-early
  run_step clockroot-floorplan make clockroot-check-placed-layout
}

# Release 1.5.1: the bench on the repaired RTL, the new run on the release
# 1.5 RTL, which must fail, and the function checks.
repair_steps() {
  run_step repair-sim          make repair-sim
  run_step repair-sim-case     make repair-sim-case
  run_step repair-function     make repair-signoff-function
}

function_steps > "${logs}/function.log" 2>&1 &
first=$!
irq_grade_steps > "${logs}/irq_grade.log" 2>&1 &
second=$!
layout_steps > "${logs}/layout.log" 2>&1 &
third=$!
clockroot_steps > "${logs}/clockroot.log" 2>&1 &
fourth=$!
repair_steps > "${logs}/repair.log" 2>&1 &
fifth=$!
wait "${first}" "${second}" "${third}" "${fourth}" "${fifth}"
cat "${logs}/function.log" "${logs}/irq_grade.log" "${logs}/layout.log" "${logs}/clockroot.log" "${logs}/repair.log"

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
