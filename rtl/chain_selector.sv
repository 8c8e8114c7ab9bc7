// Chain selector

module chain_selector #(
  parameter int LANES = 7
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,

  // final records by chain index, steady from the rank start until the frame is out
  input  logic                     rank_start,
  input  logic [2*LANES-1:0][49:0] records,

  // candidate bus
  output logic                     cand_valid,
  output logic                     cand_first,
  output logic [63:0]              cand_data,

  // pT table access from the ring
  input  logic                     pt_select,
  input  logic                     pt_write,
  input  logic [7:0]               pt_address,
  input  logic [63:0]              pt_write_data,
  output logic [63:0]              pt_read_data
);

  localparam int CHAINS = 2 * LANES;
  localparam int FIRST = LANES < 8 ? LANES : 8;

  // Record fields
  localparam int VALID = 49;
  localparam int STATION2 = 48;
  localparam int SEED_INDEX = 44;
  localparam int PHI = 33;
  localparam int ETA = 29;
  localparam int CURVATURE = 25;
  localparam int COUNT = 23;
  localparam int PATTERN = 20;
  localparam int RESIDUAL = 12;
  localparam int INDEX2 = 8;

  // Positions that can hold a station 1 seed
  function automatic logic station1_position(int position);
    if (position < LANES)
      return position < FIRST;
    return FIRST + position - LANES <= 11;
  endfunction

  // Merge two codes whose bit k means at least k+1 chains ahead
  function automatic logic [3:0] merge(logic [3:0] a, logic [3:0] b);
    logic [3:0] c;
    c[0] = a[0] | b[0];
    c[1] = a[1] | b[1] | (a[0] & b[0]);
    c[2] = a[2] | b[2] | (a[0] & b[1]) | (a[1] & b[0]);
    c[3] = a[3] | b[3] | (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
    return c;
  endfunction

  // Count set bits up to four in the same code
  function automatic logic [3:0] count_to_four(logic [31:0] bits);
    logic [31:0][3:0] level;
    for (int k = 0; k < 32; k++)
      level[k] = {3'b000, bits[k]};
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++)
        level[k] = merge(level[2 * k], level[2 * k + 1]);
    end
    return level[0];
  endfunction

  logic                         reset_local;
  logic [5:0]                   stage;

  always_ff @(posedge clk)
    reset_local <= reset;

  // Track a crossing through the stages, stage[0] in t0+59 to stage[5] in t0+64
  always_ff @(posedge clk) begin
    if (reset_local)
      stage <= 6'd0;
    else
      stage <= {stage[4:0], rank_start};
  end

  // Capture the ranking fields at the rank start (t0+58)
  logic [CHAINS-1:0]            candidate;
  logic [CHAINS-1:0][9:0]       key;
  logic [CHAINS-1:0]            seed_second;
  logic [CHAINS-1:0][3:0]       seed_index;
  logic [CHAINS-1:0]            matched_second;
  logic [CHAINS-1:0][3:0]       matched_index;

  for (genvar i = 0; i < CHAINS; i++) begin : capture
    always_ff @(posedge clk) begin
      if (rank_start) begin
        candidate[i] <= records[i][VALID] && records[i][COUNT +: 2] != 2'd0;
        key[i] <= {records[i][COUNT +: 2], ~records[i][RESIDUAL +: 8]};
        seed_second[i] <= records[i][VALID] && records[i][STATION2];
        seed_index[i] <= records[i][SEED_INDEX +: 4];
      end
    end

    if (station1_position(i)) begin : station1
      always_ff @(posedge clk) begin
        if (rank_start) begin
          matched_second[i] <= records[i][VALID] && !records[i][STATION2] && records[i][PATTERN];
          matched_index[i] <= records[i][INDEX2 +: 4];
        end
      end
    end else begin : station2_only
      assign matched_second[i] = 1'b0;
      assign matched_index[i] = 4'd0;
    end
  end

  // Compare every pair in t0+59. Chain i ranks above chain j (i < j) when its key
  // is not smaller, because the lower chain index wins a tie.
  logic [CHAINS-1:0][CHAINS-1:0] ahead_now;
  logic [CHAINS-1:0][CHAINS-1:0] ahead;
  logic [CHAINS-1:0][CHAINS-1:0] same_muon;
  logic [CHAINS-1:0]             removed;
  logic [CHAINS-1:0]             alive;

  always_comb begin
    ahead_now = '0;
    for (int i = 0; i < CHAINS; i++) begin
      for (int j = i + 1; j < CHAINS; j++) begin
        ahead_now[i][j] = key[i] >= key[j];
        ahead_now[j][i] = !(key[i] >= key[j]);
      end
    end
  end

  // Pair a station 1 chain with the station 2 chain whose seed it matched
  always_comb begin
    same_muon = '0;
    for (int i = 0; i < CHAINS; i++) begin
      for (int j = 0; j < CHAINS; j++) begin
        if (i != j && station1_position(i))
          same_muon[i][j] = matched_second[i] && seed_second[j] && matched_index[i] == seed_index[j];
      end
    end
  end

  // Remove the lower-ranked chain of every such pair
  always_comb begin
    removed = '0;
    for (int i = 0; i < CHAINS; i++) begin
      for (int j = 0; j < CHAINS; j++) begin
        if (i != j)
          removed[i] = removed[i] | ((same_muon[i][j] | same_muon[j][i]) & ahead_now[j][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      alive <= candidate & ~removed;
      for (int i = 0; i < CHAINS; i++) begin
        for (int j = i + 1; j < CHAINS; j++)
          ahead[i][j] <= ahead_now[i][j];
      end
    end
  end

  // Rank the surviving candidates (t0+60)
  logic [CHAINS-1:0][3:0]  rank_code;
  logic [3:0][CHAINS-1:0]  order;
  logic [3:0][CHAINS-1:0]  pick;

  always_comb begin
    for (int i = 0; i < CHAINS; i++) begin
      logic [31:0] beaten;
      beaten = '0;
      for (int j = 0; j < CHAINS; j++) begin
        if (j < i)
          beaten[j] = alive[j] & ahead[j][i];
        else if (j > i)
          beaten[j] = alive[j] & !ahead[i][j];
      end
      rank_code[i] = count_to_four(beaten);
    end
  end

  always_comb begin
    for (int i = 0; i < CHAINS; i++) begin
      order[0][i] = alive[i] & !rank_code[i][0];
      order[1][i] = alive[i] & rank_code[i][0] & !rank_code[i][1];
      order[2][i] = alive[i] & rank_code[i][1] & !rank_code[i][2];
      order[3][i] = alive[i] & rank_code[i][2] & !rank_code[i][3];
    end
  end

  // Hold the top four and step through them, one a cycle from t0+61
  always_ff @(posedge clk) begin
    if (reset_local)
      pick <= '0;
    else if (stage[1])
      pick <= order;
    else
      pick <= {{CHAINS{1'b0}}, pick[3:1]};
  end

  // Read the current candidate's record and form its pT table address
  logic              present_now;
  logic [7:0]        read_address;
  logic [49:0]       record_now;

  always_comb begin
    record_now = '0;
    for (int i = 0; i < CHAINS; i++)
      record_now = record_now | (pick[0][i] ? records[i] : 50'd0);
  end

  assign present_now = |pick[0];
  assign read_address = {record_now[CURVATURE +: 4], record_now[PATTERN +: 3], record_now[STATION2]};

  // pT table, also used by the ring while the pipeline is idle
  logic [63:0] table_data;

  sram_256x64 pt_table (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (pt_select || present_now),
    .write       (pt_select && pt_write),
    .address     (pt_select ? pt_address : read_address),
    .write_data  (pt_write_data),
    .read_data   (table_data)
  );

  assign pt_read_data = table_data;

  // Hold the candidate's record while the table is read
  logic        present;
  logic        beat_first;
  logic        beat_live;
  logic        second;
  logic [3:0]  index;
  logic [10:0] phi;
  logic [3:0]  eta;
  logic [1:0]  count;
  logic [2:0]  pattern;
  logic [7:0]  residual;
  logic [11:0] later_index;
  logic [15:0] pt;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      present <= 1'b0;
      beat_first <= 1'b0;
      beat_live <= 1'b0;
    end else begin
      present <= present_now;
      beat_first <= stage[2];
      beat_live <= |stage[5:2];
    end
  end

  always_ff @(posedge clk) begin
    if (present_now) begin
      second <= record_now[STATION2];
      index <= record_now[SEED_INDEX +: 4];
      phi <= record_now[PHI +: 11];
      eta <= record_now[ETA +: 4];
      count <= record_now[COUNT +: 2];
      pattern <= record_now[PATTERN +: 3];
      residual <= record_now[RESIDUAL +: 8];
      later_index <= record_now[11:0];
    end
  end

  // Pick the code for the candidate's eta
  assign pt = table_data[16 * eta[3:2] +: 16];

  // Candidate output register
  always_ff @(posedge clk) begin
    if (reset_local) begin
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_data <= 64'd0;
    end else begin
      cand_valid <= beat_live;
      cand_first <= beat_first;
      if (present)
        cand_data <= {pt, 3'(count) + 3'd1, second, pattern, phi, eta, residual, index, later_index, 2'b00};
      else
        cand_data <= 64'd0;
    end
  end

endmodule
