Release-3
=========

Release-3 was the first release run of release 1.1: ``make release`` as
one command in a fresh clone of commit 42f21e1 with an empty build folder,
beside the locked limits. It started at 19:08:20 and did not finish. The
kernel's out-of-memory killer stopped its detailed routing at 21:32:29,
after 6,213 s, when a repair-stage trial in a scratch build folder (the
one that became 124d77b, gate-2's repair stage) ran beside it; the router
held 34.7 GB at that moment. The router had been given the highest
out-of-memory score on purpose, since by then gate-1's sign-off had shown
that the run at 42f21e1 could not pass (below). No repair stage, final
stage, sign-off, view or release bar ran in release-3.

Why it could not pass
---------------------

Gate-1, the same files' layout in the project's build folder, reached the
sign-off command while release-3 was placing. Its ``clocks`` check
failed: 23 register clock pins over the 60 ps of slew allowed at TT
(92.6 ps at ``lane[1].matcher/closest_slot[0]``). Release-3 repeated
gate-1 at every stage that it ran (below), so it would have failed the
same way. Gate-2 records the failure and its repair.

What it repeated
----------------

Every database that release-3 wrote is byte-identical to gate-1's, which
came from the same flow files and RTL (c854677) in the project's build
folder:

.. list-table::
   :header-rows: 1

   * - database
     - release-3 against gate-1
   * - ``1_synth.odb``
     - identical (the synthesized Verilog differs only in its ``src``
       attributes, which name the clone's path)
   * - ``2_floorplan.odb`` to ``9_cts.odb``, every stage
     - identical
   * - ``10_cts_repair.odb``
     - identical
   * - ``11_global_route.odb``
     - identical
   * - detailed routing
     - killed in its third iteration; its first 29 progress lines,
       through 70% of that iteration, give the same violation counts as
       gate-1's (28,174 after the first iteration, 4,328 after the
       second, 3,392 at 60% of the third)

Gate-1 and release-3 ran on different clones, at different times, beside
different work. Global routing and everything before it repeated byte for
byte; detailed routing repeated as far as it ran. The final layouts of two
clean runs have still not been compared.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 339
   * - floorplan, power grid, scan swap
     - 203
   * - global placement
     - 454
   * - scan stitch, repair, detailed placement
     - 187
   * - clock trees, tree repair
     - 308
   * - global routing
     - 949
   * - detailed routing, until killed
     - 6,213

Not run: everything after detailed routing.
