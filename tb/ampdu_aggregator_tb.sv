`timescale 1ns/1ps

// Self-checking top-level testbench of ampdu_aggregator
module ampdu_aggregator_tb;
  import ampdu_bench_pkg::*;

  // Loops that call a task or function carry unroll_disable. Verilator would otherwise unroll them with every call
  // copied in, which more than doubles the C++ of the bench and its compile time.
  localparam int LATENCY_LIMIT = 40;
  localparam int DEPTH_MIN = 12;
  localparam int DEPTH_MAX = 24;
  localparam int QUEUE_ENTRIES = 32;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Edges that the pins cannot show, taken from the RTL and each confirmed once with a probe build. Pass 1 takes a user
  // two edges after the edge that takes its field and one edge after the user ahead of it, when nothing is in flight.
  // A beat that passes straight through to a packer that waits for it faults the slot three edges after the port takes
  // it. The two edges of a short beat are the interface description's.
  localparam int PICK_EDGES = 2;
  localparam int PACKER_FAULT_EDGES = 3;
  localparam int SHORT_BEAT_FAULT_EDGES = 2;
  localparam int IDLE_EDGES = 16;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_FLUSH = 16'h0008;
  localparam logic [15:0] ADDR_ERROR = 16'h000c;
  localparam logic [15:0] ADDR_ERROR_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_REQUEST_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_MALFORMED = 16'h0018;
  localparam logic [15:0] ADDR_SCRATCH = 16'h001c;
  localparam logic [15:0] ADDR_STATUS = 16'h0020;

  // clocks, resets and test pins
  real core_period = 1.25;
  real reg_period = 5.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // MAC ports
  logic mac_req_valid = 1'b0;
  logic mac_req_ready;
  logic [63:0] mac_req_data = '0;
  logic mac_dma_valid = 1'b0;
  logic [7:0] mac_dma_ready;
  logic [2:0] mac_dma_user = '0;
  logic [127:0] mac_dma_data = '0;
  logic [3:0] mac_dma_bytes = '0;
  logic mac_dma_last = 1'b0;

  // PHY ports
  logic [7:0] phy_lane_valid;
  logic [7:0] phy_lane_ready = '0;
  logic [511:0] phy_lane_data;
  logic [7:0] phy_lane_last;
  logic phy_len_valid;
  logic [7:0] phy_len_tag;
  logic phy_len_last;
  logic [2:0] phy_len_slot;
  logic [2:0] phy_len_lane;
  logic [23:0] phy_len_psdu_length;
  logic [23:0] phy_len_eof_pad;
  logic [4:0] phy_len_mpdu_count;
  logic phy_len_error;
  logic [8:0] phy_len_nsym;
  logic [2:0] phy_len_ainit;

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  ampdu_aggregator dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .clk_reg             (clk_reg),
    .rst_reg_n           (rst_reg_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             ('0),
    .scan_out            (),
    .mac_req_valid       (mac_req_valid),
    .mac_req_ready       (mac_req_ready),
    .mac_req_data        (mac_req_data),
    .mac_dma_valid       (mac_dma_valid),
    .mac_dma_ready       (mac_dma_ready),
    .mac_dma_user        (mac_dma_user),
    .mac_dma_data        (mac_dma_data),
    .mac_dma_bytes       (mac_dma_bytes),
    .mac_dma_last        (mac_dma_last),
    .phy_lane_valid      (phy_lane_valid),
    .phy_lane_ready      (phy_lane_ready),
    .phy_lane_data       (phy_lane_data),
    .phy_lane_last       (phy_lane_last),
    .phy_len_valid       (phy_len_valid),
    .phy_len_tag         (phy_len_tag),
    .phy_len_last        (phy_len_last),
    .phy_len_slot        (phy_len_slot),
    .phy_len_lane        (phy_len_lane),
    .phy_len_psdu_length (phy_len_psdu_length),
    .phy_len_eof_pad     (phy_len_eof_pad),
    .phy_len_mpdu_count  (phy_len_mpdu_count),
    .phy_len_error       (phy_len_error),
    .phy_len_nsym        (phy_len_nsym),
    .phy_len_ainit       (phy_len_ainit),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // the register clock starts off any core edge
  initial begin
    #0.37;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // run control
  string test_name = "workload";
  int seed = 1;
  bit failed = 1'b0;
  int fail_count = 0;
  longint cycle = 0;
  bit checks_armed = 1'b0;
  longint land_cycles = 256;
  int watchdog_us = 40;
  bit verbose = 1'b0;

  // fail() only queues its message, and one process reports it and stops the run in the same time step. A function
  // body is copied into every caller, and fail() has over a thousand.
  string failures[$];
  bit failure_queued = 1'b0;

  function automatic void fail(string why);
    failures.push_back(why);
    failed = 1'b1;
    failure_queued = 1'b1;
  endfunction

  function automatic void report_failures();
    while (failures.size() > 0) begin
      string why;
      why = failures.pop_front();
      fail_count++;
      if (fail_count <= 12)
        $display("BENCH FAIL %s [cycle %0d, %0t]", why, cycle, $realtime);
      $error("%s", why);
    end
    failure_queued = 1'b0;
  endfunction

  initial
    forever begin
      wait (failure_queued);
      report_failures();
    end

  function automatic void bench_error(string why);
    fail({"bench: ", why});
  endfunction

  // records
  typedef struct {
    int length;
    int seq;
    longint accepted;
  } descriptor_t;

  typedef struct {
    logic [127:0] data;
    logic [3:0] bytes;
    logic last;
    bit marker_bad;
    int seq;
    int index;
  } dma_beat_t;

  class request_c;
    int tag;
    int users;
    int txop;
    int slot[8];
    int lane[8];
    int ru[8];
    int mcs[8];
    int streams[8];
    int ldpc[8];
    int exponent[8];
    longint header_cycle;
    longint field_edge[8];
    bit alone;
    function new();
      tag = 0;
      users = 1;
      txop = 1;
      header_cycle = 0;
      alone = 1'b0;
      for (int i = 0; i < 8; i++) begin
        slot[i] = i;
        lane[i] = i;
        ru[i] = 0;
        mcs[i] = 0;
        streams[i] = 1;
        ldpc[i] = 1;
        exponent[i] = 0;
      end
    endfunction
    function automatic bit uses_slot(int s);
      for (int i = 0; i < users; i++)
        if (slot[i] == s)
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  class psdu_c;
    int tag;
    int slot;
    int lane;
    int length;
    longint serial;
    int exact_until;
    int position;
    bit fault;
    bit padding_only;
    bit has_alternative;
    logic [31:0] alternative;
    int alternative_config;
    logic [7:0] bytes[];
    int mpdu_start[$];
    int mpdu_length[$];
    int mpdu_seq[$];
  endclass

  // golden figures typed in from the specification
  typedef struct {
    int tag;
    int count;
    longint psdu;
    longint eof;
    int nsym;
    int ainit;
    int ainit_deep;
  } golden_t;
  golden_t golden[$];

  // port queues of the MAC model
  logic [63:0] request_beats[$];
  int port_descriptors[8][$];
  dma_beat_t dma_queue[8][$];
  int next_seq[8];
  int next_tag = 0;
  int picked_seq_high[8];
  bit faulty_mpdu[int];
  longint marker_taken[int];
  int marker_wait[8];
  int request_idle_percent = 0;
  int header_gap = 16;
  int header_idle[int];
  longint last_header = -1000;
  int dma_idle_percent = 0;
  int dma_force_slot = -1;
  int dma_round = 0;
  int dma_turn = 0;
  bit request_taken = 1'b0;
  int lane_stall_percent[8];
  bit lane_block[8];

  // scoreboard state
  descriptor_t queue_model[8][$];
  request_c inflight[$];
  request_c mac_pending[$];
  psdu_c lane_expect[8][$];
  longint psdu_serial = 0;
  logic [63:0] lane_early_data[8][$];
  bit lane_early_last[8][$];
  bit lane_hold[8];
  logic [63:0] lane_hold_data[8];
  bit lane_hold_last[8];
  int slot_open_psdus[8];
  longint error_possible[8];
  longint error_certain[8];
  int error_cause[8];
  longint data_fault_from[8];
  longint data_fault_by[8];
  int lane_wait[8];
  longint dma_taken_edge[8];
  longint port_beat_edge = -1000;
  bit depth_ok[DEPTH_MAX + 1];
  longint expected_requests = 0;
  longint expected_malformed = 0;
  longint expected_errors = 0;

  // configuration history, oldest first
  int config_max_mpdus[$];
  bit config_single_eof[$];
  longint config_possible[$];
  longint config_certain[$];
  int config_floor = 0;
  logic [31:0] reg_config = 32'h0000_0100;

  // entry and report bounds of the admission rule, over every user field taken
  longint backlog_entry = -1000;
  longint backlog_even = -1000;
  longint backlog_report = -1000;
  longint backlog_next[8] = '{default: -1000};
  longint backlog_third[8] = '{default: -1000};
  int backlog_due = 0;
  int backlog_users = 1;
  int backlog_slots = 0;
  int backlog_lanes = 0;
  bit backlog_bad = 1'b0;
  int field_slot_last = -1;

  // request decoder
  bit decode_busy = 1'b0;
  int decode_have = 0;
  request_c decode_req;

  // report collection
  bit report_busy = 1'b0;
  request_c report_req;
  longint report_first = 0;
  int report_count = 0;
  int beat_slot[8];
  int beat_lane[8];
  int beat_count[8];
  longint beat_psdu[8];
  longint beat_eof[8];
  bit beat_error[8];
  int beat_nsym[8];
  int beat_ainit[8];

  // evaluation results
  string match_message;
  int fit_count[8];
  longint fit_sum[8];
  longint fit_next[8];
  longint fit_psdu[8];
  bit fit_error[8];
  int fit_depths[8];
  longint fit_pick_from[8];
  longint fit_pick_by[8];

  // statistics
  longint lane_bytes_total = 0;
  bit window_open = 1'b0;
  longint window_bytes = 0;
  longint window_start = 0;
  longint window_end = 0;
  int max_latency = 0;
  longint header_log[$];
  longint report_done_log[$];
  int report_tag_log[$];
  int worst_latency = -1;
  int worst_latency_tag = -1;
  string latency_misses[$];
  longint reports_seen = 0;
  longint dma_beats_taken = 0;
  longint request_beats_taken = 0;

  // directed phases
  string latency_label[int];
  int label_latency[string];
  int label_latency_tag[string];
  string label_latency_list[string];
  int mac_idle[int];
  bit request_pause = 1'b0;
  bit port_log_on = 1'b0;
  longint port_log_cycle[$];
  logic [63:0] port_log_beat[$];
  int dma_script[$];
  bit dma_hold[8];
  int dma_wait = 0;
  int dma_wait_max[8];
  int dma_wait_after_turn = 0;
  longint padding_turn[8];
  bit flush_open[8];
  int flush_seq[8];
  int flush_index[8];
  bit flush_turned[8];
  int flush_cuts = 0;
  int turn_offset[int];
  longint turn_edge[int];
  int overlap_lanes[2];
  int overlap_tags[2];
  int overlap_cycles = 0;
  int fault_tag = -1;
  int fault_delay[8];
  longint fault_due[8];
  longint fault_taken[8];
  int flag_tag = -1;
  int flag_seen[8];
  int flag_mpdus[8];
  longint flag_edge[8];

  // edges that the register timing checks measure from
  real reg_ack_time = 0.0;
  longint reg_ack_cycle = 0;
  real reg_first_edge = 0.0;
  bit ready_log_on = 1'b0;
  real ready_fall_times[$];
  bit stray_log_on = 1'b0;
  real stray_times[$];
  longint config_wait_until = 0;
  int config_tag = -1;
  int config_used = -1;

  initial begin
    for (int s = 0; s < 8; s++) begin
      next_seq[s] = 0;
      picked_seq_high[s] = -1;
      lane_stall_percent[s] = 0;
      lane_block[s] = 1'b0;
      lane_hold[s] = 1'b0;
      lane_hold_data[s] = '0;
      lane_hold_last[s] = 1'b0;
      slot_open_psdus[s] = 0;
      error_possible[s] = NEVER;
      error_certain[s] = NEVER;
      error_cause[s] = 0;
      data_fault_from[s] = NEVER;
      data_fault_by[s] = NEVER;
      lane_wait[s] = 0;
      dma_taken_edge[s] = -1000;
      dma_hold[s] = 1'b0;
      dma_wait_max[s] = 0;
      padding_turn[s] = NEVER;
      marker_wait[s] = -1;
      fault_delay[s] = -1;
      fault_due[s] = NEVER;
      fault_taken[s] = NEVER;
      flag_seen[s] = -1;
      flag_mpdus[s] = -1;
      flag_edge[s] = NEVER;
      flush_open[s] = 1'b0;
    end
    overlap_tags[0] = -1;
    overlap_tags[1] = -1;
    for (int d = 0; d <= DEPTH_MAX; d++)
      depth_ok[d] = (d >= DEPTH_MIN);
    for (int i = 0; i < 8; i++) begin
      fit_count[i] = 0;
      fit_sum[i] = 0;
      fit_next[i] = 0;
      fit_psdu[i] = 0;
      fit_error[i] = 1'b0;
      fit_depths[i] = 0;
      fit_pick_from[i] = 0;
      fit_pick_by[i] = 0;
    end
    config_max_mpdus.push_back(0);
    config_single_eof.push_back(1'b1);
    config_possible.push_back(0);
    config_certain.push_back(0);
  end

  // error states

  function automatic void enter_error(int s, int cause, longint possible, longint certain);
    if (error_possible[s] == NEVER) begin
      error_possible[s] = possible;
      error_cause[s] = cause;
      expected_errors++;
    end else if (possible < error_possible[s])
      error_possible[s] = possible;
    if (certain < error_certain[s])
      error_certain[s] = certain;
  endfunction

  // The first data length fault of a slot is found no sooner than edge from and no later than edge by
  function automatic void note_data_fault(int s, longint from, longint by);
    if (from < data_fault_from[s])
      data_fault_from[s] = from;
    if (by < data_fault_by[s])
      data_fault_by[s] = by;
  endfunction

  function automatic logic [31:0] expected_error_register();
    logic [31:0] value;
    value = '0;
    for (int s = 0; s < 8; s++)
      if (error_certain[s] <= cycle) begin
        value[s] = 1'b1;
        if (error_cause[s] == 1)
          value[8 + s] = 1'b1;
        else
          value[16 + s] = 1'b1;
      end
    return value;
  endfunction

  // request decoder

  function automatic void unpack_user(request_c r, int i, logic [23:0] field);
    field_slot_last = field[2:0];
    r.slot[i] = field[2:0];
    r.lane[i] = field[5:3];
    r.ru[i] = field[9:6];
    r.mcs[i] = field[13:10];
    r.streams[i] = int'(field[15:14]) + 1;
    r.ldpc[i] = field[16];
    r.exponent[i] = field[19:17];
  endfunction

  function automatic void finish_request();
    request_c r;
    bit good;
    r = decode_req;
    good = (r.txop >= 2);
    for (int i = 0; i < r.users; i++) begin
      if (r.mcs[i] > 13 || r.ldpc[i] != 1)
        good = 1'b0;
      for (int j = 0; j < i; j++)
        if (r.slot[i] == r.slot[j] || r.lane[i] == r.lane[j])
          good = 1'b0;
    end
    if (!good) begin
      expected_malformed++;
      return;
    end
    expected_requests++;
    inflight.push_back(r);
    header_log.push_back(r.header_cycle);
  endfunction

  function automatic void take_descriptor(logic [63:0] beat);
    int s;
    descriptor_t entry;
    s = beat[34:32];
    entry.length = beat[13:0];
    entry.seq = beat[31:14];
    entry.accepted = cycle;
    if (port_descriptors[s].size() > 0)
      void'(port_descriptors[s].pop_front());
    if (error_certain[s] <= cycle)
      return;
    if (error_possible[s] <= cycle) begin
      bench_error($sformatf("descriptor for slot %0d while its error state is undecided", s));
      return;
    end
    if (entry.length == 0) begin
      enter_error(s, 1, cycle, cycle);
      return;
    end
    if (queue_model[s].size() >= QUEUE_ENTRIES) begin
      /*verilator unroll_disable*/
      foreach (inflight[i])
        if (inflight[i].uses_slot(s))
          bench_error($sformatf("descriptor to slot %0d may or may not find a full queue", s));
      enter_error(s, 1, cycle, cycle);
      return;
    end
    queue_model[s].push_back(entry);
  endfunction

  // PSDUs owed by a lane or slot count from the user field until the PHY takes the last beat
  function automatic void check_credits(int tag);
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++) begin
      int owed_lane;
      int owed_slot;
      owed_lane = lane_expect[n].size();
      owed_slot = slot_open_psdus[n];
      /*verilator unroll_disable*/
      foreach (inflight[g]) begin
        if (inflight[g].uses_slot(n))
          owed_slot++;
        for (int j = 0; j < inflight[g].users; j++)
          if (inflight[g].lane[j] == n)
            owed_lane++;
      end
      if (owed_lane >= 8 || owed_slot >= 8)
        fail($sformatf("header of tag %0d taken while %s %0d owes %0d PSDUs (eight credits)", tag,
                       owed_lane >= 8 ? "lane" : "slot", n, owed_lane >= 8 ? owed_lane : owed_slot));
    end
  endfunction

  // A header taken at a boundary must leave an unseen eight-user request room in the latency limit, whatever its
  // slots. Every beat then updates the bounds as the specification states, the fields in port order.
  function automatic bit backlog_field_bad(logic [19:0] field);
    return field[13:10] > 4'd13 || !field[16];
  endfunction

  function automatic void backlog_field(logic [19:0] field, int place, int left, bit bad, bit repeated, bit pick);
    longint entry;
    longint bubble;
    int s;
    s = int'(field[2:0]);
    bubble = cycle + 6 + place - backlog_even - 1;
    if (bubble < 0)
      bubble = 0;
    if (bubble > 4)
      bubble = 4;
    backlog_even = (backlog_even + 1 > cycle + 6 + place) ? backlog_even + 1 : cycle + 6 + place;
    entry = backlog_entry + 1 + bubble;
    if (cycle + 6 + place > entry)
      entry = cycle + 6 + place;
    if (repeated) begin
      if (backlog_entry + 6 > entry)
        entry = backlog_entry + 6;
    end else if (backlog_next[s] > entry)
      entry = backlog_next[s];
    if (!pick)
      ;
    else if (bad)
      backlog_next[s] = entry + 6;
    else
      backlog_next[s] = (entry + 2 > backlog_third[s]) ? entry + 2 : backlog_third[s];
    if (pick)
      backlog_third[s] = entry + 8;
    backlog_entry = entry;
    if (entry + 15 + backlog_users + left > backlog_report)
      backlog_report = entry + 15 + backlog_users + left;
  endfunction

  function automatic void backlog_clear(int slots);
    for (int u = 0; u < 8; u++)
      if (slots[u] && backlog_third[u] - 2 > backlog_next[u])
        backlog_next[u] = backlog_third[u] - 2;
  endfunction

  function automatic void check_backlog(logic [63:0] beat);
    bit bad;
    bit two;
    if (beat[63:62] == 2'b01 && backlog_due == 0) begin
      longint slot_worst;
      longint gap;
      slot_worst = -1000;
      gap = cycle + 5 - backlog_even;
      if (gap < 0)
        gap = 0;
      if (gap > 4)
        gap = 4;
      for (int u = 0; u < 8; u++)
        if (backlog_next[u] > slot_worst)
          slot_worst = backlog_next[u];
      if (backlog_entry > cycle + LATENCY_LIMIT - 32 || backlog_entry + 1 + gap > cycle + LATENCY_LIMIT - 30
          || slot_worst > cycle + LATENCY_LIMIT - 30
          || backlog_report > cycle + LATENCY_LIMIT - 8)
        fail($sformatf("header of tag %0d taken at a request boundary with the last entry due at edge %0d, a slot free at edge %0d and the report until edge %0d (edge %0d, limits +%0d, +%0d and +%0d)",
                       beat[61:54], backlog_entry, slot_worst, backlog_report, cycle, LATENCY_LIMIT - 32,
                       LATENCY_LIMIT - 30, LATENCY_LIMIT - 8));
    end

    // a beat other than USERS ends the request in progress as malformed
    if (beat[63:62] != 2'b10 && backlog_due != 0) begin
      backlog_clear(backlog_slots);
      backlog_due = 0;
    end
    case (beat[63:62])
      2'b01: begin
        backlog_due = int'(beat[53:51]);
        backlog_users = backlog_due + 1;
        backlog_slots = 1 << beat[2:0];
        backlog_lanes = 1 << beat[5:3];
        backlog_bad = backlog_field_bad(beat[19:0]) || beat[50:42] < 9'd2;
        if (backlog_report < cycle)
          backlog_report = cycle;
        backlog_report += backlog_users;
        backlog_field(beat[19:0], 0, backlog_due, backlog_bad, 1'b0, !backlog_bad || backlog_due != 0);
      end
      2'b10: begin
        if (backlog_due != 0) begin
          two = backlog_due >= 2;
          bad = backlog_bad || backlog_field_bad(beat[19:0]) || backlog_slots[beat[2:0]] || backlog_lanes[beat[5:3]];
          if (two)
            bad = bad || backlog_field_bad(beat[43:24]) || backlog_slots[beat[26:24]] || backlog_lanes[beat[29:27]]
                  || beat[26:24] == beat[2:0] || beat[29:27] == beat[5:3];
          if (bad)
            backlog_clear(backlog_slots);
          backlog_bad = bad;
          backlog_field(beat[19:0], 0, backlog_due - 1, bad, 1'b0, !bad || backlog_due > (two ? 2 : 1));
          backlog_slots |= 1 << beat[2:0];
          backlog_lanes |= 1 << beat[5:3];
          if (two) begin
            backlog_field(beat[43:24], 1, backlog_due - 2, bad, beat[26:24] == beat[2:0], !bad || backlog_due > 2);
            backlog_slots |= 1 << beat[26:24];
            backlog_lanes |= 1 << beat[29:27];
          end
          backlog_due -= two ? 2 : 1;
        end
      end
      default: ;
    endcase

    // capped 64 edges ahead as in the block
    if (backlog_entry > cycle + 64)
      backlog_entry = cycle + 64;
    if (backlog_report > cycle + 64)
      backlog_report = cycle + 64;
    for (int u = 0; u < 8; u++) begin
      if (backlog_next[u] > cycle + 64)
        backlog_next[u] = cycle + 64;
      if (backlog_third[u] > cycle + 64)
        backlog_third[u] = cycle + 64;
    end
  endfunction

  function automatic void decode_beat(logic [63:0] beat);
    check_backlog(beat);
    case (beat[63:62])
      2'b00: begin
        if (decode_busy) begin
          decode_busy = 1'b0;
          expected_malformed++;
        end
        take_descriptor(beat);
      end
      2'b01: begin
        bit alone;
        alone = !decode_busy && inflight.size() == 0 && cycle - port_beat_edge >= IDLE_EDGES;
        if (decode_busy) begin
          decode_busy = 1'b0;
          expected_malformed++;
        end
        check_credits(beat[61:54]);
        decode_req = new;
        decode_req.tag = beat[61:54];
        decode_req.users = int'(beat[53:51]) + 1;
        decode_req.txop = beat[50:42];
        decode_req.header_cycle = cycle;
        decode_req.alone = alone;
        decode_req.field_edge[0] = cycle;
        unpack_user(decode_req, 0, beat[23:0]);
        decode_have = 1;
        if (decode_req.users == 1)
          finish_request();
        else
          decode_busy = 1'b1;
      end
      2'b10: begin
        if (!decode_busy)
          expected_malformed++;
        else begin
          unpack_user(decode_req, decode_have, beat[23:0]);
          decode_req.field_edge[decode_have] = cycle;
          decode_have++;
          if (decode_have < decode_req.users) begin
            unpack_user(decode_req, decode_have, beat[47:24]);
            decode_req.field_edge[decode_have] = cycle;
            decode_have++;
          end
          if (decode_have == decode_req.users) begin
            decode_busy = 1'b0;
            finish_request();
          end
        end
      end
      default: begin
        if (decode_busy)
          bench_error("reserved beat inside a request");
        expected_malformed++;
      end
    endcase
  endfunction

  // PPDU evaluation

  function automatic string request_text(request_c r);
    string text;
    text = $sformatf("T %0d header at cycle %0d, users", r.txop, r.header_cycle);
    for (int i = 0; i < r.users; i++)
      text = {text, $sformatf(" slot %0d lane %0d ru %0d mcs %0d nss %0d exp %0d queue %0d;", r.slot[i], r.lane[i],
                              r.ru[i], r.mcs[i], r.streams[i], r.exponent[i], queue_model[r.slot[i]].size())};
    return text;
  endfunction

  function automatic string point_text(longint point);
    return $sformatf("(%0d, %0d)", point / 8, point % 8);
  endfunction

  // The pick of user i starts no sooner than edge from and no later than edge by. Only a request taken with nothing in
  // flight and an idle port has its picks at known edges; otherwise the bound is the user's report beat.
  function automatic void pick_edges(request_c r, int i, output longint from, output longint by);
    from = r.field_edge[0] + PICK_EDGES;
    for (int j = 1; j <= i; j++)
      if (r.field_edge[j] + PICK_EDGES > from + 1)
        from = r.field_edge[j] + PICK_EDGES;
      else
        from++;
    by = r.alone ? from : report_first + i - 1;
  endfunction

  function automatic string edges_text(longint from, longint by);
    if (from == NEVER)
      return "at no edge yet";
    if (from == by)
      return $sformatf("at edge %0d", from);
    if (by == NEVER)
      return $sformatf("at edge %0d or later", from);
    return $sformatf("between edges %0d and %0d", from, by);
  endfunction

  function automatic bit match_ppdu(request_c r, int config_index);
    int max_mpdus;
    longint common;
    longint common_symbols;
    int common_a;
    longint txop_point;
    longint own_max;
    bit cut_possible;
    bit nocut_possible;
    max_mpdus = config_max_mpdus[config_index];
    common_symbols = beat_nsym[0];
    common_a = beat_ainit[0];
    common = common_symbols * 8 + common_a;
    txop_point = longint'(r.txop) * 8 + 3;
    own_max = 0;
    cut_possible = 1'b0;
    nocut_possible = 1'b1;
    for (int i = 1; i < r.users; i++)
      if (beat_nsym[i] != beat_nsym[0] || beat_ainit[i] != beat_ainit[0]) begin
        match_message = $sformatf("beat %0d carries common point (%0d, %0d) but beat 0 carries (%0d, %0d)",
                                  i, beat_nsym[i], beat_ainit[i], beat_nsym[0], beat_ainit[0]);
        return 1'b0;
      end

    /*verilator unroll_disable*/
    for (int i = 0; i < r.users; i++) begin
      int s;
      longint nd;
      longint ns;
      longint capacity;
      longint limit;
      bit cut_yes;
      bit cut_no;
      longint own;
      longint pick_from;
      longint pick_by;
      bit flag_allowed;
      bit stand_allowed;
      s = r.slot[i];
      nd = ndbps(r.ru[i], r.mcs[i], r.streams[i]);
      ns = ndbps_short(r.ru[i], r.mcs[i], r.streams[i]);
      capacity = capacity_at(r.txop, nd, ns);
      limit = ampdu_limit(r.exponent[i]);
      cut_yes = 1'b0;
      cut_no = 1'b0;
      if (capacity < 0) begin
        bench_error($sformatf("tag %0d slot %0d has a capacity below zero at T = %0d", r.tag, s, r.txop));
        return 1'b0;
      end

      // The flag is the slot's state at the decode, or a data length fault found before the pick starts. The report is
      // fixed once the pick has started.
      pick_edges(r, i, pick_from, pick_by);
      fit_pick_from[i] = pick_from;
      fit_pick_by[i] = pick_by;
      if (error_cause[s] == 2) begin
        flag_allowed = data_fault_from[s] < pick_by;
        stand_allowed = data_fault_by[s] >= pick_from;
      end else begin
        flag_allowed = error_possible[s] < r.header_cycle;
        stand_allowed = error_certain[s] >= r.header_cycle;
      end
      if (beat_error[i]) begin
        if (!flag_allowed) begin
          if (error_cause[s] == 2)
            match_message = $sformatf("slot %0d reported with phy_len_error, but its data length fault was found %s, no sooner than its pick started %s, and a report is fixed once its pick has started",
                                      s, edges_text(data_fault_from[s], data_fault_by[s]), edges_text(pick_from, pick_by));
          else
            match_message = $sformatf("slot %0d reported with phy_len_error but it is not in its error state", s);
          return 1'b0;
        end
        if (beat_count[i] != 0) begin
          match_message = $sformatf("slot %0d reported with phy_len_error and mpdu_count %0d", s, beat_count[i]);
          return 1'b0;
        end
        fit_count[i] = 0;
        fit_sum[i] = 0;
        fit_next[i] = UNBOUNDED;
        fit_error[i] = 1'b1;
        fit_depths[i] = 0;
        cut_no = 1'b1;
      end else begin
        int sure;
        int maybe;
        longint subframes[$];
        string seen_counts;
        bit found;
        int hits;
        if (!stand_allowed) begin
          if (error_cause[s] == 2)
            match_message = $sformatf("slot %0d reported without phy_len_error (mpdu_count %0d), but its data length fault was found %s, before its pick started %s",
                                      s, beat_count[i], edges_text(data_fault_from[s], data_fault_by[s]),
                                      edges_text(pick_from, pick_by));
          else
            match_message = $sformatf("slot %0d is in its error state but was reported without phy_len_error (mpdu_count %0d)",
                                      s, beat_count[i]);
          return 1'b0;
        end
        sure = 0;
        foreach (queue_model[s][j]) begin
          if (queue_model[s][j].accepted < r.header_cycle)
            sure = j + 1;
          subframes.push_back(subframe_length(queue_model[s][j].length));
        end
        maybe = sure;
        found = 1'b0;
        hits = 0;
        seen_counts = "";
        fit_next[i] = 0;
        for (int n = sure; n <= maybe; n++)
          for (int d = DEPTH_MIN; d <= DEPTH_MAX; d++) begin
            pick_t pick;
            if (!depth_ok[d])
              continue;
            pick = fit_pick(subframes, n, d, max_mpdus, capacity, limit);
            if (pick.k == beat_count[i]) begin
              found = 1'b1;
              hits |= (1 << d);
              if (pick.cut)
                cut_yes = 1'b1;
              else
                cut_no = 1'b1;
              if (pick.sum_next > fit_next[i])
                fit_next[i] = pick.sum_next;
            end else if (seen_counts == "")
              seen_counts = $sformatf("%0d", pick.k);
            else
              seen_counts = {seen_counts, $sformatf("/%0d", pick.k)};
          end
        if (!found) begin
          match_message = $sformatf("slot %0d lane %0d mpdu_count expected %s seen %0d (queue %0d entries, capacity %0d, A-MPDU limit %0d, max_mpdus %0d)",
                                    s, r.lane[i], seen_counts, beat_count[i], maybe, capacity, limit, max_mpdus);
          return 1'b0;
        end
        fit_count[i] = beat_count[i];
        fit_sum[i] = 0;
        for (int j = 0; j < beat_count[i]; j++)
          fit_sum[i] += subframes[j];
        fit_error[i] = 1'b0;
        fit_depths[i] = hits;
      end
      own = point_of(fit_sum[i], nd, ns);
      if (own > txop_point) begin
        fail($sformatf("model: tag %0d slot %0d own point %s beyond (T, 3) = %s",
                       r.tag, s, point_text(own), point_text(txop_point)));
        return 1'b0;
      end
      if (own > own_max)
        own_max = own;
      if (cut_yes)
        cut_possible = 1'b1;
      if (!cut_no)
        nocut_possible = 1'b0;
    end

    if (!((cut_possible && common == txop_point) || (nocut_possible && common == own_max))) begin
      if (cut_possible && nocut_possible)
        match_message = $sformatf("common point expected %s or %s seen %s", point_text(txop_point),
                                  point_text(own_max), point_text(common));
      else
        match_message = $sformatf("common point expected %s (%s) seen %s",
                                  cut_possible ? point_text(txop_point) : point_text(own_max),
                                  cut_possible ? "TXOP cut" : "largest own point", point_text(common));
      return 1'b0;
    end

    /*verilator unroll_disable*/
    for (int i = 0; i < r.users; i++) begin
      longint nd;
      longint ns;
      longint psdu;
      nd = ndbps(r.ru[i], r.mcs[i], r.streams[i]);
      ns = ndbps_short(r.ru[i], r.mcs[i], r.streams[i]);
      psdu = psdu_at(common_symbols, common_a, nd, ns);
      fit_psdu[i] = psdu;
      if (beat_psdu[i] != psdu) begin
        match_message = $sformatf("slot %0d lane %0d psdu_length expected %0d seen %0d (N_DBPS %0d, N_DBPS,short %0d, k %0d)",
                                  r.slot[i], r.lane[i], psdu, beat_psdu[i], nd, ns, fit_count[i]);
        return 1'b0;
      end
      if (beat_eof[i] != psdu - fit_sum[i]) begin
        match_message = $sformatf("slot %0d lane %0d eof_pad expected %0d seen %0d (A-MPDU %0d octets)",
                                  r.slot[i], r.lane[i], psdu - fit_sum[i], beat_eof[i], fit_sum[i]);
        return 1'b0;
      end
      if (psdu < 0)
        fail($sformatf("model: tag %0d slot %0d gets a PSDU of %0d octets", r.tag, r.slot[i], psdu));
      if (!fit_error[i] && (psdu < fit_sum[i] || psdu >= fit_next[i]))
        fail($sformatf("model: refit bound broken for tag %0d slot %0d (S(k) %0d, PSDU %0d, S(k+1) %0d)",
                       r.tag, r.slot[i], fit_sum[i], psdu, fit_next[i]));
    end
    return 1'b1;
  endfunction

  function automatic void build_psdu(request_c r, int i, bit single_eof, bit lenient, int alternative_config);
    psdu_c p;
    int s;
    int position;
    int k;
    s = r.slot[i];
    k = fit_count[i];
    p = new;
    p.tag = r.tag;
    p.slot = s;
    p.lane = r.lane[i];
    p.length = int'(fit_psdu[i]);
    p.serial = psdu_serial++;
    p.exact_until = p.length;
    p.position = 0;
    p.fault = 1'b0;
    p.padding_only = 1'b0;
    p.has_alternative = 1'b0;
    p.alternative = '0;
    p.alternative_config = alternative_config;
    p.bytes = new[p.length];
    position = 0;
    /*verilator unroll_disable*/
    for (int m = 0; m < k; m++) begin
      descriptor_t entry;
      logic [31:0] word;
      entry = queue_model[s].pop_front();
      picked_seq_high[s] = entry.seq;
      p.mpdu_start.push_back(position);
      p.mpdu_length.push_back(entry.length);
      p.mpdu_seq.push_back(entry.seq);
      if (faulty_mpdu.exists(s * 1048576 + entry.seq) && !p.fault) begin
        int key;
        key = s * 1048576 + entry.seq;
        p.fault = 1'b1;
        p.exact_until = position;

        // the packer cannot find the fault before the MAC has sent the beat whose marker is wrong
        if (!marker_taken.exists(key)) begin
          if (marker_wait[s] < 0)
            marker_wait[s] = key;
        end else begin
          longint found;
          found = marker_taken[key] + PACKER_FAULT_EDGES;
          if (found <= fit_pick_from[i])
            found = fit_pick_from[i] + 1;
          enter_error(s, 2, marker_taken[key] > r.header_cycle ? marker_taken[key] : r.header_cycle, NEVER);
          note_data_fault(s, found, NEVER);
        end
      end
      word = delimiter(entry.length, single_eof && k == 1);
      if (k == 1 && alternative_config >= 0) begin
        p.has_alternative = 1'b1;
        p.alternative = delimiter(entry.length, !single_eof);
      end
      for (int b = 0; b < 4; b++)
        p.bytes[position + b] = word[8 * b +: 8];
      position += 4;
      for (int b = 0; b < entry.length; b++)
        p.bytes[position + b] = mpdu_byte(s, entry.seq, b);
      position += entry.length;
      while (position % 4 != 0) begin
        p.bytes[position] = 8'h00;
        position++;
      end
    end
    while (p.length - position >= 4) begin
      p.bytes[position] = 8'h01;
      p.bytes[position + 1] = 8'h00;
      p.bytes[position + 2] = 8'h79;
      p.bytes[position + 3] = 8'h4e;
      position += 4;
    end
    while (position < p.length) begin
      p.bytes[position] = 8'h00;
      position++;
    end
    if (lenient)
      p.exact_until = 0;
    if (flush_open[s])
      flush_cuts += flush_turn(p);

    // A PSDU of length 0 keeps its credits until the crossbar passes over it, which is no sooner than the PHY takes
    // the last beat of the PSDU ahead of it on the lane.
    if (p.length == 0 && lane_expect[p.lane].size() == 0)
      return;
    lane_expect[p.lane].push_back(p);
    slot_open_psdus[s]++;
  endfunction

  function automatic void note_latency(int tag, int latency);
    if (latency > worst_latency) begin
      worst_latency = latency;
      worst_latency_tag = tag;
    end
  endfunction

  function automatic void evaluate_ppdu();
    request_c r;
    int lo;
    int hi;
    int chosen;
    string messages;
    int alternative;
    int latency;
    r = report_req;
    lo = 0;
    hi = 0;
    for (int c = 0; c < config_possible.size(); c++) begin
      if (config_possible[c] <= r.header_cycle)
        hi = c;
      if (config_certain[c] <= r.header_cycle)
        lo = c;
    end
    if (config_floor > lo)
      lo = config_floor;
    if (lo > hi) begin
      fail($sformatf("tag %0d uses an older configuration than an earlier PPDU", r.tag));
      return;
    end
    chosen = -1;
    alternative = -1;
    messages = "";
    /*verilator unroll_disable*/
    for (int c = lo; c <= hi; c++) begin
      if (match_ppdu(r, c)) begin
        if (chosen < 0)
          chosen = c;
        else if (alternative < 0 && config_single_eof[c] != config_single_eof[chosen])
          alternative = c;
        continue;
      end
      if (chosen >= 0)
        continue;
      if (hi > lo)
        messages = {messages, $sformatf(" [with max_mpdus %0d single_eof %0d] ", config_max_mpdus[c], config_single_eof[c])};
      messages = {messages, match_message};
    end
    // The request stays pending after a mismatch, so the run ends here rather than at the next wait
    if (chosen < 0) begin
      fail($sformatf("model: report of tag %0d (%0d users, T %0d, header at cycle %0d) does not match: %s",
                     r.tag, r.users, r.txop, r.header_cycle, messages));
      run_ending = 1'b1;
      return;
    end
    config_floor = chosen;
    if (r.tag == config_tag)
      config_used = chosen;
    void'(match_ppdu(r, chosen));

    latency = int'(cycle - r.header_cycle);
    if (verbose || latency > LATENCY_LIMIT) begin
      string text;
      text = "";
      for (int i = 0; i < r.users; i++)
        text = {text, $sformatf(" s%0d:l%0d:k%0d%s:%0d", r.slot[i], r.lane[i], beat_count[i], beat_error[i] ? "E" : "",
                                beat_psdu[i])};
      $display("[%0d] tag %0d T %0d header %0d latency %0d point (%0d, %0d)%s", cycle, r.tag, r.txop,
               r.header_cycle, latency, beat_nsym[0], beat_ainit[0], text);
    end
    // Every PPDU is held to the limit. A miss is reported when the run ends, so that it hides no later phase.
    // Cycles in which the MAC itself held back a beat of a directed request are not the block's and are taken off.
    if (latency_label.exists(r.tag)) begin
      string label;
      int directed;
      label = latency_label[r.tag];
      latency_label.delete(r.tag);
      directed = latency;
      if (mac_idle.exists(r.tag)) begin
        directed -= mac_idle[r.tag];
        mac_idle.delete(r.tag);
      end
      if (!label_latency_list.exists(label))
        label_latency_list[label] = "";
      label_latency_list[label] = {label_latency_list[label], $sformatf(" %0d:%0d", r.tag, directed)};
      if (!label_latency.exists(label) || directed > label_latency[label]) begin
        label_latency[label] = directed;
        label_latency_tag[label] = r.tag;
      end
      note_latency(r.tag, directed);
    end else begin
      note_latency(r.tag, latency);
      if (latency > LATENCY_LIMIT)
        latency_misses.push_back($sformatf("tag %0d latency %0d cycles from its header (cycle %0d) to its last report beat, limit %0d",
                                           r.tag, latency, r.header_cycle, LATENCY_LIMIT));
    end
    if (latency > max_latency)
      max_latency = latency;

    /*verilator unroll_disable*/
    for (int i = 0; i < r.users; i++) begin
      int s;
      int hits;
      bit lenient;
      s = r.slot[i];
      if (!fit_error[i]) begin
        hits = 0;
        for (int d = DEPTH_MIN; d <= DEPTH_MAX; d++) begin
          depth_ok[d] = depth_ok[d] && fit_depths[i][d];
          if (depth_ok[d])
            hits++;
        end
        if (hits == 0)
          fail($sformatf("no FIT_DEPTH from %0d to %0d explains the picks up to tag %0d", DEPTH_MIN, DEPTH_MAX, r.tag));
      end
      if (fit_error[i] && error_certain[s] > report_first)
        error_certain[s] = report_first;
      if (fit_error[i] && error_cause[s] == 2 && data_fault_by[s] > report_first)
        data_fault_by[s] = report_first;
      // a fault that may be found before this PSDU is listed, up to the PPDU's last report beat, lets it turn anywhere
      lenient = !fit_error[i] && error_possible[s] <= cycle;
      build_psdu(r, i, config_single_eof[chosen], lenient, alternative);
    end

    /*verilator unroll_disable*/
    foreach (golden[g])
      if (golden[g].tag == r.tag) begin
        int ainit;
        ainit = depth_ok[DEPTH_MIN] ? golden[g].ainit : golden[g].ainit_deep;
        if (beat_count[0] != golden[g].count || beat_psdu[0] != golden[g].psdu || beat_eof[0] != golden[g].eof ||
            beat_nsym[0] != golden[g].nsym || beat_ainit[0] != ainit)
          fail($sformatf("tag %0d expected k %0d PSDU %0d EOF %0d point (%0d, %0d) seen k %0d PSDU %0d EOF %0d point (%0d, %0d)",
                         r.tag, golden[g].count, golden[g].psdu, golden[g].eof, golden[g].nsym, ainit,
                         beat_count[0], beat_psdu[0], beat_eof[0], beat_nsym[0], beat_ainit[0]));
        golden.delete(g);
        break;
      end

    if (r.tag == flag_tag)
      for (int i = 0; i < r.users; i++) begin
        flag_seen[r.slot[i]] = beat_error[i];
        flag_mpdus[r.slot[i]] = beat_count[i];
        flag_edge[r.slot[i]] = report_first + i;
      end

    if (mac_pending.size() > 0) begin
      if (mac_pending[0].tag != r.tag)
        bench_error($sformatf("decoded tag %0d but the MAC sent tag %0d next", r.tag, mac_pending[0].tag));
      void'(mac_pending.pop_front());
    end
    reports_seen++;
    report_done_log.push_back(cycle);
    report_tag_log.push_back(r.tag);
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++)
      drain_early(n);
  endfunction

  // lanes

  function automatic string psdu_region(psdu_c p, int offset);
    for (int m = 0; m < p.mpdu_start.size(); m++) begin
      if (offset < p.mpdu_start[m] + 4 && offset >= p.mpdu_start[m])
        return $sformatf("delimiter of MPDU %0d", m);
      if (offset < p.mpdu_start[m] + 4 + p.mpdu_length[m] && offset >= p.mpdu_start[m])
        return $sformatf("MPDU %0d octet %0d", m, offset - p.mpdu_start[m] - 4);
      if (m + 1 == p.mpdu_start.size() || offset < p.mpdu_start[m + 1])
        if (offset < p.mpdu_start[m] + subframe_length(p.mpdu_length[m]))
          return $sformatf("pad of MPDU %0d", m);
    end
    return "EOF padding";
  endfunction

  function automatic logic [7:0] padding_octet(int length, int offset);
    logic [31:0] word;
    word = 32'h4e79_0001;
    if (length - (offset - offset % 4) < 4)
      return 8'h00;
    return word[8 * (offset % 4) +: 8];
  endfunction

  function automatic void check_lane_beat(int n, logic [63:0] data, bit last);
    psdu_c p;
    int count;
    bit final_beat;
    p = lane_expect[n][0];
    if (p.position == 0 && p.has_alternative && data[31:0] === p.alternative && p.length >= 4) begin
      for (int b = 0; b < 4; b++)
        p.bytes[b] = p.alternative[8 * b +: 8];
      if (p.alternative_config > config_floor)
        config_floor = p.alternative_config;
    end
    /*verilator unroll_disable*/
    for (int b = 0; b < 8; b++) begin
      int offset;
      offset = p.position + b;
      if (offset < p.length) begin
        if (offset < p.exact_until && data[8 * b +: 8] !== p.bytes[offset]) begin
          fail($sformatf("lane %0d tag %0d slot %0d PSDU octet %0d of %0d (%s) expected 0x%02x seen 0x%02x",
                         n, p.tag, p.slot, offset, p.length, psdu_region(p, offset), p.bytes[offset], data[8 * b +: 8]));
          break;
        end
      end else if (data[8 * b +: 8] !== 8'h00) begin
        fail($sformatf("lane %0d tag %0d last beat octet %0d above the PSDU end is 0x%02x, not zero",
                       n, p.tag, b, data[8 * b +: 8]));
        break;
      end
    end

    // past a data length fault the PSDU goes on as expected, then turns to EOF padding at a word boundary
    /*verilator unroll_disable*/
    for (int group = 0; group < 2; group++) begin
      int offset;
      bit normal;
      bit padding;
      offset = p.position + 4 * group;
      if (offset >= p.length || offset + 4 <= p.exact_until)
        continue;
      normal = !p.padding_only;
      padding = 1'b1;
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++)
        if (offset + b < p.length) begin
          if (data[8 * (4 * group + b) +: 8] !== p.bytes[offset + b])
            normal = 1'b0;
          if (data[8 * (4 * group + b) +: 8] !== padding_octet(p.length, offset + b))
            padding = 1'b0;
        end
      if (!normal && !padding) begin
        fail($sformatf("lane %0d tag %0d slot %0d PSDU octets %0d to %0d after a data length fault are %s and not EOF padding (0x%08x)",
                       n, p.tag, p.slot, offset, offset + 3, p.padding_only ? "past EOF padding" : "neither the expected octets",
                       data[32 * group +: 32]));
        break;
      end
      if (!normal && !p.padding_only) begin
        p.padding_only = 1'b1;
        padding_turn[p.slot] = cycle;
        turn_offset[p.tag * 8 + p.slot] = offset;
        turn_edge[p.tag * 8 + p.slot] = cycle;
        if (verbose)
          $display("[%0d] lane %0d tag %0d slot %0d turns to EOF padding at octet %0d of %0d", cycle, n, p.tag, p.slot,
                   offset, p.length);
      end
    end
    count = p.length - p.position;
    if (count > 8)
      count = 8;
    p.position += 8;
    lane_bytes_total += count;
    if (window_open)
      window_bytes += count;
    final_beat = (p.position >= p.length);
    if (last !== final_beat)
      fail($sformatf("lane %0d tag %0d slot %0d phy_lane_last %0d at octet %0d of a %0d-octet PSDU",
                     n, p.tag, p.slot, last, p.position - 8, p.length));
    if (final_beat || last) begin
      void'(lane_expect[n].pop_front());
      slot_open_psdus[p.slot]--;
      if (p.fault && error_certain[p.slot] > cycle)
        error_certain[p.slot] = cycle;
      if (p.fault && data_fault_by[p.slot] > cycle)
        data_fault_by[p.slot] = cycle;
      while (lane_expect[n].size() > 0 && lane_expect[n][0].length == 0) begin
        slot_open_psdus[lane_expect[n][0].slot]--;
        void'(lane_expect[n].pop_front());
      end
    end
  endfunction

  function automatic void take_lane_beat(int n, logic [63:0] data, bit last);
    if (lane_expect[n].size() == 0) begin
      lane_early_data[n].push_back(data);
      lane_early_last[n].push_back(last);
      if (lane_early_data[n].size() > 64)
        fail($sformatf("lane %0d carries beats that no reported PSDU explains", n));
      return;
    end
    check_lane_beat(n, data, last);
  endfunction

  function automatic void drain_early(int n);
    /*verilator unroll_disable*/
    while (lane_early_data[n].size() > 0 && lane_expect[n].size() > 0) begin
      logic [63:0] data;
      bit last;
      data = lane_early_data[n].pop_front();
      last = lane_early_last[n].pop_front();
      check_lane_beat(n, data, last);
    end
  endfunction

  // port monitors

  function automatic void monitor_request_port();
    logic [63:0] beat;
    request_taken = 1'b0;
    if (!(mac_req_valid && mac_req_ready === 1'b1))
      return;
    if (request_beats.size() == 0) begin
      bench_error("request beat taken with nothing queued");
      return;
    end
    beat = request_beats.pop_front();
    if (beat !== mac_req_data)
      bench_error("request beat on the port differs from the queue head");
    request_taken = 1'b1;
    if (beat[63:62] == 2'b01 && header_idle.exists(int'(beat[61:54])))
      header_idle.delete(int'(beat[61:54]));
    request_beats_taken++;
    if (stray_log_on && beat[63:62] == 2'b11)
      stray_times.push_back($realtime);
    if (port_log_on) begin
      port_log_cycle.push_back(cycle);
      port_log_beat.push_back(beat);
    end
    if (beat[63:62] == 2'b01)
      last_header = cycle;
    if (beat[63:62] == 2'b01 && fault_tag >= 0 && beat[61:54] == 8'(fault_tag))
      for (int s = 0; s < 8; s++)
        if (fault_delay[s] >= 0)
          fault_due[s] = cycle + fault_delay[s];
    decode_beat(beat);
    port_beat_edge = cycle;
  endfunction

  function automatic void monitor_dma_port();
    dma_beat_t beat;
    int s;

    // scripted beats, with the edges each one waited; one edge is allowed for the registered ready
    if (dma_script.size() > 0 && mac_dma_valid) begin
      s = mac_dma_user;
      if (mac_dma_ready[s] === 1'b1) begin
        if (dma_wait > dma_wait_max[s])
          dma_wait_max[s] = dma_wait;
        if (cycle - dma_wait > padding_turn[s] + 1 && dma_wait > dma_wait_after_turn)
          dma_wait_after_turn = dma_wait;
        dma_wait = 0;
        void'(dma_script.pop_front());
      end else
        dma_wait++;
    end

    if (!(mac_dma_valid && mac_dma_ready[mac_dma_user] === 1'b1))
      return;
    s = mac_dma_user;
    if (dma_queue[s].size() == 0) begin
      bench_error("DMA beat taken with nothing queued");
      return;
    end
    beat = dma_queue[s].pop_front();
    if (beat.data !== mac_dma_data)
      bench_error("DMA beat on the port differs from the queue head");
    dma_beats_taken++;
    if (fault_due[s] != NEVER && fault_taken[s] == NEVER)
      fault_taken[s] = cycle;
    if (!beat.last && beat.bytes != 0) begin
      enter_error(s, 2, cycle, cycle);
      note_data_fault(s, cycle + SHORT_BEAT_FAULT_EDGES, cycle + SHORT_BEAT_FAULT_EDGES);
    end
    if (beat.marker_bad)
      take_marker_beat(s, beat.seq);
    dma_taken_edge[s] = cycle;
  endfunction

  // The packer can find a marker on the wrong beat only once the MAC has sent that beat, so an MPDU picked before it
  // waits for it here. From then on every PSDU that the slot still owes may turn to EOF padding after the octets
  // already checked. When the PSDU of that MPDU has starved its lane with ready high, and the slot took no other beat
  // meanwhile, the packer waits with its ring empty and the beat passes straight through.
  function automatic void take_marker_beat(int s, int seq);
    int key;
    longint by;
    key = s * 1048576 + seq;
    marker_taken[key] = cycle;
    if (marker_wait[s] != key)
      return;
    marker_wait[s] = -1;
    enter_error(s, 2, cycle, NEVER);
    by = NEVER;
    for (int n = 0; n < 8; n++)
      if (lane_expect[n].size() > 0 && lane_expect[n][0].slot == s && lane_expect[n][0].fault &&
          lane_wait[n] >= IDLE_EDGES && cycle - dma_taken_edge[s] >= IDLE_EDGES)
        by = cycle + PACKER_FAULT_EDGES;
    note_data_fault(s, cycle + PACKER_FAULT_EDGES, by);
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++)
      foreach (lane_expect[n][j])
        if (lane_expect[n][j].slot == s && lane_expect[n][j].exact_until > lane_expect[n][j].position)
          lane_expect[n][j].exact_until = lane_expect[n][j].position;
  endfunction

  // cycles in which the second lane carries the later PPDU while the first lane still owes the earlier one
  function automatic void watch_overlap();
    int first;
    int second;
    bit earlier_open;
    if (overlap_tags[1] < 0)
      return;
    first = overlap_lanes[0];
    second = overlap_lanes[1];
    earlier_open = 1'b0;
    foreach (lane_expect[first][j])
      if (lane_expect[first][j].tag == overlap_tags[0])
        earlier_open = 1'b1;
    if (earlier_open && phy_lane_valid[second] === 1'b1 && phy_lane_ready[second] && lane_expect[second].size() > 0 &&
        lane_expect[second][0].tag == overlap_tags[1])
      overlap_cycles++;
  endfunction

  function automatic void monitor_lanes();
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++) begin
      if (phy_lane_valid[n] !== 1'b0 || !phy_lane_ready[n] || lane_expect[n].size() == 0)
        lane_wait[n] = 0;
      else
        lane_wait[n]++;
      if (lane_hold[n]) begin
        if (phy_lane_valid[n] !== 1'b1 || phy_lane_data[64 * n +: 64] !== lane_hold_data[n] ||
            phy_lane_last[n] !== lane_hold_last[n])
          fail($sformatf("lane %0d withdrew or changed a beat before the PHY took it", n));
        lane_hold[n] = 1'b0;
      end
      if (phy_lane_valid[n] === 1'b1) begin
        if (phy_lane_ready[n])
          take_lane_beat(n, phy_lane_data[64 * n +: 64], phy_lane_last[n]);
        else begin
          lane_hold[n] = 1'b1;
          lane_hold_data[n] = phy_lane_data[64 * n +: 64];
          lane_hold_last[n] = phy_lane_last[n];
        end
      end
    end
  endfunction

  function automatic void monitor_report();
    int i;
    if (phy_len_valid !== 1'b1) begin
      if (report_busy)
        fail($sformatf("report of tag %0d stopped after %0d of %0d beats", report_req.tag, report_count,
                       report_req.users));
      report_busy = 1'b0;
      return;
    end
    if (!report_busy) begin
      if (inflight.size() == 0) begin
        fail($sformatf("report beat with tag %0d slot %0d but no request is in flight", phy_len_tag, phy_len_slot));
        return;
      end
      report_req = inflight[0];
      report_busy = 1'b1;
      report_first = cycle;
      report_count = 0;
      if (phy_len_tag != report_req.tag) begin
        string where;
        where = "no request in flight has it";
        foreach (inflight[j])
          if (inflight[j].tag == phy_len_tag && j > 0)
            where = $sformatf("it belongs to the request in flight at position %0d", j);
        fail($sformatf("report order: expected tag %0d (oldest request, %s), seen tag %0d; %s",
                       report_req.tag, request_text(report_req), phy_len_tag, where));
        return;
      end
    end
    i = report_count;
    if (phy_len_tag != report_req.tag)
      fail($sformatf("report beat %0d of tag %0d carries tag %0d", i, report_req.tag, phy_len_tag));
    if (phy_len_slot != report_req.slot[i] || phy_len_lane != report_req.lane[i])
      fail($sformatf("report beat %0d of tag %0d: slot %0d lane %0d expected, seen slot %0d lane %0d",
                     i, report_req.tag, report_req.slot[i], report_req.lane[i], phy_len_slot, phy_len_lane));
    if (phy_len_last !== (i == report_req.users - 1))
      fail($sformatf("report beat %0d of %0d of tag %0d has phy_len_last %0d", i, report_req.users,
                     report_req.tag, phy_len_last));
    beat_slot[i] = phy_len_slot;
    beat_lane[i] = phy_len_lane;
    beat_count[i] = phy_len_mpdu_count;
    beat_psdu[i] = phy_len_psdu_length;
    beat_eof[i] = phy_len_eof_pad;
    beat_error[i] = phy_len_error;
    beat_nsym[i] = phy_len_nsym;
    beat_ainit[i] = phy_len_ainit;
    report_count++;
    if (report_count == report_req.users) begin
      evaluate_ppdu();
      void'(inflight.pop_front());
      report_busy = 1'b0;
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (checks_armed && !rst_core_n) begin
      if (mac_req_ready !== 1'b0 || mac_dma_ready !== 8'h00 || phy_lane_valid !== 8'h00 || phy_len_valid !== 1'b0)
        fail($sformatf("core port active while rst_core_n is low (mac_req_ready %b mac_dma_ready %b phy_lane_valid %b phy_len_valid %b)",
                       mac_req_ready, mac_dma_ready, phy_lane_valid, phy_len_valid));
      request_taken = 1'b0;
      for (int n = 0; n < 8; n++)
        lane_hold[n] = 1'b0;
    end else if (checks_armed) begin
      monitor_request_port();
      monitor_dma_port();
      watch_overlap();
      monitor_lanes();
      monitor_report();
      if (inflight.size() > 0 && !report_busy) begin
        request_c oldest;
        oldest = inflight[0];
        if (cycle - oldest.header_cycle > 2000) begin
          fail($sformatf("no report for tag %0d (%s) %0d cycles after its header", oldest.tag, request_text(oldest),
                         cycle - oldest.header_cycle));
          void'(inflight.pop_front());
        end
      end
    end
  end

  always @(posedge reg_ack) begin
    reg_ack_time = $realtime;
    reg_ack_cycle = cycle;
  end

  always @(posedge rst_reg_n) begin
    @(posedge clk_reg);
    reg_first_edge = $realtime;
  end

  always @(negedge mac_req_ready)
    if (ready_log_on)
      ready_fall_times.push_back($realtime);

  // drivers

  always @(negedge clk_core) begin
    if (request_beats.size() == 0 || request_pause)
      mac_req_valid <= 1'b0;
    else if (request_beats[0][63:62] == 2'b01 && cycle + 1 - last_header < header_gap)
      mac_req_valid <= 1'b0;
    else if (request_beats[0][63:62] == 2'b01 && header_idle.exists(int'(request_beats[0][61:54]))
             && cycle - port_beat_edge < header_idle[int'(request_beats[0][61:54])])
      mac_req_valid <= 1'b0;
    else if ((!mac_req_valid || request_taken) && request_idle_percent > 0 && $urandom_range(0, 99) < request_idle_percent)
      mac_req_valid <= 1'b0;
    else begin
      mac_req_valid <= 1'b1;
      mac_req_data <= request_beats[0];
    end
  end

  // The port takes the header of fault_tag at the next edge. The request driver offers it now, because it draws no idle
  // cycles in the directed phases and mac_req_ready changes only at an edge.
  function automatic bit fault_header_next();
    return fault_tag >= 0 && request_idle_percent == 0 && !request_pause && request_beats.size() > 0 &&
           request_beats[0][63:62] == 2'b01 && request_beats[0][61:54] == 8'(fault_tag) &&
           cycle + 1 - last_header >= header_gap && mac_req_ready === 1'b1;
  endfunction

  // the slot whose held beat is due at the next edge, which for a delay of 0 is the header's
  function automatic int due_slot();
    for (int s = 0; s < 8; s++)
      if (dma_queue[s].size() > 0 && (fault_due[s] != NEVER ? cycle + 1 == fault_due[s] : fault_delay[s] == 0 && fault_header_next()))
        return s;
    return -1;
  endfunction

  always @(negedge clk_core) begin
    int chosen;
    chosen = -1;
    if (due_slot() >= 0)
      chosen = due_slot();
    else if (dma_script.size() > 0) begin
      if (dma_queue[dma_script[0]].size() > 0)
        chosen = dma_script[0];
    end else if (dma_force_slot >= 0) begin
      if (dma_queue[dma_force_slot].size() > 0)
        chosen = dma_force_slot;
    end else if (!(dma_idle_percent > 0 && $urandom_range(0, 99) < dma_idle_percent)) begin
      // data that a pick already needs goes first, but every fourth cycle is plain round robin
      dma_turn = (dma_turn + 1) % 4;
      for (int pass = (dma_turn == 0) ? 1 : 0; pass < 2 && chosen < 0; pass++)
        for (int j = 0; j < 8; j++) begin
          int s;
          s = (dma_round + j) % 8;
          if (dma_queue[s].size() > 0 && mac_dma_ready[s] === 1'b1 && !dma_hold[s] &&
              (pass == 1 || dma_queue[s][0].seq <= picked_seq_high[s])) begin
            chosen = s;
            break;
          end
        end
    end
    if (chosen >= 0) begin
      mac_dma_valid <= 1'b1;
      mac_dma_user <= 3'(chosen);
      mac_dma_data <= dma_queue[chosen][0].data;
      mac_dma_bytes <= dma_queue[chosen][0].bytes;
      mac_dma_last <= dma_queue[chosen][0].last;
      dma_round <= (chosen + 1) % 8;
    end else
      mac_dma_valid <= 1'b0;
  end

  always @(negedge clk_core)
    for (int n = 0; n < 8; n++)
      phy_lane_ready[n] <= !lane_block[n] && !(lane_stall_percent[n] > 0 && $urandom_range(0, 99) < lane_stall_percent[n]);

  // MAC model

  function automatic void send_descriptor(int s, int length, int data_length = -1, int bad_beat = -1);
    int seq;
    int beats;
    int marker_bad;
    logic [63:0] beat;
    seq = next_seq[s];
    next_seq[s] = (next_seq[s] + 1) % 262144;
    beat = '0;
    beat[63:62] = 2'b00;
    beat[61:35] = 27'($urandom);
    beat[34:32] = 3'(s);
    beat[31:14] = 18'(seq);
    beat[13:0] = 14'(length);
    request_beats.push_back(beat);
    port_descriptors[s].push_back(length);
    if (data_length < 0)
      data_length = length;
    if (data_length != length)
      faulty_mpdu[s * 1048576 + seq] = 1'b1;
    beats = (data_length + 15) / 16;

    // the first beat whose end-of-MPDU marker differs from what the descriptor's length gives
    marker_bad = -1;
    if (data_length != length)
      marker_bad = ((length + 15) / 16 < beats ? (length + 15) / 16 : beats) - 1;
    for (int b = 0; b < beats; b++) begin
      dma_beat_t dma;
      int count;
      dma.data = '0;
      count = data_length - 16 * b;
      if (count > 16)
        count = 16;
      for (int j = 0; j < count; j++)
        dma.data[8 * j +: 8] = mpdu_byte(s, seq, 16 * b + j);
      dma.last = (b == beats - 1);
      dma.bytes = 4'(count);
      dma.marker_bad = (b == marker_bad);
      if (b == bad_beat) begin
        dma.last = 1'b0;
        dma.bytes = 4'd8;
      end
      dma.seq = seq;
      dma.index = b;
      dma_queue[s].push_back(dma);
    end
  endfunction

  function automatic logic [23:0] user_field(request_c r, int i);
    logic [23:0] field;
    field[2:0] = 3'(r.slot[i]);
    field[5:3] = 3'(r.lane[i]);
    field[9:6] = 4'(r.ru[i]);
    field[13:10] = 4'(r.mcs[i]);
    field[15:14] = 2'(r.streams[i] - 1);
    field[16] = r.ldpc[i][0];
    field[19:17] = 3'(r.exponent[i]);
    field[23:20] = 4'($urandom);
    return field;
  endfunction

  function automatic request_c new_request(int users, int txop);
    request_c r;
    r = new;
    r.users = users;
    r.txop = txop;
    r.tag = next_tag;
    next_tag = (next_tag + 1) % 256;
    return r;
  endfunction

  function automatic void set_user(request_c r, int i, int s, int lane, int ru, int mcs, int streams, int exponent);
    r.slot[i] = s;
    r.lane[i] = lane;
    r.ru[i] = ru;
    r.mcs[i] = mcs;
    r.streams[i] = streams;
    r.exponent[i] = exponent;
  endfunction

  function automatic void send_request(request_c r, bit reported = 1'b1);
    logic [63:0] beat;
    beat = '0;
    beat[63:62] = 2'b01;
    beat[61:54] = 8'(r.tag);
    beat[53:51] = 3'(r.users - 1);
    beat[50:42] = 9'(r.txop);
    beat[23:0] = user_field(r, 0);
    request_beats.push_back(beat);
    /*verilator unroll_disable*/
    for (int i = 1; i < r.users; i += 2) begin
      beat = '0;
      beat[63:62] = 2'b10;
      beat[61:48] = 14'($urandom);
      beat[23:0] = user_field(r, i);
      beat[47:24] = (i + 1 < r.users) ? user_field(r, i + 1) : 24'($urandom);
      request_beats.push_back(beat);
    end
    if (reported)
      mac_pending.push_back(r);
  endfunction

  // ainit_deep is the a,init expected when the window holds more than DEPTH_MIN entries, if that differs
  function automatic void add_golden(int tag, int count, longint psdu, longint eof, int nsym, int ainit, int ainit_deep = -1);
    golden_t g;
    g.tag = tag;
    g.count = count;
    g.psdu = psdu;
    g.eof = eof;
    g.nsym = nsym;
    g.ainit = ainit;
    g.ainit_deep = (ainit_deep < 0) ? ainit : ainit_deep;
    golden.push_back(g);
  endfunction

  // descriptors for the slot that the MAC has sent and no report has taken yet
  function automatic int outstanding(int s);
    return queue_model[s].size() + port_descriptors[s].size();
  endfunction

  // most entries that a request still in flight can take from slot s
  function automatic int most_taken(request_c r, int i, longint sorted[$]);
    longint nd;
    longint ns;
    longint room;
    longint sum;
    int taken;
    nd = ndbps(r.ru[i], r.mcs[i], r.streams[i]);
    ns = ndbps_short(r.ru[i], r.mcs[i], r.streams[i]);
    room = capacity_at(r.txop, nd, ns);
    if (ampdu_limit(r.exponent[i]) < room)
      room = ampdu_limit(r.exponent[i]);
    sum = 0;
    taken = 0;
    foreach (sorted[j]) begin
      if (sum + sorted[j] > room || taken == DEPTH_MAX)
        break;
      sum += sorted[j];
      taken++;
    end
    return taken;
  endfunction

  // entries that a request sent now on slot s will surely find
  function automatic int slot_floor(int s);
    longint sorted[$];
    int total;
    foreach (queue_model[s][j])
      sorted.push_back(subframe_length(queue_model[s][j].length));
    foreach (port_descriptors[s][j])
      sorted.push_back(subframe_length(port_descriptors[s][j]));
    sorted.sort();
    total = sorted.size();
    /*verilator unroll_disable*/
    foreach (mac_pending[g])
      for (int i = 0; i < mac_pending[g].users; i++)
        if (mac_pending[g].slot[i] == s)
          total -= most_taken(mac_pending[g], i, sorted);
    return total;
  endfunction

  int backlog_limit = 1;

  // PSDUs still owed on a lane or by a slot's packer, reported or not
  function automatic int lane_backlog(int n);
    int count;
    count = lane_expect[n].size();
    foreach (mac_pending[g])
      for (int i = 0; i < mac_pending[g].users; i++)
        if (mac_pending[g].lane[i] == n)
          count++;
    return count;
  endfunction

  function automatic int slot_backlog(int s);
    int count;
    count = slot_open_psdus[s];
    /*verilator unroll_disable*/
    foreach (mac_pending[g])
      if (mac_pending[g].uses_slot(s))
        count++;
    return count;
  endfunction

  task automatic wait_room(request_c r);
    int waited;
    bit room;
    waited = 0;
    do begin
      room = 1'b1;
      /*verilator unroll_disable*/
      for (int i = 0; i < r.users; i++)
        if (slot_backlog(r.slot[i]) > backlog_limit || lane_backlog(r.lane[i]) > backlog_limit)
          room = 1'b0;
      if (!room) begin
        @(negedge clk_core);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("lanes did not drain within %0d cycles (%s)", waited, state_text()));
          finish_run();
        end
      end
    end while (!room);
  endtask

  function automatic bit slot_busy(int s);
    /*verilator unroll_disable*/
    foreach (mac_pending[g])
      if (mac_pending[g].uses_slot(s))
        return 1'b1;
    /*verilator unroll_disable*/
    foreach (inflight[g])
      if (inflight[g].uses_slot(s))
        return 1'b1;
    return slot_open_psdus[s] != 0;
  endfunction

  function automatic void random_rate(request_c r, int i, longint nd_low, longint nd_high);
    for (int tries = 0; tries < 200; tries++) begin
      int ru;
      int mcs;
      int streams;
      longint nd;
      ru = $urandom_range(0, 15);
      mcs = $urandom_range(0, 13);
      streams = $urandom_range(1, 4);
      nd = ndbps(ru, mcs, streams);
      if (nd >= nd_low && nd <= nd_high) begin
        r.ru[i] = ru;
        r.mcs[i] = mcs;
        r.streams[i] = streams;
        return;
      end
    end
    r.ru[i] = 0;
    r.mcs[i] = 1;
    r.streams[i] = 1;
  endfunction

  // a TXOP limit that gives every user at least 8 octets and nobody more than psdu_max
  function automatic int pick_txop(request_c r, longint psdu_max, int low_bias_percent);
    int low;
    int high;
    low = -1;
    high = -1;
    for (int t = 2; t <= 511; t++) begin
      longint smallest;
      longint largest;
      smallest = NEVER;
      largest = 0;
      for (int i = 0; i < r.users; i++) begin
        longint c;
        c = capacity_at(t, ndbps(r.ru[i], r.mcs[i], r.streams[i]), ndbps_short(r.ru[i], r.mcs[i], r.streams[i]));
        if (c < smallest)
          smallest = c;
        if (c > largest)
          largest = c;
      end
      if (largest > psdu_max)
        break;
      if (smallest >= 8) begin
        if (low < 0)
          low = t;
        high = t;
      end
    end
    if (low < 0)
      return -1;
    if (low_bias_percent > 0 && $urandom_range(0, 99) < low_bias_percent)
      return $urandom_range(low, low + (high - low) / 4);
    return $urandom_range(low, high);
  endfunction

  typedef struct {
    int slot_mask;
    int users_min;
    int users_max;
    longint nd_low;
    longint nd_high;
    longint psdu_max;
    int mpdu_min;
    int mpdu_max;
    int queue_target;
    int beats_ahead;
    int exponent_max;
  } traffic_t;

  function automatic traffic_t default_traffic();
    traffic_t t;
    t.slot_mask = 8'hff;
    t.users_min = 1;
    t.users_max = 4;
    t.nd_low = 24;
    t.nd_high = 2400;
    t.psdu_max = 1200;
    t.mpdu_min = 1;
    t.mpdu_max = 700;
    t.queue_target = 8;
    t.beats_ahead = 6;
    t.exponent_max = 7;
    return t;
  endfunction

  // a random request over the profile, or null when no slot can take one now
  function automatic request_c random_request(traffic_t t);
    request_c r;
    int slots[$];
    int lanes[$];
    int users;
    int txop;
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      if (t.slot_mask[s] && error_possible[s] == NEVER && slot_floor(s) >= 1 && slot_backlog(s) <= backlog_limit)
        slots.push_back(s);
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++)
      if (lane_backlog(n) <= backlog_limit)
        lanes.push_back(n);
    if (slots.size() < t.users_min || lanes.size() < t.users_min)
      return null;
    slots.shuffle();
    lanes.shuffle();
    users = $urandom_range(t.users_min, t.users_max);
    if (users > slots.size())
      users = slots.size();
    if (users > lanes.size())
      users = lanes.size();
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 20; attempt++) begin
      r = new;
      r.users = users;
      /*verilator unroll_disable*/
      for (int i = 0; i < users; i++) begin
        r.slot[i] = slots[i];
        r.lane[i] = lanes[i];
        r.exponent[i] = $urandom_range(0, t.exponent_max);
        random_rate(r, i, t.nd_low, t.nd_high);
      end
      txop = pick_txop(r, t.psdu_max, 30);
      if (txop > 0) begin
        r.txop = txop;
        r.tag = next_tag;
        next_tag = (next_tag + 1) % 256;
        return r;
      end
    end
    return null;
  endfunction

  bit traffic_stop = 1'b0;
  int traffic_issued = 0;

  // sustained random traffic until count requests are sent or traffic_stop is raised
  task automatic run_traffic(traffic_t t, int count);
    int issued;
    issued = 0;
    /*verilator unroll_disable*/
    while (issued < count && !traffic_stop) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        if (t.slot_mask[s] && error_possible[s] == NEVER)
          while (outstanding(s) < t.queue_target && outstanding(s) < QUEUE_ENTRIES)
            send_descriptor(s, $urandom_range(t.mpdu_min, t.mpdu_max));
      if (request_beats.size() < t.beats_ahead) begin
        request_c r;
        r = random_request(t);
        if (r != null) begin
          send_request(r);
          issued++;
          traffic_issued++;
        end
      end
      @(negedge clk_core);
    end
  endtask

  // waits

  task automatic wait_cycles(int count);
    /*verilator unroll_disable*/
    repeat (count) @(posedge clk_core);
  endtask

  function automatic string state_text();
    string text;
    text = $sformatf("beats queued %0d, requests pending %0d, in flight %0d, lane PSDUs", request_beats.size(),
                     mac_pending.size(), inflight.size());
    for (int n = 0; n < 8; n++)
      text = {text, $sformatf(" %0d", lane_expect[n].size())};
    return text;
  endfunction

  function automatic bit quiet();
    if (request_beats.size() != 0 || mac_pending.size() != 0 || inflight.size() != 0 || report_busy || decode_busy)
      return 1'b0;
    for (int n = 0; n < 8; n++)
      if (lane_expect[n].size() != 0 || lane_early_data[n].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    /*verilator unroll_disable*/
    while (!quiet()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no progress within %0d cycles (%s)", what, limit, state_text()));
        finish_run();
      end
    end
  endtask

  task automatic wait_slot_idle(int s, int limit);
    int waited;
    waited = 0;
    /*verilator unroll_disable*/
    while (slot_busy(s) || port_descriptors[s].size() != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("slot %0d did not go idle within %0d cycles (%s)", s, limit, state_text()));
        finish_run();
      end
    end
  endtask

  task automatic wait_port_empty(int limit);
    int waited;
    waited = 0;
    /*verilator unroll_disable*/
    while (request_beats.size() != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("request port stalled for %0d cycles (%s)", limit, state_text()));
        finish_run();
      end
    end
  endtask

  task automatic wait_dma_empty(int limit, logic [7:0] held = 8'h00);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 1'b0;
      for (int s = 0; s < 8; s++)
        if (dma_queue[s].size() != 0 && !held[s])
          busy = 1'b1;
      if (busy) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("DMA port stalled for %0d cycles", limit));
          finish_run();
        end
      end
    end while (busy);
  endtask

  // register host

  // register transfers, made by one process for the same reason
  bit reg_op_start = 1'b0;
  bit reg_op_done = 1'b0;
  bit reg_op_write;
  logic [15:0] reg_op_address;
  logic [31:0] reg_op_wdata;
  logic [31:0] reg_op_rdata;

  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    wait (!reg_op_start && !reg_op_done);
    reg_op_write = write;
    reg_op_address = address;
    reg_op_wdata = wdata;
    reg_op_start = 1'b1;
    wait (reg_op_done);
    rdata = reg_op_rdata;
    reg_op_start = 1'b0;
    wait (!reg_op_done);
  endtask

  initial
    forever begin
      int edges;
      wait (reg_op_start);
      @(negedge clk_reg);
      reg_req = 1'b1;
      reg_write = reg_op_write;
      reg_addr = reg_op_address;
      reg_wdata = reg_op_wdata;
      edges = 0;
      do begin
        @(posedge clk_reg);
        edges++;
      end while (reg_ack !== 1'b1 && edges < 12);
      if (reg_ack !== 1'b1) begin
        fail($sformatf("reg_ack never rose for %s of 0x%04x", reg_op_write ? "write" : "read", reg_op_address));
        finish_run();
      end
      if (edges > 3)
        fail($sformatf("reg_ack rose %0d edges after reg_req for 0x%04x, the interface allows two", edges - 1, reg_op_address));
      reg_op_rdata = reg_rdata;
      @(negedge clk_reg);
      reg_req = 1'b0;
      edges = 0;
      do begin
        @(posedge clk_reg);
        edges++;
      end while (reg_ack !== 1'b0 && edges < 12);
      if (edges > 2)
        fail($sformatf("reg_ack stayed high %0d edges after reg_req fell (0x%04x)", edges - 1, reg_op_address));
      reg_op_done = 1'b1;
      wait (!reg_op_start);
      reg_op_done = 1'b0;
    end

  task automatic reg_write32(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_read32(logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read32(address, value);
    if (value !== expected)
      fail($sformatf("register %s (0x%04x) expected 0x%08x seen 0x%08x", name, address, expected, value));
  endtask

  // let a status transfer land, then compare every status register
  task automatic check_status_registers();
    /*verilator unroll_disable*/
    repeat (48) @(posedge clk_reg);
    reg_expect(ADDR_ERROR, expected_error_register(), "ERROR");
    reg_expect(ADDR_ERROR_COUNT, 32'(expected_errors > 65535 ? 65535 : expected_errors), "ERROR_COUNT");
    reg_expect(ADDR_REQUEST_COUNT, 32'(expected_requests), "REQUEST_COUNT");
    reg_expect(ADDR_MALFORMED, 32'(expected_malformed > 65535 ? 65535 : expected_malformed), "MALFORMED");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS");
  endtask

  function automatic void push_config(int max_mpdus, bit single_eof, longint possible, longint certain);
    config_max_mpdus.push_back(max_mpdus);
    config_single_eof.push_back(single_eof);
    config_possible.push_back(possible);
    config_certain.push_back(certain);
  endfunction

  task automatic write_config(int max_mpdus, bit single_eof);
    logic [31:0] value;
    int index;
    value = '0;
    value[4:0] = 5'(max_mpdus);
    value[8] = single_eof;
    push_config(max_mpdus, single_eof, cycle, NEVER);
    index = config_possible.size() - 1;
    reg_write32(ADDR_CONFIG, value);

    // Every header taken more than eight clk_reg cycles after the acknowledge uses the new value. The phases still wait
    // as long as they did before, so their traffic is unchanged.
    config_certain[index] = reg_ack_cycle + longint'(8.0 * reg_period / core_period) + 1;
    config_wait_until = cycle + land_cycles;
    reg_config = value;
  endtask

  task automatic wait_config_landed();
    while (cycle < config_certain[config_certain.size() - 1] || cycle < config_wait_until)
      @(posedge clk_core);
  endtask

  // From the flush on, the packer of a healthy slot finishes its PSDUs as in the error state. The PSDU that waits for
  // the first beat the MAC never sent turns to EOF padding where that beat's data would start, which is just after
  // the delimiter when it is the first beat of its MPDU, and every later PSDU of the slot is EOF padding throughout.
  // A PSDU reported while the flush is pending turns the same way when it is built.
  function automatic int flush_turn(psdu_c p);
    int s;
    int cut;
    s = p.slot;
    cut = -1;
    if (flush_turned[s])
      cut = 0;
    else
      foreach (p.mpdu_seq[m])
        if (p.mpdu_seq[m] == flush_seq[s] && cut < 0)
          cut = p.mpdu_start[m] + 4 + 16 * flush_index[s];
    if (cut < 0)
      return 0;
    flush_turned[s] = 1'b1;
    if (cut < p.position)
      bench_error($sformatf("flush of slot %0d: the lane already passed octet %0d of tag %0d, whose data was never sent",
                            s, cut, p.tag));
    for (int b = cut; b < p.length; b++)
      p.bytes[b] = padding_octet(p.length, b);
    p.exact_until = p.length;
    return 1;
  endfunction

  // marks the MAC's first unsent beat of slot s and returns the number of open PSDUs changed
  function automatic int flush_cut(int s);
    psdu_c open_psdus[$];
    int changed;
    if (error_possible[s] != NEVER || dma_queue[s].size() == 0)
      return 0;
    flush_open[s] = 1'b1;
    flush_seq[s] = dma_queue[s][0].seq;
    flush_index[s] = dma_queue[s][0].index;
    flush_turned[s] = 1'b0;
    for (int n = 0; n < 8; n++)
      foreach (lane_expect[n][j])
        if (lane_expect[n][j].slot == s)
          open_psdus.push_back(lane_expect[n][j]);
    open_psdus.sort(p) with (p.serial);
    changed = 0;
    /*verilator unroll_disable*/
    foreach (open_psdus[j])
      changed += flush_turn(open_psdus[j]);
    return changed;
  endfunction

  // The MAC stops the slots' DMA two cycles ahead, so no beat is on the port when their data is dropped
  task automatic flush_start(logic [7:0] mask, output bit held[8]);
    for (int s = 0; s < 8; s++) begin
      held[s] = dma_hold[s];
      if (mask[s])
        dma_hold[s] = 1'b1;
    end
    repeat (2) @(negedge clk_core);
    for (int s = 0; s < 8; s++)
      if (mask[s]) begin
        flush_cuts += flush_cut(s);
        dma_queue[s].delete();
      end
    reg_write32(ADDR_FLUSH, 32'(mask));
  endtask

  task automatic flush_finish(logic [7:0] mask, bit held[8]);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read32(ADDR_FLUSH, value);
      polls++;
      if (polls > 200) begin
        fail($sformatf("FLUSH bits 0x%02x still set after %0d reads", value[7:0] & mask, polls));
        finish_run();
      end
    end while ((value[7:0] & mask) != 8'h00);
    for (int s = 0; s < 8; s++)
      if (mask[s]) begin
        queue_model[s].delete();
        error_possible[s] = NEVER;
        error_certain[s] = NEVER;
        error_cause[s] = 0;
        data_fault_from[s] = NEVER;
        data_fault_by[s] = NEVER;
        marker_wait[s] = -1;
        flush_open[s] = 1'b0;
        dma_hold[s] = held[s];
      end
  endtask

  task automatic flush_slots(logic [7:0] mask);
    bit held[8];
    flush_start(mask, held);
    flush_finish(mask, held);
  endtask

  task automatic flush_slot(int s);
    flush_slots(8'(1 << s));
  endtask

  // run control

  // Called just after rst_core_n rises between two edges. The core leaves reset at the second edge and
  // mac_dma_ready rises at the third, with every ring empty. Outputs are sampled a fifth of a period after each edge.
  task automatic check_core_release(string what);
    /*verilator unroll_disable*/
    for (int e = 1; e <= 3; e++) begin
      @(posedge clk_core);
      #(core_period * 0.2);
      if (e < 3 && (mac_dma_ready !== 8'h00 || mac_req_ready !== 1'b0))
        fail($sformatf("%s: mac_dma_ready %b and mac_req_ready %b after edge %0d of the release; the core leaves reset at edge 2",
                       what, mac_dma_ready, mac_req_ready, e));
      if (e == 3 && mac_dma_ready !== 8'hff)
        fail($sformatf("%s: mac_dma_ready %b after edge 3 of the release, the first edge after the core leaves reset",
                       what, mac_dma_ready));
    end
  endtask

  task automatic init_block();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #1.1;
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    checks_armed = 1'b1;
    check_core_release("power-up");
    /*verilator unroll_disable*/
    for (int waited = 0; mac_req_ready !== 1'b1; waited++) begin
      @(posedge clk_core);
      if (waited > 4000) begin
        logic [31:0] status;
        reg_read32(ADDR_STATUS, status);
        fail($sformatf("mac_req_ready did not rise after the resets were released (STATUS 0x%08x)", status));
        finish_run();
      end
    end
  endtask

  // Every test ends here. One process makes the report, because a task body is copied into each caller.
  bit run_ending = 1'b0;

  task automatic finish_run();
    run_ending = 1'b1;
    wait (1'b0);
  endtask

  initial begin
    wait (run_ending);
    if (verbose) begin
      string depths;
      depths = "";
      for (int d = DEPTH_MIN; d <= DEPTH_MAX; d++)
        if (depth_ok[d])
          depths = {depths, $sformatf(" %0d", d)};
      $display("FIT_DEPTH consistent with the picks:%s", depths);
    end
    $display("FIGURE cycles %0d", cycle);
    foreach (latency_misses[i])
      if (i < 12)
        $display("BENCH FAIL %s", latency_misses[i]);
    if (latency_misses.size() > 0)
      fail($sformatf("%0d latency misses, the worst tag %0d at %0d cycles against %0d", latency_misses.size(),
                     worst_latency_tag, worst_latency, LATENCY_LIMIT));
    if (!failed)
      $display("BENCH PASS");
    report_failures();
    $finish;
  end

  task automatic final_checks(string what);
    wait_quiet(20000, what);
    wait_cycles(20);
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++)
      if (lane_early_data[n].size() != 0)
        fail($sformatf("lane %0d carried %0d beats that no report explains", n, lane_early_data[n].size()));
    if (golden.size() != 0)
      fail($sformatf("%0d PPDUs with typed-in figures were never reported", golden.size()));
    check_status_registers();
  endtask

  // self-check of the reference model against figures of the specification
  task automatic model_self_check();
    longint nd;
    longint ns;
    longint subframes[$];
    pick_t pick;
    if (delimiter(0, 0) !== 32'h4e14_0000 || delimiter(0, 1) !== 32'h4e79_0001 || delimiter(100, 0) !== 32'h4ea4_0640)
      fail("model: delimiter octets differ from the specification's examples");
    nd = ndbps(0, 0, 1);
    ns = ndbps_short(0, 0, 1);
    if (nd != 12 || ns != 3 || capacity_at(170, nd, ns) != 252)
      fail("model: RU 26 MCS 0 figures differ from the specification's example");
    for (int i = 0; i < 20; i++)
      subframes.push_back(subframe_length(100));
    pick = fit_pick(subframes, 20, 16, 0, 252, ampdu_limit(0));
    if (pick.k != 2 || !pick.cut || pick.sum_k != 208 || psdu_at(170, 3, nd, ns) != 252)
      fail("model: the TXOP example does not give k = 2 with a cut and 252 octets");
    if (ndbps(8, 9, 1) != 6533 || ndbps_short(8, 9, 1) != 1600 || ndbps(11, 11, 1) != 16333)
      fail("model: N_DBPS floor cases differ");
    if (point_of(208, 12, 3) != 140 * 8 + 4)
      fail("model: point of 208 octets at N_DBPS 12 is not (140, 4)");
  endtask

  // shared scenario steps

  function automatic void queue_descriptors(int s, int count, int length_low, int length_high);
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++)
      send_descriptor(s, $urandom_range(length_low, length_high));
  endfunction

  // a two-user request on slot s and a partner slot that surely carries data
  int partner_mask = 8'hff;

  function automatic request_c request_with_partner(int s, int lane, int ru, int mcs, int streams);
    request_c r;
    int partner;
    int txop;
    partner = -1;
    /*verilator unroll_disable*/
    for (int j = 1; j < 8 && partner < 0; j++) begin
      int p;
      p = (s + j) % 8;
      if (partner_mask[p] && error_possible[p] == NEVER && slot_floor(p) >= 1)
        partner = p;
    end
    if (partner < 0)
      return null;
    r = new;
    r.users = 2;
    set_user(r, 0, s, lane, ru, mcs, streams, 3);
    set_user(r, 1, partner, (lane + 3) % 8, 3, 3, 1, 3);
    txop = pick_txop(r, 900, 0);
    if (txop < 0)
      return null;
    r.txop = txop;
    r.tag = next_tag;
    next_tag = (next_tag + 1) % 256;
    return r;
  endfunction

  task automatic send_request_with_partner(int s, int lane);
    request_c r;
    int waited;
    waited = 0;
    r = request_with_partner(s, lane, 5, 4, 1);
    /*verilator unroll_disable*/
    while (r == null) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 8; p++)
        if (p != s && partner_mask[p] && error_possible[p] == NEVER && outstanding(p) < 8)
          queue_descriptors(p, 1, 40, 300);
      @(negedge clk_core);
      waited++;
      if (waited > 3000) begin
        fail("no partner slot became available");
        finish_run();
      end
      r = request_with_partner(s, lane, 5, 4, 1);
    end
    send_request(r);
  endtask

  // empties the slot's queue with single-user requests
  task automatic drain_slot(int s, int lane);
    /*verilator unroll_disable*/
    while (queue_model[s].size() != 0 || port_descriptors[s].size() != 0) begin
      request_c r;
      r = new_request(1, 1);
      set_user(r, 0, s, lane, 5, 4, 1, 7);
      r.txop = longest_txop(r, 2000);
      send_request(r);
      wait_slot_idle(s, 6000);
    end
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    @(negedge clk_core);
    @(negedge clk_core);
  endtask

  // directed latency figures

  function automatic void watch_latency(int tag, string label);
    latency_label[tag] = label;
  endfunction

  function automatic int label_worst(string label);
    if (!label_latency.exists(label))
      return -1;
    return label_latency[label];
  endfunction

  function automatic void check_label_latency(string label);
    int worst;
    worst = label_worst(label);
    if (label_latency_list.exists(label))
      $display("%s by tag:%s", label, label_latency_list[label]);
    $display("FIGURE %s %0d", label, worst);
    if (worst < 0)
      fail($sformatf("%s: no PPDU of the phase was reported", label));
    else if (worst > LATENCY_LIMIT)
      latency_misses.push_back($sformatf("%s %0d: tag %0d reported %0d cycles after its first request beat, limit %0d",
                                         label, worst, label_latency_tag[label], worst, LATENCY_LIMIT));
  endfunction

  task automatic wait_reported(int limit, string what);
    int waited;
    waited = 0;
    /*verilator unroll_disable*/
    while (request_beats.size() != 0 || mac_pending.size() != 0 || inflight.size() != 0 || report_busy || decode_busy) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not reported within %0d cycles (%s)", what, limit, state_text()));
        finish_run();
      end
    end
  endtask

  // single-user PPDUs at a high rate and T = 511, one for each slot in a round, until no queue holds a descriptor
  task automatic empty_queues();
    /*verilator unroll_disable*/
    for (int rounds = 0; ; rounds++) begin
      bit sent;
      sent = 1'b0;
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        if (outstanding(s) != 0 && error_possible[s] == NEVER) begin
          request_c r;
          if (rounds == 8) begin
            fail($sformatf("slot %0d still holds %0d descriptors after eight emptying PPDUs", s, outstanding(s)));
            finish_run();
          end
          r = new_request(1, 511);
          set_user(r, 0, s, s, 8, 9, 1, 7);
          send_request(r);
          sent = 1'b1;
        end
      if (!sent)
        break;
      wait_quiet(20000, "emptying the queues");
    end
  endtask

  // workload

  int phase_a_rates[11][3] = '{'{0, 1, 1}, '{0, 2, 1}, '{0, 3, 1}, '{1, 0, 1}, '{1, 1, 1}, '{2, 0, 1},
                               '{0, 0, 2}, '{0, 0, 4}, '{0, 1, 2}, '{0, 0, 3}, '{1, 0, 2}};
  int fast_rates[5][3] = '{'{6, 7, 1}, '{5, 9, 2}, '{6, 5, 1}, '{7, 4, 1}, '{5, 7, 2}};
  int slow_rates[5][3] = '{'{3, 4, 1}, '{5, 3, 1}, '{1, 7, 2}, '{4, 4, 1}, '{3, 5, 1}};

  function automatic void table_rate(request_c r, int i, int rates[5][3]);
    int pick;
    pick = $urandom_range(0, 4);
    r.ru[i] = rates[pick][0];
    r.mcs[i] = rates[pick][1];
    r.streams[i] = rates[pick][2];
  endfunction

  // the longest TXOP limit that keeps every PSDU within psdu_max
  function automatic int longest_txop(request_c r, longint psdu_max);
    int best;
    best = -1;
    for (int t = 2; t <= 511; t++) begin
      bit fits;
      fits = 1'b1;
      for (int i = 0; i < r.users; i++) begin
        longint c;
        c = capacity_at(t, ndbps(r.ru[i], r.mcs[i], r.streams[i]), ndbps_short(r.ru[i], r.mcs[i], r.streams[i]));
        if (c > psdu_max)
          fits = 1'b0;
        if (c < 8)
          fits = fits && (t < 511);
      end
      if (!fits)
        break;
      best = t;
    end
    return best;
  endfunction

  task automatic test_workload();
    int first_header;
    int interval;
    longint phase_end;
    int mix;
    real lane_rate;
    init_block();
    header_gap = 0;
    write_config(1, 1'b1);
    wait_config_landed();

    // eight-user PPDUs, one descriptor per user per PPDU
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      queue_descriptors(s, 2, 8, 24);
    first_header = header_log.size();
    /*verilator unroll_disable*/
    for (int p = 0; p < 48; p++) begin
      request_c r;
      int slots[$];
      int lanes[$];
      r = new_request(8, 200);
      for (int n = 0; n < 8; n++) begin
        slots.push_back(n);
        lanes.push_back(n);
      end
      slots.shuffle();
      lanes.shuffle();
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        int pick;
        pick = $urandom_range(0, 10);
        set_user(r, i, slots[i], lanes[i], phase_a_rates[pick][0], phase_a_rates[pick][1], phase_a_rates[pick][2],
                 $urandom_range(0, 7));
      end
      send_request(r);
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        queue_descriptors(s, 1, 8, 24);
    end
    wait_port_empty(3000);
    interval = 0;
    for (int h = first_header + 9; h < header_log.size(); h++)
      if (header_log[h] - header_log[h - 1] > interval)
        interval = int'(header_log[h] - header_log[h - 1]);
    $display("FIGURE request_interval_cycles %0d", interval);

    // two-user and wider PPDUs of unequal rates from deep queues, one header every 16 cycles, the block's credits pacing them
    header_gap = 16;
    backlog_limit = 1000;
    write_config(0, 1'b1);
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      queue_descriptors(s, 14, 100, 1500);
    wait_config_landed();
    window_start = cycle + 300;
    phase_end = cycle + 3300;
    mix = 0;
    /*verilator unroll_disable*/
    while (cycle < phase_end) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        while (outstanding(s) < 16)
          send_descriptor(s, $urandom_range(100, 1500));
      if (request_beats.size() < 3) begin
        request_c r;
        int slots[$];
        int lanes[$];
        int users;
        users = (mix % 5 == 3) ? 4 : (mix % 5 == 4) ? 3 : 2;
        /*verilator unroll_disable*/
        for (int j = 0; j < 8; j++) begin
          int s;
          s = (mix * 3 + j) % 8;
          if (slot_floor(s) >= 2)
            slots.push_back(s);
        end
        if (slots.size() >= users) begin
          r = new;
          r.users = users;
          for (int n = 0; n < 8; n++)
            lanes.push_back(n);
          lanes.shuffle();
          for (int i = 0; i < users; i++) begin
            r.slot[i] = slots[i];
            r.lane[i] = lanes[i];
            r.exponent[i] = $urandom_range(1, 7);
          end
          if (users == 4) begin
            for (int i = 0; i < 4; i++) begin
              r.ru[i] = (i < 2) ? 6 : 5;
              r.mcs[i] = $urandom_range(3, 9);
              r.streams[i] = $urandom_range(1, 2);
            end
          end else begin
            table_rate(r, 0, fast_rates);
            table_rate(r, 1, slow_rates);
            if (users == 3) begin
              r.ru[2] = 5;
              r.mcs[2] = 5;
              r.streams[2] = 1;
            end
          end
          r.txop = longest_txop(r, 2600);
          wait_room(r);
          r.tag = next_tag;
          next_tag = (next_tag + 1) % 256;
          send_request(r);
          mix++;
        end
      end
      if (!window_open && cycle >= window_start) begin
        window_open = 1'b1;
        window_bytes = 0;
        window_start = cycle;
      end
      @(negedge clk_core);
    end
    window_open = 1'b0;
    window_end = cycle;
    final_checks("workload drain");

    lane_rate = real'(window_bytes) / real'(window_end - window_start);
    $display("FIGURE lane_bytes_per_cycle %0.2f", lane_rate);
    $display("FIGURE report_latency_cycles %0d", max_latency);
    if (lane_rate < 16.0)
      fail($sformatf("lane_bytes_per_cycle %0.2f below 16", lane_rate));
    if (interval > 16)
      fail($sformatf("request_interval_cycles %0d above 16", interval));
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("report_latency_cycles %0d above %0d", max_latency, LATENCY_LIMIT));
    credit_edge_phase();

    // deep queues, after the measurement window and outside the power window
    $display("FIGURE deep_start_ns %0d", longint'($realtime));
    empty_queues();
    deep_burst_phase();
    deep_pair_phase();

    // Only this run prints the figure. Sign-off takes figures from passing runs alone and would otherwise fall back to
    // another run's while this one fails.
    $display("FIGURE worst_report_latency_cycles %0d", worst_latency);
  endtask

  // With the lanes stalled, eight-user requests are sent one at a time until every slot and lane owes seven PSDUs,
  // so the credits admit exactly one more request, and the last one must still be reported within the limit.
  // The interface lets mac_req_ready fall while a slot is short of credits, which could be read to cover the USERS
  // beats of a request already taken. We check the reading that users expect from the specification, where a taken
  // request never waits for a credit: its beats cross the port back to back.
  task automatic credit_edge_phase();
    request_c r;
    int hold;
    int worst;
    worst = 0;
    header_gap = 16;
    for (int n = 0; n < 8; n++)
      lane_block[n] = 1'b1;
    /*verilator unroll_disable*/
    for (int p = 0; p < 8; p++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 8; n++)
        if (lane_backlog(n) != p || slot_backlog(n) != p)
          bench_error($sformatf("credit edge: lane %0d owes %0d PSDUs and slot %0d owes %0d, not %0d", n, lane_backlog(n),
                                n, slot_backlog(n), p));

      // every PSDU must have a length above 0, so that it holds its credits until the lanes move
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        send_descriptor(s, 40);
      wait_port_empty(400);
      port_log_cycle.delete();
      port_log_beat.delete();
      port_log_on = 1'b1;
      r = new_request(8, 40);
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        set_user(r, i, i, (i + p) % 8, 0, 0, 1, 0);
      if (p == 7)
        watch_latency(r.tag, "credit_edge_latency_cycles");
      send_request(r);
      /*verilator unroll_disable*/
      for (int waited = 0; port_log_cycle.size() < 5; waited++) begin
        @(posedge clk_core);
        if (waited > 400) begin
          if (port_log_cycle.size() == 0)
            fail($sformatf("credit edge: header of tag %0d not taken in 400 cycles while every slot and lane owes %0d PSDUs of eight credits",
                           r.tag, p));
          else
            fail($sformatf("credit edge: %0d of the 5 beats of tag %0d taken in 400 cycles, with the lanes stalled and %0d PSDUs owed on every slot and lane before its header",
                           port_log_cycle.size(), r.tag, p));
          finish_run();
        end
      end
      port_log_on = 1'b0;
      hold = int'(port_log_cycle[4] - port_log_cycle[0]) - 4;
      if (hold > worst)
        worst = hold;
      if (hold != 0)
        fail($sformatf("credit edge: the USERS beats of tag %0d were held %0d cycles after its header, with %0d PSDUs owed before it (credit_edge_beat_hold_cycles %0d)",
                       r.tag, hold, p, hold));
      wait_reported(400, "request with the lanes stalled");
    end
    $display("FIGURE credit_edge_beat_hold_cycles %0d", worst);
    check_label_latency("credit_edge_latency_cycles");

    // one more header must wait for a lane to drain; the credit check at every header catches a take
    r = new_request(8, 40);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      set_user(r, i, i, i, 0, 0, 1, 0);
    send_request(r);
    wait_cycles(200);
    for (int n = 0; n < 8; n++)
      lane_block[n] = 1'b0;
    final_checks("credit edge drain");
  endtask

  // resets

  function automatic void core_reset_model();
    request_beats.delete();
    mac_pending.delete();
    inflight.delete();
    golden.delete();
    decode_busy = 1'b0;
    report_busy = 1'b0;
    backlog_entry = -1000;
    backlog_even = -1000;
    backlog_report = -1000;
    backlog_due = 0;
    backlog_bad = 1'b0;
    backlog_slots = 0;
    backlog_lanes = 0;
    field_slot_last = -1;
    for (int s = 0; s < 8; s++) begin
      backlog_next[s] = -1000;
      backlog_third[s] = -1000;
      port_descriptors[s].delete();
      dma_queue[s].delete();
      queue_model[s].delete();
      lane_expect[s].delete();
      lane_early_data[s].delete();
      lane_early_last[s].delete();
      lane_hold[s] = 1'b0;
      slot_open_psdus[s] = 0;
      error_possible[s] = NEVER;
      error_certain[s] = NEVER;
      error_cause[s] = 0;
      data_fault_from[s] = NEVER;
      data_fault_by[s] = NEVER;
      lane_wait[s] = 0;
      marker_wait[s] = -1;
      flush_open[s] = 1'b0;
    end
    expected_requests = 0;
    expected_malformed = 0;
    expected_errors = 0;
    push_config(reg_config[4:0], reg_config[8], cycle, cycle);
    config_floor = config_possible.size() - 1;
  endfunction

  // slot 0 takes three of five entries under max_mpdus 3 and slot 1 shows single_eof
  function automatic void config_probe(int lane_base);
    request_c r;
    queue_descriptors(0, 5, 30, 50);
    queue_descriptors(1, 1, 60, 60);
    r = new_request(2, 60);
    set_user(r, 0, 0, lane_base, 3, 3, 1, 2);
    set_user(r, 1, 1, (lane_base + 4) % 8, 3, 3, 1, 2);
    send_request(r);
  endfunction

  task automatic core_ports_active(output bit found);
    found = 1'b0;
    for (int tries = 0; tries < 3000 && !found; tries++) begin
      @(posedge clk_core);
      #(core_period * 0.3);
      if (mac_req_valid && mac_req_ready === 1'b1 && mac_dma_valid && mac_dma_ready[mac_dma_user] === 1'b1 &&
          (phy_lane_valid & phy_lane_ready) != 8'h00 && (tries > 1500 || phy_len_valid === 1'b1))
        found = 1'b1;
    end
  endtask

  task automatic test_reset_core();
    traffic_t t;
    bit found;
    longint taken_before;
    t = default_traffic();
    t.psdu_max = 800;
    t.mpdu_max = 400;
    init_block();
    write_config(3, 1'b0);
    reg_write32(ADDR_SCRATCH, 32'h5ca1_ab1e);
    wait_config_landed();
    traffic_stop = 1'b0;
    fork
      run_traffic(t, 100000);
    join_none
    wait_cycles(700);

    // assert the core reset between edges while every core port has valid and ready high
    core_ports_active(found);
    if (!found)
      fail("no cycle had valid and ready high on every core port at once");
    rst_core_n = 1'b0;
    #0.01;
    if (mac_req_ready !== 1'b0 || mac_dma_ready !== 8'h00 || phy_lane_valid !== 8'h00 || phy_len_valid !== 1'b0)
      fail($sformatf("core port outputs did not fall at once with rst_core_n (mac_req_ready %b mac_dma_ready %b phy_lane_valid %b phy_len_valid %b)",
                     mac_req_ready, mac_dma_ready, phy_lane_valid, phy_len_valid));
    traffic_stop = 1'b1;
    core_reset_model();
    taken_before = request_beats_taken + dma_beats_taken;

    // offer on every port throughout the reset
    config_probe(2);
    dma_force_slot = 0;
    /*verilator unroll_disable*/
    repeat (6) @(posedge clk_reg);
    reg_expect(ADDR_SCRATCH, 32'h5ca1_ab1e, "SCRATCH during core reset");
    reg_expect(ADDR_CONFIG, reg_config, "CONFIG during core reset");
    /*verilator unroll_disable*/
    repeat (24) @(posedge clk_reg);
    begin
      logic [31:0] status;
      reg_read32(ADDR_STATUS, status);
      if (status[1] !== 1'b0)
        fail($sformatf("STATUS reads 0x%08x while the core is in reset", status));
    end
    if (request_beats_taken + dma_beats_taken != taken_before)
      fail("a MAC transfer completed while rst_core_n was low");

    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    fork
      reg_expect(ADDR_CONFIG, reg_config, "CONFIG in the first register cycle after the core reset");
    join_none
    check_core_release("core reset in traffic");
    dma_force_slot = -1;
    wait_quiet(3000, "first requests after the core reset");

    traffic_stop = 1'b0;
    fork
      run_traffic(t, 30);
    join_none
    wait_cycles(400);
    stop_traffic();
    final_checks("core reset drain");
    reg_expect(ADDR_CONFIG, reg_config, "CONFIG");
    reg_expect(ADDR_SCRATCH, 32'h5ca1_ab1e, "SCRATCH");
    reset_pulse_phase(t);
  endtask

  // A core reset pulse that ends before the next clk_core edge must still hold the core in reset for two edges
  task automatic reset_pulse_phase(traffic_t t);
    @(posedge clk_core);
    #(core_period * 0.2);
    rst_core_n = 1'b0;
    #0.01;
    if (mac_req_ready !== 1'b0 || mac_dma_ready !== 8'h00 || phy_lane_valid !== 8'h00 || phy_len_valid !== 1'b0)
      fail("core port outputs did not fall at once with a short rst_core_n pulse");
    core_reset_model();
    #(core_period * 0.4);
    rst_core_n = 1'b1;
    check_core_release("reset pulse between two edges");
    /*verilator unroll_disable*/
    for (int waited = 0; mac_req_ready !== 1'b1; waited++) begin
      @(posedge clk_core);
      if (waited > 4000) begin
        fail("mac_req_ready did not rise after a short core reset pulse");
        finish_run();
      end
    end
    traffic_stop = 1'b0;
    fork
      run_traffic(t, 20);
    join_none
    wait_cycles(300);
    stop_traffic();
    final_checks("reset pulse drain");
    status_reset_phase();
    status_pulse_phase();
  endtask

  // A core reset asserted at each of the 64 core edges of the 16-edge status period, one round each. Four reserved
  // beats make MALFORMED 4, and a read during the reset must still return the 4 of the last transfer before it,
  // whatever state that transfer's handshake was in when the reset fell. Transfers start at clk_reg edge 18 + 16n
  // after rst_reg_n rose.
  task automatic status_reset_phase();
    /*verilator unroll_disable*/
    for (int point = 0; point < 64; point++) begin
      logic [31:0] value;
      int start_edge;

      // four reserved beats, then one whole transfer after them
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++) begin
        logic [63:0] beat;
        beat = {$urandom, $urandom};
        beat[63:62] = 2'b11;
        request_beats.push_back(beat);
      end
      wait_port_empty(3000);
      wait_cycles(4);
      do
        @(posedge clk_reg);
      while ((reg_edge_index($realtime) + 14) % 16 != 0);
      start_edge = reg_edge_index($realtime);

      // reset at core edge point % 4 after clk_reg edge point / 4 of the next period
      do
        @(posedge clk_reg);
      while (reg_edge_index($realtime) != start_edge + 16 + point / 4);
      repeat (point % 4) @(posedge clk_core);
      #(core_period * 0.3);
      rst_core_n = 1'b0;
      core_reset_model();
      /*verilator unroll_disable*/
      repeat (4) @(posedge clk_reg);
      reg_read32(ADDR_MALFORMED, value);
      if (value !== 32'd4)
        fail($sformatf("MALFORMED reads 0x%08x during a core reset asserted at core edge %0d of clk_reg edge %0d of the status period, expected 4 from the last transfer before it",
                       value, point % 4, point / 4));

      @(posedge clk_core);
      #(core_period * 0.3);
      rst_core_n = 1'b1;
      check_core_release("core reset in the status period");
      /*verilator unroll_disable*/
      for (int waited = 0; mac_req_ready !== 1'b1; waited++) begin
        @(posedge clk_core);
        if (waited > 4000) begin
          fail("mac_req_ready did not rise after a core reset in the status period");
          finish_run();
        end
      end
    end
    check_status_registers();
  endtask

  // Core reset pulses of one or two clk_core cycles, far shorter than a clk_reg cycle, at points of the 16-edge status
  // period: every core edge of its first four clk_reg edges, where the transfer is in flight, and one point on each of
  // four later edges. Six reserved beats make MALFORMED 6 before each pulse, and MALFORMED is read every three clk_reg
  // cycles from just before the pulse to the 24th edge after it. A read gives 6 from the transfers before the reset or
  // 0 from those after it, and nothing else. It gives 6 until a snapshot taken after the core left reset can be three
  // cycles old, 0 from the 24th edge on, and never 6 after a 0. A request sent during the pulse is served afterwards.
  task automatic status_pulse_phase();
    int points[$];
    for (int p = 0; p < 16; p++)
      points.push_back(p);
    points.push_back(5 * 4 + 1);
    points.push_back(8 * 4 + 2);
    points.push_back(11 * 4 + 3);
    points.push_back(14 * 4);
    /*verilator unroll_disable*/
    foreach (points[j])
      status_pulse_round(points[j], 1 + (points[j] + points[j] / 4) % 2, j);
    check_status_registers();
  endtask

  task automatic status_pulse_round(int point, int width, int round);
    int start_edge;
    int rise_edge;
    int read_edge;
    real leave_time;
    bit cleared;
    int last_old;
    int first_new;
    string length;
    string where;
    if (width == 1)
      length = "one clk_core cycle";
    else
      length = "two clk_core cycles";
    where = $sformatf("a core reset of %s at core edge %0d of clk_reg edge %0d of the status period", length, point % 4,
                      point / 4);

    /*verilator unroll_disable*/
    for (int b = 0; b < 6; b++) begin
      logic [63:0] beat;
      beat = {$urandom, $urandom};
      beat[63:62] = 2'b11;
      request_beats.push_back(beat);
    end
    wait_port_empty(3000);
    wait_cycles(4);
    do
      @(posedge clk_reg);
    while ((reg_edge_index($realtime) + 14) % 16 != 0);
    start_edge = reg_edge_index($realtime) + 16;
    rise_edge = 0;
    read_edge = 0;
    leave_time = 0.0;
    cleared = 1'b0;
    last_old = 0;
    first_new = 0;

    fork
      begin
        request_c r;
        do
          @(posedge clk_reg);
        while (reg_edge_index($realtime) != start_edge + point / 4);
        repeat (point % 4) @(posedge clk_core);
        #(core_period * 0.3);
        rst_core_n = 1'b0;
        core_reset_model();
        repeat (width) @(posedge clk_core);
        #(core_period * 0.3);
        rst_core_n = 1'b1;
        rise_edge = $rtoi(($realtime - reg_first_edge) / reg_period) + 2;
        send_descriptor(round % 8, $urandom_range(40, 200));
        r = new_request(1, 1);
        set_user(r, 0, round % 8, (round + 3) % 8, 5, 4, 1, 7);
        r.txop = longest_txop(r, 2000);
        send_request(r);
        check_core_release(where);
        leave_time = $realtime - core_period * 1.2;
      end
      begin
        do
          @(posedge clk_reg);
        while (reg_edge_index($realtime) != start_edge + point / 4 - 2 - round % 3);
        /*verilator unroll_disable*/
        do begin
          logic [31:0] value;
          real ack;
          fast_access(1'b0, ADDR_MALFORMED, 32'h0, value, ack);
          read_edge = reg_edge_index(ack);
          if (value !== 32'd6 && value !== 32'd0)
            fail($sformatf("MALFORMED reads 0x%08x at clk_reg edge %0d around %s, expected 6 from before the reset or 0 after it",
                           value, read_edge - start_edge, where));
          else if (value === 32'd6 && cleared)
            fail($sformatf("MALFORMED reads 6 at clk_reg edge %0d around %s after it read 0", read_edge - start_edge, where));
          else if (value === 32'd0 && (rise_edge == 0 || leave_time == 0.0 || ack < leave_time + 3.0 * reg_period))
            fail($sformatf("MALFORMED reads 0 at clk_reg edge %0d around %s, less than three cycles after the core left reset, expected 6 from the transfer before the reset",
                           read_edge - start_edge, where));
          else if (value === 32'd6 && rise_edge != 0 && read_edge >= rise_edge + 23)
            fail($sformatf("MALFORMED reads 6 at clk_reg edge %0d after the rise of %s, expected the core's 0 from edge 24",
                           read_edge - rise_edge + 1, where));
          if (value === 32'd0 && !cleared)
            first_new = read_edge - rise_edge + 1;
          if (value === 32'd6)
            last_old = read_edge - rise_edge + 1;
          if (value === 32'd0)
            cleared = 1'b1;
        end while (rise_edge == 0 || read_edge < rise_edge + 23);
      end
    join
    $display("core reset of %s at core edge %0d of clk_reg edge %0d: MALFORMED 6 up to clk_reg edge %0d after the rise, 0 from edge %0d",
             length, point % 4, point / 4, last_old, first_new);
    wait_quiet(3000, $sformatf("request after %s", where));
  endtask

  task automatic test_reset_reg();
    traffic_t t;
    longint progress;
    logic [31:0] value;
    int edges;
    t = default_traffic();
    t.slot_mask = 8'hfc;
    t.psdu_max = 800;
    t.mpdu_max = 400;
    init_block();
    write_config(2, 1'b0);
    reg_write32(ADDR_SCRATCH, 32'h1234_5678);
    wait_config_landed();
    traffic_stop = 1'b0;
    fork
      run_traffic(t, 100000);
    join_none
    wait_cycles(600);
    config_probe(0);

    // a read that the block acknowledges, reset before the host sees the acknowledge
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_SCRATCH;
    /*verilator unroll_disable*/
    for (int waited = 0; reg_ack !== 1'b1; waited++) begin
      #0.1;
      if (waited > 400) begin
        fail("reg_ack never rose for the read before the register reset");
        finish_run();
      end
    end
    #0.5;
    rst_reg_n = 1'b0;
    #0.01;
    if (reg_ack !== 1'b0)
      fail("reg_ack did not fall at once with rst_reg_n");
    progress = request_beats_taken + dma_beats_taken + lane_bytes_total;
    /*verilator unroll_disable*/
    for (int e = 0; e < 10; e++) begin
      @(posedge clk_reg);
      if (reg_ack !== 1'b0)
        fail("reg_ack high while rst_reg_n is low");
      if (e == 2)
        reg_addr = ADDR_CONFIG;
    end
    if (request_beats_taken + dma_beats_taken + lane_bytes_total == progress)
      fail("core traffic stopped during the register reset");

    // the host keeps a read of CONFIG pending across the release
    @(posedge clk_reg);
    #1.1;
    rst_reg_n = 1'b1;
    push_config(0, 1'b1, cycle, cycle + land_cycles);
    reg_config = 32'h0000_0100;
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 40);
    value = reg_rdata;
    if (reg_ack !== 1'b1)
      fail("no reg_ack for the read held across the register reset release");
    else if (value !== 32'h0000_0100)
      fail($sformatf("CONFIG read in the first cycle after the register reset gives 0x%08x, expected the reset value 0x00000100",
                     value));
    @(negedge clk_reg);
    reg_req = 1'b0;
    /*verilator unroll_disable*/
    repeat (3) @(posedge clk_reg);
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after register reset");
    reg_expect(ADDR_ID, 32'h4147_0001, "ID after register reset");
    reg_expect(ADDR_FLUSH, 32'h0, "FLUSH after register reset");
    wait_config_landed();
    wait_slot_idle(0, 4000);
    wait_slot_idle(1, 4000);
    config_probe(4);
    wait_cycles(300);
    stop_traffic();
    final_checks("register reset drain");
    reg_expect(ADDR_CONFIG, 32'h0000_0100, "CONFIG");
    status_release_check();
    config_reset_phase();
    reset_release_phase();
  endtask

  // A CONFIG write, then a register reset whose pin falls 0.7 ns before clk_reg edge delay + 1 after the write's
  // acknowledging edge. The transfer starts one edge after the acknowledge, so the sweep puts the first edge of the
  // reset before the start, across the whole handshake and after it. The register file's bundle check requires
  // the bundle to hold while the core may still take it, and the resent reset values must land after the release.
  task automatic config_reset_phase();
    /*verilator unroll_disable*/
    for (int delay = 0; delay <= 5; delay++) begin
      logic [31:0] value;
      value = '0;
      value[4:0] = 5'd3;
      value[8] = 1'b0;
      push_config(3, 1'b0, cycle, NEVER);
      @(negedge clk_reg);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = ADDR_CONFIG;
      reg_wdata = value;
      repeat (2) @(posedge clk_reg);
      #0.1;
      if (reg_ack !== 1'b1)
        fail("no reg_ack at the second edge of the CONFIG write before the register reset");
      repeat (delay) @(posedge clk_reg);
      #(reg_period - 0.7);
      rst_reg_n = 1'b0;
      @(negedge clk_reg);
      reg_req = 1'b0;
      reg_write = 1'b0;
      /*verilator unroll_disable*/
      repeat (3) @(posedge clk_reg);
      #1.1;
      rst_reg_n = 1'b1;
      push_config(0, 1'b1, cycle, cycle + land_cycles);
      reg_config = 32'h0000_0100;
      wait_config_landed();
      reg_expect(ADDR_CONFIG, 32'h0000_0100, "CONFIG after a register reset in a configuration transfer");
      reg_expect(ADDR_STATUS, 32'h0000_0003, "STATUS after a register reset in a configuration transfer");
    end
  endtask

  // A read of STATUS held across the release of a register reset alone is the first access after it. The core is up
  // throughout, so bit 1 must read 1. Bit 0 must read 0, because the reset configuration is sent again at the release
  // and cannot have landed by then.
  task automatic status_release_check();
    logic [31:0] value;
    int edges;
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_STATUS;
    repeat (4) @(posedge clk_reg);
    #1.1;
    rst_reg_n = 1'b1;
    push_config(0, 1'b1, cycle, cycle + land_cycles);
    reg_config = 32'h0000_0100;
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 40);
    value = reg_rdata;
    if (reg_ack !== 1'b1)
      fail("no reg_ack for the STATUS read held across the register reset release");
    else if (value !== 32'h0000_0002)
      fail($sformatf("STATUS read in the first cycle after a register reset gives 0x%08x, expected 0x00000002 (core up, reset configuration not landed yet)",
                     value));
    @(negedge clk_reg);
    reg_req = 1'b0;
    /*verilator unroll_disable*/
    repeat (3) @(posedge clk_reg);
    wait_config_landed();
    reg_expect(ADDR_STATUS, 32'h0000_0003, "STATUS once the configuration sent after the register reset has landed");
  endtask

  // Register reset released after two of the five beats of an eight-user request, with the MAC offering the third
  // beat delay cycles after the release. The core learns of the release only after the register domain leaves
  // reset and a synchronizer, up to about twelve cycles later, so the sweep of delays is what makes the
  // configuration resend meet the open request. The latency counts from the first beat, and the specification does
  // not say how a pause of the MAC inside a request counts, so we take the MAC's own pause off.
  task automatic reset_release_once(traffic_t t, bit programmed, int delay, output int hold);
    request_c r;
    request_c probe;
    int lanes[$];
    longint second;

    if (programmed) begin
      write_config(3, 1'b0);
      wait_config_landed();
    end
    traffic_stop = 1'b0;
    fork
      run_traffic(t, 100000);
    join_none
    wait_cycles(150);
    rst_reg_n = 1'b0;
    wait_cycles(24);
    stop_traffic();
    wait_port_empty(3000);

    // slot 0 shows max_mpdus and slot 1 single_eof, in the open request and in the probe after it
    queue_descriptors(0, 10, 30, 50);
    queue_descriptors(1, 1, 60, 60);
    wait_port_empty(3000);
    r = new_request(8, 30);
    for (int n = 0; n < 8; n++)
      lanes.push_back(n);
    lanes.shuffle();
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      set_user(r, i, i, lanes[i], 3, 3, 1, 2);
    watch_latency(r.tag, "reg_release_latency_cycles");
    mac_idle[r.tag] = delay;
    port_log_cycle.delete();
    port_log_beat.delete();
    port_log_on = 1'b1;
    send_request(r);
    send_descriptor(1, 60);
    probe = new_request(2, 60);
    set_user(probe, 0, 0, lanes[0], 3, 3, 1, 2);
    set_user(probe, 1, 1, lanes[1], 3, 3, 1, 2);
    send_request(probe);
    /*verilator unroll_disable*/
    for (int waited = 0; port_log_cycle.size() < 2; waited++) begin
      @(posedge clk_core);
      #0.1;
      if (waited > 400) begin
        fail($sformatf("register release: the first two beats of tag %0d were not taken in 400 cycles", r.tag));
        finish_run();
      end
    end

    // release between edges, right after the second beat was taken
    second = port_log_cycle[1];
    if (delay > 0)
      request_pause = 1'b1;
    rst_reg_n = 1'b1;
    reg_config = 32'h0000_0100;
    push_config(0, 1'b1, cycle, NEVER);

    // The specification does not say how soon after the pin the core must react. We take the reading that a header
    // taken before the register domain leaves reset (two clk_reg edges after the pin) may still use the old
    // configuration, and that every later one must use the reset values.
    fork
      begin
        repeat (2) @(posedge clk_reg);
        config_certain[config_certain.size() - 1] = cycle;
      end
    join_none
    repeat (delay) @(negedge clk_core);
    #0.1;
    request_pause = 1'b0;
    /*verilator unroll_disable*/
    for (int waited = 0; port_log_cycle.size() < 5; waited++) begin
      @(posedge clk_core);
      if (waited > 600) begin
        fail($sformatf("register release: only %0d of the 5 beats of tag %0d taken in 600 cycles after the release",
                       port_log_cycle.size(), r.tag));
        finish_run();
      end
    end
    port_log_on = 1'b0;
    hold = int'(port_log_cycle[4] - (second + 3 + delay));
    if (verbose)
      $display("[%0d] register release, programmed %0d, third beat %0d cycles after: beats at %0d %0d %0d %0d %0d", cycle,
               programmed, delay, port_log_cycle[0], port_log_cycle[1], port_log_cycle[2], port_log_cycle[3],
               port_log_cycle[4]);
    wait_reported(3000, "request open across the register release");

    // the probe above showed the behaviour, and the readback must agree once the resend has landed
    /*verilator unroll_disable*/
    repeat (16) @(posedge clk_reg);
    reg_expect(ADDR_CONFIG, 32'h0000_0100, "CONFIG after a register reset released in mid-request");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after a register reset released in mid-request");
  endtask

  task automatic reset_release_phase();
    traffic_t t;
    int hold;
    int worst;
    string where;
    t = default_traffic();
    t.slot_mask = 8'hfc;
    t.psdu_max = 800;
    t.mpdu_max = 400;
    t.queue_target = 2;
    worst = 0;
    where = "";
    /*verilator unroll_disable*/
    for (int programmed = 0; programmed < 2; programmed++)
      for (int delay = 0; delay <= 12; delay += 2) begin
        reset_release_once(t, programmed == 1, delay, hold);
        if (hold > worst || where == "") begin
          worst = hold;
          where = $sformatf("programmed configuration %0d, third beat offered %0d cycles after the release", programmed,
                            delay);
        end
      end
    $display("FIGURE reg_release_beat_hold_cycles %0d", worst);
    check_label_latency("reg_release_latency_cycles");
    if (worst > 0)
      fail($sformatf("register release: the rest of an open request was held %0d cycles (%s); the resend may hold the port only at a request boundary",
                     worst, where));
    final_checks("register release drain");
  endtask

  // error states

  task automatic expect_error_register(logic [31:0] expected, longint count);
    /*verilator unroll_disable*/
    repeat (48) @(posedge clk_reg);
    reg_expect(ADDR_ERROR, expected, "ERROR");
    reg_expect(ADDR_ERROR_COUNT, 32'(count), "ERROR_COUNT");
  endtask

  task automatic normal_use(int s, int requests);
    /*verilator unroll_disable*/
    for (int q = 0; q < requests; q++) begin
      queue_descriptors(s, 3, 20, 200);
      send_request_with_partner(s, (s + q) % 8);
    end
    wait_slot_idle(s, 6000);
  endtask

  task automatic test_error_queue();
    traffic_t t;
    t = default_traffic();
    t.slot_mask = 8'hfe;
    t.psdu_max = 700;
    t.mpdu_max = 300;
    partner_mask = t.slot_mask;
    init_block();
    traffic_stop = 1'b0;
    fork
      run_traffic(t, 100000);
    join_none
    wait_cycles(300);
    normal_use(0, 2);

    // a 33rd descriptor to a full queue
    /*verilator unroll_disable*/
    while (outstanding(0) < QUEUE_ENTRIES)
      send_descriptor(0, $urandom_range(20, 80));
    send_descriptor(0, 50);
    wait_port_empty(3000);
    send_request_with_partner(0, 2);
    queue_descriptors(0, 2, 20, 40);
    send_request_with_partner(0, 5);
    wait_slot_idle(0, 6000);
    expect_error_register(32'h0000_0101, expected_errors);
    if (expected_errors != 1)
      bench_error("the full queue did not enter the error state in the model");

    // flush, then normal traffic on the slot
    flush_slot(0);
    expect_error_register(32'h0, 1);
    normal_use(0, 3);

    // a descriptor of length 0
    send_descriptor(0, 0);
    queue_descriptors(0, 1, 20, 40);
    wait_port_empty(3000);
    send_request_with_partner(0, 1);
    wait_slot_idle(0, 6000);
    expect_error_register(32'h0000_0101, 2);
    flush_slot(0);
    normal_use(0, 2);
    stop_traffic();
    final_checks("error queue drain");
    flush_busy_round(3, 5, 6, 1'b0);
    flush_busy_round(4, 1, 2, 1'b1);
    flush_part_phase();
    flush_early_phase();
    final_checks("flush of busy slots drain");
  endtask

  // Slot s is healthy and its one-user PPDU of three MPDUs is reported, but the MAC has sent none of their data. It
  // writes FLUSH and at once offers a one-user request on slot other, which the port takes once the flush is done. The
  // PSDU keeps its reported length, with the first MPDU's delimiter and EOF padding after it. With late_beats the lane
  // is stalled and the MAC sends the three MPDUs' beats while the flush is pending, which the block must take and
  // drop.
  task automatic flush_busy_round(int s, int lane, int other, bit late_beats);
    request_c r;
    request_c next;
    dma_beat_t beats[$];
    bit held[8];
    int cuts;
    wait_quiet(20000, "before the flush of a busy slot");
    empty_queues();
    wait_dma_empty(3000);
    dma_hold[s] = 1'b1;
    queue_descriptors(s, 3, 40, 300);
    queue_descriptors(other, 1, 40, 300);
    wait_port_empty(2000);
    wait_dma_empty(3000, 8'(1 << s));
    r = new_request(1, 1);
    set_user(r, 0, s, lane, 5, 4, 1, 7);
    r.txop = longest_txop(r, 2000);
    flag_tag = r.tag;
    flag_seen[s] = -1;
    send_request(r);
    wait_reported(3000, "PPDU of the busy slot");
    if (flag_seen[s] != 0 || flag_mpdus[s] != 3)
      bench_error($sformatf("flush of a busy slot: slot %0d was reported with phy_len_error %0d and %0d MPDUs, not 3",
                            s, flag_seen[s], flag_mpdus[s]));
    lane_block[lane] = late_beats;
    wait_cycles(40);
    beats = dma_queue[s];
    cuts = flush_cuts;

    next = new_request(1, 1);
    set_user(next, 0, other, other, 5, 4, 1, 7);
    next.txop = longest_txop(next, 2000);
    flush_start(8'(1 << s), held);
    if (flush_cuts != cuts + 1)
      bench_error($sformatf("flush of a busy slot: the model turned %0d PSDUs of slot %0d to EOF padding, not one",
                            flush_cuts - cuts, s));
    flag_tag = next.tag;
    flag_seen[other] = -1;
    send_request(next);

    // the flush reaches the core within eight clk_reg cycles of the write
    if (late_beats) begin
      repeat (12) @(posedge clk_reg);
      dma_queue[s] = beats;
      dma_hold[s] = 1'b0;
      /*verilator unroll_disable*/
      for (int waited = 0; dma_queue[s].size() != 0; waited++) begin
        @(posedge clk_core);
        if (waited > 400) begin
          fail($sformatf("flush of slot %0d pending: %0d of its DMA beats were not taken in 400 cycles (mac_dma_ready %b)",
                         s, dma_queue[s].size(), mac_dma_ready));
          break;
        end
      end
      dma_queue[s].delete();
      lane_block[lane] = 1'b0;
    end
    held[s] = 1'b0;
    flush_finish(8'(1 << s), held);
    wait_reported(3000, "request offered during the flush");
    if (flag_seen[other] != 0 || flag_mpdus[other] != 1)
      fail($sformatf("flush of a busy slot: the request on slot %0d was reported with phy_len_error %0d and %0d MPDUs, not 1",
                     other, flag_seen[other], flag_mpdus[other]));
    flag_tag = -1;
    wait_quiet(6000, "after the flush of a busy slot");
    expect_error_register(32'h0, expected_errors);
    normal_use(s, 1);
  endtask

  // A one-user request on slot s, taken whole and served with every MPDU it may find
  task automatic serve_single(int s, int lane, int mpdus, string what);
    request_c r;
    r = new_request(1, 1);
    set_user(r, 0, s, lane, 5, 4, 1, 7);
    r.txop = longest_txop(r, 2000);
    flag_tag = r.tag;
    flag_seen[s] = -1;
    send_request(r);
    wait_reported(3000, what);
    if (flag_seen[s] != 0 || flag_mpdus[s] != mpdus)
      fail($sformatf("%s: slot %0d was reported with phy_len_error %0d and %0d MPDUs, not %0d", what, s, flag_seen[s],
                     flag_mpdus[s], mpdus));
    flag_tag = -1;
  endtask

  // The MAC has sent the first beats of a reported three-MPDU PSDU when it stops and flushes the slot. MPDU 0 takes
  // seven beats (102 octets, two pad octets after it) and MPDU 1 six, so 3 and 10 beats cut inside an MPDU and 7 at
  // the boundary, where the lane still carries the pad octets and MPDU 1's delimiter.
  task automatic flush_part_phase();
    int sent[3] = '{3, 7, 10};
    wait_quiet(20000, "before the partial flushes");
    empty_queues();
    wait_dma_empty(3000);
    /*verilator unroll_disable*/
    foreach (sent[j])
      flush_part_round(5, 6, sent[j]);
    expect_error_register(32'h0, expected_errors);
  endtask

  task automatic flush_part_round(int s, int lane, int sent);
    dma_beat_t beats[$];
    bit held[8];
    int cuts;
    dma_hold[s] = 1'b1;
    send_descriptor(s, 102);
    send_descriptor(s, 90);
    send_descriptor(s, 70);
    wait_port_empty(2000);
    serve_single(s, lane, 3, $sformatf("flush after %0d beats", sent));

    // only the first beats go out
    beats = dma_queue[s];
    dma_queue[s] = beats[0:sent - 1];
    dma_hold[s] = 1'b0;
    /*verilator unroll_disable*/
    for (int waited = 0; dma_queue[s].size() != 0; waited++) begin
      @(posedge clk_core);
      if (waited > 400) begin
        fail($sformatf("flush after %0d beats: slot %0d took only %0d of them in 400 cycles", sent, s,
                       sent - dma_queue[s].size()));
        finish_run();
      end
    end
    dma_hold[s] = 1'b1;
    dma_queue[s] = beats[sent:$];
    wait_cycles(20);

    cuts = flush_cuts;
    flush_start(8'(1 << s), held);
    if (flush_cuts != cuts + 1)
      bench_error($sformatf("flush after %0d beats: the model cut %0d PSDUs of slot %0d, not one", sent,
                            flush_cuts - cuts, s));
    held[s] = 1'b0;
    flush_finish(8'(1 << s), held);
    wait_quiet(6000, $sformatf("flush after %0d beats", sent));
    queue_descriptors(s, 2, 40, 300);
    serve_single(s, lane, 2, $sformatf("request after the flush after %0d beats", sent));
    wait_quiet(6000, "after a partial flush");
  endtask

  // FLUSH written between a request's header and its report. The port takes the header of a one-user request on slot
  // s, and the write is acknowledged a chosen number of core edges later, before the report beat. In odd rounds the
  // MAC offers the data of MPDU 0 with the descriptors, and it stops the slot's DMA well ahead of the write. The
  // report is not flagged and keeps its three MPDUs, the PSDU ends in EOF padding at its reported length, and the
  // flush completes. A request on slot other, offered after the report, is taken once the flush is done, and a new
  // request on slot s is served normally.
  task automatic flush_early_phase();
    int offsets[11] = '{0, 2, 4, 6, 8, 10, 12, 14, 16, 18, 20};
    wait_quiet(20000, "before the flushes ahead of a report");
    empty_queues();
    wait_dma_empty(3000);
    /*verilator unroll_disable*/
    foreach (offsets[j])
      flush_early_round(j % 2 ? 6 : 1, j % 2 ? 0 : 3, j % 2 ? 2 : 7, offsets[j], j % 2);
    expect_error_register(32'h0, expected_errors);
  endtask

  task automatic flush_early_round(int s, int lane, int other, int offset, bit first_sent);
    request_c r;
    request_c next;
    bit held[8];
    int cuts;
    int sent;
    longint header_edge;
    longint ack_edge;
    string what;
    what = $sformatf("FLUSH planned %0d edges after the header", offset);
    dma_hold[s] = 1'b1;
    queue_descriptors(s, 3, 40, 300);
    queue_descriptors(other, 1, 40, 300);
    sent = dma_queue[s].size();

    // MPDU 0 is offered at once, and the MAC does not wait for it
    if (first_sent) begin
      dma_beat_t beats[$];
      int first_beats;
      beats = dma_queue[s];
      first_beats = 1;
      while (!beats[first_beats - 1].last)
        first_beats++;
      dma_queue[s] = beats[0:first_beats - 1];
      dma_hold[s] = 1'b0;
      wait_port_empty(2000);
      wait_cycles(30);
      dma_hold[s] = 1'b1;
      wait_cycles(2);
      dma_queue[s] = {dma_queue[s], beats[first_beats:$]};
    end
    wait_port_empty(2000);
    wait_dma_empty(3000, 8'(1 << s));
    sent -= dma_queue[s].size();

    r = new_request(1, 1);
    set_user(r, 0, s, lane, 5, 4, 1, 7);
    r.txop = longest_txop(r, 2000);
    flag_tag = r.tag;
    flag_seen[s] = -1;
    flag_edge[s] = NEVER;
    request_pause = 1'b1;
    send_request(r);
    for (int b = 0; b < 8; b++)
      held[b] = dma_hold[b];

    // The write starts at the fourth clk_reg edge and is acknowledged two edges later, 24 core edges in. The header is
    // released so that the port takes it about offset edges before that.
    @(posedge clk_reg);
    fork
      begin
        repeat (23 - offset) @(posedge clk_core);
        request_pause = 1'b0;
      end
      begin
        repeat (4) @(posedge clk_reg);
        cuts = flush_cuts;
        void'(flush_cut(s));
        dma_queue[s].delete();
        reg_write32(ADDR_FLUSH, 32'(1 << s));
        ack_edge = reg_ack_cycle;
      end
    join
    /*verilator unroll_disable*/
    for (int waited = 0; flag_edge[s] == NEVER; waited++) begin
      @(posedge clk_core);
      if (waited > 3000) begin
        fail($sformatf("%s: slot %0d was not reported", what, s));
        finish_run();
      end
    end
    header_edge = last_header;
    $display("FLUSH between header and report: slot %0d, header at edge %0d, write acknowledged %0d edges later, report beat %0d edges after the header, %0d beats of data taken",
             s, header_edge, ack_edge - header_edge, flag_edge[s] - header_edge, sent);
    if (ack_edge < header_edge || ack_edge >= flag_edge[s])
      bench_error($sformatf("%s: the write was acknowledged after edge %0d, outside the header at edge %0d and the report at edge %0d",
                            what, ack_edge, header_edge, flag_edge[s]));
    if (flag_seen[s] != 0 || flag_mpdus[s] != 3)
      fail($sformatf("FLUSH acknowledged %0d edges after the header: slot %0d was reported with phy_len_error %0d and %0d MPDUs, not 3",
                     ack_edge - header_edge, s, flag_seen[s], flag_mpdus[s]));

    // the port holds the next request until the flush is done
    next = new_request(1, 1);
    set_user(next, 0, other, other, 5, 4, 1, 7);
    next.txop = longest_txop(next, 2000);
    flag_tag = next.tag;
    flag_seen[other] = -1;
    send_request(next);
    held[s] = 1'b0;
    flush_finish(8'(1 << s), held);
    if (flush_cuts != cuts + 1)
      bench_error($sformatf("%s: the model cut %0d PSDUs of slot %0d, not one", what, flush_cuts - cuts, s));
    wait_reported(3000, {what, ", request on another slot"});
    if (flag_seen[other] != 0 || flag_mpdus[other] != 1)
      fail($sformatf("FLUSH acknowledged %0d edges after the header: the request on slot %0d was reported with phy_len_error %0d and %0d MPDUs, not 1",
                     ack_edge - header_edge, other, flag_seen[other], flag_mpdus[other]));
    wait_quiet(6000, what);
    queue_descriptors(s, 2, 40, 300);
    serve_single(s, lane, 2, {what, ", next request on the slot"});
  endtask

  task automatic test_error_data();
    traffic_t t;
    int pick_start;
    t = default_traffic();
    t.slot_mask = 8'hfc;
    t.psdu_max = 700;
    t.mpdu_max = 300;
    partner_mask = t.slot_mask;
    init_block();
    traffic_stop = 1'b0;
    fork
      run_traffic(t, 100000);
    join_none
    wait_cycles(300);
    normal_use(0, 1);
    normal_use(1, 1);
    drain_slot(0, 6);
    drain_slot(1, 3);

    // an MPDU whose data runs 16 octets past its descriptor
    begin
      request_c r;
      send_descriptor(0, 200);
      send_descriptor(0, 300, 316);
      send_descriptor(0, 100);
      queue_descriptors(0, 2, 1500, 1500);
      queue_descriptors(1, 2, 120, 120);
      r = new_request(2, 20);
      set_user(r, 0, 0, 6, 5, 4, 1, 2);
      set_user(r, 1, 1, 3, 3, 3, 1, 2);
      send_request(r);

      // decoded before the fault is found, so reported normally, and sent as EOF padding
      r = new_request(1, 20);
      set_user(r, 0, 0, 2, 5, 4, 1, 2);
      send_request(r);
    end
    wait_slot_idle(0, 6000);
    expect_error_register(32'h0001_0001, 1);
    send_request_with_partner(0, 4);
    wait_slot_idle(0, 6000);

    // DMA beats for a slot in its error state are taken and discarded
    send_descriptor(0, 60);
    wait_port_empty(3000);
    dma_force_slot = 0;
    /*verilator unroll_disable*/
    for (int waited = 0; dma_queue[0].size() != 0; waited++) begin
      @(posedge clk_core);
      if (waited > 400) begin
        fail($sformatf("slot 0 is in its error state and %0d DMA beats for it were not taken in 400 cycles (mac_dma_ready %b)",
                       dma_queue[0].size(), mac_dma_ready));
        break;
      end
    end
    dma_force_slot = -1;
    flush_slot(0);
    expect_error_register(32'h0, 1);
    normal_use(0, 2);

    // a non-last beat that does not carry 16 bytes
    wait_slot_idle(1, 6000);
    while (dma_queue[1].size() != 0)
      @(posedge clk_core);
    send_descriptor(1, 64, -1, 0);
    wait_port_empty(3000);
    while (dma_queue[1].size() != 0)
      @(posedge clk_core);
    send_request_with_partner(1, 2);
    wait_slot_idle(1, 6000);
    expect_error_register(32'h0002_0002, 2);
    flush_slot(1);
    normal_use(1, 2);
    stop_traffic();
    short_data_phase();
    /*verilator unroll_disable*/
    for (int s = 4; s < 8; s++)
      long_data_case(s, (s == 7) ? 4 : s + 1);
    final_checks("error data drain");
    flush_push_phase();
    late_fault_phase(pick_start);
    marker_fault_phase(pick_start);
    packer_fault_phase(pick_start);
  endtask

  // The data length fault of slot 0 on another slot, with the faulty MPDU starting 204 octets into its PSDU, in the
  // middle of a lane beat
  task automatic long_data_case(int s, int partner);
    request_c r;
    wait_quiet(20000, "before the long MPDU");
    drain_slot(s, s);
    send_descriptor(s, 200);
    send_descriptor(s, 300, 316);
    send_descriptor(s, 100);
    queue_descriptors(s, 2, 1500, 1500);
    queue_descriptors(partner, 2, 120, 120);
    r = new_request(2, 20);
    set_user(r, 0, s, (s + 6) % 8, 5, 4, 1, 2);
    set_user(r, 1, partner, (s + 3) % 8, 3, 3, 1, 2);
    send_request(r);
    r = new_request(1, 20);
    set_user(r, 0, s, (s + 2) % 8, 5, 4, 1, 2);
    send_request(r);
    wait_slot_idle(s, 6000);
    expect_error_register(32'(1 << s) | 32'(1 << (16 + s)), expected_errors);
    flush_slot(s);
    expect_error_register(32'h0, expected_errors);
    normal_use(s, 1);
  endtask

  // data length fault between the decode and the pick

  // The user on slot s is the last of an eight-user request whose five beats cross the port back to back, so its field
  // is decoded at the edge after the port takes the fifth beat, and it enters pass 1 behind the four users still ahead
  // of it. A short DMA beat for slot s is taken delay edges after the header, and the slot enters its error state two
  // edges later. Without the fault the user would pick three entries.
  task automatic late_fault_round(int s, int delay, output longint field_edge, output longint fault_edge,
                                  output bit flagged);
    request_c r;
    int slots[$];
    longint errors;
    wait_quiet(6000, "before the late data length fault");
    /*verilator unroll_disable*/
    for (int u = 0; u < 8; u++)
      queue_descriptors(u, 2, 100, 100);
    wait_port_empty(2000);
    wait_dma_empty(3000);
    dma_hold[s] = 1'b1;
    send_descriptor(s, 16, -1, 0);
    wait_port_empty(2000);
    wait_cycles(40);

    for (int u = 0; u < 8; u++)
      if (u != s)
        slots.push_back(u);
    slots.push_back(s);
    r = new_request(8, 20);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      set_user(r, i, slots[i], slots[i], 3, 3, 1, 0);
    errors = expected_errors;
    fault_delay[s] = delay;
    fault_tag = r.tag;
    flag_tag = r.tag;
    flag_seen[s] = -1;
    port_log_cycle.delete();
    port_log_beat.delete();
    port_log_on = 1'b1;
    send_request(r);
    wait_reported(3000, "request with a late data length fault");
    port_log_on = 1'b0;

    if (port_log_cycle.size() != 5 || port_log_cycle[4] != port_log_cycle[0] + 4)
      bench_error("late data length fault: the five beats of the request did not cross the port back to back");
    if (fault_taken[s] == NEVER || fault_taken[s] != fault_due[s])
      bench_error($sformatf("late data length fault: the short beat was due at edge %0d and taken at %0d", fault_due[s],
                            fault_taken[s]));
    if (flag_seen[s] < 0)
      bench_error($sformatf("late data length fault: no report beat for slot %0d", s));
    if (expected_errors != errors + 1)
      bench_error("late data length fault: the short beat did not enter the error state in the model");
    field_edge = port_log_cycle[4];
    fault_edge = fault_taken[s] + 2;
    flagged = (flag_seen[s] == 1);
    $display("[%0d] tag %0d: field of slot %0d taken at edge %0d, short beat at %0d, error state from %0d, phy_len_error %0d, %0d MPDUs",
             cycle, r.tag, s, field_edge, fault_taken[s], fault_edge, flag_seen[s], flag_mpdus[s]);
    fault_tag = -1;
    fault_delay[s] = -1;
    fault_due[s] = NEVER;
    fault_taken[s] = NEVER;
    expect_error_register(32'(1 << s) | 32'(1 << (16 + s)), expected_errors);

    slots.delete();
    slots.push_back(s);
    flagged_request(slots, "late data length fault");
    wait_slot_idle(s, 6000);
    flush_slot(s);
    dma_hold[s] = 1'b0;
  endtask

  // The next request on slots in their error state is flagged and empty, and the descriptor sent ahead of it is
  // discarded
  task automatic flagged_request(int slots[$], string what);
    request_c r;
    foreach (slots[i])
      send_descriptor(slots[i], 100);
    r = new_request(slots.size(), 20);
    foreach (slots[i])
      set_user(r, i, slots[i], slots[i], 3, 3, 1, 0);
    flag_tag = r.tag;
    foreach (slots[i])
      flag_seen[slots[i]] = -1;
    send_request(r);
    wait_reported(3000, {what, ": request after the fault"});
    foreach (slots[i])
      if (flag_seen[slots[i]] != 1 || flag_mpdus[slots[i]] != 0)
        fail($sformatf("%s: the next request on slot %0d was reported with phy_len_error %0d and %0d MPDUs", what,
                       slots[i], flag_seen[slots[i]], flag_mpdus[slots[i]]));
    flag_tag = -1;
  endtask

  // The fault moves one edge later in each round, starting at the edge after the decode, until the report no longer
  // shows it. That edge is where the user's pick starts. The pins cannot tell a fault before the decode from one after
  // it, so the rounds begin where the RTL decodes the field. Pass 1 takes one user a cycle, and the first user starts
  // at the edge after its decode, two edges after the header, so the last of eight starts at P+5.
  task automatic late_fault_phase(output int start);
    int s;
    longint field_edge;
    longint fault_edge;
    bit flagged;
    int first;
    int last;
    s = 5;
    first = -1;
    last = -1;
    start = -1;
    wait_quiet(20000, "before the late data length faults");
    empty_queues();
    /*verilator unroll_disable*/
    for (int delay = 3; delay < 12 && start < 0; delay++) begin
      late_fault_round(s, delay, field_edge, fault_edge, flagged);
      if (first < 0)
        first = int'(fault_edge - field_edge);
      if (flagged)
        last = int'(fault_edge - field_edge);
      else
        start = int'(fault_edge - field_edge);
    end
    $display("late data length fault, slot %0d as the last of eight users with its field taken at edge P and decoded at P+1: error state from P+%0d to P+%0d flags the report with an empty pick, from P+%0d (pick start) the report stands",
             s, first, last, start);
    if (first != 1)
      bench_error($sformatf("late data length fault: the first round's fault came at P+%0d, not at the decode", first));
    if (last < first)
      fail($sformatf("late data length fault: an error state from P+%0d, after the decode of slot %0d's field, did not flag its report",
                     first, s));
    if (start < 0)
      fail("late data length fault: no fault up to P+10 left the report alone");
    else if (start != 5)
      fail($sformatf("late data length fault: the pick of the last of eight users started at P+%0d, one user a cycle gives P+5",
                     start));
  endtask

  // data length fault found by the packer

  // Slots 2 and 5 each carry a PSDU of one MPDU of 300 octets whose data ends after 200, so its 13th beat is marked
  // last where the descriptor gives 19 beats. An eight-user request then names slot 2 first and slot 5 last, and P is
  // the edge that takes its fifth beat. The MAC holds slot 5's 13th beat back until P+1, the edge that decodes slot
  // 5's field, so its packer waits in the middle of the PSDU. The packer checks a beat that passes straight through at
  // the second edge after the port takes it, and the slot is in its error state from the third, P+4, one edge before
  // the pick starts at P+5. Lane 2 is stalled from the start of its PSDU, so slot 2's data waits in the staging ring
  // and the packer's few buffered beats hold it far short of the 13th. The lane is let go once the report is out, and
  // the packer finds the marker on a beat that it reads back from the ring, long after slot 2's pick started at P-2.
  task automatic marker_fault_phase(int pick_start);
    request_c r;
    int slots[$];
    int faulted[$];
    dma_beat_t held;
    int first_tag;
    longint errors;
    longint field_edge;
    longint reported;
    longint released;
    int early;
    int late;
    early = 2;
    late = 5;
    faulted.push_back(early);
    faulted.push_back(late);
    wait_quiet(20000, "before the data length faults found by the packer");
    empty_queues();
    errors = expected_errors;

    // At T = 15 the capacity of 373 octets takes the first MPDU alone. Slot 2's next two descriptors go ahead of the
    // request, because from its report on the bench cannot tell whether the packer has found the fault.
    send_descriptor(early, 300, 200);
    queue_descriptors(early, 2, 100, 100);
    send_descriptor(late, 300, 200);
    held = dma_queue[late].pop_back();
    lane_block[early] = 1'b1;
    r = new_request(2, 15);
    set_user(r, 0, early, early, 3, 3, 1, 0);
    set_user(r, 1, late, late, 3, 3, 1, 0);
    first_tag = r.tag;
    send_request(r);
    wait_reported(3000, "PSDUs ahead of the data length faults");
    wait_dma_empty(3000);
    dma_hold[late] = 1'b1;
    dma_queue[late].push_back(held);

    // the request
    /*verilator unroll_disable*/
    for (int u = 0; u < 8; u++)
      if (u != early)
        queue_descriptors(u, 2, 100, 100);
    wait_port_empty(2000);
    wait_dma_empty(3000, 8'(1 << late));
    wait_cycles(40);
    slots.push_back(early);
    for (int u = 0; u < 8; u++)
      if (u != early && u != late)
        slots.push_back(u);
    slots.push_back(late);
    r = new_request(8, 20);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      set_user(r, i, slots[i], slots[i], 3, 3, 1, 0);
    fault_tag = r.tag;
    fault_delay[late] = 5;
    flag_tag = r.tag;
    foreach (faulted[i]) begin
      flag_seen[faulted[i]] = -1;
      turn_offset.delete(first_tag * 8 + faulted[i]);
      turn_offset.delete(r.tag * 8 + faulted[i]);
    end
    port_log_cycle.delete();
    port_log_beat.delete();
    port_log_on = 1'b1;
    send_request(r);
    wait_reported(3000, "request with data length faults found by the packer");
    reported = report_done_log[report_done_log.size() - 1];
    lane_block[early] = 1'b0;
    released = cycle;
    port_log_on = 1'b0;
    flag_tag = -1;
    wait_slot_idle(early, 6000);
    wait_slot_idle(late, 6000);

    if (port_log_cycle.size() != 5 || port_log_cycle[4] != port_log_cycle[0] + 4)
      bench_error("packer data length fault: the five beats of the request did not cross the port back to back");
    field_edge = port_log_cycle[4];
    if (fault_taken[late] != field_edge + 1)
      bench_error($sformatf("packer data length fault: slot %0d's held beat was due at P+1 and taken at P+%0d", late,
                            fault_taken[late] - field_edge));
    foreach (faulted[i])
      if (turn_offset.exists(first_tag * 8 + faulted[i]))
        $display("[%0d] tag %0d: the PSDU on lane %0d turned to EOF padding at octet %0d, edge P+%0d", cycle, first_tag,
                 faulted[i], turn_offset[first_tag * 8 + faulted[i]], turn_edge[first_tag * 8 + faulted[i]] - field_edge);
      else
        fail($sformatf("packer data length fault: the PSDU of tag %0d on lane %0d did not turn to EOF padding after its data ended",
                       first_tag, faulted[i]));
    $display("[%0d] tag %0d: field of slot %0d taken at edge %0d (P), decoded at P+1, pick from P+%0d; held beat taken at P+%0d, faults at P+%0d; phy_len_error %0d, %0d MPDUs",
             cycle, r.tag, late, field_edge, pick_start, fault_taken[late] - field_edge,
             fault_taken[late] + 3 - field_edge, flag_seen[late], flag_mpdus[late]);
    $display("[%0d] tag %0d: field of slot %0d taken with the header at P-4, pick from P-2, report out at P+%0d; lane %0d let go at P+%0d; phy_len_error %0d, %0d MPDUs, EOF padding from octet %0d",
             cycle, r.tag, early, reported - field_edge, early, released - field_edge, flag_seen[early],
             flag_mpdus[early], turn_offset.exists(r.tag * 8 + early) ? turn_offset[r.tag * 8 + early] : -1);

    // found between the decode and the pick, and found after the report
    if (flag_seen[late] != 1 || flag_mpdus[late] != 0)
      fail($sformatf("packer data length fault: slot %0d faulted after the decode of its field and before its pick, but its report has phy_len_error %0d and %0d MPDUs",
                     late, flag_seen[late], flag_mpdus[late]));
    if (flag_seen[early] != 0 || flag_mpdus[early] != 2)
      fail($sformatf("packer data length fault: slot %0d faulted after its report of two MPDUs, but the report has phy_len_error %0d and %0d MPDUs",
                     early, flag_seen[early], flag_mpdus[early]));
    if (!turn_offset.exists(r.tag * 8 + early) || turn_offset[r.tag * 8 + early] != 0)
      fail($sformatf("packer data length fault: the PSDU of tag %0d on lane %0d, reported before the fault was found, was not EOF padding from its first octet",
                     r.tag, early));
    if (expected_errors != errors + 2)
      bench_error("packer data length fault: the model did not count one entry into the error state for each slot");
    expect_error_register(32'((1 << early) | (1 << late) | (1 << (16 + early)) | (1 << (16 + late))), errors + 2);
    flagged_request(faulted, "packer data length fault");
    fault_tag = -1;
    fault_delay[late] = -1;
    fault_due[late] = NEVER;
    fault_taken[late] = NEVER;
    foreach (faulted[i])
      wait_slot_idle(faulted[i], 6000);
    flush_slots(8'((1 << early) | (1 << late)));

    // both slots start afresh
    dma_hold[late] = 1'b0;
    foreach (faulted[i])
      queue_descriptors(faulted[i], 3, 20, 200);
    r = new_request(2, 20);
    set_user(r, 0, early, early, 3, 3, 1, 0);
    set_user(r, 1, late, late, 3, 3, 1, 0);
    send_request(r);
    final_checks("data length faults found by the packer drain");
  endtask

  // data length faults found by the packer before the pick and before the report

  localparam bit ENDS_EARLY = 1'b0;
  localparam bit RUNS_PAST = 1'b1;

  typedef struct {
    int slot;
    bit data_long;
    int offset;
  } fault_t;

  function automatic fault_t fault_at(int s, bit data_long, int offset);
    fault_t f;
    f.slot = s;
    f.data_long = data_long;
    f.offset = offset;
    return f;
  endfunction

  function automatic string edge_name(longint offset);
    if (offset == 0)
      return "P";
    return $sformatf("P%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  // The request of marker_fault_phase again, one slot first and another last, with P the edge that takes its fifth
  // beat. faults holds the first and last user's fault of each request of the round, in order. The PSDU ahead of each
  // faulted slot is one MPDU whose data ends after 200 of its 300 octets (ENDS_EARLY), or runs to 300 octets past a
  // descriptor of 200 (RUNS_PAST), so that its 13th beat carries the wrong end-of-MPDU marker either way. The MAC holds
  // that beat and every later one of the slot, and sends the held beat alone at edge P + offset - 3 while the packer
  // waits for it with its ring empty. The slot then faults at P + offset, three edges after the port takes the beat. At
  // edge P-1 the held beat goes with the header. The first user picks at P-2, and the last user is decoded at P+1 and
  // picks at pick_start. A fault before the pick flags the report with an empty pick; one after it leaves the report
  // standing, and the PSDU that it reports is EOF padding from its first octet. A second request comes once the first
  // is reported, with the first request's faulted slots among its users, which shows them flagged and empty. The
  // packer's latency of three edges for a beat that passes straight through, the decode at P+1 and the first user's
  // pick at P-2 are the RTL's, since the pins cannot show them.
  task automatic packer_fault_round(int pick_start, fault_t faults[$]);
    request_c r;
    int faulted[$];
    int earlier_tags[$];
    dma_beat_t held[8][$];
    int ahead_tag;
    longint errors;
    logic [31:0] error_bits;
    logic [7:0] mask;
    string kind[2];
    kind[0] = "data ending after 200 of 300 octets";
    kind[1] = "300 octets of data for 200";
    mask = '0;
    error_bits = '0;
    foreach (faults[j]) begin
      faulted.push_back(faults[j].slot);
      mask[faults[j].slot] = 1'b1;
      error_bits[faults[j].slot] = 1'b1;
      error_bits[16 + faults[j].slot] = 1'b1;
      if (faults[j].offset < (j % 2 == 0 ? -1 : 1))
        bench_error($sformatf("packer data length faults: slot %0d's fault at %s comes before its decode or its header",
                              faults[j].slot, edge_name(faults[j].offset)));
    end
    wait_quiet(20000, "before a round of packer data length faults");
    empty_queues();
    errors = expected_errors;

    // the PSDUs ahead, one MPDU each at T = 15, with the beats from the 13th on held back
    r = new_request(faults.size(), 15);
    foreach (faults[j]) begin
      int s;
      s = faults[j].slot;
      if (faults[j].data_long)
        send_descriptor(s, 200, 300);
      else
        send_descriptor(s, 300, 200);
      while (dma_queue[s].size() > 12)
        held[s].push_front(dma_queue[s].pop_back());
      set_user(r, j, s, s, 3, 3, 1, 0);
    end
    ahead_tag = r.tag;
    send_request(r);
    wait_reported(3000, "PSDUs ahead of the packer data length faults");
    wait_dma_empty(3000);
    foreach (faulted[j]) begin
      dma_hold[faulted[j]] = 1'b1;
      foreach (held[faulted[j]][b])
        dma_queue[faulted[j]].push_back(held[faulted[j]][b]);
    end

    /*verilator unroll_disable*/
    for (int k = 0; k < faults.size() / 2; k++) begin
      int slots[$];
      fault_t pair[2];
      int pick[2];
      logic [7:0] held_mask;
      longint field_edge;
      pair[0] = faults[2 * k];
      pair[1] = faults[2 * k + 1];
      pick[0] = pick_start - 7;
      pick[1] = pick_start;

      // the request
      /*verilator unroll_disable*/
      for (int u = 0; u < 8; u++)
        queue_descriptors(u, 2, 100, 100);
      held_mask = '0;
      foreach (faulted[j])
        held_mask[faulted[j]] = dma_hold[faulted[j]];
      wait_port_empty(2000);
      wait_dma_empty(3000, held_mask);
      wait_cycles(40);
      slots.push_back(pair[0].slot);
      for (int u = 0; u < 8; u++)
        if (u != pair[0].slot && u != pair[1].slot)
          slots.push_back(u);
      slots.push_back(pair[1].slot);
      r = new_request(8, 20);
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        set_user(r, i, slots[i], slots[i], 3, 3, 1, 0);
      fault_tag = r.tag;
      flag_tag = r.tag;
      foreach (pair[j]) begin
        fault_delay[pair[j].slot] = pair[j].offset + 1;
        flag_edge[pair[j].slot] = NEVER;
      end
      foreach (faulted[j]) begin
        flag_seen[faulted[j]] = -1;
        if (k == 0)
          turn_offset.delete(ahead_tag * 8 + faulted[j]);
        turn_offset.delete(r.tag * 8 + faulted[j]);
      end
      port_log_cycle.delete();
      port_log_beat.delete();
      port_log_on = 1'b1;
      send_request(r);
      wait_reported(3000, "request with packer data length faults");
      port_log_on = 1'b0;
      flag_tag = -1;

      // the rest of both slots' data goes out, for the block to discard
      foreach (pair[j])
        dma_hold[pair[j].slot] = 1'b0;
      foreach (pair[j])
        wait_slot_idle(pair[j].slot, 6000);

      if (port_log_cycle.size() != 5 || port_log_cycle[4] != port_log_cycle[0] + 4) begin
        bench_error("packer data length faults: the five beats of the request did not cross the port back to back");
        return;
      end
      field_edge = port_log_cycle[4];
      foreach (pair[j]) begin
        int s;
        s = pair[j].slot;
        if (fault_taken[s] != fault_due[s])
          bench_error($sformatf("packer data length faults: slot %0d's held beat was due at %s and taken at %s", s,
                                edge_name(fault_due[s] - field_edge), edge_name(fault_taken[s] - field_edge)));
        if (turn_offset.exists(ahead_tag * 8 + s))
          $display("[%0d] tag %0d: the PSDU on lane %0d turned to EOF padding at octet %0d, edge %s", cycle, ahead_tag, s,
                   turn_offset[ahead_tag * 8 + s], edge_name(turn_edge[ahead_tag * 8 + s] - field_edge));
        else
          fail($sformatf("packer data length faults: the PSDU of tag %0d on lane %0d did not turn to EOF padding after its faulty MPDU",
                         ahead_tag, s));
        if (field_edge + pair[j].offset >= flag_edge[s] - 1)
          bench_error($sformatf("packer data length faults: slot %0d faults at %s, but its report beat is on the pins from %s",
                                s, edge_name(pair[j].offset), edge_name(flag_edge[s] - 1 - field_edge)));
        if (pair[j].offset < pick[j])
          $display("[%0d] tag %0d: slot %0d, %s, held beat taken at %s, faults at %s, between its decode at P+1 and its pick at %s; phy_len_error %0d, %0d MPDUs",
                   cycle, r.tag, s, kind[pair[j].data_long], edge_name(fault_taken[s] - field_edge),
                   edge_name(pair[j].offset), edge_name(pick[j]), flag_seen[s], flag_mpdus[s]);
        else
          $display("[%0d] tag %0d: slot %0d, %s, held beat taken at %s, faults at %s, between its pick at %s and its report beat at %s; phy_len_error %0d, %0d MPDUs, EOF padding from octet %0d",
                   cycle, r.tag, s, kind[pair[j].data_long], edge_name(fault_taken[s] - field_edge),
                   edge_name(pair[j].offset), edge_name(pick[j]), edge_name(flag_edge[s] - field_edge), flag_seen[s],
                   flag_mpdus[s], turn_offset.exists(r.tag * 8 + s) ? turn_offset[r.tag * 8 + s] : -1);

        // before the pick the report is flagged and empty; after it the report stands, and its PSDU is EOF padding
        // throughout, as is the PSDU of every earlier request of the round on the slot
        if (pair[j].offset < pick[j]) begin
          if (flag_seen[s] != 1 || flag_mpdus[s] != 0)
            fail($sformatf("packer data length faults: slot %0d faulted at %s, after the decode of its field and before its pick, but its report has phy_len_error %0d and %0d MPDUs",
                           s, edge_name(pair[j].offset), flag_seen[s], flag_mpdus[s]));
        end else begin
          if (flag_seen[s] != 0 || flag_mpdus[s] != 2)
            fail($sformatf("packer data length faults: slot %0d faulted at %s, after its pick and before its report, but the report has phy_len_error %0d and %0d MPDUs, not 0 and 2",
                           s, edge_name(pair[j].offset), flag_seen[s], flag_mpdus[s]));
          if (!turn_offset.exists(r.tag * 8 + s) || turn_offset[r.tag * 8 + s] != 0)
            fail($sformatf("packer data length faults: the PSDU of tag %0d on lane %0d, picked before slot %0d faulted at %s, was not EOF padding from its first octet",
                           r.tag, s, s, edge_name(pair[j].offset)));
        end
        foreach (earlier_tags[t])
          if (!turn_offset.exists(earlier_tags[t] * 8 + s) || turn_offset[earlier_tags[t] * 8 + s] != 0)
            fail($sformatf("packer data length faults: the PSDU of tag %0d on lane %0d, reported before slot %0d faulted at %s, was not EOF padding from its first octet",
                           earlier_tags[t], s, s, edge_name(pair[j].offset)));
      end

      // the faulted slots of the earlier requests
      for (int j = 0; j < 2 * k; j++)
        if (flag_seen[faults[j].slot] != 1 || flag_mpdus[faults[j].slot] != 0)
          fail($sformatf("packer data length faults: the next request on slot %0d was reported with phy_len_error %0d and %0d MPDUs",
                         faults[j].slot, flag_seen[faults[j].slot], flag_mpdus[faults[j].slot]));
      foreach (pair[j]) begin
        fault_delay[pair[j].slot] = -1;
        fault_due[pair[j].slot] = NEVER;
        fault_taken[pair[j].slot] = NEVER;
      end
      fault_tag = -1;
      earlier_tags.push_back(r.tag);
    end

    if (expected_errors != errors + faults.size())
      bench_error("packer data length faults: the model did not count one entry into the error state for each slot");
    expect_error_register(error_bits, errors + faults.size());
    flagged_request(faulted, "packer data length faults");
    foreach (faulted[j])
      wait_slot_idle(faulted[j], 6000);
    flush_slots(mask);
  endtask

  // The last user faults at each edge of its window, P+1 to P+4, with both kinds of data (P+4 with data that ends early
  // is the marker_fault_phase's), one edge after its pick and at the last edge before its report beat. The first user
  // faults one edge after its pick, with the held beat taken with the header, two edges after it, and up to the last
  // edge before its report beat. The rounds of two requests have slots 1 and 6 as the second request's first and last
  // users.
  task automatic packer_fault_phase(int pick_start);
    request_c r;
    packer_fault_round(pick_start, '{fault_at(2, ENDS_EARLY, 23), fault_at(5, ENDS_EARLY, 1)});
    packer_fault_round(pick_start, '{fault_at(2, RUNS_PAST, 0), fault_at(5, RUNS_PAST, 2)});
    packer_fault_round(pick_start, '{fault_at(2, RUNS_PAST, 23), fault_at(5, ENDS_EARLY, 3)});
    packer_fault_round(pick_start, '{fault_at(2, ENDS_EARLY, -1), fault_at(5, RUNS_PAST, 1),
                                     fault_at(1, RUNS_PAST, -1), fault_at(6, ENDS_EARLY, 2)});
    packer_fault_round(pick_start, '{fault_at(2, ENDS_EARLY, 0), fault_at(5, RUNS_PAST, 3),
                                     fault_at(1, RUNS_PAST, 12), fault_at(6, RUNS_PAST, 4)});
    packer_fault_round(pick_start, '{fault_at(2, ENDS_EARLY, 12), fault_at(5, ENDS_EARLY, pick_start + 1),
                                     fault_at(1, RUNS_PAST, 6), fault_at(6, RUNS_PAST, pick_start + 25)});

    // both slots start afresh
    queue_descriptors(2, 3, 20, 200);
    queue_descriptors(5, 3, 20, 200);
    r = new_request(2, 20);
    set_user(r, 0, 2, 2, 3, 3, 1, 0);
    set_user(r, 1, 5, 5, 3, 3, 1, 0);
    send_request(r);
    final_checks("packer data length faults drain");
  endtask

  // Slot 3 is reported with three MPDUs of 1500 octets, and the data of the first ends at 1000 octets. The MAC then
  // alternates slots 3 and 4 on the DMA port and never skips a beat that waits, so a slot 3 beat that is not taken
  // holds slot 4 back too.
  task automatic short_data_phase();
    request_c r;
    int pairs;
    int extra;
    wait_quiet(20000, "traffic before the short MPDU");
    empty_queues();
    dma_hold[3] = 1'b1;
    dma_hold[4] = 1'b1;
    padding_turn[3] = NEVER;
    send_descriptor(3, 1500, 1000);
    send_descriptor(3, 1500);
    send_descriptor(3, 1500);
    queue_descriptors(4, 3, 1500, 1500);
    wait_port_empty(2000);
    r = new_request(2, 511);
    set_user(r, 0, 3, 3, 6, 5, 1, 0);
    set_user(r, 1, 4, 4, 6, 5, 1, 0);
    add_golden(r.tag, 3, 4564, 52, 20, 2);
    send_request(r);
    wait_reported(3000, "PPDU with the short MPDU");

    pairs = (dma_queue[3].size() < dma_queue[4].size()) ? dma_queue[3].size() : dma_queue[4].size();
    for (int b = 0; b < pairs; b++) begin
      dma_script.push_back(3);
      dma_script.push_back(4);
    end
    extra = dma_queue[3].size() - pairs;
    for (int b = 0; b < extra; b++)
      dma_script.push_back(3);
    extra = dma_queue[4].size() - pairs;
    for (int b = 0; b < extra; b++)
      dma_script.push_back(4);
    dma_wait = 0;
    dma_wait_max[3] = 0;
    dma_wait_max[4] = 0;
    dma_wait_after_turn = 0;
    dma_hold[3] = 1'b0;
    dma_hold[4] = 1'b0;
    /*verilator unroll_disable*/
    for (int waited = 0; dma_script.size() != 0; waited++) begin
      @(posedge clk_core);
      if (waited > 4000) begin
        fail($sformatf("short MPDU: %0d scripted DMA beats of slots 3 and 4 still waiting after 4000 cycles, the one for slot %0d for %0d edges (mac_dma_ready %b)",
                       dma_script.size(), dma_script[0], dma_wait, mac_dma_ready));
        finish_run();
      end
    end
    wait_slot_idle(3, 6000);
    wait_slot_idle(4, 6000);
    $display("FIGURE short_data_error_dma_wait_cycles %0d", dma_wait_after_turn);
    $display("FIGURE short_data_partner_dma_wait_cycles %0d", dma_wait_max[4]);
    if (padding_turn[3] == NEVER)
      fail("short MPDU: lane 3 never turned to EOF padding after the data of MPDU 0 ended early");
    if (dma_wait_after_turn > 0)
      fail($sformatf("short MPDU: a slot 3 DMA beat offered after lane 3 turned to EOF padding waited %0d edges; beats of a slot in its error state are taken and discarded",
                     dma_wait_after_turn));

    // Slot 4's lane drains it as fast as the MAC offers it and its ring holds 128 beats, so a longer wait means that
    // the port is blocked. The specification gives no figure, and the bound of 16 edges is ours.
    if (dma_wait_max[4] > 16)
      fail($sformatf("short MPDU: a slot 4 DMA beat between slot 3 beats waited %0d edges (limit 16)", dma_wait_max[4]));
    expect_error_register(32'h0008_0008, expected_errors);

    // in the error state the next pick is empty and flagged, and a descriptor and its data are discarded
    send_descriptor(3, 300);
    queue_descriptors(4, 1, 200, 200);
    r = new_request(2, 100);
    set_user(r, 0, 3, 5, 3, 3, 1, 0);
    set_user(r, 1, 4, 6, 3, 3, 1, 0);
    send_request(r);
    wait_reported(3000, "PPDU on slot 3 in its error state");
    wait_dma_empty(400);
    wait_slot_idle(3, 6000);
    flush_slot(3);
    expect_error_register(32'h0, expected_errors);

    // new lengths after the flush; a length left in the packer's subframe list would show in the first delimiter
    send_descriptor(3, 200);
    send_descriptor(3, 52);
    send_descriptor(3, 1000);
    wait_port_empty(2000);
    r = new_request(1, 511);
    set_user(r, 0, 3, 3, 6, 5, 1, 0);
    add_golden(r.tag, 3, 1288, 24, 6, 2);
    send_request(r);
    wait_slot_idle(3, 6000);
    normal_use(3, 2);
  endtask

  // TXOP cuts

  task automatic test_txop();
    request_c r;
    init_block();

    // the specification's example: RU 26, MCS 0, one stream, T = 170, 20 MPDUs of 100 octets
    queue_descriptors(0, 20, 100, 100);
    wait_port_empty(2000);
    r = new_request(1, 170);
    set_user(r, 0, 0, 0, 0, 0, 1, 0);
    add_golden(r.tag, 2, 252, 44, 170, 3);
    send_request(r);
    r = new_request(1, 170);
    set_user(r, 0, 0, 4, 0, 0, 1, 0);
    add_golden(r.tag, 2, 252, 44, 170, 3);
    send_request(r);

    // nothing fits: a PSDU of EOF padding delimiters and pad octets
    r = new_request(1, 20);
    set_user(r, 0, 0, 1, 0, 0, 1, 0);
    add_golden(r.tag, 0, 27, 27, 20, 3);
    send_request(r);
    r = new_request(1, 3);
    set_user(r, 0, 0, 2, 0, 0, 1, 0);
    add_golden(r.tag, 0, 2, 2, 3, 3);
    send_request(r);
    r = new_request(1, 2);
    set_user(r, 0, 0, 5, 0, 0, 1, 0);
    add_golden(r.tag, 0, 0, 0, 2, 3);
    send_request(r);
    r = new_request(1, 511);
    set_user(r, 0, 0, 3, 0, 0, 1, 0);
    add_golden(r.tag, 7, 764, 36, 511, 3);
    send_request(r);
    wait_quiet(6000, "TXOP example");

    // three two-user PPDUs in flight, all cut to the same point
    queue_descriptors(1, 12, 60, 60);
    queue_descriptors(2, 12, 60, 60);
    wait_port_empty(2000);
    /*verilator unroll_disable*/
    for (int p = 0; p < 3; p++) begin
      r = new_request(2, 40);
      set_user(r, 0, 1, (2 * p) % 8, 1, 1, 1, 0);
      set_user(r, 1, 2, (2 * p + 1) % 8, 0, 3, 1, 0);
      send_request(r);
    end
    wait_quiet(6000, "three PPDUs cut alike");

    // TXOP cut, A-MPDU limit cut and a short queue in one PPDU
    queue_descriptors(3, 8, 200, 200);
    queue_descriptors(4, 3, 3000, 3000);
    queue_descriptors(5, 1, 100, 100);
    wait_port_empty(2000);
    r = new_request(3, 30);
    set_user(r, 0, 3, 5, 3, 2, 1, 2);
    set_user(r, 1, 4, 6, 6, 5, 1, 0);
    set_user(r, 2, 5, 7, 5, 4, 1, 2);
    send_request(r);
    wait_quiet(8000, "mixed cuts");

    // no cut: the largest own point sets the length
    queue_descriptors(6, 3, 40, 500);
    queue_descriptors(7, 2, 40, 500);
    queue_descriptors(5, 4, 40, 500);
    wait_port_empty(2000);
    r = new_request(3, 511);
    set_user(r, 0, 6, 0, 1, 2, 1, 3);
    set_user(r, 1, 7, 1, 3, 0, 2, 3);
    set_user(r, 2, 5, 2, 2, 5, 1, 3);
    send_request(r);
    wait_quiet(8000, "largest own point");

    // rates where the N_DBPS product is not whole, and the shortest limits
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      queue_descriptors(s + 4, 6, 600, 600);
    wait_port_empty(2000);
    /*verilator unroll_disable*/
    for (int t = 2; t <= 3; t++) begin
      r = new_request(4, t);
      set_user(r, 0, 4, 0, 8, 9, 1, 3);
      set_user(r, 1, 5, 1, 9, 9, 1, 3);
      set_user(r, 2, 6, 2, 10, 10, 1, 3);
      set_user(r, 3, 7, 3, 11, 11, 1, 3);
      send_request(r);
    end
    wait_quiet(8000, "fractional rates");

    // random cuts over every rate
    /*verilator unroll_disable*/
    for (int p = 0; p < 12; p++) begin
      traffic_t t;
      t = default_traffic();
      t.users_max = 6;
      t.nd_low = 12;
      t.nd_high = 20000;
      t.psdu_max = 1000;
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        while (outstanding(s) < 10)
          send_descriptor(s, $urandom_range(1, 600));
      r = random_request(t);
      if (r != null)
        send_request(r);
      wait_cycles(30);
    end
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++)
      zero_length_phase(n);
    pipeline_hold_phase();
    short_symbol_phase();
    final_checks("TXOP drain");
  endtask

  // Lane n is stalled with a one-beat PSDU ahead of a PSDU of length 0 and six more behind, so it owes eight PSDUs.
  // The PSDU of length 0 holds its credits until the PHY has taken the beat ahead of it, so a ninth header for the
  // lane must wait at the port for as long as the stall lasts. The credit check at every header catches a take.
  task automatic zero_length_phase(int n);
    request_c r;
    wait_quiet(8000, "before the PSDU of length 0");
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      if (outstanding(s) == 0)
        queue_descriptors(s, 1, 100, 100);
    wait_port_empty(2000);
    lane_block[n] = 1'b1;
    header_gap = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < 8; p++) begin
      r = new_request(1, (p == 1) ? 2 : 3);
      set_user(r, 0, (n + 1 + p) % 8, n, 0, 0, 1, 0);
      if (p == 1)
        add_golden(r.tag, 0, 0, 0, 2, 3);
      else
        add_golden(r.tag, 0, 2, 2, 3, 3);
      send_request(r);
    end
    wait_reported(400, "eight PSDUs on a stalled lane");
    r = new_request(1, 3);
    set_user(r, 0, (n + 1) % 8, n, 0, 0, 1, 0);
    send_request(r);
    wait_cycles(100);
    lane_block[n] = 1'b0;
    wait_quiet(4000, "stalled lane with a PSDU of length 0");
    header_gap = 16;
  endtask

  // Slot 0 is picked by two requests in a row, so the first user of the second request waits in the length pipeline
  // for the first commit while the users behind it sit in the front stages. Those users have the largest RU and MRU
  // sizes, at low rates and at the highest (RU 4x996, MCS 13, four streams gives N_DBPS 156800). Five users keep the
  // held request within the latency limit.
  int wide_rates[3][4][3] = '{'{'{12, 0, 1}, '{13, 1, 2}, '{15, 0, 3}, '{14, 2, 1}},
                              '{'{15, 13, 4}, '{14, 13, 1}, '{13, 12, 2}, '{15, 12, 1}},
                              '{'{12, 13, 1}, '{15, 11, 1}, '{14, 10, 2}, '{12, 4, 2}}};

  task automatic pipeline_hold_phase();
    request_c r;
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      wait_quiet(8000, "before the held pipeline");
      /*verilator unroll_disable*/
      for (int s = 0; s < 5; s++)
        if (outstanding(s) < 3)
          queue_descriptors(s, 3, 200, 900);
      wait_port_empty(2000);
      header_gap = 0;
      r = new_request(1, 20);
      set_user(r, 0, 0, 0, 3, 3, 1, 3);
      send_request(r);
      r = new_request(5, 2);
      set_user(r, 0, 0, 1, 3, 3, 1, 3);
      /*verilator unroll_disable*/
      for (int i = 1; i < 5; i++)
        set_user(r, i, i, (i + 1 + round) % 8, wide_rates[round][i - 1][0], wide_rates[round][i - 1][1],
                 wide_rates[round][i - 1][2], 3);
      if (round == 0)
        r.txop = longest_txop(r, 3000);
      send_request(r);
      wait_quiet(12000, "largest RU sizes in a held pipeline");
    end
    header_gap = 16;
  endtask

  // One MPDU of 4996 octets on each of two slots, at RU 4x996, MCS 12, two streams (N_DBPS 70560, N_DBPS,short 17712)
  // and at RU 3x996+484, MCS 13, two streams (68160 and 17040). The 40016 bits of each A-MPDU fill one symbol
  // beyond twice N_DBPS,short, so the common point is (1, 3).
  task automatic short_symbol_phase();
    request_c r;
    wait_quiet(8000, "before the large N_DBPS,short");
    empty_queues();
    send_descriptor(2, 4996);
    send_descriptor(5, 4996);
    wait_port_empty(2000);
    r = new_request(2, 2);
    set_user(r, 0, 2, 6, 15, 12, 2, 1);
    set_user(r, 1, 5, 3, 14, 13, 2, 1);
    add_golden(r.tag, 1, 6640, 1640, 1, 3);
    send_request(r);
    wait_quiet(8000, "large N_DBPS,short");
  endtask

  // commit record and refit

  task automatic test_refit();
    request_c r;
    init_block();

    // picks 2 of sums 1004, 1308, 2512 at a capacity of 1899, with the next PPDU on the heels
    send_descriptor(0, 1000);
    send_descriptor(0, 300);
    send_descriptor(0, 1200);
    send_descriptor(0, 500);
    send_descriptor(0, 700);
    queue_descriptors(1, 14, 100, 100);
    wait_port_empty(2000);
    r = new_request(2, 50);
    set_user(r, 0, 0, 5, 3, 4, 1, 0);
    set_user(r, 1, 1, 2, 3, 1, 1, 0);
    add_golden(r.tag, 2, 1899, 591, 50, 3);
    send_request(r);
    r = new_request(2, 50);
    set_user(r, 0, 0, 5, 3, 4, 1, 0);
    set_user(r, 1, 1, 3, 3, 1, 1, 0);
    send_request(r);
    r = new_request(2, 50);
    set_user(r, 0, 1, 4, 3, 1, 1, 0);
    set_user(r, 1, 0, 5, 3, 4, 1, 0);
    send_request(r);
    wait_quiet(8000, "refit after shift");

    // A-MPDU limit cut under a longer common length: the refit must not take entry 3
    queue_descriptors(2, 4, 3000, 3000);
    queue_descriptors(3, 3, 1000, 1000);
    queue_descriptors(4, 2, 500, 500);
    wait_port_empty(2000);
    r = new_request(2, 511);
    set_user(r, 0, 2, 0, 6, 9, 1, 0);
    set_user(r, 1, 3, 1, 5, 5, 1, 3);
    add_golden(r.tag, 2, 10048, 4040, 26, 3);
    send_request(r);
    r = new_request(2, 511);
    set_user(r, 0, 4, 2, 5, 5, 1, 3);
    set_user(r, 1, 2, 3, 6, 9, 1, 0);
    send_request(r);
    wait_quiet(12000, "A-MPDU limit refit");

    // back-to-back PPDUs sharing users that leave entries behind
    /*verilator unroll_disable*/
    for (int s = 4; s < 8; s++)
      queue_descriptors(s, 16, 40, 400);
    wait_port_empty(2000);
    /*verilator unroll_disable*/
    for (int p = 0; p < 10; p++) begin
      int lanes[$];
      for (int n = 0; n < 8; n++)
        lanes.push_back(n);
      lanes.shuffle();
      r = new_request(3, 1);
      set_user(r, 0, 4 + (p % 4), lanes[0], 3, 4, 1, $urandom_range(0, 2));
      set_user(r, 1, 4 + ((p + 1) % 4), lanes[1], 5, 2, 1, $urandom_range(0, 2));
      set_user(r, 2, 4 + ((p + 2) % 4), lanes[2], 1, 5, 1, $urandom_range(0, 2));
      r.txop = pick_txop(r, 900, 0);
      wait_room(r);
      send_request(r);
      /*verilator unroll_disable*/
      for (int s = 4; s < 8; s++)
        while (outstanding(s) < 14)
          send_descriptor(s, $urandom_range(40, 400));
      wait_cycles($urandom_range(2, 20));
    end
    wait_quiet(12000, "back-to-back refits");
    lane_map_phase();
    next_sum_phase();
    final_checks("refit drain");
    held_pair_phase();
  endtask

  // Every slot is flushed, so its running sums start again from 0, and a pick takes one MPDU of 252 octets (64 words).
  // The next request finds one MPDU of 8188 octets, whose subframe of 8192 octets is 1 over the A-MPDU limit, so
  // k is 0 and the pick was not cut by the TXOP limit. Its absolute sum of 2112 words has bit 6 set and is one word
  // above the threshold of 64 + 2047 words. That MPDU is flushed away unsent, and a last round shows that every slot
  // starts afresh after a flush.
  task automatic next_sum_phase();
    request_c r;
    wait_quiet(12000, "before the S(k+1) records");
    flush_slots(8'hff);
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      send_descriptor(s, 252);
    wait_port_empty(2000);
    wait_dma_empty(3000);
    r = new_request(8, 200);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      set_user(r, i, i, i, 3, 3, 1, 0);
    add_golden(r.tag, 1, 259, 3, 11, 1);
    send_request(r);
    wait_port_empty(2000);

    for (int s = 0; s < 8; s++)
      dma_hold[s] = 1'b1;
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      send_descriptor(s, 8188);
    r = new_request(8, 200);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      set_user(r, i, i, (i + 1) % 8, 3, 3, 1, 0);
    add_golden(r.tag, 0, 4, 4, 1, 1);
    send_request(r);
    wait_quiet(6000, "picks stopped by the A-MPDU limit");
    flush_slots(8'hff);
    for (int s = 0; s < 8; s++)
      dma_hold[s] = 1'b0;

    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      send_descriptor(s, 100 + 4 * s);
    r = new_request(8, 200);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      set_user(r, i, i, (i + 2) % 8, 3, 3, 1, 0);
    send_request(r);
    wait_quiet(6000, "first PPDU after a flush of every slot");
  endtask

  // PPDU 1 puts 12088 octets on lane 0 and 3625 on lane 1, PPDU 2 maps other slots onto the same two lanes. The
  // lanes are independent, but nothing says in so many words whether a new lane map waits for every packer of the
  // earlier PPDU. We take the reading that it does not, so lane 1 goes on to PPDU 2 as soon as its own PSDU ends.
  task automatic lane_map_phase();
    request_c first;
    request_c second;
    empty_queues();
    queue_descriptors(0, 8, 1500, 1500);
    queue_descriptors(1, 2, 1500, 1500);
    queue_descriptors(2, 2, 800, 800);
    queue_descriptors(3, 3, 700, 700);
    wait_port_empty(2000);
    first = new_request(2, 511);
    set_user(first, 0, 0, 0, 6, 9, 1, 1);
    set_user(first, 1, 1, 1, 6, 3, 1, 0);
    add_golden(first.tag, 8, 12088, 56, 31, 4);
    second = new_request(2, 511);
    set_user(second, 0, 2, 0, 5, 5, 1, 0);
    set_user(second, 1, 3, 1, 5, 5, 1, 0);
    add_golden(second.tag, 2, 2134, 526, 19, 1);
    overlap_lanes[0] = 0;
    overlap_lanes[1] = 1;
    overlap_tags[0] = first.tag;
    overlap_tags[1] = second.tag;
    overlap_cycles = 0;
    send_request(first);
    send_request(second);
    wait_quiet(12000, "lane map change");
    overlap_tags[1] = -1;
    $display("FIGURE lane_map_overlap_cycles %0d", overlap_cycles);
    if (overlap_cycles == 0)
      fail($sformatf("lane map: lane 1 sent nothing of tag %0d while lane 0 still sent tag %0d (lane_map_overlap_cycles 0)",
                     second.tag, first.tag));
  endtask

  // refill burst

  // Every queue holds 32 descriptors of 16 octets. At T = 162 and RU 26, MCS 0, twelve subframes of 20 octets fill
  // the capacity of 240 exactly, so each pick takes twelve entries and at FIT_DEPTH 12 empties its window. A deeper
  // window holds the 13th entry, so the TXOP limit cuts the pick and the common point moves from (162, 2) to (162, 3).
  task automatic deep_burst_phase();
    request_c r;
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      queue_descriptors(s, QUEUE_ENTRIES, 16, 16);
    wait_port_empty(3000);
    wait_dma_empty(3000);
    wait_cycles(40);
    header_gap = 16;
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      r = new_request(8, 162);
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        set_user(r, i, i, (i + 3 * p) % 8, 0, 0, 1, 0);
      add_golden(r.tag, DEPTH_MIN, 240, 0, 162, 2, 3);
      watch_latency(r.tag, "deep_burst_latency_cycles");
      send_request(r);
    end
    wait_quiet(6000, "deep burst");
    check_label_latency("deep_burst_latency_cycles");
    empty_queues();
  endtask

  // Queues stay 14 deep while each 16-cycle interval takes eleven descriptors and brings eleven. At T = 24 the
  // capacity is 33 octets, so slots 0 to 2 (subframes of 16) pick two and slots 3 to 7 (subframes of 20) pick one.
  task automatic deep_sustained_phase();
    request_c r;
    int first;
    int interval;
    header_gap = 16;
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      queue_descriptors(s, 14, (s < 3) ? 12 : 16, (s < 3) ? 12 : 16);
    wait_port_empty(3000);
    wait_dma_empty(3000);
    wait_cycles(40);
    first = header_log.size();
    /*verilator unroll_disable*/
    for (int p = 0; p < 28; p++) begin
      r = new_request(8, 24);
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        set_user(r, i, i, i, 0, 0, 1, 0);
      add_golden(r.tag, 2, 33, 1, 24, 3);
      watch_latency(r.tag, "deep_sustained_latency_cycles");
      send_request(r);
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        queue_descriptors(s, (s < 3) ? 2 : 1, (s < 3) ? 12 : 16, (s < 3) ? 12 : 16);
    end
    wait_quiet(20000, "deep sustained");

    // gaps from the fifth header on, 23 intervals
    interval = 0;
    for (int h = first + 5; h < header_log.size(); h++)
      if (header_log[h] - header_log[h - 1] > interval)
        interval = int'(header_log[h] - header_log[h - 1]);
    $display("FIGURE deep_interval_cycles %0d", interval);
    check_label_latency("deep_sustained_latency_cycles");
    if (interval > 16)
      fail($sformatf("deep sustained: headers %0d cycles apart with queues deeper than FIT_DEPTH, limit 16 (deep_interval_cycles %0d)",
                     interval, interval));
    empty_queues();
  endtask

  // The back-to-back pairs of the field bursts with 14 descriptors of 40 octets on every slot, more than a window
  // of 12 holds
  task automatic deep_pair_phase();
    request_c first;
    request_c second;
    header_gap = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 3; c++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        queue_descriptors(s, 14 - outstanding(s), 40, 40);
      wait_port_empty(2000);
      wait_dma_empty(3000);
      wait_cycles(60);
      first = new_request(8, 2);
      second = new_request(8, 2);
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        int s;
        s = (c == 0) ? i : (c == 1) ? 7 - i : (i + 1) % 8;
        set_user(first, i, i, i, 3, 4, 1, 2);
        set_user(second, i, s, (s + 4) % 8, 3, 4, 1, 2);
      end
      watch_latency(first.tag, "deep_pair_latency_cycles");
      watch_latency(second.tag, "deep_pair_latency_cycles");
      send_request(first);
      send_request(second);
      wait_quiet(6000, "deep pair");
    end
    header_gap = 16;
    check_label_latency("deep_pair_latency_cycles");
    empty_queues();
  endtask

  // Three single-user requests on one slot with headers one or two edges apart, on queues of 29 to 32 descriptors.
  // At T = 200 each pick takes a whole window's worth or what is left, so at FIT_DEPTH 12 the third pick comes while
  // the first two are uncommitted and must not enter before its own entries are in the window.
  task automatic deep_triple_phase();
    request_c r;
    int gaps[4][2] = '{'{1, 0}, '{0, 0}, '{0, 1}, '{1, 1}};
    header_gap = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++) begin
      int s;
      s = 2 * c + 1;
      queue_descriptors(s, QUEUE_ENTRIES - c - outstanding(s), 1, 40);
      wait_port_empty(3000);
      wait_dma_empty(3000);
      wait_cycles(40);
      /*verilator unroll_disable*/
      for (int p = 0; p < 3; p++) begin
        r = new_request(1, 200);
        set_user(r, 0, s, (s + p) % 8, 5, 4, 1, 0);
        send_request(r);
        if (p < 2 && gaps[c][p] != 0)
          send_descriptor((s + 4) % 8, 40);
      end
      wait_quiet(6000, "three picks of one slot");
    end
    header_gap = 16;
    empty_queues();
  endtask

  task automatic test_burst();
    request_c r;
    int first_report;
    int burst_interval;
    init_block();
    deep_sustained_phase();
    deep_triple_phase();
    write_config(8, 1'b1);
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      queue_descriptors(s, QUEUE_ENTRIES, 4, 16);
    wait_config_landed();
    wait_port_empty(3000);
    wait_dma_empty(3000);
    wait_cycles(40);

    first_report = report_done_log.size();
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      int lanes[$];
      for (int n = 0; n < 8; n++)
        lanes.push_back(n);
      lanes.shuffle();
      r = new_request(8, 100);
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        set_user(r, i, i, lanes[i], 0, 4, 1, 0);
      send_request(r);
    end
    wait_quiet(6000, "burst");
    burst_interval = 0;
    for (int i = first_report + 1; i < report_done_log.size(); i++)
      if (report_done_log[i] - report_done_log[i - 1] > burst_interval)
        burst_interval = int'(report_done_log[i] - report_done_log[i - 1]);
    $display("FIGURE burst_interval_cycles %0d", burst_interval);

    // the queues refill and traffic goes on
    begin
      traffic_t t;
      t = default_traffic();
      t.psdu_max = 600;
      t.mpdu_max = 200;
      traffic_stop = 1'b0;
      run_traffic(t, 16);
    end
    list_edge_phase();
    field_burst_phase();
    report_backlog_phase();
    same_slot_phase();
    final_checks("burst drain");
  endtask

  // User fields that come faster than pass 1 takes them. In the first six cases a request of one or three users ends
  // on slot 5 and an eight-user request with slot 5 at position 0, 4 or 7 follows on the next cycle. In the next three,
  // two eight-user requests follow each other with no gap, the second in the same, reversed or rotated slot order.
  // Last, 24 single-user requests come one a cycle over the eight slots. Every PPDU of the phase is held to the bare
  // limit from the cycle in which its header was taken.
  task automatic field_burst_phase();
    request_c first;
    request_c second;
    int hold;
    int worst;
    wait_quiet(6000, "before the field bursts");
    header_gap = 0;
    worst = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 9; c++) begin
      int beats;
      int heads;
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        queue_descriptors(s, 2, 40, 200);
      wait_port_empty(2000);
      wait_dma_empty(3000);
      wait_cycles(40);
      if (c < 6) begin
        int users;
        int shared;
        users = (c < 3) ? 1 : 3;
        shared = (c % 3 == 0) ? 0 : (c % 3 == 1) ? 4 : 7;
        first = new_request(users, 60);
        second = new_request(8, 60);
        /*verilator unroll_disable*/
        for (int i = 0; i < users; i++)
          set_user(first, i, (5 - users + 1 + i + 8) % 8, (5 - users + 1 + i + 8) % 8, 3, 4, 1, 2);
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++)
          set_user(second, i, (5 - shared + i + 8) % 8, (5 - shared + i + 12) % 8, 3, 4, 1, 2);
        beats = 1 + users / 2;
      end else begin
        first = new_request(8, 60);
        second = new_request(8, 60);
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++) begin
          int s;
          s = (c == 6) ? i : (c == 7) ? 7 - i : (i + 1) % 8;
          set_user(first, i, i, i, 3, 4, 1, 2);
          set_user(second, i, s, (s + 4) % 8, 3, 4, 1, 2);
        end
        beats = 5;
      end
      watch_latency(first.tag, "field_burst_latency_cycles");
      watch_latency(second.tag, "field_burst_latency_cycles");
      heads = header_log.size();
      send_request(first);
      send_request(second);
      wait_quiet(6000, "field burst");
      hold = int'(header_log[heads + 1] - header_log[heads]) - beats;
      if (hold > worst)
        worst = hold;
    end

    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      queue_descriptors(s, 3, 40, 200);
    wait_port_empty(2000);
    wait_dma_empty(3000);
    wait_cycles(40);
    /*verilator unroll_disable*/
    for (int p = 0; p < 24; p++) begin
      first = new_request(1, 60);
      set_user(first, 0, p % 8, p % 8, 3, 4, 1, 2);
      watch_latency(first.tag, "field_burst_latency_cycles");
      send_request(first);
    end
    wait_quiet(6000, "single-user run");
    header_gap = 16;
    $display("FIGURE field_burst_header_hold_cycles %0d", worst);
    check_label_latency("field_burst_latency_cycles");
  endtask

  // Requests of five to eight users sent back to back bring up to 1.6 user fields a cycle, while pass 1 and the report
  // take one, so users pile up ahead of the report. Three eight-user requests come first, then sixteen requests of each
  // size from five to eight users on empty and on full queues. Every PPDU of the phase is held to the bare limit from the
  // edge that took its header, and the second of two eight-user requests must be taken right after the first.
  task automatic report_backlog_phase();
    int heads;
    wait_quiet(6000, "before the report backlog");
    empty_queues();
    wait_cycles(40);
    header_gap = 0;
    heads = header_log.size();
    /*verilator unroll_disable*/
    for (int p = 0; p < 3; p++)
      send_request(backlog_request(8, 0));
    wait_quiet(6000, "three eight-user requests");
    if (header_log[heads + 1] - header_log[heads] != 5)
      fail($sformatf("report backlog: the second of two eight-user requests was taken %0d cycles after the first, not 5",
                     header_log[heads + 1] - header_log[heads]));

    /*verilator unroll_disable*/
    for (int full = 0; full < 2; full++) begin
      /*verilator unroll_disable*/
      for (int users = 5; users <= 8; users++) begin
        if (full == 1) begin
          /*verilator unroll_disable*/
          for (int s = 0; s < 8; s++)
            queue_descriptors(s, QUEUE_ENTRIES - outstanding(s), 1, 4);
          wait_port_empty(2000);
          wait_dma_empty(3000);
          wait_cycles(40);
        end
        /*verilator unroll_disable*/
        for (int p = 0; p < 16; p++)
          send_request(backlog_request(users, p));
        wait_quiet(6000, "sixteen requests back to back");
        if (full == 1)
          empty_queues();
      end
    end
    header_gap = 16;
    check_label_latency("backlog_latency_cycles");
  endtask

  // Requests whose users meet on a slot while the slot's earlier picks are still in flight, on full queues of short
  // MPDUs: a pick that waits for the commit two picks ahead, picks of one slot two apart, and picks behind the dropped
  // users of a malformed request. Each case runs with the requests back to back and with one idle cycle before each
  // header after the first, the last case with idle cycles before its second and third single-user request only.
  // Every PPDU is held to the bare limit.
  task automatic same_slot_phase();
    request_c r;
    wait_quiet(6000, "before the same-slot cases");
    header_gap = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 9; c++) begin
      /*verilator unroll_disable*/
      for (int idle = 0; idle < 2; idle++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < 8; s++)
          queue_descriptors(s, QUEUE_ENTRIES - outstanding(s), 1, 40);
        wait_port_empty(3000);
        wait_dma_empty(3000);
        wait_cycles(40);
        case (c)
          0: begin
            same_slot_send(same_slot_request(8, 1, 0, 0), 0);
            same_slot_send(same_slot_request(1, 0, 0, 3), idle);
            same_slot_send(same_slot_request(8, 0, 0, 4), idle);
          end
          1: begin
            same_slot_send(same_slot_request(8, 1, 0, 0), 0);
            same_slot_send(same_slot_request(1, 0, 0, 3), idle);
            same_slot_send(same_slot_request(8, 0, 1, 4), idle);
            same_slot_send(same_slot_request(1, 1, 0, 5), idle);
            same_slot_send(same_slot_request(8, 1, 0, 6), idle);
          end
          2: begin
            same_slot_send(same_slot_request(8, 1, 0, 0), 0);
            same_slot_send(same_slot_request(8, 0, 1, 2), idle);
            same_slot_send(same_slot_request(1, 1, 0, 5), idle);
            same_slot_send(same_slot_request(8, 1, 0, 6), idle);
          end
          3: begin
            /*verilator unroll_disable*/
            for (int p = 0; p < 10; p++)
              same_slot_send(same_slot_request(1, p % 2, 0, p), p == 0 ? 0 : idle);
            same_slot_send(same_slot_request(8, 0, 0, 3), idle);
            same_slot_send(same_slot_request(8, 7, 1, 1), idle);
          end
          4: begin
            same_slot_send(same_slot_request(8, 1, 0, 0), 0);
            same_slot_send(same_slot_request(2, 0, 0, 1), idle);
            same_slot_send(same_slot_request(2, 1, 1, 3), idle);
            same_slot_send(same_slot_request(8, 0, 0, 5), idle);
            same_slot_send(same_slot_request(8, 7, 1, 2), idle);
          end
          5: begin
            // a repeated lane makes the first request malformed at its last user
            r = same_slot_request(3, 0, 0, 0);
            r.lane[2] = r.lane[0];
            same_slot_send(r, 0, 1'b0);
            same_slot_send(same_slot_request(8, 1, 1, 3), idle);
            same_slot_send(same_slot_request(1, 2, 0, 4), idle);
            same_slot_send(same_slot_request(8, 2, 0, 5), idle);
            same_slot_send(same_slot_request(8, 1, 1, 1), idle);
          end
          6: begin
            /*verilator unroll_disable*/
            for (int p = 0; p < 5; p++)
              same_slot_send(same_slot_request(1, 0, 0, p), p == 0 ? 0 : idle);
            same_slot_send(same_slot_request(8, 0, 0, 5), idle);
            same_slot_send(same_slot_request(8, 0, 1, 2), idle);
          end
          7: begin
            // slots 7 and 6, then 6, then 6 down to 3, then 3, then eight users from slot 3 on
            r = same_slot_request(2, 7, 1, 2, 48);
            same_slot_send(r, 0);
            same_slot_send(same_slot_request(1, 6, 0, 4, 54), 0);
            same_slot_send(same_slot_request(4, 6, 1, 4, 18), 0);
            same_slot_send(same_slot_request(1, 3, 0, 2), 0);
            same_slot_send(same_slot_request(8, 3, 0, 6), idle);
          end
          8: begin
            // The second single on slot 1 is held at the entry until eight edges after the first request's pick of
            // that slot. It holds the front stages with it, so the users behind keep gaps of up to four edges.
            same_slot_send(same_slot_request(8, 0, 1, 7), 0);
            same_slot_send(same_slot_request(1, 1, 0, 3), 0);
            same_slot_send(same_slot_request(1, 1, 0, 2), idle);
            same_slot_send(same_slot_request(1, 0, 0, 1), idle);
            same_slot_send(same_slot_request(8, 0, 1, 6), 0);
            same_slot_send(same_slot_request(8, 1, 1, 6), 0);
          end
        endcase
        wait_quiet(8000, "same-slot case");
      end
    end
    empty_queues();
    header_gap = 16;
    check_label_latency("same_slot_latency_cycles");
  endtask

  // U users at RU 5 and MCS 4 on slots from s on, up or down, and on lanes from n on
  function automatic request_c same_slot_request(int users, int s, bit down, int n, int txop = 200);
    request_c r;
    r = new_request(users, txop);
    /*verilator unroll_disable*/
    for (int i = 0; i < users; i++)
      set_user(r, i, down ? (s - i + 8) % 8 : (s + i) % 8, (n + i) % 8, 5, 4, 1, 0);
    return r;
  endfunction

  function automatic void same_slot_send(request_c r, int idle, bit good = 1'b1);
    header_idle[r.tag] = idle;
    if (good)
      watch_latency(r.tag, "same_slot_latency_cycles");
    send_request(r, good);
  endfunction

  // U users at T = 4 on slots from 3p on, lanes in any order
  function automatic request_c backlog_request(int users, int p);
    request_c r;
    int lanes[$];
    r = new_request(users, 4);
    for (int n = 0; n < 8; n++)
      lanes.push_back(n);
    lanes.shuffle();
    /*verilator unroll_disable*/
    for (int i = 0; i < users; i++)
      set_user(r, i, (3 * p + i) % 8, lanes[i], 3, 0, 1, 0);
    watch_latency(r.tag, "backlog_latency_cycles");
    return r;
  endfunction

  // Descriptors of one slot at a time wait undecoded in the port buffer behind a run of requests, and then every slot
  // is brought to the edge of the subframe-list rule. The MAC offers the descriptors right after the requests in the
  // first round and one cycle later in the second.
  task automatic list_edge_phase();
    wait_quiet(4000, "before the list edge phase");
    write_config(0, 1'b1);
    wait_config_landed();
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++)
        buffered_descriptors(s, round);
      list_edge_check(round);
    end
    header_gap = 16;
  endtask

  // A USERS beat brings two user fields and pass 1 takes one a cycle, so eight three-user requests in a row outrun
  // pass 1 and the descriptors behind them wait undecoded in the port buffer. The requests are malformed by their
  // third user, so they are dropped whole and no report is held beyond the latency limit.
  task automatic buffered_descriptors(int s, int idle);
    request_c r;
    wait_quiet(4000, "before the buffered descriptors");
    header_gap = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < 8; p++) begin
      r = new_request(3, 2);
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++)
        set_user(r, i, (p + i) % 8, (p + i + s) % 8, 0, 0, 1, 0);
      r.mcs[2] = 14;
      send_request(r, 1'b0);
    end
    if (idle > 0) begin
      wait_port_empty(400);
      repeat (idle) @(negedge clk_core);
      #0.1;
    end
    queue_descriptors(s, 3, 1, 1);
    wait_port_empty(400);
  endtask

  // With the DMA held, two picks of twelve leave at most 24 entries in every subframe list and 8 descriptors queued,
  // none of them in the port buffer. With no pick pending, 24 + min(8, FIT_DEPTH) is exactly LIST_DEPTH, credits and
  // configuration are in order, so mac_req_ready must stay 1 at this request boundary.
  task automatic list_edge_check(int round);
    request_c r;
    wait_quiet(4000, "before the list edge");
    empty_queues();
    for (int s = 0; s < 8; s++)
      dma_hold[s] = 1'b1;
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      while (outstanding(s) < QUEUE_ENTRIES)
        send_descriptor(s, 1);
    wait_port_empty(2000);
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
      r = new_request(8, 70);
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        set_user(r, i, i, (i + 3 * p) % 8, 0, 0, 1, 0);
      send_request(r);
    end
    wait_reported(400, "picks of twelve with the DMA held");
    wait_cycles(60);
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++) begin
      @(posedge clk_core);
      #(core_period * 0.2);
      if (mac_req_ready !== 1'b1) begin
        fail($sformatf("list edge, round %0d: mac_req_ready is 0 at a request boundary with 24 subframe-list entries and 8 queued descriptors a slot",
                       round));
        break;
      end
    end
    r = new_request(1, 2);
    set_user(r, 0, 0, 0, 0, 0, 1, 0);
    send_request(r);
    wait_reported(400, "header at the list edge");
    for (int s = 0; s < 8; s++)
      dma_hold[s] = 1'b0;
    wait_quiet(6000, "list edge drain");
    empty_queues();
  endtask

  // malformed beats and requests

  function automatic logic [63:0] head_of(request_c r);
    logic [63:0] beat;
    beat = '0;
    beat[63:62] = 2'b01;
    beat[61:54] = 8'(r.tag);
    beat[53:51] = 3'(r.users - 1);
    beat[50:42] = 9'(r.txop);
    beat[23:0] = user_field(r, 0);
    return beat;
  endfunction

  function automatic request_c plain_request(int users, int first_slot);
    request_c r;
    r = new_request(users, 8);
    /*verilator unroll_disable*/
    for (int i = 0; i < users; i++)
      set_user(r, i, (first_slot + i) % 8, (first_slot + 3 * i) % 8, 3, 2 + i % 3, 1, 3);
    return r;
  endfunction

  task automatic test_malformed();
    request_c r;
    logic [63:0] beat;
    init_block();
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      queue_descriptors(s, 12, 60, 90);
    send_request(plain_request(2, 0));

    // reserved kind, and USERS outside a request
    beat = {2'b11, 62'($urandom)};
    request_beats.push_back(beat);
    beat = {2'b10, 62'($urandom)};
    request_beats.push_back(beat);

    // a request cut short by a descriptor, then one cut short by a header
    r = plain_request(3, 2);
    request_beats.push_back(head_of(r));
    send_descriptor(2, 44);
    r = plain_request(4, 4);
    request_beats.push_back(head_of(r));
    send_request(plain_request(2, 6));

    // field checks
    r = plain_request(2, 1);
    r.txop = 0;
    send_request(r, 1'b0);
    r = plain_request(3, 4);
    r.txop = 1;
    send_request(r, 1'b0);
    r = plain_request(3, 3);
    r.mcs[2] = 14;
    send_request(r, 1'b0);
    r = plain_request(2, 5);
    r.mcs[0] = 15;
    send_request(r, 1'b0);
    r = plain_request(4, 0);
    r.ldpc[3] = 0;
    send_request(r, 1'b0);
    r = plain_request(3, 2);
    r.slot[2] = r.slot[0];
    send_request(r, 1'b0);
    r = plain_request(5, 1);
    r.lane[4] = r.lane[1];
    send_request(r, 1'b0);

    // well-formed requests with every ignored bit set at random
    send_request(plain_request(8, 0));
    send_request(plain_request(1, 3));
    send_request(plain_request(7, 2));
    wait_quiet(6000, "malformed");
    if (expected_malformed != 11)
      bench_error($sformatf("model counted %0d malformed beats and requests, the sequence has 11", expected_malformed));
    empty_queues();
    dropped_pick_phase();
    late_descriptor_case(7, 1'b0);
    late_descriptor_case(0, 1'b0);
    late_descriptor_case(7, 1'b1);
    long_delimiter_phase();
    ring_backlog_phase();
    final_checks("malformed drain");
    short_mpdu_phase();
  endtask

  // Slot 2 holds six MPDUs of 300 octets. A request of one user on slot 2 that takes none is followed back to back by
  // the header of a two-user request whose first user is on slot 2, and that request is cut short by the next header
  // or by a descriptor. The slot's next pick must not start from the sum of the dropped pick, so the third request
  // takes none either, at a capacity of 208 octets.
  task automatic dropped_pick_phase();
    request_c r;
    /*verilator unroll_disable*/
    for (int c = 0; c < 3; c++) begin
      queue_descriptors(2, 6, 300, 300);
      wait_port_empty(2000);
      wait_dma_empty(3000);
      wait_cycles(40);
      header_gap = 0;
      r = new_request(1, 2);
      set_user(r, 0, 2, 0, 2, 2, 2, 3);
      add_golden(r.tag, 0, 45, 45, 2, 3);
      send_request(r);
      r = new_request(2, 12);
      set_user(r, 0, 2, 1, 1, 6, 3, 3);
      set_user(r, 1, 5, 2, 3, 3, 1, 3);
      request_beats.push_back(head_of(r));
      if (c > 0)
        send_descriptor((c == 1) ? 2 : 5, 300);
      r = new_request(1, 9);
      set_user(r, 0, 2, 3, 1, 1, 4, 3);
      add_golden(r.tag, 0, 208, 208, 9, 3);
      send_request(r);
      wait_quiet(6000, "pick after a dropped pick");
      header_gap = 16;
      empty_queues();
    end
  endtask

  // Slot 7's staging ring is filled four times with its lane stalled, and then slot 7 alone streams fifteen more rounds
  // of MPDUs of one to four beats, about nine turns of the 128-beat ring in all. The packer checks the end-of-MPDU
  // marker of every beat that it reads back, so a wrong marker ends a PSDU in EOF padding.
  task automatic ring_backlog_phase();
    request_c r;
    /*verilator unroll_disable*/
    for (int round = 0; round < 19; round++) begin
      if (round < 4)
        wait_quiet(20000, "before the ring backlog");
      /*verilator unroll_disable*/
      while (outstanding(7) > 8)
        @(negedge clk_core);
      lane_block[7] = (round < 4);
      queue_descriptors(7, 24, (round < 3) ? 17 : 1, (round < 3) ? 48 : 64);
      /*verilator unroll_disable*/
      for (int p = 0; p < 2; p++) begin
        r = new_request(1, 511);
        set_user(r, 0, 7, 7, 8, 9, 1, 2);
        send_request(r);
      end
      wait_port_empty(4000);
      if (round < 4)
        wait_dma_empty(4000);
      lane_block[7] = 1'b0;
    end
    wait_quiet(20000, "ring backlog drain");
  endtask

  // One PSDU on slot 7 with three long MPDUs behind a short one. Bits 11, 12 and 13 of their lengths are set in turn,
  // and between them they set every other length bit, so each delimiter CRC bit depends on them.
  task automatic long_delimiter_phase();
    request_c r;
    wait_quiet(6000, "before the long MPDUs");
    send_descriptor(7, 100);
    send_descriptor(7, 3841);
    send_descriptor(7, 4338);
    send_descriptor(7, 8204);
    wait_port_empty(2000);
    r = new_request(1, 511);
    set_user(r, 0, 7, 7, 8, 9, 1, 2);
    add_golden(r.tag, 4, 16530, 26, 21, 1);
    send_request(r);
    wait_quiet(12000, "long MPDUs on slot 7");
  endtask

  // An eight-user request crosses the port in five cycles and a descriptor for late_slot follows in the sixth, while
  // late_slot holds three MPDUs and sets the common point. The pick must not see the new descriptor, which reaches a
  // window with room before the pick. When stalled is set, two earlier picks of twelve on slot 5 hold pass 1 on
  // the window refill. A pick on slot 4 between them takes the cycle that the second would wait for the first, so
  // the report backlog check lets the descriptor follow at once.
  task automatic late_descriptor_case(int late_slot, bit stalled);
    request_c r;
    int start;
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      if (stalled && s == 5)
        queue_descriptors(s, 30, 16, 16);
      else if (s == late_slot)
        queue_descriptors(s, 3, 600, 600);
      else
        queue_descriptors(s, (stalled && s == 4) ? 2 : 1, 100, 100);
    wait_port_empty(2000);
    wait_cycles(40);
    header_gap = stalled ? 0 : 16;
    if (stalled)
      for (int p = 0; p < 3; p++) begin
        r = new_request(1, 162);
        set_user(r, 0, (p == 1) ? 4 : 5, (p == 1) ? 4 : 5, 0, 0, 1, 0);
        send_request(r);
      end
    port_log_cycle.delete();
    port_log_beat.delete();
    port_log_on = 1'b1;
    r = new_request(8, 511);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      set_user(r, i, i, i, 3, 0, 1, 3);
    send_request(r);
    send_descriptor(late_slot, 600);
    wait_reported(6000, "request followed by a descriptor");
    port_log_on = 1'b0;

    // the request and the descriptor must have crossed the port on six consecutive cycles
    start = port_log_cycle.size() - 6;
    if (start < 0 || port_log_beat[start][63:62] != 2'b01 || port_log_beat[start][61:54] != 8'(r.tag) ||
        port_log_beat[start + 5][63:62] != 2'b00)
      bench_error("late descriptor: the port log does not end with the request and the descriptor");
    else
      for (int b = 1; b < 6; b++)
        if (port_log_cycle[start + b] != port_log_cycle[start] + b)
          bench_error($sformatf("late descriptor: beat %0d after the header of tag %0d crossed the port at cycle %0d, not %0d",
                                b, r.tag, port_log_cycle[start + b], port_log_cycle[start] + b));
    wait_quiet(6000, "late descriptor");
    header_gap = 16;
    empty_queues();
  endtask

  // registers

  task automatic probe_config(int s_many, int s_single, int lane, int many = 7);
    request_c r;
    queue_descriptors(s_many, many, 4, 60);
    queue_descriptors(s_single, 1, 30, 90);
    r = new_request(2, 80);
    set_user(r, 0, s_many, lane, 3, 3, 1, 3);
    set_user(r, 1, s_single, (lane + 1) % 8, 3, 3, 1, 3);
    send_request(r);
    wait_quiet(4000, "configuration probe");
  endtask

  logic [15:0] unlisted[5] = '{16'h0024, 16'h0040, 16'h0100, 16'h8000, 16'hfffc};

  task automatic test_registers();
    traffic_t t;
    init_block();
    reg_expect(ADDR_ID, 32'h4147_0001, "ID");
    reg_write32(ADDR_ID, 32'hffff_ffff);
    reg_expect(ADDR_ID, 32'h4147_0001, "ID after a write");
    reg_expect(ADDR_CONFIG, 32'h0000_0100, "CONFIG reset value");
    reg_expect(ADDR_FLUSH, 32'h0, "FLUSH");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH reset value");
    check_status_registers();

    reg_write32(ADDR_SCRATCH, 32'ha5a5_5a5a);
    reg_expect(ADDR_SCRATCH, 32'ha5a5_5a5a, "SCRATCH");
    reg_write32(ADDR_SCRATCH | 16'h3, 32'h5a5a_a5a5);
    reg_expect(ADDR_SCRATCH, 32'h5a5a_a5a5, "SCRATCH written with address bits 1:0 set");
    reg_expect(ADDR_SCRATCH | 16'h1, 32'h5a5a_a5a5, "SCRATCH read with address bit 0 set");
    reg_expect(ADDR_ID | 16'h2, 32'h4147_0001, "ID read with address bit 1 set");
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      logic [15:0] address;
      address = unlisted[i];
      reg_write32(address, 32'hffff_ffff);
      reg_expect(address, 32'h0, $sformatf("unlisted 0x%04x", address));
    end
    reg_expect(ADDR_SCRATCH, 32'h5a5a_a5a5, "SCRATCH after unlisted writes");
    reg_write32(ADDR_CONFIG, 32'hffff_ffff);
    reg_expect(ADDR_CONFIG, 32'h0000_011f, "CONFIG after writing all ones");
    reg_write32(ADDR_CONFIG, 32'h0000_0100);

    // configuration effects on the picks and the S-MPDU delimiter
    write_config(2, 1'b0);
    wait_config_landed();
    probe_config(0, 1, 0);
    write_config(5, 1'b1);
    wait_config_landed();
    probe_config(2, 3, 2);
    write_config(31, 1'b1);
    wait_config_landed();
    probe_config(4, 5, 4);
    write_config(0, 1'b0);
    wait_config_landed();
    probe_config(6, 7, 6);

    // a window full of short entries: max_mpdus above FIT_DEPTH, and 0, both mean FIT_DEPTH
    write_config(20, 1'b1);
    wait_config_landed();
    probe_config(0, 2, 1, 22);
    write_config(0, 1'b1);
    wait_config_landed();
    probe_config(0, 3, 5, 2);

    // changes in mid-traffic take effect at a request boundary
    t = default_traffic();
    t.psdu_max = 700;
    t.mpdu_max = 200;
    traffic_stop = 1'b0;
    fork
      run_traffic(t, 100000);
    join_none
    for (int c = 0; c < 4; c++) begin
      wait_cycles(250);
      write_config($urandom_range(1, 6), c[0]);
    end
    wait_config_landed();
    wait_cycles(200);
    stop_traffic();
    final_checks("register drain");
    reg_expect(ADDR_SCRATCH, 32'h5a5a_a5a5, "SCRATCH at the end");
    register_timing_phase();
  endtask

  // register timing

  // clk_reg edges from the latest rise of rst_reg_n up to the edge at time t
  function automatic int reg_edge_index(real t);
    return $rtoi((t - reg_first_edge) / reg_period + 0.5) + 1;
  endfunction

  // The fast host: reg_req rises at the next falling edge of clk_reg, and the access is acknowledged two edges later
  // and done after one more, so accesses can follow each other every three cycles.
  task automatic fast_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                             output real ack);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    repeat (2) @(posedge clk_reg);
    #0.1;
    if (reg_ack !== 1'b1)
      fail($sformatf("fast host: no reg_ack at the second edge of the %s of 0x%04x", write ? "write" : "read", address));
    ack = reg_ack_time;
    rdata = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    @(posedge clk_reg);
    #0.1;
  endtask

  // A read of MALFORMED shows the count of a status snapshot. The MAC sends a reserved beat on every cycle, and the
  // core counts a beat two edges after the port takes it, so the value read tells the core edge that loaded the
  // snapshot. That count held from the count of its own beat up to the count of the next one, which bounds its age at
  // the read's acknowledging edge. The transfer started at the clk_reg edge two to three core periods before the
  // snapshot, where the synchronizer into the core resolves at its first edge.
  task automatic status_age_phase();
    longint base;
    int reads;
    real young_min;
    real old_max;
    int lag_min;
    int lag_max;
    int round_min;
    int round_max;
    int off_grid;
    young_min = 1.0e9;
    old_max = -1.0;
    lag_min = 1000;
    lag_max = -1;
    round_min = 1000;
    round_max = -1;
    off_grid = 0;
    wait_quiet(6000, "before the status age reads");
    wait_cycles(8);
    base = expected_malformed;
    stray_times.delete();
    stray_log_on = 1'b1;
    /*verilator unroll_disable*/
    for (int b = 0; b < 1100; b++) begin
      logic [63:0] beat;
      beat = {$urandom, $urandom};
      beat[63:62] = 2'b11;
      request_beats.push_back(beat);
    end
    while (stray_times.size() < 100)
      @(posedge clk_core);

    reads = 0;
    /*verilator unroll_disable*/
    while (reads < 40 && request_beats.size() > 120) begin
      logic [31:0] value;
      int n;
      real snapshot;
      real young;
      real old;
      real start;
      int start_edge;
      int lag;
      reg_read32(ADDR_MALFORMED, value);
      reads++;
      n = int'(longint'(value) - base);
      if (n < 1 || n >= stray_times.size()) begin
        bench_error($sformatf("status age: MALFORMED read %0d outside the reserved beats taken (%0d)", n,
                              stray_times.size()));
        continue;
      end
      if (stray_times[n] - stray_times[n - 1] > 1.5 * core_period) begin
        bench_error("status age: the reserved beats did not cross the port on every cycle");
        continue;
      end
      snapshot = stray_times[n] + 2.0 * core_period;
      young = (reg_ack_time - snapshot) / reg_period;
      old = (reg_ack_time - (stray_times[n - 1] + 2.0 * core_period)) / reg_period;
      if (young < young_min)
        young_min = young;
      if (old > old_max)
        old_max = old;
      if (young < 3.0 || old > 19.0)
        fail($sformatf("status age: MALFORMED read at %0.3f ns shows the core as it was %0.2f to %0.2f clk_reg cycles earlier, stated 3 to 19",
                       reg_ack_time, young, old));

      // the clk_reg edge that started the transfer
      start = reg_first_edge + reg_period * $ceil((snapshot - 3.0 * core_period - reg_first_edge) / reg_period);
      if (start >= snapshot - 2.0 * core_period) begin
        fail($sformatf("status age: no clk_reg edge two to three core periods before the snapshot at %0.3f ns", snapshot));
        continue;
      end
      start_edge = reg_edge_index(start);
      lag = reg_edge_index(reg_ack_time) - start_edge;
      if (lag < lag_min)
        lag_min = lag;
      if (lag > lag_max)
        lag_max = lag;
      if (lag < 4 || lag > 19)
        fail($sformatf("status age: MALFORMED read acknowledged %0d clk_reg edges after its transfer started, stated from the fourth until the next transfer",
                       lag));
      if (start_edge < 18 || (start_edge - 18) % 16 != 0)
        off_grid++;
      else begin
        if ((start_edge - 18) / 16 < round_min)
          round_min = (start_edge - 18) / 16;
        if ((start_edge - 18) / 16 > round_max)
          round_max = (start_edge - 18) / 16;
      end
    end
    wait_port_empty(3000);
    stray_log_on = 1'b0;
    $display("status age: %0d reads of MALFORMED show the core %0.2f to %0.2f clk_reg cycles before their acknowledge, stated 3 to 19",
             reads, young_min, old_max);
    $display("status reads: acknowledged %0d to %0d clk_reg edges after their transfer started, stated from the fourth edge",
             lag_min, lag_max);
    $display("status transfer starts: at clk_reg edge 18 + 16n after rst_reg_n rose for n from %0d to %0d, %0d starts elsewhere, stated 18 and every 16th",
             round_min, round_max, off_grid);
    if (off_grid > 0)
      fail($sformatf("status transfer: %0d starts off the clk_reg edges 18 + 16n after rst_reg_n rose", off_grid));
    if (reads < 32)
      bench_error($sformatf("status age: only %0d reads during the reserved beats", reads));
    check_status_registers();
  endtask

  // FLUSH writes to empty slots at a request boundary. The flush lands with its configuration transfer, and
  // mac_req_ready, a register, falls at the next core edge and rises again one edge later, when the empty slot has
  // been flushed. A FLUSH write that meets the start of a transfer waits for the next one, which starts seven clk_reg
  // cycles later: the first FLUSH starts a transfer, the CONFIG write that follows three cycles later waits for it,
  // and the second FLUSH, five cycles after that, is acknowledged at the edge where the CONFIG transfer starts.
  real flush_acks[$];

  task automatic flush_sequence(int kind);
    logic [31:0] value;
    real ack;
    case (kind)
      0: begin
        fast_access(1'b1, ADDR_FLUSH, 32'h01, value, ack);
        flush_acks.push_back(ack);
      end
      1: begin
        fast_access(1'b1, ADDR_FLUSH, 32'h02, value, ack);
        flush_acks.push_back(ack);
        fast_access(1'b1, ADDR_FLUSH, 32'h04, value, ack);
        flush_acks.push_back(ack);
      end
      default: begin
        fast_access(1'b1, ADDR_FLUSH, 32'h08, value, ack);
        flush_acks.push_back(ack);
        push_config(3, 1'b0, cycle, NEVER);
        fast_access(1'b1, ADDR_CONFIG, 32'h03, value, ack);
        config_certain[config_certain.size() - 1] = reg_ack_cycle + longint'(8.0 * reg_period / core_period) + 1;
        reg_config = 32'h03;
        repeat (2) @(posedge clk_reg);
        fast_access(1'b1, ADDR_FLUSH, 32'h10, value, ack);
        flush_acks.push_back(ack);
      end
    endcase

    // FLUSH reads 1 from the next access until the flush is done
    fast_access(1'b0, ADDR_FLUSH, 32'h0, value, ack);
    if (value[7:0] == 8'h00)
      fail($sformatf("FLUSH read 0x%02x at the access after a FLUSH write", value[7:0]));
    /*verilator unroll_disable*/
    for (int polls = 0; value[7:0] != 8'h00; polls++) begin
      reg_read32(ADDR_FLUSH, value);
      if (polls > 100) begin
        fail($sformatf("FLUSH still reads 0x%02x after 100 reads", value[7:0]));
        finish_run();
      end
    end
  endtask

  task automatic config_transfer_phase();
    int delay_min;
    int delay_max;
    real land_min;
    real land_max;
    int landed;
    int third;
    delay_min = 1000;
    delay_max = -1;
    land_min = 1.0e9;
    land_max = -1.0;
    landed = 0;
    third = 0;
    wait_quiet(6000, "before the configuration transfers");
    empty_queues();
    wait_dma_empty(3000);
    wait_cycles(40);
    flush_acks.delete();
    ready_fall_times.delete();
    ready_log_on = 1'b1;
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++) begin
      /*verilator unroll_disable*/
      for (int round = 0; round < 2; round++) begin
        repeat ($urandom_range(0, 7)) @(posedge clk_reg);
        flush_sequence(kind);
      end
    end
    ready_log_on = 1'b0;
    if (ready_fall_times.size() != flush_acks.size())
      fail($sformatf("configuration transfer: %0d FLUSH writes to empty slots and %0d falls of mac_req_ready",
                     flush_acks.size(), ready_fall_times.size()));
    /*verilator unroll_disable*/
    foreach (flush_acks[w]) begin
      real land;
      real start;
      int delay;
      if (w >= ready_fall_times.size())
        break;
      if (ready_fall_times[w] < flush_acks[w]) begin
        fail($sformatf("configuration transfer: mac_req_ready fell at %0.3f ns, before the FLUSH write acknowledged at %0.3f ns",
                       ready_fall_times[w], flush_acks[w]));
        continue;
      end
      landed++;
      land = ready_fall_times[w] - core_period;
      if ((land - flush_acks[w]) / reg_period < land_min)
        land_min = (land - flush_acks[w]) / reg_period;
      if ((land - flush_acks[w]) / reg_period > land_max)
        land_max = (land - flush_acks[w]) / reg_period;
      start = flush_acks[w] + reg_period * $ceil((land - 3.0 * core_period - flush_acks[w]) / reg_period);
      if (start >= land - 2.0 * core_period) begin
        fail($sformatf("configuration transfer: the FLUSH acknowledged at %0.3f ns landed at %0.3f ns, not at the third clk_core edge after a clk_reg edge",
                       flush_acks[w], land));
        continue;
      end
      third++;
      delay = $rtoi((start - flush_acks[w]) / reg_period + 0.5);
      if (delay < delay_min)
        delay_min = delay;
      if (delay > delay_max)
        delay_max = delay;
      if (delay > 7)
        fail($sformatf("configuration transfer: the FLUSH acknowledged at %0.3f ns started %0d clk_reg cycles later, stated at most seven",
                       flush_acks[w], delay));
    end
    $display("configuration transfer: %0d FLUSH writes start %0d to %0d clk_reg cycles after their acknowledging edge, stated at most 7",
             landed, delay_min, delay_max);
    $display("configuration transfer: %0d of %0d land at the third clk_core edge after the start, %0.2f to %0.2f clk_reg cycles after the acknowledge",
             third, landed, land_min, land_max);
    write_config(0, 1'b1);
    wait_config_landed();
  endtask

  // A single-user header follows a CONFIG write by offset core cycles, with three short entries on slot 0, so its
  // pick shows whether max_mpdus had changed. In the delayed rounds a FLUSH write to the empty slot 7 starts a
  // transfer, a CONFIG write three cycles later waits for it, and the measured CONFIG write is acknowledged where that
  // one's transfer starts, so it waits for the next transfer.
  task automatic config_header_round(bit delayed, int offset, output int distance, output bit used_new);
    request_c r;
    logic [31:0] value;
    real ack;
    int fresh;
    wait_quiet(6000, "before a header against a CONFIG write");
    queue_descriptors(0, 3, 20, 20);
    wait_port_empty(2000);
    wait_dma_empty(3000);
    wait_cycles(20);
    r = new_request(1, 100);
    set_user(r, 0, 0, 0, 3, 3, 1, 0);
    config_tag = r.tag;
    config_used = -1;
    if (!delayed) begin
      fresh = (config_max_mpdus[config_max_mpdus.size() - 1] == 1) ? 2 : 1;
      fork
        write_config(fresh, 1'b1);
        begin
          @(posedge reg_ack);
          repeat (offset) @(negedge clk_core);
          send_request(r);
        end
      join
    end else begin
      fast_access(1'b1, ADDR_FLUSH, 32'h80, value, ack);
      push_config(1, 1'b1, cycle, NEVER);
      fast_access(1'b1, ADDR_CONFIG, 32'h101, value, ack);
      config_certain[config_certain.size() - 1] = reg_ack_cycle + longint'(8.0 * reg_period / core_period) + 1;
      repeat (2) @(posedge clk_reg);
      push_config(2, 1'b1, cycle, NEVER);
      fork
        fast_access(1'b1, ADDR_CONFIG, 32'h102, value, ack);
        begin
          @(posedge reg_ack);
          repeat (offset) @(negedge clk_core);
          send_request(r);
        end
      join
      config_certain[config_certain.size() - 1] = reg_ack_cycle + longint'(8.0 * reg_period / core_period) + 1;
      reg_config = 32'h102;
    end
    wait_reported(3000, "header against a CONFIG write");
    distance = int'(last_header - reg_ack_cycle);
    used_new = (config_used == config_possible.size() - 1);
    if (config_used < 0)
      bench_error($sformatf("header against a CONFIG write: tag %0d matched no configuration", r.tag));
    config_tag = -1;
  endtask

  task automatic config_header_phase();
    int old_last[2];
    int new_first[2];
    int limit;
    string what[2];
    what[0] = "started at once";
    what[1] = "waiting for the next transfer";
    old_last = '{-1, -1};
    new_first = '{1000, 1000};
    limit = int'(8.0 * reg_period / core_period);
    /*verilator unroll_disable*/
    for (int delayed = 0; delayed < 2; delayed++) begin
      /*verilator unroll_disable*/
      for (int offset = 0; offset < 9; offset++) begin
        int distance;
        bit used_new;
        config_header_round(delayed == 1, (delayed == 1) ? offset + 24 : offset, distance, used_new);
        if (used_new && distance < new_first[delayed])
          new_first[delayed] = distance;
        if (!used_new && distance > old_last[delayed])
          old_last[delayed] = distance;
        if (!used_new && distance > limit)
          fail($sformatf("a header taken %0d clk_core cycles after a CONFIG write used the old value, stated at most eight clk_reg cycles (%0d)",
                         distance, limit));
      end
      $display("CONFIG write, transfer %s: headers taken up to %0d clk_core cycles after the acknowledge used the old value, from %0d the new, stated either value up to eight clk_reg cycles (%0d)",
               what[delayed], old_last[delayed], new_first[delayed], limit);
    end
    write_config(0, 1'b1);
    wait_config_landed();
  endtask

  // Each read follows its own register reset and is acknowledged at edge k after rst_reg_n rises.
  task automatic reg_reset_read(int k, logic [15:0] address, output logic [31:0] value);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #1.1;
    rst_reg_n = 1'b1;
    push_config(0, 1'b1, cycle, cycle + land_cycles);
    reg_config = 32'h0000_0100;
    repeat (k - 2) @(posedge clk_reg);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    repeat (2) @(posedge clk_reg);
    #0.1;
    if (reg_ack !== 1'b1 || reg_edge_index(reg_ack_time) != k)
      bench_error($sformatf("register reset read: acknowledged at edge %0d, not %0d", reg_edge_index(reg_ack_time), k));
    value = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
    repeat (2) @(posedge clk_reg);
  endtask

  task automatic reg_reset_phase();
    logic [31:0] value;
    int landed_first;
    int landed_last_zero;
    int count_first;
    int count_last_zero;
    landed_first = 1000;
    landed_last_zero = -1;
    count_first = 1000;
    count_last_zero = -1;
    wait_quiet(6000, "before the register resets");
    if (expected_requests == 0)
      bench_error("register resets: REQUEST_COUNT is 0 in the core, so its first transfer cannot be seen");
    /*verilator unroll_disable*/
    for (int k = 4; k <= 8; k++) begin
      reg_reset_read(k, ADDR_STATUS, value);
      if (value[1] !== 1'b1)
        fail($sformatf("STATUS read at edge %0d after a register reset alone gives 0x%08x, bit 1 clear with the core up", k, value));
      if (value[0] === 1'b1 && k < landed_first)
        landed_first = k;
      if (value[0] !== 1'b1)
        landed_last_zero = k;
      if (k >= 6 && value[0] !== 1'b1)
        fail($sformatf("STATUS read at edge %0d after a register reset gives 0x%08x, stated 1 in bit 0 from the sixth edge", k, value));
    end
    /*verilator unroll_disable*/
    for (int k = 19; k <= 24; k++) begin
      reg_reset_read(k, ADDR_REQUEST_COUNT, value);
      if (value == 32'(expected_requests) && k < count_first)
        count_first = k;
      if (value == 32'h0)
        count_last_zero = k;
      if (k < 22 && value != 32'h0)
        fail($sformatf("REQUEST_COUNT read at edge %0d after a register reset gives %0d, stated 0 before the 22nd edge", k, value));
      if (k >= 22 && value != 32'(expected_requests))
        fail($sformatf("REQUEST_COUNT read at edge %0d after a register reset gives %0d, the core holds %0d", k, value,
                       expected_requests));
    end
    $display("register reset: STATUS bit 0 reads 0 up to edge %0d and 1 from edge %0d, stated 1 at the sixth edge",
             landed_last_zero, landed_first);
    $display("register reset: REQUEST_COUNT reads 0 up to edge %0d and the core's value from edge %0d, stated from the 22nd edge",
             count_last_zero, count_first);
    wait_config_landed();
  endtask

  // STATUS bit 1 around core reset edges. The core leaves reset at the second clk_core edge after rst_core_n rises
  // and enters it as soon as the pin falls. Either change comes in the clk_reg cycle after the falling edge of clk_reg
  // at which the task starts, after the first, second, third or fourth clk_core edge of that cycle (phase 0 to 3), and
  // the read is acknowledged at clk_reg edge k after it.
  real ready_rise_time = 0.0;

  always @(posedge mac_req_ready)
    ready_rise_time = $realtime;

  task automatic core_change_read(bit rising, int phase, int k, output bit value, output int seen_edge,
                                  output real change);
    @(negedge clk_reg);
    fork
      begin
        @(posedge clk_core);
        repeat (rising ? phase : phase + 2) @(posedge clk_core);
        #(core_period * 0.5);
        rst_core_n = rising;
        if (rising)
          repeat (2) @(posedge clk_core);
        else
          core_reset_model();
        change = $realtime;
      end
      begin
        repeat (k - 1) @(negedge clk_reg);
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = ADDR_STATUS;
        repeat (2) @(posedge clk_reg);
        #0.1;
        if (reg_ack !== 1'b1)
          fail("STATUS read around a core reset edge was not acknowledged at the second clk_reg edge");
        value = reg_rdata[1];
      end
    join
    seen_edge = $rtoi((reg_ack_time - change) / reg_period) + 1;
    @(negedge clk_reg);
    reg_req = 1'b0;
    @(posedge clk_reg);
  endtask

  task automatic core_up_phase();
    bit value;
    int seen_edge;
    real change;
    int old_max[2];
    int new_min[2];
    real ready_min;
    real ready_max;
    string what[2];
    what[0] = "enters";
    what[1] = "leaves";
    old_max = '{-1, -1};
    new_min = '{1000, 1000};
    ready_min = 1.0e9;
    ready_max = -1.0;
    wait_quiet(6000, "before the core resets");
    /*verilator unroll_disable*/
    for (int round = 0; round < 16; round++) begin
      /*verilator unroll_disable*/
      for (int rising = 0; rising < 2; rising++) begin
        int k;
        k = round % 4 + 1;
        core_change_read(rising == 1, round / 4, k, value, seen_edge, change);
        if (seen_edge != k)
          bench_error($sformatf("STATUS read acknowledged at edge %0d after the core reset change, not %0d", seen_edge, k));
        if (value == (rising == 1)) begin
          if (seen_edge < new_min[rising])
            new_min[rising] = seen_edge;
        end else if (seen_edge > old_max[rising])
          old_max[rising] = seen_edge;
        if ((value == (rising == 1)) != (seen_edge >= 3))
          fail($sformatf("STATUS bit 1 reads %0d at clk_reg edge %0d after the core %s reset, stated two edges late",
                         value, seen_edge, what[rising]));
        if (rising == 1) begin
          /*verilator unroll_disable*/
          for (int waited = 0; mac_req_ready !== 1'b1; waited++) begin
            @(posedge clk_core);
            if (waited > 400) begin
              fail("mac_req_ready did not rise after the core reset");
              finish_run();
            end
          end
          if ((ready_rise_time - change) / reg_period < ready_min)
            ready_min = (ready_rise_time - change) / reg_period;
          if ((ready_rise_time - change) / reg_period > ready_max)
            ready_max = (ready_rise_time - change) / reg_period;
        end
        repeat (4) @(posedge clk_reg);
      end
    end
    $display("STATUS bit 1: the old reset state up to clk_reg edge %0d and the new one from edge %0d when the core enters reset, %0d and %0d when it leaves, stated two edges late",
             old_max[0], new_min[0], old_max[1], new_min[1]);
    $display("core release: mac_req_ready rises %0.2f to %0.2f clk_reg cycles after the core leaves reset, stated about five",
             ready_min, ready_max);
  endtask

  // a write in the register domain is read back by the next access, three cycles later with the fast host
  task automatic readback_check();
    logic [31:0] value;
    real first;
    real second;
    fast_access(1'b1, ADDR_SCRATCH, 32'h3c3c_c3c3, value, first);
    fast_access(1'b0, ADDR_SCRATCH, 32'h0, value, second);
    if (value !== 32'h3c3c_c3c3)
      fail($sformatf("SCRATCH read at the access after its write gives 0x%08x", value));
    $display("register domain: a SCRATCH write is read back by the next access, acknowledged %0.0f clk_reg cycles later",
             (second - first) / reg_period);
    fast_access(1'b1, ADDR_SCRATCH, 32'h5a5a_a5a5, value, first);
  endtask

  task automatic register_timing_phase();
    readback_check();
    status_age_phase();
    config_transfer_phase();
    config_header_phase();
    reg_reset_phase();
    core_up_phase();
    final_checks("register timing drain");
  endtask

  // random traffic

  task automatic test_random();
    traffic_t t;
    t = default_traffic();
    t.users_max = 8;
    t.nd_low = 12;
    t.nd_high = (seed % 2 == 0) ? 4000 : 20000;
    t.psdu_max = (seed % 2 == 0) ? 600 : 1500;
    t.mpdu_min = 1;
    t.mpdu_max = (seed % 2 == 0) ? 120 : 1500;
    t.queue_target = (seed % 2 == 0) ? 12 : 6;
    t.beats_ahead = 8;
    init_block();
    request_idle_percent = 10;
    dma_idle_percent = 10;
    backlog_limit = (seed % 2 == 0) ? 1000 : 1;
    for (int n = 0; n < 8; n++)
      lane_stall_percent[n] = $urandom_range(0, (seed % 2 == 0) ? 60 : 25);
    traffic_stop = 1'b0;
    fork
      run_traffic(t, 100000);
    join_none
    for (int c = 0; c < 3; c++) begin
      wait_cycles(700);
      write_config($urandom_range(0, 16), $urandom_range(0, 1));
    end

    // a stalled lane does not stop the others
    begin
      longint others;
      int blocked;
      blocked = $urandom_range(0, 7);
      lane_block[blocked] = 1'b1;
      others = lane_bytes_total;
      wait_cycles(300);
      if (lane_bytes_total == others)
        fail($sformatf("no lane moved while lane %0d was stalled", blocked));
      lane_block[blocked] = 1'b0;
    end
    wait_cycles(600);
    stop_traffic();
    final_checks("random drain");
    $display("random: %0d PPDUs, largest latency %0d", reports_seen, max_latency);
  endtask

  // lane watch

  bit lane_watch_on = 1'b0;
  string lane_watch_label;
  bit lane_watch_inside[8];
  int lane_watch_lengths[8][$];
  logic [7:0] lane_watch_valid;
  logic [7:0] lane_watch_was_inside;
  longint lane_watch_bytes = 0;
  int lane_watch_pauses = 0;
  int lane_watch_allowed = 0;
  int lane_watch_forbidden = 0;

  // PSDU octets and lane state are taken at the edge, as the scoreboard takes them
  always @(posedge clk_core)
    if (lane_watch_on && rst_core_n) begin
      if (phy_len_valid === 1'b1 && phy_len_psdu_length != 0)
        lane_watch_lengths[phy_len_lane].push_back(int'(phy_len_psdu_length));
      lane_watch_valid = phy_lane_valid;
      for (int n = 0; n < 8; n++) begin
        lane_watch_was_inside[n] = lane_watch_inside[n];
        if (phy_lane_valid[n] === 1'b1 && phy_lane_ready[n]) begin
          if (phy_lane_last[n] === 1'b1) begin
            int length;
            length = (lane_watch_lengths[n].size() > 0) ? lane_watch_lengths[n].pop_front() : 8;
            lane_watch_bytes += (length - 1) % 8 + 1;
          end else
            lane_watch_bytes += 8;
          lane_watch_inside[n] = (phy_lane_last[n] !== 1'b1);
        end
      end
    end

  // the subframe that lane n sends next, 0 in EOF padding or with no PSDU reported
  function automatic int next_subframe(int n);
    psdu_c p;
    if (lane_expect[n].size() == 0)
      return 0;
    p = lane_expect[n][0];
    foreach (p.mpdu_start[m])
      if (p.position >= p.mpdu_start[m] && p.position < p.mpdu_start[m] + subframe_length(p.mpdu_length[m]))
        return int'(subframe_length(p.mpdu_length[m]));
    return 0;
  endfunction

  // A lane may pause inside a PSDU only while all eight lanes are inside PSDUs on subframes shorter than 32 octets.
  // A lane in EOF padding or waiting for its report does not count as one of them.
  always @(negedge clk_core)
    if (lane_watch_on && rst_core_n)
      for (int n = 0; n < 8; n++)
        if (lane_watch_was_inside[n] && lane_watch_valid[n] !== 1'b1) begin
          int short_lanes;
          short_lanes = 0;
          for (int m = 0; m < 8; m++)
            if ((lane_watch_was_inside[m] || lane_watch_valid[m] === 1'b1) && next_subframe(m) > 0 && next_subframe(m) < 32)
              short_lanes++;
          lane_watch_pauses++;
          if (short_lanes == 8)
            lane_watch_allowed++;
          else begin
            lane_watch_forbidden++;
            if (lane_watch_forbidden == 1)
              fail($sformatf("%s: lane %0d paused inside the PSDU of tag %0d, next subframe %0d octets, with %0d of 8 lanes bursting on subframes shorter than 32 octets",
                             lane_watch_label, n, lane_expect[n].size() > 0 ? lane_expect[n][0].tag : -1, next_subframe(n),
                             short_lanes));
          end
        end

  // Start it with the lanes idle, so that every PSDU is seen from its report on. A pause for DMA data that has not
  // arrived counts too, so it suits only phases in which the MAC keeps every ring ahead of its lane.
  task automatic lane_watch_start(string label);
    lane_watch_label = label;
    lane_watch_bytes = 0;
    lane_watch_pauses = 0;
    lane_watch_allowed = 0;
    lane_watch_forbidden = 0;
    lane_watch_valid = '0;
    lane_watch_was_inside = '0;
    for (int n = 0; n < 8; n++) begin
      lane_watch_inside[n] = 1'b0;
      lane_watch_lengths[n].delete();
    end
    @(negedge clk_core);
    lane_watch_on = 1'b1;
  endtask

  task automatic lane_watch_stop();
    @(negedge clk_core);
    lane_watch_on = 1'b0;
    $display("%s: %0d lane pauses inside PSDUs, %0d of them with all lanes on short subframes", lane_watch_label,
             lane_watch_pauses, lane_watch_allowed);
    if (lane_watch_forbidden > 1)
      fail($sformatf("%s: %0d lane pauses inside PSDUs in all", lane_watch_label, lane_watch_forbidden));
  endtask

  // held pair

  // Queues of 32 descriptors of 28 octets, so each subframe is 32 octets and twelve of them fill the capacity of 384
  // octets at T = 258 exactly. Two eight-user requests follow with no gap, and the second takes the next twelve
  // entries of every slot in the same, reversed, rotated-by-two and rotated-by-three slot order.
  task automatic held_pair_phase();
    request_c first;
    request_c second;
    int gap;
    wait_quiet(6000, "before the held pairs");
    empty_queues();
    gap = header_gap;
    lane_watch_start("held_pair");
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 8; s++)
        queue_descriptors(s, QUEUE_ENTRIES - outstanding(s), 28, 28);
      wait_port_empty(2000);
      wait_dma_empty(3000);
      wait_cycles(60);
      header_gap = 0;
      first = new_request(8, 258);
      second = new_request(8, 258);
      for (int i = 0; i < 8; i++) begin
        int s;
        s = (c == 0) ? i : (c == 1) ? 7 - i : (i + c) % 8;
        set_user(first, i, i, i, 0, 0, 1, 0);
        set_user(second, i, s, (s + 4) % 8, 0, 0, 1, 0);
      end
      watch_latency(first.tag, "held_pair_latency_cycles");
      watch_latency(second.tag, "held_pair_latency_cycles");
      send_request(first);
      send_request(second);
      wait_quiet(6000, "held pair");
      header_gap = gap;
    end
    lane_watch_stop();
    check_label_latency("held_pair_latency_cycles");
    empty_queues();
    final_checks("held pair drain");
  endtask

  // flush against pushes

  // Every slot picks twelve MPDUs of 1 to 4 octets at T = 66 (capacity 96). The data of slot 7's first MPDU runs 16
  // octets past its descriptor, so its packer turns to EOF padding at once while the lengths of the eight picks are
  // still being pushed. FLUSH is written with lane 7 stalled, and the lane is let go offset cycles after the report,
  // which moves the flush against the slot's pushes one cycle at a time. New MPDUs on slot 7 must then carry their
  // own delimiters, and the slot must stay out of its error state.
  task automatic flush_push_case(int offset);
    request_c r;
    longint reported;
    wait_quiet(6000, "before the flush against pushes");
    send_descriptor(7, 4, 20);
    queue_descriptors(7, 11, 1, 4);
    for (int s = 0; s < 7; s++)
      queue_descriptors(s, 12, 1, 4);
    wait_port_empty(2000);
    wait_dma_empty(3000);
    wait_cycles(40);
    lane_block[7] = 1'b1;
    r = new_request(8, 66);
    for (int i = 0; i < 8; i++)
      set_user(r, i, i, i, 0, 0, 1, 0);
    reported = reports_seen;
    send_request(r);
    wait_port_empty(400);
    fork
      flush_slot(7);
      begin
        while (reports_seen == reported)
          @(negedge clk_core);
        repeat (offset) @(negedge clk_core);
        lane_block[7] = 1'b0;
      end
    join
    expect_error_register(32'h0, expected_errors);

    // the restarted slot
    send_descriptor(7, 100);
    send_descriptor(7, 37);
    send_descriptor(7, 250);
    send_descriptor(7, 3);
    wait_port_empty(2000);
    r = new_request(1, 511);
    set_user(r, 0, 7, 7, 5, 4, 1, 0);
    add_golden(r.tag, 4, 416, 4, 5, 3);
    send_request(r);
    wait_slot_idle(7, 6000);
    queue_descriptors(7, 3, 20, 600);
    wait_port_empty(2000);
    r = new_request(1, 511);
    set_user(r, 0, 7, 7, 5, 4, 1, 0);
    send_request(r);
    wait_slot_idle(7, 6000);
    expect_error_register(32'h0, expected_errors);
  endtask

  task automatic flush_push_phase();
    wait_quiet(20000, "before the flush against pushes");
    empty_queues();
    for (int offset = 0; offset < 3; offset++)
      flush_push_case(offset);
    final_checks("flush against pushes drain");
  endtask

  // short MPDUs

  // The bench keeps a descriptor in its queue model until the report, so the MAC sends the descriptors of a request
  // only once the request two ahead of it has been reported. A descriptor then never meets a queue that may or may
  // not be full.
  task automatic short_mpdu_feed(int requests);
    for (int p = 0; p < requests; p++) begin
      request_c r;
      for (int waited = 0; outstanding(0) > QUEUE_ENTRIES - 10 || outstanding(1) > QUEUE_ENTRIES - 10; waited++) begin
        @(negedge clk_core);
        if (waited > 2000) begin
          fail($sformatf("short MPDUs: request %0d of %0d not sent within 2000 cycles (%s)", p, requests, state_text()));
          finish_run();
        end
      end
      for (int m = 0; m < 10; m++) begin
        send_descriptor(0, 12);
        send_descriptor(1, 12);
      end
      r = new_request(2, 511);
      set_user(r, 0, 0, 0, 4, 3, 4, 0);
      set_user(r, 1, 1, 1, 4, 3, 4, 0);
      add_golden(r.tag, 10, 184, 24, 2, 2);
      send_request(r);
    end
  endtask

  // Slots 0 and 1 stream MPDUs of 12 octets, each one DMA beat and a 16-octet subframe. Every request finds the
  // ten descriptors sent since the one before, and at RU 106+26, MCS 3 and four streams the common point (2, 2)
  // gives PSDUs of 184 octets. That is 23 cycles on each lane against 22 beats at the port, so lanes that keep up
  // carry 16 octets in every cycle.
  task automatic short_mpdu_phase();
    int gap;
    longint bytes;
    longint start;
    int window;
    real rate;
    wait_quiet(20000, "before the short MPDUs");
    empty_queues();
    if (reg_config[4:0] != 0 && reg_config[4:0] < 11) begin
      write_config(0, reg_config[8]);
      wait_config_landed();
    end
    gap = header_gap;
    header_gap = 0;
    lane_watch_start("short_mpdu");
    fork
      short_mpdu_feed(48);

      // window of 700 cycles from 150 cycles after the first lane beat
      begin
        for (int waited = 0; lane_watch_bytes == 0; waited++) begin
          @(negedge clk_core);
          if (waited > 2000) begin
            fail("short MPDUs: no lane beat within 2000 cycles");
            finish_run();
          end
        end
        repeat (150) @(negedge clk_core);
        bytes = lane_watch_bytes;
        start = cycle;
        repeat (700) @(negedge clk_core);
        window = int'(cycle - start);
        rate = real'(lane_watch_bytes - bytes) / real'(window);
      end
    join
    wait_quiet(20000, "short MPDUs");
    lane_watch_stop();
    header_gap = gap;
    $display("FIGURE short_mpdu_lane_bytes_per_cycle %0.2f", rate);
    if (rate < 16.0)
      fail($sformatf("short MPDUs: lanes 0 and 1 carried %0.3f PSDU octets a cycle over %0d cycles, target at least 16",
                     rate, window));
    final_checks("short MPDU drain");
  endtask

  // main

  bit started = 1'b0;

  initial begin
    int default_seed;
    void'($value$plusargs("test=%s", test_name));
    default_seed = 1;
    foreach (test_name[i])
      default_seed = default_seed * 31 + test_name[i];
    seed = default_seed & 32'h7fff_ffff;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    #0;
    land_cycles = longint'(64.0 * reg_period / core_period);
    model_self_check();
    started = 1'b1;
  end

  // One process for each run keeps the generated code of each one small, so the bench compiles quickly
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "error_queue") begin
      test_error_queue();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "error_data") begin
      test_error_data();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "txop") begin
      test_txop();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "refit") begin
      test_refit();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "burst") begin
      test_burst();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "malformed") begin
      test_malformed();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name != "workload" && test_name != "reset_core" && test_name != "reset_reg" && test_name != "error_queue" && test_name != "error_data" && test_name != "txop" && test_name != "refit" && test_name != "burst" && test_name != "malformed" && test_name != "registers" && test_name != "random") begin
      fail({"unknown test ", test_name});
      finish_run();
    end
  end

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us (%s)", test_name, watchdog_us, state_text()));
    finish_run();
  end

endmodule
