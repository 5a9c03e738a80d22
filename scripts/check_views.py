#!/usr/bin/env python3
# ==========================================================================
# check_views.py : hand-off views against the port table
# ==========================================================================

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

INTERFACE = Path(__file__).resolve().parent.parent / "doc" / "interface.rst"
TOP = "lajes_pmi"

# Pin layers by edge, as the floorplan places them, and the supply pins on
# the M9 straps.
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# The outline frozen with the RTL.
DIE = (321.840, 201.150)

# Nominal voltage and temperature of each corner's libraries.
CORNERS = {"ss": (0.63, 100.0), "ff": (0.77, 0.0)}

PERIODS = {"func": 889.0, "shift": 10000.0}
# scan_en is held low in func mode and timed, so not held, in shift mode.
SCAN_ENABLE = {"func": "0", "shift": None}

# No arc of the model may take a whole period of the mode that times it.
# scan_en switches only in shift mode.
ARC_PERIOD = {"scan_en": PERIODS["shift"]}

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOLERANCE = 0.001

failures = []


def result(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {name:<22} {detail}")
    if not passed:
        failures.append(name)


def finish():
    if failures:
        print(f"{len(failures)} checks failed: {' '.join(failures)}")
        sys.exit(1)
    print("all checks passed")


# --------------------------------------------------------------------------
# Port table
# --------------------------------------------------------------------------

def read_ports():
    """Bits of every port in the interface table: {bit: (direction, edge)}."""
    lines = INTERFACE.read_text().splitlines()
    for index, line in enumerate(lines):
        if line.split()[:4] == ["Port", "Dir", "Width", "Edge"]:
            break
    else:
        sys.exit(f"no port table in {INTERFACE}")
    ports = {}
    for line in lines[index + 2:]:
        if line.startswith("="):
            break
        name, direction, width, edge = line.split()[:4]
        width = int(width)
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            ports[bit] = (direction, edge)
    if not ports:
        sys.exit(f"empty port table in {INTERFACE}")
    return ports


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def parse_lef(text):
    tokens = re.findall(r"[^\s;]+|;", re.sub(r"#.*", "", text))
    macros = {}
    position = 0

    def statement():
        nonlocal position
        words = []
        while tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    while position < len(tokens):
        if tokens[position] != "MACRO":
            position += 1
            continue
        name = tokens[position + 1]
        position += 2
        macro = {"pins": {}, "obs": {}, "class": None, "size": None}
        macros[name] = macro
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            word = tokens[position]
            if word == "CLASS":
                macro["class"] = " ".join(statement()[1:])
            elif word == "SIZE":
                words = statement()
                macro["size"] = (float(words[1]), float(words[3]))
            elif word == "PIN":
                pin_name = tokens[position + 1]
                position += 2
                pin = {"direction": None, "use": None, "rects": []}
                macro["pins"][pin_name] = pin
                layer = None
                while not (tokens[position] == "END" and tokens[position + 1] == pin_name):
                    word = tokens[position]
                    if word in ("PORT", "END"):
                        position += 1
                    elif word == "LAYER":
                        layer = statement()[1]
                    elif word == "RECT":
                        pin["rects"].append((layer, *map(float, statement()[1:5])))
                    elif word == "DIRECTION":
                        pin["direction"] = statement()[1]
                    elif word == "USE":
                        pin["use"] = statement()[1]
                    else:
                        statement()
                position += 2
            elif word == "OBS":
                position += 1
                layer = None
                while tokens[position] != "END":
                    word = tokens[position]
                    if word == "LAYER":
                        layer = statement()[1]
                    elif word == "RECT":
                        macro["obs"].setdefault(layer, []).append(tuple(map(float, statement()[1:5])))
                    else:
                        statement()
                position += 1
            else:
                statement()
        position += 2
    return macros


def on_edge(edge, rect, width, height):
    _, x1, y1, x2, y2 = rect
    if edge == "west":
        return abs(x1) < TOLERANCE
    if edge == "east":
        return abs(x2 - width) < TOLERANCE
    if edge == "south":
        return abs(y1) < TOLERANCE
    return False


def check_lef(path):
    ports = read_ports()
    macros = parse_lef(Path(path).read_text())
    result("macro", list(macros) == [TOP], f"macros {list(macros)}")
    if TOP not in macros:
        return
    macro = macros[TOP]
    result("class", macro["class"] == "BLOCK", f"CLASS {macro['class']}")
    width, height = macro["size"]
    result("size", abs(width - DIE[0]) < TOLERANCE and abs(height - DIE[1]) < TOLERANCE,
           f"{width} x {height} um (outline {DIE[0]:.3f} x {DIE[1]:.3f})")

    missing = [bit for bit in ports if bit not in macro["pins"]]
    result("pins_present", not missing, f"{len(ports) - len(missing)} of {len(ports)} ports, missing {missing[:5]}")

    extra = [pin for pin in macro["pins"] if pin not in ports and pin not in SUPPLY_PINS]
    result("pins_extra", not extra, f"pins beyond the port table {extra[:5]}")

    wrong = []
    edges = {}
    for bit, (direction, edge) in ports.items():
        pin = macro["pins"].get(bit)
        if pin is None:
            continue
        expected = "INPUT" if direction == "in" else "OUTPUT"
        problems = []
        if pin["direction"] != expected or pin["use"] != "SIGNAL":
            problems.append(f"{pin['direction']} {pin['use']}")
        if not pin["rects"]:
            problems.append("no shape")
        for rect in pin["rects"]:
            if rect[0] not in EDGE_LAYERS[edge] or not on_edge(edge, rect, width, height):
                problems.append(f"{rect[0]} at {rect[1:]}")
        if problems:
            wrong.append(f"{bit}: {problems[0]}")
        else:
            edges[edge] = edges.get(edge, 0) + 1
    result("pins_on_edges", not wrong,
           ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items())) + (f"; wrong {wrong[:5]}" if wrong else ""))

    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        layers = sorted({rect[0] for rect in pin["rects"]}) if pin else []
        result(f"supply_{name}", pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER],
               f"USE {pin['use'] if pin else None}, {len(pin['rects']) if pin else 0} shapes on {layers}")

    # Every signal layer is blocked across the outline, apart from the cut-outs
    # around pins, so its obstruction covers most of the area.
    area = width * height
    coverage = {}
    for layer in SIGNAL_LAYERS:
        rects = macro["obs"].get(layer, [])
        coverage[layer] = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects) / area
    low = [f"{layer} {share:.0%}" for layer, share in coverage.items() if share < 0.9]
    result("obstructions", not low,
           " ".join(f"{layer} {share:.0%}" for layer, share in coverage.items()))


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    root = Group("root", "")
    stack = [root]
    pending = ""
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = pending + raw.strip()
        if line.endswith("\\"):
            pending = line[:-1]
            continue
        pending = ""
        if not line or line.startswith("/*"):
            continue
        group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        simple = re.match(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$', line)
        complex_ = re.match(r"^(\w+)\s*\((.*)\)\s*;?$", line)
        if group:
            child = Group(group.group(1), group.group(2))
            stack[-1].children.append(child)
            stack.append(child)
        elif line == "}":
            stack.pop()
            if not stack:
                sys.exit(f"{path}:{number}: unbalanced brace")
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip()
        elif complex_:
            stack[-1].attributes[complex_.group(1)] = complex_.group(2).strip()
        else:
            sys.exit(f"{path}:{number}: unparsed line: {raw.strip()}")
    if len(stack) != 1:
        sys.exit(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def table(timing, kind):
    """Index and values of a timing table, or None."""
    groups = timing.find(kind)
    if not groups:
        return None
    values = numbers(groups[0].attributes.get("values", ""))
    index = numbers(groups[0].attributes.get("index_1", ""))
    return index, values


def model_pins(path):
    root = parse_liberty(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        sys.exit(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    cells = library.find("cell")
    if [cell.name for cell in cells] != [TOP]:
        sys.exit(f"{path}: cells {[cell.name for cell in cells]}")
    pins = {}
    for pin in cells[0].find("pin"):
        pins[pin.name] = pin
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins[pin.name] = pin
    return library, pins


def arcs(pin, timing_type):
    return [timing for timing in pin.find("timing")
            if timing.attributes.get("timing_type") == timing_type
            and timing.attributes.get("related_pin") == "clk"]


def read_back(path):
    """OpenSTA must read the model without a warning."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(f"read_liberty {Path(path).resolve()}\n")
        script.flush()
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                             capture_output=True, text=True)
    complaints = [line for line in (run.stdout + run.stderr).splitlines()
                  if re.match(r"(Warning|Error)", line)]
    result("read_back", run.returncode == 0 and not complaints,
           f"sta exit {run.returncode}, {len(complaints)} warnings {complaints[:2]}")


def check_liberty(path, corner):
    ports = read_ports()
    read_back(path)
    library, pins = model_pins(path)

    voltage, temperature = CORNERS[corner]
    nominal = (float(library.attributes.get("nom_voltage", "nan")),
               float(library.attributes.get("nom_temperature", "nan")))
    result("corner", abs(nominal[0] - voltage) < TOLERANCE and abs(nominal[1] - temperature) < TOLERANCE,
           f"{corner}: {nominal[0]} V, {nominal[1]} C")

    missing = [bit for bit in ports if bit not in pins]
    extra = [pin for pin in pins if pin not in ports]
    result("ports", not missing and not extra,
           f"{len(pins)} pins for {len(ports)} port bits, missing {missing[:5]}, extra {extra[:5]}")

    supplies = {group.name: group.attributes.get("pg_type")
                for group in library.find("cell")[0].find("pg_pin")}
    expected = {"VDD": "primary_power", "VSS": "primary_ground"}
    maps = re.findall(r"^\s*voltage_map\s*\((\w+),\s*([\d.]+)\)", Path(path).read_text(), re.M)
    result("supplies", supplies == expected and dict(maps) == {"VDD": str(voltage), "VSS": "0"},
           f"pg_pin {supplies}, voltage_map {maps}")

    wrong = [bit for bit, (direction, _) in ports.items() if bit in pins
             and pins[bit].attributes.get("direction") != {"in": "input", "out": "output"}[direction]]
    result("directions", not wrong, f"wrong {wrong[:5]}")

    clock = pins.get("clk")
    result("clock", clock is not None and clock.attributes.get("clock") == "true", "clk has clock : true")

    counts = {"setup_rising": 0, "hold_rising": 0, "rising_edge": 0}
    bare = []
    figures = {"setup_rising": [], "hold_rising": [], "rising_edge": []}
    for bit, (direction, _) in ports.items():
        if bit == "clk" or bit not in pins:
            continue
        needed = ["setup_rising", "hold_rising"] if direction == "in" else ["rising_edge"]
        for timing_type in needed:
            found = arcs(pins[bit], timing_type)
            counts[timing_type] += len(found)
            if not found:
                bare.append(f"{bit} {timing_type}")
            for timing in found:
                for kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    values = table(timing, kind)
                    if values and values[1]:
                        figures[timing_type].append((values[1][0], bit))
    result("arcs", not bare,
           f"{counts['setup_rising']} setup, {counts['hold_rising']} hold, "
           f"{counts['rising_edge']} clock-to-output; missing {bare[:5]}")

    beyond = [f"{bit} {value:.0f} ps" for timing_type in figures for value, bit in figures[timing_type]
              if abs(value) >= ARC_PERIOD.get(bit, PERIODS["func"])]
    result("arc_values", not beyond, f"{len(beyond)} arcs of a period or more {beyond[:5]}")

    for timing_type, label in (("setup_rising", "setup"), ("hold_rising", "hold"),
                               ("rising_edge", "clock-to-output (least load)")):
        values = figures[timing_type]
        if values:
            least, most = min(values), max(values)
            print(f"     {label:<30} {least[0]:9.1f} ps ({least[1]}) to {most[0]:9.1f} ps ({most[1]})")


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    for left in range(len(index) - 1):
        if point <= index[left + 1] or left == len(index) - 2:
            x1, x2 = index[left], index[left + 1]
            y1, y2 = values[left], values[left + 1]
            return y1 + (y2 - y1) * (point - x1) / (x2 - x1)


def check_corners(slow_path, fast_path):
    _, slow_pins = model_pins(slow_path)
    _, fast_pins = model_pins(fast_path)

    # Clock-to-output arcs must be slower at SS at every load of the fast
    # table. Setup and hold margins are the data delay against the clock
    # latency, so their sign follows the path and they are only listed.
    compared = 0
    faster = []
    for name, fast_pin in fast_pins.items():
        slow_pin = slow_pins.get(name)
        for fast_timing in arcs(fast_pin, "rising_edge"):
            slow_timings = arcs(slow_pin, "rising_edge") if slow_pin else []
            if not slow_timings:
                faster.append(f"{name}: no slow arc")
                continue
            for kind in ("cell_rise", "cell_fall"):
                fast_index, fast_values = table(fast_timing, kind)
                slow_index, slow_values = table(slow_timings[0], kind)
                for point, fast_value in zip(fast_index or [0.0], fast_values):
                    slow_value = interpolate(slow_index or [0.0], slow_values, point)
                    compared += 1
                    if slow_value <= fast_value:
                        faster.append(f"{name} {kind} at {point} fF: {slow_value:.1f} <= {fast_value:.1f}")
    result("slow_slower", compared > 0 and not faster,
           f"{compared} clock-to-output points compared, {len(faster)} not slower {faster[:3]}")

    for timing_type in ("setup_rising", "hold_rising"):
        differences = []
        for name, fast_pin in fast_pins.items():
            for fast_timing, slow_timing in zip(arcs(fast_pin, timing_type),
                                                arcs(slow_pins.get(name, fast_pin), timing_type)):
                for kind in ("rise_constraint", "fall_constraint"):
                    fast_values = table(fast_timing, kind)
                    slow_values = table(slow_timing, kind)
                    if fast_values and slow_values:
                        differences.append(slow_values[1][0] - fast_values[1][0])
        if differences:
            print(f"     {timing_type:<30} SS - FF {min(differences):9.1f} to {max(differences):9.1f} ps")


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def check_netlist(path, expected_cells):
    ports = read_ports()
    text = Path(path).read_text()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    result("module", modules == [TOP], f"modules {modules[:5]}")

    declared = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
        for bit in bits:
            declared[bit] = {"input": "in", "output": "out"}.get(direction, direction)
    expected = {bit: direction for bit, (direction, _) in ports.items()}
    result("ports", declared == expected,
           f"{len(declared)} port bits for {len(expected)}, "
           f"differing {sorted(set(declared.items()) ^ set(expected.items()))[:5]}")

    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    masters = {}
    cells = 0
    for master, _ in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in keywords:
            continue
        cells += 1
        masters[master] = masters.get(master, 0) + 1
    physical = sorted(master for master in masters if PHYSICAL_ONLY.match(master))
    result("physical_only", not physical, f"{len(masters)} masters, physical-only {physical}")
    result("cells", cells == expected_cells, f"{cells} cells in the netlist, {expected_cells} in the database")


# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

def check_sdc(path, mode, parasitics):
    ports = read_ports()
    text = Path(path).read_text()

    clock = re.search(r"^create_clock -name clk -period ([\d.]+) \[get_ports \{clk\}\]", text, re.M)
    period = float(clock.group(1)) if clock else None
    result("clock", period == PERIODS[mode], f"clk period {period}")

    propagated = re.search(r"^set_propagated_clock \[get_clocks \{clk\}\]", text, re.M) is not None
    result("propagated", propagated == (parasitics == "spef"),
           f"propagated {propagated} with {parasitics} parasitics")

    case = re.search(r"^set_case_analysis (\d) \[get_ports \{scan_en\}\]", text, re.M)
    held = case.group(1) if case else None
    result("scan_enable", held == SCAN_ENABLE[mode], f"scan_en held at {held}")

    delays = {}
    for command, options, names in re.findall(
            r"^set_(input|output)_delay\s+(.*?)\[get_ports \{([^}]*)\}\]\s*$", text, re.M):
        sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
        for name in names.split():
            for side in sides:
                delays.setdefault(name, set()).add((command, side))
    unconstrained = []
    for bit, (direction, _) in ports.items():
        if bit == "clk":
            continue
        command = "input" if direction == "in" else "output"
        if delays.get(bit) != {(command, "min"), (command, "max")}:
            unconstrained.append(f"{bit} {sorted(delays.get(bit, []))}")
    result("port_delays", not unconstrained,
           f"{len(ports) - 1 - len(unconstrained)} ports with min and max delay, wrong {unconstrained[:5]}")


# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

def check_gds(path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    result("top_cell", tops == [TOP], f"top cells {tops}")
    if tops == [TOP]:
        box = layout.top_cell().dbbox()
        result("extent", box.width() > 0 and box.height() > 0,
               f"{box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off view.")
    commands = parser.add_subparsers(dest="view", required=True)
    commands.add_parser("lef").add_argument("path")
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--corner", choices=sorted(CORNERS), required=True)
    liberty.add_argument("path")
    corners = commands.add_parser("corners")
    corners.add_argument("slow")
    corners.add_argument("fast")
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--cells", type=int, required=True)
    netlist.add_argument("path")
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--mode", choices=sorted(PERIODS), required=True)
    sdc.add_argument("--parasitics", choices=["spef", "placement"], required=True)
    sdc.add_argument("path")
    commands.add_parser("gds").add_argument("path")
    arguments = parser.parse_args()

    if arguments.view == "lef":
        check_lef(arguments.path)
    elif arguments.view == "liberty":
        check_liberty(arguments.path, arguments.corner)
    elif arguments.view == "corners":
        check_corners(arguments.slow, arguments.fast)
    elif arguments.view == "netlist":
        check_netlist(arguments.path, arguments.cells)
    elif arguments.view == "sdc":
        check_sdc(arguments.path, arguments.mode, arguments.parasitics)
    else:
        check_gds(arguments.path)
    finish()


if __name__ == "__main__":
    main()
