#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  Scan chain trace and shift simulation of a netlist
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]
RESETS       = ["rst_n", "hresetn"]
HELD_HIGH    = ["scan_en", "scan_mode"]
PERIOD_NS    = 40
TIMEOUT_S    = 900

kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")

parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist and shift a pattern through them")
parser.add_argument("netlist", help="flat gate-level netlist without supplies")
parser.add_argument("--work", required=True, help="folder for the models, testbench and simulation")
parser.add_argument("--report", required=True, help="report file")
parser.add_argument("--liberty", default=os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
                    help="standard cell Liberty for pin roles and cell models")
parser.add_argument("--fault", choices=["skip", "reset"],
                    help="damage a copy of the netlist in the middle of chain 3 (skip: the next flop takes its scan "
                         "input from ahead of the victim, reset: the victim is held in reset)")
parser.add_argument("--spares", action="store_true",
                    help="leave out spare flops (spare_*) whose clock pin a tie cell holds")
options = parser.parse_args()
os.makedirs(options.work, exist_ok=True)
os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
started = time.time()


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


def parse_liberty_group(tokens, index):
    attributes = {}
    groups = []
    while tokens[index] != "}":
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            attributes[name] = tokens[index + 1].strip('"')
            index += 2
        elif tokens[index] == "(":
            arguments = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if tokens[index] == "{":
                body, index = parse_liberty_group(tokens, index + 1)
                groups.append((name, arguments, body))
        else:
            raise CheckError(f"Liberty: unexpected '{tokens[index]}' after '{name}'")
        if tokens[index] == ";":
            index += 1
    return {"attributes": attributes, "groups": groups}, index + 1


def subgroups(group, kind):
    return [(names, body) for name, names, body in group["groups"] if name == kind]


# Liberty precedence: inversion, then XOR, then AND, then OR
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"Liberty function '{text}': missing ')'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise CheckError(f"Liberty function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"Liberty function '{text}' not fully parsed")
    return tree


def verilog_expression(node):
    kind = node[0]
    if kind == "pin":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog_expression(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(node[1])} {operator} {verilog_expression(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def read_cells(path):
    text = open(path).read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\" and not token.startswith("/*")]
    if tokens[0] != "library":
        raise CheckError(f"{path} is not a Liberty library")
    library, _ = parse_liberty_group(tokens, tokens.index("{") + 1)

    cells = {}
    for (name,), body in subgroups(library, "cell"):
        cell = {"inputs": [], "outputs": {}, "inouts": [], "three_state": {}, "body": body}
        for (pin,), pin_body in subgroups(body, "pin"):
            attributes = pin_body["attributes"]
            if attributes.get("direction") == "input":
                cell["inputs"].append(pin)
            elif attributes.get("direction") == "output":
                function = attributes.get("function")
                cell["outputs"][pin] = parse_function(function) if function else None
                if "three_state" in attributes:
                    cell["three_state"][pin] = parse_function(attributes["three_state"])
            elif attributes.get("direction") == "inout":
                cell["inouts"].append(pin)

        # Buffers and inverters, found by their truth table
        cell["sense"] = None
        if len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
            function = next(iter(cell["outputs"].values()))
            if function is not None:
                table = [evaluate(function, {cell["inputs"][0]: value}) for value in (0, 1)]
                cell["sense"] = {(0, 1): 0, (1, 0): 1}.get(tuple(table))

        # Scan flops, found by their test cell
        cell["scan"] = None
        for _, test_body in subgroups(body, "test_cell"):
            roles = {}
            for (pin,), pin_body in subgroups(test_body, "pin"):
                roles.setdefault(pin_body["attributes"].get("signal_type"), []).append(pin)
            if "test_scan_in" in roles:
                clock = parse_function(subgroups(body, "ff")[0][1]["attributes"]["clocked_on"])
                inverted = clock[0] == "not"
                if inverted:
                    clock = clock[1]
                if clock[0] != "pin":
                    raise CheckError(f"{name}: clocked on {clock}, not on a pin")
                outputs = [(pin, 0) for pin in roles.get("test_scan_out", [])]
                outputs += [(pin, 1) for pin in roles.get("test_scan_out_inverted", [])]
                cell["scan"] = {"data": roles["test_scan_in"][0], "enable": roles["test_scan_enable"][0],
                                "outputs": outputs, "clock": (clock[1], int(inverted))}

        # Integrated clock gates pass the clock from their clock pin
        cell["gate"] = None
        if "clock_gating_integrated_cell" in body["attributes"]:
            roles = {}
            for (pin,), pin_body in subgroups(body, "pin"):
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                    if pin_body["attributes"].get(role) == "true":
                        roles[role] = pin
            cell["gate"] = {"style": body["attributes"]["clock_gating_integrated_cell"],
                            "clock": roles["clock_gate_clock_pin"], "enable": roles["clock_gate_enable_pin"],
                            "test": roles.get("clock_gate_test_pin"), "output": roles["clock_gate_out_pin"]}
            cell["outputs"][roles["clock_gate_out_pin"]] = None
        cells[name] = cell
    return cells


# -----------------------------------------------------------------------------
# Cell models from Liberty
# -----------------------------------------------------------------------------

def storage(names, attributes, edge):
    def expression(key):
        return verilog_expression(parse_function(attributes[key]))

    state = names[0]
    assign = "<=" if edge else "="
    levels = {"H": "1'b1", "L": "1'b0"}
    lines = [f"  reg {state};"]
    events = []
    branches = []
    for key in ("clear", "preset"):
        if key in attributes:
            lines.append(f"  wire {key} = {expression(key)};")
            events.append(f"posedge {key}")
    both = len(events) == 2
    if both:
        first = levels[attributes["clear_preset_var1"].strip('"')]
        second = levels[attributes["clear_preset_var2"].strip('"')]
        branches.append(f"if (clear & preset) {state} {assign} {first};")
    if len(names) > 1:
        inverse = f"(clear & preset) ? {second} : ~{state}" if both else f"~{state}"
        lines.append(f"  wire {names[1]} = {inverse};")
    if "clear" in attributes:
        branches.append(f"if (clear) {state} {assign} 1'b0;")
    if "preset" in attributes:
        branches.append(f"if (preset) {state} {assign} 1'b1;")
    if edge:
        lines.append(f"  wire clocked_on = {expression('clocked_on')};")
        lines.append(f"  always @({' or '.join(['posedge clocked_on'] + events)})")
        branches.append(f"{state} <= {expression('next_state')};")
    else:
        lines.append("  always @(*)")
        branches.append(f"if ({expression('enable')}) {state} = {expression('data_in')};")
    lines.append("    " + "\n    else ".join(branches))

    # Releasing one of clear and preset while the other holds raises no edge
    if edge and both:
        lines.append("  always @(negedge clear or negedge preset)")
        lines.append(f"    if (clear) {state} <= 1'b0;")
        lines.append(f"    else if (preset) {state} <= 1'b1;")
    return lines


# Flops update by nonblocking assignment, which takes effect only after the
# zero-delay clock tree has settled. A flop behind more clock buffers then
# still samples its neighbour's old value.
def cell_model(name, cell):
    body = cell["body"]
    pins = cell["inputs"] + list(cell["outputs"]) + cell["inouts"]
    lines = [f"module {name} ({', '.join(pins)});"]
    lines += [f"  input {pin};" for pin in cell["inputs"]]
    lines += [f"  output {pin};" for pin in cell["outputs"]]
    lines += [f"  inout {pin};" for pin in cell["inouts"]]

    gate = cell["gate"]
    if gate is not None:
        if not gate["style"].startswith("latch_posedge"):
            raise CheckError(f"{name}: no model for clock gate style {gate['style']}")
        enable = gate["enable"] if gate["test"] is None else f"{gate['enable']} | {gate['test']}"
        lines += ["  reg enabled;",
                  "  always @(*)",
                  f"    if (!{gate['clock']})",
                  f"      enabled = {enable};",
                  f"  assign {gate['output']} = {gate['clock']} & enabled;",
                  "endmodule"]
        return "\n".join(lines)

    for names, state in subgroups(body, "ff"):
        lines += storage(names, state["attributes"], True)
    for names, state in subgroups(body, "latch"):
        lines += storage(names, state["attributes"], False)

    for pin, function in cell["outputs"].items():
        if function is None:
            raise CheckError(f"{name}: output {pin} has no function")
        value = verilog_expression(function)
        if pin in cell["three_state"]:
            value = f"{verilog_expression(cell['three_state'][pin])} ? 1'bz : {value}"
        lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[().,;{}=:\[\]#]", re.S)


def label(net):
    return net.lstrip("\\")


# Escaped identifiers end at white space
def written(net):
    return net + " " if net.startswith("\\") else net


class Netlist:
    def __init__(self, text, cells):
        self.cells = cells
        self.instances = {}
        self.ports = []
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.unknown = set()
        self.tokens = [token for token in NETLIST_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.parse()
        del self.tokens
        self.scan_outputs = {port["net"] for port in self.ports if re.fullmatch(r"scan_out\[\d+\]", port["label"])}

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token}' near token {self.position}")
        return token

    def peek(self):
        return self.tokens[self.position]

    def name(self):
        token = self.take()
        if self.peek() == "[":
            selection = ""
            while not selection.endswith("]"):
                selection += self.take()
            token += selection
        return token

    # Bit indices of a declaration from left to right, None for a scalar
    def declared_bits(self):
        if self.peek() != "[":
            return [None]
        self.take("[")
        left = int(self.take())
        self.take(":")
        right = int(self.take())
        self.take("]")
        step = 1 if right >= left else -1
        return list(range(left, right + step, step))

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if self.peek() == ")":
            return []
        return [self.name()]

    def parse(self):
        self.take("module")
        self.module = self.take()
        header = []
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token in ("input", "output", "inout"):
                raise CheckError("netlist: ANSI port lists are not read")
            if token != ",":
                header.append(token)
        self.take(")")
        self.take(";")

        directions = {}
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                bits = self.declared_bits()
                while self.peek() != ";":
                    token = self.take()
                    if token != "," and keyword != "wire":
                        directions[token] = (keyword, bits)
                self.take(";")
            elif keyword == "assign":
                target = self.name()
                self.take("=")
                source = self.name()
                self.take(";")
                self.connect(f"assign {target}", "assign", {"A": source, "X": target})
            else:
                instance = self.take()
                if instance == "#":
                    raise CheckError(f"netlist: parameters on {keyword} are not read")
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.expression()
                    self.take(")")
                    pins[pin] = bits[0] if len(bits) == 1 else bits
                self.take(")")
                self.take(";")
                self.connect(instance, keyword, pins)
        if self.position != len(self.tokens):
            raise CheckError("netlist: more than one module, the netlist must be flat")

        for token in header:
            if token not in directions:
                raise CheckError(f"netlist: port {token} has no direction")
            direction, bits = directions[token]
            for bit in bits:
                net = token if bit is None else f"{token}[{bit}]"
                self.ports.append({"port": token, "net": net, "direction": direction, "vector": bit is not None,
                                   "label": label(net)})
                if direction == "input":
                    self.drivers[net].append(("port", net))

    def connect(self, instance, cell_name, pins):
        self.instances[instance] = (cell_name, pins)
        if cell_name == "assign":
            self.loads[pins["A"]].append((instance, "A"))
            self.drivers[pins["X"]].append((instance, "X"))
            return
        cell = self.cells.get(cell_name)
        if cell is None:
            self.unknown.add(cell_name)
            return
        for pin, net in pins.items():
            if isinstance(net, list):
                continue
            if pin in cell["inputs"]:
                self.loads[net].append((instance, pin))
            elif pin in cell["outputs"]:
                self.drivers[net].append((instance, pin))

    def port_net(self, label):
        for port in self.ports:
            if port["label"] == label:
                return port["net"]
        raise CheckError(f"netlist has no port {label}")

    def sense(self, instance):
        cell_name, _ = self.instances[instance]
        if cell_name == "assign":
            return 0
        return self.cells[cell_name]["sense"]

    def output_net(self, instance):
        cell_name, pins = self.instances[instance]
        if cell_name == "assign":
            return pins["X"]
        return pins.get(next(iter(self.cells[cell_name]["outputs"])))

    def input_net(self, instance):
        cell_name, pins = self.instances[instance]
        if cell_name == "assign":
            return pins["A"]
        return pins.get(self.cells[cell_name]["inputs"][0])

    def scan(self, instance):
        cell_name, _ = self.instances[instance]
        cell = self.cells.get(cell_name)
        return None if cell is None else cell["scan"]

    # Scan inputs and scan outputs reached from a net through buffers and
    # inverters, with the number of inversions
    def scan_loads(self, net, inversion):
        found = []
        pending = [(net, inversion)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs:
                found.append(("port", net, inversion))
            for instance, pin in self.loads[net]:
                scan = self.scan(instance)
                if scan is not None and pin == scan["data"]:
                    found.append(("flop", instance, inversion))
                elif self.sense(instance) is not None:
                    pending.append((self.output_net(instance), inversion ^ self.sense(instance)))
        return found

    # A spare flop is left unconnected, its clock pin on a tie cell and its
    # outputs unloaded
    def tied_spare(self, instance):
        if not label(instance).startswith("spare_"):
            return False
        cell_name, pins = self.instances[instance]
        cell = self.cells[cell_name]
        drivers = self.drivers[pins.get(cell["scan"]["clock"][0])]
        tied = len(drivers) == 1 and drivers[0][0] != "port" and self.instances[drivers[0][0]][0].startswith("sg13g2_tie")
        loaded = any(isinstance(pins.get(pin), str) and (self.loads[pins[pin]] or pins[pin] in self.scan_outputs)
                     for pin in cell["outputs"])
        return tied and not loaded

    # The port that drives a net through buffers, inverters and clock gates
    def source(self, net):
        inversion = 0
        for _ in range(200):
            if not isinstance(net, str):
                return None, "pin unconnected"
            drivers = self.drivers[net]
            if len(drivers) != 1:
                return None, f"net {label(net)} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "port":
                return pin, inversion
            cell_name, pins = self.instances[instance]
            cell = self.cells.get(cell_name, {})
            if self.sense(instance) is not None:
                inversion ^= self.sense(instance)
                net = self.input_net(instance)
            elif cell.get("gate") is not None:
                net = pins.get(cell["gate"]["clock"])
            else:
                return None, f"net {label(net)} comes from {cell_name} {label(instance)}"
        return None, f"net {label(net)} is behind more than 200 cells"


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def trace(netlist, problems):
    chains = []
    chained = set()
    for index, clock_name in enumerate(CHAIN_CLOCKS):
        chain = {"index": index, "expected": clock_name, "clock": "-", "flops": [], "inversion": 0, "complete": False}
        chains.append(chain)
        scan_out = netlist.port_net(f"scan_out[{index}]")
        starts = [(netlist.port_net(f"scan_in[{index}]"), 0)]
        after = f"scan_in[{index}]"
        clocks = set()
        while True:
            loads = [load for net, inversion in starts for load in netlist.scan_loads(net, inversion)]
            flops = [load for load in loads if load[0] == "flop"]
            ports = [load for load in loads if load[0] == "port"]
            if len(flops) + len(ports) == 0:
                problems.append(f"chain {index}: broken after {after}")
                break
            if len(flops) + len(ports) > 1:
                names = ", ".join(label(load[1]) for load in loads[:4])
                problems.append(f"chain {index}: {after} fans out to {len(loads)} scan inputs ({names})")
                break
            if ports:
                if ports[0][1] != scan_out:
                    problems.append(f"chain {index}: ends at {label(ports[0][1])}, not at scan_out[{index}]")
                    break
                chain["inversion"] = ports[0][2]
                chain["complete"] = True
                break

            _, instance, inversion = flops[0]
            if instance in chained:
                problems.append(f"chain {index}: {label(instance)} is reached twice")
                break
            chained.add(instance)
            chain["flops"].append(instance)
            after = label(instance)

            cell_name, pins = netlist.instances[instance]
            scan = netlist.cells[cell_name]["scan"]
            clock, clock_inversion = netlist.source(pins.get(scan["clock"][0]))
            if clock is None:
                problems.append(f"chain {index}: clock of {after} not traced, {clock_inversion}")
            else:
                clocks.add(("~" if clock_inversion ^ scan["clock"][1] else "") + label(clock))
            enable, enable_inversion = netlist.source(pins.get(scan["enable"]))
            if enable is None or label(enable) != "scan_en" or enable_inversion:
                problems.append(f"chain {index}: {scan['enable']} of {after} is not driven by scan_en")

            # Either scan output of a flop may continue the chain
            starts = []
            for pin, output_inversion in scan["outputs"]:
                if isinstance(pins.get(pin), str):
                    starts.append((pins[pin], inversion ^ output_inversion))

        chain["clock"] = ",".join(sorted(clocks)) or "-"
        if chain["complete"] and not chain["flops"]:
            problems.append(f"chain {index}: holds no flop")
        if chain["flops"] and chain["clock"] != clock_name:
            problems.append(f"chain {index}: flops on {chain['clock']}, expected {clock_name} alone")

    every = {instance for instance in netlist.instances if netlist.scan(instance) is not None}
    if options.spares:
        spares = {instance for instance in every if netlist.tied_spare(instance)}
        print(f"spare flops left out: {len(spares)}")
        every -= spares
    unchained = sorted(every - chained)
    for instance in unchained[:10]:
        problems.append(f"{label(instance)} is in no chain")
    return chains, unchained


# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

def connection_span(text, instance, pin):
    start = re.search(r"\s" + re.escape(written(instance)) + r"\s*\(", text)
    if start is None:
        raise CheckError(f"fault: instance {label(instance)} not found in the text")
    finish = text.index(";", start.end())
    match = re.compile(r"\.\s*" + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)").search(text, start.end(), finish)
    if match is None:
        raise CheckError(f"fault: {label(instance)} has no pin {pin}")
    return match.start(), match.end()


def damage(text, netlist, chains, kind):
    chain = chains[min(3, len(chains) - 1)]
    middle = len(chain["flops"]) // 2
    if not chain["complete"] or middle < 1:
        raise CheckError("fault: the chain to damage does not trace")
    victim = chain["flops"][middle]
    cell_name, pins = netlist.instances[victim]
    scan = netlist.cells[cell_name]["scan"]
    if kind == "skip":
        target = chain["flops"][middle + 1]
        source = pins[scan["data"]]
        start, end = connection_span(text, target, scan["data"])
        replacement = f".{scan['data']}({written(source)})"
        print(f"fault: {label(target)} takes its scan input from ahead of {label(victim)} in chain {chain['index']}")
    else:
        reset = "RESET_B"
        start, end = connection_span(text, victim, reset)
        replacement = f".{reset}(1'b0)"
        print(f"fault: {label(victim)} in chain {chain['index']} held in reset")
    return text[:start] + replacement + text[end:]


# -----------------------------------------------------------------------------
# Shift pattern
# -----------------------------------------------------------------------------

# PRBS-15, one seed per chain, so that two chains shorted together differ
def prbs(seed, length):
    state = seed & 0x7FFF or 1
    bits = []
    for _ in range(length):
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits


# A random block longer than the longest chain, then one rising edge that
# walks the whole chain, then a random tail
def pattern(index, longest):
    random = prbs(0x1D35 + 977 * index, 2 * longest + 64)
    walk = [0] * (longest + 8) + [1] * (longest + 8)
    return random[:longest + 64] + walk + random[longest + 64:]


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

def testbench(netlist, patterns, pattern_file):
    count = len(CHAIN_CLOCKS)
    cycles = len(patterns[0])
    lines = ["`timescale 1ns/1ps",
             "",
             "module scan_shift_tb;",
             "",
             "  reg clk = 1'b0;",
             "  reg hclk = 1'b0;",
             "  reg rst_n = 1'b0;",
             "  reg hresetn = 1'b0;",
             "  reg scan_en = 1'b1;",
             "  reg scan_mode = 1'b1;",
             f"  reg [{count - 1}:0] scan_in = {count}'d0;",
             f"  wire [{count - 1}:0] scan_out;",
             f"  reg [{count - 1}:0] stimulus [0:{cycles - 1}];",
             "  integer cycle;",
             "",
             f"  always #{PERIOD_NS // 2} clk = ~clk;",
             f"  always #{PERIOD_NS // 2} hclk = ~hclk;",
             "",
             "  initial begin",
             f"    $readmemb(\"{pattern_file}\", stimulus);",
             f"    #{PERIOD_NS * 2 + PERIOD_NS // 4};",
             "    rst_n = 1'b1;",
             "    hresetn = 1'b1;",
             f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
             "      @(negedge clk);",
             "      $display(\"S %b\", scan_out);",
             "      scan_in = stimulus[cycle];",
             "    end",
             "    $display(\"DONE\");",
             "    $finish;",
             "  end",
             ""]

    roles = {name: name for name in ["clk", "hclk"] + RESETS + HELD_HIGH}
    for index in range(count):
        roles[f"scan_in[{index}]"] = f"scan_in[{index}]"
        roles[f"scan_out[{index}]"] = f"scan_out[{index}]"
    for name in roles:
        netlist.port_net(name)

    connections = []
    by_port = defaultdict(list)
    for port in netlist.ports:
        by_port[port["port"]].append(port)
    for name, bits in by_port.items():
        signals = [roles.get(port["label"], "1'bx" if port["direction"] == "input" else None) for port in bits]
        if signals.count(None) == len(signals):
            connections.append(f"    .{written(name)}()")
        elif None in signals:
            raise CheckError(f"testbench: port {label(name)} has used and unused output bits")
        elif not bits[0]["vector"]:
            connections.append(f"    .{written(name)}({signals[0]})")
        else:
            connections.append(f"    .{written(name)}({{{', '.join(signals)}}})")
    lines.append(f"  {netlist.module} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

problems = []
chains = []
unchained = []
results = {}
try:
    cells = read_cells(options.liberty)
    text = open(options.netlist).read()
    netlist = Netlist(text, cells)
    netlist_path = options.netlist

    if options.fault:
        chains, _ = trace(netlist, [])
        text = damage(text, netlist, chains, options.fault)
        netlist_path = os.path.join(options.work, "damaged.v")
        with open(netlist_path, "w") as handle:
            handle.write(text)
        netlist = Netlist(text, cells)
    del text

    scan_in_ports = [port for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port["label"])]
    if len(scan_in_ports) != len(CHAIN_CLOCKS):
        raise CheckError(f"netlist has {len(scan_in_ports)} scan inputs, expected {len(CHAIN_CLOCKS)}")
    chains, unchained = trace(netlist, problems)
    print(f"traced {sum(len(chain['flops']) for chain in chains)} scan flops in {len(chains)} chains, "
          f"{len(unchained)} in no chain ({time.time() - started:.0f} s)")
    for chain in chains:
        if chain["inversion"]:
            print(f"chain {chain['index']} inverts its data")

    # Models for the kit cells in use, the kit's own models for the SRAMs
    models = []
    for cell_name in sorted({cell_name for cell_name, _ in netlist.instances.values()} - {"assign"}):
        if cell_name in cells:
            models.append(cell_model(cell_name, cells[cell_name]))
    macros = []
    for cell_name in sorted(netlist.unknown):
        model = os.path.join(kit, "sg13g2_sram", "verilog", cell_name + ".v")
        if not os.path.exists(model):
            raise CheckError(f"no model for cell {cell_name}")
        macros.append(model)
    if macros:
        macros.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    models_path = os.path.join(options.work, "cells.v")
    with open(models_path, "w") as handle:
        handle.write("\n\n".join(models) + "\n")

    longest = max(len(chain["flops"]) for chain in chains)
    patterns = [pattern(index, longest) for index in range(len(chains))]
    pattern_path = os.path.join(options.work, "pattern.mem")
    with open(pattern_path, "w") as handle:
        for cycle in range(len(patterns[0])):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    bench_path = os.path.join(options.work, "scan_shift_tb.v")
    with open(bench_path, "w") as handle:
        handle.write(testbench(netlist, patterns, os.path.abspath(pattern_path)))
    del netlist

    binary = os.path.join(options.work, "sim.vvp")
    compile_log = os.path.join(options.work, "compile.log")
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary,
                                 bench_path, models_path, netlist_path] + macros,
                                stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    if status != 0:
        raise CheckError(f"iverilog failed, see {compile_log}")
    print(f"compiled ({time.time() - started:.0f} s)")

    simulation = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=TIMEOUT_S)
    with open(os.path.join(options.work, "sim.log"), "w") as log:
        log.write(simulation.stdout + simulation.stderr)
    samples = [line[2:] for line in simulation.stdout.splitlines() if line.startswith("S ")]
    if simulation.returncode != 0 or "DONE" not in simulation.stdout or len(samples) != len(patterns[0]):
        raise CheckError(f"simulation stopped after {len(samples)} of {len(patterns[0])} cycles")
    print(f"simulated {len(samples)} cycles ({time.time() - started:.0f} s)")

    # Each scan output repeats its input delayed by the chain length
    for chain in chains:
        if not chain["complete"]:
            continue
        index = chain["index"]
        length = len(chain["flops"])
        compared = 0
        mismatches = []
        for cycle in range(length, len(samples)):
            seen = samples[cycle][len(chains) - 1 - index]
            expected = str(patterns[index][cycle - length] ^ chain["inversion"])
            compared += 1
            if seen != expected:
                mismatches.append(cycle)
        results[index] = (compared, len(mismatches))
        if mismatches:
            problems.append(f"chain {index}: {len(mismatches)} of {compared} bits differ, first in cycle {mismatches[0]}")
except CheckError as error:
    problems.append(str(error))
except Exception as error:
    problems.append(f"check could not run: {type(error).__name__}: {error}")

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

lines = [f"{'chain':<6} {'clock':<6} {'flops':>6} {'compared':>9} {'mismatches':>11}  result"]
failed = bool(problems)
for chain in chains:
    compared, mismatches = results.get(chain["index"], (0, "-"))
    good = chain["complete"] and chain["clock"] == chain["expected"] and mismatches == 0 and compared > 0
    good = good and not any(problem.startswith(f"chain {chain['index']}:") for problem in problems)
    failed = failed or not good
    lines.append(f"{chain['index']:<6} {chain['clock']:<6} {len(chain['flops']):>6} {compared:>9} {mismatches:>11}  "
                 f"{'PASS' if good else 'FAIL'}")
if len(chains) != len(CHAIN_CLOCKS):
    failed = True
lines.append(f"scan flops in no chain: {len(unchained)}")
lines += problems[:20]
if len(problems) > 20:
    lines.append(f"and {len(problems) - 20} more problems")
lines.append("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")

with open(options.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"run time {time.time() - started:.0f} s")
sys.exit(1 if failed else 0)
