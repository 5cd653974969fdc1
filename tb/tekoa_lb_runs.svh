// Runs of the tekoa_lb testbench, chosen by +test=NAME

  // Straight code, forward jumps and loops drawn at random
  function automatic void random_region(int loops, int shortest, int longest, int fewest, int most, bit settled);
    int id;
    int trip;
    int length;
    for (int index = 0; index < loops; index++) begin
      emit_code(random_range(2, 24));
      if (chance(40)) begin
        int target;
        target = cursor + 1 + random_range(1, 20);
        emit_jump(target);
        cursor = target;
      end
      if (chance(50)) align_to_slot(random_below(SLOTS));
      trip = random_range(fewest, most);
      length = random_range(shortest, longest);
      spread_loop(length);
      id = emit_loop(length, trip);
      if (!settled) begin
        add_trip(id, trip);
        add_trip(id, trip);
        add_trip(id, chance(50) ? random_range(fewest, most) : trip);
      end
    end
  endfunction

  function automatic void counters_default();
    for (int index = 0; index < COUNTERS; index++) counter_modeled[index] = 1'b0;
    counter_modeled[CNT_BUNDLES] = 1'b1;
    counter_modeled[CNT_SQUASHES] = 1'b1;
  endfunction

  task automatic traffic(input int count);
    clocks(count);
  endtask

  // The decode queue alternates between taking every bundle and holding most of them
  task automatic queue_phase(input bit full);
    if (full) begin
      dq_stall_percent = 85;
      credit_delay = 2;
      flush_credit_delay = 10;
    end else begin
      dq_stall_percent = 0;
      credit_delay = 0;
      flush_credit_delay = 0;
    end
  endtask

  // With the decode queue held, the block stops with one credit in reserve
  // The first bundle after a squash may take the held-back credit, so a squash while the
  // credits are held allows one more bundle out.
  task automatic check_credit_reserve();
    int quiet;
    int squashes_before;
    int allowed;
    dq_hold = 1'b1;
    squashes_before = squashes_driven;
    quiet = 0;
    for (int waited = 0; waited < 600 && quiet < 40; waited++) begin
      @(negedge clk);
      quiet = dq_valid ? 0 : quiet + 1;
    end
    allowed = squashes_driven == squashes_before ? DQ_CREDITS - 1 : DQ_CREDITS;
    if (bundles_sent - credits_returned != allowed && bundles_sent - credits_returned != DQ_CREDITS - 1)
      fail($sformatf("with no credit returned the block holds %0d credits, %0d expected",
                     bundles_sent - credits_returned, allowed));
    dq_hold = 1'b0;
  endtask

  // ---------------------------------------------------------------------------

  task automatic run_passthrough();
    program_clear();
    random_region(24, 1, 80, 1, 12, 1'b0);
    emit_code(8);
    emit_jump(0);
    arch_reset();
    pd_empty_percent = 3;
    pd_bubble_percent = 0;
    check_passthrough_latency = 1'b1;
    power_on(CTRL_TRAIN, 3'd1);
    start_traffic();
    traffic(1500);
    check_credit_reserve();
    pd_bubble_percent = 20;
    dq_stall_percent = 30;
    credit_delay = 2;
    check_passthrough_latency = 1'b0;
    traffic(1500);
    set_ctrl(CTRL_LOOKUP | CTRL_TRAIN);
    queue_phase(1'b0);
    pd_bubble_percent = 5;
    traffic(1500);
    check_counter(CNT_BUNDLES);
    $display("FIGURE passthrough_bundles_per_fetch_bundle %0.4f",
             real'(passthrough_out) / real'(passthrough_entries > 0 ? passthrough_entries : 1));
    $display("bench: %0d fetch bundles passed through, %0d of them split over two bundles",
             passthrough_entries, passthrough_split);
    finish_run(passthrough_entries > 1000 && replay_bundle_total == 0 && cover_redirect_pass > 20);
  endtask

  task automatic run_capture();
    int id;
    int last;
    int set;
    int shared_lengths [4] = '{6, 13, 24, 41};
    program_clear();
    // every length, every start slot and every back-branch slot; then the longest body from each slot,
    // which spans five fetch blocks from slot 1 on
    for (int index = 0; index < 64; index++) begin
      emit_code(random_range(14, 22));
      align_to_slot((index * 7 + index / 8) % SLOTS);
      spread_loop(index + 1);
      last = emit_loop(index + 1, 4 + index % 4);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      emit_code(random_range(14, 22));
      align_to_slot(slot);
      spread_loop(64);
      last = emit_loop(64, 4 + slot % 3);
    end

    // four loops in one predictor set, which takes all four ways
    set = (cursor + 63) % 256;
    while (predictor_load[set] != 0) set = (set + 1) % 256;
    for (int way = 0; way < 4; way++) begin
      emit_code(random_range(14, 22));
      align_to_set(shared_lengths[way], set);
      last = emit_loop(shared_lengths[way], 4 + way);
    end
    emit_code(12);
    emit_jump(0);
    arch_reset();
    pd_bubble_percent = 5;
    check_settled_exits = 1'b1;
    power_on(CTRL_ALL, 3'd0);
    start_traffic();
    // A trainer that is still busy with the loop before drops a loop's exit record, so some loops
    // are trained a pass late.
    wait_execution(last, 4, 50000);
    id = 0;
    for (int loop = 0; loop < loop_total; loop++)
      if (loop_replays[loop] == 0) begin
        fail($sformatf("loop %0d at %h (length %0d from slot %0d) was never replayed", loop, pc_of(loop_start[loop]),
                       loop_length[loop], loop_start[loop] % SLOTS));
        id++;
      end
    finish_run(id == 0 && cover_captured_starts >= loop_total);
  endtask

  task automatic run_exit();
    int stable;
    int grows;
    int spans;
    int long_loop;
    int early_before;
    program_clear();
    emit_code(30);
    align_to_slot(3);
    stable = emit_loop(5, 12);
    emit_code(25);
    align_to_slot(9);
    grows = emit_loop(7, 9);
    add_trip(grows, 9);
    add_trip(grows, 9);
    add_trip(grows, 40);
    emit_code(25);
    align_to_slot(14);
    spans = emit_loop(20, 6);
    emit_code(25);
    align_to_slot(0);
    long_loop = emit_loop(8, 400);
    emit_code(30);
    emit_jump(0);
    arch_reset();
    pd_bubble_percent = 5;
    check_settled_exits = 1'b1;
    check_forced_once = 1'b1;
    power_on(CTRL_ALL, 3'd1);
    start_traffic();

    // REPLAY_EN cleared in the middle of a replay
    wait_execution(long_loop, 2, 20000);
    wait_replay_of(long_loop, 10, 3000);
    early_before = cover_early_ends;
    set_ctrl(CTRL_LOOKUP | CTRL_TRAIN);
    clocks(40);
    if (cover_early_ends != early_before + 1) fail("clearing REPLAY_EN did not end the replay with a redirect");
    wait_execution(long_loop, 4, 6000);
    set_ctrl(CTRL_ALL);

    wait_execution(grows, 12, 40000);
    finish_run(cover_forced_exits >= 2 && cover_exits >= 10 && loop_replays[stable] >= 3 && loop_replays[spans] >= 3 &&
               loop_replays[long_loop] >= 2);
  endtask

  // Replay tags seen as the only outstanding bundle of a live loop while a ninth loop was refused a slot
  bit held_tag_seen [TAGS];

  function automatic int held_tags();
    int total;
    total = 0;
    for (int tag = 0; tag < TAGS; tag++) total += int'(held_tag_seen[tag]);
    return total;
  endfunction

  // Holds retirement from the next replay of the first of nine loops until the ninth has run or the
  // window is full. The first eight then keep every loop slot live, so the ninth must stay in
  // pass-through. The oldest replay bundle is then squashed and resent from its slot.
  task automatic hold_nine_loops(input int loops [9]);
    int first;
    int last;
    int starts;
    int executions;
    int oldest;
    int live;
    bit usable;
    int bundles_of [MAX_LOOPS];
    int executions_of [9];
    first = loops[0];
    last = loops[8];
    starts = cover_replay_starts;
    while (!(cover_replay_starts != starts && replay_loop_now == first) && cycle < 200000) @(negedge clk);
    retire_hold = 1'b1;
    executions = arch_exec[last];
    foreach (loops[index]) executions_of[index] = arch_exec[loops[index]];

    // A busy trainer drops records, so a loop may still be short of the threshold here. One that
    // has replayed before stays usable, because its trip count never changes and it is never blocked.
    usable = 1'b1;
    for (int index = 1; index < 8; index++) if (loop_replays[loops[index]] == 0) usable = 1'b0;
    for (int waited = 0; waited < 600; waited++) begin
      @(negedge clk);
      if (arch_exec[last] > executions || outstanding.size() >= TAGS - 1) break;
    end
    live = live_loops();
    if (verbose) $display("bench: cycle %0d %0d loops live, %0d bundles outstanding with retirement held", cycle, live,
                          outstanding.size());

    foreach (outstanding[index])
      if (bundle_replay[outstanding[index]] && bundle_loop[outstanding[index]] >= 0) bundles_of[bundle_loop[outstanding[index]]]++;

    // The live loops only grow while retirement is held, so a loop that ran through in pass-through
    // with fewer than eight live was refused a free slot. Once the ninth loop has run, the eight
    // before it have all been sighted, so eight must be live.
    if (usable && live < 8)
      for (int index = 1; index < 8; index++)
        if (arch_exec[loops[index]] > executions_of[index] && bundles_of[loops[index]] == 0)
          fail($sformatf("loop at %h ran in pass-through with %0d loops live and retirement held", pc_of(loop_start[loops[index]]), live));
    if (usable && arch_exec[last] > executions && live != 8)
      fail($sformatf("%0d loops live after nine loops ran with retirement held, 8 expected", live));

    // tags that alone keep their slot live while the ninth loop is refused one
    if (usable && arch_exec[last] > executions && live == 8) begin
      foreach (outstanding[index])
        if (bundle_replay[outstanding[index]] && bundle_loop[outstanding[index]] >= 0 && bundles_of[bundle_loop[outstanding[index]]] == 1)
          held_tag_seen[outstanding[index]] = 1'b1;
    end

    oldest = -1;
    foreach (outstanding[index]) if (oldest < 0 && bundle_replay[outstanding[index]]) oldest = outstanding[index];
    if (oldest < 0) begin
      fail("no replay bundle outstanding with retirement held");
    end else begin
      request_squash_tag = oldest;
      request_squash = 1'b1;
      for (int waited = 0; waited < 200 && request_squash; waited++) @(negedge clk);
      if (request_squash) fail("the squash into the oldest replay bundle was never sent");
      request_squash = 1'b0;
    end
    clocks(30);
    retire_hold = 1'b0;
  endtask

  task automatic run_resident();
    int resident;
    int nine [9];
    int wide [8];
    int region;
    int outer;
    int wide_outer;
    int holds;
    int pass;
    program_clear();

    // Eight bodies of 17 come first, so after reset they fill the eight invalid slots and then
    // stay resident. Their wrapped lanes read the second copy of the store.
    emit_code(6);
    region = cursor;
    for (int index = 0; index < 8; index++) begin
      emit_code(3);
      spread_loop(17);
      wide[index] = emit_loop(17, 4);
    end
    wide_outer = emit_outer_loop(region, 6);

    emit_code(20);
    region = cursor;
    align_to_slot(5);
    resident = emit_loop(6, 10);
    emit_code(20);
    void'(emit_loop(3, 8));
    emit_code(15);
    void'(emit_outer_loop(region, 5));
    emit_code(6);
    align_to_slot(0);
    region = cursor;
    for (int index = 0; index < 9; index++) begin
      emit_code(2);
      nine[index] = emit_loop(3, 6);
    end
    outer = emit_outer_loop(region, 9);
    emit_code(10);
    emit_jump(0);
    arch_reset();
    pd_bubble_percent = 0;
    retire_min_age = 3;
    power_on(CTRL_ALL, 3'd1);
    start_traffic();

    wait_execution(wide_outer, 1, 20000);
    foreach (wide[index])
      if (loop_resident[wide[index]] == 0)
        fail($sformatf("loop at %h, one of eight captured into empty slots, was never replayed while resident",
                       pc_of(loop_start[wide[index]])));

    // Every third pass over the nine loops from the sixth on is held, until every tag has been a
    // held replay bundle. The two passes between let the loops evict each other, so most holds
    // start with eight captures.
    pass = 5;
    holds = 0;
    while (holds < 48 && held_tags() < TAGS) begin
      while (arch_exec[outer] * 9 + arch_iter[outer] < pass && cycle < 200000) @(negedge clk);
      hold_nine_loops(nine);
      holds++;
      pass = arch_exec[outer] * 9 + arch_iter[outer] + 3;
    end
    $display("bench: %0d holds of the nine loops, %0d of %0d tags held alone in a live slot", holds, held_tags(), TAGS);
    traffic(300);
    // Below 16 lanes the nine loops take more bundles than a hold leaves room for, so no tag
    // is ever the only one keeping a slot live. The tag goal holds at the built size only.
    finish_run(loop_resident[resident] >= 1 && cover_live_loops_max >= 8 && cover_clear_replay >= 1 &&
               (held_tags() == TAGS || LANES < 16));
  endtask

  task automatic run_squash_replay();
    program_clear();
    random_region(10, 1, 40, 6, 40, 1'b0);
    emit_code(6);
    align_to_slot(7);
    void'(emit_loop(64, 9));
    emit_code(6);
    emit_jump(0);
    arch_reset();
    pd_bubble_percent = 5;
    retire_min_age = 12;
    mispredict_delay_max = 7;
    squash_kind = SQUASH_REPLAY;
    plan_percent = 30;
    squash_percent = 1;
    power_on(CTRL_ALL, 3'd0);
    start_traffic();
    for (int phase = 0; phase < 16; phase++) begin
      queue_phase(phase % 2 == 1);
      traffic(1200);
    end
    finish_run(cover_clear_replay >= 30 && cover_clear_final >= 3 && cover_clear_first >= 3 && cover_redirect_replay >= 3 &&
               cover_squash_full >= 3 && cover_replay_age[1] > 0 && cover_replay_age[2] > 0 && cover_replay_age[3] > 0 &&
               cover_replay_age[4] > 0 && cover_replay_age[5] > 0 && cover_replay_age[6] > 0 && cover_replay_age[7] > 0 &&
               cover_replay_age[8] > 0);
  endtask

  task automatic run_squash_pass();
    program_clear();
    random_region(12, 1, 48, 4, 14, 1'b1);
    emit_code(10);
    emit_jump(0);
    arch_reset();
    pd_bubble_percent = 5;
    retire_min_age = 12;
    mispredict_delay_max = 5;
    squash_kind = SQUASH_PASS;
    plan_percent = 12;
    squash_percent = 1;
    check_settled_exits = 1'b1;
    power_on(CTRL_ALL, 3'd0);
    start_traffic();
    for (int phase = 0; phase < 16; phase++) begin
      queue_phase(phase % 2 == 1);
      traffic(1000);
    end
    finish_run(cover_clear_pass >= 40 && cover_clear_pass_midblock >= 5 && cover_clear_in_loop >= 5 &&
               cover_redirect_pass >= 10 && cover_replay_starts >= 10 && cover_exit_after_squash >= 1 &&
               cover_squash_full >= 3);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  int probe_loop;
  int long_replay_loop;

  function automatic void reset_program();
    int region;
    program_clear();
    region = cursor;
    emit_code(10);
    align_to_slot(0);
    probe_loop = emit_loop(4, 12);
    emit_code(6);
    void'(emit_outer_loop(region, 8));
    long_replay_loop = emit_loop(8, 160);
    emit_code(20);
    emit_jump(0);
    arch_reset();
  endfunction

  // Reads in the first APB cycle after a core reset ends
  task automatic access_after_core_reset();
    logic [31:0] value;
    bit error;
    @(posedge rst_n);
    wait (apb_presetn === 1'b1);
    read_register(REG_COUNTER_BASE, value, error);
    check_core_error("counter read in the first cycle after a core reset", error);
    expect_register(REG_CTRL, 32'(apb_ctrl));
  endtask

  // Whether the core replays again within limit cycles
  task automatic expect_replay(input bit wanted, input int limit);
    int previous;
    previous = cover_replay_starts;
    for (int waited = 0; waited < limit && cover_replay_starts == previous; waited++) @(negedge clk);
    if (wanted && cover_replay_starts == previous) fail($sformatf("no replay within %0d cycles", limit));
    if (!wanted && cover_replay_starts != previous) fail("replay while the configuration has it disabled");
  endtask

  // A core reset that starts offset core cycles after a CTRL write starts
  task automatic core_reset_in_write(input int offset, input logic [2:0] value);
    bit error;
    fork
      write_config(REG_CTRL, 32'(value), error);
      begin
        @(posedge apb_pclk);
        repeat (offset) @(posedge clk);
        core_reset(RESET_MIN_NS);
      end
    join
    if (rst_n !== 1'b1) @(posedge rst_n);
    expect_register(REG_CTRL, 32'(apb_ctrl));
    if (!(apb_ctrl[1] && apb_ctrl[0])) replay_forbidden_after = cycle;
  endtask

  task automatic core_reset_in_read(input int offset);
    logic [31:0] value;
    bit error;
    fork
      read_register(REG_COUNTER_BASE + 12'(4 * CNT_BUNDLES), value, error);
      begin
        @(posedge apb_pclk);
        repeat (offset) @(posedge clk);
        core_reset(RESET_MIN_NS);
      end
    join
    check_core_error($sformatf("counter read with a core reset %0d cycles in", offset), error);
    if (rst_n !== 1'b1) @(posedge rst_n);
  endtask

  task automatic run_reset_core();
    int stride;
    if (!$value$plusargs("stride=%d", stride)) stride = 1;
    reset_program();
    pd_bubble_percent = 5;
    counter_modeled[CNT_REPLAY_BUNDLES] = 1'b0;
    power_on(CTRL_ALL, 3'd0);
    start_traffic();
    traffic(random_range(300, 700));

    // mid-traffic, then the credit counter from its reset value
    fork
      core_reset(RESET_MIN_NS);
      access_after_core_reset();
    join
    check_credit_reserve();
    check_counter(CNT_BUNDLES);

    // mid-replay, with a clear of the counters right after
    wait_replay_end(2000);
    wait_replay_of(long_replay_loop, 8, 6000);
    fork
      core_reset(RESET_MIN_NS);
      begin
        @(posedge rst_n);
        clear_counters();
        check_counter(CNT_BUNDLES);
      end
    join
    expect_replay(1'b1, 1500);

    // in each cycle of a configuration write and of a counter read
    for (int offset = 0; offset < 90; offset += stride) begin
      core_reset_in_write(offset, (offset / stride) % 2 == 0 ? (CTRL_LOOKUP | CTRL_TRAIN) : CTRL_ALL);
      expect_replay(apb_ctrl == CTRL_ALL, 700);
    end
    for (int offset = 0; offset < 90; offset += stride) begin
      core_reset_in_read(offset);
      traffic(60);
    end
    set_ctrl(CTRL_ALL);
    expect_replay(1'b1, 1500);
    check_counter(CNT_BUNDLES);
    finish_run(reset_count >= 60);
  endtask

  // APB reset in the middle of a replay after the given number of configuration writes
  task automatic apb_reset_in_replay(input int writes);
    int early_before;
    for (int index = 0; index < writes; index++) set_ctrl(CTRL_ALL);
    // The writes take longer than a whole replay of the long loop, so the reset waits for
    // a fresh one and lands in its ninth bundle, far from its exit.
    wait_replay_end(2000);
    wait_replay_of(long_replay_loop, 8, 6000);
    early_before = cover_early_ends;
    fork
      apb_reset(RESET_MIN_NS);
      begin
        @(posedge apb_presetn);
        expect_register(REG_CTRL, 32'h0);
        expect_register(REG_CONF_THRESHOLD, 32'h1);
      end
    join
    clocks(40);
    if (cover_early_ends != early_before + 1) fail($sformatf("APB reset after %0d writes did not end the replay", writes));
    expect_replay(1'b0, 900);
    check_counter(CNT_BUNDLES);
    set_threshold(3'd0);
    set_ctrl(CTRL_ALL);
    expect_replay(1'b1, 1500);
  endtask

  task automatic apb_reset_in_write(input int offset, input logic [2:0] value);
    bit error;
    fork
      write_config(REG_CTRL, 32'(value), error);
      begin
        @(posedge apb_pclk);
        repeat (offset) @(posedge clk);
        apb_reset(RESET_MIN_NS);
      end
    join
    if (apb_presetn !== 1'b1) @(posedge apb_presetn);
    expect_register(REG_CTRL, 32'h0);
    expect_replay(1'b0, 300);
    set_threshold(3'd0);
    set_ctrl(CTRL_ALL);
    expect_replay(1'b1, 1200);
  endtask

  task automatic run_reset_apb();
    int stride;
    logic [31:0] value;
    bit error;
    bit aborted;
    if (!$value$plusargs("stride=%d", stride)) stride = 1;
    reset_program();
    pd_bubble_percent = 5;
    power_on(CTRL_ALL, 3'd0);
    start_traffic();
    traffic(random_range(300, 700));

    apb_reset_in_replay(0);
    apb_reset_in_replay(1);
    apb_reset_in_replay(2);
    apb_reset_in_replay(3);

    // a transfer started inside the reset must wait for its end
    fork
      apb_reset(RESET_MIN_NS * 2.0);
      begin
        clocks(20);
        apb_access(1'b0, REG_CONF_THRESHOLD, 32'h0, value, error, aborted, 1'b1);
        if (error || value !== 32'h1) fail($sformatf("read across an APB reset gave %h, error %0d", value, error));
        if (access_end_ns < apb_reset_rise_ns) fail("a transfer completed during the APB reset");
      end
    join
    set_threshold(3'd0);
    set_ctrl(CTRL_ALL);

    for (int offset = 0; offset < 90; offset += stride)
      apb_reset_in_write(offset, (offset / stride) % 2 == 0 ? CTRL_ALL : (CTRL_LOOKUP | CTRL_TRAIN));
    check_counter(CNT_BUNDLES);
    finish_run(cover_early_ends >= 4);
  endtask

  task automatic run_reset_both();
    int stride;
    if (!$value$plusargs("stride=%d", stride)) stride = 1;
    reset_program();
    pd_bubble_percent = 5;
    power_on(CTRL_ALL, 3'd0);
    start_traffic();
    traffic(random_range(200, 900));

    // together, mid-traffic
    fork
      core_reset(RESET_MIN_NS);
      apb_reset(RESET_MIN_NS);
      access_after_core_reset();
    join
    expect_register(REG_CTRL, 32'h0);
    set_threshold(3'd0);
    set_ctrl(CTRL_ALL);
    expect_replay(1'b1, 1500);

    // core first, APB overlapping, in mid-replay
    wait_replay_end(2000);
    wait_replay_of(long_replay_loop, 8, 6000);
    fork
      core_reset(RESET_MIN_NS);
      begin
        #(20.0);
        apb_reset(RESET_MIN_NS);
      end
    join
    expect_register(REG_CTRL, 32'h0);
    expect_replay(1'b0, 600);
    set_threshold(3'd0);
    set_ctrl(CTRL_ALL);
    expect_replay(1'b1, 1500);

    // APB first, core overlapping, with an access right after the core reset
    wait_replay_end(2000);
    wait_replay_of(long_replay_loop, 8, 6000);
    fork
      apb_reset(RESET_MIN_NS);
      begin
        #(25.0);
        core_reset(RESET_MIN_NS);
      end
      access_after_core_reset();
    join
    set_threshold(3'd0);
    set_ctrl(CTRL_ALL);
    expect_replay(1'b1, 1500);

    // both in each cycle of a configuration write
    for (int offset = 0; offset < 90; offset += stride) begin
      bit error;
      fork
        write_config(REG_CTRL, 32'(CTRL_LOOKUP | CTRL_TRAIN), error);
        begin
          @(posedge apb_pclk);
          repeat (offset) @(posedge clk);
          fork
            core_reset(RESET_MIN_NS);
            apb_reset(RESET_MIN_NS);
          join
        end
      join
      expect_register(REG_CTRL, 32'h0);
      expect_replay(1'b0, 400);
      set_threshold(3'd0);
      set_ctrl(CTRL_ALL);
      expect_replay(1'b1, 1500);
    end
    check_counter(CNT_BUNDLES);
    finish_run(reset_count >= 10);
  endtask

  // ---------------------------------------------------------------------------

  // Training records sent while the block is idle, spaced so none waits on another
  task automatic directed_training(input int executions, input int expected);
    logic [31:0] previous;
    logic [31:0] after;
    bit error;
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_TRAINED), previous, error);
    record_override = 1'b1;
    for (int execution = 0; execution < executions; execution++) begin
      @(posedge clk);
      be_branch_valid_next = 1'b1;
      be_branch_pc_next = pc_of(4000 + 64 * execution);
      be_branch_taken_count_next = 5'd9;
      be_branch_exit_next = 1'b1;
      @(posedge clk);
      be_branch_valid_next = 1'b0;
      repeat (30) @(posedge clk);
    end
    record_override = 1'b0;
    clocks(20);
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_TRAINED), after, error);
    if (after - previous != 32'(expected))
      fail($sformatf("TRAINED rose by %0d for %0d trained executions", after - previous, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] value;
    bit error;
    bit aborted;
    apb_access(write, address, 32'hffff_ffff, value, error, aborted);
    if (!error) fail($sformatf("%s at %h ended without apb_pslverr", what, address));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit error;
    bit aborted;
    int jumping;
    int stable;
    logic [31:0] abandoned_before;
    logic [31:0] trained_before;
    program_clear();
    emit_code(30);
    align_to_slot(2);
    stable = emit_loop(5, 10);
    emit_code(30);
    align_to_slot(11);
    jumping = emit_jumping_loop(12, 7, 4);
    emit_code(30);
    void'(emit_loop(9, 5));
    emit_code(30);
    emit_jump(0);
    arch_reset();
    pd_bubble_percent = 5;
    power_on(3'd0, 3'd1);

    // reset values
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_CONF_THRESHOLD, 32'h1);
    expect_register(REG_STATUS, 32'h0);
    for (int index = 0; index < COUNTERS; index++) expect_register(REG_COUNTER_BASE + 12'(4 * index), 32'h0);

    // read and write, unused bits, address bits 1:0
    write_config(REG_CTRL, 32'hffff_fffd, error);
    expect_register(REG_CTRL, 32'h5);
    write_config(REG_CTRL | 12'h3, 32'h0000_0002, error);
    expect_register(REG_CTRL | 12'h2, 32'h2);
    write_config(REG_CONF_THRESHOLD, 32'hffff_fff6, error);
    expect_register(REG_CONF_THRESHOLD, 32'h6);
    expect_register(REG_CONF_THRESHOLD | 12'h1, 32'h6);

    // errors, which change nothing
    expect_error(1'b1, REG_STATUS, "write of STATUS");
    expect_error(1'b0, REG_COUNT_CLEAR, "read of COUNT_CLEAR");
    for (int index = 0; index < COUNTERS; index++) expect_error(1'b1, REG_COUNTER_BASE + 12'(4 * index), "write of a counter");
    expect_error(1'b1, 12'h02c, "write of an unused address");
    expect_error(1'b0, 12'h02c, "read of an unused address");
    expect_error(1'b1, 12'h100, "write of an unused address");
    expect_error(1'b0, 12'h800, "read of an unused address");
    expect_error(1'b1, 12'hffc, "write of an unused address");
    expect_error(1'b0, 12'hffd, "read of an unused address");
    expect_register(REG_CTRL, 32'h2);
    expect_register(REG_CONF_THRESHOLD, 32'h6);
    expect_register(REG_STATUS, 32'h0);
    for (int index = 0; index < COUNTERS; index++) expect_register(REG_COUNTER_BASE + 12'(4 * index), 32'h0);

    // trainer, with and without TRAIN_EN
    set_ctrl(CTRL_TRAIN);
    directed_training(4, 4);
    set_ctrl(3'd0);
    directed_training(3, 0);

    // counters against the bench over traffic with replay
    clear_counters();
    for (int index = 0; index < COUNTERS; index++) expect_register(REG_COUNTER_BASE + 12'(4 * index), 32'h0);
    counter_modeled[CNT_REPLAY_BUNDLES] = 1'b1;
    counter_modeled[CNT_LOOPS] = 1'b1;
    counter_modeled[CNT_EXITS] = 1'b1;
    set_threshold(3'd2);
    for (int id = 0; id < loop_total; id++) replay_floor[id] = arch_exec[id] + 3;
    set_ctrl(CTRL_ALL);
    clear_counters();
    start_traffic();
    for (int round = 0; round < 6; round++) begin
      traffic(300);
      check_counter(CNT_BUNDLES);
      check_counter(CNT_SQUASHES);
    end
    drain();
    for (int index = 0; index < COUNTERS; index++) if (counter_modeled[index]) check_counter(index);
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_ABANDONED), value, error);
    if (error || value == 0) fail($sformatf("ABANDONED reads %0d after captures of a loop that is not straight-line", value));
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_TRAINED), value, error);
    if (error || value == 0 || longint'(value) > exit_records)
      fail($sformatf("TRAINED reads %0d for %0d executions retired", value, exit_records));

    // COUNT_CLEAR with bit 0 clear does nothing, with bit 0 set clears all
    apb_access(1'b1, REG_COUNT_CLEAR, 32'hffff_fffe, value, error, aborted);
    if (error) fail("write of 0 to COUNT_CLEAR ended with apb_pslverr");
    check_counter(CNT_BUNDLES);
    clear_counters();
    for (int index = 0; index < COUNTERS; index++) expect_register(REG_COUNTER_BASE + 12'(4 * index), 32'h0);

    // APB reset over traffic with CTRL = 0 before it
    // The core keeps CTRL at 0 through the reset, so the jumping loop, which is trained, starts
    // no capture to abandon and no record is trained. A capture or update that was under way
    // when CTRL was cleared ends well within the settling time.
    set_ctrl(3'd0);
    start_traffic();
    traffic(300);
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_ABANDONED), abandoned_before, error);
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_TRAINED), trained_before, error);
    apb_reset(2000.0);
    clocks(20);
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_COUNTER_BASE + 12'(4 * CNT_ABANDONED), abandoned_before);
    expect_register(REG_COUNTER_BASE + 12'(4 * CNT_TRAINED), trained_before);
    drain();
    set_threshold(3'd1);
    set_ctrl(CTRL_ALL);

    // STATUS during a long core reset
    fork
      core_reset(300.0);
      begin
        #(60.0);
        read_register(REG_STATUS, value, error);
        if (error || value[0] !== 1'b1) fail($sformatf("STATUS reads %h during a core reset", value));
        read_register(REG_COUNTER_BASE, value, error);
        if (!error) fail("counter read during a core reset ended without apb_pslverr");
      end
    join
    clocks(400);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_CTRL, 32'(CTRL_ALL));
    for (int index = 0; index < COUNTERS; index++) expect_register(REG_COUNTER_BASE + 12'(4 * index), 32'h0);
    finish_run(cover_replay_starts >= 3 && loop_replays[stable] >= 1 && loop_replays[jumping] == 0);
  endtask

  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int lengths [9] = '{3, 4, 5, 7, 11, 16, 24, 37, 64};
    int last;
    program_clear();
    forward_branch_rate = 0;
    for (int index = 0; index < 9; index++) begin
      emit_code(20);
      align_to_slot(index == 5 ? 0 : random_below(SLOTS));
      last = emit_loop(lengths[index], 2 + (150 * 16) / lengths[index]);
    end
    emit_code(20);
    emit_jump(0);
    arch_reset();
    pd_bubble_percent = 0;
    queue_phase(1'b0);
    retire_min_age = 2;
    retire_percent = 90;
    check_settled_exits = 1'b1;
    power_on(CTRL_ALL, 3'd0);
    start_traffic();
    wait_execution(last, 3, 60000);
    $display("FIGURE replay_bundles_per_cycle %0.3f", real'(window_bundles) / real'(window_cycles > 0 ? window_cycles : 1));
    $display("FIGURE replay_instructions_per_cycle %0.2f",
             real'(window_instructions) / real'(window_cycles > 0 ? window_cycles : 1));
    $display("FIGURE replay_window_cycles %0d", window_cycles);
    $display("FIGURE replay_window_start_ns %0.1f", real'(window_first_cycle) * 0.909);
    $display("FIGURE replay_window_end_ns %0.1f", real'(window_last_cycle) * 0.909);
    if (window_bundles != window_cycles)
      fail($sformatf("steady replay sent %0d bundles in %0d cycles", window_bundles, window_cycles));
    finish_run(window_cycles >= 2000);
  endtask

  // ---------------------------------------------------------------------------

  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) test_name = "passthrough";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 12;
    random_state = 32'h1bad_5eed ^ (32'(seed) * 32'h2545_f491);
    if (random_state == 0) random_state = 32'h1;
    counters_default();
    for (int index = 0; index < COUNTERS; index++) begin
      events[index] = 0;
      clear_low[index] = 0;
      clear_high[index] = 0;
    end
    for (int index = 0; index < 10; index++) begin
      cover_squash_age[index] = 0;
      cover_replay_age[index] = 0;
    end
    replay_forbidden_after = 0;
    arch_reset();
    $display("bench: run %s, seed %0d, %0d lanes", test_name, seed, LANES);
    case (test_name)
      "passthrough": run_passthrough();
      "capture": run_capture();
      "exit": run_exit();
      "resident": run_resident();
      "squash_replay": run_squash_replay();
      "squash_pass": run_squash_pass();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "registers": run_registers();
      "workload": run_workload();
      default: begin
        $display("BENCH FAIL unknown run %s", test_name);
        $finish;
      end
    endcase
  end
