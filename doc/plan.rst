Design plan of the sector track extrapolator
============================================

The design
----------

The sector track extrapolator receives the muon stubs of one 30-degree
barrel wedge, steps seed tracks outward through the yoke field, matches
them against the stubs of the outer stations and sends the best four
candidates of each bunch crossing to the link hub. The trigger ASIC carries
twelve copies, one per wedge. This plan covers one copy, the top module
``track_extrapolator``, implemented flat in ASAP7 at 1.0 GHz.

A crossing arrives every 25 or more core cycles as six beats of eight
24-bit stubs, 48 stubs from four stations. Station 1 and station 2 stubs
become seeds. Each integration lane takes two seeds per crossing and runs
them through twelve field substeps. Its window matcher compares the
prediction at stations 2, 3 and 4 with every stub of that station. The
chain selector removes duplicates, ranks the chains and sends four 64-bit
beats with a pT code from a table. A configuration ring on its own clock
loads the field maps and tables and reads the counters.

What you see at the ports and registers is specified in *Interface of the
sector track extrapolator*. This plan explains how the block does it and
how it is laid out. It does not repeat the port list, the record formats
or the register map.

The lane count ``LANES`` sets the size. It may be 7 to 10 and is planned
at 8. The figures below that depend on it are planned values from the
architecture estimates, marked *planned*, and are to be replaced by the
trial synthesis figures once ``LANES`` is chosen. ``LANES`` is set to the
value whose mapped cell count, without buffers and ties, is nearest 50,000.
At the architecture estimates that would be 7.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``clk_core``
     - 1.0 ns
     - 10 ns
     - stub store, seeds, lanes, matchers, selector, core side of the ring unit
   * - ``clk_ring``
     - 20 ns
     - 10 ns
     - ring receive, CRC, forward and transmit

The two clocks are asynchronous. Signals cross between them only in the
ring unit, as its four-phase handshake and each domain's reset state, and
every crossing goes through ``sync_cell``.

Each domain has its own active-low reset. It is asserted asynchronously at
the pin, which clears a three-stage synchronizer at once, and it is
released through the synchronizer's three stages. One distribution
register in ``track_extrapolator`` then carries it to the units, and every
unit registers it once more before use. Every unit therefore sees the reset
at the same depth, so no lane can leave reset a cycle after another. A core
reset reaches the control state within 3 cycles of the pin falling. Only
control state is reset (valid bits, counters, state machines, output
strobes and the candidate output register). Datapath registers are not.

The minimum reset length of 100 ns is set by the slower clock. Five ring
cycles cover the ring synchronizer and its two distribution stages, and a
core reset of 100 ns is seen by the ring side in at least four ring edges,
while a ring reset of that length spans 100 core cycles. Both clocks must
run during reset.

There are two modes. In ``func``, ``test_mode`` and ``scan_enable`` are 0.
In ``shift`` both are 1 and both clocks run at 100 MHz. ``test_mode``
selects the reset pins directly in place of the synchronizer outputs, so
that scan controls the resets. ``scan_enable`` drives the test enable of
every clock gate, so every gated register shifts. The synchronizer stages
need an asynchronous clear, which no ASAP7 scan flop has, so they are the
only flops outside the chains. Every other flop resets synchronously and
is a scan flop.

Chains do not mix clocks, so no lockup latches are needed.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - length (planned)
   * - 8
     - ``clk_core``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - about 1,710 flops each
   * - 1
     - ``clk_ring``
     - ``scan_ring_in``, ``scan_ring_out``
     - about 300 flops

The lengths are planned from the architecture's 14,000 flops at 8 lanes,
of which about 300 are in the ring domain. A core load takes about 17 us
at 100 MHz. The trial synthesis figures replace them.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - cells at 8 lanes (planned)
   * - ``stub_store``
     - input register, three crossing buffers of 48 x 24 bits in flops
       behind 18 clock gates, a valid flag per buffer beat, the slot-phase
       counter and the schedule, the station broadcast and its repeater
     - 5,000 (3,670 flops)
   * - ``seed_dispatch``
     - seed positions A and B for every lane, station 2 seeds into free
       positions, the dropped seed count
     - 3,000
   * - ``integration_lane`` (x ``LANES``)
     - four-slot substep loop, field map SRAM, seed state
     - 2,500 each
   * - ``window_matcher`` (x ``LANES``)
     - 12 parallel distance compares, window table in flops, four working
       records and the final bank
     - 3,000 each
   * - ``chain_selector``
     - duplicate removal, ranking, top four, pT table SRAM, candidate
       output register
     - 3,500
   * - ``config_ring``
     - ring frames, CRC-16, core handshake, registers and counters
     - 1,500

The total is about 56,000 cells at 8 lanes, or about 5,500 cells per lane.

Substep loop
~~~~~~~~~~~~

A substep takes four cycles in a fixed order: field read (F), multiply
stage 1 (M1), multiply stage 2 (M2) and update (U). A lane holds four
slots that rotate through these stages, so the lane completes one substep
every cycle and each slot completes one every four cycles. The loop is
closed through the bend, which feeds the next multiply, and through the
field address, which U forms for the next F. It can be neither shortened
nor deepened.

If U of a slot is in cycle u, the SRAM captures the address at the end of
u. F is u+1 (the SRAM output is registered), M1 is u+2, M2 is u+3 and the
next U is u+4. Substep i of a seed loaded in cycle c therefore has its U in
cycle c+4+4i, and the slot is free after the U of substep 11 in cycle c+48.

The arithmetic follows *Interface of the sector track extrapolator*,
"Track extrapolation". Two 16 x 16 signed products and the bend term form
P = B1 k + B2 b + 16384 b. To fit the cycle at SS, M1 and M2 reduce the
partial products of both multipliers and the shifted bend as one
carry-save tree, with a single carry-propagate adder at the end of M2. U
then shifts P right by 14 and saturates it to 16 bits for b'. It adds
8x, b and b' in one carry-save row and one adder, shifts the sum right by
3 and saturates it to 18 bits for x'. The shift of a sum that contains 8x
gives exactly x + floor((b + b') / 8). U also sets the edge flag when the
position saturates and forms the next field address, 16 (i+1) + ``eta``.
Done directly, with two products, four carry-propagate adds and two
saturations in series, U would need about 1.44 ns at SS.

The position is 18 bits signed, two guard bits beyond the stub range of 32
``phi``, so saturation lies outside every window. A prediction that leaves
the wedge a little is still compared, and only a saturated position ends
matching.

Slot schedule
~~~~~~~~~~~~~

Every lane uses the same slot in the same cycle, so the block runs in
lockstep. A free-running 2-bit ``phase`` counter in the stub store, reset
to 0, names the slot in U. It drives every lane, every matcher and the
broadcast through pipelines of equal depth, so neither reset nor placement
can put one lane out of step.

Accepted crossings alternate in parity p, counted from the core reset.
Crossing N uses slot 2p for seed A and slot 2p+1 for seed B, the two slots
that crossing N-2 has just freed. Let t0 be the cycle with the crossing's
marker on the stub pins. Seeds A are ready in t0+2. Seed A loads in c_A,
the first cycle from t0+2 in which ``phase`` equals 2p, and seed B loads
one cycle later. Because 25 is odd and the parity alternates, the wait for
c_A is 0 to 3 cycles. In c_A and c_A+1 every lane takes its station 1
seeds, or leaves the slot inactive if the seed position is empty or holds a
station 2 seed. In c_A+16 and c_A+17, the U of substep 3, a slot without a
station 1 seed takes its station 2 seed at substep 4. The slot is reserved
from substep 0, so the station 2 seed needs no slot of its own.

Seed A of lane j is station 1 stub j for j below m = min(8, ``LANES``), all
from beat 0. Seed B of lane j is station 1 stub m+j while that is at most
11. The remaining positions take station 2 seeds, which are placed by t0+17.
This keeps every seed that loads at substep 0 ready in its cycle for every
``LANES`` from 7 to 10. The seed registers then hold steady until t0+25,
because the next crossing can overwrite them from t0+27 only.

Broadcast
~~~~~~~~~

After substeps 3, 7 and 11 a slot has a prediction at station 2, 3 and 4.
Since all lanes have the same slot in U, exactly one station is needed per
cycle, and one broadcast of 12 stubs x {``phi``, valid} (144 bits) serves
every matcher. For a match whose U is in cycle u, the stub store selects the
station's stubs from the right crossing buffer in u-1 and registers them.
A second register, the broadcast repeater, is placed at the middle of the
die and delivers the stubs to every matcher in u+1. Valid is the stub's
nonzero quality ANDed with its beat's valid flag, so stubs left from an
earlier crossing never take part. The repeater costs no latency because
the stubs were stored long before.

Matcher
~~~~~~~

The schedule gives every matcher ``match_enable``, ``match_slot`` and
``match_station`` in cycle u. The matcher reads the window half-width from
its table into a register in u. In m1 (u+1) it forms the 12 distances and
window compares, in m2 (u+2) it picks the closest stub in the window, the
lowest index winning a tie, and in m3 (u+3) it updates the slot's working
record. Matching observes the lane and never feeds the loop.

Each matcher keeps four working records, one per slot. A station 1 seed's
record is initialised 4 cycles after its load, because the previous
occupant's station 4 match is in m3 until 3 cycles after the load. A station
2 seed's record is initialised in its own load cycle. The station 4 match
writes the completed record into a final bank indexed by parity and
position (A or B), for every slot of the crossing, empty or not.

Selector and constant-latency frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seed B's station 4 record is complete at the end of t0+57 in the worst
case. The stub store therefore starts ranking of every crossing in t0+58,
whatever its slot wait. A crossing with a shorter wait leaves its records
in the final bank until then. The latency is constant, and frames leave
spaced exactly as their markers.

In t0+58 to t0+61 the selector removes duplicates, ranks the 2 x ``LANES``
chains and picks the top four. A station 1 chain that matched a station 2
chain's seed stub at station 2 describes the same muon. Of such a pair the
lower-ranked chain is removed, each pair judged on the chains as
extrapolated (*Interface of the sector track extrapolator*, "Selection").
The first pT address is captured at the end of t0+61. The first candidate
beat is registered at the end of t0+62 and the next three follow on
consecutive cycles.

Latency
~~~~~~~

The table takes the worst case, a wait of 3 cycles. Cycles are counted from
t0, the cycle in which the marker beat is on the stub pins.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - last cycle of the step
   * - input register takes beat 0
     - 1
     - t0+1
   * - seed formation, seeds A ready
     - 1
     - t0+2
   * - wait for slot 2p (0 to 3)
     - 3
     - t0+5 (c_A)
   * - seed B loads one slot after seed A
     - 1
     - t0+6
   * - 12 substeps, U of seed B's substep 11
     - 48
     - t0+54
   * - station 4 match (m1, m2, m3), final bank written
     - 3
     - t0+57
   * - duplicate removal, ranking, top four, pT address
     - 4
     - t0+61
   * - pT read and output register, first beat on the pins
     - 2
     - t0+63
   * - beats 2 to 4
     - 3
     - t0+66
   * - total, first stub beat to last candidate beat
     - 66
     - limit 68

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - wrapper
     - kit macro
     - count
     - size (um)
     - use
   * - field map
     - ``sram_256x32``
     - ``fakeram7_256x32``
     - ``LANES`` (8 planned)
     - 8.36 x 42.0
     - one read per cycle per lane in ``func``
   * - pT table
     - ``sram_256x64``
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - up to four reads per crossing

The sizes are those of the kit's LEF. Every signal pin is on M4 at the west
edge, with the clock pin near the top. The macros obstruct M1 to M4 over
their whole area, so M5 to M7 can cross them. The kit gives only typical
views for these macros, so every timing figure that rests on them is an
estimate, and the constraints derate them by 10%. The ring writes and reads
the memories only while ``run`` is 0 and the pipeline is idle, so a ring
access never meets a crossing.

Configuration ring
------------------

The ring unit receives ten-byte frames on ``clk_ring``. It forwards frames
for other blocks two ring cycles late. A frame for this block is absorbed,
its CRC-16 is checked after the last byte, and only then is a request
passed to the core over a four-phase handshake, with its payload held while
the request is high. The core carries out the access and acknowledges, and
the ring unit sends a response frame. Each side also receives the other's
synchronized reset state, so that a reset of one domain aborts or drops a
request cleanly. Frame format, statuses, response delay and reset behaviour
are given in *Interface of the sector track extrapolator*, "Configuration
ring" and "Resets".

Floorplan
---------

The floorplan follows the data flow from north to south. Stubs enter and
candidates leave on the north edge, the broadcast runs from the middle of
the north band down to the matchers, and each lane and its SRAM sit below
its matcher.

Outline
~~~~~~~

The core is a 2:1 rectangle with the long edge north, sized for a starting
utilization of 48%. It is fixed at RTL freeze from the trial synthesis.

.. list-table::
   :header-rows: 1

   * - item (planned)
     - 8 lanes
     - 7 lanes
   * - standard cells, with scan flops
     - 9,500 um2
     - 8,565 um2
   * - field map SRAMs, 351.1 um2 each
     - 2,809 um2
     - 2,458 um2
   * - pT SRAM
     - 702 um2
     - 702 um2
   * - total
     - 13,011 um2
     - 11,725 um2
   * - core area at 48%
     - 27,110 um2
     - 24,420 um2
   * - core outline, W = sqrt(2 A)
     - 232.8 x 116.4 um
     - 221.0 x 110.5 um

The cell area is the architecture's estimate of 56,000 cells at about
0.17 um2 each, with 935 um2 per lane. All of these are planned values, to
be replaced by the trial synthesis area.

Bands
~~~~~

.. list-table::
   :header-rows: 1

   * - band
     - height (planned)
     - contents
   * - south
     - 46 um
     - the field map SRAMs flush with the south edge, one per lane column,
       each lane's logic west of its SRAM
   * - middle
     - 40 um
     - each matcher directly north of its lane, the broadcast repeater at
       the band's north edge at the middle of the die
   * - north
     - 30 um
     - input register under the stub pins, stub store beside it towards
       the centre, seed dispatch, selector and candidate output register
       near the candidate pins, pT SRAM, ring unit at the west edge

The middle and north heights split the 70 um above the south band in
proportion to their cell estimates. A lane column is W / ``LANES`` wide,
29.1 um at 8 lanes. Less the SRAM (8.36 um) and its pin channel (5 um),
15.7 um x 46 um is left for the lane, which fills it to about 59%. At 10
lanes the lane logic would reach into the middle band.

Macro placement
~~~~~~~~~~~~~~~

The field map SRAMs are placed in R0, flush with the south core edge, one
at the east side of each lane column. Their pins face west towards their
own lane. The pT SRAM is placed in R0, flush with the north core edge just
east of the candidate pins, its pins facing west towards the selector and
the candidate output register. It reaches 12 um into the middle band, and
the matcher of that column sits around it. Every macro keeps a channel of
at least 5 um in front of its pins, because the SRAM inputs need about
50 ps of hold at every corner, which takes about five buffers per input.

Pins
~~~~

North pins are on M5 and west pins on M4, at least four tracks (0.192 um)
apart. The planned pitch is 0.384 um on the north edge and 0.96 um on the
west edge.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - order, west to east or north to south
     - span (planned)
   * - stub bus, 194 pins
     - north, from 10 um
     - ``stub_valid``, ``stub_marker``, ``stub_data[0]`` to ``stub_data[191]``
     - 74.1 um
   * - candidate bus, 66 pins
     - north, centred on the midpoint
     - ``cand_valid``, ``cand_first``, ``cand_data[0]`` to ``cand_data[63]``
     - 25.0 um
   * - ring, 24 pins
     - west, north end
     - ``ring_in_*``, ``ring_block_id``, ``ring_out_*``
     - 22.1 um
   * - ring clock, reset, scan
     - west
     - ``clk_ring``, ``rst_ring_n``, ``scan_ring_in``, ``scan_ring_out``
     - 2.9 um
   * - core clock and reset
     - west, middle
     - ``clk_core``, ``rst_core_n``
     - 1.0 um
   * - test and core scan, 18 pins
     - west, south of the clock
     - ``test_mode``, ``scan_enable``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16.3 um

This order is the link hub's pin order for the base revision. The east
part of the north edge, from the pT SRAM to the north-east corner, holds
no pin. It is kept for the revision B candidate pins and carries a partial
placement blockage (planned 10 um deep at 50% density), so that the
revision B buffers find room without moving dense logic.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width and pitch (planned)
   * - M1, M2
     - rails along the standard cell rows
     - 0.018 um, one pair per 0.54 um
   * - M5
     - vertical straps over the core and across every SRAM
     - 0.12 um, one pair per 2.16 um
   * - M6
     - horizontal straps over the core
     - 0.288 um, one pair per 4.32 um
   * - M8, M9
     - mesh, the block's supply pins
     - 0.48 um, one pair per 10.8 um

The SRAM supply pins are horizontal M4 bars, and the M5 straps cross them
with vias on every bar. The connections from M6 to M8 pass M7 with a set
cut pitch, because the default via arrays break the spacing rules there.
Signals use M2 to M7 only.

The static drop limit is 3% of the supply on each rail, 21 mV at the
typical 0.7 V. It is analysed at the workload's power with 1.2 mW added for
each macro, 10.8 mW for nine macros, or 1.7 mA drawn through each macro's
M4 bars. The kit gives M8 and M9 no resistance, so the whole drop falls on
the rails, the M5 and M6 straps and the vias. The widths and pitches above
are planned values for the power grid script, confirmed by the drop
analysis.

Clocking
--------

``clk_core`` enters at the middle of the west edge. One tree serves every
register, the 18 clock gates of the stub store and the SRAM clock pins. The
SRAM clock pins are disconnected before tree synthesis and then hung on the
register tree as ordinary sinks, so that each SRAM is clocked with the
flops around it. This avoids the separate macro tree, which would clock the
SRAMs well before their lanes and fill the channels with hold buffers. The
trunk from the pin to the centre and on to the bands uses a non-default
rule of double width and double spacing, and clock wires are estimated on
M5. The planned insertion delay is about 300 ps.

The port budgets count from the mean clock arrival at the registers. The
input register and the candidate output register are therefore held near
that mean, within the sign-off bound on port-register skew, and the
insertion delay does not enter the budget.

``clk_ring`` has a small tree of its own at the west edge, where the ring
unit sits next to its pins.

Sizes and margins
-----------------

North edge
~~~~~~~~~~

The north edge carries 260 pins (194 stub, 66 candidate). At the minimum
spacing of four M5 tracks they would need about 50 um of the 232.8 um
edge. At the planned 0.384 um they need about 99 um. The stub bus ends at 84.1 um and
the base candidate bus spans 103.9 to 128.9 um. The revision B candidate
bus needs 25.0 um at the east end, which leaves more than 50 um of free
edge between it and the pT SRAM.

Port budgets
~~~~~~~~~~~~

The period is 1,000 ps and the setup uncertainty 30 ps. Each inner path
also allows 30 ps for the port register's distance from the mean clock
arrival. The planned use assumes about 40 ps of setup, 60 ps of
clock-to-output, 60 ps for a port buffer and a short wire, and about
150 ps for the buffered 100 um from the output register to the revision B
pins.

.. list-table::
   :header-rows: 1

   * - path
     - outside delay
     - left inside
     - planned use
     - margin (planned)
   * - stub pins to input register, base
     - 450 ps
     - 490 ps
     - 100 ps
     - 390 ps
   * - stub pins to input register, revision B
     - 550 ps
     - 390 ps
     - 100 ps
     - 290 ps
   * - output register to candidate pins, base
     - 400 ps
     - 540 ps
     - 120 ps
     - 420 ps
   * - output register to candidate pins, revision B
     - 500 ps
     - 440 ps
     - 270 ps
     - 170 ps

The revision B output path is the tightest. It is timed on the base layout
before RTL freeze (see `Verification`_).

Slot schedule
~~~~~~~~~~~~~

Markers are at least 25 cycles apart, so crossing N+2 arrives at least 50
cycles after crossing N. Its seed A is ready from t0+52 and loads in a cycle
with the same phase as crossing N's c_A. The cycle c_A+44 is at most
t0+49, which is too early, so crossing N+2 loads at c_A+48 or later, the
very cycle in which crossing N's slot completes substep 11. Crossing N+2
therefore starts at least 48 cycles after crossing N, and never takes a
slot that is still busy. The old seed's last prediction still leaves in
that U cycle, and its match finishes in the old working record 3 cycles
later.

Station 2 seeds load at c_A+16 and c_A+17, at least t0+18 and at most
t0+22. They are placed by t0+17 and overwritten by the next crossing from
t0+27 only.

Three buffers
~~~~~~~~~~~~~

Crossing N's buffer is read by its last broadcast in c_A+48, at most t0+53.
Crossing N+2 writes its first beat from t0+51, so it needs a buffer of its
own. Crossing N+3 arrives at t0+75 or later, 22 cycles after crossing N's
last read, and can reuse crossing N's buffer. Three buffers are enough.

Final bank
~~~~~~~~~~

The selector reads crossing N's final records in t0+58 to t0+61. Crossing
N+2, of the same parity, writes its first final record at c_A+48+51 or
later, at least t0+101, 40 cycles after the last read.

Revision B
----------

Revision B follows the link hub's revision B floorplan. It moves the
candidate bus from the middle of the north edge to its east end, in
descending bit order (``cand_data[63]`` westmost, then down to
``cand_data[0]``, ``cand_first`` and ``cand_valid`` at the east end). It
raises the stub input delay to 550 ps and the candidate output delay to
500 ps. Function and latency do not change.

The revision is an ECO script applied to the signed-off routed database of
the base revision, under these rules:

* The clock tree is frozen. No clock buffer, gate or sink connection
  changes.
* Macros and all other pins stay where they are.
* At most 1,500 instances are added, resized or moved, and the script
  records every one.
* The netlist stays equivalent to the frozen RTL. Any RTL or test change
  is a patch in ``eco/`` that ``make`` applies to a copy.

Revision B is signed off as the configuration
``track_extrapolator_revb``. It includes the locked limits, whose port
budgets are 450 ps in and 400 ps out, and adds its own targets of 550 ps
input and 500 ps output on the stub and candidate ports. These are checked
on the final extracted ECO layout at both corners, SS and FF. A
``[frozen]`` table holds the frozen clock tree, macros and pins.

The base floorplan prepares for the revision. The east part of the north
edge holds no pin and little logic, the output register sits between the
two pin sites, and the wires from it can cross the pT SRAM on M5 to M7.
The output path then needs only new buffers, about four for the 100 um.

Verification
------------

The self-checking testbench ``track_extrapolator_tb`` compares the block
with the reference model ``track_model`` cycle by cycle, from the
specification. It runs at the planned ``LANES``. You select each
run with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - sustained crossings every 25 cycles with tracks in every lane,
       measures ``latency_cycles`` and ``cycles_per_crossing`` and gives
       the activity for power
   * - ``random``
     - random stubs and marker spacings, bit-exact against the model
   * - ``ring``
     - forwarding, taken frames, response delay range, bad CRC with no
       write, rejected accesses, dropped frames, every register and memory
   * - ``resets``
     - each reset alone and both together at 100 ns, in mid-traffic, from a
       random start state, in each cycle of a ring handshake, an access in
       the first cycle after each reset, and a core reset released in each
       slot phase
   * - ``framing``
     - short crossings, overruns counted from the last accepted marker,
       stale buffer beats, the first short crossing after a core reset
   * - ``seeds``
     - all twelve station 1 stubs filled, station 2 seeds into free
       positions, dropped seeds
   * - ``phases``
     - crossings in each slot wait 0 to 3 and both parities
   * - ``edges``
     - tracks along and across both wedge edges, bending out and in,
       saturation
   * - ``duplicates``
     - one muon in all four stations, shared station 2 stubs, a noise
       station 1 chain against a real station 2 chain
   * - ``latency``
     - the latency of every crossing equals 66 and frames keep the marker
       spacing

The ``signoff`` command runs the bench on the RTL and the netlists, with
coverage and mutants, and judges equivalence, crossings, timing, layout and
the power grid. The project's own scripts measure what it does not:

* utilization, keep-outs, pin sides and order, macro orientation, chains
  and routing layers, held against this plan in CI,
* clock skew and insertion delay,
* the Vt mix (SLVT at most 35% of cells),
* a scan shift simulation through every chain,
* a four-state simulation in Icarus in which no control output is unknown
  after reset,
* the ECO's count of added, resized or moved instances.

The RTL is also elaborated at ``LANES`` 7 and 10, since the bench cannot
override parameters and the seed map must hold across the whole range.

Before RTL freeze two layout runs check the plan's budgets:

* placed timing at SS (trial netlist), in which the lane loop must come
  within 5% of the period before it is met at sign-off,
* base layout timed at the revision B budgets, 550 ps in and 500 ps out.
