Integration notes for the sector track extrapolator
===================================================

The sector track extrapolator (``track_extrapolator``) is a hard block of
the barrel muon trigger ASIC, one for each 30-degree wedge, twelve in all.
Each copy takes the stub bus of its wedge from the link hub, returns four
candidates per crossing on the candidate bus, and sits on the
configuration ring. These notes tell you how to place, connect, power, time
and test the copies at chip level with the block's hand-off views. Port
functions and registers are specified in *Interface of the sector track
extrapolator*, and the layout in *Design plan of the sector track
extrapolator*.

Every figure below names the run that measured it. Release-2, one ``make
release`` from a clean checkout at commit 45713ef, built both revisions
and their views, and the sign-off command gave SIGNOFF PASS on both; that
commit is release 1.0. Its base layout is signoff-2's, the run that first
passed, with six buffers that the repair stage put on long scan links to
meet the slew limit, so signoff-2's figures below hold for it: the clock
arrivals, port skew, power and IR drop that the two runs measured are the
same (``runs/release-2.rst``). Revision B's figures come from revb-1 on
signoff-2's layout; release-2 measured the port slack of revision B
within 0.4 ps of them (+216.3 ps at the stub inputs and +184.8 ps at the
candidate outputs at SS). Revision B awaits the link hub owner's approval.

Hand-off views
--------------

You build the views of the base revision with ``make views``. They are
written to ``build/views/base/``, and each is rebuilt only when the content
of its inputs changes. After the build, ``make views`` runs
``scripts/check_views.py``, which fails unless the views agree with each
other and with the frozen die: the LEF pins, the netlist ports, the
Liberty pins and the SPEF ports are the same set with the same directions,
the LEF and the GDS have the size of the die, the supply pins are on M8
and M9, every port but the clocks, the test controls and ``cand_data[1:0]``
has its arcs to its own clock at each corner, the clock insertion
falls from SS to FF, and the delivered SDC files source no file and
budget every clocked port but the resets from a register of its own clock.
After ``make views``, ``make check-views-cases`` runs the check on fourteen
damaged copies of the views, and the timing comparison of the SDC files
described below on two damaged functional SDC files. Each must fail with
its own message.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``track_extrapolator.gds``
     - the final layout with the SRAM macros merged, a copy of the flow's
       GDS
   * - ``track_extrapolator.lef``
     - the abstract: signal pins, supply pins on M8 and M9, and
       obstructions on M1 to M7 over the block
   * - ``track_extrapolator_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models in the ``func`` mode at SS (0.63 V, 100 C), TT
       (0.7 V, 25 C) and FF (0.77 V, 0 C), with ``VDD`` and ``VSS`` as
       supply pins
   * - ``track_extrapolator.v``, ``track_extrapolator_pg.v``
     - the final gate netlist with scan, without and with the supply ports
   * - ``track_extrapolator.spef``
     - the extracted parasitics of the final layout
   * - ``track_extrapolator_func.sdc``, ``_shift.sdc``
     - the block's constraints for the ``func`` and ``shift`` modes,
       self-contained, as OpenSTA writes them on the routed layout
   * - ``track_extrapolator_func_original.sdc``, ``_shift_original.sdc``
     - the same constraints as the block's flow and sign-off read them,
       which need the sign-off command's SDC helper

The inputs are make variables, so you can build the views of another
database into a folder of its own:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``VIEWS_REVISION``
     - ``base``, the name of the output folder
   * - ``VIEWS_ODB``
     - ``build/flow/results/6_final.odb``
   * - ``VIEWS_NETLIST``, ``VIEWS_NETLIST_PG``
     - ``build/flow/results/6_final.v`` and the ``_pg.v`` beside it
   * - ``VIEWS_GDS``
     - ``build/flow/results/6_final.gds``
   * - ``VIEWS_SDC_FUNC``, ``VIEWS_SDC_SHIFT``
     - ``flow/constraints/func.sdc``, ``flow/constraints/shift.sdc``, the
       originals
   * - ``VIEWS_SPEF``
     - empty, so the database is extracted; give a SPEF to copy it instead
   * - ``VIEWS_OBJECTS``
     - ``build/flow/objects``, the flow settings that name the kit's files
   * - ``VIEWS_THREADS``
     - 4, the threads of each OpenROAD session

``make views-revb`` builds revision B's views into ``build/views/revb/``
from the inputs named by ``REVB_ODB``, ``REVB_NETLIST``, ``REVB_GDS``,
``REVB_SDC_FUNC``, ``REVB_SDC_SHIFT`` and ``REVB_SPEF``.

Each timing model is written in an OpenROAD session of its own, with only
that corner's cell libraries loaded. With several corners in one session
the fast model would take the slow corner's clock-to-output and hide hold
misses at chip level. The models are written from a copy of the
functional constraints without ``set_driving_cell``, because the driver's
delay on the clock pin would otherwise enter every arc. The models carry
the block's clock insertion in every arc from a clock pin. They carry no
on-chip variation derate, so you apply your own at chip level (the block's
sign-off uses 5%). ``test_mode`` and ``scan_enable`` have no arcs,
because the functional mode holds them at 0. The scan ports have the
arcs of the functional mode. For timing in the shift mode, time the block
flat with its netlist, SPEF and shift constraints.

The kit's extraction rules hold a single corner, so there is one SPEF, and
you use it at SS, TT and FF alike. Signoff-2 did the same, with 100.6 pF
of wire capacitance at every corner.

The block's constraints take the reference pin of each port budget from
``at_mean_arrival``, a procedure of the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``), which picks the register nearest the mean
clock arrival of the routed tree. The delivered ``track_extrapolator_func.sdc``
and ``_shift.sdc`` do not need that helper. Each is read on the routed
database with the SPEF view at SS and written back with OpenSTA's
``write_sdc``, so that every port budget names its register as a
``-reference_pin`` and both clocks are propagated. A written file is
delivered only when it sources no file and a session without the helper
times it to the same worst setup and hold slack at SS as the original,
within 0.1 ps. ``write_sdc`` drops the comments, so the reason for each
timing exception is found in ``_func_original.sdc`` and
``_shift_original.sdc``. These are the constraints as the flow and
sign-off read them, and they still need the helper.

The reference registers are cells of the netlist, so the SDC files serve
to time the block flat with its netlist and SPEF, not with the Liberty
models. They set no units. Times are in ps and loads in fF, the units of
the ASAP7 libraries, so read them in a session with the same units. The
registers are chosen at SS, while sign-off chooses the nearest register
at each corner anew.

Outline and supply pins
-----------------------

Each copy is built with ``LANES`` = 7 and contains eight SRAM macros,
seven field maps and the pT table. The die is 263.52 x 131.76 um with the
long edge north, around a core of 254.88 x 127.44 um. The outline was
fixed at RTL freeze and is the same in both revisions. Signals use M2 to
M7, and M5 to M7 cross the macros. The abstract blocks M1 to M7 from the
west edge to 259.2 um and from 0.481 um to the north edge. Nothing of the
block lies on M8 or M9 except its supply pins, so those layers are free
between the pins.

The supply pins are the straps of the block's top mesh, 1.6 um wide.
Positions are those of the strap's west or south edge, from the die's
south-west corner, in R0.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - positions (um)
     - extent (um)
   * - ``VDD``
     - M9, vertical
     - 12
     - x = 18.32 + 21.6 k
     - y = 2.151 to 129.609
   * - ``VSS``
     - M9, vertical
     - 12
     - x = 7.52 + 21.6 k
     - y = 2.151 to 129.609
   * - ``VDD``
     - M8, horizontal
     - 6
     - y = 16.16 + 21.6 k
     - x = 4.32 to 259.2
   * - ``VSS``
     - M8, horizontal
     - 6
     - y = 5.36 + 21.6 k
     - x = 4.32 to 259.2

Pins
----

North pins are on M5, 0.024 um wide, eight tracks (0.384 um) apart. West
pins are on M4, four tracks (0.192 um) apart. Every pin sits on the kit's
routing tracks of its layer when the copy's origin is on a multiple of
0.048 um. The north order is the link hub's pin order for the base
revision.

.. list-table:: North edge, positions from the west edge
   :header-rows: 1

   * - group
     - order, west to east
     - direction
     - position (um)
   * - stub bus, 194 pins
     - ``stub_valid``, ``stub_marker``, ``stub_data[0]`` to ``[191]``
     - input
     - 35.580 to 109.692
   * - candidate bus, 66 pins
     - ``cand_valid``, ``cand_first``, ``cand_data[0]`` to ``[63]``
     - output
     - 119.292 to 144.252

.. list-table:: West edge, positions from the south edge
   :header-rows: 1

   * - group
     - order, south to north
     - position (um)
   * - core scan chains
     - ``scan_in[n]``, ``scan_out[n]`` for each n, next to its own band
     - see the table below
   * - core reset, clock and test
     - ``rst_core_n``, ``clk_core``, ``test_mode``, ``scan_enable``
     - 65.724 to 66.300
   * - ring inputs
     - ``ring_in_first``, ``ring_in_valid``, ``ring_in_data[0]`` to
       ``[7]``, ``ring_block_id[0]`` to ``[3]``
     - 95.148 to 97.644
   * - ring reset, clock and scan
     - ``rst_ring_n``, ``clk_ring``, ``scan_ring_in``, ``scan_ring_out``
     - 97.836 to 98.412
   * - ring outputs
     - ``ring_out_data[0]`` to ``[7]``, ``ring_out_valid``,
       ``ring_out_first``
     - 98.604 to 100.332

.. list-table:: Core scan pins, positions from the south edge
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``scan_in`` (um)
     - 6.972
     - 22.908
     - 38.844
     - 54.732
     - 70.668
     - 86.604
     - 102.540
     - 118.476
   * - ``scan_out`` (um)
     - 13.356
     - 29.244
     - 45.180
     - 61.116
     - 77.052
     - 92.988
     - 108.924
     - 124.860

The east and south edges carry no pins. Every functional output is driven
by a register through a port buffer, and each of the nine scan outputs has
a port buffer as well (signoff-2).

Placing twelve copies
---------------------

Place the copies so that each north edge faces the link hub and each west
edge faces the ring, clock and test distribution. These rules apply to
every copy:

* Place every copy in R0. Only R0 keeps both the hub's bit order (ascending
  west to east) and every pin on its track. MY and R180 reverse the bus
  order. MX keeps it, but puts the west pins half an M4 track off unless
  the origin is offset by 0.024 um, and moves the supply straps.
* Give the chip's M8 and M9 mesh the block's pitch, one VDD and VSS pair
  every 21.6 um, and put each origin on a multiple of 21.6 um from the
  mesh's origin, so that the chip's straps fall on the block's straps of
  the same net. 21.6 um is 450 tracks of M4 and M5, so the signal pins stay
  on their tracks.
* Run a chip M9 strap, at least 1.6 um wide, over each of the 24 M9 supply
  pins along its whole length. The block's drop figure below assumes every
  M9 pin fed. M8 pins may be joined as well, but need not be.
* Leave at least 10 um free west of each copy for its 48 west-edge nets.
  At the pins' own spacing of four tracks, 48 nets need 9.2 um on one
  vertical layer.
* Route the buses straight north from the pins, and keep chip cells out
  of the space between each copy's north edge and the hub over the copy's
  whole width, including its empty east half. Revision B moves the
  candidate bus there, and the free space keeps the change off the chip's
  own logic.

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
as it reaches the block's registers on average. The port registers lie
within 19.5 ps of that mean (signoff-2). ``cand_data[1:0]`` are always
zero and have no arc in the models. ``cand_data`` is zero whenever
``cand_valid`` is low, and neither stream has back-pressure.

Clock latency
~~~~~~~~~~~~~

The block's own tree delays each clock from its pin to the registers as
follows (signoff-2, extracted, midway between early and late arrival).
Revision B leaves the tree as it is.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` registers, min / mean / max
     - SRAM clock pins, mean
     - ``clk_ring`` registers, mean
   * - SS
     - 302.0 / 319.6 / 341.4 ps
     - 333.2 ps
     - 104.9 ps
   * - TT
     - 221.0 / 239.6 / 256.6 ps
     - 250.5 ps
     - 79.8 ps
   * - FF
     - 176.0 / 194.2 / 210.2 ps
     - 203.5 ps
     - 65.7 ps

Balance the chip's ``clk_core`` tree so that each copy's clock pin is
reached earlier than the link hub's registers by the copy's mean
insertion, 319.6 ps at SS (239.6 ps at TT, 194.2 ps at FF). Most tree
builders take this as an insertion delay on the macro's clock pin. The
Liberty models carry the insertion in every arc, so a chip-level timing
run with them needs no further margin. ``clk_ring`` needs no balancing
against the hub. The ring passes from copy to copy, so time each hop at
chip level with the models, on the 20 ns ring period.

Clocks and resets
-----------------

``clk_core`` runs at 1.0 GHz and ``clk_ring`` at 50 MHz within 1%,
asynchronous to each other. Both run at 100 MHz in the shift mode.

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
The interface specification gives the details in section "Resets". The
reset pins are timed to reach their synchronizers within one core period.

Power and IR drop
-----------------

Budget the chip for the block's power at full load: a crossing every 25
cycles, the workload's traffic from 58,181 to 62,234 ns of the bench's
run, in the ``func`` mode at TT, with 1.2 mW added for each SRAM macro.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (45713ef)
     - release 1.1 (665908b, release-4)
   * - power per copy at full load
     - 75.6 mW (power-1)
     - 59.0 mW
   * - twelve copies at full load
     - 907 mW
     - 708 mW
   * - current per copy at 0.7 V
     - 108 mA
     - 84 mA
   * - of which the eight SRAM macros
     - 32.4 mW
     - 28.3 mW
   * - power per copy over the whole workload run
     - 57.3 mW (release-2)
     - 24.1 mW (release-4's layout)

The whole run is mostly the ring loading the configuration while the core
is idle; it is not a full-load figure, and release 1.0's 57.3 mW, which
signoff-2 and release-2 gave, is of that kind. The SRAM figures rest on
the macros' typical-only views and the 1.2 mW per macro that the analysis
adds, so every power figure here is an estimate. Release 1.1 clocks the
matchers' banks that hold their value and each SRAM through clock gates,
which is where its 16.6 mW less comes from.

The static drop limit is 3% of the supply on each rail, and it covers the
chip's grid and the block's together, since their drops add. The block's
share is what the sign-off command's drop analysis gives at full-load
power with every M9 pin fed, and the chip's grid must keep its own drop at
the block's M9 pins within the rest. The worst drop on both rails lies at
a lane's field map SRAM, near the south edge.

.. list-table::
   :header-rows: 1

   * - share
     - ``VDD``
     - ``VSS``
     - run
   * - limit, each rail
     - 3% (21 mV)
     - 3% (21 mV)
     -
   * - the block at full load, release 1.0
     - 0.95% (6.7 mV)
     - 0.84% (5.9 mV)
     - power-1
   * - left to the chip, release 1.0
     - 2.05% (14.3 mV)
     - 2.16% (15.1 mV)
     -
   * - the block at full load, release 1.1
     - 0.83% (5.8 mV)
     - 0.72% (5.1 mV)
     - release-4
   * - left to the chip, release 1.1
     - 2.17% (15.2 mV)
     - 2.28% (15.9 mV)
     -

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
139, 12,675 in all, so a core load takes 1,567 shift cycles, about 15.7 us
at 100 MHz. A shift of 2,591 cycles through every chain of the final
netlist gave no differing bit in signoff-2. In the shift mode
``test_mode`` connects the reset pins straight to the logic in place of
the synchronizers, and ``scan_enable`` opens every clock gate. The 18
synchronizer flops are the only flops outside the chains. Hold both test
pins at 0 in functional use.

Revision B
----------

Revision B follows the link hub's revision B floorplan, which awaits the
hub owner's approval, so it is not part of the base hand-off. It moves the
candidate bus to the east end of the north edge in descending bit order
(``cand_data[63]`` westmost, then down to ``cand_data[0]``, with
``cand_first`` and ``cand_valid`` at the east end), within the free
stretch east of the pT SRAM. It raises the stub input delay to 550 ps and
the candidate output delay to 500 ps. Function, latency, the outline, the
supply pins, every other pin and the clock tree stay as they are, so the
placement rules above hold for both revisions.

Revision B is an ECO on the base revision's routed database. Revb-1
applied it to signoff-2's layout, and the sign-off command gave SIGNOFF
PASS on the result under revision B's own configuration. That
configuration holds the clock tree, the logic, the outline and every pin
but the 66 candidate pins to the base, and it found no change among them.
``eco/revb_touched.csv`` lists each touched instance with its cell and
position before and after. The views come from ``make views-revb``. On the
base layout the revision B budgets already left 216.7 ps of setup slack at
the stub inputs and 249.2 ps at the candidate outputs at SS (signoff-2).

.. list-table::
   :header-rows: 1

   * - figure
     - revision B
     - run
   * - candidate bus position on the north edge (um from the west edge)
     - 234.204 (``cand_data[63]``) to 259.164 (``cand_valid``), 0.384 um
       apart
     - revb-1
   * - instances touched, of at most 1,500
     - 130: 64 resized and 84 moved (18 of them both), none added or
       removed
     - revb-1
   * - port setup slack at SS, 550 ps in and 500 ps out
     - +216.0 ps at the stub inputs, +185.2 ps at the candidate outputs
     - revb-1
   * - port hold slack at FF
     - +7.7 ps at the stub inputs, +69.1 ps at the candidate outputs
     - revb-1
   * - worst setup slack at SS, worst hold slack at FF
     - +10.2 ps, +6.8 ps
     - revb-1
   * - port registers from the mean clock arrival
     - 19.6 ps at most
     - revb-1
   * - power in ``func`` at TT, over the whole workload run
     - 57.3 mW (75.6 mW at full load, power-1 on the base layout)
     - revb-1
   * - static drop from the M9 pins, ``VDD`` and ``VSS``
     - 0.91% (6.4 mV), 0.81% (5.7 mV)
     - revb-1
   * - sign-off command
     - SIGNOFF PASS
     - revb-1

Estimates
---------

The kit's SRAM macros (``fakeram7_256x32`` and ``fakeram_256x64``) have
typical views only. Every timing figure of a path that starts or ends at
an SRAM is therefore an estimate, and the block's sign-off derates the
SRAMs by 10% at every corner. The models at SS and FF use the SRAMs'
typical timing, but their port arcs do not pass through an SRAM, since
every port register is a flop.
The power figure rests on the SRAMs' typical views as well.
