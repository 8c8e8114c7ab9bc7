Power-1
=======

Power-1 measures release 1.0's base layout at full load. It reuses the
final database, netlist and GDS of release-2 (commit 45713ef) and runs the
sign-off command's power and IR checks on them, with the limits that now
count power over the workload's traffic alone, from the bench's
``traffic_start_ns`` (58,181 ns) to ``traffic_end_ns`` (62,234 ns). The
earlier figure of 57.3 mW counted the whole run of 66,440 ns, most of
which is the ring loading the configuration while the core is idle.

::

  signoff run signoff/track_extrapolator.toml --only power,ir --out DIR
  signoff run signoff/track_extrapolator_whole_run.toml --only power --out DIR
  scripts/power_breakdown.py DIR/power/instances.tsv --macro-mw 1.2

At full load the block draws **75.6 mW**, 7.6 mW over the goal of 68 mW,
and the static drop is 0.955% on VDD (6.68 mV). Over the whole run the
same layout gives 57.3 mW, as release-2 recorded.

.. list-table::
   :header-rows: 1

   * - part
     - traffic (mW)
     - whole run (mW)
   * - SRAMs, 1.2 mW each included
     - 32.4
     - 32.2
   * - registers
     - 17.3
     - 14.1
   * - combinational
     - 17.4
     - 2.6
   * - clock tree
     - 8.5
     - 8.5
   * - total
     - 75.6
     - 57.3

Leakage, 1.25 mW, is included in each part. Each field map's Liberty
charges about 2.7 mW at its clock pin on every cycle, accessed or not, and
the pT table the same. Registers cost about 1.2 uW each for the clock pin
alone, so banks that hold their value cost that much on every cycle. The
matchers' window tables, written only by the ring, are the largest such
bank. The leaf buffers of the register tree take 6.8 mW of the tree's
8.5 mW. The 1,656 registers behind the stub store's gates take 0.18 mW.

The excerpts below are from ``scripts/power_breakdown.py`` as it was when
this record was made. It classed a tree buffer by the last part of its
name, and the tree builder names the buffers of the stub store's gated
subtrees after the gates' clock nets (``clkbuf_3_1__f_store/buffer_clock[8]``),
so 167 of them counted as combinational. The script as corrected gives the
clock tree 8.48 mW over 1,013 instances and the combinational part
17.40 mW over the traffic; the rounded figures of the table do not change.

Breakdown over the traffic, as printed by ``scripts/power_breakdown.py``
(the 25 largest register banks; a bank is the register name without its
indices, summed over the seven lanes)::

  total 75.64 mW, of which leakage 1.25 mW

  part                instances       mW
  SRAMs                       8    32.42
  combinational          204282    17.43
  registers               12693    17.34
  clock tree                846     8.45
  clock gates                15     0.01

  unit             part                   mW
  integrators      SRAMs                 28.40
  matchers         registers              9.70
  matchers         combinational          8.78
  top              clock tree             8.44
  integrators      combinational          7.68
  integrators      registers              5.12
  selector         SRAMs                  4.02
  store            registers              1.00
  selector         registers              0.71
  dispatch         registers              0.50
  store            combinational          0.33
  ring             registers              0.31
  top              combinational          0.28
  selector         combinational          0.18
  dispatch         combinational          0.10

  register bank                        registers       mW
  matchers/window_table                     2688     3.38
  matchers/final_bank                       1400     1.67
  matchers/closest_quotient                  672     1.65
  matchers/working                           700     0.87
  matchers/completed                         700     0.84
  integrators/multiply1_field                224     0.54
  integrators/multiply2_row0                 217     0.52
  integrators/multiply2_row1                 203     0.46
  integrators/update_base                    154     0.36
  integrators/multiply2_row2                 147     0.33
  integrators/multiply2_base                 154     0.31
  integrators/multiply1_base                 154     0.31
  integrators/fetch_position                 126     0.30
  integrators/update_bend                    112     0.29
  store/beat_data                            192     0.29
  integrators/prediction_x                   126     0.28
  integrators/fetch_bend                     112     0.27
  integrators/multiply1_bend                  91     0.25
  matchers/closest_above                      84     0.20
  store/bank.beat.beat_store                1656     0.18
  selector/key                               140     0.17
  store/station_phi_q                        132     0.17
  store/broadcast_phi                        132     0.17
  matchers/delay_slot                         56     0.15
  matchers/update_quotient                    56     0.14

Breakdown over the whole run::

  total 57.27 mW, of which leakage 1.31 mW

  part                instances       mW
  SRAMs                       8    32.17
  registers               12693    14.10
  clock tree                846     8.45
  combinational          204282     2.55
  clock gates                15     0.01

Not run here: the other sign-off checks, which release-2 ran on the same
files.
