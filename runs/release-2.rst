Release-2
=========

Release-2 is the second release run: ``make release`` as one command in a
fresh clone of commit 45713ef with an empty build folder, beside the
locked limits, so that the sign-off command's lock check ran. ``make
release`` is ``make signoff`` (both revisions to GDS, ``signoff run
--record`` on both configurations beside every own check), followed by
``signoff run --release`` on both configurations beside the hand-off
views. The flow files are those of release-1 (6237687) with two changes:
the repair stage on the routed design repairs slew and capacitance on the
extracted wires with a 5% margin (fbcc3ec), and the final stage reads that
stage's result (74c21c7), so the stage is now in the path to GDS.
``signoff/pending`` was removed (45713ef), since a row under which
nothing fails must not stand. The RTL is the frozen 7a8a788.

**Both revisions are signed off, and release 1.0 is made from this run.**
The sign-off command gave SIGNOFF PASS on the base layout (28 passed) and
on revision B (29 passed, its ``[frozen]`` table included), and every own
check passed. In the release step, the release bars passed on the base
(SIGNOFF PASS, 29 passed, the record check included) and the views of
both revisions were built and passed their check. The release run of
revision B was stopped by the kernel's out-of-memory killer after 20
minutes, since it ran beside the base's release run and the views: it
printed no verdict, and ``make release`` exited with status 2 (14 passed,
1 failed). ``make release-revb`` then ran revision B's release bars alone
in the same clone on the same build and gave SIGNOFF PASS, 30 passed.
Release 1.0 is commit 45713ef.

::

    SIGNOFF PASS track_extrapolator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS track_extrapolator_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS track_extrapolator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release)
    SIGNOFF PASS track_extrapolator_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults    (--release, make release-revb)

    layout passed
    clocks passed
    revb_base passed
    layout_cases passed
    scan_shift passed
    signoff passed
    reset_four_state passed
    netlist_cases passed
    revb passed
    signoff_revb passed
    revb_cases passed
    release_revb failed
    views passed
    views_revb passed
    release passed
    14 passed, 1 failed

``make release`` started at 03:56:00 and ended at 09:29:32, 19,772 s
(5 h 30 min) in all. The
machine also ran CI (ci-9) during synthesis and placement, and a sign-off
run on another clone (signoff-3, below) during placement and the clock
trees.

The layout pictures of the run are ``release-2.png`` (base) and
``release-2-revb.png`` (revision B, with the candidate bus at the east
end of the north edge), drawn from the GDS of each revision.

The slew class, closed at the repair stage
------------------------------------------

Release-1 missed the 320 ps slew limit at SS on three pins of one 93 um
scan link, whose wire the global route estimate put at 18.0 fF and
extraction at 24.0 fF. Repair at global route aims 20% under the limit by
the estimate, and that was not enough on such nets. The fix is to repair
again where the wires are known: the repair stage reads the routed
design's extracted parasitics, runs ``repair_design`` against the limits
with a 5% margin (304 ps), and routes only the changed nets with every
other wire held. In this run::

    eco: routed slow setup 10.2 ps hold 24.6 ps
    eco: routed fast setup 406.5 ps hold 8.4 ps
    eco: legalizing 6 instances, 88959 locked
    eco: round 1: 12 nets to route, 39397 of 89313 held nets drawn (955621 shapes), 37916 instances kept, 55976 removed, 77 s
    eco: round 1: iteration 0: 37 violations
    eco: round 1: iteration 3: 0 violations
    eco: routed 12 nets in 1 rounds, 0 violations, 89315 held nets unchanged, 401 s
    eco: extracted 13_eco.spef in 103 s
    eco: pass 1 slow setup 10.2 ps hold 24.6 ps
    eco: 6 instances added, 0 resized, 0 moved, 0 removed in 1 passes
    eco: wrote .../13_eco.odb in 956 s

The stage put 6 buffers (BUFx2, SLVT) on 6 nets, routed the 12 changed
nets in 401 s and left setup and hold where they were. Each of the six
buffers drives a single scan input, on a link from a register of another
unit or lane: the net that release-1 missed
(``lane[3].integrator/update_substep[3]`` to
``lane[6].integrator/prediction_x[5]``), the one that signoff-2 had at
315.3 ps (``lane[3].matcher/closest_quotient[33]`` to
``lane[2].matcher/final_bank[3][15]``), two links from the ring's status
registers into lanes 1 and 5, and two between lanes 1, 2 and 3. The 6
buffers were read from the repair stage's database against the routed
one's. With the extraction that it needs
(100 s), it took 1,058 s. The sign-off command then found no pin over the
limit: the worst slew at SS is 299.1 ps, on
``lane[2].matcher/working[123]``'s scan input (``electrical``, below).

The routing repeated signoff-2's
--------------------------------

Release-1 left signoff-2's results at global routing (+13.0 ps against
+13.8 ps, 21 slew and 252 hold buffers against 24 and 249). This run
repeated signoff-2 at every stage that both ran: global routing read
+13.8 ps and added 24 slew and 249 hold buffers, detailed routing left
27,680 violations after iteration 0, as signoff-2, and 0 at the end, and
the repair stage's log lines are eco-2's to the tenth of a ps. The final
DEF (fill included) is the same file, byte for byte, as the one that the
final stage wrote at 45713ef in signoff-2's clone from signoff-2's routed
database and eco-2's repair (signoff-3). Both release runs had other
work beside them: release-1 a CI run and a sign-off trial during
synthesis, placement and the clock trees, release-2 a CI run until
placement and signoff-3 until the first minutes of global routing. Why
release-1's global routing differed was not found, so the flow is not
known to repeat from global routing on in every run.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 430
     - 87,693 cells, 80,870 of them logic, as in signoff-2
   * - floorplan, power grid, scan swap
     - 210
     - 
   * - global placement
     - 602
     - 
   * - scan stitch
     - 40
     - 
   * - repair, detailed placement
     - 201
     - SS setup +52.1 ps before timing repair
   * - clock trees
     - 97
     - 
   * - tree repair
     - 315
     - SS setup +24.4 ps, FF hold +14.3 ps, as in signoff-2
   * - global route
     - 1,244
     - no overflow; 24 slew and 249 hold buffers; SS setup +6.5 ps, FF hold +15.0 ps
   * - detailed route
     - 5,835
     - 27,680 violations after iteration 0, 0 at the end
   * - extraction for the repair stage
     - 100
     - 
   * - repair stage
     - 958
     - 6 slew buffers, 12 nets routed, 0 violations
   * - fill, extraction, final reports
     - 358
     - SS setup +10.2 ps, FF hold +8.4 ps
   * - revision B ECO
     - 1,239
     - 130 instances touched, 194 nets routed, 0 violations
   * - sign-off command, base, beside the own checks
     - 2,702
     - SIGNOFF PASS, 28 passed
   * - sign-off command, revision B, beside the own checks
     - 2,361
     - SIGNOFF PASS, 29 passed
   * - release step: release bars of both, views of both
     - 3,172
     - base SIGNOFF PASS; revision B stopped by the out-of-memory killer; views of both passed their check
   * - release bars of revision B alone (``make release-revb``)
     - 2,087
     - SIGNOFF PASS, 30 passed

Detailed routing took 97 minutes: iterations 0 to 3 took 23, 29, 22 and
12 minutes, and the router peaked at 35.5 GB on twelve threads.

Worst setup paths
-----------------

The flow's final report at SS in ``func`` on the extracted wires, base
layout:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``lane[0].matcher/completed[177]``
     - ``lane[0].matcher/distance_window[6]``
     - +10.2
   * - ``lane[0].matcher/completed[177]``
     - ``lane[0].matcher/distance_window[5]``
     - +11.7
   * - ``ring/request_address[1]``
     - ``lane[2].matcher/window_read_data[0]``
     - +18.8
   * - ``ring/request_address[0]``
     - ``lane[3].matcher/window_read_data[3]``
     - +22.8
   * - ``ring/request_address[0]``
     - ``lane[3].matcher/window_read_data[1]``
     - +24.5

On the worst path three things dominate. The launching register's clock
arrives 47.7 ps after the capturing one's (354.0 against 306.3 ps, two
different leaves; 20.9 ps of it comes back as reconvergence pessimism).
The launching SDFHx1 drives 19.4 fF through its QN and takes 160.8 ps with
a 249.7 ps output slew. The rest is a chain of 17 cells: an AND2, an
AO211, a NAND2 with fanout 11 and a buffer with fanout 16 (264 ps
together), eleven single-fanout OR, AND-OR and OR-AND stages (383 ps), and
two placement buffers (63 ps) with 26.6 ps of wire into the capturing
register's D pin.

Revision B
----------

``make revb`` applied revision B to this run's base layout in 1,239 s::

    revb: base stub slow setup 200.4 ps
    revb: base cand slow setup 265.5 ps
    revb: candidate bus from 234.204 to 259.164 um, cand_data[63] down to cand_valid, pitch 0.384 um
    revb: moved 66 port drivers under their pins, 64 of them buffers
    revb: 64 wire drivers resized to drive 3
    revb: round 1: 194 nets to route, 10802 of 89131 held nets drawn (294011 shapes), 9945 instances kept, 83947 removed, 82 s
    revb: round 1: iteration 0: 31 violations
    revb: round 1: iteration 2: 0 violations
    revb: routed 194 nets in 1 rounds, 0 violations, 89133 held nets unchanged, 492 s
    revb: 130 instances touched: 0 added, 64 resized, 84 moved, 0 removed
    revb: extracted stub slow setup 200.4 ps
    revb: extracted cand slow setup 200.7 ps
    revb: slow setup 10.2 ps hold 24.6 ps
    revb: fast setup 305.0 ps hold 8.4 ps

The touched instances are those of revb-1 and release-1: 46 resized, 66
moved and 18 both. ``eco/revb_touched.csv`` comes from this run; only
the fill count in its heading differs from release-1's (123,952 before and
123,972 after).

.. list-table::
   :header-rows: 1

   * - worst slack at the revision B budgets, in the stage (ps)
     - stub setup, SS
     - stub hold, FF
     - candidate setup, SS
     - candidate hold, FF
   * - base layout
     - +200.4
     - +16.1
     - +265.5
     - +38.4
   * - pins moved, before routing
     - +195.9
     - +16.6
     - +177.4
     - +82.7
   * - revision B, extracted
     - +200.4
     - +16.1
     - +200.7
     - +60.7

Revision B's sign-off found 0 changes to the clock tree, the logic, the
outline, the pins and their order outside the 66 candidate pins that its
``[frozen]`` table allows, proved all 76 outputs and 12,693 registers
equal to the synthesized netlist, and found 0 routing violations, opens or
shorts. Its worst candidate output at SS is ``cand_data[52]`` at
+184.8 ps against the 500 ps budget.
``make check-revb`` passed: the 8 macros in their base places, the 242
other ports where the base has them, the candidate bus from 234.192 to
259.176 um in descending order at the base pitch, 130 instances touched
(0 added, 64 resized, 84 moved, 0 removed) against 1,500, the same 130
that the record lists, and the budgets on the extracted layout: +216.3 ps
on the stub inputs and +184.8 ps on the candidate outputs at SS, +7.7 and
+69.1 ps of hold at FF.

Figures
-------

From the sign-off command's reports of each configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - release-2, base
     - release-2, revision B
     - release-1, base
   * - setup, func, SS / TT / FF, every endpoint (ps)
     - +10.2 / +274.0 / +414.9
     - +10.2 / +261.8 / +295.2
     - +8.4 / +274.4 / +413.8
   * - setup, shift, SS / TT / FF (ps)
     - +574.8 / +688.8 / +752.3
     - +574.8 / +688.8 / +752.3
     - +583.8 / +695.3 / +757.0
   * - hold, func, SS / TT / FF (ps)
     - +10.9 / +11.3 / +6.8
     - +11.3 / +11.2 / +6.8
     - +15.6 / +13.0 / +6.7
   * - worst slew at SS against 320 ps
     - 299.1
     - 299.1
     - 332.7 (3 pins over)
   * - placed cells / cell area (um2)
     - 88,965 / 12,700.8
     - 88,965 / 12,702.7
     - 88,959 / 12,699.9
   * - utilization routed / SLVT share
     - 49.27% / 12.98%
     - 
     - 49.27% / 12.97%
   * - wire (mm) / vias
     - 588.2 / 993,987
     - 595.2 / 994,369
     - 588.0 / 993,422
   * - power, TT, workload (mW)
     - 57.27
     - 57.28
     - 57.27
   * - IR drop VDD / VSS
     - 0.91% / 0.81%
     - 0.91% / 0.81%
     - 0.91% / 0.81%
   * - clock spread / port skew / clock slew (ps)
     - 39.5 / 19.5 / 45.5
     - 39.5 / 19.6 / 45.5
     - 38.4 / 17.9 / 43.2
   * - clk_core insertion mean SS / TT / FF (ps)
     - 319.6 / 239.6 / 194.2
     - 
     - 320.6 / 240.4 / 195.0
   * - routing violations / judged DRC markers
     - 0 / 0 (57,572 stock markers not judged)
     - 0 / 0 (57,571 not judged)
     - 0 / 0 (57,651 not judged)

The base figures are signoff-2's, which built the same layout without the
repair stage's six buffers; they add 6 cells, 0.4 um2 of cell area and
212 vias.

Own checks
----------

Every own check passed::

    layout passed
    clocks passed
    revb_base passed
    layout_cases passed
    scan_shift passed
    signoff passed
    reset_four_state passed
    netlist_cases passed
    signoff_revb passed
    revb passed
    revb_cases passed

``check-layout`` passed: the outline as frozen, utilization 49.27%, SLVT
12.98% (11,544 of 88,965 cells), and nine chains through all 12,675 scan
flops. ``check-clocks`` passed in both modes at SS, TT and FF, with
clk_core's registers at 302.0 to 341.4 ps at SS (39.5 ps spread) and the
SRAMs at 327.4 to 344.1 ps. ``check-revb-base`` gave +216.0 ps on the
stub inputs and +250.0 ps on the candidate outputs at SS, and +7.9 and
+46.6 ps of hold at FF, against the revision B budgets.
``check-scan-shift`` shifted 2,591 cycles through the nine chains of the
final netlist with every bit as expected. ``check-layout-cases``,
``check-reset-four-state``, ``check-netlist-cases`` and
``check-revb-cases`` passed, each bad case failing its check with its own
message.

Release step
------------

``make release`` ran the release bars of both configurations side by
side with the views of both revisions (``make -j3``). The base's release
run took 52 minutes and passed: 29 passed, with the lock check and the
record check, which compared the figures with the rows that the sign-off
step had just written to ``runs/signoff.csv``. ``make views`` built the
base views in 30 minutes and ``make views-revb`` revision B's in 17 more,
and the consistency check passed on both.

Revision B's release run had passed design, placement, size, structure,
grid, bench, coverage, equivalence and crossings when the kernel stopped
its main process at 08:56 (``Out of memory: Killed process ... (python3)
... anon-rss:9024904kB``): two sign-off runs and the views together had
needed more than the machine's 47 GB. ``make release`` therefore counted
it as failed. Commit a5afd03 makes the release step run the two
release runs one after the other, beside the views.

``make release-revb`` then ran revision B's release bars in the same
clone, on the same build and at the same commit, from 09:29:38, with
nothing else running, and gave SIGNOFF PASS in 2,087 s (an excerpt of
its lines)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 467 s
    PASS  slack        42 of 42 items passed, 499 s
    PASS  frozen       6 of 6 items passed, 783 s
    PASS  drc          3 of 3 items passed, 1598 s
    PASS  routing      5 of 5 items passed, 2058 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS track_extrapolator_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are those of the sign-off step's run of revision B above.

Signoff-3: the sign-off command on signoff-2's layout through the repair stage
-------------------------------------------------------------------------------

Before the release run reached routing, the clone that had built
signoff-2 (9ed2b71) and run eco-2 (a1bf9fe) was brought to 45713ef, and
``make flow-gds`` there ran only the final stage and the GDS (293 s),
since no other stage's inputs had changed; the final stage now read eco-2's
result. ``signoff run signoff/track_extrapolator.toml`` on it, without
``--record``, took 1,814 s::

    PASS  electrical   13 of 13 items passed, 486 s
    PASS  slack        42 of 42 items passed, 502 s
    PASS  drc          3 of 3 items passed, 1489 s
    PASS  routing      5 of 5 items passed, 1787 s
    SIGNOFF PASS track_extrapolator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The worst slew at SS was 299.1 ps (``lane[2].matcher/working[123]``'s scan
input) in both modes, setup at SS +10.2 ps in ``func`` and hold at FF
+6.8 ps. The lock check was not applicable, because the locked limits are
not beside that clone. Its layout is the one that release-2 then built
again from a clean checkout.
