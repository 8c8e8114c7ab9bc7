Closure trials
==============

Three short runs decided the flow changes of commit 9ed2b71 before the
clean ``make signoff`` run. Each started from route-1's databases, which
were built with the flow files of c1c9979.

Hold lost after routing (loss-1)
--------------------------------

Route-1 met hold at global route with its 10 ps margin and missed it by
3.2 ps at FF once extracted. Loss-1 timed the worst 3,000 hold endpoints of
each corner twice, once on ``11_global_route.odb`` with the global-route
estimate and once on ``6_final.odb`` with ``6_final.spef``, and compared
them by endpoint. At FF the slack fell by 0.65 ps on average, but the
SRAM inputs lost most:

.. list-table::
   :header-rows: 1

   * - endpoints at FF
     - count
     - mean change (ps)
     - worst change (ps)
   * - SRAM data and address inputs
     - 56
     - -4.3
     - -15.4
   * - scan inputs of registers
     - 2,393
     - -0.5
     - -8.4
   * - other register inputs and ports
     - 288
     - -1.1
     - -15.3 (a ring output port with 51 ps left)

On the failing path, ``ring/pt_low_word[28]`` to the pT SRAM's
``wd_in[28]``, the clock paths moved together (the launch arrived 22.9 ps
earlier and the capture 24.0 ps earlier once extracted, less 2.1 ps of
pessimism removal), and the data path was 14.4 ps faster. Most of that was
the flop's own output, 55.0 ps at global route and 44.4 ps extracted,
because the estimate gave its net 11.5 fF where extraction found 6.6 fF.
The estimate overstates the capacitance of the short nets into the SRAM
pins, so their hold is optimistic until extraction.

Fix. Hold repair now runs with a 15 ps margin, which covers the worst
register loss with 6 ps to spare, and with 10 ps more at the SRAM inputs,
given by a clock uncertainty of 18 ps on the SRAM clock pins that only the
repair sees. The sign-off constraints are unchanged.

Chains ordered by clock leaf (cts-ab-1)
---------------------------------------

Location stitching joins neighbouring flops whatever leaf of the clock tree
drives them, and every link between two leaves needs hold buffers for their
skew. The clock tree stage now reorders each chain after the tree is built,
so that flops on one leaf follow each other. Leaves keep the order of the
serpentine at their members' mean position, and flops within a leaf keep
theirs. Cts-ab-1 ran the stitch, repair, placement, tree and tree repair
stages twice from route-1's placed netlist with the new margins, once with
and once without the reordering:

.. list-table::
   :header-rows: 1

   * - 
     - without reordering
     - with reordering
   * - leaf changes along the nine chains
     - 5,712
     - 986
   * - buffers for slew and capacitance
     - 2
     - 663
   * - hold buffers
     - 5,753
     - 2,005
   * - setup after repair, SS (ps)
     - +19.9
     - +19.9
   * - setup legalized, SS (ps)
     - +24.4
     - +24.4
   * - hold legalized, FF (ps)
     - +13.4
     - +14.3
   * - stage time, 4 threads (s)
     - 649
     - 468

The reordered links are longer, so 220 of their nets needed buffers for
slew, and setup read -49.6 ps at SS before that repair, but the result
holds the setup figure with 3,087 fewer buffers.

Global-route layer adjustments (grt-ab-1)
-----------------------------------------

Detailed routing took 119 minutes on route-1, and its first iteration left
33,569 violations, most of them end-of-line keep-out, spacing and shorts on
M2 (11,268 end-of-line keep-out alone) and spacing on M3. Grt-ab-1 routed
route-1's clock tree database globally three times, without repair:

.. list-table::
   :header-rows: 1

   * - adjustment
     - M2 demand
     - M3 demand
     - M4 to M7 demand
     - overflow
     - wire (um)
     - vias
     - setup SS / hold FF (ps)
   * - 0.25 on M2 to M7 (route-1)
     - 280,378
     - 348,964
     - 259,308
     - 0
     - 678,988
     - 824,416
     - +7.0 / -6.2
   * - M2 0.5, M3 0.4, M4 0.2, M5 to M7 0.15
     - 219,206
     - 305,594
     - 363,714
     - 0
     - 680,397
     - 867,424
     - +9.0 / -7.2
   * - M2 0.65, M3 0.5, M4 to M7 0.15
     - 161,586
     - 285,237
     - 442,961
     - 0
     - 682,398
     - 924,779
     - +6.9 / -3.9

The last setting moves 42% of the M2 demand and 18% of the M3 demand to M4
and M5 for 0.5% more wire and 12% more vias, with the same setup slack
before repair, and the flow now uses it. Its effect on detailed routing is
read from the clean run.
