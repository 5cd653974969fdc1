// Loop directory: start, length, liveness and use order of the eight body store slots.
// A slot is live while an outstanding bundle was replayed from it, which we read from the
// checkpoint queue's replay flags and the outstanding window, less the pass-through bundle in
// x1. A new capture takes an empty slot that is not live first, else the least recently used
// slot that is not live. The live bits are registered, so a slot freed by a retire becomes free
// for capture one cycle later.
module tekoa_loop_directory
  import tekoa_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // Lookup by start and length
  input  logic [PC_W-3:0]                lookup_start,
  input  logic [5:0]                     lookup_length_m1,
  output logic                           lookup_hit,
  output logic [LOOP_SLOT_W-1:0]         lookup_slot,

  // Slot for a new capture
  output logic                           free_valid,
  output logic [LOOP_SLOT_W-1:0]         free_slot,

  // Capture start and end
  input  logic                           capture_claim,
  input  logic [LOOP_SLOT_W-1:0]         capture_slot,
  input  logic                           capture_fill,
  input  logic [PC_W-3:0]                capture_start,
  input  logic [5:0]                     capture_length_m1,

  // Replay start and replay bundles
  input  logic                           touch,
  input  logic [LOOP_SLOT_W-1:0]         touch_slot,

  // Outstanding window and the replay slot of every checkpoint
  input  logic [TAG_W-1:0]               oldest_tag,
  input  logic [WINDOW_W-1:0]            outstanding,
  input  logic [TAGS*(LOOP_SLOT_W+1)-1:0] checkpoint_slots,

  // Pass-through bundle in x1, whose checkpoint is written at the end of the cycle
  input  logic                           x1_valid,
  input  logic [TAG_W-1:0]               x1_tag
);

  logic [LOOP_SLOTS-1:0]  entry_valid;
  logic [LOOP_SLOTS-1:0]  entry_live;
  logic [PC_W-3:0]        entry_start [LOOP_SLOTS];
  logic [5:0]             entry_length_m1 [LOOP_SLOTS];
  logic [LOOP_SLOT_W-1:0] use_order [LOOP_SLOTS];

  // Lookup
  logic [LOOP_SLOTS-1:0] match;
  always_comb begin
    for (int s = 0; s < LOOP_SLOTS; s++) begin
      match[s] = entry_valid[s] && entry_start[s] == lookup_start && entry_length_m1[s] == lookup_length_m1;
    end
  end

  assign lookup_hit = |match;

  always_comb begin
    lookup_slot = '0;
    for (int s = 0; s < LOOP_SLOTS; s++) begin
      if (match[s]) lookup_slot = lookup_slot | LOOP_SLOT_W'(s);
    end
  end

  // Free slot
  logic [LOOP_SLOTS-1:0]  empty;
  logic                   empty_found;
  logic [LOOP_SLOT_W-1:0] empty_slot;
  logic                   idle_found;
  logic [LOOP_SLOT_W-1:0] idle_slot;

  assign empty = ~entry_valid & ~entry_live;
  assign empty_found = |empty;

  always_comb begin
    empty_slot = '0;
    for (int s = LOOP_SLOTS - 1; s >= 0; s--) begin
      if (empty[s]) empty_slot = LOOP_SLOT_W'(s);
    end
  end

  always_comb begin
    idle_found = 1'b0;
    idle_slot = '0;
    for (int p = LOOP_SLOTS - 1; p >= 0; p--) begin
      if (!entry_live[use_order[p]]) begin
        idle_found = 1'b1;
        idle_slot = use_order[p];
      end
    end
  end

  assign free_valid = idle_found;
  assign free_slot = empty_found ? empty_slot : idle_slot;

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      if (capture_claim) entry_valid[capture_slot] <= 1'b0;
      if (capture_fill) entry_valid[capture_slot] <= 1'b1;
    end
  end

  // Start and length
  for (genvar s = 0; s < LOOP_SLOTS; s++) begin : g_entry
    logic            entry_clk;
    logic [PC_W-3:0] start_value;
    logic [5:0]      length_value;

    tekoa_clock_gate u_gate (
      .clk      (clk),
      .enable   (capture_fill && capture_slot == LOOP_SLOT_W'(s)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      start_value <= capture_start;
      length_value <= capture_length_m1;
    end

    assign entry_start[s] = start_value;
    assign entry_length_m1[s] = length_value;
  end

  // Use order, least recently used first
  logic                   used;
  logic [LOOP_SLOT_W-1:0] used_slot;
  assign used = capture_claim | touch;
  assign used_slot = capture_claim ? capture_slot : touch_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < LOOP_SLOTS; p++) use_order[p] <= LOOP_SLOT_W'(p);
    end else if (used) begin
      logic found;
      found = 1'b0;
      for (int p = 0; p < LOOP_SLOTS - 1; p++) begin
        if (use_order[p] == used_slot) found = 1'b1;
        if (found) use_order[p] <= use_order[p+1];
      end
      use_order[LOOP_SLOTS-1] <= used_slot;
    end
  end

  // Liveness
  // A pass-through bundle's tag joins the window as it is issued, but its checkpoint is only
  // written in x1, so in that cycle the entry still holds the tag's previous bundle. We leave
  // the tag in x1 out, so that a stale replay flag never marks a slot live.
  logic [LOOP_SLOTS-1:0] live_next;
  always_comb begin
    live_next = '0;
    for (int t = 0; t < TAGS; t++) begin
      logic                   held;
      logic                   replayed;
      logic [LOOP_SLOT_W-1:0] slot;
      held = WINDOW_W'(TAG_W'(TAG_W'(t) - oldest_tag)) < outstanding && !(x1_valid && x1_tag == TAG_W'(t));
      {replayed, slot} = checkpoint_slots[t*(LOOP_SLOT_W+1) +: LOOP_SLOT_W+1];
      if (held && replayed) live_next[slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) entry_live <= '0;
    else entry_live <= live_next;
  end

endmodule
