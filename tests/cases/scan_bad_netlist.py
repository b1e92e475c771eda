#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_bad_netlist.py
# Bad scan netlists for the shift check
# ----------------------------------------------------------------------------
# Writes a copy of a stitched netlist with one fault, on which scan_shift.py
# must fail. The slice cases are:
#   swap    two flops ten places apart on one chain exchange their SI nets,
#           which shortens the chain and closes the flops between them in a loop
#   cut     one flop's SI is left open
#   move    the last 100 flops of chain 0, with any buffers between them,
#           move to the end of chain 2, which leaves both chains whole but
#           out of balance
# The top cases are:
#   bypass  u_slice0's scan_in[0] takes the net that enters the spine segment
#           ahead of it, so the segment hangs off the chain
#   cross   u_slice0's scan_in[0] and scan_in[1] exchange their nets
import re
import sys
from pathlib import Path

case, source, target = sys.argv[1:4]
text = Path(source).read_text()

FLOP = re.compile(r"\bSDF\w+\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
BUFFER = re.compile(r"\bBUF\w+\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
SLICE = re.compile(r"\bbpu_slice\s+(u_slice0)\s*\((.*?)\);", re.S)
PIN = r"\.%s\(\s*(\\\S+\s|[\w\[\]]+)\s*\)"
BUS = r"\.%s\(\{(.*?)\}\)"

flops = {}
for match in FLOP.finditer(text):
    scan_in = re.search(PIN % "SI", match.group(2))
    scan_out = re.search(PIN % "QN", match.group(2))
    if scan_in and scan_out:
        flops[match.group(1).strip()] = (match, scan_in.group(1).strip(), scan_out.group(1).strip())
following = {scan_in: name for name, (_, scan_in, _) in flops.items()}
driven_by = {scan_out: name for name, (_, _, scan_out) in flops.items()}


def fail(message):
    sys.exit(f"FAIL: {message}")


def with_pin(match, pin, net):
    body = re.sub(PIN % pin, lambda _: f".{pin}({net})", match.group(2), count=1)
    return match.start(2), match.end(2), body


# Each buffer's output net, with the buffer and its input net
buffers = {}
for match in BUFFER.finditer(text):
    source = re.search(PIN % "A", match.group(2))
    sink = re.search(PIN % "Y", match.group(2))
    if source and sink:
        buffers[sink.group(1).strip()] = (match, source.group(1).strip())


# Flops whose QN drives the next SI directly, ending at a net. With
# through_buffers, a buffer between two flops (a hold buffer of the repair
# stage on a scan path, as in E2E-S's chain 0) is passed and stays in the run.
def run_before(net, count, through_buffers=False):
    run = []
    while len(run) < count:
        if net in driven_by:
            run.insert(0, driven_by[net])
            net = flops[run[0]][1]
        elif through_buffers and run and net in buffers:
            net = buffers[net][1]
        else:
            break
    return run


# The buffer nearest the last flop on the way to a scan output, and its input
def buffer_input(index):
    net = f"scan_out[{index}]"
    while net in buffers:
        match, net = buffers[net]
        if net in driven_by:
            return match, net
    fail(f"no buffer between scan_out[{index}] and the last flop of its chain")


def slice_scan_in():
    match = SLICE.search(text)
    if not match:
        fail("no instance u_slice0")
    bus = re.search(BUS % "scan_in", match.group(2), re.S)
    if not bus:
        fail("u_slice0 has no scan_in bus")
    nets = [net.strip() for net in bus.group(1).split(",")]
    start = match.start(2) + bus.start(1)
    return start, start + len(bus.group(1)), nets


if case in ("swap", "cut"):
    run = []
    for name in flops:
        run = [name]
        while len(run) < 14 and flops[run[-1]][2] in following:
            run.append(following[flops[run[-1]][2]])
        if len(run) == 14:
            break
    if len(run) < 14:
        fail("no run of 14 directly stitched flops")
    if case == "swap":
        first, second = run[2], run[12]
        edits = [with_pin(flops[first][0], "SI", flops[second][1] + " "),
                 with_pin(flops[second][0], "SI", flops[first][1] + " ")]
        print(f"swapped SI of {first} and {second}")
    else:
        edits = [with_pin(flops[run[5]][0], "SI", "")]
        print(f"opened SI of {run[5]}")

elif case == "move":
    first_buffer, first_end = buffer_input(0)
    last_buffer, last_end = buffer_input(2)
    moved = run_before(first_end, 100, through_buffers=True)
    if len(moved) < 100:
        fail(f"chain 0 ends in {len(moved)} stitched flops, not 100")
    edits = [with_pin(first_buffer, "A", flops[moved[0]][1] + " "),
             with_pin(flops[moved[0]][0], "SI", last_end + " "),
             with_pin(last_buffer, "A", first_end + " ")]
    print(f"moved {moved[0]} to {moved[-1]} from the end of chain 0 to the end of chain 2")

elif case in ("bypass", "cross"):
    start, end, nets = slice_scan_in()
    if len(nets) != 3:
        fail(f"u_slice0 has {len(nets)} scan inputs, not 3")
    if case == "bypass":
        segment = run_before(nets[-1], len(flops))
        if not segment:
            fail("no spine flop drives u_slice0's scan_in[0]")
        nets[-1] = flops[segment[0]][1]
        print(f"u_slice0 scan_in[0] moved ahead of the {len(segment)} flops from {segment[0]}")
    else:
        nets[-1], nets[-2] = nets[-2], nets[-1]
        print("exchanged u_slice0 scan_in[0] and scan_in[1]")
    edits = [(start, end, ", ".join(f"{net} " if net.startswith("\\") else net for net in nets))]

else:
    fail(f"unknown case {case}")

for start, end, body in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text)
