place-1
=======

The first placement of the full design at LANES 7 missed setup at SS by
130 ps on eight endpoints.

::

    setup_wns_slow_ps -130.0
    setup_tns_slow_ps -904.0
    hold_wns_fast_ps -9.2
    core_um 250.56 x 125.28
    cells 86272
    utilization_pct 48.19

     slack_ps levels  start_unit   end_unit      startpoint -> endpoint
       -130.0     30  store        ring          store/slot[0]$_SDFF_PP0_/QN -> ring/acknowledge_data[1]$_DFFE_PP_/D
       -124.0     29  store        ring          store/slot[0]$_SDFF_PP0_/QN -> ring/acknowledge_data[6]$_DFFE_PP_/D
        -3.5     24  store        lane\[1\].matcher  store/slot[0]$_SDFF_PP0_/QN -> lane[1].matcher/distance_window[1]$_DFF_P_/D

Diagnosis. Both families start at the stub store's slot-phase counter.
Each matcher shared one read port of its window table between the match
lookup and the ring. The lookup address came from the slot, through the
slot's record (its curvature bin) and a 48-way mux, so the ring's
read-back path ran from the slot through the table mux of every lane and
the ring's lane mux into the acknowledge register, 30 levels across three
units. The lookup itself, from the slot register in the north band to the
half-width register in each lane, was at -3.5 ps.

Fix (commit c45210d). The stub store gives the matchers their match
schedule a cycle earlier, and each matcher registers it locally before the
lookup. The ring reads the table through its own registered port, which
adds no wait because the ring holds the address for the whole access. The
bench runs passed unchanged. The cost is about 650 cells a matcher.
