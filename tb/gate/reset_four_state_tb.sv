// Four-state reset testbench

`timescale 1ns/1ps

module reset_four_state_tb;

  localparam real CORE_HALF_PERIOD_NS = 0.5;
  localparam real RING_HALF_PERIOD_NS = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  RING_CHECK_CYCLES = 100;
  localparam int  OUTPUTS = 8;
  localparam int  REQUIRED = 6;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n;
  logic         rst_ring_n;
  wire          cand_valid;
  wire          cand_first;
  wire  [63:0]  cand_data;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire          ring_out_first;
  wire  [7:0]   scan_out;
  wire          scan_ring_out;

  track_extrapolator dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .stub_valid     (1'b0),
    .stub_marker    (1'b0),
    .stub_data      (192'd0),
    .cand_valid     (cand_valid),
    .cand_first     (cand_first),
    .cand_data      (cand_data),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_block_id  (4'd5),
    .test_mode      (1'b0),
    .scan_enable    (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
  );

  // Run the functional clocks: core at 1 GHz, ring at 50 MHz
  always #(CORE_HALF_PERIOD_NS) clk_core = ~clk_core;
  always #(RING_HALF_PERIOD_NS) clk_ring = ~clk_ring;

  // Name the observed outputs. Only the first REQUIRED must be known, since the
  // scan outputs have no function in functional mode.
  string name [OUTPUTS] = '{"cand_valid", "cand_first", "cand_data[63:0]", "ring_out_valid",
                            "ring_out_first", "ring_out_data[7:0]", "scan_out[7:0]", "scan_ring_out"};
  int          samples [OUTPUTS];
  int          unknown [OUTPUTS];
  int          first_unknown [OUTPUTS];
  int          nonzero [OUTPUTS];
  logic [63:0] unknown_bits [OUTPUTS];
  int          core_cycle = -1;
  int          ring_cycle = -1;
  bit          released = 1'b0;
  int          failed;
  string       note;

  task automatic observe(int index, logic [63:0] value, int width, int cycle);
    logic [63:0] bits;
    bits = '0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      bits[bit_index] = value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1;
    samples[index]++;
    if (bits != 0) begin
      if (unknown[index] == 0)
        first_unknown[index] = cycle;
      unknown[index]++;
      unknown_bits[index] |= bits;
    end else if (value != 0) begin
      nonzero[index]++;
    end
  endtask

  function automatic string bit_list(logic [63:0] bits);
    string text;
    text = "";
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (bits[bit_index])
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", bit_index)};
    return text;
  endfunction

  // Sample before each rising edge, counting cycles from the reset release
  always @(negedge clk_core) begin
    if (released) begin
      core_cycle++;
      if (core_cycle >= SETTLE_CYCLES) begin
        observe(0, 64'(cand_valid), 1, core_cycle);
        observe(1, 64'(cand_first), 1, core_cycle);
        observe(2, cand_data, 64, core_cycle);
        observe(6, 64'(scan_out), 8, core_cycle);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (released) begin
      ring_cycle++;
      if (ring_cycle >= SETTLE_CYCLES) begin
        observe(3, 64'(ring_out_valid), 1, ring_cycle);
        observe(4, 64'(ring_out_first), 1, ring_cycle);
        observe(5, 64'(ring_out_data), 8, ring_cycle);
        observe(7, 64'(scan_ring_out), 1, ring_cycle);
      end
    end
  end

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      nonzero[index] = 0;
      unknown_bits[index] = '0;
    end

    // Hold both resets for the minimum length from an unknown start
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    $display("reset_four_state_tb: both resets low for %0.1f ns", RESET_NS);
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    released = 1'b1;
    $display("reset_four_state_tb: resets released at %0.1f ns", $realtime);

    // Idle until the ring outputs have been seen for long enough
    wait (ring_cycle == SETTLE_CYCLES + RING_CHECK_CYCLES);
    #1;

    // Report every output
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        note = $sformatf("%s is X or Z at %0d of %0d samples, first %0d %s cycles after release, bits %s",
                         name[index], unknown[index], samples[index], first_unknown[index],
                         (index >= 3 && index != 6) ? "ring" : "core", bit_list(unknown_bits[index]));
        if (index < REQUIRED) begin
          $display("reset_four_state_tb: %s", note);
          failed++;
        end else begin
          $display("reset_four_state_tb: %s (allowed, no function in functional mode)", note);
        end
      end else if (nonzero[index] != 0 && index < REQUIRED) begin
        $display("reset_four_state_tb: %s is known but not 0 at %0d of %0d samples with no traffic",
                 name[index], nonzero[index], samples[index]);
        failed++;
      end else begin
        if (nonzero[index] != 0)
          $display("reset_four_state_tb: %s is known at all %0d samples, not 0 at %0d", name[index],
                   samples[index], nonzero[index]);
        else
          $display("reset_four_state_tb: %s is known at all %0d samples, always 0", name[index], samples[index]);
      end
    end
    if (failed != 0)
      $display("reset_four_state_tb: FAIL: %0d outputs unknown or wrong after reset", failed);
    else
      $display("reset_four_state_tb: PASS");
    $finish;
  end

endmodule
