// Duration equalizer and pass 2.
// Users leave pass 1 in request order with their commit record and (N_SYM,init, a,init). A PPDU's common point is the
// largest of those points, or (T, 3) when the TXOP limit cut any user's pick. Once a PPDU is complete, pass 2 gives
// one user a cycle its PSDU length at the common point, so the report beats of a PPDU are consecutive, and the next
// complete PPDU follows without a gap. The packer may get its PSDU length before the last committed lengths of the
// pick, and waits for them.
module duration_equalizer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            reserve_valid,
  input  logic            reserve_last,
  output logic            equalizer_ready,

  input  logic            user_valid,
  input  logic [2:0]      user_slot,
  input  logic [2:0]      user_lane,
  input  logic [7:0]      user_tag,
  input  logic            user_last,
  input  logic            user_error,
  input  logic            user_single_eof,
  input  logic [8:0]      user_txop,
  input  logic [4:0]      user_count,
  input  logic [16:0]     user_sum,
  input  logic [16:0]     user_next_sum,
  input  logic            user_next_fits,
  input  logic [17:0]     user_ndbps,
  input  logic [15:0]     user_ndbps_short,
  input  logic [8:0]      user_nsym,
  input  logic [2:0]      user_ainit,

  output logic            report_valid,
  output logic [7:0]      report_tag,
  output logic            report_last,
  output logic [2:0]      report_slot,
  output logic [2:0]      report_lane,
  output logic [23:0]     report_psdu_length,
  output logic [23:0]     report_eof_pad,
  output logic [4:0]      report_mpdu_count,
  output logic            report_error,
  output logic            report_eof_single,
  output logic [8:0]      report_nsym,
  output logic [2:0]      report_ainit
);

  localparam int USER_DEPTH = 16;
  localparam int PPDU_DEPTH = 8;

  typedef struct packed {
    logic [2:0]  slot;
    logic [2:0]  lane;
    logic        last;
    logic        error;
    logic [4:0]  count;
    logic [16:0] sum;
    logic [16:0] next_sum;
    logic        next_fits;
    logic [17:0] ndbps;
    logic [15:0] ndbps_short;
  } record_t;

  typedef struct packed {
    logic [8:0] nsym;
    logic [2:0] ainit;
    logic [7:0] tag;
    logic       single_eof;
  } ppdu_t;

  // Room, reserved at the commit so that pass 1 never overruns the queues
  logic [4:0] user_reserved;
  logic [3:0] ppdu_reserved;
  logic [4:0] user_reserved_next;
  logic [3:0] ppdu_reserved_next;
  logic       pop_user;
  logic       pop_ppdu;

  assign user_reserved_next = user_reserved + 5'(reserve_valid) - 5'(pop_user);
  assign ppdu_reserved_next = ppdu_reserved + 4'(reserve_valid && reserve_last) - 4'(pop_ppdu);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user_reserved <= '0;
      ppdu_reserved <= '0;
      equalizer_ready <= 1'b0;
    end else begin
      user_reserved <= user_reserved_next;
      ppdu_reserved <= ppdu_reserved_next;
      equalizer_ready <= user_reserved_next < 5'(USER_DEPTH) && ppdu_reserved_next < 4'(PPDU_DEPTH);
    end
  end

  // Collection of the users of a PPDU
  record_t    record_in;
  logic       collecting;
  logic [11:0] largest;
  logic       any_cut;
  logic [11:0] largest_next;
  logic       any_cut_next;
  ppdu_t      ppdu_in;

  assign record_in.slot = user_slot;
  assign record_in.lane = user_lane;
  assign record_in.last = user_last;
  assign record_in.error = user_error;
  assign record_in.count = user_count;
  assign record_in.sum = user_sum;
  assign record_in.next_sum = user_next_sum;
  assign record_in.next_fits = user_next_fits;
  assign record_in.ndbps = user_ndbps;
  assign record_in.ndbps_short = user_ndbps_short;

  assign largest_next = (!collecting || {user_nsym, user_ainit} > largest) ? {user_nsym, user_ainit} : largest;
  assign any_cut_next = (collecting && any_cut) || user_next_fits;

  assign ppdu_in.nsym = any_cut_next ? user_txop : largest_next[11:3];
  assign ppdu_in.ainit = any_cut_next ? 3'd3 : largest_next[2:0];
  assign ppdu_in.tag = user_tag;
  assign ppdu_in.single_eof = user_single_eof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
    end else if (user_valid) begin
      collecting <= !user_last;
    end
  end

  always_ff @(posedge clk) begin
    if (user_valid) begin
      largest <= largest_next;
      any_cut <= any_cut_next;
    end
  end

  // User and PPDU queues
  record_t [USER_DEPTH-1:0] user_queue;
  logic [3:0]               user_write;
  logic [3:0]               user_read;
  ppdu_t [PPDU_DEPTH-1:0]   ppdu_queue;
  logic [2:0]               ppdu_write;
  logic [2:0]               ppdu_read;
  logic [3:0]               ppdu_count;
  record_t                  record_head;
  ppdu_t                    ppdu_head;

  always_ff @(posedge clk) begin
    if (user_valid) begin
      user_queue[user_write] <= record_in;
    end
    if (user_valid && user_last) begin
      ppdu_queue[ppdu_write] <= ppdu_in;
    end
  end

  logic [3:0]  user_read_next;
  logic [3:0]  head_read_next;
  logic [17:0] head_ndbps;

  assign head_read_next = (user_read == 4'(USER_DEPTH - 1)) ? 4'd0 : user_read + 4'd1;
  assign user_read_next = pop_user ? head_read_next : user_read;

  // The head's N_DBPS is kept in a register so that the products of pass 2 start from a flop, not
  // from the 16-way read of the user queue. A record written into the head position shows up one
  // cycle late, which is harmless: it reaches the head that way only when no PPDU waits in the
  // PPDU queue, so no user is popped in the next cycle.
  always_ff @(posedge clk) begin
    head_ndbps <= user_queue[user_read_next].ndbps;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      user_write <= '0;
      user_read <= '0;
      ppdu_write <= '0;
      ppdu_read <= '0;
      ppdu_count <= '0;
    end else begin
      if (user_valid) begin
        user_write <= (user_write == 4'(USER_DEPTH - 1)) ? 4'd0 : user_write + 4'd1;
      end
      user_read <= user_read_next;
      ppdu_write <= ppdu_write + 3'(user_valid && user_last);
      ppdu_read <= ppdu_read + 3'(pop_ppdu);
      ppdu_count <= ppdu_count + 4'(user_valid && user_last) - 4'(pop_ppdu);
    end
  end

  assign record_head = user_queue[user_read];
  assign ppdu_head = ppdu_queue[ppdu_read];

  // Start of a PPDU
  logic       draining;
  logic [8:0] current_nsym;
  logic [2:0] current_ainit;
  logic [7:0] current_tag;
  logic       current_single_eof;
  logic [8:0] symbols_before;

  assign pop_ppdu = ppdu_count != 4'd0 && (!draining || record_head.last);
  assign pop_user = draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else if (pop_ppdu) begin
      draining <= 1'b1;
    end else if (pop_user && record_head.last) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_ppdu) begin
      current_nsym <= ppdu_head.nsym;
      current_ainit <= ppdu_head.ainit;
      current_tag <= ppdu_head.tag;
      current_single_eof <= ppdu_head.single_eof;
      symbols_before <= ppdu_head.nsym - 9'd1;
    end
  end

  // Pass 2 stage 1, products of (N - 1) * N_DBPS in two halves and N_DBPS,last. The PPDU fields travel with the user,
  // because the next PPDU can be popped in the cycle of this PPDU's last user.
  logic        pass1_valid;
  logic [7:0]  pass1_tag;
  logic        pass1_single_eof;
  logic [8:0]  pass1_nsym;
  logic [2:0]  pass1_ainit;
  logic [2:0]  pass1_slot;
  logic [2:0]  pass1_lane;
  logic        pass1_last;
  logic        pass1_error;
  logic [4:0]  pass1_count;
  logic [16:0] pass1_sum;
  logic [16:0] pass1_next_sum;
  logic        pass1_next_fits;
  logic [17:0] pass1_low;
  logic [17:0] pass1_high;
  logic [17:0] pass1_last_bits;
  logic [17:0] last_bits;

  always_comb begin
    case (current_ainit)
      3'd1: last_bits = 18'(record_head.ndbps_short);
      3'd2: last_bits = {1'b0, record_head.ndbps_short, 1'b0};
      3'd3: last_bits = 18'(record_head.ndbps_short) + {1'b0, record_head.ndbps_short, 1'b0};
      default: last_bits = head_ndbps;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass1_valid <= 1'b0;
    end else begin
      pass1_valid <= pop_user;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_user) begin
      pass1_slot <= record_head.slot;
      pass1_lane <= record_head.lane;
      pass1_last <= record_head.last;
      pass1_error <= record_head.error;
      pass1_count <= record_head.count;
      pass1_sum <= record_head.sum;
      pass1_next_sum <= record_head.next_sum;
      pass1_next_fits <= record_head.next_fits;
      pass1_low <= 18'(symbols_before) * 18'(head_ndbps[8:0]);
      pass1_high <= 18'(symbols_before) * 18'(head_ndbps[17:9]);
      pass1_last_bits <= last_bits;
      pass1_tag <= current_tag;
      pass1_single_eof <= current_single_eof;
      pass1_nsym <= current_nsym;
      pass1_ainit <= current_ainit;
    end
  end

  // Pass 2 stage 2, PSDU length
  logic        pass2_valid;
  logic [23:0] pass2_psdu_length;
  logic [2:0]  pass2_slot;
  logic [2:0]  pass2_lane;
  logic        pass2_last;
  logic        pass2_error;
  logic [4:0]  pass2_count;
  logic [16:0] pass2_sum;
  logic [16:0] pass2_next_sum;
  logic        pass2_next_fits;
  logic [7:0]  pass2_tag;
  logic        pass2_single_eof;
  logic [8:0]  pass2_nsym;
  logic [2:0]  pass2_ainit;

  logic signed [28:0] psdu_bits;

  assign psdu_bits = 29'(pass1_low) + 29'({pass1_high, 9'd0}) + 29'(pass1_last_bits) - 29'sd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass2_valid <= 1'b0;
    end else begin
      pass2_valid <= pass1_valid;
    end
  end

  // A negative length only arises for an empty pick at a limit of one symbol, and is reported as 0
  always_ff @(posedge clk) begin
    if (pass1_valid) begin
      pass2_psdu_length <= (psdu_bits < 0) ? 24'd0 : 24'(psdu_bits >>> 3);
      pass2_slot <= pass1_slot;
      pass2_lane <= pass1_lane;
      pass2_last <= pass1_last;
      pass2_error <= pass1_error;
      pass2_count <= pass1_count;
      pass2_sum <= pass1_sum;
      pass2_next_sum <= pass1_next_sum;
      pass2_next_fits <= pass1_next_fits;
      pass2_tag <= pass1_tag;
      pass2_single_eof <= pass1_single_eof;
      pass2_nsym <= pass1_nsym;
      pass2_ainit <= pass1_ainit;
    end
  end

  // Refit check and report
  logic [23:0] ampdu_length;
  logic [23:0] next_length;

  assign ampdu_length = {5'd0, pass2_sum, 2'b00};
  assign next_length = {5'd0, pass2_next_sum, 2'b00};

  always_ff @(posedge clk) begin
    if (rst_n && pass2_valid) begin
      refit_check : assert (pass2_psdu_length >= ampdu_length && (!pass2_next_fits || pass2_psdu_length < next_length))
        else $error("refit of slot %0d outside S(k) %0d to S(k+1) %0d: %0d", pass2_slot, ampdu_length, next_length,
                    pass2_psdu_length);
    end
  end

  assign report_valid = pass2_valid;
  assign report_tag = pass2_tag;
  assign report_last = pass2_last;
  assign report_slot = pass2_slot;
  assign report_lane = pass2_lane;
  assign report_psdu_length = pass2_psdu_length;
  assign report_eof_pad = pass2_psdu_length - ampdu_length;
  assign report_mpdu_count = pass2_count;
  assign report_error = pass2_error;
  assign report_eof_single = pass2_single_eof && pass2_count == 5'd1;
  assign report_nsym = pass2_nsym;
  assign report_ainit = pass2_ainit;

endmodule
