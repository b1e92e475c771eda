#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# elaborate_sizes.sh
# Elaborate the design at the accepted position counts
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/sizes}
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/bpu.json")

lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

for positions in 12 16 20; do
  work=$out/p$positions
  rm -rf "$work"
  mkdir -p "$work"

  # Copy the sources with the package set to this size
  for file in $files; do
    mkdir -p "$work/$(dirname "$file")"
    cp "$root/$file" "$work/$file"
  done
  sed -i -E "s/(localparam int POSITIONS += )[0-9]+;/\1$positions;/" "$work/rtl/bpu_pkg.sv"
  grep -q "POSITIONS      = $positions;" "$work/rtl/bpu_pkg.sv"

  # Elaborate with the kit's cells and the macro models
  (cd "$work" && yosys -q -p "read_liberty -lib $lib; read_slang $files $root/macros/fakeregfile_128x64.sv $root/macros/fakeregfile_64x64.sv; hierarchy -check -top bpu; stat") > "$work/elaborate.log" 2>&1 || {
    echo "FAIL: POSITIONS=$positions does not elaborate (see $work/elaborate.log)"
    exit 1
  }
  echo "pass: POSITIONS=$positions elaborates"
done
