#!/usr/bin/env python3
# =============================================================================
# power_ratios.py  Power at idle, half and full load, with ratios
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

IDLE_LIMIT = 0.15
HALF_LIMIT = 0.60
RUNS = ("workload", "half", "idle")
WINDOW_PREFIX = {"workload": "full", "half": "half", "idle": "idle"}
SCOPE = ("lazurite_tb", "dut", "u_netlist")

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
)]
SRAM_LIBS = {name: os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib") for name in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
)}
SUPPLY_VOLTS = 1.20

HERE = os.path.dirname(os.path.abspath(__file__))
GATE_MODEL = os.path.join(HERE, "power_gates.sv")
MACRO_MONITOR = "power_macros.sv"
ACTIVITY_MONITOR = os.path.join(HERE, "power_activity.sv")
SAMPLING_MAIN = os.path.join(HERE, "power_main.cpp")
REPORT_SCRIPT = os.path.join(HERE, "power_report.tcl")


class Failure(Exception):
    pass


class Checks:
    def __init__(self):
        self.rows = []

    def add(self, name, ok, detail):
        self.rows.append(("PASS" if ok else "FAIL", name, detail))
        return ok

    def passed(self):
        return bool(self.rows) and all(status == "PASS" for status, _, _ in self.rows)


def run_tool(command, log, timeout, cwd=None, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def plain_name(reference):
    return reference[1:].rstrip() if reference.startswith("\\") else reference


def verilog_name(reference):
    return reference + " " if reference.startswith("\\") else reference


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_.])", r"\\\1", name)


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.header = re.search(r"^\s*module\s+lazurite\s*\(", self.text, re.M)
        if self.header is None:
            raise Failure(f"{path} holds no module lazurite")
        end = self.text.find("endmodule", self.header.end())
        if end < 0:
            raise Failure(f"{path} has no endmodule after module lazurite")

        self.ports = {}
        self.instances = []
        self.nets = {}
        self.pins = {}
        self.connections = {}
        for statement in self.text[self.header.end():end].split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self.add_port(statement)
            elif keyword not in ("wire", "assign"):
                self.add_instance(statement)
        if not self.ports or not self.instances:
            raise Failure(f"{path}: no ports or no cells found")

        for port in self.ports.values():
            for reference in port["bits"].values():
                if reference in self.connections:
                    self.connections[reference] += 1

    def add_port(self, statement):
        match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*",
                             statement + " ")
        if match is None:
            raise Failure(f"unparsed port declaration: {statement[:80]}")
        direction, high, low, reference = match.groups()
        name = plain_name(reference)
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if high is not None:
            port = self.ports.setdefault(name, {"direction": direction, "bits": {}, "split": False})
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                port["bits"][bit] = f"{name}[{bit}]"
        elif bus and reference.startswith("\\"):
            port = self.ports.setdefault(bus.group(1), {"direction": direction, "bits": {}, "split": True})
            port["bits"][int(bus.group(2))] = reference
        else:
            self.ports[name] = {"direction": direction, "bits": {None: name}, "split": False}

    def add_instance(self, statement):
        match = re.fullmatch(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)", statement, re.S)
        if match is None:
            raise Failure(f"unparsed netlist statement: {statement[:80]}")
        cell, reference, body = match.groups()
        name = plain_name(reference.strip())
        pins = []
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            if connection.startswith("{"):
                parts = [part.strip() for part in connection.strip("{}").split(",")]
                for position, part in enumerate(parts):
                    pins.append((f"{pin}[{len(parts) - 1 - position}]", part))
            elif connection:
                pins.append((pin, connection))
        for pin, connection in pins:
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", connection):
                continue
            self.nets.setdefault(connection, len(self.nets))
            self.pins[f"{name}/{pin}"] = connection
            self.connections[connection] = self.connections.get(connection, 0) + 1
        self.instances.append((cell, name, pins))

    def port_bits(self):
        for name, port in self.ports.items():
            for bit, reference in sorted(port["bits"].items(), key=lambda item: -1 if item[0] is None else item[0]):
                yield (name if bit is None else f"{name}[{bit}]"), reference


def write_simulation_files(netlist, work):
    text = netlist.text
    start, end = netlist.header.span()
    with open(os.path.join(work, "netlist.v"), "w") as handle:
        handle.write(text[:start] + text[start:end].replace("lazurite", "lazurite_netlist", 1) + text[end:])

    # The bench connects buses, and the netlist has one port per bit
    lines = ["module lazurite ("]
    lines.append(",\n".join(f"  {name}" for name in netlist.ports))
    lines.append(");")
    connections = []
    for name, port in netlist.ports.items():
        bits = port["bits"]
        if list(bits) == [None]:
            lines.append(f"  {port['direction']} {name};")
        else:
            lines.append(f"  {port['direction']} [{max(bits)}:{min(bits)}] {name};")
        if port["split"]:
            connections += [f"    .{verilog_name(reference)}({name}[{bit}])" for bit, reference in sorted(bits.items())]
        else:
            connections.append(f"    .{name}({name})")
    lines.append("  lazurite_netlist u_netlist (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(os.path.join(work, "wrapper.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Net list of the activity monitor, lowest bit last in the concatenation
    prefix = ".".join(SCOPE) + "."
    terms = [prefix + verilog_name(name) for name in sorted(netlist.nets, key=netlist.nets.get, reverse=True)]
    with open(os.path.join(work, "power_width.svh"), "w") as handle:
        handle.write(f"localparam int WIDTH = {len(netlist.nets)};\n")
    with open(os.path.join(work, "power_nets.svh"), "w") as handle:
        handle.write(",\n".join(terms) + "\n")


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def build_simulator(arguments, work, root, bench_files, bench_top, cells):
    generated = [cells] + [os.path.join(work, name) for name in
                           ("netlist.v", "wrapper.v", "power_width.svh", "power_nets.svh", MACRO_MONITOR)]
    fixed = [GATE_MODEL] + SRAM_MODELS + bench_files + [ACTIVITY_MONITOR, SAMPLING_MAIN]
    flags = ["--cc", "--exe", "--build", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", bench_top, "+define+FUNCTIONAL"]

    # Runs with the same sources share one build
    key = hashlib.sha256()
    key.update(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.encode())
    key.update(" ".join(flags).encode())
    for source in generated + fixed:
        key.update(open(source, "rb").read())
    simulator = os.path.join(arguments.out, "sim-" + key.hexdigest()[:16])
    binary = os.path.join(simulator, "lazurite_power")
    if os.path.isfile(binary):
        return binary

    staging = f"{simulator}.{os.getpid()}"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    copies = [shutil.copy(source, staging) for source in generated]
    sources = [copy for copy in copies if not copy.endswith(".svh")] + fixed
    try:
        run_tool(["verilator"] + flags + [f"+incdir+{staging}", "-j", str(arguments.jobs), "-Mdir", staging,
                                          "-o", "lazurite_power"] + sources,
                 os.path.join(work, "verilator.log"), 3600, cwd=root)
    except Failure:
        shutil.rmtree(staging, ignore_errors=True)
        raise
    try:
        os.rename(staging, simulator)
    except OSError:
        shutil.rmtree(staging, ignore_errors=True)
    for entry in os.listdir(arguments.out):
        stale = os.path.join(arguments.out, entry)
        if entry.startswith("sim-") and "." not in entry and stale != simulator:
            shutil.rmtree(stale, ignore_errors=True)
    return binary


def bench_result(log, run):
    text = open(log).read()
    prefix = WINDOW_PREFIX[run]
    start = re.findall(rf"^FIGURE {prefix}_start_ns (\S+)", text, re.M)
    end = re.findall(rf"^FIGURE {prefix}_end_ns (\S+)", text, re.M)
    passed = "BENCH PASS" in text and "BENCH FAIL" not in text and not re.search(r"^(ERROR|%Error)", text, re.M)
    window = (start[0], end[0]) if len(start) == 1 and len(end) == 1 else None
    return passed, window


def simulate(binary, run, period, work, root):
    plusargs = [f"+test={run}", f"+period_ns={period}"]

    # First run for the window
    window_log = os.path.join(work, f"{run}_window.log")
    run_tool([binary] + plusargs, window_log, 900, cwd=root)
    first_passed, window = bench_result(window_log, run)
    if window is None:
        return {"passed": False, "detail": f"no single {WINDOW_PREFIX[run]} window in {window_log}"}

    # Second run counts inside the window
    counts = os.path.join(work, f"{run}_counts.txt")
    macro_counts = os.path.join(work, f"{run}_macro_counts.txt")
    count_log = os.path.join(work, f"{run}_count.log")
    run_tool([binary] + plusargs + [f"+power_start_ns={window[0]}", f"+power_end_ns={window[1]}",
                                    f"+power_counts={counts}", f"+power_macro_counts={macro_counts}"],
             count_log, 900, cwd=root)
    second_passed, second_window = bench_result(count_log, run)

    passed = first_passed and second_passed and second_window == window
    detail = f"window {window[0]} to {window[1]} ns"
    if not passed:
        detail += f", BENCH PASS {first_passed} and {second_passed}, second window {second_window}"
    return {"passed": passed, "window": window, "counts": counts, "macro_counts": macro_counts, "detail": detail}


# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

def read_counts(path, width):
    lines = open(path).read().split("\n") if os.path.isfile(path) else [""]
    match = re.fullmatch(r"duration_ps (\d+)", lines[0])
    rows = [line.split() for line in lines[1:] if line]
    if match is None or len(rows) != width or any(len(row) != 2 for row in rows):
        raise Failure(f"{path} is incomplete: {len(rows)} of {width} nets")
    return int(match.group(1)), [(int(toggles), int(high)) for toggles, high in rows]


def write_saif(netlist, duration, activity, path):
    def entry(name, connection):
        if connection in netlist.nets:
            toggles, high = activity[netlist.nets[connection]]
        else:
            toggles, high = 0, duration if connection.endswith("1") else 0
        return f"({saif_name(name)} (T0 {duration - high}) (T1 {high}) (TC {toggles}))"

    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "lazurite")',
             '(PROGRAM_NAME "power_ratios.py")', '(DIVIDER / )', '(TIMESCALE 1 ps)', f'(DURATION {duration})']
    lines += [f"(INSTANCE {scope}" for scope in SCOPE]
    lines.append("(NET")
    lines += [entry(name, reference) for name, reference in netlist.port_bits() if reference in netlist.nets]
    lines.append(")")
    for _, name, pins in netlist.instances:
        if pins:
            lines.append(f"(INSTANCE {saif_name(name)} (NET")
            lines += [entry(pin, connection) for pin, connection in pins]
            lines.append("))")
    lines += [")"] * (len(SCOPE) + 1)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

def standard_cell_power(results, run):
    design = json.load(open(os.path.join(results, f"{run}_design.json")))
    macros = json.load(open(os.path.join(results, f"{run}_macros.json")))
    power = {}
    for component in ("internal", "switching", "leakage", "total"):
        power[component] = float(design["Total"][component]) - sum(float(macro[component]) for macro in macros)
    return power, len(macros)


def unextracted_nets(netlist, report):
    # Sections of unannotated and of partially unannotated drivers
    announced = 0
    names = []
    for line in open(report).read().split("\n"):
        found = re.fullmatch(r"Found (\d+) (partially )?unannotated drivers\.", line.strip())
        if found:
            announced += int(found.group(1))
        elif line.startswith(" ") and line.strip():
            names.append(line.strip().replace("\\", ""))
        elif line.strip():
            raise Failure(f"{report}: unparsed line {line[:80]}")
    if len(names) != announced:
        raise Failure(f"{report}: {announced} drivers announced, {len(names)} listed")

    # Drivers without a load (unconnected outputs, unused inputs) have no wire to extract
    ports = dict(netlist.port_bits())
    missing = []
    for name in names:
        reference = netlist.pins.get(name) or ports.get(name)
        if reference is not None and netlist.connections.get(reference, 0) >= 2:
            missing.append(name)
    return missing


# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------

def liberty_tree(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:]|[^\s{}();:"]+', text)
    root = {"type": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "}":
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
        elif token == ";":
            position += 1
        elif following == ":" and position + 2 < len(tokens):
            stack[-1]["attributes"][token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(" and ")" in tokens[position:]:
            close = tokens.index(")", position)
            arguments = [argument.strip('"') for argument in tokens[position + 2:close]]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"type": token, "name": " ".join(arguments), "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1]["attributes"][token] = arguments
                position = close + 1
        else:
            raise Failure(f"{path}: unparsed Liberty near {' '.join(tokens[position:position + 4])}")
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


def bit_names(name):
    name = name.replace(" ", "")
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if bus is None:
        return [name]
    high, low = int(bus.group(2)), int(bus.group(3))
    return [f"{bus.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def condition(expression, path):
    if not re.fullmatch(r"[\w\s!&|()]*", expression):
        raise Failure(f"{path}: unsupported when condition {expression}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return names, compile(code.strip() or "True", path, "eval")


def table_values(group, kind, path):
    tables = [child for child in group["groups"] if child["type"] == kind]
    if len(tables) != 1:
        raise Failure(f"{path}: internal_power with {len(tables)} {kind} tables")
    values = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?",
                                                   " ".join(tables[0]["attributes"].get("values", [])))]
    if not values:
        raise Failure(f"{path}: {kind} without values")
    return values


class SramModel:
    def __init__(self, cell, path):
        library = liberty_tree(path)["groups"]
        if len(library) != 1 or library[0]["type"] != "library":
            raise Failure(f"{path}: no single library group")
        attributes = library[0]["attributes"]
        load_unit = ",".join(attributes.get("capacitive_load_unit", [])).replace(" ", "").lower()
        if load_unit != "1,pf" or attributes.get("voltage_unit") != "1V":
            raise Failure(f"{path}: energies are read as pJ, which needs 1 pF and 1 V units")
        leakage_unit = {"1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}.get(attributes.get("leakage_power_unit"))
        cells = [group for group in library[0]["groups"] if group["type"] == "cell" and group["name"] == cell]
        if len(cells) != 1 or leakage_unit is None or "cell_leakage_power" not in cells[0]["attributes"]:
            raise Failure(f"{path}: no cell {cell} with its leakage")
        self.leakage = float(cells[0]["attributes"]["cell_leakage_power"]) * leakage_unit

        pins = []
        pending = list(cells[0]["groups"])
        while pending:
            group = pending.pop()
            if group["type"] == "pin":
                pins.append(group)
            pending += group["groups"]

        # Clock pins take an energy per edge for each state of the pins in
        # their when conditions. Other pins take the mean of rise and fall in
        # their costlier state, since their toggles alternate.
        self.clocks = {}
        self.pin_energy = {}
        for pin in pins:
            powers = [group for group in pin["groups"] if group["type"] == "internal_power"]
            if not powers:
                continue
            if pin["attributes"].get("clock") == "true":
                conditions = [condition(group["attributes"].get("when", ""), path) for group in powers]
                state_pins = sorted({name for names, _ in conditions for name in names})
                rise = [0.0] * 2 ** len(state_pins)
                fall = [0.0] * 2 ** len(state_pins)
                for state in range(2 ** len(state_pins)):
                    values = {name: bool(state >> index & 1) for index, name in enumerate(state_pins)}
                    for group, (_, code) in zip(powers, conditions):
                        if eval(code, {"__builtins__": {}}, values):
                            rise[state] += max(table_values(group, "rise_power", path))
                            fall[state] += max(table_values(group, "fall_power", path))
                for name in bit_names(pin["name"]):
                    self.clocks[name] = (state_pins, rise, fall)
            else:
                energy = max((max(table_values(group, "rise_power", path))
                              + max(table_values(group, "fall_power", path))) / 2 for group in powers)
                for name in bit_names(pin["name"]):
                    self.pin_energy[name] = energy
        if not self.clocks:
            raise Failure(f"{path}: no clock pin with internal power")


def macro_clocks(netlist, models):
    entries = []
    for cell, name, pins in netlist.instances:
        if cell not in models:
            continue
        connections = dict(pins)
        for clock, (state_pins, _, _) in sorted(models[cell].clocks.items()):
            if connections.get(clock) not in netlist.nets:
                continue
            unconnected = [pin for pin in state_pins if pin not in connections]
            if unconnected:
                raise Failure(f"{name}: {' '.join(unconnected)} not connected")
            entries.append((name, cell, clock, [connections[pin] for pin in state_pins]))
    return entries


# report_power takes the SRAM's when conditions from each pin's duty as if the
# pins were independent, which undercounts accesses because the enables rise
# together. The states are therefore counted at every clock edge instead.
def write_macro_monitor(netlist, entries, work):
    prefix = ".".join(SCOPE) + "."

    def reference(connection):
        return prefix + verilog_name(connection) if connection in netlist.nets else connection

    width = max(len(states) for _, _, _, states in entries)
    lines = ["`timescale 1ps / 1ps", "", "module power_macros;", "",
             f"  localparam int ENTRIES = {len(entries)};", f"  localparam int STATES  = {2 ** width};", "",
             "  longint rise_count [ENTRIES][STATES];", "  longint fall_count [ENTRIES][STATES];",
             "  logic   counting = 1'b0;", ""]
    for index, (name, _, clock, states) in enumerate(entries):
        clock_net = reference(dict(next(pins for _, instance, pins in netlist.instances if instance == name))[clock])
        state = "{" + ", ".join(reference(connection) for connection in reversed(states)) + "}"
        lines.append(f"  always @(posedge {clock_net}) if (counting) rise_count[{index}][{state}]++;")
        lines.append(f"  always @(negedge {clock_net}) if (counting) fall_count[{index}][{state}]++;")
    lines += ["",
              "  initial begin",
              "    real   start_ns;",
              "    real   end_ns;",
              "    string file_name;",
              "    int    file;",
              "",
              '    if ($value$plusargs("power_start_ns=%f", start_ns) &&',
              '        $value$plusargs("power_end_ns=%f", end_ns) &&',
              '        $value$plusargs("power_macro_counts=%s", file_name)) begin',
              "      #(start_ns * 1000.0);",
              "      counting = 1'b1;",
              "      #((end_ns - start_ns) * 1000.0);",
              "      counting = 1'b0;",
              "",
              '      file = $fopen(file_name, "w");',
              "      for (int entry = 0; entry < ENTRIES; entry++) begin",
              '        $fwrite(file, "%0d rise", entry);',
              "        for (int state = 0; state < STATES; state++)",
              '          $fwrite(file, " %0d", rise_count[entry][state]);',
              '        $fwrite(file, " fall");',
              "        for (int state = 0; state < STATES; state++)",
              '          $fwrite(file, " %0d", fall_count[entry][state]);',
              '        $fwrite(file, "\\n");',
              "      end",
              "      $fclose(file);",
              "    end",
              "  end",
              "",
              "endmodule",
              "",
              "bind lazurite_tb power_macros u_power_macros ();"]
    with open(os.path.join(work, MACRO_MONITOR), "w") as handle:
        handle.write("// Generated by scripts/power_ratios.py\n" + "\n".join(lines) + "\n")


def read_macro_counts(path, entries):
    states = None
    counts = []
    lines = open(path).read().split("\n") if os.path.isfile(path) else []
    for index, line in enumerate(line for line in lines if line):
        match = re.fullmatch(r"(\d+) rise((?: \d+)+) fall((?: \d+)+)", line)
        if match is None or int(match.group(1)) != index:
            raise Failure(f"{path}: unparsed line {line[:80]}")
        rise, fall = ([int(value) for value in match.group(group).split()] for group in (2, 3))
        if len(rise) != len(fall) or states not in (None, len(rise)):
            raise Failure(f"{path}: uneven state counts in line {index}")
        states = len(rise)
        counts.append((rise, fall))
    if len(counts) != len(entries):
        raise Failure(f"{path}: {len(counts)} of {len(entries)} macro clocks counted")
    return counts


def read_macro_outputs(path, netlist):
    capacitance = {}
    for line in open(path):
        field = line.split()
        if len(field) != 2 or field[0] not in netlist.pins or not re.fullmatch(r"[-+.\deE]+", field[1]):
            raise Failure(f"{path}: unparsed or unknown pin in {line.strip()[:80]}")
        capacitance[field[0]] = float(field[1])
    if not capacitance:
        raise Failure(f"{path}: no macro output")
    return capacitance


def macro_power(netlist, models, entries, counts, duration, activity, capacitance):
    def toggles(connection):
        return activity[netlist.nets[connection]][0] if connection in netlist.nets else 0

    energy = {}
    for cell, name, pins in netlist.instances:
        if cell in models:
            pin_energy = sum(toggles(connection) * models[cell].pin_energy[pin] for pin, connection in pins
                             if pin in models[cell].pin_energy)
            energy[name] = {"accesses": 0.0, "pins": pin_energy * 1e-12,
                            "leakage": models[cell].leakage * duration * 1e-12, "read_data": 0.0}

    for (name, cell, clock, _), (rise, fall) in zip(entries, counts):
        _, rise_energy, fall_energy = models[cell].clocks[clock]
        edges = toggles(netlist.pins[f"{name}/{clock}"])
        if abs(sum(rise) - edges / 2) > 2 or abs(sum(fall) - edges / 2) > 2:
            raise Failure(f"{name}/{clock}: {sum(rise)} rising and {sum(fall)} falling edges counted, "
                          f"{edges} toggles in the activity")
        energy[name]["accesses"] += sum(count * value for count, value in zip(rise, rise_energy)) * 1e-12
        energy[name]["accesses"] += sum(count * value for count, value in zip(fall, fall_energy)) * 1e-12

    # Read-data nets lose their driver in power_report.tcl, so their wiring is added here
    for pin, farads in capacitance.items():
        name = pin.split("/")[0]
        if name not in energy:
            raise Failure(f"macro output {pin} on no SRAM instance")
        energy[name]["read_data"] += 0.5 * farads * SUPPLY_VOLTS ** 2 * toggles(netlist.pins[pin])

    seconds = duration * 1e-12
    power = {}
    for name, parts in energy.items():
        power[name] = {part: value / seconds for part, value in parts.items()}
        power[name]["total"] = sum(power[name].values())
    return power


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def write_report(path, arguments, checks, table, macros, times, notes):
    lines = ["Idle and half-load power as shares of full load", ""]
    lines.append(f"Netlist      {arguments.netlist}")
    lines.append(f"Database     {arguments.database}")
    lines.append(f"Parasitics   {arguments.spef or ('placement estimate' if arguments.estimate else 'none')}")
    lines.append("Corner       typical, 1.20 V, 25 C, sg13g2_stdcell_typ_1p20V_25C.lib")
    lines.append("Sums         standard cells, clock tree and clock gates included, SRAM macros left out")
    lines += notes
    lines.append("")
    if table:
        lines.append("Standard cells")
        lines.append("")
        lines.append(f"{'Run':<10}{'Window (ns)':<24}{'Internal (mW)':>15}{'Switching (mW)':>16}"
                     f"{'Leakage (mW)':>14}{'Total (mW)':>12}{'Share':>9}")
        for run, window, power, share in table:
            lines.append(f"{run:<10}{window:<24}{power['internal'] * 1e3:>15.4f}{power['switching'] * 1e3:>16.4f}"
                         f"{power['leakage'] * 1e3:>14.5f}{power['total'] * 1e3:>12.4f}{share:>9.4f}")
        lines.append("")
    if macros:
        lines.append("SRAM macros, estimate")
        lines.append("")
        lines.append("Accesses are the Liberty's clock-pin energies for the enable states counted at every")
        lines.append("clock edge in the simulation. Pins take the mean Liberty rise and fall energy of their")
        lines.append("costlier state per toggle, and the read-data wiring 0.5 C V^2 per toggle on the SPEF.")
        lines.append("STA is report_power on the same Liberty, which multiplies the enable duties as if they")
        lines.append("were independent.")
        lines.append("")
        lines.append(f"{'Run':<10}{'Macro':<9}{'Accesses (mW)':>15}{'Pins (mW)':>11}{'Leakage (mW)':>14}"
                     f"{'Read data (mW)':>16}{'Total (mW)':>12}{'STA (mW)':>10}")
        for run, estimate, sta, _ in macros:
            for name in sorted(estimate):
                part = estimate[name]
                lines.append(f"{run:<10}{name.split('.')[-2]:<9}{part['accesses'] * 1e3:>15.4f}"
                             f"{part['pins'] * 1e3:>11.4f}{part['leakage'] * 1e3:>14.5f}"
                             f"{part['read_data'] * 1e3:>16.4f}{part['total'] * 1e3:>12.4f}{sta[name] * 1e3:>10.4f}")
        lines.append("")
        lines.append(f"{'Run':<10}{'Cells (mW)':>12}{'Macros (mW)':>13}{'Block (mW)':>12}{'Macro share':>13}"
                     f"{'Macros, STA (mW)':>18}")
        for run, estimate, sta, cells in macros:
            macro_total = sum(part["total"] for part in estimate.values())
            lines.append(f"{run:<10}{cells * 1e3:>12.4f}{macro_total * 1e3:>13.4f}{(cells + macro_total) * 1e3:>12.4f}"
                         f"{macro_total / (cells + macro_total):>13.4f}{sum(sta.values()) * 1e3:>18.4f}")
        lines.append("")
    if times:
        lines.append("Step             Time (s)")
        lines += [f"{step:<17}{seconds:>8.0f}" for step, seconds in times]
        lines.append("")
    lines += [f"{status}  {name:<20} {detail}" for status, name, detail in checks.rows]
    lines.append("POWER RATIOS PASS" if checks.passed() else "POWER RATIOS FAIL")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(text, end="")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def measure(arguments, work, checks, table, macros, times, notes):
    root = os.getcwd()
    design = json.load(open(os.path.join(root, arguments.design)))
    period = design["clocks"][0]["period_ns"]
    bench_files = [os.path.join(root, name) for name in design["bench"]["files"]]
    bench_top = design["bench"]["top"]

    # Inputs
    inputs = [arguments.netlist, arguments.database, CELL_LIB] + SRAM_MODELS + list(SRAM_LIBS.values()) + bench_files
    if arguments.spef:
        inputs.append(arguments.spef)
    missing = [name for name in inputs if not os.path.isfile(name)]
    checks.add("inputs", not missing, "missing " + " ".join(missing) if missing else "all present")
    checks.add("parasitics_source", bool(arguments.spef),
               f"SPEF {arguments.spef}" if arguments.spef else "no SPEF, placement estimate (--estimate)")
    if missing:
        raise Failure("inputs missing")

    # Netlist, wrapper and monitor net list
    started = time.time()
    netlist = Netlist(arguments.netlist)
    write_simulation_files(netlist, work)
    cell_types = {cell for cell, _, _ in netlist.instances}
    notes.append(f"Cells        {len(netlist.instances)} instances of {len(cell_types)} types, "
                 f"{len(netlist.nets)} nets counted")

    # Edge counters on the SRAM clocks
    sram_types = {cell for cell in cell_types if cell.startswith("RM_IHPSG13")}
    if not sram_types <= set(SRAM_LIBS):
        raise Failure("no Liberty for " + " ".join(sorted(sram_types - set(SRAM_LIBS))))
    models = {cell: SramModel(cell, SRAM_LIBS[cell]) for cell in sorted(sram_types)}
    entries = macro_clocks(netlist, models)
    if not entries:
        raise Failure("no SRAM clock pin on a net")
    write_macro_monitor(netlist, entries, work)

    # Cell models from the typical Liberty, plus the clock gate
    cells = os.path.join(work, "cells.v")
    run_tool(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells}"],
             os.path.join(work, "cells.log"), 600, env=dict(os.environ, TMPDIR="/tmp"))
    modeled = set()
    for model in [cells, GATE_MODEL] + SRAM_MODELS:
        modeled |= set(re.findall(r"^\s*module\s+(\w+)", open(model).read(), re.M))
    unmodeled = sorted(cell_types - modeled)
    checks.add("cell_models", not unmodeled,
               "no model for " + " ".join(unmodeled) if unmodeled else f"{len(cell_types)} cell types modeled")
    if unmodeled:
        raise Failure("cells without simulation model")
    times.append(("prepare", time.time() - started))

    started = time.time()
    binary = build_simulator(arguments, work, root, bench_files, bench_top, cells)
    times.append(("compile", time.time() - started))

    # Bench runs on the netlist
    started = time.time()
    with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, len(RUNS)))) as pool:
        futures = {run: pool.submit(simulate, binary, run, period, work, root) for run in RUNS}
        runs = {run: future.result() for run, future in futures.items()}
    for run in RUNS:
        checks.add(f"bench_{run}", runs[run]["passed"], runs[run]["detail"])
    if not all(runs[run]["passed"] for run in RUNS):
        raise Failure("a bench run failed on the netlist")
    times.append(("simulate", time.time() - started))

    # Activity files
    started = time.time()
    counted = {}
    for run in RUNS:
        duration, activity = read_counts(runs[run]["counts"], len(netlist.nets))
        start, end = (float(value) for value in runs[run]["window"])
        checks.add(f"window_{run}", duration > 0 and abs(duration - round((end - start) * 1000)) <= 1,
                   f"{duration} ps counted")
        write_saif(netlist, duration, activity, os.path.join(work, f"{run}.saif"))
        counted[run] = (duration, activity)
    analysed = {run: run for run in RUNS}
    if arguments.fault:
        analysed["idle"] = "workload"
        notes.append("Fault        the idle window is analysed with the activity of the workload window")
    times.append(("activity", time.time() - started))

    # Power at the typical corner
    started = time.time()
    results = os.path.join(work, "power")
    environment = dict(os.environ, POWER_DATABASE=os.path.abspath(arguments.database),
                       POWER_SPEF=os.path.abspath(arguments.spef) if arguments.spef else "",
                       POWER_RESULTS=os.path.abspath(results),
                       POWER_ACTIVITY=" ".join(f"{run} {os.path.abspath(os.path.join(work, analysed[run]))}.saif"
                                               for run in RUNS))
    run_tool(["openroad", "-exit", "-no_init", "-threads", str(arguments.jobs), REPORT_SCRIPT],
             os.path.join(work, "openroad.log"), 3600, cwd=root, env=environment)
    times.append(("power", time.time() - started))

    summary = {}
    for line in open(os.path.join(results, "summary.txt")):
        field = line.split()
        summary.setdefault(field[0], []).append(field[1:])

    netlist_macros = sorted(name for cell, name, _ in netlist.instances if cell.startswith("RM_IHPSG13"))
    database_macros = sorted(summary["macros"][0][1:])
    checks.add("macros_excluded", netlist_macros == database_macros and len(netlist_macros) > 0,
               f"{len(database_macros)} macros: " + " ".join(database_macros))

    if arguments.spef:
        missing = unextracted_nets(netlist, os.path.join(results, "parasitics.txt"))
        checks.add("parasitics", not missing,
                   f"{len(missing)} loaded nets without parasitics " + " ".join(missing[:10]))

    # Every connected pin carries simulated activity, or a clock activity that matches it
    for run, count, *examples in summary["unannotated"]:
        duration, activity = counted[analysed[run]]
        clock_pins = [line.split() for line in open(os.path.join(results, f"{run}_clock_pins.txt"))]
        deviations = []
        for pin, density, duty in clock_pins:
            reference = netlist.pins.get(pin)
            if reference is None:
                deviations.append(pin)
                continue
            toggles, high = activity[netlist.nets[reference]]
            if abs(float(density) - toggles / (duration * 1e-12)) > 0.01 * float(density) \
                    or abs(float(duty) - high / duration) > 0.02:
                deviations.append(pin)
        detail = f"{summary['signal_pins'][0][0]} signal pins, {count} without simulated activity"
        detail += f", {len(clock_pins)} on clock activity, {len(deviations)} of them off the simulation"
        checks.add(f"annotation_{run}", count == "0" and not deviations,
                   " ".join([detail] + examples + deviations[:10]))

    # Ratios of the standard-cell totals
    power = {}
    for run in RUNS:
        power[run], macro_count = standard_cell_power(results, run)
        if macro_count != len(database_macros):
            raise Failure(f"{run}: power of {macro_count} macros reported, {len(database_macros)} expected")
    full = power["workload"]["total"]
    if full <= 0:
        raise Failure("full-load power is not positive")
    for run in RUNS:
        window = runs[run]["window"]
        table.append((run, f"{window[0]} - {window[1]}", power[run], power[run]["total"] / full))

    idle_share = power["idle"]["total"] / full
    half_share = power["half"]["total"] / full
    checks.add("idle_ratio", idle_share <= IDLE_LIMIT, f"{idle_share:.4f} of full load, limit {IDLE_LIMIT:.2f}")
    checks.add("half_ratio", half_share <= HALF_LIMIT, f"{half_share:.4f} of full load, limit {HALF_LIMIT:.2f}")

    # SRAM estimate beside the standard cells
    capacitance = read_macro_outputs(os.path.join(results, "macro_outputs.txt"), netlist)
    for run in RUNS:
        duration, activity = counted[analysed[run]]
        counts = read_macro_counts(runs[analysed[run]]["macro_counts"], entries)
        estimate = macro_power(netlist, models, entries, counts, duration, activity, capacitance)
        sta = {macro["name"]: float(macro["total"])
               for macro in json.load(open(os.path.join(results, f"{run}_macros.json")))}
        if set(sta) != set(estimate):
            raise Failure(f"{run}: macros of report_power and of the netlist differ")
        macros.append((run, estimate, sta, power[run]["total"]))


def main():
    parser = argparse.ArgumentParser(description="Idle and half-load power as shares of full-load power, from "
                                     "the workload, half and idle bench runs on the netlist at the typical corner, "
                                     "with an estimate of the SRAM macros beside it. Run from the repository root.")
    parser.add_argument("--netlist", required=True, help="netlist without supplies (write_verilog)")
    parser.add_argument("--database", required=True, help="database of the same netlist (odb)")
    parser.add_argument("--spef", help="typical-corner SPEF of the database")
    parser.add_argument("--design", default="design.json", help="design file whose bench gives the activity")
    parser.add_argument("--estimate", action="store_true",
                        help="without a SPEF, use placement parasitics; the verdict stays FAIL")
    parser.add_argument("--fault", action="store_true",
                        help="analyse the idle window with the workload activity, which must FAIL")
    parser.add_argument("--out", default="build/power", help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="threads and parallel runs")
    arguments = parser.parse_args()

    work = os.path.join(arguments.out, "fault" if arguments.fault else "normal")
    checks = Checks()
    table = []
    macros = []
    times = []
    notes = []
    try:
        if not arguments.spef and not arguments.estimate:
            raise Failure("--spef is required, or --estimate while no SPEF exists")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        measure(arguments, work, checks, table, macros, times, notes)
    except Failure as error:
        checks.add("error", False, str(error))
    except Exception as error:
        checks.add("error", False, f"{type(error).__name__}: {error}")
    write_report(os.path.join(work, "power_ratios.txt"), arguments, checks, table, macros, times, notes)
    return 0 if checks.passed() else 1


if __name__ == "__main__":
    sys.exit(main())
