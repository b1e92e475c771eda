#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_bad_netlist.py
# Bad scan netlists: swapped SI pins, cut chain
# ----------------------------------------------------------------------------
# Writes a copy of a stitched netlist with one fault, on which scan_shift.py
# must fail. In "swap" two flops ten places apart on one chain exchange their
# SI nets, which shortens the chain and closes the flops between them in a
# loop. In "cut" one flop's SI is left open.
import re
import sys
from pathlib import Path

case, source, target = sys.argv[1:4]
text = Path(source).read_text()

FLOP = re.compile(r"\bSDF\w+\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
PIN = r"\.%s\(\s*(\\\S+\s|[\w\[\]]+)\s*\)"

flops = {}
for match in FLOP.finditer(text):
    scan_in = re.search(PIN % "SI", match.group(2))
    scan_out = re.search(PIN % "QN", match.group(2))
    if scan_in and scan_out:
        flops[match.group(1).strip()] = (match, scan_in.group(1).strip(), scan_out.group(1).strip())

# Runs of flops whose QN drives the next SI with no buffer between
following = {scan_in: name for name, (_, scan_in, _) in flops.items()}
run = []
for name in flops:
    run = [name]
    while len(run) < 14 and flops[run[-1]][2] in following:
        run.append(following[flops[run[-1]][2]])
    if len(run) == 14:
        break
if len(run) < 14:
    sys.exit("FAIL: no run of 14 directly stitched flops")


def with_scan_in(name, net):
    match = flops[name][0]
    body = re.sub(PIN % "SI", lambda _: f".SI({net})", match.group(2), count=1)
    return match.start(2), match.end(2), body


if case == "swap":
    first, second = run[2], run[12]
    edits = [with_scan_in(first, flops[second][1] + " "), with_scan_in(second, flops[first][1] + " ")]
    print(f"swapped SI of {first} and {second}")
elif case == "cut":
    edits = [with_scan_in(run[5], "")]
    print(f"opened SI of {run[5]}")
else:
    sys.exit(f"FAIL: unknown case {case}")

for start, end, body in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text)
