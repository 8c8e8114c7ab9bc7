# Sector track extrapolator

One block of a barrel muon trigger ASIC, in ASAP7 at 1.0 GHz. It takes the
stubs of one 30-degree wedge in four stations, steps seed tracks outward
through the yoke field in seven integration lanes, matches them against the
outer stations, and sends the best four candidates of each bunch crossing
to the link hub, 66 cycles after the crossing's first stub beat. A
configuration ring on its own 50 MHz clock loads the field maps, windows and
pT table and reads the counters.

![Routed layout of the base revision, signal layers M2 to M7, run release-1](runs/release-1.png)

The specification is in `doc/interface.rst` (ports, formats, registers,
resets) and `doc/plan.rst` (units, pipeline, floorplan, clocking, sizes and
margins). `doc/design_review.rst` holds the review findings and the test or
run that covers each. `doc/integration.rst` has the notes for chip
integration.

**Status. Not signed off, and release 1.0 is not made.** The release run
(release-1), one `make release` from a clean checkout at commit 6237687,
built both revisions to GDS, and every own check passed, but the sign-off
command gave SIGNOFF FAIL on both: three pins on one long scan link exceed
the 320 ps slew limit at SS, the worst at 332.7 ps. Both misses are in
`signoff/pending` with their cause. The previous full run, signoff-2,
built the base layout from the same flow files and passed every check of
the sign-off command with a worst slew of 315.3 ps on the same class of
net; revision B passed on it too (revb-1). The flow does not repeat
exactly from global routing on, and release-1's routing fell on the other
side of the limit. Revision B awaits the link hub owner's approval.

**RTL freeze.** The RTL was frozen at commit 7a8a788, and with it the
outline: die 263.52 x 131.76 um, core 254.88 x 127.44 um.

## Targets and results

Figures come from release-1 at commit 6237687, whose flow files and RTL
are those of signoff-2 (9ed2b71) and the RTL freeze. Runs are described in
`runs/runs.rst`, release-1 in `runs/release-1.rst`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock setup, func and shift, SS, 5% OCV, 30 ps uncertainty | 1.0 ns, met | met: WNS +8.4 ps in func, +583.8 ps in shift, extracted | release-1 | 6237687 |
| hold at every corner, both modes | met | met: +15.6 ps at SS, +13.0 ps at TT, +6.7 ps at FF | release-1 | 6237687 |
| stub input delay, candidate output delay, ring ports | 450 ps, 400 ps, 8 ns | met, timed in sign-off against the mean clock arrival | release-1 | 6237687 |
| port registers near the mean clock arrival | 30 ps | 17.9 ps at most | release-1 | 6237687 |
| clock pin slew at typical | 60 ps | 43.2 ps | release-1 | 6237687 |
| clock insertion and spread, clk_core at SS | none | 320.6 ps mean, 38.4 ps spread over the registers | release-1, own check | 6237687 |
| latency, first stub beat to last candidate beat | at most 68 cycles | 66 cycles for every crossing, RTL and final netlist | release-1 | 6237687 |
| throughput | one frame per 25 cycles | 25 cycles per crossing | release-1 | 6237687 |
| size | about 50,000 cells; LANES 7 to 10, nearest 50,000 | LANES 7; 80,870 logic cells in the synthesized netlist, 88,959 placed cells after scan, tree and repair | release-1 | 6237687 |
| utilization | 48% at the start | 47.9% after the scan swap (signoff-2, same netlist and floorplan), 49.27% routed (cells, taps and macros over the core) | release-1, own check | 6237687 |
| outline | 2:1, long edge north, fixed at RTL freeze | die 263.52 x 131.76 um, core 254.88 x 127.44 um | release-1, own check | 6237687 |
| pins | buses north in the hub's order, the rest west | as specified | release-1, own check | 6237687 |
| SLVT share | at most 35% of cells | 12.97% | release-1, own check | 6237687 |
| signal layers | M1 to M7 | M2 to M7, 588.0 mm of wire | release-1 | 6237687 |
| IR drop | 3% per rail, 1.2 mW per macro | 0.91% on VDD (6.4 mV), 0.81% on VSS; workload power 57.3 mW | release-1 | 6237687 |
| routing, DRC, LVS, antennas | clean | 0 router violations; 0 judged DRC markers (deck on 76 of 378 windows); LVS by trace clean; no antenna rules in the kit | release-1 | 6237687 |
| electrical | Liberty and SDC limits, a buffer at each port | **missed**: 3 pins over the 320 ps slew limit at SS, worst 332.7 ps on a 93 um scan link (signoff-2: met, worst 315.3 ps); a buffer at each port | release-1 | 6237687 |
| equivalence, bench on the final netlist, crossings | pass | pass | release-1 | 6237687 |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | release-1 | 6237687 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | release-1 | 6237687 |
| scan | shift through every chain | 9 chains, 12,675 flops, 2,591 cycles, every bit as expected | release-1, own check | 6237687 |
| reset | no control output unknown after reset, four-state | every output but the scan outputs known and zero | release-1, own check | 6237687 |
| revision B budgets on the base layout | 550 ps in, 500 ps out | stub inputs +215.3 ps, candidate outputs +245.4 ps of setup slack at SS | release-1, own check | 6237687 |
| revision B: candidate bus at the east end, descending | north edge, east end, mirror of the base order | cand_data[63] at 234.2 um to cand_valid at 259.2 um on M5 at the base pitch; every other pin and macro as in the base | release-1, own check | 6237687 |
| revision B: ECO size | at most 1,500 instances added, resized or moved | 130: 64 resized, 84 moved (18 of them also resized), 0 added, 0 removed | release-1, own check | 6237687 |
| revision B: its own budgets, 550 ps in, 500 ps out | met at sign-off | met: candidate outputs +169.8 ps at SS, stub inputs +215.3 ps at SS and +8.9 ps of hold at FF | release-1, own check | 6237687 |
| revision B: sign-off | SIGNOFF PASS, clock tree, logic, outline and other pins frozen | **SIGNOFF FAIL** on the base layout's 3 slew pins, every other check passed: setup +8.4 ps at SS, hold +6.7 ps at FF; 0 frozen changes outside the candidate pins; equivalent to the synthesized netlist (revb-1 on signoff-2's layout: SIGNOFF PASS) | release-1 | 6237687 |

## Closed and open

Closed: the specification and review table, the reference model, the RTL
at full size (LANES 7, eight SRAM macros), the testbench with twelve runs,
coverage and mutants, the constraints for `func` and `shift`, and the flow
from synthesis to GDS: floorplan, power grid, scan chains with a buffer at
each scan output, placement, clock trees with the chains ordered by clock
leaf, routing, fill and GDS. Revision B as an ECO on the base's routed
database (`make revb`), within its 1,500-instance bound, with its own
sign-off configuration and own checks. `make signoff` and `make release`
run everything from a clean checkout; in release-1 every own check passed
and every check of the sign-off command but `electrical`. The repair stage
on the routed design (`make flow-eco`) routes only the changed nets and
converged on route-1's hold miss (eco-1). The hand-off views of both
revisions are built by `make views` and `make views-revb` and pass their
consistency check.

Open:

* The slew limit on long scan links (`signoff/pending`). Release-1 has
  3 pins over 320 ps at SS on one 93 um link from lane 3 to lane 6, worst
  332.7 ps; the global route estimate gave that net 18.0 fF of wire and
  extraction 24.0 fF. Repair at global route keeps 20% under the limit by
  the estimate, which is not enough for such nets. The repair stage on
  the routed design now also repairs slew on the extracted wires with a 5%
  margin (fbcc3ec). On signoff-2's routed database (eco-2) it buffered 6
  nets, routed 12 nets with every other wire held, and left no input pin
  above 304 ps (worst 299.1 ps, from 315.3 ps), in 870 s. It is not yet in
  the path to GDS, and the sign-off command has not run on its result.
* Hence no `make signoff` has passed as one command, and release 1.0 is
  not made: `signoff run --release` has not run on a layout from `make
  release`. On signoff-2's database it gave SIGNOFF PASS at 6237687.
* The flow does not repeat exactly from global routing on (release-1
  against signoff-2, same flow files and thread counts).

Not run or not judged: the DRC deck ran on 76 of the die's 378 windows, and
57,651 markers (release-1, base) in 17 rules that stock blocks also break were not judged.
The kit has no antenna rules and no LVS deck, so LVS traced the GDS's metal
to the cells' pins without extracting devices. The SRAMs have typical
timing views only, so paths through them are estimates with a 10% derate.
The kit's extraction rules hold one corner, so the views carry one SPEF
for every corner. Three surviving mutants change no output, and
`runs/function-1.rst` gives the argument for each. The cell count is 62%
over the planned 50,000 even at the smallest legal lane count, because
each window matcher is about twice its planned size
(`runs/trial-synthesis.rst`).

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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants and the elaboration at LANES 7 to 10, beside the flow through global placement and scan chains, the floorplan check and its bad cases, and `signoff run --early` on the placed database |
| `make signoff` | the whole flow from a clean checkout to the routed database, netlist, parasitics and GDS of both revisions (`make revb` included), then `signoff run --record` on both configurations beside the own checks with their bad cases; it fails when one of them fails |
| `make release` | `make signoff`, then `signoff run --release` on both configurations beside `make views` and `make views-revb`; it fails when one of them fails |
| `make flow-gds` | the flow alone, synthesis to GDS, each stage restarting from the one whose inputs changed |
| `make flow-eco` | the repair stage on the routed design: slew and capacitance on the extracted wires with a 5% margin, hold, and setup where it is missed, routing only the changed nets (not yet part of the path to GDS) |
| `make revb` | revision B: the ECO on a copy of the base's final database, to GDS, in `build/revb/results/` (`6_final.odb`, `.gds`, `.v`, `_pg.v`, `.spef`), and the record of touched instances `eco/revb_touched.csv` |
| `signoff run signoff/track_extrapolator_revb.toml` | revision B's sign-off, after `make revb` |
| `make check-revb`, `check-revb-cases` | revision B's own checks (instance count, macros and pins against the base, its port budgets at SS and FF) and their bad cases |
| `make views`, `make views-revb` | the hand-off views of each revision in `build/views/REVISION/`, with their consistency check (`make check-views-cases` for its bad cases); `doc/integration.rst` describes them |
| `make check-layout`, `check-clocks`, `check-revb-base`, `check-scan-shift`, `check-reset-four-state` | one own check on the final layout or netlist |
| `make check-layout-cases`, `check-netlist-cases` | the own checks' bad cases, each of which must fail with its message |

The base GDS and netlists are written to `build/flow/results/`
(`6_final.gds`, `6_final.v`, `6_final_pg.v`), and revision B's to
`build/revb/results/`.

`make signoff` with both revisions took 4 h 35 min in release-1, on eight
threads and twelve for detailed routing, which took 121 minutes of it; the
base alone took 3 h 12 min in signoff-2. `make revb` takes about 15
minutes on four threads, and each configuration's sign-off about 32
minutes. The own checks write to
`build/checks/`, the sign-off command to `build/signoff/`. Build results go
to `build/`, which is not committed.
