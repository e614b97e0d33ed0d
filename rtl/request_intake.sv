// Request intake of the MAC request port.
// Beats are buffered and decoded in port order. Descriptors go to the descriptor queues, and user fields go to an
// issue queue with the slot's queue tail at that point, which bounds the entries their pick may see. A user issues to
// pass 1 as soon as its slot and lane have credit, possibly before its request has closed, so the request verdict is
// exported to the commit stage. The port admits a header only when credits and subframe-list room are reserved for it
// and the users ahead leave it time to be reported, and takes the USERS beats that a header announces with nothing but
// buffer room. Slot error state, counters and flushes are kept here too.
module request_intake #(
  parameter int FIT_DEPTH = 16,
  parameter int LIST_DEPTH = 32
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            mac_req_valid,
  output logic            mac_req_ready,
  input  logic [63:0]     mac_req_data,

  input  logic [4:0]      cfg_max_mpdus,
  input  logic            cfg_single_eof,
  input  logic            cfg_landed,
  input  logic [7:0]      flush_request,

  output logic            desc_valid,
  output logic [7:0]      desc_slots,
  output logic [13:0]     desc_length,
  output logic [12:0]     desc_words,
  output logic            desc_zero,
  input  logic [7:0]      queue_fault,
  input  logic [7:0][5:0] queue_tail,
  input  logic [7:0][5:0] queue_committed,
  input  logic [7:0][5:0] push_pending,
  input  logic [7:0][5:0] list_count,
  input  logic [7:0]      commit_fire,
  input  logic            commit_keep,

  input  logic            pass1_advance,
  output logic            issue_valid,
  output logic [2:0]      issue_slot,
  output logic [2:0]      issue_lane,
  output logic [3:0]      issue_ru,
  output logic [3:0]      issue_mcs,
  output logic [1:0]      issue_nss,
  output logic [2:0]      issue_ampdu_exp,
  output logic [5:0]      issue_tail,
  output logic [4:0]      issue_max_mpdus,
  output logic [4:0]      issue_request,
  output logic            issue_last,
  output logic [7:0]      issue_tag,
  output logic [8:0]      issue_txop,
  output logic            issue_single_eof,
  output logic            issue_error,

  output logic            request_open,
  output logic [4:0]      open_request,
  output logic [31:0]     request_bad,

  input  logic            release_valid,
  input  logic [2:0]      release_slot,
  input  logic [2:0]      release_lane,
  input  logic [7:0]      lane_done,
  input  logic [7:0][3:0] slot_done,
  input  logic [7:0]      data_fault,

  output logic [7:0]      flush,
  output logic [7:0]      slot_error,
  output logic [7:0]      error_cause_queue,
  output logic [7:0]      error_cause_data,
  output logic [15:0]     error_count,
  output logic [31:0]     request_count,
  output logic [15:0]     malformed_count,
  output logic [7:0]      flush_pending
);

  localparam int BUFFER_DEPTH = 4;
  localparam int ISSUE_DEPTH = 8;
  localparam logic [1:0] KIND_DESC = 2'b00;
  localparam logic [1:0] KIND_HEAD = 2'b01;
  localparam logic [1:0] KIND_USERS = 2'b10;

  typedef struct packed {
    logic [2:0] slot;
    logic [2:0] lane;
    logic [3:0] ru;
    logic [3:0] mcs;
    logic [1:0] nss;
    logic [2:0] ampdu_exp;
    logic [5:0] tail;
    logic [4:0] request;
    logic       last;
    logic [7:0] tag;
    logic [8:0] txop;
    logic [4:0] max_mpdus;
    logic       single_eof;
    logic       error;
  } user_t;

  // Port buffer
  logic [BUFFER_DEPTH-1:0][63:0] buffer;
  logic [BUFFER_DEPTH-1:0][4:0]  buffer_max_mpdus;
  logic [BUFFER_DEPTH-1:0]       buffer_single_eof;
  logic [1:0]                    buffer_write;
  logic [1:0]                    buffer_read;
  logic [2:0]                    buffer_count;
  logic [2:0]                    buffer_count_next;
  logic                          take_beat;
  logic                          pop_beat;
  logic [63:0]                   beat;
  logic [1:0]                    kind;

  assign take_beat = mac_req_valid && mac_req_ready;
  assign beat = buffer[buffer_read];
  assign kind = beat[63:62];
  assign buffer_count_next = buffer_count + 3'(take_beat) - 3'(pop_beat);

  // The configuration in force when a header is taken at the port is the one its PPDU uses
  always_ff @(posedge clk) begin
    if (take_beat) begin
      buffer[buffer_write] <= mac_req_data;
      buffer_max_mpdus[buffer_write] <= cfg_max_mpdus;
      buffer_single_eof[buffer_write] <= cfg_single_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      buffer_write <= buffer_write + 2'(take_beat);
      buffer_read <= buffer_read + 2'(pop_beat);
      buffer_count <= buffer_count_next;
    end
  end

  // Issue queue
  user_t [ISSUE_DEPTH-1:0] issue_queue;
  logic [2:0]              issue_write;
  logic [2:0]              issue_read;
  logic [3:0]              issue_count;
  logic                    issue_room;
  user_t                   user_first;
  user_t                   user_second;
  logic                    write_first;
  logic                    write_second;
  logic                    pop_user;

  assign issue_room = issue_count <= 4'(ISSUE_DEPTH - 2);
  assign pop_beat = buffer_count != 3'd0 && (kind == KIND_DESC || kind == 2'b11 || issue_room);

  // Request decode
  logic        in_request;
  logic [2:0]  users_left;
  logic [4:0]  request_seq;
  logic        request_malformed;
  logic [7:0]  slot_mask;
  logic [7:0]  lane_mask;
  logic [7:0]  request_tag;
  logic [8:0]  request_txop;
  logic [4:0]  request_max_mpdus;
  logic        request_single_eof;

  logic [19:0] field_first;
  logic [19:0] field_second;
  logic        second_present;
  logic        first_bad;
  logic        second_bad;
  logic [4:0]  max_mpdus_resolved;
  logic [4:0]  beat_max_mpdus;
  logic        beat_single_eof;

  function automatic logic field_illegal(input logic [3:0] mcs, input logic ldpc);
    return mcs > 4'd13 || !ldpc;
  endfunction

  assign field_first = beat[19:0];
  assign field_second = beat[43:24];
  assign second_present = kind == KIND_USERS && users_left >= 3'd2;
  assign beat_max_mpdus = buffer_max_mpdus[buffer_read];
  assign beat_single_eof = buffer_single_eof[buffer_read];
  assign max_mpdus_resolved = (beat_max_mpdus == 5'd0 || beat_max_mpdus > 5'(FIT_DEPTH)) ? 5'(FIT_DEPTH) : beat_max_mpdus;

  always_comb begin
    if (kind == KIND_HEAD) begin
      first_bad = field_illegal(field_first[13:10], field_first[16]) || beat[50:42] < 9'd2;
    end else begin
      first_bad = field_illegal(field_first[13:10], field_first[16]) || slot_mask[field_first[2:0]] || lane_mask[field_first[5:3]];
    end
    second_bad = field_illegal(field_second[13:10], field_second[16]) || slot_mask[field_second[2:0]] || lane_mask[field_second[5:3]]
                 || field_second[2:0] == field_first[2:0] || field_second[5:3] == field_first[5:3];
  end

  logic        close_old;
  logic        close_old_bad;
  logic        open_new;
  logic        close_new;
  logic        close_new_bad;
  logic        stray_beat;
  logic [4:0]  next_seq;

  assign next_seq = request_seq + 5'd1;

  always_comb begin
    close_old = 1'b0;
    close_old_bad = 1'b0;
    open_new = 1'b0;
    close_new = 1'b0;
    close_new_bad = 1'b0;
    stray_beat = 1'b0;
    write_first = 1'b0;
    write_second = 1'b0;
    if (pop_beat) begin
      case (kind)
        KIND_HEAD: begin
          close_old = in_request;
          close_old_bad = in_request;
          open_new = 1'b1;
          write_first = 1'b1;
          close_new = beat[53:51] == 3'd0;
          close_new_bad = first_bad;
        end
        KIND_USERS: begin
          if (in_request) begin
            write_first = 1'b1;
            write_second = second_present;
            close_old = users_left <= 3'd2;
            close_old_bad = request_malformed || first_bad || (second_present && second_bad);
          end else begin
            stray_beat = 1'b1;
          end
        end
        KIND_DESC: begin
          close_old = in_request;
          close_old_bad = in_request;
        end
        default: begin
          stray_beat = 1'b1;
          close_old = in_request;
          close_old_bad = in_request;
        end
      endcase
    end
  end

  // User fields with the queue tail of their slot
  always_comb begin
    user_first.slot = field_first[2:0];
    user_first.lane = field_first[5:3];
    user_first.ru = field_first[9:6];
    user_first.mcs = field_first[13:10];
    user_first.nss = field_first[15:14];
    user_first.ampdu_exp = field_first[19:17];
    user_first.tail = queue_tail[field_first[2:0]];
    user_first.request = kind == KIND_HEAD ? next_seq : request_seq;
    user_first.last = kind == KIND_HEAD ? beat[53:51] == 3'd0 : users_left == 3'd1;
    user_first.tag = kind == KIND_HEAD ? beat[61:54] : request_tag;
    user_first.txop = kind == KIND_HEAD ? beat[50:42] : request_txop;
    user_first.max_mpdus = kind == KIND_HEAD ? max_mpdus_resolved : request_max_mpdus;
    user_first.single_eof = kind == KIND_HEAD ? beat_single_eof : request_single_eof;
    user_first.error = slot_error[field_first[2:0]] || queue_fault[field_first[2:0]];

    user_second = user_first;
    user_second.slot = field_second[2:0];
    user_second.lane = field_second[5:3];
    user_second.ru = field_second[9:6];
    user_second.mcs = field_second[13:10];
    user_second.nss = field_second[15:14];
    user_second.ampdu_exp = field_second[19:17];
    user_second.tail = queue_tail[field_second[2:0]];
    user_second.last = users_left == 3'd2;
    user_second.error = slot_error[field_second[2:0]] || queue_fault[field_second[2:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_request <= 1'b0;
      users_left <= '0;
      request_seq <= '0;
      request_malformed <= 1'b0;
      slot_mask <= '0;
      lane_mask <= '0;
      request_bad <= '0;
    end else begin
      if (close_old) begin
        in_request <= 1'b0;
        request_bad[request_seq] <= close_old_bad;
      end
      if (write_first && kind == KIND_USERS) begin
        users_left <= users_left - (second_present ? 3'd2 : 3'd1);
        request_malformed <= close_old_bad;
        slot_mask <= slot_mask | (8'd1 << field_first[2:0]) | (second_present ? (8'd1 << field_second[2:0]) : 8'd0);
        lane_mask <= lane_mask | (8'd1 << field_first[5:3]) | (second_present ? (8'd1 << field_second[5:3]) : 8'd0);
      end
      if (open_new) begin
        in_request <= !close_new;
        users_left <= beat[53:51];
        request_seq <= next_seq;
        request_malformed <= first_bad;
        slot_mask <= 8'd1 << field_first[2:0];
        lane_mask <= 8'd1 << field_first[5:3];
        request_bad[next_seq] <= close_new && close_new_bad;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_new) begin
      request_tag <= beat[61:54];
      request_txop <= beat[50:42];
      request_max_mpdus <= max_mpdus_resolved;
      request_single_eof <= beat_single_eof;
    end
  end

  assign request_open = in_request;
  assign open_request = request_seq;

  // Descriptor output
  // The slot is decoded before the register, so that the queues accept from registered bits alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= pop_beat && kind == KIND_DESC;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_beat && kind == KIND_DESC) begin
      desc_slots <= 8'd1 << beat[34:32];
      desc_length <= beat[13:0];
      desc_words <= 13'(beat[13:2]) + 13'(beat[1:0] != 2'd0) + 13'd1;
      desc_zero <= beat[13:0] == 14'd0;
    end
  end

  // Issue queue writes and reads
  always_ff @(posedge clk) begin
    if (write_first) begin
      issue_queue[issue_write] <= user_first;
    end
    if (write_second) begin
      issue_queue[issue_write + 3'd1] <= user_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_write <= '0;
      issue_read <= '0;
      issue_count <= '0;
    end else begin
      issue_write <= issue_write + 3'(write_first) + 3'(write_second);
      issue_read <= issue_read + 3'(pop_user);
      issue_count <= issue_count + 4'(write_first) + 4'(write_second) - 4'(pop_user);
    end
  end

  // Issue check
  user_t      head_user;
  logic       head_dropped;
  logic       can_issue;
  logic       drop_user;

  assign head_user = issue_queue[issue_read];
  assign head_dropped = !(in_request && request_seq == head_user.request) && request_bad[head_user.request];
  assign can_issue = issue_count != 4'd0 && !head_dropped && pass1_advance;
  assign drop_user = issue_count != 4'd0 && head_dropped;
  assign pop_user = can_issue || drop_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (pass1_advance) begin
      issue_valid <= can_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (can_issue) begin
      issue_slot <= head_user.slot;
      issue_lane <= head_user.lane;
      issue_ru <= head_user.ru;
      issue_mcs <= head_user.mcs;
      issue_nss <= head_user.nss;
      issue_ampdu_exp <= head_user.ampdu_exp;
      issue_tail <= head_user.tail;
      issue_max_mpdus <= head_user.max_mpdus;
      issue_request <= head_user.request;
      issue_last <= head_user.last;
      issue_tag <= head_user.tag;
      issue_txop <= head_user.txop;
      issue_single_eof <= head_user.single_eof;
      issue_error <= head_user.error || error_cause_data[head_user.slot];
    end
  end

  // Credits of slots and lanes
  // A user takes both credits when its field is decoded and returns them when the PHY has taken the last beat of its
  // PSDU, or when its request is dropped. The packer's PPDU queue and the crossbar's order queues hold CREDITS entries.
  // Users of a request that a header ends as malformed hold their credit until they are dropped, so a count can pass
  // CREDITS for a while. The counters have a spare bit for that.
  localparam int CREDITS = 8;

  logic [7:0][4:0] slot_credit;
  logic [7:0][4:0] lane_credit;
  logic [7:0][4:0] slot_credit_next;
  logic [7:0][4:0] lane_credit_next;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      slot_credit_next[u] = slot_credit[u]
                            + 5'(write_first && user_first.slot == 3'(u))
                            + 5'(write_second && user_second.slot == 3'(u))
                            - 5'(slot_done[u])
                            - 5'(drop_user && head_user.slot == 3'(u))
                            - 5'(release_valid && release_slot == 3'(u));
      lane_credit_next[u] = lane_credit[u]
                            + 5'(write_first && user_first.lane == 3'(u))
                            + 5'(write_second && user_second.lane == 3'(u))
                            - 5'(lane_done[u])
                            - 5'(drop_user && head_user.lane == 3'(u))
                            - 5'(release_valid && release_lane == 3'(u));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_credit <= '0;
      lane_credit <= '0;
    end else begin
      slot_credit <= slot_credit_next;
      lane_credit <= lane_credit_next;
    end
  end

  // Beats taken at the port
  // Both admission checks are precomputed a cycle ahead from registered counts, which keeps their adders away from
  // mac_req_ready. The counts never understate the demand, and between a count and the next header only a beat taken
  // at the port can raise it (a decoded user takes over its request's claim, and a commit moves at most FIT_DEPTH
  // entries and one pick). The header or descriptor taken in the cycle of the count and the one taken now are
  // therefore added at the end.
  logic       head_taken;
  logic [7:0] desc_taken;
  logic       head_before;
  logic [7:0] desc_before;

  assign head_taken = take_beat && mac_req_data[63:62] == KIND_HEAD;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      desc_taken[u] = take_beat && mac_req_data[63:62] == KIND_DESC && mac_req_data[34:32] == 3'(u);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_before <= 1'b0;
      desc_before <= '0;
    end else begin
      head_before <= head_taken;
      desc_before <= desc_taken;
    end
  end

  // Requests not yet decoded whole
  logic [2:0] headers_buffered;
  logic [3:0] requests_undecoded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headers_buffered <= '0;
    end else begin
      headers_buffered <= headers_buffered + 3'(head_taken) - 3'(pop_beat && kind == KIND_HEAD);
    end
  end

  assign requests_undecoded = 4'(headers_buffered) + 4'(in_request);

  // Credit check
  // A header is taken only when every slot and lane still has a credit for it and for each request ahead of it that
  // has not been decoded whole, so a taken request never waits for a credit.
  logic [7:0][2:0] slot_fits;
  logic [7:0][2:0] lane_fits;
  logic            credit_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_fits <= '0;
      lane_fits <= '0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        for (int j = 0; j < 3; j++) begin
          slot_fits[u][j] <= (6'(slot_credit[u]) + 6'(requests_undecoded) + 6'(j) < 6'(CREDITS));
          lane_fits[u][j] <= (6'(lane_credit[u]) + 6'(requests_undecoded) + 6'(j) < 6'(CREDITS));
        end
      end
    end
  end

  // Both outcomes are formed from registered counts, and the header taken now only picks one, so that the port's
  // data reaches mac_req_ready through a few gates.
  logic [1:0] credit_room_if;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      credit_room_if[h] = 1'b1;
      for (int u = 0; u < 8; u++) begin
        credit_room_if[h] = credit_room_if[h] && slot_fits[u][2'(head_before) + 2'(h)]
                            && lane_fits[u][2'(head_before) + 2'(h)];
      end
    end
  end

  assign credit_room = head_taken ? credit_room_if[1] : credit_room_if[0];

  // Subframe-list check
  // A slot's demand is bounded by its uncommitted descriptors, counting those still in the port buffer, and by
  // FIT_DEPTH for each pick still to commit there. Those picks are the users of good requests on the slot, one for
  // every request not yet decoded whole, and one for the header being admitted.
  localparam int PICKS_MAX = LIST_DEPTH / FIT_DEPTH;

  logic [7:0][2:0] desc_buffered;
  logic [7:0][3:0] picks_pending;
  logic [7:0]      closing_slots;
  logic [7:0][2:0] queue_fits;
  logic [7:0][2:0] picks_fit;
  logic [7:0]      slot_room;
  logic            list_room;

  always_comb begin
    closing_slots = '0;
    if (close_new && !close_new_bad) begin
      closing_slots = 8'd1 << field_first[2:0];
    end
    if (kind == KIND_USERS && close_old && !close_old_bad) begin
      closing_slots = slot_mask | (8'd1 << field_first[2:0]) | (second_present ? (8'd1 << field_second[2:0]) : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (!rst_n) begin
        desc_buffered[u] <= '0;
        picks_pending[u] <= '0;
      end else begin
        desc_buffered[u] <= desc_buffered[u] + 3'(desc_taken[u]) - 3'(pop_beat && kind == KIND_DESC && beat[34:32] == 3'(u));
        picks_pending[u] <= picks_pending[u] + 4'(closing_slots[u]) - 4'(commit_fire[u] && commit_keep);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_fits <= '0;
      picks_fit <= '0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        logic [6:0] in_use;
        logic [6:0] load;
        logic [5:0] picks;
        logic [5:0] cap;
        in_use = 7'(list_count[u]) + 7'(push_pending[u]);
        load = in_use + 7'(6'(queue_tail[u] - queue_committed[u])) + 7'(desc_buffered[u]);
        picks = 6'(picks_pending[u]) + 6'(requests_undecoded) + 6'd1;

        // whole picks that fit above the entries in use
        cap = '0;
        for (int n = 1; n <= PICKS_MAX; n++) begin
          cap = cap + 6'(in_use <= 7'(LIST_DEPTH - FIT_DEPTH * n));
        end

        for (int j = 0; j < 3; j++) begin
          queue_fits[u][j] <= (load <= 7'(LIST_DEPTH - j));
          picks_fit[u][j] <= (picks + 6'(j) <= cap);
        end
      end
    end
  end

  // As for the credits, every outcome of the beat taken now is formed ahead. A beat is a header, a descriptor for one
  // slot or neither, so the room with a descriptor for slot s is the room of the other slots without one.
  logic [1:0][7:0] slot_room_if;
  logic [7:0]      desc_room_if;
  logic [1:0]      list_room_if;
  logic            desc_now;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      slot_room_if[0][u] = queue_fits[u][2'(desc_before[u])] || picks_fit[u][2'(head_before)];
      slot_room_if[1][u] = queue_fits[u][2'(desc_before[u]) + 2'd1] || picks_fit[u][2'(head_before)];
      slot_room[u] = queue_fits[u][2'(desc_before[u])] || picks_fit[u][2'(head_before) + 2'd1];
    end
    for (int s = 0; s < 8; s++) begin
      desc_room_if[s] = slot_room_if[1][s];
      for (int u = 0; u < 8; u++) begin
        if (u != s) begin
          desc_room_if[s] = desc_room_if[s] && slot_room_if[0][u];
        end
      end
    end
  end

  assign list_room_if[0] = &slot_room_if[0];
  assign list_room_if[1] = &slot_room;
  assign desc_now = desc_taken != 8'd0;
  assign list_room = head_taken ? list_room_if[1] : desc_now ? desc_room_if[mac_req_data[34:32]] : list_room_if[0];

  // Beats due at the port
  // The USERS beats that a taken header announces pass with buffer room alone, so a request never stalls halfway.
  logic [2:0] beats_due;
  logic [2:0] beats_due_next;

  always_comb begin
    beats_due_next = beats_due;
    if (take_beat) begin
      case (mac_req_data[63:62])
        KIND_HEAD: beats_due_next = 3'((4'(mac_req_data[53:51]) + 4'd1) >> 1);
        KIND_USERS: beats_due_next = beats_due - 3'(beats_due != 3'd0);
        default: beats_due_next = 3'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_due <= '0;
    end else begin
      beats_due <= beats_due_next;
    end
  end

  // Report backlog check
  // Pass 1 and the report take one user a cycle and the port brings up to 1.6, so users queue ahead of both. We keep
  // bounds, counted down, on the edge at which each user field taken so far enters the window stages, and on the
  // last report beat. A field enters one edge after the field ahead, six edges after it was taken at the earliest, and
  // never before its slot allows: two edges behind the slot's last pick and eight behind the one before that, or six
  // behind a pick that will be dropped. So each slot keeps the edge its next pick may enter and the edge of its last
  // pick plus eight. A pick held at the entry holds the front stages with it, so a field keeps the gap of up to four
  // edges that it would have had to the field ahead with no pick held (even_left counts that schedule). A header is
  // taken at a boundary only while an unseen eight-user request would still be reported within LATENCY edges
  // whatever its slots.
  localparam int LATENCY = 40;
  localparam int ENTRY_EDGES = 6;
  localparam int REPORT_EDGES = 15;
  localparam int USERS_MAX = 8;
  localparam int ENTRY_ROOM = LATENCY - REPORT_EDGES - 2 * USERS_MAX + 1;
  localparam int SLOT_ROOM = ENTRY_ROOM + 2;
  localparam int THIRD_ROOM = ENTRY_ROOM + 2;
  localparam int DROP_ROOM = ENTRY_ROOM - 4;
  localparam int REPORT_ROOM = LATENCY - USERS_MAX + 2;

  function automatic logic field_bad(input logic [19:0] field);
    return field_illegal(field[13:10], field[16]);
  endfunction

  // Request state at the port, from the beats as they are taken
  logic [2:0] fields_due;
  logic [3:0] port_users;
  logic [7:0] port_slots;
  logic [7:0] port_lanes;
  logic       port_bad;
  logic       users_taken;
  logic       users_two;
  logic [2:0] users_slot_first;
  logic [2:0] users_slot_second;
  logic       users_bad;
  logic       head_bad;
  logic       cut_taken;
  logic       bad_now;

  assign users_taken = take_beat && mac_req_data[63:62] == KIND_USERS && fields_due != 3'd0;
  assign users_two = fields_due >= 3'd2;
  assign users_slot_first = mac_req_data[2:0];
  assign users_slot_second = mac_req_data[26:24];
  assign cut_taken = take_beat && mac_req_data[63:62] != KIND_USERS && fields_due != 3'd0;
  assign head_bad = field_bad(mac_req_data[19:0]) || mac_req_data[50:42] < 9'd2;

  always_comb begin
    users_bad = field_bad(mac_req_data[19:0]) || port_slots[users_slot_first] || port_lanes[mac_req_data[5:3]];
    if (users_two) begin
      users_bad = users_bad || field_bad(mac_req_data[43:24]) || port_slots[users_slot_second]
                  || port_lanes[mac_req_data[29:27]] || users_slot_second == users_slot_first
                  || mac_req_data[29:27] == mac_req_data[5:3];
    end
  end

  assign bad_now = cut_taken || (users_taken && users_bad);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fields_due <= '0;
      port_users <= 4'd1;
      port_slots <= '0;
      port_lanes <= '0;
      port_bad <= 1'b0;
    end else if (head_taken) begin
      fields_due <= mac_req_data[53:51];
      port_users <= 4'(mac_req_data[53:51]) + 4'd1;
      port_slots <= 8'd1 << mac_req_data[2:0];
      port_lanes <= 8'd1 << mac_req_data[5:3];
      port_bad <= head_bad;
    end else if (users_taken) begin
      fields_due <= fields_due - (users_two ? 3'd2 : 3'd1);
      port_slots <= port_slots | (8'd1 << users_slot_first) | (users_two ? (8'd1 << users_slot_second) : 8'd0);
      port_lanes <= port_lanes | (8'd1 << mac_req_data[5:3]) | (users_two ? (8'd1 << mac_req_data[29:27]) : 8'd0);
      port_bad <= port_bad || users_bad;
    end else if (take_beat) begin
      fields_due <= '0;
      port_bad <= port_bad || cut_taken;
    end
  end

  // The beat taken at the last edge, as the bounds need it. A request found bad clears the hand-over of its slots.
  logic [1:0] beat_fields;
  logic [2:0] beat_slot_first;
  logic [2:0] beat_slot_second;
  logic [2:0] beat_left_first;
  logic [2:0] beat_left_second;
  logic [3:0] beat_users;
  logic       beat_head;
  logic       beat_bad;
  logic [7:0] beat_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_fields <= '0;
      beat_head <= 1'b0;
      beat_clear <= '0;
    end else begin
      beat_fields <= head_taken ? 2'd1 : users_taken ? (users_two ? 2'd2 : 2'd1) : 2'd0;
      beat_head <= head_taken;
      beat_clear <= (cut_taken || (users_taken && (port_bad || users_bad))) ? port_slots : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      beat_slot_first <= mac_req_data[2:0];
      beat_slot_second <= users_slot_second;
      beat_left_first <= head_taken ? mac_req_data[53:51] : fields_due - 3'd1;
      beat_left_second <= fields_due - 3'd2;
      beat_users <= head_taken ? 4'(mac_req_data[53:51]) + 4'd1 : port_users;
      beat_bad <= head_taken ? head_bad : port_bad || users_bad;
    end
  end

  // Bounds, one edge behind the port so that they take no adder from it
  logic [5:0]      entry_left;
  logic [5:0]      even_left;
  logic [5:0]      report_left;
  logic [7:0][5:0] slot_next;
  logic [7:0][5:0] slot_third;

  logic [5:0]      entry_due;
  logic [5:0]      even_due;
  logic [5:0]      bubble;
  logic [6:0]      even_first;
  logic [5:0]      report_due;
  logic [7:0][5:0] third_due;
  logic [6:0]      entry_first;
  logic [6:0]      entry_second;
  logic [6:0]      report_next;
  logic [7:0][6:0] slot_next_new;
  logic [7:0][6:0] slot_third_new;
  logic            beat_picks;
  logic            beat_same;
  logic [5:0]      report_offset;
  logic [5:0]      report_offset_next;
  logic [6:0]      report_sum;
  logic [6:0]      report_added;
  logic [6:0]      report_fold;

  function automatic logic [5:0] count_down(input logic [5:0] value);
    return value - 6'(value != 6'd0);
  endfunction

  function automatic logic [5:0] capped(input logic [6:0] value);
    return value > 7'd63 ? 6'd63 : 6'(value);
  endfunction

  // The largest of eight, from all pairwise compares at once. Ties go to the lower index.
  function automatic logic [6:0] largest(input logic [7:0][6:0] values);
    logic [7:0] wins;
    logic [6:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && values[i] > values[j];
        end else if (j > i) begin
          wins[i] = wins[i] && values[i] >= values[j];
        end
      end
      result = result | (wins[i] ? values[i] : 7'd0);
    end
    return result;
  endfunction

  // The edge a slot's next pick may enter, plus an offset, straight from its registers. A slot handed over by a bad
  // request may enter two edges behind its last pick instead, which is a term of its own in each bound.
  function automatic logic [6:0] next_plus(input logic [5:0] next, input logic [6:0] offset);
    return next == 6'd0 ? offset : 7'(next) - 7'd1 + offset;
  endfunction

  function automatic logic [6:0] hand_plus(input logic [5:0] third, input logic clear, input logic [6:0] offset);
    return clear && third >= 6'd4 ? 7'(third) - 7'd3 + offset : 7'd0;
  endfunction

  // The bounds of the beat's fields are each the largest of a few terms, all formed in parallel from registers and
  // compared at once rather than one after another. The first field enters at entry_base or behind its slot, and the
  // second one edge later or behind its own slot (six edges after the first on the same slot).
  logic [6:0] entry_base;
  logic [6:0] base_plus [15];
  logic [7:0][6:0] due_plus [15];
  logic [7:0][6:0] hand_plus_slot [15];
  logic [6:0] first_plus [10];
  logic [6:0] first_hand [10];

  always_comb begin
    entry_due = count_down(entry_left);
    even_due = count_down(even_left);
    report_due = count_down(report_left);
    even_first = 7'(even_due) + 7'd1 > 7'(ENTRY_EDGES - 1) ? 7'(even_due) + 7'd1 : 7'(ENTRY_EDGES - 1);
    bubble = even_due >= 6'(ENTRY_EDGES - 2) ? 6'd0 : 6'(ENTRY_EDGES - 2) - even_due;
    beat_same = beat_slot_second == beat_slot_first;
    entry_base = 7'(entry_due) + 7'd1 + 7'(bubble);

    for (int u = 0; u < 8; u++) begin
      third_due[u] = count_down(slot_third[u]);
    end
    for (int c = 0; c < 15; c++) begin
      base_plus[c] = entry_base + 7'(c);
      for (int u = 0; u < 8; u++) begin
        due_plus[c][u] = next_plus(slot_next[u], 7'(c));
        hand_plus_slot[c][u] = hand_plus(slot_third[u], beat_clear[u], 7'(c));
      end
    end
    for (int c = 0; c < 10; c++) begin
      first_plus[c] = due_plus[c][beat_slot_first];
      first_hand[c] = hand_plus_slot[c][beat_slot_first];
    end

    entry_first = largest({7'd0, 7'd0, 7'd0, 7'd0, first_plus[0], first_hand[0], base_plus[0],
                           7'(ENTRY_EDGES - 1)});
    if (beat_same) begin
      entry_second = largest({7'd0, 7'd0, 7'd0, 7'd0, first_plus[6], first_hand[6], base_plus[6],
                              7'(ENTRY_EDGES - 1 + 6)});
    end else begin
      entry_second = largest({7'd0, 7'd0, due_plus[0][beat_slot_second], hand_plus_slot[0][beat_slot_second],
                              first_plus[1], first_hand[1], base_plus[1], 7'(ENTRY_EDGES)});
    end

    // The last report beat is bounded by the larger of report_left and entry_left + report_offset, so a field taken
    // into the bounds needs no adder ahead of its compares. Of two fields in a beat only the second counts, because it
    // enters at least an edge after the first and has one user fewer behind it. The older pair is folded into
    // report_left.
    report_sum = 7'(entry_left) + 7'(report_offset);
    report_added = beat_head ? 7'(beat_users) : 7'd0;
    report_fold = report_sum - 7'(report_sum != 7'd0) + report_added;
    report_next = 7'(report_due) + report_added > report_fold ? 7'(report_due) + report_added : report_fold;
    report_offset_next = 6'(REPORT_EDGES) + 6'(beat_users) + 6'(beat_left_first);
    if (beat_fields == 2'd2) begin
      report_offset_next = 6'(REPORT_EDGES) + 6'(beat_users) + 6'(beat_left_second);
    end else if (beat_fields == 2'd0) begin
      report_offset_next = entry_left == 6'd0 ? count_down(report_offset) : report_offset;
    end

    // the fields of the beat that ends a malformed request are dropped before pass 1
    beat_picks = !beat_bad || (beat_fields == 2'd2 ? beat_left_second : beat_left_first) != 3'd0;
  end

  // Slot bounds
  for (genvar u = 0; u < 8; u++) begin : slot_bound
    always_comb begin
      slot_next_new[u] = hand_plus_slot[0][u] > due_plus[0][u] ? hand_plus_slot[0][u] : due_plus[0][u];
      slot_third_new[u] = 7'(third_due[u]);
      if (beat_picks && beat_fields != 2'd0 && beat_slot_first == 3'(u)) begin
        if (beat_bad) begin
          slot_next_new[u] = largest({7'd0, 7'd0, 7'd0, 7'd0, due_plus[6][u], hand_plus_slot[6][u], base_plus[6],
                                      7'(ENTRY_EDGES - 1 + 6)});
        end else begin
          slot_next_new[u] = largest({7'd0, 7'd0, 7'd0, 7'(third_due[u]), due_plus[2][u], hand_plus_slot[2][u],
                                      base_plus[2], 7'(ENTRY_EDGES - 1 + 2)});
        end
        slot_third_new[u] = largest({7'd0, 7'd0, 7'd0, 7'd0, due_plus[8][u], hand_plus_slot[8][u], base_plus[8],
                                     7'(ENTRY_EDGES - 1 + 8)});
      end
      if (beat_picks && beat_fields == 2'd2 && beat_slot_second == 3'(u)) begin
        if (beat_same && beat_bad) begin
          slot_next_new[u] = largest({7'd0, 7'd0, 7'd0, 7'd0, due_plus[12][u], hand_plus_slot[12][u], base_plus[12],
                                      7'(ENTRY_EDGES - 1 + 12)});
        end else if (beat_same) begin
          slot_next_new[u] = largest({7'd0, 7'd0, 7'd0, 7'(third_due[u]), due_plus[8][u], hand_plus_slot[8][u],
                                      base_plus[8], 7'(ENTRY_EDGES - 1 + 8)});
        end else if (beat_bad) begin
          slot_next_new[u] = largest({7'd0, 7'd0, due_plus[6][u], hand_plus_slot[6][u], first_plus[7], first_hand[7],
                                      base_plus[7], 7'(ENTRY_EDGES - 1 + 7)});
        end else begin
          slot_next_new[u] = largest({7'd0, 7'(third_due[u]), due_plus[2][u], hand_plus_slot[2][u], first_plus[3],
                                      first_hand[3], base_plus[3], 7'(ENTRY_EDGES - 1 + 3)});
        end
        if (beat_same) begin
          slot_third_new[u] = largest({7'd0, 7'd0, 7'd0, 7'd0, due_plus[14][u], hand_plus_slot[14][u], base_plus[14],
                                       7'(ENTRY_EDGES - 1 + 14)});
        end else begin
          slot_third_new[u] = largest({7'd0, 7'd0, due_plus[8][u], hand_plus_slot[8][u], first_plus[9],
                                       first_hand[9], base_plus[9], 7'(ENTRY_EDGES - 1 + 9)});
        end
      end
    end
  end

  // The bounds saturate above any backlog that the buffers and pass 1 can hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_left <= '0;
      even_left <= '0;
      report_left <= '0;
      report_offset <= '0;
      slot_next <= '0;
      slot_third <= '0;
    end else begin
      entry_left <= beat_fields == 2'd2 ? capped(entry_second) : beat_fields == 2'd1 ? capped(entry_first) : entry_due;
      even_left <= beat_fields == 2'd2 ? capped(even_first + 7'd1) : beat_fields == 2'd1 ? capped(even_first) : even_due;
      report_left <= capped(report_next);
      report_offset <= report_offset_next;
      for (int u = 0; u < 8; u++) begin
        slot_next[u] <= capped(slot_next_new[u]);
        slot_third[u] <= capped(slot_third_new[u]);
      end
    end
  end

  // Admission. The fields of the last beat and of the beat taken now are not in the bounds yet. Each is charged by
  // the slot it names (the one taken now through a select on its slot bits), and a header waits while the beat taken
  // now repeats a slot of the last one. Every outcome is formed from registers and compared with constants.
  logic [1:0]      fields_now;
  logic [7:0][3:0] next_fits;
  logic [7:0]      slot_clear;
  logic [7:0]      slot_third_fits;
  logic [7:0]      drop_fits;
  logic [7:0]      clear_fits;
  logic [2:0]      entry_fits;
  logic [2:0]      beat_fits;
  logic [1:0]      report_fits;
  logic            drop_room;
  logic            slots_room;
  logic            now_fits;
  logic            now_repeats;
  logic            backlog_room;
  logic [2:0]      gap_fits;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      for (int k = 0; k < 4; k++) begin
        next_fits[u][k] = 7'(slot_next[u]) + 7'(k) <= 7'(ENTRY_ROOM);
      end
      slot_clear[u] = slot_next[u] <= 6'(SLOT_ROOM);
      slot_third_fits[u] = slot_third[u] <= 6'(THIRD_ROOM);
      drop_fits[u] = !port_slots[u] || slot_third[u] <= 6'(THIRD_ROOM + 2);
      clear_fits[u] = !beat_clear[u] || slot_third[u] <= 6'(ENTRY_ROOM - 1);
    end
    for (int w = 0; w < 3; w++) begin
      entry_fits[w] = 7'(entry_left) + 7'(beat_fields) + 7'(w) <= 7'(ENTRY_ROOM);
      beat_fits[w] = 1'b1;
      if (beat_fields != 2'd0) begin
        beat_fits[w] = beat_fits[w] && next_fits[beat_slot_first][2'(beat_fields) - 2'd1 + 2'(w)]
                       && slot_third_fits[beat_slot_first];
      end
      if (beat_fields == 2'd2) begin
        beat_fits[w] = beat_fits[w] && next_fits[beat_slot_second][2'(w)] && slot_third_fits[beat_slot_second];
      end
    end
    for (int h = 0; h < 2; h++) begin
      report_fits[h] = 7'(report_left) + (beat_head ? 7'(beat_users) : 7'd0) + 7'(h) <= 7'(REPORT_ROOM)
                       && 7'(entry_left) + 7'(report_offset) + (beat_head ? 7'(beat_users) : 7'd0) + 7'(h)
                          <= 7'(REPORT_ROOM);
    end
  end

  // The first field not yet in the bounds, or the header's own with none, keeps its gap to the field ahead
  always_comb begin
    for (int w = 0; w < 3; w++) begin
      logic [6:0] entry_last;
      entry_last = 7'(entry_left) + 7'(beat_fields) + 7'(w);
      if (beat_fields != 2'd0) begin
        gap_fits[w] = entry_last <= 7'(ENTRY_ROOM - 4) || entry_last <= 7'(even_left) + 7'(ENTRY_EDGES - 1);
      end else if (w != 0) begin
        gap_fits[w] = entry_last <= 7'(ENTRY_ROOM - 4) || entry_last <= 7'(even_left) + 7'(ENTRY_EDGES - 2);
      end else begin
        gap_fits[w] = entry_last <= 7'(ENTRY_ROOM - 3) || entry_last <= 7'(even_left) + 7'(ENTRY_EDGES - 2);
      end
    end
  end

  assign drop_room = &drop_fits && 7'(entry_left) + 7'(beat_fields) <= 7'(DROP_ROOM);
  assign slots_room = &slot_clear;
  assign fields_now = head_taken ? 2'd1 : users_taken ? (users_two ? 2'd2 : 2'd1) : 2'd0;

  always_comb begin
    now_fits = 1'b1;
    now_repeats = 1'b0;
    if (fields_now != 2'd0) begin
      now_fits = next_fits[users_slot_first][fields_now - 2'd1] && slot_third_fits[users_slot_first];
      now_repeats = beat_fields != 2'd0 && (users_slot_first == beat_slot_first
                                            || (beat_fields == 2'd2 && users_slot_first == beat_slot_second));
    end
    if (fields_now == 2'd2) begin
      now_fits = now_fits && next_fits[users_slot_second][0] && slot_third_fits[users_slot_second];
      now_repeats = now_repeats || (beat_fields != 2'd0 && (users_slot_second == beat_slot_first
                                    || (beat_fields == 2'd2 && users_slot_second == beat_slot_second)));
    end
  end

  assign backlog_room = entry_fits[fields_now] && beat_fits[fields_now] && report_fits[head_taken] && slots_room
                        && gap_fits[fields_now] && now_fits && !now_repeats && (drop_room || !(port_bad || bad_now)) && &clear_fits;

  // Flush sequencing
  logic       idle;
  logic [7:0] flush_fire;
  logic [7:0] flush_pending_next;

  assign idle = buffer_count == 3'd0 && issue_count == 4'd0 && !in_request && !desc_valid && !issue_valid;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      flush_fire[u] = flush_pending[u] && idle && slot_credit[u] == 5'd0;
    end
  end

  assign flush_pending_next = (flush_pending | flush_request) & ~flush_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= '0;
      flush <= '0;
      mac_req_ready <= 1'b0;
    end else begin
      flush_pending <= flush_pending_next;
      flush <= flush_fire;
      mac_req_ready <= buffer_count_next < 3'(BUFFER_DEPTH)
                       && (beats_due_next != 3'd0 || (cfg_landed && flush_pending_next == 8'd0 && credit_room && list_room
                                                       && backlog_room));
    end
  end

  // Error state
  logic [7:0] error_entry;
  logic [4:0] error_entries;

  assign error_entry = (queue_fault | data_fault) & ~slot_error & ~flush_fire;

  always_comb begin
    error_entries = '0;
    for (int u = 0; u < 8; u++) begin
      error_entries = error_entries + 5'(error_entry[u]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_error <= '0;
      error_cause_queue <= '0;
      error_cause_data <= '0;
      error_count <= '0;
    end else begin
      slot_error <= (slot_error | queue_fault | data_fault) & ~flush_fire;
      error_cause_queue <= (error_cause_queue | queue_fault) & ~flush_fire;
      error_cause_data <= (error_cause_data | data_fault) & ~flush_fire;
      if ({1'b0, error_count} + 17'(error_entries) > 17'hffff) begin
        error_count <= 16'hffff;
      end else begin
        error_count <= error_count + 16'(error_entries);
      end
    end
  end

  // Request and malformed counters, a cycle after the decode
  logic [1:0] malformed_events;
  logic       request_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_events <= '0;
      request_good <= 1'b0;
    end else begin
      malformed_events <= 2'(stray_beat) + 2'(close_old && close_old_bad) + 2'(close_new && close_new_bad);
      request_good <= (close_old && !close_old_bad) || (close_new && !close_new_bad);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
      malformed_count <= '0;
    end else begin
      request_count <= request_count + 32'(request_good);
      if ({1'b0, malformed_count} + 17'(malformed_events) > 17'hffff) begin
        malformed_count <= 16'hffff;
      end else begin
        malformed_count <= malformed_count + 16'(malformed_events);
      end
    end
  end

endmodule
