// Testbench body of tekoa_lb, included by a top that sets LANES and instantiates dut

  // Sizes
  localparam int SLOTS = 16;
  localparam int SLOT_W = 46;
  localparam int PC_W = 48;
  localparam int TAGS = 32;
  localparam int DQ_CREDITS = 8;
  localparam int CODE_WORDS = 16384;
  localparam int MAX_LOOPS = 128;
  localparam int MAX_TRIPS = 8;
  localparam int COUNTERS = 7;
  localparam logic [PC_W-1:0] CODE_BASE = 48'h3C5A_0804_0000;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 40.0;

  // Slot fields
  localparam int F_VALID = 32;
  localparam int F_BRANCH = 33;
  localparam int F_COND = 34;
  localparam int F_BACKWARD = 35;
  localparam int F_SHORT = 36;
  localparam int F_TAKEN = 43;

  // Instruction kinds of the program
  localparam int KIND_PLAIN = 0;
  localparam int KIND_FORWARD = 1;
  localparam int KIND_JUMP = 2;
  localparam int KIND_LOOP = 3;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_CONF_THRESHOLD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COUNT_CLEAR = 12'h00C;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h010;
  localparam logic [11:0] REG_MIN_TRIP = 12'h030;
  localparam int CNT_BUNDLES = 0;
  localparam int CNT_REPLAY_BUNDLES = 1;
  localparam int CNT_LOOPS = 2;
  localparam int CNT_ABANDONED = 3;
  localparam int CNT_SQUASHES = 4;
  localparam int CNT_EXITS = 5;
  localparam int CNT_TRAINED = 6;
  localparam logic [2:0] CTRL_LOOKUP = 3'b001;
  localparam logic [2:0] CTRL_REPLAY = 3'b010;
  localparam logic [2:0] CTRL_TRAIN = 3'b100;
  localparam logic [2:0] CTRL_ALL = 3'b111;
  localparam logic [3:0] CTRL_NO_BLOCK = 4'b1000;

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

  // Run selection
  string test_name = "passthrough";
  int seed = 1;
  int cycle = 0;
  int error_count = 0;
  bit stopping = 1'b0;
  int error_limit = 12;
  bit arch_lost = 1'b0;
  bit verbose = 1'b0;
  bit run_finished = 1'b0;

  // Random numbers, the same in every simulator
  int unsigned random_state = 32'h1bad_5eed;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Failures
  function automatic void fail(string message);
    if (stopping || arch_lost) return;
    error_count++;
    if (error_count <= error_limit) $display("BENCH ERROR cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  // Clocks
  // The core clock's period comes from +period_ns, which sign-off sets to the design's clock. Every
  // core-cycle figure that stands for a time is derived from it through core_cycles.
  real core_period_ns = 0.909;

  function automatic int core_cycles(real ns);
    return int'(ns / core_period_ns);
  endfunction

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
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    #(0.137 * (phase_seed % 73));
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // ---------------------------------------------------------------------------
  // Program

  int code_kind [CODE_WORDS];
  int code_target [CODE_WORDS];
  int code_loop [CODE_WORDS];
  int code_body [CODE_WORDS];
  int loop_total = 0;
  int loop_start [MAX_LOOPS];
  int loop_length [MAX_LOOPS];
  int loop_trips [MAX_LOOPS][MAX_TRIPS];
  int loop_trip_total [MAX_LOOPS];
  int cursor = 0;
  int forward_branch_rate = 9;
  int predictor_load [256];
  int trip_change_exec [MAX_LOOPS];
  int trip_change_value [MAX_LOOPS];

  function automatic int word_of(logic [PC_W-1:0] pc);
    logic [PC_W-1:0] offset;
    offset = pc - CODE_BASE;
    return int'(offset[15:2]);
  endfunction

  function automatic logic [PC_W-1:0] pc_of(int word);
    return CODE_BASE + (PC_W'(word) << 2);
  endfunction

  function automatic logic [31:0] instruction_word(logic [PC_W-1:0] pc);
    logic [31:0] value;
    value = pc[33:2] ^ 32'h6b8b_4567;
    value = value * 32'h9e37_79b1;
    return value ^ (value >> 15);
  endfunction

  function automatic void program_clear();
    for (int word = 0; word < CODE_WORDS; word++) begin
      code_kind[word] = KIND_PLAIN;
      code_target[word] = 0;
      code_loop[word] = -1;
      code_body[word] = -1;
    end
    for (int set = 0; set < 256; set++) predictor_load[set] = 0;
    for (int id = 0; id < MAX_LOOPS; id++) trip_change_exec[id] = -1;
    loop_total = 0;
    cursor = 0;
  endfunction

  // Moves the next loop on by whole fetch blocks while its back branch would share a predictor set with four
  // others, so that no trained loop is evicted by the replacement rule
  function automatic void spread_loop(int length);
    while (predictor_load[(cursor + length - 1) % 256] >= 4) emit_code(SLOTS);
  endfunction

  // Pads with straight code until a loop of this length would end in the given predictor set
  function automatic void align_to_set(int length, int set);
    while ((cursor + length - 1) % 256 != set) emit_code(1);
  endfunction

  // Straight code, with an occasional forward branch that is never taken
  function automatic void emit_code(int count);
    for (int i = 0; i < count; i++) begin
      if (forward_branch_rate > 0 && random_below(forward_branch_rate) == 0) begin
        code_kind[cursor] = KIND_FORWARD;
        code_target[cursor] = cursor + 2;
      end
      cursor++;
    end
  endfunction

  function automatic void align_to_slot(int slot);
    while (cursor % SLOTS != slot) emit_code(1);
  endfunction

  function automatic void emit_jump(int target);
    code_kind[cursor] = KIND_JUMP;
    code_target[cursor] = target;
    cursor++;
  endfunction

  // A loop of length instructions ending in its back branch; short loops are replay candidates
  function automatic int emit_loop(int length, int trip);
    int id;
    id = loop_total;
    loop_total++;
    loop_start[id] = cursor;
    loop_length[id] = length;
    loop_trips[id][0] = trip;
    loop_trip_total[id] = 1;
    for (int i = 0; i < length - 1; i++) begin
      if (length <= 64) code_body[cursor + i] = id;
      if (forward_branch_rate > 0 && random_below(forward_branch_rate + 2) == 0) begin
        code_kind[cursor + i] = KIND_FORWARD;
        code_target[cursor + i] = cursor + i + 2;
      end
    end
    if (length <= 64) code_body[cursor + length - 1] = id;
    predictor_load[(cursor + length - 1) % 256]++;
    code_kind[cursor + length - 1] = KIND_LOOP;
    code_loop[cursor + length - 1] = id;
    cursor += length;
    return id;
  endfunction

  // A loop whose body holds a taken jump, so it is never straight-line
  function automatic int emit_jumping_loop(int length, int trip, int jump_at);
    int id;
    id = emit_loop(length, trip);
    code_kind[loop_start[id] + jump_at] = KIND_JUMP;
    code_target[loop_start[id] + jump_at] = loop_start[id] + jump_at + 2;
    return id;
  endfunction

  // Closes an outer loop over [start, cursor]; it is longer than 64 instructions, so never short
  function automatic int emit_outer_loop(int start, int trip);
    int id;
    while (cursor - start < 70) emit_code(1);
    id = loop_total;
    loop_total++;
    loop_start[id] = start;
    loop_length[id] = cursor - start + 1;
    loop_trips[id][0] = trip;
    loop_trip_total[id] = 1;
    code_kind[cursor] = KIND_LOOP;
    code_loop[cursor] = id;
    predictor_load[cursor % 256]++;
    cursor++;
    return id;
  endfunction

  function automatic void add_trip(int id, int trip);
    loop_trips[id][loop_trip_total[id]] = trip;
    loop_trip_total[id]++;
  endfunction

  function automatic int trip_of(int id, int execution);
    if (execution == trip_change_exec[id]) return trip_change_value[id];
    return loop_trips[id][execution % loop_trip_total[id]];
  endfunction

  // Gives one future execution of a loop another trip count
  function automatic void change_trip(int id, int execution, int trip);
    trip_change_exec[id] = execution;
    trip_change_value[id] = trip;
  endfunction

  // The same trip count in this execution and the three before it
  function automatic bit trip_settled(int id, int execution);
    if (execution < 3) return 1'b0;
    for (int back = 1; back <= 3; back++)
      if (trip_of(id, execution - back) != trip_of(id, execution)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [SLOT_W-1:0] program_slot(logic [PC_W-1:0] pc);
    logic [SLOT_W-1:0] slot;
    logic [31:0] bits;
    int word;
    int distance;
    word = word_of(pc);
    bits = instruction_word(pc);
    slot = '0;
    slot[31:0] = bits;
    slot[F_VALID] = 1'b1;
    slot[45:44] = bits[9:8];
    case (code_kind[word])
      KIND_FORWARD: begin
        slot[F_BRANCH] = 1'b1;
        slot[F_COND] = 1'b1;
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
      KIND_LOOP: begin
        slot[F_BRANCH] = 1'b1;
        slot[F_COND] = 1'b1;
        slot[F_BACKWARD] = 1'b1;
        slot[F_SHORT] = loop_length[code_loop[word]] <= 64;
        slot[42:37] = 6'(loop_length[code_loop[word]] - 1);
        slot[F_TAKEN] = 1'b1;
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
  int arch_iter [MAX_LOOPS];
  int arch_exec [MAX_LOOPS];
  longint executed_instructions = 0;
  int loop_replays [MAX_LOOPS];
  int loop_resident [MAX_LOOPS];
  int loop_forced [MAX_LOOPS][64];
  int loop_squashed_exec [MAX_LOOPS];
  bit loop_blocked [MAX_LOOPS];
  int replay_floor [MAX_LOOPS];
  int replay_due_from [MAX_LOOPS];
  int loop_replay_exec [MAX_LOOPS];
  int loop_first_iter [MAX_LOOPS];
  int loop_start_floor [MAX_LOOPS];
  int iter_base [MAX_LOOPS];
  int last_progress_cycle = 0;

  // MIN_TRIP as the APB side holds it, which the core also holds once a transfer has settled. A lookup
  // may still have used a lower floor until floor_low_until: during a transfer, for a few cycles after
  // it (a replay reaches the port after its lookup), and from a core reset until the resend.
  localparam int FLOOR_SETTLE = 64;
  int apb_min_trip = 0;
  int floor_low = 0;
  int floor_low_until = -1;

  function automatic int floor_bound();
    if (cycle <= floor_low_until && floor_low < apb_min_trip) return floor_low;
    return apb_min_trip;
  endfunction

  function automatic void floor_open(int value);
    floor_low = floor_bound() < value ? floor_bound() : value;
    floor_low_until = 32'h7fff_ffff;
  endfunction

  function automatic void floor_close(int settle);
    floor_low_until = cycle + settle;
  endfunction

  // Lookup blocks that the design holds, as far as the bench can tell. A block that replaces a held
  // one releases a loop that the bench cannot name, so it stays counted until that loop replays.
  localparam int BLOCK_ENTRIES = 8;
  int block_held [$];
  int held_since [MAX_LOOPS];
  int block_replacements = 0;
  int release_credits = 0;
  int cover_blocks = 0;
  int cover_block_releases = 0;
  int cover_block_retrained = 0;

  // CTRL.NO_BLOCK as the core holds it. Once settled it is the APB side's bit; while a CTRL write is
  // under way, through a core reset and until no_block_until after either reset or a write, the core
  // may hold any value in no_block_window. A block taken in a NO_BLOCK case carries its name.
  localparam int NO_BLOCK_SETTLE = 2;
  bit [1:0] no_block_window = 2'b01;
  bit no_block_writing = 1'b0;
  bit no_block_core_reset = 1'b0;
  int no_block_until = -1;
  string no_block_case = "";
  string block_note [MAX_LOOPS];
  int no_block_cases = 0;
  int no_block_kept = 0;

  // The first redirecting squash of a replay bundle of squash_watch_loop, what the bench knew then, and
  // whether the loop replayed after it
  int squash_watch_loop = -1;
  bit squash_watch_seen = 1'b0;
  int squash_watch_core = 0;
  bit squash_watch_apb = 1'b1;
  bit squash_watch_restarted = 1'b0;

  // A loop whose held block must keep it from replaying while NO_BLOCK is set
  int held_watch_loop = -1;

  // Per bundle tag, valid while the bundle is outstanding
  int bundle_serial [TAGS];
  bit bundle_executed [TAGS];
  bit bundle_replay [TAGS];
  bit bundle_exit [TAGS];
  bit bundle_first_replay [TAGS];
  int bundle_loop [TAGS];
  int bundle_arrival [TAGS];
  logic [PC_W-1:0] snap_pc [TAGS];
  int snap_iter [TAGS][MAX_LOOPS];
  int snap_exec [TAGS][MAX_LOOPS];
  int snap_base [TAGS][MAX_LOOPS];
  int bundle_branches [TAGS];
  int bundle_forced_loop [TAGS];
  int bundle_forced_exec [TAGS];
  logic [PC_W-1:0] bundle_branch_pc [TAGS][LANES];
  bit bundle_branch_taken [TAGS][LANES];

  function automatic void arch_reset();
    arch_pc = pc_of(0);
    for (int id = 0; id < MAX_LOOPS; id++) begin
      arch_iter[id] = 0;
      arch_exec[id] = 0;
      loop_replays[id] = 0;
      loop_resident[id] = 0;
      loop_squashed_exec[id] = -1;
      loop_blocked[id] = 1'b0;
      replay_floor[id] = 0;
      replay_due_from[id] = 32'h7fff_ffff;
      loop_replay_exec[id] = -1;
      loop_first_iter[id] = -1;
      loop_start_floor[id] = 0;
      iter_base[id] = 0;
      block_note[id] = "";
      for (int execution = 0; execution < 64; execution++) loop_forced[id][execution] = 0;
    end
    blocks_clear();
  endfunction

  function automatic void blocks_clear();
    block_held.delete();
    release_credits = 0;
    for (int id = 0; id < MAX_LOOPS; id++) loop_blocked[id] = 1'b0;
  endfunction

  function automatic int held_index(int id);
    foreach (block_held[index]) if (block_held[index] == id) return index;
    return -1;
  endfunction

  // Redirecting squash of a replay bundle of the loop
  function automatic void block_loop(int id);
    if (loop_blocked[id]) return;
    loop_blocked[id] = 1'b1;
    cover_blocks++;
    held_since[id] = -BLOCK_ENTRIES;
    if (block_held.size() - release_credits >= BLOCK_ENTRIES) begin
      block_replacements++;
      release_credits++;
      held_since[id] = block_replacements;
    end
    block_held.push_back(id);
  endfunction

  // A held loop replayed, so a replacement released it. Places are taken in turn, so the loop that
  // took a place in replacement r can be released no sooner than replacement r + 8.
  function automatic bit block_release(int id);
    int index;
    int replacement;
    index = held_index(id);
    if (index < 0 || release_credits == 0) return 1'b0;
    replacement = block_replacements - release_credits + 1;
    if (release_credits == 1 && held_since[id] > replacement - BLOCK_ENTRIES)
      fail($sformatf("replacement %0d released the loop at %h, which took its place in replacement %0d",
                     replacement, pc_of(loop_start[id]), held_since[id]));
    block_held.delete(index);
    release_credits--;
    loop_blocked[id] = 1'b0;
    cover_block_releases++;
    if (verbose) $display("bench: cycle %0d replacement %0d released the loop at %h", cycle, replacement,
                          pc_of(loop_start[id]));
    return 1'b1;
  endfunction

  // Exit record of the loop, which the trainer may take. Its write clears the loop's block and, in
  // runs with one trip count per loop, makes the loop's replay due from the execution after next.
  function automatic void block_retrain(int id, bit sure);
    int index;
    if (loop_blocked[id]) begin
      index = held_index(id);
      if (index >= 0) block_held.delete(index);
      loop_blocked[id] = 1'b0;
      cover_block_retrained++;
      if (!sure) replay_due_from[id] = 32'h7fff_ffff;
    end
    if (sure && replay_due_from[id] > arch_exec[id] + 1) replay_due_from[id] = arch_exec[id] + 1;
  endfunction

  function automatic void arch_save(int tag);
    snap_pc[tag] = arch_pc;
    for (int id = 0; id < loop_total; id++) begin
      snap_iter[tag][id] = arch_iter[id];
      snap_exec[tag][id] = arch_exec[id];
      snap_base[tag][id] = iter_base[id];
    end
  endfunction

  function automatic void arch_restore(int tag);
    arch_pc = snap_pc[tag];
    for (int id = 0; id < loop_total; id++) begin
      arch_iter[id] = snap_iter[tag][id];
      arch_exec[id] = snap_exec[tag][id];
      iter_base[id] = snap_base[tag][id];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Knobs, set by each run

  int pd_bubble_percent = 10;
  int pd_empty_percent = 0;
  bit pd_junk = 1'b1;
  int dq_stall_percent = 0;
  bit dq_hold = 1'b0;
  int credit_delay = 0;
  int flush_credit_delay = 0;
  int retire_percent = 60;
  int retire_min_age = 3;
  bit retire_hold = 1'b0;
  int mispredict_delay_max = 3;
  int squash_percent = 0;
  int squash_kind = 0;
  int squash_redirect_percent = 0;
  int plan_percent = 0;
  bit check_passthrough_latency = 1'b0;
  bit check_settled_exits = 1'b0;
  bit check_forced_once = 1'b0;
  bit check_replay_due = 1'b0;

  // Training records may be taken from the start of a CTRL write that sets TRAIN_EN until a write
  // that clears it completes, and surely are from the end of one that sets it. Resets leave the
  // first set, which only spares blocks from the check.
  bit train_possible = 1'b1;
  bit train_sure = 1'b0;
  bit model_replay_counters = 1'b0;
  bit fetch_enable = 1'b0;
  bit record_override = 1'b0;
  int record_gap = 12;
  int record_quiet_until = 0;

  localparam int SQUASH_ANY = 0;
  localparam int SQUASH_REPLAY = 1;
  localparam int SQUASH_PASS = 2;

  // ---------------------------------------------------------------------------
  // Front end

  typedef struct packed {
    logic [PC_W-1:0] block;
    logic [SLOTS*SLOT_W-1:0] slots;
    int accept_cycle;
    int parts;
    int parts_sent;
  } fetch_bundle_t;

  fetch_bundle_t accepted_queue [$];
  logic [PC_W-1:0] fetch_pc;
  bit offer_pending = 1'b0;
  logic [PC_W-1:0] offer_block;
  logic [SLOTS*SLOT_W-1:0] offer_slots;
  logic [PC_W-1:0] offer_next;
  int offer_count = 0;
  longint fetch_bundles_accepted = 0;
  longint fetch_bundles_expected_out = 0;

  function automatic logic [SLOT_W-1:0] junk_slot();
    logic [SLOT_W-1:0] slot;
    logic [31:0] high;
    high = random_word();
    slot = {high[13:0], random_word()};
    slot[F_VALID] = 1'b0;
    return pd_junk ? slot : '0;
  endfunction

  function automatic void build_offer();
    int first;
    bit stopped;
    logic [PC_W-1:0] pc;
    logic [SLOT_W-1:0] slot;
    offer_block = {fetch_pc[PC_W-1:6], 6'b0};
    offer_next = offer_block + 64;
    offer_count = 0;
    first = int'(fetch_pc[5:2]);
    stopped = 1'b0;
    if (pd_empty_percent > 0 && chance(pd_empty_percent)) begin
      for (int i = 0; i < SLOTS; i++) offer_slots[i*SLOT_W +: SLOT_W] = junk_slot();
      offer_next = fetch_pc;
      offer_pending = 1'b1;
      return;
    end
    for (int i = 0; i < SLOTS; i++) begin
      pc = offer_block + 4 * i;
      if (i < first || stopped) begin
        offer_slots[i*SLOT_W +: SLOT_W] = junk_slot();
      end else begin
        slot = program_slot(pc);
        offer_slots[i*SLOT_W +: SLOT_W] = slot;
        offer_count++;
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

  // Expected lanes of part of an accepted bundle in pass-through
  function automatic bit passthrough_matches(fetch_bundle_t entry, int part);
    int valid_index [SLOTS];
    int valid_total;
    int slot_index;
    logic [SLOT_W-1:0] lane_slot;
    logic [SLOT_W-1:0] fetched;
    if (dq_pc != entry.block) return 1'b0;
    valid_total = 0;
    for (int i = 0; i < SLOTS; i++)
      if (entry.slots[i*SLOT_W + F_VALID]) begin
        valid_index[valid_total] = i;
        valid_total++;
      end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slot = dq_lane_slot[lane*SLOT_W +: SLOT_W];
      if (LANES >= SLOTS) slot_index = entry.slots[lane*SLOT_W + F_VALID] ? lane : -1;
      else slot_index = (part * LANES + lane < valid_total) ? valid_index[part * LANES + lane] : -1;
      if (slot_index < 0) begin
        if (lane_slot[F_VALID]) return 1'b0;
      end else begin
        fetched = entry.slots[slot_index*SLOT_W +: SLOT_W];
        if (lane_slot !== fetched) return 1'b0;
        if (dq_lane_offset[lane*6 +: 6] != 6'(slot_index)) return 1'b0;
        if (dq_lane_iter[lane*6 +: 6] != 6'd0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Finds the accepted bundle that this output bundle passes through, dropping older ones
  function automatic bit passthrough_lookup(output int latency, output int part);
    int limit;
    limit = accepted_queue.size() < 48 ? accepted_queue.size() : 48;
    for (int index = 0; index < limit; index++) begin
      if (cycle - accepted_queue[index].accept_cycle > 80) continue;
      if (passthrough_matches(accepted_queue[index], accepted_queue[index].parts_sent)) begin
        part = accepted_queue[index].parts_sent;
        latency = cycle - accepted_queue[index].accept_cycle;
        for (int drop = 0; drop < index; drop++) void'(accepted_queue.pop_front());
        accepted_queue[0].parts_sent++;
        if (accepted_queue[0].parts_sent >= accepted_queue[0].parts) void'(accepted_queue.pop_front());
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Decode queue, back end and checks

  int next_tag = 0;
  int arrival_serial = 0;
  longint bundles_sent = 0;
  longint credits_returned = 0;
  int outstanding [$];
  int dq_entries [$];
  int credit_due [$];
  int retiring = 0;
  logic [PC_W-1:0] outcome_pc [$];
  bit outcome_taken [$];
  bit record_open = 1'b0;
  logic [PC_W-1:0] record_pc;
  int record_count = 0;

  // Inputs driven at the last edge, which the block samples at this one
  bit drove_squash = 1'b0;
  int drove_squash_tag = 0;
  bit drove_squash_redirect = 1'b0;
  logic [PC_W-1:0] drove_squash_target;
  int drove_retire = 0;
  bit drove_credit = 1'b0;
  bit drove_pd_valid = 1'b0;

  // A redirecting squash found by execution, waiting to be sent
  bit mispredict_pending = 1'b0;
  int mispredict_tag = 0;
  int mispredict_fire = 0;
  bit mispredict_replay = 1'b0;
  bit mispredict_forced = 1'b0;
  logic [PC_W-1:0] mispredict_target;

  // Holds back the redirecting squash of a replay bundle of squash_watch_loop. Any other mispredict
  // is sent as usual, since predecode cannot move on past one that waits.
  bit mispredict_hold = 1'b0;

  // Squashes asked for by a run or planned on arrival
  bit request_squash = 1'b0;
  int request_squash_tag = 0;
  bit plan_active = 1'b0;
  int plan_serial = 0;
  int plan_tag = 0;
  int plan_fire = 0;

  // Latency checks after a squash
  bit wait_resend = 1'b0;
  int wait_resend_tag = 0;
  int wait_resend_deadline = 0;
  bit wait_redirect = 1'b0;
  logic [PC_W-1:0] wait_redirect_pc;
  int wait_redirect_deadline = 0;
  bit wait_ready = 1'b0;
  int wait_ready_deadline = 0;
  bit wait_exit_ready = 1'b0;
  int wait_exit_ready_deadline = 0;
  int quiet_until = 0;

  // Replay as seen at the port
  bit replay_active = 1'b0;
  bit last_delivered_replay = 1'b0;
  int replay_loop_now = -1;
  int replay_run_bundles = 0;
  int replay_run_start = 0;
  int replay_run_window_bundles = 0;
  int replay_run_window_start = 0;
  real replay_run_window_start_ns = 0.0;
  int replay_run_window_instructions = 0;
  longint window_bundles = 0;
  longint window_cycles = 0;
  longint window_instructions = 0;
  real window_start_ns = -1.0;
  real window_end_ns = 0.0;
  int replay_forbidden_after = -1;
  int early_end_until = -1;
  bit exit_seen_now = 1'b0;
  logic [PC_W-1:0] exit_redirect_pc;

  // Event counts of the bench, and the last clear of the block's counters
  longint events [COUNTERS];
  longint clear_low [COUNTERS];
  longint clear_high [COUNTERS];
  bit counter_modeled [COUNTERS];

  // Coverage of the runs
  int cover_replay_starts = 0;
  int cover_resident_starts = 0;
  int cover_captured_starts = 0;
  int cover_exits = 0;
  int cover_early_ends = 0;
  int squashes_driven = 0;
  int cover_forced_exits = 0;
  int cover_short_exits = 0;
  int cover_clear_replay = 0;
  int cover_clear_final = 0;
  int cover_clear_first = 0;
  int cover_clear_pass = 0;
  int cover_clear_pass_midblock = 0;
  int cover_clear_in_loop = 0;
  int cover_redirect_replay = 0;
  int cover_redirect_pass = 0;
  int cover_squash_full = 0;
  int cover_squash_empty = 0;
  int cover_squash_age [10];
  int cover_squash_with_retire = 0;
  int cover_outstanding_max = 0;
  int cover_live_loops_max = 0;
  int cover_passthrough_steady = 0;
  int replay_bundle_total = 0;
  longint passthrough_out = 0;
  longint passthrough_entries = 0;
  longint passthrough_split = 0;
  int last_first_part_cycle = 0;
  int cover_exit_after_squash = 0;
  int cover_replay_age [10];
  longint exit_records = 0;
  bit wait_resend_seen = 1'b0;
  int resend_tag_seen = 0;
  int latency_max = 0;
  int resend_latency_max = 0;
  int redirect_latency_max = 0;
  int ready_latency_max = 0;

  // Core reset as seen by the bench
  bit core_reset_mode = 1'b1;
  int reset_low_edges = 0;
  int reset_high_edges = 0;
  real core_reset_fall_ns = -1.0e9;
  real core_reset_rise_ns = -1.0e9;
  logic [PC_W-1:0] restart_pc;
  bit restart_valid = 1'b0;
  int reset_count = 0;
  int reset_ready_cycle = -1;
  int reset_accept_cycle = -1;
  logic [PC_W-1:0] reset_accept_block;

  function automatic int tag_age(int tag);
    for (int index = 0; index < outstanding.size(); index++)
      if (outstanding[index] == tag) return index;
    return -1;
  endfunction

  function automatic int live_loops();
    int seen [$];
    bit found;
    for (int index = 0; index < outstanding.size(); index++) begin
      int tag;
      tag = outstanding[index];
      if (!bundle_replay[tag] || bundle_loop[tag] < 0) continue;
      found = 1'b0;
      foreach (seen[k]) if (seen[k] == bundle_loop[tag]) found = 1'b1;
      if (!found) seen.push_back(bundle_loop[tag]);
    end
    return seen.size();
  endfunction

  function automatic int valid_lanes();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += int'(dq_lane_slot[lane*SLOT_W + F_VALID]);
    return total;
  endfunction

  // Scans the bundle for a back branch with its predicted-taken bit cleared
  function automatic bit find_exit_claim(output logic [PC_W-1:0] branch_pc);
    logic [SLOT_W-1:0] slot;
    for (int lane = 0; lane < LANES; lane++) begin
      slot = dq_lane_slot[lane*SLOT_W +: SLOT_W];
      if (slot[F_VALID] && slot[F_BRANCH] && slot[F_COND] && slot[F_BACKWARD] && slot[F_SHORT] && !slot[F_TAKEN]) begin
        branch_pc = dq_pc + 4 * PC_W'(dq_lane_offset[lane*6 +: 6]);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Checks every valid lane against the program and advances the architectural state
  function automatic void execute_bundle(int tag, bit replay);
    logic [SLOT_W-1:0] slot;
    logic [SLOT_W-1:0] expected;
    logic [SLOT_W-1:0] difference;
    logic [PC_W-1:0] lane_pc;
    int word;
    int id;
    int body;
    bit gap;
    bit after_exit;
    bit predicted;
    bit taken;
    int first_iter;
    gap = 1'b0;
    after_exit = 1'b0;
    first_iter = -1;
    bundle_branches[tag] = 0;
    bundle_loop[tag] = -1;
    bundle_exit[tag] = 1'b0;
    bundle_forced_loop[tag] = -1;
    if (replay) begin
      body = code_body[word_of(arch_pc)];
      if (body < 0 || dq_pc != pc_of(loop_start[body])) begin
        fail($sformatf("bundle %0d at pc %h matches no accepted predecode bundle and is no replay bundle of the loop at %h",
                       tag, dq_pc, arch_pc));
        arch_lost = 1'b1;
        return;
      end
      bundle_loop[tag] = body;
      if (!last_delivered_replay) loop_replay_exec[body] = arch_exec[body];
      if (!last_delivered_replay && body == squash_watch_loop && squash_watch_seen) squash_watch_restarted = 1'b1;
      if (!last_delivered_replay && body == held_watch_loop)
        fail($sformatf("NO_BLOCK set while the loop's block is held: the loop at %h replayed", dq_pc));
      if (!last_delivered_replay && loop_blocked[body] && block_note[body] != "" && release_credits == 0 &&
          !(wait_resend_seen && tag == resend_tag_seen))
        fail($sformatf("NO_BLOCK %s: replay of the loop at %h started while its block was held", block_note[body], dq_pc));
      if (!last_delivered_replay && loop_blocked[body] && !(wait_resend_seen && tag == resend_tag_seen) &&
          !block_release(body)) begin
        fail($sformatf("replay of the loop at %h started after a redirecting squash of its replay, before its next training",
                       dq_pc));
        arch_lost = 1'b1;
        return;
      end
      // a trip count reaches CONF_THRESHOLD only after that many trainings beyond the first
      if (!last_delivered_replay && arch_exec[body] < replay_floor[body])
        fail($sformatf("replay of the loop at %h started in its execution %0d, before its confidence can reach the threshold",
                       dq_pc, arch_exec[body]));

      // MIN_TRIP is judged when a replay starts, and not again when a clear squash restarts it
      if (!last_delivered_replay && !(wait_resend_seen && tag == resend_tag_seen)) begin
        loop_start_floor[body] = floor_bound();
        if (loop_trip_total[body] == 1 && trip_change_exec[body] < 0 && loop_trips[body][0] < loop_start_floor[body])
          fail($sformatf("replay of the loop at %h, trip count %0d, started with MIN_TRIP at %0d", dq_pc,
                         loop_trips[body][0], loop_start_floor[body]));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      slot = dq_lane_slot[lane*SLOT_W +: SLOT_W];
      if (!slot[F_VALID]) begin
        gap = 1'b1;
        continue;
      end
      if (replay && gap) fail($sformatf("replay bundle %0d has a valid lane %0d after an invalid one", tag, lane));
      if (after_exit) fail($sformatf("replay bundle %0d has a valid lane %0d after its exit branch", tag, lane));
      lane_pc = dq_pc + 4 * PC_W'(dq_lane_offset[lane*6 +: 6]);
      if (lane_pc != arch_pc) begin
        fail($sformatf("bundle %0d lane %0d holds pc %h (dq_pc %h offset %0d), the next instruction is %h",
                       tag, lane, lane_pc, dq_pc, dq_lane_offset[lane*6 +: 6], arch_pc));
        arch_lost = 1'b1;
        return;
      end
      word = word_of(arch_pc);
      expected = program_slot(arch_pc);
      difference = slot ^ expected;
      difference[F_TAKEN] = 1'b0;
      if (difference != '0) begin
        fail($sformatf("bundle %0d lane %0d at pc %h carries slot %h, the program has %h", tag, lane, arch_pc, slot, expected));
        arch_lost = 1'b1;
        return;
      end
      if (slot[F_TAKEN] != expected[F_TAKEN]) begin
        if (!(replay && code_kind[word] == KIND_LOOP && !slot[F_TAKEN])) begin
          fail($sformatf("bundle %0d lane %0d at pc %h has predicted-taken %0d against %0d", tag, lane, arch_pc,
                         slot[F_TAKEN], expected[F_TAKEN]));
          arch_lost = 1'b1;
          return;
        end
        after_exit = 1'b1;
        bundle_exit[tag] = 1'b1;
        if (arch_iter[code_loop[word]] + 1 < loop_start_floor[code_loop[word]])
          fail($sformatf("replay of the loop at %h exits after %0d iterations, below MIN_TRIP %0d at its start",
                         pc_of(loop_start[code_loop[word]]), arch_iter[code_loop[word]] + 1,
                         loop_start_floor[code_loop[word]]));
      end
      if (replay) begin
        body = code_body[word];
        if (body != bundle_loop[tag]) begin
          fail($sformatf("replay bundle %0d lane %0d at pc %h is outside its loop", tag, lane, arch_pc));
          arch_lost = 1'b1;
          return;
        end
        if (dq_lane_iter[lane*6 +: 6] != 6'(arch_iter[body] - iter_base[body])) begin
          fail($sformatf("replay bundle %0d lane %0d at pc %h has iteration tag %0d, the iteration is %0d", tag, lane,
                         arch_pc, dq_lane_iter[lane*6 +: 6], arch_iter[body] - iter_base[body]));
          arch_lost = 1'b1;
          return;
        end
        if (first_iter < 0) first_iter = arch_iter[body];
      end else if (dq_lane_iter[lane*6 +: 6] != 6'd0) begin
        fail($sformatf("pass-through bundle %0d lane %0d has iteration tag %0d", tag, lane, dq_lane_iter[lane*6 +: 6]));
      end

      // step
      predicted = slot[F_BRANCH] && slot[F_TAKEN];
      taken = 1'b0;
      executed_instructions++;
      last_progress_cycle = cycle;
      case (code_kind[word])
        KIND_JUMP: begin
          taken = 1'b1;
          arch_pc = pc_of(code_target[word]);
        end
        KIND_LOOP: begin
          id = code_loop[word];
          if (arch_iter[id] + 1 < trip_of(id, arch_exec[id])) begin
            taken = 1'b1;
            arch_iter[id]++;
            arch_pc = pc_of(loop_start[id]);
          end else begin
            if (check_replay_due && !loop_blocked[id] && arch_exec[id] >= replay_due_from[id] &&
                loop_replay_exec[id] != arch_exec[id])
              fail($sformatf("execution %0d of the loop at %h ran without a replay, with its trip count trained and no block",
                             arch_exec[id], pc_of(loop_start[id])));
            arch_iter[id] = 0;
            iter_base[id] = 0;
            arch_exec[id]++;
            arch_pc = arch_pc + 4;
          end
          bundle_branch_pc[tag][bundle_branches[tag]] = lane_pc;
          bundle_branch_taken[tag][bundle_branches[tag]] = taken;
          bundle_branches[tag]++;
        end
        default: arch_pc = arch_pc + 4;
      endcase
      if (predicted != taken) begin
        mispredict_pending = 1'b1;
        mispredict_tag = tag;
        mispredict_target = arch_pc;
        mispredict_fire = cycle + random_range(0, mispredict_delay_max);
        mispredict_replay = replay;
        mispredict_forced = replay && taken;
        if (replay) begin
          id = code_loop[word];
          if (check_settled_exits && trip_settled(id, taken ? arch_exec[id] : arch_exec[id] - 1))
            fail($sformatf("replay of the loop at %h missed its counted exit with a settled trip count of %0d",
                           pc_of(loop_start[id]), trip_of(id, taken ? arch_exec[id] : arch_exec[id] - 1)));
          if (taken) begin
            cover_forced_exits++;
            bundle_forced_loop[tag] = id;
            bundle_forced_exec[tag] = arch_exec[id];
          end else begin
            cover_short_exits++;
          end
        end
        return;
      end
    end
    if (after_exit && loop_squashed_exec[bundle_loop[tag]] == arch_exec[bundle_loop[tag]] - 1) cover_exit_after_squash++;
    if (replay && after_exit == 1'b0 && valid_lanes() != LANES)
      fail($sformatf("replay bundle %0d has %0d valid lanes and no exit branch", tag, valid_lanes()));
    if (replay && !last_delivered_replay) begin
      if (verbose) $display("bench: cycle %0d replay of the loop at %h starts with iteration %0d (tag %0d)", cycle,
                            dq_pc, first_iter, tag);
      cover_replay_starts++;
      if (!(wait_resend_seen && tag == resend_tag_seen)) events[CNT_LOOPS]++;
      loop_replays[bundle_loop[tag]]++;
      if (first_iter == 1) begin
        cover_resident_starts++;
        loop_resident[bundle_loop[tag]]++;
      end
      if (first_iter == 2) cover_captured_starts++;
      if (!(wait_resend_seen && tag == resend_tag_seen)) loop_first_iter[bundle_loop[tag]] = first_iter;
      bundle_first_replay[tag] = 1'b1;
    end
  endfunction

  // Removes the bundles that a squash of tag discards
  function automatic void discard_from(int tag, bit keep);
    int age;
    int serial;
    age = tag_age(tag);
    serial = bundle_serial[tag] + (keep ? 1 : 0);
    if (age < 0) begin
      fail($sformatf("bench squashed bundle %0d, which is not outstanding", tag));
      return;
    end
    while (outstanding.size() > age + (keep ? 1 : 0)) void'(outstanding.pop_back());
    for (int index = dq_entries.size() - 1; index >= 0; index--)
      if (dq_entries[index] >= serial) begin
        dq_entries.delete(index);
        credit_due.push_back(cycle + flush_credit_delay);
      end
    if (plan_active && plan_serial >= serial) plan_active = 1'b0;
  endfunction

  function automatic void clear_latency_checks();
    wait_resend = 1'b0;
    wait_redirect = 1'b0;
    wait_ready = 1'b0;
    wait_exit_ready = 1'b0;
  endfunction

  // Front end and architectural restart point for a core reset
  function automatic void enter_core_reset();
    int oldest;
    core_reset_mode = 1'b1;
    restart_valid = 1'b1;
    if (outstanding.size() > 0) begin
      oldest = outstanding[0];
      arch_restore(oldest);
    end
    restart_pc = arch_pc;
    outstanding.delete();
    dq_entries.delete();
    credit_due.delete();
    outcome_pc.delete();
    outcome_taken.delete();
    accepted_queue.delete();
    record_open = 1'b0;
    blocks_clear();
    train_sure = 1'b0;
    mispredict_pending = 1'b0;
    request_squash = 1'b0;
    plan_active = 1'b0;
    clear_latency_checks();
    replay_active = 1'b0;
    last_delivered_replay = 1'b0;
    replay_run_bundles = 0;
    retiring = 0;
    next_tag = 0;
    bundles_sent = 0;
    credits_returned = 0;
    offer_pending = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      events[index] = 0;
      clear_low[index] = 0;
      clear_high[index] = 0;
    end
  endfunction

  function automatic void leave_core_reset();
    core_reset_mode = 1'b0;
    reset_ready_cycle = -1;
    reset_accept_cycle = -1;
    fetch_redirect(restart_pc);
    last_progress_cycle = cycle;
    quiet_until = cycle + 4;
  endfunction

  // Arrival of a bundle on the dq_ ports
  function automatic void bundle_arrives();
    int latency;
    int part;
    bit replay;
    bit flushed;
    int tag;
    int serial;
    logic [PC_W-1:0] branch_pc;

    serial = arrival_serial;
    arrival_serial++;
    events[CNT_BUNDLES]++;
    bundles_sent++;
    if (bundles_sent - credits_returned > DQ_CREDITS)
      fail($sformatf("%0d bundles sent against %0d credits returned", bundles_sent, credits_returned));
    if (valid_lanes() == 0) fail($sformatf("bundle %0d at pc %h has no valid lane", dq_tag, dq_pc));

    replay = !passthrough_lookup(latency, part);
    if (!replay) begin
      passthrough_out++;
      if (part == 0) begin
        passthrough_entries++;
        last_first_part_cycle = cycle;
      end else begin
        passthrough_split++;
        // held where credits return at full rate; elsewhere the second half may wait for a credit
        if (cycle != last_first_part_cycle + 1 && check_passthrough_latency)
          fail($sformatf("second pass-through bundle at %h came %0d cycles after the first", dq_pc, cycle - last_first_part_cycle));
      end
      if (part == 0 && latency > latency_max) latency_max = latency;
      if (check_passthrough_latency && part == 0 && latency > 8)
        fail($sformatf("pass-through bundle at %h reached the port %0d cycles after acceptance", dq_pc, latency));
    end else begin
      events[CNT_REPLAY_BUNDLES]++;
      replay_bundle_total++;
    end

    exit_seen_now = find_exit_claim(branch_pc);
    if (exit_seen_now) begin
      exit_redirect_pc = branch_pc + 4;
      events[CNT_EXITS]++;
    end

    flushed = drove_squash;
    if (flushed) begin
      credit_due.push_back(cycle + flush_credit_delay);
      return;
    end

    dq_entries.push_back(serial);
    tag = next_tag;
    if (int'(dq_tag) != next_tag) begin
      fail($sformatf("bundle has tag %0d, the next tag is %0d", dq_tag, next_tag));
      tag = int'(dq_tag);
    end
    next_tag = (tag + 1) % TAGS;
    if (outstanding.size() >= TAGS) fail("bundle sent while 32 bundles were outstanding");
    if (outstanding.size() + 1 > cover_outstanding_max) cover_outstanding_max = outstanding.size() + 1;
    outstanding.push_back(tag);
    bundle_serial[tag] = serial;
    bundle_arrival[tag] = cycle;
    bundle_replay[tag] = replay;
    bundle_executed[tag] = 1'b0;
    bundle_exit[tag] = 1'b0;
    bundle_forced_loop[tag] = -1;
    bundle_first_replay[tag] = 1'b0;
    bundle_loop[tag] = -1;
    bundle_branches[tag] = 0;

    wait_resend_seen = wait_resend;
    resend_tag_seen = wait_resend_tag;
    if (wait_resend && tag == wait_resend_tag) begin
      if (cycle - (wait_resend_deadline - 7) > resend_latency_max) resend_latency_max = cycle - (wait_resend_deadline - 7);
      wait_resend = 1'b0;
    end

    if (replay && replay_forbidden_after >= 0 && cycle > replay_forbidden_after)
      fail($sformatf("replay bundle at %h sent while the core has replay disabled", dq_pc));

    if (mispredict_pending) return;

    arch_save(tag);
    execute_bundle(tag, replay);
    bundle_executed[tag] = 1'b1;

    if (replay) begin
      int live;
      live = live_loops();
      if (live > cover_live_loops_max) cover_live_loops_max = live;
      if (live > 8) fail($sformatf("%0d loops have outstanding replay bundles at once", live));
      if (!last_delivered_replay) begin
        replay_run_bundles = 0;
        replay_run_start = cycle;
      end
      replay_active = 1'b1;
      replay_loop_now = bundle_loop[tag];
      replay_run_bundles++;
      if (replay_run_bundles == 5) begin
        replay_run_window_start = cycle;
        replay_run_window_start_ns = $realtime;
        replay_run_window_bundles = 0;
        replay_run_window_instructions = 0;
      end
      if (replay_run_bundles >= 5) begin
        replay_run_window_bundles++;
        replay_run_window_instructions += valid_lanes();
      end
      if (bundle_exit[tag] && replay_run_bundles >= 5 && !mispredict_pending) begin
        window_bundles += replay_run_window_bundles;
        window_instructions += replay_run_window_instructions;
        window_cycles += cycle - replay_run_window_start + 1;
        if (window_start_ns < 0.0) window_start_ns = replay_run_window_start_ns;
        window_end_ns = $realtime;
      end
    end
    last_delivered_replay = replay && !bundle_exit[tag];
    if (mispredict_pending) last_delivered_replay = 1'b0;

    if (plan_percent > 0 && !plan_active && !mispredict_pending && chance(plan_percent)) begin
      bit wanted;
      case (squash_kind)
        SQUASH_REPLAY: wanted = replay;
        SQUASH_PASS: wanted = !replay;
        default: wanted = 1'b1;
      endcase
      if (replay && (bundle_exit[tag] || bundle_first_replay[tag])) wanted = 1'b1;
      if (wanted) begin
        plan_active = 1'b1;
        plan_serial = serial;
        plan_tag = tag;
        plan_fire = cycle + random_range(0, 7);
      end
    end
  endfunction

  // The block's pd_redirect_valid at this edge
  function automatic void redirect_arrives();
    if (pd_ready) fail("pd_ready high in the cycle of pd_redirect_valid");
    if (drove_squash && drove_squash_redirect) return;
    if (exit_seen_now) begin
      if (pd_redirect_pc != exit_redirect_pc)
        fail($sformatf("exit redirect to %h, the back branch is at %h", pd_redirect_pc, exit_redirect_pc - 4));
      cover_exits++;
      if (verbose) $display("bench: cycle %0d exit redirect to %h", cycle, pd_redirect_pc);
      replay_active = 1'b0;
      wait_exit_ready = 1'b1;
      wait_exit_ready_deadline = cycle + 4;
    end else if (wait_redirect && pd_redirect_pc == wait_redirect_pc) begin
      if (cycle - (wait_redirect_deadline - 7) > redirect_latency_max) redirect_latency_max = cycle - (wait_redirect_deadline - 7);
      wait_redirect = 1'b0;
    end else if (early_end_until >= cycle) begin
      if (!mispredict_pending && pd_redirect_pc != arch_pc)
        fail($sformatf("replay ended early with a redirect to %h, the next undelivered instruction is %h",
                       pd_redirect_pc, arch_pc));
      cover_early_ends++;
      if (verbose) $display("bench: cycle %0d replay ended early with a redirect to %h", cycle, pd_redirect_pc);
      replay_active = 1'b0;
      last_delivered_replay = 1'b0;
    end else begin
      fail($sformatf("pd_redirect_valid to %h with no exit, squash or early end behind it", pd_redirect_pc));
    end
    fetch_redirect(pd_redirect_pc);
  endfunction

  // Effects of the back-end inputs that the block samples at this edge
  function automatic void inputs_take_effect();
    int tag;
    for (int count = 0; count < drove_retire; count++) begin
      tag = outstanding.pop_front();
      if (bundle_executed[tag] && bundle_forced_loop[tag] >= 0) begin
        int id;
        id = bundle_forced_loop[tag];
        loop_forced[id][bundle_forced_exec[tag] % 64]++;
        if (check_forced_once && loop_forced[id][bundle_forced_exec[tag] % 64] > 1)
          fail($sformatf("loop at %h had %0d forced exits in one execution", pc_of(loop_start[id]),
                         loop_forced[id][bundle_forced_exec[tag] % 64]));
      end
      for (int branch = 0; branch < bundle_branches[tag]; branch++) begin
        outcome_pc.push_back(bundle_branch_pc[tag][branch]);
        outcome_taken.push_back(bundle_branch_taken[tag][branch]);
      end
    end
    retiring = 0;
    if (drove_credit) credits_returned++;
    if (!drove_squash) return;

    events[CNT_SQUASHES]++;
    tag = drove_squash_tag;
    clear_latency_checks();
    replay_active = 1'b0;
    replay_run_bundles = 0;
    if (credits_returned + DQ_CREDITS - bundles_sent <= 1) cover_squash_full++;
    if (bundles_sent == credits_returned) cover_squash_empty++;
    if (cycle - bundle_arrival[tag] < 10) cover_squash_age[cycle - bundle_arrival[tag]]++;
    if (drove_retire > 0) cover_squash_with_retire++;
    if (drove_squash_redirect) begin
      discard_from(tag, 1'b1);
      next_tag = (tag + 1) % TAGS;
      mispredict_pending = 1'b0;
      fetch_redirect(drove_squash_target);
      wait_ready = 1'b1;
      wait_ready_deadline = cycle + 7;
      last_delivered_replay = 1'b0;
      // The block's iteration count ends here and starts afresh at the next sighting.
      if (code_body[word_of(drove_squash_target)] >= 0)
        iter_base[code_body[word_of(drove_squash_target)]] = arch_iter[code_body[word_of(drove_squash_target)]];
      if (bundle_replay[tag]) begin
        cover_redirect_replay++;
        if (bundle_loop[tag] >= 0 && bundle_loop[tag] == squash_watch_loop && !squash_watch_seen) begin
          squash_watch_seen = 1'b1;
          squash_watch_core = core_no_block();
          squash_watch_apb = apb_presetn;
        end
        // With the core's copy unsettled the bench cannot tell whether a block was taken, so the
        // loop leaves the check that a trained loop replays until its next training.
        if (bundle_loop[tag] >= 0) begin
          case (core_no_block())
            0: begin
              block_loop(bundle_loop[tag]);
              block_note[bundle_loop[tag]] = no_block_case;
            end
            1: no_block_kept++;
            default: replay_due_from[bundle_loop[tag]] = 32'h7fff_ffff;
          endcase
        end
      end else begin
        cover_redirect_pass++;
      end
      if (verbose) $display("bench: cycle %0d redirecting squash of %s bundle %0d to %h", cycle,
                            bundle_replay[tag] ? "replay" : "pass-through", tag, drove_squash_target);
    end else begin
      if (verbose) $display("bench: cycle %0d clear squash of %s bundle %0d at %h", cycle,
                            bundle_replay[tag] ? "replay" : "pass-through", tag, snap_pc[tag]);
      discard_from(tag, 1'b0);
      arch_restore(tag);
      next_tag = tag;
      last_delivered_replay = 1'b0;
      if (outstanding.size() > 0) last_delivered_replay = bundle_replay[outstanding[outstanding.size() - 1]] &&
                                                          !bundle_exit[outstanding[outstanding.size() - 1]];
      if (bundle_replay[tag]) begin
        wait_resend = 1'b1;
        wait_resend_tag = tag;
        wait_resend_deadline = cycle + 7;
        cover_clear_replay++;
        if (bundle_exit[tag]) cover_clear_final++;
        if (cycle - bundle_arrival[tag] < 10) cover_replay_age[cycle - bundle_arrival[tag]]++;
        if (bundle_first_replay[tag]) cover_clear_first++;
      end else begin
        wait_redirect = 1'b1;
        wait_redirect_pc = snap_pc[tag];
        wait_redirect_deadline = cycle + 7;
        cover_clear_pass++;
        if (snap_pc[tag][5:0] != 6'd0) cover_clear_pass_midblock++;
        if (code_body[word_of(snap_pc[tag])] >= 0) begin
          cover_clear_in_loop++;
          loop_squashed_exec[code_body[word_of(snap_pc[tag])]] = snap_exec[tag][code_body[word_of(snap_pc[tag])]];
        end
      end
    end
    quiet_until = cycle + 12;
  endfunction

  function automatic void deadlines();
    if (wait_resend && cycle >= wait_resend_deadline) begin
      fail($sformatf("bundle %0d not resent within 7 cycles of its clear squash", wait_resend_tag));
      wait_resend = 1'b0;
    end
    if (wait_redirect && cycle >= wait_redirect_deadline) begin
      fail($sformatf("no pd_redirect to %h within 7 cycles of the clear squash", wait_redirect_pc));
      wait_redirect = 1'b0;
    end
    if (wait_ready && pd_ready && cycle > wait_ready_deadline - 7) begin
      if (cycle - (wait_ready_deadline - 7) > ready_latency_max) ready_latency_max = cycle - (wait_ready_deadline - 7);
      wait_ready = 1'b0;
    end
    if (wait_exit_ready && pd_ready && cycle > wait_exit_ready_deadline - 4) wait_exit_ready = 1'b0;
    if (wait_exit_ready && cycle >= wait_exit_ready_deadline) begin
      if (credits_returned + DQ_CREDITS - bundles_sent >= 3 && outstanding.size() <= 28 && !replay_active)
        fail("pd_ready not high within 4 cycles of an exit redirect");
      wait_exit_ready = 1'b0;
    end
    if (wait_ready && cycle >= wait_ready_deadline) begin
      if (credits_returned + DQ_CREDITS - bundles_sent >= 3 && outstanding.size() <= 28)
        fail("pd_ready not high within 7 cycles of a redirecting squash");
      wait_ready = 1'b0;
    end
  endfunction

  // Picks a bundle for a clear squash
  function automatic int squash_choice();
    int candidates [$];
    int tag;
    for (int index = retiring; index < outstanding.size(); index++) begin
      tag = outstanding[index];
      if (!bundle_executed[tag]) continue;
      if (squash_kind == SQUASH_REPLAY && !bundle_replay[tag]) continue;
      if (squash_kind == SQUASH_PASS && bundle_replay[tag]) continue;
      candidates.push_back(tag);
    end
    if (candidates.size() == 0) return -1;
    case (random_below(4))
      0: return candidates[0];
      1: return candidates[candidates.size() - 1];
      default: return candidates[random_below(candidates.size())];
    endcase
  endfunction

  // Next training record from the retired branch outcomes
  function automatic bit next_record(output logic [PC_W-1:0] pc, output int count, output bit last);
    while (outcome_pc.size() > 0) begin
      if (record_open && outcome_pc[0] != record_pc) begin
        pc = record_pc;
        count = record_count;
        last = 1'b0;
        record_open = 1'b0;
        return 1'b1;
      end
      if (outcome_taken[0]) begin
        if (!record_open) begin
          record_open = 1'b1;
          record_pc = outcome_pc[0];
          record_count = 0;
        end
        record_count++;
        void'(outcome_pc.pop_front());
        void'(outcome_taken.pop_front());
        if (record_count == 16) begin
          pc = record_pc;
          count = 16;
          last = 1'b0;
          record_open = 1'b0;
          return 1'b1;
        end
      end else begin
        pc = outcome_pc[0];
        count = record_open ? record_count : 0;
        last = 1'b1;
        record_open = 1'b0;
        void'(outcome_pc.pop_front());
        void'(outcome_taken.pop_front());
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Per-edge model of predecode, the decode queue and the back end


  // Inputs are computed at the rising edge and driven at the falling one, clear of the edge the block samples on
  logic pd_valid_next = '0;
  logic [PC_W-1:0] pd_pc_next = '0;
  logic [SLOTS*SLOT_W-1:0] pd_slot_next = '0;
  logic dq_credit_next = '0;
  logic be_squash_valid_next = '0;
  logic [4:0] be_squash_tag_next = '0;
  logic be_squash_redirect_next = '0;
  logic be_retire_valid_next = '0;
  logic [4:0] be_retire_tag_next = '0;
  logic be_branch_valid_next = '0;
  logic [PC_W-1:0] be_branch_pc_next = '0;
  logic [4:0] be_branch_taken_count_next = '0;
  logic be_branch_exit_next = '0;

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

  always @(posedge clk) begin : bench_edge
    bit squash_now;
    int tag;
    int choice;
    int credit_index;
    logic [PC_W-1:0] record_branch;
    int record_taken;
    bit record_last;

    cycle++;
    exit_seen_now = 1'b0;

    // core reset
    if (!rst_n) begin
      if (reset_low_edges == 0) begin
        reset_count++;
        enter_core_reset();
      end
      reset_low_edges++;
      reset_high_edges = 0;
    end else if (core_reset_mode) begin
      reset_high_edges++;
    end

    if (core_reset_mode) begin
      if (!rst_n && reset_low_edges >= 4 || rst_n && reset_low_edges >= 4) begin
        if (pd_ready !== 1'b0) fail("pd_ready not low during core reset");
        if (dq_valid !== 1'b0) fail("dq_valid not low during core reset");
        if (pd_redirect_valid !== 1'b0) fail("pd_redirect_valid not low during core reset");
      end
      drove_squash = 1'b0;
      drove_retire = 0;
      drove_credit = 1'b0;
      if (!rst_n && reset_low_edges >= 4) begin
        // be_ and dq_credit are ignored here, so they carry noise
        be_squash_valid_next = chance(30);
        be_squash_tag_next = 5'(random_word());
        be_squash_redirect_next = chance(50);
        be_retire_valid_next = chance(30);
        be_retire_tag_next = 5'(random_word());
        be_branch_valid_next = chance(30);
        be_branch_pc_next = {16'(random_word()), random_word()};
        be_branch_taken_count_next = 5'(random_below(17));
        be_branch_exit_next = chance(50);
        dq_credit_next = chance(50);
      end else begin
        be_squash_valid_next = 1'b0;
        be_retire_valid_next = 1'b0;
        be_branch_valid_next = 1'b0;
        dq_credit_next = 1'b0;
      end
      pd_valid_next = chance(50);
      pd_pc_next = {16'(random_word()), random_word() & 32'hffff_ffc0};
      drove_pd_valid = 1'b0;
      if (rst_n && reset_high_edges >= 2 && reset_low_edges > 0) begin
        reset_low_edges = 0;
        leave_core_reset();
        pd_valid_next = 1'b0;
      end
    end else begin
      reset_low_edges = 0;
      if (reset_high_edges > 0 && reset_high_edges < 12) begin
        reset_high_edges++;
        if (reset_high_edges == 3 && (pd_ready || dq_valid || pd_redirect_valid))
          fail("pd_ready, dq_valid or pd_redirect_valid high at the third edge after the core reset");
        if (pd_ready) reset_high_edges = 12;
        else if (reset_high_edges == 9) begin
          fail("pd_ready not high by the eighth edge after the core reset");
          reset_high_edges = 12;
        end
      end

      if (run_finished == 1'b0) begin
        if ($isunknown(pd_ready) || $isunknown(dq_valid) || $isunknown(pd_redirect_valid))
          fail("a control output is unknown after reset");
        if (dq_valid === 1'b1 && ($isunknown(dq_tag) || $isunknown(dq_pc)))
          fail("dq_tag or dq_pc unknown while dq_valid is high");
      end

      // predecode handshake, and the first after a core reset
      if (pd_ready === 1'b1 && reset_ready_cycle < 0) reset_ready_cycle = cycle;
      if (drove_pd_valid && pd_ready && reset_accept_cycle < 0) begin
        reset_accept_cycle = cycle;
        reset_accept_block = offer_block;
      end
      if (drove_pd_valid && pd_ready) begin
        fetch_bundle_t entry;
        entry.block = offer_block;
        entry.slots = offer_slots;
        entry.accept_cycle = cycle;
        entry.parts = (offer_count > LANES) ? 2 : 1;
        entry.parts_sent = 0;
        if (offer_count > 0) begin
          accepted_queue.push_back(entry);
          fetch_bundles_accepted++;
          fetch_bundles_expected_out += entry.parts;
        end
        fetch_pc = offer_next;
        offer_pending = 1'b0;
      end
      if (accepted_queue.size() > 256) void'(accepted_queue.pop_front());

      // replay holds predecode off
      if (replay_active && pd_ready) fail("pd_ready high during replay");

      if (dq_valid) bundle_arrives();
      if (pd_redirect_valid) redirect_arrives();
      else if (exit_seen_now) fail($sformatf("exit bundle at %h without pd_redirect_valid", dq_pc));
      inputs_take_effect();
      deadlines();

      // decode queue
      if (dq_entries.size() > 0 && !dq_hold && !chance(dq_stall_percent)) begin
        void'(dq_entries.pop_front());
        credit_due.push_back(cycle + credit_delay);
      end
      credit_index = -1;
      foreach (credit_due[index]) if (credit_index < 0 && credit_due[index] <= cycle) credit_index = index;
      drove_credit = credit_index >= 0;
      if (credit_index >= 0) credit_due.delete(credit_index);
      dq_credit_next = drove_credit;

      // retirement
      drove_retire = 0;
      if (!retire_hold && !mispredict_pending && chance(retire_percent)) begin
        int limit;
        limit = random_range(1, 6);
        while (drove_retire < outstanding.size() && drove_retire < limit &&
               bundle_executed[outstanding[drove_retire]] &&
               cycle - bundle_arrival[outstanding[drove_retire]] >= retire_min_age &&
               !(plan_active && outstanding[drove_retire] == plan_tag))
          drove_retire++;
      end
      retiring = drove_retire;
      be_retire_valid_next = drove_retire > 0;
      if (drove_retire > 0) be_retire_tag_next = 5'(outstanding[drove_retire - 1]);

      // squash
      squash_now = 1'b0;
      if (mispredict_pending && cycle >= mispredict_fire &&
          !(mispredict_hold && mispredict_replay && bundle_loop[mispredict_tag] == squash_watch_loop)) begin
        squash_now = 1'b1;
        drove_squash_tag = mispredict_tag;
        drove_squash_redirect = 1'b1;
        drove_squash_target = mispredict_target;
      end else if (!mispredict_pending && request_squash && tag_age(request_squash_tag) >= retiring) begin
        squash_now = 1'b1;
        drove_squash_tag = request_squash_tag;
        drove_squash_redirect = 1'b0;
        request_squash = 1'b0;
      end else if (!mispredict_pending && plan_active && cycle >= plan_fire && cycle >= quiet_until) begin
        plan_active = 1'b0;
        if (tag_age(plan_tag) >= retiring && bundle_serial[plan_tag] == plan_serial && bundle_executed[plan_tag]) begin
          squash_now = 1'b1;
          drove_squash_tag = plan_tag;
          drove_squash_redirect = 1'b0;
        end
      end else if (!mispredict_pending && squash_percent > 0 && cycle >= quiet_until && chance(squash_percent)) begin
        choice = squash_choice();
        if (choice >= 0) begin
          squash_now = 1'b1;
          drove_squash_tag = choice;
          drove_squash_redirect = 1'b0;
        end
      end
      drove_squash = squash_now;
      if (squash_now) squashes_driven++;
      be_squash_valid_next = squash_now;
      be_squash_tag_next = 5'(drove_squash_tag);
      be_squash_redirect_next = squash_now && drove_squash_redirect;

      // training records, with a gap after each exit so the trainer is free for the next one
      if (record_override) begin
      end else if (cycle < record_quiet_until) begin
        be_branch_valid_next = 1'b0;
      end else if (next_record(record_branch, record_taken, record_last)) begin
        be_branch_valid_next = 1'b1;
        be_branch_pc_next = record_branch;
        be_branch_taken_count_next = 5'(record_taken);
        be_branch_exit_next = record_last;
        if (record_last) begin
          exit_records++;
          record_quiet_until = cycle + record_gap;
          if (code_kind[word_of(record_branch)] == KIND_LOOP && train_possible)
            block_retrain(code_loop[word_of(record_branch)], train_sure);
        end
      end else begin
        be_branch_valid_next = 1'b0;
      end

      // predecode offer
      if (fetch_enable && !run_finished) begin
        if (!offer_pending) build_offer();
        drove_pd_valid = !chance(pd_bubble_percent);
      end else begin
        drove_pd_valid = 1'b0;
      end
      pd_valid_next = drove_pd_valid;
      pd_pc_next = offer_block;
      pd_slot_next = offer_slots;

      if (fetch_enable && !run_finished && !retire_hold && cycle - last_progress_cycle > 3000)
        fail("no instruction executed for 3000 cycles");
      if (fetch_enable && cycle - last_progress_cycle > 3000) last_progress_cycle = cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // APB

  bit apb_in_reset = 1'b1;
  int apb_reset_low_edges = 0;
  real apb_reset_fall_ns = -1.0e9;
  real apb_reset_rise_ns = -1.0e9;
  logic [3:0] apb_ctrl = 4'd0;
  logic [2:0] apb_threshold = 3'd1;
  int config_writes = 0;

  always @(posedge apb_pclk) begin : apb_edge
    if (!apb_presetn) begin
      apb_reset_low_edges++;
      if (apb_reset_low_edges >= 3 && apb_psel && apb_penable && apb_pready !== 1'b0)
        fail("an APB transfer completed during APB reset");
    end else begin
      apb_reset_low_edges = 0;
      if (apb_psel && $isunknown(apb_pready)) fail("apb_pready unknown during a transfer");
    end
  end

  always @(negedge apb_presetn) begin
    apb_reset_fall_ns = $realtime;
    no_block_open(1'b0);
    no_block_close(core_cycles(6.0 * APB_PERIOD_NS) + 12);
    apb_ctrl = 4'd0;
    apb_threshold = 3'd1;
    apb_min_trip = 0;
    floor_low = 0;
    train_sure = 1'b0;
    config_writes = 0;
    replay_forbidden_after = cycle + core_cycles(6.0 * APB_PERIOD_NS) + 12;
    early_end_until = replay_forbidden_after + 2;
    if (verbose) $display("bench: cycle %0d apb_presetn falls", cycle);
  end

  always @(posedge apb_presetn) apb_reset_rise_ns = $realtime;
  always @(negedge rst_n) core_reset_fall_ns = $realtime;
  always @(posedge rst_n) core_reset_rise_ns = $realtime;

  // The core runs with MIN_TRIP at 0 from a core reset until the APB side has sent it again, which the
  // bench allows the same 40 apb_pclk cycles as a write that waits on the resend
  always @(negedge rst_n) floor_open(0);
  always @(posedge rst_n) floor_close(core_cycles(40.0 * APB_PERIOD_NS) + FLOOR_SETTLE);

  function automatic bit no_block_settled();
    return !no_block_writing && !no_block_core_reset && cycle > no_block_until;
  endfunction

  // 0 or 1, or -1 while the core may hold either value
  function automatic int core_no_block();
    if (!no_block_settled() && no_block_window == 2'b11) return -1;
    return int'(apb_ctrl[3]);
  endfunction

  // A value the core may take before its copy settles again
  function automatic void no_block_open(bit value);
    if (no_block_settled()) no_block_window = 2'b01 << apb_ctrl[3];
    no_block_window |= 2'b01 << value;
  endfunction

  function automatic void no_block_close(int settle);
    if (no_block_until < cycle + settle) no_block_until = cycle + settle;
  endfunction

  // The core runs with CTRL at 0 from a core reset until the resend, which gets the same 40 apb_pclk
  // cycles as above
  always @(negedge rst_n) begin
    no_block_open(1'b0);
    no_block_core_reset = 1'b1;
  end

  always @(posedge rst_n) begin
    no_block_core_reset = 1'b0;
    no_block_close(core_cycles(40.0 * APB_PERIOD_NS) + FLOOR_SETTLE);
  end

  longint access_events_start [COUNTERS];
  real access_start_ns;
  real access_end_ns;
  int access_waits;
  bit access_saw_apb_reset;
  int access_start_cycle;
  int access_end_cycle;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted,
                            input bit wait_through_reset = 1'b0);
    int waits;
    waits = 0;
    aborted = 1'b0;
    @(posedge apb_pclk);
    access_start_ns = $realtime;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    access_start_cycle = cycle;
    access_saw_apb_reset = !apb_presetn;
    for (int index = 0; index < COUNTERS; index++) access_events_start[index] = events[index];
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (apb_presetn === 1'b0 && !wait_through_reset) begin
        aborted = 1'b1;
        break;
      end
      if (apb_presetn !== 1'b1) access_saw_apb_reset = 1'b1;
      if (apb_presetn === 1'b1 && apb_pready === 1'b1) break;
      waits++;
      if (waits > 600) begin
        fail($sformatf("APB transfer to %h never completed", address));
        aborted = 1'b1;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    access_end_ns = $realtime;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    access_end_cycle = cycle;
    access_waits = waits;
    if (apb_reset_rise_ns > access_start_ns - 3.0 * APB_PERIOD_NS) access_saw_apb_reset = 1'b1;
    if (!aborted && !access_saw_apb_reset) begin
      bit configuration;
      bit counter;
      configuration = address[11:2] == REG_CTRL[11:2] || address[11:2] == REG_CONF_THRESHOLD[11:2] ||
                      address[11:2] == REG_MIN_TRIP[11:2];
      counter = address[11:2] >= REG_COUNTER_BASE[11:2] && address[11:2] < REG_COUNTER_BASE[11:2] + COUNTERS;
      if (configuration && !write && waits != 0)
        fail($sformatf("read of %h took %0d wait states", address, waits));
      if (((configuration && write) || (counter && !write)) && waits > 15 &&
          !(write && access_start_ns < core_reset_rise_ns + 40.0 * APB_PERIOD_NS))
        fail($sformatf("access to %h completed %0d apb_pclk cycles after its setup phase", address, waits + 1));
    end
  endtask

  // 2: rst_n was low between the setup phase and three cycles before completion, so an error is due;
  // 0: rst_n stayed high over the whole access, so no error is allowed; 1: either
  function automatic int core_reset_overlap();
    real reset_end;
    if (core_reset_fall_ns < -1.0e8) return 0;
    reset_end = (core_reset_rise_ns < core_reset_fall_ns) ? 1.0e18 : core_reset_rise_ns;
    if (core_reset_fall_ns <= access_end_ns - 3.0 * APB_PERIOD_NS && reset_end >= access_start_ns) return 2;
    if (core_reset_fall_ns > access_end_ns || reset_end < access_start_ns) return 0;
    return 1;
  endfunction

  function automatic void check_core_error(string what, bit error);
    int overlap;
    overlap = core_reset_overlap();
    if (overlap == 2 && !error) fail($sformatf("%s overlapped a core reset and ended without apb_pslverr", what));
    if (overlap == 0 && error) fail($sformatf("%s ended with apb_pslverr", what));
  endfunction

  task automatic write_config(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] read_data;
    bit aborted;
    if (address == REG_CTRL && data[1] && data[0]) replay_forbidden_after = -1;
    // A write that clears REPLAY_EN or LOOKUP_EN may end a replay at any point of its transfer, which
    // apb_pclk paces, so the window is a time.
    if (address == REG_CTRL && !(data[1] && data[0])) early_end_until = cycle + core_cycles(364.0);
    if (address == REG_CTRL && data[2]) train_possible = 1'b1;
    if (address == REG_CTRL) train_sure = 1'b0;
    if (address[11:2] == REG_MIN_TRIP[11:2]) floor_open(int'(data[11:0]));
    if (address[11:2] == REG_CTRL[11:2]) begin
      no_block_open(data[3]);
      no_block_writing = 1'b1;
    end
    apb_access(1'b1, address, data, read_data, error, aborted);
    if (address[11:2] == REG_CTRL[11:2]) begin
      no_block_writing = 1'b0;
      no_block_close(NO_BLOCK_SETTLE);
    end
    if (address[11:2] == REG_MIN_TRIP[11:2]) begin
      if (!aborted && !error) apb_min_trip = int'(data[11:0]);
      floor_close(FLOOR_SETTLE);
    end
    if (aborted) return;
    check_core_error($sformatf("write of %h to %h", data, address), error);
    if (!error) begin
      config_writes++;
      if (address == REG_CTRL) apb_ctrl = data[3:0];
      if (address == REG_CTRL && !data[2]) train_possible = 1'b0;
      if (address == REG_CTRL) train_sure = data[2] && !core_reset_mode;
      if (address == REG_CONF_THRESHOLD) apb_threshold = data[2:0];
      if (address == REG_CTRL && !(data[1] && data[0])) begin
        replay_forbidden_after = cycle + 12;
        early_end_until = cycle + 40;
      end
    end
  endtask

  task automatic set_ctrl(input logic [3:0] value);
    bit error;
    write_config(REG_CTRL, 32'(value), error);
    if (error) fail($sformatf("write of CTRL = %0d failed", value));
  endtask

  task automatic set_threshold(input logic [2:0] value);
    bit error;
    write_config(REG_CONF_THRESHOLD, 32'(value), error);
    if (error) fail($sformatf("write of CONF_THRESHOLD = %0d failed", value));
  endtask

  task automatic set_min_trip(input int value);
    bit error;
    write_config(REG_MIN_TRIP, 32'(value), error);
    if (error) fail($sformatf("write of MIN_TRIP = %0d failed", value));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, output bit error);
    bit aborted;
    apb_access(1'b0, address, 32'h0, value, error, aborted);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit error;
    bit aborted;
    apb_access(1'b0, address, 32'h0, value, error, aborted);
    if (aborted) fail($sformatf("read of %h was cut off by an APB reset", address));
    else if (error) fail($sformatf("read of %h ended with apb_pslverr", address));
    else if (value !== expected) fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // A counter read lies between the bench's counts at the start and end of the access
  task automatic check_counter(input int index);
    logic [31:0] value;
    bit error;
    longint low;
    longint high;
    read_register(REG_COUNTER_BASE + 12'(4 * index), value, error);
    check_core_error($sformatf("read of counter %0d", index), error);
    if (error || !counter_modeled[index] || core_reset_overlap() != 0) return;
    low = access_events_start[index] - clear_high[index] - 2;
    high = events[index] - clear_low[index] + 2;
    if (low < 0) low = 0;
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("counter %0d reads %0d, the bench counted %0d to %0d", index, value, low + 2, high - 2));
  endtask

  task automatic clear_counters();
    bit error;
    bit aborted;
    logic [31:0] read_data;
    longint start [COUNTERS];
    for (int index = 0; index < COUNTERS; index++) start[index] = events[index];
    apb_access(1'b1, REG_COUNT_CLEAR, 32'h1, read_data, error, aborted);
    check_core_error("write of COUNT_CLEAR", error);
    if (!error && !aborted)
      for (int index = 0; index < COUNTERS; index++) begin
        clear_low[index] = start[index];
        clear_high[index] = events[index];
      end
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers

  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Holds rst_n low for length_ns from a random point of the core clock's period
  task automatic core_reset(input real length_ns);
    #(core_period_ns * (0.055 + 0.88 * real'(random_below(1000)) / 1000.0));
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns);
    #(core_period_ns * (0.055 + 0.88 * real'(random_below(1000)) / 1000.0));
    apb_presetn = 1'b0;
    #(length_ns);
    apb_presetn = 1'b1;
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((outstanding.size() > 0 || replay_active || mispredict_pending || dq_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Stops predecode and waits until every bundle has retired
  task automatic drain();
    int saved_squash;
    int saved_plan;
    saved_squash = squash_percent;
    saved_plan = plan_percent;
    squash_percent = 0;
    plan_percent = 0;
    retire_hold = 1'b0;
    dq_hold = 1'b0;
    fetch_enable = 1'b0;
    clocks(40);
    wait_idle(4000);
    clocks(20);
    if (outstanding.size() > 0) fail($sformatf("%0d bundles still outstanding at the end", outstanding.size()));
    squash_percent = saved_squash;
    plan_percent = saved_plan;
  endtask

  task automatic start_traffic();
    fetch_enable = 1'b1;
    last_progress_cycle = cycle;
  endtask

  task automatic wait_replay_of(input int id, input int bundles, input int limit);
    int waited;
    waited = 0;
    while (!(replay_active && replay_loop_now == id && replay_run_bundles >= bundles) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("no replay of the loop at %h within %0d cycles", pc_of(loop_start[id]), limit));
  endtask

  task automatic wait_replay_end(input int limit);
    int waited;
    waited = 0;
    while (replay_active && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("replay still running after %0d cycles", limit));
  endtask

  task automatic wait_execution(input int id, input int execution, input int limit);
    int waited;
    waited = 0;
    while (arch_exec[id] < execution && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("loop at %h did not reach execution %0d within %0d cycles",
                                        pc_of(loop_start[id]), execution, limit));
  endtask

  // Both resets at time zero, then configuration
  task automatic power_on(input logic [2:0] ctrl, input logic [2:0] threshold);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_MIN_NS + 3.0);
    apb_presetn = 1'b1;
    #(1.3);
    rst_n = 1'b1;
    clocks(6);
    if (threshold != 3'd1) set_threshold(threshold);
    if (ctrl != 3'd0) set_ctrl(ctrl);
  endtask

  task automatic finish_run(input bit coverage_met);
    logic [31:0] value;
    bit error;
    run_finished = 1'b1;
    drain();
    for (int index = 0; index < COUNTERS; index++) if (counter_modeled[index]) check_counter(index);
    $display("FIGURE cycles %0d", cycle);
    $display("bench: %0d instructions, %0d bundles (%0d replay), %0d replays (%0d resident, %0d captured), %0d exits, %0d early ends",
             executed_instructions, events[CNT_BUNDLES], replay_bundle_total, cover_replay_starts, cover_resident_starts,
             cover_captured_starts, cover_exits, cover_early_ends);
    $display("bench: squashes clear replay %0d (first %0d, final %0d) pass %0d (mid-block %0d, in loop %0d), redirecting replay %0d pass %0d, forced exits %0d",
             cover_clear_replay, cover_clear_first, cover_clear_final, cover_clear_pass, cover_clear_pass_midblock,
             cover_clear_in_loop, cover_redirect_replay, cover_redirect_pass, cover_forced_exits);
    $display("bench: latency pass-through %0d, resend %0d, redirect %0d, ready %0d; most outstanding %0d, most live loops %0d, core resets %0d",
             latency_max, resend_latency_max, redirect_latency_max, ready_latency_max, cover_outstanding_max,
             cover_live_loops_max, reset_count);
    if (!coverage_met) fail("the run did not reach the cases it is meant to cover");
    stopping = 1'b1;
    if (error_count > 0) $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else $display("BENCH PASS");
    $finish;
  endtask

  initial begin : watchdog
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 400;
    #(1000.0 * limit_us);
    fail("watchdog expired");
    stopping = 1'b1;
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // Stops a run early once it has failed, or once the stream and the program part
  always @(posedge clk) if ((error_count >= error_limit || arch_lost) && !run_finished && !stopping) begin
    stopping = 1'b1;
    $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end
