#!/usr/bin/env python3
# =============================================================================
# decap_figures.py  Datasheet figures of the kit's decap cells
# =============================================================================

import argparse
import math
import os
import re
import shutil
import subprocess
import sys

KIT_NAME  = "ihp-sg13g2"
CELLS     = ("sg13g2_decap_4", "sg13g2_decap_8")
FOOTPRINT = {
    "sg13g2_decap_4": (1.92, 3.78),
    "sg13g2_decap_8": (3.36, 3.78),
}

# Corners: name, model section, supply V, temperature C, Liberty file
CORNERS = (
    ("typ",  "mos_tt", 1.20,  25, "sg13g2_stdcell_typ_1p20V_25C.lib"),
    ("slow", "mos_ss", 1.08, 125, "sg13g2_stdcell_slow_1p08V_125C.lib"),
)

AC_FREQUENCY  = 1e6
EPSILON_ZERO  = 8.8541878128e-12
RUN_LIMIT_S   = 120
SPICE_SCALE   = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3,
                 "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15, "a": 1e-18}
POWER_SCALE   = {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12, "fw": 1e-15}


class Failure(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def read_text(path):
    with open(need_file(path), errors="replace") as handle:
        return handle.read()


def spice_number(text, where):
    match = re.fullmatch(r"([-+]?(?:\d+\.?\d*|\.\d+)(?:e[-+]?\d+)?)(meg|[tgkmunpfa])?[a-z]*",
                         text.strip().strip("'").lower())
    if not match:
        raise Failure(f"cannot read number '{text}' in {where}")
    return float(match.group(1)) * SPICE_SCALE.get(match.group(2), 1.0)


def joined_lines(text):
    lines = []
    for raw in text.splitlines():
        line = raw.strip()
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:].strip()
        else:
            lines.append(line)
    return lines


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def subcircuit_body(lines, name, path):
    body = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if body is None:
            if words[0].lower() == ".subckt" and len(words) > 1 and words[1] == name:
                body = []
        elif words[0].lower() == ".ends":
            return body
        else:
            body.append(line)
    raise Failure(f"subcircuit {name} not found in {path}")


def netlist_devices(path, cell):
    devices = []
    for line in subcircuit_body(joined_lines(read_text(path)), cell, path):
        if line.startswith("*") or line[0].upper() not in "MX":
            continue
        words = line.split()
        positional = [word for word in words[1:] if "=" not in word]
        settings = dict(word.lower().split("=", 1) for word in words[1:] if "=" in word)
        if len(positional) != 5:
            raise Failure(f"{cell} in {path}: expected 4 nodes and a model in '{line}'")
        device = {"name": words[0], "nodes": positional[:4], "model": positional[4]}
        for key in ("w", "l", "m", "ng"):
            if key not in settings:
                raise Failure(f"{cell} in {path}: {words[0]} has no {key}=")
            device[key] = spice_number(settings[key], f"{path} {cell} {words[0]}")
        devices.append(device)
    if not devices:
        raise Failure(f"{cell} in {path} holds no transistors")
    return devices


# The CDL names devices M*, the SPICE view X*; match them on the rest of the name
def same_devices(cdl, spice, cell):
    keyed = {device["name"][1:]: device for device in spice}
    if sorted(keyed) != sorted(device["name"][1:] for device in cdl):
        raise Failure(f"{cell}: CDL and SPICE views list different devices")
    for device in cdl:
        other = keyed[device["name"][1:]]
        for key in ("model", "nodes"):
            if device[key] != other[key]:
                raise Failure(f"{cell} {device['name']}: {key} differs between CDL and SPICE")
        for key in ("w", "l", "m", "ng"):
            if not math.isclose(device[key], other[key], rel_tol=1e-9):
                raise Failure(f"{cell} {device['name']}: {key} differs between CDL and SPICE")


# -----------------------------------------------------------------------------
# Layout and Liberty
# -----------------------------------------------------------------------------

def cell_size(lef, cell):
    match = re.search(rf"^MACRO {cell}\s*$(.*?)^END {cell}\s*$", read_text(lef), re.M | re.S)
    if not match:
        raise Failure(f"MACRO {cell} not found in {lef}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(1), re.M)
    if not size:
        raise Failure(f"MACRO {cell} in {lef} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    expected = FOOTPRINT[cell]
    if not (math.isclose(width, expected[0]) and math.isclose(height, expected[1])):
        raise Failure(f"{cell} is {width} x {height} um in {lef}, expected {expected[0]} x {expected[1]} um")
    return width, height


def liberty_attribute(text, name, path):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", text)
    if not match:
        raise Failure(f"{name} not found in {path}")
    return match.group(1).strip()


def liberty_block(text, cell, path):
    match = re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)\s*\{{", text)
    if not match:
        raise Failure(f"cell {cell} not found in {path}")
    depth, index = 1, match.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    if depth:
        raise Failure(f"cell {cell} in {path} is not closed")
    return text[match.end():index - 1]


def liberty_figures(path, supply, temperature):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)

    unit = liberty_attribute(text, "leakage_power_unit", path)
    match = re.fullmatch(r"([\d.]+)\s*([a-zA-Z]+)", unit)
    if not match or match.group(2).lower() not in POWER_SCALE:
        raise Failure(f"leakage_power_unit '{unit}' in {path} not understood")
    to_nanowatt = float(match.group(1)) * POWER_SCALE[match.group(2).lower()] / 1e-9

    voltage = float(liberty_attribute(text, "nom_voltage", path))
    heat = float(liberty_attribute(text, "nom_temperature", path))
    if not (math.isclose(voltage, supply) and math.isclose(heat, temperature)):
        raise Failure(f"{path} is characterised at {voltage} V {heat} C, expected {supply} V {temperature} C")

    figures = {"unit": unit}
    for cell in CELLS:
        block = liberty_block(text, cell, path)
        area = re.search(r"\barea\s*:\s*([-+\d.eE]+)\s*;", block)
        total = re.search(r"\bcell_leakage_power\s*:\s*([-+\d.eE]+)\s*;", block)
        states = [float(value) for value in
                  re.findall(r"\bleakage_power\s*\(\s*\)\s*\{[^{}]*?\bvalue\s*:\s*([-+\d.eE]+)", block)]
        if total:
            leakage, source = float(total.group(1)), "cell_leakage_power"
        elif states:
            leakage, source = max(states), f"max of {len(states)} leakage_power states"
        else:
            raise Failure(f"cell {cell} in {path} has no leakage figure")
        if not area:
            raise Failure(f"cell {cell} in {path} has no area")
        figures[cell] = {"leakage": leakage * to_nanowatt, "source": source,
                         "raw": leakage, "area": float(area.group(1))}
    return figures


# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

def corner_sections(corner_lib):
    sections = {}
    name = None
    for line in read_text(corner_lib).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].lower() == ".lib":
            name, sections[words[1]] = words[1], {}
        elif words and words[0].lower() == ".endl":
            name = None
        elif name and words and words[0].lower() == ".param":
            match = re.match(r"\.param\s+(\w+)\s*=\s*(\S+)", line.strip(), re.I)
            if match:
                sections[name][match.group(1)] = spice_number(match.group(2), f"{corner_lib} {name}")
    return sections


def model_card_name(model_lib, model):
    lines = joined_lines(read_text(model_lib))
    for line in subcircuit_body(lines, model, model_lib):
        words = line.split()
        if words and words[0].upper().startswith("N") and len(words) > 5:
            return words[5]
    raise Failure(f"subcircuit {model} in {model_lib} has no PSP instance")


def model_card(parameter_lib, card):
    for line in joined_lines(read_text(parameter_lib)):
        words = line.split()
        if len(words) > 2 and words[0].lower() == ".model" and words[1] == card:
            return {key.lower(): value for key, value in
                    re.findall(r"(\w+)\s*=\s*('[^']*'|\S+)", line)}
    raise Failure(f".model {card} not found in {parameter_lib}")


# The oxide thickness is a nominal value times a corner factor named in the card
def oxide_thickness(expression, section, where):
    text = expression.strip("'").replace(" ", "")
    match = re.fullmatch(r"([-+\d.eE]+)(?:\*(\w+))?", text)
    if not match:
        raise Failure(f"toxo '{expression}' in {where} not understood")
    factor = 1.0
    if match.group(2):
        if match.group(2) not in section:
            raise Failure(f"{match.group(2)} not set in corner section of {where}")
        factor = section[match.group(2)]
    return float(match.group(1)) * factor


def osdi_modules(spiceinit, pdk_root):
    modules = []
    for line in read_text(spiceinit).splitlines():
        words = line.split(None, 1)
        if len(words) == 2 and words[0] == "osdi":
            path = words[1].strip().strip("'\"")
            path = path.replace("$PDK_ROOT", pdk_root).replace("$PDK", KIT_NAME)
            modules.append(need_file(path))
    if not modules:
        raise Failure(f"no osdi lines in {spiceinit}")
    return modules


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def deck_text(corner, section, supply, temperature, corner_lib, cell_netlist, modules):
    lines = [f"* decap cells between VDD and VSS, corner {corner}",
             f".lib {corner_lib} {section}",
             f".include {cell_netlist}",
             f".temp {temperature}",
             ""]
    for index, cell in enumerate(CELLS):
        lines += [f"Vsupply{index} supply{index} 0 dc {supply} ac 1",
                  f"Xdecap{index} supply{index} 0 {cell}"]
    lines += ["", ".control"]
    lines += [f"pre_osdi {module}" for module in modules]
    lines += ["op"]
    for index, cell in enumerate(CELLS):
        lines += [f"let current{index} = -i(Vsupply{index})",
                  f"echo RESULT {cell} current $&current{index}"]
    lines += [f"ac lin 1 {AC_FREQUENCY:g} {AC_FREQUENCY:g}"]
    for index, cell in enumerate(CELLS):
        lines += [f"let capacitance{index} = -imag(i(Vsupply{index}))/(2*pi*{AC_FREQUENCY:g})",
                  f"echo RESULT {cell} capacitance $&capacitance{index}"]
    lines += [".endc", ".end", ""]
    return "\n".join(lines)


# Run with -n so no stray .spiceinit changes the models; the kit's modules come in by pre_osdi
def simulate(out, corner, deck, ngspice):
    deck_path = os.path.join(out, f"decap_{corner}.cir")
    log_path = os.path.join(out, f"decap_{corner}.log")
    with open(deck_path, "w") as handle:
        handle.write(deck)
    command = [ngspice, "-n", "-b", deck_path]
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=environment,
                                timeout=RUN_LIMIT_S, cwd=out)
    except subprocess.TimeoutExpired:
        raise Failure(f"ngspice timed out after {RUN_LIMIT_S} s on {deck_path}")
    output = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(output)
    if result.returncode != 0:
        raise Failure(f"ngspice exited with {result.returncode}, see {log_path}")
    errors = [line for line in output.splitlines() if re.search(r"\berror\b", line, re.I)]
    if errors:
        raise Failure(f"ngspice reported '{errors[0].strip()}', see {log_path}")

    values = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "RESULT":
            try:
                values[(words[1], words[2])] = float(words[3])
            except ValueError:
                raise Failure(f"ngspice result '{line.strip()}' is not a number, see {log_path}")
    for cell in CELLS:
        for quantity in ("current", "capacitance"):
            value = values.get((cell, quantity))
            if value is None:
                raise Failure(f"ngspice gave no {quantity} for {cell} at {corner}, see {log_path}")
            if not value > 0:
                raise Failure(f"ngspice {quantity} for {cell} at {corner} is {value}, see {log_path}")

    warnings = [f"{corner}: {line.strip()}" for line in output.splitlines() if re.search(r"warning", line, re.I)]
    return values, " ".join(command), deck_path, log_path, warnings


# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------

def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count4", type=int)
    parser.add_argument("--count8", type=int)
    parser.add_argument("--power-mw", type=float)
    parser.add_argument("--vdd", type=float)
    parser.add_argument("--freq-mhz", type=float)
    args = parser.parse_args()

    counts = (args.count4, args.count8)
    if any(count is not None for count in counts):
        if None in counts:
            parser.error("give --count4 and --count8 together (0 is allowed)")
        if min(counts) < 0 or sum(counts) == 0:
            parser.error("cell counts must be non-negative and not both 0")

    droop = (args.power_mw, args.vdd, args.freq_mhz)
    if any(value is not None for value in droop):
        if None in droop:
            parser.error("give --power-mw, --vdd and --freq-mhz together")
        if min(droop) <= 0:
            parser.error("--power-mw, --vdd and --freq-mhz must be positive")
        if args.count4 is None:
            parser.error("the droop needs the block's cells, give --count4 and --count8")
    return args


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

def main():
    args = options()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise Failure("PDK_ROOT is not set")
    kit = os.path.join(pdk_root, KIT_NAME)
    if not os.path.isdir(kit):
        raise Failure(f"kit folder {kit} not found")
    cells_folder = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    ngspice_folder = os.path.join(kit, "libs.tech", "ngspice")

    cdl = need_file(os.path.join(cells_folder, "cdl", "sg13g2_stdcell.cdl"))
    cell_netlist = need_file(os.path.join(cells_folder, "spice", "sg13g2_stdcell.spice"))
    lef = need_file(os.path.join(cells_folder, "lef", "sg13g2_stdcell.lef"))
    spiceinit = need_file(os.path.join(ngspice_folder, ".spiceinit"))
    corner_lib = need_file(os.path.join(ngspice_folder, "models", "cornerMOSlv.lib"))
    model_lib = need_file(os.path.join(ngspice_folder, "models", "sg13g2_moslv_mod.lib"))
    parameter_lib = need_file(os.path.join(ngspice_folder, "models", "sg13g2_moslv_parm.lib"))
    liberty_paths = {corner: need_file(os.path.join(cells_folder, "lib", name))
                     for corner, _, _, _, name in CORNERS}
    ngspice = shutil.which("ngspice")
    if not ngspice:
        raise Failure("ngspice not found on PATH")

    # Transistors
    devices = {}
    for cell in CELLS:
        devices[cell] = netlist_devices(cdl, cell)
        same_devices(devices[cell], netlist_devices(cell_netlist, cell), cell)
    models = sorted({device["model"] for cell in CELLS for device in devices[cell]})

    # Cell sizes
    sizes = {cell: cell_size(lef, cell) for cell in CELLS}

    # Oxide and Cox
    sections = corner_sections(corner_lib)
    for _, section, _, _, _ in CORNERS:
        if section not in sections:
            raise Failure(f"section {section} not found in {corner_lib}")
    oxide = {}
    for model in models:
        card_name = model_card_name(model_lib, model)
        card = model_card(parameter_lib, card_name)
        for key in ("toxo", "epsroxo"):
            if key not in card:
                raise Failure(f".model {card_name} in {parameter_lib} has no {key}")
        permittivity = spice_number(card["epsroxo"], f"{parameter_lib} {card_name}")
        for corner, section, _, _, _ in CORNERS:
            thickness = oxide_thickness(card["toxo"], sections[section], f"{corner_lib} {section}")
            oxide[(model, corner)] = {
                "card": card_name, "toxo": card["toxo"], "epsroxo": permittivity,
                "thickness": thickness,
                "cox": permittivity * EPSILON_ZERO / thickness * 1e3,
            }

    # Liberty leakage
    liberty = {corner: liberty_figures(liberty_paths[corner], supply, temperature)
               for corner, _, supply, temperature, _ in CORNERS}

    # ngspice runs
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    modules = osdi_modules(spiceinit, pdk_root)
    simulated, commands, decks, warnings = {}, [], [], []
    for corner, section, supply, temperature, _ in CORNERS:
        deck = deck_text(corner, section, supply, temperature, corner_lib, cell_netlist, modules)
        values, command, deck_path, log_path, notes = simulate(out, corner, deck, ngspice)
        simulated[corner] = values
        commands.append(command)
        decks += [deck_path, log_path]
        warnings += notes

    # Report
    report = []
    write = report.append
    write(f"Decap cell figures, IHP SG13G2 kit at {kit}")
    write("")

    write("Transistors (CDL and SPICE views agree; W is the total over all fingers)")
    write(f"  {'cell':<16}{'device':<8}{'model':<15}{'W um':>8}{'L um':>8}{'ng':>4}{'m':>4}{'W*L*m um2':>12}")
    for cell in CELLS:
        for device in devices[cell]:
            area = device["w"] * device["l"] * device["m"] * 1e12
            write(f"  {cell:<16}{device['name']:<8}{device['model']:<15}{device['w'] * 1e6:>8.3f}"
                  f"{device['l'] * 1e6:>8.3f}{device['ng']:>4.0f}{device['m']:>4.0f}{area:>12.3f}")
    write("")
    write("Gate area by device type, um2")
    write(f"  {'cell':<16}" + "".join(f"{model:>15}" for model in models) + f"{'total':>10}")
    gate_area = {}
    for cell in CELLS:
        gate_area[cell] = {model: sum(device["w"] * device["l"] * device["m"] * 1e12
                                      for device in devices[cell] if device["model"] == model)
                           for model in models}
        write(f"  {cell:<16}" + "".join(f"{gate_area[cell][model]:>15.3f}" for model in models)
              + f"{sum(gate_area[cell].values()):>10.3f}")
    write("")

    write("Cell size (LEF SIZE; Liberty area alongside)")
    write(f"  {'cell':<16}{'width um':>10}{'height um':>11}{'area um2':>10}{'Liberty um2':>13}")
    footprint = {}
    for cell in CELLS:
        width, height = sizes[cell]
        footprint[cell] = width * height
        write(f"  {cell:<16}{width:>10.2f}{height:>11.2f}{footprint[cell]:>10.4f}"
              f"{liberty['typ'][cell]['area']:>13.4f}")
    write("")

    write("Oxide capacitance from the PSP cards")
    write(f"  {'model':<15}{'card':<21}{'toxo':<34}{'corner':<7}{'tox nm':>8}{'epsroxo':>9}{'Cox fF/um2':>12}")
    for model in models:
        for corner, _, _, _, _ in CORNERS:
            entry = oxide[(model, corner)]
            write(f"  {model:<15}{entry['card']:<21}{entry['toxo']:<34}{corner:<7}"
                  f"{entry['thickness'] * 1e9:>8.4f}{entry['epsroxo']:>9.2f}{entry['cox']:>12.3f}")
    write("")

    write(f"Capacitance VDD to VSS (ngspice AC at {AC_FREQUENCY / 1e6:g} MHz; estimate = sum W*L*m*Cox)")
    write(f"  {'corner':<18}{'cell':<16}{'C sim fF':>10}{'fF/um2':>8}{'estimate fF':>13}{'sim/est':>9}")
    capacitance = {}
    for corner, _, supply, temperature, _ in CORNERS:
        for cell in CELLS:
            value = simulated[corner][(cell, "capacitance")] * 1e15
            estimate = sum(device["w"] * device["l"] * device["m"] * 1e12 * oxide[(device["model"], corner)]["cox"]
                           for device in devices[cell])
            capacitance[(corner, cell)] = value
            label = f"{corner} {supply:.2f} V {temperature} C"
            write(f"  {label:<18}{cell:<16}{value:>10.2f}{value / footprint[cell]:>8.3f}"
                  f"{estimate:>13.2f}{value / estimate:>9.3f}")
    write("  Datasheet: use the simulated C. The estimate ignores poly depletion and the")
    write("  inversion charge depth, which lower C, and the overlap and fringe, which raise it.")
    write("")

    write("Leakage per cell, nW (Liberty; ngspice DC supply current times VDD)")
    write(f"  {'corner':<18}{'cell':<16}{'Liberty':>9}{'ngspice':>9}{'ratio':>7}  source")
    leakage = {}
    for corner, _, supply, temperature, _ in CORNERS:
        for cell in CELLS:
            entry = liberty[corner][cell]
            leakage[(corner, cell)] = entry["leakage"]
            current = simulated[corner][(cell, "current")]
            power = current * supply * 1e9
            label = f"{corner} {supply:.2f} V {temperature} C"
            write(f"  {label:<18}{cell:<16}{entry['leakage']:>9.4f}{power:>9.4f}"
                  f"{power / entry['leakage']:>7.3f}  {entry['source']} = {entry['raw']:g} x {liberty[corner]['unit']}")
    write("")

    total_capacitance = {}
    if args.count4 is not None:
        counts = {"sg13g2_decap_4": args.count4, "sg13g2_decap_8": args.count8}
        write(f"Block of {args.count4} x sg13g2_decap_4 and {args.count8} x sg13g2_decap_8")
        write(f"  {'corner':<18}{'C pF':>10}{'leakage uW':>12}")
        for corner, _, supply, temperature, _ in CORNERS:
            total_capacitance[corner] = sum(counts[cell] * capacitance[(corner, cell)] for cell in CELLS) / 1e3
            total_leakage = sum(counts[cell] * leakage[(corner, cell)] for cell in CELLS) / 1e3
            label = f"{corner} {supply:.2f} V {temperature} C"
            write(f"  {label:<18}{total_capacitance[corner]:>10.3f}{total_leakage:>12.4f}")
        write("")

    if args.power_mw is not None:
        charge = args.power_mw * 1e-3 / (args.vdd * args.freq_mhz * 1e6) * 1e12
        write(f"Charge per cycle at {args.power_mw:g} mW, {args.vdd:g} V, {args.freq_mhz:g} MHz")
        write(f"  Q = P / (V F) = {charge:.3f} pC")
        write(f"  {'C of corner':<18}{'C pF':>10}{'dV mV':>10}{'% of V':>9}")
        for corner, _, _, _, _ in CORNERS:
            droop = charge / total_capacitance[corner] * 1e3
            write(f"  {corner:<18}{total_capacitance[corner]:>10.3f}{droop:>10.1f}{droop / (args.vdd * 1e3) * 100:>9.1f}")
        write("  dV = Q / C is an upper bound: it ignores the cells' own capacitance and the")
        write("  supply grid, and it is linear, so a figure near or above V only says the decap")
        write("  alone cannot carry a cycle's charge.")
        write("")

    write("Sources")
    write(f"  {cdl}  .SUBCKT {' '.join(CELLS)}")
    write(f"  {cell_netlist}  .subckt {' '.join(CELLS)}")
    write(f"  {lef}  MACRO {' '.join(CELLS)} SIZE")
    for corner, _, _, _, _ in CORNERS:
        write(f"  {liberty_paths[corner]}  leakage_power_unit nom_voltage nom_temperature, cell {' '.join(CELLS)}")
    write(f"  {corner_lib}  .LIB {' '.join(section for _, section, _, _, _ in CORNERS)}")
    write(f"  {model_lib}  .subckt {' '.join(models)}")
    write(f"  {parameter_lib}  .model {' '.join(sorted({entry['card'] for entry in oxide.values()}))} toxo epsroxo")
    write(f"  {spiceinit}  osdi lines")
    for module in modules:
        write(f"  {module}  pre_osdi")
    write("")
    write("ngspice")
    for command in commands:
        write(f"  {command}")
    write(f"  decks and logs: {' '.join(decks)}")
    write("")
    write("Warnings")
    for warning in warnings or ["none from ngspice"]:
        write(f"  {warning}")

    text = "\n".join(report) + "\n"
    with open(os.path.join(out, "decap_figures.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL  decap_figures  {error}", file=sys.stderr)
        sys.exit(1)
