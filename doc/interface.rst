Interface of the sector track extrapolator
==========================================

This document specifies what you see at every port and register of
``track_extrapolator``. It is complete enough to build a testbench or a
reference model from. The plan (``doc/plan.rst``) explains how the block
does it.

Numbers are decimal unless written in hexadecimal (``0x``). A cycle is one
``clk_core`` period unless a ring cycle is named. Bit ranges are written
high to low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 1.0 GHz in functional mode
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_ring``
     - in
     - 1
     - 
     - ring clock, 50 MHz within 1%, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``stub_valid``
     - in
     - 1
     - ``clk_core``
     - a stub beat is on ``stub_data``
   * - ``stub_marker``
     - in
     - 1
     - ``clk_core``
     - first beat of a crossing (read only with ``stub_valid``)
   * - ``stub_data``
     - in
     - 192
     - ``clk_core``
     - eight stub records
   * - ``cand_valid``
     - out
     - 1
     - ``clk_core``
     - a candidate beat is on ``cand_data``
   * - ``cand_first``
     - out
     - 1
     - ``clk_core``
     - first beat of a candidate frame
   * - ``cand_data``
     - out
     - 64
     - ``clk_core``
     - one candidate; zero while ``cand_valid`` is low
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - ring byte from the previous block or the master (read only with ``ring_in_valid``)
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - a byte is on ``ring_in_data``
   * - ``ring_in_first``
     - in
     - 1
     - ``clk_ring``
     - first byte of a frame (read only with ``ring_in_valid``)
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - ring byte to the next block
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - a byte is on ``ring_out_data``
   * - ``ring_out_first``
     - out
     - 1
     - ``clk_ring``
     - first byte of a frame
   * - ``ring_block_id``
     - in
     - 4
     - ``clk_ring``
     - static strap, this block's ring address
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes: bypasses the reset synchronizers
   * - ``scan_enable``
     - in
     - 1
     - static
     - 1 while shifting: selects the scan path, opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - core scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - core scan chain outputs
   * - ``scan_ring_in``
     - in
     - 1
     - ``clk_ring``
     - ring scan chain input
   * - ``scan_ring_out``
     - out
     - 1
     - ``clk_ring``
     - ring scan chain output

Every output is driven by a register. In functional mode ``test_mode`` and
``scan_enable`` must be 0, and the scan outputs have no function.

Stub records
------------

A stub is a 24-bit record.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:13
     - ``phi``
     - position across the wedge, 0 to 2047, unsigned
   * - 12:9
     - ``eta``
     - eta bin, 0 to 15
   * - 8:3
     - ``bend``
     - bend, -32 to 31, two's complement
   * - 2:0
     - ``quality``
     - 0 means no stub

The curvature bin of a stub is ``bend[5:2]`` read as an unsigned number
(0 to 15).

Crossings
---------

A crossing is six consecutive beats with ``stub_valid`` high, the first with
``stub_marker`` high. Beat k (0 to 5) carries stubs 8k to 8k+7, stub j in
``stub_data[24(j mod 8)+23 : 24(j mod 8)]``. Stubs 0 to 11 belong to station
1, 12 to 23 to station 2, 24 to 35 to station 3 and 36 to 47 to station 4.
Within a station, a stub's index is its number minus 12 times (station - 1).

The block accepts a marker when all of these hold:

* ``stub_valid`` is high with it,
* ``run`` is 1,
* the core is out of reset (see `Resets`_),
* it comes 25 or more cycles after the last accepted marker, or it is the
  first marker since the core reset.

The 25 cycles count from the last *accepted* marker. A marker that was not
accepted does not restart the count. For example, with markers at cycles 0,
10 and 25, the marker at 10 is an overrun and the marker at 25 is accepted.
With markers every 24 cycles, every other crossing is accepted.

A marker that arrives with ``run`` at 1 and the core out of reset, but fewer
than 25 cycles after the last accepted marker, is an *overrun*. Its crossing
is dropped without a candidate frame, and the overrun counter counts it.
Markers that arrive while ``run`` is 0 are ignored and counted nowhere.

An accepted crossing takes the beats that follow its marker while
``stub_valid`` stays high and no further marker arrives, up to six beats in
all. A crossing that gets fewer than six beats, because ``stub_valid`` went
low or a marker came, is *short*. It is processed with the missing stubs
empty, and the framing error counter counts it once. A marker that cuts a
crossing short is itself judged by the rules above (within 25 cycles it is
an overrun). A marker cuts the crossing short also while ``run`` is 0.
Beats with ``stub_valid`` high that belong to no crossing are ignored.
``stub_data`` is ignored while ``stub_valid`` is low.

Candidate frames
----------------

Each accepted crossing gives exactly one candidate frame of four beats on
four consecutive cycles, with ``cand_valid`` high on all four and
``cand_first`` on the first. If the crossing's first beat (its marker) is on
the stub port in cycle t, the frame's first beat is on the candidate port in
cycle t + 63 and its last beat in cycle t + 66. This latency holds for every
accepted crossing, whatever the marker spacing, so frames are spaced exactly
as their markers. ``cand_valid``, ``cand_first`` and ``cand_data`` are zero
in every other cycle.

The beats carry the best four candidates, best first. A beat with no
candidate is all zeros, so its quality is 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:48
     - ``pt``
     - transverse momentum code from the pT table
   * - 47:45
     - ``quality``
     - stations on the track, matched stations plus the seed station (2 to 4); 0 for no candidate
   * - 44
     - ``seed_station``
     - 0 for a station 1 seed, 1 for a station 2 seed
   * - 43:41
     - ``pattern``
     - matched stations: bit 41 station 2, bit 42 station 3, bit 43 station 4
   * - 40:30
     - ``phi``
     - seed stub's phi
   * - 29:26
     - ``eta``
     - seed stub's eta
   * - 25:18
     - ``residual``
     - residual sum, saturated at 255
   * - 17:14
     - ``seed_index``
     - seed stub's index within its station
   * - 13:10
     - ``index2``
     - index of the matched station 2 stub, 0 if none
   * - 9:6
     - ``index3``
     - index of the matched station 3 stub, 0 if none
   * - 5:2
     - ``index4``
     - index of the matched station 4 stub, 0 if none
   * - 1:0
     - 
     - 0

Seeds
-----

Let ``L`` be the lane count (``LANES``, 7 to 10) and m = min(8, L). The
crossing has 2L seed positions: A0 to A(L-1) and B0 to B(L-1). Their chain
indices are j for Aj and L + j for Bj.

1. Position Aj takes station 1 stub j for j < m.
2. Position Bj takes station 1 stub m + j while m + j is at most 11.
3. A position is *free* if step 1 or 2 gives it no stub, or gives it an
   empty stub (quality 0 or a missing beat).
4. The non-empty station 2 stubs, in ascending index, take the free positions
   in ascending chain index.
5. Station 2 stubs left over are dropped, and the dropped seed counter adds
   their number.

Every non-empty station 1 stub therefore gets a seed, and a position with no
stub has no seed and gives no chain.

Track extrapolation
-------------------

Each seed is stepped outward in substeps. Substep i (0 to 11) reads the
lane's field map word at address 16i + ``eta`` (``eta`` of the seed stub).
The word holds ``B1`` in bits 31:16 and ``B2`` in bits 15:0, both signed.

A seed starts from its stub with

* position x = 32 ``phi``,
* bend b = 256 ``bend``,
* curvature k = 512 ``bend``,

and a cleared edge flag. A station 1 seed runs substeps 0 to 11, a station 2
seed substeps 4 to 11. Each substep computes, in exact integer arithmetic,

* P = B1 k + B2 b + 16384 b
* b' = sat16(floor(P / 16384))
* s = x + floor((b + b') / 8)
* x' = sat18(s)

where sat16 clamps to -32768 to 32767 and sat18 to -131072 to 131071. If s
lies outside that range, the chain's edge flag is set and stays set. Then x'
and b' replace x and b, and k does not change.

The position after substep 3 is the prediction at station 2, after substep
7 at station 3 and after substep 11 at station 4. A station 2 seed is
matched at stations 3 and 4 only.

Matching
--------

At station s, with prediction x, each stub j (0 to 11) of that station is
compared. A stub takes part if its quality is not 0 and its beat was
received. Its distance is d = \|x - 32 ``phi``\|. It lies in the window if
d <= 32 W, where W is the lane's window table entry at 16 (s - 2) plus the
seed's curvature bin. Of the stubs in the window, the one with the smallest
d matches, the lowest index winning a tie. A chain whose edge flag is set
matches nothing.

A match sets the station's pattern bit, adds 1 to the matched station count,
records the stub index and adds floor(d / 32) to the residual sum, which
saturates at 255.

A prediction that leaves the wedge a little (x below 0 or above 65504) is
still compared, so a track along the wedge edge keeps its matches. Only a
saturated position ends matching.

Selection
---------

A chain is a *candidate* when its seed exists and it has at least one
matched station. One chain ranks above another when it has

1. more matched stations, else
2. a smaller residual sum, else
3. a smaller chain index.

A station 1 chain P and a station 2 chain Q are the same muon when P matched
Q's seed stub at station 2. Of such a pair, the one that ranks lower is
removed. Every pair is judged on the chains as extrapolated, and a chain
that loses any pair is removed. The four highest-ranked candidates that
remain are sent, best first.

The pT table entry of a candidate is at address 16 ``curvature bin`` + 2
``pattern`` + ``seed_station``, where the curvature bin is the seed stub's. The entry holds four 16-bit codes, the one
for ``eta[3:2]`` = n in bits 16n+15 to 16n; that code is ``pt``.

Configuration ring
------------------

The ring runs on ``clk_ring``. A frame is ten bytes on consecutive ring
cycles with ``ring_in_valid`` high, ``ring_in_first`` on byte 0.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - header: block id in bits 7:4, command in bits 3:0
   * - 1, 2
     - address, high byte first (word address)
   * - 3 to 6
     - data, high byte first
   * - 7
     - status
   * - 8, 9
     - CRC of bytes 0 to 7, high byte first

Commands are 1 (read) and 2 (write). A response carries the request's
command plus 8, the block's own id, the request's address, the read data
(for a write, the data written; for an error, 0), a status and its own CRC.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0x00
     - done
   * - 0x01
     - CRC error: nothing was done
   * - 0x02
     - rejected: an SRAM or table access while ``run`` is 1 or the pipeline is not idle
   * - 0x03
     - core reset: the core was in reset, or a core reset aborted the request
   * - 0x04
     - unknown address or command

The CRC is the CRC-16 of the CCSDS CRC computation core (see *CCSDS RX/TX
CRC computation core*, section "Common standards configurations",
CRC-16/CCSDS/CCITT-FALSE), computed in its nondirect form: polynomial
0x1021, register preset to 0xFFFF, no reflection, no final XOR. Its check
value for the ASCII string ``123456789`` is 0xE5CC.

Frame handling
~~~~~~~~~~~~~~

* A frame whose block id differs from ``ring_block_id`` is forwarded
  unchanged, each byte leaving exactly two ring cycles after it arrived,
  ``first`` and ``valid`` with it.
* A frame whose id matches is taken and not forwarded. Its CRC is checked
  once byte 9 has arrived. Nothing is written before that.
* A frame cut short (``ring_in_valid`` low or ``ring_in_first`` high before
  its tenth byte) is discarded without a response and counted as a CRC
  error; a forwarded one is forwarded as it came.
* From a taken frame until two cycles before the last byte of its response
  leaves, a response is *pending*. A frame for this block that arrives while
  a response is pending is dropped without a response and counted in the
  dropped frame counter. A frame dropped this way is counted only there,
  also when it is cut short.
* The response's first byte leaves between 3 and 20 ring cycles after the
  request's byte 9 arrived. If a forwarded frame is passing, the response
  waits behind it and starts by the later of that bound and 3 cycles after
  the forwarded frame's last byte arrived. A forwarded frame whose byte 0
  arrives two or more cycles before the response would start goes first.
* A frame for another block whose byte 0 arrives from one cycle before the
  response starts until two cycles before its last byte leaves is dropped
  and counted in the dropped frame counter.
* Bytes with ``ring_in_valid`` high that belong to no frame (no
  ``ring_in_first`` before them, or after a tenth byte) are discarded and
  not forwarded. ``ring_out_data`` is 0 while ``ring_out_valid`` is low.
* A command other than 1 or 2 is answered with status 0x04 by the ring
  itself. The response's command is the request's plus 8, modulo 16.

The ring master keeps one frame in flight. Its timeout must cover the frame
(10 cycles), two cycles for each block on the ring in each direction, and
the 20 cycles of response delay; with twelve blocks, 64 ring cycles is
enough.

Registers and memories
----------------------

Addresses are 16-bit word addresses. Data is 32 bits. Unused register bits
read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``identity``
     - R
     - 
     - 0x54450100 + ``L``
   * - 0x0001
     - ``control``
     - RW
     - 0
     - bit 0 ``run``
   * - 0x0002
     - ``status``
     - R, W1C
     - 0x2
     - bit 0 ``idle`` (read only), bit 1 core reset seen, bit 2 ring reset seen
   * - 0x0010
     - ``crossings``
     - RW
     - 0
     - accepted crossings
   * - 0x0011
     - ``overruns``
     - RW
     - 0
     - markers dropped as overruns
   * - 0x0012
     - ``framing_errors``
     - RW
     - 0
     - short crossings
   * - 0x0013
     - ``dropped_seeds``
     - RW
     - 0
     - station 2 stubs that found no free seed
   * - 0x0014
     - ``rejected``
     - RW
     - 0
     - SRAM and table accesses rejected
   * - 0x0020
     - ``crc_errors``
     - RW
     - 0
     - frames for this block with a bad CRC or cut short
   * - 0x0021
     - ``dropped_frames``
     - RW
     - 0
     - frames dropped while a response was pending or being sent
   * - 0x1000 + 0x100 l + e
     - field map
     - RW
     - none
     - lane l, entry e (0 to 255)
   * - 0x1F00 + e
     - field map, all lanes
     - W
     - none
     - writes entry e of every lane
   * - 0x2000 + 2e
     - pT table, low word
     - RW
     - none
     - bits 31:0 of entry e
   * - 0x2001 + 2e
     - pT table, high word
     - RW
     - none
     - bits 63:32 of entry e
   * - 0x3000 + 0x40 l + e
     - window table
     - RW
     - none
     - lane l, entry e (0 to 47), bits 7:0
   * - 0x3F00 + e
     - window table, all lanes
     - W
     - none
     - writes entry e (0 to 47) of every lane

Status bit 1 is set by a core reset. Bit 2 is set in every cycle in which
the core, out of reset itself, sees the ring in reset. Both are cleared by
writing 1.

Every counter is 16 bits wide, counts up by the number of events and stays
at 0xFFFF once there. Writing a counter loads bits 15:0 of the data. The
core counters (0x0010 to 0x0014) are cleared by a core reset, the ring
counters (0x0020, 0x0021) by a ring reset. The dropped seed counter adds all
of a crossing's dropped seeds at once. A crossing's events are counted
within 20 cycles of its marker, a rejected access before its response, and
a ring error in the ring cycle after the byte that shows it.

A write to the pT table's low word is held in the core; the write to the
high word then writes the whole entry from the held low word and the new
high word. A read of either word reads the entry.

Any other address, a read of an all-lanes address, a lane number of ``L``
or more, a window entry above 47 and a command other than 1 or 2 give
status 0x04 and do nothing. Status 0x04 takes precedence over 0x02, so an
unknown address is not counted as rejected. A write to ``identity`` or to
status bit 0 does nothing and is answered 0x00. A write response carries
all 32 bits of the request's data, also for the 16-bit counters. A write to
the pT table's low word is a table access, so it is rejected while ``run``
is 1 or the pipeline is not idle.

Run and idle
~~~~~~~~~~~~

The pipeline is *idle* when no accepted crossing still has a candidate beat
to send. Field map, pT table and window table accesses are carried out only
while ``run`` is 0 and the pipeline is idle. Otherwise they are rejected
with status 0x02 and counted in ``rejected``. Register accesses are carried
out at any time. Once ``run`` is 0 no new crossing is accepted, so the
pipeline becomes idle at most 66 cycles later.

Writing ``run`` to 0 while a crossing is in flight lets that crossing finish
with its frame.

Requests that meet
~~~~~~~~~~~~~~~~~~

The core carries out one ring request at a time, so two ring accesses never
meet. A counter write in the same cycle as a counted event loads the written
value, and the event is lost. A write of 1 to a status bit in the cycle
that sets it leaves it set. A crossing never meets an SRAM or table access,
because such accesses need ``run`` at 0 and an idle pipeline, and while
``run`` is 0 markers are ignored.

Resets
------

Each reset is asserted asynchronously and released through a three-stage
synchronizer in its own domain. Each must be held low for at least 100 ns
(100 core cycles, five ring cycles), with both clocks running.

A core reset takes effect within 3 cycles of ``rst_core_n`` falling. A core
reset alone

* stops every crossing in flight: their frames are not sent,
* clears ``cand_valid``, ``cand_first`` and ``cand_data``,
* clears ``run``, the core counters and the spacing rule, and sets status
  bit 1,
* keeps the field maps, the pT table, the held pT low word and the window
  tables,
* aborts a ring request that the core has not answered. The ring answers
  it with status 0x03, as it answers every request for a core register, a
  memory or an unknown address that arrives while the core is in reset. The
  ring serves ``crc_errors`` and ``dropped_frames``, and answers a bad CRC
  and a command other than 1 or 2, itself, also during a core reset. A
  write that the core had carried out just before the reset may still be
  answered 0x03, so the master reads the address back to learn whether it
  took effect.

After ``rst_core_n`` rises, a marker is ignored in the next 4 cycles and
accepted (by the rules above) from the 8th cycle on. Note that a core reset
clears ``run``, so no marker is accepted before ``run`` has been written to
1 again. A ring request whose byte 9 arrives within 4 ring cycles after
``rst_core_n`` rises may still be answered 0x03. The core acts on every
later one. If both resets are asserted together, status reads 0x7 when the
ring's reset ended less than 3 ring cycles before the core's, and 0x3 when
it ended 6 or more ring cycles before. In between it can read either. The
core acts on a ring request only once it has seen the request low after its
reset.

A ring reset takes effect within 3 ring cycles of ``rst_ring_n`` falling. A
ring reset alone

* stops the frame in progress: nothing more is forwarded or answered, and
  ``ring_out_valid`` falls,
* clears the ring counters,
* drops a request that the core has not answered. The core lowers its
  acknowledge. A write that the core had already started may or may not
  take effect, and no response is sent.

After ``rst_ring_n`` rises, a frame whose byte 0 comes in the next 4 ring
cycles is ignored, and one whose byte 0 comes 8 or more ring cycles later is
handled. The core pipeline runs on through a ring reset, and the core sets
status bit 2.

Scan
----

In the shift mode ``test_mode`` and ``scan_enable`` are 1 and both clocks run
at 100 MHz. Eight core chains run from ``scan_in[n]`` to ``scan_out[n]`` and
one ring chain from ``scan_ring_in`` to ``scan_ring_out``. The chains are
inserted in the layout; their lengths are given in the plan.
