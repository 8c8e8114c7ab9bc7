Gate-2
======

Gate-2 is gate-1's layout carried to sign-off. It is not a clean run: the
stages up to detailed routing are gate-1's, made at commit c854677 in the
project's build folder, and release-3 repeated them byte for byte through
global routing from a clean clone. From the repair stage on, gate-2 ran
the files of commit 124d77b, which differ from c854677 only in the repair
stage (the clock leaf split below), in ``make release``, ``signoff/pending``
and in records and documents. The sign-off runs used 0df3618, which
differs from 124d77b only in ``make release``.

The layout pictures are ``gate-2.png`` (base) and ``gate-2-revb.png``
(revision B), drawn from each revision's GDS.

Gate-1's sign-off, before the repair
------------------------------------

``make signoff`` on gate-1's final layout (the repair stage of c854677)
ran beside release-3's detailed routing:

* The sign-off command's ``clocks`` check failed on the base: 23 of the
  12,721 register clock pins over the 60 ps of slew allowed at TT,
  92.6 ps at worst (``lane[1].matcher/closest_slot[0]``). Every other
  check that printed a result passed, ``power`` and ``ir`` among them. The
  kernel's out-of-memory killer then stopped the command (it had been
  given the highest score, so that release-3's router would be kept), so
  neither configuration printed a verdict.
* ``scan_shift`` and ``netlist_cases`` failed because the shift
  simulation did not build within the check's 600 s: Verilator took
  2,557 s of wall time for 136 s of processor time while the machine was
  short of memory. Gate-2 ran both again on an idle machine.
* ``layout``, ``clocks`` (the own check), ``revb_base``,
  ``layout_cases``, ``reset_four_state``, ``revb`` and ``revb_cases``
  passed.

The slow clock pins were 23 sinks of seven leaf nets: the ring's port
registers (``ring_out_*``, ``in_data``) at the west edge, 100 um from
their leaf buffer near the ring's other registers, and two matchers'
``closest_slot`` and ``closest_station`` registers, far from the rest of
their gated subtree. The tree builder clusters on estimated wires; on the
routed wires the far end of such a net sees 90 to 100 ps. At the slow
corner the same pins read less than a tenth more than at TT, since the
wire makes the slew.

The repair: clock leaves split on the routed design
---------------------------------------------------

The repair stage now finds every register clock pin over 50 ps of slew at
the slow corner on the extracted wires (``ECO_CLOCK_SLEW``), groups the
pins of each net within 20 um (``ECO_CLOCK_GROUP_UM``), and gives each
group a BUFx8 at its centre on a net of its own, driven from the old net.
It routes the changed nets with every other wire held, extracts, and then
runs the stage's slew, hold and setup repair, which times the new
arrivals. The SRAMs' clock pins are left on their gates. On gate-1's
routed database::

    eco: routed slow setup 30.5 ps hold 34.1 ps
    eco: routed fast setup 411.5 ps hold 5.0 ps
    eco: worst clock pin slew 100.3 ps, 8 nets with pins over 50.0 ps
    eco: 6 clock pins of clknet_4_5_0_clk_ring on a new buffer at 6.3 87.6 um
    eco: 6 clock pins of clknet_4_4_0_clk_ring on a new buffer at 6.5 88.6 um
    eco: 2 clock pins of clknet_4_4_0_clk_ring on a new buffer at 9.2 96.9 um
    eco: 4 clock pins of clknet_4_13_0_clk_ring on a new buffer at 6.7 94.2 um
    eco: 5 clock pins of clknet_4_6_0_clk_ring on a new buffer at 9.0 68.1 um
    eco: (five more buffers for the matchers' slot and station registers)
    eco: routing 18 nets, every other wire held
    eco: routed 18 nets in 1 rounds, 0 violations, 88123 held nets unchanged, 550 s
    eco: clock leaves split slow setup 30.7 ps hold 6.0 ps
    eco: clock leaves split fast setup 410.8 ps hold -10.8 ps
    eco: worst clock pin slew 46.6 ps, 0 nets with pins over 50.0 ps
    eco: pass 1: 18 instances added, 0 resized, 0 moved, 0 removed
    eco: routed 35 nets in 1 rounds, 0 violations, 88124 held nets unchanged, 587 s
    eco: pass 1 slow setup 30.5 ps hold 30.3 ps
    eco: pass 1 fast setup 410.7 ps hold 3.7 ps
    eco: 28 instances added, 0 resized, 0 moved, 0 removed in 1 passes

The five buffers in the ring's port registers made 10.8 ps of hold misses
at FF, which the stage's hold repair closed with 18 buffers. The stage ran
in a scratch build folder from gate-1's routed database with the files of
124d77b, in 1,916 s beside other work, and its database and stamp were
copied into the project's build folder, where ``make release`` took it
up: the stamp's content is the same, so the stage did not run again.

Sign-off
--------

``make release`` at 42f21e1's release recipe then ran the final stage
(281 s), GDS, revision B (591 s), the own checks and the views. Its two
release steps stopped at once: the sign-off command refuses ``--release``
with ``--record`` ("CI and releases compare figures with the record;
write it in a run of your own"), and 0df3618 put the two runs back. The
sign-off command then ran on both configurations with ``--record``, and
with ``--release`` after them.

::

    SIGNOFF PASS track_extrapolator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS track_extrapolator_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS track_extrapolator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release)
    SIGNOFF PASS track_extrapolator_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults    (--release)

The four runs took 1,983 s, 2,137 s, 2,431 s and 1,925 s; the base's
release run ran beside revision B's recorded run, and revision B's
release run beside the base's release run and the whole-run power.

Revision B's figures: setup in ``func`` +30.5 ps at SS, +270.7 ps at TT
and +307.3 ps at FF (at TT the candidate outputs set it, at FF the stub
inputs; the candidate outputs have +206.9 ps at SS); ``shift`` and hold
as the base; 0 changes to the frozen clock tree, logic, outline, pins and
pin order; power 59.0 mW at full load;
static drop 0.83% on VDD and 0.72% on VSS.

Own checks and views: ``layout``, ``clocks``, ``revb_base``,
``layout_cases``, ``scan_shift``, ``reset_four_state``, ``revb`` and
``revb_cases`` passed, and ``views`` and ``views_revb`` were built and
passed their check. ``netlist_cases`` failed: its ``clock_gate_closed``
bad case ties the test enable of the first clock gate by name low, and on
the gated netlist that is the SRAM gate of lane 0's field map, which
clocks no flop, so every chain still shifted and the shift check passed
the bad netlist. The case now picks the first gate that clocks a scan
flop (``lane[0].matcher/closest_gate``, 429cc61). With it, ``make
check-netlist-cases`` passed on gate-2's netlist (875 s): every bad case
failed with its message.

Figures of the base, from the sign-off command (SS setup, FF hold, TT
power over the traffic):

.. list-table::
   :header-rows: 1

   * - figure
     - gate-2
     - release 1.0 (release-2; power from power-1)
   * - setup at SS, func / shift
     - +30.5 / +698.3 ps
     - +10.2 / +574.8 ps
   * - setup at TT, func / shift
     - +283.5 / +779.0 ps
     - +274.0 / +688.8 ps
   * - setup at FF, func / shift
     - +408.5 / +812.3 ps
     - +414.9 / +752.3 ps
   * - hold at SS / TT / FF, both modes
     - +30.3 / +15.2 / +3.7 ps
     - +10.9 / +11.3 / +6.8 ps
   * - power at full load, over the traffic
     - 58.98 mW
     - 75.64 mW
   * - static drop at that power, VDD
     - 0.83% (5.78 mV)
     - 0.955% (6.68 mV)
   * - clock pin slew at TT
     - 38.8 ps
     - 45.5 ps
   * - port registers from the mean arrival, clk_core at SS
     - 17.0 ps
     - 19.5 ps
   * - clock spread over the registers, clk_core at SS (own check)
     - 105.9 ps (270.9 to 376.8 ps)
     - 39.5 ps
   * - placed cells; synthesized cells
     - 88,032; 85,616
     - 88,965; 87,693
   * - utilization (own check)
     - 49.19%
     - 49.27%
   * - SLVT share (own check)
     - 13.23%
     - 12.98%
   * - wire
     - 602.5 mm
     - 588.2 mm
   * - DRC: judged violations; stock markers not judged
     - 0; 57,499
     - 0; 57,572
   * - mutants, all / control
     - 100% / 95%
     - 96.7% / 90%

Power
-----

The sign-off command's power check on the final layout gives 58.98 mW at
full load (base; 59.01 mW on revision B), 0.01 mW off gate-1's figure on
the detailed-routed database: the repair stage's 28 buffers add almost
nothing. ``scripts/power_breakdown.py`` on this run's ``instances.tsv``
gives the same parts as gate-1's to the hundredth of a mW: SRAMs 28.32,
combinational 15.77, registers 9.85, clock tree 4.92, clock gates 0.12
(leakage 1.26 included). Over the whole workload run, from the whole-run
configuration with ``--only power`` on the same layout: 24.09 mW (24.1 mW on gate-1's routed database).

The clock spread grew because the gated subtrees sit behind their gates:
the latest register clock pins are the gated banks'. Setup and hold are
timed with the tree as built, so the spread is in every slack above.

Revision B on gate-2: 130 instances touched (64 resized, 84 moved, 18 of
them both; none added or removed), within 1,500; its own port budgets at
SS +209.1 ps at the stub inputs and +206.9 ps at the candidate outputs,
and at FF +15.5 ps and +70.2 ps of hold (own check). ``eco/revb_touched.csv``
is this run's.

The repair and final stages, run again from gate-1's routed database in
another scratch folder, gave the same ``6_final.def`` byte for byte
(repeat-1).

Not run here: a clean ``make release`` of these files. Detailed routing
ran once to its end (gate-1), so its repeat on a clean clone rests on
release-3's identical progress through 70% of its third iteration.
