#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chain trace, balance and shift simulation of a level
# ----------------------------------------------------------------------------
import argparse
import gzip
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan" / "scan_shift_tb.sv"

SCAN_IN_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
SCAN_OUT_PIN = "QN"

# Ports held during shift, by name. Clocks get the bench clock and every
# other input is held at 0.
CLOCK_PORTS = {"clk", "hclk"}
HELD_PORTS = {"test_mode": 1, "scan_en": 1, "rst": 0, "rst_n": 1, "hresetn": 1}


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.ff = None
        self.gate_pins = {}
        self.gating = None
        self.clock = None
        self.parity = 0

    def is_buffer(self):
        return len(self.inputs) == 1 and len(self.outputs) == 1 and \
            self.functions.get(self.outputs[0]) == self.inputs[0]

    def is_inverter(self):
        return len(self.inputs) == 1 and len(self.outputs) == 1 and \
            self.functions.get(self.outputs[0]) == "!" + self.inputs[0]

    def is_scan_flop(self):
        return self.ff is not None and SCAN_IN_PIN in self.inputs


def block_end(text, start):
    depth = 0
    quoted = False
    for position in range(start, len(text)):
        char = text[position]
        if char == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return position
    raise CheckError("unbalanced braces in Liberty")


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def parse_cell(name, body):
    cell = Cell(name)
    for match in re.finditer(r"\b(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", body):
        kind, label = match.group(1), match.group(2).strip().strip('"')
        inner = body[match.end():block_end(body, match.end() - 1)]
        if kind == "pin":
            direction = attribute(inner, "direction")
            if direction == "input":
                cell.inputs.append(label)
            elif direction == "output":
                cell.outputs.append(label)
                function = attribute(inner, "function") or attribute(inner, "state_function")
                if function is not None:
                    cell.functions[label] = re.sub(r"\s+", "", function)
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                         "clock_gate_test_pin", "clock_gate_out_pin"):
                if attribute(inner, role) == "true":
                    cell.gate_pins[role] = label
        elif kind == "ff":
            names = [part.strip() for part in label.split(",")]
            if len(names) != 2 or attribute(inner, "clear") or attribute(inner, "preset"):
                raise CheckError(f"{name}: flops with clear, preset or one state have no model here")
            cell.ff = (names, attribute(inner, "clocked_on") or "",
                       re.sub(r"\s+", "", attribute(inner, "next_state") or ""))
            cell.clock = cell.ff[1].lstrip("!")
        elif kind == "latch":
            raise CheckError(f"{name}: latch cells have no model here")
    cell.gating = attribute(body, "clock_gating_integrated_cell")
    if cell.is_scan_flop():
        cell.parity = flop_parity(cell)
    return cell


def read_liberty(folder, wanted):
    cells = {}
    files = sorted(Path(folder).glob("*_TT_*.lib*"))
    if not files:
        raise CheckError(f"no Liberty files in {folder}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                body = text[match.end():block_end(text, match.end() - 1)]
                cells[name] = parse_cell(name, body)
    return cells


# Liberty expressions use !, * and + only in this kit
def verilog_expression(function, names):
    for token in re.findall(r"[A-Za-z_]\w*", function):
        if token not in names:
            raise CheckError(f"unknown name {token} in Liberty function {function}")
    if re.search(r"[^\w!*+() ]", function):
        raise CheckError(f"unsupported Liberty function {function}")
    return function.replace("!", "~").replace("*", " & ").replace("+", " | ")


def evaluate(function, values):
    expression = re.sub(r"[A-Za-z_]\w*", lambda m: str(bool(values[m.group(0)])), function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression))


# Inversion from SI to the scan output in one shift, checked for both values
def flop_parity(cell):
    (state, inverse), _, next_state = cell.ff
    output = cell.functions.get(SCAN_OUT_PIN)
    if output is None:
        raise CheckError(f"{cell.name} has no {SCAN_OUT_PIN} function")
    parities = set()
    for scan_in in (0, 1):
        for data in (0, 1):
            values = {pin: 0 for pin in cell.inputs}
            values.update({SCAN_ENABLE_PIN: 1, SCAN_IN_PIN: scan_in, "D": data})
            stored = evaluate(next_state, values)
            shifted = evaluate(output, {state: stored, inverse: not stored})
            parities.add(int(shifted) ^ scan_in)
    if len(parities) != 1:
        raise CheckError(f"{cell.name}: scan output does not follow SI in shift")
    return parities.pop()


def cell_model(cell):
    ports = cell.outputs + cell.inputs
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  output {pin};" for pin in cell.outputs]
    lines += [f"  input  {pin};" for pin in cell.inputs]
    if cell.ff is not None:
        (state, inverse), clock, next_state = cell.ff
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!")
        if clock not in cell.inputs:
            raise CheckError(f"{cell.name}: clock {clock} is not a plain pin")
        names = set(cell.inputs) | {state, inverse}
        lines += [f"  reg  {state};",
                  f"  wire {inverse} = ~{state};",
                  f"  always @({edge} {clock}) {state} <= "
                  f"{verilog_expression(next_state, names)};"]
        for pin in cell.outputs:
            lines.append(f"  assign {pin} = {verilog_expression(cell.functions[pin], names)};")
    elif cell.gating is not None:
        if not cell.gating.startswith("latch_posedge") or len(cell.gate_pins) != 4:
            raise CheckError(f"{cell.name}: clock gate of kind {cell.gating} has no model here")
        clock = cell.gate_pins["clock_gate_clock_pin"]
        enable = cell.gate_pins["clock_gate_enable_pin"]
        test = cell.gate_pins["clock_gate_test_pin"]
        gated = cell.gate_pins["clock_gate_out_pin"]
        lines += ["  reg  enabled;",
                  f"  always @* if (!{clock}) enabled = {enable} | {test};",
                  f"  assign {gated} = {clock} & enabled;"]
    else:
        for pin in cell.outputs:
            if pin not in cell.functions:
                raise CheckError(f"{cell.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(cell.functions[pin], set(cell.inputs))};")
    lines.append("endmodule")
    return "\n".join(lines)


# ============================================================================
# Netlist
# ============================================================================
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S))")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.spans = {}
        self.text = ""


# Comments are blanked to their own length, so that positions stay those of
# the file
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    position = 0
    result = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        escaped, name, number, symbol = match.groups()
        if escaped:
            result.append(("name", escaped[1:], match.start(1), position))
        elif name:
            result.append(("name", name, match.start(2), position))
        elif number:
            result.append(("number", number, match.start(3), position))
        else:
            result.append(("symbol", symbol, match.start(4), position))
    if text[position:].strip():
        raise CheckError(f"unreadable netlist text near {text[position:position + 40]!r}")
    return result


class Parser:
    def __init__(self, items, source):
        self.items = items
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position][:2] if self.position < len(self.items) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None or (value is not None and text != value):
            raise CheckError(f"{self.source}: expected {value or 'more text'}, found {text}")
        self.position += 1
        return text

    def net_bits(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                bits += self.net_bits(module)
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            if "'" not in text or len(re.sub(r"^\d+'[bB]", "", text)) != 1:
                raise CheckError(f"{self.source}: constant {text} wider than one bit")
            return ["1'b" + text[-1]]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            if self.peek()[1] == ":":
                raise CheckError(f"{self.source}: part select of {name}")
            self.take("]")
            return [f"{name}[{index}]"]
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        begin = self.items[self.position][2]
        self.take("module")
        module = Module(self.take())
        module.span = (begin, None)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            start = self.items[self.position][2] if self.position < len(self.items) else 0
            keyword = self.take()
            if keyword == "endmodule":
                module.span = (begin, self.items[self.position - 1][3])
                return module
            if keyword in ("input", "output", "inout", "wire"):
                width = self.range()
                names = [self.take()]
                while self.peek()[1] == ",":
                    self.take(",")
                    names.append(self.take())
                self.take(";")
                for name in names:
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if width is not None:
                        module.widths[name] = width
            elif keyword == "assign":
                left = self.net_bits(module)
                self.take("=")
                right = self.net_bits(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.source}: assign of unequal widths")
                module.assigns += list(zip(left, right))
            else:
                instance = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.net_bits(module) if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((keyword, instance, pins))
                module.spans[instance] = (start, self.items[self.position - 1][3])


def read_netlist(path):
    text = Path(path).read_text()
    parser = Parser(tokens(text), path)
    modules = {}
    while parser.peek()[0] is not None:
        module = parser.module()
        module.text = text
        modules[module.name] = module
    return modules


def port_bits(module, port):
    if port in module.widths:
        msb, lsb = module.widths[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
    return [port]


# ============================================================================
# Connectivity of one module
# ============================================================================
class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        for port in module.ports:
            for bit in port_bits(module, port):
                self.ports.setdefault(self.net(bit), []).append(bit)
                if module.directions[port] == "input":
                    self.drivers.setdefault(self.net(bit), []).append(("port", bit, None))
        self.pins = {}
        self.inputs = {}
        for cell, name, pins in module.instances:
            self.inputs[name] = []
            for pin, bits in pins.items():
                direction, names = self.pin_direction(cell, pin, len(bits))
                for bit, pin_bit in zip(bits, names):
                    net = self.net(bit)
                    self.pins[(name, pin_bit)] = net
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit, cell))
                    else:
                        self.inputs[name].append(pin_bit)
                        self.loads.setdefault(net, []).append((name, pin_bit, cell))

    # Nets joined by assign statements share the name at the root
    def net(self, bit):
        while self.alias.get(bit, bit) != bit:
            bit = self.alias[bit]
        return bit

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.alias[right] = left

    def pin_direction(self, cell, pin, width):
        if cell in self.blocks:
            block = self.blocks[cell]
            return block.directions.get(pin), port_bits(block, pin)
        names = [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        library = self.cells.get(cell)
        if library is not None and pin in library.outputs:
            return "output", names
        return "input", names

    # The block pin that drives a net through buffers and inverters, if any
    def block_driver(self, net):
        for _ in range(10000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] == "port":
                return None
            name, pin, cell = drivers[0]
            if cell in self.blocks:
                return name, pin
            library = self.cells.get(cell)
            if library is None or not (library.is_buffer() or library.is_inverter()):
                return None
            net = self.pins[(name, library.inputs[0])]
        return None

    # Follows buffers and inverters back to the net's source
    def source(self, net):
        parity = 0
        for _ in range(10000):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, parity, f"{len(drivers)} drivers on {net}"
            name, pin, cell = drivers[0]
            if name == "port":
                return pin, parity, None
            library = self.cells.get(cell)
            if library is None:
                return None, parity, f"{net} driven by {cell} {name}"
            if library.is_buffer() or library.is_inverter():
                parity ^= library.is_inverter()
                net = self.pins[(name, library.inputs[0])]
            elif library.gating is not None and pin == library.gate_pins.get("clock_gate_out_pin"):
                net = self.pins[(name, library.gate_pins["clock_gate_clock_pin"])]
            else:
                return None, parity, f"{net} driven by {cell} {name}"
        return None, parity, f"no source found for {net}"


# ============================================================================
# Chain trace
# ============================================================================
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.clocks = set()
        self.through = []
        self.route = []
        self.complete = False
        self.parity = 0
        self.length = 0
        self.expected = 0
        self.errors = []


def forward(level, net):
    targets = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in level.ports.get(net, []):
            if bit.startswith("scan_out["):
                targets.append(("port", bit, None, parity))
        for name, pin, cell in level.loads.get(net, []):
            library = level.cells.get(cell)
            if cell in level.blocks and pin.startswith("scan_in["):
                targets.append(("block", name, pin, parity))
            elif library is None:
                continue
            elif library.is_buffer() or library.is_inverter():
                output = level.pins.get((name, library.outputs[0]))
                if output is not None:
                    pending.append((output, parity ^ library.is_inverter()))
            elif library.is_scan_flop() and pin == SCAN_IN_PIN:
                targets.append(("flop", name, cell, parity))
    return targets


def trace_module(level, inner_chains, scan_in_bits):
    flop_cells = {name: cell for cell, name, _ in level.module.instances
                  if cell in level.cells and level.cells[cell].is_scan_flop()}
    blocks = {name: cell for cell, name, _ in level.module.instances if cell in level.blocks}
    chains = []
    used = set()
    for index in range(scan_in_bits):
        chain = Chain(index)
        chains.append(chain)
        enables = []
        net = level.net(f"scan_in[{index}]")
        for _ in range(len(flop_cells) + len(blocks) + 2):
            targets = forward(level, net)
            if len(targets) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, _, _ in targets) or "nothing"
                chain.errors.append(f"after {chain.length} flops net {net} reaches {where}")
                break
            kind, name, detail, parity = targets[0]
            chain.parity ^= parity
            if kind == "port":
                if name != f"scan_out[{index}]":
                    chain.errors.append(f"ends at {name}")
                else:
                    chain.complete = True
                break
            element = name if kind == "flop" else f"{name}/{detail}"
            if element in used:
                chain.errors.append(f"reaches {element} a second time")
                break
            used.add(element)
            if kind == "flop":
                library = level.cells[detail]
                chain.flops.append(name)
                chain.length += 1
                if chain.route and isinstance(chain.route[-1], int):
                    chain.route[-1] += 1
                else:
                    chain.route.append(1)
                chain.parity ^= library.parity
                clock, clock_parity, problem = level.source(level.pins.get((name, library.clock)))
                chain.clocks.add(clock if problem is None and not clock_parity else f"unknown ({problem or 'inverted'})")
                enable, enable_parity, problem = level.source(level.pins.get((name, SCAN_ENABLE_PIN)))
                if problem or enable != "scan_en" or enable_parity:
                    enables.append(name)
                net = level.pins.get((name, SCAN_OUT_PIN))
            else:
                inner = inner_chains[blocks[name]][int(detail[8:-1])]
                if inner.errors:
                    chain.errors.append(f"through {name}, whose chain {inner.index} is broken")
                chain.through.append((name, inner.index))
                chain.route.append(f"{name}/{inner.index}")
                chain.length += inner.length
                chain.expected += inner.expected
                chain.parity ^= inner.parity
                for inner_clock in inner.clocks:
                    clock, clock_parity, problem = level.source(level.pins.get((name, inner_clock)))
                    chain.clocks.add(clock if problem is None and not clock_parity else f"unknown ({problem})")
                net = level.pins.get((name, f"scan_out[{inner.index}]"))
            if net is None:
                chain.errors.append(f"scan output of {name} is open")
                break
        else:
            chain.errors.append("does not end")
        if enables:
            chain.errors.append(f"{SCAN_ENABLE_PIN} of {len(enables)} flops not driven by scan_en, first {enables[0]}")
    return chains, flop_cells, used


# The stitch shares each clock's flops out among its chains in the listed
# order, each taking an even share of those left. A chain whose scan output a
# block drives counts the block's chain as block_flops long, and gets its
# share less that from this level.
def expected_lengths(chains, flop_cells, level, stitched, block_flops):
    counts = {}
    for name, cell in flop_cells.items():
        library = level.cells[cell]
        clock, parity, problem = level.source(level.pins.get((name, library.clock)))
        if problem is None and not parity:
            counts[clock] = counts.get(clock, 0) + 1
    by_clock = {}
    for index, clock in stitched:
        by_clock.setdefault(clock, []).append(index)
    for clock, indices in by_clock.items():
        weights = {}
        for index in indices:
            behind = level.block_driver(level.net(f"scan_out[{index}]"))
            if behind is None:
                weights[index] = 0
            elif block_flops is None:
                raise CheckError(f"chain {index} runs through {behind[0]}, and no --block-flops is given")
            else:
                weights[index] = block_flops
        total = counts.get(clock, 0) + sum(weights.values())
        remaining = len(indices)
        for index in indices:
            share = total // remaining
            if share < weights[index]:
                raise CheckError(f"chain {index}: a block chain of {weights[index]} flops is over its share of {share}")
            if index < len(chains):
                chains[index].expected += share - weights[index]
            total -= share
            remaining -= 1
    return counts


def trace_level(levels, name, stitched_of, traced, block_flops=None):
    if name in traced:
        return traced[name]
    inner_chains = {}
    level = levels[name]
    for block in {cell for cell, _, _ in level.module.instances} & set(level.blocks):
        inner_chains[block] = trace_level(levels, block, stitched_of, traced)[0]
    if "scan_in" not in level.module.widths:
        raise CheckError(f"{name} has no scan_in bus")
    width = level.module.widths["scan_in"]
    chains, flop_cells, used = trace_module(level, inner_chains, abs(width[0] - width[1]) + 1)
    if name not in stitched_of:
        raise CheckError(f"no stitched chains given for {name}")
    counts = expected_lengths(chains, flop_cells, level, stitched_of[name], block_flops)
    stitched = {index for index, _ in stitched_of[name]}
    for chain in chains:
        wanted = {clock for index, clock in stitched_of[name] if index == chain.index}
        if chain.index not in stitched and not chain.through:
            chain.errors.append("is neither stitched here nor through a block")
        if chain.clocks and (len(chain.clocks) != 1 or (wanted and chain.clocks != wanted)):
            chain.errors.append(f"clocks {', '.join(sorted(chain.clocks))}, expected {', '.join(wanted)}")
        if chain.length == 0:
            chain.errors.append("has no flops")
        elif chain.length != chain.expected:
            chain.errors.append(f"{chain.length} flops, expected {chain.expected}")
    loose = sorted(set(flop_cells) - used)
    traced[name] = (chains, loose, counts, len(flop_cells))
    return traced[name]


# ============================================================================
# Shift cone
# ============================================================================
# Only the logic that reaches a scan input, a scan enable, a clock pin or a
# scan output is simulated. The pins that dropped cells drove are left open,
# and the models read them as X, so a chain that shifts cleanly cannot depend
# on any dropped cell.
def shift_cone(levels, name, cones):
    if name in cones:
        return cones[name]
    level = levels[name]
    cells_of = {instance: cell for cell, instance, _ in level.module.instances}
    block_ports = {block: shift_cone(levels, block, cones)[1]
                   for block in set(cells_of.values()) & set(level.blocks)}
    pending = [level.net(bit) for bit in port_bits(level.module, "scan_out")]
    keep = set()
    ports = set()

    def enter(instance):
        if instance in keep:
            return
        keep.add(instance)
        cell = cells_of[instance]
        library = level.cells.get(cell)
        if cell in block_ports:
            pins = [pin for pin in level.inputs[instance] if pin.split("[")[0] in block_ports[cell]]
        elif library is not None and library.is_scan_flop():
            pins = [SCAN_IN_PIN, SCAN_ENABLE_PIN, library.clock]
        elif library is not None and library.gating is not None:
            pins = [library.gate_pins["clock_gate_clock_pin"], library.gate_pins["clock_gate_test_pin"]]
        else:
            pins = level.inputs[instance]
        pending.extend(level.pins[(instance, pin)] for pin in pins if (instance, pin) in level.pins)

    for instance, cell in cells_of.items():
        library = level.cells.get(cell)
        if cell in block_ports or (library is not None and library.is_scan_flop()):
            enter(instance)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin, _ in level.drivers.get(net, []):
            if instance == "port":
                ports.add(pin.split("[")[0])
            else:
                enter(instance)
    cones[name] = (keep, ports)
    return cones[name]


def pruned_text(module, keep):
    begin, end = module.span
    dropped = sorted(span for instance, span in module.spans.items() if instance not in keep)
    pieces = []
    position = begin
    for start, stop in dropped:
        pieces.append(module.text[position:start])
        position = stop
    pieces.append(module.text[position:end])
    return "".join(pieces) + "\n"


# ============================================================================
# Simulation
# ============================================================================
def run(command, log, timeout, folder=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=folder)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def dut_instance(module):
    lines = [f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "output":
            connections.append(f"    .{port}()")
        elif port in CLOCK_PORTS:
            connections.append(f"    .{port}(clk)")
        else:
            value = "1'b1" if HELD_PORTS.get(port) else "'0"
            connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines)


def simulate(work, top, whole, cone, chains, cycles, seed, timeout):
    width = len(chains)
    generator = random.Random(seed)
    stimulus = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    (work / "scan_shift_in.mem").write_text(
        "".join("".join(str(row[index]) for index in reversed(range(width))) + "\n" for row in stimulus))
    (work / "scan_shift_dut.svh").write_text(
        f"localparam int CHAINS = {width};\nlocalparam int CYCLES = {cycles};\n\n"
        f"logic [CHAINS-1:0] scan_in;\nwire  [CHAINS-1:0] scan_out;\n\n{dut_instance(top)}\n")

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    started = time.time()
    compile_bench = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", str(work), str(BENCH)]
    run(compile_bench + ["-o", str(work / "whole.vvp")] + [str(path) for path in whole],
        work / "iverilog_whole.log", timeout)
    run(compile_bench + ["-o", str(work / "scan_shift.vvp")] + [str(path) for path in cone],
        work / "iverilog.log", timeout)
    compiled = time.time()
    (work / "scan_shift_out.txt").unlink(missing_ok=True)
    run(["vvp", "-n", str(work / "scan_shift.vvp")], work / "vvp.log", timeout, work)
    finished = time.time()
    print(f"note: whole netlist and shift cone compiled in {compiled - started:.0f} s, "
          f"{cycles} cycles shifted in {finished - compiled:.0f} s")

    lines = (work / "scan_shift_out.txt").read_text().split() if (work / "scan_shift_out.txt").exists() else []
    if "scan shift done" not in (work / "vvp.log").read_text() or len(lines) != cycles + 1:
        raise CheckError(f"the bench wrote {len(lines)} of {cycles + 1} samples, see {work / 'vvp.log'}")
    if any(len(line) != width for line in lines):
        raise CheckError("a sample has the wrong width")
    samples = [[line[width - 1 - index] for index in range(width)] for line in lines]
    return stimulus, samples


def compare(stimulus, samples, index, length, parity, stop=False):
    bad = 0
    first = None
    for cycle in range(length, len(samples)):
        want = str(stimulus[cycle - length][index] ^ parity)
        if samples[cycle][index] != want:
            bad += 1
            if first is None:
                first = (cycle, samples[cycle][index], want)
            if stop:
                break
    return bad, first


# Shortest lag, and its parity, at which the output follows the input
def measured(stimulus, samples, index):
    for length in range(1, len(samples) // 2):
        for parity in (0, 1):
            if compare(stimulus, samples, index, length, parity, stop=True)[0] == 0:
                return length, parity
    return None


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--design", action="append", required=True,
                        help="database (.odb) or netlist (.v) of the level, then of each block it holds")
    parser.add_argument("--chains", nargs=2, action="append", metavar=("MODULE", "CHAINS"), default=[],
                        help="SCAN_CHAINS of a module, INDEX:CLOCK ...")
    parser.add_argument("--block-flops", type=int, help="SCAN_BLOCK_FLOPS, a block chain's length as the stitch counted it")
    parser.add_argument("--balance", type=float, default=0.10,
                        help="largest spread of one clock's chain lengths, as a fraction of the longest")
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--whole", action="store_true", help="shift the whole netlist, not only the cone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        failures = check(arguments, work)
    except CheckError as error:
        failures.append(str(error))
        print(f"FAIL: {error}")
    except Exception as error:
        failures.append(repr(error))
        print(f"FAIL: the check stopped on {error!r}")
        raise
    if failures:
        print(f"FAIL: scan shift of {arguments.top}, {len(failures)} problems")
        return 1
    return 0


def netlist_of(path, name, work):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"{path} does not exist")
    if path.suffix != ".odb":
        return path
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not on PATH")
    netlist = work / f"{name}_{path.stem}.v"
    script = work / f"write_{netlist.stem}.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {netlist}\n")
    netlist.unlink(missing_ok=True)
    run(["openroad", "-exit", "-no_splash", "-threads", "2", str(script)], work / f"{netlist.stem}.log", 600)
    if not netlist.exists():
        raise CheckError(f"OpenROAD wrote no netlist from {path}")
    return netlist


def check(arguments, work):
    netlists = [netlist_of(path, "block" if position else "level", work)
                for position, path in enumerate(arguments.design)]
    modules = {}
    modules_of = {}
    for netlist in netlists:
        modules_of[netlist] = read_netlist(netlist)
        modules.update(modules_of[netlist])
    if arguments.top not in modules:
        raise CheckError(f"module {arguments.top} is not in {netlists[0]}")
    models = [Path(path) for path in arguments.models]
    model_names = set()
    for path in models:
        model_names |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))

    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    wanted = used - set(modules) - model_names
    cells = read_liberty(arguments.liberty, wanted)
    empty = set()
    for cell in sorted(wanted - set(cells)):
        if any(pins for module in modules.values() for kind, _, pins in module.instances if kind == cell):
            raise CheckError(f"cell {cell} is in no Liberty file and has connections")
        empty.add(cell)
    plain = sorted(name for name, cell in cells.items() if cell.ff is not None and not cell.is_scan_flop())
    if plain:
        raise CheckError(f"flops without scan: {', '.join(plain)}")

    stitched_of = {}
    for module, text in arguments.chains:
        stitched_of[module] = [(int(item.split(":")[0]), item.split(":")[1]) for item in text.split()]
    blocks = {name: module for name, module in modules.items() if name != arguments.top}
    levels = {name: Level(module, cells, blocks) for name, module in modules.items()}
    traced = {}
    chains, loose, counts, flops = trace_level(levels, arguments.top, stitched_of, traced, arguments.block_flops)

    # Trace
    failures = []
    print(f"{arguments.top}: {flops} scan flops here, by clock "
          + ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items())))
    for block, module in blocks.items():
        inner, inner_loose, _, inner_flops = trace_level(levels, block, stitched_of, traced)
        print(f"{block}: {inner_flops} scan flops, chains "
              + ", ".join(f"{chain.index}:{chain.length}" for chain in inner))
        if inner_loose:
            failures.append(f"{len(inner_loose)} flops of {block} on no chain, first {inner_loose[0]}")
    if loose:
        failures.append(f"{len(loose)} flops of {arguments.top} on no chain, first {loose[0]}")
    for failure in failures:
        print(f"FAIL: {failure}")
    cells_of = {instance: cell for cell, instance, _ in modules[arguments.top].instances}
    for chain in chains:
        for name, index in chain.through:
            inner = traced[cells_of[name]][0][index]
            if arguments.block_flops is not None and inner.length != arguments.block_flops:
                print(f"note: {name} chain {index} holds {inner.length} flops, and the stitch "
                      f"counted {arguments.block_flops}")

    # Shift cone
    cones = {}
    shift_cone(levels, arguments.top, cones)
    cone_files = []
    for netlist, inside in modules_of.items():
        cone_files.append(work / f"{netlist.stem}_shift.v")
        cone_files[-1].write_text("".join(pruned_text(module, cones[name][0]) for name, module in inside.items()))
    kept = sum(len(keep) for keep, _ in cones.values())
    print(f"note: {kept} of {sum(len(module.instances) for module in modules.values())} "
          f"instances of the modules are in the shift cone")

    # Shift
    longest = max([chain.expected for chain in chains] + [1])
    cycles = 2 * longest + 16
    library = [work / "scan_shift_cells.v"]
    library[0].write_text(
        "// Cell models from the kit's Liberty functions\n`timescale 1ns/1ps\n\n"
        + "\n\n".join(cell_model(cells[name]) for name in sorted(cells) if name not in model_names)
        + "\n\n" + "\n".join(f"module {name};\nendmodule" for name in sorted(empty)) + "\n")
    shifted = netlists if arguments.whole else cone_files
    stimulus, samples = simulate(work, modules[arguments.top], library + netlists + models,
                                 library + shifted + models, chains, cycles,
                                 arguments.seed, arguments.timeout)

    # Each chain is compared at its expected length, with the parity of its
    # trace. The lag at which its output follows is measured on its own.
    print()
    print(f"{'chain':>5}  {'clock':<6} {'traced':>6} {'expected':>8} {'shifted':>7}  {'parity':<6}  "
          f"{'route':<22} result")
    for chain in chains:
        parity = chain.parity if not chain.errors else chain.expected % 2
        bad, first = compare(stimulus, samples, chain.index, chain.expected, parity) \
            if chain.expected else (1, None)
        found = measured(stimulus, samples, chain.index)
        route = " + ".join(str(part) for part in chain.route) or "-"
        clocks = "/".join(sorted(chain.clocks)) or "-"
        verdict = "PASS" if not chain.errors and not bad else "FAIL"
        print(f"{chain.index:>5}  {clocks:<6} {chain.length:>6} {chain.expected:>8} "
              f"{found[0] if found else '-':>7}  {'odd' if parity else 'even':<6}  {route:<22} {verdict}")
        for error in chain.errors:
            failures.append(f"chain {chain.index} trace: {error}")
            print(f"FAIL: chain {chain.index} trace: {error}")
        if bad:
            seen = f"first at cycle {first[0]}, {first[1]} for {first[2]}" if first else "no flops expected"
            lag = f"data emerges after {found[0]} cycles, {'inverted' if found[1] else 'true'}" \
                if found else "no lag matches"
            failures.append(f"chain {chain.index} shift")
            print(f"FAIL: chain {chain.index} shift: {bad} bad samples, {seen}, {lag}")

    # Balance of each clock's chains as traced. A clock with one chain has
    # nothing to be balanced against.
    print()
    by_clock = {}
    for chain in chains:
        if chain.complete and len(chain.clocks) == 1:
            by_clock.setdefault(next(iter(chain.clocks)), []).append(chain.length)
    for clock, lengths in sorted(by_clock.items()):
        if len(lengths) == 1:
            print(f"note: balance of {clock}: one chain of {lengths[0]} flops, not compared")
            continue
        spread = (max(lengths) - min(lengths)) / max(lengths)
        line = (f"balance of {clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
                f"{100 * spread:.1f}% below the longest, limit {100 * arguments.balance:.0f}%")
        if spread > arguments.balance:
            failures.append(line)
            print(f"FAIL: {line}")
        else:
            print(f"pass: {line}")

    total = sum(chain.length for chain in chains)
    if not failures:
        print(f"PASS: scan shift of {arguments.top}, {len(chains)} chains, {total} flops, "
              f"{cycles} cycles")
    return failures


if __name__ == "__main__":
    sys.exit(main())
