#!/usr/bin/env python3
"""Bad scan chain netlists"""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gate_netlist  # noqa: E402


# List a chain's flops from its output port back to its input port
def chain_flops(connectivity, scan_out):
    flops = []
    net = connectivity.output_ports[scan_out]
    while True:
        found, _, _ = connectivity.source(net)
        if not found or found[0] == "port":
            return flops
        flops.append(found[1])
        net = connectivity.pin_net(found[1], "SI")


def si_net(netlist, instance):
    return netlist.instances[instance][1]["SI"][0]


def swap_scan_inputs(netlist, text, first, second):
    first_net, second_net = si_net(netlist, first), si_net(netlist, second)
    text.connect(first, "SI", second_net)
    text.connect(second, "SI", first_net)
    print(f"make_bad_case: swapped the SI nets of {first} and {second}")


def main(arguments):
    if len(arguments) != 3:
        print("usage: make_bad_case.py CASE GOOD_NETLIST BAD_NETLIST")
        return 2
    case, good, bad = arguments
    print(f"make_bad_case: {case} from {good}")
    netlist, cells, connectivity = gate_netlist.load(good)
    text = gate_netlist.NetlistText(good, netlist)

    if case == "chain_broken":
        # Leave the SI of a flop in the middle of core chain 3 open
        flops = chain_flops(connectivity, "scan_out[3]")
        victim = flops[len(flops) // 2]
        text.add_wire("bad_case_open")
        text.connect(victim, "SI", "bad_case_open")
        print(f"make_bad_case: opened the SI of {victim}")
    elif case == "chains_crossed":
        # Exchange the scan inputs of two flops in the middle of core chains 2 and 6
        first = chain_flops(connectivity, "scan_out[2]")
        second = chain_flops(connectivity, "scan_out[6]")
        swap_scan_inputs(netlist, text, first[len(first) // 2], second[len(second) // 2])
    elif case == "ring_mixed":
        # Exchange the scan inputs of mid-chain flops of the ring chain and core chain 0
        ring = chain_flops(connectivity, "scan_ring_out")
        core = chain_flops(connectivity, "scan_out[0]")
        swap_scan_inputs(netlist, text, ring[len(ring) // 2], core[len(core) // 2])
    elif case == "clock_gate_closed":
        # Tie the test enable of one clock gate low, so that its flops stop in
        # shift. Only a gate that clocks scan flops will do: an SRAM's gate
        # clocks no flop, and with it closed every chain still shifts.
        gates = set()
        for name, (_, pins) in netlist.instances.items():
            if "SI" not in pins or "CLK" not in pins:
                continue
            found, _, _ = connectivity.source(connectivity.pin_net(name, "CLK"))
            if found and found[0] == "cell" and connectivity.kind(found[1]) == "clock_gate":
                gates.add(found[1])
        if not gates:
            print("make_bad_case: no clock gate clocks a scan flop")
            return 1
        victim = sorted(gates)[0]
        text.add_wire("bad_case_low")
        text.add_instance("TIELOx1_ASAP7_75t_L", "bad_case_tie", {"L": "bad_case_low"})
        text.connect(victim, "SE", "bad_case_low")
        print(f"make_bad_case: tied the SE of {victim} low")
    else:
        print(f"make_bad_case: unknown case {case}")
        return 1

    text.write(bad)
    print(f"make_bad_case: wrote {bad}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
