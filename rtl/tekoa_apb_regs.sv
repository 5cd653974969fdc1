// APB half of the register file
//
// CTRL, CONF_THRESHOLD and MIN_TRIP live here and are copied to the core over
// a toggle handshake; a write completes when the core has taken the new value. Reads
// of the registers held here complete in the first access cycle. Counter
// reads and COUNT_CLEAR go to the core over a second handshake, and a read
// returns the snapshot that the core loaded for it. An access that needs the
// core ends with an error if the core's reset is seen at any time from its
// setup phase until three cycles after the core's answer, and the
// configuration is sent again by itself whenever the core leaves reset. We
// watch the core reset port through a synchronizer of our own.
module tekoa_apb_regs (
  input  logic        apb_pclk,
  input  logic        apb_rst,
  input  logic        scan_en,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core reset port, asynchronous
  input  logic        rst_n,

  // To the core half
  output logic        cfg_req,
  output logic [17:0] cfg_data,
  output logic        cfg_no_block,
  output logic        cmd_req,
  output logic [3:0]  cmd_code,

  // From the core half
  input  logic        cfg_ack,
  input  logic        cmd_ack,
  input  logic [31:0] snapshot
);

  localparam logic [2:0] CONF_THRESHOLD_RESET = 3'd1;
  localparam int HOLD_CYCLES = 3;

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT_ACK,
    HOLD,
    RESPOND,
    SKIP
  } state_t;

  // Port registers
  logic        psel_q;
  logic        pwrite_q;
  logic [9:0]  word_q;
  logic [11:0] pwdata_q;
  logic        port_clk;

  always_ff @(posedge apb_pclk) begin
    psel_q <= apb_psel;
  end

  tekoa_clock_gate u_port_gate (
    .clk      (apb_pclk),
    .enable   (apb_psel),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    pwrite_q <= apb_pwrite;
    word_q <= apb_paddr[11:2];
    pwdata_q <= apb_pwdata[11:0];
  end

  // Address bits 1:0 and data bits 31:12 are ignored. An access starts with
  // psel alone, because the cycle after each transfer is skipped.
  logic unused_port_bits;
  assign unused_port_bits = ^{apb_penable, apb_paddr[1:0], apb_pwdata[31:12]};

  // Crossings from the core
  logic       rst_n_seen;
  logic       core_reset_seen;
  logic [1:0] ack_sync;

  tekoa_sync u_sync_core_reset (
    .clk(apb_pclk),
    .rst(1'b0),
    .d  (rst_n),
    .q  (rst_n_seen)
  );

  assign core_reset_seen = !rst_n_seen;

  tekoa_sync #(.WIDTH(2)) u_sync_ack (
    .clk(apb_pclk),
    .rst(1'b0),
    .d  ({cmd_ack, cfg_ack}),
    .q  (ack_sync)
  );

  // Decode
  logic       is_ctrl;
  logic       is_threshold;
  logic       is_min_trip;
  logic       is_status;
  logic       is_clear;
  logic       is_counter;
  logic [2:0] counter_index;
  logic       local_read;
  logic       cfg_write;
  logic       cmd_access;

  assign is_ctrl = word_q == 10'd0;
  assign is_threshold = word_q == 10'd1;
  assign is_status = word_q == 10'd2;
  assign is_clear = word_q == 10'd3;
  assign is_counter = word_q >= 10'd4 && word_q <= 10'd10;
  assign is_min_trip = word_q == 10'd12;
  assign counter_index = word_q[2:0] - 3'd4;

  assign local_read = !pwrite_q && (is_ctrl || is_threshold || is_status || is_min_trip);
  assign cfg_write = pwrite_q && (is_ctrl || is_threshold || is_min_trip);
  assign cmd_access = pwrite_q ? is_clear : is_counter;

  // Registers held here
  logic [2:0]  ctrl;
  logic [2:0]  threshold;
  logic [11:0] min_trip;
  logic [2:0]  ctrl_written;
  logic [2:0]  threshold_written;
  logic [11:0] min_trip_written;

  assign ctrl_written = is_ctrl ? pwdata_q[2:0] : ctrl;
  assign threshold_written = is_threshold ? pwdata_q[2:0] : threshold;
  assign min_trip_written = is_min_trip ? pwdata_q : min_trip;

  // CTRL.NO_BLOCK, added in release 1.4 as a metal-only change on spare cells. Its register
  // and its bit of the configuration word have no clock gate: each is cleared through logic
  // and loaded through a hold mux on exactly the enable of its neighbours' gate.
  logic no_block;
  logic no_block_written;

  assign no_block_written = is_ctrl ? pwdata_q[3] : no_block;

  // Handshake state
  logic cfg_free;
  logic cmd_free;
  logic resend;
  logic resend_launch;
  logic launch_cfg;
  logic launch_cmd;
  logic busy;

  assign cfg_free = !core_reset_seen && cfg_req == ack_sync[0];
  assign cmd_free = cmd_req == ack_sync[1];
  assign resend_launch = resend && cfg_free;
  assign busy = resend || cfg_req != ack_sync[0];

  // Registers held here, read with no wait state
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    if (is_ctrl) local_rdata[3:0] = {no_block, ctrl};
    if (is_threshold) local_rdata[2:0] = threshold;
    if (is_status) local_rdata[1:0] = {busy, core_reset_seen};
    if (is_min_trip) local_rdata[11:0] = min_trip;
  end

  // Transfer sequence
  // In the first cycle after the setup edge the synchronizer shows rst_n as it
  // was at the edge that began the setup phase. An older copy would flag a
  // core reset that had ended before the access.
  state_t      state;
  state_t      state_next;
  logic [1:0]  hold_count;
  logic        fast_read;
  logic        finish;
  logic        finish_error;
  logic        commit;
  logic        load_rdata;
  logic [31:0] rdata_next;

  always_comb begin
    state_next = state;
    fast_read = 1'b0;
    finish = 1'b0;
    finish_error = 1'b0;
    commit = 1'b0;
    launch_cfg = 1'b0;
    launch_cmd = 1'b0;
    load_rdata = 1'b0;
    rdata_next = 32'd0;

    case (state)
      IDLE: begin
        if (psel_q) begin
          if (local_read) begin
            fast_read = 1'b1;
            state_next = SKIP;
          end else if ((cfg_write || cmd_access) && !core_reset_seen) begin
            state_next = LAUNCH;
          end else begin
            finish_error = 1'b1;
          end
        end
      end

      LAUNCH: begin
        if (core_reset_seen) begin
          finish_error = 1'b1;
        end else if (cfg_write) begin
          if (cfg_free && !resend) begin
            launch_cfg = 1'b1;
            state_next = WAIT_ACK;
          end
        end else if (cmd_free) begin
          launch_cmd = 1'b1;
          state_next = WAIT_ACK;
        end
      end

      WAIT_ACK: begin
        if (core_reset_seen) begin
          finish_error = 1'b1;
        end else if (cfg_write ? ack_sync[0] == cfg_req : ack_sync[1] == cmd_req) begin
          load_rdata = !pwrite_q;
          rdata_next = snapshot;
          state_next = HOLD;
        end
      end

      HOLD: begin
        if (core_reset_seen) begin
          finish_error = 1'b1;
        end else if (hold_count == 2'(HOLD_CYCLES - 1)) begin
          finish = 1'b1;
          commit = cfg_write;
        end
      end

      RESPOND: state_next = SKIP;

      // The port registers still show the access that just ended.
      SKIP: state_next = IDLE;

      default: state_next = IDLE;
    endcase

    if (finish_error) begin
      load_rdata = 1'b1;
      rdata_next = 32'd0;
    end

    if (finish || finish_error) state_next = RESPOND;
  end

  logic ready_q;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      state <= IDLE;
      ready_q <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      state <= state_next;
      ready_q <= finish || finish_error;
      apb_pslverr <= finish_error;
    end
  end

  // apb_rst rises one edge after a registered answer may have been loaded, so
  // we mask pready with it. No transfer then completes from the third edge of
  // an APB reset on.
  assign apb_pready = !apb_rst && (ready_q || fast_read);

  always_ff @(posedge apb_pclk) begin
    hold_count <= state == HOLD ? hold_count + 2'd1 : 2'd0;
  end

  // Read data
  logic        rdata_clk;
  logic [31:0] rdata_q;

  tekoa_clock_gate u_rdata_gate (
    .clk      (apb_pclk),
    .enable   (apb_rst || load_rdata),
    .scan_en  (scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (apb_rst) begin
      rdata_q <= 32'd0;
    end else begin
      rdata_q <= rdata_next;
    end
  end

  assign apb_prdata = fast_read ? local_rdata : rdata_q;

  // CTRL, CONF_THRESHOLD and MIN_TRIP
  logic config_clk;

  tekoa_clock_gate u_config_gate (
    .clk      (apb_pclk),
    .enable   (apb_rst || commit),
    .scan_en  (scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (apb_rst) begin
      ctrl <= 3'd0;
      threshold <= CONF_THRESHOLD_RESET;
      min_trip <= 12'd0;
    end else begin
      ctrl <= ctrl_written;
      threshold <= threshold_written;
      min_trip <= min_trip_written;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_rst || commit) no_block <= apb_rst ? 1'b0 : no_block_written;
  end

  // Handshakes. Either reset clears both requests and both answers, the
  // answers long before our side leaves the reset.
  always_ff @(posedge apb_pclk) begin
    if (apb_rst || core_reset_seen) begin
      cfg_req <= 1'b0;
      cmd_req <= 1'b0;
      resend <= 1'b1;
    end else begin
      if (resend_launch || launch_cfg) cfg_req <= !cfg_req;
      if (launch_cmd) cmd_req <= !cmd_req;
      if (resend_launch) resend <= 1'b0;
    end
  end

  // Handshake data, held while a request is open
  logic cfg_data_clk;
  logic cmd_code_clk;

  tekoa_clock_gate u_cfg_data_gate (
    .clk      (apb_pclk),
    .enable   (resend_launch || launch_cfg),
    .scan_en  (scan_en),
    .gated_clk(cfg_data_clk)
  );

  always_ff @(posedge cfg_data_clk) begin
    cfg_data <= resend_launch ? {min_trip, threshold, ctrl} : {min_trip_written, threshold_written, ctrl_written};
  end

  always_ff @(posedge apb_pclk) begin
    if (resend_launch || launch_cfg) cfg_no_block <= resend_launch ? no_block : no_block_written;
  end

  tekoa_clock_gate u_cmd_code_gate (
    .clk      (apb_pclk),
    .enable   (launch_cmd),
    .scan_en  (scan_en),
    .gated_clk(cmd_code_clk)
  );

  always_ff @(posedge cmd_code_clk) begin
    cmd_code <= pwrite_q ? {pwdata_q[0], 3'd7} : {1'b0, counter_index};
  end

endmodule
