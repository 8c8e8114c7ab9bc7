#!/usr/bin/env python3
"""Power by part, unit and register bank from the sign-off command's power/instances.tsv."""
# Power breakdown

import argparse
import collections
import re
import sys


# The tree builder puts its buffers and dummy loads at the top and names
# each buffer after the net that it drives, so the name of a buffer of a
# gated subtree holds the gate's hierarchy: clkbuf_3_1__f_store/buffer_clock[8]
def tree_cell(name):
    return re.match(r"(clkbuf|clkload|delaybuf)", name) is not None


# Sort an instance into a part of the design
def part_of(name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith("ICG"):
        return "clock gates"
    if tree_cell(name) or tree_cell(name.split("/")[-1]):
        return "clock tree"
    if re.match(r"(SDF|DFF|ASYNC|DHL|DLL)", cell):
        return "registers"
    return "combinational"


# Name the unit from the hierarchy, folding the lanes together
def unit_of(name):
    if "/" not in name or tree_cell(name):
        return "top"
    head = name.split("/")[0]
    match = re.match(r"lane\[\d+\]\.(\w+)", head)
    if match:
        return match.group(1) + "s"
    return head


# Name a register bank from its register's leaf name without indices
def bank_of(name):
    leaf = name.split("/")[-1]
    leaf = re.sub(r"\$_.*$", "", leaf)
    leaf = re.sub(r"\[\d+\]", "", leaf)
    leaf = re.sub(r"\\", "", leaf)
    return leaf


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="added per SRAM instance")
    parser.add_argument("--banks", type=int, default=15, help="register banks to list")
    arguments = parser.parse_args()

    parts = collections.Counter()
    counts = collections.Counter()
    units = collections.Counter()
    banks = collections.Counter()
    bank_counts = collections.Counter()
    total = 0.0
    leakage = 0.0

    # Read every instance
    print(f"power_breakdown: reading {arguments.instances}", file=sys.stderr)
    with open(arguments.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"power_breakdown: FAIL: header {header}, expected {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: FAIL: line {number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            watts = float(fields[5])
            milliwatts = watts * 1e3
            part = part_of(name, cell)
            if part == "SRAMs":
                milliwatts += arguments.macro_mw
            parts[part] += milliwatts
            counts[part] += 1
            units[(unit_of(name), part)] += milliwatts
            if part == "registers":
                key = (unit_of(name), bank_of(name))
                banks[key] += milliwatts
                bank_counts[key] += 1
            total += milliwatts
            leakage += float(fields[4]) * 1e3

    # Report
    print(f"total {total:.2f} mW, of which leakage {leakage:.2f} mW")
    print("\npart                instances       mW")
    for part, value in parts.most_common():
        print(f"{part:18s} {counts[part]:10d} {value:8.2f}")
    print("\nunit             part                   mW")
    for (unit, part), value in units.most_common():
        if value >= 0.1:
            print(f"{unit:16s} {part:18s} {value:8.2f}")
    print("\nregister bank                        registers       mW")
    for (unit, bank), value in banks.most_common(arguments.banks):
        print(f"{unit + '/' + bank:36s} {bank_counts[(unit, bank)]:9d} {value:8.2f}")


if __name__ == "__main__":
    main()
