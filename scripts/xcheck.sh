#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck.sh
# Icarus build and four-state check of the top
# ----------------------------------------------------------------------------
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=$ROOT/build/ver/xcheck
REPLACE=""
SEED=1
RUN_SECONDS=300

# Outputs left out of the check. None is: pred_tag, pred_taken and hrdata are
# data buses, but the interface defines them as 0 outside a valid cycle, and
# scan_out is tied to 0 until the chains are stitched.
UNCHECKED=""

fail() {
  echo "FAIL: xcheck: $*"
  exit 1
}

# --replace FILE puts FILE in place of the RTL file that defines the same
# module, which is how the bad cases in tests/cases are run.
while [ $# -gt 0 ]; do
  case "$1" in
    --replace) [ $# -ge 2 ] || fail "--replace needs a file"; REPLACE=$2; shift 2 ;;
    --out)     [ $# -ge 2 ] || fail "--out needs a folder";   OUT=$2;     shift 2 ;;
    --seed)    [ $# -ge 2 ] || fail "--seed needs a number";  SEED=$2;    shift 2 ;;
    *)         fail "unknown option $1" ;;
  esac
done

# ============================================================================
# Tools and sources
# ============================================================================
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

cd "$ROOT" || fail "no project root at $ROOT"
mkdir -p "$OUT" || fail "cannot create $OUT"

RTL=$(python3 -c 'import json; print("\n".join(json.load(open("designs/bpu.json"))["files"]))') \
  || fail "cannot read the file list of designs/bpu.json"
[ -n "$RTL" ] || fail "designs/bpu.json lists no files"

MACROS=$(ls macros/fakeregfile_*.sv 2> /dev/null)
[ -n "$MACROS" ] || fail "no macro models in macros/"

CELLS=tb/ICGx1_ASAP7_75t_R.sv
BENCH=tb/bpu_xcheck_tb.sv
MODEL=model/bpu_model.sv
for file in $RTL $MACROS $CELLS $BENCH $MODEL; do
  [ -f "$file" ] || fail "$file not found"
done

# Bad case in place of the RTL file of its module
if [ -n "$REPLACE" ]; then
  [ -f "$REPLACE" ] || fail "$REPLACE not found"
  module=$(sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' "$REPLACE" | head -1)
  [ -n "$module" ] || fail "no module in $REPLACE"
  target=$(grep -l "^module[[:space:]]\+$module\b" $RTL | head -1)
  [ -n "$target" ] || fail "no RTL file defines $module"
  RTL=$(echo "$RTL" | sed "s|^$target\$|$REPLACE|")
  echo "xcheck: $REPLACE in place of $target"
fi

# ============================================================================
# Icarus compile of the design and the model
# ============================================================================
# Icarus prints a "sorry" note for each always_comb with a constant select,
# whose only effect is a wider sensitivity, so the exit status alone decides.
iverilog -g2012 -o "$OUT/compile.vvp" -s bpu -s bpu_model $RTL $MACROS $CELLS $MODEL \
  > "$OUT/compile.log" 2>&1 \
  || { grep -v "^.*: sorry: constant selects" "$OUT/compile.log" | head -20; \
       fail "RTL and model do not compile in Icarus, see $OUT/compile.log"; }
echo "xcheck: RTL, macro models, clock-gate model and $MODEL compile in Icarus"

# ============================================================================
# Bench
# ============================================================================
iverilog -g2012 -o "$OUT/bench.vvp" -s bpu_xcheck_tb $RTL $MACROS $CELLS $BENCH \
  > "$OUT/bench_compile.log" 2>&1 \
  || { grep -v "^.*: sorry: constant selects" "$OUT/bench_compile.log" | head -20; \
       fail "the four-state bench does not compile, see $OUT/bench_compile.log"; }

timeout $RUN_SECONDS vvp -n "$OUT/bench.vvp" +seed=$SEED +unchecked=$UNCHECKED > "$OUT/run.log" 2>&1
status=$?
grep -E "^(bpu_xcheck_tb|XCHECK)" "$OUT/run.log"

[ $status -ne 124 ] || fail "simulation stopped after $RUN_SECONDS s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $OUT/run.log"
grep -q "^XCHECK FAIL" "$OUT/run.log" && fail "unknown or wrong outputs, see $OUT/run.log"
[ "$(grep -c '^XCHECK PASS$' "$OUT/run.log")" -eq 1 ] || fail "no XCHECK PASS line in $OUT/run.log"

echo "PASS: xcheck: no unknown output from the minimum reset length on"
