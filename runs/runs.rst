Runs
====

Each row is one run of the flow or of the sign-off checks that decided
something. Timing is at the slow corner (SS, 0.63 V, 100 C) in ``func``
with 5% OCV and 30 ps setup uncertainty, with ideal clocks before the clock
tree and extracted parasitics after routing. Hold is at the fast corner.
Overflow is that of global routing, DRC the count of detailed routing
violations and of the sign-off deck's judged markers.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
     - overflow
     - DRC
     - core (um)
     - record
   * - trial synthesis
     - 526fa53
     - synthesis
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `trial synthesis <trial-synthesis.rst>`_
   * - place-1
     - 526fa53
     - detailed placement
     - -130.0
     - -904.0
     - -9.2
     - not routed
     - not routed
     - 250.56 x 125.28
     - `place-1 <place-1.rst>`_
   * - place-2
     - c45210d
     - detailed placement
     - +44.4
     - 0
     - -8.3
     - not routed
     - not routed
     - 254.88 x 127.44
     - `place-2 and place-3 <place-3.rst>`_
   * - place-3
     - c45210d
     - detailed placement
     - +52.2
     - 0
     - -9.8
     - not routed
     - not routed
     - 254.88 x 127.44
     - `place-2 and place-3 <place-3.rst>`_
   * - place-4
     - 0ffad29
     - detailed placement
     - +52.2
     - 0
     - -9.8
     - not routed
     - not routed
     - 254.88 x 127.44
     - `place-4 <place-3.rst>`_
   * - route-1
     - c1c9979
     - GDS
     - +12.3
     - 0
     - -3.2
     - 0
     - 0
     - 254.88 x 127.44
     - `route-1 <route-1.rst>`_
   * - signoff-1
     - c1c9979
     - full sign-off on route-1
     - +12.3
     - 0
     - -3.2
     - 0
     - 0 router, 0 deck
     - 254.88 x 127.44
     - `route-1 <route-1.rst>`_
   * - route-2
     - fcd09fc
     - repair stage, stopped in detailed routing
     - 
     - 
     - 
     - 
     - 203 after iteration 0
     - 254.88 x 127.44
     - `route-2 <route-2.rst>`_
   * - loss-1, cts-ab-1, grt-ab-1
     - c1c9979 (route-1's databases)
     - trials: hold lost after routing, chain order, global-route adjustments
     - 
     - 
     - 
     - 0
     - 
     - 254.88 x 127.44
     - `closure trials <closure-trials.rst>`_
   * - signoff-2
     - 9ed2b71 (flow), 0c956ae (sign-off)
     - make signoff from a clean checkout: GDS, full sign-off, own checks
     - +10.2
     - 0
     - +6.8
     - 0
     - 0 router, 0 deck
     - 254.88 x 127.44
     - `signoff-2 <signoff-2.rst>`_
   * - eco-1
     - 40742c2 (route-1's database)
     - repair stage on the routed design, changed nets only
     - +12.3
     - 0
     - +5.5
     - 
     - 0
     - 254.88 x 127.44
     - `eco-1 <eco-1.rst>`_
   * - revb-1
     - 7eba638 on signoff-2's database
     - revision B ECO to GDS, full sign-off, own checks
     - +10.2
     - 0
     - +6.8
     - 
     - 0 router, 0 deck
     - 254.88 x 127.44
     - `revb-1 <revb-1.rst>`_
   * - release-1
     - 6237687
     - make release from a clean checkout: both revisions to GDS, full sign-off of both, own checks; stopped before the release bars
     - +8.4
     - 0
     - +6.7
     - 0
     - 0 router, 0 deck; 3 slew pins over
     - 254.88 x 127.44
     - `release-1 <release-1.rst>`_
   * - eco-2
     - a1bf9fe (signoff-2's database)
     - repair stage with slew repair on the extracted wires, changed nets only
     - +10.2
     - 0
     - +8.4
     - 
     - 0 router
     - 254.88 x 127.44
     - `eco-2 <release-1.rst>`_
   * - signoff-3
     - 45713ef (signoff-2's database through eco-2)
     - final stage on the repair stage's result, full sign-off of the base
     - +10.2
     - 0
     - +6.8
     - 
     - 0 router, 0 deck
     - 254.88 x 127.44
     - `signoff-3 <release-2.rst>`_
   * - release-2
     - 45713ef
     - make release from a clean checkout: both revisions to GDS through the repair stage, full sign-off of both, own checks, release bars, views; revision B's release bars stopped by the out-of-memory killer and run again alone with make release-revb
     - +10.2
     - 0
     - +6.8
     - 0
     - 0 router, 0 deck
     - 254.88 x 127.44
     - `release-2 <release-2.rst>`_
   * - power-1
     - 45713ef (release-2's layout)
     - sign-off power and IR drop over the workload's traffic, and power over the whole run
     - 
     - 
     - 
     - 
     - 
     - 254.88 x 127.44
     - `power-1 <power-1.rst>`_
   * - repeat-1
     - 45713ef, then 94b4de0
     - the tree repair and global routing run again from release-1's and release-2's databases, before and after the fix
     - +5.5 after global routing, with the fix
     - 
     - 
     - 
     - not routed
     - 254.88 x 127.44
     - `repeat-1 <repeat-1.rst>`_
   * - gate-1
     - c854677
     - flow from the floorplan with release 1.1's clock gates through detailed routing; power at full load 59.0 mW and whole run 24.1 mW on the routed database; its repair and final stages and its sign-off are recorded under gate-2
     - +25.0 (global route estimate)
     - 0
     - +14.8 (estimate)
     - 
     - 0 router
     - 254.88 x 127.44
     - `gate-1 <gate-1.rst>`_
   * - trim-1
     - c854677 (gate-1's placement)
     - clock trees and tree repair with BUFx4 to BUFx12 allowed in the tree; not taken
     - +27.6 (tree repair)
     - 0
     - +14.4 (tree repair)
     - not routed
     - not routed
     - 254.88 x 127.44
     - `trim-1 <trim-1.rst>`_
   * - release-3
     - 42f21e1
     - ``make release`` on a clean clone; stopped by the out-of-memory killer in detailed routing; byte-identical to gate-1 through global routing
     - +25.0 (global route estimate)
     - 0
     - +14.8 (estimate)
     - 
     - not finished
     - 254.88 x 127.44
     - `release-3 <release-3.rst>`_
   * - gate-2
     - 124d77b, 0df3618 (gate-1's routing)
     - repair stage with the clock leaf split, final stage, revision B, own checks, views, sign-off of both configurations
     - +30.5
     - 0
     - +3.7
     - 
     - 0 router, 0 judged
     - 254.88 x 127.44
     - `gate-2 <gate-2.rst>`_
   * - release-4
     - 665908b
     - ``make release`` on a clean clone: both revisions to GDS, sign-off of both configurations with ``--record`` and ``--release``, own checks, views; final layout byte-identical to gate-2's
     - +30.5
     - 0
     - +3.7
     - 
     - 0 router, 0 judged
     - 254.88 x 127.44
     - `release-4 <release-4.rst>`_
   * - function-1
     - 21ba61a
     - sign-off design, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - `function-1 <function-1.rst>`_
   * - ci-1
     - b2d961c
     - CI: function checks, flow through global placement and scan chains, --early
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `ci-1 <ci-1.rst>`_
   * - ci-2
     - 724c673
     - as ci-1
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `ci-2 <ci-1.rst>`_
   * - ci-3
     - fcd09fc
     - as ci-1
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `ci-3 <ci-1.rst>`_
   * - ci-4
     - 08d60c1
     - as ci-1
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `ci-4 <ci-1.rst>`_
   * - ci-5
     - 9ed2b71
     - as ci-1, the function checks beside the flow
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `ci-5 <ci-1.rst>`_
   * - ci-6
     - be257f5
     - as ci-5
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `ci-6 <ci-1.rst>`_
   * - ci-7
     - 6237687
     - as ci-5
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `ci-7 <ci-1.rst>`_
   * - ci-8
     - a1bf9fe
     - as ci-5
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `ci-8 <ci-1.rst>`_
   * - ci-9
     - 45713ef
     - as ci-5
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `ci-9 <ci-1.rst>`_
   * - ci-10
     - f801dba
     - as ci-5; the floorplan check failed on the die that the gated RTL had shrunk
     - 
     - 
     - 
     - not routed
     - not routed
     - 250.56 x 125.28
     - `ci-10 <ci-1.rst>`_
   * - ci-11
     - c854677
     - as ci-5
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `ci-11 <ci-1.rst>`_
   * - ci-12
     - 124d77b
     - as ci-5
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `ci-12 <ci-1.rst>`_
   * - ci-13
     - f62614d
     - as ci-5
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - `ci-13 <ci-1.rst>`_

Place-1 to place-3 ran the flow scripts before they were committed, with a
working copy of the constraints that gave the reset pins their input delays.
place-4 ran everything from committed files at 0ffad29 and repeated place-3
exactly. Route-1 continued from the database of place-4, whose stages had
not changed, with the flow files of c1c9979. Signoff-1 is the first full
``signoff run`` with ``--record``, which wrote ``runs/signoff.csv``; that
file is generated by the command and not edited. The core area column
gives the core's width and height in um. The CI run of each landing
repeats the flow through global placement from a clean checkout.
Signoff-2 is the deciding run of the base design, and it rewrote
``runs/signoff.csv``. Revb-1 added revision B's rows to that file.
Release-1 rewrote both configurations' rows; it missed the slew limit on
three pins, so the file holds the figures of a run that was not signed
off. Release-2 rewrote both configurations' rows again, from a run that
the sign-off command passed.
Gate-2 rewrote the base's rows and revision B's rows of
``runs/signoff.csv`` from its ``--record`` runs at 0df3618, on a layout
that was not built from a clean checkout. Release-4's ``--record`` runs
at 665908b wrote the file again, from a clean checkout, with the same
content.
