Trial synthesis
===============

ORFS synthesis of the full RTL, hierarchical, LVT first with SLVT allowed,
without the platform's adder map. The counts are mapped cells without
buffers and ties, before scan, by unit (``scripts/cells_by_unit.tcl``).

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells at LANES 8
     - cells at LANES 7
     - flops at LANES 7
   * - window_matcher
     - LANES
     - 48,452
     - 42,061
     - 6,713
   * - integration_lane
     - LANES
     - 21,145
     - 18,491
     - 2,289
   * - chain_selector
     - 1
     - 7,885
     - 6,504
     - 562
   * - stub_store
     - 1
     - 4,879
     - 4,879
     - 2,239
   * - config_ring
     - 1
     - 2,605
     - 2,482
     - 384
   * - seed_dispatch
     - 1
     - 2,237
     - 2,031
     - 407
   * - sync_cell and top
     - 
     - 22
     - 22
     - 8
   * - total
     - 
     - 87,225
     - 76,470
     - 12,602

A lane pair (lane and matcher) costs about 8,700 cells, so 9 and 10 lanes
would give about 96,000 and 105,000. LANES 7, the smallest legal value, is
nearest 50,000 and was chosen. The matchers are twice their planned size:
each holds its 384-bit window table with write enables and a read mux,
four working and four final chain records, and twelve distance units.

After the change of place-2 (a separate registered read port for the
window table) the same count is 80,870 cells, with 6,656 a matcher.
