# Sector track extrapolator

One block of a barrel muon trigger ASIC, in ASAP7 at 1.0 GHz. It takes the
stubs of one 30-degree wedge in four stations, steps seed tracks outward
through the yoke field in seven integration lanes, matches them against the
outer stations, and sends the best four candidates of each bunch crossing
to the link hub, 66 cycles after the crossing's first stub beat. A
configuration ring on its own 50 MHz clock loads the field maps, windows and
pT table and reads the counters.

![Routed layout of release 1.1's base revision, signal layers M2 to M7, run release-4](runs/release-4.png)

The specification is in `doc/interface.rst` (ports, formats, registers,
resets) and `doc/plan.rst` (units, pipeline, floorplan, clocking, sizes and
margins). `doc/design_review.rst` holds the review findings and the test or
run that covers each. `doc/integration.rst` has the notes for chip
integration.

**Status. Release 1.1 is commit 665908b, signed off by release-4: one
`make release` from a clean checkout with an empty build folder, which
gave SIGNOFF PASS on both revisions with `--record` (28 and 29 checks
passed) and with `--release` (29 and 30 passed), passed every own check,
and built and checked both revisions' views.** Its power at full load is
**59.0 mW** against the goal of 68 mW (75.6 mW in release 1.0), so
`signoff/pending` is empty. Release 1.1 clocks the matchers' banks that
hold their value and every SRAM through clock gates, and its flow no
longer runs `optimize_mirroring`, whose result depended on memory
addresses. Release-4's final layout is byte-identical to gate-2's, made
from the same files in the project's build folder, so two runs of the
flow gave the same final DEF (`runs/release-4.rst`).

**Release 1.0 is commit 45713ef**, the commit that release-2 built: one
`make release` from a clean checkout with an empty build folder, which
gave SIGNOFF PASS on both revisions (28 and 29 checks passed), passed every
own check, built and checked both revisions' views, and passed the release
bars on the base. Revision B's release bars, stopped there by lack of
memory, passed when `make release-revb` ran alone on the same build.
Release 1.0's power was measured over the whole workload run (57.3 mW),
most of which is the ring loading the configuration while the core is
idle; over the traffic alone the same layout draws 75.6 mW (power-1).
Revision B awaits the link hub owner's approval.

**RTL freeze.** The RTL of release 1.0 was frozen at commit 7a8a788, and
with it the outline: die 263.52 x 131.76 um, core 254.88 x 127.44 um. The
RTL of release 1.1 was frozen again at commit 73a5669, after the clock
gates, with the same outline and function.

## Targets and results

### Release 1.1, release-4

These figures come from release-4 (`runs/release-4.rst`), the release run
at commit 665908b: the sign-off command on both configurations and the
own checks of `make release`. Every figure that the sign-off command
reports is the same as gate-2's on the same layout, except the times of
its runs. Power is at TT in `func`, over the workload's traffic (58,181
to 62,234 ns). Runs are described in `runs/runs.rst`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock setup, func and shift, SS, 5% OCV, 30 ps uncertainty | 1.0 ns, met; at least +8 ps in func | met: WNS +30.5 ps in func, +698.3 ps in shift, extracted; +283.5 / +779.0 ps at TT, +408.5 / +812.3 ps at FF | release-4 | 665908b |
| hold at every corner, both modes | met | met: +30.3 ps at SS, +15.2 ps at TT, +3.7 ps at FF | release-4 | 665908b |
| stub input delay, candidate output delay, ring ports | 450 ps, 400 ps, 8 ns | met, timed in sign-off against the mean clock arrival | release-4 | 665908b |
| port registers near the mean clock arrival | 50 ps in func | 17.0 ps at most (clk_core, SS) | release-4 | 665908b |
| clock pin slew at typical | 60 ps | 38.8 ps, after the repair stage split eight leaf nets with ten buffers (92.6 ps before, gate-1) | release-4 | 665908b |
| clock insertion and spread, clk_core at SS | none | 302.7 ps mean, 105.9 ps spread over the registers (39.5 ps in release 1.0; the gated banks are the latest) | release-4, own check | 665908b |
| latency, first stub beat to last candidate beat | at most 68 cycles | 66 cycles for every crossing, RTL and final netlist | release-4 | 665908b |
| throughput | one frame per 25 cycles | 25 cycles per crossing | release-4 | 665908b |
| size | about 50,000 cells; LANES 7 to 10, nearest 50,000 | LANES 7; 79,291 logic cells in the synthesized netlist, 88,032 placed cells after scan, tree and repair | release-4 | 665908b |
| utilization | 48% at the start | 46.95% at floorplan, 49.19% routed (cells, taps and macros over the core) | release-4, own check | 665908b |
| outline | 2:1, long edge north, fixed at RTL freeze | die 263.52 x 131.76 um, core 254.88 x 127.44 um, as frozen | release-4, own check | 665908b |
| pins | buses north in the hub's order, the rest west | as specified | release-4, own check | 665908b |
| SLVT share | at most 35% of cells | 13.23% | release-4, own check | 665908b |
| signal layers | M1 to M7 | M2 to M7, 602.5 mm of wire | release-4 | 665908b |
| power at full load, over the workload's traffic, 1.2 mW per macro included | at most 68 mW | **59.0 mW per copy, 708 mW for twelve copies** (75.6 mW in release 1.0) | release-4 | 665908b |
| power over the whole workload run | none, for the integrator | 24.1 mW per copy, 289 mW for twelve (57.3 mW in release 1.0) | release-4's layout, whole-run configuration with `--only power` | 665908b |
| IR drop at full load | 3% per rail, 1.2 mW per macro | 0.83% on VDD (5.8 mV), 0.72% on VSS (5.1 mV), both at a field map SRAM | release-4 | 665908b |
| routing, DRC, LVS, antennas | clean | 0 router violations; 0 judged DRC markers; LVS by trace clean; no antenna rules in the kit | release-4 | 665908b |
| electrical | Liberty and SDC limits, a buffer at each port | met: worst slew 300.5 ps at SS against 320 ps, on a scan input; a buffer at each port | release-4 | 665908b |
| equivalence, bench on the final netlist, crossings | pass | pass | release-4 | 665908b |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | release-4 | 665908b |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | release-4 | 665908b |
| clock gates | every new gate with its test enable on `scan_enable` | 51 gates: 15 in the stub store, 28 in the matchers, 8 at the SRAMs; the shift check shifts every chain with them | release-4 | 665908b |
| scan | shift through every chain | 9 chains, 12,703 flops, 2,595 cycles, every bit as expected | release-4, own check | 665908b |
| reset | no control output unknown after reset, four-state | every output but the scan outputs known and zero | release-4, own check | 665908b |
| revision B budgets on the base layout | 550 ps in, 500 ps out | stub inputs +209.1 ps, candidate outputs +315.9 ps of setup slack at SS | release-4, own check | 665908b |
| revision B: ECO size | at most 1,500 instances added, resized or moved | 130: 64 resized, 84 moved (18 of them also resized), 0 added, 0 removed | release-4, own check | 665908b |
| revision B: its own budgets, 550 ps in, 500 ps out | met at sign-off | met: candidate outputs +206.9 ps at SS, stub inputs +209.1 ps at SS and +15.5 ps of hold at FF | release-4, own check | 665908b |
| revision B: sign-off | SIGNOFF PASS, clock tree, logic, outline and other pins frozen | SIGNOFF PASS: setup +30.5 ps at SS, hold +3.7 ps at FF; 0 changes to the frozen clock tree, logic, outline, pins and pin order; candidate outputs +206.9 ps at SS | release-4 | 665908b |

### Release 1.0

Release 1.0's figures are in `runs/release-2.rst`, from one `make release`
from a clean checkout at commit 45713ef: setup +10.2 ps at SS in func,
hold +6.8 ps at FF, clock pin slew 45.5 ps at TT, 88,965 placed cells,
revision B 130 instances touched, SIGNOFF PASS on both. Its power at full
load, measured later over the traffic alone with the same layout, is
75.6 mW and 0.955% of static drop on VDD (power-1); the 57.3 mW that
release-2 recorded is over the whole workload run.

## Closed and open

Closed for release 1.0: the specification and review table, the reference
model, the RTL at full size (LANES 7, eight SRAM macros), the testbench
with twelve runs, coverage and mutants, the constraints for `func` and
`shift`, the flow from synthesis to GDS (floorplan, power grid, scan
chains with a buffer at each scan output, placement, clock trees with the
chains ordered by clock leaf, routing, the repair stage on the routed
design, fill and GDS), and revision B as an ECO on the base's routed
database (`make revb`) with its own sign-off configuration and own checks.
Release-2 signed off both revisions from a clean checkout.

Closed for release 1.1, by release-4 at commit 665908b:

* The release run: one `make release` from a clean checkout with an
  empty build folder gave SIGNOFF PASS on both configurations with
  `--record` and with `--release`, passed every own check with its bad
  cases, and built and checked the views of both revisions.
* The power goal: 59.0 mW at full load against 68 mW, judged by the
  sign-off command on the final layout. Power is measured at full load,
  over the workload's traffic, and over the whole run by a second
  configuration, `signoff/track_extrapolator_whole_run.toml`, run with
  `--only power`. By part, against release 1.0 (power-1), from
  `scripts/power_breakdown.py` on release-4's `power/instances.tsv`:
  SRAMs 32.4 to 28.3 mW, registers 17.3 to 9.9 mW, clock tree 8.5 to
  4.9 mW, combinational 17.4 to 15.8 mW, clock gates 0.1 mW.
* The clock gates: the matchers' window tables, working records, final
  records and m1 result registers, and every SRAM, each with `scan_enable`
  as its test enable. The bench passes on the RTL and the final netlist at
  66 cycles and 25 per crossing, coverage is 100% of lines and 99.4% of
  branches, and the mutant bars are met; no mutant of a new enable
  survived. The clock, scan shift and four-state reset checks pass.
* The clock pin slew: the repair stage gives clock pins over 50 ps at the
  slow corner on the routed wires a buffer near them (38.8 ps at TT at
  worst).
* A flow that repeats. The cause of release 1.0's two layouts was
  `optimize_mirroring`, which the flow no longer runs. Release-4's final
  DEF, netlists and databases from detailed routing on are byte-identical
  to gate-1's and gate-2's, built from the same files in the project's
  build folder; its GDS differs only in the dates that GDS headers carry.
  One database before them differs: `11_global_route.odb` holds one more
  id in one internal list, while its placement, route guides and pin
  access points are the same, and detailed routing wrote the same
  database from it (`runs/release-4.rst`).
* The outline stays at release 1.0's die although the gated RTL is smaller
  (ci-10 caught the shrunk die).
* Setup at SS stays over +8 ps in func: +30.5 ps, since the flow repairs
  setup to 25 ps of slack.
* Revision B rebuilt on release 1.1's base by `make revb`, within 1,500
  touched instances (130); `eco/revb_touched.csv` is renewed.

Open:

* The clock tree's own share has been read but not trimmed (trim-1): the
  tree's 1,090 buffers are BUFx12 but for the root's BUFx12f; allowing
  smaller buffers saved about
  0.55 mW by an estimate at the tree stage, for 2.3 ps of setup, and was
  not taken into release 1.1.
* Detailed routing of the gated design took 1 h 47 min in release-4,
  alone on the machine, against 1 h 37 min for release 1.0's (release-2);
  gate-1 took 2 h 25 min for the same result, beside other work. Why
  the gated design routes 10% slower alone was not examined.
* Global routing's database is not the same file in every run
  (release-3 repeated gate-1's, release-4 did not), though detailed
  routing wrote the same database from both. The list that differs was
  not identified by name.
* Scan links can cross from one lane to another, because the chains are
  ordered by clock leaf; the longest are the nets that the repair stage
  buffers. Buffering them at stitching, at their cause, was not tried.
* Hold repair puts most of its buffers on scan paths, where chains join
  neighbouring flops with no delay between QN and SI.
* The tree builder clustered far sinks onto leaves 100 um away (gate-1).
  The repair stage mends the slew on the routed wires; the clustering
  itself was not changed.

Not run or not judged: the DRC deck ran on 76 of the die's 378 windows, and
57,499 markers (release-4, base) in 17 rules that stock blocks also break
were not judged. The kit has no antenna rules and no LVS deck, so LVS
traced the GDS's metal to the cells' pins without extracting devices. The
SRAMs have typical timing views only, so paths through them are estimates
with a 10% derate, and so is their power. The kit's extraction rules hold
one corner, so the views carry one SPEF for every corner. One mutant of
release 1.1's RTL survives (`update_substep != LAST_SUBSTEP` stuck at 1 in
`integration_lane`), the same that release 1.0 left, and
`runs/function-1.rst` gives the argument. The cell count is 59% over the
planned 50,000 even at the smallest legal lane count, because each window
matcher is about twice its planned size (`runs/trial-synthesis.rst`).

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
| `make release` | `make signoff`, then `signoff run --release` on both configurations, one after the other, beside `make views` and `make views-revb`; it fails when one of them fails |
| `make flow-gds` | the flow alone, synthesis to GDS through the repair stage, each stage restarting from the one whose inputs changed |
| `make flow-eco` | the repair stage on the routed design: a buffer of their own for clock pins over 50 ps of slew at SS, then slew and capacitance on the extracted wires with a 5% margin, hold, and setup where it is missed, routing only the changed nets; the final stage (fill, netlist, parasitics, GDS) reads its result |
| `make revb` | revision B: the ECO on a copy of the base's final database, to GDS, in `build/revb/results/` (`6_final.odb`, `.gds`, `.v`, `_pg.v`, `.spef`), and the record of touched instances `eco/revb_touched.csv` |
| `signoff run signoff/track_extrapolator_revb.toml` | revision B's sign-off, after `make revb` |
| `make check-revb`, `check-revb-cases` | revision B's own checks (instance count, macros and pins against the base, its port budgets at SS and FF) and their bad cases |
| `make views`, `make views-revb` | the hand-off views of each revision in `build/views/REVISION/`, with their consistency check (`make check-views-cases` for its bad cases); `doc/integration.rst` describes them |
| `signoff run signoff/track_extrapolator_whole_run.toml --only power --out DIR` | the power over the whole workload run, beside the base configuration's figure at full load |
| `scripts/power_breakdown.py DIR/power/instances.tsv --macro-mw 1.2` | the power of a sign-off run by part, unit and register bank |
| `make check-layout`, `check-clocks`, `check-revb-base`, `check-scan-shift`, `check-reset-four-state` | one own check on the final layout or netlist |
| `make check-layout-cases`, `check-netlist-cases` | the own checks' bad cases, each of which must fail with its message |

The base GDS and netlists are written to `build/flow/results/`
(`6_final.gds`, `6_final.v`, `6_final_pg.v`), and revision B's to
`build/revb/results/`.

`make release` took 4 h 50 min in release-4 (release 1.1), alone on the
machine, on eight threads and twelve for detailed routing and the repair
stage: 2 h 52 min to the base GDS (detailed routing 1 h 47 min of it, the
repair stage 22 minutes), 10 minutes for revision B, 51 minutes for both
configurations' sign-off with `--record` beside the own checks, and
56 minutes for the two release runs, one after the other, beside the
views. Release 1.0's (release-2) took 5 h 30 min with other work beside
it. `make revb` takes about 10 minutes on four threads, and each
configuration's sign-off about 25 to 30 minutes.
The own checks write to
`build/checks/`, the sign-off command to `build/signoff/`. Build results go
to `build/`, which is not committed.
