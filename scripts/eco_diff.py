# ----------------------------------------------------------------------------
# eco_diff.py
# Instance and net diff of frozen and ECO slices
# ----------------------------------------------------------------------------
import os
import re
import sys
import time
import tomllib

import odb

started = time.monotonic()
report = []

INSTANCE_CHANGES = ("added", "removed", "resized", "moved", "rewired")
ODB_MAGIC = b"EHTABDAN"
PIN_LIST_LIMIT = 24


def say(text=""):
    print(text, flush=True)
    report.append(text)


def write_report():
    path = os.environ.get("ECO_DIFF_REPORT", "")
    if not path:
        return
    try:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as out:
            out.write("\n".join(report) + "\n")
    except OSError as error:
        print(f"FAIL: cannot write the report {path}: {error.strerror}", flush=True)
        sys.exit(1)


def stop(message):
    say(f"FAIL: {message}")
    write_report()
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        stop(f"{name} is not set")
    return value


def microns(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


# ============================================================================
# Allowance
# ============================================================================
class Rule:
    def __init__(self, kind, entry, number):
        where = f"{kind} entry {number}"
        self.name = entry.get("class", "")
        if not isinstance(self.name, str) or not self.name:
            raise ValueError(f"{where} has no class")
        where = f"{kind} class '{self.name}'"
        self.reason = entry.get("reason", "")
        if not isinstance(self.reason, str) or not self.reason.strip():
            raise ValueError(f"{where} gives no reason")
        self.traced = entry.get("traced", False) is True
        self.added = entry.get("added", False) is True
        self.types = strings(entry, "types", where)
        self.masters = patterns(entry, "masters", where)
        self.names = patterns(entry, "names", where)

    def matches(self, name, master, kind, traced, added):
        if self.traced and not traced:
            return False
        if self.added and not added:
            return False
        if self.types and kind not in self.types:
            return False
        if self.masters and not any(pattern.search(master) for pattern in self.masters):
            return False
        if self.names and not any(pattern.search(plain(name)) for pattern in self.names):
            return False
        return True


# Names are matched with the database's escapes taken out, as
# g_position[3].u_position rather than g_position\[3\].u_position
def plain(name):
    return name.replace("\\", "")


def strings(entry, key, where):
    value = entry.get(key, [])
    if not isinstance(value, list) or not all(isinstance(item, str) and item for item in value):
        raise ValueError(f"{where}: {key} must be a list of strings")
    return value


def patterns(entry, key, where):
    compiled = []
    for text in strings(entry, key, where):
        try:
            compiled.append(re.compile(text))
        except re.error as error:
            raise ValueError(f"{where}: {key} pattern {text!r} does not compile ({error})")
    return compiled


def pattern(table, key, where):
    text = table.get(key)
    if not isinstance(text, str) or not text:
        raise ValueError(f"{where}: {key} must be a pattern")
    return patterns({key: [text]}, key, where)[0]


def tables(data, key):
    value = data.get(key, [])
    if not isinstance(value, list) or not all(isinstance(entry, dict) for entry in value):
        raise ValueError(f"allowance: {key} must be an array of tables, [[{key}]]")
    return value


def check_keys(table, allowed, where):
    unknown = sorted(set(table) - set(allowed))
    if unknown:
        raise ValueError(f"{where}: unknown key {', '.join(unknown)}")


def read_allowance(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except OSError as error:
        stop(f"cannot read the allowance {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        stop(f"the allowance {path} does not parse: {error}")

    try:
        check_keys(data, ("top", "buffers", "index", "instance", "net"), "allowance")
        if not isinstance(data.get("top"), str) or not data["top"]:
            raise ValueError("allowance: top names no cell")

        index = data.get("index")
        if not isinstance(index, dict):
            raise ValueError("allowance: no [index] table")
        check_keys(index, ("positions", "row_pins", "entry_pins", "store_bits", "entry_bits",
                           "stop_pins", "reason"), "[index]")
        for key in ("positions", "store_bits", "entry_bits"):
            if not isinstance(index.get(key), int) or index[key] <= 0:
                raise ValueError(f"[index]: {key} must be a positive integer")
        index["row_pins"] = pattern(index, "row_pins", "[index]")
        index["entry_pins"] = pattern(index, "entry_pins", "[index]")
        if "position" not in index["row_pins"].groupindex:
            raise ValueError("[index]: row_pins has no group 'position'")
        if not {"store", "bit"} <= set(index["entry_pins"].groupindex):
            raise ValueError("[index]: entry_pins needs the groups 'store' and 'bit'")
        index["stop_pins"] = strings(index, "stop_pins", "[index]")
        if not index["stop_pins"]:
            raise ValueError("[index]: stop_pins names no pin")
        if not isinstance(index.get("reason"), str) or not index["reason"].strip():
            raise ValueError("[index] gives no reason")

        buffers = patterns(data, "buffers", "allowance")
        if not buffers:
            raise ValueError("allowance: buffers names no master")

        instance_rules = []
        for number, entry in enumerate(tables(data, "instance"), 1):
            check_keys(entry, ("class", "traced", "types", "masters", "names", "changes", "reason"),
                       f"instance entry {number}")
            rule = Rule("instance", entry, number)
            if not (rule.traced or rule.types or rule.masters or rule.names):
                raise ValueError(f"instance class '{rule.name}' matches every instance")
            rule.changes = strings(entry, "changes", f"instance class '{rule.name}'")
            wrong = sorted(set(rule.changes) - set(INSTANCE_CHANGES))
            if wrong:
                raise ValueError(f"instance class '{rule.name}': unknown change {', '.join(wrong)}")
            instance_rules.append(rule)
        names = [rule.name for rule in instance_rules]
        if "other" in names or len(set(names)) != len(names):
            raise ValueError("instance classes must be unique and not 'other'")

        net_rules = []
        for number, entry in enumerate(tables(data, "net"), 1):
            check_keys(entry, ("class", "traced", "added", "types", "names", "pins", "reason"),
                       f"net entry {number}")
            rule = Rule("net", entry, number)
            if rule.masters:
                raise ValueError(f"net class '{rule.name}' cannot match masters")
            rule.pins = strings(entry, "pins", f"net class '{rule.name}'")
            wrong = sorted(set(rule.pins) - set(names))
            if wrong:
                raise ValueError(f"net class '{rule.name}': pins of unknown class {', '.join(wrong)}")
            net_rules.append(rule)
        last = net_rules[-1] if net_rules else None
        if last is None or last.traced or last.added or last.types or last.names:
            raise ValueError("the last net class must match every net")
    except ValueError as error:
        stop(f"the allowance {path}: {error}")

    return data["top"], index, buffers, instance_rules, net_rules


# ============================================================================
# Layouts
# ============================================================================
class Instance:
    __slots__ = ("master", "kind", "location", "orient", "pins")


class Net:
    __slots__ = ("sigtype", "pins", "drivers", "loads", "handle")


class Layout:
    def __init__(self, label, path):
        try:
            with open(path, "rb") as handle:
                head = handle.read(len(ODB_MAGIC))
        except OSError as error:
            stop(f"cannot read the {label} database {path}: {error.strerror}")
        if head != ODB_MAGIC:
            stop(f"the {label} database {path} is not an OpenDB database")

        # A damaged database aborts OpenROAD inside read_db, and make reports
        # the missing verdict
        say(f"reading the {label} database")
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        block = chip.getBlock() if chip else None
        if block is None:
            stop(f"the {label} database {path} holds no design")

        self.label = label
        self.top = block.getName()
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        core = block.getCoreArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        self.core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())

        self.masters = {}
        self.insts = {}
        self.nets = {}
        self.pin_net = {}
        self.ports = {}

        for net in block.getNets():
            record = Net()
            record.sigtype = net.getSigType()
            record.pins = set()
            record.drivers = []
            record.loads = []
            record.handle = net
            self.nets[net.getName()] = record

        for inst in block.getInsts():
            master = self.master(inst.getMaster())
            name = inst.getName()
            record = Instance()
            record.master = master["name"]
            record.kind = master["kind"]
            record.location = tuple(inst.getLocation())
            record.orient = inst.getOrient()
            record.pins = {}
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                net_name = net.getName() if net else None
                record.pins[pin] = net_name
                if net_name is None:
                    continue
                key = (name, pin)
                self.pin_net[key] = net_name
                net_record = self.nets[net_name]
                net_record.pins.add(key)
                direction = master["pins"][pin]
                if direction in ("OUTPUT", "INOUT"):
                    net_record.drivers.append(key)
                if direction in ("INPUT", "INOUT"):
                    net_record.loads.append(key)
            self.insts[name] = record

        for bterm in block.getBTerms():
            net = bterm.getNet()
            net_name = net.getName() if net else None
            self.ports[bterm.getName()] = bterm.getIoType()
            if net_name is None:
                continue
            key = (None, bterm.getName())
            self.pin_net[key] = net_name
            net_record = self.nets[net_name]
            net_record.pins.add(key)
            if bterm.getIoType() in ("INPUT", "INOUT"):
                net_record.drivers.append(key)
            if bterm.getIoType() in ("OUTPUT", "INOUT"):
                net_record.loads.append(key)

    def master(self, master):
        name = master.getName()
        if name not in self.masters:
            pins = {}
            inputs = []
            outputs = []
            for mterm in master.getMTerms():
                signal = mterm.getSigType() not in ("POWER", "GROUND")
                direction = mterm.getIoType() if signal else "SUPPLY"
                pins[mterm.getName()] = direction
                if direction == "INPUT":
                    inputs.append(mterm.getName())
                elif direction == "OUTPUT":
                    outputs.append(mterm.getName())
            self.masters[name] = {"name": name, "kind": master.getType(), "pins": pins,
                                  "inputs": inputs, "outputs": outputs}
        return self.masters[name]

    def direction(self, key):
        inst, pin = key
        if inst is None:
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports[pin], "INOUT")
        return self.masters[self.insts[inst].master]["pins"].get(pin, "SUPPLY")


# ============================================================================
# Connections through buffers
# ============================================================================
# A pin's connection is what it sees past any buffer: the driving pin for an
# input, the set of loads for an output, the net itself for other pins.
# Comparing connections rather than net names keeps a load that a repair
# buffer took over from counting as rewired.
class Tracer:
    def __init__(self, layout, buffers):
        self.layout = layout
        self.buffer_pins = {}
        for name, master in layout.masters.items():
            if (any(pattern.search(name) for pattern in buffers)
                    and len(master["inputs"]) == 1 and len(master["outputs"]) == 1):
                self.buffer_pins[name] = (master["inputs"][0], master["outputs"][0])
        self.cache = {}

    def through(self, inst):
        if inst is None or inst not in self.layout.insts:
            return None
        return self.buffer_pins.get(self.layout.insts[inst].master)

    def connection(self, key):
        if key not in self.cache:
            self.cache[key] = self.find(key)
        return self.cache[key]

    def find(self, key):
        layout = self.layout
        net = layout.pin_net.get(key)
        if net is None:
            return None
        direction = layout.direction(key)

        if direction == "INPUT":
            seen = set()
            while net not in seen:
                seen.add(net)
                drivers = layout.nets[net].drivers
                if len(drivers) != 1:
                    return ("net", net)
                driver = drivers[0]
                pins = self.through(driver[0])
                if pins is None:
                    return driver
                net = layout.insts[driver[0]].pins.get(pins[0])
                if net is None:
                    return ("open", driver)
            return ("loop", net)

        if direction == "OUTPUT":
            loads = set()
            pending = [net]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load in layout.nets[net].loads:
                    pins = self.through(load[0])
                    output = layout.insts[load[0]].pins.get(pins[1]) if pins else None
                    if pins and output is not None:
                        pending.append(output)
                    else:
                        loads.add(load)
            return frozenset(loads)

        return ("net", net)


# ============================================================================
# Index logic
# ============================================================================
def trace_index(layout, index):
    sinks = {}
    for name, record in layout.insts.items():
        if record.kind != "BLOCK":
            continue
        for pin, net in record.pins.items():
            full = f"{plain(name)}/{pin}"
            match = index["row_pins"].match(full)
            if match:
                position, kind = int(match["position"]), "row"
            else:
                match = index["entry_pins"].match(full)
                if not match:
                    continue
                bit = int(match["store"]) * index["store_bits"] + int(match["bit"])
                position, kind = bit // index["entry_bits"], "entry"
                if position >= index["positions"]:
                    continue
            if net is not None:
                sinks.setdefault((position, kind), []).append(net)

    for position in range(index["positions"]):
        for kind in ("row", "entry"):
            if (position, kind) not in sinks:
                stop(f"index logic: no {kind} pin of position {position} in the frozen database "
                     f"matches the allowance")
    extra = sorted({position for position, _ in sinks} - set(range(index["positions"])))
    if extra:
        stop(f"index logic: row pins of position {extra[0]}, beyond the {index['positions']} positions")

    instances = {}
    nets = {}
    stops = set(index["stop_pins"])
    for (position, _), start in sinks.items():
        pending = list(start)
        while pending:
            net = pending.pop()
            if position in nets.setdefault(net, set()):
                continue
            nets[net].add(position)
            for inst, pin in layout.nets[net].drivers:
                if inst is None:
                    continue
                record = layout.insts[inst]
                master = layout.masters[record.master]
                if record.kind != "CORE" or stops & set(master["pins"]):
                    continue
                instances.setdefault(inst, set()).add(position)
                for input_pin in master["inputs"]:
                    if record.pins.get(input_pin) is not None:
                        pending.append(record.pins[input_pin])
    for position in range(index["positions"]):
        if not any(position in owners for owners in instances.values()):
            stop(f"index logic: position {position} has no cell between its sinks and registers")
    return instances, nets


# ============================================================================
# Classes
# ============================================================================
def instance_class(layout, name, rules, index_instances):
    record = layout.insts[name]
    for rule in rules:
        if rule.matches(name, record.master, record.kind, name in index_instances, False):
            return rule
    return None


def net_class(layout, name, rules, index_nets, added):
    record = layout.nets[name]
    for rule in rules:
        if rule.matches(name, "", record.sigtype, name in index_nets, added):
            return rule
    return rules[-1]


def pin_text(key):
    inst, pin = key
    return f"port {pin}" if inst is None else f"{inst}/{pin}"


def position_text(positions):
    runs = []
    for position in sorted(positions):
        if runs and position == runs[-1][1] + 1:
            runs[-1][1] = position
        else:
            runs.append([position, position])
    return ", ".join(str(first) if first == last else f"{first} to {last}" for first, last in runs)


# ============================================================================
# Diff
# ============================================================================
def main():
    frozen_path = setting("FROZEN_ODB")
    eco_path = setting("ECO_ODB")
    allowance_path = setting("ECO_DIFF_ALLOWANCE")
    report_path = setting("ECO_DIFF_REPORT")

    say("ECO diff")
    say(f"  frozen     {frozen_path}")
    say(f"  ECO        {eco_path}")
    say(f"  allowance  {allowance_path}")
    say(f"  report     {report_path}")
    say()

    top, index, buffers, instance_rules, net_rules = read_allowance(allowance_path)
    frozen = Layout("frozen", frozen_path)
    eco = Layout("ECO", eco_path)
    say()

    # ========================================================================
    # Top cell and outline
    # ========================================================================
    if frozen.top != top or eco.top != top:
        stop(f"top cell: frozen {frozen.top}, ECO {eco.top}, allowance {top}")
    say(f"PASS  top cell {top} in both databases")

    dbu = frozen.dbu
    if eco.dbu != dbu:
        stop(f"outline: {dbu} database units per micron in the frozen database, {eco.dbu} in the ECO")
    for label, before, after in (("die", frozen.die, eco.die), ("core", frozen.core, eco.core)):
        if before != after:
            text = [" ".join(microns(value, dbu) for value in box) for box in (before, after)]
            stop(f"outline: {label} {text[0]} um in the frozen database, {text[1]} um in the ECO")
    say(f"PASS  outline: die {' '.join(microns(value, dbu) for value in frozen.die)} um, "
        f"core {' '.join(microns(value, dbu) for value in frozen.core)} um in both")

    index_instances, index_nets = trace_index(frozen, index)
    say(f"PASS  index logic: {index['positions']} positions, {len(index_instances)} instances and "
        f"{len(index_nets)} nets traced in the frozen database")

    # ========================================================================
    # Instances
    # ========================================================================
    tracers = {"frozen": Tracer(frozen, buffers), "ECO": Tracer(eco, buffers)}
    entries = []

    def classes_of(name):
        found = []
        for layout in (frozen, eco):
            if name in layout.insts:
                rule = instance_class(layout, name, instance_rules, index_instances)
                if rule not in found:
                    found.append(rule)
        return found

    def record_instance(change, name, detail):
        found = classes_of(name)
        allowed = all(rule is not None and change in rule.changes for rule in found)
        label = "/".join(rule.name if rule else "other" for rule in found)
        entries.append((allowed, "instance", change, label, name, detail))

    def place(layout, record):
        x, y = record.location
        return f"({microns(x, layout.dbu)}, {microns(y, layout.dbu)}) {record.orient}"

    for name in sorted(frozen.insts.keys() | eco.insts.keys()):
        before = frozen.insts.get(name)
        after = eco.insts.get(name)
        if before is None:
            record_instance("added", name, f"{after.master} at {place(eco, after)}")
            continue
        if after is None:
            record_instance("removed", name, f"{before.master} at {place(frozen, before)}")
            continue
        if before.master != after.master:
            record_instance("resized", name, f"{before.master} to {after.master}")
        if before.location != after.location or before.orient != after.orient:
            record_instance("moved", name, f"{place(frozen, before)} to {place(eco, after)}")
        rewired = [pin for pin in sorted(before.pins.keys() | after.pins.keys())
                   if before.pins.get(pin) != after.pins.get(pin)]
        if rewired:
            detail = ", ".join(f"{pin} {before.pins.get(pin) or '-'} to {after.pins.get(pin) or '-'}"
                               for pin in rewired)
            if all(tracers["frozen"].connection((name, pin)) == tracers["ECO"].connection((name, pin))
                   for pin in rewired):
                entries.append((True, "instance", "rewired", "rebuffer", name,
                                f"{detail}, the same connection through buffers"))
            else:
                record_instance("rewired", name, detail)

    # ========================================================================
    # Nets
    # ========================================================================
    def pin_class(key):
        inst = key[0]
        if inst is None:
            return ["port"]
        return [rule.name if rule else "other" for rule in classes_of(inst)]

    def moved_load(key):
        inst = key[0]
        return (inst is not None and inst in frozen.insts and inst in eco.insts
                and tracers["frozen"].connection(key) == tracers["ECO"].connection(key))

    rerouted = []
    unrouted = []
    for name in sorted(frozen.nets.keys() | eco.nets.keys()):
        before = frozen.nets.get(name)
        after = eco.nets.get(name)
        if before is None:
            change, gained, lost = "added", after.pins, set()
            rule = net_class(eco, name, net_rules, index_nets, True)
        elif after is None:
            change, gained, lost = "removed", set(), before.pins
            rule = net_class(frozen, name, net_rules, index_nets, False)
        else:
            gained = after.pins - before.pins
            lost = before.pins - after.pins
            if before.handle.getWire() is not None and after.handle.getWire() is None:
                unrouted.append(name)
            if not gained and not lost:
                if wire_signature(before.handle) != wire_signature(after.handle):
                    rerouted.append(name)
                continue
            change = "rewired"
            rule = net_class(frozen, name, net_rules, index_nets, False)

        outside = []
        for key in sorted(gained | lost, key=pin_text):
            if moved_load(key):
                continue
            owners = pin_class(key)
            if not all(owner in rule.pins for owner in owners):
                outside.append(f"{pin_text(key)} ({'/'.join(owners)})")

        if rule.name == "supply":
            counts = {}
            for key in gained | lost:
                for owner in pin_class(key):
                    counts[owner] = counts.get(owner, 0) + 1
            detail = f"+{len(gained)} -{len(lost)} pins of " + ", ".join(
                f"{owner} {count}" for owner, count in sorted(counts.items()))
        else:
            pins = [f"+{pin_text(key)}" for key in sorted(gained, key=pin_text)]
            pins += [f"-{pin_text(key)}" for key in sorted(lost, key=pin_text)]
            detail = " ".join(pins[:PIN_LIST_LIMIT])
            if len(pins) > PIN_LIST_LIMIT:
                detail += f" and {len(pins) - PIN_LIST_LIMIT} more"
        if outside:
            detail += "; outside the allowance: " + ", ".join(outside)

        # A second driver or none at all is never a repair
        drivers = len(after.drivers) if after else 1
        if drivers != 1 and (after.loads or drivers > 1) and (before is None or len(before.drivers) == 1):
            outside.append("drivers")
            detail += f"; {drivers} drivers in the ECO"
        entries.append((not outside, "net", change, rule.name, name, detail))

    # ========================================================================
    # Report
    # ========================================================================
    failed = [entry for entry in entries if not entry[0]]
    groups = {}
    for allowed, kind, change, label, name, detail in entries:
        groups.setdefault((allowed, kind, change, label), []).append(name)

    for (allowed, kind, change, label), names in sorted(groups.items(), key=lambda item: item[0][1:]):
        if allowed:
            say(f"PASS  {kind:<8}  {change:<7}  {label:<8}  {len(names):>6}")
    for allowed, kind, change, label, name, detail in failed:
        say(f"FAIL  {kind:<8}  {change:<7}  {label:<8}  {name}  {detail}")

    touched = set()
    for allowed, kind, change, label, name, detail in entries:
        if label == "index":
            touched |= (index_instances if kind == "instance" else index_nets).get(name, set())
    untouched = set(range(index["positions"])) - touched
    say(f"info  index logic changed in {len(touched)} of {index['positions']} positions"
        + (f", not in {position_text(untouched)}" if untouched else ""))
    say(f"info  {len(rerouted)} nets routed again with the same pins")
    say(f"info  {len(unrouted)} nets routed in the frozen database have no routing in the ECO")

    report.append("")
    report.append("Classes")
    report.append(f"  {'index':<8}  {'traced from ' + str(len(index_instances)) + ' instances':<58}  {index['reason']}")
    for rule in instance_rules:
        report.append(f"  instance  {rule.name:<8}  {', '.join(rule.changes):<48}  {rule.reason}")
    report.append(f"  instance  {'other':<8}  {'none':<48}  matches no class")
    for rule in net_rules:
        report.append(f"  net       {rule.name:<8}  {'pins of ' + ', '.join(rule.pins):<48}  {rule.reason}")
    report.append("")
    report.append("Index logic in the frozen database")
    report.append(f"  {'position':<8}  {'instances':>9}  {'nets':>5}")
    for position in range(index["positions"]):
        count = sum(1 for owners in index_instances.values() if position in owners)
        wires = sum(1 for owners in index_nets.values() if position in owners)
        report.append(f"  {position:<8}  {count:>9}  {wires:>5}")
    for name in sorted(index_instances):
        report.append(f"  {name}  {frozen.insts[name].master}  position {position_text(index_instances[name])}")
    report.append("")
    report.append("Changes")
    for allowed, kind, change, label, name, detail in entries:
        report.append(f"  {'pass' if allowed else 'FAIL'}  {kind:<8}  {change:<7}  {label:<8}  {name}  {detail}")
    report.append("")
    report.append("Nets routed again with the same pins")
    report.extend(f"  {name}" for name in rerouted)
    report.append("")
    report.append("Nets without routing in the ECO")
    report.extend(f"  {name}" for name in unrouted)
    report.append("")

    seconds = time.monotonic() - started
    if not entries:
        stop(f"no instance or net differs between the two databases, so no ECO is found ({seconds:.1f} s)")
    if failed:
        stop(f"{len(failed)} of {len(entries)} changes lie outside the allowance ({seconds:.1f} s)")
    verdict = f"PASS: {len(entries)} changes, every one allowed ({seconds:.1f} s)"
    report.append(verdict)
    write_report()
    print(verdict, flush=True)


# Routing of a net: its wire encoding, or its special boxes for a supply net
def wire_signature(net):
    wire = net.getWire()
    if wire is not None:
        return hash(tuple((wire.getOpcode(item), wire.getData(item)) for item in range(wire.count())))
    boxes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            boxes.append((layer.getName() if layer else "via", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return hash(tuple(sorted(boxes))) if boxes else None


main()
