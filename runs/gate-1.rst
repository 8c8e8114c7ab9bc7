Gate-1
======

Gate-1 is the first run of release 1.1's files: the RTL with the clock
gates (frozen at 73a5669), the flow without ``optimize_mirroring``, with
setup repaired to 25 ps of slack and with the outline frozen at release
1.0's die. ``make flow-gds`` started at commit c854677 in the project's
build folder, whose synthesis had been built from the same files, and
reran every stage from the floorplan on.

When this record was committed, detailed routing was in its fourth
iteration, so the run had not reached the repair stage, the final stage
or GDS, and nothing was signed off or measured on the routed layout.

Power at full load
------------------

Not measured yet. The sign-off command's power check extracts the routed
wires, and on the global-routed database it stopped with ``extraction
found no routed net``. The banks that the gates now hold (window tables,
working, final and m1 result registers, 6,370 flops) and the eight SRAMs
took 8.8 and 32.4 mW of release 1.0's 75.6 mW at full load (power-1), the SRAMs' 1.2 mW each
included.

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
  have 781 buffers, and the tree holds 427 dummy loads (151 in release 1.0). Each SRAM
  clock gate hangs on the input net of the leaf buffer nearest its macro,
  sized to ICGx4.
* Tree repair: 971 buffers on 324 nets for slew and capacitance, 2 for
  setup, 2,361 for hold.
* Global routing: 31 buffers on 16 nets for slew, 4 for setup, 144 for
  hold; 916 s.
* Detailed routing on twelve threads: 18,132 violations after the first
  iteration (28,174 by the router's DRT-0199 count), 4,328 after the
  second and 3,038 after the third, at 2 h 10 min.

Not run here: the repair stage, the final stage, GDS, the sign-off
command, the own checks, revision B and its checks, the release bars and
the views. The run is not a clean one: its synthesis came from the same
files in the same build folder.
