#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_sim.py
# Traces and flushes the scan chains of a netlist
# -----------------------------------------------------------------------------
"""Scan shift simulation of the Cloncurry-SOVA netlist.

usage: scripts/scan_shift_sim.py [--netlist FILE.v] [--odb FILE.odb]
                                 [--build DIR] [--fault FILE] [--check-faults]
                                 [--extra CYCLES] [--seed N] [--threads N]

  --netlist       netlist to test (default build/flow/final.v when it exists,
                  else one written from --odb with fill, tap and decap removed)
  --odb           placed or routed database (default build/flow/place.odb)
  --build         work folder (default build/dft/scan)
  --from-odb      write the netlist from --odb even where final.v exists
  --fault         apply one fault file (tests/faults/scan_*.scanfault) to a
                  copy of the netlist; the run must then fail
  --check-faults  run every tests/faults/scan_*.scanfault and pass only if
                  each one fails with the message its '# expect:' line gives
  --extra         cycles shifted beyond twice the longest chain (default 64)
  --seed          pattern and start-state seed (default 1)
  --threads       Verilator build jobs (default 4)

Prints CHAIN i PASS/FAIL and SCAN SHIFT PASS or SCAN SHIFT FAIL; exits 1 on
any failure.
"""

import argparse
import glob
import json
import math
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REMOVED_CELLS = ("fill", "decap", "tap", "antenna")


# ---------------------------------------------------------------- Settings ----
def read_settings(path):
    """Every scalar variable of the flow's settings, as Tcl evaluates them."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive auto_path errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"settings {path} could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


# ---------------------------------------------------------------- Liberty -----
LIBERTY_TOKEN = re.compile(r'\n|[ \t\r]+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[\w.]+\[\d+:\d+\]|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(path):
    """Liberty groups as nested dicts: type, args, attrs, groups."""
    with open(path) as handle:
        text = handle.read()
    # Newlines are kept because some simple attributes end at the line, without ';'
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if (token == "\n" or token.strip()) and not token.startswith("/*") and not token.startswith("\\")]
    position = 0

    def skip_lines():
        nonlocal position
        while tokens[position] == "\n":
            position += 1

    def unquote(token):
        return token[1:-1].replace("\\\n", "") if token.startswith('"') else token

    def parse_group(kind, args):
        nonlocal position
        group = {"type": kind, "args": args, "attrs": {}, "groups": []}
        skip_lines()
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            skip_lines()
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}", "\n"):
                    value.append(unquote(tokens[position]))
                    position += 1
                if tokens[position] in (";", "\n"):
                    position += 1
                group["attrs"][name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        values.append(unquote(tokens[position]))
                    position += 1
                position += 1
                skip_lines()
                if tokens[position] == "{":
                    position += 1
                    group["groups"].append(parse_group(name, values))
                    position += 1
                elif tokens[position] == ";":
                    position += 1
                    group["attrs"].setdefault(name, values)
                else:
                    group["attrs"].setdefault(name, values)
            else:
                raise ValueError(f"{path}: unexpected token {tokens[position]!r} after {name!r}")
            skip_lines()
        return group

    skip_lines()
    if tokens[position] != "library":
        raise ValueError(f"{path}: not a Liberty library")
    position += 2
    args = []
    while tokens[position] != ")":
        args.append(unquote(tokens[position]))
        position += 1
    position += 1
    skip_lines()
    position += 1
    return parse_group("library", args)


def liberty_cells(library):
    types = {group["args"][0]: group for group in library["groups"] if group["type"] == "type"}
    cells = {}
    for cell in (group for group in library["groups"] if group["type"] == "cell"):
        pins = {}
        for group in cell["groups"]:
            if group["type"] == "pin":
                for name in group["args"]:
                    pins[name] = {"width": None, **group["attrs"]}
            elif group["type"] == "bus":
                bus_type = types.get(group["attrs"].get("bus_type"))
                if bus_type is None:
                    bus_type = next((item for item in library["groups"] if item["type"] == "type"
                                     and item["args"][0] == group["attrs"].get("bus_type")), None)
                width = int(bus_type["attrs"]["bit_width"]) if bus_type else None
                direction = group["attrs"].get("direction")
                if direction is None:
                    direction = next((pin["attrs"].get("direction") for pin in group["groups"]
                                      if pin["type"] == "pin"), None)
                pins[group["args"][0]] = {"width": width, "direction": direction}
        cells[cell["args"][0]] = {"pins": pins, "attrs": cell["attrs"],
                                  "groups": [g for g in cell["groups"] if g["type"] in ("ff", "latch", "statetable", "test_cell")]}
    return cells


# ---------------------------------------------------------------- Functions ---
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&|+^])")


def function_to_verilog(text):
    """Liberty boolean function to a Verilog expression (juxtaposition is AND)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"function {text!r}: cannot read at {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        factors = [parse_xor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor():
        operands = [parse_unary()]
        while peek() == "^":
            take()
            operands.append(parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "(~" + parse_unary() + ")"
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"function {text!r}: unbalanced parentheses")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"function {text!r}: unexpected {token!r}")
        else:
            value = token
        while peek() == "'":
            take()
            value = "(~" + value + ")"
        return value

    result = parse_or()
    if index != len(tokens):
        raise ValueError(f"function {text!r}: trailing tokens")
    return result


# ---------------------------------------------------------------- Cell models -
def clock_gate_roles(cell):
    roles = {}
    for name, pin in cell["pins"].items():
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.get(role, "false").strip('"') == "true":
                roles[role] = name
    return roles


def cell_model(name, cell):
    """Zero-delay behavioural model of one Liberty cell."""
    pins = cell["pins"]
    lines = [f"module {name} ("]
    declarations = []
    for pin_name, pin in pins.items():
        direction = pin.get("direction")
        if direction not in ("input", "output", "inout"):
            continue
        width = f"[{pin['width'] - 1}:0] " if pin.get("width") else ""
        declarations.append(f"  {direction} wire {width}{pin_name}")
    lines.append(",\n".join(declarations))
    lines.append(");")

    kind = cell["attrs"].get("clock_gating_integrated_cell")
    if kind:
        roles = clock_gate_roles(cell)
        if kind not in ("latch_posedge_precontrol", "latch_posedge") or \
                not {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"} <= set(roles):
            raise ValueError(f"{name}: clock gate kind {kind} is not modelled")
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in roles:
            enable = f"{enable} | {roles['clock_gate_test_pin']}"
        lines += ["  reg enable_latched;",
                  f"  always_latch if (!{clock}) enable_latched = {enable};",
                  f"  assign {roles['clock_gate_out_pin']} = {clock} & enable_latched;",
                  "endmodule", ""]
        return "\n".join(lines)

    for group in cell["groups"]:
        if group["type"] == "statetable":
            raise ValueError(f"{name}: statetable cells other than clock gates are not modelled")
        if group["type"] == "ff":
            state, inverse = (group["args"] + [None])[:2]
            attrs = group["attrs"]
            lines.append(f"  reg {state};")
            if inverse:
                lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  wire next_state = {function_to_verilog(attrs['next_state'])};")
            lines.append(f"  wire clock_edge = {function_to_verilog(attrs['clocked_on'])};")
            events = ["posedge clock_edge"]
            body = []
            if "clear" in attrs:
                lines.append(f"  wire clear = {function_to_verilog(attrs['clear'])};")
                events.append("posedge clear")
                body.append(f"if (clear) {state} <= 1'b0;")
            if "preset" in attrs:
                lines.append(f"  wire preset = {function_to_verilog(attrs['preset'])};")
                events.append("posedge preset")
                body.append(("else " if body else "") + f"if (preset) {state} <= 1'b1;")
            body.append(("else " if body else "") + f"{state} <= next_state;")
            lines.append(f"  always @({' or '.join(events)})")
            lines += ["    " + line for line in body]
        if group["type"] == "latch":
            state, inverse = (group["args"] + [None])[:2]
            attrs = group["attrs"]
            lines.append(f"  reg {state};")
            if inverse:
                lines.append(f"  wire {inverse} = ~{state};")
            lines.append("  always_latch")
            condition = []
            if "clear" in attrs:
                condition.append(f"if ({function_to_verilog(attrs['clear'])}) {state} = 1'b0;")
            if "preset" in attrs:
                condition.append(("else " if condition else "") + f"if ({function_to_verilog(attrs['preset'])}) {state} = 1'b1;")
            condition.append(("else " if condition else "") +
                             f"if ({function_to_verilog(attrs['enable'])}) {state} = {function_to_verilog(attrs['data_in'])};")
            lines += ["    " + line for line in condition]

    for pin_name, pin in pins.items():
        if pin.get("direction") != "output":
            continue
        function = pin.get("function")
        if function is None:
            if cell["attrs"].get("is_macro_cell") or pin.get("width") or name.startswith("RM_"):
                width = pin.get("width") or 1
                lines.append(f"  assign {pin_name} = {width}'d0;")
                continue
            raise ValueError(f"{name}: output {pin_name} has no function")
        lines.append(f"  assign {pin_name} = {function_to_verilog(function)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# ---------------------------------------------------------------- Netlist -----
NETLIST_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<punct>[()\[\]{},;.=:#])", re.S)


class Netlist:
    """Flat structural netlist: ports, instances, net connectivity."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.vectors = {}
        self.module = None
        with open(path) as handle:
            self.text = handle.read()
        self._parse()

    # Tokens
    def _tokens(self):
        tokens = []
        for match in NETLIST_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            tokens.append((kind, match.group(kind), match.start()))
        return tokens

    def _parse(self):
        tokens = self._tokens()
        statement = []
        for token in tokens:
            if token[1] == ";":
                self._statement(statement)
                statement = []
            elif token[1] == "endmodule" and token[0] == "name":
                if self.module is None:
                    raise ValueError(f"{self.path}: endmodule without module")
                statement = []
            else:
                statement.append(token)
        if self.module is None:
            raise ValueError(f"{self.path}: no module")

    def _expression(self, tokens, start):
        """Nets of a connection, most significant first; returns (bits, next index)."""
        kind, value, _ = tokens[start]
        if value == "{":
            bits = []
            index = start + 1
            while tokens[index][1] != "}":
                if tokens[index][1] == ",":
                    index += 1
                    continue
                part, index = self._expression(tokens, index)
                bits += part
            return bits, index + 1
        if kind == "escaped":
            return [value], start + 1
        if kind == "number":
            compact = value.replace(" ", "")
            if "'" not in compact:
                raise ValueError(f"{self.path}: unsized constant {value}")
            width, _, digits = compact.partition("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], start + 1
        if kind == "name":
            if start + 1 < len(tokens) and tokens[start + 1][1] == "[":
                high = int(tokens[start + 2][1])
                if tokens[start + 3][1] == ":":
                    low = int(tokens[start + 4][1])
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)], start + 6
                return [f"{value}[{high}]"], start + 4
            if value in self.vectors:
                high, low = self.vectors[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)], start + 1
            return [value], start + 1
        raise ValueError(f"{self.path}: cannot read connection at {value!r}")

    def _statement(self, tokens):
        if not tokens:
            return
        head = tokens[0][1]
        if head == "module":
            self.module = tokens[1][1]
            return
        if head in ("input", "output", "inout", "wire"):
            index = 1
            span = None
            if tokens[index][1] == "[":
                span = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                index += 5
            for kind, value, _ in tokens[index:]:
                if value == ",":
                    continue
                if span:
                    self.vectors[value] = span
                if head != "wire":
                    self.ports[value] = {"direction": head, "span": span}
            return
        if head == "assign":
            equals = next(index for index, token in enumerate(tokens) if token[1] == "=")
            left, _ = self._expression(tokens, 1)
            right, _ = self._expression(tokens, equals + 1)
            if len(left) != len(right):
                raise ValueError(f"{self.path}: assign of unequal widths")
            for target, source in zip(left, right):
                self.alias.setdefault(target, []).append(source)
            return
        if tokens[0][0] in ("name", "escaped") and len(tokens) > 2:
            cell = tokens[0][1]
            if tokens[1][1] == "#":
                raise ValueError(f"{self.path}: parameterised instance of {cell}")
            name = tokens[1][1]
            if tokens[2][1] != "(":
                raise ValueError(f"{self.path}: cannot read statement starting {cell} {name}")
            pins = {}
            index = 3
            while index < len(tokens) and tokens[index][1] != ")":
                if tokens[index][1] == ",":
                    index += 1
                    continue
                if tokens[index][1] != ".":
                    raise ValueError(f"{self.path}: {name}: positional connections are not read")
                pin = tokens[index + 1][1]
                if tokens[index + 3][1] == ")":
                    pins[pin] = []
                    index += 4
                    continue
                bits, index = self._expression(tokens, index + 3)
                pins[pin] = bits
                index += 1
            self.instances[name] = {"cell": cell, "pins": pins}
            return
        raise ValueError(f"{self.path}: cannot read statement starting {head!r}")

    def port_bits(self, name):
        port = self.ports[name]
        if port["span"] is None:
            return [name]
        high, low = port["span"]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Connectivity:
    """Drivers and loads of every net, through assign aliases."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for target, sources in netlist.alias.items():
            for source in sources:
                self._union(target, source)
        self.drivers = {}
        self.loads = {}
        for name, port in netlist.ports.items():
            for bit in netlist.port_bits(name):
                if port["direction"] == "input":
                    self._drive(bit, ("port", bit))
                else:
                    self.loads.setdefault(self.find(bit), []).append(("port", bit))
        for name, instance in netlist.instances.items():
            cell = cells.get(instance["cell"])
            if cell is None:
                raise ValueError(f"cell {instance['cell']} of {name} is in no Liberty file")
            for pin, bits in instance["pins"].items():
                direction = cell["pins"].get(pin, {}).get("direction")
                if direction is None:
                    raise ValueError(f"{instance['cell']} has no pin {pin}")
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    if direction == "output":
                        self._drive(bit, ("pin", name, pin_bit))
                    else:
                        self.loads.setdefault(self.find(bit), []).append(("pin", name, pin_bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def _union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def _drive(self, net, driver):
        root = self.find(net)
        self.drivers.setdefault(root, []).append(driver)

    def driver(self, net):
        if net is None:
            return ("undriven", "open pin")
        root = self.find(net)
        if root.startswith("1'b"):
            return ("constant", root)
        drivers = self.drivers.get(root, [])
        if len(drivers) != 1:
            return ("undriven", root) if not drivers else ("multiple", root)
        return drivers[0]


# ---------------------------------------------------------------- Tracing -----
def cell_class(cell):
    """buffer, inverter, scan_flop, flop, clock_gate, macro or logic."""
    pins = cell["pins"]
    if cell["attrs"].get("clock_gating_integrated_cell"):
        return "clock_gate"
    if any(group["type"] == "ff" for group in cell["groups"]):
        test = next((group for group in cell["groups"] if group["type"] == "test_cell"), None)
        return "scan_flop" if test else "flop"
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    if len(inputs) == 1 and len(outputs) == 1 and "function" in pins[outputs[0]]:
        function = pins[outputs[0]]["function"].replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})", f"({inputs[0]})'"):
            return "inverter"
    return "logic"


def scan_pins(cell):
    """Scan data, scan enable, clock and output pin names of a scan flop."""
    test = next(group for group in cell["groups"] if group["type"] == "test_cell")
    roles = {}
    for group in test["groups"]:
        if group["type"] != "pin":
            continue
        signal = group["attrs"].get("signal_type")
        if signal in ("test_scan_in", "test_scan_enable"):
            roles[signal] = group["args"][0]
        if signal == "test_scan_out":
            roles["test_scan_out"] = group["args"][0]
    ff = next(group for group in cell["groups"] if group["type"] == "ff")
    roles["clock"] = ff["attrs"]["clocked_on"].strip()
    if "test_scan_out" not in roles:
        roles["test_scan_out"] = next(name for name, pin in cell["pins"].items()
                                      if pin.get("direction") == "output" and pin.get("function", "").strip() == ff["args"][0])
    return roles


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.graph = Connectivity(netlist, cells)
        self.classes = {name: cell_class(cell) for name, cell in cells.items()}

    def instance_class(self, name):
        return self.classes[self.netlist.instances[name]["cell"]]

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance]["pins"].get(pin, [])
        return bits[0] if bits else None

    def through_buffers(self, net):
        """Driver behind buffers and inverters, with the number of inversions."""
        inversions = 0
        seen = set()
        while True:
            driver = self.graph.driver(net)
            if driver[0] != "pin":
                return driver, inversions
            instance = driver[1]
            kind = self.instance_class(instance)
            if kind not in ("buffer", "inverter") or instance in seen:
                return driver, inversions
            seen.add(instance)
            inversions += kind == "inverter"
            cell = self.cells[self.netlist.instances[instance]["cell"]]
            pin = next(name for name, item in cell["pins"].items() if item.get("direction") == "input")
            net = self.pin_net(instance, pin)

    def clock_source(self, instance, pin):
        """Clock port behind buffers, inverters and clock gates, and the gates passed."""
        gates = []
        net = self.pin_net(instance, pin)
        inversions = 0
        for _ in range(64):
            driver, passed = self.through_buffers(net)
            inversions += passed
            if driver[0] == "port":
                return driver[1], inversions, gates
            if driver[0] == "pin" and self.instance_class(driver[1]) == "clock_gate":
                gates.append(driver[1])
                roles = clock_gate_roles(self.cells[self.netlist.instances[driver[1]]["cell"]])
                net = self.pin_net(driver[1], roles["clock_gate_clock_pin"])
                continue
            return None, inversions, gates
        return None, inversions, gates

    def scan_flops(self):
        return sorted(name for name, instance in self.netlist.instances.items()
                      if self.classes[instance["cell"]] == "scan_flop")

    def trace_chain(self, index, scan_enable):
        """Flops from scan_in[index] to scan_out[index], with any problems found."""
        problems = []
        output = f"scan_out[{index}]"
        if output not in self.netlist.port_bits("scan_out"):
            return [], [f"no port {output}"], 0
        flops = []
        inversions = 0
        seen = set()
        net = output
        while True:
            driver, passed = self.through_buffers(net)
            inversions += passed
            if driver[0] == "port":
                if driver[1] != f"scan_in[{index}]":
                    problems.append(f"reaches {driver[1]} instead of scan_in[{index}]")
                break
            if driver[0] != "pin" or self.instance_class(driver[1]) != "scan_flop":
                what = driver[1] if driver[0] != "pin" else f"{driver[1]}/{driver[2]}"
                problems.append(f"broken after {len(flops)} flops from scan_out: {driver[0]} {what}")
                break
            instance = driver[1]
            if instance in seen:
                problems.append(f"loop at {instance}")
                break
            seen.add(instance)
            roles = scan_pins(self.cells[self.netlist.instances[instance]["cell"]])
            if driver[2] != roles["test_scan_out"]:
                problems.append(f"{instance} enters the chain from {driver[2]}")
            flops.append(instance)
            enable, enable_inversions = self.through_buffers(self.pin_net(instance, roles["test_scan_enable"]))
            if enable != ("port", scan_enable) or enable_inversions % 2:
                problems.append(f"{instance}/{roles['test_scan_enable']} is not driven by {scan_enable}")
            net = self.pin_net(instance, roles["test_scan_in"])
        flops.reverse()
        return flops, problems, inversions


# ---------------------------------------------------------------- Faults ------
def read_fault(path):
    expect = []
    operations = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("# expect:"):
                expect.append(line.partition(":")[2].strip())
            if not line or line.startswith("#"):
                continue
            operations.append(line.split())
    if not expect or not operations:
        sys.exit(f"fault {path}: needs an '# expect:' line and at least one operation")
    return expect, operations


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def plant_fault(netlist, tracer, chains, operations, path):
    """Copy of the netlist text with the fault's connections changed."""
    text = netlist.text
    edits = []

    def flop_at(chain, position):
        members = chains[int(chain)]["flops"]
        return members[int(position)]

    def reconnect(instance, pin, net):
        edits.append((instance, pin, net))

    for operation in operations:
        verb, args = operation[0], operation[1:]
        if verb == "swap_scan_inputs":
            chain, first, second = args
            a, b = flop_at(chain, first), flop_at(chain, second)
            roles = scan_pins(tracer.cells[netlist.instances[a]["cell"]])
            pin = roles["test_scan_in"]
            net_a = netlist.instances[a]["pins"][pin][0]
            net_b = netlist.instances[b]["pins"][pin][0]
            reconnect(a, pin, net_b)
            reconnect(b, pin, net_a)
        elif verb == "open_scan_input":
            chain, position = args
            a = flop_at(chain, position)
            roles = scan_pins(tracer.cells[netlist.instances[a]["cell"]])
            reconnect(a, roles["test_scan_in"], None)
        elif verb == "tie_clock_gate_test_enable":
            chain, position = args
            a = flop_at(chain, position)
            roles = scan_pins(tracer.cells[netlist.instances[a]["cell"]])
            _, _, gates = tracer.clock_source(a, roles["clock"])
            if not gates:
                sys.exit(f"fault {path}: flop {position} of chain {chain} has no clock gate")
            gate_roles = clock_gate_roles(tracer.cells[netlist.instances[gates[0]]["cell"]])
            reconnect(gates[0], gate_roles["clock_gate_test_pin"], "1'b0")
        else:
            sys.exit(f"fault {path}: unknown operation {verb}")

    for instance, pin, net in edits:
        written = verilog_name(instance) if instance.startswith("\\") else instance
        start = text.find(" " + written + " (")
        if start < 0:
            start = text.find(" " + written + "(")
        if start < 0:
            sys.exit(f"fault {path}: instance {instance} not found in the netlist text")
        end = text.index(";", start)
        body = text[start:end]
        pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\((?:[^()]*)\)")
        if not pattern.search(body):
            sys.exit(f"fault {path}: pin {pin} of {instance} not found")
        replacement = f".{pin}()" if net is None else f".{pin}({verilog_name(net)})"
        body = pattern.sub(lambda _: replacement, body, count=1)
        text = text[:start] + body + text[end:]
        print(f"fault: {instance}/{pin} -> {net if net else 'open'}")
    return text


# ---------------------------------------------------------------- Bench -------
def write_bench(path, netlist, settings, cycles, patterns, clocks, resets):
    ports = netlist.ports
    lines = ["// " + "-" * 77,
             "// scan_shift_tb.sv",
             "// Generated by scripts/scan_shift_sim.py; do not edit",
             "// " + "-" * 77,
             "",
             "`timescale 1ns/1ps",
             "",
             "module scan_shift_tb;",
             ""]
    for name, port in ports.items():
        width = f"[{port['span'][0]}:{port['span'][1]}] " if port["span"] else ""
        lines.append(f"  logic {width}{name};")
    lines.append("")
    chain_count = len(netlist.port_bits("scan_in"))
    for index in range(chain_count):
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN_{index} = {cycles}'b{bits};")
    lines += ["",
              f"  {netlist.module} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", "",
              "  initial begin"]
    for name, port in ports.items():
        if port["direction"] != "input":
            continue
        if name in clocks:
            value = "1'b0"
        elif name in resets:
            value = "1'b1"
        elif name in (settings["scan_enable_port"], "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    lines += [f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      #10;",
              "      $display(\"SHIFT %0d %b\", cycle, scan_out);"]
    for index in range(chain_count):
        lines.append(f"      scan_in[{index}] = PATTERN_{index}[cycle];")
    lines.append("      #10;")
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #20;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ---------------------------------------------------------------- Main flow ---
def write_netlist_from_odb(odb, target, build):
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\n"
                     "set removed {}\n"
                     "foreach master [[ord::get_db] getLibs] {\n"
                     "  foreach cell [$master getMasters] {\n"
                     "    if {[regexp {fill|decap|tap|antenna} [$cell getName]]} { lappend removed [$cell getName] }\n"
                     "  }\n"
                     "}\n"
                     f"write_verilog -remove_cells $removed {{{target}}}\n")
    log = os.path.join(build, "write_netlist.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(target):
        sys.exit(f"openroad could not write {target}; see {log}")


def expected_lengths(count, chains):
    length = math.ceil(count / chains) if chains else 0
    lengths = []
    for chain in range(chains):
        lengths.append(max(0, min(length, count - chain * length)))
    return lengths


def trace_design(netlist, tracer, scan_enable, chain_plan, expected=None):
    """Traced chains, a failure flag and the planned (clock, length) of each chain."""
    failed = False
    flops_by_clock = {}
    flop_clock = {}
    for flop in tracer.scan_flops():
        roles = scan_pins(tracer.cells[netlist.instances[flop]["cell"]])
        clock, inversions, _ = tracer.clock_source(flop, roles["clock"])
        flop_clock[flop] = (clock, inversions)
        flops_by_clock.setdefault(clock, []).append(flop)
    if not flop_clock:
        print("SCAN SHIFT FAIL: the netlist has no scan flop")
        return None, True, None
    if expected is None:
        expected = []
        for clock, count in chain_plan:
            expected += [(clock, length) for length in expected_lengths(len(flops_by_clock.get(clock, [])), count)]
    for clock, members in flops_by_clock.items():
        if clock not in dict(chain_plan):
            print(f"scan flops on no planned clock ({clock}): {len(members)}, e.g. {members[0]}")
            failed = True
    print("scan flops by clock: " + ", ".join(f"{clock} {len(members)}" for clock, members in flops_by_clock.items()))

    chains = []
    on_chain = set()
    for index, (clock, length) in enumerate(expected):
        flops, problems, inversions = tracer.trace_chain(index, scan_enable)
        clocks_seen = {flop_clock[flop] for flop in flops}
        if len(clocks_seen) > 1:
            problems.append("flops on several clocks: " + ", ".join(sorted(str(item) for item in clocks_seen)))
        elif flops and clocks_seen != {(clock, 0)}:
            problems.append(f"clocked by {next(iter(clocks_seen))}, planned {clock}")
        if len(flops) != length:
            problems.append(f"{len(flops)} flops traced, {length} planned")
        if inversions % 2:
            problems.append("inverting chain")
        if not flops:
            problems.append("no flops")
        on_chain.update(flops)
        chains.append({"flops": flops, "problems": problems, "clock": clock, "inversions": inversions})
    unchained = [flop for flop in flop_clock if flop not in on_chain]
    if unchained:
        print(f"scan flops on no chain: {len(unchained)}, e.g. {unchained[0]}")
        failed = True
    return chains, failed, expected


def run(args, fault_path=None):
    started = time.time()
    build = os.path.abspath(args.build if fault_path is None else
                            os.path.join(args.build, "faults", os.path.splitext(os.path.basename(fault_path))[0]))
    os.makedirs(build, exist_ok=True)
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    settings = read_settings(os.path.join(ROOT, args.settings))
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]

    # Netlist
    netlist_path = args.netlist
    if netlist_path is None:
        final = os.path.join(ROOT, "build/flow/final.v")
        if os.path.exists(final) and not args.from_odb:
            netlist_path = final
        else:
            odb = os.path.join(ROOT, args.odb)
            if not os.path.exists(odb):
                sys.exit(f"SCAN SHIFT FAIL: neither build/flow/final.v nor {args.odb} exists")
            netlist_path = os.path.join(os.path.abspath(args.build), "netlist.v")
            if not os.path.exists(netlist_path) or os.path.getmtime(netlist_path) < os.path.getmtime(odb):
                write_netlist_from_odb(odb, netlist_path, os.path.abspath(args.build))
    netlist_path = os.path.abspath(netlist_path)
    if not os.path.exists(netlist_path):
        print(f"SCAN SHIFT FAIL: no netlist {netlist_path}")
        return 1
    print(f"netlist: {os.path.relpath(netlist_path, ROOT)}")

    # Liberty
    kit = settings["kit_root"]
    libraries = [settings["cell_lib_slow"]] + [
        f"{kit}/sg13g2_sram/lib/{master}_{settings['macro_lib_slow']}.lib" for master in settings["macro_masters"].split()]
    cells = {}
    for library in libraries:
        cells.update(liberty_cells(parse_liberty(library)))

    netlist = Netlist(netlist_path)
    tracer = Tracer(netlist, cells)
    scan_enable = settings["scan_enable_port"]
    chain_plan = [("core_clk", int(settings["scan_chains_core"])), ("ring_clk", int(settings["scan_chains_ring"]))]
    chain_count = sum(count for _, count in chain_plan)
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        print("SCAN SHIFT FAIL: the netlist has no scan_in or scan_out port")
        return 1
    if len(netlist.port_bits("scan_out")) != chain_count:
        print(f"SCAN SHIFT FAIL: {len(netlist.port_bits('scan_out'))} scan outputs for {chain_count} planned chains")
        return 1

    # Chains, with lengths planned from the scan flops of each clock
    chains, failed, expected = trace_design(netlist, tracer, scan_enable, chain_plan)
    if chains is None:
        return 1

    if fault_path is not None:
        _, operations = read_fault(fault_path)
        text = plant_fault(netlist, tracer, chains, operations, fault_path)
        netlist_path = os.path.join(build, "netlist_fault.v")
        with open(netlist_path, "w") as handle:
            handle.write(text)
        netlist = Netlist(netlist_path)
        tracer = Tracer(netlist, cells)
        chains, failed, _ = trace_design(netlist, tracer, scan_enable, chain_plan, expected)
        if chains is None:
            return 1

    # Models
    used = sorted({instance["cell"] for instance in netlist.instances.values()})
    models = os.path.join(build, "cells.v")
    with open(models, "w") as handle:
        handle.write("// " + "-" * 77 + "\n// cells.v\n// Generated by scripts/scan_shift_sim.py from Liberty; do not edit\n"
                     "// " + "-" * 77 + "\n\n`timescale 1ns/1ps\n\n")
        for name in used:
            handle.write(cell_model(name, cells[name]))

    # Patterns and bench
    longest = max([len(chain["flops"]) for chain in chains] + [length for _, length in expected])
    cycles = 2 * longest + args.extra
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chain_count)]
    bench = os.path.join(build, "scan_shift_tb.sv")
    write_bench(bench, netlist, settings, cycles, patterns, clocks, resets)

    # Verilator
    objects = os.path.join(build, "obj_dir")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "-Mdir", objects, "-o", "scan_shift_tb",
               models, netlist_path, bench]
    compile_log = os.path.join(build, "verilator.log")
    compile_started = time.time()
    with open(compile_log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=build,
                                env={**os.environ, "OBJCACHE": ""})
    if result.returncode != 0:
        print(f"SCAN SHIFT FAIL: Verilator build failed; see {compile_log}")
        return 1
    compile_seconds = time.time() - compile_started
    simulate_started = time.time()
    simulation_log = os.path.join(build, "simulation.log")
    with open(simulation_log, "w") as handle:
        result = subprocess.run([os.path.join(objects, "scan_shift_tb"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{args.seed}"], stdout=handle, stderr=subprocess.STDOUT, cwd=build)
    simulate_seconds = time.time() - simulate_started
    outputs = {}
    done = False
    with open(simulation_log) as handle:
        for line in handle:
            match = re.match(r"SHIFT (\d+) ([01xz]+)$", line.strip())
            if match:
                bits = match.group(2)
                outputs[int(match.group(1))] = [bits[len(bits) - 1 - index] for index in range(len(bits))]
            elif line.strip() == "SHIFT DONE":
                done = True
    if result.returncode != 0 or not done or len(outputs) != cycles:
        print(f"SCAN SHIFT FAIL: simulation ended early; see {simulation_log}")
        return 1

    # Compare each output with its input delayed by the chain length
    for index, chain in enumerate(chains):
        _, planned = expected[index]
        length = len(chain["flops"]) if chain["flops"] else planned
        observed = [outputs[cycle][index] for cycle in range(cycles)]
        sent = [str(bit) for bit in patterns[index]]
        mismatches = [cycle for cycle in range(planned, cycles) if observed[cycle] != sent[cycle - planned]]
        problems = list(chain["problems"])
        if mismatches:
            delay = next((delay for delay in range(0, cycles // 2)
                          if all(observed[cycle] == sent[cycle - delay] for cycle in range(delay + 1, cycles))
                          and delay < cycles - args.extra // 2), None)
            found = f", the output matches the input {delay} cycles late" if delay is not None else ""
            problems.append(f"{len(mismatches)} of {cycles - planned} shifted bits wrong, first at cycle {mismatches[0]}{found}")
        verdict = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        print(f"CHAIN {index} {verdict} {chain['clock']} length {length} planned {planned}"
              + ("" if not problems else ": " + "; ".join(problems)))

    print(f"time: compile {compile_seconds:.0f} s, simulation {simulate_seconds:.1f} s, "
          f"{cycles} shift cycles, total {time.time() - started:.0f} s")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


def check_faults(args):
    faults = sorted(glob.glob(os.path.join(ROOT, "tests/faults/scan_*.scanfault")))
    if not faults:
        print("SCAN FAULTS FAIL: no tests/faults/scan_*.scanfault")
        return 1
    missed = 0
    for fault in faults:
        expect, _ = read_fault(fault)
        name = os.path.basename(fault)
        log = os.path.join(os.path.abspath(args.build), "faults", name.replace(".scanfault", ".log"))
        os.makedirs(os.path.dirname(log), exist_ok=True)
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--fault", fault, "--build", args.build,
                                 "--odb", args.odb, "--settings", args.settings, "--extra", str(args.extra),
                                 "--seed", str(args.seed), "--threads", str(args.threads)]
                                + (["--netlist", args.netlist] if args.netlist else []),
                                capture_output=True, text=True, cwd=ROOT)
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode == 0:
            print(f"fault missed: {name}")
            missed += 1
        elif not all(text in result.stdout for text in expect):
            print(f"fault misreported: {name} (wanted: {' / '.join(expect)}); see {log}")
            missed += 1
        else:
            print(f"fault caught: {name}: {' / '.join(expect)}")
    print("SCAN FAULTS FAIL" if missed else "SCAN FAULTS PASS")
    return 1 if missed else 0


def main():
    usage, _, options = __doc__.split("usage: ")[1].partition("\n\n")
    parser = argparse.ArgumentParser(usage=usage, description=options,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist")
    parser.add_argument("--odb", default="build/flow/place.odb")
    parser.add_argument("--from-odb", action="store_true")
    parser.add_argument("--build", default="build/dft/scan")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--fault")
    parser.add_argument("--check-faults", action="store_true")
    parser.add_argument("--extra", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.chdir(ROOT)
    if args.check_faults:
        return check_faults(args)
    return run(args, args.fault)


if __name__ == "__main__":
    sys.exit(main())
