// Descriptor queues of the eight user slots in the 256x32 descriptor SRAM.
// Only the MPDU length is ever read back, so we keep two entries in a word (even entry in bits 15:0, odd entry in
// bits 31:16, length in the low 14 bits of each half and zeros above) and write a word once its odd entry arrives.
// A new descriptor goes straight into the fit window when the window has room and nothing older is still to be sent
// there. Otherwise the window is refilled one entry a cycle, from a spare pair of registers that each slot keeps one
// word ahead of its window, or from the SRAM, over the refill bus or over the copy bus when no descriptor is on it.
module descriptor_queue #(
  parameter int FIT_DEPTH = 16
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            desc_valid,
  input  logic [2:0]      desc_slot,
  input  logic [13:0]     desc_length,
  input  logic [12:0]     desc_words,
  input  logic [7:0]      slot_error,
  input  logic [7:0]      flush,
  input  logic [7:0][5:0] queue_committed,
  output logic [7:0]      queue_fault,
  output logic [7:0][5:0] queue_tail,

  input  logic [7:0]      window_pop,
  input  logic [2:0]      waiting_slot,
  output logic [7:0]      copy_valid,
  output logic [12:0]     copy_words,
  output logic [1:0]      copy_length,
  output logic [7:0]      refill_valid,
  output logic [12:0]     refill_words,
  output logic [1:0]      refill_length
);

  function automatic logic [12:0] subframe_words(logic [13:0] mpdu_length);
    return 13'(mpdu_length[13:2]) + 13'(mpdu_length[1:0] != 2'd0) + 13'd1;
  endfunction

  function automatic logic [2:0] lowest_slot(logic [7:0] candidates);
    logic [2:0] slot;
    slot = '0;
    for (int u = 7; u >= 0; u--) begin
      if (candidates[u]) begin
        slot = 3'(u);
      end
    end
    return slot;
  endfunction

  // The preferred slot if it is a candidate, else the lowest candidate
  function automatic logic [2:0] first_slot(logic [7:0] candidates, logic [2:0] preferred);
    return candidates[preferred] ? preferred : lowest_slot(candidates);
  endfunction

  // Pointers and counts
  // Fill counts the entries sent to the window, including those in flight. The window and queue counts are kept
  // beside the pointers, so that no decision waits for a subtraction.
  logic [7:0][5:0] tail;
  logic [7:0][5:0] fill;
  logic [7:0][5:0] in_window;
  logic [7:0][5:0] queued;

  // Slot state
  logic [7:0]      in_flight;
  logic [7:0][1:0] spare_count;
  logic [7:0]      copy_open;
  logic [7:0]      refill_need;
  logic [7:0]      from_spare;
  logic [7:0]      from_unpaired;
  logic [7:0]      sram_need;
  logic [7:0]      window_full;
  logic [7:0]      spare_ready;

  // The newest entry stays in a register while it is even. A slot reads the SRAM whenever its spare pair is empty and
  // its next entry is in the SRAM, whether or not its window has room.
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      logic unpaired;
      unpaired = tail[u][0] && queued[u] == 6'd1;
      window_full[u] = in_window[u] >= 6'(FIT_DEPTH);
      copy_open[u] = queued[u] == 6'd0 && !window_full[u] && !in_flight[u];
      refill_need[u] = queued[u] != 6'd0 && (in_window[u] < 6'(FIT_DEPTH) || window_pop[u]) && !flush[u];
      from_spare[u] = refill_need[u] && spare_count[u] != 2'd0;
      from_unpaired[u] = refill_need[u] && spare_count[u] == 2'd0 && unpaired;
      sram_need[u] = queued[u] != 6'd0 && spare_count[u] == 2'd0 && !unpaired && !flush[u];
      spare_ready[u] = spare_count[u] != 2'd0 && !window_full[u] && !in_flight[u] && !flush[u];
    end
  end

  // Descriptor write
  logic [13:0] length;
  logic [5:0]  used;
  logic        full;
  logic        offered;
  logic        accept;
  logic        copy;
  logic        write;

  assign length = desc_length;
  // Committed entries wait in the window for their push and no longer need their SRAM words
  assign used = tail[desc_slot] - queue_committed[desc_slot];
  assign full = used == 6'd32;
  assign offered = desc_valid && !slot_error[desc_slot];
  assign accept = offered && !full && length != 14'd0;
  assign copy = accept && copy_open[desc_slot];
  // An odd entry completes its word
  assign write = accept && tail[desc_slot][0];

  assign queue_fault = (offered && (full || length == 14'd0)) ? (8'd1 << desc_slot) : 8'd0;

  // Unpaired even entries
  logic [7:0][13:0] unpaired_length;

  always_ff @(posedge clk) begin
    if (accept && !tail[desc_slot][0]) begin
      unpaired_length[desc_slot] <= length;
    end
  end

  // Refill choice
  // The slot whose user waits at the window stage of pass 1 is served first, so a burst of refills settles the windows
  // in the order in which pass 1 needs them. Otherwise the lowest slot goes first. Descriptor writes take the SRAM
  // before any read. A read sends its first entry over the refill bus when its window has room and the bus is free for
  // it, and else keeps the whole word in the spare pair. The waiting slot sends its spare over the refill bus right
  // after a read, so that its next read can follow one cycle later.
  logic [2:0] read_slot;
  logic       read;
  logic [7:0] refill_candidates;
  logic [2:0] handover_slot;
  logic       handover;
  logic [7:0] spare_left;
  logic [2:0] issue_slot;
  logic       issue;
  logic       direct;

  // The SRAM address does not wait for the refill bus
  assign read_slot = first_slot(sram_need, waiting_slot);
  assign read = !write && sram_need != 8'd0;

  assign refill_candidates = from_unpaired | (read ? refill_need & (8'd1 << read_slot) : 8'd0)
                             | (from_spare & (desc_valid ? 8'hff : in_flight & (8'd1 << waiting_slot)));

  // A spare entry takes the copy bus only in a cycle without a descriptor, and only into a window that was not full
  // at the start of the cycle, so that the copy path into the window waits for neither the copy decision nor the pop.
  // The spare data of the waiting slot and of the lowest ready slot are selected side by side for the same reason.
  logic       waiting_ready;
  logic [2:0] lowest_ready;

  assign waiting_ready = spare_ready[waiting_slot];
  assign lowest_ready = lowest_slot(spare_ready);
  assign handover_slot = waiting_ready ? waiting_slot : lowest_ready;
  assign handover = !desc_valid && spare_ready != 8'd0;

  // A spare entry that neither bus has taken fills an otherwise idle refill bus
  assign spare_left = from_spare & ~(handover ? 8'd1 << handover_slot : 8'd0);
  assign issue_slot = refill_candidates != 8'd0 ? first_slot(refill_candidates, waiting_slot)
                                                : first_slot(spare_left, waiting_slot);
  assign issue = refill_candidates != 8'd0 || spare_left != 8'd0;
  assign direct = read && issue && issue_slot == read_slot;

  // Spare pairs
  // Each half holds the entry of its parity, as subframe words and the low length bits
  logic [7:0][1:0][12:0] spare_words;
  logic [7:0][1:0][1:0]  spare_length;
  logic [7:0]            spare_taken;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      spare_taken[u] = (issue && issue_slot == 3'(u) && from_spare[u]) || (handover && handover_slot == 3'(u));
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (!rst_n || flush[u]) begin
        spare_count[u] <= 2'd0;
      end else if (read && read_slot == 3'(u)) begin
        spare_count[u] <= 2'(!fill[u][0]) + 2'(!direct);
      end else if (spare_taken[u]) begin
        spare_count[u] <= spare_count[u] - 2'd1;
      end
    end
  end

  // Copy bus
  logic [7:0][12:0] next_spare_words;
  logic [7:0][1:0]  next_spare_length;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      next_spare_words[u] = spare_words[u][fill[u][0]];
      next_spare_length[u] = spare_length[u][fill[u][0]];
    end
  end

  assign copy_valid = (copy ? (8'd1 << desc_slot) : 8'd0) | (handover ? (8'd1 << handover_slot) : 8'd0);

  always_comb begin
    if (desc_valid) begin
      copy_words = desc_words;
      copy_length = length[1:0];
    end else if (waiting_ready) begin
      copy_words = next_spare_words[waiting_slot];
      copy_length = next_spare_length[waiting_slot];
    end else begin
      copy_words = next_spare_words[lowest_ready];
      copy_length = next_spare_length[lowest_ready];
    end
  end

  // SRAM, two entries a word in the lower half of the macro
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;

  assign sram_addr = write ? {1'b0, desc_slot, tail[desc_slot][4:1]} : {1'b0, read_slot, fill[read_slot][4:1]};
  assign sram_wdata = {2'b00, length, 2'b00, unpaired_length[desc_slot]};

  sram_256x32 u_sram (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Read stage, registered once after the macro
  logic        read_valid;
  logic [7:0]  read_slots;
  logic [2:0]  read_stage_slot;
  logic        read_odd;
  logic        read_refill;
  logic        read_spare;
  logic [13:0] even_length;
  logic [13:0] odd_length;
  logic [12:0] even_words;
  logic [12:0] odd_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_slots <= '0;
    end else begin
      read_valid <= read;
      read_slots <= read ? 8'd1 << read_slot : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_stage_slot <= read_slot;
      read_odd <= fill[read_slot][0];
      read_refill <= direct;
      read_spare <= !direct || !fill[read_slot][0];
    end
  end

  assign even_length = sram_rdata[13:0];
  assign odd_length = sram_rdata[29:16];
  assign even_words = subframe_words(even_length);
  assign odd_words = subframe_words(odd_length);

  always_ff @(posedge clk) begin
    if (read_valid && read_spare) begin
      spare_words[read_stage_slot] <= {odd_words, even_words};
      spare_length[read_stage_slot] <= {odd_length[1:0], even_length[1:0]};
    end
  end

  // Register stage
  // A spare entry is read one cycle after its issue, so that a read for its slot in the cycle before has landed
  logic       register_valid;
  logic [7:0] register_slots;
  logic [2:0] register_slot;
  logic       register_spare;
  logic       register_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_valid <= 1'b0;
      register_slots <= '0;
    end else begin
      register_valid <= issue && !direct;
      register_slots <= (issue && !direct) ? 8'd1 << issue_slot : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !direct) begin
      register_slot <= issue_slot;
      register_spare <= from_spare[issue_slot];
      register_half <= fill[issue_slot][0];
    end
  end

  // Refill output
  logic       output_valid;
  logic [2:0] output_slot;

  assign output_valid = (read_valid && read_refill) || register_valid;
  assign output_slot = (read_valid && read_refill) ? read_stage_slot : register_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= '0;
    end else begin
      refill_valid <= (output_valid && !flush[output_slot]) ? (8'd1 << output_slot) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_refill) begin
      refill_words <= read_odd ? odd_words : even_words;
      refill_length <= read_odd ? odd_length[1:0] : even_length[1:0];
    end else if (register_valid && register_spare) begin
      refill_words <= spare_words[register_slot][register_half];
      refill_length <= spare_length[register_slot][register_half];
    end else if (register_valid) begin
      refill_words <= subframe_words(unpaired_length[register_slot]);
      refill_length <= unpaired_length[register_slot][1:0];
    end
  end

  assign in_flight = read_slots | register_slots | refill_valid;

  // Pointer and count updates
  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      logic sent;
      logic taken;
      sent = (copy && desc_slot == 3'(u)) || (issue && issue_slot == 3'(u)) || (handover && handover_slot == 3'(u));
      taken = accept && desc_slot == 3'(u);
      if (!rst_n || flush[u]) begin
        tail[u] <= '0;
        fill[u] <= '0;
        in_window[u] <= '0;
        queued[u] <= '0;
      end else begin
        tail[u] <= queue_tail[u];
        fill[u] <= fill[u] + 6'(sent);
        in_window[u] <= in_window[u] + 6'(sent) - 6'(window_pop[u]);
        queued[u] <= queued[u] + 6'(taken) - 6'(sent);
      end
    end
  end

  // The tail seen by the intake includes this cycle's write, so a user decoded now counts it
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      queue_tail[u] = tail[u] + 6'(accept && desc_slot == 3'(u));
    end
  end

endmodule
