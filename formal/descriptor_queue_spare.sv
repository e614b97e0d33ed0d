// Induction proof that a slot never holds a fetched word while its newest even entry is still unpaired
module descriptor_queue_spare (
  input logic            clk,
  input logic            rst_n,
  input logic            desc_valid,
  input logic [2:0]      desc_slot,
  input logic [13:0]     desc_length,
  input logic [12:0]     desc_words,
  input logic [7:0]      slot_error,
  input logic [7:0]      flush,
  input logic [7:0][5:0] commit_step,
  input logic [7:0]      window_pop,
  input logic [2:0]      waiting_slot
);

  // Committed pointers as the length calculator keeps them
  // A pick can only commit entries that have reached the window, so every step is bounded here by the entries
  // sent and not yet committed. Counting entries still in flight as sent only widens what the proof covers.
  logic [7:0][5:0] committed;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (!rst_n || flush[u]) begin
        committed[u] <= '0;
      end else begin
        committed[u] <= committed[u] + commit_step[u];
      end
    end
  end

  descriptor_queue #(
    .FIT_DEPTH (12)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc_slot       (desc_slot),
    .desc_length     (desc_length),
    .desc_words      (desc_words),
    .slot_error      (slot_error),
    .flush           (flush),
    .queue_committed (committed),
    .queue_fault     (),
    .queue_tail      (),
    .window_pop      (window_pop),
    .waiting_slot    (waiting_slot),
    .copy_valid      (),
    .copy_words      (),
    .copy_length     (),
    .refill_valid    (),
    .refill_words    (),
    .refill_length   ()
  );

  // Invariants of every slot
  // The target is the last one. The others make it inductive: the queue count equals the pointer difference, a
  // spare pair always reaches to the end of the word that holds the fill pointer, it never holds more entries than
  // are queued, and the queue never wraps because the intake stops at 32 uncommitted entries.
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      logic [5:0] uncommitted;
      logic [5:0] sent;

      uncommitted = dut.tail[u] - committed[u];
      sent = dut.fill[u] - committed[u];

      assume (commit_step[u] <= sent);

      assert (uncommitted <= 6'd32);
      assert (sent <= uncommitted);
      assert (dut.queued[u] == 6'(dut.tail[u] - dut.fill[u]));
      assert (dut.spare_count[u] == 2'd0 || dut.spare_count[u] == 2'd2 - 2'(dut.fill[u][0]));
      assert (6'(dut.spare_count[u]) <= dut.queued[u]);
      assert (!(dut.tail[u][0] && dut.queued[u] == 6'd1 && dut.spare_count[u] != 2'd0));
    end
  end

endmodule
