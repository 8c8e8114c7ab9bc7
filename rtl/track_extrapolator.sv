// Sector track extrapolator

module track_extrapolator #(
  parameter int LANES = 7
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // stub bus
  input  logic         stub_valid,
  input  logic         stub_marker,
  input  logic [191:0] stub_data,

  // candidate bus
  output logic         cand_valid,
  output logic         cand_first,
  output logic [63:0]  cand_data,

  // configuration ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  input  logic [3:0]   ring_block_id,

  // test
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  // Reset synchronizers
  logic core_reset_sync_n;
  logic ring_reset_sync_n;
  logic core_reset_raw;
  logic ring_reset_raw;
  logic core_reset;
  logic ring_reset;

  sync_cell core_reset_sync (
    .clk     (clk_core),
    .clear_n (rst_core_n),
    .d       (1'b1),
    .q       (core_reset_sync_n)
  );

  sync_cell ring_reset_sync (
    .clk     (clk_ring),
    .clear_n (rst_ring_n),
    .d       (1'b1),
    .q       (ring_reset_sync_n)
  );

  // Bypass the synchronizers in test mode so that scan controls the resets from the pins.
  assign core_reset_raw = test_mode ? !rst_core_n : !core_reset_sync_n;
  assign ring_reset_raw = test_mode ? !rst_ring_n : !ring_reset_sync_n;

  // Distribute the resets through one register stage
  always_ff @(posedge clk_core)
    core_reset <= core_reset_raw;

  always_ff @(posedge clk_ring)
    ring_reset <= ring_reset_raw;

  // Stub store and central schedule
  logic [191:0]              beat_data;
  logic                      crossing_start;
  logic                      beat1_received;
  logic [3:0]                seed_read_index;
  logic                      seed_read_valid;
  logic [20:0]               seed_read_stub;
  logic [1:0]                slot;
  logic [1:0]                next_slot;
  logic                      load_station1;
  logic                      load_station2;
  logic                      load_select;
  logic                      match_enable;
  logic [1:0]                match_station;
  logic                      record_parity;
  logic                      rank_start;
  logic [11:0][10:0]         broadcast_phi;
  logic [11:0]               broadcast_valid;
  logic                      run;
  logic                      idle;
  logic                      event_crossing;
  logic                      event_overrun;
  logic                      event_framing;
  logic [4:0]                event_dropped_seeds;

  stub_store store (
    .clk             (clk_core),
    .reset           (core_reset),
    .test_enable     (scan_enable),
    .run             (run),
    .stub_valid      (stub_valid),
    .stub_marker     (stub_marker),
    .stub_data       (stub_data),
    .beat_data       (beat_data),
    .crossing_start  (crossing_start),
    .beat1_received  (beat1_received),
    .seed_read_index (seed_read_index),
    .seed_read_valid (seed_read_valid),
    .seed_read_stub  (seed_read_stub),
    .slot            (slot),
    .load_station1   (load_station1),
    .load_station2   (load_station2),
    .load_select     (load_select),
    .match_enable    (match_enable),
    .match_station   (match_station),
    .record_parity   (record_parity),
    .rank_start      (rank_start),
    .broadcast_phi   (broadcast_phi),
    .broadcast_valid (broadcast_valid),
    .idle            (idle),
    .event_crossing  (event_crossing),
    .event_overrun   (event_overrun),
    .event_framing   (event_framing)
  );

  // Give the matchers the slot of the next cycle with their early schedule
  assign next_slot = slot + 2'd1;

  // Seed dispatch
  logic [LANES-1:0]          seed_a_valid;
  logic [LANES-1:0]          seed_a_station2;
  logic [LANES-1:0][3:0]     seed_a_index;
  logic [LANES-1:0][10:0]    seed_a_phi;
  logic [LANES-1:0][5:0]     seed_a_bend;
  logic [LANES-1:0][3:0]     seed_a_eta;
  logic [LANES-1:0]          seed_b_valid;
  logic [LANES-1:0]          seed_b_station2;
  logic [LANES-1:0][3:0]     seed_b_index;
  logic [LANES-1:0][10:0]    seed_b_phi;
  logic [LANES-1:0][5:0]     seed_b_bend;
  logic [LANES-1:0][3:0]     seed_b_eta;

  seed_dispatch #(
    .LANES (LANES)
  ) dispatch (
    .clk                 (clk_core),
    .reset               (core_reset),
    .beat_data           (beat_data),
    .crossing_start      (crossing_start),
    .beat1_received      (beat1_received),
    .seed_read_index     (seed_read_index),
    .seed_read_valid     (seed_read_valid),
    .seed_read_stub      (seed_read_stub),
    .seed_a_valid        (seed_a_valid),
    .seed_a_station2     (seed_a_station2),
    .seed_a_index        (seed_a_index),
    .seed_a_phi          (seed_a_phi),
    .seed_a_bend         (seed_a_bend),
    .seed_a_eta          (seed_a_eta),
    .seed_b_valid        (seed_b_valid),
    .seed_b_station2     (seed_b_station2),
    .seed_b_index        (seed_b_index),
    .seed_b_phi          (seed_b_phi),
    .seed_b_bend         (seed_b_bend),
    .seed_b_eta          (seed_b_eta),
    .event_dropped_seeds (event_dropped_seeds)
  );

  // Ring access ports
  logic [LANES-1:0]          field_select;
  logic                      field_write;
  logic [7:0]                field_address;
  logic [31:0]               field_write_data;
  logic [LANES-1:0][31:0]    field_read_data;
  logic [LANES-1:0]          window_write;
  logic [5:0]                window_address;
  logic [7:0]                window_write_data;
  logic [LANES-1:0][7:0]     window_read_data;
  logic                      pt_select;
  logic                      pt_write;
  logic [7:0]                pt_address;
  logic [63:0]               pt_write_data;
  logic [63:0]               pt_read_data;

  // Lanes and their matchers
  logic [2*LANES-1:0][49:0]  chain_record;

  for (genvar j = 0; j < LANES; j++) begin : lane
    logic        prediction_active;
    logic        prediction_flag;
    logic [17:0] prediction_x;

    integration_lane integrator (
      .clk               (clk_core),
      .reset             (core_reset),
      .test_enable       (scan_enable),
      .seed_a_valid      (seed_a_valid[j]),
      .seed_a_station2   (seed_a_station2[j]),
      .seed_a_phi        (seed_a_phi[j]),
      .seed_a_bend       (seed_a_bend[j]),
      .seed_a_eta        (seed_a_eta[j]),
      .seed_b_valid      (seed_b_valid[j]),
      .seed_b_station2   (seed_b_station2[j]),
      .seed_b_phi        (seed_b_phi[j]),
      .seed_b_bend       (seed_b_bend[j]),
      .seed_b_eta        (seed_b_eta[j]),
      .load_station1     (load_station1),
      .load_station2     (load_station2),
      .load_select       (load_select),
      .prediction_active (prediction_active),
      .prediction_flag   (prediction_flag),
      .prediction_x      (prediction_x),
      .field_select      (field_select[j]),
      .field_write       (field_write),
      .field_address     (field_address),
      .field_write_data  (field_write_data),
      .field_read_data   (field_read_data[j])
    );

    window_matcher matcher (
      .clk               (clk_core),
      .reset             (core_reset),
      .test_enable       (scan_enable),
      .seed_a_valid      (seed_a_valid[j]),
      .seed_a_station2   (seed_a_station2[j]),
      .seed_a_index      (seed_a_index[j]),
      .seed_a_phi        (seed_a_phi[j]),
      .seed_a_bend       (seed_a_bend[j]),
      .seed_a_eta        (seed_a_eta[j]),
      .seed_b_valid      (seed_b_valid[j]),
      .seed_b_station2   (seed_b_station2[j]),
      .seed_b_index      (seed_b_index[j]),
      .seed_b_phi        (seed_b_phi[j]),
      .seed_b_bend       (seed_b_bend[j]),
      .seed_b_eta        (seed_b_eta[j]),
      .load_station1     (load_station1),
      .load_station2     (load_station2),
      .load_select       (load_select),
      .load_slot         (slot),
      .match_enable      (match_enable),
      .match_slot        (next_slot),
      .match_station     (match_station),
      .prediction_active (prediction_active),
      .prediction_flag   (prediction_flag),
      .prediction_x      (prediction_x),
      .broadcast_phi     (broadcast_phi),
      .broadcast_valid   (broadcast_valid),
      .record_parity     (record_parity),
      .record_a          (chain_record[j]),
      .record_b          (chain_record[LANES + j]),
      .window_write      (window_write[j]),
      .window_address    (window_address),
      .window_write_data (window_write_data),
      .window_read_data  (window_read_data[j])
    );
  end

  // Chain selector and candidate bus
  chain_selector #(
    .LANES (LANES)
  ) selector (
    .clk           (clk_core),
    .reset         (core_reset),
    .test_enable   (scan_enable),
    .rank_start    (rank_start),
    .records       (chain_record),
    .cand_valid    (cand_valid),
    .cand_first    (cand_first),
    .cand_data     (cand_data),
    .pt_select     (pt_select),
    .pt_write      (pt_write),
    .pt_address    (pt_address),
    .pt_write_data (pt_write_data),
    .pt_read_data  (pt_read_data)
  );

  // Configuration ring
  config_ring #(
    .LANES (LANES)
  ) ring (
    .clk_ring            (clk_ring),
    .ring_reset          (ring_reset),
    .ring_block_id       (ring_block_id),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_in_first       (ring_in_first),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_first      (ring_out_first),
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .test_mode           (test_mode),
    .run                 (run),
    .idle                (idle),
    .event_crossing      (event_crossing),
    .event_overrun       (event_overrun),
    .event_framing       (event_framing),
    .event_dropped_seeds (event_dropped_seeds),
    .field_select        (field_select),
    .field_write         (field_write),
    .field_address       (field_address),
    .field_write_data    (field_write_data),
    .field_read_data     (field_read_data),
    .window_write        (window_write),
    .window_address      (window_address),
    .window_write_data   (window_write_data),
    .window_read_data    (window_read_data),
    .pt_select           (pt_select),
    .pt_write            (pt_write),
    .pt_address          (pt_address),
    .pt_write_data       (pt_write_data),
    .pt_read_data        (pt_read_data)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;
  assign scan_ring_out = 1'b0;

endmodule
