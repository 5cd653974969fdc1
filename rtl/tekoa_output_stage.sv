// Output registers of the dq_ port and of the predecode redirect.
// The squash inputs clear the D input of dq_valid and pd_redirect_valid in the squash cycle
// itself, because every bundle still inside the block is younger than the squashed one.
module tekoa_output_stage
  import tekoa_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    be_squash_valid,

  // Pass-through bundle from x2
  input  logic                    pass_valid,
  input  logic [TAG_W-1:0]        pass_tag,
  input  logic [PC_W-1:0]         pass_pc,
  input  logic [LANES*SLOT_W-1:0] pass_lane_slot,
  input  logic [LANES*6-1:0]      pass_lane_offset,

  // Replay bundle from the crossbar
  input  logic                    replay_valid,
  input  logic                    replay_valid_raw,
  input  logic [TAG_W-1:0]        replay_tag,
  input  logic [PC_W-1:0]         replay_pc,
  input  logic                    replay_final,
  input  logic [PC_W-1:0]         replay_exit_pc,
  input  logic [LANES*SLOT_W-1:0] replay_lane_slot,
  input  logic [LANES*6-1:0]      replay_lane_iter,
  input  logic [LANES*6-1:0]      replay_lane_offset,

  // Redirect from control
  input  logic                    redirect_request,
  input  logic [PC_W-1:0]         redirect_request_pc,

  output logic                    dq_valid,
  output logic [PC_W-1:0]         dq_pc,
  output logic [TAG_W-1:0]        dq_tag,
  output logic [LANES*SLOT_W-1:0] dq_lane_slot,
  output logic [LANES*6-1:0]      dq_lane_iter,
  output logic [LANES*6-1:0]      dq_lane_offset,
  output logic                    pd_redirect_valid,
  output logic [PC_W-1:0]         pd_redirect_pc,

  // Bundle loaded before the squash kill, for the credit count
  output logic                    loaded,
  output logic                    ev_bundle,
  output logic                    ev_replay_bundle,
  output logic                    ev_exit
);

  logic bundle_next;
  logic exit_next;
  logic redirect_next;
  assign bundle_next = pass_valid | replay_valid;
  assign exit_next = replay_valid & replay_final;
  assign redirect_next = exit_next | redirect_request;

  // Valid bits
  logic is_replay;
  logic is_exit;

  always_ff @(posedge clk) begin
    if (rst) begin
      dq_valid <= 1'b0;
      pd_redirect_valid <= 1'b0;
      loaded <= 1'b0;
    end else begin
      dq_valid <= bundle_next & ~be_squash_valid;
      pd_redirect_valid <= redirect_next & ~be_squash_valid;
      loaded <= bundle_next;
    end
  end

  always_ff @(posedge clk) begin
    is_replay <= replay_valid;
    is_exit <= exit_next;
  end

  // Bundle registers
  // The data select takes the replay valid before the squash flush, to keep the registered
  // squash off these wide registers (981 bits at 16 lanes). The two selects differ only when a
  // squash flushes a replay bundle, and that squash flushes the pass-through valid too, so the
  // gate is shut.
  logic bundle_clk;

  tekoa_clock_gate u_gate_bundle (
    .clk      (clk),
    .enable   (bundle_next),
    .scan_en  (scan_en),
    .gated_clk(bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    if (replay_valid_raw) begin
      dq_tag <= replay_tag;
      dq_pc <= replay_pc;
      dq_lane_slot <= replay_lane_slot;
      dq_lane_iter <= replay_lane_iter;
      dq_lane_offset <= replay_lane_offset;
    end else begin
      dq_tag <= pass_tag;
      dq_pc <= pass_pc;
      dq_lane_slot <= pass_lane_slot;
      dq_lane_iter <= '0;
      dq_lane_offset <= pass_lane_offset;
    end
  end

  // Redirect address
  logic redirect_clk;

  tekoa_clock_gate u_gate_redirect (
    .clk      (clk),
    .enable   (redirect_next),
    .scan_en  (scan_en),
    .gated_clk(redirect_clk)
  );

  always_ff @(posedge redirect_clk) begin
    pd_redirect_pc <= redirect_request ? redirect_request_pc : replay_exit_pc;
  end

  // Counter events
  assign ev_bundle = dq_valid;
  assign ev_replay_bundle = dq_valid & is_replay;
  assign ev_exit = pd_redirect_valid & is_exit;

endmodule
