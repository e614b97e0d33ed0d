// Descriptor queues of the eight user slots: accept, queue tails, the 256x32 descriptor SRAM and the push engine.
// The fit windows hold every uncommitted descriptor as a running sum, so the SRAM keeps only the exact MPDU lengths for
// the packers. Slot u owns words 32u to 32u+31, a ring of 64 entries with two lengths a word (even entry in bits 15:0,
// odd entry in bits 31:16), and a word is written when its odd entry arrives. Committed lengths are read back into a
// two-word push buffer of each slot, which offers them to the packer one a cycle.
module descriptor_queue (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             desc_valid,
  input  logic [7:0]       desc_slots,
  input  logic [13:0]      desc_length,
  input  logic             desc_zero,
  input  logic [7:0]       slot_error,
  input  logic [7:0]       flush,
  input  logic [7:0]       queue_full,
  input  logic [7:0][5:0]  queue_committed,
  output logic [7:0]       queue_fault,
  output logic [7:0][5:0]  queue_tail,
  output logic [7:0]       append,

  input  logic [7:0][5:0]  list_count,
  output logic [7:0][5:0]  push_pending,
  output logic [7:0]       subframe_valid,
  output logic [7:0][13:0] subframe_length,
  input  logic [7:0]       subframe_ready
);

  localparam int BUFFER_DEPTH = 4;

  // Accept, from registered bits only
  logic [7:0] offered;
  logic [7:0] accept;

  assign offered = desc_slots & ~slot_error & {8{desc_valid}};
  assign accept = offered & ~queue_full & {8{!desc_zero}};
  assign queue_fault = offered & (queue_full | {8{desc_zero}});
  assign append = accept;

  logic [7:0][5:0] tail;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (!rst_n || flush[u]) begin
        tail[u] <= '0;
      end else begin
        tail[u] <= queue_tail[u];
      end
    end
  end

  // The tail seen by the intake includes this cycle's accept, so a user decoded now counts it
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      queue_tail[u] = tail[u] + 6'(accept[u]);
    end
  end

  // Write combining
  // An even entry waits in its slot's register until the odd entry completes the word.
  logic [7:0][13:0] unpaired_length;
  logic [7:0]       word_done;
  logic             write;
  logic [2:0]       write_slot;
  logic [4:0]       write_row;
  logic [13:0]      write_even;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (accept[u] && !tail[u][0]) begin
        unpaired_length[u] <= desc_length;
      end
    end
  end

  always_comb begin
    write_slot = '0;
    write_row = '0;
    write_even = '0;
    for (int u = 0; u < 8; u++) begin
      word_done[u] = accept[u] && tail[u][0];
      write_slot = write_slot | (desc_slots[u] ? 3'(u) : 3'd0);
      write_row = write_row | (desc_slots[u] ? tail[u][5:1] : 5'd0);
      write_even = write_even | (desc_slots[u] ? unpaired_length[u] : 14'd0);
    end
  end

  assign write = word_done != 8'd0;

  // Push buffers
  logic [7:0][BUFFER_DEPTH-1:0][13:0] buffer;
  logic [7:0][1:0]                    buffer_read;
  logic [7:0][1:0]                    buffer_write;
  logic [7:0][2:0]                    buffer_count;
  logic [7:0][2:0]                    reserved;
  logic [7:0][5:0]                    fetched;
  logic [7:0][5:0]                    pushed;
  logic [7:0]                         epoch;
  logic [7:0]                         push;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      push_pending[u] = queue_committed[u] - pushed[u];
      subframe_valid[u] = buffer_count[u] != 3'd0 && push_pending[u] != 6'd0;
      subframe_length[u] = buffer[u][buffer_read[u]];
      push[u] = subframe_valid[u] && subframe_ready[u];
    end
  end

  // Fetch choice
  // A slot fetches while committed entries are still to come into its buffer. An even entry that is the newest of
  // its slot has no word yet and is taken from its register. A word fetched for its even entry brings the odd one
  // too, committed or not, so the fetch pointer can run one entry ahead of the commits.
  logic [7:0] owed;
  logic [7:0] unpaired_due;
  logic [7:0] from_register;
  logic [7:0] wants_read;
  logic [7:0] urgent;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      logic [5:0] ahead;
      logic [2:0] free;
      ahead = queue_committed[u] - fetched[u];
      free = 3'(BUFFER_DEPTH) - buffer_count[u] - reserved[u];
      owed[u] = ahead != 6'd0 && ahead != 6'h3f;
      unpaired_due[u] = !fetched[u][0] && tail[u] == fetched[u] + 6'd1;
      from_register[u] = owed[u] && unpaired_due[u] && reserved[u] == 3'd0 && free != 3'd0 && !flush[u];
      wants_read[u] = owed[u] && !unpaired_due[u] && free >= 3'd2 && !flush[u];
    end
  end

  // Reads go first to the slots whose lists run short, and round robin within a class
  logic [2:0] turn;
  logic [7:0] candidates;
  logic [7:0] rotated;
  logic [2:0] rotated_first;
  logic [2:0] read_slot;
  logic       read;

  assign candidates = (wants_read & urgent) != 8'd0 ? wants_read & urgent : wants_read;
  assign rotated = 8'({candidates, candidates} >> turn);

  always_comb begin
    rotated_first = '0;
    for (int i = 7; i >= 0; i--) begin
      if (rotated[i]) begin
        rotated_first = 3'(i);
      end
    end
  end

  assign read_slot = rotated_first + turn;
  assign read = !write && candidates != 8'd0;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (!rst_n) begin
        urgent[u] <= 1'b0;
      end else begin
        urgent[u] <= 7'(list_count[u]) + 7'(buffer_count[u]) < 7'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (read) begin
      turn <= read_slot + 3'd1;
    end
  end

  // Command register, so that the macro pins are driven from flops
  logic        command_valid;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic        command_read;
  logic [2:0]  command_slot;
  logic        command_half;
  logic        command_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_write <= 1'b0;
      command_read <= 1'b0;
    end else begin
      command_valid <= write || read;
      command_write <= write;
      command_read <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      command_address <= {write_slot, write_row};
      command_data <= {2'b00, desc_length, 2'b00, write_even};
    end else if (read) begin
      command_address <= {read_slot, fetched[read_slot][5:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      command_slot <= read_slot;
      command_half <= fetched[read_slot][0];
      command_epoch <= epoch[read_slot];
    end
  end

  logic [31:0] sram_rdata;

  sram_256x32 u_sram (
    .clk   (clk),
    .ce    (command_valid),
    .we    (command_write),
    .addr  (command_address),
    .wdata (command_data),
    .rdata (sram_rdata)
  );

  // Read stage, with the macro's data
  logic       return_valid;
  logic [2:0] return_slot;
  logic       return_half;
  logic       return_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= command_read;
    end
  end

  always_ff @(posedge clk) begin
    if (command_read) begin
      return_slot <= command_slot;
      return_half <= command_half;
      return_epoch <= command_epoch;
    end
  end

  // Buffer loads
  // A flush wins over a word in flight. The word is dropped in the flush cycle itself, and any word read before the
  // flush carries the old epoch and is dropped when it returns.
  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      logic       landing;
      logic [1:0] loads;
      logic [1:0] read_entries;
      logic [13:0] first;
      logic [13:0] second;

      landing = return_valid && return_slot == 3'(u) && return_epoch == epoch[u];
      read_entries = fetched[u][0] ? 2'd1 : 2'd2;
      if (landing) begin
        loads = return_half ? 2'd1 : 2'd2;
        first = return_half ? sram_rdata[29:16] : sram_rdata[13:0];
        second = sram_rdata[29:16];
      end else begin
        loads = from_register[u] ? 2'd1 : 2'd0;
        first = unpaired_length[u];
        second = sram_rdata[29:16];
      end

      if (!rst_n || flush[u]) begin
        buffer_read[u] <= '0;
        buffer_write[u] <= '0;
        buffer_count[u] <= '0;
        reserved[u] <= '0;
        fetched[u] <= '0;
        pushed[u] <= '0;
      end else begin
        buffer_read[u] <= buffer_read[u] + 2'(push[u]);
        buffer_write[u] <= buffer_write[u] + loads;
        buffer_count[u] <= buffer_count[u] + 3'(loads) - 3'(push[u]);
        reserved[u] <= reserved[u] + ((read && read_slot == 3'(u)) ? 3'(read_entries) : 3'd0)
                       - (landing ? 3'(loads) : 3'd0);
        if (read && read_slot == 3'(u)) begin
          fetched[u] <= fetched[u] + 6'(read_entries);
        end else if (from_register[u] && !landing) begin
          fetched[u] <= fetched[u] + 6'd1;
        end
        pushed[u] <= pushed[u] + 6'(push[u]);
      end

      if (!rst_n) begin
        epoch[u] <= 1'b0;
      end else if (flush[u]) begin
        epoch[u] <= !epoch[u];
      end

      if (!flush[u] && loads != 2'd0) begin
        buffer[u][buffer_write[u]] <= first;
      end
      if (!flush[u] && loads == 2'd2) begin
        buffer[u][buffer_write[u] + 2'd1] <= second;
      end
    end
  end

endmodule
