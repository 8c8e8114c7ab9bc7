#!/usr/bin/env python3
"""Gate netlist reader and kit cell models"""

import glob
import gzip
import os
import re
import sys

LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms", "asap7", "lib", "NLDM")
VT_LIBRARIES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.internal = {}
        self.ff = None
        self.clock_gate = None


# Liberty

def _open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# Read the typical corner only, since a cell's function is the same at every corner
def _liberty_files(cell_names):
    flavours = set()
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match and match.group(1) in VT_LIBRARIES:
            flavours.add(VT_LIBRARIES[match.group(1)])
    files = []
    for flavour in sorted(flavours):
        files += sorted(glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_*_{flavour}_TT_*.lib*")))
    return files


def read_liberty(cell_names):
    """Pin directions and logic of the named cells, from the typical corner."""
    wanted = set(cell_names)
    cells = {}
    group_start = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in _liberty_files(wanted):
        stack = []
        cell = None
        pin = None
        group = None
        with _open_text(path) as stream:
            for line in stream:
                opened = group_start.match(line)
                if opened:
                    kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append(kind)
                    depth = len(stack)
                    if depth == 2 and kind == "cell":
                        cell = Cell(argument) if argument in wanted and argument not in cells else None
                        if cell:
                            cells[argument] = cell
                    elif cell and depth == 3 and kind == "pin":
                        pin = {"name": argument}
                        group = None
                    elif cell and depth == 3 and kind in ("ff", "latch"):
                        group = {"kind": kind, "states": [s.strip() for s in argument.split(",")]}
                        pin = None
                    elif cell and depth == 3 and kind == "statetable":
                        group = None
                        pin = None
                    if "}" in line[opened.end():]:
                        stack.pop()
                    continue
                if "}" in line:
                    for _ in range(line.count("}")):
                        if not stack:
                            break
                        depth = len(stack)
                        kind = stack.pop()
                        if cell and depth == 3 and kind == "pin" and pin:
                            _add_pin(cell, pin)
                            pin = None
                        elif cell and depth == 3 and group and kind == group["kind"]:
                            cell.ff = group
                            group = None
                        elif depth == 2:
                            cell = None
                    continue
                if not cell:
                    continue
                found = attribute.match(line)
                if not found:
                    continue
                key, value = found.group(1), found.group(2).strip()
                depth = len(stack)
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = value
                elif depth == 3 and pin is not None and key in ("direction", "function", "state_function"):
                    pin[key] = value
                elif depth == 3 and group is not None:
                    group[key] = value
    missing = wanted - set(cells)
    return cells, missing


def _add_pin(cell, pin):
    direction = pin.get("direction")
    if direction == "input":
        cell.inputs.append(pin["name"])
    elif direction == "output":
        cell.outputs[pin["name"]] = pin.get("function") or pin.get("state_function")
    elif direction == "internal":
        cell.internal[pin["name"]] = pin.get("function")


def verilog_expression(function):
    """Liberty Boolean function to a Verilog expression."""
    if not re.fullmatch(r"[\w\s!*+^&|()]+", function):
        raise ValueError(f"unsupported Liberty function '{function}'")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "1'b1", text)
    text = re.sub(r"\b0\b", "1'b0", text)
    return text


def cell_kind(cell):
    """buffer, inverter, flop, scan_flop, clock_gate, tie, logic or empty."""
    if cell.clock_gate:
        return "clock_gate"
    if cell.ff:
        return "scan_flop" if "SI" in cell.inputs and "SE" in cell.inputs else "flop"
    if not cell.outputs:
        return "empty"
    if len(cell.outputs) == 1 and len(cell.inputs) == 1:
        function = next(iter(cell.outputs.values())).replace(" ", "").strip("()")
        if function == cell.inputs[0]:
            return "buffer"
        if function == "!" + cell.inputs[0]:
            return "inverter"
    if not cell.inputs:
        return "tie"
    return "logic"


# Models

def _ff_model(cell, lines):
    states = cell.ff["states"]
    state, inverse = states[0], states[1] if len(states) > 1 else None
    lines.append(f"  reg {state};")
    if inverse and any(inverse in function for function in cell.outputs.values()):
        lines.append(f"  wire {inverse} = ~{state};")
    events = [f"posedge {cell.ff['clocked_on']}"]
    clear = cell.ff.get("clear")
    preset = cell.ff.get("preset")
    if clear:
        lines.append(f"  wire clear_active = {verilog_expression(clear)};")
        events.append("posedge clear_active")
    if preset:
        lines.append(f"  wire preset_active = {verilog_expression(preset)};")
        events.append("posedge preset_active")
    lines.append(f"  always @({' or '.join(events)}) begin")
    branch = "if"
    if clear and preset:
        both = cell.ff.get("clear_preset_var1", "L")
        value = {"L": "1'b0", "H": "1'b1"}.get(both, "1'bx")
        lines.append(f"    if (clear_active && preset_active) {state} <= {value};")
        branch = "else if"
    if clear:
        lines.append(f"    {branch} (clear_active) {state} <= 1'b0;")
        branch = "else if"
    if preset:
        lines.append(f"    {branch} (preset_active) {state} <= 1'b1;")
        branch = "else if"
    next_state = verilog_expression(cell.ff["next_state"])
    if branch == "if":
        lines.append(f"    {state} <= {next_state};")
    else:
        lines.append(f"    else {state} <= {next_state};")
    lines.append("  end")


def cell_model(cell):
    ports = cell.inputs + list(cell.outputs)
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for name in cell.inputs:
        lines.append(f"  input {name};")
    for name in cell.outputs:
        lines.append(f"  output {name};")
    kind = cell_kind(cell)

    # Model the integrated clock gate by hand, because Liberty gives it as a statetable
    if kind == "clock_gate":
        if cell.clock_gate != "latch_posedge_precontrol" or set(cell.inputs) != {"CLK", "ENA", "SE"}:
            raise ValueError(f"{cell.name}: unsupported clock gate {cell.clock_gate}")
        gated = next(iter(cell.outputs))
        lines += ["  reg enable_latch;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK) enable_latch = ENA | SE;",
                  f"  assign {gated} = CLK & enable_latch;"]
    elif cell.ff:
        if cell.ff["kind"] != "ff":
            raise ValueError(f"{cell.name}: latch cells are not modelled")
        _ff_model(cell, lines)
        for name, function in cell.outputs.items():
            lines.append(f"  assign {name} = {verilog_expression(function)};")
    else:
        for name, function in cell.outputs.items():
            if function is None:
                raise ValueError(f"{cell.name}: output {name} has no function")
            lines.append(f"  assign {name} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Netlist

_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = []

    def cell_names(self):
        return sorted({cell for cell, _ in self.instances.values()})


def _tokens(text):
    for match in _TOKEN.finditer(text):
        escaped, name, constant, number, comment, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


def read_netlist(path):
    """Flat structural Verilog as written by OpenROAD: ports, instances and assigns."""
    with open(path) as stream:
        tokens = list(_tokens(stream.read()))
    netlist = Netlist()
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ("end", "")

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def expect(value):
        token = take()
        if token[1] != value:
            raise ValueError(f"{path}: expected '{value}', found '{token[1]}'")

    # Read one net reference: a name with an optional bit, a constant, or a concatenation
    def net_reference():
        kind, value = take()
        if kind == "constant":
            return [value]
        if value == "{":
            nets = []
            while True:
                nets += net_reference()
                separator = take()[1]
                if separator == "}":
                    return nets
                if separator != ",":
                    raise ValueError(f"{path}: bad concatenation near '{separator}'")
        if kind != "name":
            raise ValueError(f"{path}: expected a net, found '{value}'")
        if peek()[1] == "[":
            take()
            high = int(take()[1])
            low = high
            if peek()[1] == ":":
                take()
                low = int(take()[1])
            expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        width = netlist.ports.get(value, (None, None))[1]
        if width:
            return [f"{value}[{bit}]" for bit in range(width[0], width[1] - 1, -1)]
        return [value]

    while peek()[0] != "end":
        kind, word = take()
        if word == "module":
            netlist.module = take()[1]
            while take()[1] != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            width = None
            if peek()[1] == "[":
                take()
                high = int(take()[1])
                expect(":")
                low = int(take()[1])
                expect("]")
                width = (high, low)
            names = [take()[1]]
            while peek()[1] == ",":
                take()
                names.append(take()[1])
            expect(";")
            if word != "wire":
                for name in names:
                    netlist.ports[name] = (word, width)
        elif word == "assign":
            left = net_reference()
            expect("=")
            right = net_reference()
            expect(";")
            netlist.aliases += list(zip(left, right))
        elif word == "endmodule":
            break
        elif kind == "name":
            cell = word
            name = take()[1]
            expect("(")
            pins = {}
            while peek()[1] != ")":
                expect(".")
                pin = take()[1]
                expect("(")
                pins[pin] = net_reference() if peek()[1] != ")" else []
                expect(")")
                if peek()[1] == ",":
                    take()
            expect(")")
            expect(";")
            netlist.instances[name] = (cell, pins)
        else:
            raise ValueError(f"{path}: unexpected '{word}'")
    return netlist


def port_bits(netlist, direction):
    bits = []
    for name, (kind, width) in netlist.ports.items():
        if kind != direction:
            continue
        if width:
            bits += [f"{name}[{bit}]" for bit in range(width[1], width[0] + 1)]
        else:
            bits.append(name)
    return bits


class Connectivity:
    """Drivers of every net, with assigns merged."""

    def __init__(self, netlist, cells):
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.driver = {}
        self.input_ports = set()
        for bit in port_bits(netlist, "input"):
            self.driver[self.find(bit)] = ("port", bit, None)
            self.input_ports.add(self.find(bit))
        self.output_ports = {}
        for bit in port_bits(netlist, "output"):
            self.output_ports[bit] = self.find(bit)
        self.instances = netlist.instances
        self.cells = cells
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if not cell:
                continue
            for pin in cell.outputs:
                for net in pins.get(pin, []):
                    self.driver[self.find(net)] = ("cell", name, pin)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent.get(net, net), root
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return self.find(nets[0]) if nets else None

    def kind(self, instance):
        cell = self.cells.get(self.instances[instance][0])
        return cell_kind(cell) if cell else "unknown"

    def source(self, net):
        """Follow buffers and inverters back from a net; gives the driver and the inversions."""
        inversions = 0
        repeaters = 0
        while True:
            if net is None:
                return None, inversions, repeaters
            found = self.driver.get(net)
            if not found or found[0] == "port":
                return found, inversions, repeaters
            _, instance, pin = found
            kind = self.kind(instance)
            if kind not in ("buffer", "inverter"):
                return found, inversions, repeaters
            inversions += kind == "inverter"
            repeaters += 1
            cell = self.cells[self.instances[instance][0]]
            net = self.pin_net(instance, cell.inputs[0])


class NetlistText:
    """Text of a netlist, for small edits that derive a faulty copy."""

    def __init__(self, path, netlist):
        with open(path) as stream:
            self.text = stream.read()
        self.netlist = netlist
        self.new_wires = []

    def reference(self, net):
        base = net.split("[")[0]
        if base in self.netlist.ports or re.fullmatch(r"[A-Za-z_][\w$]*", net):
            return net
        return "\\" + net + " "

    def _instance_span(self, instance):
        name = instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else "\\" + instance + " "
        match = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(", self.text, re.M)
        if not match:
            raise ValueError(f"instance {instance} is not in the netlist text")
        end = self.text.index(");", match.end())
        return match.start(), end

    def connect(self, instance, pin, net):
        """Connect a pin of an instance to a net, by the net's name."""
        start, end = self._instance_span(instance)
        body = self.text[start:end]
        pattern = re.compile(r"\." + re.escape(pin) + r"\((\\\S+ |[^()]*)\)")
        if not pattern.search(body):
            raise ValueError(f"{instance} has no pin {pin} in the netlist text")
        body = pattern.sub(lambda _: f".{pin}({self.reference(net)})", body, count=1)
        self.text = self.text[:start] + body + self.text[end:]

    def add_wire(self, net):
        self.new_wires.append(net)

    def add_instance(self, cell, instance, pins):
        connections = ", ".join(f".{pin}({self.reference(net)})" for pin, net in pins.items())
        end = self.text.rindex("endmodule")
        self.text = self.text[:end] + f" {cell} {instance} ({connections});\n" + self.text[end:]

    def write(self, path):
        text = self.text
        if self.new_wires:
            declarations = "".join(f" wire {net};\n" for net in self.new_wires)
            first = re.search(r"^\s*wire\b", text, re.M)
            text = text[:first.start()] + declarations + text[first.start():]
        with open(path, "w") as stream:
            stream.write(text)


def load(path):
    """Netlist with its kit cells and connectivity."""
    netlist = read_netlist(path)
    cells, _ = read_liberty(netlist.cell_names())
    return netlist, cells, Connectivity(netlist, cells)


def module_names(path):
    with open(path) as stream:
        return re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M)


def write_models(netlist, output, skip):
    """Write models of the netlist's cells; cells in skip have their own models."""
    names = [name for name in netlist.cell_names() if name not in skip]
    cells, missing = read_liberty(names)
    text = ["// Kit cell models generated from Liberty by scripts/gate_netlist.py\n",
            "`timescale 1ns/1ps\n"]

    # Give physical-only cells an empty module; a cell with connections needs its Liberty
    for name in sorted(missing):
        connected = any(pins for cell, pins in netlist.instances.values() if cell == name)
        if connected:
            raise ValueError(f"cell {name} is not in the kit's Liberty")
        text.append(f"module {name} ();\nendmodule\n")
    for name in sorted(cells):
        text.append(cell_model(cells[name]))
    with open(output, "w") as stream:
        stream.write("\n".join(text))
    return cells


def main(arguments):
    if len(arguments) < 3 or arguments[0] != "models":
        print("usage: gate_netlist.py models NETLIST OUTPUT [MODEL_FILE ...]")
        return 2
    netlist = read_netlist(arguments[1])
    skip = set()
    for path in arguments[3:]:
        skip.update(module_names(path))
    cells = write_models(netlist, arguments[2], skip)
    print(f"gate_netlist: {len(netlist.instances)} instances, {len(cells)} cell models written to {arguments[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
