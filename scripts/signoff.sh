#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh
# Both levels to GDS, sign-off and own checks
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/signoff-logs
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    tail -n 2 "$out/$name.log"
    echo "pass: $name"
    passed=$((passed + 1))
  else
    tail -n 30 "$out/$name.log"
    echo "FAIL: $name"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# A level that does not reach GDS leaves nothing to judge
build() {
  step "$@"
  if [ "${failures[-1]:-}" = "$1" ]; then
    echo "signoff: $1 failed, nothing further is run"
    exit 1
  fi
}

# ============================================================================
# Layouts
# ============================================================================
build slice-layout   make slice-views
build top-layout     make top-views

# ============================================================================
# Sign-off command
# ============================================================================
step signoff-slice   signoff run signoff/bpu_slice.toml -j 8
step signoff-top     signoff run signoff/bpu.toml -j 8

# ============================================================================
# ECO: the aliasing fix on the frozen databases
# ============================================================================
build eco-slice      make eco-slice-views
build eco-top        make eco-top-views
step signoff-eco-slice signoff run eco/bpu_slice.eco.toml -j 8 --out build/signoff/bpu_slice_eco
step signoff-eco-top   signoff run eco/bpu.eco.toml -j 8 --out build/signoff/bpu_eco
step eco-diff        make eco-diff
# Stands in for sign-off's frozen check and cells_added goal of the ECO top
# while the ECO top repairs nothing (signoff/pending, tool rows)
step eco-top-same    make check-eco-top-unchanged
step eco-nested-drc  make check-nested-drc NESTED_DRC_RUN=build/signoff/bpu_eco NESTED_DRC_TOP_ODB=build/bpu/results/asap7/bpu/eco/6_final.odb NESTED_DRC_SLICE_ODB=build/bpu_slice/results/asap7/bpu_slice/eco/6_final.odb
step eco-flat        make eco-flat-timing
step eco-directed    make eco-directed

# ============================================================================
# Own checks
# ============================================================================
step flat-timing     make flat-timing
step scan-slice      make scan-shift-slice
step scan-top        make scan-shift-top
step xcheck          make xcheck
step layout-slice    make check-layout-slice
step layout-top      make check-layout-top
step bump-sources    make check-bump-sources
step pin-access      make check-pin-access-slice
step cts-slice       make check-cts-slice
step nested-drc      make check-nested-drc

# Each own check on its bad inputs, which it must fail
step test-flat       make test-flat-timing
step test-scan       make test-scan-shift
step test-xcheck     make test-xcheck
step test-layout     make test-check-layout
step test-bumps      make test-bump-sources
step test-pin-access make test-check-pin-access
step test-cts        make test-check-cts
step test-reorder    make test-scan-reorder
step test-nested-drc make test-check-nested-drc
step test-eco-diff   make test-eco-diff
step test-eco-same   make test-check-eco-top-unchanged
step test-eco-slice  make test-eco-slice
step test-eco-src    make test-eco-sources
step test-eco-dir    make test-eco-directed

echo "signoff: $passed passed, $failed failed${failures:+ (${failures[*]})}"
[ "$failed" -eq 0 ]
