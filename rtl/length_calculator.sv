// Shared length pipeline of pass 1, one user a cycle.
// It gives N_DBPS and N_DBPS,short from the RU, MCS and stream tables, the capacity at the TXOP limit with a padding
// factor of 3, and after the fit window's pick N_SYM,init and a,init by a radix-4 divider. A user enters the window
// stages once its window is settled and no earlier pick of its slot is uncommitted, or two cycles behind that pick when
// it is the slot's only uncommitted pick, its request is kept and the window already holds every entry that both picks
// may take, else the front stages hold. The commit stage holds all stages while its user's request is still arriving or
// the equalizer is full, and drops the users of a malformed request.
module length_calculator #(
  parameter int FIT_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             issue_valid,
  input  logic [2:0]       issue_slot,
  input  logic [2:0]       issue_lane,
  input  logic [3:0]       issue_ru,
  input  logic [3:0]       issue_mcs,
  input  logic [1:0]       issue_nss,
  input  logic [2:0]       issue_ampdu_exp,
  input  logic [5:0]       issue_tail,
  input  logic [4:0]       issue_max_mpdus,
  input  logic [4:0]       issue_request,
  input  logic             issue_last,
  input  logic [7:0]       issue_tag,
  input  logic [8:0]       issue_txop,
  input  logic             issue_single_eof,
  input  logic             issue_error,

  input  logic             request_open,
  input  logic [4:0]       open_request,
  input  logic [31:0]      request_bad,
  input  logic             equalizer_ready,
  input  logic [7:0]       flush,
  input  logic [7:0][5:0]  window_count,
  output logic             pass1_advance,
  output logic             pick_advance,

  output logic [7:0]       pick_valid,
  output logic [16:0]      pick_capacity,
  output logic [2:0]       pick_ampdu_exp,
  output logic [5:0]       pick_tail,
  output logic [4:0]       pick_limit,
  input  logic [7:0][4:0]  result_count,
  input  logic [7:0][16:0] result_sum,
  input  logic [7:0][16:0] result_next_sum,
  input  logic [7:0]       result_next_fits,

  output logic [7:0][5:0]  queue_committed,
  output logic [7:0]       commit_fire,
  output logic             commit_keep,
  output logic             release_valid,
  output logic [2:0]       release_slot,
  output logic [2:0]       release_lane,
  output logic             reserve_valid,
  output logic             reserve_last,

  output logic             user_valid,
  output logic [2:0]       user_slot,
  output logic [2:0]       user_lane,
  output logic [7:0]       user_tag,
  output logic             user_last,
  output logic             user_error,
  output logic             user_single_eof,
  output logic [8:0]       user_txop,
  output logic [4:0]       user_count,
  output logic [16:0]      user_sum,
  output logic [16:0]      user_next_sum,
  output logic             user_next_fits,
  output logic [17:0]      user_ndbps,
  output logic [15:0]      user_ndbps_short,
  output logic [8:0]       user_nsym,
  output logic [2:0]       user_ainit
);

  typedef struct packed {
    logic [2:0] slot;
    logic [2:0] lane;
    logic [7:0] tag;
    logic       last;
    logic       error;
    logic       single_eof;
    logic [8:0] txop;
    logic [4:0] request;
    logic [5:0] tail;
    logic [4:0] max_mpdus;
  } context_t;

  logic advance;
  logic front_advance;

  assign pass1_advance = front_advance;
  assign pick_advance = advance;

  // Stage 1, rate tables
  logic        stage1_valid;
  context_t    stage1;
  logic [11:0] stage1_base;
  logic [9:0]  stage1_base_short;
  logic [6:0]  stage1_factor;
  logic        stage1_third;
  logic [6:0]  stage1_rest;
  logic [8:0]  stage1_symbols;
  logic [2:0]  stage1_ampdu_exp;

  logic [11:0] tones;
  logic [10:0] tones_third;
  logic [1:0]  tones_rest;
  logic [9:0]  tones_short;
  logic [8:0]  tones_short_third;
  logic [4:0]  rate;
  logic        rate_third;
  logic [6:0]  factor;
  logic [6:0]  rest_bits;
  context_t    issue_context;

  assign issue_context.slot = issue_slot;
  assign issue_context.lane = issue_lane;
  assign issue_context.tag = issue_tag;
  assign issue_context.last = issue_last;
  assign issue_context.error = issue_error;
  assign issue_context.single_eof = issue_single_eof;
  assign issue_context.txop = issue_txop;
  assign issue_context.request = issue_request;
  assign issue_context.tail = issue_tail;
  assign issue_context.max_mpdus = issue_max_mpdus;

  always_comb begin
    case (issue_ru)
      4'd0: begin tones = 12'd24; tones_third = 11'd8; tones_rest = 2'd0; tones_short = 10'd6; tones_short_third = 9'd2; end
      4'd1: begin tones = 12'd48; tones_third = 11'd16; tones_rest = 2'd0; tones_short = 10'd12; tones_short_third = 9'd4; end
      4'd2: begin tones = 12'd72; tones_third = 11'd24; tones_rest = 2'd0; tones_short = 10'd18; tones_short_third = 9'd6; end
      4'd3: begin tones = 12'd102; tones_third = 11'd34; tones_rest = 2'd0; tones_short = 10'd24; tones_short_third = 9'd8; end
      4'd4: begin tones = 12'd126; tones_third = 11'd42; tones_rest = 2'd0; tones_short = 10'd30; tones_short_third = 9'd10; end
      4'd5: begin tones = 12'd234; tones_third = 11'd78; tones_rest = 2'd0; tones_short = 10'd60; tones_short_third = 9'd20; end
      4'd6: begin tones = 12'd468; tones_third = 11'd156; tones_rest = 2'd0; tones_short = 10'd120; tones_short_third = 9'd40; end
      4'd7: begin tones = 12'd702; tones_third = 11'd234; tones_rest = 2'd0; tones_short = 10'd180; tones_short_third = 9'd60; end
      4'd8: begin tones = 12'd980; tones_third = 11'd326; tones_rest = 2'd2; tones_short = 10'd240; tones_short_third = 9'd80; end
      4'd9: begin tones = 12'd1448; tones_third = 11'd482; tones_rest = 2'd2; tones_short = 10'd360; tones_short_third = 9'd120; end
      4'd10: begin tones = 12'd1682; tones_third = 11'd560; tones_rest = 2'd2; tones_short = 10'd420; tones_short_third = 9'd140; end
      4'd11: begin tones = 12'd1960; tones_third = 11'd653; tones_rest = 2'd1; tones_short = 10'd492; tones_short_third = 9'd164; end
      4'd12: begin tones = 12'd2428; tones_third = 11'd809; tones_rest = 2'd1; tones_short = 10'd612; tones_short_third = 9'd204; end
      4'd13: begin tones = 12'd2940; tones_third = 11'd980; tones_rest = 2'd0; tones_short = 10'd732; tones_short_third = 9'd244; end
      4'd14: begin tones = 12'd3408; tones_third = 11'd1136; tones_rest = 2'd0; tones_short = 10'd852; tones_short_third = 9'd284; end
      default: begin tones = 12'd3920; tones_third = 11'd1306; tones_rest = 2'd2; tones_short = 10'd984; tones_short_third = 9'd328; end
    endcase
  end

  // Coded bits per subcarrier times the rate, in halves, or in thirds for rate 5/6 at 256- and 1024-QAM
  always_comb begin
    rate_third = 1'b0;
    case (issue_mcs)
      4'd0: rate = 5'd1;
      4'd1: rate = 5'd2;
      4'd2: rate = 5'd3;
      4'd3: rate = 5'd4;
      4'd4: rate = 5'd6;
      4'd5: rate = 5'd8;
      4'd6: rate = 5'd9;
      4'd7: rate = 5'd10;
      4'd8: rate = 5'd12;
      4'd9: begin rate = 5'd20; rate_third = 1'b1; end
      4'd10: rate = 5'd15;
      4'd11: begin rate = 5'd25; rate_third = 1'b1; end
      4'd12: rate = 5'd18;
      default: rate = 5'd20;
    endcase
  end

  assign factor = 7'(rate) * (7'(issue_nss) + 7'd1);

  // floor(tones_rest * factor / 3), the part that the thirds table leaves over
  always_comb begin
    case ({tones_rest, issue_nss, issue_mcs == 4'd11})
      {2'd1, 2'd0, 1'b0}: rest_bits = 7'd6;
      {2'd1, 2'd1, 1'b0}: rest_bits = 7'd13;
      {2'd1, 2'd2, 1'b0}: rest_bits = 7'd20;
      {2'd1, 2'd3, 1'b0}: rest_bits = 7'd26;
      {2'd2, 2'd0, 1'b0}: rest_bits = 7'd13;
      {2'd2, 2'd1, 1'b0}: rest_bits = 7'd26;
      {2'd2, 2'd2, 1'b0}: rest_bits = 7'd40;
      {2'd2, 2'd3, 1'b0}: rest_bits = 7'd53;
      {2'd1, 2'd0, 1'b1}: rest_bits = 7'd8;
      {2'd1, 2'd1, 1'b1}: rest_bits = 7'd16;
      {2'd1, 2'd2, 1'b1}: rest_bits = 7'd25;
      {2'd1, 2'd3, 1'b1}: rest_bits = 7'd33;
      {2'd2, 2'd0, 1'b1}: rest_bits = 7'd16;
      {2'd2, 2'd1, 1'b1}: rest_bits = 7'd33;
      {2'd2, 2'd2, 1'b1}: rest_bits = 7'd50;
      {2'd2, 2'd3, 1'b1}: rest_bits = 7'd66;
      default: rest_bits = 7'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (front_advance) begin
      stage1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_advance && issue_valid) begin
      stage1 <= issue_context;
      stage1_base <= rate_third ? 12'(tones_third) : tones;
      stage1_base_short <= rate_third ? 10'(tones_short_third) : tones_short;
      stage1_factor <= factor;
      stage1_third <= rate_third;
      stage1_rest <= rate_third ? rest_bits : 7'd0;
      stage1_symbols <= issue_txop - 9'd1;
      stage1_ampdu_exp <= issue_ampdu_exp;
    end
  end

  // Stage 2, N_DBPS and N_DBPS,short
  logic        stage2_valid;
  context_t    stage2;
  logic [17:0] stage2_ndbps;
  logic [15:0] stage2_ndbps_short;
  logic [8:0]  stage2_symbols;
  logic [2:0]  stage2_ampdu_exp;

  logic [18:0] bits_product;
  logic [16:0] bits_product_short;

  assign bits_product = 19'(stage1_base) * 19'(stage1_factor) + 19'(stage1_rest);
  assign bits_product_short = 17'(stage1_base_short) * 17'(stage1_factor);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (front_advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_advance && stage1_valid) begin
      stage2 <= stage1;
      stage2_ndbps <= stage1_third ? bits_product[17:0] : bits_product[18:1];
      stage2_ndbps_short <= stage1_third ? bits_product_short[15:0] : bits_product_short[16:1];
      stage2_symbols <= stage1_symbols;
      stage2_ampdu_exp <= stage1_ampdu_exp;
    end
  end

  // Stage 3, capacity products split in two 9x9 halves
  logic        stage3_valid;
  context_t    stage3;
  logic [17:0] stage3_ndbps;
  logic [15:0] stage3_ndbps_short;
  logic [16:0] stage3_ndbps_short3;
  logic [17:0] stage3_low;
  logic [17:0] stage3_high;
  logic [2:0]  stage3_ampdu_exp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (front_advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_advance && stage2_valid) begin
      stage3 <= stage2;
      stage3_ndbps <= stage2_ndbps;
      stage3_ndbps_short <= stage2_ndbps_short;
      stage3_ndbps_short3 <= 17'(stage2_ndbps_short) + {stage2_ndbps_short, 1'b0};
      stage3_low <= 18'(stage2_symbols) * 18'(stage2_ndbps[8:0]);
      stage3_high <= 18'(stage2_symbols) * 18'(stage2_ndbps[17:9]);
      stage3_ampdu_exp <= stage2_ampdu_exp;
    end
  end

  // Stage 4, capacity in 4-octet words
  logic        stage4_valid;
  context_t    stage4;
  logic [17:0] stage4_ndbps;
  logic [15:0] stage4_ndbps_short;
  logic [16:0] stage4_capacity;
  logic [2:0]  stage4_ampdu_exp;

  logic signed [28:0] capacity_bits;
  logic [16:0]        capacity_words;

  assign capacity_bits = 29'(stage3_low) + 29'({stage3_high, 9'd0}) + 29'(stage3_ndbps_short3) - 29'sd16;

  always_comb begin
    if (capacity_bits < 0) begin
      capacity_words = '0;
    end else if (capacity_bits[27:22] != 6'd0) begin
      capacity_words = 17'h1ffff;
    end else begin
      capacity_words = capacity_bits[21:5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else if (front_advance) begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_advance && stage3_valid) begin
      stage4 <= stage3;
      stage4_ndbps <= stage3_ndbps;
      stage4_ndbps_short <= stage3_ndbps_short;
      stage4_capacity <= capacity_words;
      stage4_ampdu_exp <= stage3_ampdu_exp;
    end
  end

  // Entry to the window stages, checked a cycle ahead for the user that will sit in stage 4. The window must hold
  // the first FIT_DEPTH entries that the request may see, and the slot's previous pick must have committed, so the
  // check waits for the commit itself rather than use the state of the cycle in which it happens. When the window
  // already holds every entry that the previous pick and this one may take together (2 * FIT_DEPTH, or all that the
  // request may see), no refill can hold the pick, and the user may enter two cycles behind the previous pick of its
  // slot, which then hands over its sum and count. The window has no room for the entries of a second pick ahead, and
  // a pick that will be dropped cannot hand over, so the early entry needs exactly one kept pick of the slot in flight.
  localparam int REACH = (2 * FIT_DEPTH < 32) ? 2 * FIT_DEPTH : 32;

  logic [7:0][5:0] committed;
  logic            entry_ready;
  logic            entering;
  logic [2:0]      next_slot;
  logic [5:0]      next_tail;
  logic            next_error;
  logic [5:0]      visible;
  logic [5:0]      needed;
  logic [5:0]      reach;
  logic            settled;
  logic            complete;
  logic [3:0]      ahead;
  logic [3:0]      ahead_bad;
  logic            ahead_any;
  logic            ahead_single;
  logic            dropped_ahead;
  logic            busy;

  assign entering = front_advance && stage4_valid;
  assign front_advance = advance && (!stage4_valid || entry_ready);
  assign next_slot = front_advance ? stage3.slot : stage4.slot;
  assign next_tail = front_advance ? stage3.tail : stage4.tail;
  assign next_error = front_advance ? stage3.error : stage4.error;
  assign visible = next_tail - committed[next_slot];
  assign needed = visible > 6'(FIT_DEPTH) ? 6'(FIT_DEPTH) : visible;
  assign reach = visible > 6'(REACH) ? 6'(REACH) : visible;
  assign settled = next_error || window_count[next_slot] >= needed;
  assign complete = next_error || window_count[next_slot] >= reach;
  assign busy = (ahead_any && !(complete && ahead_single && !dropped_ahead)) || (entering && stage4.slot == next_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= 1'b0;
    end else begin
      entry_ready <= settled && !busy;
    end
  end

  assign queue_committed = committed;

  // Pick request to the windows, which bound it by the entries visible to the request
  assign pick_valid = entering ? (8'd1 << stage4.slot) : 8'd0;
  assign pick_capacity = stage4_capacity;
  assign pick_ampdu_exp = stage4_ampdu_exp;
  assign pick_tail = stage4.tail;
  assign pick_limit = stage4.error ? 5'd0 : stage4.max_mpdus;

  // User context beside the window stages 0 to 2
  logic [2:0]            window_valid;
  context_t [2:0]        window_stage;
  logic [2:0][17:0]      window_ndbps;
  logic [2:0][15:0]      window_ndbps_short;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else if (advance) begin
      window_valid <= {window_valid[1:0], entering};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      window_stage <= {window_stage[1:0], stage4};
      window_ndbps <= {window_ndbps[1:0], stage4_ndbps};
      window_ndbps_short <= {window_ndbps_short[1:0], stage4_ndbps_short};
    end
  end

  // Stage of the commit, beside the window results
  logic        commit_valid;
  context_t    commit;
  logic [17:0] commit_ndbps;
  logic [19:0] commit_ndbps3;
  logic [15:0] commit_ndbps_short;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else if (advance) begin
      commit_valid <= window_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      commit <= window_stage[2];
      commit_ndbps <= window_ndbps[2];
      commit_ndbps3 <= 20'(window_ndbps[2]) + {1'b0, window_ndbps[2], 1'b0};
      commit_ndbps_short <= window_ndbps_short[2];
    end
  end

  // Hold while the commit stage waits for its request to close, or the equalizer has no room
  logic commit_waits;
  logic commit_go;
  logic keep;

  assign commit_waits = commit_valid && request_open && commit.request == open_request;
  assign advance = !commit_waits && equalizer_ready;
  assign commit_go = commit_valid && advance;
  assign keep = !request_bad[commit.request];

  // Picks in flight on the slot of the next user, from the window stages to the commit
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      ahead[i] = window_valid[i] && window_stage[i].slot == next_slot;
      ahead_bad[i] = request_bad[window_stage[i].request];
    end
    ahead[3] = commit_valid && commit.slot == next_slot;
    ahead_bad[3] = request_bad[commit.request];
  end

  assign ahead_any = ahead != 4'd0;
  assign ahead_single = (ahead & (ahead - 4'd1)) == 4'd0;
  assign dropped_ahead = (ahead & ahead_bad) != 4'd0;

  assign commit_fire = commit_go ? (8'd1 << commit.slot) : 8'd0;
  assign commit_keep = keep;
  assign release_valid = commit_go && !keep;
  assign release_slot = commit.slot;
  assign release_lane = commit.lane;
  assign reserve_valid = commit_go && keep;
  assign reserve_last = commit.last;

  // Window results of the committed slot
  logic [4:0]  picked_count;
  logic [16:0] picked_sum;
  logic [16:0] picked_next_sum;
  logic        picked_next_fits;

  always_comb begin
    picked_count = '0;
    picked_sum = '0;
    picked_next_sum = '0;
    for (int u = 0; u < 8; u++) begin
      picked_count = picked_count | result_count[u];
      picked_sum = picked_sum | result_sum[u];
      picked_next_sum = picked_next_sum | result_next_sum[u];
    end
  end

  assign picked_next_fits = result_next_fits != 8'd0;

  // Committed entries of the slots
  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (!rst_n || flush[u]) begin
        committed[u] <= '0;
      end else if (commit_fire[u] && keep) begin
        committed[u] <= committed[u] + 6'(picked_count);
      end
    end
  end


  // Divider for N_SYM,init, two quotient bits a stage
  localparam int DIVIDER_STAGES = 5;

  typedef struct packed {
    context_t    user;
    logic [21:0] remainder;
    logic [9:0]  quotient;
    logic [17:0] ndbps;
    logic [15:0] ndbps_short;
    logic [4:0]  count;
    logic [16:0] sum;
    logic [16:0] next_sum;
    logic        next_fits;
  } divide_t;

  logic [DIVIDER_STAGES:0]        divide_valid;
  divide_t [DIVIDER_STAGES:0]     divide;
  logic [DIVIDER_STAGES-1:0][19:0] divide_ndbps3;

  // Entry of the divider, with 8 * S(k) + 16 bits
  assign divide_valid[0] = commit_go && keep;
  assign divide[0].user = commit;
  assign divide[0].remainder = {picked_sum, 5'b10000};
  assign divide[0].quotient = '0;
  assign divide[0].ndbps = commit_ndbps;
  assign divide_ndbps3[0] = commit_ndbps3;
  assign divide[0].ndbps_short = commit_ndbps_short;
  assign divide[0].count = picked_count;
  assign divide[0].sum = picked_sum;
  assign divide[0].next_sum = picked_next_sum;
  assign divide[0].next_fits = picked_next_fits;

  for (genvar s = 0; s < DIVIDER_STAGES; s++) begin : g_divide
    localparam int SHIFT = 8 - 2 * s;

    logic signed [29:0] trial1;
    logic signed [29:0] trial2;
    logic signed [29:0] trial3;
    logic [1:0]  digit;
    logic [21:0] remainder;
    logic        valid_q;
    divide_t     stage_q;

    assign trial1 = 30'(divide[s].remainder) - (30'(divide[s].ndbps) << SHIFT);
    assign trial2 = 30'(divide[s].remainder) - (30'({divide[s].ndbps, 1'b0}) << SHIFT);
    assign trial3 = 30'(divide[s].remainder) - (30'(divide_ndbps3[s]) << SHIFT);

    always_comb begin
      if (trial3 >= 0) begin
        digit = 2'd3;
        remainder = 22'(trial3);
      end else if (trial2 >= 0) begin
        digit = 2'd2;
        remainder = 22'(trial2);
      end else if (trial1 >= 0) begin
        digit = 2'd1;
        remainder = 22'(trial1);
      end else begin
        digit = 2'd0;
        remainder = divide[s].remainder;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= divide_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      if (divide_valid[s]) begin
        stage_q <= divide[s];
        stage_q.remainder <= remainder;
        stage_q.quotient <= divide[s].quotient | (10'(digit) << SHIFT);
      end
    end

    assign divide_valid[s+1] = valid_q;
    assign divide[s+1] = stage_q;

    if (s < DIVIDER_STAGES - 1) begin : g_triple
      logic [19:0] ndbps3_q;

      always_ff @(posedge clk) begin
        if (divide_valid[s]) begin
          ndbps3_q <= divide_ndbps3[s];
        end
      end

      assign divide_ndbps3[s+1] = ndbps3_q;
    end
  end

  // N_SYM,init and a,init
  localparam int LAST = DIVIDER_STAGES;

  divide_t     result;
  logic [17:0] excess;
  logic [8:0]  symbols;
  logic [2:0]  factor_init;
  logic [17:0] short_double;
  logic [17:0] short_triple;

  assign short_double = {1'b0, result.ndbps_short, 1'b0};
  assign short_triple = 18'(result.ndbps_short) + short_double;

  assign result = divide[LAST];
  assign excess = result.remainder[17:0];
  assign symbols = result.quotient[8:0] + 9'(excess != 18'd0);

  always_comb begin
    if (excess == 18'd0) begin
      factor_init = 3'd4;
    end else if (excess <= 18'(result.ndbps_short)) begin
      factor_init = 3'd1;
    end else if (excess <= short_double) begin
      factor_init = 3'd2;
    end else if (excess <= short_triple) begin
      factor_init = 3'd3;
    end else begin
      factor_init = 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user_valid <= 1'b0;
    end else begin
      user_valid <= divide_valid[LAST];
    end
  end

  always_ff @(posedge clk) begin
    if (divide_valid[LAST]) begin
      user_slot <= result.user.slot;
      user_lane <= result.user.lane;
      user_tag <= result.user.tag;
      user_last <= result.user.last;
      user_error <= result.user.error;
      user_single_eof <= result.user.single_eof;
      user_txop <= result.user.txop;
      user_count <= result.count;
      user_sum <= result.sum;
      user_next_sum <= result.next_sum;
      user_next_fits <= result.next_fits;
      user_ndbps <= result.ndbps;
      user_ndbps_short <= result.ndbps_short;
      user_nsym <= symbols;
      user_ainit <= factor_init;
    end
  end

endmodule
