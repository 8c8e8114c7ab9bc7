Runs
====

Each row is one run of the flow or of the sign-off checks that decided
something. Timing is at the slow corner (SS, 0.63 V, 100 C) in ``func``
with 5% OCV and 30 ps setup uncertainty, with ideal clocks before the clock
tree. Hold is at the fast corner. No run has been routed yet, so there is no
overflow or DRC figure.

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

Place-1 to place-3 ran the flow scripts before they were committed, with a
working copy of the constraints that gave the reset pins their input delays.
place-4 ran everything from committed files at 0ffad29 and repeated place-3
exactly. The core area column gives the core's width and height in um. The
CI run of each landing repeats the flow through global placement from a
clean checkout.
