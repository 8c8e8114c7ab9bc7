// Configuration ring

module config_ring #(
  parameter int LANES = 7
) (
  // ring side
  input  logic                   clk_ring,
  input  logic                   ring_reset,
  input  logic [3:0]             ring_block_id,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  input  logic                   ring_in_first,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_first,

  // core side
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   test_mode,
  output logic                   run,
  input  logic                   idle,

  // core events
  input  logic                   event_crossing,
  input  logic                   event_overrun,
  input  logic                   event_framing,
  input  logic [4:0]             event_dropped_seeds,

  // field map access
  output logic [LANES-1:0]       field_select,
  output logic                   field_write,
  output logic [7:0]             field_address,
  output logic [31:0]            field_write_data,
  input  logic [LANES-1:0][31:0] field_read_data,

  // window table access
  output logic [LANES-1:0]       window_write,
  output logic [5:0]             window_address,
  output logic [7:0]             window_write_data,
  input  logic [LANES-1:0][7:0]  window_read_data,

  // pT table access
  output logic                   pt_select,
  output logic                   pt_write,
  output logic [7:0]             pt_address,
  output logic [63:0]            pt_write_data,
  input  logic [63:0]            pt_read_data
);

  localparam logic [31:0] IDENTITY = 32'h5445_0100 + 32'(LANES);

  // The register runs the direct form from 0x1D0F, which gives exactly the
  // nondirect form preset to 0xFFFF without its 16 augmentation shifts.
  localparam logic [15:0] CRC_PRESET = 16'h1D0F;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;

  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_FORWARD = 2'd1;
  localparam logic [1:0] MODE_TAKE = 2'd2;
  localparam logic [1:0] MODE_DROP = 2'd3;

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_CRC = 3'd1;
  localparam logic [2:0] STATUS_REJECTED = 3'd2;
  localparam logic [2:0] STATUS_RESET = 3'd3;
  localparam logic [2:0] STATUS_UNKNOWN = 3'd4;

  localparam logic [2:0] CORE_IDLE = 3'd0;
  localparam logic [2:0] CORE_DECODE = 3'd1;
  localparam logic [2:0] CORE_ISSUE = 3'd2;
  localparam logic [2:0] CORE_COLLECT = 3'd3;
  localparam logic [2:0] CORE_ANSWER = 3'd4;

  localparam logic [1:0] KIND_REGISTER = 2'd0;
  localparam logic [1:0] KIND_FIELD = 2'd1;
  localparam logic [1:0] KIND_PT = 2'd2;
  localparam logic [1:0] KIND_WINDOW = 2'd3;

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[15] ? ((value << 1) ^ CRC_POLYNOMIAL) : (value << 1);
    end
    return value;
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [4:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {12'h000, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Ring domain
  logic        ring_reset_local;
  logic [7:0]  in_data;
  logic        in_valid;
  logic        in_first;
  logic [1:0]  frame_mode;
  logic [3:0]  frame_count;
  logic [3:0]  frame_command;
  logic [15:0] frame_address;
  logic [31:0] frame_data;
  logic [15:0] crc_value;
  logic        pending;
  logic        request;
  logic        reply_ready;
  logic [2:0]  reply_status;
  logic        send_active;
  logic [3:0]  send_index;
  logic [15:0] crc_errors;
  logic [15:0] dropped_frames;
  logic        acknowledge_sync;
  logic        core_reset_sync;

  logic        core_reset_local;
  logic        acknowledge;
  logic [2:0]  acknowledge_status;
  logic [31:0] acknowledge_data;
  logic        synchronizer_clear_n;

  // Clear the synchronizers in test mode so that their non-scan stages stay constant.
  assign synchronizer_clear_n = !test_mode;

  // Register the reset once more
  always_ff @(posedge clk_ring) begin
    ring_reset_local <= ring_reset;
  end

  // Register the ring input
  always_ff @(posedge clk_ring) begin
    in_data <= ring_in_data;
    if (ring_reset_local) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_first <= ring_in_first;
    end
  end

  // Synchronize the core's acknowledge and reset
  sync_cell acknowledge_synchronizer (
    .clk     (clk_ring),
    .clear_n (synchronizer_clear_n),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

  sync_cell core_reset_synchronizer (
    .clk     (clk_ring),
    .clear_n (synchronizer_clear_n),
    .d       (core_reset_local),
    .q       (core_reset_sync)
  );

  // Classify the byte in the input register
  logic       frame_start;
  logic       frame_next;
  logic [3:0] byte_index;
  logic       own_frame;
  logic       ring_busy;
  logic [1:0] byte_mode;
  logic       frame_last;
  logic       frame_cut;
  logic       take_byte;
  logic       frame_complete;
  logic       forward_byte;
  logic       drop_event;

  assign frame_start = in_valid && in_first;
  assign frame_next = in_valid && !in_first && (frame_mode != MODE_NONE);
  assign byte_index = frame_start ? 4'd0 : frame_count;
  assign own_frame = in_data[7:4] == ring_block_id;
  assign ring_busy = pending || acknowledge_sync;

  always_comb begin
    if (frame_start && own_frame) begin
      byte_mode = ring_busy ? MODE_DROP : MODE_TAKE;
    end else if (frame_start) begin
      byte_mode = send_active ? MODE_DROP : MODE_FORWARD;
    end else if (frame_next) begin
      byte_mode = frame_mode;
    end else begin
      byte_mode = MODE_NONE;
    end
  end

  assign frame_last = byte_index == 4'd9;
  assign frame_cut = (frame_mode == MODE_TAKE) && !frame_next;
  assign take_byte = byte_mode == MODE_TAKE;
  assign frame_complete = take_byte && frame_last;
  assign forward_byte = byte_mode == MODE_FORWARD;
  assign drop_event = frame_start && (byte_mode == MODE_DROP);

  // Track the frame position
  always_ff @(posedge clk_ring) begin
    if (ring_reset_local) begin
      frame_mode <= MODE_NONE;
      frame_count <= 4'd0;
    end else if ((byte_mode != MODE_NONE) && !frame_last) begin
      frame_mode <= byte_mode;
      frame_count <= byte_index + 4'd1;
    end else begin
      frame_mode <= MODE_NONE;
      frame_count <= 4'd0;
    end
  end

  // Choose the response byte
  logic       send_start;
  logic       send_loading;
  logic [3:0] send_position;
  logic [31:0] reply_data;
  logic [7:0] send_byte;

  assign send_start = reply_ready && !send_active && !forward_byte;
  assign send_loading = send_start || send_active;
  assign send_position = send_start ? 4'd0 : send_index;
  assign reply_data = (reply_status == STATUS_DONE) ? frame_data : 32'h0000_0000;

  always_comb begin
    case (send_position)
      4'd0: send_byte = {ring_block_id, frame_command + 4'd8};
      4'd1: send_byte = frame_address[15:8];
      4'd2: send_byte = frame_address[7:0];
      4'd3: send_byte = reply_data[31:24];
      4'd4: send_byte = reply_data[23:16];
      4'd5: send_byte = reply_data[15:8];
      4'd6: send_byte = reply_data[7:0];
      4'd7: send_byte = {5'b00000, reply_status};
      4'd8: send_byte = crc_value[15:8];
      default: send_byte = crc_value[7:0];
    endcase
  end

  // Run one CRC register for both directions
  logic        crc_restart;
  logic [15:0] crc_base;
  logic [7:0]  crc_byte;
  logic [15:0] crc_next;
  logic        crc_good;

  // A taken frame and a response never overlap, because frames for this
  // block are dropped while a response is pending.
  assign crc_restart = send_loading ? (send_position == 4'd0) : (byte_index == 4'd0);
  assign crc_base = crc_restart ? CRC_PRESET : crc_value;
  assign crc_byte = send_loading ? send_byte : in_data;
  assign crc_next = crc_step(crc_base, crc_byte);
  assign crc_good = crc_next == 16'h0000;

  always_ff @(posedge clk_ring) begin
    if (take_byte || (send_loading && (send_position < 4'd8))) begin
      crc_value <= crc_next;
    end
  end

  // Decode the completed frame
  logic command_known;
  logic local_register;
  logic local_write;
  logic local_crc_errors;
  logic core_answer;

  assign command_known = (frame_command == 4'd1) || (frame_command == 4'd2);
  assign local_register = frame_address[15:1] == 15'h0010;
  assign local_write = frame_complete && crc_good && command_known && local_register && frame_command[1];
  assign local_crc_errors = !frame_address[0];
  assign core_answer = request && acknowledge_sync;

  // Hold the frame fields and the reply
  always_ff @(posedge clk_ring) begin
    if (take_byte && (byte_index == 4'd0)) begin
      frame_command <= in_data[3:0];
    end
    if (take_byte && (byte_index == 4'd1)) begin
      frame_address[15:8] <= in_data;
    end
    if (take_byte && (byte_index == 4'd2)) begin
      frame_address[7:0] <= in_data;
    end

    if (take_byte && (byte_index == 4'd3)) begin
      frame_data[31:24] <= in_data;
    end else if (core_answer && !frame_command[1]) begin
      frame_data[31:24] <= acknowledge_data[31:24];
    end else if (frame_complete && local_register && !frame_command[1]) begin
      frame_data[31:24] <= 8'h00;
    end

    if (take_byte && (byte_index == 4'd4)) begin
      frame_data[23:16] <= in_data;
    end else if (core_answer && !frame_command[1]) begin
      frame_data[23:16] <= acknowledge_data[23:16];
    end else if (frame_complete && local_register && !frame_command[1]) begin
      frame_data[23:16] <= 8'h00;
    end

    if (take_byte && (byte_index == 4'd5)) begin
      frame_data[15:8] <= in_data;
    end else if (core_answer && !frame_command[1]) begin
      frame_data[15:8] <= acknowledge_data[15:8];
    end else if (frame_complete && local_register && !frame_command[1]) begin
      frame_data[15:8] <= local_crc_errors ? crc_errors[15:8] : dropped_frames[15:8];
    end

    if (take_byte && (byte_index == 4'd6)) begin
      frame_data[7:0] <= in_data;
    end else if (core_answer && !frame_command[1]) begin
      frame_data[7:0] <= acknowledge_data[7:0];
    end else if (frame_complete && local_register && !frame_command[1]) begin
      frame_data[7:0] <= local_crc_errors ? crc_errors[7:0] : dropped_frames[7:0];
    end

    // Preset the reset status for a core request, which the answer overwrites.
    if (frame_complete) begin
      if (!crc_good) begin
        reply_status <= STATUS_CRC;
      end else if (!command_known) begin
        reply_status <= STATUS_UNKNOWN;
      end else if (local_register) begin
        reply_status <= STATUS_DONE;
      end else begin
        reply_status <= STATUS_RESET;
      end
    end else if (core_answer) begin
      reply_status <= acknowledge_status;
    end else if (request && core_reset_sync) begin
      reply_status <= STATUS_RESET;
    end
  end

  // Sequence the request and the response
  logic send_last;

  assign send_last = send_active && (send_index == 4'd9);

  always_ff @(posedge clk_ring) begin
    if (ring_reset_local) begin
      pending <= 1'b0;
      request <= 1'b0;
      reply_ready <= 1'b0;
      send_active <= 1'b0;
      send_index <= 4'd0;
    end else begin
      if (frame_complete) begin
        pending <= 1'b1;
      end else if (send_last) begin
        pending <= 1'b0;
      end

      if (frame_complete && crc_good && command_known && !local_register && !core_reset_sync) begin
        request <= 1'b1;
      end else if (request && (acknowledge_sync || core_reset_sync)) begin
        request <= 1'b0;
      end

      if (frame_complete && !(crc_good && command_known && !local_register && !core_reset_sync)) begin
        reply_ready <= 1'b1;
      end else if (request && (acknowledge_sync || core_reset_sync)) begin
        reply_ready <= 1'b1;
      end else if (send_start) begin
        reply_ready <= 1'b0;
      end

      if (send_start) begin
        send_active <= 1'b1;
        send_index <= 4'd1;
      end else if (send_last) begin
        send_active <= 1'b0;
        send_index <= 4'd0;
      end else if (send_active) begin
        send_index <= send_index + 4'd1;
      end
    end
  end

  // Count ring errors
  logic crc_error_event;

  assign crc_error_event = (frame_complete && !crc_good) || frame_cut;

  always_ff @(posedge clk_ring) begin
    if (ring_reset_local) begin
      crc_errors <= 16'h0000;
      dropped_frames <= 16'h0000;
    end else begin
      if (local_write && local_crc_errors) begin
        crc_errors <= frame_data[15:0];
      end else if (crc_error_event) begin
        crc_errors <= saturating_add(crc_errors, 5'd1);
      end

      if (local_write && !local_crc_errors) begin
        dropped_frames <= frame_data[15:0];
      end else if (drop_event) begin
        dropped_frames <= saturating_add(dropped_frames, 5'd1);
      end
    end
  end

  // Drive the ring output
  logic out_next;

  assign out_next = !ring_reset_local && (forward_byte || send_loading);

  always_ff @(posedge clk_ring) begin
    if (!out_next) begin
      ring_out_data <= 8'h00;
    end else if (forward_byte) begin
      ring_out_data <= in_data;
    end else begin
      ring_out_data <= send_byte;
    end

    if (ring_reset_local) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else begin
      ring_out_valid <= out_next;
      ring_out_first <= forward_byte ? frame_start : send_start;
    end
  end

  // Core domain
  logic        request_sync;
  logic        ring_reset_sync;
  logic        armed;
  logic [2:0]  core_state;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [1:0]  access_kind;
  logic [31:0] pt_low_word;
  logic        status_core_reset;
  logic        status_ring_reset;
  logic [15:0] crossing_count;
  logic [15:0] overrun_count;
  logic [15:0] framing_count;
  logic [15:0] dropped_seed_count;
  logic [15:0] rejected_count;

  // Register the reset once more
  always_ff @(posedge clk_core) begin
    core_reset_local <= core_reset;
  end

  // Synchronize the ring's request and reset
  sync_cell request_synchronizer (
    .clk     (clk_core),
    .clear_n (synchronizer_clear_n),
    .d       (request),
    .q       (request_sync)
  );

  sync_cell ring_reset_synchronizer (
    .clk     (clk_core),
    .clear_n (synchronizer_clear_n),
    .d       (ring_reset_local),
    .q       (ring_reset_sync)
  );

  // Sequence one request at a time
  logic request_take;

  assign request_take = (core_state == CORE_IDLE) && armed && request_sync && !ring_reset_sync;

  always_ff @(posedge clk_core) begin
    if (core_reset_local || ring_reset_sync) begin
      armed <= 1'b0;
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end

      case (core_state)
        CORE_IDLE: begin
          if (request_take) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          core_state <= CORE_ISSUE;
        end
        CORE_ISSUE: begin
          core_state <= CORE_COLLECT;
        end
        CORE_COLLECT: begin
          core_state <= CORE_ANSWER;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the request payload
  always_ff @(posedge clk_core) begin
    if (request_take) begin
      request_write <= frame_command[1];
      request_address <= frame_address;
      request_data <= frame_data;
    end
  end

  // Decode the address
  logic       decode_cycle;
  logic       register_space;
  logic       register_known;
  logic [3:0] field_lane;
  logic       field_all;
  logic       field_known;
  logic       pt_known;
  logic [5:0] window_lane;
  logic       window_all;
  logic       window_known;
  logic       memory_access;
  logic       memory_blocked;
  logic       memory_granted;
  logic       register_write;
  logic [2:0] decode_status;
  logic [1:0] decode_kind;

  assign decode_cycle = core_state == CORE_DECODE;
  assign register_space = request_address[15:8] == 8'h00;

  always_comb begin
    case (request_address[7:0])
      8'h00, 8'h01, 8'h02, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14: register_known = register_space;
      default: register_known = 1'b0;
    endcase
  end

  assign field_lane = request_address[11:8];
  assign field_all = field_lane == 4'hF;
  assign field_known = (request_address[15:12] == 4'h1) && (field_all ? request_write : (32'(field_lane) < LANES));

  assign pt_known = request_address[15:9] == 7'b0010_000;

  assign window_lane = request_address[11:6];
  assign window_all = window_lane == 6'd60;
  assign window_known = (request_address[15:12] == 4'h3) && (request_address[5:0] < 6'd48) && (window_all ? request_write : (32'(window_lane) < LANES));

  assign memory_access = field_known || pt_known || window_known;
  assign memory_blocked = run || !idle;
  assign memory_granted = decode_cycle && memory_access && !memory_blocked;
  assign register_write = decode_cycle && register_known && request_write;

  always_comb begin
    if (memory_access && memory_blocked) begin
      decode_status = STATUS_REJECTED;
    end else if (memory_access || register_known) begin
      decode_status = STATUS_DONE;
    end else begin
      decode_status = STATUS_UNKNOWN;
    end
  end

  always_comb begin
    if (field_known) begin
      decode_kind = KIND_FIELD;
    end else if (pt_known) begin
      decode_kind = KIND_PT;
    end else if (window_known) begin
      decode_kind = KIND_WINDOW;
    end else begin
      decode_kind = KIND_REGISTER;
    end
  end

  always_ff @(posedge clk_core) begin
    if (decode_cycle) begin
      acknowledge_status <= decode_status;
      access_kind <= decode_kind;
    end
  end

  // Issue the memory access
  logic [LANES-1:0] lane_select;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (field_known) begin
        lane_select[lane] = field_all || (field_lane == 4'(lane));
      end else begin
        lane_select[lane] = window_all || (window_lane == 6'(lane));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_local) begin
      field_select <= '0;
      field_write <= 1'b0;
      window_write <= '0;
      pt_select <= 1'b0;
      pt_write <= 1'b0;
    end else begin
      field_select <= (memory_granted && field_known) ? lane_select : '0;
      field_write <= memory_granted && field_known && request_write;
      window_write <= (memory_granted && window_known && request_write) ? lane_select : '0;
      pt_select <= memory_granted && pt_known && !(request_write && !request_address[0]);
      pt_write <= memory_granted && pt_known && request_write;
    end
  end

  // Hold the pT low word until its high word arrives
  always_ff @(posedge clk_core) begin
    if (memory_granted && pt_known && request_write && !request_address[0]) begin
      pt_low_word <= request_data;
    end
  end

  assign field_address = request_address[7:0];
  assign field_write_data = request_data;
  assign window_address = request_address[5:0];
  assign window_write_data = request_data[7:0];
  assign pt_address = request_address[8:1];
  assign pt_write_data = {request_data, pt_low_word};

  // Register the write target and rejection ahead of the update
  logic [6:0] write_target;
  logic       rejected_event;

  always_ff @(posedge clk_core) begin
    if (core_reset_local) begin
      write_target <= 7'd0;
      rejected_event <= 1'b0;
    end else begin
      write_target[0] <= register_write && (request_address[7:0] == 8'h01);
      write_target[1] <= register_write && (request_address[7:0] == 8'h02);
      write_target[2] <= register_write && (request_address[7:0] == 8'h10);
      write_target[3] <= register_write && (request_address[7:0] == 8'h11);
      write_target[4] <= register_write && (request_address[7:0] == 8'h12);
      write_target[5] <= register_write && (request_address[7:0] == 8'h13);
      write_target[6] <= register_write && (request_address[7:0] == 8'h14);
      rejected_event <= decode_cycle && memory_access && memory_blocked;
    end
  end

  // Update control and status
  always_ff @(posedge clk_core) begin
    if (core_reset_local) begin
      run <= 1'b0;
      status_core_reset <= 1'b1;
      status_ring_reset <= 1'b0;
    end else begin
      if (write_target[0]) begin
        run <= request_data[0];
      end

      if (write_target[1] && request_data[1]) begin
        status_core_reset <= 1'b0;
      end

      if (ring_reset_sync) begin
        status_ring_reset <= 1'b1;
      end else if (write_target[1] && request_data[2]) begin
        status_ring_reset <= 1'b0;
      end
    end
  end

  // Count core events
  always_ff @(posedge clk_core) begin
    if (core_reset_local) begin
      crossing_count <= 16'h0000;
      overrun_count <= 16'h0000;
      framing_count <= 16'h0000;
      dropped_seed_count <= 16'h0000;
      rejected_count <= 16'h0000;
    end else begin
      if (write_target[2]) begin
        crossing_count <= request_data[15:0];
      end else begin
        crossing_count <= saturating_add(crossing_count, {4'h0, event_crossing});
      end

      if (write_target[3]) begin
        overrun_count <= request_data[15:0];
      end else begin
        overrun_count <= saturating_add(overrun_count, {4'h0, event_overrun});
      end

      if (write_target[4]) begin
        framing_count <= request_data[15:0];
      end else begin
        framing_count <= saturating_add(framing_count, {4'h0, event_framing});
      end

      if (write_target[5]) begin
        dropped_seed_count <= request_data[15:0];
      end else begin
        dropped_seed_count <= saturating_add(dropped_seed_count, event_dropped_seeds);
      end

      if (write_target[6]) begin
        rejected_count <= request_data[15:0];
      end else begin
        rejected_count <= saturating_add(rejected_count, {4'h0, rejected_event});
      end
    end
  end

  // Select the read data
  logic [31:0] register_word;
  logic [31:0] field_word;
  logic [7:0]  window_word;
  logic [31:0] read_word;

  always_comb begin
    case (request_address[7:0])
      8'h00: register_word = IDENTITY;
      8'h01: register_word = {31'h0000_0000, run};
      8'h02: register_word = {29'h0000_0000, status_ring_reset, status_core_reset, idle};
      8'h10: register_word = {16'h0000, crossing_count};
      8'h11: register_word = {16'h0000, overrun_count};
      8'h12: register_word = {16'h0000, framing_count};
      8'h13: register_word = {16'h0000, dropped_seed_count};
      8'h14: register_word = {16'h0000, rejected_count};
      default: register_word = 32'h0000_0000;
    endcase
  end

  always_comb begin
    field_word = 32'h0000_0000;
    window_word = 8'h00;
    for (int lane = 0; lane < LANES; lane++) begin
      if (field_lane == 4'(lane)) begin
        field_word = field_read_data[lane];
      end
      if (window_lane == 6'(lane)) begin
        window_word = window_read_data[lane];
      end
    end
  end

  always_comb begin
    case (access_kind)
      KIND_FIELD: read_word = field_word;
      KIND_PT: read_word = request_address[0] ? pt_read_data[63:32] : pt_read_data[31:0];
      KIND_WINDOW: read_word = {24'h00_0000, window_word};
      default: read_word = register_word;
    endcase
  end

  // Hold the answer for the ring
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_COLLECT) begin
      acknowledge_data <= read_word;
    end
  end

endmodule
