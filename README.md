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

**Status. Signed off, release 1.0.** The release run (release-2), one
`make release` from a clean checkout at commit 45713ef with an empty build
folder, built both revisions to GDS through the repair stage, and the
sign-off command gave SIGNOFF PASS on both: `track_extrapolator` with 28
checks passed and `track_extrapolator_revb` with 29, the lock and
revision B's `[frozen]` table included. Every own check passed. In its
release step the release bars (`signoff run --release`) gave SIGNOFF PASS
on the base, and the hand-off views of both revisions were built and
passed their check; revision B's release run was stopped by the kernel's
out-of-memory killer, because it ran beside the base's and the views, so
`make release` exited with one step failed. `make release-revb`, run
alone in the same clone on the same build, then gave SIGNOFF PASS (30
passed).
**Release 1.0 is commit 45713ef**, the commit that the release run built.
The commits after it add that run's records and documents, and make the
release step run its two release runs one after the other (a5afd03); no
file of the design, the flow, the constraints, the own checks or the
sign-off configurations changed. Revision B awaits the link hub owner's
approval.

**RTL freeze.** The RTL was frozen at commit 7a8a788, and with it the
outline: die 263.52 x 131.76 um, core 254.88 x 127.44 um.

## Targets and results

Figures come from release-2, one `make release` from a clean checkout at
commit 45713ef. Runs are described in `runs/runs.rst`, release-2 in
`runs/release-2.rst`.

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
| IR drop | 3% per rail, 1.2 mW per macro | 0.91% on VDD (6.4 mV), 0.81% on VSS; workload power 57.3 mW | release-2 | 45713ef |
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

## Closed and open

Closed: the specification and review table, the reference model, the RTL
at full size (LANES 7, eight SRAM macros), the testbench with twelve runs,
coverage and mutants, the constraints for `func` and `shift`, and the flow
from synthesis to GDS: floorplan, power grid, scan chains with a buffer at
each scan output, placement, clock trees with the chains ordered by clock
leaf, routing, the repair stage on the routed design, fill and GDS.
Revision B as an ECO on the base's routed database (`make revb`), within
its 1,500-instance bound, with its own sign-off configuration and own
checks. `make signoff` and `make release` run everything from a clean
checkout. In release-2 `make signoff` passed: SIGNOFF PASS on both
revisions and every own check. Its release step gave SIGNOFF PASS on the
base's release bars and built and checked the views of both revisions;
revision B's release bars, stopped there by lack of memory, passed
when run again alone on the same build. The slew class that release-1
missed (three pins up to 332.7 ps on a long scan link) is closed in the
flow: the repair stage now repairs slew and capacitance on the extracted
wires with a 5% margin and routes only the changed nets (6 buffers, 12
nets, 958 s in release-2), and the final stage reads its result. The
links themselves, which cross from one unit or lane to another, are still
made (see below). `signoff/pending` was removed, since nothing is open at
sign-off.

Open, and weaknesses that the runs show:

* `make release` in its present form (a5afd03), with the two release
  runs one after the other, has not run as one command. Release-2 ran the
  earlier form, which ran them side by side and ran out of memory; the
  release bars of revision B were then run alone by `make release-revb`.
* The flow is not known to repeat from global routing on in every run.
  Release-2 repeated signoff-2 exactly (the same final DEF, byte for
  byte), but release-1, with the same flow files and thread counts, left
  signoff-2's results at global routing. The cause was not found.
* Setup at SS has +10.2 ps of margin, on `lane[0].matcher/completed[177]`
  to `distance_window[6]`, a 17-cell path whose launching register is
  clocked 47.7 ps after the capturing one.
* Scan links can cross from one lane to another, because the chains are
  ordered by clock leaf; the longest are the nets that the repair stage
  buffers. Buffering them at stitching, at their cause, was not tried.
* Hold repair puts most of its buffers on scan paths, where chains join
  neighbouring flops with no delay between QN and SI.
* Detailed routing takes 97 minutes of the flow's 2 h 54 min to GDS, most
  of it on pin access on M2.

Not run or not judged: the DRC deck ran on 76 of the die's 378 windows, and
57,572 markers (release-2, base) in 17 rules that stock blocks also break
were not judged. The kit has no antenna rules and no LVS deck, so LVS
traced the GDS's metal to the cells' pins without extracting devices. The
SRAMs have typical timing views only, so paths through them are estimates
with a 10% derate. The kit's extraction rules hold one corner, so the
views carry one SPEF for every corner. Three surviving mutants change no
output, and `runs/function-1.rst` gives the argument for each. The cell
count is 62% over the planned 50,000 even at the smallest legal lane
count, because each window matcher is about twice its planned size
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
| `make release` | `make signoff`, then `signoff run --release` on both configurations, one after the other, beside `make views` and `make views-revb`; it fails when one of them fails |
| `make flow-gds` | the flow alone, synthesis to GDS through the repair stage, each stage restarting from the one whose inputs changed |
| `make flow-eco` | the repair stage on the routed design: slew and capacitance on the extracted wires with a 5% margin, hold, and setup where it is missed, routing only the changed nets; the final stage (fill, netlist, parasitics, GDS) reads its result |
| `make revb` | revision B: the ECO on a copy of the base's final database, to GDS, in `build/revb/results/` (`6_final.odb`, `.gds`, `.v`, `_pg.v`, `.spef`), and the record of touched instances `eco/revb_touched.csv` |
| `signoff run signoff/track_extrapolator_revb.toml` | revision B's sign-off, after `make revb` |
| `make check-revb`, `check-revb-cases` | revision B's own checks (instance count, macros and pins against the base, its port budgets at SS and FF) and their bad cases |
| `make views`, `make views-revb` | the hand-off views of each revision in `build/views/REVISION/`, with their consistency check (`make check-views-cases` for its bad cases); `doc/integration.rst` describes them |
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
