`timescale 1ns/1ps

// Reference equations, delimiter and fit model of the A-MPDU aggregation testbench

package ampdu_bench_pkg;

  localparam longint UNBOUNDED = 64'sh3fff_ffff_ffff_ffff;

  // RU and MRU data subcarriers
  function automatic int sd_long(int ru);
    case (ru)
      0: return 24;
      1: return 48;
      2: return 72;
      3: return 102;
      4: return 126;
      5: return 234;
      6: return 468;
      7: return 702;
      8: return 980;
      9: return 1448;
      10: return 1682;
      11: return 1960;
      12: return 2428;
      13: return 2940;
      14: return 3408;
      default: return 3920;
    endcase
  endfunction

  function automatic int sd_short(int ru);
    case (ru)
      0: return 6;
      1: return 12;
      2: return 18;
      3: return 24;
      4: return 30;
      5: return 60;
      6: return 120;
      7: return 180;
      8: return 240;
      9: return 360;
      10: return 420;
      11: return 492;
      12: return 612;
      13: return 732;
      14: return 852;
      default: return 984;
    endcase
  endfunction

  // modulation and code rate
  function automatic int bpscs(int mcs);
    case (mcs)
      0: return 1;
      1, 2: return 2;
      3, 4: return 4;
      5, 6, 7: return 6;
      8, 9: return 8;
      10, 11: return 10;
      default: return 12;
    endcase
  endfunction

  function automatic int rate_num(int mcs);
    case (mcs)
      0, 1, 3: return 1;
      5: return 2;
      2, 4, 6, 8, 10, 12: return 3;
      default: return 5;
    endcase
  endfunction

  function automatic int rate_den(int mcs);
    case (mcs)
      0, 1, 3: return 2;
      5: return 3;
      2, 4, 6, 8, 10, 12: return 4;
      default: return 6;
    endcase
  endfunction

  function automatic longint ndbps(int ru, int mcs, int streams);
    return (longint'(sd_long(ru)) * bpscs(mcs) * streams * rate_num(mcs)) / rate_den(mcs);
  endfunction

  function automatic longint ndbps_short(int ru, int mcs, int streams);
    return (longint'(sd_short(ru)) * bpscs(mcs) * streams * rate_num(mcs)) / rate_den(mcs);
  endfunction

  function automatic longint floor_div(longint num, longint den);
    if (num >= 0)
      return num / den;
    return -((-num + den - 1) / den);
  endfunction

  function automatic longint ceil_div(longint num, longint den);
    return (num + den - 1) / den;
  endfunction

  // PSDU length at the point (symbols, a)
  function automatic longint psdu_at(longint symbols, int a, longint nd, longint ns);
    longint last_bits;
    last_bits = (a < 4) ? a * ns : nd;
    return floor_div((symbols - 1) * nd + last_bits - 16, 8);
  endfunction

  function automatic longint capacity_at(int txop, longint nd, longint ns);
    return psdu_at(txop, 3, nd, ns);
  endfunction

  // point (N_SYM,init, a,init) packed as symbols * 8 + a, so points compare as integers
  function automatic longint point_of(longint apep, longint nd, longint ns);
    longint bits;
    longint symbols;
    longint excess;
    longint a;
    bits = 8 * apep + 16;
    symbols = ceil_div(bits, nd);
    excess = bits % nd;
    if (excess == 0)
      a = 4;
    else begin
      a = ceil_div(excess, ns);
      if (a > 4)
        a = 4;
    end
    return symbols * 8 + a;
  endfunction

  function automatic longint subframe_length(int mpdu_length);
    return 4 + 4 * ((mpdu_length + 3) / 4);
  endfunction

  function automatic longint ampdu_limit(int exponent);
    return (longint'(1) << (13 + exponent)) - 1;
  endfunction

  // delimiter CRC-8, B0 first, complement sent with its highest bit in B16
  function automatic logic [7:0] delimiter_crc(logic [15:0] value);
    logic [7:0] state;
    logic [7:0] result;
    logic feedback;
    state = 8'hff;
    for (int i = 0; i < 16; i++) begin
      feedback = value[i] ^ state[7];
      state = {state[6:0], 1'b0};
      if (feedback)
        state = state ^ 8'h07;
    end
    state = ~state;
    for (int i = 0; i < 8; i++)
      result[i] = state[7 - i];
    return result;
  endfunction

  // delimiter octets, octet 0 in bits 7:0
  function automatic logic [31:0] delimiter(int mpdu_length, bit eof);
    logic [15:0] value;
    value = {mpdu_length[11:0], mpdu_length[13:12], 1'b0, eof};
    return {8'h4e, delimiter_crc(value), value};
  endfunction

  // MPDU payload octet i of the MPDU with sequence number seq on slot
  function automatic logic [7:0] mpdu_byte(int slot, int seq, int i);
    logic [31:0] x;
    x = (32'(slot) * 32'h9e37_79b1) ^ (32'(seq) * 32'h85eb_ca77) ^ (32'(i) * 32'hc2b2_ae3d);
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  // fit pick over the first count queued subframes
  typedef struct {
    int k;
    bit cut;
    longint sum_k;
    longint sum_next;
  } pick_t;

  function automatic pick_t fit_pick(longint subframes[$], int count, int depth, int max_mpdus,
                                     longint capacity, longint limit);
    pick_t pick;
    int window;
    int cap;
    longint sum;
    longint next_sum;
    window = (count < depth) ? count : depth;
    cap = (max_mpdus == 0 || max_mpdus > depth) ? depth : max_mpdus;
    pick.k = 0;
    pick.cut = 1'b0;
    pick.sum_k = 0;
    pick.sum_next = UNBOUNDED;
    sum = 0;
    for (int j = 1; j <= window; j++) begin
      next_sum = sum + subframes[j - 1];
      if (next_sum > capacity || next_sum > limit || j > cap)
        break;
      sum = next_sum;
      pick.k = j;
    end
    pick.sum_k = sum;
    if (pick.k < window) begin
      next_sum = sum + subframes[pick.k];
      if (next_sum <= limit && pick.k + 1 <= cap) begin
        pick.sum_next = next_sum;
        pick.cut = (next_sum > capacity);
      end
    end
    return pick;
  endfunction

endpackage
