#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# same_database.sh FROZEN ECO
# Passes only when both databases exist and are equal byte for byte
# ----------------------------------------------------------------------------
# An ECO top that needs no repair keeps the frozen top's database as it is,
# and sign-off's frozen check then stops ('frozen.start is the final layout
# itself'). Equal bytes keep every instance, net, wire and pin, with no cell
# added; any difference is sign-off's to judge, and fails here.
set -u
if [ $# -ne 2 ]; then
  echo "FAIL: same_database.sh needs the frozen and the ECO database"
  exit 1
fi
for file in "$1" "$2"; do
  if [ ! -s "$file" ]; then
    echo "FAIL: $file is missing or empty"
    exit 1
  fi
done
if cmp -s "$1" "$2"; then
  echo "PASS: $2 equals $1 byte for byte ($(stat -c %s "$1") bytes): no instance, net, wire or pin changed, 0 cells added"
else
  echo "FAIL: $2 differs from $1, so sign-off's frozen check must judge it"
  exit 1
fi
