// Loop predictor
//
// Four ways of 256 sets, one macro per way, indexed by PC[9:2] and tagged with
// PC[25:10]. A lookup reads all four ways in the cycle it is requested and the
// answer is registered one cycle later. The macros go first to the reset
// sweep, then to lookups, and the trainer uses the cycles that are left. After
// a redirecting squash of a replay bundle, lookups of that loop's branch PC
// miss until the trainer writes its entry, for up to eight loops at once.
module tekoa_predictor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Lookup, answered two cycles later
  input  logic        lookup_valid,
  input  logic [47:0] lookup_pc,
  output logic        lookup_done,
  output logic        lookup_usable,
  output logic [11:0] lookup_trip,

  // Configuration
  input  logic [2:0]  conf_threshold,
  input  logic [11:0] min_trip,
  input  logic        lookup_en,
  input  logic        train_en,

  // Lookup block
  input  logic        block_set,
  input  logic [47:0] block_pc,

  // Retired backward-branch records
  input  logic        be_branch_valid,
  input  logic [47:0] be_branch_pc,
  input  logic [4:0]  be_branch_taken_count,
  input  logic        be_branch_exit,

  output logic        trained,
  output logic        sweep_busy
);

  // Reset sweep
  logic       sweep_active;
  logic [7:0] sweep_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweep_active) begin
      sweep_active <= sweep_index != 8'hff;
      sweep_index <= sweep_index + 8'd1;
    end
  end

  assign sweep_busy = sweep_active;

  // Trainer
  logic           train_request;
  logic           train_write;
  logic [7:0]     train_index;
  logic [3:0]     train_mask;
  logic [4*34-1:0] train_data;
  logic           train_grant;
  logic [4*34-1:0] read_data;
  logic [23:0]    train_key;

  assign train_grant = !sweep_active && !lookup_valid;

  tekoa_trainer u_trainer (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .train_en             (train_en),
    .be_branch_valid      (be_branch_valid),
    .be_branch_pc         (be_branch_pc),
    .be_branch_taken_count(be_branch_taken_count),
    .be_branch_exit       (be_branch_exit),
    .access_request       (train_request),
    .access_write         (train_write),
    .access_index         (train_index),
    .write_mask           (train_mask),
    .write_data           (train_data),
    .access_grant         (train_grant),
    .read_data            (read_data),
    .update_key           (train_key),
    .trained              (trained)
  );

  // Macros
  logic [7:0] ram_addr;

  always_comb begin
    if (sweep_active) begin
      ram_addr = sweep_index;
    end else if (lookup_valid) begin
      ram_addr = lookup_pc[9:2];
    end else begin
      ram_addr = train_index;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic ram_ce;
    logic ram_we;

    assign ram_we = sweep_active || (train_grant && train_request && train_write && train_mask[w]);
    assign ram_ce = sweep_active || lookup_valid || (train_request && (!train_write || train_mask[w]));

    tekoa_sram_256x34 u_ram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce_in  (ram_ce),
      .we_in  (ram_we),
      .addr_in(ram_addr),
      .wd_in  (sweep_active ? 34'd0 : train_data[34*w +: 34]),
      .rd_out (read_data[34*w +: 34])
    );
  end

  // Lookup blocks
  // Each entry holds the predictor key, PC[25:2], of one blocked loop, and a write of
  // that key by the trainer clears it. With every entry taken, a new block replaces the
  // entries in turn. A block of a key that is already held takes no other entry and
  // leaves the victim where it is; if the trainer clears that entry in the same cycle,
  // the block reloads it, so the loop stays held in its own entry.
  localparam int BLOCKS = 8;

  logic [BLOCKS-1:0] blocked;
  logic [2:0]        block_victim;
  logic [BLOCKS-1:0] block_load;
  logic [BLOCKS-1:0] block_clear;
  logic [BLOCKS-1:0] block_lookup;
  logic [BLOCKS-1:0] block_same;
  logic              block_new;

  assign block_new = block_set && !(|block_same);

  always_comb begin
    block_load = '0;
    if (block_new) begin
      if (&blocked) begin
        block_load[block_victim] = 1'b1;
      end else begin
        for (int e = BLOCKS - 1; e >= 0; e--) begin
          if (!blocked[e]) block_load = BLOCKS'(1) << e;
        end
      end
    end else if (block_set) begin
      block_load = block_same & block_clear;
    end
  end

  for (genvar e = 0; e < BLOCKS; e++) begin : g_block
    logic        key_clk;
    logic [23:0] key;

    assign block_clear[e] = train_grant && train_request && train_write && train_key == key;
    assign block_lookup[e] = blocked[e] && key == lookup_pc[25:2];
    assign block_same[e] = blocked[e] && key == block_pc[25:2];

    tekoa_clock_gate u_key_gate (
      .clk      (clk),
      .enable   (block_load[e]),
      .scan_en  (scan_en),
      .gated_clk(key_clk)
    );

    always_ff @(posedge key_clk) begin
      key <= block_pc[25:2];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        blocked[e] <= 1'b0;
      end else if (block_load[e]) begin
        blocked[e] <= 1'b1;
      end else if (block_clear[e]) begin
        blocked[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_victim <= 3'd0;
    end else if (block_new && &blocked) begin
      block_victim <= block_victim + 3'd1;
    end
  end

  // Lookup, first cycle
  // The refetch after a redirecting squash can look up the loop branch in the very
  // cycle of block_set, before the new entry is held, so block_pc is compared too.
  logic [15:0] read_tag;
  logic [7:0]  read_index;
  logic        read_valid;
  logic        read_allowed;
  logic        read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_allowed <= lookup_en && !sweep_active && !(|block_lookup) &&
                    !(block_set && block_pc[25:2] == lookup_pc[25:2]);
  end

  tekoa_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (lookup_valid),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_tag <= lookup_pc[25:10];
    read_index <= lookup_pc[9:2];
  end

  // Lookup, second cycle
  logic [3:0]  way_usable;
  logic [11:0] hit_trip;
  logic        answer_clk;

  always_comb begin
    hit_trip = 12'd0;
    for (int w = 0; w < 4; w++) begin
      logic        valid;
      logic [15:0] tag;
      logic [11:0] trip;
      logic [2:0]  conf;
      logic        hit;

      valid = read_data[34*w+33];
      tag = read_data[34*w+17 +: 16];
      trip = read_data[34*w+5 +: 12];
      conf = read_data[34*w+2 +: 3];
      hit = valid && tag == read_tag;
      way_usable[w] = hit && conf >= conf_threshold && trip != 12'hfff && trip >= min_trip;
      if (hit) hit_trip |= trip;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_done <= 1'b0;
      lookup_usable <= 1'b0;
    end else begin
      lookup_done <= read_valid;
      lookup_usable <= read_valid && read_allowed && |way_usable;
    end
  end

  tekoa_clock_gate u_answer_gate (
    .clk      (clk),
    .enable   (read_valid),
    .scan_en  (scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    lookup_trip <= hit_trip;
  end

endmodule
