// Predecode input stage: port registers, a two-entry skid queue and the registered ready.
// pd_ready comes from a flop, so it is set only while the queue can still take the bundle that
// may already sit in the port register and one more. The head is the oldest queued bundle, or the
// port register itself when the queue is empty.
module tekoa_input_stage
  import tekoa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    pd_valid,
  input  logic [PC_W-1:0]         pd_pc,
  input  logic [SLOTS*SLOT_W-1:0] pd_slot,
  output logic                    pd_ready,

  input  logic                    accept_en,
  input  logic                    flush,
  input  logic                    ready_allow,

  output logic                    head_valid,
  output logic [PC_W-1:0]         head_pc,
  output logic [SLOTS*SLOT_W-1:0] head_slot,
  input  logic                    head_pop
);

  // Port registers
  logic                    port_valid;
  logic [PC_W-1:0]         port_pc;
  logic [SLOTS*SLOT_W-1:0] port_slot;
  logic                    ready_seen;

  always_ff @(posedge clk) begin
    port_valid <= pd_valid;
    port_pc <= pd_pc;
    port_slot <= pd_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) ready_seen <= 1'b0;
    else ready_seen <= pd_ready;
  end

  logic port_keep;
  assign port_keep = port_valid & ready_seen & accept_en & ~flush;

  // Skid queue
  logic [1:0]              entry_valid;
  logic                    read_ptr;
  logic                    write_ptr;
  logic [PC_W-1:0]         entry_pc [2];
  logic [SLOTS*SLOT_W-1:0] entry_slot [2];

  logic queue_empty;
  logic push;
  logic pop;
  assign queue_empty = ~|entry_valid;
  assign pop = head_pop & ~queue_empty;
  assign push = port_keep & ~(queue_empty & head_pop);

  always_comb begin
    if (queue_empty) begin
      head_valid = port_keep;
      head_pc = port_pc;
      head_slot = port_slot;
    end else begin
      head_valid = 1'b1;
      head_pc = entry_pc[read_ptr];
      head_slot = entry_slot[read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      entry_valid <= '0;
      read_ptr <= 1'b0;
      write_ptr <= 1'b0;
    end else begin
      if (pop) begin
        entry_valid[read_ptr] <= 1'b0;
        read_ptr <= ~read_ptr;
      end
      if (push) begin
        entry_valid[write_ptr] <= 1'b1;
        write_ptr <= ~write_ptr;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    tekoa_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_ptr == 1'(e)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [PC_W-1:0]         pc_value;
    logic [SLOTS*SLOT_W-1:0] slot_value;

    always_ff @(posedge entry_clk) begin
      pc_value <= port_pc;
      slot_value <= port_slot;
    end

    assign entry_pc[e] = pc_value;
    assign entry_slot[e] = slot_value;
  end

  // Registered ready
  // Room is needed for the bundle that may have been taken this cycle and for one more.
  logic [1:0] count_next;
  always_comb begin
    if (flush) count_next = 2'd0;
    else count_next = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(push) - 2'(pop);
  end

  always_ff @(posedge clk) begin
    if (rst) pd_ready <= 1'b0;
    else pd_ready <= ready_allow && (count_next + 2'(pd_ready) <= 2'd1);
  end

endmodule
