// Register port and the transfers of configuration and status between clk_reg and the core.
// The configuration crosses by a four-phase handshake: the register domain loads the bundle when
// a transfer starts and holds it until the next start, and the core takes the bundle on the rising
// edge of the synchronized request. Status crosses back the same way, with the core holding its
// snapshot from the landing until the request has fallen. Neither bundle changes because of a
// reset, and the whole configuration is sent again after either reset.
module register_file (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [4:0]  cfg_max_mpdus,
  output logic        cfg_single_eof,
  output logic        cfg_landed,
  output logic [7:0]  flush_request,

  input  logic [7:0]  slot_error,
  input  logic [7:0]  error_cause_queue,
  input  logic [7:0]  error_cause_data,
  input  logic [15:0] error_count,
  input  logic [31:0] request_count,
  input  logic [15:0] malformed_count,
  input  logic [7:0]  flush_pending
);

  localparam logic [31:0] IDENTITY = 32'h4147_0001;

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONFIG = 14'h0001;
  localparam logic [13:0] ADDR_FLUSH = 14'h0002;
  localparam logic [13:0] ADDR_ERROR = 14'h0003;
  localparam logic [13:0] ADDR_ERROR_COUNT = 14'h0004;
  localparam logic [13:0] ADDR_REQUEST_COUNT = 14'h0005;
  localparam logic [13:0] ADDR_MALFORMED = 14'h0006;
  localparam logic [13:0] ADDR_SCRATCH = 14'h0007;
  localparam logic [13:0] ADDR_STATUS = 14'h0008;

  localparam int STATUS_BITS = 96;

  // Register domain

  // Port inputs
  logic        port_req;
  logic        port_write;
  logic [13:0] port_word;
  logic [31:0] port_wdata;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    port_write <= reg_write;
    port_word <= reg_addr[15:2];
    port_wdata <= reg_wdata;
  end

  // Access strobe, one cycle per request
  logic access;
  logic write_config;
  logic write_flush;
  logic write_scratch;

  assign access = port_req && !reg_ack;
  assign write_config = access && port_write && (port_word == ADDR_CONFIG);
  assign write_flush = access && port_write && (port_word == ADDR_FLUSH);
  assign write_scratch = access && port_write && (port_word == ADDR_SCRATCH);

  // Acknowledge follows the pin directly so that it falls at the first edge after reg_req does
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req && port_req;
    end
  end

  // Writable registers
  logic [4:0]  max_mpdus;
  logic        single_eof;
  logic [31:0] scratch;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      max_mpdus <= 5'd0;
      single_eof <= 1'b1;
      scratch <= 32'd0;
    end else begin
      if (write_config) begin
        max_mpdus <= port_wdata[4:0];
        single_eof <= port_wdata[8];
      end
      if (write_scratch) begin
        scratch <= port_wdata;
      end
    end
  end

  // Synchronizers into the register domain
  logic cfg_ack;
  logic cfg_ack_sync;
  logic status_ack;
  logic status_ack_sync;
  logic landed_sync;
  logic core_up;

  sync_cell u_sync_cfg_ack (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_cell u_sync_status_ack (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  sync_cell u_sync_landed (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (cfg_landed),
    .q     (landed_sync)
  );

  // Kept out of the register reset, so that STATUS shows the core as it is from the first access after a register
  // reset alone. It still starts known, because it samples the core reset during every power-on reset.
  sync_cell u_sync_core_up (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_up)
  );

  // Configuration transfer, sending side
  logic       cfg_req;
  logic       cfg_wait;
  logic       cfg_resend;
  logic       cfg_dirty;
  logic [7:0] flush_waiting;
  logic [4:0] send_max_mpdus;
  logic       send_single_eof;
  logic [7:0] send_flush;
  logic       cfg_start;
  logic       cfg_done;

  assign cfg_start = !cfg_req && !cfg_wait && !cfg_ack_sync && core_up
                     && (cfg_resend || cfg_dirty || (flush_waiting != 8'd0) || !landed_sync);
  assign cfg_done = cfg_req && cfg_ack_sync;

  // A core reset drops a transfer in progress and asks for a resend after it.
  // Flush bits in that transfer are dropped, because the reset has emptied the slots.
  // A core reset too short to be seen here is covered by the core's landed flag.
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      cfg_req <= 1'b0;
      cfg_wait <= 1'b0;
      cfg_resend <= 1'b1;
    end else if (!core_up) begin
      cfg_req <= 1'b0;
      cfg_wait <= 1'b1;
      cfg_resend <= 1'b1;
    end else if (cfg_start) begin
      cfg_req <= 1'b1;
      cfg_resend <= 1'b0;
    end else if (cfg_done) begin
      cfg_req <= 1'b0;
      cfg_wait <= 1'b1;
    end else if (cfg_wait && !cfg_ack_sync) begin
      cfg_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      cfg_dirty <= 1'b0;
    end else if (write_config) begin
      cfg_dirty <= 1'b1;
    end else if (cfg_start) begin
      cfg_dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      flush_waiting <= 8'd0;
    end else if (cfg_start) begin
      flush_waiting <= write_flush ? port_wdata[7:0] : 8'd0;
    end else if (write_flush) begin
      flush_waiting <= flush_waiting | port_wdata[7:0];
    end
  end

  // Bundle, loaded only at a start. It has no reset, because the core can still be taking it in the
  // first cycles of a register reset. Nothing reads it before the first start: the core takes it
  // only on a request, and the read data only while cfg_req is up.
  always_ff @(posedge clk_reg) begin
    if (rst_reg_n && cfg_start) begin
      send_max_mpdus <= max_mpdus;
      send_single_eof <= single_eof;
      send_flush <= flush_waiting;
    end
  end

  // Status transfer, requesting side
  logic       status_req;
  logic       status_wait;
  logic [3:0] status_timer;
  logic       status_start;
  logic       status_done;

  assign status_start = !status_req && !status_wait && !status_ack_sync && core_up
                        && (status_timer == 4'd15);
  assign status_done = status_req && status_ack_sync;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      status_timer <= 4'd0;
    end else begin
      status_timer <= status_timer + 4'd1;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      status_req <= 1'b0;
      status_wait <= 1'b0;
    end else if (!core_up) begin
      status_req <= 1'b0;
      status_wait <= 1'b1;
    end else if (status_start) begin
      status_req <= 1'b1;
    end else if (status_done) begin
      status_req <= 1'b0;
      status_wait <= 1'b1;
    end else if (status_wait && !status_ack_sync) begin
      status_wait <= 1'b0;
    end
  end

  // Status copies
  logic [STATUS_BITS-1:0] status_snapshot;
  logic [7:0]  copy_slot_error;
  logic [7:0]  copy_cause_queue;
  logic [7:0]  copy_cause_data;
  logic [15:0] copy_error_count;
  logic [31:0] copy_request_count;
  logic [15:0] copy_malformed;
  logic [7:0]  copy_flush_pending;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      copy_slot_error <= 8'd0;
      copy_cause_queue <= 8'd0;
      copy_cause_data <= 8'd0;
      copy_error_count <= 16'd0;
      copy_request_count <= 32'd0;
      copy_malformed <= 16'd0;
      copy_flush_pending <= 8'd0;
    end else if (status_done && core_up) begin
      copy_slot_error <= status_snapshot[7:0];
      copy_cause_queue <= status_snapshot[15:8];
      copy_cause_data <= status_snapshot[23:16];
      copy_error_count <= status_snapshot[39:24];
      copy_request_count <= status_snapshot[71:40];
      copy_malformed <= status_snapshot[87:72];
      copy_flush_pending <= status_snapshot[95:88];
    end
  end

  // Flush bits that have landed stay visible until a status snapshot taken after the
  // landing shows them as pending in the core, so FLUSH never reads 0 too early
  logic [7:0] flush_landed;
  logic [7:0] flush_checking;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      flush_landed <= 8'd0;
      flush_checking <= 8'd0;
    end else begin
      if (status_start) begin
        flush_landed <= cfg_done ? send_flush : 8'd0;
        flush_checking <= flush_checking | flush_landed;
      end else begin
        if (cfg_done) begin
          flush_landed <= flush_landed | send_flush;
        end
        if (status_done) begin
          flush_checking <= 8'd0;
        end
      end
    end
  end

  // Read data
  logic [7:0]  flush_view;
  logic [31:0] read_word;

  assign flush_view = flush_waiting | (cfg_req ? send_flush : 8'd0) | flush_landed | flush_checking
                      | copy_flush_pending;

  always_comb begin
    case (port_word)
      ADDR_ID:            read_word = IDENTITY;
      ADDR_CONFIG:        read_word = {23'd0, single_eof, 3'd0, max_mpdus};
      ADDR_FLUSH:         read_word = {24'd0, flush_view};
      ADDR_ERROR:         read_word = {8'd0, copy_cause_data, copy_cause_queue, copy_slot_error};
      ADDR_ERROR_COUNT:   read_word = {16'd0, copy_error_count};
      ADDR_REQUEST_COUNT: read_word = copy_request_count;
      ADDR_MALFORMED:     read_word = {16'd0, copy_malformed};
      ADDR_SCRATCH:       read_word = scratch;
      ADDR_STATUS:        read_word = {30'd0, core_up, landed_sync};
      default:            read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_rdata <= 32'd0;
    end else if (access && !port_write) begin
      reg_rdata <= read_word;
    end
  end

  // Core domain

  // Synchronizers into the core
  logic cfg_req_sync;
  logic status_req_sync;
  logic register_up;

  sync_cell u_sync_cfg_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  // Kept out of the core reset, so that the status handshake stays whole through it
  sync_cell u_sync_status_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_req),
    .q     (status_req_sync)
  );

  sync_cell u_sync_register_up (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_reg_n),
    .q     (register_up)
  );

  // Configuration landing
  logic cfg_land;
  logic register_down;

  // A request is taken only while the register domain is out of reset, and only a taken request is
  // acknowledged. The core therefore never takes a bundle that has not been loaded since power-on.
  assign cfg_land = cfg_req_sync && !cfg_ack && register_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_land || (cfg_ack && cfg_req_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_max_mpdus <= 5'd0;
      cfg_single_eof <= 1'b1;
      flush_request <= 8'd0;
    end else if (cfg_land) begin
      cfg_max_mpdus <= send_max_mpdus;
      cfg_single_eof <= send_single_eof;
      flush_request <= send_flush;
    end else begin
      flush_request <= 8'd0;
    end
  end

  // Bundle check. The configuration that the core took must still be the one sent for as long as the core holds
  // its acknowledge, because a synchronizer can take one edge more in silicon and capture the bundle later than
  // the simulation does. The flush bits share the bundle's load enable, so the two fields stand for all three.
  always_ff @(posedge clk) begin
    if (rst_n && cfg_ack) begin
      bundle_check : assert (send_max_mpdus == cfg_max_mpdus && send_single_eof == cfg_single_eof)
        else $error("bundle changed while the core holds it: sent %0d and %0d, taken %0d and %0d", send_max_mpdus,
                    send_single_eof, cfg_max_mpdus, cfg_single_eof);
    end
  end

  // The core keeps its configuration through a register reset and marks it stale at the
  // release, so cfg_landed is 0 from the release until the resend has landed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_down <= 1'b0;
    end else if (!register_up) begin
      register_down <= 1'b1;
    end else if (cfg_land) begin
      register_down <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_landed <= 1'b0;
    end else if (cfg_land) begin
      cfg_landed <= 1'b1;
    end else if (register_down && register_up) begin
      cfg_landed <= 1'b0;
    end
  end

  // Status snapshot, held while status_ack is up. The core takes no snapshot and raises no
  // acknowledge while it is in reset, but it keeps an acknowledge that is up until the request
  // falls. A transfer that landed before the reset then ends with its own snapshot, because a
  // reload from the cleared counters could meet the register domain's copy edge.
  logic status_land;

  assign status_land = status_req_sync && !status_ack && rst_n;

  always_ff @(posedge clk) begin
    status_ack <= status_req_sync && (status_ack || rst_n);
  end

  always_ff @(posedge clk) begin
    if (status_land) begin
      status_snapshot <= {flush_pending, malformed_count, request_count, error_count,
                          error_cause_data, error_cause_queue, slot_error};
    end
  end

endmodule
