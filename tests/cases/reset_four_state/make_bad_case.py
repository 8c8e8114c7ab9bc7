#!/usr/bin/env python3
"""Bad reset netlists"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gate_netlist  # noqa: E402


# Find the flop behind an output port, through its buffers and inverters
def output_flop(connectivity, port):
    found, _, _ = connectivity.source(connectivity.output_ports[port])
    if not found or found[0] != "cell" or connectivity.kind(found[1]) not in ("flop", "scan_flop"):
        raise ValueError(f"{port} is not driven by a flop")
    return found[1]


def main(arguments):
    if len(arguments) != 3:
        print("usage: make_bad_case.py CASE GOOD_NETLIST BAD_NETLIST")
        return 2
    case, good, bad = arguments
    print(f"make_bad_case: {case} from {good}")
    netlist, cells, connectivity = gate_netlist.load(good)
    text = gate_netlist.NetlistText(good, netlist)

    if case == "cand_valid_undriven":
        # Leave the D input of the cand_valid register undriven
        flop = output_flop(connectivity, "cand_valid")
        text.add_wire("bad_case_open")
        text.connect(flop, "D", "bad_case_open")
        print(f"make_bad_case: opened the D input of {flop}")
    elif case == "ring_out_valid_unreset":
        # Make the ring_out_valid register hold its own value, which drops its reset
        flop = output_flop(connectivity, "ring_out_valid")
        output = netlist.instances[flop][1]["QN"][0]
        text.add_wire("bad_case_hold")
        text.add_instance("INVx1_ASAP7_75t_L", "bad_case_inverter", {"A": output, "Y": "bad_case_hold"})
        text.connect(flop, "D", "bad_case_hold")
        print(f"make_bad_case: {flop} now holds its power-up value")
    else:
        print(f"make_bad_case: unknown case {case}")
        return 1

    text.write(bad)
    print(f"make_bad_case: wrote {bad}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
