place-2 and place-3
===================

Both ran the RTL of commit c45210d. Between them the flow's settings were
still being brought up, among them the power grid: the M5 and M7 strap
pitches were halved from 5.4 um and 21.6 um, because the flow's static
drop estimate was 30 mV. The two runs' other settings were not recorded
separately, so only place-3 is described in full.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
     - place-3
   * - setup WNS at SS (ps)
     - -130.0
     - +44.4
     - +52.2
   * - setup TNS at SS (ps)
     - -904.0
     - 0
     - 0
   * - hold WNS at FF (ps)
     - -9.2
     - -8.3
     - -9.8
   * - instances
     - 86,272
     - 89,767
     - 89,915
   * - utilization (%)
     - 48.19
     - 47.78
     - 47.83
   * - SLVT share of cells (%)
     - 
     - 12.75
     - 12.73
   * - static drop estimate, VDD / VSS (mV)
     - 
     - 
     - 15.0 / 14.1

The tool's lines of place-3::

    setup_wns_slow_ps 52.2
    setup_tns_slow_ps 0.0
    hold_wns_fast_ps -9.8
    hold_tns_fast_ps -253.9
    core_um 254.88 x 127.44
    cells 89915
    cell_area_um2 12376.8
    macro_area_um2 3160.1
    utilization_pct 47.83
    slvt_pct 12.73

     slack_ps levels  start_unit   end_unit      startpoint -> endpoint
         52.2     18  ring         lane\[2\].matcher  ring/request_address[1]$_DFFE_PP_/QN -> lane[2].matcher/window_read_data[6]$_DFF_P_/D
         58.0     18  lane\[5\].matcher lane\[5\].matcher  lane[5].matcher/lookup_slot[1]$_DFF_P_/QN -> lane[5].matcher/distance_window[1]$_DFF_P_/D

     slack_ps levels  start_unit   end_unit      startpoint -> endpoint
         -9.8      1  ring         lane\[0\].integrator  ring/field_write_data[17]$_DFFE_PP_/QN -> lane[0].integrator/field_map/memory/wd_in[17]
         -8.2      1  ring         selector      ring/pt_low_word[20]$_DFFE_PP_/QN -> selector/pt_table/memory/wd_in[20]

Setup at SS now meets the trial netlist's bound (WNS no worse than -50 ps)
with 52 ps to spare, and the worst paths are inside the matchers and the
ring's read-back. The hold misses are all ring registers that drive SRAM
write-data pins directly; they are measured with ideal clocks and are left
to hold repair after the clock tree.

Not checked in these runs: clock trees, routing, extraction, and the drop
at sign-off. The drop estimate feeds every M8/M9 strap and takes the SRAMs'
typical views, so it is optimistic and an estimate.

place-4
-------

place-4 rebuilt the flow from synthesis to detailed placement, the report
and the floorplan check in the working tree at commit 0ffad29, where the
flow scripts are committed and the reset pins have their input delays. At
the pinned eight threads it gave every figure of place-3 again, to the
digit (setup WNS +52.2 ps, TNS 0, hold WNS -9.8 ps at FF, 89,915 instances,
47.83%, 12.73% SLVT, 15.0 / 14.1 mV). The floorplan check passed::

    check_floorplan: pass: nine chains through all 12675 scan flops, one clock each, core chains balanced
    check_floorplan: all checks passed

The picture is ``place-4.png``, cells coloured by unit: field maps along
the south edge with each lane's logic west of its SRAM, the pT table at the
north edge, the stub store under the stub pins, the selector between the
candidate pins and the pT table.
