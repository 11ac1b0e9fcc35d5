module lmus_axil (
  input  logic        clk_cfg,
  input  logic        clk_core,
  input  logic        cfg_rst,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        pt_we,
  output logic [3:0]  pt_addr,
  output logic [31:0] pt_wdata,
  output logic [3:0]  pt_wstrb,
  input  logic [31:0] pt_rdata,

  output logic        tp_req,
  output logic        tp_we,
  output logic [7:0]  tp_addr,
  output logic [31:0] tp_wdata,
  input  logic        tp_gnt,
  input  logic [31:0] tp_rdata,

  input  logic        ev_bad_header,
  input  logic        ev_malformed,
  input  logic        ev_old_slot,
  input  logic        ev_missing,
  input  logic        ev_result
);

  localparam logic [31:0] ID_VALUE = 32'h4C4D_5553;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  typedef enum logic [1:0] {
    TARGET_STATUS,
    TARGET_RESULTS,
    TARGET_POOL,
    TARGET_THROUGHPUT
  } target_t;

  // bridge between the domains
  logic        bridge_req_q;
  logic        bridge_ack_q;
  logic        bridge_busy;
  logic [31:0] bridge_rdata_q;

  // cfg side
  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    DECODE,
    WAIT_ACK,
    RESPOND
  } cfg_state_t;

  cfg_state_t  cfg_state_q;
  logic        write_q;
  logic [9:0]  word_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;

  logic take;
  logic take_write;

  assign take       = cfg_state_q == TAKE_WRITE || cfg_state_q == TAKE_READ;
  assign take_write = cfg_state_q == TAKE_WRITE;

  logic request_clk;

  lmus_clock_gate u_request_gate (
    .clk     (clk_cfg),
    .enable  (take || cfg_rst),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= take_write;
    word_q  <= take_write ? axi_awaddr[11:2] : axi_araddr[11:2];
    wdata_q <= axi_wdata;
    wstrb_q <= axi_wstrb;
  end

  // address map
  logic    is_id;
  logic    is_core;
  logic    is_error;
  target_t target;

  always_comb begin
    is_id   = word_q == 10'h000;
    is_core = 1'b1;
    target  = TARGET_STATUS;
    if (word_q == 10'h001)
      target = TARGET_STATUS;
    else if (word_q == 10'h002)
      target = TARGET_RESULTS;
    else if (word_q[9:4] == 6'h04)
      target = TARGET_POOL;
    else if (word_q[9:8] == 2'b01)
      target = TARGET_THROUGHPUT;
    else
      is_core = 1'b0;
    is_error = (!is_core && !is_id)
            || (write_q && is_id)
            || (write_q && is_core && target == TARGET_RESULTS)
            || (write_q && is_core && target == TARGET_THROUGHPUT && wstrb_q != 4'hF);
  end

  logic respond;
  logic [1:0] respond_code;
  logic [31:0] respond_data;

  always_comb begin
    respond      = 1'b0;
    respond_code = OKAY;
    respond_data = 32'd0;
    if (cfg_state_q == DECODE) begin
      if (is_error) begin
        respond      = 1'b1;
        respond_code = SLVERR;
      end else if (is_id) begin
        respond      = 1'b1;
        respond_data = ID_VALUE;
      end else if (core_rst) begin
        respond      = 1'b1;
        respond_code = SLVERR;
      end
    end else if (cfg_state_q == WAIT_ACK) begin
      if (core_rst) begin
        respond      = 1'b1;
        respond_code = SLVERR;
      end else if (bridge_ack_q) begin
        respond      = 1'b1;
        respond_data = write_q ? 32'd0 : bridge_rdata_q;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      cfg_state_q  <= IDLE;
      bridge_req_q <= 1'b0;
      bvalid_q     <= 1'b0;
      rvalid_q     <= 1'b0;
    end else begin
      case (cfg_state_q)
        IDLE: begin
          if (axi_awvalid && axi_wvalid)
            cfg_state_q <= TAKE_WRITE;
          else if (axi_arvalid)
            cfg_state_q <= TAKE_READ;
        end
        TAKE_WRITE: cfg_state_q <= axi_awvalid && axi_wvalid ? DECODE : IDLE;
        TAKE_READ:  cfg_state_q <= axi_arvalid ? DECODE : IDLE;
        DECODE: begin
          // a configuration reset can leave the core side in the access before it, which ends on its own
          if (respond) begin
            cfg_state_q <= RESPOND;
          end else if (!bridge_busy) begin
            cfg_state_q  <= WAIT_ACK;
            bridge_req_q <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (respond) begin
            cfg_state_q  <= RESPOND;
            bridge_req_q <= 1'b0;
          end
        end
        RESPOND: begin
          if ((bvalid_q && axi_bready) || (rvalid_q && axi_rready))
            cfg_state_q <= IDLE;
        end
        default: cfg_state_q <= IDLE;
      endcase
      if (respond) begin
        bvalid_q <= write_q;
        rvalid_q <= !write_q;
      end else begin
        if (axi_bready)
          bvalid_q <= 1'b0;
        if (axi_rready)
          rvalid_q <= 1'b0;
      end
    end
  end

  logic response_clk;

  lmus_clock_gate u_response_gate (
    .clk     (clk_cfg),
    .enable  (respond || cfg_rst),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (cfg_rst) begin
      resp_q  <= OKAY;
      rdata_q <= 32'd0;
    end else begin
      resp_q  <= respond_code;
      rdata_q <= respond_data;
    end
  end

  // ready and valid outputs are held low from the reset itself, not from a register behind it
  assign axi_awready = take_write && !cfg_rst;
  assign axi_wready  = take_write && !cfg_rst;
  assign axi_arready = cfg_state_q == TAKE_READ && !cfg_rst;
  assign axi_bvalid  = bvalid_q && !cfg_rst;
  assign axi_rvalid  = rvalid_q && !cfg_rst;
  assign axi_bresp   = resp_q;
  assign axi_rresp   = resp_q;
  assign axi_rdata   = rdata_q;

  // core side
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_READ_POOL,
    CORE_READ_TABLE,
    CORE_ACK
  } core_state_t;

  core_state_t core_state_q;
  logic        core_write_q;
  target_t     core_target_q;
  logic [7:0]  core_index_q;
  logic [31:0] core_wdata_q;
  logic [3:0]  core_wstrb_q;
  logic        core_start;
  logic        core_clk;

  assign core_start  = core_state_q == CORE_IDLE && bridge_req_q && !bridge_ack_q;
  assign bridge_busy = core_state_q != CORE_IDLE;

  lmus_clock_gate u_core_gate (
    .clk     (clk_core),
    .enable  (core_start || core_rst),
    .scan_en (scan_en),
    .gclk    (core_clk)
  );

  // the request fields stay put while the request is high
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_write_q  <= 1'b0;
      core_target_q <= TARGET_STATUS;
      core_index_q  <= 8'd0;
      core_wdata_q  <= 32'd0;
      core_wstrb_q  <= 4'd0;
    end else begin
      core_write_q  <= write_q;
      core_target_q <= target;
      core_index_q  <= word_q[7:0];
      core_wdata_q  <= wdata_q;
      core_wstrb_q  <= wstrb_q;
    end
  end

  // status and result count
  logic [3:0]  status_q;
  logic [3:0]  status_clear;
  logic [3:0]  status_events;
  logic [31:0] results_q;
  logic        results_clk;

  assign status_events = {ev_missing, ev_old_slot, ev_malformed, ev_bad_header};
  assign status_clear  = (core_state_q == CORE_ACCESS && core_target_q == TARGET_STATUS && core_write_q
                          && core_wstrb_q[0]) ? core_wdata_q[3:0] : 4'd0;

  always_ff @(posedge clk_core) begin
    if (core_rst)
      status_q <= 4'd0;
    else
      status_q <= (status_q & ~status_clear) | status_events;
  end

  lmus_clock_gate u_results_gate (
    .clk     (clk_core),
    .enable  (ev_result || core_rst),
    .scan_en (scan_en),
    .gclk    (results_clk)
  );

  always_ff @(posedge results_clk) begin
    if (core_rst)
      results_q <= 32'd0;
    else
      results_q <= results_q + 32'd1;
  end

  // table accesses
  logic        core_answer;
  logic [31:0] core_answer_data;

  always_comb begin
    core_answer      = 1'b0;
    core_answer_data = 32'd0;
    case (core_state_q)
      CORE_ACCESS: begin
        case (core_target_q)
          TARGET_STATUS: begin
            core_answer      = 1'b1;
            core_answer_data = {28'd0, status_q};
          end
          TARGET_RESULTS: begin
            core_answer      = 1'b1;
            core_answer_data = results_q;
          end
          TARGET_POOL:       core_answer = core_write_q;
          TARGET_THROUGHPUT: core_answer = core_write_q && tp_gnt;
          default:           core_answer = 1'b1;
        endcase
      end
      CORE_READ_POOL: begin
        core_answer      = 1'b1;
        core_answer_data = pt_rdata;
      end
      CORE_READ_TABLE: begin
        core_answer      = 1'b1;
        core_answer_data = tp_rdata;
      end
      default: core_answer = 1'b0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_state_q <= CORE_IDLE;
      bridge_ack_q <= 1'b0;
    end else begin
      case (core_state_q)
        CORE_IDLE: if (core_start) core_state_q <= CORE_ACCESS;
        CORE_ACCESS: begin
          if (core_answer)
            core_state_q <= CORE_ACK;
          else if (core_target_q == TARGET_POOL)
            core_state_q <= CORE_READ_POOL;
          else if (tp_gnt)
            core_state_q <= CORE_READ_TABLE;
        end
        CORE_READ_POOL:  core_state_q <= CORE_ACK;
        CORE_READ_TABLE: core_state_q <= CORE_ACK;
        CORE_ACK: begin
          if (!bridge_req_q) begin
            core_state_q <= CORE_IDLE;
            bridge_ack_q <= 1'b0;
          end
        end
        default: core_state_q <= CORE_IDLE;
      endcase
      if (core_answer)
        bridge_ack_q <= 1'b1;
    end
  end

  logic answer_clk;

  lmus_clock_gate u_answer_gate (
    .clk     (clk_core),
    .enable  (core_answer || core_rst),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (core_rst)
      bridge_rdata_q <= 32'd0;
    else
      bridge_rdata_q <= core_answer_data;
  end

  // the pool word is taken a cycle after its address, so a registered read in the sequencer also works
  assign pt_we    = core_state_q == CORE_ACCESS && core_target_q == TARGET_POOL && core_write_q;
  assign pt_addr  = core_index_q[3:0];
  assign pt_wdata = core_wdata_q;
  assign pt_wstrb = core_wstrb_q;
  assign tp_req   = core_state_q == CORE_ACCESS && core_target_q == TARGET_THROUGHPUT;
  assign tp_we    = core_write_q;
  assign tp_addr  = core_index_q;
  assign tp_wdata = core_wdata_q;

  // the bridge handshake
  // read by the assertions alone, so synthesis drops them. The synchronized resets start random and act from the
  // second edge, so the assertions wait for a reset to be seen, and a two-state bit starts at 0 where logic is random.
  bit core_reset_seen_q;
  bit cfg_reset_seen_q;

  always_ff @(posedge clk_core) begin
    if (core_rst)
      core_reset_seen_q <= 1'b1;
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst)
      cfg_reset_seen_q <= 1'b1;
  end

  assert property (@(posedge clk_core) disable iff (core_rst || !core_reset_seen_q)
    bridge_ack_q |-> core_state_q == CORE_ACK);
  assert property (@(posedge clk_cfg) disable iff (cfg_rst || !cfg_reset_seen_q)
    $rose(bridge_req_q) |-> !$past(bridge_ack_q));

endmodule
