#!/usr/bin/env bash
# CI at every landing: sign-off of the sources and the bench's coverage at
# both levels, the engine's flow through detailed placement with the
# floorplan check, and the early constraint checks of both levels.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
cores=${CI_CORES:-14}
status=0
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "--- $name: pass"
    passed=$((passed + 1))
  else
    echo "--- $name: FAIL"
    failed=$((failed + 1))
    status=1
  fi
}

# SOURCES, BENCH, COVERAGE AND MUTANTS
# Mutants run at both levels.
step "cabac_array sources and bench" \
  signoff run signoff/cabac_array.toml --only "${CI_ARRAY_CHECKS:-lock,design,bench,coverage,mutants}" -j "$cores" --out build/ci/cabac_array
step "cabac_row sources and bench" \
  signoff run signoff/cabac_row.toml --only "${CI_ROW_CHECKS:-lock,design,bench,coverage,mutants}" -j "$cores" --out build/ci/cabac_row

# ENGINE FLOW THROUGH GLOBAL PLACEMENT
# Yosys once died with signal 11 in the engine's synthesis here and passed on
# the same input when run again, so the step gets a second attempt. A failure
# that repeats still fails the step.
place_with_retry() {
  make --no-print-directory ci-place NUM_CORES="$cores" && return 0
  echo "--- cabac_row placement failed, second attempt"
  make --no-print-directory ci-place NUM_CORES="$cores"
}
step "cabac_row placement and floorplan check" place_with_retry
step "cabac_row early constraints" \
  signoff run signoff/cabac_row.toml --early build/cabac_row/results/asap7/cabac_row/base/3_3_place_gp.odb \
    -j "$cores" --out build/ci/cabac_row.early

# TOP SYNTHESIS AND EARLY CONSTRAINTS
step "cabac_array synthesis" \
  make --no-print-directory cabac_array-synth NUM_CORES="$cores"
step "cabac_array early constraints" \
  signoff run signoff/cabac_array.toml --early build/cabac_array/results/asap7/cabac_array/base/1_2_yosys.v \
    -j "$cores" --out build/ci/cabac_array.early

echo "$passed passed, $failed failed"
exit $status
