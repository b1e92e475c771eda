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
    echo pass > "$out/$name.status"
  else
    tail -n 30 "$out/$name.log"
    echo "FAIL: $name"
    echo FAIL > "$out/$name.status"
  fi
}

# A level that does not reach GDS leaves nothing to judge
build() {
  step "$@"
  if [ "$(cat "$out/$1.status")" != pass ]; then
    echo "signoff: $1 failed, nothing further is run"
    exit 1
  fi
}

# Steps in a branch run one after another, and the branch beside others.
# A branch's output goes to its own file and is printed when it ends.
# $1 branch name, then a function name
branch() {
  "$2" > "$out/branch-$1.out" 2>&1 &
  pids+=($!)
}
join() {
  wait "${pids[@]}"
  pids=()
  for file in "$out"/branch-*.out; do
    cat "$file"
    rm -f "$file"
  done
}

# With RELEASE=1, each sign-off run applies the release bars, under which
# an open item fails.
release=${RELEASE:+--release}
rm -f "$out"/*.status "$out"/branch-*.out
pids=()
started=$(date -u +%FT%TZ)
commit=$(git rev-parse --short HEAD 2>/dev/null || echo 'no commit')
echo "signoff: started $started on $commit${release:+, release bars}, top on ${TOP_CORES:-8} threads"
# The delivered SDC files name this run in their headers
export SIGNOFF_RUN="make signoff started $started on $commit"

# ============================================================================
# Layouts and sign-off runs
# ============================================================================
# The slice first, on 8 threads. The top's layout (TOP_CORES, 8 by default)
# then runs beside the slice's branch, whose sign-off, ECO and ECO sign-off
# take 4 cores each, one after another: 12 of the machine's 15. The top's
# sign-off (7 cores) then runs beside the ECO top's branch, whose repair
# stage (TOP_CORES) and sign-off (7 cores) run one after another: 15 at
# most. The own checks after them run one at a time, on 1 to 4 threads.
# Each later make is told that the views it does not build are made, so
# that no two makes write the same files.
build slice-layout   make slice-views

frozen_top() {
  step top-layout    make -o slice-views top-views
}
slice_and_eco() {
  step signoff-slice signoff run signoff/bpu_slice.toml -j 4 $release
  step eco-slice     make -o slice-views ECO_SLICE_CORES=4 eco-slice-views
  if [ "$(cat "$out/eco-slice.status")" = pass ]; then
    step signoff-eco-slice signoff run eco/bpu_slice.eco.toml -j 4 $release --out build/signoff/bpu_slice_eco
  fi
}
branch top frozen_top
branch slice slice_and_eco
join
if [ "$(cat "$out/top-layout.status")" != pass ]; then
  echo "signoff: top-layout failed, nothing further is run"
  exit 1
fi

signoff_top() {
  step signoff-top   signoff run signoff/bpu.toml -j 7 $release
}
eco_top() {
  if [ "$(cat "$out/eco-slice.status")" = pass ]; then
    step eco-top     make -o slice-views -o eco-slice-views -o top-repair eco-top-views
  fi
  if [ "$(cat "$out/eco-top.status" 2>/dev/null)" = pass ]; then
    step signoff-eco-top signoff run eco/bpu.eco.toml -j 7 $release --out build/signoff/bpu_eco
  fi
}
branch top signoff_top
branch eco eco_top
join

# ============================================================================
# ECO: the aliasing fix on the frozen databases
# ============================================================================
step eco-diff        make eco-diff
# Stands in for sign-off's frozen check and cells_added goal of the ECO top
# while signoff/pending lists the frozen check as a row of the tool: an ECO
# top that repairs nothing is the frozen database byte for byte, on which
# the frozen check stops. With the row gone, the frozen check judges the
# ECO top, and this step is not applicable; its status says so.
if grep -q '^bpu\.eco:frozen ' signoff/pending; then
step eco-top-same    make check-eco-top-unchanged
else
  echo "=== eco-top-same"
  echo "not applicable: signoff/pending has no row bpu.eco:frozen, so sign-off's frozen check judges the ECO top"
  echo n/a > "$out/eco-top-same.status"
fi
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
step reset-split     make reset-split
step layout-slice    make check-layout-slice
step layout-top      make check-layout-top
step bump-sources    make check-bump-sources
step pin-access      make check-pin-access-slice
step cts-slice       make check-cts-slice
step nested-drc      make check-nested-drc
step handoff-sdc     make check-handoff-sdc

# Each own check on its bad inputs, which it must fail
step test-flat       make test-flat-timing
step test-scan       make test-scan-shift
step test-xcheck     make test-xcheck
step test-reset-split make test-reset-split
step test-layout     make test-check-layout
step test-bumps      make test-bump-sources
step test-pin-access make test-check-pin-access
step test-cts        make test-check-cts
step test-reorder    make test-scan-reorder
step test-nested-drc make test-check-nested-drc
step test-handoff-sdc make test-check-handoff-sdc
step test-eco-diff   make test-eco-diff
step test-eco-same   make test-check-eco-top-unchanged
step test-eco-slice  make test-eco-slice
step test-eco-src    make test-eco-sources
step test-eco-dir    make test-eco-directed

# ============================================================================
# Summary
# ============================================================================
# Every step that was expected and left no status counts as failed.
passed=0
failed=0
failures=()
skipped=()
for name in slice-layout top-layout signoff-slice eco-slice signoff-eco-slice signoff-top eco-top \
            signoff-eco-top $(sed -n 's/^step \([a-z-]*\) .*/\1/p' "$0"); do
  case " ${counted:-} " in *" $name "*) continue ;; esac
  counted="${counted:-} $name"
  status=$(cat "$out/$name.status" 2>/dev/null)
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  elif [ "$status" = n/a ]; then
    skipped+=("$name")
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "signoff: started $started, ended $(date -u +%FT%TZ)"
echo "signoff: $passed passed, $failed failed${failures:+ (${failures[*]})}${skipped:+, not applicable: ${skipped[*]}}"
[ "$failed" -eq 0 ]
