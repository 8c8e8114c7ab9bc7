# Sector track extrapolator

One block of a barrel muon trigger ASIC, in ASAP7 at 1.0 GHz. It takes the
stubs of one 30-degree wedge in four stations, steps seed tracks outward
through the yoke field in seven integration lanes, matches them against the
outer stations, and sends the best four candidates of each bunch crossing
to the link hub, 66 cycles after the crossing's first stub beat. A
configuration ring on its own 50 MHz clock loads the field maps, windows and
pT table and reads the counters.

![Routed layout of release 1.1's base revision, signal layers M2 to M7, run gate-2](runs/gate-2.png)

The specification is in `doc/interface.rst` (ports, formats, registers,
resets) and `doc/plan.rst` (units, pipeline, floorplan, clocking, sizes and
margins). `doc/design_review.rst` holds the review findings and the test or
run that covers each. `doc/integration.rst` has the notes for chip
integration.

**Status. Release 1.0 is signed off (commit 45713ef). Release 1.1 is not
released: no clean `make release` of its files has finished.** Release
1.1 clocks the matchers' banks that hold their value and every SRAM
through clock gates, and its flow no longer runs `optimize_mirroring`,
whose result depended on memory addresses. Its layout, gate-2, was built
in the project's build folder: the stages through detailed routing ran at
commit c854677 (gate-1), and the repair stage, the final stage, revision
B, the own checks, the views and the sign-off runs at 124d77b and 0df3618,
which change nothing before the repair stage. On gate-2 the sign-off
command gave **SIGNOFF PASS on the base (28 checks passed) and on
revision B (29 passed)**, with **59.0 mW at
full load** against the goal of 68 mW (75.6 mW in release 1.0), so
`signoff/pending` is empty. The release bars (`signoff run --release`,
nothing open) passed on both configurations on the same layout (29 and
30 checks passed). Release-3, a clean `make release`
at 42f21e1, was stopped by the kernel's out-of-memory killer in detailed
routing; every database that it wrote, through global routing, is
byte-identical to gate-1's. The release run of release 1.1 is the next
step.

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

### Release 1.1, gate-2

These figures come from gate-2 (`runs/gate-2.rst`): the sign-off command
with `--record` on both configurations at commit 0df3618, on the layout
described above, and the own checks of `make release` on the same
databases. Power is at TT in `func`, over the workload's traffic (58,181
to 62,234 ns). Runs are described in `runs/runs.rst`.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock setup, func and shift, SS, 5% OCV, 30 ps uncertainty | 1.0 ns, met; at least +8 ps in func | met: WNS +30.5 ps in func, +698.3 ps in shift, extracted; +283.5 / +779.0 ps at TT, +408.5 / +812.3 ps at FF | gate-2 | 0df3618 |
| hold at every corner, both modes | met | met: +30.3 ps at SS, +15.2 ps at TT, +3.7 ps at FF | gate-2 | 0df3618 |
| stub input delay, candidate output delay, ring ports | 450 ps, 400 ps, 8 ns | met, timed in sign-off against the mean clock arrival | gate-2 | 0df3618 |
| port registers near the mean clock arrival | 50 ps in func | 17.0 ps at most (clk_core, SS) | gate-2 | 0df3618 |
| clock pin slew at typical | 60 ps | 38.8 ps, after the repair stage split eight leaf nets with ten buffers (92.6 ps before, gate-1) | gate-2 | 0df3618 |
| clock insertion and spread, clk_core at SS | none | 302.7 ps mean, 105.9 ps spread over the registers (39.5 ps in release 1.0; the gated banks are the latest) | gate-2, own check | 0df3618 |
| latency, first stub beat to last candidate beat | at most 68 cycles | 66 cycles for every crossing, RTL and final netlist | gate-2 | 0df3618 |
| throughput | one frame per 25 cycles | 25 cycles per crossing | gate-2 | 0df3618 |
| size | about 50,000 cells; LANES 7 to 10, nearest 50,000 | LANES 7; 79,291 logic cells in the synthesized netlist, 88,032 placed cells after scan, tree and repair | gate-2 | 0df3618 |
| utilization | 48% at the start | 46.95% at floorplan, 49.19% routed (cells, taps and macros over the core) | gate-2, own check | 0df3618 |
| outline | 2:1, long edge north, fixed at RTL freeze | die 263.52 x 131.76 um, core 254.88 x 127.44 um, as frozen | gate-2, own check | 0df3618 |
| pins | buses north in the hub's order, the rest west | as specified | gate-2, own check | 0df3618 |
| SLVT share | at most 35% of cells | 13.23% | gate-2, own check | 0df3618 |
| signal layers | M1 to M7 | M2 to M7, 602.5 mm of wire | gate-2 | 0df3618 |
| power at full load, over the workload's traffic, 1.2 mW per macro included | at most 68 mW | **59.0 mW per copy, 708 mW for twelve copies** (75.6 mW in release 1.0) | gate-2 | 0df3618 |
| power over the whole workload run | none, for the integrator | 24.1 mW per copy, 289 mW for twelve (57.3 mW in release 1.0) | gate-2, whole-run configuration with `--only power` | 0df3618 |
| IR drop at full load | 3% per rail, 1.2 mW per macro | 0.83% on VDD (5.8 mV), 0.72% on VSS (5.1 mV), both at a field map SRAM | gate-2 | 0df3618 |
| routing, DRC, LVS, antennas | clean | 0 router violations; 0 judged DRC markers; LVS by trace clean; no antenna rules in the kit | gate-2 | 0df3618 |
| electrical | Liberty and SDC limits, a buffer at each port | met: worst slew 300.5 ps at SS against 320 ps, on a scan input; a buffer at each port | gate-2 | 0df3618 |
| equivalence, bench on the final netlist, crossings | pass | pass | gate-2 | 0df3618 |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | gate-2 | 0df3618 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | gate-2 | 0df3618 |
| clock gates | every new gate with its test enable on `scan_enable` | 51 gates: 15 in the stub store, 28 in the matchers, 8 at the SRAMs; the shift check shifts every chain with them | gate-2 | 0df3618 |
| scan | shift through every chain | 9 chains, 12,703 flops, 2,595 cycles, every bit as expected | gate-2, own check | 0df3618 |
| reset | no control output unknown after reset, four-state | every output but the scan outputs known and zero | gate-2, own check | 0df3618 |
| revision B budgets on the base layout | 550 ps in, 500 ps out | stub inputs +209.1 ps, candidate outputs +315.9 ps of setup slack at SS | gate-2, own check | 0df3618 |
| revision B: ECO size | at most 1,500 instances added, resized or moved | 130: 64 resized, 84 moved (18 of them also resized), 0 added, 0 removed | gate-2, own check | 0df3618 |
| revision B: its own budgets, 550 ps in, 500 ps out | met at sign-off | met: candidate outputs +206.9 ps at SS, stub inputs +209.1 ps at SS and +15.5 ps of hold at FF | gate-2, own check | 0df3618 |
| revision B: sign-off | SIGNOFF PASS, clock tree, logic, outline and other pins frozen | SIGNOFF PASS: setup +30.5 ps at SS, hold +3.7 ps at FF; 0 changes to the frozen clock tree, logic, outline, pins and pin order; candidate outputs +206.9 ps at SS | gate-2 | 0df3618 |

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

Closed for release 1.1, on gate-2's layout, not yet by a release run:

* The power goal: 59.0 mW at full load against 68 mW, judged by the
  sign-off command on the final layout. Power is measured at full load,
  over the workload's traffic, and over the whole run by a second
  configuration, `signoff/track_extrapolator_whole_run.toml`, run with
  `--only power`. By part, against release 1.0: SRAMs 32.4 to 28.3 mW,
  registers 17.3 to 9.9 mW, clock tree 8.5 to 4.9 mW, combinational
  17.4 to 15.8 mW (`runs/gate-1.rst`; gate-2's repair stage adds 28
  buffers and leaves these figures to the tenth).
* The clock gates: the matchers' window tables, working records, final
  records and m1 result registers, and every SRAM, each with `scan_enable`
  as its test enable. The bench passes on the RTL and the final netlist at
  66 cycles and 25 per crossing, coverage is 100% of lines and 99.4% of
  branches, and the mutant bars are met; no mutant of a new enable
  survived. The clock, scan shift and four-state reset checks pass.
* The clock pin slew: the repair stage gives clock pins over 50 ps at the
  slow corner on the routed wires a buffer near them (gate-2).
* The cause of release 1.0's two layouts (`optimize_mirroring`), and the
  flow without it: the tree repair and global routing, each run twice from
  one input, gave byte-identical databases (repeat-1), and release-3, a
  clean clone, repeated gate-1's databases byte for byte through global
  routing.
* The outline stays at release 1.0's die although the gated RTL is smaller
  (ci-10 caught the shrunk die).
* Setup at SS stays over +8 ps in func: +30.5 ps, since the flow repairs
  setup to 25 ps of slack.
* Revision B rebuilt on release 1.1's base by `make revb`, within 1,500
  touched instances; `eco/revb_touched.csv` is renewed.

Open:

* Release 1.1 has no release run. Release-3 was stopped in detailed
  routing, and gate-2 is not a clean run. One clean `make release` at the
  current commit, which also gives the second final layout for the repeat
  comparison, is still to come. Gate-2 passed the release bars on both
  configurations, but it is not a release run.
* The final layouts of two clean runs have not been compared. Every
  stage but detailed routing is shown to repeat: release-3 through global
  routing, and the repair and final stages run twice from gate-1's routed
  database, which gave the same final DEF byte for byte (repeat-1).
  Detailed routing repeated as far as release-3 ran (the same violation
  counts through 70% of its third iteration).
* The clock tree's own share has been read but not trimmed (trim-1): the
  tree's 1,090 buffers are BUFx12 but for the root's BUFx12f; allowing
  smaller buffers saved about
  0.55 mW by an estimate at the tree stage, for 2.3 ps of setup, and was
  not taken into release 1.1.
* Detailed routing of the gated design took 2 h 25 min in gate-1, and
  release-3's had run 104 minutes, 72 of them in its first two
  iterations (release 1.0: 52 minutes for those, 97 in all), when it was
  stopped. Both ran beside other work; the cause was not examined.
* Scan links can cross from one lane to another, because the chains are
  ordered by clock leaf; the longest are the nets that the repair stage
  buffers. Buffering them at stitching, at their cause, was not tried.
* Hold repair puts most of its buffers on scan paths, where chains join
  neighbouring flops with no delay between QN and SI.
* The tree builder clustered far sinks onto leaves 100 um away (gate-1).
  The repair stage mends the slew on the routed wires; the clustering
  itself was not changed.

Not run or not judged: the DRC deck ran on 76 of the die's 378 windows, and
57,499 markers (gate-2, base) in 17 rules that stock blocks also break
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

`make release` took 5 h 30 min in release-2, on eight threads and twelve
for detailed routing and the repair stage: 2 h 54 min to the base GDS
(detailed routing 97 minutes of it, the repair stage 18 minutes with its
extraction), 21 minutes for revision B, 1 h 25 min for both
configurations' sign-off beside the own checks, and 53 minutes for the
release bars beside the views, with the two release runs side by side.
Run one after the other, as `make release` now does, they take about
80 minutes, beside the views' 47. `make revb` takes about 20 minutes on four threads, and each
configuration's sign-off about 40 minutes. On release 1.1's files, with
other work beside them: detailed routing 2 h 25 min (gate-1), the repair
stage 32 minutes with the clock leaf split, the final stage 5 minutes,
revision B 10 minutes, the sign-off of the base 33 minutes and of revision
B 36 minutes, the base's release bars 41 minutes (gate-2). No `make
release` of release 1.1's files has finished, so its total is not known;
from these parts it is 5.5 to 6.5 hours.
The own checks write to
`build/checks/`, the sign-off command to `build/signoff/`. Build results go
to `build/`, which is not committed.
