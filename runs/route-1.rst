Route-1
=======

Route-1 took the placed design of place-4 through the clock trees, global
and detailed routing, fill and GDS, with the flow files of commit c1c9979
and the RTL of commit 7a8a788. It was the first routed layout, and
signoff-1 ran every check on it.

Clock trees
-----------

The tree builder made 856 BUFx12 buffers and 157 dummy loads, with the
eight SRAM clock pins disconnected. Each SRAM was then hung on the nearest
ungated leaf, 2.1 to 11.0 um from its driver::

    cts: lane\[3\].integrator/field_map/memory/clk on clknet_leaf_471_clk_core_regs, driver 2.1 um away
    cts: selector/pt_table/memory/clk on clknet_leaf_274_clk_core_regs, driver 11.0 um away

After the tree, with the constraints read again and placement parasitics,
setup was met at SS and hold missed at both corners. Hold repair with the
test controls free inserted 3,429 buffers, most of them on scan paths::

    cts_repair: after the tree slow setup 19.9 ps hold -56.1 ps
    cts_repair: after the tree fast setup 407.2 ps hold -44.0 ps
    [INFO RSZ-0046] Found 2244 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3429 hold buffers.
    cts_repair: legalized slow setup 24.4 ps hold 11.0 ps

Routing
-------

Global routing finished without overflow. Without ``-allow_congestion`` the
router stops on any overflow, and it did not. Repair on the global routes
added 296 hold buffers and five slew buffers::

    global_route: routed slow setup 7.0 ps hold 14.0 ps
    global_route: routed fast setup 400.9 ps hold -6.2 ps
    global_route: repaired slow setup 1.5 ps hold 15.9 ps
    global_route: repaired fast setup 403.2 ps hold 10.0 ps

Detailed routing on twelve threads took 119 minutes and ended clean after
six iterations, with 530.7 mm of signal wire on M2 to M7 and none on M8 or
M9.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations
     - 33,569
     - 5,516
     - 4,199
     - 121
     - 4
     - 0

ASAP7 has no antenna rules, so ``check_antennas`` found nothing and no
antenna repair was needed. The final stage filled the rows with 123,881
fillers and extracted the layout with OpenRCX::

    final: slow setup 12.3 ps (TNS 0.0) hold 8.3 ps (TNS 0.0)
    final: fast setup 408.5 ps (TNS 0.0) hold -3.2 ps (TNS -3.2)

Signoff-1
---------

The flow stages ran one make target at a time, from the build of place-4.
Signoff-1 ran by hand, with ``--record``, beside ``make signoff-own``,
which ran the own checks. ``make signoff`` as one command from a clean
checkout has not been run.

``signoff run signoff/track_extrapolator.toml --record`` ran every check in
both modes on this layout. Apart from rows of ``signoff/pending`` under
which nothing failed any more, which signoff reports as failures to be
removed, three checks missed::

    OPEN  structure    5 of 6 items passed, 105 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": cand_data[0], cand_data[1]
    OPEN  electrical   12 of 13 items passed, 492 s
            fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    OPEN  slack        40 of 42 items passed, 503 s
            fail hold/func/FF: -0.00316 ns (at least 0), ring/pt_low_word[28]$_DFFE_PP_/QN to selector/pt_table/memory/wd_in[28]; 1 of 25745 endpoints miss, by 0.00316 ns in all
            fail hold/shift/FF: -0.00316 ns (at least 0), ring/pt_low_word[28]$_DFFE_PP_/QN to selector/pt_table/memory/wd_in[28]; 1 of 25743 endpoints miss, by 0.00316 ns in all

The verdict was ``SIGNOFF FAIL``, because 20 checks failed only on such
stale rows (the list of open items had been written before any layout
existed). They have been removed. The figures::

    figures: bench_latency_cycles=66 bench_cycles_per_crossing=25 synth_cells=87693 die_area_um2=34721
    core_area_um2=32482 cell_area_um2=12729 wire_length_um=5.3073e+05 power_mw=57.281 period_ns=1
    setup_slack_ns=0.01228 hold_slack_ns=-0.00316 timed_endpoints=51678 exceptions=20
    excepted_endpoints=380 max_delays_ns=1

Everything else passed, among them equivalence with the RTL, the bench on
the final netlist, crossings, clocks, corners, power, IR drop and DRC. The
DRC deck ran on 76 of the die's 378 windows, and 54,868 markers in 17 rules
that stock blocks also break were not judged. IR drop was 0.91% (6.4 mV)
with the supplies fed over their M9 pins, port registers were within
19.6 ps of the mean clock arrival and the worst clock pin slew at TT was
47.3 ps. The whole run took 36 minutes.

Causes and fixes:

* Bits 1:0 of a candidate beat are zero by the specification. They are
  now listed under ``[[allow]]`` with that reason.
* The scan outputs were connected by the chain stitcher after the ports
  had been buffered, so each last flop drives its port and its functional
  logic directly. The new repair stage on the routed design puts a buffer
  in front of each of the nine scan outputs.
* The one hold miss is a ring register into the pT SRAM's write data, by
  3.2 ps at FF. The same repair stage repairs hold on the extracted
  parasitics with a 5 ps margin.

Both repairs are written as a scripted stage after detailed routing
(``flow/scripts/eco.tcl``, ``make flow-eco``), which routes the changed
nets again. Route-2 is its first run, which did not converge in time, so
the final database is still this one and the two misses stay open.

The own checks of ``make signoff`` passed on this layout, each with its bad
cases failing as listed: outline and utilization, SLVT share, the
floorplan check on the final database, clocks, the base layout at the
revision B budgets, the scan shift through all nine chains (2,591 cycles,
every bit as expected) and the four-state reset simulation::

    check_outline: utilization 49.36% (16032.4 um2 of cells, taps and macros over 32481.9 um2 of core)
    check_vt_mix: SLVT share 12.84% (11527 of 89747 cells), at most 35%
    check_revb_base: SS     setup stub_in       219.1         0
    check_revb_base: SS     setup cand_out      233.1         0
    scan_shift: PASS, 9 chains, 12675 scan flops
    reset_four_state: PASS
