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

The lane count ``LANES`` sets the size. It may be 7 to 10 and is set to the
value whose mapped cell count, without buffers and ties, is nearest 50,000.
The trial synthesis (ORFS, hierarchical, LVT first with SLVT, no adder map)
counted 76,470 cells at 7 lanes and 87,225 at 8, so ``LANES`` is 7, the
smallest legal value. The block then has eight SRAM macros, seven field
maps and the pT table. The matchers are about twice the size planned and
dominate the count (see `Units and pipeline`_).

Figures in this plan are measured unless marked *planned*. Measured
figures name the run that produced them: the trial synthesis, or place-3,
the latest placement. Clock tree synthesis, routing and the sign-off IR drop
analysis have not been run, and their figures are still planned.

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
every crossing goes through ``sync_cell``. The ring unit holds four of them
(request, acknowledge and the two reset states), and each reset pin has one
more.

Each domain has its own active-low reset. It is asserted asynchronously at
the pin, which clears a three-stage synchronizer at once, and it is
released through the synchronizer's three stages. One distribution
register in ``track_extrapolator`` then carries it to the units, and every
unit registers it once more before use. Every unit therefore sees the reset
at the same depth, and no lane can leave reset a cycle after another. A
core reset reaches the control state within 3 cycles of the pin falling.
Only control state is reset (valid bits, counters, state machines, output
strobes and the candidate output register). Datapath registers are not.

The minimum reset length of 100 ns is set by the slower clock. Five ring
cycles cover the ring synchronizer and its two distribution stages, and a
core reset of 100 ns is seen by the ring side in at least four ring edges,
while a ring reset of that length spans 100 core cycles. Both clocks must
run during reset.

There are two modes. In ``func``, ``test_mode`` and ``scan_enable`` are 0.
In ``shift`` both are 1 and both clocks run at 100 MHz. ``test_mode``
selects the reset pins directly in place of the synchronizer outputs, so
that scan controls the resets, and it holds the four handshake
synchronizers clear, so that their stages stay constant while the chains
shift. ``scan_enable`` drives the test enable of every clock gate, and
every gated register shifts. The synchronizer stages need an asynchronous
clear, which no ASAP7 scan flop has. Their 18 flops are the only ones
outside the chains. Every other flop resets synchronously and is a scan
flop.

The flow swaps each flop for the scan flop of the same drive and Vt before
placement, then stitches the chains by location after global placement.
The core flops are split by height into eight bands of equal count, one
chain each, and each chain runs as a serpentine of stripes of about 200
flops that starts and ends at the west edge next to its own ports. Chains
do not mix clocks, so no lockup latches are needed.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - flops each (place-3)
     - planned
   * - 8
     - ``clk_core``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 1,567
     - about 1,710
   * - 1
     - ``clk_ring``
     - ``scan_ring_in``, ``scan_ring_out``
     - 139
     - about 300

The chains hold 12,675 scan flops, 12,536 on ``clk_core``. A core load
takes 1,567 shift cycles, about 15.7 us at 100 MHz. The chain wire, estimated
from the placed flops, is 1,800 to 3,570 um per core chain.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``stub_store``
     - input register, three crossing buffers of beats 1 to 5 in flops
       behind 15 clock gates, a valid flag per stored beat, the marker
       rules, the slot-phase counter, one crossing timer per buffer and the
       schedule, the station broadcast and its repeater
   * - ``seed_dispatch``
     - seed positions A and B for every lane, station 1 seeds from the
       input register, station 2 seeds into free positions, the dropped
       seed count
   * - ``integration_lane`` (x ``LANES``)
     - four-slot substep loop, field map SRAM, prediction register
   * - ``window_matcher`` (x ``LANES``)
     - window table of 48 x 8 bits in flops with a lookup port and a ring
       port, 12 parallel distance compares, closest-stub pick, four working
       records and four final records
   * - ``chain_selector``
     - duplicate removal, ranking, top four, pT table SRAM, candidate
       output register
   * - ``config_ring``
     - ring frames, CRC-16, core handshake, registers and counters

Mapped cells by unit, without buffers and ties and before scan, compare as
follows with the plan. The trial synthesis chose ``LANES``. The place-3
netlist is the same RTL after the two changes that cut the slot-phase paths
(see `Matcher`_), synthesized with the same settings.

.. list-table::
   :header-rows: 1

   * - unit
     - planned, 8 lanes
     - trial synthesis, 7 lanes
     - place-3 netlist, 7 lanes
   * - ``stub_store``
     - 5,000
     - 4,879
     - 4,743
   * - ``seed_dispatch``
     - 3,000
     - 2,031
     - 2,031
   * - ``integration_lane``
     - 8 x 2,500
     - 7 x 2,641 = 18,491
     - 7 x 2,641 = 18,491
   * - ``window_matcher``
     - 8 x 3,000
     - 7 x 6,009 = 42,061
     - 7 x 6,656 = 46,595
   * - ``chain_selector``
     - 3,500
     - 6,504
     - 6,504
   * - ``config_ring``
     - 1,500
     - 2,482
     - 2,482
   * - ``sync_cell`` and top level
     - 
     - 22
     - 24
   * - total
     - about 56,000
     - 76,470
     - 80,870
   * - flops
     - 14,000
     - 12,602
     - 12,693

Lane figures are means over the seven instances. Each matcher holds 384
flops of window table and eight 50-bit chain records, four working and
four final, which is most of its 972 flops and of its cells. The stub
store keeps 2,239 flops against the 3,670 planned, because beat 0 is not
stored and synthesis keeps only the stored fields that are read. At 8
lanes the trial synthesis counted 87,225 cells.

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
P = B1 k + B2 b + 16384 b. Because k is 512 times the stub's bend, B1 k
needs only three radix-4 Booth rows of B1 against the 6-bit bend, and B2 b
takes eight. F registers the field word and forms 8x + b for the update.
M1 reduces the eleven product rows, the shifted bend and one
sign-correction row to three in a carry-save tree. M2 reduces them to two,
adds them in the single carry-propagate adder of the multiply, shifts P
right by 14 and saturates it to 16 bits for b'. U adds b' to 8x + b, shifts
the sum right by 3 and saturates it to 18 bits for x'. The shift of a sum
that contains 8x gives exactly x + floor((b + b') / 8). U also sets the
edge flag when the position saturates and forms the next field address,
16 (i+1) + ``eta``. Done directly, with two products, four carry-propagate
adds and two saturations in series, U would need about 1.44 ns at SS.

The position is 18 bits signed, two guard bits beyond the stub range of 32
``phi``, so saturation lies outside every window. A prediction that leaves
the wedge a little is still compared, and only a saturated position ends
matching.

The edge flag is built as specified, but with this arithmetic it changes no
output. A substep moves the position by floor((b + b') / 8), at most 8,192
either way, since b and b' are 16 bits. Twelve substeps from 0 reach no
lower than -98,304, so the low limit of -131,072 is never met. From the
highest seed position, 65,504, nine substeps are needed to pass 131,071,
so a position saturates at the high edge in substep 8 at the earliest. The
three substeps that are left bring it down by at most 24,576, which leaves
it above 106,000, far beyond the largest window edge of 32 x (2,047 + 255).
A saturated chain therefore matches nothing with or without the flag. A
station 2 seed runs eight substeps and cannot saturate at all.

Slot schedule
~~~~~~~~~~~~~

Every lane uses the same slot in the same cycle, so the block runs in
lockstep. A free-running 2-bit ``phase`` counter in the stub store, reset
to 0, names the slot in U. It drives every lane, every matcher and the
broadcast through pipelines of equal depth, and neither reset nor
placement can put one lane out of step.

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

Each buffer has a crossing timer that starts with the marker. The timer
counts the crossing's age for ranking and, offset by the slot wait, the
cycle from c_A. The schedule is decoded from it one cycle ahead and
registered once for every lane and matcher.

Seed A of lane j is station 1 stub j for j below m = min(8, ``LANES``), all
from beat 0. Seed B of lane j is station 1 stub m+j while that is at most
11. The remaining positions take station 2 seeds. At 7 lanes, positions A0
to A6 take stubs 0 to 6, B0 to B4 take stubs 7 to 11, and B5 and B6 take
station 2 seeds only. Seed dispatch loads the beat 0 seeds from the input
register in t0+1, the beat 1 seeds (stubs 8 to 11) in t0+2, and places the
station 2 stubs one a cycle in t0+4 to t0+15, so all are in place by
t0+16. This keeps every seed that loads at substep 0 ready in its cycle
for every ``LANES`` from 7 to 10. The seed registers then hold steady
until t0+26, because the next crossing can overwrite them from t0+27 only.

Broadcast
~~~~~~~~~

After substeps 3, 7 and 11 a slot has a prediction at station 2, 3 and 4.
Since all lanes have the same slot in U, exactly one station is needed per
cycle, and one broadcast of 12 stubs x {``phi``, valid} (144 bits) serves
every matcher. For a match whose U is in cycle u, the stub store selects the
station's stubs from the right crossing buffer in u-1 and registers them.
A second register, the broadcast repeater, delivers the stubs to every
matcher in u+1. Valid is the stub's presence bit (nonzero quality) ANDed
with its beat's valid flag, so stubs left from an earlier crossing never
take part. The repeater costs no latency because the stubs were stored long
before.

The buffers store beats 1 to 5 only. Beat 0 holds stubs 0 to 7 of station
1, which seed dispatch takes from the input register, and no broadcast
reads it. Each stored stub keeps its 21 data bits and a presence bit, and
each beat of each buffer has its own clock gate, 15 in all.

Matcher
~~~~~~~

The schedule gives every matcher ``match_enable``, ``match_slot`` and
``match_station`` in cycle u-1, one cycle before the slot is in U and two
cycles before its prediction arrives. The matcher registers them locally.
In u it looks up the window half-width for the slot's station and curvature
bin from its table into a register. In m1 (u+1) it forms the window bounds
and the distance quotient floor(d / 32) of all 12 stubs, in m2 (u+2) it
picks the closest stub in the window, the lowest index winning a tie, and
in m3 (u+3) it updates the slot's working record. Matching observes the
lane and never feeds the loop.

The early schedule and a separate ring port came from the placed timing.
The lookup and the ring's read-back first used one table port, selected
by ``match_enable``. In place-1 the paths from the slot-phase counter
through that port missed by 130 ps at SS into the ring's acknowledge data
and by 3.5 ps into the half-width register. Each matcher now takes its
schedule a cycle early into local registers, and the ring reads the window
table through a port and register of its own. The ring holds the address
for the whole access and takes the data cycles later, so the register adds
no wait.

Each matcher keeps four working records, one per slot. A station 1 seed's
record is initialised 4 cycles after its load, because the previous
occupant's station 4 match is in m3 until 3 cycles after the load. A station
2 seed's record is initialised in its own load cycle. The station 4 match
writes the completed record into one of four final records, indexed by
parity and position (A or B), for every slot of the crossing, empty or not.

Four banks of each matcher hold their value on most cycles, so each is
clocked through a clock gate of its own. The window table (384 flops) is
clocked only on a ring write, the working records (200) when a slot starts
or takes a match, the final records (200) when a slot leaves its station 4
match, and the m1 result registers (126) only when a lookup is in flight,
since m2 and m3 read them only then. The curvature bin of the slot in U is
registered with the schedule in u-1, from the slot's record, so the select
among the four records is out of the lookup cycle. The bin read in u-1 is
the one that the record holds in u, because a record starts only for the
slot now in U, never for the next one, and a match leaves the bin as it is.

Selector and constant-latency frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seed B's station 4 record is complete at the end of t0+57 in the worst
case. The stub store therefore starts ranking of every crossing in t0+58,
whatever its slot wait. A crossing with a shorter wait leaves its records
in the final bank until then. The latency is constant, and frames leave
spaced exactly as their markers.

In t0+58 the selector captures the ranking fields of the 2 x ``LANES``
final records. In t0+59 it compares every pair and removes duplicates, in
t0+60 it ranks the chains and picks the top four. A station 1 chain that
matched a station 2 chain's seed stub at station 2 describes the same muon.
Of such a pair the lower-ranked chain is removed, each pair judged on the
chains as extrapolated (*Interface of the sector track extrapolator*,
"Selection"). In t0+61 to t0+64 the selector steps through the four picks,
one a cycle, and reads each pick's beat fields from the final records again
rather than capturing them, so the final records must hold until t0+64.
The first pT address is captured at the end of t0+61. The first candidate
beat is registered at the end of t0+62 and the next three follow on
consecutive cycles.

Latency
~~~~~~~

The table takes the worst case, a wait of 3 cycles. Cycles are counted from
t0, the cycle in which the marker beat is on the stub pins. The bench
measures 66 cycles for every crossing.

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
   * - station 4 match (m1, m2, m3), final record written
     - 3
     - t0+57
   * - capture, duplicate removal, ranking, top four, pT address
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
     - ``LANES``, 7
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

The core side writes the field maps, the window tables and the pT table
through the units' own access ports, one lane or all lanes at once. It
reads a window table through the matcher's registered ring port (see
`Matcher`_).

Floorplan
---------

The floorplan follows the data flow from north to south. Stubs enter and
candidates leave on the north edge, the broadcast runs from the stub store
under the stub pins down to the matchers, and each lane and its SRAM sit
below its matcher.

Outline
~~~~~~~

The core is a 2:1 rectangle with the long edge north, sized for a starting
utilization of 48%. For that sizing the synthesized cells were counted
with a scan flop in place of every flop, the macros were added and the
core height was rounded to a multiple of 2.16 um (eight rows, and a whole
number of M4 tracks so that a macro flush with either core edge keeps its
pins on track). The core sits 4.32 um inside the die on the west and east
and 2.16 um on the south and north.

The RTL was frozen at commit 7a8a788, and with it the outline: a die of
263.52 x 131.76 um around a core of 254.88 x 127.44 um (32,481.9 um2).
Later RTL changes must fit this outline, so the floorplan script takes
the frozen core height (``CORE_HEIGHT``) and reports the utilization that
results, 46.95% with the clock gates of release 1.1.

.. list-table::
   :header-rows: 1

   * - item, 7 lanes
     - planned
     - place-3
   * - standard cells, with scan flops
     - 8,565 um2
     - 12,262 um2
   * - field map SRAMs, 351.1 um2 each
     - 2,458 um2
     - 2,458 um2
   * - pT SRAM
     - 702 um2
     - 702 um2
   * - total
     - 11,725 um2
     - 15,422 um2
   * - core area at 48%
     - 24,420 um2
     - 32,129 um2
   * - core outline, W = 2H, H rounded to 2.16 um
     - 221.0 x 110.5 um
     - 254.88 x 127.44 um
   * - die
     - 
     - 263.52 x 131.76 um
   * - utilization, cells, taps and macros over the core
     - 48%
     - 47.9% at floorplan, 47.8% placed

The planned cell area was the architecture's estimate of about 0.17 um2
per cell. The measured area is that of the place-3 netlist. After
placement, buffering and repair the cells take 12,377 um2 with the taps,
in 89,915 instances, beside 3,160 um2 of macros.

Placement
~~~~~~~~~

The floorplan fixes the macros, pins and keep-outs and draws no regions
for the units. Timing-driven global placement then arranged them. In
place-3 the units settled as planned, north to south. Heights are those of
each unit's median cell above the die's south edge, out of 131.76 um.

.. list-table::
   :header-rows: 1

   * - unit
     - placed area (um2)
     - median height (um)
     - where
   * - ``stub_store``
     - 1,118
     - 112
     - north-west, under the stub pins
   * - ``seed_dispatch``
     - 300
     - 99
     - east of the stub store
   * - ``chain_selector``
     - 886
     - 84
     - south-east of the pT SRAM, between the two candidate pin sites
   * - ``window_matcher``, 7
     - 6,656
     - 72
     - the middle of the die, and the north-east corner below the strip
   * - ``config_ring``
     - 357
     - 49
     - south of the middle, near the lanes and matchers that it writes
   * - ``integration_lane``, 7
     - 2,684
     - 25
     - beside and just above each lane's SRAM

A lane column is W / ``LANES`` wide, 36.41 um. Less the SRAM (8.36 um), its
halo on both sides and the pin channel, 20.5 um by 43 um is left beside
each SRAM, and the lane's own cells (about 380 um2 placed) fill it to
about 43%. The ring unit sits far from its pins, which costs nothing, since
its port paths are timed at 20 ns and keep more than 11 ns of slack.

Macro placement
~~~~~~~~~~~~~~~

The field map SRAMs are placed in R0, flush with the south core edge, one
at the east end of each lane column. Their pins face west towards their
own lane. Each starts 0.7 um past a pair of M5 straps, so that no strap of
the 2.7 um grid straddles the edge of its supply bars. In place-3 their
west edges are at 32.02, 67.12, 104.92, 140.02, 177.82, 212.92 and
250.72 um.

The pT SRAM is placed in R0, flush with the north core edge, 2.0 um or more
east of the last candidate pin and on the same strap grid, at 148.12 um.
Its pins face west towards the selector and the candidate output register.
It reaches 42 um down from the north core edge.

Every macro has a hard halo of 1.08 um and, in front of its west-edge pins,
a soft channel 5.4 um wide, which keeps placed logic out and lets repair
buffers in. The SRAM inputs need about 50 ps of hold at every corner,
which takes about five buffers per input. At place-3, before the clock
tree, the worst hold paths are the ring's write data into the SRAMs, at
-9.8 ps at FF.

Pins
~~~~

North pins are on M5 at 0.384 um (eight tracks). West pins are on M4 at
0.192 um (four tracks), the minimum spacing. Positions are from the die's
west edge for the north edge and from its south edge for the west edge.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - order, west to east or south to north
     - position (um)
   * - stub bus, 194 pins
     - north, ending 9.6 um west of the candidate bus
     - ``stub_valid``, ``stub_marker``, ``stub_data[0]`` to ``stub_data[191]``
     - 35.58 to 109.69
   * - candidate bus, 66 pins
     - north, centred on the midpoint
     - ``cand_valid``, ``cand_first``, ``cand_data[0]`` to ``cand_data[63]``
     - 119.29 to 144.25
   * - core scan, 16 pins
     - west, each chain at its own band
     - ``scan_in[n]`` at (n + 0.3) and ``scan_out[n]`` at (n + 0.7)
       eighths of the core height
     - 6.97 to 124.86
   * - core reset, clock and test, 4 pins
     - west, mid-height
     - ``rst_core_n``, ``clk_core``, ``test_mode``, ``scan_enable``
     - 65.72 to 66.30
   * - ring, 28 pins
     - west, centred at three quarters of the core height
     - ``ring_in_first``, ``ring_in_valid``, ``ring_in_data[0]`` to
       ``[7]``, ``ring_block_id[0]`` to ``[3]``, ``rst_ring_n``,
       ``clk_ring``, ``scan_ring_in``, ``scan_ring_out``,
       ``ring_out_data[0]`` to ``[7]``, ``ring_out_valid``,
       ``ring_out_first``
     - 95.15 to 100.33

The north order is the link hub's pin order for the base revision. The
west pins follow the units that use them. Each chain starts and ends next
to its band, the core controls sit at mid-height, and the ring group lies
between the bands of chains 5 and 6. The east part of the north edge, from
the pT SRAM to the north-east corner, holds no pin. It is kept for the
revision B candidate pins and carries a soft placement blockage 5.4 um deep
from the pT SRAM's halo to the east core edge, so that the revision B
buffers find room without moving dense logic. The blockage is soft rather
than partial, because the detailed placer treats a partial blockage as hard,
taps included.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, one VDD and VSS pair per
   * - M1, M2
     - rails along the standard cell rows
     - 0.018 um, 0.54 um
   * - M5
     - vertical straps over the core and across every SRAM
     - 0.12 um, 2.7 um
   * - M6
     - horizontal straps over the core
     - 0.288 um, 5.4 um
   * - M7
     - vertical straps
     - 0.544 um, 10.8 um
   * - M8, M9
     - mesh, the block's supply pins
     - 1.6 um, 21.6 um

The rails connect to M5 through stacked vias, and each layer pair above
connects in turn. The SRAM supply pins are horizontal M4 bars, and the M5
straps cross them with vias on every bar. The V6 and V8 cuts are spaced
wider than the tool's default (0.078 um and 0.114 um pitch), because the
default arrays break the spacing rules there. The M5 pitch of 2.7 um and
the M7 straps at 10.8 um halve the static drop against pitches of 5.4 um
and 21.6 um. Signals
use M2 to M7 only.

The static drop limit is 3% of the supply on each rail, 21 mV at the
typical 0.7 V. The sign-off analysis is still planned. It takes the
workload's power with 1.2 mW added for each macro, 9.6 mW for eight macros,
or 1.7 mA drawn through each macro's M4 bars. An estimate at place-3, at the
slow corner with the placed cells' power at default activity and the
macros' power from their typical views (about 2.8 mW each), gives 15.0 mV on
VDD and 14.1 mV on VSS. The platform gives M8 and M9 no resistance, so the
flow sets the values of the extraction rules before the grid check and the
estimate.

Clocking
--------

``clk_core`` enters at the middle of the west edge. One tree serves every
register, the 15 clock gates of the stub store, the 28 of the matchers and
the eight clock gates of the SRAMs. Each SRAM wrapper gates the macro's
clock with its chip enable, so an idle macro is not clocked, and the
macro's chip enable stays connected as before. Every gate takes
``scan_enable`` as its test enable. The tree is built from BUFx12 buffers with sink clusters of at most
20 flops within 50 um, and its wires are estimated on M5, whose resistance
is well below the platform's default clock wire. The root nets carry the
tree builder's non-default rule of double spacing.

The SRAM clock gates are disconnected before tree synthesis. Each is then
hung on the input net of the leaf buffer of the register tree nearest to
its macro, among the leaves that no clock gate drives, and sized to
ICGx4 for the macro's clock pin of 25 fF. The gate so takes the place of
a leaf buffer, and each SRAM is clocked with the flops around it. This
avoids the separate macro tree, which would clock the SRAMs well before
their lanes and fill the channels with hold buffers. An ICGx1 hung on the
leaf itself clocked the macros about 150 ps after their flops, because it
drove the 25 fF pin with a slew of 309 ps at SS.

After the tree the constraints are read again with the tree built, so the
port budgets count from the mean clock arrival at the registers, and
setup and hold are repaired. The test controls are left free during
repair, so the shift paths get their hold buffers too.

Before that repair, each scan chain is reordered so that the flops on one
clock leaf follow each other. Stitching by location alone would cross a
leaf boundary at most links, and each crossing needs hold buffers for the
skew between the two leaves. The leaves keep the chain's serpentine order
at their members' mean position. This leaves 986 leaf crossings in the
nine chains instead of 5,712, and the repair after the tree put in 2,005
hold buffers instead of 5,753 (cts-ab-1).

Hold is repaired with a margin of 15 ps, and of 25 ps at the SRAM inputs,
through a clock uncertainty on the SRAM clock pins that only the repair
sees. On route-1, register inputs lost up to 8 ps of hold and SRAM inputs
up to 15 ps at FF between the global-route estimate and the extracted
layout, because the estimate overstates the capacitance of short nets.

``clk_ring`` enters at the west edge and has a small tree of its own, to
the ring unit.

The tree builder clusters sinks on estimated wires, and it can put a few
far sinks on a leaf about 100 um away: in gate-1 the ring's port
registers at the west edge and two matchers' slot registers, whose clock
pins saw 90 to 100 ps of slew on the routed wires against the 60 ps
allowed at TT. The repair stage on the routed design therefore gives
every register clock pin over 50 ps at the slow corner a BUFx8 of its
own near it (one for each group of such pins within 20 um), routes the
changed nets, and repairs hold and setup on the new arrivals. On gate-2
it placed ten such buffers, and the worst clock pin slew is 38.8 ps at
TT.

The table gives the insertion delay at the register clock pins, from the
clock port, on the extracted signoff-2 layout. Each arrival is the mean of
the early and late arrival, so the derates cancel. The spread is the
largest minus the smallest. Both modes give the same figures.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` registers, min / mean / max
     - spread
     - SRAM clock pins, mean
     - ``clk_ring`` registers, mean
     - spread
   * - SS
     - 302.0 / 319.6 / 341.4 ps
     - 39.5 ps
     - 333.2 ps
     - 104.9 ps
     - 11.1 ps
   * - TT
     - 221.0 / 239.6 / 256.6 ps
     - 35.6 ps
     - 250.5 ps
     - 79.8 ps
     - 10.1 ps
   * - FF
     - 176.0 / 194.2 / 210.2 ps
     - 34.2 ps
     - 203.5 ps
     - 65.7 ps
     - 9.9 ps

Sizes and margins
-----------------

North edge
~~~~~~~~~~

The north edge carries 260 pins (194 stub, 66 candidate). At the minimum
spacing of four M5 tracks they would need about 50 um of the 263.5 um
edge, and at the 0.384 um used they need 99 um. The stub bus spans 35.6 to
109.7 um and the candidate bus 119.3 to 144.3 um. The pT SRAM with its halo
takes 147.0 to 165.9 um. From there to the east core edge at 259.2 um,
93 um of edge is free, and the revision B candidate bus needs 25.0 um of
it at the east end.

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

At place-3, with ideal clocks and the base budgets, no port path is among
the 50 worst ``clk_core`` endpoints, whose slack ends at 97.2 ps. The
revision B output path was planned as the tightest. On the extracted
route-1 layout, with the revision B budgets of 550 ps in and 500 ps out,
the worst stub input path has 219.1 ps of setup slack at SS and the worst
candidate output path 233.1 ps (see `Verification`_).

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
t0+22. They are in place from t0+16 and overwritten by the next crossing
from t0+27 only.

Three buffers
~~~~~~~~~~~~~

Crossing N's buffer is read by its last broadcast in c_A+48, at most t0+53.
Crossing N+2 writes its first stored beat (beat 1) at the end of t0+52 or
later, so it needs a buffer of its own. Crossing N+3 arrives at t0+75 or
later and writes its first stored beat at t0+77 or later, 24 cycles after
crossing N's last read, so it can reuse crossing N's buffer. Three buffers
are enough.

Final bank
~~~~~~~~~~

The selector reads crossing N's final records in t0+58 and again in t0+61
to t0+64. Crossing N+2, of the same parity, writes its first final record
at c_A+48+51 or later, at least t0+101, 37 cycles after the last read.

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
``[frozen]`` table holds the frozen clock tree, the logic, the outline and
every pin but the candidate bus.

The base floorplan prepares for the revision. The east part of the north
edge holds no pin and little logic, the selector with the output register
sits between the two pin sites, and the wires from it can cross the pT SRAM
on M5 to M7. The ECO (``eco/revb.tcl``) moves the 66 candidate pins to
the east end, cand_data[63] at 234.2 um to cand_valid at 259.2 um on M5
at the base pitch, moves their port buffers under them, and sizes the 64
inverters that drive the moved wires up to INVx3. No repeater is added. On
route-1, 117 BUFx4 repeaters at 50 um gave +84.5 ps on the candidate paths
with placement estimates, and the stronger inverters gave +224 ps. Only
the stub and candidate paths are open to repair, unchanged cells stay
locked, and only the changed nets are routed, with every other wire held.
On the signoff-2 layout it touched 130 instances (64 resized, 84 moved,
none added or removed) and routed 194 nets (revb-1).

Verification
------------

The self-checking testbench ``track_extrapolator_tb`` compares the block
with the reference model ``track_model`` cycle by cycle, from the
specification. It runs at ``LANES`` = 7. You select each run with
``+test=NAME``. All twelve runs pass.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - sustained crossings every 25 cycles with tracks in every lane,
       measures ``latency_cycles`` and ``cycles_per_crossing`` and gives
       the activity for power
   * - ``random``, seeds 1 and 2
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
   * - ``phase``
     - crossings in each slot wait 0 to 3 and both parities
   * - ``edges``
     - tracks along and across both wedge edges, bending out and in,
       saturation
   * - ``duplicates``
     - one muon in all four stations, station 2 stubs used by several
       muons, a noise station 1 chain against a real station 2 chain
   * - ``latency``
     - the latency of every crossing equals 66 and frames keep the marker
       spacing
   * - ``positions``
     - one track per crossing in every seed position and parity of every
       lane, with tied stubs within and between the matcher's groups of
       three

.. list-table::
   :header-rows: 1

   * - result
     - measured
     - required
   * - latency, every crossing
     - 66 cycles
     - at most 68
   * - frame spacing in ``workload``
     - 25 cycles per crossing
     - one frame per 25 cycles
   * - coverage, lines and branches
     - 100%, 99.4%
     - 90%
   * - mutants caught, all modules
     - 29 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 14 of 20

The three surviving mutants change no output. A pT SRAM enable stuck at 1
adds reads that nothing uses. A lane slot that steps past substep 11 is
never compared and is reloaded before its next comparison. A seed B
final-record write enable stuck at 1 writes a record that seed B's own
write replaces before ranking.

The ``signoff`` command runs the bench on the RTL and the netlists, with
coverage and mutants, and judges equivalence, crossings, timing, layout and
the power grid. The project's own scripts measure what it does not. Each is
run by ``make signoff`` and has bad cases that it must fail with a given
message.

.. list-table::
   :header-rows: 1

   * - check
     - script
     - bad cases
   * - outline frozen and 2:1, utilization reported (cells, taps and
       macros over the core)
     - ``scripts/check_outline.tcl``
     - a narrower core, a wider die
   * - SLVT share at most 35% of standard cells (taps and fill left out)
     - ``scripts/check_vt_mix.tcl``
     - cells swapped to SLVT past 40%
   * - keep-outs, pin sides and order, macro orientation, chains, routing
       layers, on the placed database in CI and on the final one
     - ``scripts/check_floorplan.tcl``
     - a chain that mixes clocks, a flipped macro, swapped pins, a clock
       pin on the north edge, two candidate bits swapped
   * - clock insertion and skew by clock, corner and mode, with every sink
       on a built tree
     - ``scripts/check_clocks.tcl``
     - the ring tree removed, an SRAM clock pin left open
   * - the base layout at the revision B budgets, both buses timed
     - ``scripts/check_revb_base.tcl``
     - a candidate output with its driver cut
   * - scan shift through all nine chains of the final netlist
     - ``scripts/scan_shift.py``
     - a broken chain, two chains crossed, a ring chain through core
       flops, a clock gate held closed
   * - no output unknown after reset, four-state, in Icarus
     - ``scripts/reset_four_state.sh``
     - ``cand_valid`` left undriven, ``ring_out_valid`` without reset

Every legal ``LANES`` from 7 to 10 is elaborated in CI, since the bench
cannot override parameters and the seed map must hold across the whole
range. The SDC sets no limit on clock slew, so the project has no own
clock slew check, and the sign-off command judges the clock pins' slew.
Revision B has its own checks, run by ``make check-revb``: the count of
added, resized, moved and removed instances against 1,500, the macros and
every pin but the candidate bus against the base, the candidate bus at the
east end in descending order, and its port budgets at SS and FF on its
extracted layout.

The scan outputs may stay unknown after a functional reset, because they
carry no function in that mode. Every other output, data included, must be
known and zero while no traffic arrives.

Two layout runs check the plan's budgets:

* Placed timing at SS. At place-3, with ideal clocks, 5% OCV and 30 ps
  uncertainty, setup WNS is +52.2 ps with no failing path, on a path from
  the ring's request address to a matcher's registered ring port. The lane
  loop is not among the 50 worst endpoints.
* The base layout timed at the revision B budgets, 550 ps in and 500 ps
  out, on the extracted route-1 layout. Both buses keep their margin: the
  worst stub input path has 219.1 ps of setup slack at SS and 5.1 ps of
  hold at FF, the worst candidate output path 233.1 ps and 45.2 ps. The
  design's worst paths at these budgets are the same as at the base ones
  (+12.3 ps of setup at SS, -3.2 ps of hold at FF). Review finding R9 is
  therefore not a fault.
