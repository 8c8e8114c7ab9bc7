{
  "top": "track_extrapolator",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/config_ring.sv",
    "rtl/stub_store.sv",
    "rtl/seed_dispatch.sv",
    "rtl/integration_lane.sv",
    "rtl/window_matcher.sv",
    "rtl/chain_selector.sv",
    "rtl/track_extrapolator.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ring", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "track_extrapolator_tb",
    "files": ["tb/track_model.sv", "tb/track_extrapolator_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ring",
      "+test=resets",
      "+test=framing",
      "+test=seeds",
      "+test=phase",
      "+test=edges",
      "+test=duplicates",
      "+test=latency",
      "+test=positions"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/track_model.sv",
  "macros": ["fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": 66},
  "lineage": {"kind": "own", "documents": []}
}
