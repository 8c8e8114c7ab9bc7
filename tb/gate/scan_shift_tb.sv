// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_REPORTS = 5;
  localparam real HALF_PERIOD_NS = 5.0;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_enable = 1'b1;
  logic [7:0]   scan_in = '0;
  logic         scan_ring_in = 1'b0;
  wire  [7:0]   scan_out;
  wire          scan_ring_out;
  wire          cand_valid;
  wire          cand_first;
  wire  [63:0]  cand_data;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire          ring_out_first;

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
    .ring_block_id  (4'd0),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (scan_ring_out)
  );

  // Run both clocks at the shift rate, in phase
  always #(HALF_PERIOD_NS) clk_core = ~clk_core;
  always #(HALF_PERIOD_NS) clk_ring = ~clk_ring;

  int          length [CHAINS];
  int          invert [CHAINS];
  int          checked [CHAINS];
  int          errors [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic        pattern [CHAINS][MAX_CYCLES];
  int          cycles;
  int          failed;
  int          value;

  function automatic string chain_name(int chain);
    if (chain < 8)
      return $sformatf("scan_out[%0d]", chain);
    return "scan_ring_out";
  endfunction

  function automatic logic chain_output(int chain);
    return chain < 8 ? scan_out[chain] : scan_ring_out;
  endfunction

  // Step a 32-bit Galois LFSR and return its new low bit
  function automatic logic next_bit(int chain);
    lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'hA3000000 : 32'h0);
    return lfsr[chain][0];
  endfunction

  task automatic drive_inputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain][cycle] = next_bit(chain);
      if (chain < 8)
        scan_in[chain] = pattern[chain][cycle];
      else
        scan_ring_in = pattern[chain][cycle];
    end
  endtask

  // Compare each scan output with the bit shifted in length cycles earlier
  task automatic check_outputs(int edges);
    logic expected;
    logic seen;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges < length[chain])
        continue;
      expected = pattern[chain][edges - length[chain]] ^ logic'(invert[chain]);
      seen = chain_output(chain);
      checked[chain]++;
      if (seen !== expected) begin
        errors[chain]++;
        if (errors[chain] <= MAX_REPORTS)
          $display("scan_shift_tb: %s after %0d clocks is %b, expected %b", chain_name(chain), edges, seen, expected);
      end
    end
  endtask

  initial begin
    // Read the chains that the trace found
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: FAIL: +cycles missing or above %0d", MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift_tb: FAIL: +length%0d missing", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan_shift_tb: FAIL: +invert%0d missing", chain);
        $finish;
      end
      invert[chain] = value;
      lfsr[chain] = 32'h1F2E3D4C + 32'(chain) * 32'h01010101;
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // Shift, driving away from the rising edges
    drive_inputs(0);
    for (int edges = 1; edges <= cycles; edges++) begin
      @(posedge clk_core);
      #1;
      check_outputs(edges);
      if (edges < cycles)
        drive_inputs(edges);
      if (edges % 1000 == 0)
        $display("scan_shift_tb: %0d of %0d shift cycles", edges, cycles);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: %s: length %0d, %0d bits checked, %0d differ",
               chain_name(chain), length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0)
        failed++;
    end
    if (failed != 0)
      $display("scan_shift_tb: FAIL: %0d chains shift wrongly", failed);
    else
      $display("scan_shift_tb: PASS");
    $finish;
  end

endmodule
