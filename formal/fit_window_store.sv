// Induction proof of the store bounds of one fit window, in the queue's environment
module fit_window_store (
  input logic        clk,
  input logic        rst_n,
  input logic        flush,
  input logic        offered,
  input logic [12:0] append_words,
  input logic        pick_advance,
  input logic        pick_valid,
  input logic [16:0] pick_capacity,
  input logic [2:0]  pick_ampdu_exp,
  input logic [5:0]  pick_tail,
  input logic [4:0]  pick_limit,
  input logic [5:0]  committed_count,
  input logic        commit_fire,
  input logic        commit_keep
);

  logic [5:0]  window_count;
  logic        queue_full;
  logic [4:0]  result_count;
  logic [16:0] result_sum;
  logic [16:0] result_next_sum;
  logic        result_next_fits;

  // The queue accepts only below its full flag, and a pick commits only entries that its window holds
  always_comb begin
    assume (!commit_fire || result_count <= window_count);
  end

  fit_window #(
    .FIT_DEPTH (12)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .flush            (flush),
    .append           (offered && !queue_full),
    .append_words     (append_words),
    .window_count     (window_count),
    .queue_full       (queue_full),
    .pick_advance     (pick_advance),
    .pick_valid       (pick_valid),
    .pick_capacity    (pick_capacity),
    .pick_ampdu_exp   (pick_ampdu_exp),
    .pick_tail        (pick_tail),
    .pick_limit       (pick_limit),
    .committed_count  (committed_count),
    .result_count     (result_count),
    .result_sum       (result_sum),
    .result_next_sum  (result_next_sum),
    .result_next_fits (result_next_fits),
    .commit_fire      (commit_fire),
    .commit_keep      (commit_keep)
  );

endmodule
