// Loop predictor trainer
//
// The trainer adds up the taken counts of retired backward-branch records for
// one branch PC at a time, and when a record reports the exit it turns the sum
// into a trip count and updates the predictor set by read, modify and write.
// It holds a single update, and it waits for the macros whenever a lookup or
// the reset sweep is using them. A trained entry and every way that it
// overtakes in write order get new ages, so all four ways may be written.
module tekoa_trainer (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           train_en,

  // Retired backward-branch records
  input  logic           be_branch_valid,
  input  logic [47:0]    be_branch_pc,
  input  logic [4:0]     be_branch_taken_count,
  input  logic           be_branch_exit,

  // Macro access
  output logic           access_request,
  output logic           access_write,
  output logic [7:0]     access_index,
  output logic [3:0]     write_mask,
  output logic [4*34-1:0] write_data,
  input  logic           access_grant,
  input  logic [4*34-1:0] read_data,

  // PC[25:2] of the update in progress, and a pulse after each write
  output logic [23:0]    update_key,
  output logic           trained
);

  localparam logic [11:0] TRIP_MAX = 12'hfff;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    MODIFY,
    WRITE
  } state_t;

  state_t state;

  // Iteration count of the followed branch
  logic        record;
  logic        same_branch;
  logic [11:0] count_base;
  logic [12:0] count_sum;
  logic [11:0] count_next;
  logic [47:0] branch_pc;
  logic [11:0] branch_count;
  logic        start_update;
  logic        tracker_clk;

  assign record = be_branch_valid && train_en;
  assign same_branch = be_branch_pc == branch_pc;

  // branch_count holds the taken retirements so far plus one, so the sum is
  // the trip count when the record ends the execution.
  assign count_base = same_branch ? branch_count : 12'd1;
  assign count_sum = {1'b0, count_base} + {8'd0, be_branch_taken_count};
  assign count_next = count_sum[12] ? TRIP_MAX : count_sum[11:0];

  assign start_update = record && be_branch_exit && state == IDLE;

  tekoa_clock_gate u_tracker_gate (
    .clk      (clk),
    .enable   (record),
    .scan_en  (scan_en),
    .gated_clk(tracker_clk)
  );

  always_ff @(posedge tracker_clk) begin
    branch_pc <= be_branch_pc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      branch_count <= 12'd1;
    end else if (record) begin
      branch_count <= be_branch_exit ? 12'd1 : count_next;
    end
  end

  // Pending update
  logic [11:0] update_trip;
  logic        update_clk;

  tekoa_clock_gate u_update_gate (
    .clk      (clk),
    .enable   (start_update),
    .scan_en  (scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_key <= be_branch_pc[25:2];
    update_trip <= count_next;
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (start_update) state <= READ;
        READ:    if (access_grant) state <= MODIFY;
        MODIFY:  state <= WRITE;
        WRITE:   if (access_grant) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trained <= 1'b0;
    end else begin
      trained <= state == WRITE && access_grant;
    end
  end

  assign access_request = state == READ || state == WRITE;
  assign access_write = state == WRITE;
  assign access_index = update_key[7:0];

  // Set contents
  logic [3:0]  way_valid;
  logic [15:0] way_tag [4];
  logic [11:0] way_trip [4];
  logic [2:0]  way_conf [4];
  logic [1:0]  way_age [4];

  for (genvar w = 0; w < 4; w++) begin : g_fields
    assign way_valid[w] = read_data[34*w+33];
    assign way_tag[w] = read_data[34*w+17 +: 16];
    assign way_trip[w] = read_data[34*w+5 +: 12];
    assign way_conf[w] = read_data[34*w+2 +: 3];
    assign way_age[w] = read_data[34*w +: 2];
  end

  // Way choice
  logic [3:0] hit;
  logic [3:0] hit_first;
  logic [3:0] free_first;
  logic [3:0] oldest;
  logic [3:0] target;
  logic [1:0] target_age;
  logic       same_trip;
  logic [2:0] hit_conf;
  logic [2:0] new_conf;

  for (genvar w = 0; w < 4; w++) begin : g_hit
    assign hit[w] = way_valid[w] && way_tag[w] == update_key[23:8];
  end

  assign hit_first = hit & ~(hit - 4'd1);
  assign free_first = ~way_valid & ~(~way_valid - 4'd1);

  // Largest age, lowest way on a tie
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      oldest[w] = 1'b1;
      for (int v = 0; v < 4; v++) begin
        if (v < w && way_age[v] >= way_age[w]) oldest[w] = 1'b0;
        if (v > w && way_age[v] > way_age[w]) oldest[w] = 1'b0;
      end
    end
  end

  always_comb begin
    if (|hit) begin
      target = hit_first;
    end else if (|free_first) begin
      target = free_first;
    end else begin
      target = oldest;
    end
  end

  // An empty way counts as the oldest, so every valid way ages.
  always_comb begin
    target_age = 2'd0;
    same_trip = 1'b0;
    hit_conf = 3'd0;
    for (int w = 0; w < 4; w++) begin
      if (target[w]) target_age |= way_valid[w] ? way_age[w] : 2'd3;
      if (hit_first[w]) begin
        same_trip |= way_trip[w] == update_trip;
        hit_conf |= way_conf[w];
      end
    end
  end

  assign new_conf = !same_trip ? 3'd0 : hit_conf == 3'd7 ? 3'd7 : hit_conf + 3'd1;

  // New set contents
  logic [3:0]     mask_next;
  logic [4*34-1:0] data_next;
  logic           modify_clk;

  for (genvar w = 0; w < 4; w++) begin : g_next
    assign mask_next[w] = target[w] || (way_valid[w] && way_age[w] < target_age);
    assign data_next[34*w +: 34] = target[w] ?
        {1'b1, update_key[23:8], update_trip, new_conf, 2'd0} :
        {read_data[34*w+2 +: 32], way_age[w] + 2'd1};
  end

  tekoa_clock_gate u_modify_gate (
    .clk      (clk),
    .enable   (state == MODIFY),
    .scan_en  (scan_en),
    .gated_clk(modify_clk)
  );

  always_ff @(posedge modify_clk) begin
    write_mask <= mask_next;
    write_data <= data_next;
  end

endmodule
