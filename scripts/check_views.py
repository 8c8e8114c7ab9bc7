#!/usr/bin/env python3
"""Hand-off view consistency check"""

import argparse
import os
import re
import sys

# Nominal voltage and temperature of each corner's Liberty
CORNERS = {"ss": (0.63, 100.0), "tt": (0.7, 25.0), "ff": (0.77, 0.0)}

# Modes, each with a delivered SDC and its original
MODES = ("func", "shift")

# Ports that need no arc in the functional model: the clocks, the test
# controls that the mode holds constant, and candidate bits 1:0, which are
# always zero
NO_ARCS = {"clk_core", "clk_ring", "test_mode", "scan_enable", "cand_data[0]", "cand_data[1]"}

CHECK = "check_views"


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def passed(self, message):
        print(f"{CHECK}: pass: {message}", flush=True)

    def fail(self, message):
        print(f"{CHECK}: FAIL: {message}", flush=True)
        self.failures += 1


def port_clock(port):
    if port.startswith(("ring_", "scan_ring_")) or port == "rst_ring_n":
        return "clk_ring"
    if port.startswith(("stub_", "cand_", "scan_in", "scan_out")) or port == "rst_core_n":
        return "clk_core"
    return None


def bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Netlist: the top module's ports, bit by bit

def read_netlist_ports(path, cell):
    statement = ""
    found = False
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0]
            if not found:
                if re.match(rf"\s*module\s+{re.escape(cell)}\b", line):
                    found = True
                    statement = line
                continue
            statement += line
            if ";" not in statement:
                continue
            parts = statement.split(";")
            statement = parts[-1]
            for part in parts[:-1]:
                part = part.strip()
                if part.startswith("module"):
                    header = re.match(r"module\s+\S+\s*\((.*)\)\s*$", part, re.S)
                    if not header:
                        raise CheckError(f"{path}: unparsed module header of {cell}")
                    names = [name.strip() for name in header.group(1).split(",")]
                    ports = {}
                    declared = set()
                    continue
                declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", part, re.S)
                if not declaration:
                    undeclared = [name for name in names if name not in declared]
                    if undeclared:
                        raise CheckError(f"{path}: ports without a declaration: {', '.join(undeclared[:5])}")
                    return ports
                direction, msb, lsb, rest = declaration.groups()
                for name in [name.strip() for name in rest.split(",")]:
                    declared.add(name)
                    expanded = bits(name, int(msb), int(lsb)) if msb is not None else [name]
                    for bit in expanded:
                        ports[bit] = direction
    raise CheckError(f"{path}: no module {cell} with declared ports")


# LEF abstract

def lef_tokens(path):
    tokens = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#")[0]
            for word in line.replace(";", " ; ").split():
                tokens.append((word, number))
    return tokens


def read_lef(path):
    tokens = lef_tokens(path)
    position = 0
    macros = {}

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends inside a statement")
        token = tokens[position]
        position += 1
        return token

    def until_semicolon():
        words = []
        while True:
            word, _ = take()
            if word == ";":
                return words
            words.append(word)

    def shapes(end_name):
        found = []
        layer = None
        while True:
            word, line = take()
            if word == "END":
                return found
            if word == "LAYER":
                words = until_semicolon()
                if len(words) != 1:
                    raise CheckError(f"{path}:{line}: unparsed LAYER statement in {end_name}")
                layer = words[0]
            elif word == "RECT":
                words = until_semicolon()
                if words and words[0] == "MASK":
                    words = words[2:]
                if len(words) != 4 or layer is None:
                    raise CheckError(f"{path}:{line}: unparsed RECT in {end_name}")
                found.append((layer, tuple(float(value) for value in words)))
            else:
                raise CheckError(f"{path}:{line}: unparsed '{word}' in {end_name}")

    def pin(name):
        entry = {"direction": None, "use": "SIGNAL", "shapes": []}
        while True:
            word, line = take()
            if word == "END":
                closing, _ = take()
                if closing != name:
                    raise CheckError(f"{path}:{line}: pin {name} closed as {closing}")
                return entry
            if word == "DIRECTION":
                entry["direction"] = until_semicolon()[0]
            elif word == "USE":
                entry["use"] = until_semicolon()[0]
            elif word == "PORT":
                entry["shapes"] += shapes(f"pin {name}")
            elif word == "SHAPE" or word.startswith("ANTENNA"):
                until_semicolon()
            else:
                raise CheckError(f"{path}:{line}: unparsed '{word}' in pin {name}")

    def macro(name):
        entry = {"class": None, "size": None, "pins": {}, "obs": []}
        while True:
            word, line = take()
            if word == "END":
                closing, _ = take()
                if closing != name:
                    raise CheckError(f"{path}:{line}: macro {name} closed as {closing}")
                return entry
            if word == "CLASS":
                entry["class"] = " ".join(until_semicolon())
            elif word == "SIZE":
                words = until_semicolon()
                if len(words) != 3 or words[1] != "BY":
                    raise CheckError(f"{path}:{line}: unparsed SIZE")
                entry["size"] = (float(words[0]), float(words[2]))
            elif word in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SOURCE"):
                until_semicolon()
            elif word == "PIN":
                pin_name, _ = take()
                entry["pins"][pin_name] = pin(pin_name)
            elif word == "OBS":
                entry["obs"] += shapes("OBS")
            else:
                raise CheckError(f"{path}:{line}: unparsed '{word}' in macro {name}")

    while position < len(tokens):
        word, line = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            until_semicolon()
        elif word == "UNITS":
            while take()[0] != "UNITS":
                pass
        elif word == "MACRO":
            name, _ = take()
            macros[name] = macro(name)
        elif word == "END":
            closing, _ = take()
            if closing != "LIBRARY":
                raise CheckError(f"{path}:{line}: unparsed END {closing}")
            return macros
        else:
            raise CheckError(f"{path}:{line}: unparsed '{word}'")
    raise CheckError(f"{path}: no END LIBRARY")


def inside(box, outer, tolerance=0.0005):
    return (box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance
            and box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance)


def check_lef(report, path, cell, die, netlist_ports):
    failures = report.failures
    macros = read_lef(path)
    if list(macros) != [cell]:
        report.fail(f"LEF holds macros {', '.join(macros) or 'none'}, expected {cell} alone")
        if cell not in macros:
            return
    macro = macros[cell]
    if macro["class"] != "BLOCK":
        report.fail(f"LEF class {macro['class']}, expected BLOCK")
    width, height = die
    if macro["size"] is None or abs(macro["size"][0] - width) > 0.0005 or abs(macro["size"][1] - height) > 0.0005:
        size = macro["size"] or (0.0, 0.0)
        report.fail(f"LEF size {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")

    # Supply pins on M8 and M9
    supplies = {"VDD": "POWER", "VSS": "GROUND"}
    supply_boxes = {}
    for name, use in supplies.items():
        entry = macro["pins"].get(name)
        if entry is None or entry["use"] != use:
            report.fail(f"supply pin {name} (USE {use}) missing from the LEF")
            continue
        layers = {layer for layer, _ in entry["shapes"]}
        for layer in ("M8", "M9"):
            if layer not in layers:
                report.fail(f"supply pin {name} has no shape on {layer}")
        for layer, box in entry["shapes"]:
            supply_boxes.setdefault(layer, []).append(box)

    # Signal pins against the netlist, each on the die edge
    signal = {name: entry for name, entry in macro["pins"].items() if entry["use"] not in ("POWER", "GROUND")}
    compare_ports(report, "LEF", {name: entry["direction"] for name, entry in signal.items()}, netlist_ports)
    for name, entry in sorted(signal.items()):
        if not entry["shapes"]:
            report.fail(f"LEF pin {name} has no shape")
            continue
        on_edge = any(box[0] <= 0.0005 or box[1] <= 0.0005 or box[2] >= width - 0.0005 or box[3] >= height - 0.0005
                      for _, box in entry["shapes"])
        if not on_edge:
            layer, box = entry["shapes"][0]
            report.fail(f"LEF pin {name} at ({box[0]:.3f}, {box[1]:.3f}) is not on the die edge")

    # Blockages: the signal layers closed, M8 and M9 free beside the supply pins
    die_area = width * height
    for index in range(1, 8):
        layer = f"M{index}"
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in macro["obs"] if name == layer)
        if area < 0.9 * die_area:
            report.fail(f"LEF blocks {100 * area / die_area:.1f}% of the die on {layer}, "
                        "but the signal layers must be closed")
    for layer, box in macro["obs"]:
        if layer in ("M8", "M9") and not any(inside(box, pin_box) for pin_box in supply_boxes.get(layer, [])):
            report.fail(f"LEF blocks {layer} outside the supply pins at ({box[0]:.3f}, {box[1]:.3f})")
            break
    if report.failures == failures:
        report.passed(f"LEF: macro {cell}, {len(signal)} signal pins, supply pins on M8 and M9, "
                      f"size {width:.3f} x {height:.3f} um")


def compare_ports(report, view, ports, reference):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    if missing:
        report.fail(f"{view}: ports of the netlist missing: {', '.join(missing[:8])}"
                    + (f" and {len(missing) - 8} more" if len(missing) > 8 else ""))
    if extra:
        report.fail(f"{view}: ports not in the netlist: {', '.join(extra[:8])}"
                    + (f" and {len(extra) - 8} more" if len(extra) > 8 else ""))
    for name in sorted(set(ports) & set(reference)):
        if (ports[name] or "").lower() != reference[name]:
            report.fail(f"{view}: {name} is {ports[name]}, the netlist has {reference[name]}")
            break
    return not missing and not extra


# Liberty

LIBERTY_TOKEN = re.compile(r'(\s+|/\*.*?\*/|\\\n)|("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+)', re.S)


def liberty_tokens(path):
    with open(path) as stream:
        text = stream.read()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unreadable text")
        if match.group(2) is not None:
            tokens.append((match.group(2), line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends inside a group")
        token = tokens[position]
        position += 1
        return token

    def arguments():
        values = []
        while True:
            word, _ = take()
            if word == ")":
                return values
            if word != ",":
                values.append(word.strip('"'))

    def body():
        group = {"attributes": {}, "complex": {}, "groups": []}
        while True:
            name, line = take()
            if name == "}":
                return group
            separator, _ = take()
            if separator == ":":
                value, _ = take()
                closing, _ = take()
                if closing != ";":
                    raise CheckError(f"{path}:{line}: unparsed attribute {name}")
                group["attributes"][name] = value.strip('"')
            elif separator == "(":
                values = arguments()
                following, _ = take()
                if following == "{":
                    child = body()
                    child["kind"] = name
                    child["arguments"] = values
                    group["groups"].append(child)
                elif following == ";":
                    group["complex"].setdefault(name, []).append(values)
                else:
                    raise CheckError(f"{path}:{line}: unparsed statement {name}")
            else:
                raise CheckError(f"{path}:{line}: unparsed statement {name}")

    name, line = take()
    opening, _ = take()
    if name != "library" or opening != "(":
        raise CheckError(f"{path}:{line}: no library group")
    values = arguments()
    brace, _ = take()
    if brace != "{":
        raise CheckError(f"{path}:{line}: no library body")
    library = body()
    library["arguments"] = values
    if position != len(tokens):
        raise CheckError(f"{path}: text after the library group")
    return library


def liberty_pins(cell):
    """Pins of a cell by bit, each with its direction, clock flag and arcs."""
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            members = [(group["arguments"][0], group)]
        elif group["kind"] == "bus":
            members = [(member["arguments"][0], member) for member in group["groups"] if member["kind"] == "pin"]
        else:
            continue
        for name, pin in members:
            arcs = set()
            for timing in pin["groups"]:
                if timing["kind"] == "timing":
                    arcs.add((timing["attributes"].get("timing_type"), timing["attributes"].get("related_pin")))
            pins[name] = {"direction": pin["attributes"].get("direction"),
                          "clock": pin["attributes"].get("clock") == "true",
                          "arcs": arcs, "group": pin}
    return pins


def check_liberty(report, path, cell, corner, die, netlist_ports):
    failures = report.failures
    name = os.path.basename(path)
    library = read_liberty(path)
    expected = f"{cell}_{corner}"
    if library["arguments"] != [expected]:
        report.fail(f"{name}: library {' '.join(library['arguments'])}, expected {expected}")
    voltage, temperature = CORNERS[corner]
    attributes = library["attributes"]
    try:
        nominal = (float(attributes["nom_voltage"]), float(attributes["nom_temperature"]))
    except (KeyError, ValueError):
        report.fail(f"{name}: no nominal voltage or temperature")
        nominal = None
    if nominal and (abs(nominal[0] - voltage) > 1e-6 or abs(nominal[1] - temperature) > 1e-6):
        report.fail(f"{name}: nominal {nominal[0]} V and {nominal[1]} C, expected {voltage} V and {temperature} C")
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if [group["arguments"] for group in cells] != [[cell]]:
        report.fail(f"{name}: cells {', '.join(' '.join(group['arguments']) for group in cells) or 'none'}, "
                    f"expected {cell} alone")
        if not cells:
            return None
    area = float(cells[0]["attributes"].get("area", "0"))
    if abs(area - die[0] * die[1]) > 0.01:
        report.fail(f"{name}: cell area {area:.2f} um2, die {die[0] * die[1]:.2f} um2")
    pins = liberty_pins(cells[0])
    compare_ports(report, name, {pin: entry["direction"] for pin, entry in pins.items()}, netlist_ports)

    # Supply pins and their voltages
    supplies = {group["arguments"][0]: group["attributes"].get("pg_type")
                for group in cells[0]["groups"] if group["kind"] == "pg_pin"}
    voltages = {}
    for supply, value in library["complex"].get("voltage_map", []):
        voltages[supply] = float(value)
    for supply, pg_type, level in (("VDD", "primary_power", voltage), ("VSS", "primary_ground", 0.0)):
        if supplies.get(supply) != pg_type:
            report.fail(f"{name}: no supply pin {supply} of type {pg_type}")
        elif abs(voltages.get(supply, -1.0) - level) > 1e-6:
            report.fail(f"{name}: voltage of {supply} is {voltages.get(supply)}, expected {level}")

    # Arcs of every port to its own clock
    missing = []
    for port, direction in sorted(netlist_ports.items()):
        if port in NO_ARCS or port not in pins:
            continue
        clock = port_clock(port)
        if direction == "input":
            needed = ["setup_rising"] if port.startswith("rst_") else ["setup_rising", "hold_rising"]
        else:
            needed = ["rising_edge"]
        for kind in needed:
            if (kind, clock) not in pins[port]["arcs"]:
                missing.append(f"{port} ({kind} to {clock})")
    if missing:
        report.fail(f"{name}: arcs missing: {', '.join(missing[:6])}"
                    + (f" and {len(missing) - 6} more" if len(missing) > 6 else ""))

    # Clock pins and their insertion delay
    insertion = {}
    for clock in ("clk_core", "clk_ring"):
        pin = pins.get(clock)
        if pin is None or not pin["clock"]:
            report.fail(f"{name}: {clock} is not a clock pin")
            continue
        delay = scalar_value(pin, "max_clock_tree_path")
        if delay is None:
            report.fail(f"{name}: {clock} has no clock tree path")
            continue
        insertion[clock] = delay
    arcs = sum(len(entry["arcs"]) for entry in pins.values())
    if report.failures == failures:
        report.passed(f"{name}: {len(pins)} pins, {arcs} arcs, nominal {voltage} V {temperature:g} C, "
                      + ", ".join(f"{clock} insertion {delay:.1f} ps" for clock, delay in insertion.items()))
    return insertion


def scalar_value(pin, timing_type):
    for timing in pin["group"]["groups"]:
        if timing["kind"] != "timing" or timing["attributes"].get("timing_type") != timing_type:
            continue
        for table in timing["groups"]:
            if table["kind"] == "cell_rise":
                return table_value(table)
    return None


def table_value(table):
    values = table["complex"].get("values")
    return float(values[0][0].split(",")[0]) if values else None


# SPEF header and ports

def check_spef(report, path, cell, netlist_ports):
    design = None
    names = {}
    ports = {}
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*D_NET"):
                break
            elif section == "*NAME_MAP":
                if re.match(r"\*\d+$", words[0]) and len(words) == 2:
                    names[words[0]] = words[1]
                else:
                    section = None
            elif section == "*PORTS":
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise CheckError(f"{path}: unparsed port line '{line.strip()}'")
                port = names.get(words[0], words[0]).replace("\\", "")
                ports[port] = {"I": "input", "O": "output", "B": "inout"}[words[1]]
        else:
            raise CheckError(f"{path}: no *D_NET, so it holds no parasitics")
    if design != cell:
        report.fail(f"SPEF design {design}, expected {cell}")
    if not ports:
        report.fail("SPEF has no *PORTS section")
    elif compare_ports(report, "SPEF", ports, netlist_ports):
        report.passed(f"SPEF: design {design}, {len(ports)} ports")


# GDS

def check_gds(report, path, cell, die):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CheckError(f"cannot read the GDS without the klayout module: {error}")
    layout = kdb.Layout()
    layout.read(path)
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        report.fail(f"GDS top cells {', '.join(tops) or 'none'}, expected {cell} alone")
        return
    box = layout.top_cells()[0].dbbox()
    width, height = die
    corners = (box.left, box.bottom, box.right - width, box.top - height)
    if any(abs(offset) > 0.0005 for offset in corners):
        report.fail(f"GDS spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
                    f"die 0 0 to {width:.3f} {height:.3f}")
        return
    report.passed(f"GDS: top cell {cell}, {width:.3f} x {height:.3f} um")


# Constraints by mode

HELPER = re.compile(r"^\s*source\b|\b(at_mean_arrival|mean_clock_arrival)\b")


def check_sdc(report, path, label, netlist_ports=None):
    """The clocks of a mode; with the netlist's ports, also a delivered
    file that reads without the sign-off helper and budgets every clocked
    port from a register of its own clock."""
    failures = report.failures
    with open(path) as stream:
        text = stream.read()
    for clock in ("clk_core", "clk_ring"):
        if not re.search(rf"^\s*create_clock\b.*-name\s+{clock}\b", text, re.M):
            report.fail(f"{label} SDC creates no clock {clock}")
            return
    if netlist_ports is None:
        report.passed(f"{label} SDC: clk_core and clk_ring")
        return

    # Sourced files and helper calls
    for number, line in enumerate(text.splitlines(), 1):
        if HELPER.search(line.split("#")[0]):
            report.fail(f"{label} SDC needs the sign-off helper: line {number} '{line.strip()}'")
            return

    # Port budgets, one command per line once continuations are joined
    budgets = {}
    for line in text.replace("\\\n", " ").splitlines():
        words = line.split()
        if not words or words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        clock = re.search(r"-clock\s+\[get_clocks\s+\{([^}]+)\}\]", line)
        ports = re.findall(r"\[get_ports\s+\{([^}]+)\}\]", line)
        if not clock or not ports:
            raise CheckError(f"{path}: unparsed port delay '{line.strip()[:100]}'")
        for port in ports:
            budgets.setdefault(port, []).append((clock.group(1), "-reference_pin" in line))
    clocked = sorted(port for port in netlist_ports if port_clock(port) and not port.startswith("rst_"))
    missing = [port for port in clocked if port not in budgets]
    if missing:
        report.fail(f"{label} SDC: ports without a budget: {', '.join(missing[:6])}"
                    + (f" and {len(missing) - 6} more" if len(missing) > 6 else ""))
    foreign = [f"{port} on {clock}" for port in clocked for clock, _ in budgets.get(port, [])
               if clock != port_clock(port)]
    if foreign:
        report.fail(f"{label} SDC: budgets on another clock: {', '.join(foreign[:6])}")
    unreferenced = sorted({port for port in clocked for _, referenced in budgets.get(port, []) if not referenced})
    if unreferenced:
        report.fail(f"{label} SDC: budgets without a reference register: {', '.join(unreferenced[:6])}"
                    + (f" and {len(unreferenced) - 6} more" if len(unreferenced) > 6 else ""))
    if report.failures == failures:
        report.passed(f"{label} SDC: clk_core and clk_ring, no sourced file, "
                      f"{len(clocked)} clocked ports budgeted from a reference register")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of one revision's views")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    arguments = parser.parse_args()
    cell = arguments.cell
    report = Report()

    def view(suffix):
        return os.path.join(arguments.views, cell + suffix)

    # Every view present
    names = [".gds", ".lef", ".v", "_pg.v", ".spef"]
    names += [f"_{mode}{kind}.sdc" for mode in MODES for kind in ("", "_original")]
    names += [f"_{corner}.lib" for corner in CORNERS]
    missing = [cell + name for name in names if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
    if missing:
        for name in missing:
            report.fail(f"missing view {name}")
        print(f"{CHECK}: FAIL, {len(missing)} views missing in {arguments.views}")
        return 1
    print(f"{CHECK}: checking {len(names)} views in {arguments.views}", flush=True)

    # Run one view's check; a view that can't be read fails, and the
    # others are still checked
    def attempt(check, *values):
        try:
            return check(*values)
        except CheckError as error:
            report.fail(str(error))
        except (OSError, ValueError, IndexError, KeyError) as error:
            report.fail(f"{check.__name__} could not read its view: {error}")
        return None

    # Netlists
    netlist_ports = attempt(read_netlist_ports, view(".v"), cell)
    if netlist_ports is None:
        print(f"{CHECK}: FAIL, the netlist holds the reference ports")
        return 1
    report.passed(f"netlist: module {cell}, {len(netlist_ports)} ports")
    power_ports = attempt(read_netlist_ports, view("_pg.v"), cell)
    supplies = {"VDD": "inout", "VSS": "inout"}
    if power_ports is not None and compare_ports(report, "power netlist", power_ports, {**netlist_ports, **supplies}):
        report.passed("power netlist: the same ports and VDD, VSS")

    attempt(check_lef, report, view(".lef"), cell, arguments.die, netlist_ports)

    # Liberty at each corner, the clock insertion falling from SS to FF
    insertion = {}
    for corner in CORNERS:
        insertion[corner] = attempt(check_liberty, report, view(f"_{corner}.lib"), cell, corner,
                                    arguments.die, netlist_ports) or {}
    for clock in ("clk_core", "clk_ring"):
        delays = [insertion[corner].get(clock) for corner in CORNERS]
        if None in delays:
            continue
        if not delays[0] > delays[1] > delays[2]:
            report.fail(f"{clock} insertion does not fall from SS to FF: "
                        + ", ".join(f"{corner.upper()} {delay:.1f} ps" for corner, delay in zip(CORNERS, delays))
                        + ", so a model holds another corner's delays")

    attempt(check_spef, report, view(".spef"), cell, netlist_ports)
    attempt(check_gds, report, view(".gds"), cell, arguments.die)
    for mode in MODES:
        attempt(check_sdc, report, view(f"_{mode}.sdc"), mode, netlist_ports)
        attempt(check_sdc, report, view(f"_{mode}_original.sdc"), f"{mode} original")

    if report.failures:
        print(f"{CHECK}: FAIL, {report.failures} problems")
        return 1
    print(f"{CHECK}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
