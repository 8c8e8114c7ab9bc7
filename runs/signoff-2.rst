Signoff-2
=========

Signoff-2 is the deciding run of the base design: ``make signoff`` as one
command in a fresh clone with no build folder. The clone was made at commit
9ed2b71 and moved to 0c956ae before the sign-off step began. The only
file that differs between the two is ``signoff.mk``, which gained
``--record``, so the flow's inputs are those of 9ed2b71. The RTL is the
frozen 7a8a788. The run took 3 h 11 min 38 s (11,498 s), with other
work on the machine beside it.

The sign-off command gave **SIGNOFF PASS**, and seven of the own checks
passed. One own check failed, so ``make signoff`` failed.
``check-layout-cases`` stopped when it built its ``slvt_over`` bad case,
because that case's generator tried to swap the master of the new
dont_touch scan output buffer (ODB-0368). The check itself was not at
fault, and neither was the layout. Commit 8295a24 makes the generator
leave dont_touch cells alone. ``make check-layout-cases`` then ran again
on signoff-2's database and passed, as recorded below. Because of that
failure, no single ``make signoff`` has yet passed end to end.

::

    SIGNOFF PASS track_extrapolator: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    layout passed
    clocks passed
    revb_base passed
    layout_cases failed
    signoff passed
    scan_shift passed
    reset_four_state passed
    netlist_cases passed

``lock`` is not applicable in the clone because the locked files are not
beside it, and ``make ci`` compares them on every landing. ``record``
wrote the run's figures to ``runs/signoff.csv`` and did not compare them.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 524
     - 87,693 cells, 80,870 of them logic
   * - floorplan, power grid, scan swap
     - 156
     - utilization 47.92%
   * - global placement
     - 540
     - 
   * - scan stitch
     - 48
     - nine chains with a buffer at each scan output
   * - repair, detailed placement
     - 184
     - 
   * - clock trees
     - 90
     - leaf changes along the chains 5,712 to 986
   * - tree repair
     - 223
     - 663 slew buffers, 2,005 hold buffers; SS setup +24.4 ps, FF hold +14.3 ps
   * - global route
     - 1,161
     - no overflow; 24 slew and 249 hold buffers; SS setup +6.5 ps, FF hold +15.0 ps
   * - detailed route
     - 6,077
     - 27,680 violations after iteration 0, 0 after iteration 9
   * - fill, extraction, final reports
     - 222
     - SS setup +10.2 ps, FF hold +8.4 ps, no negative slack
   * - sign-off command beside the own checks
     - about 2,200
     - 

Detailed routing took 101 minutes against route-1's 119. Iteration 0 left
27,680 violations against 33,569. The M2 end-of-line keep-out, the largest
class, fell from 11,268 to 8,379. The first three iterations took 24, 32
and 22 minutes, and the rest 17. The router peaked at 34.6 GB on twelve
threads. The smaller share of the time saved, against the 42% lower M2
demand, shows that the violations come mostly from pin access on M2 under
the cells and not from through-routes.

Hold
----

Hold repair at global route left +15.0 ps at FF, with a 15 ps margin and
25 ps at the SRAM inputs. Sign-off read +6.8 ps at FF on the extracted
layout, 8.2 ps less. The worst endpoint is now a scan input of a ring
register fed from the ``scan_ring_in`` port, and no SRAM input is among
the worst. The margins are kept as they are. The loss lies within the
8.4 ps seen at register inputs on route-1, so a margin of 15 ps leaves
about 7 ps at sign-off.

Worst setup paths
-----------------

Setup at SS in ``func`` is +10.2 ps, 2.1 ps less than on route-1. The two
worst paths at SS:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - where the time goes
   * - ``lane[0].matcher/completed[177]``
     - ``lane[0].matcher/distance_window[6]``
     - +10.2
     - The scan flop drives 19.4 fF at a fanout of 4, so its clock-to-output
       takes 161 ps. A chain of ten AO32, OA21 and AO21 gates follows at 25
       to 45 ps each. The capture register's leaf arrives 47.7 ps before
       the launch's.
   * - ``ring/request_address[1]``
     - ``lane[2].matcher/window_read_data[0]``
     - +18.8
     - The ring's window address is broadcast to the seven matchers through
       a buffer with a fanout of 20 (74 ps). An AND2 then drives 14.7 fF at
       a fanout of 12 (112 ps), and a chain of eight OA222 and OA211 gates
       selects the word.

Both are paths inside one clock tree. The first loses its margin to the
slow clock-to-output of a weak scan flop under a heavy load and to the
skew between two leaves. Sizing up the launch register or isolating its
load would recover about 50 ps. Revision B adds no load to either path.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (route-1)
     - signoff-2
   * - setup, func, SS / TT / FF (ps)
     - +12.3 / +268.0 / +408.5
     - +10.2 / +274.0 / +414.8
   * - setup, shift, SS / TT / FF (ps)
     - +592.7 / +702.1 / +762.8
     - +574.9 / +688.8 / +752.3
   * - hold, func and shift, SS / TT / FF (ps)
     - +8.3 / +6.8 / -3.2
     - +11.7 / +11.2 / +6.8
   * - scan output port buffers
     - 9 missing
     - 0 missing
   * - placed cells
     - 89,747
     - 88,959
   * - cell area (um2)
     - 12,728.9
     - 12,700.4
   * - utilization routed
     - 49.36%
     - 49.27%
   * - SLVT share
     - 12.84%
     - 12.97%
   * - wire, M2 to M7 (mm)
     - 530.7
     - 588.2
   * - vias
     - 
     - 993,775
   * - power, TT, workload (mW)
     - 57.28
     - 57.27
   * - IR drop VDD / VSS
     - 0.91% / 
     - 0.91% / 0.81%
   * - clock spread / port skew / clock slew TT (ps)
     - 36.6 / 19.6 / 47.3
     - 39.5 / 19.5 / 45.5
   * - clk_core insertion mean SS / TT / FF (ps)
     - 317.6 / 238.2 / 193.1
     - 319.6 / 239.6 / 194.2
   * - DRC judged markers (windows run)
     - 0 (76 of 378)
     - 0 (76 of 378), 57,556 stock markers in 17 rules not judged
   * - routing violations, opens, shorts
     - 0
     - 0

The wire grew by 11%, because links between clock leaves are longer than
links between neighbours. The cells did not grow, because 1,471 fewer hold
buffers more than paid for the 663 buffers that the longer links needed
for slew. The worst slew is now on such a link, 315.3 ps into
``lane[2].matcher/final_bank[3][15]``'s scan input against a limit of
320 ps. It passes, but with little to spare.

Own checks
----------

``check-layout`` passed: the outline as frozen, 2:1; SLVT at 12.97%
(11,538 of 88,959 cells); and every floorplan rule on the final database,
including nine chains through all 12,675 scan flops. ``check-clocks``
passed in both modes at SS, TT and FF, with clk_core's registers at 302.0
to 341.4 ps at SS (39.5 ps spread) and the SRAMs at 327.4 to 344.1 ps.
``check-revb-base`` gave +216.7 ps on the stub inputs and +249.2 ps on
the candidate outputs at SS against the revision B budgets.
``check-scan-shift`` shifted 2,591 cycles through the nine chains of the
final netlist with no differing bit. ``check-reset-four-state`` and
``check-netlist-cases`` passed. ``check-layout-cases`` failed as described
above.

After 8295a24, ``make check-layout-cases FINAL_ODB=...`` ran on the same
``6_final.odb`` in the same clone (see the line below), and every bad case
failed with its message::

    check-layout-cases: PASS, every bad case failed with its message

Not run or not judged
---------------------

The DRC deck ran on 76 of the die's 378 windows, and 57,556 markers in 17
rules that stock blocks also break were not judged. The kit has no antenna
rules and no LVS deck. The SRAMs have typical timing views only. The
repair stage on the routed design was not needed by this run and is not
in its path to GDS.
