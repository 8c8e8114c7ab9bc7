ci-1
====

``bash .ci/run`` on a fresh clone of commit b2d961c, with an empty home
folder and ``CI=true``, as CI runs it. It took 26 min 53 s of wall time.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 222 s
    figures: bench_latency_cycles=66 bench_cycles_per_crossing=25 ...

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 23 s
            note: only taps were judged, by the rows and by the 84200 of 84368 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 182 s
    PASS  constrained  19 of 19 items passed, 183 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_ring_n
    PASS  sdc          21 of 21 items passed, 184 s
    figures: timed_endpoints=51678 exceptions=20 excepted_endpoints=380 max_delays_ns=1

    lock passed
    function passed
    elaborate passed
    flow passed
    floorplan_cases passed
    early passed
    6 passed, 0 failed

The flow stages took 468 s (synthesis), 30 s (floorplan), 149 s (power
grid), 36 s (scan swap), 417 s (global placement) and 42 s (scan stitch).
The second block is ``signoff run --early`` on the stitched, globally placed
database. The mutation draw left the same three survivors as function-1,
which change no output (see function-1).

A first attempt at commit 7a8a788 passed its function step after running
only the lock check, because make split the check list at its commas. Commit
b2d961c moved the list into a variable; ci-1 is the first run that ran
every check.

ci-2
----

The same on a fresh clone of commit 724c673, which added the README, the run
records and the open items: 23 min 27 s, ``6 passed, 0 failed``, with the
same bench figures, the same three surviving mutants and the same early
verdict.

ci-3
----

The same on a fresh clone of commit fcd09fc, which added the routing
stages, the own checks and the repair stage: 37 min 21 s, ``6 passed, 0
failed``. The run shared the machine with the repair stage's detailed
routing on twelve threads, and global placement took 712 s against 417 s
in ci-1. The commit that followed changed documents, the open items and the
final stage's dependency, which the CI's steps do not reach.

ci-4
----

The same on a fresh clone of commit 08d60c1, with the machine otherwise
idle: 25 min 56 s, ``6 passed, 0 failed``. Only run records changed after
it.

ci-5
----

The same on a fresh clone of commit 9ed2b71, in which ``make ci`` runs
the function checks and the elaboration beside the flow (``make -j3``):
24 min 30 s, ``6 passed, 0 failed``. Signoff-2's synthesis and placement
ran on the machine at the same time, with its eight threads.

ci-6
----

The same on a fresh clone of commit be257f5: 28 min 36 s, ``6 passed, 0
failed``. Global placement took 782 s against 540 s in signoff-2, because
revision B's hand-off views were being built beside it. Only run records
and documents changed after it.

ci-7
----

The same on a fresh clone of commit 6237687, which added ``make
release``: 34 min 4 s (2,044 s), ``6 passed, 0 failed``. The release run's
synthesis, placement and clock trees ran beside it on eight threads, and so
did a ``signoff run --release`` trial on signoff-2's database. The CI
run and the trial were given a lower priority (nice 10) than the release
run a few minutes after they started.

ci-8
----

The same on a fresh clone of commit a1bf9fe, which records release-1 and
adds the repair stage's slew repair: 21 min 25 s (1,285 s), ``6 passed, 0
failed``. The repair stage of eco-2 ran beside it on twelve threads. Only
run records, documents and the reasons in ``signoff/pending`` changed
after it.


ci-9
----

The same on a fresh clone of commit 45713ef, which puts the repair stage
into the path to GDS and empties ``signoff/pending``: 25 min 46 s
(1,546 s), ``6 passed, 0 failed``. The release run's synthesis and
placement (release-2, eight threads) and a sign-off run on another clone
(signoff-3) ran beside it. The pre-landing run
on effc286, which added only the ci-8 record, had taken 23 min 56 s with
``6 passed, 0 failed``.

ci-10
-----

The same on a fresh clone of commit f801dba, the first with the clock
gates of release 1.1: 23 min 42 s (1,422 s), ``5 passed, 1 failed``. The
floorplan check failed with ``utilization at floorplan 49.02%, target
48% +- 1.0``. The floorplan sized the core from the synthesized area, and
the gated RTL has 174 um2 less of it, so the die had shrunk to 259.20 x
129.60 um and the utilization had risen. The outline frozen at RTL freeze
was lost without any other check of the CI run noticing it. Commit c854677
makes the floorplan take the frozen core height.

ci-11
-----

The same on a fresh clone of commit c854677: 18 min 1 s (1,081 s), ``6
passed, 0 failed``. The flow's synthesis and placement (gate-1, eight
threads) ran beside it.

ci-12
-----

The same on a fresh clone of commit 124d77b, with an empty home: 21 min
5 s (1,265 s), ``6 passed, 0 failed``. Gate-2's final stage, revision B
and sign-off ran beside it. The commits after it up to the landing
commit change ``make release``, a bad case of the scan shift check and
records and documents.

ci-13
-----

The same on a fresh clone of commit f62614d, with an empty home: 20 min
17 s (1,217 s), ``6 passed, 0 failed``. The repeat of the repair and final
stages ran beside it. The commits after it up to the landing commit
change only records and documents.

ci-14
-----

The same on a fresh clone of commit e68fb81, with an empty home: 21 min
21 s (1,281 s), ``6 passed, 0 failed``, with nothing beside it. The
commits after it up to the landing commit change only records and
documents.

ci-15
-----

The same on a fresh clone with the tree of commit e2128aa (tree 3b0b9ce,
cloned before the commit message was reworded), with an empty home:
11 min 47 s (707 s), ``6 passed, 0 failed``, with short simulations
beside it. The commits after it up to the landing commit change only
records.
