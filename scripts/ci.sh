#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Checks run on every landing
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    tail -n 3 "$out/$name.log"
    echo "pass: $name"
    passed=$((passed + 1))
  else
    tail -n 40 "$out/$name.log"
    echo "FAIL: $name"
    failed=$((failed + 1))
  fi
}

# Sources at each accepted size
step sizes        scripts/elaborate_sizes.sh build/ci/sizes

# Sign-off checks on the sources, bench and mutants at both levels
step lock         signoff lock
step slice-bench  signoff run signoff/bpu_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-slice
step top-bench    signoff run signoff/bpu.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-top

# Four-state simulation of the top, and its bad case
step xcheck       make test-xcheck

# Every mix of reset and next values where hresetn falls, and its bad case
step reset-split  make test-reset-split

# Slice through global placement, its own checks and the early sign-off run
step slice-place  make ci-slice-place
step slice-floorplan make check-floorplan-slice STAGE=3_3_place_gp
step pin-access   make check-pin-access-slice
step test-pin-access make test-check-pin-access

# Top synthesized on the slice's floorplan-stage abstract, then its early
# sign-off run
step top-synth    make top-synth SLICE_VIEW_SOURCE=estimate
step top-early    signoff run signoff/bpu.toml --early build/bpu/results/asap7/bpu/base/1_2_yosys.v -j 4 --out build/signoff/ci-top-early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
