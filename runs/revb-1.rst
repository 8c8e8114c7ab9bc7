Revb-1
======

Revb-1 applied revision B to the base layout of signoff-2 with ``make
revb`` at commit 7eba638, in a fresh clone whose ``build/flow`` held
copies of signoff-2's final database, parasitics, netlists and flow
settings. The sign-off command then ran on ``track_extrapolator_revb``
with ``--record``, and ``make check-revb`` and ``make check-revb-cases``
ran beside it. A first attempt at bc0b972 stopped in the router's scratch
session, which could not remove the dont_touch scan output buffers outside
its region (ODB-0362). Commit 7eba638 clears that flag in the scratch copy
only.

ECO
---

The stage took 721 s on four threads, and the GDS merge 22 s.

::

    revb: candidate bus from 234.204 to 259.164 um, cand_data[63] down to cand_valid, pitch 0.384 um
    revb: moved 66 port drivers under their pins, 64 of them buffers
    revb: 64 wire drivers resized to drive 3
    revb: 1295 cells and 1555 nets on the bus paths are open to repair
    revb: legalizing 64 instances, 88895 locked
    revb: round 1: 194 nets to route, 10802 of 89125 held nets drawn (294011 shapes), 9945 instances kept, 83941 removed, 41 s
    revb: round 1: iteration 0: 31 violations
    revb: round 1: iteration 1: 1 violations
    revb: round 1: iteration 2: 0 violations
    revb: routed 194 nets in 1 rounds, 0 violations, 89127 held nets unchanged, 276 s
    revb: 130 instances touched: 0 added, 64 resized, 84 moved, 0 removed

Repair found nothing to do on the bus paths after the move and the sizing,
so no cell was added. The 84 moved cells are the 66 port drivers and 18
of the resized inverters that legalization shifted. Fill cells are not
counted (123,947 before and 123,967 after). ``eco/revb_touched.csv`` lists
every touched instance with its cell and place before and after.

.. list-table::
   :header-rows: 1

   * - worst slack at the revision B budgets (ps)
     - stub setup, SS
     - stub hold, FF
     - candidate setup, SS
     - candidate hold, FF
   * - base layout, in the stage
     - +200.4
     - +16.1
     - +265.5
     - +38.4
   * - pins moved, before routing, in the stage
     - +195.9
     - +16.6
     - +177.4
     - +82.7
   * - revision B, extracted, in the stage
     - +200.4
     - +16.1
     - +200.7
     - +60.7
   * - revision B, own check, one corner a session
     - +216.0
     - +7.7
     - +185.2
     - +69.1

The whole design stays at +10.2 ps of setup at SS and +8.4 ps of hold at
FF in the stage's own timing, as in the base.

Own checks
----------

``make check-revb`` passed. It found the 8 macros in their base places,
the 242 other ports where the base has them, and the candidate bus on the
north edge from 234.192 to 259.176 um, cand_data[63] down to cand_valid at
the base pitch. It counted 130 instances touched (0 added, 64 resized, 84
moved, 0 removed), the same 130 that the record lists, against 1,500. Its
port budgets passed at SS and FF on the extracted layout. ``make
check-revb-cases`` passed, with each of its nine bad cases failing its
check with its own message.

The budget check also noted 151 drivers without parasitics outside the
bus paths. Read afterwards on revb-1's database with
``report_parasitic_annotation -report_unannotated``, all 151 are output
pins of the clock tree builder's dummy loads (``clkload*`` inverters,
whose outputs are left unconnected by design to even out the leaf
loads), so no net lacks its parasitics.

Sign-off
--------

``signoff run signoff/track_extrapolator_revb.toml --record`` took 1,480 s
and gave **SIGNOFF PASS**::

    SIGNOFF PASS track_extrapolator_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its ``[frozen]`` check found 0 changes to the clock tree, the logic, the
outline, the pins and the pin order, apart from the 66 candidate pins that
it allows to move. Equivalence proved all 76 outputs and 12,693 registers
equal to the synthesized netlist. Routing had 0 violations, 0 opens and 0
shorts.

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff-2)
     - revision B (revb-1)
   * - setup, func, SS / TT / FF, every endpoint (ps)
     - +10.2 / +274.0 / +414.8
     - +10.2 / +261.6 / +295.3
   * - setup, func, SS / TT / FF, register and SRAM endpoints (ps)
     - +10.2 / +274.0 / +414.8
     - +10.2 / +274.0 / +316.2
   * - worst output setup, func, SS (ps)
     - +335.6 (``scan_out[5]``)
     - +185.2 (``cand_data[52]``, at 500 ps)
   * - hold, func, SS / TT / FF (ps)
     - +11.7 / +11.2 / +6.8
     - +10.9 / +11.5 / +6.8
   * - setup, shift, SS (ps)
     - +574.9
     - +574.9
   * - port skew, clk_core, SS (ps)
     - 19.5
     - 19.6
   * - wire (mm)
     - 588.2
     - 595.2
   * - cell area (um2)
     - 12,700.4
     - 12,702.3
   * - power, TT (mW)
     - 57.27
     - 57.28
   * - IR drop VDD / VSS
     - 0.91% / 0.81%
     - 0.91% / 0.81%

An earlier version of this table gave revision B's register and SRAM
endpoints (+274.0 and +316.2 ps at TT and FF) in the row of every
endpoint. The command's figures for that row, which include the outputs,
are +261.6 and +295.3 ps, set by the candidate outputs at their 500 ps
budget (``cand_data[21]`` at TT, ``cand_data[3]`` at FF).

The worst register path at FF moves to a stub input,
``stub_data[145]`` into ``store/beat_data[145]``, because the input delay
rose by 100 ps. The worst candidate output at SS is ``cand_data[52]``,
whose wire now runs about 100 um east across the pT SRAM. The run's
figures were added to ``runs/signoff.csv`` as the rows of
``track_extrapolator_revb``.

Views
-----

``make views-revb`` then built revision B's hand-off views from these
results in 1,557 s, and their consistency check passed. The base views
were built from signoff-2's results in 1,107 s with ``make views``, and
their check passed too.
