# Sector track extrapolator

One block of a barrel muon trigger ASIC, in ASAP7 at 1.0 GHz. It takes the
stubs of one 30-degree wedge in four stations, steps seed tracks outward
through the yoke field in seven integration lanes, matches them against the
outer stations, and sends the best four candidates of each bunch crossing
to the link hub, 66 cycles after the crossing's first stub beat. A
configuration ring on its own 50 MHz clock loads the field maps, windows and
pT table and reads the counters.

![Routed layout of the base revision, signal layers M2 to M7, run release-2](runs/release-2.png)

The specification is in `doc/interface.rst` (ports, formats, registers,
resets) and `doc/plan.rst` (units, pipeline, floorplan, clocking, sizes and
margins). `doc/design_review.rst` holds the review findings and the test or
run that covers each. `doc/integration.rst` has the notes for chip
integration.

**Status. Release 1.0 is signed off (commit 45713ef). Release 1.1 is in
progress and not signed off.** Release 1.0 draws 75.6 mW at full load
(power-1), over the 68 mW that the specification now sets for the
workload's traffic, so `signoff/pending` lists the power goal. Release 1.1
clocks the matchers' banks that hold their value and every SRAM through
clock gates. Its flow repeats through global routing, since it no
longer runs `optimize_mirroring`, whose result depended on memory
addresses (repeat-1); that detailed routing and the later stages repeat
is not yet shown. At commit c854677, gate-1 has routed release 1.1's base layout
with 0 router violations, and on that routed database the sign-off
command's power check measured **59.0 mW at full load**, under the goal of
68 mW, and 24.1 mW over the whole workload run. Twelve copies draw about
708 mW at full load and 289 mW over the whole run. The repair stage, the
final stage, the full sign-off, revision B and the release run had not
run on it when this commit was made, so the goal stays listed in
`signoff/pending`.

**Release 1.0 is commit 45713ef**, the commit that release-2 built: one
`make release` from a clean checkout with an empty build folder, which
gave SIGNOFF PASS on both revisions (28 and 29 checks passed), passed every
own check, built and checked both revisions' views, and passed the release
bars on the base. Revision B's release bars, stopped there by lack of
memory, passed when `make release-revb` ran alone on the same build.
Release 1.0's power was measured over the whole workload run (57.3 mW),
most of which is the ring loading the configuration while the core is
idle. Revision B awaits the link hub owner's approval.

**RTL freeze.** The RTL of release 1.0 was frozen at commit 7a8a788, and
with it the outline: die 263.52 x 131.76 um, core 254.88 x 127.44 um. The
RTL of release 1.1 was frozen again at commit 73a5669, after the clock
gates, with the same outline and function.

## Targets and results

### Release 1.0

These figures are release 1.0's. They come from release-2, one `make
release` from a clean checkout at commit 45713ef, except the power at full
load, which power-1 measured on release-2's layout. Runs are described in
`runs/runs.rst`, release-2 in `runs/release-2.rst`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock setup, func and shift, SS, 5% OCV, 30 ps uncertainty | 1.0 ns, met | met: WNS +10.2 ps in func, +574.8 ps in shift, extracted | release-2 | 45713ef |
| hold at every corner, both modes | met | met: +10.9 ps at SS, +11.3 ps at TT, +6.8 ps at FF | release-2 | 45713ef |
| stub input delay, candidate output delay, ring ports | 450 ps, 400 ps, 8 ns | met, timed in sign-off against the mean clock arrival | release-2 | 45713ef |
| port registers near the mean clock arrival | 30 ps | 19.5 ps at most | release-2 | 45713ef |
| clock pin slew at typical | 60 ps | 45.5 ps | release-2 | 45713ef |
| clock insertion and spread, clk_core at SS | none | 319.6 ps mean, 39.5 ps spread over the registers | release-2, own check | 45713ef |
| latency, first stub beat to last candidate beat | at most 68 cycles | 66 cycles for every crossing, RTL and final netlist | release-2 | 45713ef |
| throughput | one frame per 25 cycles | 25 cycles per crossing | release-2 | 45713ef |
| size | about 50,000 cells; LANES 7 to 10, nearest 50,000 | LANES 7; 80,870 logic cells in the synthesized netlist, 88,965 placed cells after scan, tree and repair | release-2 | 45713ef |
| utilization | 48% at the start | 47.92% after the scan swap, 49.27% routed (cells, taps and macros over the core) | release-2, own check | 45713ef |
| outline | 2:1, long edge north, fixed at RTL freeze | die 263.52 x 131.76 um, core 254.88 x 127.44 um | release-2, own check | 45713ef |
| pins | buses north in the hub's order, the rest west | as specified | release-2, own check | 45713ef |
| SLVT share | at most 35% of cells | 12.98% | release-2, own check | 45713ef |
| signal layers | M1 to M7 | M2 to M7, 588.2 mm of wire | release-2 | 45713ef |
| power at full load, over the workload's traffic, 1.2 mW per macro included | at most 68 mW | 75.6 mW, not met (57.3 mW over the whole run) | power-1 | 45713ef |
| IR drop | 3% per rail, 1.2 mW per macro | 0.95% on VDD (6.7 mV), 0.84% on VSS at full load | power-1 | 45713ef |
| routing, DRC, LVS, antennas | clean | 0 router violations; 0 judged DRC markers (deck on 76 of 378 windows); LVS by trace clean; no antenna rules in the kit | release-2 | 45713ef |
| electrical | Liberty and SDC limits, a buffer at each port | met: worst slew 299.1 ps at SS against 320 ps, after the repair stage's slew repair on the extracted wires; a buffer at each port | release-2 | 45713ef |
| equivalence, bench on the final netlist, crossings | pass | pass | release-2 | 45713ef |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | release-2 | 45713ef |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | release-2 | 45713ef |
| scan | shift through every chain | 9 chains, 12,675 flops, 2,591 cycles, every bit as expected | release-2, own check | 45713ef |
| reset | no control output unknown after reset, four-state | every output but the scan outputs known and zero | release-2, own check | 45713ef |
| revision B budgets on the base layout | 550 ps in, 500 ps out | stub inputs +216.0 ps, candidate outputs +250.0 ps of setup slack at SS | release-2, own check | 45713ef |
| revision B: candidate bus at the east end, descending | north edge, east end, mirror of the base order | cand_data[63] at 234.2 um to cand_valid at 259.2 um on M5 at the base pitch; every other pin and macro as in the base | release-2, own check | 45713ef |
| revision B: ECO size | at most 1,500 instances added, resized or moved | 130: 64 resized, 84 moved (18 of them also resized), 0 added, 0 removed | release-2, own check | 45713ef |
| revision B: its own budgets, 550 ps in, 500 ps out | met at sign-off | met: candidate outputs +184.8 ps at SS, stub inputs +216.3 ps at SS and +7.7 ps of hold at FF | release-2, own check | 45713ef |
| revision B: sign-off | SIGNOFF PASS, clock tree, logic, outline and other pins frozen | SIGNOFF PASS: setup +10.2 ps at SS, hold +6.8 ps at FF; 0 frozen changes outside the candidate pins; equivalent to the synthesized netlist | release-2 | 45713ef |

### Release 1.1 work

These figures come from gate-1, the first run of release 1.1's files at
commit c854677 (`runs/gate-1.rst`), which had routed the base layout when
this commit was made, and from ci-11's function checks on the same RTL.
Nothing here is signed off.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock setup in func, SS | 1.0 ns, met with at least +8 ps | +25.0 ps after global routing's repair, estimated from the global routes; +29.9 ps after the tree repair | gate-1 | c854677 |
| hold at FF | met | +14.8 ps after global routing's repair, estimated | gate-1 | c854677 |
| power at full load, over the workload's traffic, 1.2 mW per macro included | at most 68 mW | 59.0 mW per copy, 708 mW for twelve, on the detailed-routed database before the repair stage (75.6 mW in release 1.0) | gate-1 | c854677 |
| power over the whole workload run | none, for the integrator | 24.1 mW per copy, 289 mW for twelve (57.3 mW in release 1.0) | gate-1, whole-run configuration | c854677 |
| IR drop at full load | 3% per rail | 0.83% on VDD (5.8 mV), 0.72% on VSS, on the detailed-routed database | gate-1 | c854677 |
| routing | clean | 0 router violations after detailed routing, in 2 h 25 min | gate-1 | c854677 |
| latency and throughput on the RTL | 68 cycles, 25 per crossing | 66 cycles for every crossing, 25 per crossing | function checks of ci-11 | c854677 |
| coverage, mutants on the RTL | 90% of lines and branches; 26 of 30, 14 of 20 in control | 100% of lines, 99.4% of branches; 100%, 95% in control | function checks of ci-11 | c854677 |
| outline | die 263.52 x 131.76 um, frozen | as frozen, 46.95% at floorplan | gate-1 | c854677 |
| clock gates | every new gate with its test enable on `scan_enable` | 51 gates in the synthesized netlist: 15 in the stub store, 28 in the matchers, 8 at the SRAMs, each with `scan_enable` in the RTL; the clock, scan shift and four-state reset checks have not run on the new layout | gate-1 | c854677 |
| scan flops | every flop but the synchronizers' | 12,703 in nine chains (12,693 in release 1.0) | gate-1, floorplan check of ci-11 | c854677 |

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

Closed for release 1.1 so far:

* Power is measured at full load, over the workload's traffic (power-1),
  and over the whole run by a second configuration,
  `signoff/track_extrapolator_whole_run.toml`, run with `--only power`.
* The clock gates: the matchers' window tables, working records, final
  records and m1 result registers, and every SRAM, each with `scan_enable`
  as its test enable. The bench passes on the RTL at 66 cycles and 25 per
  crossing, coverage is 100% of lines and 99.4% of branches, and the
  mutant bars are met (100% and 95% in control); no mutant of a new enable
  survived.
* The cause of release 1.0's two layouts (`optimize_mirroring`), and the
  flow without it: the tree repair and global routing, each run twice from
  one input, gave byte-identical databases (repeat-1).
* The outline stays at release 1.0's die although the gated RTL is smaller
  (ci-10 caught the shrunk die).
* The flow repairs setup to 25 ps of slack, so that the gated banks,
  which the tree clocks 10 to 20 ps after the ungated leaves, leave margin:
  +29.9 ps after the tree repair against +24.4 ps in release 1.0.

Open:

* Release 1.1 is not signed off. Gate-1's routed layout was in the
  repair stage at this commit: its final stage, its sign-off in both modes
  with the power goal, revision B rebuilt on it
  (`make revb`, within 1,500 touched instances) and the release run are
  still to come. `signoff/pending` lists the power goal for both
  configurations.
* The final layouts of two clean runs have not been compared, so
  detailed routing (twelve threads), the repair stage and the final stage
  are not yet shown to repeat. Repeat-1 showed it through global routing.
* The clock tree's own share (leaf buffers, dummy loads, cluster size)
  has not been trimmed. The gated subtrees hold 781 of the tree's 1,056
  buffers, and the tree holds 427 dummy loads, against 151 in
  release 1.0.
* Gate-1's detailed routing took 2 h 25 min against release 1.0's 97
  minutes, although it had about as many violations after its first
  iteration (28,174 against 27,680). The cause was not examined.
* `make release` in its present form (a5afd03), with the two release
  runs one after the other, has not run as one command.
* Scan links can cross from one lane to another, because the chains are
  ordered by clock leaf; the longest are the nets that the repair stage
  buffers. Buffering them at stitching, at their cause, was not tried.
* Hold repair puts most of its buffers on scan paths, where chains join
  neighbouring flops with no delay between QN and SI.
* Detailed routing took 97 minutes of release 1.0's 2 h 54 min to GDS,
  most of it on pin access on M2.

Not run or not judged: the DRC deck ran on 76 of the die's 378 windows, and
57,572 markers (release-2, base) in 17 rules that stock blocks also break
were not judged. The kit has no antenna rules and no LVS deck, so LVS
traced the GDS's metal to the cells' pins without extracting devices. The
SRAMs have typical timing views only, so paths through them are estimates
with a 10% derate, and so is their power. The kit's extraction rules hold
one corner, so the views carry one SPEF for every corner. One mutant of
release 1.1's RTL survives (`update_substep != LAST_SUBSTEP` stuck at 1 in
`integration_lane`), the same that release 1.0 left, and
`runs/function-1.rst` gives the argument. The cell count is 62% over the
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
| `make flow-eco` | the repair stage on the routed design: slew and capacitance on the extracted wires with a 5% margin, hold, and setup where it is missed, routing only the changed nets; the final stage (fill, netlist, parasitics, GDS) reads its result |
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

`make release` took 5 h 30 min in release-2, on eight threads and twelve
for detailed routing and the repair stage: 2 h 54 min to the base GDS
(detailed routing 97 minutes of it, the repair stage 18 minutes with its
extraction), 21 minutes for revision B, 1 h 25 min for both
configurations' sign-off beside the own checks, and 53 minutes for the
release bars beside the views, with the two release runs side by side.
Run one after the other, as `make release` now does, they take about
80 minutes, beside the views' 47. `make revb` takes about 20 minutes on four threads, and each
configuration's sign-off about 40 minutes.
The own checks write to
`build/checks/`, the sign-off command to `build/signoff/`. Build results go
to `build/`, which is not committed.
