Release-4
=========

Release-4 is the release run of release 1.1: ``make release`` as one
command in a fresh clone of commit 665908b with an empty build folder,
beside the locked limits, so that the sign-off command's lock check ran.
``make release`` is ``make signoff`` (both revisions to GDS, ``signoff run
--record`` on both configurations beside every own check), followed by
``signoff run --release`` on both configurations, one after the other,
beside the hand-off views of both revisions. Nothing else ran on the
machine beside it, apart from short reads of its databases (below).

**Both revisions are signed off, and release 1.1 is made from this run.**
``make release`` exited 0. The sign-off command gave SIGNOFF PASS on the
base layout (28 passed) and on revision B (29 passed, its ``[frozen]``
table included) with ``--record``, and again on both with ``--release``
(29 and 30 passed, the record check included, nothing open). Every own
check passed with its bad cases, and the views of both revisions were
built and passed their check. Release 1.1 is commit 665908b.

::

    SIGNOFF PASS track_extrapolator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS track_extrapolator_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS track_extrapolator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release)
    SIGNOFF PASS track_extrapolator_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults    (--release)

The step results that ``make release`` printed at its end::

    layout passed
    clocks passed
    revb_base passed
    layout_cases passed
    signoff passed
    scan_shift passed
    reset_four_state passed
    netlist_cases passed
    revb passed
    revb_cases passed
    signoff_revb passed
    views passed
    release passed
    views_revb passed
    release_revb passed
    15 passed, 0 failed

``make release`` started at 00:34:21 and ended at 05:24:41, 17,420 s (4 h 50 min)
in all.

The layout pictures of the run are ``release-4.png`` (base) and
``release-4-revb.png`` (revision B), drawn from each revision's GDS.

The flow repeats
----------------

Every database that release-4 wrote was compared with ``cmp`` against
gate-1's and gate-2's, which came from the same flow files and RTL in the
project's build folder (gate-1 through detailed routing at c854677,
gate-2's repair and final stages at 124d77b; neither commit differs from
665908b in any file that those stages read):

.. list-table::
   :header-rows: 1

   * - file
     - release-4 against gate-1 and gate-2
   * - ``1_synth.odb`` to ``10_cts_repair.odb``, every stage
     - identical
   * - ``11_global_route.odb``
     - differs in one internal table (below); the placement and netlist
       written as DEF, every net's route guides and every pin's chosen
       access points are the same
   * - ``12_detail_route.odb``
     - identical
   * - ``13_eco.odb``
     - identical
   * - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final_pg.v``
     - identical
   * - ``6_final.gds``
     - differs only in the dates in its headers (the library's and each
       structure's time of writing); the same holds for revision B's, and
       revision B's ``6_final.odb``, ``6_final.def`` and ``6_final.v`` are
       identical

So two runs of the flow, gate-1 with gate-2 and release-4, gave the same
final layout byte for byte. Release-3, a clean clone of 42f21e1, had
already given gate-1's databases through global routing. Detailed routing
is now shown to repeat to its end: release-4's router printed gate-1's
violation counts at every progress line and wrote the same database.

The difference in ``11_global_route.odb``: the two files have the same
length up to byte 47,998,800; from there, a list of 483 ascending object
ids in gate-1's file has 484 in release-4's (id 49679 added), and the
rest of the file is shifted, 28 bytes longer in all. Written out as DEF
the two databases are the same file, and a dump of every net's route
guides and every instance pin's preferred access points is the same. The
list was not identified by name; the global route stage runs the
router's pin access on eight threads, and the detailed routing stage
runs pin access again before it routes, which fits a list that the
threads fill in an order of their own and that routing does not read. It
made no difference to any later database. Release-3 had written gate-1's
file byte for byte, so the list does not differ in every run.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 362
     - 
   * - floorplan, power grid, scan swap
     - 192
     - 
   * - global placement
     - 420
     - 
   * - scan stitch, repair, detailed placement
     - 168
     - 
   * - clock trees, tree repair
     - 317
     - 
   * - global route
     - 853
     - as routed: SS setup +10.0 ps, FF hold +8.7 ps; repaired: +25.0 ps and +14.8 ps, as gate-1
   * - detailed route
     - 6,412
     - 28,174 violations after iteration 0, 0 at the end, as gate-1
   * - extraction for the repair stage
     - 62
     - 
   * - repair stage
     - 1,342
     - 10 clock leaf buffers on 8 nets, 18 hold buffers; SS setup +30.5 ps, FF hold +3.7 ps
   * - final stage and GDS
     - 221
     - 
   * - revision B ECO
     - 591
     - 130 instances touched
   * - sign-off command, base, ``--record``, beside the own checks
     - 1,489
     - SIGNOFF PASS, 28 passed
   * - sign-off command, revision B, ``--record``, beside the own checks
     - 1,590
     - SIGNOFF PASS, 29 passed
   * - own checks with their bad cases (beside the two above)
     - 3,041
     - all passed
   * - release bars, base, beside the views
     - 1,479
     - SIGNOFF PASS, 29 passed
   * - release bars, revision B, beside the views
     - 1,886
     - SIGNOFF PASS, 30 passed
   * - views of both revisions (beside the release bars)
     - 2,629
     - built, check passed

Detailed routing took 1 h 47 min: iterations 0 to 3 took 25, 34, 23 and
14 minutes, and the router peaked at 35.2 GB on twelve threads. Gate-1's
took 2 h 25 min with the same counts, beside other work: its iteration 0
took 42 minutes and 6 h 08 min of processor time, against 25 minutes and
4 h 44 min here. Release 1.0's (release-2) took 97 minutes. The slower
routing of gate-1 came from the work beside it; alone, the gated design
routes about 10% slower than release 1.0's.

Figures
-------

The base's sign-off report (``--release``) gives every figure that
gate-2's gave, to the last digit, except the time that its RTL simulation
took. From it (SS setup, FF hold, TT power over the traffic):

.. list-table::
   :header-rows: 1

   * - figure
     - release-4
   * - setup at SS / TT / FF, func
     - +30.5 / +283.5 / +408.5 ps
   * - setup at SS / TT / FF, shift
     - +698.3 / +779.0 / +812.3 ps
   * - hold at SS / TT / FF, both modes
     - +30.3 / +15.2 / +3.7 ps
   * - power at full load, over the traffic
     - 58.98 mW per copy (59.01 mW on revision B), 708 mW for twelve
   * - static drop at that power
     - 0.83% on VDD (5.78 mV), 0.72% on VSS (5.05 mV)
   * - clock pin slew at TT
     - 38.8 ps
   * - port registers from the mean arrival, clk_core at SS
     - 17.0 ps
   * - placed cells; synthesized cells
     - 88,032; 85,616
   * - utilization; SLVT share (own checks)
     - 49.19%; 13.23%
   * - wire
     - 602.5 mm
   * - DRC: judged violations; stock markers not judged
     - 0; 57,499
   * - mutants, all / control
     - 100% / 95%

Revision B: setup in ``func`` +30.5 ps at SS, +270.7 ps at TT, +307.3 ps
at FF; ``shift`` and hold as the base; 130 instances touched (64 resized,
84 moved, 18 of them both, none added or removed); its own port budgets at
SS +209.1 ps at the stub inputs and +206.9 ps at the candidate outputs,
and at FF +15.5 ps and +70.2 ps of hold. ``runs/signoff.csv`` and
``eco/revb_touched.csv``, which this run's ``--record`` runs and
``make revb`` wrote, have the same content as the committed files.

Power by part, from ``scripts/power_breakdown.py`` on the base's
``power/instances.tsv``: SRAMs 28.32 mW, combinational 15.77 mW,
registers 9.85 mW, clock tree 4.92 mW, clock gates 0.12 mW, leakage
(1.26 mW) included in the parts.

Over the whole workload run (66,440 ns, mostly the ring loading the
configuration with the core idle), the whole-run configuration with
``--only power`` and its own ``--out``, run on release-4's layout in its
clone after ``make release`` had ended, gives 24.09 mW per copy (289 mW
for twelve), as on gate-2. It is a partial run, not a sign-off: only its
power check ran.
