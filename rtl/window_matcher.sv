// Window matcher

module window_matcher (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  // seeds of the current crossing, held by seed dispatch
  input  logic              seed_a_valid,
  input  logic              seed_a_station2,
  input  logic [3:0]        seed_a_index,
  input  logic [10:0]       seed_a_phi,
  input  logic [5:0]        seed_a_bend,
  input  logic [3:0]        seed_a_eta,
  input  logic              seed_b_valid,
  input  logic              seed_b_station2,
  input  logic [3:0]        seed_b_index,
  input  logic [10:0]       seed_b_phi,
  input  logic [5:0]        seed_b_bend,
  input  logic [3:0]        seed_b_eta,

  // schedule for the slot now in U, as given to the lane
  input  logic              load_station1,
  input  logic              load_station2,
  input  logic              load_select,
  input  logic [1:0]        load_slot,

  // station match for the slot in U in the next cycle, two cycles ahead of its prediction
  input  logic              match_enable,
  input  logic [1:0]        match_slot,
  input  logic [1:0]        match_station,

  // prediction from the lane
  input  logic              prediction_active,
  input  logic              prediction_flag,
  input  logic [17:0]       prediction_x,

  // station broadcast, aligned with the prediction
  input  logic [11:0][10:0] broadcast_phi,
  input  logic [11:0]       broadcast_valid,

  // chain records of one crossing
  input  logic              record_parity,
  output logic [49:0]       record_a,
  output logic [49:0]       record_b,

  // window table access from the ring
  input  logic              window_write,
  input  logic [5:0]        window_address,
  input  logic [7:0]        window_write_data,
  output logic [7:0]        window_read_data
);

  typedef struct packed {
    logic [1:0]  count;
    logic [2:0]  pattern;
    logic [7:0]  residual;
    logic [3:0]  index2;
    logic [3:0]  index3;
    logic [3:0]  index4;
  } match_state_t;

  typedef struct packed {
    logic         valid;
    logic         station2;
    logic [3:0]   seed_index;
    logic [10:0]  phi;
    logic [3:0]   eta;
    logic [3:0]   curvature_bin;
    match_state_t match_state;
  } chain_record_t;

  localparam int STUBS = 12;
  localparam int WINDOW_ENTRIES = 48;
  localparam logic [1:0] LAST_STATION = 2'd2;

  logic reset_local;

  // Register the reset locally
  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  chain_record_t [3:0] working;

  // Write the window table from the ring, clocked only on a write
  logic [7:0] window_table [WINDOW_ENTRIES];
  logic [5:0] table_address;
  logic [7:0] table_word;
  logic       table_clock;

  clock_gate table_gate (
    .clk         (clk),
    .enable      (window_write),
    .test_enable (test_enable),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    for (int e = 0; e < WINDOW_ENTRIES; e++) begin
      if (window_address == 6'(e))
        window_table[e] <= window_write_data;
    end
  end

  // Take the match schedule into local registers, a cycle ahead of the lookup
  logic       lookup_enable;
  logic [1:0] lookup_slot;
  logic [1:0] lookup_station;

  always_ff @(posedge clk) begin
    if (reset_local)
      lookup_enable <= 1'b0;
    else
      lookup_enable <= match_enable;
  end

  always_ff @(posedge clk) begin
    lookup_slot <= match_slot;
    lookup_station <= match_station;
  end

  // Look up the half-width for the slot now in U
  logic [3:0] lookup_bin;

  assign table_address = {lookup_station, lookup_bin};

  always_comb begin
    table_word = 8'd0;
    for (int e = 0; e < WINDOW_ENTRIES; e++) begin
      if (table_address == 6'(e))
        table_word = window_table[e];
    end
  end

  // Read the table for the ring through its own port. The ring holds the
  // address for the whole access and takes the data cycles later, so the
  // register adds no wait.
  logic [7:0] ring_word;

  always_comb begin
    ring_word = 8'd0;
    for (int e = 0; e < WINDOW_ENTRIES; e++) begin
      if (window_address == 6'(e))
        ring_word = window_table[e];
    end
  end

  always_ff @(posedge clk)
    window_read_data <= ring_word;

  // Delay the station 1 load to the record start
  logic [3:0]       delay_station1;
  logic [3:0]       delay_select;
  logic [3:0][1:0]  delay_slot;
  logic             init_station1;
  logic             init_select;
  logic [1:0]       init_slot;
  logic             seed_valid;
  logic             seed_station2;
  logic [3:0]       seed_index;
  logic [10:0]      seed_phi;
  logic [5:0]       seed_bend;
  logic [3:0]       seed_eta;
  logic             init_enable;
  chain_record_t    init_record;

  always_ff @(posedge clk) begin
    if (reset_local)
      delay_station1 <= 4'd0;
    else
      delay_station1 <= {delay_station1[2:0], load_station1};
  end

  always_ff @(posedge clk) begin
    delay_select <= {delay_select[2:0], load_select};
    delay_slot <= {delay_slot[2:0], load_slot};
  end

  // A station 1 record starts four cycles after its load, once the previous
  // occupant's station 4 match has left the pipeline.
  assign init_station1 = delay_station1[3];
  assign init_select = init_station1 ? delay_select[3] : load_select;
  assign init_slot = init_station1 ? delay_slot[3] : load_slot;

  assign seed_valid = init_select ? seed_b_valid : seed_a_valid;
  assign seed_station2 = init_select ? seed_b_station2 : seed_a_station2;
  assign seed_index = init_select ? seed_b_index : seed_a_index;
  assign seed_phi = init_select ? seed_b_phi : seed_a_phi;
  assign seed_bend = init_select ? seed_b_bend : seed_a_bend;
  assign seed_eta = init_select ? seed_b_eta : seed_a_eta;

  assign init_enable = init_station1 | (load_station2 & seed_valid & seed_station2);

  always_comb begin
    init_record = '0;
    init_record.valid = seed_valid & (seed_station2 ^ init_station1);
    init_record.station2 = seed_station2;
    init_record.seed_index = seed_index;
    init_record.phi = seed_phi;
    init_record.eta = seed_eta;
    init_record.curvature_bin = seed_bend[5:2];
  end

  // Take the curvature bin of the scheduled slot with the schedule, which
  // keeps the record select out of the lookup cycle. The bin is the one
  // the record holds in the lookup cycle, because a record starts only for
  // the slot now in U, never for the next one, and a match leaves the bin
  // as it is.
  always_ff @(posedge clk)
    lookup_bin <= working[match_slot].curvature_bin;

  // Register the half-width for the slot now in U
  logic       distance_enable;
  logic [1:0] distance_slot;
  logic [1:0] distance_station;
  logic [7:0] distance_window;

  always_ff @(posedge clk) begin
    if (reset_local)
      distance_enable <= 1'b0;
    else
      distance_enable <= lookup_enable;
  end

  always_ff @(posedge clk) begin
    distance_slot <= lookup_slot;
    distance_station <= lookup_station;
    distance_window <= table_word;
  end

  // m1: window bounds, common to all stubs. A stub is in the window when
  // x_hi - W + (x_lo != 0) <= phi <= x_hi + W, with x = 32 x_hi + x_lo. The
  // lower test appends ~fraction to phi and 1 to the bound to fold in the +1.
  logic signed [12:0] position_high;
  logic [4:0]         position_low;
  logic               fraction;
  logic               compare_enable;
  logic signed [13:0] lower_bound;
  logic signed [13:0] upper_bound;

  assign position_high = prediction_x[17:5];
  assign position_low = prediction_x[4:0];
  assign fraction = |position_low;
  assign compare_enable = distance_enable & prediction_active & ~prediction_flag;
  assign lower_bound = 14'(position_high) - $signed({6'd0, distance_window});
  assign upper_bound = 14'(position_high) + $signed({6'd0, distance_window});

  // m1: quotient floor(d / 32) of every stub. Inside the window the low nine
  // bits of x_hi - phi are the exact difference, and a stub above the
  // prediction gives d = ~(x - 32 phi) + 1.
  logic [STUBS-1:0]      in_window;
  logic [STUBS-1:0]      above;
  logic [STUBS-1:0][7:0] quotient;

  always_comb begin
    for (int j = 0; j < STUBS; j++) begin
      logic [10:0]        stub_phi;
      logic signed [13:0] phi;
      logic [8:0]         difference;
      logic [7:0]         magnitude;
      stub_phi = broadcast_phi[j];
      phi = $signed({3'd0, stub_phi});
      in_window[j] = compare_enable & broadcast_valid[j] & ($signed({phi, ~fraction}) >= $signed({lower_bound, 1'b1})) & (phi <= upper_bound);
      difference = position_high[8:0] - stub_phi[8:0];
      above[j] = difference[8];
      magnitude = difference[7:0] ^ {8{above[j]}};
      quotient[j] = magnitude + {7'd0, above[j] & ~fraction};
    end
  end

  // The remainders of all stubs below the prediction are equal, and so are
  // those of all stubs above it, so the quotients decide every comparison.
  // Between the two sides the remainder only breaks a quotient tie, by how
  // the low five bits of x compare with 16.
  logic low_fraction;
  logic high_fraction;

  assign low_fraction = fraction & ~position_low[4];
  assign high_fraction = position_low[4] & (position_low[3:0] != 4'd0);

  logic                  closest_enable;
  logic [1:0]            closest_slot;
  logic [1:0]            closest_station;
  logic [STUBS-1:0]      closest_in_window;
  logic [STUBS-1:0]      closest_above;
  logic [STUBS-1:0][7:0] closest_quotient;
  logic                  closest_low_fraction;
  logic                  closest_high_fraction;

  always_ff @(posedge clk) begin
    if (reset_local)
      closest_enable <= 1'b0;
    else
      closest_enable <= distance_enable;
  end

  // Clock the stage only for a lookup, since update takes it only then
  logic closest_clock;

  clock_gate closest_gate (
    .clk         (clk),
    .enable      (distance_enable),
    .test_enable (test_enable),
    .gated_clk   (closest_clock)
  );

  always_ff @(posedge closest_clock) begin
    closest_slot <= distance_slot;
    closest_station <= distance_station;
    closest_in_window <= in_window;
    closest_above <= above;
    closest_quotient <= quotient;
    closest_low_fraction <= low_fraction;
    closest_high_fraction <= high_fraction;
  end

  // m2: find the closest stub of each group of three, lowest index on a tie
  function automatic logic wins(input logic first_in, input logic first_above, input logic [7:0] first_quotient,
                                input logic second_in, input logic second_above, input logic [7:0] second_quotient,
                                input logic low, input logic high);
    logic strict;
    strict = (~first_above & second_above & high) | (first_above & ~second_above & low);
    return first_in & (~second_in | ({first_quotient, strict} < {second_quotient, 1'b1}));
  endfunction

  logic [3:0]      group_found;
  logic [3:0]      group_above;
  logic [3:0][7:0] group_quotient;
  logic [3:0][1:0] group_member;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic first_over_second;
      logic first_over_third;
      logic second_over_third;
      logic [2:0] pick;
      first_over_second = wins(closest_in_window[3*g], closest_above[3*g], closest_quotient[3*g],
                               closest_in_window[3*g+1], closest_above[3*g+1], closest_quotient[3*g+1],
                               closest_low_fraction, closest_high_fraction);
      first_over_third = wins(closest_in_window[3*g], closest_above[3*g], closest_quotient[3*g],
                              closest_in_window[3*g+2], closest_above[3*g+2], closest_quotient[3*g+2],
                              closest_low_fraction, closest_high_fraction);
      second_over_third = wins(closest_in_window[3*g+1], closest_above[3*g+1], closest_quotient[3*g+1],
                               closest_in_window[3*g+2], closest_above[3*g+2], closest_quotient[3*g+2],
                               closest_low_fraction, closest_high_fraction);
      pick[0] = first_over_second & first_over_third;
      pick[1] = ~first_over_second & second_over_third;
      pick[2] = ~pick[0] & ~pick[1];
      group_found[g] = |closest_in_window[3*g +: 3];
      group_above[g] = |(pick & closest_above[3*g +: 3]);
      group_quotient[g] = ({8{pick[0]}} & closest_quotient[3*g]) | ({8{pick[1]}} & closest_quotient[3*g+1]) | ({8{pick[2]}} & closest_quotient[3*g+2]);
      group_member[g] = {pick[2], pick[1]};
    end
  end

  // m2: pick the closest of the four group winners
  logic            over01;
  logic            over02;
  logic            over03;
  logic            over12;
  logic            over13;
  logic            over23;
  logic [3:0]      group_pick;
  logic            match_found;
  logic [3:0]      match_index;
  logic [7:0]      match_quotient;

  always_comb begin
    over01 = wins(group_found[0], group_above[0], group_quotient[0], group_found[1], group_above[1], group_quotient[1],
                  closest_low_fraction, closest_high_fraction);
    over02 = wins(group_found[0], group_above[0], group_quotient[0], group_found[2], group_above[2], group_quotient[2],
                  closest_low_fraction, closest_high_fraction);
    over03 = wins(group_found[0], group_above[0], group_quotient[0], group_found[3], group_above[3], group_quotient[3],
                  closest_low_fraction, closest_high_fraction);
    over12 = wins(group_found[1], group_above[1], group_quotient[1], group_found[2], group_above[2], group_quotient[2],
                  closest_low_fraction, closest_high_fraction);
    over13 = wins(group_found[1], group_above[1], group_quotient[1], group_found[3], group_above[3], group_quotient[3],
                  closest_low_fraction, closest_high_fraction);
    over23 = wins(group_found[2], group_above[2], group_quotient[2], group_found[3], group_above[3], group_quotient[3],
                  closest_low_fraction, closest_high_fraction);
    group_pick[0] = over01 & over02 & over03;
    group_pick[1] = ~over01 & over12 & over13;
    group_pick[2] = ~over02 & ~over12 & over23;
    group_pick[3] = ~over03 & ~over13 & ~over23;
    match_found = |group_found;
    match_index = 4'd0;
    match_quotient = 8'd0;
    for (int g = 0; g < 4; g++) begin
      if (group_pick[g]) begin
        match_index = 4'(3 * g) + {2'd0, group_member[g]};
        match_quotient = group_quotient[g];
      end
    end
  end

  logic       update_enable;
  logic       update_found;
  logic [1:0] update_slot;
  logic [1:0] update_station;
  logic [3:0] update_index;
  logic [7:0] update_quotient;

  always_ff @(posedge clk) begin
    if (reset_local)
      update_enable <= 1'b0;
    else
      update_enable <= closest_enable;
  end

  always_ff @(posedge clk) begin
    update_found <= match_found;
    update_slot <= closest_slot;
    update_station <= closest_station;
    update_index <= match_index;
    update_quotient <= match_quotient;
  end

  // m3: add the match to the working record
  match_state_t  current;
  match_state_t  updated;
  logic [8:0]    residual_sum;

  assign current = working[update_slot].match_state;
  assign residual_sum = {1'b0, current.residual} + {1'b0, update_quotient};

  always_comb begin
    updated = current;
    if (update_found) begin
      updated.count = current.count + 2'd1;
      updated.residual = residual_sum[8] ? 8'hff : residual_sum[7:0];
      case (update_station)
        2'd0: begin
          updated.pattern[0] = 1'b1;
          updated.index2 = update_index;
        end
        2'd1: begin
          updated.pattern[1] = 1'b1;
          updated.index3 = update_index;
        end
        default: begin
          updated.pattern[2] = 1'b1;
          updated.index4 = update_index;
        end
      endcase
    end
  end

  // Take the seed fields of each slot from its own record
  chain_record_t completed [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      chain_record_t record;
      record = working[s];
      record.match_state = updated;
      completed[s] = record;
    end
  end

  // Clock the working records only when a slot starts or takes a match
  logic working_write;
  logic working_clock;

  assign working_write = init_enable | (update_enable & update_found);

  clock_gate working_gate (
    .clk         (clk),
    .enable      (working_write),
    .test_enable (test_enable),
    .gated_clk   (working_clock)
  );

  always_ff @(posedge working_clock) begin
    for (int s = 0; s < 4; s++) begin
      if (init_enable && init_slot == 2'(s))
        working[s] <= init_record;
      else if (update_enable && update_found && update_slot == 2'(s))
        working[s] <= completed[s];
    end
  end

  // Keep the final records, indexed by {parity, position}, which is the
  // slot. The bank is clocked only when a slot leaves its last station.
  chain_record_t final_bank [4];
  logic          final_write;
  logic          final_clock;

  assign final_write = update_enable & (update_station == LAST_STATION);

  clock_gate final_gate (
    .clk         (clk),
    .enable      (final_write),
    .test_enable (test_enable),
    .gated_clk   (final_clock)
  );

  always_ff @(posedge final_clock) begin
    for (int s = 0; s < 4; s++) begin
      if (update_slot == 2'(s))
        final_bank[s] <= completed[s];
    end
  end

  assign record_a = final_bank[{record_parity, 1'b0}];
  assign record_b = final_bank[{record_parity, 1'b1}];

endmodule
