#!/usr/bin/env python3
# =============================================================================
# eco_patch.py  Functional patch from two synthesized netlists
# =============================================================================

# python3 flow/eco_patch.py --before OLD.v --after NEW.v --layout FINAL.def
#   --liberty CELLS.lib --tcl PATCH.tcl --report PATCH.txt

import argparse
import collections
import math
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="synthesized netlist of the released RTL")
parser.add_argument("--after", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--layout", required=True, help="DEF of the released routed database")
parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
parser.add_argument("--tcl", required=True, help="patch script for OpenROAD")
parser.add_argument("--report", required=True, help="patch summary")
parser.add_argument("--patterns", type=int, default=65536, help="random patterns for the cone comparison")
args = parser.parse_args()

FANOUT_LIMIT = 8
SCAN_MASTERS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}
MASK = (1 << args.patterns) - 1
report_lines = []


def note(text):
    report_lines.append(text)
    print(text)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = cells.setdefault(match.group(1), Cell(match.group(1)))
            continue
        if cell is None:
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
            cell.sequential = True
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            direction = None
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            direction = match.group(1)
            if direction == "input":
                cell.inputs.append(pin)
            elif direction == "output":
                cell.outputs[pin] = None
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and pin and direction == "output":
            cell.outputs[pin] = match.group(1)
    for cell in cells.values():
        for function in cell.outputs.values():
            if function is None or "IQ" in function or "int_" in function:
                cell.sequential = True
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, "<liberty>", "eval")


# -----------------------------------------------------------------------------
# Yosys netlists
# -----------------------------------------------------------------------------

class Netlist:
    """A flat netlist: instances with pin to bit-net maps, drivers and loads."""

    def __init__(self):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = collections.defaultdict(list)


def layout_name(name):
    """DEF spelling of an escaped Verilog identifier."""
    return name.replace("[", "\\[").replace("]", "\\]")


TOKEN = re.compile(r"\\(\S+)(?:\s|$)|([A-Za-z_][\w$]*)|(\d+'[bdh][0-9a-fA-FxzXZ_]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|([{},()])")


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read '{text[position:position + 40]}'")
        if match.group(1) is not None:
            found.append(("name", layout_name(match.group(1))))
        elif match.group(2) is not None:
            found.append(("name", match.group(2)))
        elif match.group(3) is not None:
            found.append(("const", match.group(3)))
        elif match.group(4) is not None:
            found.append(("index", match.group(4)))
        else:
            found.append(("punct", match.group(5)))
        position = match.end()
    return found


def read_verilog(path):
    netlist = Netlist()
    widths = {}
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    statements = body.split(";")

    def bits(name):
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(items, index):
        kind, value = items[index]
        if kind == "punct" and value == "{":
            result = []
            index += 1
            while items[index] != ("punct", "}"):
                part, index = expression(items, index)
                result += part
                if items[index] == ("punct", ","):
                    index += 1
            return result, index + 1
        if kind == "const":
            size, digits = value.split("'")
            base = {"b": 2, "d": 10, "h": 16}[digits[0]]
            number = int(digits[1:].replace("_", ""), base)
            count = int(size)
            return [f"1'b{(number >> shift) & 1}" for shift in range(count - 1, -1, -1)], index + 1
        if kind == "name":
            index += 1
            if index < len(items) and items[index][0] == "index":
                select = [int(part) for part in items[index][1].strip("[] ").split(":")]
                index += 1
                if len(select) == 1:
                    return [f"{value}[{select[0]}]"], index
                step = -1 if select[0] >= select[1] else 1
                return [f"{value}[{bit}]" for bit in range(select[0], select[1] + step, step)], index
            return bits(value), index
        raise ValueError(f"unexpected {value} in an expression")

    aliases = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        items = tokens(statement) if head in ("input", "output", "wire", "inout") else None
        if head in ("input", "output", "wire", "inout"):
            rest = items[1:]
            if rest and rest[0][0] == "index":
                high, low = [int(part) for part in rest[0][1].strip("[] ").split(":")]
                rest = rest[1:]
            else:
                high = low = None
            for kind, name in rest:
                if kind != "name":
                    continue
                if high is not None:
                    widths[name] = (high, low)
                if head == "input":
                    netlist.inputs += bits(name)
                elif head == "output":
                    netlist.outputs += bits(name)
            continue
        if head == "assign":
            equal = statement.index("=")
            left, _ = expression(tokens(statement[len("assign"):equal]), 0)
            right, _ = expression(tokens(statement[equal + 1:]), 0)
            aliases += list(zip(left, right))
            continue
        match = re.match(r"(\S+)\s+\\?(\S+)\s*\(", statement)
        cell = head
        name = layout_name(match.group(2)) if statement.split(None, 2)[1].startswith("\\") else match.group(2)
        pins = {}
        # Pin list: .PIN(expression), ...
        pin_text = statement[statement.index("(") + 1:statement.rindex(")")]
        for match in re.finditer(r"\.(\w+)\s*\(", pin_text):
            start = match.end()
            depth = 1
            position = start
            while depth:
                if pin_text[position] == "(":
                    depth += 1
                elif pin_text[position] == ")":
                    depth -= 1
                position += 1
            inner = pin_text[start:position - 1].strip()
            pins[match.group(1)] = expression(tokens(inner), 0)[0] if inner else []
        netlist.instances[name] = (cell, pins)
    return netlist, aliases


def resolve(netlist, aliases, cells):
    """Drivers and loads by bit net, with assign aliases merged."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        a, b = find(left), find(right)
        if a != b:
            # Ports and constants keep their names
            if b in netlist.outputs or b in netlist.inputs or b.startswith("1'b"):
                parent[a] = b
            else:
                parent[b] = a
    netlist.canonical = find
    netlist.names = collections.defaultdict(set)
    for left, right in aliases:
        netlist.names[find(left)].update((left, right))
    for bit in netlist.inputs:
        netlist.driver[find(bit)] = ("port", bit)
    for name, (cell, pins) in netlist.instances.items():
        library = cells.get(cell)
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                net = find(net)
                nets[position] = net
                if library is not None and pin in library.outputs:
                    netlist.driver[net] = (name, pin)
                elif library is not None:
                    netlist.loads[net].append((name, pin))
                else:
                    # A macro: a pin whose net has no other driver is an output
                    netlist.loads[net].append((name, pin))
    for name, (cell, pins) in netlist.instances.items():
        if cell in cells:
            continue
        for pin, nets in pins.items():
            for net in nets:
                if net not in netlist.driver and not net.startswith("1'b"):
                    netlist.driver[net] = (name, pin)
                    netlist.loads[net].remove((name, pin))
    netlist.output_nets = {bit: find(bit) for bit in netlist.outputs}


# -----------------------------------------------------------------------------
# Cone comparison by random simulation
# -----------------------------------------------------------------------------

def leaf_value(key):
    generator = random.Random(hash_key(key))
    return generator.getrandbits(args.patterns)


def hash_key(key):
    value = 0
    for character in repr(key):
        value = (value * 1000003 + ord(character)) & ((1 << 64) - 1)
    return value


def simulate(netlist, cells):
    values = {}
    functions = {}

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                values[current] = leaf_value(("port", source[1]))
                stack.pop()
                continue
            name, pin = source
            cell, pins = netlist.instances[name]
            library = cells.get(cell)
            if library is None or library.sequential:
                values[current] = leaf_value((name, pin))
                stack.pop()
                continue
            missing = [pins[input_pin][0] for input_pin in library.inputs
                       if input_pin in pins and pins[input_pin] and pins[input_pin][0] not in values]
            if missing:
                stack += missing
                continue
            environment = {input_pin: values[pins[input_pin][0]] if input_pin in pins and pins[input_pin] else 0
                           for input_pin in library.inputs}
            key = (cell, pin)
            if key not in functions:
                functions[key] = compile_function(library.outputs[pin])
            values[current] = eval(functions[key], {}, environment) & MASK
            stack.pop()
        return values[net]

    endpoints = {}
    for name, (cell, pins) in netlist.instances.items():
        library = cells.get(cell)
        if library is not None and not library.sequential:
            continue
        for pin, nets in pins.items():
            if library is not None and pin in library.outputs:
                continue
            for position, net in enumerate(nets):
                if netlist.driver.get(net) == (name, pin):
                    continue
                endpoints[(name, pin, position)] = value(net)
    for bit in netlist.outputs:
        endpoints[("port", bit, 0)] = value(netlist.output_nets[bit])
    return endpoints, value


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.instances = {}
        self.nets = {}
        self.pin_net = {}
        self.ports = {}


def read_def(path, cells):
    layout = Layout()
    section = None
    current = None
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("PINS "):
            section = "pins"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section == "components" and stripped.startswith("- "):
            fields = stripped.split()
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
            location = (int(match.group(2)), int(match.group(3))) if match else None
            layout.instances[fields[1]] = [fields[2], location]
        elif section == "pins" and stripped.startswith("- "):
            fields = stripped.split()
            direction = re.search(r"\+ DIRECTION (\w+)", stripped)
            layout.ports[fields[1]] = (fields[4], direction.group(1) if direction else None)
        elif section == "nets":
            if stripped.startswith("- "):
                current = stripped.split()[1]
                layout.nets[current] = []
                stripped = stripped[len(current) + 2:]
                collecting = True
            if current is None:
                continue
            # Connections come before the first property, wiring after it
            if "+" in stripped:
                text = stripped[:stripped.index("+")]
                if collecting:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if inst != "PIN":
                            layout.nets[current].append((inst, pin))
                            layout.pin_net[(inst, pin)] = current
                collecting = False
            if not collecting:
                if stripped.endswith(";"):
                    current = None
                continue
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                if inst == "PIN":
                    continue
                layout.nets[current].append((inst, pin))
                layout.pin_net[(inst, pin)] = current
            if stripped.endswith(";"):
                current = None
    layout.driver = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            master = layout.instances[inst][0]
            library = cells.get(master)
            if library is not None and pin in library.outputs:
                layout.driver[net] = (inst, pin)
    for port, (net, direction) in layout.ports.items():
        if direction == "INPUT":
            layout.driver[net] = ("PIN", port)
    return layout


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate\w*)_\d+$", master) is not None


def loads_of(layout, net):
    driver = layout.driver.get(net)
    found = [pin for pin in layout.nets.get(net, []) if pin != driver]
    ports = [port for port, (port_net, direction) in layout.ports.items()
             if port_net == net and direction == "OUTPUT"]
    return found, ports


def tree_nets(layout, root):
    """The net and every net below it through buffers."""
    found = [root]
    index = 0
    while index < len(found):
        net = found[index]
        index += 1
        loads, _ = loads_of(layout, net)
        for inst, pin in loads:
            master = layout.instances[inst][0]
            if is_buffer(master):
                output = layout.pin_net.get((inst, "X"))
                if output and output not in found:
                    found.append(output)
    return found


def centre(layout, inst):
    location = layout.instances[inst][1]
    return location if location else (0, 0)


def net_centre(layout, net):
    points = [centre(layout, inst) for inst, _ in layout.nets.get(net, []) if inst in layout.instances]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

cells = read_liberty(args.liberty)
before, before_aliases = read_verilog(args.before)
after, after_aliases = read_verilog(args.after)
resolve(before, before_aliases, cells)
resolve(after, after_aliases, cells)
layout = read_def(args.layout, cells)

note(f"Netlists      before {len(before.instances)} cells, after {len(after.instances)} cells")
note(f"Layout        {len(layout.instances)} instances, {len(layout.nets)} nets")

# Endpoints whose function changed, and new ones
old_points, old_value = simulate(before, cells)
new_points, new_value = simulate(after, cells)
changed = sorted(key for key in new_points if key in old_points and new_points[key] != old_points[key])
added = sorted(key for key in new_points if key not in old_points)
removed = sorted(key for key in old_points if key not in new_points)
note(f"Endpoints     {len(new_points)} compared over {args.patterns} random patterns")
note(f"Changed       {len(changed)}: " + ", ".join(f"{name}/{pin}" for name, pin, _ in changed))
note(f"Added         {len(added)} pins of new registers")
if removed:
    sys.exit("eco_patch: endpoints only in the released netlist: "
             + ", ".join(f"{name}/{pin}" for name, pin, _ in removed[:10]))

new_registers = sorted({name for name, pin, _ in added if name != "port"})
for name in new_registers:
    cell = after.instances[name][0]
    if cell not in SCAN_MASTERS:
        sys.exit(f"eco_patch: new register {name} is a {cell}, which has no scan master here")
for name, pin, _ in changed:
    if name == "port":
        sys.exit(f"eco_patch: output port {pin} changed, which this patch does not handle")
    if pin == "CLK" or name not in layout.instances:
        sys.exit(f"eco_patch: changed endpoint {name}/{pin} cannot be patched")

# Fan-in cones in the changed netlist, cut at registers, macros and ports
cone = set()
leaves = set()
stack = []
for name, pin, position in changed + added:
    if name == "port":
        continue
    if pin == "CLK" and name in new_registers:
        leaves.add(after.instances[name][1][pin][0])
        continue
    stack.append(after.instances[name][1][pin][position])
# A named net of the changed netlist that the released netlist and layout
# hold too, with the same function, ends the cone as well
old_names = set(before.driver) | set(before.loads) | {name for names in before.names.values() for name in names}
cuts = {}


def equal_layout_net(net):
    for name in sorted({net} | after.names.get(net, set())):
        if name.startswith(("_", "$", "1'b")) or name not in old_names or name not in layout.nets:
            continue
        if old_value(before.canonical(name)) == new_value(net):
            return name
    return None


while stack:
    net = stack.pop()
    source = after.driver.get(net)
    if net.startswith("1'b") or source is None or source[0] == "port":
        leaves.add(net)
        continue
    name, pin = source
    cell, pins = after.instances[name]
    library = cells.get(cell)
    if library is None or library.sequential:
        leaves.add(net)
        continue
    if net not in cuts:
        cuts[net] = equal_layout_net(net)
    if cuts[net]:
        leaves.add(net)
        continue
    if name in cone:
        continue
    cone.add(name)
    for input_pin in library.inputs:
        if input_pin in pins and pins[input_pin]:
            stack.append(pins[input_pin][0])
note(f"Cone          {len(cone)} gates, {len(leaves)} leaf nets, "
     f"{sum(1 for net in leaves if cuts.get(net))} of them named nets of the released layout")

# -----------------------------------------------------------------------------
# Names in the layout
# -----------------------------------------------------------------------------

new_cells = {}
new_nets = {}
for index, name in enumerate(sorted(cone)):
    new_cells[name] = f"eco_{index}"
for name in new_registers:
    new_cells[name] = name
for name in sorted(new_cells):
    cell, pins = after.instances[name]
    for pin, nets in pins.items():
        if pin in cells[cell].outputs:
            net = nets[0]
            new_nets[net] = net if name in new_registers else f"eco_net_{len(new_nets)}"

# Leaf nets: the released layout's net of the same register output or port
leaf_roots = {}
constants = set()
for net in sorted(leaves):
    if net in new_nets:
        continue
    if net.startswith("1'b"):
        constants.add(net)
        continue
    if cuts.get(net):
        leaf_roots[net] = cuts[net]
        continue
    source = after.driver.get(net)
    if source is None:
        sys.exit(f"eco_patch: leaf net {net} has no driver")
    if source[0] == "port":
        port_net = layout.ports.get(source[1], (None,))[0]
        if port_net is None:
            sys.exit(f"eco_patch: port {source[1]} is not in the layout")
        leaf_roots[net] = port_net
        continue
    name, pin = source
    if (name, pin) not in layout.pin_net:
        sys.exit(f"eco_patch: {name}/{pin} drives {net} but is not connected in the layout")
    leaf_roots[net] = layout.pin_net[(name, pin)]

# -----------------------------------------------------------------------------
# Positions
# -----------------------------------------------------------------------------

# Each new cell sits at the mean of the cells on its small nets, the
# released ones fixed; clock, reset and scan-enable trees do not pull
def small_root(net):
    root = leaf_roots.get(net)
    if root is None:
        return None
    if len(tree_nets(layout, root)) > 3 or len(loads_of(layout, root)[0]) > FANOUT_LIMIT:
        return None
    return root


position = {}
neighbours = collections.defaultdict(list)
fixed = collections.defaultdict(list)
for name in new_cells:
    cell, pins = after.instances[name]
    for pin, nets in pins.items():
        for net in nets:
            if net in new_nets:
                for other, _ in after.loads.get(net, []) + [after.driver.get(net, ("", ""))]:
                    if other in new_cells and other != name:
                        neighbours[name].append(other)
                    elif other in layout.instances and other != name and \
                            (pin in cells[cell].outputs and other not in new_cells):
                        fixed[name].append(centre(layout, other))
            else:
                root = small_root(net)
                if root:
                    fixed[name].append(centre(layout, layout.driver[root][0])
                                       if layout.driver.get(root, ("PIN",))[0] != "PIN" else net_centre(layout, root))
# Endpoints that the cones feed pull their cones
for name, pin, position_index in changed:
    net = after.instances[name][1][pin][position_index]
    source = after.driver.get(net)
    if source and source[0] in new_cells:
        fixed[source[0]].append(centre(layout, name))

every_fixed = [point for points in fixed.values() for point in points]
middle = (sum(x for x, _ in every_fixed) / len(every_fixed), sum(y for _, y in every_fixed) / len(every_fixed))
for name in new_cells:
    position[name] = middle
for _ in range(200):
    for name in sorted(new_cells):
        points = fixed[name] + [position[other] for other in neighbours[name]]
        if points:
            position[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

# -----------------------------------------------------------------------------
# Leaf connections, nearest in each buffer tree
# -----------------------------------------------------------------------------

fanout = collections.Counter()


def choose(net, place, clock=False):
    root = leaf_roots[net]
    candidates = tree_nets(layout, root)
    # A port keeps its own buffer, so only the nets behind it are taken
    if layout.driver.get(root, ("",))[0] == "PIN" and len(candidates) > 1:
        candidates = candidates[1:]
    if clock:
        # Only leaves of the tree, never a net that drives buffers
        candidates = [candidate for candidate in candidates
                      if not any(is_buffer(layout.instances[inst][0]) for inst, _ in loads_of(layout, candidate)[0])]
    best = None
    for candidate in candidates:
        count = len(loads_of(layout, candidate)[0]) + fanout[candidate]
        driver = layout.driver.get(candidate)
        if driver is None:
            continue
        point = net_centre(layout, candidate) if clock else \
            (centre(layout, driver[0]) if driver[0] != "PIN" else net_centre(layout, candidate))
        spare = count < FANOUT_LIMIT
        key = (not spare, distance(point, place))
        if best is None or key < best[0]:
            best = (key, candidate)
    if best is None:
        sys.exit(f"eco_patch: no net to connect for {net}")
    fanout[best[1]] += 1
    return best[1]


connections = collections.defaultdict(dict)
for name in sorted(new_cells):
    cell, pins = after.instances[name]
    for pin, nets in sorted(pins.items()):
        net = nets[0]
        if net in new_nets:
            connections[name][pin] = new_nets[net]
        elif net in constants:
            connections[name][pin] = "eco_tie_hi" if net == "1'b1" else "eco_tie_lo"
        else:
            connections[name][pin] = choose(net, position[name], clock=(pin == "CLK"))

# Changed endpoints of released cells
rewired = []
for name, pin, index in changed:
    net = after.instances[name][1][pin][index]
    old_net = layout.pin_net.get((name, pin))
    if net in new_nets:
        target = new_nets[net]
    elif net in constants:
        target = "eco_tie_hi" if net == "1'b1" else "eco_tie_lo"
    else:
        target = choose(net, centre(layout, name), clock=False)
    rewired.append((name, pin, old_net, target))

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Each new register joins the chain in front of the nearest scan flop of its
# own unit on the same clock, taking that flop's scan input and enable
scan_links = []
used = set()
for name in new_registers:
    prefix = name.split(".")[0]
    clock_root = leaf_roots.get(after.instances[name][1]["CLK"][0])
    best = None
    for inst, (master, location) in layout.instances.items():
        if not master.startswith("sg13g2_sdf") or inst in used or not inst.startswith(prefix):
            continue
        scan_in = layout.pin_net.get((inst, "SCD"))
        clock = layout.pin_net.get((inst, "CLK"))
        if scan_in is None or clock not in tree_nets(layout, clock_root):
            continue
        key = distance(location, position[name])
        if best is None or key < best[0]:
            best = (key, inst)
    if best is None:
        sys.exit(f"eco_patch: no scan flop on the clock of {name}")
    successor = best[1]
    used.add(successor)
    scan_links.append((name, successor, layout.pin_net[(successor, "SCD")], layout.pin_net[(successor, "SCE")]))

# -----------------------------------------------------------------------------
# Dead cells of the released layout
# -----------------------------------------------------------------------------

pins_of_net = {net: list(pins) for net, pins in layout.nets.items()}
for name, pin, old_net, target in rewired:
    pins_of_net[old_net].remove((name, pin))
for name, successor, scan_net, _ in scan_links:
    pins_of_net[scan_net].remove((successor, "SCD"))
outputs_of = collections.defaultdict(list)
for net, driver in layout.driver.items():
    if driver[0] != "PIN":
        outputs_of[driver[0]].append(net)
port_nets = {net for net, direction in layout.ports.values() if direction == "OUTPUT"}
added_loads = collections.Counter()
for name in connections:
    for pin, net in connections[name].items():
        added_loads[net] += 1
for name, pin, old_net, target in rewired:
    added_loads[target] += 1

swept = set()
queue = [old_net for _, _, old_net, _ in rewired]
while queue:
    net = queue.pop()
    driver = layout.driver.get(net)
    if driver is None or driver[0] == "PIN":
        continue
    inst = driver[0]
    master = layout.instances[inst][0]
    library = cells.get(master)
    if inst in swept or library is None or library.sequential:
        continue
    alive = False
    for output in outputs_of[inst]:
        loads = [pin for pin in pins_of_net[output] if pin[0] != inst and pin[0] not in swept
                 and layout.instances[pin[0]][0] != "sg13g2_antennanp"]
        if loads or output in port_nets or added_loads[output]:
            alive = True
    if alive:
        continue
    swept.add(inst)
    for pin in library.inputs:
        input_net = layout.pin_net.get((inst, pin))
        if input_net:
            pins_of_net[input_net] = [entry for entry in pins_of_net[input_net] if entry[0] != inst]
            queue.append(input_net)
dead_nets = set()
diodes = set()
for inst in swept:
    for output in outputs_of[inst]:
        dead_nets.add(output)
        for other, pin in pins_of_net[output]:
            if layout.instances[other][0] == "sg13g2_antennanp":
                diodes.add(other)
note(f"Swept         {len(swept)} cells and {len(diodes)} diodes of the released layout, {len(dead_nets)} nets")
note(f"Removed       " + ", ".join(name.replace("\\", "") for name in sorted(swept | diodes)))
note(f"New           {len(cone)} gates, {len(new_registers)} registers: " + ", ".join(new_registers))
note(f"Rewired       " + ", ".join(f"{name}/{pin}" for name, pin, _, _ in rewired))
note(f"Scan          " + ", ".join(f"{name} before {successor}" for name, successor, _, _ in scan_links))

# -----------------------------------------------------------------------------
# Patch script
# -----------------------------------------------------------------------------

def braced(name):
    return "{" + name + "}"


lines = [
    "# Generated by flow/eco_patch.py from the synthesized netlists; do not edit",
    "set block [ord::get_db_block]",
    "set db [ord::get_db]",
    "proc eco_net {name} {",
    "  global block",
    "  set net [$block findNet $name]",
    "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }",
    "  return $net",
    "}",
    "proc eco_inst {name} {",
    "  global block",
    "  set inst [$block findInst $name]",
    "  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }",
    "  return $inst",
    "}",
    "proc eco_connect {inst pin net} {",
    "  set iterm [$inst findITerm $pin]",
    "  if {$iterm eq \"NULL\"} { error \"eco: no pin $pin on [$inst getName]\" }",
    "  $iterm connect [eco_net $net]",
    "}",
    "proc eco_create {master name x y} {",
    "  global block db",
    "  set inst [odb::dbInst_create $block [$db findMaster $master] $name]",
    "  if {$inst eq \"NULL\"} { error \"eco: cannot create $name\" }",
    "  $inst setLocation [expr {int($x)}] [expr {int($y)}]",
    "  $inst setOrient R0",
    "  $inst setPlacementStatus PLACED",
    "  return $inst",
    "}",
    "set eco_new_cells {}",
    "set eco_removed_cells {}",
]

lines.append("")
lines.append("# Nets")
for net in sorted(set(new_nets.values())):
    lines.append(f"odb::dbNet_create $block {braced(net)}")
if "1'b1" in constants:
    lines.append("odb::dbNet_create $block eco_tie_hi")
if "1'b0" in constants:
    lines.append("odb::dbNet_create $block eco_tie_lo")

lines.append("")
lines.append("# Cells")
for name in sorted(new_cells):
    cell, pins = after.instances[name]
    master = SCAN_MASTERS.get(cell, cell)
    x, y = position[name]
    lines.append(f"set inst [eco_create {master} {braced(new_cells[name])} {x:.0f} {y:.0f}]")
    lines.append("lappend eco_new_cells $inst")
    for pin, net in sorted(connections[name].items()):
        lines.append(f"eco_connect $inst {pin} {braced(net)}")
for constant, net, master, pin in (("1'b1", "eco_tie_hi", "sg13g2_tiehi", "L_HI"),
                                   ("1'b0", "eco_tie_lo", "sg13g2_tielo", "L_LO")):
    if constant in constants:
        x, y = middle
        lines.append(f"set inst [eco_create {master} {net} {x:.0f} {y:.0f}]")
        lines.append("lappend eco_new_cells $inst")
        lines.append(f"eco_connect $inst {pin} {net}")

lines.append("")
lines.append("# Scan")
for name, successor, scan_net, enable_net in scan_links:
    lines.append(f"set inst [eco_inst {braced(name)}]")
    lines.append(f"eco_connect $inst SCD {braced(scan_net)}")
    lines.append(f"eco_connect $inst SCE {braced(enable_net)}")
    lines.append(f"[[eco_inst {braced(successor)}] findITerm SCD] disconnect")
    q_net = connections[name]["Q"]
    lines.append(f"eco_connect [eco_inst {braced(successor)}] SCD {braced(q_net)}")

lines.append("")
lines.append("# Changed endpoints")
for name, pin, old_net, target in rewired:
    lines.append(f"[[eco_inst {braced(name)}] findITerm {pin}] disconnect")
    lines.append(f"eco_connect [eco_inst {braced(name)}] {pin} {braced(target)}")

lines.append("")
lines.append("# Dead cells")
for inst in sorted(swept | diodes):
    lines.append(f"lappend eco_removed_cells {braced(inst)}")
    lines.append(f"odb::dbInst_destroy [eco_inst {braced(inst)}]")
for net in sorted(dead_nets):
    lines.append(f"set net [$block findNet {braced(net)}]")
    lines.append("if {$net ne \"NULL\" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} { odb::dbNet_destroy $net }")

with open(args.tcl, "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(args.report, "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
