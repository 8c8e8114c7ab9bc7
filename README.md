# Sector track extrapolator

One block of a barrel muon trigger ASIC, in ASAP7 at 1.0 GHz. It takes the
stubs of one 30-degree wedge in four stations, steps seed tracks outward
through the yoke field in seven integration lanes, matches them against the
outer stations, and sends the best four candidates of each bunch crossing
to the link hub, 66 cycles after the crossing's first stub beat. A
configuration ring on its own 50 MHz clock loads the field maps, windows and
pT table and reads the counters.

![Routed layout, signal layers M2 to M7, run signoff-2](runs/signoff-2.png)

The specification is in `doc/interface.rst` (ports, formats, registers,
resets) and `doc/plan.rst` (units, pipeline, floorplan, clocking, sizes and
margins). `doc/design_review.rst` holds the review findings and the test or
run that covers each. `doc/integration.rst` has the notes for chip
integration.

**Status.** The base design is signed off: `signoff run` gave SIGNOFF PASS
on the layout that one `make signoff` built from a clean checkout
(signoff-2). In that same run one own check's bad-case generator failed,
and `make signoff` failed with it. The generator was fixed, and the check
passed on the same layout, but `make signoff` has not yet passed as one
command. Revision B was applied as an ECO to that layout, and the sign-off
command gave SIGNOFF PASS on it against its own budgets (revb-1). Revision
B awaits the link hub owner's approval.

**RTL freeze.** The RTL was frozen at commit 7a8a788, and with it the
outline: die 263.52 x 131.76 um, core 254.88 x 127.44 um.

## Targets and results

Figures come from the runs named, on the flow files and RTL of the commit
given. Signoff-2 built the layout at 9ed2b71 and ran sign-off at 0c956ae,
which differs only in `signoff.mk`. Runs are described in `runs/runs.rst`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock setup, func and shift, SS, 5% OCV, 30 ps uncertainty | 1.0 ns, met | met: WNS +10.2 ps in func, +574.9 ps in shift, extracted | signoff-2 | 9ed2b71 |
| hold at every corner, both modes | met | met: +11.7 ps at SS, +11.2 ps at TT, +6.8 ps at FF | signoff-2 | 9ed2b71 |
| stub input delay, candidate output delay, ring ports | 450 ps, 400 ps, 8 ns | met, timed in sign-off against the mean clock arrival | signoff-2 | 9ed2b71 |
| port registers near the mean clock arrival | 30 ps | 19.5 ps at most | signoff-2 | 9ed2b71 |
| clock pin slew at typical | 60 ps | 45.5 ps | signoff-2 | 9ed2b71 |
| clock insertion and spread, clk_core at SS | none | 319.6 ps mean, 39.5 ps spread over the registers | signoff-2, own check | 9ed2b71 |
| latency, first stub beat to last candidate beat | at most 68 cycles | 66 cycles for every crossing, RTL and final netlist | signoff-2 | 9ed2b71 |
| throughput | one frame per 25 cycles | 25 cycles per crossing | signoff-2 | 9ed2b71 |
| size | about 50,000 cells; LANES 7 to 10, nearest 50,000 | LANES 7; 80,870 logic cells in the synthesized netlist, 88,959 placed cells after scan, tree and repair | signoff-2 | 9ed2b71 |
| utilization | 48% at the start | 47.9% at floorplan, 49.3% routed (cells, taps and macros over the core) | signoff-2, own check | 9ed2b71 |
| outline | 2:1, long edge north, fixed at RTL freeze | die 263.52 x 131.76 um, core 254.88 x 127.44 um | signoff-2, own check | 9ed2b71 |
| pins | buses north in the hub's order, the rest west | as specified | signoff-2, own check | 9ed2b71 |
| SLVT share | at most 35% of cells | 12.97% | signoff-2, own check | 9ed2b71 |
| signal layers | M1 to M7 | M2 to M7, 588.2 mm of wire | signoff-2 | 9ed2b71 |
| IR drop | 3% per rail, 1.2 mW per macro | 0.91% on VDD (6.4 mV), 0.81% on VSS; workload power 57.3 mW | signoff-2 | 9ed2b71 |
| routing, DRC, LVS, antennas | clean | 0 router violations; 0 judged DRC markers (deck on 76 of 378 windows); LVS by trace clean; no antenna rules in the kit | signoff-2 | 9ed2b71 |
| electrical | Liberty and SDC limits, a buffer at each port | met; worst slew 315.3 ps against 320 ps | signoff-2 | 9ed2b71 |
| equivalence, bench on the final netlist, crossings | pass | pass | signoff-2 | 9ed2b71 |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | signoff-2 | 9ed2b71 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff-2 | 9ed2b71 |
| scan | shift through every chain | 9 chains, 12,675 flops, 2,591 cycles, every bit as expected | signoff-2, own check | 9ed2b71 |
| reset | no control output unknown after reset, four-state | every output but the scan outputs known and zero | signoff-2, own check | 9ed2b71 |
| revision B budgets on the base layout | 550 ps in, 500 ps out | stub inputs +216.7 ps, candidate outputs +249.2 ps of setup slack at SS | signoff-2, own check | 9ed2b71 |
| revision B: candidate bus at the east end, descending | north edge, east end, mirror of the base order | cand_data[63] at 234.2 um to cand_valid at 259.2 um on M5 at the base pitch; every other pin and macro as in the base | revb-1, own check | 7eba638 |
| revision B: ECO size | at most 1,500 instances added, resized or moved | 130: 64 resized, 84 moved (18 of them also resized), 0 added, 0 removed | revb-1, own check | 7eba638 |
| revision B: its own budgets, 550 ps in, 500 ps out | met at sign-off | met: candidate outputs +185.2 ps at SS, stub inputs +216.0 ps at SS and +7.7 ps of hold at FF | revb-1, own check | 7eba638 |
| revision B: sign-off | SIGNOFF PASS, clock tree, logic, outline and other pins frozen | SIGNOFF PASS; setup +10.2 ps at SS, hold +6.8 ps at FF; 0 frozen changes outside the candidate pins; equivalent to the synthesized netlist | revb-1 | 7eba638 |
## Closed and open

Closed: the specification and review table, the reference model, the RTL
at full size (LANES 7, eight SRAM macros), the testbench with twelve runs,
coverage and mutants, the constraints for `func` and `shift`, and the flow
from synthesis to GDS: floorplan, power grid, scan chains with a buffer at
each scan output, placement, clock trees with the chains ordered by clock
leaf, routing, fill and GDS. Signoff-2 passed every check of the sign-off
command on the base layout. The repair stage on the routed design
(`make flow-eco`) routes only the changed nets and converged on route-1's
hold miss (eco-1). The hand-off views are built by `make views`.

Open:

* `make signoff` as one passing command. In signoff-2 the bad-case
  generator of `check-layout-cases` stopped on a dont_touch cell. It was
  fixed afterwards, and the check passed on the same layout.
* `make signoff` now also builds revision B and runs its sign-off and own
  checks, but it has not been run in that form. Revb-1 ran the same steps
  one at a time.
* Release 1.0 is not made. The hand-off views of both revisions were built
  from signoff-2 and revb-1 and passed their check (`runs/revb-1.rst`),
  but `make signoff` does not build them.

Not run or not judged: the DRC deck ran on 76 of the die's 378 windows, and
57,556 markers in 17 rules that stock blocks also break were not judged.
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
| `make flow-eco` | the repair stage on the routed design, which routes only the changed nets (not part of the path to GDS) |
| `make revb` | revision B: the ECO on a copy of the base's final database, to GDS, in `build/revb/results/` (`6_final.odb`, `.gds`, `.v`, `_pg.v`, `.spef`), and the record of touched instances `eco/revb_touched.csv` |
| `signoff run signoff/track_extrapolator_revb.toml` | revision B's sign-off, after `make revb` |
| `make check-revb`, `check-revb-cases` | revision B's own checks (instance count, macros and pins against the base, its port budgets at SS and FF) and their bad cases |
| `make views`, `make views-revb` | the hand-off views of each revision in `build/views/REVISION/`, with their consistency check (`make check-views-cases` for its bad cases); `doc/integration.rst` describes them |
| `make check-layout`, `check-clocks`, `check-revb-base`, `check-scan-shift`, `check-reset-four-state` | one own check on the final layout or netlist |
| `make check-layout-cases`, `check-netlist-cases` | the own checks' bad cases, each of which must fail with its message |

The base GDS and netlists are written to `build/flow/results/`
(`6_final.gds`, `6_final.v`, `6_final_pg.v`), and revision B's to
`build/revb/results/`.

`make signoff` took 3 h 12 min in signoff-2, on eight threads and twelve
for detailed routing, which took 101 minutes of it. `make revb` takes
about 12 minutes on four threads. The own checks write to
`build/checks/`, the sign-off command to `build/signoff/`. Build results go
to `build/`, which is not committed.
