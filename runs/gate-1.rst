Gate-1
======

Gate-1 is the first run of release 1.1's files: the RTL with the clock
gates (frozen at 73a5669), the flow without ``optimize_mirroring``, with
setup repaired to 25 ps of slack and with the outline frozen at release
1.0's die. ``make flow-gds`` started at commit c854677 in the project's
build folder, whose synthesis had been built from the same files, and
reran every stage from the floorplan on.

Detailed routing ended with 0 violations after 2 h 25 min (8,681 s). The
sign-off command's power check, run with a configuration of its own on
the detailed-routed database (``12_detail_route.odb``), measured
**59.0 mW at full load**, over the workload's traffic, against 75.6 mW for
release 1.0 (power-1) and the goal of 68 mW. Over the whole workload run
the same database draws 24.1 mW, against 57.3 mW. At the full-load power
the static drop is 0.83% on VDD (5.78 mV, at lane 4's field map) and 0.72%
on VSS (5.05 mV), against 0.95% and 0.84% for release 1.0. When this record was
committed, the repair stage was running, so the final stage, GDS, the
full sign-off and the own checks had not run.

Power at full load
------------------

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0, power-1 (mW)
     - gate-1, routed (mW)
     - change (mW)
   * - SRAMs, 1.2 mW each included
     - 32.4
     - 28.3
     - -4.1
   * - registers
     - 17.3
     - 9.9
     - -7.5
   * - combinational
     - 17.4
     - 15.8
     - -1.6
   * - clock tree
     - 8.5
     - 4.9
     - -3.6
   * - clock gates
     - 0.0
     - 0.1
     - +0.1
   * - total
     - 75.6
     - 59.0
     - -16.7

The 6,370 registers behind the new gates fell from 8.8 to 1.4 mW: the
window tables from 3.4 mW to 0.01 mW, the final records from 1.7 to
0.2 mW, the working records from 1.7 to 0.5 mW and the m1 result
registers' quotients from 1.7 to 0.5 mW. The SRAM gates saved 4.1 mW:
2.3 mW at the pT table (4.0 to 1.8 mW), which is read up to four times
per crossing, and 1.8 mW over the seven field maps, which are read on
nearly every cycle of the traffic. The clock tree's
leaves behind the gates stop with their banks, which took 3.6 mW off the
tree's share. The breakdown as first recorded here gave the clock tree
4.0 mW and the combinational part 16.7 mW: ``scripts/power_breakdown.py``
then classed a tree buffer by the last part of its name, and the tree
builder names the buffers of a gated subtree after the gate's clock net
(``clkbuf_3_1__f_store/buffer_clock[8]``), so 781 of them counted as
combinational. The script now classes every instance whose name starts
with ``clkbuf``, ``clkload`` or ``delaybuf`` as the clock tree, and the
figures here are its output. Leakage is 1.26 mW. The figure comes from
the database before the repair stage, which adds a few buffers and no gate. Breakdown, as printed
by ``scripts/power_breakdown.py``::

  total 58.97 mW, of which leakage 1.26 mW

  part                instances       mW
  SRAMs                       8    28.32
  combinational           78668    15.76
  registers               12721     9.85
  clock tree               1483     4.92
  clock gates                51     0.12

  unit             part                   mW
  integrators      SRAMs                 26.56
  integrators      combinational          7.67
  matchers         combinational          7.09
  integrators      registers              5.10
  top              clock tree             4.88
  matchers         registers              2.22
  selector         SRAMs                  1.76
  store            registers              1.00
  selector         registers              0.71
  dispatch         registers              0.50
  store            combinational          0.34
  top              combinational          0.33
  ring             registers              0.31
  selector         combinational          0.17
  dispatch         combinational          0.10

  register bank                        registers       mW
  integrators/multiply1_field                224     0.55
  matchers/closest_quotient                  672     0.54
  integrators/multiply2_row0                 217     0.53
  integrators/multiply2_row1                 203     0.46
  integrators/update_base                    154     0.35
  integrators/multiply2_row2                 147     0.33
  integrators/multiply1_base                 154     0.31
  integrators/multiply2_base                 154     0.30
  integrators/fetch_position                 126     0.29
  integrators/update_bend                    112     0.29
  store/beat_data                            192     0.28
  integrators/fetch_bend                     112     0.27
  integrators/prediction_x                   126     0.27
  matchers/working                           700     0.26
  integrators/multiply1_bend                  91     0.25
  matchers/completed                         700     0.24
  matchers/final_bank                       1400     0.18
  store/bank.beat.beat_store                1656     0.18
  selector/key                               140     0.17
  store/station_phi_q                        132     0.17
  store/broadcast_phi                        132     0.17
  matchers/delay_slot                         56     0.15
  matchers/distance_window                    56     0.11
  selector/ahead                              91     0.11
  integrators/multiply1_curvature             42     0.11

Timing
------

The flow's own estimates at SS (setup) and FF (hold), in ``func``:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0 (release-2)
     - gate-1
   * - after the tree
     - 
     - -99.8 ps setup, -52.3 ps hold at FF
   * - tree repair, legalized
     - +24.4 ps, +14.3 ps
     - +29.9 ps, +14.9 ps
   * - global routing, as routed
     - +13.8 ps, 
     - +10.0 ps, +8.7 ps
   * - global routing, repaired
     - +6.5 ps, +15.0 ps
     - +25.0 ps, +14.8 ps

Setup is now repaired to 25 ps of slack (adb9c8f). Before that, the tree
repair of the same RTL, on the shrunk die, reached +6.5 ps: the worst paths started at the
gated m1 result registers (``closest_quotient`` to ``update_index``, 17
cells) and the gated window table, whose clocks arrived 10 to 20 ps after
the ungated leaves' mean (closest 364.5 ps, working 369.0 ps, window table
363.2 ps, ungated 346.8 ps at SS with placement parasitics). With the
margin, the same stage reached +27.6 ps in the same time.

Flow
----

* Floorplan: die 263.52 x 131.76 um, core 254.88 x 127.44 um, cells
  12,090.4 um2 with 12,703 scan flops, 46.95% utilization with the macros.
  Before c854677 the floorplan sized the core from the synthesized area,
  and the gated RTL's 174 um2 less area had shrunk the die to 259.20 x
  129.60 um (ci-10).
* Clock trees: 51 clock gates. The register tree (``clk_core_regs``) has
  4,547 sinks and 275 buffers, 228 of them leaves. The 43 gated subtrees
  have 781 buffers, and the tree holds 386 dummy loads (151 in release 1.0). Each SRAM
  clock gate hangs on the input net of the leaf buffer nearest its macro,
  sized to ICGx4.
* Tree repair: 971 buffers on 324 nets for slew and capacitance, 2 for
  setup, 2,361 for hold.
* Global routing: 31 buffers on 16 nets for slew, 4 for setup, 144 for
  hold; 916 s.
* Detailed routing on twelve threads: 28,174 violations by the router's
  count after the first iteration (18,132 on its last progress line),
  then 4,328, 3,038, 87, 15, 10, 10 and 0; 8,681 s against release-2's
  5,835 s.

Not run here: the final stage, GDS, the sign-off command's checks other
than power, the own checks, revision B and its checks, the release bars and
the views. The run is not a clean one: its synthesis came from the same
files in the same build folder.
