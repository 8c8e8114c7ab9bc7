// Seed dispatch

module seed_dispatch #(
  parameter int LANES = 7
) (
  input  logic                   clk,
  input  logic                   reset,

  // input register and framing from the stub store
  input  logic [191:0]           beat_data,
  input  logic                   crossing_start,
  input  logic                   beat1_received,

  // station 2 stub read
  output logic [3:0]             seed_read_index,
  input  logic                   seed_read_valid,
  input  logic [20:0]            seed_read_stub,

  // seeds by lane, position A
  output logic [LANES-1:0]       seed_a_valid,
  output logic [LANES-1:0]       seed_a_station2,
  output logic [LANES-1:0][3:0]  seed_a_index,
  output logic [LANES-1:0][10:0] seed_a_phi,
  output logic [LANES-1:0][5:0]  seed_a_bend,
  output logic [LANES-1:0][3:0]  seed_a_eta,

  // seeds by lane, position B
  output logic [LANES-1:0]       seed_b_valid,
  output logic [LANES-1:0]       seed_b_station2,
  output logic [LANES-1:0][3:0]  seed_b_index,
  output logic [LANES-1:0][10:0] seed_b_phi,
  output logic [LANES-1:0][5:0]  seed_b_bend,
  output logic [LANES-1:0][3:0]  seed_b_eta,

  output logic [4:0]             event_dropped_seeds
);

  localparam int POSITIONS = 2 * LANES;
  localparam int FIRST = LANES < 8 ? LANES : 8;

  // Station 1 stub of a position by chain index, or -1 for none
  function automatic int station1_stub(int position);
    if (position < LANES)
      return position < FIRST ? position : -1;
    return FIRST + position - LANES <= 11 ? FIRST + position - LANES : -1;
  endfunction

  logic                       reset_local;
  logic                       beat1_cycle;
  logic                       fill_pending;
  logic                       filling;
  logic [3:0]                 fill_index;
  logic [3:0]                 dropped;
  logic                       fill_last;
  logic                       fill_step;
  logic                       drop_step;
  logic [POSITIONS-1:0]       free;
  logic [POSITIONS-1:0]       fill_choice;
  logic [POSITIONS-1:0]       seed_valid;
  logic [POSITIONS-1:0]       seed_station2;
  logic [POSITIONS-1:0][3:0]  seed_index;
  logic [POSITIONS-1:0][10:0] seed_phi;
  logic [POSITIONS-1:0][5:0]  seed_bend;
  logic [POSITIONS-1:0][3:0]  seed_eta;

  always_ff @(posedge clk)
    reset_local <= reset;

  // Sequence a crossing: station 1 in t0+1 and t0+2, station 2 from t0+4
  always_ff @(posedge clk) begin
    if (reset_local) begin
      beat1_cycle <= 1'b0;
      fill_pending <= 1'b0;
      filling <= 1'b0;
    end else begin
      beat1_cycle <= crossing_start;
      fill_pending <= beat1_cycle;
      if (fill_pending)
        filling <= 1'b1;
      else if (fill_last)
        filling <= 1'b0;
    end
  end

  assign fill_last = filling && fill_index == 4'd11;

  always_ff @(posedge clk) begin
    if (fill_pending) begin
      fill_index <= 4'd0;
      dropped <= 4'd0;
    end else if (filling) begin
      fill_index <= fill_index + 4'd1;
      dropped <= dropped + 4'(drop_step);
    end
  end

  assign seed_read_index = fill_index;

  // Place one station 2 stub a cycle into the lowest free position
  assign fill_choice = free & ~(free - POSITIONS'(1));
  assign fill_step = filling && seed_read_valid && |free;
  assign drop_step = filling && seed_read_valid && !(|free);

  // Report the dropped seeds once, after the last station 2 stub
  always_ff @(posedge clk) begin
    if (reset_local)
      event_dropped_seeds <= 5'd0;
    else if (fill_last)
      event_dropped_seeds <= 5'(dropped) + 5'(drop_step);
    else
      event_dropped_seeds <= 5'd0;
  end

  // Seed registers
  for (genvar p = 0; p < POSITIONS; p++) begin : position
    localparam int STUB = station1_stub(p);
    localparam int LOW = STUB < 0 ? 0 : 24 * (STUB % 8);

    logic load;
    logic present;

    if (STUB < 0) begin : none
      assign load = crossing_start;
      assign present = 1'b0;
    end else if (STUB < 8) begin : beat0
      assign load = crossing_start;
      assign present = beat_data[LOW +: 3] != 3'd0;
    end else begin : beat1
      assign load = beat1_cycle;
      assign present = beat1_received && beat_data[LOW +: 3] != 3'd0;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        free[p] <= !present;
        seed_valid[p] <= present;
        seed_station2[p] <= 1'b0;
      end else if (fill_step && fill_choice[p]) begin
        free[p] <= 1'b0;
        seed_valid[p] <= 1'b1;
        seed_station2[p] <= 1'b1;
      end
    end

    if (STUB < 0) begin : fill_only
      always_ff @(posedge clk) begin
        if (fill_step && fill_choice[p]) begin
          seed_index[p] <= fill_index;
          seed_phi[p] <= seed_read_stub[20:10];
          seed_eta[p] <= seed_read_stub[9:6];
          seed_bend[p] <= seed_read_stub[5:0];
        end
      end
    end else begin : either
      always_ff @(posedge clk) begin
        if (load) begin
          seed_index[p] <= 4'(STUB);
          seed_phi[p] <= beat_data[LOW + 13 +: 11];
          seed_eta[p] <= beat_data[LOW + 9 +: 4];
          seed_bend[p] <= beat_data[LOW + 3 +: 6];
        end else if (fill_step && fill_choice[p]) begin
          seed_index[p] <= fill_index;
          seed_phi[p] <= seed_read_stub[20:10];
          seed_eta[p] <= seed_read_stub[9:6];
          seed_bend[p] <= seed_read_stub[5:0];
        end
      end
    end
  end

  // Split positions into lanes
  for (genvar j = 0; j < LANES; j++) begin : lane
    assign seed_a_valid[j] = seed_valid[j];
    assign seed_a_station2[j] = seed_station2[j];
    assign seed_a_index[j] = seed_index[j];
    assign seed_a_phi[j] = seed_phi[j];
    assign seed_a_bend[j] = seed_bend[j];
    assign seed_a_eta[j] = seed_eta[j];
    assign seed_b_valid[j] = seed_valid[LANES + j];
    assign seed_b_station2[j] = seed_station2[LANES + j];
    assign seed_b_index[j] = seed_index[LANES + j];
    assign seed_b_phi[j] = seed_phi[LANES + j];
    assign seed_b_bend[j] = seed_bend[LANES + j];
    assign seed_b_eta[j] = seed_eta[LANES + j];
  end

endmodule
