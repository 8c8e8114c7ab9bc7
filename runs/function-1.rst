function-1
==========

``signoff run signoff/track_extrapolator.toml --only design,bench,coverage,mutants``
at commit 21ba61a, with the twelve bench runs.

::

    PASS  design       14 of 14 items passed, 20 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  bench        16 of 16 items passed, 86 s
    PASS  mutants      2 of 2 items passed, 254 s
        note: survivor 7 (all): rtl/sram_256x64.sv:12: selector.pt_table.enable stuck at 1 at pin ce_in of selector.pt_table.memory
        note: survivor 105 (control): rtl/integration_lane.sv:265: 'update_substep != LAST_SUBSTEP' stuck at 1, in the logic of lane[1].integrator.continue_seed
        note: survivor 107 (control): rtl/window_matcher.sv:450: 'update_slot == 2'(s)' stuck at 1 in 'update_enable && update_station == LAST_STATION && update_slot == 2'(s)', in the logic of lane[1].matcher.final_bank

Mutants caught: 29 of 30 (one proved equivalent) and 18 of 20 in control
logic. Coverage: 100% of lines, 99.4% of branches; the branches missed are
the ``test_mode`` arms of the reset bypass, which functional runs hold at 0.
The bench printed ``latency_cycles 66`` and ``cycles_per_crossing 25``; the
twelve runs took 26.8 s together.

Before this run, the draw had also left the inverted tie-break of the
closest-stub tournament (window_matcher, group_member) alive. The
``positions`` run was added for it: one track per seed position and crossing
parity in every lane, with two stubs tied on the residual in every pair of
a group and between groups, above and below the prediction. It catches that
fault in all seven lanes, each planted by hand.

The three survivors change no output:

* pT SRAM enable stuck at 1. Writes still need the select and write
  strobes, so the mutant only adds reads. Candidate beats and ring reads take
  the data of a read that is enabled in both designs; the extra reads land
  after the data has been taken, or in accesses whose answer does not carry
  read data.
* A lane slot that does not retire after substep 11. Its extra predictions
  appear from the load cycle plus 53 until the next crossing of the same
  parity loads the slot (at least 48 cycles later), which clears the slot
  with or without a seed. The slot's predictions are compared only at the
  load cycle plus 17, 33 and 49 of each crossing, all outside that window,
  and the field map it reads is not written by it.
* The final record write of seed B (slots 1 and 3) enabled for every slot.
  Seed A's station 4 update then also lands in seed B's final record, but
  seed B's own update overwrites it one cycle later, before the selector
  reads at t0+58; updates of the other parity come after the frame has gone.

Each of these was planted by hand and passed all twelve runs, and scratch
counters in those runs confirmed that the changed state never reached a
compared prediction, a selected record or a delivered pT word.

The edge flag (set when the position saturates) is kept as specified, but
it changes no output: with a 16-bit bend over twelve substeps the position
cannot fall to -131072, and after saturating at the high edge it cannot come
back within any window. A mutant inside it would survive for that reason.
