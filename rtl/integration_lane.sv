// Integration lane

module integration_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // seeds of the current crossing, held by seed dispatch
  input  logic        seed_a_valid,
  input  logic        seed_a_station2,
  input  logic [10:0] seed_a_phi,
  input  logic [5:0]  seed_a_bend,
  input  logic [3:0]  seed_a_eta,
  input  logic        seed_b_valid,
  input  logic        seed_b_station2,
  input  logic [10:0] seed_b_phi,
  input  logic [5:0]  seed_b_bend,
  input  logic [3:0]  seed_b_eta,

  // schedule for the slot now in U
  input  logic        load_station1,
  input  logic        load_station2,
  input  logic        load_select,

  // prediction of the slot that left U in the previous cycle
  output logic        prediction_active,
  output logic        prediction_flag,
  output logic [17:0] prediction_x,

  // field map access from the ring
  input  logic        field_select,
  input  logic        field_write,
  input  logic [7:0]  field_address,
  input  logic [31:0] field_write_data,
  output logic [31:0] field_read_data
);

  // The constant row collects the -2^k terms left by inverting the sign bit of
  // every partial product row (eight B2 rows, three B1 rows and the bend row).
  localparam logic [31:0] SIGN_CORRECTION = 32'h60ab_0000;
  localparam logic [3:0]  LAST_SUBSTEP = 4'd11;
  localparam logic [3:0]  STATION2_SUBSTEP = 4'd4;

  // Form a radix-4 Booth partial product, complemented when negative
  function automatic logic [16:0] booth_product(input logic [15:0] multiplicand, input logic [2:0] digit);
    logic        one;
    logic        two;
    logic [16:0] single;
    logic [16:0] double;
    one = digit[1] ^ digit[0];
    two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    single = {multiplicand[15], multiplicand};
    double = {multiplicand, 1'b0};
    return ((single & {17{one}}) | (double & {17{two}})) ^ {17{digit[2]}};
  endfunction

  // Place a partial product with its sign bit inverted
  function automatic logic [31:0] product_row(input logic [16:0] product, input int shift);
    logic [31:0] row;
    row = {15'd0, ~product[16], product[15:0]};
    return row << shift;
  endfunction

  // Compress three rows into sum (low word) and carry (high word)
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [30:0] majority;
    majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  logic        reset_local;

  // Slot state in F, written at the end of U
  logic        fetch_active;
  logic        fetch_edge;
  logic [17:0] fetch_position;
  logic [15:0] fetch_bend;
  logic [5:0]  fetch_curvature;
  logic [3:0]  fetch_eta;
  logic [3:0]  fetch_substep;

  // Slot state in M1
  logic        multiply1_active;
  logic        multiply1_edge;
  logic [15:0] multiply1_bend;
  logic [5:0]  multiply1_curvature;
  logic [3:0]  multiply1_eta;
  logic [3:0]  multiply1_substep;
  logic [21:0] multiply1_base;
  logic [31:0] multiply1_field;

  // Slot state in M2
  logic        multiply2_active;
  logic        multiply2_edge;
  logic [5:0]  multiply2_curvature;
  logic [3:0]  multiply2_eta;
  logic [3:0]  multiply2_substep;
  logic [21:0] multiply2_base;
  logic [31:0] multiply2_row0;
  logic [31:0] multiply2_row1;
  logic [31:0] multiply2_row2;

  // Slot state in U
  logic        update_active;
  logic        update_edge;
  logic [5:0]  update_curvature;
  logic [3:0]  update_eta;
  logic [3:0]  update_substep;
  logic [21:0] update_base;
  logic [15:0] update_bend;

  // Register the reset locally
  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // Drive the field map from the ring or the slot in U
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_read_data;
  logic [7:0]  next_address;
  logic        next_active;

  assign memory_enable = field_select | next_active;
  assign memory_write = field_select & field_write;
  assign memory_address = field_select ? field_address : next_address;

  sram_256x32 field_map (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (memory_enable),
    .write       (memory_write),
    .address     (memory_address),
    .write_data  (field_write_data),
    .read_data   (memory_read_data)
  );

  assign field_read_data = memory_read_data;

  // F: register the field word and form 8x + b for the update
  logic [21:0] fetch_base;

  assign fetch_base = {fetch_position[17], fetch_position, 3'd0} + {{6{fetch_bend[15]}}, fetch_bend};

  always_ff @(posedge clk) begin
    multiply1_edge <= fetch_edge;
    multiply1_bend <= fetch_bend;
    multiply1_curvature <= fetch_curvature;
    multiply1_eta <= fetch_eta;
    multiply1_substep <= fetch_substep;
    multiply1_base <= fetch_base;
    multiply1_field <= memory_read_data;
  end

  // M1: form the rows of B2 b, B1 bend 2^9 and b 2^14
  logic [15:0]      field_b1;
  logic [15:0]      field_b2;
  logic [16:0]      bend_digits;
  logic [6:0]       curvature_digits;
  logic [12:0][31:0] rows;
  logic [8:0][31:0]  level1;
  logic [5:0][31:0]  level2;
  logic [3:0][31:0]  level3;
  logic [31:0]       correction;

  assign field_b1 = multiply1_field[31:16];
  assign field_b2 = multiply1_field[15:0];
  assign bend_digits = {multiply1_bend, 1'b0};
  assign curvature_digits = {multiply1_curvature, 1'b0};

  always_comb begin
    correction = SIGN_CORRECTION;
    for (int i = 0; i < 8; i++) begin
      rows[i] = product_row(booth_product(field_b2, bend_digits[2*i +: 3]), 2 * i);
      correction[2*i] = bend_digits[2*i+2];
    end
    for (int i = 0; i < 3; i++) begin
      rows[8+i] = product_row(booth_product(field_b1, curvature_digits[2*i +: 3]), 9 + 2 * i);
      correction[9+2*i] = curvature_digits[2*i+2];
    end
    rows[11] = {2'd0, ~multiply1_bend[15], multiply1_bend[14:0], 14'd0};
    rows[12] = correction;
  end

  // M1: reduce 13 rows to 3
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
  end

  always_ff @(posedge clk) begin
    multiply2_edge <= multiply1_edge;
    multiply2_curvature <= multiply1_curvature;
    multiply2_eta <= multiply1_eta;
    multiply2_substep <= multiply1_substep;
    multiply2_base <= multiply1_base;
    {multiply2_row1, multiply2_row0} <= compress(level3[0], level3[1], level3[2]);
    multiply2_row2 <= level3[3];
  end

  // M2: reduce to 2 rows, add them and saturate b'
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [31:0] product;
  logic [17:0] quotient;
  logic        bend_overflow;
  logic [15:0] bend_saturated;

  assign {product_carry, product_sum} = compress(multiply2_row0, multiply2_row1, multiply2_row2);
  assign product = product_sum + product_carry;
  assign quotient = 18'(product >> 14);
  assign bend_overflow = (quotient[17] != quotient[16]) | (quotient[17] != quotient[15]);
  assign bend_saturated = bend_overflow ? {quotient[17], {15{~quotient[17]}}} : quotient[15:0];

  always_ff @(posedge clk) begin
    update_edge <= multiply2_edge;
    update_curvature <= multiply2_curvature;
    update_eta <= multiply2_eta;
    update_substep <= multiply2_substep;
    update_base <= multiply2_base;
    update_bend <= bend_saturated;
  end

  // U: form x' = sat18((8x + b + b') >>> 3) and the edge flag
  logic [21:0] position_sum;
  logic [18:0] position_wide;
  logic        position_outside;
  logic [17:0] position_saturated;
  logic        edge_updated;

  assign position_sum = update_base + {{6{update_bend[15]}}, update_bend};
  assign position_wide = 19'(position_sum >> 3);
  assign position_outside = position_wide[18] != position_wide[17];
  assign position_saturated = position_outside ? {position_wide[18], {17{~position_wide[18]}}} : position_wide[17:0];
  assign edge_updated = update_edge | position_outside;

  // U: select the seed to load
  logic        seed_valid;
  logic        seed_station2;
  logic [10:0] seed_phi;
  logic [5:0]  seed_bend;
  logic [3:0]  seed_eta;
  logic        take_station1;
  logic        take_station2;
  logic        take_seed;
  logic        continue_seed;

  assign seed_valid = load_select ? seed_b_valid : seed_a_valid;
  assign seed_station2 = load_select ? seed_b_station2 : seed_a_station2;
  assign seed_phi = load_select ? seed_b_phi : seed_a_phi;
  assign seed_bend = load_select ? seed_b_bend : seed_a_bend;
  assign seed_eta = load_select ? seed_b_eta : seed_a_eta;

  assign take_station1 = load_station1 & seed_valid & ~seed_station2;
  assign take_station2 = load_station2 & seed_valid & seed_station2;
  assign take_seed = take_station1 | take_station2;
  assign continue_seed = update_active & (update_substep != LAST_SUBSTEP) & ~load_station1;

  // U: next slot state and field address
  logic [3:0]  next_substep;
  logic [3:0]  next_eta;

  assign next_active = ~reset_local & (take_seed | continue_seed);

  always_comb begin
    if (take_station1)
      next_substep = 4'd0;
    else if (take_station2)
      next_substep = STATION2_SUBSTEP;
    else
      next_substep = update_substep + 4'd1;
  end

  assign next_eta = take_seed ? seed_eta : update_eta;
  assign next_address = {next_substep, next_eta};

  always_ff @(posedge clk) begin
    fetch_substep <= next_substep;
    fetch_eta <= next_eta;
    if (take_seed) begin
      fetch_edge <= 1'b0;
      fetch_position <= {2'd0, seed_phi, 5'd0};
      fetch_bend <= {{2{seed_bend[5]}}, seed_bend, 8'd0};
      fetch_curvature <= seed_bend;
    end else begin
      fetch_edge <= edge_updated;
      fetch_position <= position_saturated;
      fetch_bend <= update_bend;
      fetch_curvature <= update_curvature;
    end
  end

  // Rotate the active bits with their slots
  always_ff @(posedge clk) begin
    if (reset_local) begin
      fetch_active <= 1'b0;
      multiply1_active <= 1'b0;
      multiply2_active <= 1'b0;
      update_active <= 1'b0;
    end else begin
      fetch_active <= next_active;
      multiply1_active <= fetch_active;
      multiply2_active <= multiply1_active;
      update_active <= multiply2_active;
    end
  end

  // Register the prediction of the slot in U
  always_ff @(posedge clk) begin
    if (reset_local)
      prediction_active <= 1'b0;
    else
      prediction_active <= update_active;
  end

  always_ff @(posedge clk) begin
    prediction_flag <= edge_updated;
    prediction_x <= position_saturated;
  end

endmodule
