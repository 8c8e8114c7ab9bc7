Trim-1
======

Trim-1 reads the clock tree of release 1.1's first layout (gate-1, commit
c854677) and tries one change to it at the tree stage. The change was not
taken into release 1.1: the release run had started on the frozen flow
files, and the saving that trim-1 estimates is about 1% of the block's
power.

Reading
-------

The tree of gate-1's final database (``6_final.odb``), walked from
``clk_core`` through its buffers and clock gates with a read-only OpenROAD
script, and its power at full load from the sign-off command's power check
on gate-1's detailed-routed database (``instances.tsv``, over the
workload's traffic, TT):

.. list-table::
   :header-rows: 1

   * - part
     - buffers
     - leaf nets, sinks
     - dummy loads on leaf nets
     - power (mW)
   * - register tree, ungated
     - 298: levels 0 to 7 hold 1, 2, 3, 12, 12, 8, 32 and 228
     - 248 nets, 4,547 sinks (18.3 per net)
     - 25
     - 3.88, of which the 228 leaf buffers 2.88 (internal 1.31,
       switching 1.57)
   * - the 43 gated subtrees
     - 781: 26, 215 and 540 on the three levels below the gates
     - 631 nets, 8,034 sinks (12.7 per net; 94 nets under 8 sinks)
     - 347
     - 0.95
   * - clock gates
     - 51
     -
     -
     - 0.12
   * - dummy loads
     - 386 in the database
     -
     -
     - 0.09

Every tree buffer is BUFx12, since the flow gives the tree builder
BUFx12 alone (``CTS_BUFFERS``), and the root is the BUFx12f that the tree
repair sized. The matchers' gates carry 17 to 25 buffers each and the
stub store's 9 (25 for the third beat); the SRAM gates drive their macro
directly. The gated subtrees draw little because their gates are mostly
closed; the register tree's leaves draw the most. Their switching part
is the charge of the 4,547 clock pins and the leaf wires, which no buffer
size changes; their internal part scales with the buffer's size, and a
leaf with 18 sinks needs far less than a BUFx12.

The tree builder's log reports 389 dummy loads inserted, and 386 are in
the databases from ``9_cts.odb`` on (151 in release 1.0's final
database). Gate-1's record and the README had given 427, which matches
neither; they now give the database's figure.

Change tried
------------

``CTS_BUFFERS`` = BUFx4, BUFx6f, BUFx8 and BUFx12, from gate-1's
``8_detail_place.odb``, through the tree and the tree repair, on eight
threads in a scratch build folder. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - figure
     - gate-1 (BUFx12 only)
     - trim-1
   * - tree buffers
     - 1,090 BUFx12
     - 711 BUFx12, 379 BUFx8; the builder chose no smaller cell
   * - dummy loads
     - 386
     - 305
   * - buffers removed by the flow as left without loads
     - 8
     - 89
   * - tree repair, legalized: setup at SS, hold at FF
     - +29.9 ps, +14.9 ps
     - +27.6 ps, +14.4 ps
   * - clock group power, SS, placement parasitics, OpenROAD's default
       activity
     - 6.11 mW
     - 5.56 mW

The power row is an estimate for comparison only: OpenROAD's
``report_power`` at the slow corner, on the tree repair's database with
placement parasitics and the default activity, the same script for both.
It is not the sign-off command's figure and not at full load.

Outcome: a saving of about 0.55 mW by that estimate, about 1% of the
block's 59 mW, for 2.3 ps of setup at SS. Not taken into release 1.1.
What would save more, and was not tried: fewer and fuller leaves on the
register tree (a larger cluster size or diameter there, since its leaves
hold 18 sinks against the setting's 20), and a smaller buffer list for the
gated subtrees alone. Neither went past this reading.

Not run here: global routing, detailed routing and the sign-off checks on
trim-1's tree.
