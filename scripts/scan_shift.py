#!/usr/bin/env python3
"""Scan shift check of a gate netlist"""

import os
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("fakeram7_256x32.sv", "fakeram_256x64.sv")]
BENCH = os.path.join(ROOT, "tb", "gate", "scan_shift_tb.sv")
CHAINS = [(f"core{n}", f"scan_in[{n}]", f"scan_out[{n}]", "clk_core") for n in range(8)]
CHAINS.append(("ring", "scan_ring_in", "scan_ring_out", "clk_ring"))
CHECKED_BITS = 1024
BUILD_JOBS = 4
SIMULATION_TIMEOUT_S = 600

failures = []
started = time.time()


def say(message):
    print(f"scan_shift: [{time.time() - started:5.0f} s] {message}", flush=True)


def fail(message):
    failures.append(message)
    print(f"scan_shift: FAIL: {message}", flush=True)


def clock_port(connectivity, instance, cache):
    """The input port behind a clock pin, through buffers, inverters and clock gates."""
    net = connectivity.pin_net(instance, "CLK")
    path = []
    port = None
    while net is not None:
        if net in cache:
            port = cache[net]
            break
        path.append(net)
        found, _, _ = connectivity.source(net)
        if not found:
            break
        if found[0] == "port":
            port = found[1]
            break
        if connectivity.kind(found[1]) != "clock_gate":
            port = f"{connectivity.instances[found[1]][0]} {found[1]}"
            break
        net = connectivity.pin_net(found[1], "CLK")
    for visited in path:
        cache[visited] = port
    return port


def trace(connectivity, scan_flops):
    """Trace each chain back from its output port; gives each chain's flops and inversions."""
    clock_cache = {}
    chains = {}
    owner = {}
    for name, scan_in, scan_out, clock in CHAINS:
        if scan_out not in connectivity.output_ports:
            fail(f"chain {name}: the netlist has no port {scan_out}")
            continue
        net = connectivity.output_ports[scan_out]
        flops = []
        inversions = 0
        repeaters = 0
        broken = None
        while True:
            found, inverted, passed = connectivity.source(net)
            inversions += inverted
            repeaters += passed
            if not found:
                broken = f"the SI of {flops[-1]} is undriven" if flops else f"{scan_out} is undriven"
                break
            if found[0] == "port":
                if found[1] != scan_in:
                    broken = f"it starts at {found[1]}, not {scan_in}"
                break
            _, instance, pin = found
            if instance not in scan_flops or pin not in ("Q", "QN"):
                where = f"the SI of {flops[-1]}" if flops else scan_out
                broken = f"{where} is driven by {connectivity.instances[instance][0]} {instance}/{pin}"
                break
            if instance in owner or instance in flops:
                broken = f"{instance} is reached twice (also on chain {owner.get(instance, name)})"
                break
            flops.append(instance)
            inversions += pin == "QN"
            net = connectivity.pin_net(instance, "SI")
        flops.reverse()
        for flop in flops:
            owner[flop] = name
        clocks = {}
        for flop in flops:
            port = clock_port(connectivity, flop, clock_cache)
            clocks[port] = clocks.get(port, 0) + 1
        chains[name] = {"in": scan_in, "out": scan_out, "flops": flops, "invert": inversions % 2,
                        "repeaters": repeaters, "clocks": clocks}
        clock_text = ", ".join(f"{port} ({count})" for port, count in sorted(clocks.items(), key=str))
        say(f"chain {name}: {scan_in} -> {scan_out}, {len(flops)} flops, {repeaters} buffers and inverters, "
            f"{'inverting' if inversions % 2 else 'non-inverting'}, clock {clock_text or 'none'}")
        if broken:
            fail(f"chain {name} ({scan_out}) is broken: {broken}")
        if len(clocks) > 1:
            fail(f"chain {name} mixes clocks: {clock_text}")
        elif flops and clock not in clocks:
            fail(f"chain {name} is clocked by {clock_text}, not {clock}")
        if not flops and not broken:
            fail(f"chain {name} has no flops")

    # Require every scan flop on a chain
    off_chain = sorted(set(scan_flops) - set(owner))
    if off_chain:
        fail(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")

    # Reject a scan input that fans out to two scan flops
    feeders = {}
    for flop in scan_flops:
        found, _, _ = connectivity.source(connectivity.pin_net(flop, "SI"))
        if found:
            feeders.setdefault(found[:2], []).append(flop)
    for feeder, loads in feeders.items():
        if len(loads) > 1:
            fail(f"{feeder[1]} feeds the SI of {len(loads)} scan flops ({', '.join(sorted(loads)[:3])})")
    return chains


def write_report(chains, path):
    with open(path, "w") as stream:
        stream.write(f"{'chain':<6} {'input':<14} {'output':<14} {'flops':>6} {'invert':>6} {'repeaters':>9}  clock\n")
        for name, chain in chains.items():
            clocks = " ".join(sorted(map(str, chain["clocks"])))
            stream.write(f"{name:<6} {chain['in']:<14} {chain['out']:<14} {len(chain['flops']):>6} "
                         f"{chain['invert']:>6} {chain['repeaters']:>9}  {clocks}\n")
        for name, chain in chains.items():
            for flop in chain["flops"]:
                stream.write(f"{name} {flop}\n")


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def simulate(netlist_path, work, chains):
    if not shutil.which("verilator"):
        fail("verilator is not installed")
        return
    cycles = max(len(chain["flops"]) for chain in chains.values()) + CHECKED_BITS
    plusargs = [f"+cycles={cycles}"]
    for index, (name, _, _, _) in enumerate(CHAINS):
        plusargs += [f"+length{index}={len(chains[name]['flops'])}", f"+invert{index}={chains[name]['invert']}"]

    # Build the bench on the netlist. The DFG pass and full C++ optimization
    # are off because on a flat netlist they cost minutes and gain nothing here.
    say("building the shift simulation with Verilator")
    build = os.path.join(work, "verilator")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(BUILD_JOBS), "-fno-dfg",
               "-MAKEFLAGS", "OPT_FAST=-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-Mdir", build, "-o", "scan_shift_sim",
               BENCH, netlist_path, os.path.join(work, "cells.v")] + MODELS
    status = run(command, os.path.join(work, "build.log"), SIMULATION_TIMEOUT_S)
    if status != 0:
        fail(f"the simulation did not build (see {work}/build.log)")
        return

    # Shift and read the bench's verdict
    say(f"shifting {cycles} cycles through every chain")
    log_path = os.path.join(work, "simulation.log")
    status = run([os.path.join(build, "scan_shift_sim")] + plusargs, log_path, SIMULATION_TIMEOUT_S)
    with open(log_path) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if line.startswith("scan_shift_tb:") and "shift cycles" not in line:
            say(line[len("scan_shift_tb: "):])
    if status is None:
        fail(f"the simulation timed out after {SIMULATION_TIMEOUT_S} s")
    elif status != 0 or "scan_shift_tb: PASS" not in lines:
        fail("the simulation shows chains that do not shift")


def main(arguments):
    if len(arguments) != 2:
        print("usage: scan_shift.py NETLIST WORK_DIR")
        return 2
    netlist_path, work = os.path.abspath(arguments[0]), os.path.abspath(arguments[1])
    os.makedirs(work, exist_ok=True)
    if not os.path.exists(netlist_path):
        fail(f"netlist {netlist_path} does not exist")
        print("scan_shift: FAIL")
        return 1

    # Read the netlist and model its cells
    say(f"reading {netlist_path}")
    try:
        netlist = gate_netlist.read_netlist(netlist_path)
        skip = set()
        for path in MODELS:
            skip.update(gate_netlist.module_names(path))
        cells = gate_netlist.write_models(netlist, os.path.join(work, "cells.v"), skip)
    except (OSError, ValueError) as error:
        fail(f"the netlist could not be read: {error}")
        print("scan_shift: FAIL")
        return 1
    connectivity = gate_netlist.Connectivity(netlist, cells)
    scan_flops = {name for name in netlist.instances if connectivity.kind(name) == "scan_flop"}
    other_flops = [name for name in netlist.instances if connectivity.kind(name) == "flop"]
    other_cells = sorted({netlist.instances[name][0] for name in other_flops})
    say(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
        f"{len(other_flops)} non-scan flops ({', '.join(other_cells) or 'none'})")

    # Trace the chains, and simulate only when every chain traces whole
    chains = trace(connectivity, scan_flops)
    write_report(chains, os.path.join(work, "chains.txt"))
    if failures:
        say("the shift simulation is skipped because the chains are broken")
    else:
        simulate(netlist_path, work, chains)

    if failures:
        print(f"scan_shift: FAIL ({len(failures)} faults)")
        return 1
    print(f"scan_shift: PASS, {len(chains)} chains, {len(scan_flops)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
