// Fit window of one user slot.
// The window holds the first FIT_DEPTH queued descriptors of its slot, each as its running subframe sum in 4-octet
// words and the low bits of its MPDU length. Sums are absolute modulo 2^18, so an append adds one length and a shift
// moves nothing but the entries. A pick compares every sum against the user's limit at once and takes the last entry that fits.
// Committed entries stay at the head until they are pushed to the packer, one a cycle, and later picks skip them.
// A pick may enter two cycles behind the previous pick of the slot. It then starts from that pick's sum and skips its
// entries before they are committed.
module fit_window #(
  parameter int FIT_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        copy_valid,
  input  logic [12:0] copy_words,
  input  logic [1:0]  copy_length,
  input  logic        refill_valid,
  input  logic [12:0] refill_words,
  input  logic [1:0]  refill_length,
  output logic [4:0]  window_count,
  output logic [4:0]  push_pending,

  input  logic        pick_advance,
  input  logic        pick_valid,
  input  logic [16:0] pick_capacity,
  input  logic [2:0]  pick_ampdu_exp,
  input  logic [5:0]  pick_tail,
  input  logic [4:0]  pick_limit,
  input  logic [5:0]  committed_count,
  output logic [4:0]  result_count,
  output logic [16:0] result_sum,
  output logic [16:0] result_next_sum,
  output logic        result_next_fits,

  input  logic        commit_fire,
  input  logic        commit_keep,
  output logic        window_pop,

  output logic        subframe_valid,
  output logic [13:0] subframe_length,
  input  logic        subframe_ready
);

  localparam int DEPTH = FIT_DEPTH;

  // Entries
  logic [DEPTH-1:0][1:0]  entry_length;
  logic [DEPTH-1:0][17:0] entry_sum;
  logic [DEPTH-1:0]       entry_enable;
  logic [DEPTH-1:0]       entry_clk;
  logic [4:0]             count;
  logic [17:0]            total;
  logic [4:0]             push_left;

  logic                   append;
  logic [12:0]            append_words;
  logic [1:0]             append_length;
  logic [17:0]            append_sum;
  logic                   shift;
  logic [4:0]             write_index;

  assign append = copy_valid || refill_valid;
  assign append_words = copy_valid ? copy_words : refill_words;
  assign append_length = copy_valid ? copy_length : refill_length;
  assign append_sum = total + 18'(append_words);
  assign shift = push_left != 5'd0 && subframe_ready;
  assign write_index = shift ? count - 5'd1 : count;

  // Each entry has its own clock gate, so an append clocks one entry and a shift clocks all
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [1:0]  length_q;
    logic [17:0] sum_q;
    logic [1:0]  length_d;
    logic [17:0] sum_d;

    assign entry_enable[i] = shift || (append && write_index == 5'(i));

    if (i == DEPTH - 1) begin : g_last
      assign length_d = append_length;
      assign sum_d = append_sum;
    end else begin : g_inner
      logic from_next;

      assign from_next = shift && !(append && write_index == 5'(i));
      assign length_d = from_next ? entry_length[i+1] : append_length;
      assign sum_d = from_next ? entry_sum[i+1] : append_sum;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      length_q <= length_d;
      sum_q <= sum_d;
    end

    assign entry_length[i] = length_q;
    assign entry_sum[i] = sum_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
      total <= '0;
    end else begin
      count <= count + 5'(append) - 5'(shift);
      if (append) begin
        total <= append_sum;
      end
    end
  end

  // Entries free for a new pick
  assign window_count = count - push_left;

  // Limit thresholds, from the sum after the last entry taken by a pick still in flight, else the last committed one
  logic [17:0] committed_sum;
  logic [17:0] base_sum;
  logic [16:0] limit_words;
  logic [17:0] capacity_threshold;
  logic [17:0] limit_threshold;

  always_comb begin
    if (pick_ampdu_exp >= 3'd6) begin
      limit_words = 17'h1ffff;
    end else begin
      limit_words = 17'((18'd1 << (11 + pick_ampdu_exp)) - 18'd1);
    end
  end

  assign capacity_threshold = base_sum + 18'(pick_capacity) + 18'd1;
  assign limit_threshold = base_sum + 18'(limit_words) + 18'd1;

  // Later pick stages, which the next pick of the slot reads
  logic        stage1_valid;
  logic [17:0] take_sum;
  logic        stage2_valid;
  logic [4:0]  stage2_count;
  logic [17:0] stage2_sum;
  logic        stage3_valid;
  logic [17:0] stage3_sum;

  always_comb begin
    if (stage1_valid) begin
      base_sum = take_sum;
    end else if (stage2_valid) begin
      base_sum = stage2_sum;
    end else if (stage3_valid) begin
      base_sum = stage3_sum;
    end else begin
      base_sum = committed_sum;
    end
  end

  // Pick stage 0
  logic        stage0_valid;
  logic [17:0] stage0_threshold;
  logic [17:0] stage0_limit_threshold;
  logic [5:0]  stage0_tail;
  logic [4:0]  stage0_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage0_valid <= 1'b0;
    end else if (pick_advance) begin
      stage0_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_advance && pick_valid) begin
      stage0_threshold <= (pick_capacity < limit_words) ? capacity_threshold : limit_threshold;
      stage0_limit_threshold <= limit_threshold;
      stage0_tail <= pick_tail;
      stage0_limit <= pick_limit;
    end
  end

  // Pick stage 1, all comparisons at once. Entries still to be pushed count as fitting, so the fitting run starts at
  // the head. This stage is evaluated again in every cycle of a hold, because pushes keep moving the entries.
  logic [DEPTH-1:0] stage1_fit;
  logic [4:0]       stage1_pending;
  logic             stage1_shifted;
  logic [17:0]      stage1_limit_threshold;
  logic [4:0]       stage1_limit;
  logic [DEPTH-1:0] fit;
  logic [4:0]       fit_end;

  // Entries of picks still in flight are skipped like committed ones. The entries that the request may see are
  // counted from the commits made so far, because the previous pick can commit after this one entered.
  logic [4:0] in_flight;
  logic [4:0] skipped;
  logic [5:0] reach;
  logic [5:0] allowed;
  logic [5:0] seen;
  logic [4:0] limit;

  assign in_flight = (stage2_valid ? stage2_count : 5'd0) + result_count;
  assign skipped = push_left + in_flight;
  assign reach = stage0_tail - committed_count;
  assign allowed = 6'(in_flight) + 6'(stage0_limit);
  assign seen = (reach < allowed) ? reach : allowed;
  assign limit = 5'(seen - 6'(in_flight));
  assign fit_end = push_left + 5'(seen);

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      logic signed [17:0] difference;
      difference = entry_sum[j] - stage0_threshold;
      fit[j] = 5'(j) < skipped || (difference < 0 && 5'(j) < fit_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage1_valid <= 1'b0;
    end else if (pick_advance) begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_fit <= fit;
    stage1_pending <= skipped;
    stage1_shifted <= shift;
    stage1_limit_threshold <= stage0_limit_threshold;
    stage1_limit <= limit;
  end

  // Pick stage 2, last fitting entry and its sums. A push in the cycle of stage 1 has moved the entries down by one.
  logic [DEPTH:0] take;
  logic [DEPTH:0] take_now;
  logic [4:0]     take_end;
  logic [4:0]     take_count;
  logic [17:0]    take_next_sum;

  always_comb begin
    take[0] = !stage1_fit[0];
    for (int j = 1; j < DEPTH; j++) begin
      take[j] = stage1_fit[j-1] && !stage1_fit[j];
    end
    take[DEPTH] = stage1_fit[DEPTH-1];
  end

  assign take_now = stage1_shifted ? (take >> 1) : take;

  always_comb begin
    take_end = '0;
    for (int j = 1; j <= DEPTH; j++) begin
      take_end = take_end | (take[j] ? 5'(j) : 5'd0);
    end
  end

  assign take_count = take_end - stage1_pending;

  always_comb begin
    take_sum = '0;
    take_next_sum = '0;
    for (int j = 1; j <= DEPTH; j++) begin
      take_sum = take_sum | (take_now[j] ? entry_sum[j-1] : 18'd0);
    end
    for (int j = 0; j < DEPTH; j++) begin
      take_next_sum = take_next_sum | (take_now[j] ? entry_sum[j] : 18'd0);
    end
    if (take_now[DEPTH:1] == '0) begin
      take_sum = committed_sum;
    end
  end

  logic [17:0] stage2_next_sum;
  logic        stage2_next_in;
  logic [17:0] stage2_limit_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage2_valid <= 1'b0;
    end else if (pick_advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_advance && stage1_valid) begin
      stage2_count <= take_count;
      stage2_sum <= take_sum;
      stage2_next_sum <= take_next_sum;
      stage2_next_in <= take_count < stage1_limit;
      stage2_limit_threshold <= stage1_limit_threshold;
    end
  end

  // Pick stage 3, results relative to the committed point
  logic [16:0]        relative_sum;
  logic [16:0]        relative_next_sum;
  logic signed [17:0] next_over_limit;

  assign relative_sum = 17'(stage2_sum - committed_sum);
  assign relative_next_sum = 17'(stage2_next_sum - committed_sum);
  assign next_over_limit = stage2_next_sum - stage2_limit_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage3_valid <= 1'b0;
    end else if (pick_advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_advance && stage2_valid) begin
      stage3_sum <= stage2_sum;
    end
  end

  // Results read as zero when this window holds no pick, so the slots can be ORed
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      result_count <= '0;
      result_sum <= '0;
      result_next_sum <= '0;
      result_next_fits <= 1'b0;
    end else if (pick_advance) begin
      result_count <= stage2_valid ? stage2_count : 5'd0;
      result_sum <= stage2_valid ? relative_sum : 17'd0;
      result_next_sum <= stage2_valid ? relative_next_sum : 17'd0;
      result_next_fits <= stage2_valid && stage2_next_in && next_over_limit < 0;
    end
  end

  // Commit, and the serial push of committed lengths
  logic commit_taken;

  assign commit_taken = commit_fire && commit_keep;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      push_left <= '0;
      committed_sum <= '0;
    end else begin
      push_left <= push_left + (commit_taken ? result_count : 5'd0) - 5'(shift);
      if (commit_taken) begin
        committed_sum <= stage3_sum;
      end
    end
  end

  // Length of the head entry, from its words and the sum before it
  logic [17:0] pushed_sum;
  logic [11:0] head_words;
  logic [11:0] head_quads;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pushed_sum <= '0;
    end else if (shift) begin
      pushed_sum <= entry_sum[0];
    end
  end

  assign head_words = 12'(entry_sum[0] - pushed_sum);
  assign head_quads = head_words - (entry_length[0] == 2'd0 ? 12'd1 : 12'd2);

  assign window_pop = shift;
  assign push_pending = push_left;
  assign subframe_valid = push_left != 5'd0;
  assign subframe_length = {head_quads, entry_length[0]};

endmodule
