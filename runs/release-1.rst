Release-1
=========

Release-1 is the first release run: ``make release`` as one command in a
fresh clone of commit 6237687 with an empty build folder, beside the
locked limits, so that the sign-off command's lock check ran. ``make
release`` is ``make signoff`` (both revisions to GDS, ``signoff run
--record`` on both configurations beside every own check), followed by
``signoff run --release`` on both configurations beside the hand-off
views. The flow files are those of signoff-2 (9ed2b71); the RTL is the
frozen 7a8a788.

**It did not pass, and release 1.0 is not made.** The sign-off command
gave SIGNOFF FAIL on the base layout: three pins at SS exceed the 320 ps
slew limit, the worst by 12.7 ps. It gave SIGNOFF FAIL on revision B for the same three pins, which the
ECO does not touch, and revision B passed every other check, its
``[frozen]`` table included. Every own check passed.
Because ``make signoff`` failed, ``make release`` stopped before its
release step, so ``signoff run --release`` did not run on this layout.

::

    SIGNOFF FAIL track_extrapolator (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   11 of 13 items passed, 499 s
            fail slew/func/SS: 3 pins over; worst lane[6].integrator/prediction_x[5]$_DFF_P_/SI 0.3327 ns (at most 0.32), lane[3].integrator/_5101_/A 0.3243 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst lane[6].integrator/prediction_x[5]$_DFF_P_/SI 0.3327 ns (at most 0.32), lane[3].integrator/_5101_/A 0.3243 ns (at most 0.32)
    SIGNOFF FAIL track_extrapolator_revb (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  electrical   11 of 13 items passed, 449 s
            fail slew/func/SS: 3 pins over; worst lane[6].integrator/prediction_x[5]$_DFF_P_/SI 0.3327 ns (at most 0.32), lane[3].integrator/_5101_/A 0.3243 ns (at most 0.32)

    layout passed
    clocks passed
    revb_base passed
    layout_cases passed
    signoff failed
    scan_shift passed
    reset_four_state passed
    netlist_cases passed
    signoff_revb failed
    revb passed
    revb_cases passed

The run started at 22:06 and ended at 02:41, 16,499 s (4 h 35 min) in
all; make exited with status 2, because the summary counted two failed
steps. The machine also ran CI (ci-7) and a ``signoff run --release``
trial during synthesis, placement and the clock trees (see below).

The layout pictures of the run are ``release-1.png`` (base) and
``release-1-revb.png`` (revision B, with the candidate bus at the east
end of the north edge), drawn from the GDS of each revision.

The slew miss
-------------

The three pins are on one net, ``lane[3].integrator/_0080_``. Its driver
is the QN output of ``lane[3].integrator/update_substep[3]``, an SDFHx1 at
x = 114 um. The net feeds an INVx1 beside it and, as a scan link, the scan
input of ``lane[6].integrator/prediction_x[5]`` at x = 207 um, 93 um
away. The chains are ordered by clock leaf after the tree, and that order
can join flops of different lanes that share a leaf's neighbourhood.

Timed on the same net at SS in ``func``, read from the release clone's
databases after the run:

.. list-table::
   :header-rows: 1

   * - parasitics
     - wire capacitance (fF)
     - slew at the scan input (ps)
   * - global route estimate (``11_global_route.odb``)
     - 18.0
     - 246.9
   * - extracted (``6_final.spef``)
     - 24.0
     - 332.7

Repair at global route keeps 20% under the limit (256 ps), and by the
estimate this net met that with 9 ps to spare. Extraction found a third
more wire capacitance on it, after detailed routing, and the weak SDFHx1
output then breaks the limit. Signoff-2 had the same class of net at
315.3 ps, 4.7 ps under the limit, on ``lane[2].matcher/final_bank[3][15]``,
and this run's routing fell the other way. The flow does not repeat
exactly from global routing on: the clock tree repair matched signoff-2
to the tenth of a ps, but global routing read +13.0 ps of setup at SS
against +13.8 and added 21 slew and 252 hold buffers against 24 and 249.

Two fixes follow:

* Repair on the extracted wires. Commit fbcc3ec makes the repair stage on
  the routed design (``make flow-eco``) run ``repair_design`` on the
  extracted parasitics with a 5% margin (304 ps) before hold repair,
  routing only the changed nets. It ran once, as eco-2 below, on
  signoff-2's routed database, since release-1's had been removed. The
  stage is not yet in the path to GDS.
* At the cause, scan links that cross from one lane to another should
  leave through a buffer of their own, or the chain order should not
  join flops that far apart.

While the sign-off step ran, an attempt to start the repair stage in the
release clone with four router threads changed the detailed routing
stamp, since the thread count is part of it, and make began detailed
routing again. It was stopped within 20 s, but it had already removed
``12_detail_route.odb`` and the router's log of this run. The iteration
figures below were read from that log before. The final database,
netlist, parasitics and GDS, which the sign-off command and the own checks
read, were not touched.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - about 640
     - 87,693 cells, 80,870 of them logic, as in signoff-2
   * - floorplan, power grid, scan swap
     - 208
     - 
   * - global placement
     - 584
     - 
   * - scan stitch
     - 39
     - 
   * - repair, detailed placement
     - 216
     - 
   * - clock trees
     - 90
     - 
   * - tree repair
     - 401
     - SS setup +24.4 ps, FF hold +14.3 ps, as in signoff-2
   * - global route
     - 1,692
     - no overflow; 21 slew and 252 hold buffers; SS setup +4.3 ps, FF hold +14.7 ps
   * - detailed route
     - 7,264
     - 27,853 violations after iteration 0, 0 at the end
   * - fill, extraction, final reports
     - 273
     - SS setup +8.4 ps, FF hold +8.3 ps
   * - revision B ECO
     - 881
     - 130 instances touched, 194 nets routed, 0 violations
   * - sign-off command, base
     - 1,885
     - SIGNOFF FAIL, electrical
   * - sign-off command, revision B
     - 1,942
     - SIGNOFF FAIL, electrical (the base's three pins)

Detailed routing took 121 minutes against signoff-2's 101: iterations 0
to 2 took 26, 32 and 24 minutes and left 27,853, 4,380 and 2,991
violations, and the rest, with several stubborn-tile passes, took 39
minutes. The router peaked at 33.7 GB on twelve threads. Global routing
took 1,692 s against 1,158 s.

Revision B
----------

``make revb`` applied revision B to this run's base layout::

    revb: candidate bus from 234.204 to 259.164 um, cand_data[63] down to cand_valid, pitch 0.384 um
    revb: moved 66 port drivers under their pins, 64 of them buffers
    revb: 64 wire drivers resized to drive 3
    revb: round 1: 194 nets to route, 10804 of 89125 held nets drawn (292895 shapes), 9949 instances kept, 83937 removed, 66 s
    revb: round 1: iteration 0: 29 violations
    revb: round 1: iteration 1: 1 violations
    revb: round 1: iteration 2: 0 violations
    revb: routed 194 nets in 1 rounds, 0 violations, 89127 held nets unchanged, 401 s
    revb: 130 instances touched: 0 added, 64 resized, 84 moved, 0 removed

The touched instances are those of revb-1; only the fill count in the
record's heading differs (123,968 before and 123,988 after).

.. list-table::
   :header-rows: 1

   * - worst slack at the revision B budgets, in the stage (ps)
     - stub setup, SS
     - stub hold, FF
     - candidate setup, SS
     - candidate hold, FF
   * - base layout
     - +200.3
     - +17.0
     - +260.5
     - +37.9
   * - pins moved, before routing
     - +196.3
     - +16.6
     - +177.4
     - +82.7
   * - revision B, extracted
     - +200.3
     - +17.0
     - +184.8
     - +60.3

Revision B's sign-off found 0 changes to the clock tree, the logic, the
outline, the pins and their order outside the 66 candidate pins that its
``[frozen]`` table allows, proved all 76 outputs and 12,693 registers
equal to the synthesized netlist, and found 0 routing violations, opens or
shorts. Its worst candidate output at SS is ``cand_data[52]`` at +169.8 ps
against the 500 ps budget, and its worst register path at FF is
``stub_data[145]`` into ``store/beat_data[145]`` at +314.0 ps.
``make check-revb`` passed: the 8 macros in their base places, the 242
other ports where the base has them, the candidate bus from 234.192 to
259.176 um in descending order at the base pitch, 130 instances touched
(0 added, 64 resized, 84 moved, 0 removed) against 1,500, the same 130
that the record lists, and the budgets on the extracted layout: +215.3 ps
on the stub inputs and +169.8 ps on the candidate outputs at SS, +8.9 and
+68.4 ps of hold at FF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - release-1, base
     - release-1, revision B
   * - setup, func, SS / TT / FF, every endpoint (ps)
     - +10.2 / +274.0 / +414.8
     - +8.4 / +274.4 / +413.8
     - +8.4 / +258.9 / +295.9
   * - setup, shift, SS / TT / FF (ps)
     - +574.9 / +688.8 / +752.3
     - +583.8 / +695.3 / +757.0
     - +583.8 / +695.3 / +757.0
   * - hold, func and shift, SS / TT / FF (ps)
     - +11.7 / +11.2 / +6.8
     - +15.6 / +13.0 / +6.7
     - +15.6 / +13.0 / +6.7
   * - worst slew at SS against 320 ps
     - 315.3
     - 332.7 (3 pins over)
     - 332.7 (the same 3 pins)
   * - placed cells / cell area (um2)
     - 88,959 / 12,700.4
     - 88,959 / 12,699.9
     - 88,959 / 12,701.8
   * - utilization routed / SLVT share
     - 49.27% / 12.97%
     - 49.27% / 12.97%
     - 
   * - wire (mm) / vias
     - 588.2 / 993,775
     - 588.0 / 993,422
     - 595.0 / 993,845
   * - power, TT, workload (mW)
     - 57.27
     - 57.27
     - 57.28
   * - IR drop VDD / VSS
     - 0.91% / 0.81%
     - 0.91% / 0.81%
     - 0.91% / 0.81%
   * - clock spread / port skew / clock slew (ps)
     - 39.5 / 19.5 / 45.5
     - 38.4 / 17.9 / 43.2
     - 38.4 / 18.4 / 43.2
   * - clk_core insertion mean SS / TT / FF (ps)
     - 319.6 / 239.6 / 194.2
     - 320.6 / 240.4 / 195.0
     - 
   * - routing violations / judged DRC markers
     - 0 / 0
     - 0 / 0 (57,651 stock markers not judged)
     - 0 / 0

Own checks
----------

``check-layout`` passed: the outline as frozen, utilization 49.27%, SLVT
12.97% (11,538 of 88,959 cells), and nine chains through all 12,675 scan
flops. ``check-clocks`` passed in both modes at SS, TT and FF, with
clk_core's registers at 301.4 to 339.8 ps at SS (38.4 ps spread) and the
SRAMs at 329.6 to 343.5 ps. ``check-revb-base`` gave +215.3 ps on the
stub inputs and +245.4 ps on the candidate outputs at SS, and +9.2 and
+45.8 ps of hold at FF, against the revision B budgets.
``check-scan-shift`` shifted 2,591 cycles through the nine chains of the
final netlist with every bit as expected. ``check-layout-cases``,
``check-reset-four-state`` and ``check-netlist-cases`` passed.
``check-revb`` and ``check-revb-cases`` passed, each of the latter's bad
cases failing its check with its own message.

Hand-off views
--------------

Since the release step would not run, ``make views`` and ``make
views-revb`` were started by hand in the release clone while the sign-off
step ran, on the same final databases. ``make views`` built the base views in 2,250 s and
``make views-revb`` revision B's in 2,199 s, at a lower priority (nice 5)
than the run, and the consistency check passed on both. They carry the
slew miss of the layouts that they were built from.

Release bars on a passing layout
--------------------------------

Before this run, ``signoff run signoff/track_extrapolator.toml
--release`` ran at 6237687 on signoff-2's database in the clone that built
it: **SIGNOFF PASS**, 28 passed, in 2,069 s, with the lock check not
applicable there because the locked limits were not beside that clone.
The release bars found nothing beyond the ordinary run's checks on a
layout that passes them.

Eco-2: the repair stage with slew repair
----------------------------------------

``make flow-eco`` at a1bf9fe ran in signoff-2's clone on its routed
database, with the default twelve router threads, after the extraction
stage that it needs (92 s). ``repair_design`` found 6 slew violations
against the 5% margin and put in 6 buffers on 6 nets; hold repair found
nothing to do. The router then routed the 12 changed nets with every
other wire held::

    eco: routed slow setup 10.2 ps hold 24.6 ps
    eco: routed fast setup 406.5 ps hold 8.4 ps
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    eco: round 1: 12 nets to route, 39397 of 89313 held nets drawn (955621 shapes), 37916 instances kept, 55976 removed, 56 s
    eco: routed 12 nets in 1 rounds, 0 violations, 89315 held nets unchanged, 324 s
    eco: pass 1 slow setup 10.2 ps hold 24.6 ps
    eco: pass 1 fast setup 406.5 ps hold 8.4 ps
    eco: 6 instances added, 0 resized, 0 moved, 0 removed in 1 passes

The stage took 870 s with the extraction. Signoff-2's worst slew at SS,
read on the routed database with its extracted parasitics, was 315.3 ps
at ``lane[2].matcher/final_bank[3][15]``'s scan input, and 10 input pins
lay above 304 ps, among them ``lane[6].integrator/prediction_x[5]``'s
scan input at 304.2 ps, the pin that release-1 missed at 332.7 ps. Read
the same way on the stage's result (``13_eco.odb`` with ``13_eco.spef``),
no input pin lies above 304 ps, and the worst slew is 299.1 ps at
``lane[2].matcher/working[123]``'s scan input, 20.9 ps under the limit.
Setup and hold did not change. The sign-off command has not run on the
result, and the final stage still reads the routed database from before
the repair stage, so the fix is not yet in the path to GDS.

