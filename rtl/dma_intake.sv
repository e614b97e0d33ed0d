// DMA intake: port registers and routing of MAC DMA beats to the eight packers.
// A non-last beat that does not carry 16 bytes is dropped and faults its slot. Beats for a slot in
// its error state or with a flush pending are taken and dropped, and the packer gets one fault beat
// after the last beat it was given, so a PSDU that waits for the missing data is finished with EOF
// padding. A pending flush counts as the error state here, because the MAC stops the slot's data
// before it writes FLUSH and the flush waits for every PSDU of the slot to leave.
module dma_intake (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            mac_dma_valid,
  output logic [7:0]      mac_dma_ready,
  input  logic [2:0]      mac_dma_user,
  input  logic [127:0]    mac_dma_data,
  input  logic [3:0]      mac_dma_bytes,
  input  logic            mac_dma_last,

  input  logic [7:0]      slot_error,
  input  logic [7:0]      flush_pending,
  input  logic [7:0]      flush,
  input  logic [7:0][1:0] fill_count,

  output logic [7:0]      beat_valid,
  output logic [7:0]      beat_fault,
  output logic [127:0]    beat_data,
  output logic [3:0]      beat_bytes,
  output logic            beat_last,
  output logic [7:0]      intake_fault
);

  localparam logic [2:0] FILL_DEPTH = 3'd3;

  logic         port_valid;
  logic [7:0]   ready_seen;
  logic         port_clk;
  logic [2:0]   port_user;
  logic [127:0] port_data;
  logic [3:0]   port_bytes;
  logic         port_last;
  logic         accepted;
  logic         short_beat;
  logic [7:0]   fault_seen;
  logic [7:0]   fault_sent;
  logic [7:0]   flush_seen;
  logic [7:0]   halted;
  logic [7:0]   hit;
  logic [7:0]   discard;
  logic [7:0]   forward;
  logic [7:0]   new_fault;
  logic [7:0]   send_fault;
  logic [7:0]   room;

  // port registers
  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (mac_dma_valid),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_user <= mac_dma_user;
    port_data <= mac_dma_data;
    port_bytes <= mac_dma_bytes;
    port_last <= mac_dma_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_seen <= 8'd0;
    end else begin
      port_valid <= mac_dma_valid;
      ready_seen <= mac_dma_ready;
    end
  end

  assign accepted = port_valid && ready_seen[port_user];
  assign short_beat = !port_last && port_bytes != 4'd0;

  // routing and fault beats
  assign halted = slot_error | flush_pending;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      hit[u] = accepted && port_user == 3'(u);
      discard[u] = halted[u] || fault_seen[u] || flush[u] || flush_seen[u];
      forward[u] = hit[u] && !discard[u] && !short_beat;
      new_fault[u] = hit[u] && !discard[u] && short_beat;
      send_fault[u] = (halted[u] || fault_seen[u]) && !fault_sent[u] && !flush[u] && !flush_seen[u]
                      && fill_count[u] != 2'(FILL_DEPTH);
      beat_valid[u] = forward[u] || send_fault[u];
      beat_fault[u] = send_fault[u];
      room[u] = 3'(fill_count[u]) + 3'(beat_valid[u]) + 3'(mac_dma_ready[u]) < FILL_DEPTH;
    end
  end

  assign beat_data = port_data;
  assign beat_bytes = port_bytes;
  assign beat_last = port_last;

  // A flush marks the fault beat as sent, so an error level that drops a cycle late cannot put a
  // fault beat into the emptied packer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_seen <= 8'd0;
      fault_sent <= 8'd0;
      flush_seen <= 8'd0;
      intake_fault <= 8'd0;
      mac_dma_ready <= 8'd0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        fault_seen[u] <= !flush[u] && (fault_seen[u] || new_fault[u]);
        if (flush[u] || send_fault[u]) begin
          fault_sent[u] <= 1'b1;
        end else if (!halted[u] && !fault_seen[u]) begin
          fault_sent[u] <= 1'b0;
        end
        mac_dma_ready[u] <= !flush[u] && (halted[u] || fault_seen[u] || room[u]);
      end
      flush_seen <= flush;
      intake_fault <= new_fault;
    end
  end

endmodule
