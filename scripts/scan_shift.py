#!/usr/bin/env python3
import argparse
import glob
import gzip
import math
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

PATTERN_BITS = 256
PERIOD_NS = 10.0
BUILD_LIMIT_S = 3600
RUN_LIMIT_S = 3600
PARTITION = "cmp_channel"
MACROS = {"fakeram_256x128": "rtl/models/fakeram_256x128.sv", "fakeram7_64x256": "rtl/models/fakeram7_64x256.sv"}
VARIANT = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


# netlist reading
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|\{|\}|,|:|\(|\)|\.")


def tokens(text):
    found = TOKEN.findall(text)
    if len("".join(found)) != len(re.sub(r"\s+", "", text)):
        raise Failure(f"unparsed netlist text: {text.strip()[:120]}")
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def expand(expression, widths):
    # a connection expression as a list of bits, most significant first
    parts = tokens(expression)
    position = 0

    def operand():
        nonlocal position
        token = parts[position]
        position += 1
        if token == "{":
            inner = []
            while True:
                inner += operand()
                token = parts[position]
                position += 1
                if token == "}":
                    return inner
                if token != ",":
                    raise Failure(f"unparsed concatenation: {expression}")
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            value = token.split("'")[1]
            if value[0] in "bB":
                text = value[1:].replace("_", "").rjust(width, "0")
                return [f"const:{character}" for character in text[-width:]]
            number = int(value[1:], 16 if value[0] in "hH" else 10)
            return [f"const:{(number >> bit) & 1}" for bit in reversed(range(width))]
        name = token[1:] if token.startswith("\\") else token
        if position < len(parts) and parts[position] == "[":
            high = int(parts[position + 1])
            if parts[position + 2] == ":":
                low = int(parts[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        if name in widths and widths[name] is not None:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    bits = operand()
    if position != len(parts):
        raise Failure(f"unparsed connection: {expression}")
    return bits


def read_netlist(path):
    if not os.path.exists(path):
        raise Failure(f"no netlist at {path}")
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1).lstrip("\\"))
        module.ports = [port.strip().lstrip("\\") for port in (match.group(2) or "").split(",") if port.strip()]
        for statement in split_statements(match.group(3)):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                declared = re.match(r"(?:input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                span = (int(declared.group(1)), int(declared.group(2))) if declared.group(1) else None
                for name in declared.group(3).split(","):
                    name = name.strip().lstrip("\\")
                    if not name:
                        continue
                    module.widths[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                left_bits = expand(left, module.widths)
                right_bits = expand(right, module.widths)
                if len(left_bits) != len(right_bits):
                    raise Failure(f"assign of unequal widths in {module.name}: {statement.strip()[:120]}")
                module.aliases += list(zip(left_bits, right_bits))
            else:
                instance = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    raise Failure(f"unparsed statement in {module.name}: {statement.strip()[:120]}")
                cell = instance.group(1).lstrip("\\")
                name = instance.group(2).lstrip("\\")
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
                    pins[pin] = expand(expression, module.widths) if expression.strip() else []
                module.instances.append((cell, name, pins))
        modules[module.name] = module
    if not modules:
        raise Failure(f"no module in {path}")
    return modules


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            escaped = not character.isspace()
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        raise Failure("netlist ends inside a statement")
    return [statement for statement in statements if statement]


def module_only(path, name, folder):
    # a netlist that also holds stubs of its macros is cut down to its own module
    text = open(path).read()
    names = re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;]", text, re.M)
    if names == [name]:
        return path
    match = re.search(r"^\s*module\s+\\?%s\b.*?^\s*endmodule\b" % re.escape(name), text, re.M | re.S)
    if not match:
        raise Failure(f"{path} has no module {name}")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, f"{name}.v")
    with open(copy, "w") as handle:
        handle.write(match.group(0) + "\n")
    return copy


# cell models
def kit_models():
    # combinational cells come from the kit's Verilog, used in place
    folder = os.path.join(PLATFORM, "verilog", "stdcell")
    files = sorted(path for path in glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")) if "_SEQ_" not in path)
    empty = os.path.join(folder, "empty.v")
    if os.path.exists(empty):
        files.append(empty)
    pins = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    directions[name.strip()] = direction
            order = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
            pins[match.group(1)] = (order, directions)
    return files, pins


def liberty_cell(cell):
    flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[VARIANT.match(cell).group(2)]
    for path in sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"*_{flavour}_TT_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        depth = 0
        for position in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                return text[start:position + 1]
    raise Failure(f"no Liberty of {cell} in {PLATFORM}/lib/NLDM")


def boolean(expression):
    # a Liberty function in Verilog: ! and ' negate, * & and a space mean and, + | or, ^ xor
    parts = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|\S", expression)
    out = []
    for index, part in enumerate(parts):
        if part == "'":
            depth = 0
            for back in range(len(out) - 1, -1, -1):
                depth += {")": 1, "(": -1}.get(out[back], 0)
                if depth == 0:
                    out.insert(back, "~")
                    break
            continue
        operand_start = re.match(r"\w|\(|!", part)
        if out and operand_start and (re.match(r"\w", out[-1]) or out[-1] == ")"):
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|"}.get(part, part))
    return " ".join(out)


def sequential_model(cell):
    # flops and latches are written with nonblocking updates, so that every flop behind the clock
    # tree samples before any flop changes, as the hardware does. a latch takes its opening edge in
    # its event list for the same reason. the kit's own models are primitives that change at once
    # and race in a zero-delay netlist.
    text = liberty_cell(cell)
    pins = {}
    functions = {}
    for name, body in re.findall(r"\bpin \((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
        direction = re.search(r"direction : (\w+);", body).group(1)
        if direction in ("input", "output"):
            pins[name] = direction
        function = re.search(r'\bfunction : "([^"]+)";', body) or re.search(r'state_function : "([^"]+)";', body)
        if function and direction == "output":
            functions[name] = boolean(function.group(1))
    order = sorted(pins, key=lambda name: (pins[name] != "output", name))
    lines = [f"module {cell} ({', '.join(order)});"]
    lines += [f"  {pins[name]} {name};" for name in order]
    flop = re.search(r'\bff \((\w+),(\w+)\)\s*\{(.*?)\}', text, re.S)
    latch = re.search(r'\blatch \((\w+),(\w+)\)\s*\{(.*?)\}', text, re.S)
    gate = re.search(r"clock_gating_integrated_cell : (\w+);", text)
    if flop:
        state, inverse, body = flop.groups()
        if re.search(r"\b(clear|preset)\b", body):
            raise Failure(f"{cell} has an asynchronous clear or preset, which the shift models do not cover")
        clock = re.search(r'clocked_on : "([^"]+)";', body).group(1)
        edge = "negedge" if clock.startswith("!") else "posedge"
        following = boolean(re.search(r'next_state : "([^"]+)";', body).group(1))
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge} {clock.lstrip('!')}) {state} <= {following};"]
    elif latch:
        state, inverse, body = latch.groups()
        enable = re.search(r'enable : "([^"]+)";', body).group(1)
        data = re.search(r'data_in : "(\w+)";', body)
        if not re.fullmatch(r"!?\w+", enable) or not data:
            raise Failure(f"{cell} has a latch that the shift models do not cover")
        edge = "negedge" if enable.startswith("!") else "posedge"
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge} {enable.lstrip('!')} or {data.group(1)}) if ({boolean(enable)}) "
                  f"{state} <= {data.group(1)};"]
    elif gate and gate.group(1) == "latch_posedge_precontrol":
        enables = re.findall(r"pin \((\w+)\)\s*\{[^{}]*clock_gate_(?:enable|test)_pin : true", text)
        clock = re.search(r"pin \((\w+)\)\s*\{[^{}]*clock_gate_clock_pin : true", text).group(1)
        lines += ["  reg IQ;", f"  always @(negedge {clock} or {' or '.join(enables)}) if (!{clock}) IQ <= {' | '.join(enables)};"]
    else:
        raise Failure(f"no sequential function in the Liberty of {cell}")
    lines += [f"  assign {name} = {function};" for name, function in functions.items()]
    lines.append("endmodule")
    return "\n".join(lines) + "\n", pins


def cell_models(used, folder):
    files, kit = kit_models()
    wrappers = []
    models = []
    pins = {}
    for cell in sorted(used):
        variant = VARIANT.match(cell)
        if not variant:
            raise Failure(f"{cell} is not a kit cell")
        if re.match(r"(SDF|DFF|DLL|DHL|ICG)", cell):
            model, pins[cell] = sequential_model(cell)
            models.append(model)
            continue
        if cell in kit:
            pins[cell] = kit[cell][1]
            continue
        twin = f"{variant.group(1)}_ASAP7_75t_R"
        if twin not in kit:
            raise Failure(f"the kit's Verilog has no {twin}")
        order, directions = kit[twin]
        pins[cell] = directions
        # the kit ships RVT models only, and the other flavours differ in timing alone
        header = ", ".join(order)
        declarations = "".join(f"  {directions[pin]} {pin};\n" for pin in order)
        connections = ", ".join(f".{pin}({pin})" for pin in order)
        body = f"  {twin} u ({connections});\n" if order else ""
        wrappers.append(f"module {cell} ({header});\n{declarations}{body}endmodule\n")
    os.makedirs(folder, exist_ok=True)
    generated = os.path.join(folder, "cells.v")
    with open(generated, "w") as handle:
        handle.write("\n".join(models + wrappers))
    return files + [generated], pins


# chain tracing
class Element:
    def __init__(self, kind, name, edge, inverting):
        self.kind = kind
        self.name = name
        self.edge = edge
        self.inverting = inverting


class Level:
    def __init__(self, module, pins, partitions):
        self.module = module
        self.pins = pins
        self.partitions = partitions
        self.parent = {}
        self.loads = {}
        self.drivers = {}
        for left, right in module.aliases:
            self.union(left, right)
        for index, (cell, name, connections) in enumerate(module.instances):
            if cell in partitions:
                directions = partitions[cell].module.directions
            elif cell in pins:
                directions = pins[cell]
            elif cell in MACROS:
                directions = None
            else:
                raise Failure(f"no model of {cell} ({name})")
            for pin, bits in connections.items():
                for offset, bit in enumerate(bits):
                    width = len(bits)
                    key = (index, pin if width == 1 and pin not in self.bus_pins(cell) else f"{pin}[{width - 1 - offset}]")
                    net = self.find(bit)
                    direction = directions.get(pin) if directions is not None else None
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(key)
                    else:
                        self.loads.setdefault(net, []).append(key)

        self.output_bits = {}
        if module.directions.get("scan_out") == "output":
            for bit in self.port_bits("scan_out"):
                self.output_bits.setdefault(self.find(bit), []).append(bit)

    def bus_pins(self, cell):
        if cell in self.partitions:
            module = self.partitions[cell].module
            return {name for name, span in module.widths.items() if span is not None and name in module.directions}
        return set()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, left, right):
        self.parent[self.find(left)] = self.find(right)

    def cell(self, index):
        return self.module.instances[index]

    def net_of(self, index, pin):
        cell, _, connections = self.module.instances[index]
        name, _, bit = pin.partition("[")
        bits = connections.get(name, [])
        if not bits:
            return None
        if bit:
            offset = len(bits) - 1 - int(bit.rstrip("]"))
            return self.find(bits[offset])
        return self.find(bits[0])

    def clock_source(self, net):
        # in shift every clock must come from core_clk through buffers, inverters, clock gates and
        # the clock muxes, whose A1 input is the core clock when test_mode is 1
        inversions = 0
        for _ in range(200):
            if net == self.find("core_clk"):
                return "core_clk", inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return net, inversions
            index, _ = drivers[0]
            cell, name, _ = self.cell(index)
            base = cell.split("_ASAP7")[0]
            if base.startswith(("BUF", "HB")):
                net = self.net_of(index, "A")
            elif base.startswith("INV"):
                net = self.net_of(index, "A")
                inversions += 1
            elif base.startswith("ICG"):
                net = self.net_of(index, "CLK")
            elif base.startswith("AO22"):
                net = self.net_of(index, "A1")
            else:
                return f"{name} ({cell})", inversions
        return net, inversions

    def successors(self, net, parity):
        # chain elements that a net reaches through buffers and inverters
        found = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.output_bits.get(net, []):
                found.append(("port", bit, parity))
            for index, pin in self.loads.get(net, []):
                cell, name, _ = self.cell(index)
                base = cell.split("_ASAP7")[0]
                if cell in self.partitions and pin.startswith("scan_in["):
                    found.append(("partition", (index, pin), parity))
                elif base.startswith("SDF") and pin == "SI":
                    found.append(("flop", index, parity))
                elif base.startswith(("DLL", "DHL")) and pin == "D":
                    found.append(("latch", index, parity))
                elif base.startswith(("BUF", "HB")) and pin == "A":
                    stack.append((self.net_of(index, "Y"), parity))
                elif base.startswith("INV") and pin == "A":
                    stack.append((self.net_of(index, "Y"), parity ^ 1))
        return found

    def port_bits(self, port):
        span = self.module.widths.get(port)
        if span is None:
            return [port]
        high, low = span
        return [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def trace(self, port_bit):
        # one chain from a scan_in bit, as elements with their own inversion, ending at an output port
        elements = []
        visited = set()
        net = self.find(port_bit)
        while True:
            found = self.successors(net, 0)
            last = elements[-1].name if elements else port_bit
            if not found:
                return elements, None, f"stops after {last}: its output reaches no scan element or port"
            if len(found) > 1:
                names = ", ".join(describe(self, item) for item in found[:4])
                return elements, None, f"forks after {last} into {names}"
            kind, target, parity = found[0]
            if parity:
                elements.append(Element("inverter", "inverters", None, True))
            if kind == "port":
                return elements, target, None
            if kind == "partition":
                index, pin = target
                cell, name, _ = self.cell(index)
                chain = self.partitions[cell].chains.get(pin)
                if chain is None or chain["problem"]:
                    return elements, None, f"enters {name}.{pin}, which has no complete chain"
                clock, inversions = self.clock_source(self.net_of(index, "core_clk"))
                if clock != "core_clk":
                    return elements, None, f"{name}.core_clk comes from {clock}"
                for element in chain["elements"]:
                    edge = element.edge
                    if edge is not None and inversions % 2:
                        edge = {"rise": "fall", "fall": "rise", "low": "high", "high": "low"}[edge]
                    elements.append(Element(element.kind, f"{name}/{element.name}", edge, element.inverting))
                net = self.net_of(index, chain["end"])
                if net is None:
                    return elements, None, f"{name}.{chain['end']} is not connected"
                continue
            if target in visited:
                return elements, None, f"loops back to {self.cell(target)[1]}"
            visited.add(target)
            cell, name, _ = self.cell(target)
            clock, inversions = self.clock_source(self.net_of(target, "CLK"))
            if clock != "core_clk":
                return elements, None, f"{name} is clocked from {clock}, not core_clk"
            base = cell.split("_ASAP7")[0]
            if kind == "flop":
                edge = "rise" if base.startswith("SDFH") else "fall"
                if inversions % 2:
                    edge = "fall" if edge == "rise" else "rise"
                elements.append(Element("flop", name, edge, True))
                net = self.net_of(target, "QN")
            else:
                edge = "low" if base.startswith("DLL") else "high"
                if inversions % 2:
                    edge = "high" if edge == "low" else "low"
                elements.append(Element("latch", name, edge, False))
                net = self.net_of(target, "Q")
            if net is None:
                return elements, None, f"{name} has no output net"


def describe(level, item):
    kind, target, _ = item
    if kind == "port":
        return target
    if kind == "partition":
        return f"{level.cell(target[0])[1]}.{target[1]}"
    return level.cell(target)[1]


def shift_depth(elements):
    # time is counted in core_clk periods from a rising edge. a bit is driven a quarter period
    # after edge 0 and scan_out is strobed just before each rising edge. a flop takes a bit at its
    # first active edge strictly after it arrives, and a latch passes it at once while open.
    time = 0.25
    for element in elements:
        fraction = time - math.floor(time)
        if element.edge == "rise":
            time = math.floor(time) + 1
        elif element.edge == "fall":
            time = math.floor(time) + 0.5 if fraction < 0.5 else math.floor(time) + 1.5
        elif element.edge == "low" and fraction < 0.5:
            time = math.floor(time) + 0.5
        elif element.edge == "high" and fraction >= 0.5:
            time = math.floor(time) + 1
    return math.floor(time)


class Design:
    def __init__(self, name, level, chains, looped, flops):
        self.name = name
        self.module = level.module
        self.level = level
        self.chains = chains
        self.looped = looped
        self.flops = flops


def analyse(module, pins, partitions):
    level = Level(module, pins, partitions)
    scan_in = [bit for port in module.ports if port == "scan_in" for bit in level.port_bits(port)]
    if not scan_in:
        raise Failure(f"{module.name} has no scan_in port")
    chains = {}
    for bit in scan_in:
        elements, end, problem = level.trace(bit)
        chains[bit] = {"elements": elements, "end": end, "problem": problem}
    looped = 0
    flops = 0
    plain = 0
    for index, (cell, name, connections) in enumerate(module.instances):
        if re.match(r"(DFF|DHL|DLL|ASYNC)", cell) and not cell.startswith(("DLL", "DHL")):
            plain += 1
        if cell.startswith("SDF"):
            flops += 1
            if level.net_of(index, "SI") == level.net_of(index, "QN"):
                looped += 1
    for partition in partitions.values():
        count = sum(1 for cell, _, _ in module.instances if cell == partition.name)
        flops += count * partition.flops
    design = Design(module.name, level, chains, looped, flops)
    design.plain = plain
    return design


def report(design):
    problems = []
    on_chains = 0
    ends = set()
    print(f"scan_shift: {design.name}: {design.flops} scan flops")
    for bit, chain in design.chains.items():
        elements = chain["elements"]
        flops = sum(element.kind == "flop" for element in elements)
        latches = sum(element.kind == "latch" for element in elements)
        inversions = sum(element.inverting for element in elements)
        edges = [element.edge for element in elements if element.kind == "flop"]
        changes = sum(1 for first, second in zip(edges, edges[1:]) if first != second)
        chain["flops"] = flops
        chain["parity"] = inversions % 2
        chain["depth"] = shift_depth(elements)
        on_chains += flops
        if chain["problem"]:
            problems.append(f"chain from {bit} {chain['problem']}")
            print(f"  {bit}: broken after {flops} flops: {chain['problem']}")
            continue
        if chain["end"] in ends:
            problems.append(f"two chains end at {chain['end']}")
        ends.add(chain["end"])
        print(f"  {bit} -> {chain['end']}: {flops} flops, {latches} lockup latches, {changes} edge changes, "
              f"shift depth {chain['depth']} cycles, {'inverting' if chain['parity'] else 'non-inverting'}")
    if design.plain:
        problems.append(f"{design.plain} flops have no scan")
    if design.looped:
        problems.append(f"{design.looped} scan flops have SI on their own QN, so the chains are not stitched")
    if on_chains != design.flops and not problems:
        problems.append(f"{design.flops - on_chains} scan flops are on no chain")
    return problems


# shift simulation
def bench(design, patterns_file, cycles):
    module = design.module
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    for port in module.ports:
        span = module.widths.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if module.directions[port] == "input":
            lines.append(f"  logic {width}{port} = '0;")
        else:
            lines.append(f"  wire {width}{port};")
    chains = len(design.level.port_bits("scan_in"))
    lines += [f"  logic [{chains - 1}:0] pattern [{cycles}];", "  integer cycle;", ""]
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port} ({port})" for port in module.ports))
    lines += ["  );", ""]
    lines += [
        "  initial begin",
        f"    $readmemb(\"{patterns_file}\", pattern);",
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{PERIOD_NS / 2};",
        "      core_clk = 1'b1;",
        f"      #{PERIOD_NS / 4};",
        "      scan_in = pattern[cycle];",
        f"      #{PERIOD_NS / 4};",
        "      core_clk = 1'b0;",
        f"      #{PERIOD_NS / 2 - 0.01:.2f};",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        "      #0.01;",
        "    end",
        "    $display(\"END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def simulate(design, sources, folder):
    chains = design.level.port_bits("scan_in")
    depth = max(chain["depth"] for chain in design.chains.values())
    cycles = depth + PATTERN_BITS + 4
    generator = random.Random(7)
    patterns = [[generator.getrandbits(1) for _ in chains] for _ in range(cycles)]
    patterns_file = os.path.join(folder, "patterns.bin")
    with open(patterns_file, "w") as handle:
        for row in patterns:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench_file = os.path.join(folder, "bench.sv")
    with open(bench_file, "w") as handle:
        handle.write(bench(design, patterns_file, cycles))

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "--top-module", "scan_shift_bench",
               "-Mdir", os.path.join(folder, "obj"), "-o", "bench"] + sources + [bench_file]
    result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_LIMIT_S)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure("Verilator build failed:\n" + "\n".join((result.stdout + result.stderr).splitlines()[-12:]))
    result = subprocess.run([os.path.join(folder, "obj", "bench"), "+verilator+rand+reset+2",
                             "+verilator+seed+11"], capture_output=True, text=True, timeout=RUN_LIMIT_S)
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"simulation stopped with exit {result.returncode}")

    outputs = {}
    ended = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["OUT"] and len(fields) == 3 and len(fields[2]) == len(chains):
            outputs[int(fields[1])] = [int(bit) for bit in reversed(fields[2])]
        elif fields[:1] == ["END"]:
            ended = True
        elif not line.startswith("- "):
            raise Failure(f"unparsed line: {line}")
    if not ended or len(outputs) != cycles:
        raise Failure(f"the simulation gave {len(outputs)} of {cycles} cycles")

    problems = []
    for bit, chain in design.chains.items():
        out_bit = int(chain["end"].split("[")[1].rstrip("]"))
        in_bit = int(bit.split("[")[1].rstrip("]"))
        expected = [patterns[cycle][in_bit] ^ chain["parity"] for cycle in range(PATTERN_BITS)]
        seen = [outputs[chain["depth"] + cycle][out_bit] for cycle in range(PATTERN_BITS)]
        errors = sum(first != second for first, second in zip(expected, seen))
        if errors == 0:
            print(f"  {bit}: {PATTERN_BITS} bits arrived at {chain['end']} after {chain['depth']} cycles, "
                  f"{'inverted' if chain['parity'] else 'as sent'}")
            continue
        observed = None
        for delay in range(0, cycles - PATTERN_BITS):
            for parity in (0, 1):
                window = [outputs[delay + cycle][out_bit] for cycle in range(PATTERN_BITS)]
                if all(window[cycle] == patterns[cycle][in_bit] ^ parity for cycle in range(PATTERN_BITS)):
                    observed = (delay, parity)
        found = f", the pattern arrives after {observed[0]} cycles with parity {observed[1]}" if observed else ""
        problems.append(f"chain from {bit}: {errors} of {PATTERN_BITS} bits wrong at {chain['end']}{found}")
    return problems


def self_test(channel, folder):
    # every SI looped back to its own QN, as the flops stand before the chains are stitched
    os.makedirs(folder, exist_ok=True)
    text = open(channel).read()
    flops = 0

    def loop(match):
        nonlocal flops
        output = re.search(r"\.QN\(([^()]*)\)", match.group(0))
        if not output:
            return match.group(0)
        flops += 1
        return re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({output.group(1)})", match.group(0))

    text = re.sub(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s.*?;", loop, text, flags=re.M | re.S)
    unstitched = os.path.join(folder, "unstitched.v")
    with open(unstitched, "w") as handle:
        handle.write(text)
    print(f"self-test: {flops} flops of {channel} with SI on their own QN")
    modules = read_netlist(unstitched)
    used = {cell for cell, _, _ in modules[PARTITION].instances} - set(MACROS)
    _, pins = cell_models(used, os.path.join(folder, "cells"))
    problems = report(analyse(modules[PARTITION], pins, {}))
    for problem in problems:
        print(f"  {problem}")
    if not flops or not any("not stitched" in problem for problem in problems):
        print("self-test: the check did not report the unstitched chains")
        return 1
    print("self-test: the unstitched partition failed, as it should")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain and shift a pattern through it.")
    parser.add_argument("--channel", default=os.path.join(ROOT, "build", "cmp_channel", "results", "6_final.v"))
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "currant_cmp", "results", "6_final.v"))
    parser.add_argument("--level", choices=["cmp_channel", "currant_cmp", "both"], default="both")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        try:
            return self_test(arguments.channel, os.path.join(arguments.build, "self_test"))
        except (Failure, OSError) as error:
            print(f"self-test: cannot run: {error}")
            return 2

    failed = False
    try:
        if shutil.which("verilator") is None and not arguments.trace_only:
            raise Failure("verilator is needed")
        channel_modules = read_netlist(arguments.channel)
        if PARTITION not in channel_modules:
            raise Failure(f"{arguments.channel} has no module {PARTITION}")
        levels = [PARTITION, "currant_cmp"] if arguments.level == "both" else [arguments.level]
        top_modules = read_netlist(arguments.top) if "currant_cmp" in levels else {}
        if top_modules and "currant_cmp" not in top_modules:
            raise Failure(f"{arguments.top} has no module currant_cmp")

        used = {cell for module in list(channel_modules.values()) + list(top_modules.values())
                for cell, _, _ in module.instances}
        used -= set(MACROS) | {PARTITION}
        cells = os.path.join(arguments.build, "cells")
        models, pins = cell_models(used, cells)

        partition = analyse(channel_modules[PARTITION], pins, {})
        for level in levels:
            if level == PARTITION:
                design, sources = partition, [module_only(arguments.channel, PARTITION, cells)]
            else:
                design = analyse(top_modules["currant_cmp"], pins, {PARTITION: partition})
                sources = [module_only(arguments.channel, PARTITION, cells),
                           module_only(arguments.top, "currant_cmp", cells)]
                sources += [os.path.join(ROOT, path) for path in MACROS.values()]
            problems = report(design)
            if not problems and not arguments.trace_only:
                folder = os.path.join(arguments.build, level)
                os.makedirs(folder, exist_ok=True)
                problems = simulate(design, models + sources, folder)
            for problem in problems:
                print(f"  {problem}")
            verdict = "PASS" if not problems else "FAIL"
            broken = {bit for bit in design.chains for problem in problems
                      if problem.startswith((f"chain from {bit} ", f"chain from {bit}:"))}
            whole = "shift correctly" if not arguments.trace_only else "traced whole"
            print(f"{verdict} scan_shift {level}: {len(design.chains) - len(broken)} of {len(design.chains)} chains "
                  f"{whole}, {len(problems)} problems")
            failed |= bool(problems)
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan_shift: cannot run: {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
