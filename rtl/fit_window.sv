// Fit window and backlog of one user slot.
// Every uncommitted descriptor of the slot is held here as its running subframe sum in 4-octet words, absolute modulo
// 2^18. The window is a ring of 2 * FIT_DEPTH entries (all 32 from FIT_DEPTH 16 on) with a comparator on each, and the
// rest wait in a backlog that moves up to four entries a cycle into the window. A pick compares every window entry
// against the user's limit at once, takes the last entry that fits, and its commit moves the window head past the
// entries it took. A pick may enter two cycles behind the previous pick of the slot. It then starts from that pick's
// sum and skips its entries before they are committed, and the window is deep enough to hold both picks.
module fit_window #(
  parameter int FIT_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        append,
  input  logic [12:0] append_words,
  output logic [5:0]  window_count,
  output logic        queue_full,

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
  input  logic        commit_keep
);

  // Both stores are banked by four. Entry m of the slot sits in backlog place m mod BACKLOG and later in window place
  // m mod WINDOW, so it keeps its bank (m mod 4) on the way and the refill needs no rotate.
  localparam int QUEUE_DEPTH = 32;
  localparam int REACH = (2 * FIT_DEPTH < QUEUE_DEPTH) ? 2 * FIT_DEPTH : QUEUE_DEPTH;
  localparam int WINDOW = 4 * ((REACH + 3) / 4);
  localparam int BACKLOG = QUEUE_DEPTH - WINDOW;
  localparam int ROWS = (BACKLOG > 0) ? BACKLOG / 4 : 1;

  function automatic logic [WINDOW-1:0] to_relative(logic [WINDOW-1:0] bits, logic [4:0] start);
    logic [2*WINDOW-1:0] doubled;
    doubled = {bits, bits} >> start;
    return doubled[WINDOW-1:0];
  endfunction

  function automatic logic [WINDOW-1:0] to_physical(logic [WINDOW-1:0] bits, logic [4:0] start);
    logic [2*WINDOW-1:0] doubled;
    doubled = {bits, bits} << start;
    return doubled[2*WINDOW-1:WINDOW];
  endfunction

  // Commit
  logic       commit_taken;
  logic [4:0] commit_count;

  assign commit_taken = commit_fire && commit_keep;
  assign commit_count = commit_taken ? result_count : 5'd0;

  // Arrival
  logic [17:0] total;
  logic [17:0] arrival_sum;

  assign arrival_sum = total + 18'(append_words);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      total <= '0;
    end else if (append) begin
      total <= arrival_sum;
    end
  end

  // Uncommitted count and the registered full flag
  logic [5:0] held;
  logic [5:0] held_next;

  assign held_next = held + 6'(append) - 6'(commit_count);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held <= '0;
      queue_full <= 1'b0;
    end else begin
      held <= held_next;
      queue_full <= held_next == 6'(QUEUE_DEPTH);
    end
  end

  // Backlog and refill lanes
  logic [5:0]       count;
  logic [5:0]       backlog_count;
  logic [2:0]       moves;
  logic [3:0][17:0] lane_sum;

  if (BACKLOG > 0) begin : g_backlog
    logic [BACKLOG-1:0][17:0] backlog_sum;
    logic [BACKLOG-1:0]       backlog_tail;
    logic [1:0]               bank_head;
    logic [3:0][ROWS-1:0]     bank_row;
    logic [5:0]               room;
    logic [3:0]               lane_used;

    for (genvar e = 0; e < BACKLOG; e++) begin : g_entry
      logic        entry_clk;
      logic [17:0] sum_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (append && backlog_tail[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        sum_q <= arrival_sum;
      end

      assign backlog_sum[e] = sum_q;
    end

    // Lane b carries the next entry of bank b, which is the (b - bank_head) mod 4-th entry from the head
    assign room = 6'(WINDOW) - count;

    always_comb begin
      moves = 3'd4;
      if (room < 6'(moves)) begin
        moves = 3'(room);
      end
      if (backlog_count < 6'(moves)) begin
        moves = 3'(backlog_count);
      end
    end

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        logic [1:0] offset;
        offset = 2'(b) - bank_head;
        lane_used[b] = {1'b0, offset} < moves;
        lane_sum[b] = '0;
        for (int r = 0; r < ROWS; r++) begin
          lane_sum[b] = lane_sum[b] | (bank_row[b][r] ? backlog_sum[4 * r + b] : 18'd0);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        backlog_tail <= BACKLOG'(1);
        backlog_count <= '0;
        bank_head <= '0;
        for (int b = 0; b < 4; b++) begin
          bank_row[b] <= ROWS'(1);
        end
      end else begin
        if (append) begin
          backlog_tail <= {backlog_tail[BACKLOG-2:0], backlog_tail[BACKLOG-1]};
        end
        backlog_count <= backlog_count + 6'(append) - 6'(moves);
        bank_head <= bank_head + 2'(moves);
        for (int b = 0; b < 4; b++) begin
          if (lane_used[b]) begin
            bank_row[b] <= {bank_row[b][ROWS-2:0], bank_row[b][ROWS-1]};
          end
        end
      end
    end
  end else begin : g_direct
    // The window holds the whole queue, so a new sum goes straight to its tail
    assign moves = 3'(append);
    assign lane_sum = {4{arrival_sum}};
    assign backlog_count = '0;
  end

  // Window ring
  logic [WINDOW-1:0][17:0] entry_sum;
  logic [WINDOW-1:0]       entry_write;
  logic [WINDOW-1:0]       window_tail;
  logic [WINDOW-1:0]       window_tail_next;
  logic [4:0]              window_head;
  logic [5:0]              head_sum;

  always_comb begin
    for (int p = 0; p < WINDOW; p++) begin
      entry_write[p] = 1'b0;
      window_tail_next[p] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        entry_write[p] = entry_write[p] || (window_tail[(p + WINDOW - i) % WINDOW] && 3'(i) < moves);
      end
      for (int i = 0; i <= 4; i++) begin
        window_tail_next[p] = window_tail_next[p] || (window_tail[(p + WINDOW - i) % WINDOW] && moves == 3'(i));
      end
    end
  end

  for (genvar p = 0; p < WINDOW; p++) begin : g_entry
    logic        entry_clk;
    logic [17:0] sum_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[p]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sum_q <= lane_sum[p % 4];
    end

    assign entry_sum[p] = sum_q;
  end

  assign head_sum = 6'(window_head) + 6'(commit_count);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      window_tail <= WINDOW'(1);
      window_head <= '0;
      count <= '0;
    end else begin
      window_tail <= window_tail_next;
      window_head <= (head_sum >= 6'(WINDOW)) ? 5'(head_sum - 6'(WINDOW)) : 5'(head_sum);
      count <= count + 6'(moves) - 6'(commit_count);
    end
  end

  assign window_count = count;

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

  // Pick stage 1, all comparisons at once, in window order from the head. A commit can move the head under a pick in
  // this stage, so the stage is taken again in every cycle, and the head it used goes with it to stage 2.
  logic [WINDOW-1:0] below;
  logic [WINDOW-1:0] below_relative;
  logic [WINDOW-1:0] fit;
  logic [WINDOW-1:0] stage1_fit;
  logic [5:0]        stage1_pending;
  logic [4:0]        stage1_head;
  logic [17:0]       stage1_limit_threshold;
  logic [4:0]        stage1_limit;

  // Entries of picks still in flight are skipped. The entries that the request may see are counted from the commits
  // made so far, because the previous pick can commit after this one entered.
  logic [5:0] skipped;
  logic [5:0] reach;
  logic [5:0] allowed;
  logic [5:0] seen;
  logic [4:0] limit;

  assign skipped = 6'(stage2_valid ? stage2_count : 5'd0) + 6'(result_count);
  assign reach = stage0_tail - committed_count;
  assign allowed = skipped + 6'(stage0_limit);
  assign seen = (reach < allowed) ? reach : allowed;
  assign limit = 5'(seen - skipped);

  always_comb begin
    for (int p = 0; p < WINDOW; p++) begin
      logic signed [17:0] difference;
      difference = entry_sum[p] - stage0_threshold;
      below[p] = difference < 0;
    end
  end

  assign below_relative = to_relative(below, window_head);

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      fit[j] = 6'(j) < skipped || (below_relative[j] && 6'(j) < seen);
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
    stage1_head <= window_head;
    stage1_limit_threshold <= stage0_limit_threshold;
    stage1_limit <= limit;
  end

  // Pick stage 2, last fitting entry and its sums
  logic [WINDOW:0]   take;
  logic [WINDOW-1:0] last_relative;
  logic [WINDOW-1:0] last_place;
  logic [WINDOW-1:0] next_place;
  logic [5:0]        take_end;
  logic [4:0]        take_count;
  logic [17:0]       take_next_sum;

  always_comb begin
    take[0] = !stage1_fit[0];
    for (int j = 1; j < WINDOW; j++) begin
      take[j] = stage1_fit[j-1] && !stage1_fit[j];
    end
    take[WINDOW] = stage1_fit[WINDOW-1];
  end

  always_comb begin
    take_end = '0;
    for (int j = 1; j <= WINDOW; j++) begin
      take_end = take_end | (take[j] ? 6'(j) : 6'd0);
    end
  end

  assign take_count = 5'(take_end - stage1_pending);
  assign last_relative = take[WINDOW:1];
  assign last_place = to_physical(last_relative, stage1_head);
  assign next_place = to_physical(take[WINDOW-1:0], stage1_head);

  always_comb begin
    take_sum = '0;
    take_next_sum = '0;
    for (int p = 0; p < WINDOW; p++) begin
      take_sum = take_sum | (last_place[p] ? entry_sum[p] : 18'd0);
      take_next_sum = take_next_sum | (next_place[p] ? entry_sum[p] : 18'd0);
    end
    if (last_relative == '0) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      committed_sum <= '0;
    end else if (commit_taken) begin
      committed_sum <= stage3_sum;
    end
  end

  // Store bounds. Window and backlog together hold exactly the uncommitted entries, and neither overflows.
  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      store_check : assert (count <= 6'(WINDOW) && count + backlog_count == held && backlog_count <= 6'(BACKLOG)
                            && held <= 6'(QUEUE_DEPTH))
        else $error("window %0d, backlog %0d, uncommitted %0d out of bounds", count, backlog_count, held);
    end
  end

  // A commit takes exactly the entries from the head up to the one whose sum the pick found. A k that was counted
  // against another head than the one its entries were found from breaks this.
  logic [6:0] last_taken;

  assign last_taken = 7'(window_head) + 7'(result_count) + 7'(WINDOW - 1);

  always_ff @(posedge clk) begin
    if (rst_n && !flush && commit_taken && result_count != 5'd0) begin
      commit_check : assert (6'(result_count) <= count && stage3_sum == entry_sum[last_taken % 7'(WINDOW)])
        else $error("commit of %0d entries from a window of %0d does not end at the picked sum", result_count, count);
    end
  end

endmodule
