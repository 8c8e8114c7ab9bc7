Design review of the sector track extrapolator
==============================================

The plan of the sector track extrapolator was reviewed before design work
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Every fault below was shown
with a failing case and has been fixed in *Design plan of the sector track
extrapolator* or in *Interface of the sector track extrapolator*. Rows R1
to R9 come from the review of the architecture, rows S1 to S4 from a
second review of the plan, and rows P1 and P2 from the review of release
1.0. A bench run is named by its ``+test=`` value.
The status gives the run that now covers each row, or says what is still
open. All twelve bench runs pass at ``LANES`` = 7.

.. list-table::
   :header-rows: 1
   :widths: 4 27 7 27 20 15

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
     - status
   * - R1
     - The update stage added both products, the bend, a saturation,
       b + b', the position and a second saturation in series, about
       1.44 ns at SS against about 0.83 ns available.
     - high
     - The bend term joins both products in the carry-save tree of M1 and
       M2, with one adder at the end of M2, which also saturates b'. F
       forms 8x + b, and U adds b' to it with one adder and saturates x'.
     - placed timing at SS (place-3), with the lane loop within 5% of
       the period, then met at sign-off. ``random`` and ``workload``
       bit-exact against the model.
     - met at sign-off: setup at SS in both modes on the routed layout
       (signoff-1 on route-1, +12.3 ps in ``func``)
   * - R2
     - With markers every 25 cycles the slot wait cycles through 0 to 3,
       so latencies ran from 63 to 66 and frames left 26, 26, 26 and 22
       cycles apart. The latency table also missed seed B's extra cycle.
     - medium
     - Ranking starts in the same cycle after the marker for every
       crossing, so every crossing takes exactly 66 cycles and frames keep
       the marker spacing.
     - ``latency``, and ``workload`` with the goals on
       ``latency_cycles`` and ``cycles_per_crossing``
     - covered: runs ``latency`` and ``workload`` pass
   * - R3
     - A short crossing read buffer beats that it never wrote, holding
       stubs from three crossings earlier or from before a core reset,
       which then became seeds or matches.
     - medium
     - Each buffer beat has a valid flag, cleared when a marker takes the
       buffer and set when the beat is written, and ANDed into the seeds
       and the broadcast.
     - ``framing``, with a short crossing into a buffer that held a full
       crossing, and the first short crossing after a core reset
     - covered: run ``framing`` passes
   * - R4
     - A pipelined reset of unequal depth could release a far lane one
       cycle late, so it rotated out of step and its matcher read the
       wrong station from the broadcast.
     - medium
     - One slot-phase counter drives every lane, matcher and the
       broadcast through pipelines of equal depth, and every unit takes
       the reset at the same depth.
     - ``resets``, with a core reset in mid-traffic released in each slot
       phase and then tracks in every lane, and ``phase``
     - covered: runs ``phase`` and ``resets`` pass
   * - R5
     - Saturating the position made ghosts at the wedge edges. A seed
       bending out at ``phi`` 20 was clamped at 0 and then matched edge
       stubs at every station.
     - medium
     - The position has 18 bits with two guard bits, and a chain whose
       position saturates is flagged and matches nothing further (see S3).
     - ``edges``, at both wedge edges, bending out and in
     - covered: run ``edges`` passes
   * - R6
     - One muon with stubs in all four stations gave two candidates,
       because its station 2 stub also seeded a chain of its own.
     - medium
     - The selector removes one chain of such a pair (by rank, see S2).
     - ``duplicates``, in which one muon gives exactly one non-empty
       candidate, and several muons share station 2 stubs
     - covered: run ``duplicates`` passes
   * - R7
     - At 9 or 10 lanes, station 1 stubs 8 to 11 from beat 1 could not
       go into the first slot of a crossing with wait 0, since their
       field address was due a cycle too early.
     - low
     - Seed A positions take only beat 0 stubs and station 2 seeds, for
       every ``LANES`` from 7 to 10.
     - ``seeds``, with all twelve station 1 stubs filled, ``positions``,
       with one track in every seed position and parity, and
       ``scripts/elaborate_lanes.sh``, which elaborates the RTL at
       ``LANES`` 7 to 10
     - covered: runs ``seeds`` and ``positions`` pass, and the RTL
       elaborates at ``LANES`` 7 to 10
   * - R8
     - A response sent in the taken frame's place could not carry the CRC
       verdict or the core's answer, which come after the frame's last
       byte.
     - low
     - The block absorbs a taken frame and sends its response after the
       check and the core's acknowledge. The specification gives the
       delay range and the master's timeout.
     - ``ring``, with the response delay range, bad CRC with no write and
       rejected accesses
     - covered: run ``ring`` passes
   * - R9
     - Claimed: the revision B output budget of 500 ps could not be met
       from a central output register on a frozen tree, because its
       insertion delay would be 300 to 350 ps.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers,
       and the port registers are held near that mean, so insertion delay
       does not enter the budget.
     - base layout timed at the revision B budgets
     - covered: on the extracted route-1 layout the stub inputs keep
       219.1 ps and the candidate outputs 233.1 ps of setup slack at SS
   * - S1
     - Revision B could sign off on the locked limits of 0.45 ns in and
       0.40 ns out while missing its own budgets of 0.55 ns and 0.50 ns
       by up to 100 ps.
     - high
     - The revision B sign-off configuration sets its own targets of
       0.55 ns input and 0.50 ns output, checked on the final extracted
       ECO layout at both corners.
     - the revision B configuration and its timing run (not built yet,
       since the ECO comes later)
     - open: not run yet
   * - S2
     - Duplicate removal deleted a station 2 chain whenever a station 1
       chain matched its seed stub, so a noise station 1 chain with one
       matched station could replace a real muon's station 2 chain with
       two.
     - medium
     - Of such a pair the lower-ranked chain is removed (*Interface of
       the sector track extrapolator*, "Selection").
     - ``duplicates``
     - covered: run ``duplicates`` passes
   * - S3
     - The edge flag was set when a prediction left the wedge, so stubs
       inside the window near either wedge edge were lost.
     - medium
     - The flag is set only when the position saturates (*Interface of
       the sector track extrapolator*, "Track extrapolation").
     - ``edges``
     - covered: run ``edges`` passes
   * - S4
     - The overrun rule did not say from which earlier marker the 25
       cycles count.
     - low
     - They count from the last accepted marker, and a dropped marker
       does not restart the count. With markers at 0, 10 and 25 the
       marker at 25 is accepted (*Interface of the sector track
       extrapolator*, "Crossings").
     - ``framing``
     - covered: run ``framing`` passes
   * - P1
     - The workload power of 57.3 mW counted the whole run of 66,440 ns,
       of which the traffic takes 4,053 ns. The rest is the ring loading
       the configuration with the core idle. Over the traffic the same
       layout draws 75.6 mW, so twelve copies would be budgeted 220 mW
       low.
     - high
     - Power is counted from the bench's ``traffic_start_ns`` to
       ``traffic_end_ns``, with a goal of 68 mW. The banks that hold
       their value and the SRAMs are clocked through clock gates.
     - sign-off power over the traffic (power-1 before the gates, 75.6
       mW), and the whole run beside it from the whole-run configuration
     - covered by release-4, the release run of release 1.1 at 665908b:
       the sign-off command's power check gives 59.0 mW at full load
       against 68 mW, with SIGNOFF PASS on both configurations, with
       ``--record`` and with ``--release``
   * - P2
     - Three clean runs of the same files gave two layouts, with setup at
       SS of +8.4 or +10.2 ps and 3 or 6 buffers in the repair stage.
     - medium
     - ``optimize_mirroring`` ordered nets of equal length by memory
       address. The flow no longer runs it.
     - repeat-1: the tree repair and global routing run twice each from
       one input give byte-identical databases; release-3, a clean clone,
       gave gate-1's databases byte for byte through global routing;
       release-4, the release run, gave gate-1's and gate-2's detailed
       routing, repair and final databases, final DEF and netlists byte
       for byte
     - covered by release-4: two runs of the flow, gate-1 with gate-2 and
       release-4, gave the same final layout. Global routing's database
       differed in one internal list that detailed routing does not carry
       on (``runs/release-4.rst``)

The review also worked these through and found them sound: the slot
schedule over random marker spacings of 25 cycles or more, the three stub
buffers, the CRC definition, the ring-to-core handshake under each reset
alone and both together, the 100 ns minimum reset, the shift mode, the
area, outline and pin arithmetic, the multiplier, matcher, ranking and
broadcast stage budgets, and the input budgets at 450 and 550 ps. The IR
drop could not be checked from the architecture alone. The plan now gives
the power grid as built, an estimate at place-3 gives 15.0 mV of static
drop against the limit of 21 mV, and the drop analysis at sign-off covers
it.

R1 and R9 were closed on the routed layout of route-1. S1 belongs to the revision B configuration, which is not
built yet. With 16-bit bend and twelve substeps a saturated position can
never come back within a window, so the edge flag of R5 and S3 changes no
output (*Design plan of the sector track extrapolator*, "Substep loop"),
and the ``edges`` run checks that tracks near both wedge edges keep their
matches.
