// Core half of the register file
//
// The APB half sends the configuration and counter commands over two toggle
// handshakes, and this side answers each one with a toggle of its own. The
// configuration is copied when a request arrives, and a counter read loads a
// snapshot that stays unchanged until the next command. While the APB domain
// is in reset the configuration is held at its defaults and both answers at 0.
// We watch the APB reset port through a synchronizer of our own, so the
// defaults apply within a few cycles of the port falling.
module tekoa_core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // APB reset port, asynchronous
  input  logic        apb_presetn,

  // From the APB half
  input  logic        cfg_req,
  input  logic [17:0] cfg_data,
  input  logic        cfg_no_block,
  input  logic        cmd_req,
  input  logic [3:0]  cmd_code,

  // To the APB half
  output logic        cfg_ack,
  output logic        cmd_ack,
  output logic [31:0] snapshot,

  // Configuration
  output logic        lookup_en,
  output logic        replay_en,
  output logic        train_en,
  output logic [2:0]  conf_threshold,
  output logic [11:0] min_trip,
  output logic        no_block,

  // Counted events
  input  logic        ev_bundle,
  input  logic        ev_replay_bundle,
  input  logic        ev_loop,
  input  logic        ev_abandon,
  input  logic        ev_squash,
  input  logic        ev_exit,
  input  logic        ev_trained
);

  localparam int COUNTERS = 7;

  // Crossings from the APB domain
  logic       apb_presetn_seen;
  logic       apb_reset_seen;
  logic [1:0] request;

  tekoa_sync u_sync_apb_reset (
    .clk(clk),
    .rst(1'b0),
    .d  (apb_presetn),
    .q  (apb_presetn_seen)
  );

  assign apb_reset_seen = !apb_presetn_seen;

  tekoa_sync #(.WIDTH(2)) u_sync_request (
    .clk(clk),
    .rst(1'b0),
    .d  ({cmd_req, cfg_req}),
    .q  (request)
  );

  // After a core reset the APB half may still show its old requests for a
  // while. We wait until both are seen cleared before answering.
  logic armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (request == 2'b00) begin
      armed <= 1'b1;
    end
  end

  // Handshakes
  logic hold_defaults;
  logic take_cfg;
  logic take_cmd;
  logic clear_counters;

  assign hold_defaults = rst || apb_reset_seen;
  assign take_cfg = armed && !apb_reset_seen && request[0] != cfg_ack;
  assign take_cmd = armed && !apb_reset_seen && request[1] != cmd_ack;
  assign clear_counters = take_cmd && cmd_code[3];

  always_ff @(posedge clk) begin
    if (hold_defaults) begin
      cfg_ack <= 1'b0;
      cmd_ack <= 1'b0;
    end else begin
      if (take_cfg) cfg_ack <= request[0];
      if (take_cmd) cmd_ack <= request[1];
    end
  end

  // Configuration
  logic config_clk;

  tekoa_clock_gate u_config_gate (
    .clk      (clk),
    .enable   (hold_defaults || take_cfg),
    .scan_en  (scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (hold_defaults) begin
      {min_trip, conf_threshold, train_en, replay_en, lookup_en} <= 18'b000000000000_001_000;
    end else begin
      {min_trip, conf_threshold, train_en, replay_en, lookup_en} <= cfg_data;
    end
  end

  // CTRL.NO_BLOCK (release 1.4): no clock gate, and a hold mux on the enable of the
  // configuration's gate, so that it clears with the other bits of CTRL.
  always_ff @(posedge clk) begin
    if (hold_defaults || take_cfg) no_block <= hold_defaults ? 1'b0 : cfg_no_block;
  end

  // Events
  logic [COUNTERS-1:0] event_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= {ev_trained, ev_exit, ev_squash, ev_abandon, ev_loop, ev_replay_bundle, ev_bundle};
    end
  end

  // Counters
  logic [31:0] count [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;

    tekoa_clock_gate u_count_gate (
      .clk      (clk),
      .enable   (rst || clear_counters || event_q[i]),
      .scan_en  (scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst || clear_counters) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // Snapshot
  logic [31:0] count_selected;
  logic        snapshot_clk;

  always_comb begin
    count_selected = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (cmd_code[2:0] == 3'(i)) count_selected = count[i];
    end
  end

  tekoa_clock_gate u_snapshot_gate (
    .clk      (clk),
    .enable   (take_cmd),
    .scan_en  (scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count_selected;
  end

endmodule
