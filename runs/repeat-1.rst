Repeat-1
========

Three clean runs of release 1.0's files gave two layouts: release-1 and a
later clean run of commit 6b34b94 on another machine of the same kind gave
one, release-2 and signoff-2 the other. The figures of the run of 6b34b94
below are those reported with it; it was not rerun here. Repeat-1 finds where and why, from the databases that release-1
and release-2 left, and tests the fix by running stages again on the same
input at the flow's eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1 outcome
     - release-2 outcome
   * - cells mirrored at the tree repair (``DPL-0020``)
     - 33,929
     - 33,930
   * - global route, setup at SS as routed
     - +13.0 ps
     - +13.8 ps
   * - global route, slew and capacitance repair
     - 21 buffers on 11 nets
     - 24 buffers on 13 nets
   * - global route, hold buffers
     - 252
     - 249
   * - global route, setup at SS after repair
     - +4.3 ps
     - +6.5 ps
   * - repair stage on the routed design
     - 3 buffers (the clean run of 6b34b94)
     - 6 buffers
   * - sign-off, setup at SS in ``func`` / ``shift``
     - +8.4 / +583.8 ps (the clean run of 6b34b94)
     - +10.2 / +574.8 ps
   * - sign-off, hold at SS / TT / FF
     - +15.4 / +13.0 / +6.7 ps (the clean run of 6b34b94)
     - +10.9 / +11.3 / +6.8 ps

Every database up to the tree (``9_cts.odb``) is byte for byte the same in
both builds. The tree repair's result differs in the orientation of three
cells of the selector (``_09480_``, ``_09481_`` and ``_09487_``), and its
log first differs at the count of mirrored cells. Global routing then
starts from different pin positions and the two outcomes follow.

**Cause.** ``optimize_mirroring`` takes the nets from a table keyed by
their database pointers, sorts them by bounding box alone, and mirrors
cells greedily in that order. Nets of equal length so come out in the
order of their memory addresses, which change from run to run. Two runs
of the tree repair from release-1's ``9_cts.odb``, with the same
environment and a results path of the same length, gave one outcome each:
33,929 and 33,930 mirrored cells, byte for byte release-1's and
release-2's databases. A dump after each step of the stage was equal up
to and including ``detailed_placement`` and differed only after
``optimize_mirroring``. Global routing itself repeated: each release's
``10_cts_repair.odb`` routed again gave that release's database, guides
and log exactly. The path of the clone, the environment and the time had
no effect that could be seen. ``optimize_mirroring`` has no option that
fixes its order. The later OpenROAD change "dpl: make optimize_mirroring
deterministic" adds a tie-break on the net's id. The installed build
does not include it, judged by the results.

**Fix.** The flow no longer runs ``optimize_mirroring``, in detailed
placement or in the tree repair (94b4de0). The mirroring saved wire
length only until global routing, whose legalization left 1,592 of the
35,521 cells that the tree repair had mirrored in a mirrored
orientation. With the fix,
two runs of the tree repair in folders of different path length gave
byte-identical databases and logs, and two runs of global routing from
that result gave byte-identical databases, guides and logs.

.. list-table::
   :header-rows: 1

   * - release 1.0's files, global route
     - release-1
     - release-2
     - without mirroring, both runs
   * - tree repair, setup at SS
     - +24.4 ps
     - +24.4 ps
     - +19.9 ps
   * - slew and capacitance repair
     - 21 buffers on 11 nets
     - 24 buffers on 13 nets
     - 26 buffers on 14 nets
   * - hold buffers
     - 252
     - 249
     - 244
   * - setup at SS / hold at FF after repair
     - +4.3 / 14.7 ps
     - +6.5 / 15.0 ps
     - +5.5 / 15.0 ps

The fixed flow was then repeated on the gated RTL of release 1.1, in a
run at adb9c8f whose die was later found shrunk (ci-10). From one copy of
that run's ``9_cts.odb``, the tree repair and global routing, run again
in a results folder of a different path length, gave databases, DEF,
global-route guides and stage logs byte for byte equal to the run's own
(``10_cts_repair.odb`` of 53,678,160 bytes and ``11_global_route.odb`` of
101,518,769 bytes). Only the paths, run times and the router's reported
heap use differed in the logs. Both runs repaired the tree with 1,092
slew buffers on 351 nets, 5 setup buffers and 2,408 hold buffers, and
reached +27.1 ps of setup at SS after global routing.

Release-3 later ran ``make release`` on a clean clone of 42f21e1, whose
flow files and RTL are gate-1's (c854677). Every database that it wrote,
``1_synth.odb`` through ``11_global_route.odb``, is byte for byte gate-1's,
and detailed routing gave the same violation counts on each of its first
29 progress lines (through 70% of the third iteration) before the kernel's
out-of-memory killer stopped it (``release-3.rst``).

The repair stage of 124d77b and the final stage were then run twice from
gate-1's routed database, each time in a scratch build folder of its own
on the router's twelve threads: once at 21:06 (the database that gate-2
took up) and once at 23:45 beside a CI run. ``13_eco.odb``,
``6_final.odb``, ``6_final.def`` and both netlists are byte for byte the
same; the SPEF files differ only in their ``*DATE`` line, and the stage
logs in run times alone.

Not run here: detailed routing to its end twice, and thread counts other
than eight for the placement stages and twelve for routing. Detailed routing runs
on twelve threads. Whether it repeats is judged from the final layouts of
two clean runs of the release 1.1 files (see ``runs.rst``).
