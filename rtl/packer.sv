// Packer of one user slot.
// DMA beats wait in the fill buffer and pass straight into the prefetch buffer while the staging ring
// holds no unread data, otherwise they are written to the ring and read back in order. A tracker walks
// the subframe list ahead of the output, checks the end-of-MPDU marker of every beat and drops the unused
// word of a short last beat. The engine emits 8 PSDU octets a cycle: delimiters, MPDU data shifted by 0 or
// 4 octets, subframe padding, EOF padding delimiters and the final pad octets.
module packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         beat_valid,
  input  logic         beat_fault,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_bytes,
  input  logic         beat_last,
  output logic [1:0]   fill_count,
  input  logic         intake_fault,

  input  logic         subframe_valid,
  input  logic [13:0]  subframe_length,
  output logic         subframe_ready,
  output logic [5:0]   list_count,
  input  logic         ppdu_valid,
  input  logic [4:0]   ppdu_mpdu_count,
  input  logic [23:0]  ppdu_psdu_length,
  input  logic         ppdu_eof_single,
  input  logic         ppdu_error,
  output logic         data_fault,
  output logic         ppdu_done,

  output logic         stream_valid,
  output logic [63:0]  stream_data,
  output logic         stream_last,
  output logic         stream_empty,
  input  logic         stream_ready
);

  localparam int FILL_DEPTH = 3;
  localparam int PREFETCH_DEPTH = 4;
  localparam int LIST_DEPTH = 32;
  localparam int PPDU_DEPTH = 8;
  localparam int MARKER_GROUPS = 16;

  localparam logic [1:0] CURSOR_DELIMITER = 2'd0;
  localparam logic [1:0] CURSOR_DATA = 2'd1;
  localparam logic [1:0] CURSOR_PADDING = 2'd2;

  localparam logic [31:0] EOF_DELIMITER = 32'h4E79_0001;
  localparam logic [7:0] SIGNATURE = 8'h4E;

  // CRC-8 of the delimiter with EOF set differs by this constant, because the CRC is affine
  localparam logic [7:0] EOF_CRC_FLIP = 8'h6D;

  // CRC-8 over delimiter bits B0 to B15, ones complement, highest-order bit in B16
  function automatic logic [7:0] delimiter_crc(input logic [15:0] bits);
    logic [7:0] state;
    logic       feedback;
    state = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = state[7] ^ bits[i];
      state = {state[6:0], 1'b0} ^ ({8{feedback}} & 8'h07);
    end
    state = ~state;
    for (int i = 0; i < 8; i++) begin
      delimiter_crc[i] = state[7 - i];
    end
  endfunction

  function automatic logic [31:0] tail_mask(input logic [1:0] bytes_minus1);
    tail_mask = {{8{bytes_minus1 == 2'd3}}, {8{bytes_minus1 >= 2'd2}}, {8{bytes_minus1 != 2'd0}}, 8'hFF};
  endfunction

  // fill buffer

  logic [1:0]   fill_write;
  logic [1:0]   fill_read;
  logic         fill_pop;
  logic         beat_short;
  logic [127:0] fill_data [FILL_DEPTH];
  logic         fill_last [FILL_DEPTH];
  logic         fill_short [FILL_DEPTH];
  logic         fill_fault [FILL_DEPTH];
  logic [127:0] head_data;
  logic         head_last;
  logic         head_short;
  logic         head_fault;
  logic         fill_ready;

  assign beat_short = beat_last && beat_bytes != 4'd0 && beat_bytes <= 4'd8;

  for (genvar i = 0; i < FILL_DEPTH; i++) begin : g_fill
    logic         entry_clk;
    logic [127:0] data;
    logic         last;
    logic         short_beat;
    logic         fault;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (beat_valid && fill_write == 2'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat_data;
      last <= beat_last;
      short_beat <= beat_short;
      fault <= beat_fault;
    end

    assign fill_data[i] = data;
    assign fill_last[i] = last;
    assign fill_short[i] = short_beat;
    assign fill_fault[i] = fault;
  end

  always_comb begin
    case (fill_read)
      2'd1: begin
        head_data = fill_data[1];
        head_last = fill_last[1];
        head_short = fill_short[1];
        head_fault = fill_fault[1];
      end
      2'd2: begin
        head_data = fill_data[2];
        head_last = fill_last[2];
        head_short = fill_short[2];
        head_fault = fill_fault[2];
      end
      default: begin
        head_data = fill_data[0];
        head_last = fill_last[0];
        head_short = fill_short[0];
        head_fault = fill_fault[0];
      end
    endcase
  end

  assign fill_ready = fill_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fill_write <= 2'd0;
      fill_read <= 2'd0;
      fill_count <= 2'd0;
    end else begin
      if (beat_valid) begin
        fill_write <= (fill_write == 2'd2) ? 2'd0 : fill_write + 2'd1;
      end
      if (fill_pop) begin
        fill_read <= (fill_read == 2'd2) ? 2'd0 : fill_read + 2'd1;
      end
      fill_count <= fill_count + 2'(beat_valid) - 2'(fill_pop);
    end
  end

  // subframe list

  logic [5:0]  list_write;
  logic [5:0]  track_fetch;
  logic [5:0]  engine_fetch;
  logic        list_push;
  logic [13:0] list_length [LIST_DEPTH];
  logic [5:0]  track_used;
  logic [5:0]  engine_used;
  logic [5:0]  list_used;

  assign list_push = subframe_valid && subframe_ready;

  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_list
    logic        entry_clk;
    logic [13:0] length;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (list_push && list_write[4:0] == 5'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      length <= subframe_length;
    end

    assign list_length[i] = length;
  end

  // an entry stays until both readers have fetched it
  assign track_used = list_write - track_fetch;
  assign engine_used = list_write - engine_fetch;
  assign list_used = (track_used > engine_used) ? track_used : engine_used;
  assign list_count = list_used;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      list_write <= 6'd0;
      subframe_ready <= 1'b0;
    end else begin
      list_write <= list_write + 6'(list_push);
      subframe_ready <= list_used + 6'(list_push) < 6'(LIST_DEPTH);
    end
  end

  // tracker list stage

  logic [13:0] track_length;
  logic [10:0] track_minus1;
  logic        track_take;
  logic        track_pop;
  logic        track_step;
  logic        track_faulted;
  logic [1:0]  track_count;
  logic [9:0]  track_beats0;
  logic        track_last0;
  logic        track_short0;
  logic [9:0]  track_beats1;
  logic        track_last1;
  logic        track_short1;
  logic        track_ready;
  logic        track_advance;

  assign track_length = list_length[track_fetch[4:0]];
  assign track_minus1 = 11'((track_length - 14'd1) >> 3);
  assign track_take = track_fetch != list_write && track_count != 2'd2;
  assign track_ready = track_count != 2'd0;
  assign track_pop = (track_step && track_last0) || (track_faulted && track_ready);
  assign track_advance = track_step && !track_last0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      track_fetch <= 6'd0;
      track_count <= 2'd0;
    end else begin
      track_fetch <= track_fetch + 6'(track_take);
      track_count <= track_count + 2'(track_take) - 2'(track_pop);
    end
  end

  always_ff @(posedge clk) begin
    if ((track_count == 2'd0 && track_take) || (track_count == 2'd1 && track_pop && track_take)) begin
      track_beats0 <= track_minus1[10:1];
      track_last0 <= track_minus1[10:1] == 10'd0;
      track_short0 <= !track_minus1[0];
    end else if (track_count == 2'd2 && track_pop) begin
      track_beats0 <= track_beats1;
      track_last0 <= track_last1;
      track_short0 <= track_short1;
    end else if (track_advance) begin
      track_beats0 <= track_beats0 - 10'd1;
      track_last0 <= track_beats0 == 10'd1;
    end
    if (track_count == 2'd1 && !track_pop && track_take) begin
      track_beats1 <= track_minus1[10:1];
      track_last1 <= track_minus1[10:1] == 10'd0;
      track_short1 <= !track_minus1[0];
    end
  end

  // staging ring, markers and arbitration

  logic [6:0]  ring_write_beat;
  logic        ring_write_half;
  logic [6:0]  ring_read_beat;
  logic        ring_read_half;
  logic [7:0]  ring_count;
  logic        read_pending;
  logic        read_token;
  logic        ring_ce;
  logic        ring_we;
  logic [7:0]  ring_addr;
  logic [63:0] ring_wdata;
  logic [63:0] ring_rdata;
  logic        ring_empty;
  logic        ring_idle;
  logic        read_first;
  logic        read_second;
  logic        read_issue;
  logic        read_done;
  logic        ring_write;
  logic        write_done;
  logic        cut_through;
  logic        token_pass;
  logic        fill_drop;
  logic        two_words;
  logic        marker_read;
  logic        read_mismatch;
  logic        through_mismatch;
  logic        marker_fault;
  logic [2:0]  prefetch_count;
  logic [127:0] marker;

  assign ring_empty = ring_count == 8'd0 && !ring_write_half;
  assign ring_idle = ring_empty && !read_pending;
  assign two_words = !(track_last0 && track_short0);

  // beats for the tracker, from the ring or straight from the fill buffer
  assign read_first = !track_faulted && !ring_read_half && ring_count != 8'd0 && track_ready
                      && prefetch_count + 3'(read_pending) < 3'(PREFETCH_DEPTH);
  assign read_second = !track_faulted && ring_read_half && prefetch_count + 3'(read_pending) < 3'(PREFETCH_DEPTH);
  assign read_issue = read_first || read_second;
  assign read_done = read_second || (read_first && !two_words);
  assign cut_through = !track_faulted && fill_ready && !head_fault && ring_idle && track_ready
                       && prefetch_count < 3'(PREFETCH_DEPTH - 1);
  assign token_pass = !track_faulted && fill_ready && head_fault && ring_idle && prefetch_count < 3'(PREFETCH_DEPTH);
  assign fill_drop = track_faulted && fill_ready;
  assign track_step = read_first || cut_through;

  // An empty ring takes a beat only when the data cannot be used yet or both buffers are full, so a
  // streaming slot never pays the write and read-back latency of the ring.
  assign ring_write = !track_faulted && fill_ready && !head_fault && !read_issue
                      && (ring_write_half || (!ring_count[7]
                          && (!ring_empty || !track_ready
                              || (fill_count == 2'(FILL_DEPTH) && prefetch_count == 3'(PREFETCH_DEPTH)))));
  assign write_done = ring_write && (ring_write_half || head_short);
  assign fill_pop = fill_drop || token_pass || cut_through || write_done;

  assign ring_ce = read_issue || ring_write;
  assign ring_we = ring_write;
  assign ring_addr = read_issue ? {ring_read_beat, ring_read_half} : {ring_write_beat, ring_write_half};
  assign ring_wdata = ring_write_half ? head_data[127:64] : head_data[63:0];

  sram_256x64 u_ring (
    .clk  (clk),
    .ce   (ring_ce),
    .we   (ring_we),
    .addr (ring_addr),
    .wdata(ring_wdata),
    .rdata(ring_rdata)
  );

  for (genvar g = 0; g < MARKER_GROUPS; g++) begin : g_marker
    logic       group_clk;
    logic [7:0] bits;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (ring_write && !ring_write_half && ring_write_beat[6:3] == 4'(g)),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int j = 0; j < 8; j++) begin
        if (ring_write_beat[2:0] == 3'(j)) begin
          bits[j] <= head_last;
        end
      end
    end

    assign marker[g * 8 +: 8] = bits;
  end

  assign marker_read = marker[ring_read_beat];
  assign read_mismatch = marker_read != track_last0;
  assign through_mismatch = head_last != track_last0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ring_write_beat <= 7'd0;
      ring_write_half <= 1'b0;
      ring_read_beat <= 7'd0;
      ring_read_half <= 1'b0;
      ring_count <= 8'd0;
      read_pending <= 1'b0;
      read_token <= 1'b0;
      track_faulted <= 1'b0;
      marker_fault <= 1'b0;
    end else begin
      if (ring_write) begin
        ring_write_half <= !write_done;
      end
      if (write_done) begin
        ring_write_beat <= ring_write_beat + 7'd1;
      end
      if (read_issue) begin
        ring_read_half <= !read_done;
      end
      if (read_done) begin
        ring_read_beat <= ring_read_beat + 7'd1;
      end
      ring_count <= ring_count + 8'(write_done) - 8'(read_done);
      read_pending <= read_issue;
      read_token <= read_first && read_mismatch;
      marker_fault <= (read_first && read_mismatch) || (cut_through && through_mismatch);
      if ((read_first && read_mismatch) || (cut_through && through_mismatch) || token_pass) begin
        track_faulted <= 1'b1;
      end
    end
  end

  // prefetch buffer

  logic [1:0]  prefetch_write;
  logic [1:0]  prefetch_read;
  logic [1:0]  push_count;
  logic [63:0] push_word;
  logic        push_fault;
  logic        prefetch_pop;
  logic [63:0] prefetch_data [PREFETCH_DEPTH];
  logic        prefetch_fault [PREFETCH_DEPTH];
  logic [63:0] prefetch_head;
  logic        prefetch_head_fault;
  logic        prefetch_ready;

  always_comb begin
    push_count = 2'd0;
    push_word = head_data[63:0];
    push_fault = 1'b0;
    if (read_pending) begin
      push_count = 2'd1;
      push_word = ring_rdata;
      push_fault = read_token;
    end else if (cut_through) begin
      push_count = two_words ? 2'd2 : 2'd1;
      push_fault = through_mismatch;
    end else if (token_pass) begin
      push_count = 2'd1;
      push_fault = 1'b1;
    end
  end

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_prefetch
    logic        entry_clk;
    logic        first;
    logic        second;
    logic [63:0] data;
    logic        fault;

    assign first = push_count != 2'd0 && prefetch_write == 2'(i);
    assign second = push_count == 2'd2 && prefetch_write + 2'd1 == 2'(i);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (first || second),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= first ? push_word : head_data[127:64];
      fault <= first && push_fault;
    end

    assign prefetch_data[i] = data;
    assign prefetch_fault[i] = fault;
  end

  assign prefetch_head = prefetch_data[prefetch_read];
  assign prefetch_head_fault = prefetch_fault[prefetch_read];
  assign prefetch_ready = prefetch_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      prefetch_write <= 2'd0;
      prefetch_read <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      prefetch_write <= prefetch_write + push_count;
      prefetch_read <= prefetch_read + 2'(prefetch_pop);
      prefetch_count <= prefetch_count + 3'(push_count) - 3'(prefetch_pop);
    end
  end

  // engine list stage

  logic [13:0] engine_length;
  logic [13:0] engine_minus1;
  logic        engine_take;
  logic        engine_pop;
  logic [1:0]  engine_count;
  logic [13:0] delimiter_length0;
  logic [7:0]  delimiter_crc0;
  logic [10:0] words0;
  logic        one_word0;
  logic        two_words0;
  logic        last_quads0;
  logic [1:0]  tail0;
  logic [13:0] delimiter_length1;
  logic [7:0]  delimiter_crc1;
  logic [10:0] words1;
  logic        one_word1;
  logic        two_words1;
  logic        last_quads1;
  logic [1:0]  tail1;

  assign engine_length = list_length[engine_fetch[4:0]];
  assign engine_minus1 = engine_length - 14'd1;
  assign engine_take = engine_fetch != list_write && engine_count != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      engine_fetch <= 6'd0;
      engine_count <= 2'd0;
    end else begin
      engine_fetch <= engine_fetch + 6'(engine_take);
      engine_count <= engine_count + 2'(engine_take) - 2'(engine_pop);
    end
  end

  always_ff @(posedge clk) begin
    if ((engine_count == 2'd0 && engine_take) || (engine_count == 2'd1 && engine_pop && engine_take)) begin
      delimiter_length0 <= engine_length;
      delimiter_crc0 <= delimiter_crc({engine_length[11:0], engine_length[13:12], 2'b00});
      words0 <= engine_minus1[13:3];
      one_word0 <= engine_minus1[13:3] == 11'd0;
      two_words0 <= engine_minus1[13:3] == 11'd1;
      last_quads0 <= engine_minus1[2];
      tail0 <= engine_minus1[1:0];
    end else if (engine_count == 2'd2 && engine_pop) begin
      delimiter_length0 <= delimiter_length1;
      delimiter_crc0 <= delimiter_crc1;
      words0 <= words1;
      one_word0 <= one_word1;
      two_words0 <= two_words1;
      last_quads0 <= last_quads1;
      tail0 <= tail1;
    end
    if (engine_count == 2'd1 && !engine_pop && engine_take) begin
      delimiter_length1 <= engine_length;
      delimiter_crc1 <= delimiter_crc({engine_length[11:0], engine_length[13:12], 2'b00});
      words1 <= engine_minus1[13:3];
      one_word1 <= engine_minus1[13:3] == 11'd0;
      two_words1 <= engine_minus1[13:3] == 11'd1;
      last_quads1 <= engine_minus1[2];
      tail1 <= engine_minus1[1:0];
    end
  end

  // PPDU queue

  logic [2:0]  ppdu_write;
  logic [2:0]  ppdu_read;
  logic [3:0]  ppdu_count;
  logic        ppdu_pop;
  logic [22:0] push_units;
  logic [4:0]  queue_mpdus [PPDU_DEPTH];
  logic [22:0] queue_units [PPDU_DEPTH];
  logic        queue_partial [PPDU_DEPTH];
  logic        queue_eof_one [PPDU_DEPTH];
  logic        queue_plain [PPDU_DEPTH];

  assign push_units = {1'b0, ppdu_psdu_length[23:2]} + 23'(ppdu_psdu_length[1:0] != 2'd0);

  for (genvar i = 0; i < PPDU_DEPTH; i++) begin : g_ppdu
    logic        entry_clk;
    logic [4:0]  mpdus;
    logic [22:0] units;
    logic        partial;
    logic        eof_one;
    logic        plain;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (ppdu_valid && ppdu_write == 3'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mpdus <= ppdu_mpdu_count;
      units <= push_units;
      partial <= ppdu_psdu_length[1:0] != 2'd0;
      eof_one <= ppdu_eof_single && ppdu_mpdu_count == 5'd1;
      plain <= !ppdu_error && ppdu_mpdu_count != 5'd0 && ppdu_psdu_length != 24'd0;
    end

    assign queue_mpdus[i] = mpdus;
    assign queue_units[i] = units;
    assign queue_partial[i] = partial;
    assign queue_eof_one[i] = eof_one;
    assign queue_plain[i] = plain;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ppdu_write <= 3'd0;
      ppdu_read <= 3'd0;
      ppdu_count <= 4'd0;
    end else begin
      ppdu_write <= ppdu_write + 3'(ppdu_valid);
      ppdu_read <= ppdu_read + 3'(ppdu_pop);
      ppdu_count <= ppdu_count + 4'(ppdu_valid) - 4'(ppdu_pop);
    end
  end

  // output engine

  logic        busy;
  logic [22:0] units_left;
  logic        partial;
  logic [4:0]  mpdus_left;
  logic        eof_one;
  logic [1:0]  cursor;
  logic        pend_valid;
  logic [31:0] pend;
  logic [10:0] words_left;
  logic        last_word;
  logic        last_quads;
  logic [1:0]  tail;
  logic        engine_faulted;
  logic [6:0]  skip_count;

  logic        out_room;
  logic        delimiter_ready;
  logic        more_mpdus;
  logic        more_after_first;
  logic [31:0] delimiter;
  logic [63:0] word;
  logic [63:0] first_word;
  logic [31:0] mask_current;
  logic [31:0] mask_first;
  logic        units_two;
  logic        units_three;
  logic [31:0] padding0;
  logic [31:0] padding1;
  logic        last_beat;
  logic        empty_beat;
  logic        start;
  logic        skip_pop;

  logic        faulted_now;
  logic        go;
  logic        take_word;
  logic        take_delimiter;
  logic        hit_fault;
  logic        load_mpdu;
  logic        load_first;
  logic        next_word;
  logic [31:0] quad0;
  logic [31:0] quad1;
  logic [1:0]  cursor_next;
  logic        pend_valid_next;
  logic [31:0] pend_next;

  assign delimiter_ready = engine_count != 2'd0 && skip_count == 7'd0;
  assign more_mpdus = mpdus_left != 5'd0;
  assign more_after_first = mpdus_left > 5'd1;
  assign delimiter = {SIGNATURE, delimiter_crc0 ^ (eof_one ? EOF_CRC_FLIP : 8'h00), delimiter_length0[11:0],
                      delimiter_length0[13:12], 1'b0, eof_one};

  // the last quad of an MPDU is cut to its length
  assign mask_current = tail_mask(tail);
  assign mask_first = tail_mask(tail0);
  assign word[31:0] = prefetch_head[31:0] & ((last_word && !last_quads) ? mask_current : 32'hFFFF_FFFF);
  assign word[63:32] = prefetch_head[63:32] & ((last_word && last_quads) ? mask_current : 32'hFFFF_FFFF);
  assign first_word[31:0] = prefetch_head[31:0] & ((one_word0 && !last_quads0) ? mask_first : 32'hFFFF_FFFF);
  assign first_word[63:32] = prefetch_head[63:32] & ((one_word0 && last_quads0) ? mask_first : 32'hFFFF_FFFF);

  // padding quads, EOF delimiters while a whole quad of the PSDU remains
  assign units_two = units_left[22:1] != 22'd0;
  assign units_three = units_left[22:2] != 21'd0 || units_left[1:0] == 2'd3;
  assign padding0 = (units_two || (units_left[0] && !partial)) ? EOF_DELIMITER : 32'd0;
  assign padding1 = (units_three || (units_left == 23'd2 && !partial)) ? EOF_DELIMITER : 32'd0;
  assign last_beat = !units_three;
  assign empty_beat = units_left == 23'd0;

  always_comb begin
    go = 1'b0;
    take_word = 1'b0;
    take_delimiter = 1'b0;
    hit_fault = 1'b0;
    load_mpdu = 1'b0;
    load_first = 1'b0;
    next_word = 1'b0;
    quad0 = padding0;
    quad1 = padding1;
    cursor_next = cursor;
    pend_valid_next = pend_valid;
    pend_next = pend;
    if (busy && out_room) begin
      if (pend_valid) begin
        quad0 = pend;
        case (cursor)
          CURSOR_DATA: begin
            if (prefetch_ready) begin
              go = 1'b1;
              take_word = 1'b1;
              if (prefetch_head_fault) begin
                hit_fault = 1'b1;
              end else begin
                quad1 = word[31:0];
                pend_next = word[63:32];
                if (last_word) begin
                  cursor_next = more_mpdus ? CURSOR_DELIMITER : CURSOR_PADDING;
                  pend_valid_next = last_quads;
                end else begin
                  next_word = 1'b1;
                end
              end
            end
          end
          CURSOR_DELIMITER: begin
            if (delimiter_ready) begin
              go = 1'b1;
              take_delimiter = 1'b1;
              load_mpdu = 1'b1;
              quad1 = delimiter;
              pend_valid_next = 1'b0;
              cursor_next = CURSOR_DATA;
            end
          end
          default: begin
            go = 1'b1;
            pend_valid_next = 1'b0;
          end
        endcase
      end else begin
        case (cursor)
          CURSOR_DATA: begin
            if (prefetch_ready) begin
              take_word = 1'b1;
              if (prefetch_head_fault) begin
                hit_fault = 1'b1;
              end else if (last_word && !last_quads) begin
                quad0 = word[31:0];
                if (!more_mpdus) begin
                  go = 1'b1;
                  cursor_next = CURSOR_PADDING;
                end else if (delimiter_ready) begin
                  go = 1'b1;
                  take_delimiter = 1'b1;
                  load_mpdu = 1'b1;
                  quad1 = delimiter;
                end else begin
                  take_word = 1'b0;
                end
              end else begin
                go = 1'b1;
                quad0 = word[31:0];
                quad1 = word[63:32];
                if (last_word) begin
                  cursor_next = more_mpdus ? CURSOR_DELIMITER : CURSOR_PADDING;
                end else begin
                  next_word = 1'b1;
                end
              end
            end
          end
          CURSOR_DELIMITER: begin
            if (delimiter_ready && prefetch_ready) begin
              go = 1'b1;
              take_word = 1'b1;
              take_delimiter = 1'b1;
              quad0 = delimiter;
              if (prefetch_head_fault) begin
                hit_fault = 1'b1;
              end else begin
                quad1 = first_word[31:0];
                pend_next = first_word[63:32];
                if (one_word0) begin
                  cursor_next = more_after_first ? CURSOR_DELIMITER : CURSOR_PADDING;
                  pend_valid_next = last_quads0;
                end else begin
                  load_first = 1'b1;
                  cursor_next = CURSOR_DATA;
                  pend_valid_next = 1'b1;
                end
              end
            end
          end
          default: begin
            go = 1'b1;
          end
        endcase
      end
    end

    // A fault token ends the MPDU data: what was read before it goes out, EOF padding follows.
    if (hit_fault) begin
      cursor_next = CURSOR_PADDING;
      pend_valid_next = 1'b0;
    end
  end

  assign faulted_now = engine_faulted || hit_fault;
  assign start = ppdu_count != 4'd0 && (!busy || (go && last_beat));
  assign ppdu_pop = start;
  assign skip_pop = skip_count != 7'd0 && engine_count != 2'd0;
  assign engine_pop = take_delimiter || skip_pop;
  assign prefetch_pop = take_word;

  // skip count
  // Both sums are formed before the start decision, which settles late, and it only picks one.
  logic       skip_start;
  logic [6:0] skip_base;
  logic [6:0] skip_fault;
  logic [6:0] skip_waiting;
  logic [6:0] skip_kept;
  logic [6:0] skip_queued;

  assign skip_start = start && !(queue_plain[ppdu_read] && !faulted_now);
  assign skip_base = skip_count - 7'(skip_pop);
  assign skip_fault = hit_fault ? 7'(mpdus_left - 5'(take_delimiter)) : 7'd0;
  assign skip_waiting = skip_base + 7'(queue_mpdus[ppdu_read]);
  assign skip_kept = skip_base + skip_fault;
  assign skip_queued = skip_waiting + skip_fault;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy <= 1'b0;
      cursor <= CURSOR_PADDING;
      pend_valid <= 1'b0;
      engine_faulted <= 1'b0;
      skip_count <= 7'd0;
      mpdus_left <= 5'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        units_left <= queue_units[ppdu_read];
        partial <= queue_partial[ppdu_read];
        eof_one <= queue_eof_one[ppdu_read];
        pend_valid <= 1'b0;
        if (queue_plain[ppdu_read] && !faulted_now) begin
          mpdus_left <= queue_mpdus[ppdu_read];
          cursor <= CURSOR_DELIMITER;
        end else begin
          mpdus_left <= 5'd0;
          cursor <= CURSOR_PADDING;
        end
      end else begin
        if (go && last_beat) begin
          busy <= 1'b0;
        end
        if (go) begin
          units_left <= units_left - 23'd2;
        end
        cursor <= cursor_next;
        pend_valid <= pend_valid_next;
        if (hit_fault) begin
          mpdus_left <= 5'd0;
        end else if (take_delimiter) begin
          mpdus_left <= mpdus_left - 5'd1;
        end
      end
      if (hit_fault) begin
        engine_faulted <= 1'b1;
      end
      skip_count <= skip_start ? skip_queued : skip_kept;
    end
  end

  always_ff @(posedge clk) begin
    pend <= pend_next;
    if (load_mpdu) begin
      words_left <= words0;
      last_word <= one_word0;
      last_quads <= last_quads0;
      tail <= tail0;
    end else if (load_first) begin
      words_left <= words0 - 11'd1;
      last_word <= two_words0;
      last_quads <= last_quads0;
      tail <= tail0;
    end else if (next_word) begin
      words_left <= words_left - 11'd1;
      last_word <= words_left == 11'd1;
    end
  end

  // output buffer toward the crossbar

  logic [1:0]  out_count;
  logic        out_write;
  logic        out_read;
  logic        out_pop;
  logic [63:0] out_data [2];
  logic        out_last [2];
  logic        out_empty [2];

  assign out_room = out_count != 2'd2;

  for (genvar i = 0; i < 2; i++) begin : g_out
    logic        entry_clk;
    logic [63:0] data;
    logic        last;
    logic        empty;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (go && out_write == 1'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {quad1, quad0};
      last <= last_beat;
      empty <= empty_beat;
    end

    assign out_data[i] = data;
    assign out_last[i] = last;
    assign out_empty[i] = empty;
  end

  assign stream_valid = out_count != 2'd0;
  assign stream_data = out_data[out_read];
  assign stream_last = out_last[out_read];
  assign stream_empty = out_empty[out_read];
  assign out_pop = stream_valid && stream_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_count <= 2'd0;
      out_write <= 1'b0;
      out_read <= 1'b0;
      ppdu_done <= 1'b0;
    end else begin
      out_count <= out_count + 2'(go) - 2'(out_pop);
      out_write <= out_write ^ go;
      out_read <= out_read ^ out_pop;
      ppdu_done <= out_pop && stream_last;
    end
  end

  assign data_fault = intake_fault || marker_fault;

endmodule
