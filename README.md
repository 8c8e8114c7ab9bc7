# Sector track extrapolator

One block of a barrel muon trigger ASIC, in ASAP7 at 1.0 GHz. It takes the
stubs of one 30-degree wedge in four stations, steps seed tracks outward
through the yoke field in seven integration lanes, matches them against the
outer stations, and sends the best four candidates of each bunch crossing
to the link hub, 66 cycles after the crossing's first stub beat. A
configuration ring on its own 50 MHz clock loads the field maps, windows and
pT table and reads the counters.

![Placed layout, run place-4](runs/place-4.png)

The specification is in `doc/interface.rst` (ports, formats, registers,
resets) and `doc/plan.rst` (units, pipeline, floorplan, clocking, sizes and
margins). `doc/design_review.rst` holds the review findings and the test or
run that covers each. `doc/integration.rst` has the notes for chip
integration.

**Status: not signed off.** The design is placed on its floorplan (trial
netlist). Clock trees, routing, GDS and the full sign-off run are not done
yet.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, func, SS, 5% OCV, 30 ps uncertainty | 1.0 ns; WNS no worse than -50 ps after placement, met at sign-off | setup WNS +52.2 ps, TNS 0, ideal clocks after placement | place-4 | 0ffad29 |
| hold at FF | met at sign-off | WNS -9.8 ps before the clock tree (ring registers into SRAM write-data pins; repaired after the tree) | place-4 | 0ffad29 |
| latency, first stub beat to last candidate beat | at most 68 cycles | 66 cycles for every crossing | ci-1, bench | b2d961c |
| throughput | one frame per 25 cycles | 25 cycles per crossing | ci-1, bench | b2d961c |
| size | about 50,000 cells; LANES 7 to 10, nearest 50,000 | 76,470 mapped cells at LANES 7, which chose LANES; 80,870 in the placed netlist | trial synthesis; place-4 | 526fa53; 0ffad29 |
| starting utilization | 48% | 47.8% (cells, taps and macros over the core) | place-4 | 0ffad29 |
| outline | 2:1, long edge north | die 263.52 x 131.76 um, core 254.88 x 127.44 um | place-4 | 0ffad29 |
| SLVT share | at most 35% of cells | 12.7% | place-4 | 0ffad29 |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | ci-1 | b2d961c |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | ci-1 | b2d961c |
| IR drop | 3% per rail | 15.0 / 14.1 mV (about 2.1%), flow estimate only, not the sign-off analysis | place-4 | 0ffad29 |
| port budgets and skew, clocks, routing, antennas, DRC, LVS, electrical | as in the limits | not measured yet | | |

## Closed and open

Closed: the specification and review table, the reference model, the RTL
at full size (LANES 7, eight SRAM macros), the testbench with twelve runs,
coverage and mutants, the constraints for `func` and `shift`, synthesis,
floorplan, power grid, scan chains and placement with placed setup timing
within the trial netlist's bound at SS. `signoff run --only
lock,design,bench` passes, and so does `--early` on the placed database.

Open, each listed in `signoff/pending` with its reason: everything that
needs a routed layout (clock trees, routing, antennas, parasitics, slack at
sign-off, electrical rules, power and IR drop, DRC, LVS), gate-level
simulation and equivalence on the final netlist, the revision B ECO and its
own port budgets of 0.55 ns in and 0.50 ns out, and the timing of the base
layout at the revision B budgets. Three surviving mutants change no output;
`runs/function-1.rst` gives the argument for each. The cell count is 53%
over the planned 50,000 even at the smallest legal lane count, because each
window matcher is about twice its planned size (`runs/trial-synthesis.rst`).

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
| `make flow-detail-place` | synthesis to detailed placement, each stage restarting from the one whose inputs changed |
| `make flow-report` | timing, utilization and the placement picture of the placed design |
| `make flow-check` | the floorplan and scan check on the placed design |
| `signoff run signoff/track_extrapolator.toml --only design,bench` | the bench on the RTL |

Build results go to `build/`, which is not committed.
