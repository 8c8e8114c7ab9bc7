Integration notes for the sector track extrapolator
===================================================

The sector track extrapolator (``track_extrapolator``) is a hard block of
the barrel muon trigger ASIC, one for each 30-degree wedge, twelve in all.
Each copy takes the stub bus of its wedge from the link hub, returns four
candidates per crossing on the candidate bus, and sits on the
configuration ring. These notes give you what you need to place, connect,
time and test the copies at chip level. Port functions and registers are
specified in *Interface of the sector track extrapolator*, and the layout
in *Design plan of the sector track extrapolator*.

Outline and pins
----------------

Each copy is built with ``LANES`` = 7 and contains eight SRAM macros, seven
field maps and the pT table. The die is 263.52 x 131.76 um with the long
edge north, around a core of 254.88 x 127.44 um. The block's supply pins
are the M8 and M9 straps of its grid, 1.6 um wide, one VDD and VSS pair per
21.6 um. Signals use M2 to M7, and M5 to M7 cross the macros.

The stub and candidate buses are on the north edge on M5, in the link
hub's pin order, eight tracks (0.384 um) apart. The stub bus spans 35.6 to
109.7 um from the west edge and the candidate bus 119.3 to 144.3 um.
Ring, clocks, resets and scan are on the west edge on M4, four tracks
(0.192 um) apart. The core clock, reset and test pins sit at mid-height,
the ring group between 95.1 and 100.3 um from the south edge, and each core
scan chain's pins next to its own band. The order and positions of every
group are given in the plan, section "Floorplan", and the block's LEF will
carry them. Place each copy so that its north edge faces the link hub and
its west edge faces the ring and the clock and test distribution.

In revision B the candidate bus moves to the east end of the north edge in
descending bit order, within the free stretch east of the pT SRAM. Every
other pin stays where it is, so the base revision's placement of the copies
still holds (plan, section "Revision B").

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - base revision
     - revision B
   * - ``stub_valid``, ``stub_marker``, ``stub_data``
     - ``clk_core``
     - input delay 450 ps
     - input delay 550 ps
   * - ``cand_valid``, ``cand_first``, ``cand_data``
     - ``clk_core``
     - output delay 400 ps
     - output delay 500 ps
   * - ``ring_*``, including ``ring_block_id``
     - ``clk_ring``
     - 8 ns in and out
     - 8 ns in and out
   * - ``scan_*``
     - either clock, by chain
     - shift mode only
     - shift mode only
   * - ``rst_core_n``, ``rst_ring_n``
     - 
     - asynchronous
     - asynchronous
   * - ``test_mode``, ``scan_enable``
     - 
     - static in each mode
     - static in each mode

The budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. An input delay of 450 ps means that the
stub data must be stable at the block's pins 450 ps after the clock edge
as it reaches the block's registers on average. The block's clock insertion
delay (planned about 300 ps, since the clock tree is not built yet) is
therefore yours to balance. The Liberty
view carries it in every arc from ``clk_core``, so a chip-level timing run
with that view accounts for it without further margin. The Liberty view
does not include a driving cell on the clock pin, so you add your own.

Every functional output is driven by a register through a port buffer.
``cand_data`` is zero whenever ``cand_valid`` is low, and neither stream
has back-pressure.

Clocks and resets
-----------------

``clk_core`` runs at 1.0 GHz and ``clk_ring`` at 50 MHz, asynchronous to
each other. Both run at 100 MHz in the shift mode.

Bring a copy up in this order:

1. Start both clocks.
2. Hold ``rst_core_n`` and ``rst_ring_n`` low together for at least
   100 ns with both clocks running.
3. Release them in either order. Ring frames are handled from 8 ring
   cycles after ``rst_ring_n`` rises. Markers are accepted from the 8th
   core cycle after ``rst_core_n`` rises.
4. With ``run`` at 0, load the field maps, the pT table and the window
   tables over the ring. The all-lanes addresses write every lane at once.
5. Write ``run`` to 1, then send crossings.

The ``identity`` register reads 0x54450107, the 7 being ``LANES``, and
lane numbers 0 to 6 are valid in field map and window table addresses.

Either reset may also be applied alone, for at least 100 ns. A core reset
drops the crossings in flight and clears ``run``, but keeps the tables. A
ring reset drops the frame in progress while the core pipeline runs on.
The interface specification gives the details in section "Resets".

Ring master
-----------

The twelve copies form one ring. Connect ``ring_out_*`` of each copy to
``ring_in_*`` of the next, and close the ring at the master. Strap each
copy's ``ring_block_id`` to its own value, for example the wedge number 0
to 11. No two copies may share an id.

The master must keep one frame in flight. A copy answers a frame for its
own id with a response frame and absorbs the request. A frame for another
block that meets a response being sent is dropped, and a frame for a copy
that still has a response pending is dropped and counted. Wait for the
response, or for the timeout, before you send the next frame.

With twelve blocks a timeout of 64 ring cycles is enough. The request
takes 10 cycles to arrive in full, the request and the response together
pass the other 11 blocks at 2 cycles each (22 cycles), the response starts
within 20 cycles of the request's last byte and takes 10 cycles to arrive,
which is 62 cycles in all. A frame whose id matches no block comes back to
the master unchanged after 10 plus 24 ring cycles.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_enable``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` 1.0 GHz, ``clk_ring`` 50 MHz
   * - ``shift``
     - 1
     - 1
     - both 100 MHz

Eight core chains run from ``scan_in[n]`` to ``scan_out[n]`` on
``clk_core``, and one ring chain from ``scan_ring_in`` to
``scan_ring_out`` on ``clk_ring``. Chains do not mix clocks, so they need
no lockup latches. Each core chain holds 1,567 flops and the ring chain
139, so a core load takes 1,567 shift cycles, about 15.7 us at 100 MHz.
These lengths are from the placed design and can change by a few flops
until the layout is final. In the shift mode ``test_mode`` connects the
reset pins straight to the logic in place of the synchronizers, and
``scan_enable`` opens every clock gate. The 18 synchronizer flops are the
only flops outside the chains. Hold both test pins at 0 in functional use.

Hand-off views
--------------

The views are built once the layout is routed and signed off, which has
not happened yet. ``make handoff`` is planned to build them for each
revision, in ``build/handoff/track_extrapolator/`` for the base and
``build/handoff/track_extrapolator_revb/`` for revision B.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the final layout, with the SRAM macros merged
   * - LEF
     - the abstract, with pins, obstructions and the M8/M9 supply pins
   * - Liberty
     - timing model at SS (0.63 V, 100 C) and at FF
   * - netlist
     - the final Verilog netlist with scan, as routed
   * - SPEF
     - the extracted parasitics of the final layout
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes

Estimates
---------

The kit's SRAM macros (``fakeram7_256x32`` and ``fakeram_256x64``) have
typical views only. Every timing figure of a path that starts or ends at
an SRAM is therefore an estimate, derated by 10% at both corners. The port
arcs in the Liberty view do not pass through an SRAM, since both port
registers are flops. The sign-off power and IR drop figures will take
1.2 mW for each macro, an assumed figure rather than one from the macros'
views. The estimate at placement took the macros' typical views instead,
about 2.8 mW each, and gave a static drop of 15.0 mV on VDD and 14.1 mV on
VSS against the limit of 21 mV.
