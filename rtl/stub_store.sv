// Stub store and crossing schedule

module stub_store (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              run,

  // stub bus
  input  logic              stub_valid,
  input  logic              stub_marker,
  input  logic [191:0]      stub_data,

  // input register and framing, for seed dispatch
  output logic [191:0]      beat_data,
  output logic              crossing_start,
  output logic              beat1_received,

  // station 2 stub read for seed dispatch
  input  logic [3:0]        seed_read_index,
  output logic              seed_read_valid,
  output logic [20:0]       seed_read_stub,

  // central schedule
  output logic [1:0]        slot,
  output logic              load_station1,
  output logic              load_station2,
  output logic              load_select,
  output logic              match_enable,
  output logic [1:0]        match_station,
  output logic              record_parity,
  output logic              rank_start,

  // station broadcast
  output logic [11:0][10:0] broadcast_phi,
  output logic [11:0]       broadcast_valid,

  // status and events
  output logic              idle,
  output logic              event_crossing,
  output logic              event_overrun,
  output logic              event_framing
);

  localparam int SPACING = 25;
  localparam int RANK_AGE = 57;
  localparam int LAST_AGE = 66;

  logic                reset_local;
  logic                ready_early;
  logic                ready;
  logic                beat_valid;
  logic                beat_marker;
  logic                marker_seen;
  logic                spacing_met;
  logic                accept;
  logic                overrun;
  logic                beat_taken;
  logic                cut_short;
  logic [4:0]          since_accept;
  logic                receiving;
  logic [2:0]          next_beat;
  logic                parity;
  logic [2:0]          last_buffer;
  logic [2:0]          next_buffer;
  logic [1:0]          start_wait;
  logic [1:0]          phase;
  logic [2:0]          buffer_start;
  logic [2:0][5:1]     buffer_write;
  logic [2:0][5:1]     buffer_clock;
  logic [2:0][5:1]     beat_flag;
  logic [2:0][5:1][7:0][21:0] buffer;

  // Register the reset locally
  always_ff @(posedge clk)
    reset_local <= reset;

  // Hold markers off for two more cycles after the local reset. A marker is then
  // ignored up to the 5th cycle after rst_core_n rises and accepted from the 6th,
  // or the 7th when the synchronizer takes a cycle longer.
  always_ff @(posedge clk) begin
    if (reset_local) begin
      ready_early <= 1'b0;
      ready <= 1'b0;
    end else begin
      ready_early <= 1'b1;
      ready <= ready_early;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    beat_valid <= stub_valid;
    beat_marker <= stub_marker;
    beat_data <= stub_data;
  end

  // Judge markers
  assign marker_seen = beat_valid && beat_marker && run && ready;
  assign spacing_met = since_accept >= 5'(SPACING);
  assign accept = marker_seen && spacing_met;
  assign overrun = marker_seen && !spacing_met;

  // Count cycles since the last accepted marker
  always_ff @(posedge clk) begin
    if (reset_local)
      since_accept <= 5'(SPACING);
    else if (accept)
      since_accept <= 5'd1;
    else if (!spacing_met)
      since_accept <= since_accept + 5'd1;
  end

  // Frame beats 1 to 5
  assign beat_taken = receiving && beat_valid && !beat_marker;
  assign cut_short = receiving && !(beat_valid && !beat_marker);

  always_ff @(posedge clk) begin
    if (reset_local) begin
      receiving <= 1'b0;
      next_beat <= 3'd1;
    end else if (accept) begin
      receiving <= 1'b1;
      next_beat <= 3'd1;
    end else if (beat_taken) begin
      receiving <= next_beat != 3'd5;
      next_beat <= next_beat + 3'd1;
    end else begin
      receiving <= 1'b0;
    end
  end

  assign crossing_start = accept;
  assign beat1_received = beat_taken && next_beat == 3'd1;

  // Rotate buffers and parity per accepted crossing
  assign next_buffer = {last_buffer[1:0], last_buffer[2]};

  always_ff @(posedge clk) begin
    if (reset_local) begin
      last_buffer <= 3'b100;
      parity <= 1'b0;
    end else if (accept) begin
      last_buffer <= next_buffer;
      parity <= !parity;
    end
  end

  // Keep a stub as its fields and a presence bit
  logic [7:0][21:0] beat_stubs;

  for (genvar j = 0; j < 8; j++) begin : compact
    assign beat_stubs[j] = {beat_data[24 * j + 3 +: 21], beat_data[24 * j +: 3] != 3'd0};
  end

  // Write beats 1 to 5 into the buffers. Beat 0 holds only station 1 stubs,
  // which seed dispatch takes from the input register, so it is not stored.
  for (genvar b = 0; b < 3; b++) begin : bank
    assign buffer_start[b] = accept && next_buffer[b];

    for (genvar k = 1; k < 6; k++) begin : beat
      logic [7:0][21:0] beat_store;

      assign buffer_write[b][k] = beat_taken && next_beat == 3'(k) && last_buffer[b];

      clock_gate gate (
        .clk         (clk),
        .enable      (buffer_write[b][k]),
        .test_enable (test_enable),
        .gated_clk   (buffer_clock[b][k])
      );

      always_ff @(posedge buffer_clock[b][k])
        beat_store <= beat_stubs;

      assign buffer[b][k] = beat_store;
    end
  end

  // Track which beats of each buffer were received
  always_ff @(posedge clk) begin
    if (reset_local) begin
      beat_flag <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (buffer_start[b])
          beat_flag[b] <= 5'd0;
        else
          beat_flag[b] <= beat_flag[b] | buffer_write[b];
      end
    end
  end

  // Read station 2 stubs of the newest crossing
  always_comb begin
    seed_read_valid = 1'b0;
    seed_read_stub = '0;
    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < 12; i++) begin
        if (last_buffer[b] && seed_read_index == 4'(i)) begin
          seed_read_valid = seed_read_valid | (beat_flag[b][(12 + i) / 8] && buffer[b][(12 + i) / 8][(12 + i) % 8][0]);
          seed_read_stub = seed_read_stub | buffer[b][(12 + i) / 8][(12 + i) % 8][21:1];
        end
      end
    end
  end

  // Count the slot phase
  always_ff @(posedge clk) begin
    if (reset_local)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  assign slot = phase;

  // Wait from t0+2 to the first cycle whose slot is 2p
  assign start_wait = {parity, 1'b0} - phase - 2'd1;

  // Crossing timers, one per buffer. The age counts cycles from the marker on the
  // pins. The lane time is the cycle of the next lane event counted from the
  // seed A load, so that events are decoded a cycle ahead of the lanes.
  logic [2:0]          timer_active;
  logic [2:0][6:0]     timer_age;
  logic [2:0][6:0]     lane_time;
  logic [2:0]          timer_parity;
  logic [2:0]          due_station1;
  logic [2:0]          due_station2;
  logic [2:0]          due_select;
  logic [2:0]          due_rank;
  logic [2:0][2:0]     due_broadcast;
  logic [2:0][2:0]     broadcast_select;

  for (genvar b = 0; b < 3; b++) begin : timer
    logic [6:0] time_now;

    assign time_now = lane_time[b];

    always_ff @(posedge clk) begin
      if (reset_local) begin
        timer_active[b] <= 1'b0;
      end else if (buffer_start[b]) begin
        timer_active[b] <= 1'b1;
      end else if (timer_age[b] == 7'(LAST_AGE)) begin
        timer_active[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (buffer_start[b]) begin
        timer_age[b] <= 7'd2;
        lane_time[b] <= 7'd1 - 7'(start_wait);
        timer_parity[b] <= parity;
      end else if (timer_active[b]) begin
        timer_age[b] <= timer_age[b] + 7'd1;
        lane_time[b] <= lane_time[b] + 7'd1;
      end
    end

    // Decode the lane events of the next cycle
    assign due_station1[b] = timer_active[b] && (time_now == 7'd0 || time_now == 7'd1);
    assign due_station2[b] = timer_active[b] && (time_now == 7'd16 || time_now == 7'd17);
    assign due_select[b] = timer_active[b] && (time_now == 7'd1 || time_now == 7'd17);
    assign due_rank[b] = timer_active[b] && timer_age[b] == 7'(RANK_AGE);

    // Select the broadcast one cycle before it is loaded. The matchers take
    // their schedule from the same decode and register it once more.
    assign due_broadcast[b][0] = timer_active[b] && (time_now == 7'd15 || time_now == 7'd16);
    assign due_broadcast[b][1] = timer_active[b] && (time_now == 7'd31 || time_now == 7'd32);
    assign due_broadcast[b][2] = timer_active[b] && (time_now == 7'd47 || time_now == 7'd48);
  end

  // Register the schedule for every lane and matcher
  always_ff @(posedge clk) begin
    if (reset_local) begin
      load_station1 <= 1'b0;
      load_station2 <= 1'b0;
      load_select <= 1'b0;
      match_enable <= 1'b0;
      match_station <= 2'd0;
      rank_start <= 1'b0;
      record_parity <= 1'b0;
      broadcast_select <= '0;
    end else begin
      load_station1 <= (accept && start_wait == 2'd0) || |due_station1;
      load_station2 <= |due_station2;
      load_select <= |due_select;
      match_enable <= |due_broadcast;
      match_station <= ((due_broadcast[0][1] | due_broadcast[1][1] | due_broadcast[2][1]) ? 2'd1 : 2'd0) |
                       ((due_broadcast[0][2] | due_broadcast[1][2] | due_broadcast[2][2]) ? 2'd2 : 2'd0);
      rank_start <= |due_rank;
      for (int b = 0; b < 3; b++) begin
        if (due_rank[b])
          record_parity <= timer_parity[b];
      end
      broadcast_select <= due_broadcast;
    end
  end

  // Select a station of one buffer for the broadcast
  logic [11:0][10:0] station_phi;
  logic [11:0]       station_valid;
  logic [11:0][10:0] station_phi_q;
  logic [11:0]       station_valid_q;
  logic [11:0][10:0] repeater_phi;
  logic [11:0]       repeater_valid;

  always_comb begin
    station_phi = '0;
    station_valid = '0;
    for (int b = 0; b < 3; b++) begin
      for (int s = 0; s < 3; s++) begin
        for (int i = 0; i < 12; i++) begin
          if (broadcast_select[b][s]) begin
            station_phi[i] = station_phi[i] | buffer[b][(12 * (s + 1) + i) / 8][(12 * (s + 1) + i) % 8][21:11];
            station_valid[i] = station_valid[i] |
                               (beat_flag[b][(12 * (s + 1) + i) / 8] && buffer[b][(12 * (s + 1) + i) / 8][(12 * (s + 1) + i) % 8][0]);
          end
        end
      end
    end
  end

  // Register the broadcast and repeat it once at the middle of the die
  always_ff @(posedge clk) begin
    if (|broadcast_select) begin
      station_phi_q <= station_phi;
      station_valid_q <= station_valid;
    end
  end

  always_ff @(posedge clk) begin
    repeater_phi <= station_phi_q;
    repeater_valid <= station_valid_q;
  end

  assign broadcast_phi = repeater_phi;
  assign broadcast_valid = repeater_valid;

  // Report idle and events
  assign idle = !(|timer_active) && !accept;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      event_crossing <= 1'b0;
      event_overrun <= 1'b0;
      event_framing <= 1'b0;
    end else begin
      event_crossing <= accept;
      event_overrun <= overrun;
      event_framing <= cut_short;
    end
  end

endmodule
