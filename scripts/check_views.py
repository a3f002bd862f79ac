#!/usr/bin/env python3
# =============================================================================
# check_views.py  Consistency of the integration views
# =============================================================================

# python3 scripts/check_views.py VIEWS --width 2001.60 --height 1334.34

import argparse
import os
import re
import sys

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
TOP = "lazurite"

parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("--width", type=float, required=True)
parser.add_argument("--height", type=float, required=True)
parser.add_argument("--config", default="flow/config.tcl")
args = parser.parse_args()

results = []


# A crash is a failure with its own line, never a silent exit
def crashed(kind, error, trace):
    print(f"FAIL  check_views  {kind.__name__}: {error}")
    sys.exit(2)


sys.excepthook = crashed


def report(item, ok, detail=""):
    results.append(ok)
    line = f"{'PASS' if ok else 'FAIL'}  {item}"
    print(f"{line}  {detail}" if detail else line)


def view(name):
    return os.path.join(args.views, name)


def listed(names, limit=6, order=True):
    names = sorted(names) if order else list(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def compare_pins(item, other_view, reference, other):
    only_lef = set(reference) - set(other)
    only_other = set(other) - set(reference)
    flipped = {name for name in set(reference) & set(other) if reference[name] != other[name]}
    problems = []
    if only_lef:
        problems.append(f"only in the LEF: {listed(only_lef)}")
    if only_other:
        problems.append(f"only in the {other_view}: {listed(only_other)}")
    if flipped:
        problems.append("directions differ (LEF/" + other_view + "): "
                        + listed(f"{name} {reference[name]}/{other[name]}" for name in flipped))
    report(item, not problems, "; ".join(problems) if problems else f"{len(reference)} pins")


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

expected = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_pg.v"]
expected += [f"{TOP}_{corner}.spef" for corner in CORNERS]
expected += [f"{TOP}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
expected += [f"{TOP}_func_{corner}.lib" for corner in CORNERS]
for name in expected:
    path = view(name)
    report(f"present {name}", os.path.isfile(path) and os.path.getsize(path) > 0)


def read(name):
    try:
        with open(view(name), errors="replace") as handle:
            return handle.read()
    except OSError:
        return None


# GDSII opens with a HEADER record of 6 bytes
try:
    with open(view(f"{TOP}.gds"), "rb") as handle:
        head = handle.read(4)
    report("gds_header", head == b"\x00\x06\x00\x02")
except OSError as error:
    report("gds_header", False, str(error))

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# Sign-off scales the nominal capacitance by 1.12 (slow) and 0.88 (fast)
units = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
for corner in CORNERS:
    head = ""
    try:
        with open(view(f"{TOP}_{corner}.spef"), errors="replace") as handle:
            head = handle.read(4000)
    except OSError:
        pass
    design = re.search(r'^\*DESIGN\s+"?(\S+?)"?\s*$', head, re.M)
    unit = re.search(r"^\*C_UNIT\s+([0-9.]+)\s+PF\s*$", head, re.M)
    ok = bool(design and unit and design.group(1) == TOP and abs(float(unit.group(1)) - units[corner]) < 1e-6)
    found = f"design {design.group(1) if design else '?'}, C_UNIT {unit.group(1) if unit else '?'} PF"
    report(f"spef_{corner}", ok, found)

for mode in MODES:
    for corner in CORNERS:
        text = read(f"{TOP}_{mode}_{corner}.sdc") or ""
        clocks = set(re.findall(r"^\s*create_clock\s.*-name\s+(\w+)", text, re.M))
        report(f"sdc_{mode}_{corner}", clocks == {"clk", "hclk"}, "clocks " + (", ".join(sorted(clocks)) or "none"))

# Commands an SDC may call without defining them
SDC_COMMANDS = """
    all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock current_design
    get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports group_path
    set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
    set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
    set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc set_logic_one
    set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
    set_max_transition set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
    set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock set_resistance
    set_sense set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode
    set_wire_load_model set_wire_load_selection_group
""".split()

# Tcl commands that reach outside the file, and the sign-off helper's procs
OUTSIDE = ["source", "exec", "open", "load", "file", "glob", "cd", "socket", "package", "interp"]
HELPER = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::\w+)\b")
ENV = re.compile(r"\$\{?(?:::)?env\b|\b(?:::)?env\(|::env\b")


# The SDC runs in a safe Tcl interpreter that knows only the SDC commands,
# as stubs. Every file it would read, every call of a command it does not
# define and every error is a finding. A branch that is not taken is not
# run, so the helper's procs, source and env are also looked for in the text.
def sdc_findings(text):
    import tkinter

    tcl = tkinter.Tcl()
    tcl.eval("interp create -safe sdc")
    found = []
    stubs = [f"proc {name} args {{ return [lindex $args end] }}" for name in SDC_COMMANDS]
    stubs += [f"proc {name} args {{ lappend ::_outside [concat {name} $args]; return {{}} }}" for name in OUTSIDE]
    stubs.append("proc unknown {name args} { lappend ::_unknown $name; return {} }")
    stubs.append("set ::_outside {}; set ::_unknown {}")
    tcl.call("sdc", "eval", "\n".join(stubs))
    try:
        tcl.call("sdc", "eval", text)
    except tkinter.TclError as error:
        found.append(f"error: {error}")
    outside = [str(command) for command in tcl.splitlist(tcl.call("sdc", "eval", "lindex $::_outside"))]
    unknown = [str(name) for name in tcl.splitlist(tcl.call("sdc", "eval", "lindex $::_unknown"))]
    tcl.eval("interp delete sdc")
    found += [f"sources {command[7:]}" if command.startswith("source ") else f"calls {command}" for command in outside]
    found += [f"calls {name}, which it does not define" for name in dict.fromkeys(unknown)]

    lines = {}
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*#", line):
            continue
        names = HELPER.findall(line)
        if re.search(r"(?:^|[;\[{])\s*source\s", line):
            names.append("source")
        if ENV.search(line):
            names.append("env")
        for name in names:
            lines.setdefault(name, []).append(str(number))
    found += [f"{name} on line{'s' if len(numbers) > 1 else ''} {', '.join(dict.fromkeys(numbers))}"
              for name, numbers in lines.items()]
    return found


# Every SDC in the views must stand alone
for name in sorted(name for name in os.listdir(args.views) if name.endswith(".sdc")):
    found = sdc_findings(read(name) or "")
    report(f"stand_alone {name}", not found, "; ".join(found))

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------


def parse_lef(text):
    macro = {"name": None, "class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(text.splitlines(), 1):
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "CLASS" and pin is None and not in_obs:
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs = True
            layer = None
        elif key == "LAYER":
            layer = words[1]
            if in_obs:
                macro["obs"].setdefault(layer, [])
        elif key == "RECT":
            if layer is None:
                raise ValueError(f"line {number}: RECT before LAYER")
            if len(words) != 5:
                raise ValueError(f"line {number}: RECT needs four coordinates")
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obs"][layer].append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                raise ValueError(f"line {number}: RECT outside a pin or OBS")
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs and pin is None:
            in_obs = False
        elif key in ("POLYGON", "VIA"):
            raise ValueError(f"line {number}: {key} is not read by this check")
    return macro


lef_text = read(f"{TOP}.lef")
lef = None
try:
    if lef_text is None:
        raise ValueError("no file")
    lef = parse_lef(lef_text)
    report("lef_parsed", lef["name"] == TOP, f"macro {lef['name']}")
except (ValueError, IndexError) as error:
    report("lef_parsed", False, str(error))

lef_signals = {}
lef_supplies = {}
if lef:
    width, height = args.width, args.height
    size = lef["size"]
    size_ok = size is not None and abs(size[0] - width) < 0.005 and abs(size[1] - height) < 0.005
    report("lef_class", lef["class"] == "BLOCK", f"CLASS {lef['class']}")
    report("lef_size", size_ok and lef["origin"] == (0.0, 0.0),
           f"SIZE {size[0]:.2f} BY {size[1]:.2f}, ORIGIN {lef['origin'][0]:g} {lef['origin'][1]:g}" if size else "no SIZE")

    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            lef_supplies[name] = pin
        else:
            lef_signals[name] = pin["direction"]

    # Pin layers follow the floorplan's settings
    config = ""
    try:
        with open(args.config) as handle:
            config = handle.read()
    except OSError:
        pass
    layer_x = re.search(r"^set\s+pin_layer_x\s+(\S+)", config, re.M)
    layer_y = re.search(r"^set\s+pin_layer_y\s+(\S+)", config, re.M)
    if not (layer_x and layer_y):
        report("lef_pin_layers", False, f"no pin_layer_x and pin_layer_y in {args.config}")
    off_edge = []
    wrong_layer = []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edges = set()
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if y1 <= 0 or y2 >= height:
                edges.add(("south" if y1 <= 0 else "north", layer))
            if x1 <= 0 or x2 >= width:
                edges.add(("west" if x1 <= 0 else "east", layer))
        if not edges:
            off_edge.append(name)
        elif layer_x and layer_y:
            for edge, layer in edges:
                wanted = layer_x.group(1) if edge in ("south", "north") else layer_y.group(1)
                if layer != wanted:
                    wrong_layer.append(f"{name} ({edge} on {layer})")
    report("lef_pins_on_edge", not off_edge and bool(lef_signals),
           f"off the edge: {listed(off_edge)}" if off_edge else f"{len(lef_signals)} signal pins")
    if layer_x and layer_y:
        report("lef_pin_layers", not wrong_layer,
               listed(wrong_layer) if wrong_layer else f"north and south on {layer_x.group(1)}, east and west on {layer_y.group(1)}")

    outside = []
    for name, pin in lef["pins"].items():
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
                outside.append(f"pin {name} {layer} {x1:g} {y1:g} {x2:g} {y2:g}")
    for layer, boxes in lef["obs"].items():
        for x1, y1, x2, y2 in boxes:
            if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
                outside.append(f"OBS {layer} {x1:g} {y1:g} {x2:g} {y2:g}")
    report("lef_inside_outline", not outside, listed(outside, 8, order=False) if outside else "")

    # Supplies are the TopMetal1 stripes, each spanning the full height
    supply_problems = []
    stripes = {}
    for name, pin in lef_supplies.items():
        layers = {layer for layer, box in pin["shapes"]}
        if layers != {"TopMetal1"}:
            supply_problems.append(f"{name} on {', '.join(sorted(layers)) or 'no layer'}")
        stripes[name] = sum(1 for layer, (x1, y1, x2, y2) in pin["shapes"]
                            if layer == "TopMetal1" and y1 <= 0 and y2 >= height)
        if not stripes[name]:
            supply_problems.append(f"{name} has no full-height stripe")
    uses = sorted(pin["use"] for pin in lef_supplies.values())
    if "POWER" not in uses or "GROUND" not in uses:
        supply_problems.append("needs a POWER and a GROUND pin, found " + (", ".join(uses) or "none"))
    report("lef_supply_pins", not supply_problems,
           "; ".join(supply_problems) if supply_problems
           else ", ".join(f"{name} {count} stripes" for name, count in sorted(stripes.items())))

    blocked = set(lef["obs"])
    wanted = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
    report("lef_obstructions", blocked == wanted, "OBS on " + (", ".join(sorted(blocked)) or "nothing"))
    report("lef_no_topmetal2", not re.search(r"\bLAYER\s+TopMetal2\b", lef_text))

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------


def netlist_ports(name):
    text = read(name)
    if text is None:
        return None
    start = re.search(rf"^\s*module\s+{TOP}\b", text, re.M)
    if not start:
        return None
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;"
    for direction, high, low, base in re.findall(pattern, body, re.M):
        if high:
            step = 1 if int(low) >= int(high) else -1
            for bit in range(int(high), int(low) + step, step):
                ports[f"{base}[{bit}]"] = direction
        else:
            ports[base] = direction
    return ports


plain = netlist_ports(f"{TOP}.v")
powered = netlist_ports(f"{TOP}_pg.v")
if plain is None or not plain:
    report("pins_netlist", False, f"no module {TOP} with ports in {TOP}.v")
elif lef:
    compare_pins("pins_netlist", "netlist", lef_signals, plain)
if powered is None or not powered:
    report("pins_netlist_pg", False, f"no module {TOP} with ports in {TOP}_pg.v")
elif lef:
    reference = dict(lef_signals)
    reference.update({name: "inout" for name in lef_supplies})
    compare_pins("pins_netlist_pg", "netlist", reference, powered)

# -----------------------------------------------------------------------------
# Liberty models
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError("unexpected end of file")
        position += 1
        return tokens[position - 1]

    def group_body():
        items = []
        while True:
            token = take()
            if token == "}":
                return items
            name = token
            token = take()
            if token == ":":
                value = []
                while tokens[position] != ";":
                    value.append(take())
                take()
                items.append(("attr", name, " ".join(value).strip('"'), None))
            elif token == "(":
                values = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        values.append(token.strip('"'))
                take()
                after = take()
                if after == "{":
                    items.append(("group", name, values, group_body()))
                elif after == ";":
                    items.append(("complex", name, values, None))
                else:
                    raise ValueError(f"'{after}' after {name}(...)")
            else:
                raise ValueError(f"'{token}' after {name}")

    if take() != "library" or take() != "(":
        raise ValueError("no library group")
    library = take().strip('"')
    if take() != ")" or take() != "{":
        raise ValueError("library group is not opened")
    items = group_body()
    if position != len(tokens):
        raise ValueError("text after the library group")
    return library, items


def groups(items, kind):
    return [(values, body) for sort, name, values, body in items if sort == "group" and name == kind]


def attribute(items, key):
    for sort, name, value, body in items:
        if sort == "attr" and name == key:
            return value
    return None


def model_figures(cell):
    pins = {}
    supplies = {}
    arcs = []
    for values, body in groups(cell, "pg_pin"):
        supplies[values[0]] = attribute(body, "pg_type")
    members = [(values, body) for values, body in groups(cell, "pin")]
    for values, bus in groups(cell, "bus"):
        members += groups(bus, "pin")
    for values, body in members:
        name = values[0]
        pins[name] = attribute(body, "direction")
        for timing_values, timing in groups(body, "timing"):
            kind = attribute(timing, "timing_type") or "combinational"
            related = attribute(timing, "related_pin")
            numbers = []
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                for table_values, table_body in groups(timing, table):
                    for sort, key, entries, other in table_body:
                        if sort == "complex" and key == "values":
                            numbers.append([float(entry) for row in entries for entry in row.split(",")])
                        if sort == "complex" and key == "index_1":
                            numbers.append(("index", entries[0]))
            arcs.append((name, kind, related, numbers))
    return pins, supplies, arcs


def first_values(numbers):
    return [table[0] for table in numbers if not isinstance(table, tuple) and table]


def axes(numbers):
    return {table[1] for table in numbers if isinstance(table, tuple)}


models = {}
for corner in CORNERS:
    name = f"{TOP}_func_{corner}.lib"
    text = read(name)
    try:
        if text is None:
            raise ValueError("no file")
        library, items = parse_liberty(text)
        report(f"liberty_{corner}_parsed", library == f"{TOP}_func_{corner}", f"library {library}")
    except (ValueError, IndexError) as error:
        report(f"liberty_{corner}_parsed", False, str(error))
        continue
    cells = groups(items, "cell")
    cell = [body for values, body in cells if values and values[0] == TOP]
    report(f"liberty_{corner}_cell", len(cell) == 1, "cells " + (", ".join(values[0] for values, body in cells) or "none"))
    if len(cell) != 1:
        continue
    pins, supplies, arcs = model_figures(cell[0])
    models[corner] = arcs

    if lef:
        compare_pins(f"pins_liberty_{corner}", "Liberty", lef_signals, pins)
        wanted = {name: "primary_power" if pin["use"] == "POWER" else "primary_ground" for name, pin in lef_supplies.items()}
        report(f"supplies_liberty_{corner}", supplies == wanted,
               ", ".join(f"{name} {kind}" for name, kind in sorted(supplies.items())) or "no pg_pin")

    # Arcs to and from both clocks, and the insertion delay of each
    count = {}
    insertion = {}
    for pin, kind, related, numbers in arcs:
        count[(kind, related)] = count.get((kind, related), 0) + 1
        if kind == "max_clock_tree_path" and numbers:
            insertion[pin] = max(first_values(numbers))
    missing = [f"{kind} {clock}" for clock in ("clk", "hclk") for kind in ("setup_rising", "hold_rising", "rising_edge")
               if not count.get((kind, clock))]
    missing += [f"insertion {clock}" for clock in ("clk", "hclk") if insertion.get(clock, 0) <= 0]
    figures = ", ".join(
        f"{clock}: {count.get(('setup_rising', clock), 0)} setup, {count.get(('hold_rising', clock), 0)} hold, "
        f"{count.get(('rising_edge', clock), 0)} clock-to-output, insertion {insertion.get(clock, 0):.3f} ns"
        for clock in ("clk", "hclk"))
    report(f"liberty_{corner}_arcs", not missing, f"missing {', '.join(missing)}" if missing else figures)

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# A model written with several corners loaded carries the slow corner's
# clock-to-output at the fast corner, so the corners must differ and the
# fast one must be the quickest
if len(models) == len(CORNERS):
    signature = {corner: sorted((pin, kind, related, str(numbers)) for pin, kind, related, numbers in arcs)
                 for corner, arcs in models.items()}
    same = [f"{first}={second}" for index, first in enumerate(CORNERS) for second in CORNERS[index + 1:]
            if signature[first] == signature[second]]
    report("corners_differ", not same, f"identical: {', '.join(same)}" if same else "")

    worst = {}
    shared_axes = set()
    for corner, arcs in models.items():
        found = [(max(first_values(numbers)), pin) for pin, kind, related, numbers in arcs
                 if kind == "rising_edge" and first_values(numbers)]
        worst[corner] = max(found) if found else (None, None)
        shared_axes |= {axis for pin, kind, related, numbers in arcs if kind == "rising_edge" for axis in axes(numbers)}
    known = all(worst[corner][0] is not None for corner in CORNERS)
    ordered = known and len(shared_axes) == 1 and worst["fast"][0] < worst["typ"][0] < worst["slow"][0]
    detail = "worst clock-to-output at the smallest load: " + ", ".join(
        f"{corner} {worst[corner][0]:.3f} ns ({worst[corner][1]})" if worst[corner][0] is not None else f"{corner} none"
        for corner in CORNERS)
    if len(shared_axes) > 1:
        detail += "; load axes differ between corners"
    report("corner_order", ordered, detail)
else:
    report("corners_differ", False, "not every corner was read")
    report("corner_order", False, "not every corner was read")

failed = results.count(False)
print(f"VIEWS {'PASS' if not failed else 'FAIL'}  {len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
