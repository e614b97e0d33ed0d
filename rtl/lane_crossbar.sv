// Lane crossbar: routes the eight packer streams to the eight PHY user lanes.
// Every lane map entry is queued twice, as the slot on its lane's queue and as the lane on its slot's
// queue, and a packer feeds a lane only while each is at the head of the other's queue. Both heads are
// kept decoded in registers, one bit per lane and slot, so pairing a lane with its packer is an AND-OR
// of flops. Each lane ends in an output register and a skid register, so the packers and the queues
// only see registered state and phy_lane_ready reaches nothing but the load enables of those two
// registers and the done counts.
module lane_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             lane_map_valid,
  input  logic [2:0]       lane_map_lane,
  input  logic [2:0]       lane_map_slot,

  input  logic [7:0]       stream_valid,
  input  logic [7:0][63:0] stream_data,
  input  logic [7:0]       stream_last,
  input  logic [7:0]       stream_empty,
  output logic [7:0]       stream_ready,

  output logic [7:0]       phy_lane_valid,
  input  logic [7:0]       phy_lane_ready,
  output logic [511:0]     phy_lane_data,
  output logic [7:0]       phy_lane_last,
  output logic [7:0]       lane_done,
  output logic [7:0][3:0]  slot_done
);

  localparam int ORDER_DEPTH = 8;

  // order queues
  logic [2:0] lane_slots [8][ORDER_DEPTH];
  logic [2:0] lane_write [8];
  logic [2:0] lane_read [8];
  logic [3:0] lane_count [8];
  logic [2:0] slot_lanes [8][ORDER_DEPTH];
  logic [2:0] slot_write [8];
  logic [2:0] slot_read [8];
  logic [3:0] slot_count [8];

  logic [7:0] lane_head [8];
  logic [7:0] slot_head [8];
  logic [7:0] lane_head_next [8];
  logic [7:0] slot_head_next [8];
  logic [2:0] head_slot [8];
  logic [7:0] match;
  logic [7:0] take;
  logic [7:0] take_beat;
  logic [7:0] psdu_end;
  logic [7:0] slot_pop;
  logic [7:0] slot_drop;

  logic [63:0] source_data [8];
  logic [7:0]  source_valid;
  logic [7:0]  source_last;
  logic [7:0]  source_empty;

  logic [7:0]  out_valid;
  logic [7:0]  out_last;
  logic [2:0]  out_slot [8];
  logic [7:0]  skid_valid;
  logic [7:0]  skid_last;
  logic [2:0]  skid_slot [8];
  logic [7:0]  port_take;
  logic [7:0]  out_load;
  logic [7:0]  skid_load;

  // pairing and transfer into the lane registers
  // lane_head[l] and slot_head[s] are zero while their queue is empty, so a set pair bit is a match.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      match[l] = 1'b0;
      source_data[l] = '0;
      source_valid[l] = 1'b0;
      source_last[l] = 1'b0;
      source_empty[l] = 1'b0;
      head_slot[l] = 3'd0;
      for (int s = 0; s < 8; s++) begin
        match[l] = match[l] | (lane_head[l][s] & slot_head[s][l]);
        source_data[l] = source_data[l] | ({64{lane_head[l][s]}} & stream_data[s]);
        source_valid[l] = source_valid[l] | (lane_head[l][s] & stream_valid[s]);
        source_last[l] = source_last[l] | (lane_head[l][s] & stream_last[s]);
        source_empty[l] = source_empty[l] | (lane_head[l][s] & stream_empty[s]);
        head_slot[l] = head_slot[l] | ({3{lane_head[l][s]}} & 3'(s));
      end

      // a zero-length PSDU is dropped here once the lane is drained, so its lane_done stands alone
      take[l] = match[l] && source_valid[l] && !skid_valid[l] && (!source_empty[l] || !out_valid[l]);
      take_beat[l] = take[l] && !source_empty[l];
      psdu_end[l] = take[l] && source_last[l];
    end
    for (int s = 0; s < 8; s++) begin
      stream_ready[s] = 1'b0;
      slot_pop[s] = 1'b0;
      for (int l = 0; l < 8; l++) begin
        stream_ready[s] = stream_ready[s] | (lane_head[l][s] & take[l]);
        slot_pop[s] = slot_pop[s] | (lane_head[l][s] & psdu_end[l]);
      end

      // only the lane at the head of the slot's queue can take from it
      slot_drop[s] = stream_ready[s] && stream_empty[s];
    end
  end

  // order queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 8; l++) begin
        lane_write[l] <= 3'd0;
        lane_read[l] <= 3'd0;
        lane_count[l] <= 4'd0;
        slot_write[l] <= 3'd0;
        slot_read[l] <= 3'd0;
        slot_count[l] <= 4'd0;
      end
    end else begin
      for (int l = 0; l < 8; l++) begin
        if (lane_map_valid && lane_map_lane == 3'(l)) begin
          lane_write[l] <= lane_write[l] + 3'd1;
        end
        if (psdu_end[l]) begin
          lane_read[l] <= lane_read[l] + 3'd1;
        end
        lane_count[l] <= lane_count[l] + 4'(lane_map_valid && lane_map_lane == 3'(l)) - 4'(psdu_end[l]);
        if (lane_map_valid && lane_map_slot == 3'(l)) begin
          slot_write[l] <= slot_write[l] + 3'd1;
        end
        if (slot_pop[l]) begin
          slot_read[l] <= slot_read[l] + 3'd1;
        end
        slot_count[l] <= slot_count[l] + 4'(lane_map_valid && lane_map_slot == 3'(l)) - 4'(slot_pop[l]);
      end
    end
  end

  // next queue heads
  // Both outcomes of a pop are decoded from the queue registers, and the late pop only picks one.
  // A map entry written in this cycle becomes the head when its queue is empty after the pop.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic       lane_push;
      logic       slot_push;
      logic [7:0] lane_second;
      logic [7:0] slot_second;
      logic [7:0] lane_kept;
      logic [7:0] lane_popped;
      logic [7:0] slot_kept;
      logic [7:0] slot_popped;

      lane_push = lane_map_valid && lane_map_lane == 3'(l);
      slot_push = lane_map_valid && lane_map_slot == 3'(l);
      lane_second = 8'd1 << lane_slots[l][lane_read[l] + 3'd1];
      slot_second = 8'd1 << slot_lanes[l][slot_read[l] + 3'd1];

      if (lane_count[l] == 4'd0) begin
        lane_kept = lane_push ? 8'd1 << lane_map_slot : 8'd0;
      end else begin
        lane_kept = lane_head[l];
      end
      if (lane_count[l] == 4'd1) begin
        lane_popped = lane_push ? 8'd1 << lane_map_slot : 8'd0;
      end else begin
        lane_popped = lane_second;
      end
      lane_head_next[l] = psdu_end[l] ? lane_popped : lane_kept;

      if (slot_count[l] == 4'd0) begin
        slot_kept = slot_push ? 8'd1 << lane_map_lane : 8'd0;
      end else begin
        slot_kept = slot_head[l];
      end
      if (slot_count[l] == 4'd1) begin
        slot_popped = slot_push ? 8'd1 << lane_map_lane : 8'd0;
      end else begin
        slot_popped = slot_second;
      end
      slot_head_next[l] = slot_pop[l] ? slot_popped : slot_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 8; l++) begin
        lane_head[l] <= 8'd0;
        slot_head[l] <= 8'd0;
      end
    end else begin
      for (int l = 0; l < 8; l++) begin
        lane_head[l] <= lane_head_next[l];
        slot_head[l] <= slot_head_next[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_map_valid) begin
      lane_slots[lane_map_lane][lane_write[lane_map_lane]] <= lane_map_slot;
      slot_lanes[lane_map_slot][slot_write[lane_map_slot]] <= lane_map_lane;
    end
  end

  // output and skid registers
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      port_take[l] = out_valid[l] && phy_lane_ready[l];
      out_load[l] = (!out_valid[l] || phy_lane_ready[l]) && (skid_valid[l] || take_beat[l]);
      skid_load[l] = out_valid[l] && !phy_lane_ready[l] && take_beat[l];
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic        out_clk;
    logic        skid_clk;
    logic [63:0] out_bits;
    logic [63:0] skid_bits;

    clock_gate u_out_gate (
      .clk        (clk),
      .enable     (out_load[l]),
      .test_enable(scan_en),
      .gated_clk  (out_clk)
    );

    clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (skid_load[l]),
      .test_enable(scan_en),
      .gated_clk  (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      out_bits <= skid_valid[l] ? skid_bits : source_data[l];
    end

    always_ff @(posedge skid_clk) begin
      skid_bits <= source_data[l];
    end

    assign phy_lane_data[64 * l +: 64] = out_bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 8'd0;
      out_last <= 8'd0;
      skid_valid <= 8'd0;
      lane_done <= 8'd0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        if (!out_valid[l] || phy_lane_ready[l]) begin
          out_valid[l] <= skid_valid[l] || take_beat[l];
          out_last[l] <= skid_valid[l] ? skid_last[l] : take_beat[l] && source_last[l];
          out_slot[l] <= skid_valid[l] ? skid_slot[l] : head_slot[l];
          skid_valid[l] <= 1'b0;
        end else if (take_beat[l]) begin
          skid_valid[l] <= 1'b1;
          skid_last[l] <= source_last[l];
          skid_slot[l] <= head_slot[l];
        end
        lane_done[l] <= (port_take[l] && out_last[l]) || (take[l] && source_empty[l]);
      end
    end
  end

  // PSDUs taken by the PHY, counted by slot
  // Short PSDUs of one slot can wait in several lanes' registers and be taken in one cycle, so this is a count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        logic [7:0] taken;
        logic [1:0] pair_count [4];
        logic [2:0] quad_count [2];

        // balanced adder tree, since phy_lane_ready arrives late in the cycle
        for (int l = 0; l < 8; l++) begin
          taken[l] = port_take[l] && out_last[l] && out_slot[l] == 3'(s);
        end
        for (int p = 0; p < 4; p++) begin
          pair_count[p] = 2'(taken[2 * p]) + 2'(taken[2 * p + 1]);
        end
        for (int q = 0; q < 2; q++) begin
          quad_count[q] = 3'(pair_count[2 * q]) + 3'(pair_count[2 * q + 1]);
        end
        slot_done[s] <= 4'(quad_count[0]) + 4'(quad_count[1]) + 4'(slot_drop[s]);
      end
    end
  end

  assign phy_lane_valid = out_valid;
  assign phy_lane_last = out_last;

endmodule
