#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# directed.sh
# Aliasing bench on one set of slice RTL
# ----------------------------------------------------------------------------
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
NAME=directed
LIST=designs/bpu_slice.json
RTL=rtl
MODEL=build/eco/model/bpu_model.sv
FOLD=1
SEED=1
OUT=$ROOT/build/eco/directed
BUILD_SECONDS=600
RUN_SECONDS=120

fail() {
  echo "FAIL  eco-directed $NAME: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --name)  [ $# -ge 2 ] || fail "--name needs a word";      NAME=$2;  shift 2 ;;
    --list)  [ $# -ge 2 ] || fail "--list needs a file";      LIST=$2;  shift 2 ;;
    --rtl)   [ $# -ge 2 ] || fail "--rtl needs a folder";     RTL=$2;   shift 2 ;;
    --model) [ $# -ge 2 ] || fail "--model needs a file";     MODEL=$2; shift 2 ;;
    --fold)  [ $# -ge 2 ] || fail "--fold needs 0 or 1";      FOLD=$2;  shift 2 ;;
    --seed)  [ $# -ge 2 ] || fail "--seed needs a number";    SEED=$2;  shift 2 ;;
    --out)   [ $# -ge 2 ] || fail "--out needs a folder";     OUT=$2;   shift 2 ;;
    *)       fail "unknown option $1" ;;
  esac
done
case "$FOLD" in 0|1) ;; *) fail "--fold is $FOLD, not 0 or 1" ;; esac

# ============================================================================
# Tools and sources
# ============================================================================
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

cd "$ROOT" || fail "no project root at $ROOT"
rm -rf "$OUT"
mkdir -p "$OUT" || fail "cannot create $OUT"

# The slice's file list, with the RTL taken from the folder given
[ -f "$LIST" ] || fail "$LIST not found"
FILES=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    if not name.startswith("rtl/"):
        sys.exit("not under rtl/: " + name)
    print(sys.argv[2] + "/" + name[len("rtl/"):])
' "$LIST" "$RTL") || fail "cannot read the file list of $LIST"
[ -n "$FILES" ] || fail "$LIST lists no files"

MACROS="macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv"
CELLS=tb/ICGx1_ASAP7_75t_R.sv
BENCH=tb/bpu_alias_tb.sv
for file in $FILES $MACROS $CELLS $MODEL $BENCH; do
  [ -f "$file" ] || fail "$file not found"
done

# ============================================================================
# Build and run
# ============================================================================
timeout $BUILD_SECONDS verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module bpu_alias_tb -GFOLD_TAKEN=$FOLD --Mdir "$OUT/obj" \
  $FILES $MACROS $CELLS $MODEL $BENCH > "$OUT/build.log" 2>&1 \
  || fail "the bench does not build, see $OUT/build.log"
[ -x "$OUT/obj/Vbpu_alias_tb" ] || fail "no bench executable in $OUT/obj"

timeout $RUN_SECONDS "$OUT/obj/Vbpu_alias_tb" +seed=$SEED > "$OUT/run.log" 2>&1
status=$?

grep -E "^(bpu_alias_tb|BENCH FAIL)" "$OUT/run.log"
[ $status -ne 124 ] || fail "the run stopped after $RUN_SECONDS s"
[ $status -eq 0 ] || fail "the run exited with $status, see $OUT/run.log"
grep -q "^BENCH FAIL" "$OUT/run.log" && fail "rows or sums differ from the model's, see $OUT/run.log"
# Verilator's own closing lines start with "- "
[ "$(grep -v '^- ' "$OUT/run.log" | tail -n 1)" = "BENCH PASS" ] \
  || fail "the run did not end with BENCH PASS, see $OUT/run.log"

echo "PASS  eco-directed $NAME: rows and sums agree with the model, taken bit folded: $FOLD"
