#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_split.sh
# Icarus run of the reset-split bench (tb/bpu_reset_split_tb.sv)
# ----------------------------------------------------------------------------
# --slave FILE runs the bench with FILE in place of rtl/bpu_ahb_slave.sv,
# which is how the bad case in tests/cases is run.
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=$ROOT/build/ver/reset_split
SLAVE=$ROOT/rtl/bpu_ahb_slave.sv
SEED=1
RUN_SECONDS=300

fail() {
  echo "FAIL: reset-split: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --slave) [ $# -ge 2 ] || fail "--slave needs a file";  SLAVE=$2; shift 2 ;;
    --out)   [ $# -ge 2 ] || fail "--out needs a folder";  OUT=$2;   shift 2 ;;
    --seed)  [ $# -ge 2 ] || fail "--seed needs a number"; SEED=$2;  shift 2 ;;
    *)       fail "unknown option $1" ;;
  esac
done

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

cd "$ROOT" || fail "no project root at $ROOT"
mkdir -p "$OUT" || fail "cannot create $OUT"

FILES="rtl/bpu_pkg.sv rtl/bpu_sync.sv tb/ICGx1_ASAP7_75t_R.sv rtl/bpu_clock_gate.sv
       $SLAVE rtl/bpu_register_file.sv rtl/bpu_registers.sv tb/bpu_reset_split_tb.sv"
for file in $FILES; do
  [ -f "$file" ] || fail "$file not found"
done

# Icarus prints a "sorry" note for each forced bit, whose value is read
# once, which is all the bench needs, so the exit status alone decides
iverilog -g2012 -o "$OUT/bench.vvp" -s bpu_reset_split_tb $FILES > "$OUT/compile.log" 2>&1 \
  || { grep -v "sorry" "$OUT/compile.log" | head -20; \
       fail "the bench does not compile, see $OUT/compile.log"; }

timeout $RUN_SECONDS vvp -n "$OUT/bench.vvp" +seed=$SEED > "$OUT/run.log" 2>&1
status=$?
grep -E "^(bpu_reset_split_tb|SPLIT)" "$OUT/run.log" | head -12

[ $status -ne 124 ] || fail "simulation stopped after $RUN_SECONDS s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $OUT/run.log"
grep -q "^SPLIT FAIL" "$OUT/run.log" && fail "a mix left a wrong THRESHOLD, see $OUT/run.log"
[ "$(grep -c '^SPLIT PASS$' "$OUT/run.log")" -eq 1 ] || fail "no SPLIT PASS line in $OUT/run.log"

echo "PASS: reset-split: THRESHOLD holds the data sent or its old value under every mix"
