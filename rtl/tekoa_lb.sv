// Tekoa-LB loop-stream buffer
module tekoa_lb
  import tekoa_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Predecode
  input  logic                     pd_valid,
  output logic                     pd_ready,
  input  logic [PC_W-1:0]          pd_pc,
  input  logic [SLOTS*SLOT_W-1:0]  pd_slot,
  output logic                     pd_redirect_valid,
  output logic [PC_W-1:0]          pd_redirect_pc,

  // Decode queue
  output logic                     dq_valid,
  output logic [PC_W-1:0]          dq_pc,
  output logic [TAG_W-1:0]         dq_tag,
  output logic [LANES*SLOT_W-1:0]  dq_lane_slot,
  output logic [LANES*ITER_W-1:0]  dq_lane_iter,
  output logic [LANES*OFFSET_W-1:0] dq_lane_offset,
  input  logic                     dq_credit,

  // Back end
  input  logic                     be_squash_valid,
  input  logic [TAG_W-1:0]         be_squash_tag,
  input  logic                     be_squash_redirect,
  input  logic                     be_retire_valid,
  input  logic [TAG_W-1:0]         be_retire_tag,
  input  logic                     be_branch_valid,
  input  logic [PC_W-1:0]          be_branch_pc,
  input  logic [4:0]               be_branch_taken_count,
  input  logic                     be_branch_exit,

  // APB
  input  logic                     apb_pclk,
  input  logic                     apb_presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // Scan
  input  logic                     scan_en,
  input  logic [16:0]              scan_in,
  output logic [16:0]              scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // Resets
  logic rst;
  logic apb_rst;

  tekoa_reset_sync u_sync_core_reset (
    .clk        (clk),
    .rst_n_async(rst_n),
    .rst        (rst)
  );

  tekoa_reset_sync u_sync_apb_reset (
    .clk        (apb_pclk),
    .rst_n_async(apb_presetn),
    .rst        (apb_rst)
  );

  // Back end and credit port registers
  // They are ignored for one cycle after reset, so that nothing sampled during reset acts.
  logic                 port_live;
  logic                 squash_port;
  logic [TAG_W-1:0]     squash_tag;
  logic                 squash_redirect;
  logic                 retire_port;
  logic [TAG_W-1:0]     retire_tag;
  logic                 branch_port;
  logic [PC_W-1:0]      branch_pc;
  logic [4:0]           branch_taken_count;
  logic                 branch_exit;
  logic                 credit_port;

  always_ff @(posedge clk) begin
    squash_port <= be_squash_valid;
    squash_tag <= be_squash_tag;
    squash_redirect <= be_squash_redirect;
    retire_port <= be_retire_valid;
    retire_tag <= be_retire_tag;
    branch_port <= be_branch_valid;
    branch_pc <= be_branch_pc;
    branch_taken_count <= be_branch_taken_count;
    branch_exit <= be_branch_exit;
    credit_port <= dq_credit;
  end

  always_ff @(posedge clk) begin
    if (rst) port_live <= 1'b0;
    else port_live <= 1'b1;
  end

  logic squash_valid;
  logic retire_valid;
  logic branch_valid;
  logic credit;
  assign squash_valid = squash_port & port_live;
  assign retire_valid = retire_port & port_live;
  assign branch_valid = branch_port & port_live;
  assign credit = credit_port & port_live;

  // Configuration
  logic        lookup_en;
  logic        replay_en;
  logic        train_en;
  logic [2:0]  conf_threshold;
  logic [11:0] min_trip;
  logic        no_block;

  // Input stage
  logic                    accept_en;
  logic                    ready_allow;
  logic                    pass_flush;
  logic                    head_valid;
  logic [PC_W-1:0]         head_pc;
  logic [SLOTS*SLOT_W-1:0] head_slot;
  logic                    head_pop;

  tekoa_input_stage u_input (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .pd_valid   (pd_valid),
    .pd_pc      (pd_pc),
    .pd_slot    (pd_slot),
    .pd_ready   (pd_ready),
    .accept_en  (accept_en),
    .flush      (pass_flush),
    .ready_allow(ready_allow),
    .head_valid (head_valid),
    .head_pc    (head_pc),
    .head_slot  (head_slot),
    .head_pop   (head_pop)
  );

  // Pass-through path
  logic                    head_nonempty;
  logic                    head_last;
  logic                    pass_issue;
  logic [TAG_W-1:0]        issue_tag;
  logic                    x1_valid;
  logic [TAG_W-1:0]        x1_tag;
  logic [PC_W-1:6]         x1_block;
  logic [3:0]              x1_first;
  logic                    x1_last;
  logic                    x2_valid;
  logic [TAG_W-1:0]        x2_tag;
  logic [PC_W-1:0]         x2_pc;
  logic [3:0]              x2_base;
  logic                    x2_last;
  logic [LANES*SLOT_W-1:0] x2_lane_slot;
  logic [LANES*6-1:0]      x2_lane_offset;

  tekoa_pass_pack #(
    .LANES(LANES)
  ) u_pass (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_pc       (head_pc),
    .head_slot     (head_slot),
    .head_nonempty (head_nonempty),
    .head_last     (head_last),
    .issue         (pass_issue),
    .issue_tag     (issue_tag),
    .flush         (pass_flush),
    .x1_valid      (x1_valid),
    .x1_tag        (x1_tag),
    .x1_block      (x1_block),
    .x1_first      (x1_first),
    .x1_last       (x1_last),
    .x2_valid      (x2_valid),
    .x2_tag        (x2_tag),
    .x2_pc         (x2_pc),
    .x2_base       (x2_base),
    .x2_last       (x2_last),
    .x2_lane_slot  (x2_lane_slot),
    .x2_lane_offset(x2_lane_offset)
  );

  // Loop tracker and directory
  logic                    lookup_valid;
  logic [PC_W-1:0]         lookup_pc;
  logic                    lookup_done;
  logic                    lookup_usable;
  logic [TRIP_W-1:0]       lookup_trip;
  logic [TRACK_W-1:0]      track_state;
  logic                    restore;
  logic [TRACK_W-1:0]      restore_state;
  logic [PC_W-1:6]         restore_block;
  logic                    forget;
  logic                    resume;
  logic [PC_W-3:0]         resume_branch;
  logic [PC_W-3:0]         resume_start;
  logic [5:0]              resume_length_m1;
  logic [TRIP_W-1:0]       resume_count;
  logic                    start;
  logic [LOOP_SLOT_W-1:0]  start_slot;
  logic [PC_W-1:0]         start_pc;
  logic [5:0]              start_length_m1;
  logic [TRIP_W-1:0]       start_trip;
  logic [TRIP_W-1:0]       start_count;
  logic                    cap_we;
  logic [LOOP_SLOT_W-1:0]  cap_slot;
  logic [7:0]              cap_index0;
  logic [SLOTS-1:0]        cap_mask;
  logic [SLOTS*SLOT_W-1:0] cap_data;
  logic [PC_W-3:0]         dir_lookup_start;
  logic [5:0]              dir_lookup_length_m1;
  logic                    dir_hit;
  logic [LOOP_SLOT_W-1:0]  dir_hit_slot;
  logic                    dir_free_valid;
  logic [LOOP_SLOT_W-1:0]  dir_free_slot;
  logic                    dir_claim;
  logic [LOOP_SLOT_W-1:0]  dir_slot;
  logic                    dir_fill;
  logic [PC_W-3:0]         dir_fill_start;
  logic [5:0]              dir_fill_length_m1;
  logic                    ev_abandon;

  tekoa_loop_tracker #(
    .LANES(LANES)
  ) u_tracker (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .head_block          (head_pc[PC_W-1:6]),
    .head_slot           (head_slot),
    .issue               (pass_issue),
    .head_last           (head_last),
    .flush               (pass_flush),
    .x1_valid            (x1_valid),
    .x1_block            (x1_block),
    .x1_last             (x1_last),
    .x2_valid            (x2_valid),
    .x2_base             (x2_base),
    .x2_last             (x2_last),
    .x2_lane_slot        (x2_lane_slot),
    .lookup_valid        (lookup_valid),
    .lookup_pc           (lookup_pc),
    .lookup_usable       (lookup_usable & lookup_done),
    .lookup_trip         (lookup_trip),
    .replay_en           (replay_en),
    .track_state         (track_state),
    .restore             (restore),
    .restore_state       (restore_state),
    .restore_block       (restore_block),
    .forget              (forget),
    .resume              (resume),
    .resume_branch       (resume_branch),
    .resume_start        (resume_start),
    .resume_length_m1    (resume_length_m1),
    .resume_count        (resume_count),
    .start               (start),
    .start_slot          (start_slot),
    .start_pc            (start_pc),
    .start_length_m1     (start_length_m1),
    .start_trip          (start_trip),
    .start_count         (start_count),
    .cap_we              (cap_we),
    .cap_slot            (cap_slot),
    .cap_index0          (cap_index0),
    .cap_mask            (cap_mask),
    .cap_data            (cap_data),
    .dir_lookup_start    (dir_lookup_start),
    .dir_lookup_length_m1(dir_lookup_length_m1),
    .dir_hit             (dir_hit),
    .dir_hit_slot        (dir_hit_slot),
    .dir_free_valid      (dir_free_valid),
    .dir_free_slot       (dir_free_slot),
    .dir_claim           (dir_claim),
    .dir_slot            (dir_slot),
    .dir_fill            (dir_fill),
    .dir_fill_start      (dir_fill_start),
    .dir_fill_length_m1  (dir_fill_length_m1),
    .ev_abandon          (ev_abandon)
  );

  logic                   touch;
  logic [LOOP_SLOT_W-1:0] touch_slot;
  logic [TAG_W-1:0]       oldest_tag;
  logic [WINDOW_W-1:0]    outstanding;
  logic [TAGS*(LOOP_SLOT_W+1)-1:0] checkpoint_slots;

  tekoa_loop_directory u_directory (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .lookup_start     (dir_lookup_start),
    .lookup_length_m1 (dir_lookup_length_m1),
    .lookup_hit       (dir_hit),
    .lookup_slot      (dir_hit_slot),
    .free_valid       (dir_free_valid),
    .free_slot        (dir_free_slot),
    .capture_claim    (dir_claim),
    .capture_slot     (dir_slot),
    .capture_fill     (dir_fill),
    .capture_start    (dir_fill_start),
    .capture_length_m1(dir_fill_length_m1),
    .touch            (touch),
    .touch_slot       (touch_slot),
    .oldest_tag       (oldest_tag),
    .outstanding      (outstanding),
    .checkpoint_slots (checkpoint_slots),
    .x1_valid         (x1_valid),
    .x1_tag           (x1_tag)
  );

  // Loop predictor
  logic            block_set;
  logic [PC_W-1:0] block_pc;
  logic            trained;
  logic            sweep_busy;

  tekoa_predictor u_predictor (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .lookup_valid         (lookup_valid),
    .lookup_pc            (lookup_pc),
    .lookup_done          (lookup_done),
    .lookup_usable        (lookup_usable),
    .lookup_trip          (lookup_trip),
    .conf_threshold       (conf_threshold),
    .min_trip             (min_trip),
    .lookup_en            (lookup_en),
    .train_en             (train_en),
    .block_set            (block_set),
    .block_pc             (block_pc),
    .be_branch_valid      (branch_valid),
    .be_branch_pc         (branch_pc),
    .be_branch_taken_count(branch_taken_count),
    .be_branch_exit       (branch_exit),
    .trained              (trained),
    .sweep_busy           (sweep_busy)
  );

  logic unused_sweep;
  assign unused_sweep = sweep_busy;

  // Issue control
  logic                    seq_load;
  logic [SEQ_STATE_W-1:0]  seq_load_state;
  logic [PC_W-1:0]         seq_load_pc;
  logic                    seq_ready;
  logic [SEQ_STATE_W-1:0]  seq_state;
  logic                    seq_final;
  logic                    seq_step;
  logic [TAG_W-1:0]        seq_step_tag;
  logic                    seq_stop;
  logic                    replay_flush;
  logic [2:0]              flush_count;
  logic                    rp_valid;
  logic [TAG_W-1:0]        rp_tag;
  logic [PC_W-1:0]         rp_pc;
  logic                    rp_final;
  logic [PC_W-1:0]         rp_exit_pc;
  logic [LANES*SLOT_W-1:0] rp_lane_slot;
  logic [LANES*ITER_W-1:0] rp_lane_iter;
  logic [LANES*OFFSET_W-1:0] rp_lane_offset;
  logic                    loaded;
  logic                    redirect_request;
  logic [PC_W-1:0]         redirect_request_pc;
  logic                    checkpoint_write;
  logic [TAG_W-1:0]        checkpoint_write_tag;
  logic [CHECKPOINT_W-1:0] checkpoint_write_data;
  logic [TAG_W-1:0]        checkpoint_read_tag;
  logic [CHECKPOINT_W-1:0] checkpoint_read_data;
  logic                    ev_loop;
  logic                    ev_squash;

  tekoa_issue u_issue (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .squash_valid         (squash_valid),
    .squash_tag           (squash_tag),
    .squash_redirect      (squash_redirect),
    .retire_valid         (retire_valid),
    .retire_tag           (retire_tag),
    .credit               (credit),
    .replay_en            (replay_en),
    .no_block             (no_block),
    .head_valid           (head_valid),
    .head_nonempty        (head_nonempty),
    .head_last            (head_last),
    .head_pop             (head_pop),
    .pass_issue           (pass_issue),
    .issue_tag            (issue_tag),
    .accept_en            (accept_en),
    .ready_allow          (ready_allow),
    .pass_flush           (pass_flush),
    .x1_valid             (x1_valid),
    .x1_tag               (x1_tag),
    .x1_block             (x1_block),
    .x1_first             (x1_first),
    .x2_valid             (x2_valid),
    .track_state          (track_state),
    .start                (start),
    .start_slot           (start_slot),
    .start_pc             (start_pc),
    .start_length_m1      (start_length_m1),
    .start_trip           (start_trip),
    .start_count          (start_count),
    .restore              (restore),
    .restore_state        (restore_state),
    .restore_block        (restore_block),
    .forget               (forget),
    .resume               (resume),
    .resume_branch        (resume_branch),
    .resume_start         (resume_start),
    .resume_length_m1     (resume_length_m1),
    .resume_count         (resume_count),
    .seq_load             (seq_load),
    .seq_load_state       (seq_load_state),
    .seq_load_pc          (seq_load_pc),
    .seq_ready            (seq_ready),
    .seq_state            (seq_state),
    .seq_final            (seq_final),
    .seq_step             (seq_step),
    .seq_step_tag         (seq_step_tag),
    .seq_stop             (seq_stop),
    .replay_flush         (replay_flush),
    .flush_count          (flush_count),
    .rp_valid             (rp_valid),
    .rp_final             (rp_final),
    .loaded               (loaded),
    .redirect_request     (redirect_request),
    .redirect_request_pc  (redirect_request_pc),
    .checkpoint_write     (checkpoint_write),
    .checkpoint_write_tag (checkpoint_write_tag),
    .checkpoint_write_data(checkpoint_write_data),
    .checkpoint_read_tag  (checkpoint_read_tag),
    .checkpoint_read_data (checkpoint_read_data),
    .touch                (touch),
    .touch_slot           (touch_slot),
    .oldest_tag           (oldest_tag),
    .outstanding          (outstanding),
    .block_set            (block_set),
    .block_pc             (block_pc),
    .ev_loop              (ev_loop),
    .ev_squash            (ev_squash)
  );

  tekoa_checkpoint_queue #(
    .WIDTH(CHECKPOINT_W)
  ) u_checkpoint (
    .clk       (clk),
    .scan_en   (scan_en),
    .write     (checkpoint_write),
    .write_tag (checkpoint_write_tag),
    .write_data(checkpoint_write_data),
    .read_tag  (checkpoint_read_tag),
    .read_data (checkpoint_read_data),
    .slots     (checkpoint_slots)
  );

  // Replay engine
  tekoa_replay #(
    .LANES(LANES)
  ) u_replay (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .seq_load      (seq_load),
    .seq_load_state(seq_load_state),
    .seq_load_pc   (seq_load_pc),
    .seq_ready     (seq_ready),
    .seq_state     (seq_state),
    .seq_final     (seq_final),
    .seq_step      (seq_step),
    .seq_step_tag  (seq_step_tag),
    .seq_stop      (seq_stop),
    .flush         (replay_flush),
    .flush_count   (flush_count),
    .rp_valid      (rp_valid),
    .rp_tag        (rp_tag),
    .rp_pc         (rp_pc),
    .rp_final      (rp_final),
    .rp_exit_pc    (rp_exit_pc),
    .rp_lane_slot  (rp_lane_slot),
    .rp_lane_iter  (rp_lane_iter),
    .rp_lane_offset(rp_lane_offset),
    .cap_we        (cap_we),
    .cap_slot      (cap_slot),
    .cap_index0    (cap_index0),
    .cap_mask      (cap_mask),
    .cap_data      (cap_data)
  );

  // Output stage
  logic ev_bundle;
  logic ev_replay_bundle;
  logic ev_exit;

  tekoa_output_stage #(
    .LANES(LANES)
  ) u_output (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .be_squash_valid    (be_squash_valid),
    .pass_valid         (x2_valid & ~pass_flush),
    .pass_tag           (x2_tag),
    .pass_pc            (x2_pc),
    .pass_lane_slot     (x2_lane_slot),
    .pass_lane_offset   (x2_lane_offset),
    .replay_valid       (rp_valid & ~replay_flush),
    .replay_valid_raw   (rp_valid),
    .replay_tag         (rp_tag),
    .replay_pc          (rp_pc),
    .replay_final       (rp_final),
    .replay_exit_pc     (rp_exit_pc),
    .replay_lane_slot   (rp_lane_slot),
    .replay_lane_iter   (rp_lane_iter),
    .replay_lane_offset (rp_lane_offset),
    .redirect_request   (redirect_request),
    .redirect_request_pc(redirect_request_pc),
    .dq_valid           (dq_valid),
    .dq_pc              (dq_pc),
    .dq_tag             (dq_tag),
    .dq_lane_slot       (dq_lane_slot),
    .dq_lane_iter       (dq_lane_iter),
    .dq_lane_offset     (dq_lane_offset),
    .pd_redirect_valid  (pd_redirect_valid),
    .pd_redirect_pc     (pd_redirect_pc),
    .loaded             (loaded),
    .ev_bundle          (ev_bundle),
    .ev_replay_bundle   (ev_replay_bundle),
    .ev_exit            (ev_exit)
  );

  // Register file
  logic        cfg_req;
  logic [17:0] cfg_data;
  logic        cfg_no_block;
  logic        cmd_req;
  logic [3:0]  cmd_code;
  logic        cfg_ack;
  logic        cmd_ack;
  logic [31:0] snapshot;

  tekoa_apb_regs u_apb_regs (
    .apb_pclk     (apb_pclk),
    .apb_rst      (apb_rst),
    .scan_en      (scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .rst_n        (rst_n),
    .cfg_req      (cfg_req),
    .cfg_data     (cfg_data),
    .cfg_no_block (cfg_no_block),
    .cmd_req      (cmd_req),
    .cmd_code     (cmd_code),
    .cfg_ack      (cfg_ack),
    .cmd_ack      (cmd_ack),
    .snapshot     (snapshot)
  );

  tekoa_core_regs u_core_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .apb_presetn     (apb_presetn),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_no_block    (cfg_no_block),
    .cmd_req         (cmd_req),
    .cmd_code        (cmd_code),
    .cfg_ack         (cfg_ack),
    .cmd_ack         (cmd_ack),
    .snapshot        (snapshot),
    .lookup_en       (lookup_en),
    .replay_en       (replay_en),
    .train_en        (train_en),
    .conf_threshold  (conf_threshold),
    .min_trip        (min_trip),
    .no_block        (no_block),
    .ev_bundle       (ev_bundle),
    .ev_replay_bundle(ev_replay_bundle),
    .ev_loop         (ev_loop),
    .ev_abandon      (ev_abandon),
    .ev_squash       (ev_squash),
    .ev_exit         (ev_exit),
    .ev_trained      (trained)
  );

endmodule
