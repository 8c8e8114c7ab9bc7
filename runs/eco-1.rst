Eco-1
=====

Eco-1 ran the repair stage on the routed design, ``flow/scripts/eco.tcl``
with ``flow/scripts/eco_route.tcl`` at commit 40742c2, on route-1's
``12_detail_route.odb`` and its extracted parasitics. The stage script ran
with the environment that ``make flow-eco`` gives, on four threads, in a
build folder of its own, with other runs on the machine. Route-1 missed
hold at FF by 3.2 ps on one endpoint, and the stage was to repair it by
routing only the changed nets.

How it routes
-------------

``eco_route`` writes the design to a scratch OpenROAD session. There every
net that is not being routed becomes a special net, and only its wiring
near the routed nets is drawn, as special wires. Cells outside that region
are removed. Global and detailed routing then see only the changed nets.
Their wires are copied back into the design with the wire encoder, each is
compared with the scratch session's, and the DEF entries of all held nets
are compared before and after. A difference fails the stage. A held net
that blocks a pin (DRT-1231) or violates against a routed net is released
and routed too, for up to four rounds. That path did not trigger here.

Extraction rewrites every wire of the session it runs in, so a database
written after ``extract_parasitics`` is not the routed one. The first
trial wrote its result after extracting in the same session, and the
router's own check then found 72,631 markers where route-1 has 58. The
stage now extracts in a separate session.

Result
------

.. list-table::
   :header-rows: 1

   * - 
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - route-1, extracted
     - +12.3
     - +8.3
     - +408.5
     - -3.2
   * - after pass 1, extracted
     - +12.3
     - +8.3
     - +408.5
     - -0.4
   * - after pass 2, extracted again in a separate session
     - +12.3
     - +8.3
     - +408.5
     - +5.5

Pass 1 added five hold buffers and routed 11 nets in one round with 0
violations, in 251 s of routing and 96 s of extraction. Hold repair had
also changed ``ring/_0198_`` on the failing path and then taken the change
back, which left the net without its wire, and the estimate used for it
hid the miss. The stage now also routes every net that has pins but no
wire. Pass 2 put one BUFx2 in front of ``selector/pt_table/memory/wd_in[28]``
and routed 2 nets with 0 violations in 94 s. Six instances were added in
all, and none was resized, moved or removed. The whole stage took 20 min
21 s and peaked at 5.7 GB, against a whole-die detailed route that had not
converged after 75 minutes at 34 GB (route-2).

A DEF comparison with route-1 shows that only the 7 changed nets and the 6
new nets differ, and all other 90,096 entries, VDD and VSS included, are
identical. ``drt::check_drc`` in boxes around every changed net found the
same 58 markers before and after, none of them on a changed net. There
were no slew, capacitance or fanout violators.

A scratch script moved one point of a held net by 36 nm during the splice,
and the stage then stopped with
``eco_route: wiring of 1 held nets changed: _00_``.

Open
----

The router still makes its first two full iterations over the whole die,
about 40 s each on four threads, even for two nets. Signoff-2 met hold
without the stage, so it is not in the path to GDS. It stays in the flow
as ``make flow-eco`` for the last violations that a full run leaves, and
revision B routes with the same procedures.
