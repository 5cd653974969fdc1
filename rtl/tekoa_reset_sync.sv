// Reset synchronizer: active-low asynchronous port in, active-high synchronous reset out
module tekoa_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;

  // The raw port goes straight to the first D input and nowhere else.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_async;
    sync_stage2 <= sync_stage1;
  end

  assign rst = !sync_stage2;

endmodule
