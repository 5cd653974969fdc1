// Loop tracker: finds loop branches in pass-through bundles, counts iterations and starts replay.
// The predictor is looked up as a bundle is issued from the head, and its answer comes back two
// cycles later when the bundle is in x2. In x1 we compare each bundle with the tracked loop and
// update the iteration count k; in x2 we look up the loop directory, drive the capture port and
// decide whether replay starts after this bundle.
module tekoa_loop_tracker
  import tekoa_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Head of the input queue
  input  logic [PC_W-1:6]         head_block,
  input  logic [SLOTS*SLOT_W-1:0] head_slot,
  input  logic                    issue,
  input  logic                    head_last,

  // Pass-through stages
  input  logic                    flush,
  input  logic                    x1_valid,
  input  logic [PC_W-1:6]         x1_block,
  input  logic                    x1_last,
  input  logic                    x2_valid,
  input  logic [3:0]              x2_base,
  input  logic                    x2_last,
  input  logic [LANES*SLOT_W-1:0] x2_lane_slot,

  // Loop predictor
  output logic                    lookup_valid,
  output logic [PC_W-1:0]         lookup_pc,
  input  logic                    lookup_usable,
  input  logic [TRIP_W-1:0]       lookup_trip,
  input  logic                    replay_en,

  // Tracker state for the checkpoint of the bundle in x1
  output logic [TRACK_W-1:0]      track_state,

  // Tracker restore after a clear squash
  input  logic                    restore,
  input  logic [TRACK_W-1:0]      restore_state,
  input  logic [PC_W-1:6]         restore_block,

  // Tracker reset after a redirecting squash
  input  logic                    forget,

  // Tracker load at the end of a replay
  input  logic                    resume,
  input  logic [PC_W-3:0]         resume_branch,
  input  logic [PC_W-3:0]         resume_start,
  input  logic [5:0]              resume_length_m1,
  input  logic [TRIP_W-1:0]       resume_count,

  // Replay start, registered
  output logic                    start,
  output logic [LOOP_SLOT_W-1:0]  start_slot,
  output logic [PC_W-1:0]         start_pc,
  output logic [5:0]              start_length_m1,
  output logic [TRIP_W-1:0]       start_trip,
  output logic [TRIP_W-1:0]       start_count,

  // Capture port of the body store
  output logic                    cap_we,
  output logic [LOOP_SLOT_W-1:0]  cap_slot,
  output logic [7:0]              cap_index0,
  output logic [SLOTS-1:0]        cap_mask,
  output logic [SLOTS*SLOT_W-1:0] cap_data,

  // Directory
  output logic [PC_W-3:0]         dir_lookup_start,
  output logic [5:0]              dir_lookup_length_m1,
  input  logic                    dir_hit,
  input  logic [LOOP_SLOT_W-1:0]  dir_hit_slot,
  input  logic                    dir_free_valid,
  input  logic [LOOP_SLOT_W-1:0]  dir_free_slot,
  output logic                    dir_claim,
  output logic [LOOP_SLOT_W-1:0]  dir_slot,
  output logic                    dir_fill,
  output logic [PC_W-3:0]         dir_fill_start,
  output logic [5:0]              dir_fill_length_m1,

  output logic                    ev_abandon
);

  localparam int WORD_W = PC_W - 2;
  localparam int BLOCK_W = PC_W - 6;

  // Loop branch in the head bundle
  logic [SLOTS-1:0] head_branch;
  logic [3:0]       head_index;
  logic             head_has_branch;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head_branch[s] = head_slot[s*SLOT_W + F_VALID] && head_slot[s*SLOT_W + F_BRANCH]
                    && head_slot[s*SLOT_W + F_COND] && head_slot[s*SLOT_W + F_BACKWARD]
                    && head_slot[s*SLOT_W + F_SHORT] && head_slot[s*SLOT_W + F_TAKEN];
    end
  end

  always_comb begin
    head_index = 4'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (head_branch[s]) head_index = 4'(s);
    end
  end

  assign head_has_branch = |head_branch;

  // Predictor lookup
  // Only the last part of a bundle looks up, so the answer meets that part in x2.
  assign lookup_valid = issue & head_last & head_has_branch;
  assign lookup_pc = {head_block, head_index, 2'b00};

  // Stage x1 fields
  logic             m1_has_branch;
  logic [3:0]       m1_index;
  logic [5:0]       m1_distance;
  logic [SLOTS-1:0] m1_valid;
  logic [SLOTS-1:0] m1_taken;
  logic             m1_clk;

  tekoa_clock_gate u_gate_x1 (
    .clk      (clk),
    .enable   (issue),
    .scan_en  (scan_en),
    .gated_clk(m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_has_branch <= head_has_branch;
    m1_index <= head_index;
    m1_distance <= head_slot[int'(head_index)*SLOT_W + F_DIST_LO +: F_DIST_HI - F_DIST_LO + 1];
    for (int s = 0; s < SLOTS; s++) begin
      m1_valid[s] <= head_slot[s*SLOT_W + F_VALID];
      m1_taken[s] <= head_slot[s*SLOT_W + F_VALID] & head_slot[s*SLOT_W + F_TAKEN];
    end
  end

  // Tracked loop
  logic              tracking;
  logic [WORD_W-1:0] track_b;
  logic [WORD_W-1:0] track_s;
  logic [5:0]        track_length_m1;
  logic [TRIP_W-1:0] track_k;
  logic [BLOCK_W-1:0] expect_block;


  // Compare the x1 bundle with the tracked loop
  logic [BLOCK_W-1:0] block;
  logic [WORD_W-1:0]  branch_word;
  logic [WORD_W-1:0]  start_word;
  logic [BLOCK_W-1:0] s_block;
  logic [BLOCK_W-1:0] b_block;
  logic [SLOTS-1:0]   low_mask;
  logic [SLOTS-1:0]   high_mask;
  logic [SLOTS-1:0]   range;
  logic [SLOTS-1:0]   branch_position;
  logic               in_body;
  logic               range_full;
  logic               early_taken;
  logic               body_ok;
  logic               same_branch;

  assign block = x1_block;
  assign branch_word = {block, m1_index};
  assign start_word = branch_word - WORD_W'(m1_distance);
  assign s_block = track_s[WORD_W-1:4];
  assign b_block = track_b[WORD_W-1:4];

  always_comb begin
    if (block > s_block) low_mask = '1;
    else if (block == s_block) low_mask = SLOTS'('1) << track_s[3:0];
    else low_mask = '0;
    if (block < b_block) high_mask = '1;
    else if (block == b_block) high_mask = SLOTS'('1) >> (4'd15 - track_b[3:0]);
    else high_mask = '0;
    branch_position = (block == b_block) ? SLOTS'(1) << track_b[3:0] : '0;
  end

  assign range = low_mask & high_mask;
  assign in_body = ~|(m1_valid & ~range);
  assign range_full = ~|(range & ~m1_valid);
  assign early_taken = |(m1_taken & range & ~branch_position);
  assign body_ok = tracking & in_body & range_full & ~early_taken & (block == expect_block);
  // Tracker state before this bundle, for its checkpoint. A bundle outside the tracked body ends
  // the count again when it is refetched, so we store the state only for bundles inside it, where
  // the loop branch lies at most 78 instructions after the block address.
  logic [TRACK_OFFSET_W-1:0] branch_offset;
  assign branch_offset = track_b[TRACK_OFFSET_W-1:0] - {block[2:0], 4'b0000};
  assign track_state = {tracking & in_body, track_k, track_length_m1, branch_offset};

  assign same_branch = tracking & m1_has_branch & in_body & (branch_word == track_b)
                     & (m1_distance == track_length_m1);

  // Restore after a clear squash
  // The checkpoint is registered first and applied in the next cycle, when the pass-through stages
  // are still empty.
  logic                      restore_pending;
  logic                      restore_valid;
  logic [TRIP_W-1:0]         restore_count;
  logic [5:0]                restore_length_m1;
  logic [TRACK_OFFSET_W-1:0] restore_offset;
  logic [BLOCK_W-1:0]        restore_base;
  logic [WORD_W-1:0]         restore_branch_word;

  always_ff @(posedge clk) begin
    if (rst) restore_pending <= 1'b0;
    else restore_pending <= restore;
  end

  logic restore_clk;

  tekoa_clock_gate u_gate_restore (
    .clk      (clk),
    .enable   (restore),
    .scan_en  (scan_en),
    .gated_clk(restore_clk)
  );

  always_ff @(posedge restore_clk) begin
    {restore_valid, restore_count, restore_length_m1, restore_offset} <= restore_state;
    restore_base <= restore_block;
  end

  assign restore_branch_word = {restore_base, 4'b0000} + WORD_W'(restore_offset);

  // Tracker update, once for each bundle on its last part
  logic update;
  logic new_sighting;
  logic lost;
  assign update = x1_valid & x1_last & ~flush;
  assign new_sighting = m1_has_branch & ~same_branch;
  assign lost = tracking & ~m1_has_branch & ~in_body;

  // The tracked loop changes only in the cycles that the chain below acts on, so its clock is
  // gated on the same terms, reset included.
  logic track_clk;

  tekoa_clock_gate u_gate_track (
    .clk      (clk),
    .enable   (rst | forget | restore_pending | resume | update),
    .scan_en  (scan_en),
    .gated_clk(track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (rst || forget) begin
      tracking <= 1'b0;
      track_k <= '0;
    end else if (restore_pending) begin
      tracking <= restore_valid;
      track_b <= restore_branch_word;
      track_s <= restore_branch_word - WORD_W'(restore_length_m1);
      track_length_m1 <= restore_length_m1;
      track_k <= restore_valid ? restore_count : '0;
    end else if (resume) begin
      tracking <= 1'b1;
      track_b <= resume_branch;
      track_s <= resume_start;
      track_length_m1 <= resume_length_m1;
      track_k <= resume_count;
    end else if (update) begin
      if (same_branch) begin
        if (track_k != '1) track_k <= track_k + 1'b1;
        expect_block <= s_block;
      end else if (new_sighting) begin
        tracking <= 1'b1;
        track_b <= branch_word;
        track_s <= start_word;
        track_length_m1 <= m1_distance;
        track_k <= TRIP_W'(1);
        expect_block <= start_word[WORD_W-1:4];
      end else if (lost) begin
        tracking <= 1'b0;
        track_k <= '0;
      end else if (tracking) begin
        expect_block <= expect_block + 1'b1;
      end
    end
  end

  // Stage x2 fields
  logic              m2_has_branch;
  logic              m2_same;
  logic              m2_new;
  logic              m2_lost;
  logic              m2_body_ok;
  logic [TRIP_W-1:0] m2_count;
  logic [WORD_W-1:0] m2_start;
  logic [5:0]        m2_length_m1;
  logic [SLOTS-1:0]  m2_range;
  logic [7:0]        m2_index0;
  logic              m2_clk;

  tekoa_clock_gate u_gate_x2 (
    .clk      (clk),
    .enable   (x1_valid),
    .scan_en  (scan_en),
    .gated_clk(m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_has_branch <= m1_has_branch;
    m2_same <= same_branch;
    m2_new <= new_sighting;
    m2_lost <= lost;
    m2_body_ok <= body_ok;
    m2_count <= same_branch ? ((track_k != '1) ? track_k + 1'b1 : track_k) : TRIP_W'(1);
    m2_start <= same_branch ? track_s : start_word;
    m2_length_m1 <= same_branch ? track_length_m1 : m1_distance;
    m2_range <= range;
    m2_index0 <= {block[3:0], 4'b0000} - track_s[7:0];
  end

  // Directory lookup in x2
  assign dir_lookup_start = m2_start;
  assign dir_lookup_length_m1 = m2_length_m1;

  // Capture and replay start in x2
  logic                   capturing;
  logic [LOOP_SLOT_W-1:0] capture_slot;
  logic [WORD_W-1:0]      capture_start;
  logic [5:0]             capture_length_m1;

  logic go;
  logic sighting;
  logic abandon;
  logic write;
  logic complete;
  logic usable;
  logic resident_start;
  logic capture_start_replay;
  logic claim;

  assign go = x2_valid & ~flush;
  assign sighting = go & x2_last & m2_has_branch;
  assign usable = lookup_usable & replay_en & (lookup_trip > m2_count);

  assign abandon = capturing & (flush | (go & (~m2_body_ok | (x2_last & (m2_new | m2_lost)))));
  assign write = go & capturing & ~abandon;
  assign complete = write & x2_last & m2_same;

  assign resident_start = sighting & dir_hit & usable;
  assign capture_start_replay = complete & usable;

  // A new capture begins after a usable sighting of a loop that is neither resident nor being captured.
  assign claim = sighting & ~(capturing & ~abandon) & lookup_usable & ~dir_hit & dir_free_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing <= 1'b0;
    end else if (claim) begin
      capturing <= 1'b1;
    end else if (abandon || complete) begin
      capturing <= 1'b0;
    end
  end

  logic claim_clk;

  tekoa_clock_gate u_gate_claim (
    .clk      (clk),
    .enable   (claim),
    .scan_en  (scan_en),
    .gated_clk(claim_clk)
  );

  always_ff @(posedge claim_clk) begin
    capture_slot <= dir_free_slot;
    capture_start <= m2_start;
    capture_length_m1 <= m2_length_m1;
  end

  assign dir_claim = claim;
  assign dir_fill = complete;
  assign dir_slot = claim ? dir_free_slot : capture_slot;
  assign dir_fill_start = capture_start;
  assign dir_fill_length_m1 = capture_length_m1;
  assign ev_abandon = abandon;

  // Capture write
  logic [SLOTS-1:0] lane_range;
  always_comb begin
    lane_range = m2_range >> x2_base;
    cap_mask = '0;
    cap_data = '0;
    for (int j = 0; j < LANES; j++) begin
      cap_mask[j] = lane_range[j] & x2_lane_slot[j*SLOT_W + F_VALID];
      cap_data[j*SLOT_W +: SLOT_W] = x2_lane_slot[j*SLOT_W +: SLOT_W];
    end
  end

  assign cap_we = write;
  assign cap_slot = capture_slot;
  assign cap_index0 = m2_index0 + 8'(x2_base);

  // Replay start
  always_ff @(posedge clk) begin
    if (rst) start <= 1'b0;
    else start <= resident_start | capture_start_replay;
  end

  logic start_clk;

  tekoa_clock_gate u_gate_start (
    .clk      (clk),
    .enable   (resident_start | capture_start_replay),
    .scan_en  (scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_slot <= resident_start ? dir_hit_slot : capture_slot;
    start_pc <= {m2_start, 2'b00};
    start_length_m1 <= m2_length_m1;
    start_trip <= lookup_trip;
    start_count <= m2_count;
  end

endmodule
