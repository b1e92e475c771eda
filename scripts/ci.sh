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

# Sign-off checks on the sources
step lock        signoff lock
step slice-bench signoff run signoff/bpu_slice.toml --only lock,design,bench --out build/signoff/ci-slice-bench
step top-bench   signoff run signoff/bpu.toml --only lock,design,bench --out build/signoff/ci-top-bench
step sizes       scripts/elaborate_sizes.sh build/ci/sizes

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
