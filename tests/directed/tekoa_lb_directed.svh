// Directed testbench body of tekoa_lb, included by a top that sets LANES and instantiates dut

  // Sizes
  localparam int SLOTS = 16;
  localparam int SLOT_W = 46;
  localparam int PC_W = 48;
  localparam int TAGS = 32;
  localparam int WORDS = 512;
  localparam int LOOPS = 32;
  localparam logic [PC_W-1:0] CODE_BASE = 48'h51C0_7A40_0000;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS = 45.0;

  // Slot fields
  localparam int F_VALID = 32;
  localparam int F_BRANCH = 33;
  localparam int F_COND = 34;
  localparam int F_BACKWARD = 35;
  localparam int F_SHORT = 36;
  localparam int F_TAKEN = 43;

  localparam int KIND_PLAIN = 0;
  localparam int KIND_LOOP = 1;
  localparam int KIND_JUMP = 2;

  // Registers
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_CONF_THRESHOLD = 12'h004;
  localparam logic [3:0] CTRL_LOOKUP = 4'b0001;
  localparam logic [3:0] CTRL_REPLAY = 4'b0010;
  localparam logic [3:0] CTRL_TRAIN = 4'b0100;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pd_valid = 1'b0;
  logic pd_ready;
  logic [PC_W-1:0] pd_pc = '0;
  logic [SLOTS*SLOT_W-1:0] pd_slot = '0;
  logic pd_redirect_valid;
  logic [PC_W-1:0] pd_redirect_pc;
  logic dq_valid;
  logic [PC_W-1:0] dq_pc;
  logic [4:0] dq_tag;
  logic [LANES*SLOT_W-1:0] dq_lane_slot;
  logic [LANES*6-1:0] dq_lane_iter;
  logic [LANES*6-1:0] dq_lane_offset;
  logic dq_credit = 1'b0;
  logic be_squash_valid = 1'b0;
  logic [4:0] be_squash_tag = '0;
  logic be_squash_redirect = 1'b0;
  logic be_retire_valid = 1'b0;
  logic [4:0] be_retire_tag = '0;
  logic be_branch_valid = 1'b0;
  logic [PC_W-1:0] be_branch_pc = '0;
  logic [4:0] be_branch_taken_count = '0;
  logic be_branch_exit = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // Run state
  string test_name = "";
  int cycle = 0;
  int error_count = 0;
  int error_limit = 20;
  bit stopping = 1'b0;
  bit verbose = 1'b0;

  function automatic void fail(string message);
    if (stopping) return;
    error_count++;
    if (error_count <= error_limit) $display("BENCH ERROR cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  function automatic void note(string message);
    if (verbose) $display("bench: cycle %0d %s", cycle, message);
  endfunction

  // Clocks
  real core_period_ns = 0.909;

  initial begin : core_clock
    real high;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.909;
    high = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(1.37);
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // ---------------------------------------------------------------------------
  // Program

  int code_kind [WORDS];
  int code_target [WORDS];
  int code_loop [WORDS];
  int cursor = 0;
  int loop_total = 0;
  int loop_start [LOOPS];
  int loop_length [LOOPS];
  int loop_trip [LOOPS];
  string loop_name [LOOPS];

  function automatic int word_of(logic [PC_W-1:0] pc);
    logic [PC_W-1:0] offset;
    offset = pc - CODE_BASE;
    return int'(offset[15:2]);
  endfunction

  function automatic logic [PC_W-1:0] pc_of(int word);
    return CODE_BASE + (PC_W'(word) << 2);
  endfunction

  function automatic void program_clear();
    for (int word = 0; word < WORDS; word++) begin
      code_kind[word] = KIND_PLAIN;
      code_target[word] = 0;
      code_loop[word] = -1;
    end
    cursor = 0;
    loop_total = 0;
  endfunction

  function automatic void emit_plain(int count);
    cursor += count;
  endfunction

  function automatic void align_to_slot(int slot);
    while (cursor % SLOTS != slot) cursor++;
  endfunction

  function automatic void emit_jump(int target);
    code_kind[cursor] = KIND_JUMP;
    code_target[cursor] = target;
    cursor++;
  endfunction

  // A replay bundle is told from a pass-through one by its PC, the loop start, so no loop may
  // start on a fetch block boundary.
  function automatic int emit_loop(string name, int length, int trip);
    int id;
    id = loop_total;
    loop_total++;
    if (cursor % SLOTS == 0) fail($sformatf("program: loop %s starts on a fetch block boundary", name));
    loop_name[id] = name;
    loop_start[id] = cursor;
    loop_length[id] = length;
    loop_trip[id] = trip;
    cursor += length;
    code_kind[cursor - 1] = KIND_LOOP;
    code_loop[cursor - 1] = id;
    return id;
  endfunction

  function automatic logic [PC_W-1:0] branch_pc(int id);
    return pc_of(loop_start[id] + loop_length[id] - 1);
  endfunction

  function automatic int loop_at(logic [PC_W-1:0] pc);
    for (int id = 0; id < loop_total; id++) if (pc_of(loop_start[id]) == pc) return id;
    return -1;
  endfunction

  function automatic logic [SLOT_W-1:0] program_slot(logic [PC_W-1:0] pc);
    logic [SLOT_W-1:0] slot;
    logic [31:0] bits;
    int word;
    int distance;
    word = word_of(pc);
    bits = pc[33:2] ^ 32'h3c6e_f372;
    bits = bits * 32'h9e37_79b1;
    bits = bits ^ (bits >> 13);
    slot = '0;
    slot[31:0] = bits;
    slot[F_VALID] = 1'b1;
    slot[45:44] = bits[5:4];
    case (code_kind[word])
      KIND_LOOP: begin
        slot[F_BRANCH] = 1'b1;
        slot[F_COND] = 1'b1;
        slot[F_BACKWARD] = 1'b1;
        slot[F_SHORT] = 1'b1;
        slot[42:37] = 6'(loop_length[code_loop[word]] - 1);
        slot[F_TAKEN] = 1'b1;
      end
      KIND_JUMP: begin
        distance = word - code_target[word];
        slot[F_BRANCH] = 1'b1;
        slot[F_TAKEN] = 1'b1;
        if (distance > 0) begin
          slot[F_BACKWARD] = 1'b1;
          slot[F_SHORT] = distance <= 63;
          slot[42:37] = 6'(distance);
        end
      end
      default: ;
    endcase
    return slot;
  endfunction

  function automatic logic [PC_W-1:0] predicted_target(logic [PC_W-1:0] pc);
    int word;
    word = word_of(pc);
    if (code_kind[word] == KIND_JUMP) return pc_of(code_target[word]);
    if (code_kind[word] == KIND_LOOP) return pc_of(loop_start[code_loop[word]]);
    return pc + 4;
  endfunction

  // ---------------------------------------------------------------------------
  // Architectural state of the back end

  logic [PC_W-1:0] arch_pc;
  int arch_iter [LOOPS];
  int arch_exec [LOOPS];
  int override_exec [LOOPS];
  int override_trip [LOOPS];

  function automatic void arch_restart(int word);
    arch_pc = pc_of(word);
    for (int id = 0; id < LOOPS; id++) begin
      arch_iter[id] = 0;
      override_exec[id] = -1;
    end
  endfunction

  function automatic int trip_of(int id);
    if (arch_exec[id] == override_exec[id]) return override_trip[id];
    return loop_trip[id];
  endfunction

  // Per tag, valid while the bundle is outstanding
  int outstanding [$];
  int tag_serial [TAGS];
  int tag_arrival [TAGS];
  bit tag_executed [TAGS];
  bit tag_replay [TAGS];
  int tag_loop [TAGS];
  logic [PC_W-1:0] tag_pc [TAGS];
  logic [LANES*SLOT_W-1:0] tag_slots [TAGS];
  logic [LANES*6-1:0] tag_offsets [TAGS];
  logic [LANES*6-1:0] tag_iters [TAGS];
  logic [PC_W-1:0] snap_pc [TAGS];
  int snap_iter [TAGS][LOOPS];
  int snap_exec [TAGS][LOOPS];

  // Loop of the replay bundle that last had each tag on the port, or -1 for a pass-through one.
  // It survives a core reset, as the block's checkpoints do.
  int port_tag_loop [TAGS];
  int arrival_previous_loop = -1;

  // The next pass-through bundle that ends in the back branch of sighting_watch: its tag, the
  // loop of that tag's previous bundle and the loops with replay bundles outstanding before it
  int sighting_watch = -1;
  int sighting_tag = -1;
  int sighting_previous = -1;
  int sighting_live [$];

  function automatic void arch_save(int tag);
    snap_pc[tag] = arch_pc;
    for (int id = 0; id < loop_total; id++) begin
      snap_iter[tag][id] = arch_iter[id];
      snap_exec[tag][id] = arch_exec[id];
    end
  endfunction

  function automatic void arch_restore(int tag);
    arch_pc = snap_pc[tag];
    for (int id = 0; id < loop_total; id++) begin
      arch_iter[id] = snap_iter[tag][id];
      arch_exec[id] = snap_exec[tag][id];
    end
  endfunction

  function automatic int tag_index(int tag);
    foreach (outstanding[index]) if (outstanding[index] == tag) return index;
    return -1;
  endfunction

  // Replays as seen at the port
  bit in_replay = 1'b0;
  int replay_loop = -1;
  int replay_tags [$];
  int loop_replays [LOOPS];
  int loop_first_iter [LOOPS];
  int loop_replay_bundles [LOOPS];
  bit loop_blocked [LOOPS];
  int bundles_since_reset = 0;
  int arrival_serial = 0;
  bit stream_lost = 1'b0;

  function automatic int blocked_total();
    int total;
    total = 0;
    for (int id = 0; id < loop_total; id++) total += int'(loop_blocked[id]);
    return total;
  endfunction

  // Executes the stored lanes of a bundle from the architectural state. Returns the lane of a
  // mispredicted branch, with the correct next PC in arch_pc, or -1. A replay bundle may carry
  // the exit of its loop, its back branch with bit 43 clear.
  function automatic int execute(int tag, output bit exit_seen, output logic [PC_W-1:0] exit_pc,
                                 output int first_iter);
    logic [SLOT_W-1:0] slot;
    logic [SLOT_W-1:0] expected;
    logic [SLOT_W-1:0] difference;
    logic [PC_W-1:0] lane_pc;
    int word;
    int id;
    bit gap;
    bit predicted;
    bit taken;
    exit_seen = 1'b0;
    exit_pc = '0;
    first_iter = -1;
    gap = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot = tag_slots[tag][lane*SLOT_W +: SLOT_W];
      if (!slot[F_VALID]) begin
        gap = 1'b1;
        continue;
      end
      if (tag_replay[tag] && (gap || exit_seen))
        fail($sformatf("replay bundle %0d has a valid lane %0d after an invalid lane or its exit", tag, lane));
      lane_pc = tag_pc[tag] + 4 * PC_W'(tag_offsets[tag][lane*6 +: 6]);
      if (lane_pc != arch_pc) begin
        fail($sformatf("stream: bundle %0d lane %0d holds pc %h, the next instruction is %h", tag, lane, lane_pc,
                       arch_pc));
        stream_lost = 1'b1;
        return -1;
      end
      word = word_of(lane_pc);
      expected = program_slot(lane_pc);
      difference = slot ^ expected;
      if (difference[SLOT_W-1:0] != '0 && !(difference == (SLOT_W'(1) << F_TAKEN) && tag_replay[tag] &&
                                            code_kind[word] == KIND_LOOP && !slot[F_TAKEN])) begin
        fail($sformatf("stream: bundle %0d lane %0d at pc %h carries slot %h, the program has %h", tag, lane,
                       lane_pc, slot, expected));
        stream_lost = 1'b1;
        return -1;
      end
      if (tag_replay[tag]) begin
        id = tag_loop[tag];
        if (word < loop_start[id] || word >= loop_start[id] + loop_length[id]) begin
          fail($sformatf("stream: replay bundle %0d lane %0d at pc %h is outside its loop", tag, lane, lane_pc));
          stream_lost = 1'b1;
          return -1;
        end
        if (first_iter < 0) first_iter = arch_iter[id];
        if (tag_iters[tag][lane*6 +: 6] != 6'(arch_iter[id]))
          fail($sformatf("replay bundle %0d lane %0d at pc %h has iteration tag %0d, the iteration is %0d", tag, lane,
                         lane_pc, tag_iters[tag][lane*6 +: 6], arch_iter[id]));
        if (code_kind[word] == KIND_LOOP && !slot[F_TAKEN]) begin
          exit_seen = 1'b1;
          exit_pc = lane_pc;
        end
      end else if (tag_iters[tag][lane*6 +: 6] != 6'd0) begin
        fail($sformatf("pass-through bundle %0d lane %0d has iteration tag %0d", tag, lane, tag_iters[tag][lane*6 +: 6]));
      end

      // step
      predicted = slot[F_BRANCH] && slot[F_TAKEN];
      taken = 1'b0;
      case (code_kind[word])
        KIND_LOOP: begin
          id = code_loop[word];
          if (arch_iter[id] + 1 < trip_of(id)) begin
            taken = 1'b1;
            arch_iter[id]++;
            arch_pc = pc_of(loop_start[id]);
          end else begin
            arch_iter[id] = 0;
            arch_exec[id]++;
            arch_pc = lane_pc + 4;
          end
        end
        KIND_JUMP: begin
          taken = 1'b1;
          arch_pc = pc_of(code_target[word]);
        end
        default: arch_pc = lane_pc + 4;
      endcase
      if (predicted != taken) return lane;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Front end

  bit fetch_enable = 1'b0;
  logic [PC_W-1:0] fetch_pc;
  bit offer_pending = 1'b0;
  logic [PC_W-1:0] offer_block;
  logic [SLOTS*SLOT_W-1:0] offer_slots;
  logic [PC_W-1:0] offer_next;

  function automatic void build_offer();
    int first;
    bit stopped;
    logic [PC_W-1:0] pc;
    logic [SLOT_W-1:0] slot;
    offer_block = {fetch_pc[PC_W-1:6], 6'b0};
    offer_next = offer_block + 64;
    first = int'(fetch_pc[5:2]);
    stopped = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      pc = offer_block + 4 * i;
      if (i < first || stopped) begin
        offer_slots[i*SLOT_W +: SLOT_W] = '0;
      end else begin
        slot = program_slot(pc);
        offer_slots[i*SLOT_W +: SLOT_W] = slot;
        if (slot[F_TAKEN]) begin
          stopped = 1'b1;
          offer_next = predicted_target(pc);
        end
      end
    end
    offer_pending = 1'b1;
  endfunction

  function automatic void fetch_redirect(logic [PC_W-1:0] pc);
    fetch_pc = pc;
    offer_pending = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Decode queue and back end

  int next_tag = 0;
  bit model_reset = 1'b1;

  // Squash driven in this cycle, which the block samples at the next edge
  bit drove_squash = 1'b0;
  int drove_squash_tag = 0;
  int drove_squash_lane = -1;
  bit drove_pd_valid = 1'b0;

  // Mispredicted branch found by execution
  bit mispredict_pending = 1'b0;
  int mispredict_tag = 0;
  int mispredict_fire = 0;

  // Redirecting squash asked for by a run: the loop branch in the lane exits
  bit request_pending = 1'b0;
  int request_tag = 0;
  int request_lane = 0;

  // Retirement control of the runs
  bit retire_hold = 1'b0;
  int retire_limit_serial = 32'h7fff_ffff;
  int limit_after_exit_of = -1;
  int hold_on_replay_of = -1;
  localparam int RETIRE_AGE = 3;

  // Training records
  logic [PC_W-1:0] record_pc [$];
  int record_count [$];
  bit record_exit [$];
  int record_ready = 0;

  function automatic void model_clear();
    outstanding.delete();
    next_tag = 0;
    drove_squash = 1'b0;
    drove_pd_valid = 1'b0;
    mispredict_pending = 1'b0;
    request_pending = 1'b0;
    in_replay = 1'b0;
    replay_loop = -1;
    offer_pending = 1'b0;
    record_pc.delete();
    record_count.delete();
    record_exit.delete();
    bundles_since_reset = 0;
  endfunction

  // Arrival of a bundle on the dq_ ports
  function automatic void bundle_arrives();
    int tag;
    int serial;
    int lane;
    bit replay;
    bit exit_seen;
    logic [PC_W-1:0] exit_pc;
    int first_iter;
    int id;
    serial = arrival_serial;
    arrival_serial++;
    bundles_since_reset++;
    tag = int'(dq_tag);
    replay = dq_pc[5:0] != 6'd0;
    id = replay ? loop_at(dq_pc) : -1;
    arrival_previous_loop = port_tag_loop[tag];
    port_tag_loop[tag] = id;
    if (replay && id < 0) begin
      fail($sformatf("stream: bundle at pc %h is neither a fetch block nor a loop start", dq_pc));
      stream_lost = 1'b1;
      return;
    end

    // the decode queue flushes the bundle on the port in the squash cycle
    if (drove_squash) return;

    if (tag != next_tag) fail($sformatf("bundle has tag %0d, the next tag is %0d", tag, next_tag));
    next_tag = (tag + 1) % TAGS;
    if (outstanding.size() >= TAGS) fail("bundle sent while 32 bundles were outstanding");
    outstanding.push_back(tag);
    tag_serial[tag] = serial;
    tag_arrival[tag] = cycle;
    tag_replay[tag] = replay;
    tag_loop[tag] = id;
    tag_pc[tag] = dq_pc;
    tag_slots[tag] = dq_lane_slot;
    tag_offsets[tag] = dq_lane_offset;
    tag_iters[tag] = dq_lane_iter;
    tag_executed[tag] = 1'b0;

    if (!replay && sighting_watch >= 0) begin
      int last_word;
      last_word = -1;
      for (int j = 0; j < LANES; j++)
        if (dq_lane_slot[j*SLOT_W + F_VALID]) last_word = word_of(dq_pc + 4 * PC_W'(dq_lane_offset[j*6 +: 6]));
      if (last_word == loop_start[sighting_watch] + loop_length[sighting_watch] - 1) begin
        sighting_tag = tag;
        sighting_previous = arrival_previous_loop;
        sighting_live.delete();
        foreach (outstanding[index]) begin
          int other;
          bit known;
          other = outstanding[index];
          known = 1'b0;
          foreach (sighting_live[seen]) if (sighting_live[seen] == tag_loop[other]) known = 1'b1;
          if (other != tag && tag_replay[other] && !known) sighting_live.push_back(tag_loop[other]);
        end
        sighting_watch = -1;
      end
    end

    // younger than a mispredicted branch, so its squash discards it
    if (mispredict_pending) return;

    arch_save(tag);
    lane = execute(tag, exit_seen, exit_pc, first_iter);
    tag_executed[tag] = 1'b1;
    if (stream_lost) return;

    if (replay) begin
      if (!(in_replay && replay_loop == id)) begin
        loop_replays[id]++;
        loop_first_iter[id] = first_iter;
        replay_tags.delete();
        note($sformatf("replay of %s starts with iteration %0d (tag %0d)", loop_name[id], first_iter, tag));
        if (hold_on_replay_of == id) begin
          retire_hold = 1'b1;
          hold_on_replay_of = -1;
        end
        if (loop_blocked[id])
          fail($sformatf("blocked loop %s at %h replayed before the trainer wrote its entry, with %0d loops held since their redirecting squashes and no ninth one",
                         loop_name[id], branch_pc(id), blocked_total()));
      end
      replay_tags.push_back(tag);
      loop_replay_bundles[id] = replay_tags.size();
      in_replay = !exit_seen && lane < 0;
      replay_loop = id;
      if (exit_seen) begin
        if (limit_after_exit_of == id) begin
          retire_limit_serial = serial;
          limit_after_exit_of = -1;
        end
      end
    end else begin
      in_replay = 1'b0;
    end

    if (lane >= 0) begin
      mispredict_pending = 1'b1;
      mispredict_tag = tag;
      mispredict_fire = cycle + 2;
    end
  endfunction

  // A redirecting squash that the block samples at this edge. The branch in the named lane is
  // taken as mispredicted: a run's squash of a replay bundle makes that loop branch exit.
  function automatic void squash_takes_effect();
    int tag;
    int index;
    int id;
    int lane;
    int branches;
    bit exit_seen;
    logic [PC_W-1:0] exit_pc;
    int first_iter;
    tag = drove_squash_tag;
    index = tag_index(tag);
    if (index < 0) begin
      fail($sformatf("bench squashed bundle %0d, which is not outstanding", tag));
      return;
    end
    while (outstanding.size() > index + 1) void'(outstanding.pop_back());
    next_tag = (tag + 1) % TAGS;
    mispredict_pending = 1'b0;
    in_replay = 1'b0;
    arch_restore(tag);
    if (drove_squash_lane >= 0) begin
      id = tag_loop[tag];
      branches = 0;
      for (int j = 0; j < drove_squash_lane; j++)
        if (tag_slots[tag][j*SLOT_W + F_VALID] && word_of(tag_pc[tag] + 4 * PC_W'(tag_offsets[tag][j*6 +: 6])) ==
            loop_start[id] + loop_length[id] - 1)
          branches++;
      override_exec[id] = arch_exec[id];
      override_trip[id] = arch_iter[id] + branches + 1;
    end
    lane = execute(tag, exit_seen, exit_pc, first_iter);
    if (lane < 0 || (drove_squash_lane >= 0 && lane != drove_squash_lane))
      fail($sformatf("bench: the squash of bundle %0d found its mispredicted branch in lane %0d", tag, lane));
    if (tag_replay[tag]) loop_blocked[tag_loop[tag]] = 1'b1;
    fetch_redirect(arch_pc);
    note($sformatf("redirecting squash of %s bundle %0d to %h", tag_replay[tag] ? "replay" : "pass-through", tag,
                   arch_pc));
  endfunction

  // ---------------------------------------------------------------------------
  // Per-edge model of predecode, the decode queue and the back end

  logic pd_valid_next = 1'b0;
  logic [PC_W-1:0] pd_pc_next = '0;
  logic [SLOTS*SLOT_W-1:0] pd_slot_next = '0;
  logic dq_credit_next = 1'b0;
  logic be_squash_valid_next = 1'b0;
  logic [4:0] be_squash_tag_next = '0;
  logic be_squash_redirect_next = 1'b0;
  logic be_retire_valid_next = 1'b0;
  logic [4:0] be_retire_tag_next = '0;
  logic be_branch_valid_next = 1'b0;
  logic [PC_W-1:0] be_branch_pc_next = '0;
  logic [4:0] be_branch_taken_count_next = '0;
  logic be_branch_exit_next = 1'b0;

  always @(negedge clk) begin
    pd_valid <= pd_valid_next;
    pd_pc <= pd_pc_next;
    pd_slot <= pd_slot_next;
    dq_credit <= dq_credit_next;
    be_squash_valid <= be_squash_valid_next;
    be_squash_tag <= be_squash_tag_next;
    be_squash_redirect <= be_squash_redirect_next;
    be_retire_valid <= be_retire_valid_next;
    be_retire_tag <= be_retire_tag_next;
    be_branch_valid <= be_branch_valid_next;
    be_branch_pc <= be_branch_pc_next;
    be_branch_taken_count <= be_branch_taken_count_next;
    be_branch_exit <= be_branch_exit_next;
  end

  always @(posedge clk) begin : edge_model
    int retiring;
    bit squash_now;
    bit exit_on_port;
    logic [PC_W-1:0] exit_branch;
    cycle++;
    if (model_reset) begin
      pd_valid_next = 1'b0;
      dq_credit_next = 1'b0;
      be_squash_valid_next = 1'b0;
      be_retire_valid_next = 1'b0;
      be_branch_valid_next = 1'b0;
      drove_squash = 1'b0;
      drove_pd_valid = 1'b0;
    end else if (!stream_lost) begin
      // predecode handshake
      if (drove_pd_valid && pd_ready === 1'b1) begin
        fetch_pc = offer_next;
        offer_pending = 1'b0;
      end

      // decode queue, which returns every credit at once
      if (dq_valid === 1'b1) bundle_arrives();
      dq_credit_next = dq_valid === 1'b1;

      // exit redirect, in the cycle of the replay bundle that holds the exit, unless a redirecting
      // squash in the same cycle overrides it
      exit_on_port = 1'b0;
      if (dq_valid === 1'b1 && dq_pc[5:0] != 6'd0)
        for (int lane = 0; lane < LANES; lane++) begin
          logic [SLOT_W-1:0] slot;
          slot = dq_lane_slot[lane*SLOT_W +: SLOT_W];
          if (slot[F_VALID] && slot[F_BRANCH] && slot[F_COND] && slot[F_BACKWARD] && slot[F_SHORT] && !slot[F_TAKEN]) begin
            exit_on_port = 1'b1;
            exit_branch = dq_pc + 4 * PC_W'(dq_lane_offset[lane*6 +: 6]);
          end
        end
      if (!drove_squash) begin
        if (pd_redirect_valid === 1'b1 && !exit_on_port)
          fail($sformatf("pd_redirect_valid to %h without an exit bundle on the port", pd_redirect_pc));
        else if (exit_on_port && pd_redirect_valid !== 1'b1)
          fail($sformatf("exit bundle at %h without pd_redirect_valid", dq_pc));
        else if (exit_on_port && pd_redirect_pc != exit_branch + 4)
          fail($sformatf("exit redirect to %h, the back branch is at %h", pd_redirect_pc, exit_branch));
        if (pd_redirect_valid === 1'b1) fetch_redirect(pd_redirect_pc);
      end
      if (drove_squash) squash_takes_effect();

      // squash
      squash_now = 1'b0;
      if (request_pending) begin
        int index;
        index = tag_index(request_tag);
        request_pending = 1'b0;
        if (index < 0 || !tag_executed[request_tag] || !tag_replay[request_tag] ||
            (mispredict_pending && mispredict_tag == request_tag)) begin
          fail($sformatf("bench: bundle %0d cannot take the squash asked for, it is not an outstanding replay bundle",
                         request_tag));
        end else begin
          squash_now = 1'b1;
          drove_squash_tag = request_tag;
          drove_squash_lane = request_lane;
        end
      end else if (mispredict_pending && cycle >= mispredict_fire) begin
        squash_now = 1'b1;
        drove_squash_tag = mispredict_tag;
        drove_squash_lane = -1;
      end
      drove_squash = squash_now;
      be_squash_valid_next = squash_now;
      be_squash_tag_next = 5'(drove_squash_tag);
      be_squash_redirect_next = squash_now;

      // retirement, never beside a squash or ahead of a mispredicted branch
      retiring = 0;
      if (!retire_hold && !mispredict_pending && !squash_now) begin
        while (retiring < outstanding.size() && tag_executed[outstanding[retiring]] &&
               cycle - tag_arrival[outstanding[retiring]] >= RETIRE_AGE &&
               tag_serial[outstanding[retiring]] <= retire_limit_serial)
          retiring++;
      end
      be_retire_valid_next = retiring > 0;
      if (retiring > 0) be_retire_tag_next = 5'(outstanding[retiring - 1]);
      repeat (retiring) void'(outstanding.pop_front());

      // training records, spaced so that the trainer is free for each exit
      be_branch_valid_next = 1'b0;
      if (record_pc.size() > 0 && cycle >= record_ready) begin
        be_branch_valid_next = 1'b1;
        be_branch_pc_next = record_pc.pop_front();
        be_branch_taken_count_next = 5'(record_count.pop_front());
        be_branch_exit_next = record_exit.pop_front();
        if (be_branch_exit_next) begin
          record_ready = cycle + 24;
          if (code_kind[word_of(be_branch_pc_next)] == KIND_LOOP)
            loop_blocked[code_loop[word_of(be_branch_pc_next)]] = 1'b0;
        end
      end

      // predecode offer
      drove_pd_valid = 1'b0;
      if (fetch_enable) begin
        if (!offer_pending) build_offer();
        drove_pd_valid = 1'b1;
      end
      pd_valid_next = drove_pd_valid;
      pd_pc_next = offer_block;
      pd_slot_next = offer_slots;
    end
  end

  // ---------------------------------------------------------------------------
  // APB and resets

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waits;
    waits = 0;
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB write to %h never completed", address));
        break;
      end
    end
    if (apb_pslverr !== 1'b0) fail($sformatf("APB write of %h to %h ended with apb_pslverr", data, address));
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic power_on(input logic [3:0] ctrl, input logic [2:0] threshold);
    for (int tag = 0; tag < TAGS; tag++) port_tag_loop[tag] = -1;
    for (int id = 0; id < LOOPS; id++) begin
      arch_exec[id] = 0;
      loop_replays[id] = 0;
      loop_first_iter[id] = -1;
      loop_blocked[id] = 1'b0;
    end
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_NS);
    apb_presetn = 1'b1;
    #(1.3);
    rst_n = 1'b1;
    clocks(8);
    model_clear();
    model_reset = 1'b0;
    apb_write(REG_CONF_THRESHOLD, 32'(threshold));
    apb_write(REG_CTRL, 32'(ctrl));
    // predictor sweep
    clocks(300);
  endtask

  // Core reset alone. The bench ignores the block from rst_n falling until pd_ready is high again.
  task automatic core_reset(input logic [3:0] ctrl);
    int waited;
    model_reset = 1'b1;
    fetch_enable = 1'b0;
    #(core_period_ns * 0.3);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    for (waited = 0; waited < 12 && pd_ready !== 1'b1; waited++) @(negedge clk);
    if (pd_ready !== 1'b1) fail("pd_ready not high within 12 cycles of the core reset");
    model_clear();
    model_reset = 1'b0;
    apb_write(REG_CTRL, 32'(ctrl));
    clocks(300);
  endtask

  // ---------------------------------------------------------------------------
  // Run helpers

  // Exit records of one execution each, trip count trip, sent while the front end is idle so that
  // no lookup holds the trainer off
  task automatic train(input int id, input int trip, input int times);
    int left;
    for (int time_index = 0; time_index < times; time_index++) begin
      left = trip - 1;
      while (left > 16) begin
        record_pc.push_back(branch_pc(id));
        record_count.push_back(16);
        record_exit.push_back(1'b0);
        left -= 16;
      end
      record_pc.push_back(branch_pc(id));
      record_count.push_back(left);
      record_exit.push_back(1'b1);
    end
    while (record_pc.size() > 0) @(negedge clk);
    clocks(30);
  endtask

  task automatic wait_idle(input string what);
    int waited;
    for (waited = 0; waited < 4000 && (outstanding.size() > 0 || in_replay || mispredict_pending || dq_valid === 1'b1);
         waited++)
      @(negedge clk);
    if (waited >= 4000) fail($sformatf("%s: the block did not go idle within 4000 cycles", what));
    clocks(8);
  endtask

  task automatic pause_fetch(input string what);
    fetch_enable = 1'b0;
    clocks(20);
    wait_idle(what);
  endtask

  task automatic wait_replays(input int id, input int count, input int limit, input string what);
    int waited;
    for (waited = 0; waited < limit && loop_replays[id] < count && !stream_lost; waited++) @(negedge clk);
    if (loop_replays[id] < count)
      fail($sformatf("%s: %s replayed %0d times within %0d cycles, %0d wanted", what, loop_name[id], loop_replays[id],
                     limit, count));
  endtask

  task automatic wait_execution(input int id, input int execution, input int limit, input string what);
    int waited;
    for (waited = 0; waited < limit && arch_exec[id] < execution && !stream_lost; waited++) @(negedge clk);
    if (arch_exec[id] < execution)
      fail($sformatf("%s: %s did not reach execution %0d within %0d cycles", what, loop_name[id], execution, limit));
  endtask

  task automatic wait_replay_bundles(input int count, input int limit, input string what);
    int waited;
    for (waited = 0; waited < limit && replay_tags.size() < count && !stream_lost; waited++) @(negedge clk);
    if (replay_tags.size() < count)
      fail($sformatf("%s: %0d replay bundles in %0d cycles, %0d wanted", what, replay_tags.size(), limit, count));
  endtask

  // Redirecting squash of an outstanding replay bundle, whose loop branch in lane exits
  task automatic squash_replay_bundle(input int tag, input int lane);
    request_tag = tag;
    request_lane = lane;
    request_pending = 1'b1;
    @(negedge clk);
    if (request_pending) fail($sformatf("bench: the squash of bundle %0d was not sent", tag));
  endtask

  task automatic expect_replays(input int id, input int count, input int first_iter, input string what);
    if (loop_replays[id] != count)
      fail($sformatf("%s: %s replayed %0d times, %0d expected", what, loop_name[id], loop_replays[id], count));
    else if (first_iter >= 0 && loop_first_iter[id] != first_iter)
      fail($sformatf("%s: the replay of %s started with iteration %0d, %0d expected", what, loop_name[id],
                     loop_first_iter[id], first_iter));
  endtask

  task automatic finish_run(input bit coverage_met);
    fetch_enable = 1'b0;
    clocks(40);
    wait_idle("end of run");
    if (!coverage_met) fail("the run did not reach the cases it is meant to cover");
    $display("FIGURE cycles %0d", cycle);
    stopping = 1'b1;
    if (error_count > 0) $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else $display("BENCH PASS");
    $finish;
  endtask

  initial begin : watchdog
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 200;
    #(1000.0 * limit_us);
    fail("watchdog expired");
    stopping = 1'b1;
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  always @(posedge clk) if (stream_lost && !stopping) begin
    stopping = 1'b1;
    $display("BENCH FAIL %s: %0d errors, the stream was lost", test_name, error_count);
    $finish;
  end
