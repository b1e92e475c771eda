#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_compare.py
# The flow's hold slacks against sign-off's, endpoint by endpoint
# ----------------------------------------------------------------------------
# endpoints: reads sign-off's timing facts of one mode and corner
#   (timing/MODE/CORNER/sta.tsv of a sign-off run), whose 'slack min' lines
#   hold every hold endpoint, and writes the COUNT worst as
#   'endpoint NAME SLACK_PS'. The file's 'worst min' line must equal the
#   least of them.
# table: joins those lists with the flow's slacks (scripts/hold_compare.tcl)
#   into a table in reStructuredText.
# A missing file or an unparsed line stops either with an error.
import argparse
import re
import statistics
import sys


def fail(message):
    sys.exit(f"FAIL: hold compare: {message}")


def endpoints(args):
    slacks = {}
    worst = None
    try:
        handle = open(args.facts)
    except OSError as error:
        fail(f"cannot read {args.facts}: {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3 and fields[1] == "min":
                worst = float(fields[2]) * 1000.0
            elif fields[0] == "slack" and len(fields) >= 6 and fields[1] == "min":
                if fields[2] not in ("hold", "output hold"):
                    fail(f"unknown hold kind in {args.facts}: {fields[2]}")
                name = fields[5]
                value = float(fields[4]) * 1000.0
                slacks[name] = min(value, slacks.get(name, value))
    if worst is None or not slacks:
        fail(f"{args.facts} has no worst hold slack or no hold endpoint")
    ranked = sorted(slacks.items(), key=lambda item: (item[1], item[0]))
    if abs(ranked[0][1] - worst) > 0.001:
        fail(f"{args.facts}: worst hold {worst:.3f} ps, least endpoint {ranked[0][1]:.3f} ps")
    with open(args.out, "w") as out:
        out.write(f"worst {worst:.3f}\n")
        for name, value in ranked[:args.count]:
            out.write(f"endpoint {name} {value:.3f}\n")


def read_list(path):
    worst = None
    found = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.fullmatch(r"endpoint (\S+) (-?[0-9.]+)", line)
            if match:
                found.append((match.group(1), float(match.group(2))))
            elif re.fullmatch(r"worst -?[0-9.]+", line):
                worst = float(line.split()[1])
            else:
                fail(f"unparsed line in {path}: {line}")
    if worst is None or not found:
        fail(f"{path} has no worst slack or no endpoint")
    return worst, found


def table(args):
    flow = {}
    for path in args.flow:
        with open(path) as handle:
            for line in handle:
                match = re.fullmatch(r"(\S+) (\S+) (-?[0-9.]+|none)", line.rstrip("\n"))
                if not match:
                    fail(f"unparsed line in {path}: {line.rstrip()}")
                corner, name, slack = match.groups()
                flow[(corner, name)] = None if slack == "none" else float(slack)

    names = {"slow": "SS", "typical": "TT", "fast": "FF"}
    rows = []
    largest = None
    for entry in args.signoff:
        mode, corner, path = entry.split(":", 2)
        worst, found = read_list(path)
        differences = []
        untimed = 0
        for name, slack in found:
            if (corner, name) not in flow:
                fail(f"the flow's side has no slack for {name} at {corner}")
            if flow[(corner, name)] is None:
                untimed += 1
            else:
                differences.append(flow[(corner, name)] - slack)
        if not differences:
            fail(f"{mode} {corner}: no endpoint timed on both sides")
        first = flow[(corner, found[0][0])]
        rows.append([names[corner], mode, f"{worst:+.1f}", "untimed" if first is None else f"{first:+.1f}",
                     str(len(found)), str(untimed), f"{max(differences):+.1f}",
                     f"{statistics.mean(differences):+.1f}", f"{min(differences):+.1f}",
                     str(sum(1 for value in differences if value > 0))])
        largest = max(differences) if largest is None else max(largest, max(differences))

    header = ["Corner", "Mode", "Sign-off worst", "Flow there", "Endpoints", "Untimed",
              "Most", "Mean", "Least", "Flow higher"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Hold on {args.label}, in ps: sign-off's worst slack of each corner and mode, the",
             "flow's slack at that endpoint, and over sign-off's worst endpoints the most,",
             "mean and least of the flow's slack less sign-off's, and how many the flow",
             "read higher. Untimed: endpoints without a hold path in the flow's session.",
             "Generated by scripts/hold_compare.py (make top-hold-compare).", "",
             rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", f"The flow read an endpoint at most {largest:+.1f} ps above sign-off."]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("endpoints")
    first.add_argument("--facts", required=True)
    first.add_argument("--count", type=int, required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("table")
    second.add_argument("--signoff", nargs="+", required=True, help="MODE:CORNER:FILE")
    second.add_argument("--flow", nargs="+", required=True)
    second.add_argument("--label", required=True)
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    endpoints(args) if args.command == "endpoints" else table(args)


if __name__ == "__main__":
    main()
