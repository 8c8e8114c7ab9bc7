// Track extrapolator reference model

package track_model;

  localparam int MAX_LANES = 10;
  localparam int MAX_CHAINS = 2 * MAX_LANES;
  localparam int STUBS = 48;
  localparam int STATION_STUBS = 12;

  typedef logic [23:0] stubs_t [STUBS];
  typedef logic [63:0] words_t [4];

  // One seed's chain after extrapolation and matching
  typedef struct {
    bit          exists;
    bit          station2_seed;
    int          lane;
    logic [23:0] seed;
    int          seed_index;
    int          matched;
    logic [2:0]  pattern;
    int          index2;
    int          index3;
    int          index4;
    int          residual;
    bit          edge_flag;
    longint      prediction2;
    longint      prediction3;
    longint      prediction4;
  } chain_t;

  typedef chain_t chains_t [MAX_CHAINS];

  // Stub fields
  function automatic int stub_phi(logic [23:0] stub);
    return int'(stub[23:13]);
  endfunction

  function automatic int stub_eta(logic [23:0] stub);
    return int'(stub[12:9]);
  endfunction

  function automatic int stub_bend(logic [23:0] stub);
    return int'($signed(stub[8:3]));
  endfunction

  function automatic int stub_quality(logic [23:0] stub);
    return int'(stub[2:0]);
  endfunction

  function automatic int curvature_bin(logic [23:0] stub);
    return int'(stub[8:5]);
  endfunction

  function automatic logic [23:0] make_stub(int phi, int eta, int bend, int quality);
    logic [23:0] stub;
    stub[23:13] = phi[10:0];
    stub[12:9] = eta[3:0];
    stub[8:3] = bend[5:0];
    stub[2:0] = quality[2:0];
    return stub;
  endfunction

  // A stub takes part when its beat arrived and its quality is not 0
  function automatic bit stub_present(stubs_t stubs, bit [5:0] received, int number);
    return received[number / 8] && stubs[number][2:0] != 3'd0;
  endfunction

  // Saturation
  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint sat18(longint value);
    if (value > 131071)
      return 131071;
    if (value < -131072)
      return -131072;
    return value;
  endfunction

  // CRC-16, polynomial 0x1021, preset 0xFFFF, nondirect (16 zero bits appended)
  function automatic logic [15:0] crc16(byte unsigned data [$]);
    logic [15:0] crc;
    bit          top;
    crc = 16'hFFFF;
    foreach (data[i]) begin
      for (int b = 7; b >= 0; b--) begin
        top = crc[15];
        crc = {crc[14:0], data[i][b]};
        if (top)
          crc = crc ^ 16'h1021;
      end
    end
    for (int b = 0; b < 16; b++) begin
      top = crc[15];
      crc = {crc[14:0], 1'b0};
      if (top)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Lane of station 1 stub j, or -1 when it has no position
  function automatic int station1_lane(int lanes, int j);
    int m;
    m = lanes < 8 ? lanes : 8;
    if (j < m)
      return j;
    if (j - m < lanes)
      return j - m;
    return -1;
  endfunction

  // Configuration as loaded through the ring, and the prediction from it
  class track_config;
    int          lanes = 8;
    logic [31:0] field_map [MAX_LANES][256];
    bit          field_loaded [MAX_LANES][256];
    logic [7:0]  window [MAX_LANES][48];
    bit          window_loaded [MAX_LANES][48];
    logic [63:0] pt_table [256];
    bit          pt_loaded [256];

    // Statistics of the crossings predicted
    int          duplicates_removed = 0;
    int          edge_chains = 0;
    int          bend_saturations = 0;
    int          matches_outside = 0;

    function new();
      foreach (field_map[l, e]) begin
        field_map[l][e] = '0;
        field_loaded[l][e] = 0;
      end
      foreach (window[l, e]) begin
        window[l][e] = '0;
        window_loaded[l][e] = 0;
      end
      foreach (pt_table[e]) begin
        pt_table[e] = '0;
        pt_loaded[e] = 0;
      end
    endfunction

    // Fill seed positions; returns the dropped seed count
    function int form_seeds(int lane_count, stubs_t stubs, bit [5:0] received, output chains_t chains);
      int m;
      int number;
      int next;
      int dropped;
      bit taken;

      m = lane_count < 8 ? lane_count : 8;
      foreach (chains[c]) begin
        chains[c] = '{default: 0};
        chains[c].lane = c < lane_count ? c : c - lane_count;
      end

      // Station 1 stubs into A and B positions
      for (int j = 0; j < lane_count; j++) begin
        if (j < m && stub_present(stubs, received, j)) begin
          chains[j].exists = 1;
          chains[j].seed = stubs[j];
          chains[j].seed_index = j;
        end
        number = m + j;
        if (number <= 11 && stub_present(stubs, received, number)) begin
          chains[lane_count + j].exists = 1;
          chains[lane_count + j].seed = stubs[number];
          chains[lane_count + j].seed_index = number;
        end
      end

      // Station 2 stubs into free positions, in ascending order
      next = 0;
      dropped = 0;
      for (int i = 0; i < STATION_STUBS; i++) begin
        number = STATION_STUBS + i;
        if (stub_present(stubs, received, number)) begin
          taken = 0;
          while (next < 2 * lane_count && !taken) begin
            if (!chains[next].exists) begin
              chains[next].exists = 1;
              chains[next].station2_seed = 1;
              chains[next].seed = stubs[number];
              chains[next].seed_index = i;
              taken = 1;
            end
            next++;
          end
          if (!taken)
            dropped++;
        end
      end
      return dropped;
    endfunction

    // Compare a prediction with one station's stubs
    function void match_station(stubs_t stubs, bit [5:0] received, int station, longint x, inout chain_t chain,
                               inout bit unloaded);
      int     entry;
      longint limit;
      longint distance;
      longint best_distance;
      int     best;
      int     number;

      entry = 16 * (station - 2) + curvature_bin(chain.seed);
      if (!window_loaded[chain.lane][entry])
        unloaded = 1;
      if (chain.edge_flag)
        return;
      limit = 32 * longint'(window[chain.lane][entry]);
      best = -1;
      best_distance = 0;
      for (int j = 0; j < STATION_STUBS; j++) begin
        number = STATION_STUBS * (station - 1) + j;
        if (stub_present(stubs, received, number)) begin
          distance = x - 32 * longint'(stub_phi(stubs[number]));
          if (distance < 0)
            distance = -distance;
          if (distance <= limit && (best < 0 || distance < best_distance)) begin
            best = j;
            best_distance = distance;
          end
        end
      end
      if (best < 0)
        return;
      if (x < 0 || x > 65504)
        matches_outside++;
      chain.matched++;
      chain.pattern[station - 2] = 1'b1;
      chain.residual += int'(best_distance / 32);
      if (chain.residual > 255)
        chain.residual = 255;
      case (station)
        2: chain.index2 = best;
        3: chain.index3 = best;
        default: chain.index4 = best;
      endcase
    endfunction

    // Step one chain through its substeps and match it at each station
    function void extrapolate(stubs_t stubs, bit [5:0] received, inout chain_t chain, inout bit unloaded);
      longint x;
      longint b;
      longint k;
      longint b1;
      longint b2;
      longint p;
      longint b_next;
      longint s;
      int     eta;
      int     address;
      logic [31:0] word;

      x = 32 * longint'(stub_phi(chain.seed));
      b = 256 * longint'(stub_bend(chain.seed));
      k = 512 * longint'(stub_bend(chain.seed));
      eta = stub_eta(chain.seed);
      chain.edge_flag = 0;

      for (int i = chain.station2_seed ? 4 : 0; i < 12; i++) begin
        address = 16 * i + eta;
        if (!field_loaded[chain.lane][address])
          unloaded = 1;
        word = field_map[chain.lane][address];
        b1 = longint'($signed(word[31:16]));
        b2 = longint'($signed(word[15:0]));
        p = b1 * k + b2 * b + 16384 * b;
        b_next = sat16(p >>> 14);
        if (b_next != (p >>> 14))
          bend_saturations++;
        s = x + ((b + b_next) >>> 3);
        if (s != sat18(s) && !chain.edge_flag) begin
          chain.edge_flag = 1;
          edge_chains++;
        end
        x = sat18(s);
        b = b_next;

        // Station predictions after substeps 3, 7 and 11
        if (i == 3) begin
          chain.prediction2 = x;
          match_station(stubs, received, 2, x, chain, unloaded);
        end
        if (i == 7) begin
          chain.prediction3 = x;
          match_station(stubs, received, 3, x, chain, unloaded);
        end
        if (i == 11) begin
          chain.prediction4 = x;
          match_station(stubs, received, 4, x, chain, unloaded);
        end
      end
    endfunction

    // Ranking: more stations, then smaller residual, then smaller chain index
    function bit ranks_above(chain_t a, int a_index, chain_t b, int b_index);
      if (a.matched != b.matched)
        return a.matched > b.matched;
      if (a.residual != b.residual)
        return a.residual < b.residual;
      return a_index < b_index;
    endfunction

    function logic [63:0] candidate_word(chain_t chain, inout bit unloaded);
      int          address;
      logic [63:0] entry;
      logic [15:0] pt;
      logic [63:0] word;

      address = 16 * curvature_bin(chain.seed) + 2 * int'(chain.pattern) + int'(chain.station2_seed);
      if (!pt_loaded[address])
        unloaded = 1;
      entry = pt_table[address];
      pt = entry[16 * int'(chain.seed[12:11]) +: 16];

      word = '0;
      word[63:48] = pt;
      word[47:45] = 3'(chain.matched + 1);
      word[44] = chain.station2_seed;
      word[43:41] = chain.pattern;
      word[40:30] = chain.seed[23:13];
      word[29:26] = chain.seed[12:9];
      word[25:18] = 8'(chain.residual);
      word[17:14] = 4'(chain.seed_index);
      word[13:10] = 4'(chain.index2);
      word[9:6] = 4'(chain.index3);
      word[5:2] = 4'(chain.index4);
      return word;
    endfunction

    // Extrapolate and match every seed of a crossing
    function int build_chains(stubs_t stubs, bit [5:0] received, output chains_t chains, inout bit unloaded);
      chains_t formed;
      chain_t  chain;
      int      dropped;

      // Copy each chain through a local variable, since array elements do not pass as inout here
      dropped = form_seeds(lanes, stubs, received, formed);
      for (int c = 0; c < 2 * lanes; c++) begin
        chain = formed[c];
        if (chain.exists)
          extrapolate(stubs, received, chain, unloaded);
        formed[c] = chain;
      end
      chains = formed;
      return dropped;
    endfunction

    // Remove duplicates and rank; returns the chain indices of the best four, -1 for none
    function void select_chains(chains_t chains, output int best [4]);
      bit removed [MAX_CHAINS];
      int order [$];
      int position;
      int p;
      int q;

      foreach (removed[c])
        removed[c] = 0;

      // Remove the lower-ranked chain of every same-muon pair
      for (p = 0; p < 2 * lanes; p++) begin
        if (chains[p].exists && !chains[p].station2_seed && chains[p].pattern[0]) begin
          for (q = 0; q < 2 * lanes; q++) begin
            if (chains[q].exists && chains[q].station2_seed && chains[q].seed_index == chains[p].index2) begin
              if (ranks_above(chains[p], p, chains[q], q))
                removed[q] = 1;
              else
                removed[p] = 1;
              if (chains[q].matched > 0)
                duplicates_removed++;
            end
          end
        end
      end

      // Insert the remaining candidates in rank order
      for (int c = 0; c < 2 * lanes; c++) begin
        if (chains[c].exists && chains[c].matched > 0 && !removed[c]) begin
          position = 0;
          while (position < order.size() && ranks_above(chains[order[position]], order[position], chains[c], c))
            position++;
          order.insert(position, c);
        end
      end

      for (int n = 0; n < 4; n++)
        best[n] = n < order.size() ? order[n] : -1;
    endfunction

    // Predict a crossing's candidate frame and its dropped seed count
    function int predict_crossing(stubs_t stubs, bit [5:0] received, output words_t words, inout bit unloaded);
      chains_t chains;
      int      best [4];
      int      dropped;

      dropped = build_chains(stubs, received, chains, unloaded);
      select_chains(chains, best);
      for (int n = 0; n < 4; n++)
        words[n] = best[n] < 0 ? 64'd0 : candidate_word(chains[best[n]], unloaded);
      return dropped;
    endfunction

    // Prediction of a single seed at stations 2, 3 and 4, for building tracks
    function void predict_seed(int lane, logic [23:0] seed, bit station2_seed,
                               output longint prediction [2:4], output bit edge_flag);
      chain_t chain;
      stubs_t empty;
      bit     unloaded;
      int     edges_before;
      int     saturations_before;
      edges_before = edge_chains;
      saturations_before = bend_saturations;
      foreach (empty[i])
        empty[i] = '0;
      chain = '{default: 0};
      chain.exists = 1;
      chain.lane = lane;
      chain.seed = seed;
      chain.station2_seed = station2_seed;
      unloaded = 0;
      extrapolate(empty, 6'b0, chain, unloaded);
      prediction[2] = chain.prediction2;
      prediction[3] = chain.prediction3;
      prediction[4] = chain.prediction4;
      edge_flag = chain.edge_flag;
      edge_chains = edges_before;
      bend_saturations = saturations_before;
    endfunction

  endclass

  // Hand-worked cases; returns the number of failures
  function automatic int self_test();
    track_config cfg;
    stubs_t      stubs;
    words_t      words;
    chains_t     chains;
    byte unsigned text [$];
    longint      prediction [2:4];
    bit          edge_flag;
    bit          unloaded;
    int          failures;
    int          dropped;
    logic [63:0] expected;

    failures = 0;

    // Check value of the CRC
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc16(text) != 16'hE5CC) begin
      $display("model self-test: crc16(\"123456789\") = %h, expected e5cc", crc16(text));
      failures++;
    end

    // Zero field keeps b, so x advances by floor(2b / 8) per substep
    cfg = new();
    cfg.lanes = 8;
    foreach (cfg.field_map[l, e]) begin
      cfg.field_map[l][e] = '0;
      cfg.field_loaded[l][e] = 1;
    end
    foreach (cfg.window[l, e]) begin
      cfg.window[l][e] = 8'd4;
      cfg.window_loaded[l][e] = 1;
    end
    foreach (cfg.pt_table[e]) begin
      cfg.pt_table[e] = {16'(4 * e + 3), 16'(4 * e + 2), 16'(4 * e + 1), 16'(4 * e)};
      cfg.pt_loaded[e] = 1;
    end
    cfg.predict_seed(0, make_stub(1000, 3, 5, 7), 0, prediction, edge_flag);
    if (prediction[2] != 33280 || prediction[3] != 34560 || prediction[4] != 35840 || edge_flag) begin
      $display("model self-test: zero field gives %0d %0d %0d, expected 33280 34560 35840",
               prediction[2], prediction[3], prediction[4]);
      failures++;
    end

    // Floor, not truncation: B2 = -16383 gives b' = floor(b / 16384)
    cfg.field_map[0][16 * 0 + 2] = {16'd0, 16'hC001};
    cfg.field_map[0][16 * 1 + 2] = {16'd0, 16'hC001};
    // x: 3200 - 33 (b -256 -> -1) - 1 (b -1 -> -1) then b = -1 gives -1 per substep
    cfg.predict_seed(0, make_stub(100, 2, -1, 1), 0, prediction, edge_flag);
    if (prediction[2] != 3200 - 33 - 1 - 1 - 1) begin
      $display("model self-test: floor case gives %0d, expected %0d", prediction[2], 3200 - 36);
      failures++;
    end
    cfg.field_map[0][2] = '0;
    cfg.field_map[0][18] = '0;

    // B1 = 16384 adds k to b: bend 1 gives b = 256, 768, 1280, 1792, 2304
    cfg.field_map[1][16 * 0 + 0] = {16'h4000, 16'h0000};
    cfg.field_map[1][16 * 1 + 0] = {16'h4000, 16'h0000};
    cfg.field_map[1][16 * 2 + 0] = {16'h4000, 16'h0000};
    cfg.field_map[1][16 * 3 + 0] = {16'h4000, 16'h0000};
    // x: 0 + 128 + 256 + 384 + 512
    cfg.predict_seed(1, make_stub(0, 0, 1, 1), 0, prediction, edge_flag);
    if (prediction[2] != 1280 || prediction[3] != 1280 + 4 * 576) begin
      $display("model self-test: B1 case gives %0d %0d, expected 1280 3584", prediction[2], prediction[3]);
      failures++;
    end

    // Doubling field saturates b, then x leaves the 18-bit range after substep 8
    for (int i = 0; i < 12; i++)
      cfg.field_map[2][16 * i + 15] = {16'h0000, 16'h4000};
    cfg.predict_seed(2, make_stub(2047, 15, 31, 1), 0, prediction, edge_flag);
    if (prediction[2] != 90686 || prediction[3] != 123450 || prediction[4] != 131071 || !edge_flag) begin
      $display("model self-test: saturation case gives %0d %0d %0d edge %0d, expected 90686 123450 131071 edge 1",
               prediction[2], prediction[3], prediction[4], edge_flag);
      failures++;
    end

    // Seeds at 8 lanes: station 2 stubs fill B4 to B7, the rest are dropped
    foreach (stubs[i])
      stubs[i] = make_stub(100 + 10 * i, 1, 0, 1);
    dropped = cfg.form_seeds(8, stubs, 6'b111111, chains);
    if (dropped != 8 || !chains[12].station2_seed || chains[12].seed_index != 0 || chains[15].seed_index != 3
        || chains[11].station2_seed || chains[11].seed_index != 11) begin
      $display("model self-test: seed positions wrong, dropped %0d", dropped);
      failures++;
    end

    // An empty station 1 stub and a missing beat free their positions
    stubs[3][2:0] = 3'd0;
    dropped = cfg.form_seeds(8, stubs, 6'b111101, chains);
    // Beat 1 (stubs 8 to 15) is missing: B0 to B3 and A3 are free; station 2 stubs 4 to 11 are present
    if (dropped != 0 || !chains[3].station2_seed || chains[3].seed_index != 4 || chains[8].seed_index != 5
        || chains[14].seed_index != 11 || chains[15].exists) begin
      $display("model self-test: free positions wrong, dropped %0d", dropped);
      failures++;
    end

    // One straight muon in four stations at lane 0: exactly one candidate
    foreach (stubs[i])
      stubs[i] = '0;
    stubs[0] = make_stub(1000, 3, 5, 7);
    stubs[12 + 2] = make_stub(1041, 3, 5, 5);
    stubs[24 + 1] = make_stub(1080, 3, 5, 5);
    stubs[36 + 0] = make_stub(1118, 3, 5, 5);
    unloaded = 0;
    dropped = cfg.predict_crossing(stubs, 6'b111111, words, unloaded);
    // Station 2 chain (index 1, the first free position) from phi 1041, bend 5: 34592, then 35872
    // It matches station 3 (d 32) and 4 (d 96) with residual 1 + 3 = 4, and station 1 chain 0 has
    // 3 stations with residual 1 + 0 + 2 = 3, so the station 2 chain is removed.
    expected = '0;
    expected[47:45] = 3'd4;
    expected[43:41] = 3'b111;
    expected[40:30] = 11'd1000;
    expected[29:26] = 4'd3;
    expected[25:18] = 8'd3;
    expected[17:14] = 4'd0;
    expected[13:10] = 4'd2;
    expected[9:6] = 4'd1;
    expected[5:2] = 4'd0;
    // pT entry 16 * 1 + 2 * 7 + 0 = 30, code 0 (eta[3:2] = 0)
    expected[63:48] = 16'd120;
    if (words[0] != expected || words[1] != 0 || dropped != 0 || unloaded) begin
      $display("model self-test: one muon gives %h %h, expected %h 0", words[0], words[1], expected);
      failures++;
    end

    // Without station 3 and 4 stubs the station 2 chain matches nothing and the station 1 chain remains
    stubs[24 + 1] = '0;
    stubs[36 + 0] = '0;
    dropped = cfg.predict_crossing(stubs, 6'b111111, words, unloaded);
    if (words[0][47:41] != {3'd2, 1'b0, 3'b001} || words[1] != 0) begin
      $display("model self-test: station 2 only gives %h %h", words[0], words[1]);
      failures++;
    end

    // A station 2 chain with two stations beats a noise station 1 chain with one
    stubs[24 + 1] = make_stub(1080, 3, 5, 5);
    stubs[36 + 0] = make_stub(1120, 3, 5, 5);
    stubs[0] = make_stub(1500, 8, 0, 3);
    // Station 1 seed phi 1500 bend 0 stays at 48000; move the station 2 stub there
    stubs[12 + 2] = make_stub(1500, 3, 5, 5);
    stubs[24 + 1] = make_stub(1540, 3, 5, 5);
    stubs[36 + 0] = make_stub(1580, 3, 5, 5);
    dropped = cfg.predict_crossing(stubs, 6'b111111, words, unloaded);
    // Chain 0: station 2 only (d 0). Chain 1 (seed 1500, bend 5): 49280 (d 0), 50560 (d 0)
    if (words[0][44] != 1'b1 || words[0][47:45] != 3'd3 || words[0][17:14] != 4'd2 || words[1] != 0) begin
      $display("model self-test: station 2 chain should win, got %h %h", words[0], words[1]);
      failures++;
    end

    // Prediction slightly below the wedge still matches a stub at phi 0
    foreach (stubs[i])
      stubs[i] = '0;
    stubs[5] = make_stub(5, 4, -1, 2);
    // bend -1: b = -256, x = 160 - 64 per substep, so -96 at station 2, -352 at 3, -608 at 4
    stubs[12 + 7] = make_stub(0, 4, -1, 2);
    stubs[24 + 3] = make_stub(0, 4, -1, 2);
    stubs[36 + 11] = make_stub(0, 4, -1, 2);
    cfg.window[5][15] = 8'd3;
    cfg.window[5][16 + 15] = 8'd11;
    cfg.window[5][32 + 15] = 8'd18;
    dropped = cfg.predict_crossing(stubs, 6'b111111, words, unloaded);
    // Station 2 d 96 (on the window edge, residual 3), station 3 d 352 (11), station 4 d 608 > 576
    if (words[0][43:41] != 3'b011 || words[0][25:18] != 8'd14 || words[0][13:10] != 4'd7 || words[0][9:6] != 4'd3
        || words[1] != 0) begin
      $display("model self-test: wedge edge case gives %h", words[0]);
      failures++;
    end

    // Ties go to the lowest stub index
    foreach (stubs[i])
      stubs[i] = '0;
    stubs[0] = make_stub(500, 0, 0, 1);
    stubs[12 + 9] = make_stub(502, 0, 0, 1);
    stubs[12 + 4] = make_stub(498, 0, 0, 1);
    cfg.window[0][0] = 8'd4;
    dropped = cfg.predict_crossing(stubs, 6'b111111, words, unloaded);
    if (words[0][13:10] != 4'd4 || words[0][25:18] != 8'd2) begin
      $display("model self-test: tie case gives %h", words[0]);
      failures++;
    end

    return failures;
  endfunction

endpackage
