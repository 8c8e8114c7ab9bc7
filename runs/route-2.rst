Route-2
=======

Route-2 was the first run of the repair stage on the routed design of
route-1, ``make flow-eco`` with ``flow/scripts/eco.tcl`` at commit fcd09fc.
It was stopped before its detailed routing converged, so it produced no
database, and the final database remains that of route-1.

On the extracted route-1 parasitics the stage buffered the nine scan
outputs and repaired hold with a 5 ps margin, then destroyed the wires of
the 41 nets on new or moved cells and routed again::

    eco: routed slow setup 12.3 ps hold 8.3 ps
    eco: routed fast setup 408.5 ps hold -3.2 ps
    eco: buffered scan_out[0] with scan_out_0_buffer
    eco: buffered scan_ring_out with scan_ring_outbuffer
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco: 41 nets to route again

Detailed routing then worked on the whole die, not only on the changed
nets. Pin access took 8 minutes, and each iteration visited every routing
window, at about 20 minutes and 34 GB an iteration however few violations
were left::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 203.
    [INFO DRT-0267] cpu time = 03:28:56, elapsed time = 00:19:32, memory = 33750.76 (MB), peak = 36240.63 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.

Iteration 1 had reached 90% of the die with 191 violations after 36
minutes, and had stayed there for the last 15 of them, when the run was
stopped, about 75 minutes after it started::

    Completing 80% with 191 violations.
    Completing 90% with 191 violations.

Diagnosis and next step. Iteration 0 keeps most of the existing wiring but
leaves about 200 violations, which the first iterations clear only slowly.
Where they lie was not read, because the router writes its report only at
the end. The next run of this stage needs the router's report at every
iteration (``-drc_report_iter_step 1``) and enough time for five or six
iterations, about two hours. Routing only the changed nets in a scratch
session, with every other net held as fixed wiring, would take minutes and
is the alternative.
