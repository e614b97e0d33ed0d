// Induction proof that no slot's descriptor ring holds more than its 64 entries.
// The request intake and the descriptor queues are the RTL. The fit windows, the commit stage and the packers'
// subframe lists are modelled by the counts that the list check reads, and their inputs are free but for the
// assumptions below, each with the sentence of the specification or the interface description it rests on.
module descriptor_ring #(
  parameter int FIT_DEPTH = 12,
  parameter int LIST_DEPTH = 32
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            mac_req_valid,
  input  logic [63:0]     mac_req_data,
  input  logic [4:0]      cfg_max_mpdus,
  input  logic            cfg_single_eof,
  input  logic            cfg_landed,
  input  logic [7:0]      flush_request,

  input  logic [7:0]      commit_fire,
  input  logic            commit_keep,
  input  logic [7:0][4:0] commit_count,
  input  logic [7:0][5:0] list_taken,
  input  logic [7:0]      subframe_ready,

  input  logic            pass1_advance,
  input  logic            release_valid,
  input  logic [2:0]      release_slot,
  input  logic [2:0]      release_lane,
  input  logic [7:0]      lane_done,
  input  logic [7:0][3:0] slot_done,
  input  logic [7:0]      data_fault
);

  localparam int QUEUE_DEPTH = 32;
  localparam int RING_ENTRIES = 64;

  logic            mac_req_ready;
  logic            desc_valid;
  logic [7:0]      desc_slots;
  logic [13:0]     desc_length;
  logic [12:0]     desc_words;
  logic            desc_zero;
  logic [7:0]      queue_fault;
  logic [7:0][5:0] queue_tail;
  logic [7:0][5:0] queue_committed;
  logic [7:0][5:0] push_pending;
  logic [7:0][5:0] list_count;
  logic [7:0]      flush;
  logic [7:0]      slot_error;
  logic [7:0]      append;
  logic [7:0]      queue_full;
  logic [7:0]      subframe_valid;
  logic [7:0][13:0] subframe_length;

  request_intake #(
    .FIT_DEPTH  (FIT_DEPTH),
    .LIST_DEPTH (LIST_DEPTH)
  ) intake (
    .clk               (clk),
    .rst_n             (rst_n),
    .mac_req_valid     (mac_req_valid),
    .mac_req_ready     (mac_req_ready),
    .mac_req_data      (mac_req_data),
    .cfg_max_mpdus     (cfg_max_mpdus),
    .cfg_single_eof    (cfg_single_eof),
    .cfg_landed        (cfg_landed),
    .flush_request     (flush_request),
    .desc_valid        (desc_valid),
    .desc_slots        (desc_slots),
    .desc_length       (desc_length),
    .desc_words        (desc_words),
    .desc_zero         (desc_zero),
    .queue_fault       (queue_fault),
    .queue_tail        (queue_tail),
    .queue_committed   (queue_committed),
    .push_pending      (push_pending),
    .list_count        (list_count),
    .commit_fire       (commit_fire),
    .commit_keep       (commit_keep),
    .pass1_advance     (pass1_advance),
    .issue_valid       (),
    .issue_slot        (),
    .issue_lane        (),
    .issue_ru          (),
    .issue_mcs         (),
    .issue_nss         (),
    .issue_ampdu_exp   (),
    .issue_tail        (),
    .issue_max_mpdus   (),
    .issue_request     (),
    .issue_last        (),
    .issue_tag         (),
    .issue_txop        (),
    .issue_single_eof  (),
    .issue_error       (),
    .request_open      (),
    .open_request      (),
    .request_bad       (),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .release_lane      (release_lane),
    .lane_done         (lane_done),
    .slot_done         (slot_done),
    .data_fault        (data_fault),
    .flush             (flush),
    .slot_error        (slot_error),
    .error_cause_queue (),
    .error_cause_data  (),
    .error_count       (),
    .request_count     (),
    .malformed_count   (),
    .flush_pending     ()
  );

  descriptor_queue queues (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc_slots      (desc_slots),
    .desc_length     (desc_length),
    .desc_zero       (desc_zero),
    .slot_error      (slot_error),
    .flush           (flush),
    .queue_full      (queue_full),
    .queue_committed (queue_committed),
    .queue_fault     (queue_fault),
    .queue_tail      (queue_tail),
    .append          (append),
    .list_count      (list_count),
    .push_pending    (push_pending),
    .subframe_valid  (subframe_valid),
    .subframe_length (subframe_length),
    .subframe_ready  (subframe_ready)
  );

  // Port beats
  logic       take_beat;
  logic [1:0] take_kind;
  logic       head_taken;

  assign take_beat = mac_req_valid && mac_req_ready;
  assign take_kind = mac_req_data[63:62];
  assign head_taken = take_beat && take_kind == 2'b01;

  // Port buffer contents
  // A HEAD, DESC or reserved beat taken while USERS beats are due ends the request in progress as malformed, so that
  // request never commits a pick. Such requests are counted from the beats due before each buffered beat.
  logic [3:0]      buffered_heads;
  logic [7:0][3:0] buffered_descs;
  logic [2:0]      due;
  logic [3:0]      cut_short;

  always_comb begin
    buffered_heads = '0;
    buffered_descs = '0;
    due = intake.in_request ? 3'((4'(intake.users_left) + 4'd1) >> 1) : 3'd0;
    cut_short = '0;
    for (int i = 0; i < 4; i++) begin
      logic [63:0] entry;
      entry = intake.buffer[2'(intake.buffer_read + 2'(i))];
      if (3'(i) < intake.buffer_count) begin
        buffered_heads = buffered_heads + 4'(entry[63:62] == 2'b01);
        for (int u = 0; u < 8; u++) begin
          buffered_descs[u] = buffered_descs[u] + 4'(entry[63:62] == 2'b00 && entry[34:32] == 3'(u));
        end
        if (entry[63:62] == 2'b10) begin
          due = due - 3'(due != 3'd0);
        end else begin
          cut_short = cut_short + 4'(due != 3'd0);
          due = entry[63:62] == 2'b01 ? 3'((4'(entry[53:51]) + 4'd1) >> 1) : 3'd0;
        end
      end
    end
    port_count : assert (intake.buffer_count <= 3'd4 && !(mac_req_ready && intake.buffer_count == 3'd4)
                         && intake.buffer_write == intake.buffer_read + 2'(intake.buffer_count));
    port_heads : assert (buffered_heads == 4'(intake.headers_buffered));
    port_due : assert (due == intake.beats_due && (!intake.in_request || intake.users_left != 3'd0)
                       && cut_short <= 4'(intake.headers_buffered) + 4'(intake.in_request));
  end

  for (genvar u = 0; u < 8; u++) begin : g_port
    always_comb begin
      port_descs : assert (buffered_descs[u] == 4'(intake.desc_buffered[u]));
    end
  end

  // Port beats of this cycle
  logic [7:0] desc_now;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      desc_now[u] = take_beat && take_kind == 2'b00 && mac_req_data[34:32] == 3'(u);
    end
  end

  // Per slot model of the fit window, the commit stage and the packer's subframe list
  logic [7:0] push;
  logic [7:0] kept;

  for (genvar u = 0; u < 8; u++) begin : g_slot
    logic       clear;
    logic [6:0] held;
    logic [5:0] committed;
    logic [6:0] visible;
    logic [6:0] in_list;
    logic [6:0] occupancy;
    logic [6:0] queued;
    logic [4:0] taken;

    assign clear = !rst_n || flush[u];
    assign push[u] = subframe_valid[u] && subframe_ready[u];
    assign kept[u] = commit_fire[u] && commit_keep;
    assign taken = kept[u] ? commit_count[u] : 5'd0;

    // Uncommitted descriptors and commits of the slot
    // "Each slot queues up to 32 descriptors whose pick has not committed yet."
    // "The queue's full flag is registered, so a place that a commit frees can be taken from the cycle after the
    // commit."
    always_ff @(posedge clk) begin
      if (clear) begin
        held <= '0;
        committed <= '0;
      end else begin
        held <= held + 7'(append[u]) - 7'(taken);
        committed <= committed + 6'(taken);
      end
    end

    assign queue_full[u] = held == 7'(QUEUE_DEPTH);
    assign queue_committed[u] = committed;

    // Descriptors that the picks still to commit may take, as of the last header taken at the port
    // "The flush waits until no PPDU in flight uses the slot, then empties its queue, window, ring and packer", so
    // after a flush only the descriptors still in the port buffer are left to them.
    assign queued = 7'(6'(queue_tail[u] - committed)) + 7'(intake.desc_buffered[u]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        visible <= '0;
      end else if (flush[u]) begin
        visible <= 7'(intake.desc_buffered[u]);
      end else if (head_taken) begin
        visible <= queued - 7'(taken);
      end else begin
        visible <= visible - 7'(taken);
      end
    end

    // Commits
    always_comb begin
      if (kept[u]) begin
        // "each pick commits at most FIT_DEPTH entries"
        assume (commit_count[u] <= 5'(FIT_DEPTH));

        // "The pick k is the largest j for which all of these hold: entry j is in the window"
        assume (7'(commit_count[u]) <= held);

        // "The picks of taken requests can commit only descriptors that were taken before their headers"
        assume (7'(commit_count[u]) <= visible);

        // pending: "Users on the slot of requests that were decoded whole and found good, whose pick has not
        // committed", and "a commit moves at most FIT_DEPTH entries from queued to unpushed and removes one pick"
        assume (intake.picks_pending[u] != 4'd0);
      end
    end

    // Subframe list
    // "Committed lengths are read back into a two-word push buffer of the slot, which hands them to the packer."
    // in_use: "Entries that the subframe list still holds". A flush empties it "including the packer's subframe
    // list", and on a core reset "Queues, windows, rings, packers, reports and counters are cleared".
    always_ff @(posedge clk) begin
      if (clear) begin
        in_list <= '0;
      end else begin
        in_list <= in_list + 7'(push[u]) - 7'(list_taken[u]);
      end
    end

    always_comb begin
      assume (7'(list_taken[u]) <= in_list + 7'(push[u]));
    end

    assign list_count[u] = 6'(in_list);

    // Ring occupancy, the entries written and not yet handed to the packer, so the ring's unread entries and those
    // in the push buffer
    always_ff @(posedge clk) begin
      if (clear) begin
        occupancy <= '0;
      end else begin
        occupancy <= occupancy + 7'(append[u]) - 7'(push[u]);
      end
    end

    // Terms of the list check
    logic [9:0] pending;
    logic [9:0] effective;
    logic [9:0] in_use;
    logic [9:0] load;
    logic [9:0] demand;
    logic [9:0] claim;
    logic [9:0] claim_now;
    logic       fits_now;

    assign pending = 10'(intake.picks_pending[u]) + 10'(intake.headers_buffered) + 10'(intake.in_request);
    assign effective = pending - 10'(cut_short);
    assign in_use = 10'(in_list) + 10'(push_pending[u]);
    assign load = in_use + 10'(queued);
    assign demand = (10'(visible) < 10'(FIT_DEPTH) * effective) ? 10'(visible) : 10'(FIT_DEPTH) * effective;
    assign claim = (10'(queued) < 10'(FIT_DEPTH) * (pending + 10'd1)) ? 10'(queued) : 10'(FIT_DEPTH) * (pending + 10'd1);

    // with the beat taken now
    assign claim_now = (10'(queued) + 10'(desc_now[u]) < 10'(FIT_DEPTH) * (pending + 10'd1 + 10'(head_taken)))
                       ? 10'(queued) + 10'(desc_now[u]) : 10'(FIT_DEPTH) * (pending + 10'd1 + 10'(head_taken));
    assign fits_now = in_use + claim_now <= 10'(LIST_DEPTH);

    // Values of the cycle before
    logic [9:0] in_use_before;
    logic [9:0] queued_before;
    logic [9:0] pending_before;
    logic [9:0] effective_before;
    logic       checked_before;
    logic [9:0] load_before;
    logic [4:0] taken_before;
    logic       kept_before;
    logic       fits_before;

    always_ff @(posedge clk) begin
      in_use_before <= in_use;
      queued_before <= 10'(queued);
      pending_before <= pending;
      effective_before <= effective;
      checked_before <= head_taken && intake.beats_due == 3'd0;
      load_before <= load;
      taken_before <= taken;
      kept_before <= kept[u];
      fits_before <= fits_now;
    end

    always_comb begin
      // Bound of the ring
      ring_bound : assert (occupancy <= 7'(RING_ENTRIES));
      ring_pointers : assert (6'(occupancy) == queues.tail[u] - queues.pushed[u]);
      ring_split : assert (occupancy == held + 7'(push_pending[u]));
      held_bound : assert (held <= 7'(QUEUE_DEPTH) && 6'(held) == queues.tail[u] - committed);

      // The list never holds less room than the picks still to commit may claim
      list_bound : assert (in_use + demand <= 10'(LIST_DEPTH));

      // While USERS beats are due, no descriptor has come since the header
      visible_cover : assert (intake.beats_due == 3'd0 || 10'(queued) <= 10'(visible));

      // At a request boundary with the port ready, a header would find its room
      admission : assert (!(mac_req_ready && intake.beats_due == 3'd0) || in_use + claim <= 10'(LIST_DEPTH));
      ready_room : assert (!(mac_req_ready && intake.beats_due == 3'd0) || fits_before);
      room : assert (!intake.list_room || fits_now);

      // Nothing but a beat taken at the port raises the terms
      use_step : assert (in_use <= in_use_before + 10'(taken_before));
      queue_step : assert (10'(queued) + 10'(taken_before) <= queued_before + 10'(intake.desc_before[u]));
      pick_step : assert (pending + 10'(kept_before) <= pending_before + 10'(intake.head_before)
                          && taken_before <= (kept_before ? 5'(FIT_DEPTH) : 5'd0));
      effective_step : assert (effective + 10'(kept_before) <= effective_before + 10'(checked_before));
    end

    // The check's registered terms
    for (genvar j = 0; j < 3; j++) begin : g_term
      always_comb begin
        queue_term : assert (!intake.queue_fits[u][j] || load_before + 10'(j) <= 10'(LIST_DEPTH));
        pick_term : assert (!intake.picks_fit[u][j]
                            || in_use_before + 10'(FIT_DEPTH) * (pending_before + 10'd1 + 10'(j)) <= 10'(LIST_DEPTH));
      end
    end
  end

endmodule
