// Descriptor queues of the eight user slots in the 256x32 descriptor SRAM.
// Every accepted descriptor is written at its slot's tail. It is also copied straight into the fit window when the
// window has room and no older entry is still to be sent there. Otherwise the window is refilled from the SRAM, one
// read in a cycle without a write. The fill pointer counts the entries sent to the window, including reads in flight.
module descriptor_queue #(
  parameter int FIT_DEPTH = 16
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            desc_valid,
  input  logic [2:0]      desc_slot,
  input  logic [31:0]     desc_data,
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

  logic [7:0][5:0] head;
  logic [7:0][5:0] tail;
  logic [7:0][5:0] fill;

  // Descriptor write
  logic [13:0] length;
  logic [5:0]  used;
  logic [5:0]  sent;
  logic        full;
  logic        offered;
  logic        accept;
  logic        copy;
  logic [7:0]  in_flight;

  assign length = desc_data[13:0];
  // Committed entries wait in the window for their push and no longer need their SRAM words
  assign used = tail[desc_slot] - queue_committed[desc_slot];
  assign sent = fill[desc_slot] - head[desc_slot];
  assign full = used == 6'd32;
  assign offered = desc_valid && !slot_error[desc_slot];
  assign accept = offered && !full && length != 14'd0;
  assign copy = accept && fill[desc_slot] == tail[desc_slot] && sent < 6'(FIT_DEPTH) && !in_flight[desc_slot];

  assign queue_fault = (offered && (full || length == 14'd0)) ? (8'd1 << desc_slot) : 8'd0;

  assign copy_valid = copy ? (8'd1 << desc_slot) : 8'd0;
  assign copy_words = desc_words;
  assign copy_length = length[1:0];

  // Refill choice
  // The slot whose user waits at the window stage of pass 1 is refilled first, so a burst of refills settles the windows in
  // the order in which pass 1 needs them. Otherwise the lowest slot goes first.
  logic [7:0] refill_need;
  logic       read;
  logic [2:0] read_slot;
  logic [2:0] lowest_slot;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      logic [5:0] in_window;
      in_window = fill[u] - head[u];
      refill_need[u] = fill[u] != tail[u] && in_window < 6'(FIT_DEPTH) && !flush[u];
    end
  end

  always_comb begin
    lowest_slot = '0;
    for (int u = 7; u >= 0; u--) begin
      if (refill_need[u]) begin
        lowest_slot = 3'(u);
      end
    end
  end

  assign read_slot = refill_need[waiting_slot] ? waiting_slot : lowest_slot;

  assign read = !accept && refill_need != 8'd0;

  // SRAM
  logic [7:0]  sram_addr;
  logic [31:0] sram_rdata;
  logic [13:0] read_length;

  // The flags are stored with the descriptor and never read back
  assign read_length = sram_rdata[13:0];

  assign sram_addr = accept ? {desc_slot, tail[desc_slot][4:0]} : {read_slot, fill[read_slot][4:0]};

  sram_256x32 u_sram (
    .clk   (clk),
    .ce    (accept || read),
    .we    (accept),
    .addr  (sram_addr),
    .wdata (desc_data),
    .rdata (sram_rdata)
  );

  // Refill data, registered once after the macro
  logic       read_pending;
  logic [2:0] read_pending_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      refill_valid <= '0;
    end else begin
      read_pending <= read;
      refill_valid <= (read_pending && !flush[read_pending_slot]) ? (8'd1 << read_pending_slot) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_pending_slot <= read_slot;
    end
    if (read_pending) begin
      refill_length <= read_length[1:0];
      refill_words <= 13'(read_length[13:2]) + 13'(read_length[1:0] != 2'd0) + 13'd1;
    end
  end

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      in_flight[u] = (read_pending && read_pending_slot == 3'(u)) || refill_valid[u];
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (!rst_n || flush[u]) begin
        head[u] <= '0;
        tail[u] <= '0;
        fill[u] <= '0;
      end else begin
        head[u] <= head[u] + 6'(window_pop[u]);
        tail[u] <= queue_tail[u];
        fill[u] <= fill[u] + 6'(copy && desc_slot == 3'(u)) + 6'(read && read_slot == 3'(u));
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
