// Track extrapolator testbench

interface track_pins;
  logic         clk_core;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         stub_valid;
  logic         stub_marker;
  logic [191:0] stub_data;
  logic         cand_valid;
  logic         cand_first;
  logic [63:0]  cand_data;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [3:0]   ring_block_id;
endinterface

import track_model::*;

// Stimulus, mirror and checks, kept in a class so that Verilator does not inline its tasks at every call
class track_bench;

  virtual track_pins pins;

  // Timing of the block
  localparam int  FIRST_BEAT = 63;
  localparam int  LAST_BEAT = 66;
  localparam int  MARKER_SPACING = 25;
  localparam int  RESET_EFFECT = 3;
  localparam int  RESPONSE_MIN = 3;
  localparam int  RESPONSE_MAX = 20;
  localparam int  RING_TIMEOUT = 64;
  localparam real RESET_MIN_NS = 100.0;
  localparam real RING_NOMINAL_NS = 20.0;
  localparam int  MAX_ERRORS = 20;

  // Registers
  localparam logic [15:0] ADDR_IDENTITY = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_FIELD_ALL = 16'h1F00;
  localparam logic [15:0] ADDR_PT = 16'h2000;
  localparam logic [15:0] ADDR_WINDOW_ALL = 16'h3F00;

  localparam int CROSSINGS = 0;
  localparam int OVERRUNS = 1;
  localparam int FRAMING = 2;
  localparam int DROPPED_SEEDS = 3;
  localparam int REJECTED = 4;
  localparam int CRC_ERRORS = 5;
  localparam int DROPPED_FRAMES = 6;
  localparam int COUNTERS = 7;

  localparam logic [3:0] CMD_READ = 4'd1;
  localparam logic [3:0] CMD_WRITE = 4'd2;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_CRC = 1;
  localparam int STATUS_REJECTED = 2;
  localparam int STATUS_RESET = 3;
  localparam int STATUS_UNKNOWN = 4;

  // Address kinds
  localparam int KIND_UNKNOWN = 0;
  localparam int KIND_REGISTER = 1;
  localparam int KIND_FIELD = 2;
  localparam int KIND_FIELD_ALL = 3;
  localparam int KIND_PT_LOW = 4;
  localparam int KIND_PT_HIGH = 5;
  localparam int KIND_WINDOW = 6;
  localparam int KIND_WINDOW_ALL = 7;

  // Ring frame handling
  localparam int FRAME_TAKEN = 0;
  localparam int FRAME_DROPPED = 1;
  localparam int FRAME_FORWARD = 2;
  localparam int FRAME_IGNORED = 3;

  localparam int FORWARD_TENTATIVE = 0;
  localparam int FORWARD_COMMITTED = 1;
  localparam int FORWARD_DROPPED = 2;

  // Field and window styles
  localparam int FIELD_ZERO = 0;
  localparam int FIELD_REALISTIC = 1;
  localparam int FIELD_RANDOM = 2;

  // Run options
  string test_name = "workload";
  int    seed = 1;
  real   core_period = 1.0;
  real   ring_period = 20.0;
  bit    verbose = 0;

  // ---------------------------------------------------------------------------
  // Bench state

  int errors = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  track_config cfg = new();
  int  lanes = 8;
  bit  lanes_known = 0;

  // Register mirror
  bit  run_mirror = 0;
  bit  run_uncertain = 0;
  int  counter [COUNTERS];
  bit  status_core_reset = 0;
  bit  status_ring_reset = 0;
  bit  status_ring_unknown = 1;
  int  rejected_slack = 0;
  logic [31:0] held_low = '0;
  bit  held_low_known = 0;

  // Writes whose outcome a reset left open: address, old and new word
  logic [15:0] open_address [$];
  logic [31:0] open_old [$];
  logic [31:0] open_new [$];

  // Core reset history in core cycles
  longint core_reset_fall [$];
  longint core_reset_rise [$];
  bit     core_in_reset = 1;
  longint core_accept_from = 0;
  longint core_check_from = 1_000_000_000;
  longint core_tolerant_from = -100;
  longint core_tolerant_to = -100;
  int     core_reset_count = 0;

  // Ring reset history in ring cycles
  bit     ring_in_reset = 1;
  longint ring_rise_cycle = -1000;
  longint ring_check_from = 1_000_000_000;
  longint ring_tolerant_from = -100;
  longint ring_tolerant_to = -100;
  int     ring_reset_count = 0;
  longint ring_reset_core_rise = -100000;

  // Crossing being received
  bit       crossing_active = 0;
  longint   crossing_start = 0;
  int       crossing_beats = 0;
  stubs_t   crossing_stubs;
  bit [5:0] crossing_received = '0;
  bit       have_last_marker = 0;
  longint   last_marker = 0;

  // Expected candidate bus, by core cycle
  typedef struct {
    logic        valid;
    logic        first;
    logic [63:0] data;
    longint      start;
    int          beat;
  } core_expect_t;
  core_expect_t core_expect [longint];

  // Busy intervals of the pipeline, in core cycles
  longint busy_from [$];
  longint busy_to [$];

  // Figures
  longint frame_starts [$];
  int     latency_max = 0;
  int     latency_min = 1000;
  int     frames_seen = 0;
  int     crossings_accepted = 0;
  int     quality_count [5] = '{0, 0, 0, 0, 0};
  int     response_delay_min = 1000;
  int     response_delay_max = 0;

  // Ring monitor
  typedef struct {
    byte unsigned bytes [10];
    longint       last_cycle;
    longint       core_at_last;
    bit           crc_ok;
    bit           run_at_request;
  } ring_request_t;

  typedef struct {
    ring_request_t request;
    byte unsigned  bytes [10];
    longint        start_cycle;
    longint        core_at_start;
    int            status;
    logic [31:0]   data;
  } ring_exchange_t;

  typedef struct {
    bit          first;
    logic [7:0]  data;
    int          frame;
  } ring_expect_t;

  bit            frame_active = 0;
  int            frame_count = 0;
  int            frame_kind = 0;
  int            frame_serial = 0;
  byte unsigned  frame_bytes [10];
  ring_request_t taken [$];
  ring_exchange_t exchanges [$];
  ring_expect_t  ring_expect [longint];
  int            forward_state [int];
  int            forward_count = 0;
  bit            response_active = 0;
  longint        response_start = -1000;
  longint        response_last = -1000;
  byte unsigned  response_bytes [$];
  longint        forward_last_out = -1000;
  longint        master_last_byte = -1000;
  int            frames_forwarded = 0;
  int            frames_dropped_seen = 0;

  // Outcomes of writes interrupted by resets: done, status 3, unanswered; then old or new word read back
  int  sweep_outcome [6] = '{0, 0, 0, 0, 0, 0};

  // Traffic generation
  bit  hold_stub_bus = 0;
  bit  background_stop = 0;
  int  allowed_etas [$];
  int  allowed_bends [$];
  bit  idle_noise = 1;
  real traffic_start_ns = 0.0;
  real traffic_end_ns = 0.0;

  // ---------------------------------------------------------------------------
  // Reporting

  function void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (core cycle %0d, ring cycle %0d, %0.1f ns)", message, core_cycle, ring_cycle, $realtime);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function string counter_name(int index);
    case (index)
      CROSSINGS: return "crossings";
      OVERRUNS: return "overruns";
      FRAMING: return "framing_errors";
      DROPPED_SEEDS: return "dropped_seeds";
      REJECTED: return "rejected";
      CRC_ERRORS: return "crc_errors";
      default: return "dropped_frames";
    endcase
  endfunction

  function logic [15:0] counter_address(int index);
    case (index)
      CROSSINGS: return 16'h0010;
      OVERRUNS: return 16'h0011;
      FRAMING: return 16'h0012;
      DROPPED_SEEDS: return 16'h0013;
      REJECTED: return 16'h0014;
      CRC_ERRORS: return 16'h0020;
      default: return 16'h0021;
    endcase
  endfunction

  function void count(int index, int amount);
    counter[index] += amount;
    if (counter[index] > 16'hFFFF)
      counter[index] = 16'hFFFF;
  endfunction

  // ---------------------------------------------------------------------------
  // Core side: crossings accepted, predicted frames

  function logic [191:0] beat_of(stubs_t stubs, int k);
    logic [191:0] beat;
    for (int j = 0; j < 8; j++)
      beat[24 * j +: 24] = stubs[8 * k + j];
    return beat;
  endfunction

  function void finish_crossing(bit short_crossing);
    words_t words;
    bit     unloaded;
    int     dropped;
    longint cycle;

    crossing_active = 0;
    if (short_crossing)
      count(FRAMING, 1);
    unloaded = 0;
    dropped = cfg.predict_crossing(crossing_stubs, crossing_received, words, unloaded);
    if (unloaded)
      fail($sformatf("bench error: crossing of cycle %0d touches a table entry the bench never loaded", crossing_start));
    count(DROPPED_SEEDS, dropped);
    for (int n = 0; n < 4; n++) begin
      quality_count[words[n][47:45] > 4 ? 0 : words[n][47:45]]++;
      cycle = crossing_start + FIRST_BEAT + n;
      if (core_expect.exists(cycle))
        fail($sformatf("bench error: frames overlap at cycle %0d", cycle));
      core_expect[cycle] = '{valid: 1'b1, first: n == 0, data: words[n], start: crossing_start, beat: n};
    end
    if (verbose)
      note($sformatf("crossing %0d: beats %b, %0d dropped, frame %h %h %h %h", crossing_start, crossing_received,
                     dropped, words[0], words[1], words[2], words[3]));
  endfunction

  function void core_sample(longint c);
    if (!pins.rst_core_n || core_in_reset)
      return;

    if (pins.stub_valid && pins.stub_marker) begin
      if (crossing_active)
        finish_crossing(1);
      if (run_uncertain)
        fail("bench error: marker while a run change is in flight");
      if (run_mirror) begin
        if (c < core_accept_from)
          fail("bench error: marker with run set inside the window after a core reset");
        if (!have_last_marker || c - last_marker >= MARKER_SPACING) begin
          crossing_active = 1;
          crossing_start = c;
          crossing_beats = 1;
          foreach (crossing_stubs[i])
            crossing_stubs[i] = '0;
          for (int j = 0; j < 8; j++)
            crossing_stubs[j] = pins.stub_data[24 * j +: 24];
          crossing_received = 6'b000001;
          have_last_marker = 1;
          last_marker = c;
          count(CROSSINGS, 1);
          crossings_accepted++;
          busy_from.push_back(c);
          busy_to.push_back(c + LAST_BEAT);
        end else begin
          count(OVERRUNS, 1);
        end
      end
    end else if (pins.stub_valid && crossing_active) begin
      for (int j = 0; j < 8; j++)
        crossing_stubs[8 * crossing_beats + j] = pins.stub_data[24 * j +: 24];
      crossing_received[crossing_beats] = 1'b1;
      crossing_beats++;
      if (crossing_beats == 6)
        finish_crossing(0);
    end else if (!pins.stub_valid && crossing_active) begin
      finish_crossing(1);
    end
  endfunction

  task core_monitor();
    forever begin
      @(posedge pins.clk_core);
      core_sample(core_cycle);
      core_cycle = core_cycle + 1;
    end
  endtask

  // Check the candidate bus in the middle of every cycle
  function void check_candidates();
    core_expect_t expected;
    logic [65:0]  seen;
    logic [65:0]  wanted;
    longint       c;

    c = core_cycle;
    if (c >= core_check_from) begin
      expected = '{valid: 1'b0, first: 1'b0, data: '0, start: 0, beat: 0};
      if (core_expect.exists(c)) begin
        expected = core_expect[c];
        core_expect.delete(c);
      end
      seen = {pins.cand_valid, pins.cand_first, pins.cand_data};
      wanted = {expected.valid, expected.first, expected.data};
      if (seen != wanted && !(c >= core_tolerant_from && c <= core_tolerant_to && seen == '0)) begin
        if (expected.valid)
          fail($sformatf("candidate beat %0d of the crossing at cycle %0d: saw valid %b first %b data %h, expected valid 1 first %b data %h",
                         expected.beat, expected.start, pins.cand_valid, pins.cand_first, pins.cand_data, expected.first, expected.data));
        else
          fail($sformatf("candidate bus should be idle: saw valid %b first %b data %h", pins.cand_valid, pins.cand_first, pins.cand_data));
      end
      if (seen == wanted && expected.valid) begin
        if (expected.first) begin
          frame_starts.push_back(c);
          frames_seen++;
        end
        if (expected.beat == 3) begin
          if (c - expected.start > latency_max)
            latency_max = int'(c - expected.start);
          if (c - expected.start < latency_min)
            latency_min = int'(c - expected.start);
        end
      end
    end
  endfunction

  task candidate_checker();
    forever begin
      @(negedge pins.clk_core);
      check_candidates();
    end
  endtask

  // Busy state of the pipeline over a span of core cycles
  function void pipeline_busy(longint from_cycle, longint to_cycle, output bit always_busy, output bit always_idle);
    longint margin;
    bit     busy_inner;
    bit     busy_outer;
    margin = 4;
    always_busy = 1;
    always_idle = 1;
    for (longint x = from_cycle; x <= to_cycle; x++) begin
      busy_inner = 0;
      busy_outer = 0;
      foreach (busy_from[i]) begin
        if (x >= busy_from[i] + margin && x <= busy_to[i] - margin)
          busy_inner = 1;
        if (x >= busy_from[i] - margin && x <= busy_to[i] + margin)
          busy_outer = 1;
      end
      if (!busy_inner)
        always_busy = 0;
      if (busy_outer)
        always_idle = 0;
    end
  endfunction

  function void prune_busy();
    while (busy_to.size() > 0 && busy_to[0] < core_cycle - 4000) begin
      void'(busy_from.pop_front());
      void'(busy_to.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  function void delete_core_expect_from(longint first_cycle);
    longint keys [$];
    foreach (core_expect[c])
      if (c >= first_cycle)
        keys.push_back(c);
    foreach (keys[i])
      core_expect.delete(keys[i]);
  endfunction

  // Delete ring expectations from a cycle on, or those of one forwarded frame
  function void delete_ring_expect(longint first_cycle, int serial);
    longint keys [$];
    foreach (ring_expect[r])
      if ((serial < 0 && r >= first_cycle) || (serial >= 0 && ring_expect[r].frame == serial))
        keys.push_back(r);
    foreach (keys[i])
      ring_expect.delete(keys[i]);
  endfunction

  function void core_reset_begin();
    longint f;
    f = core_cycle;
    core_in_reset = 1;
    core_reset_count++;
    core_reset_fall.push_back(f);
    crossing_active = 0;
    run_mirror = 0;
    have_last_marker = 0;
    for (int i = CROSSINGS; i <= REJECTED; i++)
      counter[i] = 0;
    rejected_slack = 0;
    status_core_reset = 1;
    status_ring_reset = 0;
    status_ring_unknown = 0;
    if (ring_in_reset)
      status_ring_unknown = 1;

    // Frames stop within three cycles
    delete_core_expect_from(f + RESET_EFFECT);
    core_tolerant_from = f;
    core_tolerant_to = f + RESET_EFFECT - 1;
    foreach (busy_to[i])
      if (busy_to[i] > f + RESET_EFFECT)
        busy_to[i] = f + RESET_EFFECT;
  endfunction

  function void core_reset_end();
    core_in_reset = 0;
    core_reset_rise.push_back(core_cycle);
    core_accept_from = core_cycle + 8;
    // Ring reset state reaches the core through a synchronizer
    if (ring_in_reset || core_cycle - ring_reset_core_rise < 200)
      status_ring_unknown = 1;
  endfunction

  function bit taken_table_access(ring_request_t request);
    int lane;
    int entry;
    int kind;
    kind = address_kind(request.bytes[0][3:0], {request.bytes[1], request.bytes[2]}, lane, entry);
    return kind != KIND_UNKNOWN && kind != KIND_REGISTER;
  endfunction

  function void ring_reset_begin();
    longint g;
    g = ring_cycle;
    ring_in_reset = 1;
    ring_reset_count++;
    frame_active = 0;
    // A table access that the ring reset cut off may have been rejected and counted
    foreach (taken[i])
      if (taken[i].crc_ok && taken_table_access(taken[i]))
        rejected_slack++;
    taken.delete();
    response_active = 0;
    response_last = -1000;
    delete_ring_expect(g + RESET_EFFECT, -1);
    run_uncertain = 0;
    ring_tolerant_from = g;
    ring_tolerant_to = g + RESET_EFFECT - 1;
    counter[CRC_ERRORS] = 0;
    counter[DROPPED_FRAMES] = 0;
    if (core_in_reset)
      status_ring_unknown = 1;
    else
      status_ring_reset = 1;
  endfunction

  function void ring_reset_end();
    ring_in_reset = 0;
    ring_rise_cycle = ring_cycle;
    ring_reset_core_rise = core_cycle;
    if (core_in_reset)
      status_ring_unknown = 1;
  endfunction

  task core_reset_pulse(real length_ns);
    pins.rst_core_n = 1'b0;
    core_reset_begin();
    #(length_ns);
    pins.rst_core_n = 1'b1;
    core_reset_end();
  endtask

  task ring_reset_pulse(real length_ns);
    pins.rst_ring_n = 1'b0;
    ring_reset_begin();
    #(length_ns);
    pins.rst_ring_n = 1'b1;
    ring_reset_end();
  endtask

  // Reset pulses that start and end on a negative edge of their own clock
  task core_reset_cycles(int cycles);
    pins.rst_core_n = 1'b0;
    core_reset_begin();
    repeat (cycles)
      @(negedge pins.clk_core);
    pins.rst_core_n = 1'b1;
    core_reset_end();
  endtask

  task ring_reset_cycles(int cycles);
    pins.rst_ring_n = 1'b0;
    ring_reset_begin();
    repeat (cycles)
      @(negedge pins.clk_ring);
    pins.rst_ring_n = 1'b1;
    ring_reset_end();
  endtask

  task both_reset_pulse(real length_ns);
    pins.rst_core_n = 1'b0;
    pins.rst_ring_n = 1'b0;
    core_reset_begin();
    ring_reset_begin();
    #(length_ns);
    pins.rst_core_n = 1'b1;
    pins.rst_ring_n = 1'b1;
    core_reset_end();
    ring_reset_end();
  endtask

  // Whether a core reset was in effect, as the ring sees it, in a span of core cycles
  function bit core_reset_overlaps(longint from_cycle, longint to_cycle);
    longint rise;
    foreach (core_reset_fall[i]) begin
      rise = i < core_reset_rise.size() ? core_reset_rise[i] : core_cycle + 1_000_000;
      if (core_reset_fall[i] <= to_cycle && rise + int'(6.0 * ring_period / core_period) + 10 >= from_cycle)
        return 1;
    end
    return 0;
  endfunction

  function bit core_reset_covers(longint from_cycle, longint to_cycle);
    longint rise;
    foreach (core_reset_fall[i]) begin
      rise = i < core_reset_rise.size() ? core_reset_rise[i] : core_cycle + 1_000_000;
      if (core_reset_fall[i] + int'(4.0 * ring_period / core_period) + 10 <= from_cycle && rise >= to_cycle)
        return 1;
    end
    return 0;
  endfunction

  function bit core_reset_fell_in(longint from_cycle, longint to_cycle);
    foreach (core_reset_fall[i])
      if (core_reset_fall[i] >= from_cycle && core_reset_fall[i] <= to_cycle)
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring side: frames in, forwarding and responses out

  function logic [15:0] frame_crc(byte unsigned bytes [10]);
    byte unsigned data [$];
    for (int i = 0; i < 8; i++)
      data.push_back(bytes[i]);
    return crc16(data);
  endfunction

  function void expect_forward(longint r, bit first, logic [7:0] data, int serial);
    if (ring_expect.exists(r))
      fail("bench error: two forwarded bytes due in one cycle");
    ring_expect[r] = '{first: first, data: data, frame: serial};
  endfunction

  function void end_short_frame();
    frame_active = 0;
    if (frame_kind == FRAME_TAKEN)
      count(CRC_ERRORS, 1);
  endfunction

  function void start_frame(longint r, logic [7:0] header);
    longint since_rise;
    frame_active = 1;
    frame_count = 1;
    frame_bytes[0] = header;
    since_rise = r - ring_rise_cycle;
    if (since_rise <= 3) begin
      frame_kind = FRAME_IGNORED;
    end else if (since_rise < 8) begin
      frame_kind = FRAME_IGNORED;
      fail("bench error: frame starts 4 to 7 ring cycles after a ring reset");
    end else if (header[7:4] == pins.ring_block_id) begin
      if (taken.size() > 0 || response_active || r <= response_last) begin
        frame_kind = FRAME_DROPPED;
        count(DROPPED_FRAMES, 1);
        frames_dropped_seen++;
      end else begin
        frame_kind = FRAME_TAKEN;
      end
    end else if (response_active && r >= response_start && r <= response_last) begin
      frame_kind = FRAME_DROPPED;
      count(DROPPED_FRAMES, 1);
      frames_dropped_seen++;
    end else begin
      frame_kind = FRAME_FORWARD;
      forward_count++;
      frame_serial = forward_count;
      forward_state[frame_serial] = taken.size() > 0 ? FORWARD_TENTATIVE : FORWARD_COMMITTED;
      expect_forward(r + 2, 1'b1, header, frame_serial);
    end
  endfunction

  function void add_frame_byte(longint r, logic [7:0] data);
    ring_request_t request;
    frame_bytes[frame_count] = data;
    frame_count++;
    if (frame_kind == FRAME_FORWARD && forward_state[frame_serial] != FORWARD_DROPPED)
      expect_forward(r + 2, 1'b0, data, frame_serial);
    if (frame_count == 10) begin
      frame_active = 0;
      if (frame_kind == FRAME_TAKEN) begin
        request.bytes = frame_bytes;
        request.last_cycle = r;
        request.core_at_last = core_cycle;
        request.crc_ok = frame_crc(frame_bytes) == {frame_bytes[8], frame_bytes[9]};
        request.run_at_request = run_mirror;
        if (!request.crc_ok)
          count(CRC_ERRORS, 1);
        else if (frame_bytes[0][3:0] == CMD_WRITE && {frame_bytes[1], frame_bytes[2]} == ADDR_CONTROL)
          run_uncertain = 1;
        taken.push_back(request);
      end
    end
  endfunction

  function void ring_sample(longint r);
    if (!pins.rst_ring_n || ring_in_reset)
      return;
    if (pins.ring_in_valid && pins.ring_in_first) begin
      if (frame_active)
        end_short_frame();
      start_frame(r, pins.ring_in_data);
    end else if (pins.ring_in_valid) begin
      if (frame_active)
        add_frame_byte(r, pins.ring_in_data);
      else
        fail("bench error: ring byte outside a frame");
    end else if (frame_active) begin
      end_short_frame();
    end
  endfunction

  task ring_monitor();
    forever begin
      @(posedge pins.clk_ring);
      ring_sample(ring_cycle);
      ring_cycle = ring_cycle + 1;
    end
  endtask

  function void drop_forward(int serial);
    forward_state[serial] = FORWARD_DROPPED;
    count(DROPPED_FRAMES, 1);
    frames_dropped_seen++;
    delete_ring_expect(0, serial);
  endfunction

  function void start_response(longint r, logic [7:0] header);
    if (taken.size() == 0) begin
      fail($sformatf("response frame (header %h) with no request pending", header));
      return;
    end
    response_active = 1;
    response_start = r;
    response_last = r + 9;
    response_bytes.delete();
    response_bytes.push_back(header);
  endfunction

  function void finish_response();
    ring_request_t  request;
    ring_exchange_t exchange;
    logic [15:0]    crc;
    int             delay;
    int             limit;

    response_active = 0;
    request = taken.pop_front();
    exchange.request = request;
    foreach (exchange.bytes[i])
      exchange.bytes[i] = response_bytes[i];
    exchange.start_cycle = response_start;
    exchange.core_at_start = core_cycle;
    exchange.status = exchange.bytes[7];
    exchange.data = {exchange.bytes[3], exchange.bytes[4], exchange.bytes[5], exchange.bytes[6]};

    // Frame format
    if (exchange.bytes[0] != {pins.ring_block_id, 4'(request.bytes[0][3:0] + 4'd8)})
      fail($sformatf("response header %h, expected %h", exchange.bytes[0], {pins.ring_block_id, 4'(request.bytes[0][3:0] + 4'd8)}));
    if (exchange.bytes[1] != request.bytes[1] || exchange.bytes[2] != request.bytes[2])
      fail($sformatf("response address %h%h, expected %h%h", exchange.bytes[1], exchange.bytes[2],
                     request.bytes[1], request.bytes[2]));
    crc = frame_crc(exchange.bytes);
    if ({exchange.bytes[8], exchange.bytes[9]} != crc)
      fail($sformatf("response CRC %h%h, expected %h", exchange.bytes[8], exchange.bytes[9], crc));
    if (!request.crc_ok && (exchange.status != STATUS_CRC || exchange.data != 0))
      fail($sformatf("bad-CRC request answered with status %h data %h, expected status 01 data 0",
                     exchange.status, exchange.data));
    if (request.crc_ok && exchange.status == STATUS_CRC)
      fail("good-CRC request answered with status 01");
    if (exchange.status != STATUS_DONE && exchange.data != 0)
      fail($sformatf("error response (status %h) carries data %h", exchange.status, exchange.data));
    if (exchange.status > STATUS_UNKNOWN)
      fail($sformatf("undefined response status %h", exchange.status));

    // Response delay after the request's last byte
    delay = int'(response_start - request.last_cycle);
    limit = RESPONSE_MAX;
    if (forward_last_out > request.last_cycle && forward_last_out + 3 - request.last_cycle > limit)
      limit = int'(forward_last_out + 3 - request.last_cycle);
    if (delay < RESPONSE_MIN)
      fail($sformatf("response %0d ring cycles after the request, below %0d", delay, RESPONSE_MIN));
    if (ring_period == RING_NOMINAL_NS && delay > limit)
      fail($sformatf("response %0d ring cycles after the request, above %0d", delay, limit));
    if (ring_period == RING_NOMINAL_NS && limit == RESPONSE_MAX) begin
      if (delay < response_delay_min)
        response_delay_min = delay;
      if (delay > response_delay_max)
        response_delay_max = delay;
    end
    exchanges.push_back(exchange);
    if (verbose)
      note($sformatf("ring exchange: request %p response %p after %0d", request.bytes, exchange.bytes, delay));
  endfunction

  function void ring_check(longint r);
    ring_expect_t expected;
    bit           has_expected;
    bit           tolerant;

    if (r < ring_check_from)
      return;
    tolerant = r >= ring_tolerant_from && r <= ring_tolerant_to;
    has_expected = ring_expect.exists(r);
    if (has_expected) begin
      expected = ring_expect[r];
      ring_expect.delete(r);
    end

    // Outputs stop within three ring cycles of a ring reset
    if (tolerant) begin
      if (r == ring_tolerant_to)
        response_active = 0;
      return;
    end

    // Missing response
    if (taken.size() > 0 && !response_active && r > taken[0].last_cycle + RING_TIMEOUT) begin
      fail($sformatf("no response within %0d ring cycles of the request ending in cycle %0d", RING_TIMEOUT,
                     taken[0].last_cycle));
      void'(taken.pop_front());
    end

    if (response_active) begin
      if (!pins.ring_out_valid || pins.ring_out_first) begin
        fail($sformatf("response byte %0d: valid %b first %b", r - response_start, pins.ring_out_valid, pins.ring_out_first));
        response_active = 0;
        void'(taken.pop_front());
      end else begin
        response_bytes.push_back(pins.ring_out_data);
      end
      if (has_expected) begin
        if (forward_state[expected.frame] == FORWARD_TENTATIVE)
          drop_forward(expected.frame);
        else if (forward_state[expected.frame] == FORWARD_COMMITTED)
          fail("forwarded frame collides with a response");
      end
      if (response_active && r == response_last)
        finish_response();
    end else if (has_expected && forward_state[expected.frame] == FORWARD_TENTATIVE) begin
      if (pins.ring_out_valid && pins.ring_out_first == expected.first && pins.ring_out_data == expected.data) begin
        forward_state[expected.frame] = FORWARD_COMMITTED;
        forward_last_out = r;
        frames_forwarded++;
      end else if (pins.ring_out_valid && pins.ring_out_first) begin
        fail($sformatf("response started over a frame for block %h that arrived before it", expected.data[7:4]));
        drop_forward(expected.frame);
        start_response(r, pins.ring_out_data);
      end else begin
        fail($sformatf("frame for block %h neither forwarded nor dropped for a response", expected.data[7:4]));
        drop_forward(expected.frame);
      end
    end else if (has_expected && forward_state[expected.frame] == FORWARD_COMMITTED) begin
      if (!pins.ring_out_valid || pins.ring_out_first != expected.first || pins.ring_out_data != expected.data)
        fail($sformatf("forwarded byte: saw valid %b first %b data %h, expected valid 1 first %b data %h",
                       pins.ring_out_valid, pins.ring_out_first, pins.ring_out_data, expected.first, expected.data));
      forward_last_out = r;
      if (expected.first)
        frames_forwarded++;
    end else if (pins.ring_out_valid) begin
      if (pins.ring_out_first)
        start_response(r, pins.ring_out_data);
      else
        fail($sformatf("ring byte %h with no frame", pins.ring_out_data));
    end
  endfunction

  task ring_checker();
    forever begin
      @(negedge pins.clk_ring);
      ring_check(ring_cycle);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring master

  function void build_frame(logic [3:0] id, logic [3:0] command, logic [15:0] address,
                                      logic [31:0] data, logic [7:0] status, output byte unsigned bytes [10]);
    logic [15:0] crc;
    bytes[0] = {id, command};
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
    bytes[7] = status;
    crc = frame_crc(bytes);
    bytes[8] = crc[15:8];
    bytes[9] = crc[7:0];
  endfunction

  task ring_idle_cycles(int cycles);
    repeat (cycles) begin
      @(negedge pins.clk_ring);
      pins.ring_in_valid = 1'b0;
      pins.ring_in_first = 1'b0;
      pins.ring_in_data = idle_noise ? 8'($urandom) : 8'h00;
    end
  endtask

  // Drive the first `length` bytes of a frame; at_edge means the caller already stands at a negedge
  task ring_drive(byte unsigned bytes [10], int length, bit at_edge, bit finish_idle);
    int resets;
    resets = ring_reset_count;
    for (int k = 0; k < length; k++) begin
      if (k > 0 || !at_edge)
        @(negedge pins.clk_ring);
      if (ring_reset_count != resets) begin
        pins.ring_in_valid = 1'b0;
        pins.ring_in_first = 1'b0;
        return;
      end
      pins.ring_in_valid = 1'b1;
      pins.ring_in_first = k == 0;
      pins.ring_in_data = bytes[k];
      if (k == 9)
        master_last_byte = ring_cycle;
    end
    if (finish_idle)
      ring_idle_cycles(1);
  endtask

  // Wait until the ring accepts a new frame of ours
  task ring_wait_ready();
    while (ring_in_reset || ring_cycle < ring_rise_cycle + 8 || taken.size() > 0 || response_active
           || frame_active || ring_cycle <= response_last)
      ring_idle_cycles(1);
  endtask

  // Wait, within the ring timeout, for exchanges or for a response to start
  task wait_exchanges(int wanted);
    longint deadline;
    deadline = ring_cycle + 2 * RING_TIMEOUT + 20;
    while (exchanges.size() < wanted && ring_cycle < deadline)
      @(negedge pins.clk_ring);
    if (exchanges.size() < wanted)
      fail($sformatf("%0d responses seen, %0d expected", exchanges.size(), wanted));
  endtask

  task wait_response_start();
    longint deadline;
    deadline = ring_cycle + RING_TIMEOUT + 20;
    while (!response_active && ring_cycle < deadline)
      @(negedge pins.clk_ring);
    if (!response_active)
      fail("no response started");
  endtask

  // Send a frame of ours and wait for its response
  task ring_transact(byte unsigned bytes [10], output ring_exchange_t exchange, output bit answered);
    int     resets;
    longint deadline;

    answered = 0;
    ring_wait_ready();
    resets = ring_reset_count;
    exchanges.delete();
    ring_drive(bytes, 10, 1'b0, 1'b1);
    deadline = ring_cycle + RING_TIMEOUT + 4;
    while (exchanges.size() == 0 && ring_reset_count == resets && ring_cycle < deadline)
      @(negedge pins.clk_ring);
    if (exchanges.size() > 0) begin
      exchange = exchanges.pop_front();
      answered = 1;
    end else if (ring_reset_count == resets) begin
      fail($sformatf("ring request %p got no response", bytes));
    end
    // Leave a gap of 0 to 2 cycles before the next frame
    ring_idle_cycles($urandom_range(0, 1));
  endtask

  // Decode an address
  function int address_kind(logic [3:0] command, logic [15:0] address, output int lane, output int entry);
    lane = 0;
    entry = 0;
    if (command != CMD_READ && command != CMD_WRITE)
      return KIND_UNKNOWN;
    if (address == ADDR_IDENTITY)
      return command == CMD_READ ? KIND_REGISTER : KIND_UNKNOWN;
    if (address == ADDR_CONTROL || address == ADDR_STATUS)
      return KIND_REGISTER;
    for (int i = 0; i < COUNTERS; i++)
      if (address == counter_address(i))
        return KIND_REGISTER;
    if (address >= 16'h1000 && address < 16'h1F00) begin
      lane = int'(address[11:8]);
      entry = int'(address[7:0]);
      return lane < lanes ? KIND_FIELD : KIND_UNKNOWN;
    end
    if (address >= 16'h1F00 && address < 16'h2000) begin
      entry = int'(address[7:0]);
      return command == CMD_WRITE ? KIND_FIELD_ALL : KIND_UNKNOWN;
    end
    if (address >= 16'h2000 && address < 16'h2200) begin
      entry = int'(address[8:1]);
      return address[0] ? KIND_PT_HIGH : KIND_PT_LOW;
    end
    if (address >= 16'h3000 && address < 16'h3F00) begin
      lane = int'(address[11:6]);
      entry = int'(address[5:0]);
      return lane < lanes && entry < 48 ? KIND_WINDOW : KIND_UNKNOWN;
    end
    if (address >= 16'h3F00 && address < 16'h3F30) begin
      entry = int'(address[5:0]);
      return command == CMD_WRITE ? KIND_WINDOW_ALL : KIND_UNKNOWN;
    end
    return KIND_UNKNOWN;
  endfunction

  // Read value of a register from the mirror; returns 0 when it cannot be known
  function bit register_value(logic [15:0] address, longint from_cycle, longint to_cycle,
                                        output logic [31:0] value, output logic [31:0] dont_care);
    bit always_busy;
    bit always_idle;
    dont_care = '0;
    value = '0;
    if (address == ADDR_IDENTITY) begin
      value = 32'h54450100 + 32'(lanes);
      return lanes_known;
    end
    if (address == ADDR_CONTROL) begin
      value = {31'd0, run_mirror};
      return 1;
    end
    if (address == ADDR_STATUS) begin
      pipeline_busy(from_cycle, to_cycle, always_busy, always_idle);
      value = {29'd0, status_ring_reset, status_core_reset, always_idle};
      if (!always_busy && !always_idle)
        dont_care[0] = 1'b1;
      if (status_ring_unknown)
        dont_care[2] = 1'b1;
      return 1;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (address == counter_address(i)) begin
        value = 32'(counter[i]);
        return 1;
      end
    end
    return 0;
  endfunction

  // Resolve an open write from a read of its address
  function bit resolve_open(logic [15:0] address, logic [31:0] data, output bit matched);
    matched = 0;
    for (int i = open_address.size() - 1; i >= 0; i--) begin
      if (open_address[i] == address) begin
        matched = data == open_old[i] || data == open_new[i];
        open_address.delete(i);
        open_old.delete(i);
        open_new.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // Judge an exchange against the mirror and update the mirror
  function void judge(ring_exchange_t exchange);
    logic [3:0]  command;
    logic [15:0] address;
    logic [31:0] written;
    logic [31:0] expected;
    logic [31:0] dont_care;
    int          kind;
    int          lane;
    int          entry;
    bit [7:0]    allowed;
    bit          always_busy;
    bit          always_idle;
    bit          reset_overlap;
    bit          reset_covers;
    bit          reset_after;
    bit          known;
    bit          matched;
    longint      from_cycle;
    longint      to_cycle;
    logic [63:0] pt_entry;

    prune_busy();
    if (!exchange.request.crc_ok)
      return;
    command = exchange.request.bytes[0][3:0];
    address = {exchange.request.bytes[1], exchange.request.bytes[2]};
    written = {exchange.request.bytes[3], exchange.request.bytes[4], exchange.request.bytes[5], exchange.request.bytes[6]};
    if (command == CMD_WRITE && address == ADDR_CONTROL)
      run_uncertain = 0;
    from_cycle = exchange.request.core_at_last;
    to_cycle = exchange.core_at_start;
    kind = address_kind(command, address, lane, entry);
    reset_overlap = core_reset_overlaps(from_cycle, to_cycle);
    reset_covers = core_reset_covers(from_cycle, to_cycle);
    reset_after = core_reset_fell_in(from_cycle, to_cycle);

    // Allowed statuses
    allowed = '0;
    case (kind)
      KIND_UNKNOWN: allowed[STATUS_UNKNOWN] = 1'b1;
      KIND_REGISTER: allowed[STATUS_DONE] = 1'b1;
      default: begin
        pipeline_busy(from_cycle, to_cycle, always_busy, always_idle);
        if (exchange.request.run_at_request || always_busy)
          allowed[STATUS_REJECTED] = 1'b1;
        else if (always_idle)
          allowed[STATUS_DONE] = 1'b1;
        else begin
          allowed[STATUS_REJECTED] = 1'b1;
          allowed[STATUS_DONE] = 1'b1;
        end
      end
    endcase
    if (reset_covers)
      allowed = 8'(1 << STATUS_RESET);
    else if (reset_overlap)
      allowed[STATUS_RESET] = 1'b1;
    if (!allowed[exchange.status]) begin
      fail($sformatf("%s of %h: status %h, allowed %b", command == CMD_WRITE ? "write" : "read", address,
                     exchange.status, allowed));
      return;
    end

    case (exchange.status)
      STATUS_DONE: begin
        if (command == CMD_WRITE && exchange.data != written)
          fail($sformatf("write of %h answered with data %h, expected the data written %h", address, exchange.data, written));
        if (command == CMD_READ) begin
          known = 1;
          expected = '0;
          dont_care = '0;
          case (kind)
            KIND_REGISTER: begin
              known = register_value(address, from_cycle, to_cycle, expected, dont_care);
              if (reset_overlap && address != ADDR_IDENTITY)
                known = 0;
            end
            KIND_FIELD: begin
              known = cfg.field_loaded[lane][entry];
              expected = cfg.field_map[lane][entry];
            end
            KIND_PT_LOW, KIND_PT_HIGH: begin
              known = cfg.pt_loaded[entry];
              pt_entry = cfg.pt_table[entry];
              expected = kind == KIND_PT_HIGH ? pt_entry[63:32] : pt_entry[31:0];
            end
            default: begin
              known = cfg.window_loaded[lane][entry];
              expected = {24'd0, cfg.window[lane][entry]};
            end
          endcase
          if (resolve_open(address, exchange.data, matched)) begin
            if (!matched)
              fail($sformatf("read of %h after an interrupted write gives %h, neither the old nor the new word",
                             address, exchange.data));
            known = 0;
          end
          if (known && kind == KIND_REGISTER && address == counter_address(REJECTED) && rejected_slack > 0) begin
            if (exchange.data < expected || exchange.data > expected + 32'(rejected_slack))
              fail($sformatf("read of %h gives %h, expected %h to %h", address, exchange.data, expected,
                             expected + 32'(rejected_slack)));
            counter[REJECTED] = int'(exchange.data);
            rejected_slack = 0;
            known = 0;
          end
          if (known && ((exchange.data ^ expected) & ~dont_care) != 0)
            fail($sformatf("read of %h gives %h, expected %h", address, exchange.data, expected));

          // Learn what the bench could not know
          if (!known) begin
            case (kind)
              KIND_FIELD: begin
                cfg.field_map[lane][entry] = exchange.data;
                cfg.field_loaded[lane][entry] = 1;
              end
              KIND_WINDOW: begin
                cfg.window[lane][entry] = exchange.data[7:0];
                cfg.window_loaded[lane][entry] = 1;
              end
              default: ;
            endcase
          end
          if (kind == KIND_REGISTER && address == ADDR_STATUS && dont_care[2] && !reset_overlap) begin
            status_ring_reset = exchange.data[2];
            status_ring_unknown = 0;
          end
        end else begin
          // Writes: table contents survive a core reset, registers do not
          case (kind)
            KIND_REGISTER: begin
              if (!reset_after) begin
                if (address == ADDR_CONTROL)
                  run_mirror = written[0];
                else if (address == ADDR_STATUS) begin
                  if (written[1])
                    status_core_reset = 0;
                  if (written[2]) begin
                    status_ring_reset = 0;
                    status_ring_unknown = 0;
                  end
                end else begin
                  for (int i = 0; i < COUNTERS; i++)
                    if (address == counter_address(i))
                      counter[i] = int'(written[15:0]);
                  if (address == counter_address(REJECTED))
                    rejected_slack = 0;
                end
              end
            end
            KIND_FIELD: begin
              cfg.field_map[lane][entry] = written;
              cfg.field_loaded[lane][entry] = 1;
            end
            KIND_FIELD_ALL: begin
              for (int l = 0; l < lanes; l++) begin
                cfg.field_map[l][entry] = written;
                cfg.field_loaded[l][entry] = 1;
              end
            end
            KIND_PT_LOW: begin
              held_low = written;
              held_low_known = 1;
            end
            KIND_PT_HIGH: begin
              cfg.pt_table[entry] = {written, held_low};
              cfg.pt_loaded[entry] = held_low_known;
            end
            KIND_WINDOW: begin
              cfg.window[lane][entry] = written[7:0];
              cfg.window_loaded[lane][entry] = 1;
            end
            KIND_WINDOW_ALL: begin
              for (int l = 0; l < lanes; l++) begin
                cfg.window[l][entry] = written[7:0];
                cfg.window_loaded[l][entry] = 1;
              end
            end
            default: ;
          endcase
        end
      end
      STATUS_REJECTED: begin
        if (!reset_after)
          count(REJECTED, 1);
      end
      STATUS_RESET: begin
        // The write may have been carried out before the reset, unless the core was in reset throughout
        if (command == CMD_WRITE && !reset_covers) begin
          case (kind)
            KIND_FIELD: begin
              open_address.push_back(address);
              open_old.push_back(cfg.field_map[lane][entry]);
              open_new.push_back(written);
              cfg.field_loaded[lane][entry] = 0;
            end
            KIND_WINDOW: begin
              open_address.push_back(address);
              open_old.push_back({24'd0, cfg.window[lane][entry]});
              open_new.push_back({24'd0, written[7:0]});
              cfg.window_loaded[lane][entry] = 0;
            end
            KIND_PT_LOW: held_low_known = 0;
            KIND_PT_HIGH: cfg.pt_loaded[entry] = 0;
            KIND_FIELD_ALL: begin
              for (int l = 0; l < lanes; l++)
                cfg.field_loaded[l][entry] = 0;
            end
            KIND_WINDOW_ALL: begin
              for (int l = 0; l < lanes; l++)
                cfg.window_loaded[l][entry] = 0;
            end
            default: ;
          endcase
        end
      end
      default: ;
    endcase
  endfunction

  // One access of ours, judged; returns the status and data (status -1 when unanswered)
  task ring_access(logic [3:0] command, logic [15:0] address, logic [31:0] data,
                             output int status, output logic [31:0] read_data);
    byte unsigned   bytes [10];
    ring_exchange_t exchange;
    bit             answered;
    build_frame(pins.ring_block_id, command, address, data, 8'h00, bytes);
    ring_transact(bytes, exchange, answered);
    status = -1;
    read_data = '0;
    if (answered) begin
      judge(exchange);
      status = exchange.status;
      read_data = exchange.data;
    end
  endtask

  task ring_write(logic [15:0] address, logic [31:0] data);
    int          status;
    logic [31:0] read_data;
    ring_access(CMD_WRITE, address, data, status, read_data);
    if (status != STATUS_DONE)
      fail($sformatf("write of %h to %h: status %0d", data, address, status));
  endtask

  task ring_read(logic [15:0] address, output logic [31:0] read_data);
    int status;
    ring_access(CMD_READ, address, 32'h0, status, read_data);
    if (status != STATUS_DONE)
      fail($sformatf("read of %h: status %0d", address, status));
  endtask

  task ring_check_read(logic [15:0] address);
    logic [31:0] read_data;
    ring_read(address, read_data);
  endtask

  task set_run(bit run);
    ring_write(ADDR_CONTROL, {31'd0, run});
  endtask

  task check_counters();
    for (int i = 0; i < COUNTERS; i++)
      ring_check_read(counter_address(i));
  endtask

  task set_ring_period(real period);
    ring_wait_ready();
    ring_idle_cycles(2);
    ring_period = period;
    ring_idle_cycles(2);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration

  function logic [31:0] field_word(int style);
    int b1;
    int b2;
    case (style)
      FIELD_ZERO: return '0;
      FIELD_REALISTIC: begin
        b1 = $urandom_range(0, 6000) - 3000;
        b2 = $urandom_range(0, 3000) - 1500;
        return {16'(b1), 16'(b2)};
      end
      default: begin
        case ($urandom_range(0, 7))
          0: return {16'h7FFF, 16'(32'($urandom))};
          1: return {16'h8000, 16'h7FFF};
          2: return {16'(32'($urandom)), 16'h8000};
          default: return $urandom;
        endcase
      end
    endcase
  endfunction

  function void set_allowed(int etas [$], int curvature_bins [$]);
    allowed_etas = etas;
    allowed_bends.delete();
    foreach (curvature_bins[i])
      for (int b = 0; b < 4; b++)
        allowed_bends.push_back(curvature_bins[i] < 8 ? 4 * curvature_bins[i] + b : 4 * curvature_bins[i] + b - 64);
  endfunction

  task load_field(int etas [$], int style, bit per_lane);
    for (int i = 0; i < 12; i++) begin
      foreach (etas[n]) begin
        if (per_lane) begin
          for (int l = 0; l < lanes; l++)
            ring_write(16'h1000 + 16'(256 * l + 16 * i + etas[n]), field_word(style));
        end else begin
          ring_write(ADDR_FIELD_ALL + 16'(16 * i + etas[n]), field_word(style));
        end
      end
    end
  endtask

  task load_windows(int curvature_bins [$], int low, int high, bit per_lane);
    for (int station = 2; station <= 4; station++) begin
      foreach (curvature_bins[n]) begin
        if (per_lane) begin
          for (int l = 0; l < lanes; l++)
            ring_write(16'h3000 + 16'(64 * l + 16 * (station - 2) + curvature_bins[n]), 32'($urandom_range(low, high)));
        end else begin
          ring_write(ADDR_WINDOW_ALL + 16'(16 * (station - 2) + curvature_bins[n]), 32'($urandom_range(low, high)));
        end
      end
    end
  endtask

  task write_pt(int entry, logic [63:0] value);
    if (!held_low_known || held_low != value[31:0])
      ring_write(ADDR_PT + 16'(2 * entry), value[31:0]);
    ring_write(ADDR_PT + 16'(2 * entry + 1), value[63:32]);
  endtask

  // pT entries that candidates of the given curvature bins can use
  task load_pt(int curvature_bins [$], bit common_low);
    logic [31:0] low;
    low = $urandom;
    foreach (curvature_bins[n]) begin
      for (int pattern = 1; pattern < 8; pattern++) begin
        for (int station2 = 0; station2 < 2; station2++) begin
          if (station2 == 0 || pattern[0] == 1'b0)
            write_pt(16 * curvature_bins[n] + 2 * pattern + station2, {$urandom, common_low ? low : $urandom});
        end
      end
    end
  endtask

  task load_config(int etas [$], int curvature_bins [$], int field_style, bit field_per_lane,
                             int window_low, int window_high, bit window_per_lane, bit common_low);
    note($sformatf("loading %0d etas, %0d curvature bins", etas.size(), curvature_bins.size()));
    set_allowed(etas, curvature_bins);
    load_field(etas, field_style, field_per_lane);
    load_windows(curvature_bins, window_low, window_high, window_per_lane);
    load_pt(curvature_bins, common_low);
  endtask

  // ---------------------------------------------------------------------------
  // Stub bus

  task drive_beat(bit valid, bit marker, logic [191:0] data);
    @(negedge pins.clk_core);
    if (hold_stub_bus)
      return;
    pins.stub_valid = valid;
    pins.stub_marker = marker;
    pins.stub_data = data;
  endtask

  task idle_cycles(int cycles);
    logic [191:0] noise;
    repeat (cycles) begin
      if (idle_noise) begin
        for (int w = 0; w < 6; w++)
          noise[32 * w +: 32] = $urandom;
        drive_beat(1'b0, $urandom_range(0, 7) == 0, noise);
      end else begin
        drive_beat(1'b0, 1'b0, '0);
      end
    end
  endtask

  task send_crossing(stubs_t stubs, int beats);
    for (int k = 0; k < beats; k++)
      drive_beat(1'b1, k == 0, beat_of(stubs, k));
  endtask

  task send_spaced(stubs_t stubs, int spacing);
    send_crossing(stubs, 6);
    idle_cycles(spacing - 6);
  endtask

  // Wait until every predicted frame has left and the ring is quiet
  task wait_drain();
    int quiet;
    idle_cycles(1);
    quiet = 0;
    while (quiet < 8) begin
      @(negedge pins.clk_core);
      if (core_expect.size() == 0 && !crossing_active)
        quiet++;
      else
        quiet = 0;
    end
    idle_cycles(4);
  endtask

  // ---------------------------------------------------------------------------
  // Stubs and tracks

  function logic [23:0] random_stub();
    int phi;
    phi = $urandom_range(0, 2047);
    return make_stub(phi, allowed_etas[$urandom_range(0, allowed_etas.size() - 1)],
                     allowed_bends[$urandom_range(0, allowed_bends.size() - 1)], $urandom_range(1, 7));
  endfunction

  function logic [23:0] random_seed(int phi_low, int phi_high);
    return make_stub($urandom_range(phi_low, phi_high), allowed_etas[$urandom_range(0, allowed_etas.size() - 1)],
                     allowed_bends[$urandom_range(0, allowed_bends.size() - 1)], $urandom_range(1, 7));
  endfunction

  function void clear_stubs(output stubs_t stubs);
    foreach (stubs[i])
      stubs[i] = '0;
  endfunction

  // Fill empty stubs of a range with noise, each present with the given percentage
  function void fill_noise(inout stubs_t stubs, input int first, int last, int percent);
    for (int i = first; i <= last; i++)
      if (stubs[i] == '0 && $urandom_range(0, 99) < percent)
        stubs[i] = random_stub();
  endfunction

  // Stub at a predicted position, or nothing when it is outside the wedge
  function logic [23:0] stub_at(longint x, int spread, logic [23:0] seed);
    longint phi;
    phi = (x + 16) >>> 5;
    phi += $urandom_range(0, 2 * spread) - spread;
    if (phi < 0 || phi > 2047)
      return '0;
    return make_stub(int'(phi), stub_eta(seed), stub_bend(seed), $urandom_range(1, 7));
  endfunction

  // Lay a muon from station 1 stub `number` along its lane's prediction; index -1 leaves a station out
  function void place_muon(inout stubs_t stubs, input int number, logic [23:0] seed,
                                     int index2, int index3, int index4, int spread);
    longint prediction [2:4];
    bit     edge_flag;
    int     indices [2:4];
    cfg.predict_seed(station1_lane(lanes, number), seed, 0, prediction, edge_flag);
    stubs[number] = seed;
    indices[2] = index2;
    indices[3] = index3;
    indices[4] = index4;
    for (int station = 2; station <= 4; station++)
      if (indices[station] >= 0)
        stubs[12 * (station - 1) + indices[station]] = stub_at(prediction[station], spread, seed);
  endfunction

  // Lay a muon from a station 2 seed that lands in the given chain position
  function void place_station2_muon(inout stubs_t stubs, input int chain, int index2, logic [23:0] seed,
                                              int index3, int index4, int spread);
    longint prediction [2:4];
    bit     edge_flag;
    cfg.predict_seed(chain < lanes ? chain : chain - lanes, seed, 1, prediction, edge_flag);
    stubs[12 + index2] = seed;
    if (index3 >= 0)
      stubs[24 + index3] = stub_at(prediction[3], spread, seed);
    if (index4 >= 0)
      stubs[36 + index4] = stub_at(prediction[4], spread, seed);
  endfunction

  // Chain position that a station 2 stub takes in a crossing
  function int station2_chain(stubs_t stubs, int index);
    chains_t chains;
    void'(cfg.form_seeds(lanes, stubs, 6'b111111, chains));
    for (int c = 0; c < 2 * lanes; c++)
      if (chains[c].exists && chains[c].station2_seed && chains[c].seed_index == index)
        return c;
    return -1;
  endfunction

  // Give every station 2 seed of a crossing a track at stations 3 and 4
  function void station2_tracks(inout stubs_t stubs, input int spread);
    chains_t chains;
    int      used3;
    int      used4;
    void'(cfg.form_seeds(lanes, stubs, 6'b111111, chains));
    used3 = 0;
    used4 = 0;
    for (int c = 0; c < 2 * lanes; c++) begin
      if (chains[c].exists && chains[c].station2_seed && used3 < 12) begin
        place_station2_muon(stubs, c, chains[c].seed_index, stubs[12 + chains[c].seed_index], used3, used4, spread);
        used3++;
        used4++;
      end
    end
  endfunction

  function void shuffle(inout int values [$]);
    int j;
    int t;
    for (int i = values.size() - 1; i > 0; i--) begin
      j = $urandom_range(0, i);
      t = values[i];
      values[i] = values[j];
      values[j] = t;
    end
  endfunction

  // A crossing with one muon per station 1 stub in the mask and every station full
  function void muon_crossing(output stubs_t stubs, input bit [11:0] mask, int spread, int outer_percent, int noise_percent);
    int order2 [$];
    int order3 [$];
    int order4 [$];
    clear_stubs(stubs);
    for (int i = 0; i < 12; i++) begin
      order2.push_back(i);
      order3.push_back(i);
      order4.push_back(i);
    end
    shuffle(order2);
    shuffle(order3);
    shuffle(order4);
    for (int j = 0; j < 12; j++)
      if (mask[j])
        place_muon(stubs, j, random_seed(200, 1850), $urandom_range(0, 99) < outer_percent ? order2[j] : -1,
                   $urandom_range(0, 99) < outer_percent ? order3[j] : -1,
                   $urandom_range(0, 99) < outer_percent ? order4[j] : -1, spread);
    fill_noise(stubs, 0, 47, noise_percent);
  endfunction

  // Check a crossing's prediction before sending it, so that directed cases stay meaningful
  function void predict_now(stubs_t stubs, bit [5:0] received, output words_t words, output int dropped);
    bit unloaded;
    unloaded = 0;
    dropped = cfg.predict_crossing(stubs, received, words, unloaded);
    if (unloaded)
      fail("bench error: directed crossing touches an unloaded table entry");
  endfunction

  function int candidate_count(words_t words);
    int n;
    n = 0;
    foreach (words[i])
      if (words[i][47:45] != 0)
        n++;
    return n;
  endfunction

  // ---------------------------------------------------------------------------
  // Run start and end

  task init_run();
    logic [31:0] identity;

    // Both resets fall in the first cycle, with both clocks running
    #(0.25 * core_period);
    pins.rst_core_n = 1'b0;
    pins.rst_ring_n = 1'b0;
    core_reset_begin();
    ring_reset_begin();
    core_check_from = 3;
    ring_check_from = 3;
    #(2.0 * RESET_MIN_NS);
    @(negedge pins.clk_core);
    pins.rst_core_n = 1'b1;
    pins.rst_ring_n = 1'b1;
    core_reset_end();
    ring_reset_end();
    ring_idle_cycles(10);

    // Lane count from the identity register
    lanes_known = 0;
    ring_read(ADDR_IDENTITY, identity);
    if (identity[31:8] != 24'h544501 || identity[7:0] < 7 || identity[7:0] > 10)
      fail($sformatf("identity %h is not 0x54450100 plus a lane count of 7 to 10", identity));
    else begin
      lanes = int'(identity[7:0]);
      cfg.lanes = lanes;
      lanes_known = 1;
    end
    note($sformatf("identity %h: %0d lanes", identity, lanes));

    // Status after reset: clear both reset bits, then idle alone
    ring_write(ADDR_STATUS, 32'h6);
    ring_check_read(ADDR_STATUS);
  endtask

  task finish_run();
    wait_drain();
    ring_wait_ready();
    ring_idle_cycles(4);
    if (ring_expect.size() != 0)
      fail("forwarded bytes still expected at the end");
    note($sformatf("%0d crossings accepted, %0d frames seen, latency %0d to %0d, ring responses %0d to %0d cycles, %0d frames forwarded, %0d dropped",
                   crossings_accepted, frames_seen, latency_min, latency_max, response_delay_min, response_delay_max,
                   frames_forwarded, frames_dropped_seen));
    note($sformatf("candidate beats by quality 0/2/3/4: %0d/%0d/%0d/%0d, duplicates removed %0d", quality_count[0],
                   quality_count[2], quality_count[3], quality_count[4], cfg.duplicates_removed));
    note($sformatf("bend saturations %0d, chains past the 18-bit range %0d, matches outside the wedge %0d",
                   cfg.bend_saturations, cfg.edge_chains, cfg.matches_outside));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Run 1: sustained workload

  task test_workload();
    stubs_t stubs;
    int     crossings;
    real    spacing;

    init_run();
    idle_noise = 0;
    load_config('{9, 14}, '{0, 1, 2, 13, 14, 15}, FIELD_REALISTIC, 0, 12, 30, 0, 1);
    set_run(1);

    crossings = 160;
    note($sformatf("workload: %0d crossings every %0d cycles, all 48 stubs present", crossings, MARKER_SPACING));
    @(negedge pins.clk_core);
    traffic_start_ns = $realtime;
    for (int n = 0; n < crossings; n++) begin
      muon_crossing(stubs, 12'hFFF, 3, 90, 100);
      send_spaced(stubs, MARKER_SPACING);
    end
    wait_drain();
    traffic_end_ns = $realtime;

    set_run(0);
    check_counters();
    if (frames_seen != crossings)
      fail($sformatf("%0d frames for %0d crossings", frames_seen, crossings));
    spacing = frame_starts.size() > 1
              ? real'(frame_starts[frame_starts.size() - 1] - frame_starts[0]) / real'(frame_starts.size() - 1) : 0.0;
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE cycles_per_crossing %0g", spacing);
    $display("FIGURE traffic_start_ns %0d", int'(traffic_start_ns));
    $display("FIGURE traffic_end_ns %0d", int'(traffic_end_ns));
  endtask

  // ---------------------------------------------------------------------------
  // Run 2: random traffic and configuration

  function void random_crossing(output stubs_t stubs);
    bit [11:0] mask;
    mask = '0;
    for (int j = 0; j < 12; j++)
      mask[j] = $urandom_range(0, 99) < 30;
    muon_crossing(stubs, mask, $urandom_range(0, 8), 70, $urandom_range(10, 90));
    // Random qualities, some zero
    for (int i = 0; i < 48; i++)
      if (stubs[i] != '0 && $urandom_range(0, 99) < 10)
        stubs[i][2:0] = 3'd0;
  endfunction

  task random_traffic(int crossings);
    stubs_t stubs;
    int     spacing;
    int     beats;
    int     choice;
    for (int n = 0; n < crossings; n++) begin
      random_crossing(stubs);
      choice = $urandom_range(0, 99);
      spacing = choice < 75 ? $urandom_range(25, 40) : choice < 88 ? $urandom_range(1, 24) : $urandom_range(41, 120);
      beats = $urandom_range(0, 99) < 85 ? 6 : $urandom_range(1, 5);
      if (spacing < beats)
        beats = spacing;
      send_crossing(stubs, beats);
      // A short crossing ends by a missing valid or by the next marker
      if (spacing > beats)
        idle_cycles(spacing - beats);
    end
  endtask

  task random_ring_accesses();
    int          status;
    logic [31:0] read_data;
    logic [15:0] address;
    int          choice;
    while (!background_stop) begin
      choice = $urandom_range(0, 9);
      case (choice)
        0: ring_access(CMD_READ, ADDR_IDENTITY, 0, status, read_data);
        1: ring_access(CMD_READ, ADDR_CONTROL, 0, status, read_data);
        2: ring_access(CMD_READ, ADDR_STATUS, 0, status, read_data);
        3: ring_access(CMD_WRITE, 16'h1000 + 16'($urandom_range(0, lanes - 1) * 256 + $urandom_range(0, 255)), $urandom, status, read_data);
        4: ring_access(CMD_READ, 16'h2000 + 16'($urandom_range(0, 511)), 0, status, read_data);
        5: ring_access(CMD_WRITE, ADDR_WINDOW_ALL + 16'($urandom_range(0, 47)), $urandom, status, read_data);
        6: ring_access(CMD_READ, 16'h3000 + 16'($urandom_range(0, lanes - 1) * 64 + $urandom_range(0, 47)), 0, status, read_data);
        7: ring_access(CMD_READ, 16'h4000 + 16'($urandom_range(0, 255)), 0, status, read_data);
        8: ring_access(4'($urandom_range(3, 7)), ADDR_IDENTITY, 0, status, read_data);
        default: ring_idle_cycles($urandom_range(1, 30));
      endcase
    end
  endtask

  task test_random();
    int          etas [$];
    int          curvature_bins [$];
    int          values [$];
    int          special [$];
    stubs_t      stubs;

    init_run();
    set_ring_period(4.0);

    // Random tables: three etas, eight curvature bins, two lanes with their own field and windows
    for (int i = 0; i < 16; i++)
      values.push_back(i);
    shuffle(values);
    for (int i = 0; i < 3; i++)
      etas.push_back(values[i]);
    shuffle(values);
    for (int i = 0; i < 8; i++)
      curvature_bins.push_back(values[i]);
    note($sformatf("random configuration: etas %p, curvature_bins %p", etas, curvature_bins));
    set_allowed(etas, curvature_bins);
    load_field(etas, $urandom_range(0, 1) ? FIELD_RANDOM : FIELD_REALISTIC, 0);
    for (int i = 0; i < 2; i++)
      special.push_back($urandom_range(0, lanes - 1));
    foreach (special[s])
      for (int i = 0; i < 12; i++)
        foreach (etas[n])
          ring_write(16'h1000 + 16'(256 * special[s] + 16 * i + etas[n]), field_word(FIELD_RANDOM));
    load_windows(curvature_bins, 0, 255, 0);
    foreach (special[s])
      for (int station = 0; station < 3; station++)
        foreach (curvature_bins[n])
          ring_write(16'h3000 + 16'(64 * special[s] + 16 * station + curvature_bins[n]), $urandom);
    load_pt(curvature_bins, 0);
    set_ring_period(RING_NOMINAL_NS);

    // Traffic with ring accesses alongside
    set_run(1);
    background_stop = 0;
    fork
      begin
        random_traffic(250);
        background_stop = 1;
      end
      random_ring_accesses();
    join
    wait_drain();

    // Markers while run is 0 are ignored
    set_run(0);
    note("markers with run at 0");
    for (int n = 0; n < 4; n++) begin
      random_crossing(stubs);
      send_spaced(stubs, 30);
    end
    wait_drain();
    check_counters();

    // A second burst at the limit spacing
    set_run(1);
    for (int n = 0; n < 40; n++) begin
      random_crossing(stubs);
      send_spaced(stubs, MARKER_SPACING);
    end
    wait_drain();
    set_run(0);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run 3: configuration ring

  task expect_status(logic [3:0] command, logic [15:0] address, logic [31:0] data, int wanted);
    int          status;
    logic [31:0] read_data;
    ring_access(command, address, data, status, read_data);
    if (status != wanted)
      fail($sformatf("command %0d at %h: status %0d, expected %0d", command, address, status, wanted));
  endtask

  // Send one of our frames with a corrupted byte; it must be answered with status 1 and write nothing
  task bad_crc_access(logic [3:0] command, logic [15:0] address, logic [31:0] data, int corrupt);
    byte unsigned   bytes [10];
    ring_exchange_t exchange;
    bit             answered;
    build_frame(pins.ring_block_id, command, address, data, 8'h00, bytes);
    bytes[corrupt] = bytes[corrupt] ^ 8'(1 << $urandom_range(0, 7));
    ring_transact(bytes, exchange, answered);
    if (!answered)
      fail("bad-CRC frame got no response");
    else if (exchange.request.crc_ok)
      fail("bench error: corrupted frame has a good CRC");
  endtask

  // Send a frame of ours that must be dropped without a response
  task send_unanswered(byte unsigned bytes [10], int length);
    ring_wait_ready();
    ring_drive(bytes, length, 1'b0, 1'b1);
    ring_idle_cycles(RING_TIMEOUT);
    if (exchanges.size() != 0)
      fail("a frame that must go unanswered got a response");
    exchanges.delete();
  endtask

  task foreign_frame(int length, bit chained);
    byte unsigned bytes [10];
    logic [3:0]   id;
    do
      id = 4'($urandom);
    while (id == pins.ring_block_id);
    build_frame(id, 4'($urandom_range(1, 2)), 16'($urandom), $urandom, 8'($urandom), bytes);
    if ($urandom_range(0, 3) == 0)
      bytes[9] = bytes[9] ^ 8'h01;
    ring_drive(bytes, length, 1'b0, !chained);
  endtask

  task test_ring();
    logic [31:0]  word;
    logic [31:0]  read_data;
    logic [31:0]  values [$];
    logic [63:0]  pt_value;
    byte unsigned bytes [10];
    byte unsigned second [10];
    stubs_t       stubs;
    int           entry;
    int           status;
    logic [15:0]  unknown [$];

    init_run();

    // Field map, lane by lane with complementary words in three entries, then for every lane at once
    note("ring: field map");
    for (int l = 0; l < lanes; l++) begin
      word = $urandom;
      entry = $urandom_range(0, 253);
      ring_write(16'h1000 + 16'(256 * l + entry), word);
      ring_write(16'h1000 + 16'(256 * l + entry + 1), ~word);
      ring_write(16'h1000 + 16'(256 * l + entry + 2), $urandom);
      for (int e = 0; e < 3; e++)
        ring_check_read(16'h1000 + 16'(256 * l + entry + e));
    end
    for (int l = 0; l < lanes; l++)
      ring_write(16'h1000 + 16'(256 * l + 16'hA5), $urandom);
    for (int l = 0; l < lanes; l++)
      ring_check_read(16'h1000 + 16'(256 * l + 16'hA5));
    ring_write(ADDR_FIELD_ALL + 16'hA5, $urandom);
    for (int l = 0; l < lanes; l++)
      ring_check_read(16'h1000 + 16'(256 * l + 16'hA5));

    // pT table: the high word writes the entry with the held low word
    note("ring: pT table");
    pt_value = {$urandom, $urandom};
    write_pt(17, pt_value);
    write_pt(18, ~pt_value);
    for (int e = 17; e <= 18; e++) begin
      ring_check_read(ADDR_PT + 16'(2 * e));
      ring_check_read(ADDR_PT + 16'(2 * e + 1));
    end
    ring_write(ADDR_PT + 16'(2 * 200), $urandom);
    ring_write(ADDR_PT + 16'(2 * 200 + 1), $urandom);
    ring_write(ADDR_PT + 16'(2 * 255 + 1), $urandom);
    ring_check_read(ADDR_PT + 16'(2 * 200));
    ring_check_read(ADDR_PT + 16'(2 * 255));
    ring_check_read(ADDR_PT + 16'(2 * 255 + 1));
    ring_write(ADDR_PT, $urandom);
    ring_write(ADDR_PT + 16'd1, $urandom);
    ring_check_read(ADDR_PT);
    ring_check_read(ADDR_PT + 16'd1);

    // Window tables, lane by lane and for every lane; only bits 7:0 are kept
    note("ring: window tables");
    for (int l = 0; l < lanes; l++) begin
      word = $urandom;
      entry = $urandom_range(0, 45);
      ring_write(16'h3000 + 16'(64 * l + entry), word);
      ring_write(16'h3000 + 16'(64 * l + entry + 1), ~word);
      ring_write(16'h3000 + 16'(64 * l + entry + 2), $urandom);
      for (int e = 0; e < 3; e++)
        ring_check_read(16'h3000 + 16'(64 * l + entry + e));
    end
    ring_write(ADDR_WINDOW_ALL + 16'd47, $urandom);
    for (int l = 0; l < lanes; l++)
      ring_check_read(16'h3000 + 16'(64 * l + 47));
    ring_write(ADDR_WINDOW_ALL + 16'd0, $urandom);
    ring_check_read(16'h3000 + 16'(64 * (lanes - 1)));

    // Registers
    note("ring: registers and counters");
    ring_check_read(ADDR_IDENTITY);
    ring_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    ring_check_read(ADDR_CONTROL);
    ring_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    ring_check_read(ADDR_CONTROL);
    ring_check_read(ADDR_STATUS);
    for (int i = 0; i < COUNTERS; i++)
      ring_write(counter_address(i), $urandom);
    check_counters();
    for (int i = 0; i < COUNTERS; i++)
      ring_write(counter_address(i), 32'hFFFF_0000);
    check_counters();

    // Bad CRCs: no write, status 1, counted
    note("ring: bad CRCs");
    bad_crc_access(CMD_WRITE, 16'h1000 + 16'hA5, $urandom, 9);
    bad_crc_access(CMD_WRITE, ADDR_FIELD_ALL + 16'hA5, $urandom, 4);
    bad_crc_access(CMD_WRITE, ADDR_PT + 16'(2 * 17), $urandom, 8);
    bad_crc_access(CMD_WRITE, ADDR_PT + 16'(2 * 17 + 1), $urandom, 6);
    bad_crc_access(CMD_WRITE, 16'h3000 + 16'd5, $urandom, 3);
    bad_crc_access(CMD_WRITE, ADDR_WINDOW_ALL + 16'd47, $urandom, 5);
    bad_crc_access(CMD_WRITE, ADDR_CONTROL, 32'h1, 7);
    bad_crc_access(CMD_WRITE, counter_address(CROSSINGS), 32'h1234, 2);
    bad_crc_access(CMD_READ, ADDR_IDENTITY, 0, 1);
    for (int l = 0; l < lanes; l++)
      ring_check_read(16'h1000 + 16'(256 * l + 16'hA5));
    ring_check_read(ADDR_PT + 16'(2 * 17));
    ring_check_read(ADDR_PT + 16'(2 * 17 + 1));
    ring_check_read(16'h3000 + 16'd5);
    ring_check_read(16'h3000 + 16'd47);
    // The held low word was not replaced by the bad frame
    ring_write(ADDR_PT + 16'(2 * 18 + 1), $urandom);
    ring_check_read(ADDR_PT + 16'(2 * 18));
    ring_check_read(ADDR_CONTROL);
    check_counters();

    // Our own frame cut short: no response, counted as a CRC error
    note("ring: frames cut short");
    build_frame(pins.ring_block_id, CMD_WRITE, ADDR_CONTROL, 32'h1, 8'h00, bytes);
    send_unanswered(bytes, 6);
    build_frame(pins.ring_block_id, CMD_WRITE, ADDR_CONTROL, 32'h1, 8'h00, bytes);
    ring_wait_ready();
    ring_drive(bytes, 9, 1'b0, 1'b0);
    build_frame(pins.ring_block_id, CMD_READ, ADDR_CONTROL, 32'h0, 8'h00, second);
    ring_drive(second, 3, 1'b0, 1'b1);
    ring_idle_cycles(RING_TIMEOUT);
    ring_check_read(ADDR_CONTROL);
    ring_check_read(counter_address(CRC_ERRORS));

    // Unknown addresses and commands
    note("ring: unknown addresses and commands");
    unknown = '{16'h0003, 16'h000F, 16'h0015, 16'h001F, 16'h0022, 16'h00FF, 16'h0100, 16'h0FFF, 16'h2200, 16'h2FFF,
                16'h3F30, 16'h3F3F, 16'h3F40, 16'h4000, 16'h8000, 16'hFFFF};
    unknown.push_back(16'h1000 + 16'(256 * lanes));
    unknown.push_back(16'h3000 + 16'(64 * lanes));
    unknown.push_back(16'h3000 + 16'd48);
    unknown.push_back(16'h3000 + 16'd63);
    foreach (unknown[i]) begin
      expect_status(CMD_READ, unknown[i], 0, STATUS_UNKNOWN);
      expect_status(CMD_WRITE, unknown[i], $urandom, STATUS_UNKNOWN);
    end
    expect_status(CMD_READ, ADDR_FIELD_ALL + 16'hA5, 0, STATUS_UNKNOWN);
    expect_status(CMD_READ, ADDR_WINDOW_ALL + 16'd3, 0, STATUS_UNKNOWN);
    expect_status(4'd0, ADDR_IDENTITY, 0, STATUS_UNKNOWN);
    expect_status(4'd3, ADDR_CONTROL, 32'h1, STATUS_UNKNOWN);
    expect_status(4'd7, 16'h1000, 0, STATUS_UNKNOWN);
    ring_check_read(16'h3000 + 16'd47);
    ring_check_read(ADDR_CONTROL);

    // Forwarding of other blocks' frames, whole and cut short, and back to back
    note("ring: forwarding");
    for (int n = 0; n < 16; n++) begin
      ring_wait_ready();
      if ($urandom_range(0, 1) == 1)
        foreign_frame(10, 1'b1);
      foreign_frame(10, 1'b0);
      ring_idle_cycles($urandom_range(0, 3));
    end
    foreign_frame(4, 1'b0);
    ring_idle_cycles(3);
    foreign_frame(10, 1'b1);
    foreign_frame(7, 1'b1);
    foreign_frame(10, 1'b0);
    ring_idle_cycles(4);
    ring_check_read(ADDR_IDENTITY);

    // Frames that arrive while a response is pending or being sent
    note("ring: frames while a response is pending");
    build_frame(pins.ring_block_id, CMD_READ, ADDR_IDENTITY, 0, 8'h00, bytes);
    build_frame(pins.ring_block_id, CMD_WRITE, ADDR_CONTROL, 32'h1, 8'h00, second);
    ring_wait_ready();
    exchanges.delete();
    ring_drive(bytes, 10, 1'b0, 1'b0);
    ring_drive(second, 10, 1'b0, 1'b1);
    wait_exchanges(1);
    if (exchanges.size() > 0)
      judge(exchanges.pop_front());
    ring_check_read(ADDR_CONTROL);

    // A foreign frame right after our request is forwarded and the response waits
    ring_wait_ready();
    exchanges.delete();
    ring_drive(bytes, 10, 1'b0, 1'b0);
    foreign_frame(10, 1'b0);
    wait_exchanges(1);
    if (exchanges.size() > 0)
      judge(exchanges.pop_front());

    // Frames that arrive while the response is being sent are dropped
    for (int n = 0; n < 4; n++) begin
      ring_wait_ready();
      exchanges.delete();
      ring_drive(bytes, 10, 1'b0, 1'b1);
      wait_response_start();
      ring_idle_cycles($urandom_range(0, 6));
      if (n % 2 == 0)
        foreign_frame(10, 1'b0);
      else
        ring_drive(second, 10, 1'b0, 1'b1);
      wait_exchanges(1);
      if (exchanges.size() > 0)
        judge(exchanges.pop_front());
    end

    // Our next frame in the cycle right after the response's last byte is taken
    ring_wait_ready();
    exchanges.delete();
    ring_drive(bytes, 10, 1'b0, 1'b1);
    wait_response_start();
    while (ring_cycle < response_last)
      @(negedge pins.clk_ring);
    build_frame(pins.ring_block_id, CMD_READ, counter_address(DROPPED_FRAMES), 0, 8'h00, second);
    ring_drive(second, 10, 1'b0, 1'b1);
    if (master_last_byte != response_last + 10)
      fail("bench error: frame after the response did not start right after its last byte");
    wait_exchanges(2);
    while (exchanges.size() > 0)
      judge(exchanges.pop_front());
    check_counters();

    // Accesses while running: tables rejected, registers served
    note("ring: accesses while running");
    set_allowed('{0}, '{0});
    load_field('{0}, FIELD_ZERO, 0);
    load_windows('{0}, 4, 4, 0);
    load_pt('{0}, 1);
    set_run(1);
    expect_status(CMD_WRITE, 16'h1000 + 16'hA5, $urandom, STATUS_REJECTED);
    expect_status(CMD_READ, 16'h1000 + 16'hA5, 0, STATUS_REJECTED);
    expect_status(CMD_WRITE, ADDR_FIELD_ALL + 16'hA5, $urandom, STATUS_REJECTED);
    expect_status(CMD_WRITE, ADDR_PT + 16'(2 * 17), $urandom, STATUS_REJECTED);
    expect_status(CMD_WRITE, ADDR_PT + 16'(2 * 17 + 1), $urandom, STATUS_REJECTED);
    expect_status(CMD_READ, ADDR_PT + 16'(2 * 17 + 1), 0, STATUS_REJECTED);
    expect_status(CMD_WRITE, 16'h3000 + 16'd5, $urandom, STATUS_REJECTED);
    expect_status(CMD_WRITE, ADDR_WINDOW_ALL + 16'd47, $urandom, STATUS_REJECTED);
    expect_status(CMD_READ, 16'h3000 + 16'd47, 0, STATUS_REJECTED);
    ring_check_read(ADDR_IDENTITY);
    ring_check_read(counter_address(REJECTED));

    // Status while crossings are in flight reads not idle
    fork
      begin
        for (int n = 0; n < 40; n++) begin
          clear_stubs(stubs);
          stubs[0] = make_stub($urandom_range(100, 1900), 0, 0, 1);
          stubs[12] = make_stub($urandom_range(100, 1900), 0, 1, 1);
          send_spaced(stubs, MARKER_SPACING);
        end
      end
      begin
        ring_idle_cycles(4);
        ring_check_read(ADDR_STATUS);
        expect_status(CMD_READ, 16'h3000 + 16'd0, 0, STATUS_REJECTED);
        ring_check_read(ADDR_STATUS);
      end
    join
    wait_drain();
    set_run(0);
    ring_check_read(ADDR_STATUS);
    for (int l = 0; l < lanes; l++)
      ring_check_read(16'h1000 + 16'(256 * l + 16'hA5));
    ring_check_read(ADDR_PT + 16'(2 * 17));
    ring_check_read(ADDR_PT + 16'(2 * 17 + 1));
    check_counters();

    // Counter saturation
    note("ring: counter saturation");
    ring_write(counter_address(CRC_ERRORS), 32'hFFFE);
    for (int n = 0; n < 3; n++)
      bad_crc_access(CMD_READ, ADDR_IDENTITY, 0, 3);
    ring_write(counter_address(DROPPED_FRAMES), 32'hFFFD);
    for (int n = 0; n < 4; n++) begin
      ring_wait_ready();
      exchanges.delete();
      build_frame(pins.ring_block_id, CMD_READ, ADDR_IDENTITY, 0, 8'h00, bytes);
      ring_drive(bytes, 10, 1'b0, 1'b0);
      ring_drive(bytes, 10, 1'b0, 1'b1);
      wait_exchanges(1);
      if (exchanges.size() > 0)
        judge(exchanges.pop_front());
    end
    set_run(1);
    ring_write(counter_address(REJECTED), 32'hFFFD);
    for (int n = 0; n < 4; n++)
      expect_status(CMD_READ, 16'h1000, 0, STATUS_REJECTED);
    ring_write(counter_address(CROSSINGS), 32'hFFFE);
    ring_write(counter_address(OVERRUNS), 32'hFFFE);
    ring_write(counter_address(FRAMING), 32'hFFFE);
    ring_write(counter_address(DROPPED_SEEDS), 32'hFFF6);
    for (int n = 0; n < 4; n++) begin
      clear_stubs(stubs);
      for (int i = 0; i < 24; i++)
        stubs[i] = make_stub($urandom_range(0, 2047), 0, $urandom_range(0, 3), 2);
      send_crossing(stubs, n == 3 ? 6 : 4);
      idle_cycles(6);
      send_crossing(stubs, 2);
      idle_cycles(MARKER_SPACING + 3);
    end
    wait_drain();
    set_run(0);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run 4: resets

  // Crossings with tracks, as a background
  task track_traffic(int crossings, int spacing_low, int spacing_high);
    stubs_t stubs;
    bit [11:0] mask;
    for (int n = 0; n < crossings; n++) begin
      mask = 12'($urandom);
      muon_crossing(stubs, mask, 2, 90, 40);
      send_spaced(stubs, $urandom_range(spacing_low, spacing_high));
    end
  endtask

  // Ring accesses that keep working through resets
  task background_ring();
    int          status;
    logic [31:0] read_data;
    while (!background_stop) begin
      case ($urandom_range(0, 4))
        0: ring_access(CMD_READ, ADDR_IDENTITY, 0, status, read_data);
        1: ring_access(CMD_READ, ADDR_CONTROL, 0, status, read_data);
        2: ring_access(CMD_READ, 16'h1000 + 16'($urandom_range(0, 255)), 0, status, read_data);
        3: begin
          ring_wait_ready();
          foreign_frame(10, 1'b0);
          ring_idle_cycles(1);
        end
        default: ring_idle_cycles($urandom_range(1, 12));
      endcase
    end
  endtask

  // State after a reset: registers, counters and kept tables
  task check_after_reset();
    ring_check_read(ADDR_IDENTITY);
    ring_check_read(ADDR_STATUS);
    ring_check_read(ADDR_CONTROL);
    check_counters();
    ring_check_read(16'h1000 + 16'(16 * 3 + allowed_etas[0]));
    ring_check_read(16'h3000 + 16'(64 * (lanes - 1) + 16 + 1));
    ring_check_read(ADDR_PT + 16'(2 * (16 + 2 * 3) + 1));
    ring_write(ADDR_STATUS, 32'h6);
  endtask

  // Random activity, then a reset of the given kind at a random moment
  task reset_from_random_state(int kind);
    background_stop = 0;
    set_run(1);
    fork
      begin
        track_traffic(12, 20, 40);
        background_stop = 1;
      end
      background_ring();
      begin
        #($urandom_range(50, 250) * 1.0);
        @(negedge pins.clk_core);
        note($sformatf("reset %s from a random state", kind == 0 ? "core" : kind == 1 ? "ring" : "core and ring"));
        if (kind == 0)
          core_reset_pulse(RESET_MIN_NS);
        else if (kind == 1)
          ring_reset_pulse(RESET_MIN_NS);
        else
          both_reset_pulse(RESET_MIN_NS);
      end
    join
    wait_drain();
    ring_idle_cycles(10);
    set_run(0);
    wait_drain();
    check_after_reset();
  endtask

  // A write to the field map interrupted by a reset at a given offset after its last byte
  task interrupted_write(int kind, int offset_core, int offset_ring, int entry);
    byte unsigned   bytes [10];
    ring_exchange_t exchange;
    bit             answered;
    logic [31:0]    old_word;
    logic [31:0]    new_word;
    logic [15:0]    address;
    int             status;
    logic [31:0]    read_data;

    address = 16'h1000 + 16'(entry);
    old_word = cfg.field_map[0][entry];
    new_word = $urandom;
    build_frame(pins.ring_block_id, CMD_WRITE, address, new_word, 8'h00, bytes);
    answered = 0;
    master_last_byte = -1000;
    fork
      ring_transact(bytes, exchange, answered);
      begin
        while (master_last_byte < 0)
          @(negedge pins.clk_ring);
        if (kind == 0) begin
          @(posedge pins.clk_ring);
          repeat (offset_core + 1)
            @(negedge pins.clk_core);
          core_reset_pulse(RESET_MIN_NS);
        end else begin
          repeat (offset_ring)
            @(negedge pins.clk_ring);
          if (kind == 1)
            ring_reset_pulse(RESET_MIN_NS);
          else
            both_reset_pulse(RESET_MIN_NS);
        end
      end
    join
    if (!answered)
      sweep_outcome[2]++;
    else if (exchange.status == STATUS_RESET)
      sweep_outcome[1]++;
    else
      sweep_outcome[0]++;
    if (answered) begin
      judge(exchange);
      if (kind == 0 && exchange.status != STATUS_DONE && exchange.status != STATUS_RESET)
        fail($sformatf("write interrupted by a core reset answered with status %0d", exchange.status));
    end else if (kind == 0) begin
      fail("write interrupted by a core reset got no response");
    end else begin
      // No response after a ring reset: the write may or may not have been done
      open_address.push_back(address);
      open_old.push_back(old_word);
      open_new.push_back(new_word);
      cfg.field_loaded[0][entry] = 0;
    end

    // The next access must be served normally
    while (core_in_reset)
      ring_idle_cycles(1);
    ring_idle_cycles(8);
    ring_access(CMD_READ, address, 0, status, read_data);
    if (status != STATUS_DONE)
      fail($sformatf("read after an interrupted write: status %0d", status));
    if (read_data == new_word)
      sweep_outcome[4]++;
    else
      sweep_outcome[3]++;
    if (read_data == new_word && answered && exchange.status == STATUS_RESET)
      sweep_outcome[5]++;
  endtask

  task test_resets();
    int          delay;
    int          status;
    logic [31:0] read_data;
    byte unsigned bytes [10];
    ring_exchange_t exchange;
    bit          answered;

    init_run();
    load_config('{5}, '{0, 1, 14, 15}, FIELD_REALISTIC, 0, 10, 24, 0, 1);

    // Core reset alone in mid-traffic; a marker in the first cycle after it
    note("resets: core reset in mid-traffic");
    set_run(1);
    ring_write(counter_address(CRC_ERRORS), 32'h5);
    background_stop = 0;
    fork
      begin
        track_traffic(40, 25, 35);
        background_stop = 1;
      end
      background_ring();
      begin
        #(437.0);
        @(negedge pins.clk_core);
        hold_stub_bus = 1;
        pins.stub_valid = 1'b0;
        core_reset_cycles(int'(RESET_MIN_NS / core_period));
        // The marker in the first cycle after the reset is ignored
        pins.stub_valid = 1'b1;
        pins.stub_marker = 1'b1;
        pins.stub_data = '1;
        for (int k = 1; k < 6; k++) begin
          @(negedge pins.clk_core);
          pins.stub_marker = 1'b0;
        end
        @(negedge pins.clk_core);
        pins.stub_valid = 1'b0;
        hold_stub_bus = 0;
      end
    join
    wait_drain();
    check_after_reset();
    set_run(1);
    track_traffic(6, 25, 30);
    wait_drain();
    set_run(0);

    // Ring reset alone in mid-traffic: the core runs on; a frame in the first ring cycle after it is ignored
    note("resets: ring reset in mid-traffic");
    ring_write(counter_address(CRC_ERRORS), 32'h7);
    ring_write(counter_address(DROPPED_FRAMES), 32'h9);
    set_run(1);
    fork
      track_traffic(100, 25, 30);
      begin
        ring_idle_cycles(3);
        ring_access(CMD_READ, ADDR_IDENTITY, 0, status, read_data);
        build_frame(pins.ring_block_id, CMD_READ, ADDR_IDENTITY, 0, 8'h00, bytes);
        fork
          ring_transact(bytes, exchange, answered);
          begin
            ring_idle_cycles(6);
            ring_reset_cycles(int'(RESET_MIN_NS / ring_period));
          end
        join
        if (answered)
          fail("request cut by a ring reset was answered");
        build_frame(pins.ring_block_id, CMD_WRITE, ADDR_CONTROL, 32'h0, 8'h00, bytes);
        ring_drive(bytes, 10, 1'b1, 1'b1);
        ring_idle_cycles(RING_TIMEOUT);
        if (exchanges.size() != 0)
          fail("frame in the first ring cycle after a ring reset was answered");
        ring_check_read(ADDR_CONTROL);
        ring_check_read(counter_address(CRC_ERRORS));
        ring_check_read(counter_address(DROPPED_FRAMES));
      end
    join
    wait_drain();
    set_run(0);
    ring_check_read(ADDR_STATUS);
    check_after_reset();

    // A frame whose first byte comes 8 ring cycles after the ring reset is handled
    note("resets: frame 8 ring cycles after a ring reset");
    ring_wait_ready();
    ring_reset_cycles(int'(RESET_MIN_NS / ring_period));
    ring_idle_cycles(7);
    build_frame(pins.ring_block_id, CMD_READ, ADDR_IDENTITY, 0, 8'h00, bytes);
    exchanges.delete();
    ring_drive(bytes, 10, 1'b0, 1'b1);
    if (master_last_byte != ring_rise_cycle + 8 + 9)
      fail("bench error: frame after the ring reset did not start 8 cycles after it");
    wait_exchanges(1);
    if (exchanges.size() > 0)
      judge(exchanges.pop_front());
    ring_write(ADDR_STATUS, 32'h6);

    // Minimum-length resets from random states
    for (int kind = 0; kind < 3; kind++)
      for (int n = 0; n < 2; n++)
        reset_from_random_state(kind);

    // A request that arrives while the core is held in reset is answered with status 3
    note("resets: request during a long core reset");
    ring_write(16'h1000 + 16'd7, 32'h0BAD_F00D);
    fork
      core_reset_pulse(1500.0);
      begin
        ring_idle_cycles(8);
        expect_status(CMD_READ, ADDR_IDENTITY, 0, STATUS_RESET);
        expect_status(CMD_WRITE, 16'h1000 + 16'd7, 32'h1, STATUS_RESET);
      end
    join
    ring_idle_cycles(10);
    ring_check_read(16'h1000 + 16'd7);

    // The held pT low word survives a core reset
    note("resets: held pT low word across a core reset");
    ring_write(ADDR_PT + 16'(2 * 99), $urandom);
    @(negedge pins.clk_core);
    core_reset_pulse(RESET_MIN_NS);
    ring_idle_cycles(10);
    ring_write(ADDR_PT + 16'(2 * 99 + 1), $urandom);
    ring_check_read(ADDR_PT + 16'(2 * 99));
    ring_check_read(ADDR_PT + 16'(2 * 99 + 1));

    // Sweep each reset over a ring-to-core transfer
    ring_write(16'h1000 + 16'd200, $urandom);
    ring_wait_ready();
    exchanges.delete();
    build_frame(pins.ring_block_id, CMD_READ, 16'h1000 + 16'd200, 0, 8'h00, bytes);
    ring_transact(bytes, exchange, answered);
    delay = answered ? int'(exchange.start_cycle - exchange.request.last_cycle) : 10;
    if (answered)
      judge(exchange);
    note($sformatf("resets: sweeping over a transfer of %0d ring cycles", delay));
    for (int offset = 0; offset <= (delay + 2) * 20; offset++)
      interrupted_write(0, offset, 0, 200);
    for (int offset = (delay + 2) * 20 + 1; offset <= (delay + 8) * 20; offset += 3)
      interrupted_write(0, offset, 0, 200);
    for (int offset = 0; offset <= delay + 8; offset++)
      interrupted_write(1, 0, offset, 200);
    for (int offset = 0; offset <= delay + 8; offset++)
      interrupted_write(2, 0, offset, 200);
    note($sformatf("resets: interrupted writes answered done %0d, status 3 %0d (%0d of them written), unanswered %0d; read back old %0d, new %0d",
                   sweep_outcome[0], sweep_outcome[1], sweep_outcome[5], sweep_outcome[2], sweep_outcome[3], sweep_outcome[4]));
    ring_write(ADDR_STATUS, 32'h6);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run 5: framing

  task test_framing();
    stubs_t stubs;
    stubs_t full;

    init_run();
    set_ring_period(4.0);
    load_config('{2, 11}, '{0, 1, 15}, FIELD_REALISTIC, 0, 16, 40, 0, 0);
    set_ring_period(RING_NOMINAL_NS);
    set_run(1);
    idle_noise = 1;

    // Markers at 0, 10 and 25: the one at 10 is an overrun, the one at 25 is accepted
    note("framing: markers at 0, 10 and 25");
    for (int n = 0; n < 3; n++) begin
      muon_crossing(stubs, 12'hFFF, 2, 90, 60);
      send_crossing(stubs, 6);
      idle_cycles(4);
      muon_crossing(stubs, 12'hFFF, 2, 90, 60);
      send_crossing(stubs, 6);
      idle_cycles(9);
      muon_crossing(stubs, 12'hFFF, 2, 90, 60);
      send_spaced(stubs, 40);
    end
    wait_drain();

    // Markers every 24 cycles: every other one is accepted
    note("framing: markers every 24 cycles");
    for (int n = 0; n < 12; n++) begin
      muon_crossing(stubs, 12'($urandom), 2, 90, 60);
      send_spaced(stubs, 24);
    end
    wait_drain();
    check_counters();

    // Short crossings: valid low after k beats, and an early marker after k beats
    note("framing: short crossings");
    for (int k = 1; k <= 5; k++) begin
      muon_crossing(full, 12'hFFF, 2, 95, 100);
      send_spaced(full, MARKER_SPACING);
      muon_crossing(stubs, 12'hFFF, 2, 95, 100);
      send_crossing(stubs, k);
      idle_cycles(2);
      // Beats after a gap belong to no crossing
      send_crossing(full, 0);
      for (int b = 0; b < 3; b++)
        drive_beat(1'b1, 1'b0, beat_of(full, b));
      idle_cycles(MARKER_SPACING - k - 5);
      muon_crossing(stubs, 12'hFFF, 2, 95, 100);
      send_crossing(stubs, k);
      send_spaced(full, MARKER_SPACING + 10);
    end
    wait_drain();
    check_counters();

    // Stale stubs: short crossings into every buffer after full crossings filled all three
    note("framing: short crossings into buffers that held full crossings");
    for (int k = 1; k <= 5; k++) begin
      for (int n = 0; n < 3; n++) begin
        muon_crossing(full, 12'hFFF, 1, 100, 100);
        send_spaced(full, MARKER_SPACING + n);
      end
      for (int n = 0; n < 3; n++) begin
        muon_crossing(stubs, 12'hFFF, 1, 100, 100);
        send_crossing(stubs, k);
        idle_cycles(MARKER_SPACING + n - k);
      end
    end
    wait_drain();
    check_counters();

    // The first short crossing after a core reset
    note("framing: short crossing after a core reset");
    for (int k = 1; k <= 3; k++) begin
      for (int n = 0; n < 4; n++) begin
        muon_crossing(full, 12'hFFF, 1, 100, 100);
        send_spaced(full, MARKER_SPACING);
      end
      @(negedge pins.clk_core);
      core_reset_pulse(RESET_MIN_NS);
      idle_cycles(20);
      set_run(1);
      muon_crossing(stubs, 12'hFFF, 1, 100, 100);
      send_crossing(stubs, 2 * k - 1);
      idle_cycles(MARKER_SPACING);
      wait_drain();
    end
    check_counters();
    set_run(0);
  endtask

  // ---------------------------------------------------------------------------
  // Run 6: seeds

  task test_seeds();
    stubs_t  stubs;
    words_t  words;
    int      dropped;
    int      other;
    bit [11:0] mask;

    init_run();
    set_ring_period(4.0);
    load_config('{6}, '{0, 1, 2, 15}, FIELD_REALISTIC, 0, 10, 30, 0, 0);
    set_ring_period(RING_NOMINAL_NS);
    set_run(1);

    // More station 2 stubs than free seeds
    note("seeds: station 2 stubs beyond the free positions are dropped");
    for (int n = 0; n < 12; n++) begin
      clear_stubs(stubs);
      fill_noise(stubs, 0, 11, n < 4 ? 100 : 100 - 8 * n);
      fill_noise(stubs, 12, 23, 100);
      fill_noise(stubs, 24, 47, 50);
      predict_now(stubs, 6'b111111, words, dropped);
      send_spaced(stubs, MARKER_SPACING + n % 4);
    end
    wait_drain();
    check_counters();

    // All twelve station 1 stubs, tracks on four of them in turn, at every slot wait
    note("seeds: all twelve station 1 stubs at every slot wait");
    for (int group = 0; group < 3; group++) begin
      for (int n = 0; n < 8; n++) begin
        mask = 12'hF << (4 * group);
        muon_crossing(stubs, mask, 1, 100, 0);
        fill_noise(stubs, 0, 11, 100);
        fill_noise(stubs, 12, 23, 50);
        predict_now(stubs, 6'b111111, words, dropped);
        if (candidate_count(words) < 3)
          note($sformatf("seeds: only %0d candidates in a crossing of group %0d", candidate_count(words), group));
        send_spaced(stubs, MARKER_SPACING + (n < 4 ? n : 0));
      end
    end
    wait_drain();

    // Station 2 seeds with tracks, filling every free position
    // Both seeds of a lane with tracks, two lanes a crossing, at every slot wait
    note("seeds: both seeds of each lane carry tracks");
    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j + (lanes < 8 ? lanes : 8) <= 11; j++) begin
        other = (j + 1 + round) % (12 - (lanes < 8 ? lanes : 8));
        mask = '0;
        mask[j] = 1'b1;
        mask[(lanes < 8 ? lanes : 8) + j] = 1'b1;
        mask[other] = 1'b1;
        mask[(lanes < 8 ? lanes : 8) + other] = 1'b1;
        muon_crossing(stubs, mask, 1, 100, 0);
        send_spaced(stubs, MARKER_SPACING + (j + round) % 4);
      end
    end

    // The upper lanes take their second seed from station 2
    for (int j = 12 - (lanes < 8 ? lanes : 8); j < lanes; j++) begin
      clear_stubs(stubs);
      place_muon(stubs, j, random_seed(200, 1800), -1, $urandom_range(0, 11), $urandom_range(0, 11), 1);
      for (int i = 0; i < 12; i++)
        if (i != j)
          stubs[i] = make_stub(50 + 170 * i, allowed_etas[0], 0, 1);
      for (int i = 0; i < 12; i++)
        stubs[12 + i] = random_seed(200, 1800);
      station2_tracks(stubs, 0);
      send_spaced(stubs, MARKER_SPACING + j % 4);
    end
    wait_drain();

    note("seeds: station 2 seeds in every free position");
    for (int n = 0; n < 8; n++) begin
      clear_stubs(stubs);
      for (int j = 0; j < 12 - n; j++)
        stubs[j] = make_stub($urandom_range(0, 2047), allowed_etas[0], 0, 1);
      for (int i = 0; i < 12; i++)
        if ($urandom_range(0, 1) == 1)
          stubs[12 + i] = random_seed(200, 1800);
      station2_tracks(stubs, 1);
      fill_noise(stubs, 24, 47, 30);
      send_spaced(stubs, MARKER_SPACING + n % 4);
    end
    wait_drain();
    set_run(0);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run 7: core reset released in every slot phase

  // Crossings that show every lane: tracks on stubs 0-3, 4-7, 8-11, then station 2 seeds
  task every_lane_crossings(int spacing);
    stubs_t stubs;
    for (int group = 0; group < 3; group++) begin
      muon_crossing(stubs, 12'hF << (4 * group), 1, 100, 0);
      send_spaced(stubs, spacing);
    end
    // Station 1 stubs 0 to 11 with no track, so station 2 seeds take the last B positions
    clear_stubs(stubs);
    for (int j = 0; j < 12; j++)
      stubs[j] = make_stub(50 + 170 * j, allowed_etas[0], 0, 1);
    for (int i = 0; i < 12; i++)
      stubs[12 + i] = random_seed(200, 1800);
    station2_tracks(stubs, 0);
    send_spaced(stubs, spacing);
  endtask

  task test_phase();
    init_run();
    set_ring_period(4.0);
    load_config('{7}, '{0, 1, 15}, FIELD_REALISTIC, 1, 6, 20, 1, 0);
    set_ring_period(RING_NOMINAL_NS);
    for (int phase = 0; phase < 4; phase++) begin
      note($sformatf("phase: core reset released in slot phase %0d", phase));
      set_run(1);
      fork
        track_traffic(8, 25, 28);
        begin
          #(90.0 + 1.0 * phase);
          core_reset_pulse(RESET_MIN_NS + 1.0 * phase);
        end
      join
      wait_drain();
      set_run(1);
      for (int n = 0; n < 4; n++)
        every_lane_crossings(MARKER_SPACING + n);
      wait_drain();
    end
    set_run(0);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run 8: wedge edges

  // Find a seed in a phi range whose prediction at a station falls in [low, high]
  function bit find_seed(int lane, int phi_low, int phi_high, int station, longint low, longint high,
                                   output logic [23:0] seed, output longint prediction [2:4]);
    bit edge_flag;
    for (int tries = 0; tries < 4000; tries++) begin
      seed = make_stub($urandom_range(phi_low, phi_high), allowed_etas[$urandom_range(0, allowed_etas.size() - 1)],
                       allowed_bends[$urandom_range(0, allowed_bends.size() - 1)], 3);
      cfg.predict_seed(lane, seed, 0, prediction, edge_flag);
      if (prediction[station] >= low && prediction[station] <= high)
        return 1;
    end
    return 0;
  endfunction

  task test_edges();
    stubs_t      stubs;
    words_t      words;
    int          dropped;
    logic [23:0] seed;
    longint      prediction [2:4];
    int          edge_lane;
    int          station;

    init_run();
    set_ring_period(4.0);
    // Wide windows, a mild field for eta 4 and a doubling field for eta 13
    set_allowed('{4, 13}, '{0, 1, 6, 7, 8, 9, 14, 15});
    for (int i = 0; i < 12; i++) begin
      ring_write(ADDR_FIELD_ALL + 16'(16 * i + 4), field_word(FIELD_REALISTIC));
      ring_write(ADDR_FIELD_ALL + 16'(16 * i + 13), {16'h0000, 16'h4000});
    end
    for (int station = 0; station < 3; station++)
      for (int b = 0; b < 16; b++)
        if (b == 0 || b == 1 || b == 6 || b == 7 || b == 8 || b == 9 || b == 14 || b == 15)
          ring_write(ADDR_WINDOW_ALL + 16'(16 * station + b), b == 0 || b == 15 ? 32'd100 : 32'd255);
    load_pt('{0, 1, 6, 7, 8, 9, 14, 15}, 0);
    set_ring_period(RING_NOMINAL_NS);
    set_run(1);

    // Predictions just outside the wedge, at both edges, must still match
    note("edges: predictions slightly outside the wedge");
    for (int n = 0; n < 24; n++) begin
      clear_stubs(stubs);
      edge_lane = n % 4;
      station = 2 + n % 3;
      set_allowed('{4}, n % 2 == 0 ? '{15, 14} : '{0, 1});
      if (n % 2 == 0) begin
        // Low edge, bending out
        if (!find_seed(edge_lane, 0, 60, station, -40, -1, seed, prediction))
          fail("bench error: no seed found for the low edge");
        place_muon(stubs, edge_lane, seed, -1, -1, -1, 0);
        for (int s = 2; s <= 4; s++)
          stubs[12 * (s - 1) + $urandom_range(0, 11)] = make_stub(prediction[s] < 0 ? 0 : int'(prediction[s] >>> 5), 4, 0, 1);
      end else begin
        // High edge, bending out
        if (!find_seed(edge_lane, 1990, 2047, station, 65505, 65540, seed, prediction))
          fail("bench error: no seed found for the high edge");
        place_muon(stubs, edge_lane, seed, -1, -1, -1, 0);
        for (int s = 2; s <= 4; s++)
          stubs[12 * (s - 1) + $urandom_range(0, 11)] = make_stub(prediction[s] > 65504 ? 2047 : int'(prediction[s] >>> 5), 4, 0, 1);
      end
      predict_now(stubs, 6'b111111, words, dropped);
      if (words[0][43:41] == 3'b000)
        fail("bench error: edge track does not match in the model");
      send_spaced(stubs, MARKER_SPACING + n % 4);
    end

    // Tracks near the edges bending in
    note("edges: tracks bending in from the edges");
    for (int n = 0; n < 8; n++) begin
      clear_stubs(stubs);
      set_allowed('{4}, n % 2 == 0 ? '{0, 1} : '{14, 15});
      place_muon(stubs, n % 4, n % 2 == 0 ? random_seed(0, 8) : random_seed(2040, 2047), 1, 2, 3, 1);
      place_muon(stubs, 4 + n % 4, n % 2 == 0 ? random_seed(2040, 2047) : random_seed(0, 8), 4, 5, 6, 1);
      send_spaced(stubs, MARKER_SPACING);
    end

    // Saturating tracks: bend 31 in the doubling field leaves the 18-bit range and stops matching
    note("edges: saturating tracks");
    set_allowed('{13}, '{6, 7});
    for (int n = 0; n < 8; n++) begin
      clear_stubs(stubs);
      seed = make_stub($urandom_range(1800, 2047), 13, $urandom_range(24, 31), 4);
      place_muon(stubs, n % 8, seed, 0, 0, 0, 0);
      stubs[12 * 3 + 5] = make_stub(2047, 13, 31, 1);
      stubs[12 * 2 + 5] = make_stub(2047, 13, 31, 1);
      set_allowed('{13}, '{8, 9});
      seed = make_stub($urandom_range(0, 200), 13, -$urandom_range(25, 32), 4);
      place_muon(stubs, 8 + n % 4, seed, 1, 1, 1, 0);
      stubs[12 + 6] = make_stub(0, 13, -32, 1);
      set_allowed('{13}, '{6, 7});
      send_spaced(stubs, MARKER_SPACING);
    end
    wait_drain();
    set_run(0);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run 9: duplicate removal

  task test_duplicates();
    stubs_t      stubs;
    words_t      words;
    int          dropped;
    logic [23:0] seed;
    longint      prediction [2:4];
    bit          edge_flag;
    int          chain;
    int          phi;
    int          number;
    int          lane;
    int          width;
    int          offset;
    int          first_index;
    int          second_index;
    logic [7:0]  pattern [48];

    init_run();
    set_ring_period(4.0);

    // Every window entry of every lane, written and read back in both polarities
    note("duplicates: window tables entry by entry");
    for (int e = 0; e < 48; e++)
      pattern[e] = 8'($urandom);
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (int e = 0; e < 48; e++)
        ring_write(ADDR_WINDOW_ALL + 16'(e), {24'($urandom), polarity == 0 ? pattern[e] : ~pattern[e]});
      for (int l = 0; l < lanes; l++)
        for (int e = 0; e < 48; e++)
          ring_check_read(16'h3000 + 16'(64 * l + e));
    end

    load_config('{3}, '{0, 1, 15}, FIELD_ZERO, 0, 6, 6, 0, 0);
    set_ring_period(RING_NOMINAL_NS);
    set_run(1);

    // One muon in four stations gives exactly one candidate
    note("duplicates: one muon in four stations");
    for (int n = 0; n < 12; n++) begin
      clear_stubs(stubs);
      seed = random_seed(300, 1700);
      place_muon(stubs, n, seed, $urandom_range(0, 11), $urandom_range(0, 11), $urandom_range(0, 11), 2);
      predict_now(stubs, 6'b111111, words, dropped);
      if (candidate_count(words) != 1)
        fail($sformatf("bench error: one-muon crossing gives %0d candidates in the model", candidate_count(words)));
      send_spaced(stubs, MARKER_SPACING + n % 4);
    end

    // Several muons sharing station 2 stubs
    note("duplicates: muons sharing station 2 stubs");
    for (int n = 0; n < 12; n++) begin
      clear_stubs(stubs);
      phi = $urandom_range(400, 1600);
      seed = make_stub(phi, 3, allowed_bends[$urandom_range(0, allowed_bends.size() - 1)], 5);
      place_muon(stubs, 2, seed, 4, 4, 4, 1);
      place_muon(stubs, 9, make_stub(phi + $urandom_range(0, 3), 3, stub_bend(seed), 6), -1, 7, -1, 2);
      place_muon(stubs, 5, make_stub(phi - $urandom_range(0, 3), 3, stub_bend(seed), 2), -1, -1, 9, 2);
      fill_noise(stubs, 12, 23, 30);
      send_spaced(stubs, MARKER_SPACING + n % 4);
    end

    // A noise station 1 chain on a muon's station 2 stub loses to the muon's station 2 chain
    note("duplicates: station 2 chain with more stations wins");
    for (int n = 0; n < 12; n++) begin
      clear_stubs(stubs);
      // Station 1 stubs 0 to 7 fill the A positions, so the station 2 seed takes B4
      seed = make_stub($urandom_range(300, 1700), 3, $urandom_range(0, 1) ? $urandom_range(4, 7) : -$urandom_range(2, 4), 6);
      for (int j = 0; j < 8; j++)
        stubs[j] = make_stub((stub_phi(seed) + 300 + 150 * j) % 2048, 3, 0, 1);
      stubs[12 + 2] = seed;
      chain = station2_chain(stubs, 2);
      place_station2_muon(stubs, chain, 2, seed, 3, 4, 1);
      // The noise seed's prediction lands on the station 2 stub
      cfg.predict_seed(6, make_stub(stub_phi(seed), 3, 0, 1), 0, prediction, edge_flag);
      stubs[6] = make_stub(stub_phi(seed) + $urandom_range(0, 2), 3, 0, 1);
      predict_now(stubs, 6'b111111, words, dropped);
      if (words[0][44] != 1'b1 || candidate_count(words) != 1)
        fail($sformatf("bench error: station 2 chain does not win in the model (%h %h)", words[0], words[1]));
      send_spaced(stubs, MARKER_SPACING + n % 4);
    end

    // Equal distances go to the lower stub index; a stub on the window edge matches, one beyond does not
    note("duplicates: equal distances and window edges at every lane");
    for (int n = 0; n < 24; n++) begin
      clear_stubs(stubs);
      number = n % 12;
      seed = random_seed(300, 1700);
      lane = station1_lane(lanes, number);
      cfg.predict_seed(lane, seed, 0, prediction, edge_flag);
      stubs[number] = seed;
      width = cfg.window[lane][16 + curvature_bin(seed)];
      offset = $urandom_range(0, 3);
      first_index = $urandom_range(0, 11);
      second_index = (first_index + $urandom_range(1, 11)) % 12;
      stubs[12 + first_index] = make_stub(int'(prediction[2] >>> 5) + offset, 3, 0, 2);
      stubs[12 + second_index] = make_stub(int'(prediction[2] >>> 5) - offset, 3, 0, 2);
      stubs[24 + first_index] = make_stub(int'(prediction[3] >>> 5) - width - 1, 3, 0, 2);
      stubs[24 + second_index] = make_stub(int'(prediction[3] >>> 5) + (n % 2 == 0 ? width : width + 1), 3, 0, 2);
      stubs[36 + second_index] = make_stub(int'(prediction[4] >>> 5) + offset + 1, 3, 0, 2);
      stubs[36 + first_index] = make_stub(int'(prediction[4] >>> 5) - offset - 1, 3, 0, 2);
      send_spaced(stubs, MARKER_SPACING + n % 4);
    end

    // Equal chains: ties go by residual, then chain index
    note("duplicates: ranking ties");
    for (int n = 0; n < 8; n++) begin
      clear_stubs(stubs);
      for (int m = 0; m < 6; m++) begin
        phi = 100 + 300 * m;
        place_muon(stubs, 2 * m, make_stub(phi, 3, 0, 1), m, m, n % 2 == 0 ? m : -1, 0);
      end
      send_spaced(stubs, MARKER_SPACING);
    end
    wait_drain();
    set_run(0);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run 10: constant latency over spacings 25 to 60, and the idle rule

  task test_latency();
    stubs_t      stubs;
    int          spacings [$];
    int          status;
    logic [31:0] read_data;
    byte unsigned bytes [10];

    init_run();
    set_ring_period(4.0);
    load_config('{1, 10}, '{0, 1, 2, 14, 15}, FIELD_REALISTIC, 0, 10, 30, 0, 0);
    set_ring_period(RING_NOMINAL_NS);
    set_run(1);

    note("latency: every spacing from 25 to 60");
    for (int round = 0; round < 2; round++) begin
      spacings.delete();
      for (int s = 25; s <= 60; s++)
        spacings.push_back(s);
      shuffle(spacings);
      foreach (spacings[i]) begin
        muon_crossing(stubs, 12'($urandom) | 12'h001, 2, 90, 50);
        send_spaced(stubs, spacings[i]);
      end
    end
    for (int n = 0; n < 16; n++) begin
      muon_crossing(stubs, 12'hFFF, 2, 90, 100);
      send_spaced(stubs, MARKER_SPACING);
    end
    wait_drain();
    $display("FIGURE latency_cycles %0d", latency_max);

    // Table access while run is 0 but a crossing is still in flight is rejected
    note("latency: table access while the pipeline is busy");
    set_ring_period(1.1);
    for (int n = 0; n < 3; n++) begin
      set_run(1);
      muon_crossing(stubs, 12'h00F, 2, 90, 50);
      build_frame(pins.ring_block_id, CMD_WRITE, ADDR_CONTROL, 32'h0, 8'h00, bytes);
      ring_wait_ready();
      fork
        send_crossing(stubs, 6);
        begin
          ring_exchange_t exchange;
          bit             answered;
          ring_transact(bytes, exchange, answered);
          if (answered)
            judge(exchange);
          ring_access(CMD_WRITE, 16'h1000 + 16'd250, $urandom, status, read_data);
          if (status != STATUS_REJECTED)
            fail($sformatf("table write with run 0 while a crossing is in flight: status %0d, expected 2", status));
          ring_access(CMD_READ, ADDR_STATUS, 0, status, read_data);
        end
      join
      idle_cycles(10);
      wait_drain();
      ring_check_read(ADDR_STATUS);
      expect_status(CMD_WRITE, 16'h1000 + 16'd250, $urandom, STATUS_DONE);
    end
    set_ring_period(RING_NOMINAL_NS);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run 11: every seed position, closest-stub ties and retiring slots

  // Station 1 stub of a chain position, or -1 when the position takes only station 2 seeds
  function int position_stub(int chain);
    int m;
    m = lanes < 8 ? lanes : 8;
    if (chain < lanes)
      return chain < m ? chain : -1;
    return m + chain - lanes <= 11 ? m + chain - lanes : -1;
  endfunction

  // Build a crossing whose only candidate is the seed in `chain`, with stubs `first` and
  // `second` tied on the quotient at `station`. The prediction's low five bits are kept
  // at 1 to 15, because only there does the tie-break depend on the sides of the pair.
  // Variants 0 to 3 put the pair both below, both above, first below, first above.
  function bit tie_crossing(int chain, int station, int first, int second, int variant, output stubs_t stubs);
    words_t      words;
    int          dropped;
    int          lane;
    int          number;
    int          free;
    int          seed_index;
    int          wanted;
    int          seen;
    int          lower_phi;
    int          upper_phi;
    int          first_phi;
    int          second_phi;
    bit          station2_seed;
    bit          edge_flag;
    longint      prediction [2:4];
    longint      x;
    logic [23:0] seed;

    lane = chain < lanes ? chain : chain - lanes;
    number = position_stub(chain);
    station2_seed = number < 0;
    wanted = variant == 3 ? second : first;
    for (int tries = 0; tries < 400; tries++) begin
      clear_stubs(stubs);

      // Fill the positions below a station 2 seed with straight noise seeds far from the track
      seed_index = number;
      if (station2_seed) begin
        for (int j = 0; j < 12; j++)
          stubs[j] = make_stub(30 + 25 * j, allowed_etas[0], 0, 1);
        free = 0;
        for (int c = 0; c < chain; c++)
          if (position_stub(c) < 0)
            free++;
        for (int i = 0; i < free; i++)
          stubs[12 + i] = make_stub(1960 + 8 * i, allowed_etas[0], 0, 1);
        seed_index = free;
      end

      // Pick a seed whose prediction has a low fraction at the station
      seed = random_seed(700, 1400);
      cfg.predict_seed(lane, seed, station2_seed, prediction, edge_flag);
      x = prediction[station];
      if (edge_flag || x < 3200 || x > 60800 || (x & 31) == 0 || (x & 31) > 15)
        continue;
      stubs[station2_seed ? 12 + seed_index : number] = seed;

      // Lay the tied pair on the prediction
      lower_phi = int'(x >>> 5);
      upper_phi = lower_phi + 1;
      first_phi = variant == 0 || variant == 2 ? lower_phi : upper_phi;
      second_phi = variant == 0 || variant == 3 ? lower_phi : upper_phi;
      stubs[12 * (station - 1) + first] = make_stub(first_phi, stub_eta(seed), 0, $urandom_range(1, 7));
      stubs[12 * (station - 1) + second] = make_stub(second_phi, stub_eta(seed), 0, $urandom_range(1, 7));

      // Keep the case only if the model sends exactly this chain with the expected stub
      predict_now(stubs, 6'b111111, words, dropped);
      case (station)
        2: seen = int'(words[0][13:10]);
        3: seen = int'(words[0][9:6]);
        default: seen = int'(words[0][5:2]);
      endcase
      if (words[0][47:45] == 3'd2 && words[0][44] == station2_seed && int'(words[0][17:14]) == seed_index
          && seen == wanted && words[1] == '0)
        return 1;
    end
    return 0;
  endfunction

  task test_positions();
    stubs_t stubs;
    int     chain;
    int     station;
    int     group;
    int     first;
    int     second;
    int     variant;
    bit     b_position;
    int     lower_group [6] = '{0, 0, 0, 1, 1, 2};
    int     upper_group [6] = '{1, 2, 3, 2, 3, 3};

    init_run();
    set_ring_period(4.0);
    load_config('{5, 10}, '{0, 1, 2, 13, 14, 15}, FIELD_REALISTIC, 1, 2, 8, 0, 0);
    set_ring_period(RING_NOMINAL_NS);
    set_run(1);
    idle_noise = 1;

    // Eighteen crossings a lane, so case k is accepted with parity k mod 2 and takes seed
    // position A or B by bit 1 of k. Cases 0 to 11 tie every pair of every group of
    // three, cases 12 to 17 tie the winners of every pair of groups.
    note("positions: one track a crossing in every seed position, tied within and between groups");
    for (int lane = 0; lane < lanes; lane++) begin
      for (int k = 0; k < 18; k++) begin
        if (k < 12) begin
          group = k / 3;
          first = 3 * group + (k % 3 == 2 ? 1 : 0);
          second = 3 * group + (k % 3 == 0 ? 1 : 2);
        end else begin
          first = 3 * lower_group[k - 12] + $urandom_range(0, 2);
          second = 3 * upper_group[k - 12] + $urandom_range(0, 2);
        end
        variant = (k + lane) % 4;
        b_position = (k / 2) % 2 == 1;
        chain = b_position ? lanes + lane : lane;
        station = 2 + (k + lane) % 3;
        if (position_stub(chain) < 0 && station == 2)
          station = 3 + k % 2;
        if (!tie_crossing(chain, station, first, second, variant, stubs))
          fail($sformatf("bench error: no tie case for chain %0d at station %0d, stubs %0d and %0d", chain, station,
                         first, second));
        send_spaced(stubs, MARKER_SPACING + (k + lane) % 4);
      end
    end
    wait_drain();
    check_counters();

    // Let slots retire over long gaps, then reload them at substep 4 or not at all
    note("positions: retiring slots over long gaps");
    for (int n = 0; n < 16; n++) begin
      if (n % 4 < 2) begin
        muon_crossing(stubs, 12'hFFF, 1, 100, 0);
      end else begin
        clear_stubs(stubs);
        for (int i = 0; i < 12; i++)
          if ($urandom_range(0, 2) != 0)
            stubs[12 + i] = random_seed(200, 1800);
        station2_tracks(stubs, 1);
      end
      send_spaced(stubs, $urandom_range(MARKER_SPACING, 140));
    end
    wait_drain();
    set_run(0);
    check_counters();
  endtask

  // Options and pin values before the clocks start
  function void configure();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    for (int i = 0; i < COUNTERS; i++)
      counter[i] = 0;
    pins.rst_core_n = 1'b1;
    pins.rst_ring_n = 1'b1;
    pins.stub_valid = 1'b0;
    pins.stub_marker = 1'b0;
    pins.stub_data = '0;
    pins.ring_in_data = '0;
    pins.ring_in_valid = 1'b0;
    pins.ring_in_first = 1'b0;
    pins.ring_block_id = 4'(5 * seed + test_name.len());
    note($sformatf("run %s, seed %0d, clk_core %0.3f ns, clk_ring %0.1f ns, block id %h", test_name, seed,
                   core_period, ring_period, pins.ring_block_id));
  endfunction

  // Simulated time each run needs, with a margin, for the watchdog
  function real run_limit_ns();
    case (test_name)
      "ring": return 400_000.0;
      "resets": return 800_000.0;
      default: return 200_000.0;
    endcase
  endfunction

  task watchdog();
    #(run_limit_ns());
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, run_limit_ns()));
    $display("BENCH FAIL: watchdog");
    $finish;
  endtask

  task run();
    int failures;

    fork
      core_monitor();
      candidate_checker();
      ring_monitor();
      ring_checker();
      watchdog();
    join_none

    failures = self_test();
    if (failures != 0)
      fail($sformatf("model self-test: %0d failures", failures));

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "ring": test_ring();
      "resets": test_resets();
      "framing": test_framing();
      "seeds": test_seeds();
      "phase": test_phase();
      "edges": test_edges();
      "duplicates": test_duplicates();
      "latency": test_latency();
      "positions": test_positions();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  function new(virtual track_pins bench_pins);
    pins = bench_pins;
  endfunction

endclass

module track_extrapolator_tb;

  track_pins  pins ();
  track_bench bench;

  logic       clk_core = 1'b0;
  logic       clk_ring = 1'b0;
  logic [7:0] scan_out;
  logic       scan_ring_out;

  assign pins.clk_core = clk_core;
  assign pins.clk_ring = clk_ring;

  track_extrapolator dut (
    .clk_core       (pins.clk_core),
    .rst_core_n     (pins.rst_core_n),
    .clk_ring       (pins.clk_ring),
    .rst_ring_n     (pins.rst_ring_n),
    .stub_valid     (pins.stub_valid),
    .stub_marker    (pins.stub_marker),
    .stub_data      (pins.stub_data),
    .cand_valid     (pins.cand_valid),
    .cand_first     (pins.cand_first),
    .cand_data      (pins.cand_data),
    .ring_in_data   (pins.ring_in_data),
    .ring_in_valid  (pins.ring_in_valid),
    .ring_in_first  (pins.ring_in_first),
    .ring_out_data  (pins.ring_out_data),
    .ring_out_valid (pins.ring_out_valid),
    .ring_out_first (pins.ring_out_first),
    .ring_block_id  (pins.ring_block_id),
    .test_mode      (1'b0),
    .scan_enable    (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
  );

  initial begin
    bench = new(pins);
    bench.configure();

    // Clocks, the ring's edges offset from the core's
    fork
      forever #(bench.core_period / 2.0) clk_core = ~clk_core;
      begin
        #(0.37 * bench.core_period);
        forever #(bench.ring_period / 2.0) clk_ring = ~clk_ring;
      end
    join_none

    bench.run();
  end

  // Last-resort watchdog, beyond every run's own
  initial begin
    #(2_000_000.0);
    $display("BENCH FAIL: watchdog, the run did not finish");
    $finish;
  end

endmodule
