# Sector track extrapolator

One block of a barrel muon trigger ASIC, in ASAP7 at 1.0 GHz. It takes the
stubs of one 30-degree wedge in four stations, steps seed tracks outward
through the yoke field in seven integration lanes, matches them against the
outer stations, and sends the best four candidates of each bunch crossing
to the link hub, 66 cycles after the crossing's first stub beat. A
configuration ring on its own 50 MHz clock loads the field maps, windows and
pT table and reads the counters.

![Routed layout, signal layers M2 to M7, run route-1](runs/route-1.png)

The specification is in `doc/interface.rst` (ports, formats, registers,
resets) and `doc/plan.rst` (units, pipeline, floorplan, clocking, sizes and
margins). `doc/design_review.rst` holds the review findings and the test or
run that covers each. `doc/integration.rst` has the notes for chip
integration.

**Status: not signed off.** The first full pass is done: the design is
routed to GDS, and the sign-off command has run every check in both modes
on it (signoff-1). Two misses remain, a 3.2 ps hold miss at FF on one
endpoint and the nine scan outputs without a port buffer. The repair stage
written for both has not converged yet (route-2). Revision B is not built.

**RTL freeze.** The RTL was frozen at commit 7a8a788, and with it the
outline: die 263.52 x 131.76 um, core 254.88 x 127.44 um.

## Targets and results

Figures come from the runs named, on the flow files and RTL of the commit
given. Runs are described in `runs/runs.rst`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock setup, func and shift, SS, 5% OCV, 30 ps uncertainty | 1.0 ns, met | met: WNS +12.3 ps in func, +592.7 ps in shift, extracted | signoff-1 | c1c9979 |
| hold at every corner, both modes | met | **missed** at FF by 3.2 ps on one endpoint (ring register into the pT SRAM's write data), in func and shift; met at SS (+8.3 ps) and TT (+6.8 ps) | signoff-1 | c1c9979 |
| stub input delay, candidate output delay, ring ports | 450 ps, 400 ps, 8 ns | met, timed in sign-off against the mean clock arrival | signoff-1 | c1c9979 |
| port registers near the mean clock arrival | 30 ps | 19.6 ps at most | signoff-1 | c1c9979 |
| clock pin slew at typical | 60 ps | 47.3 ps | signoff-1 | c1c9979 |
| clock insertion and spread, clk_core at SS | none | 317.6 ps mean, 36.6 ps spread (table in `doc/plan.rst`, Clocking) | route-1, own check | c1c9979 |
| latency, first stub beat to last candidate beat | at most 68 cycles | 66 cycles for every crossing, RTL and final netlist | signoff-1 | c1c9979 |
| throughput | one frame per 25 cycles | 25 cycles per crossing | signoff-1 | c1c9979 |
| size | about 50,000 cells; LANES 7 to 10, nearest 50,000 | LANES 7; 80,870 logic cells in the synthesized netlist, 89,747 placed cells after scan, tree and repair | signoff-1 | c1c9979 |
| utilization | 48% at the start | 47.9% at floorplan, 49.4% routed (cells, taps and macros over the core) | route-1, own check | c1c9979 |
| outline | 2:1, long edge north, fixed at RTL freeze | die 263.52 x 131.76 um, core 254.88 x 127.44 um | route-1, own check | c1c9979 |
| pins | buses north in the hub's order, the rest west | as specified | route-1, own check | c1c9979 |
| SLVT share | at most 35% of cells | 12.8% | route-1, own check | c1c9979 |
| signal layers | M1 to M7 | M2 to M7, 530.7 mm of wire | signoff-1 | c1c9979 |
| IR drop | 3% per rail, 1.2 mW per macro | 0.91% (6.4 mV), workload power 57.3 mW | signoff-1 | c1c9979 |
| routing, DRC, LVS, antennas | clean | 0 router violations; 0 judged DRC markers (deck on 76 of 378 windows); LVS by trace clean; no antenna rules in the kit | signoff-1 | c1c9979 |
| electrical | Liberty and SDC limits, a buffer at each port | **missed**: the nine scan outputs have no port buffer; slew and capacitance met | signoff-1 | c1c9979 |
| equivalence, bench on the final netlist, crossings | pass | pass | signoff-1 | c1c9979 |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | signoff-1 | c1c9979 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff-1 | c1c9979 |
| scan | shift through every chain | 9 chains, 12,675 flops, 2,591 cycles, every bit as expected | route-1, own check | c1c9979 |
| reset | no control output unknown after reset, four-state | every output but the scan outputs known and zero | route-1, own check | c1c9979 |
| revision B budgets on the base layout | 550 ps in, 500 ps out | stub inputs +219.1 ps, candidate outputs +233.1 ps of setup slack at SS | route-1, own check | c1c9979 |
| revision B | its own sign-off | not built | | |

## Closed and open

Closed: the specification and review table, the reference model, the RTL
at full size (LANES 7, eight SRAM macros), the testbench with twelve runs,
coverage and mutants, the constraints for `func` and `shift`, and the flow
from synthesis to GDS: floorplan, power grid, scan chains, placement, clock
trees, routing, fill and GDS. Signoff-1 passed every check but two on the
routed layout, equivalence, the bench on the final netlist, crossings,
power, IR drop, DRC and LVS among them. The own checks pass on the final
layout and netlist, and each fails its bad cases.

Open, each listed in `signoff/pending` with its reason:

* hold at FF, -3.2 ps on one endpoint, in both modes,
* a port buffer in front of each of the nine scan outputs,
* revision B (its ECO, its own port budgets of 0.55 ns in and 0.50 ns out,
  and its count of touched instances).

The repair stage `make flow-eco` on the routed design is written for the
first two, but its detailed routing did not converge in the first run
(`runs/route-2.rst`), so the final database is still that of route-1.

Not run or not judged: the DRC deck ran on 76 of the die's 378 windows, and
54,868 markers in 17 rules that stock blocks also break were not judged.
The kit has no antenna rules and no LVS deck, so LVS traced the GDS's metal
to the cells' pins without extracting devices. The SRAMs have typical
timing views only, so paths through them are estimates with a 10% derate.
Three surviving mutants change no output; `runs/function-1.rst` gives the
argument for each. The cell count is 62% over the planned 50,000 even at
the smallest legal lane count, because each window matcher is about twice
its planned size (`runs/trial-synthesis.rst`).

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which is the project's sign-off; only its SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator,
Icarus Verilog and KLayout, on the ASAP7 kit. `scripts/install_tools.sh`
installs the Debian packages that the scripts call and fails when a tool is
missing.

## Running

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants, elaboration at LANES 7 to 10, the flow through global placement and scan chains, the floorplan check and its bad cases, and `signoff run --early` on the placed database |
| `make signoff` | the whole flow from a clean checkout to the routed database, netlist, parasitics and GDS, then `signoff run signoff/track_extrapolator.toml` and the own checks with their bad cases; it fails when one of them fails |
| `make flow-gds` | the flow alone, synthesis to GDS, each stage restarting from the one whose inputs changed |
| `make flow-eco` | the repair stage on the routed design (not yet part of the path to GDS) |
| `make check-layout`, `check-clocks`, `check-revb-base`, `check-scan-shift`, `check-reset-four-state` | one own check on the final layout or netlist |
| `make check-layout-cases`, `check-netlist-cases` | the own checks' bad cases, each of which must fail with its message |

The whole flow takes about three hours on eight threads, twelve
for routing, most of it in detailed routing. The own checks write to
`build/checks/`, the sign-off command to `build/signoff/`. Build results go
to `build/`, which is not committed.
