// Issue control: credits, bundle tags, the outstanding window, replay mode and squash recovery.
// Every bundle takes its tag and credit here as it is issued, from the input head in pass-through
// or from the sequencer in replay, and nothing after issue stalls. A squash kills every bundle
// still inside the block, returns their credits and restarts from the checkpoint of the squashed
// bundle: the sequencer is reloaded for a replay bundle, and predecode is redirected for a
// pass-through one.
module tekoa_issue
  import tekoa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Back end and credit, registered at the port
  input  logic                   squash_valid,
  input  logic [TAG_W-1:0]       squash_tag,
  input  logic                   squash_redirect,
  input  logic                   retire_valid,
  input  logic [TAG_W-1:0]       retire_tag,
  input  logic                   credit,

  input  logic                   replay_en,
  input  logic                   no_block,

  // Input head
  input  logic                   head_valid,
  input  logic                   head_nonempty,
  input  logic                   head_last,
  output logic                   head_pop,
  output logic                   pass_issue,
  output logic [TAG_W-1:0]       issue_tag,
  output logic                   accept_en,
  output logic                   ready_allow,
  output logic                   pass_flush,

  // Pass-through stages
  input  logic                   x1_valid,
  input  logic [TAG_W-1:0]       x1_tag,
  input  logic [PC_W-1:6]        x1_block,
  input  logic [3:0]             x1_first,
  input  logic                   x2_valid,

  // Loop tracker
  input  logic [TRACK_W-1:0]     track_state,
  input  logic                   start,
  input  logic [LOOP_SLOT_W-1:0] start_slot,
  input  logic [PC_W-1:0]        start_pc,
  input  logic [5:0]             start_length_m1,
  input  logic [TRIP_W-1:0]      start_trip,
  input  logic [TRIP_W-1:0]      start_count,
  output logic                   restore,
  output logic [TRACK_W-1:0]     restore_state,
  output logic [PC_W-1:6]        restore_block,
  output logic                   forget,
  output logic                   resume,
  output logic [PC_W-3:0]        resume_branch,
  output logic [PC_W-3:0]        resume_start,
  output logic [5:0]             resume_length_m1,
  output logic [TRIP_W-1:0]      resume_count,

  // Sequencer
  output logic                   seq_load,
  output logic [SEQ_STATE_W-1:0] seq_load_state,
  output logic [PC_W-1:0]        seq_load_pc,
  input  logic                   seq_ready,
  input  logic [SEQ_STATE_W-1:0] seq_state,
  input  logic                   seq_final,
  output logic                   seq_step,
  output logic [TAG_W-1:0]       seq_step_tag,
  output logic                   seq_stop,
  output logic                   replay_flush,
  input  logic [2:0]             flush_count,
  input  logic                   rp_valid,
  input  logic                   rp_final,

  // Output stage
  input  logic                   loaded,
  output logic                   redirect_request,
  output logic [PC_W-1:0]        redirect_request_pc,

  // Checkpoint queue
  output logic                   checkpoint_write,
  output logic [TAG_W-1:0]       checkpoint_write_tag,
  output logic [CHECKPOINT_W-1:0] checkpoint_write_data,
  output logic [TAG_W-1:0]       checkpoint_read_tag,
  input  logic [CHECKPOINT_W-1:0] checkpoint_read_data,

  // Loop directory
  output logic                   touch,
  output logic [LOOP_SLOT_W-1:0] touch_slot,
  output logic [TAG_W-1:0]       oldest_tag,
  output logic [WINDOW_W-1:0]    outstanding,

  // Predictor block after a redirecting squash of a replay bundle
  output logic                   block_set,
  output logic [PC_W-1:0]        block_pc,

  output logic                   ev_loop,
  output logic                   ev_squash
);

  typedef enum logic [1:0] {
    MODE_PASS,
    MODE_REPLAY,
    MODE_DRAIN,
    MODE_EARLY
  } mode_t;

  mode_t                 mode;
  mode_t                 mode_next;
  logic [CREDIT_W-1:0]   credits;
  logic [TAG_W-1:0]      next_tag;
  logic [TAG_W-1:0]      oldest;
  logic [WINDOW_W-1:0]   count;
  logic                  after_squash;
  logic                  drop_next;
  logic [2:0]            in_flight;

  // Replay context
  logic [PC_W-1:0]       loop_start;
  logic [5:0]            loop_length_m1;
  logic [TRIP_W-1:0]     loop_trip;

  // Checkpoint entry of the squashed bundle
  logic                   entry_replay;
  logic [PC_W-1:0]        entry_pc;
  logic [SEQ_STATE_W-1:0] entry_state;
  logic [TRIP_W-1:0]      entry_trip;
  assign checkpoint_read_tag = squash_tag;
  assign entry_replay = checkpoint_read_data[CHECKPOINT_W-1];
  assign entry_pc = checkpoint_read_data[CHECKPOINT_W-2 -: PC_W];
  assign entry_state = checkpoint_read_data[TRIP_W +: SEQ_STATE_W];
  assign entry_trip = checkpoint_read_data[TRIP_W-1:0];

  // Issue conditions
  logic [CREDIT_W:0] available;
  logic              can_issue;
  logic              start_take;
  logic              replay_step;
  logic              issued;

  assign available = (CREDIT_W + 1)'(credits) + (CREDIT_W + 1)'(credit);
  assign can_issue = count < WINDOW_W'(WINDOW) && (after_squash ? available >= 1 : available >= 2);
  assign start_take = start & ~squash_valid;

  assign pass_issue = mode == MODE_PASS && !squash_valid && !start && head_nonempty && can_issue;
  assign head_pop = mode == MODE_PASS && !squash_valid && !start && head_valid
                 && (!head_nonempty || (pass_issue && head_last));
  assign replay_step = mode == MODE_REPLAY && !squash_valid && replay_en && seq_ready && can_issue;
  assign issued = pass_issue | replay_step;
  assign issue_tag = next_tag;

  assign seq_step = replay_step;
  assign seq_step_tag = next_tag;
  assign replay_flush = squash_valid;
  assign pass_flush = squash_valid | start;

  // Bundles killed inside the block
  logic [2:0] pass_killed;
  logic [3:0] killed;
  assign pass_killed = 3'(x1_valid) + 3'(x2_valid);
  always_comb begin
    if (squash_valid) killed = 4'(flush_count) + 4'(pass_killed) + 4'(loaded);
    else if (start) killed = 4'(pass_killed);
    else killed = '0;
  end

  // Window
  logic [TAG_W-1:0]    oldest_next;
  logic [WINDOW_W-1:0] retired;
  logic [TAG_W-1:0]    next_tag_next;
  logic [WINDOW_W-1:0] count_next;

  assign retired = retire_valid ? WINDOW_W'(TAG_W'(retire_tag - oldest)) + 1'b1 : '0;
  assign oldest_next = retire_valid ? retire_tag + 1'b1 : oldest;

  always_comb begin
    if (squash_valid) begin
      next_tag_next = squash_tag + TAG_W'(squash_redirect);
      count_next = WINDOW_W'(TAG_W'(squash_tag - oldest_next)) + WINDOW_W'(squash_redirect);
    end else if (start) begin
      next_tag_next = next_tag - TAG_W'(killed);
      count_next = count - retired - WINDOW_W'(killed);
    end else begin
      next_tag_next = next_tag + TAG_W'(issued);
      count_next = count + WINDOW_W'(issued) - retired;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_tag <= '0;
      oldest <= '0;
      count <= '0;
      credits <= CREDIT_W'(DQ_CREDITS);
      after_squash <= 1'b0;
    end else begin
      next_tag <= next_tag_next;
      oldest <= oldest_next;
      count <= count_next;
      credits <= credits + CREDIT_W'(credit) + CREDIT_W'(killed) - CREDIT_W'(issued);
      if (squash_valid) after_squash <= 1'b1;
      else if (issued) after_squash <= 1'b0;
    end
  end

  assign oldest_tag = oldest;
  assign outstanding = count;

  // Replay mode
  logic                   exit_now;
  logic                   early_now;
  logic [OFFSET_W-1:0]    state_offset;
  logic [TRIP_W-1:0]      state_remaining;
  assign exit_now = mode == MODE_DRAIN && rp_valid && rp_final && !squash_valid;
  assign state_offset = seq_state[SEQ_OFFSET_LSB +: OFFSET_W];
  assign state_remaining = seq_state[SEQ_REMAINING_LSB +: TRIP_W];
  assign early_now = mode == MODE_EARLY && !squash_valid && in_flight == 3'(rp_valid);

  always_comb begin
    mode_next = mode;
    if (squash_valid) begin
      mode_next = (!squash_redirect && entry_replay) ? MODE_REPLAY : MODE_PASS;
    end else if (start) begin
      mode_next = MODE_REPLAY;
    end else begin
      case (mode)
        MODE_REPLAY: begin
          if (!replay_en) mode_next = MODE_EARLY;
          else if (replay_step && seq_final) mode_next = MODE_DRAIN;
        end
        MODE_DRAIN: if (exit_now) mode_next = MODE_PASS;
        MODE_EARLY: if (early_now) mode_next = MODE_PASS;
        default: mode_next = mode;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_PASS;
      drop_next <= 1'b0;
      in_flight <= '0;
    end else begin
      mode <= mode_next;
      drop_next <= squash_valid & ~squash_redirect & ~entry_replay;
      if (squash_valid) in_flight <= '0;
      else in_flight <= in_flight + 3'(replay_step) - 3'(rp_valid);
    end
  end

  assign seq_stop = mode != MODE_PASS && mode_next == MODE_PASS;

  // Sequencer load, at replay start or after a clear squash of a replay bundle
  always_comb begin
    seq_load = 1'b0;
    seq_load_state = entry_state;
    seq_load_pc = entry_pc;
    if (squash_valid) begin
      seq_load = !squash_redirect && entry_replay;
    end else if (start) begin
      seq_load = 1'b1;
      seq_load_state = {start_slot, start_length_m1, OFFSET_W'(0), start_count[ITER_W-1:0],
                        start_trip - start_count};
      seq_load_pc = start_pc;
    end
  end

  logic loop_clk;

  tekoa_clock_gate u_gate_loop (
    .clk      (clk),
    .enable   (seq_load),
    .scan_en  (scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    loop_start <= seq_load_pc;
    loop_length_m1 <= seq_load_state[SEQ_LENGTH_LSB +: 6];
    loop_trip <= squash_valid ? entry_trip : start_trip;
  end

  assign ev_loop = start_take;
  assign ev_squash = squash_valid;

  // Redirects of predecode
  // A clear squash of a pass-through bundle refetches from its first valid instruction, and an
  // early end of replay from the next instruction that was not sent.
  always_comb begin
    redirect_request = 1'b0;
    redirect_request_pc = entry_pc;
    if (squash_valid) begin
      redirect_request = !squash_redirect && !entry_replay;
    end else if (early_now) begin
      redirect_request = 1'b1;
      redirect_request_pc = loop_start + PC_W'({state_offset, 2'b00});
    end
  end

  assign accept_en = mode == MODE_PASS && !drop_next;
  assign ready_allow = mode_next == MODE_PASS && !redirect_request && !exit_now;

  // Tracker commands
  assign restore = squash_valid & ~squash_redirect & ~entry_replay;
  assign restore_state = checkpoint_read_data[TRACK_W-1:0];
  assign restore_block = entry_pc[PC_W-1:6];
  assign forget = squash_valid & squash_redirect;
  assign resume = exit_now | early_now;
  assign resume_start = loop_start[PC_W-1:2];
  assign resume_branch = loop_start[PC_W-1:2] + (PC_W - 2)'(loop_length_m1);
  assign resume_length_m1 = loop_length_m1;
  assign resume_count = exit_now ? loop_trip : loop_trip - state_remaining;

  // Checkpoint write
  // Replay bundles are written as they are stepped and pass-through bundles in x1, never both at once.
  always_comb begin
    checkpoint_write = 1'b0;
    checkpoint_write_tag = x1_tag;
    checkpoint_write_data = {1'b0, x1_block, x1_first, 2'b00,
                             (CHECKPOINT_W - PC_W - 1 - TRACK_W)'(0), track_state};
    if (replay_step) begin
      checkpoint_write = 1'b1;
      checkpoint_write_tag = next_tag;
      checkpoint_write_data = {1'b1, loop_start, seq_state, loop_trip};
    end else if (x1_valid && !pass_flush) begin
      checkpoint_write = 1'b1;
    end
  end

  // Slot use order
  assign touch = start_take | replay_step;
  assign touch_slot = start_take ? start_slot : seq_state[SEQ_SLOT_LSB +: LOOP_SLOT_W];

  // Predictor block
  logic              block_pending;
  logic [PC_W-3:0]   block_start;
  logic [5:0]        block_length_m1;

  always_ff @(posedge clk) begin
    if (rst) block_pending <= 1'b0;
    else block_pending <= squash_valid & squash_redirect & entry_replay & !no_block;
  end

  always_ff @(posedge clk) begin
    if (squash_valid) begin
      block_start <= entry_pc[PC_W-1:2];
      block_length_m1 <= entry_state[SEQ_LENGTH_LSB +: 6];
    end
  end

  assign block_set = block_pending;
  assign block_pc = {block_start + (PC_W - 2)'(block_length_m1), 2'b00};

endmodule
