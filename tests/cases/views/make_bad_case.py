#!/usr/bin/env python3
"""Bad hand-off view folders"""

import os
import re
import shutil
import sys

CELL = "track_extrapolator"


def read(path):
    with open(path) as stream:
        return stream.read()


# Replace a linked view with a changed copy of its text
def rewrite(folder, suffix, change):
    path = os.path.join(folder, CELL + suffix)
    text = read(path)
    changed = change(text)
    if changed == text:
        raise SystemExit(f"make_bad_case: {CELL + suffix} unchanged")
    os.remove(path)
    with open(path, "w") as stream:
        stream.write(changed)


# Cut a group that opens at start, up to its closing brace
def cut_group(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[:start] + text[position + 1:]
    raise SystemExit("make_bad_case: unbalanced group")


def remove_lef_pin(name):
    def change(text):
        return re.sub(rf"  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n", "", text, count=1, flags=re.S)
    return change


def remove_setup_arcs(text):
    for match in reversed(list(re.finditer(r'pin\("stub_data\[\d+\]"\) \{', text))):
        end = text.index("\n    }", match.end())
        for timing in reversed(list(re.finditer(r"timing\(\) \{", text[match.end():end]))):
            start = match.end() + timing.start()
            block = text[start:text.index("}", text.index("timing_type", start))]
            if "setup_rising" in block:
                text = cut_group(text, start)
    return text


def fast_from_slow(folder):
    text = read(os.path.join(folder, CELL + "_ss.lib"))
    text = text.replace(f"library ({CELL}_ss)", f"library ({CELL}_ff)")
    text = re.sub(r"nom_temperature\s*:\s*[\d.]+;", "nom_temperature : 0.0;", text)
    text = re.sub(r"nom_voltage\s*:\s*[\d.]+;", "nom_voltage : 0.77;", text)
    path = os.path.join(folder, CELL + "_ff.lib")
    os.remove(path)
    with open(path, "w") as stream:
        stream.write(text)


def rename_port(text):
    head, tail = text[:4000], text[4000:]
    return head.replace("scan_ring_out", "scan_ring_output") + tail


def rename_gds_cell(folder):
    import klayout.db as kdb
    path = os.path.join(folder, CELL + ".gds")
    layout = kdb.Layout()
    layout.read(path)
    layout.top_cells()[0].name = CELL + "_old"
    os.remove(path)
    layout.write(path)


def main(arguments):
    if len(arguments) != 3:
        raise SystemExit("usage: make_bad_case.py CASE GOOD_FOLDER BAD_FOLDER")
    case, good, bad = arguments
    print(f"make_bad_case: {case} from {good}")

    # Link every view of the good folder
    shutil.rmtree(bad, ignore_errors=True)
    os.makedirs(bad)
    for name in os.listdir(good):
        if name.startswith(CELL) and os.path.isfile(os.path.join(good, name)):
            os.symlink(os.path.abspath(os.path.join(good, name)), os.path.join(bad, name))

    if case == "view_missing":
        os.remove(os.path.join(bad, CELL + "_tt.lib"))
    elif case == "lef_pin_missing":
        rewrite(bad, ".lef", remove_lef_pin("stub_data[7]"))
    elif case == "lef_size":
        rewrite(bad, ".lef", lambda text: text.replace("SIZE 263.52 BY 131.76 ;", "SIZE 263.52 BY 132.84 ;"))
    elif case == "lef_supply_missing":
        rewrite(bad, ".lef", remove_lef_pin("VSS"))
    elif case == "lef_m9_blocked":
        rewrite(bad, ".lef", lambda text: text.replace(
            "  END\nEND " + CELL, "    LAYER M9 ;\n     RECT  0 0 263.52 131.76 ;\n  END\nEND " + CELL))
    elif case == "lef_unparsed":
        rewrite(bad, ".lef", lambda text: text.replace("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  PROPERTY height 1 ;\n"))
    elif case == "netlist_port_renamed":
        rewrite(bad, ".v", rename_port)
    elif case == "liberty_setup_arcs":
        rewrite(bad, "_ss.lib", remove_setup_arcs)
    elif case == "liberty_fast_from_slow":
        fast_from_slow(bad)
    elif case == "spef_design":
        rewrite(bad, ".spef", lambda text: text.replace(f'*DESIGN "{CELL}"', f'*DESIGN "{CELL}_old"', 1))
    elif case == "gds_cell_renamed":
        rename_gds_cell(bad)
    elif case == "sdc_clock_missing":
        rewrite(bad, "_shift.sdc", lambda text: re.sub(r"(?m)^create_clock -name clk_ring.*\n", "", text))
    elif case == "sdc_helper_sourced":
        rewrite(bad, "_func.sdc", lambda text: read(os.path.join(good, CELL + "_func_original.sdc")))
    elif case == "sdc_budget_unreferenced":
        rewrite(bad, "_shift.sdc", lambda text: re.sub(r" -reference_pin \[get_pins \{[^}]+\}\]", "", text))
    elif case == "sdc_setup_uncertainty":
        rewrite(bad, "_func.sdc", lambda text: text.replace(
            "set_clock_uncertainty -setup 30.0000 clk_core", "set_clock_uncertainty -setup 31.0000 clk_core"))
    else:
        raise SystemExit(f"make_bad_case: unknown case {case}")
    print(f"make_bad_case: wrote {bad}")


if __name__ == "__main__":
    main(sys.argv[1:])
