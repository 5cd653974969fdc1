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
    int short_length;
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
    // Each of the nine loops replays in a single bundle, resident or captured, so a hold can leave
    // one tag alone in a live slot at any lane count.
    short_length = LANES >= 12 ? 3 : 2;
    emit_code(6);
    align_to_slot(0);
    region = cursor;
    for (int index = 0; index < 9; index++) begin
      emit_code(2);
      nine[index] = emit_loop(short_length, 1 + LANES / short_length);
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
    finish_run(loop_resident[resident] >= 1 && cover_live_loops_max >= 8 && cover_clear_replay >= 1 && held_tags() == TAGS);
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

  // Lookup blocks. With training off, sixteen loops are blocked one at a time by an execution that
  // runs three iterations past the trained count, so the last eight take the places of the first
  // eight in turn. Every loop that is not blocked must replay in each execution, the unrelated one
  // included, and each block past the eighth must release one held loop. Training is then turned
  // back on, and its writes must clear every block.
  task automatic run_blocks();
    int blocking [16];
    int unrelated;
    int length;
    int id;
    int replays;
    bit blocks_met;
    program_clear();
    forward_branch_rate = 0;
    emit_code(8);
    foreach (blocking[index]) begin
      emit_code(random_range(36, 48));
      if (chance(50)) align_to_slot(random_below(SLOTS));
      length = random_range(3, 9);
      spread_loop(length);
      blocking[index] = emit_loop(length, random_range(4, 6));
    end
    emit_code(40);
    spread_loop(5);
    unrelated = emit_loop(5, 6);
    emit_code(20);
    emit_jump(0);
    arch_reset();
    pd_bubble_percent = 5;
    retire_min_age = 3;
    mispredict_delay_max = 1;
    check_replay_due = 1'b1;
    power_on(CTRL_ALL, 3'd0);
    start_traffic();
    wait_execution(unrelated, 3, 6000);

    // one block per pass over the program, each with a pass after it to release a loop
    set_ctrl(CTRL_LOOKUP | CTRL_REPLAY);
    foreach (blocking[index]) begin
      id = blocking[index];
      wait_execution(unrelated, arch_exec[unrelated] + 1, 2000);
      change_trip(id, arch_exec[id], loop_trips[id][0] + 3);
      wait_execution(unrelated, arch_exec[unrelated] + 1, 2000);
      if (!loop_blocked[id]) fail($sformatf("the loop at %h was not blocked after its replay exited three iterations early",
                                            pc_of(loop_start[id])));
      wait_execution(unrelated, arch_exec[unrelated] + 1, 2000);
      if (release_credits != 0) fail($sformatf("no held loop replayed again in the pass after block %0d", index + 1));
    end

    // retraining
    set_ctrl(CTRL_ALL);
    wait_execution(unrelated, arch_exec[unrelated] + 3, 6000);
    foreach (blocking[index])
      if (loop_blocked[blocking[index]]) fail($sformatf("the loop at %h is still blocked after its exits were trained",
                                                        pc_of(loop_start[blocking[index]])));
    $display("bench: %0d blocks, %0d released by a later block, %0d cleared by training", cover_blocks, cover_block_releases,
             cover_block_retrained);
    blocks_met = cover_blocks == 16 && cover_block_releases == 8 && cover_block_retrained == 8 && loop_replays[unrelated] >= 40;

    // NO_BLOCK, with training off so that a block stays until training is turned on again
    set_ctrl(CTRL_LOOKUP | CTRL_REPLAY | CTRL_NO_BLOCK);
    no_block_squash(blocking[0], 1'b0, "set");
    set_ctrl(CTRL_LOOKUP | CTRL_REPLAY);
    no_block_squash(blocking[1], 1'b1, "cleared again");
    id = blocking[1];
    replays = loop_replays[id];
    held_watch_loop = id;
    wait_execution(id, arch_exec[id] + 1, 4000);
    set_ctrl(CTRL_LOOKUP | CTRL_REPLAY | CTRL_NO_BLOCK);
    block_note[id] = "set while the loop's block is held";
    wait_execution(id, arch_exec[id] + 2, 4000);
    held_watch_loop = -1;
    set_ctrl(CTRL_ALL | CTRL_NO_BLOCK);
    wait_execution(id, arch_exec[id] + 4, 6000);
    if (loop_replays[id] == replays)
      fail($sformatf("NO_BLOCK set: the held block of the loop at %h stayed after the trainer wrote its entry",
                     pc_of(loop_start[id])));
    no_block_cases++;
    set_ctrl(CTRL_ALL);
    $display("bench: %0d NO_BLOCK cases", no_block_cases);
    finish_run(blocks_met && no_block_cases == 3);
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

    // The NO_BLOCK cases come before the sweeps, so that a write that a core reset should fail but
    // does not is reported here before the sweeps use up the error limit.
    no_block_core_resets();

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
    $display("bench: %0d NO_BLOCK cases", no_block_cases);
    finish_run(reset_count >= 60 && no_block_cases == 3);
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
    no_block_apb_reset();
    $display("bench: %0d NO_BLOCK cases", no_block_cases);
    finish_run(cover_early_ends >= 4 && no_block_cases == 2);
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
    bit registers_met;
    bit floor_met;
    bit changes_met;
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
    expect_register(REG_CTRL, 32'hd);
    write_config(REG_CTRL, 32'hffff_fff8, error);
    no_block_expect_ctrl(32'h8, "written with bits 31:3 set");
    write_config(REG_CTRL, 32'h0000_0007, error);
    no_block_expect_ctrl(32'h7, "cleared with bits 2:0 set");
    no_block_cases++;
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
    // the resend, which apb_pclk paces
    clocks(core_cycles(364.0));
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_CTRL, 32'(CTRL_ALL));
    for (int index = 0; index < COUNTERS; index++) expect_register(REG_COUNTER_BASE + 12'(4 * index), 32'h0);
    registers_met = cover_replay_starts >= 3 && loop_replays[stable] >= 1 && loop_replays[jumping] == 0;

    // MIN_TRIP on a program of its own, from both resets
    check_min_trip(floor_met);
    check_floor_changes(changes_met);
    $display("bench: %0d NO_BLOCK cases", no_block_cases);
    finish_run(registers_met && floor_met && changes_met && no_block_cases == 1);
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
    $display("FIGURE replay_window_start_ns %0.1f", window_start_ns);
    $display("FIGURE replay_window_end_ns %0.1f", window_end_ns);
    if (window_bundles != window_cycles)
      fail($sformatf("steady replay sent %0d bundles in %0d cycles", window_bundles, window_cycles));
    finish_run(window_cycles >= 2000);
  endtask

  // ---------------------------------------------------------------------------
  // MIN_TRIP

  // The program starts with straight code where predecode is parked between passes, so that each pass
  // runs every loop once and MIN_TRIP changes while no loop is under way. The loops are 20 fetch blocks
  // apart because the lookups of a loop in pass-through hold the trainer off the macros, and an exit
  // record that came while the one before still waited would not be trained.
  localparam int PARK_WORDS = 80;
  localparam int RAN_THROUGH = 0;
  localparam int RAN_REPLAY = 1;
  localparam int RAN_RESIDENT = 2;
  localparam int RAN_CAPTURED = 3;

  int top_loop;
  int eleven_loop;
  int twelve_loop;
  int captured_loop;
  int short_loop;
  int stalled_loop;
  int restart_loop;
  int mark_replays [MAX_LOOPS];
  int mark_exec [MAX_LOOPS];
  int floor_cases = 0;

  function automatic void floor_program();
    program_clear();
    emit_code(PARK_WORDS);
    top_loop = emit_loop(1, 4094);
    emit_code(320);
    spread_loop(5);
    eleven_loop = emit_loop(5, 11);
    emit_code(320);
    spread_loop(7);
    twelve_loop = emit_loop(7, 12);
    emit_code(320);
    align_to_slot(0);
    captured_loop = emit_loop(40, 9);
    emit_code(320);
    spread_loop(3);
    short_loop = emit_loop(3, 3);
    emit_code(320);
    spread_loop(5);
    restart_loop = emit_loop(5, 20);
    emit_code(320);
    align_to_slot(8);
    stalled_loop = emit_loop(8, 600);
    emit_code(24);
    emit_jump(0);
    arch_reset();
  endfunction

  function automatic bit fetch_parked();
    return word_of(fetch_pc) >= 16 && word_of(fetch_pc) < PARK_WORDS - 16;
  endfunction

  // Runs predecode from the park through the whole program and back, then lets every bundle retire
  task automatic floor_pass();
    int waited;
    start_traffic();
    waited = 0;
    while (word_of(fetch_pc) < PARK_WORDS && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    while (!fetch_parked() && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 40000) fail("predecode did not come round the program within 40000 cycles");
    drain();
  endtask

  function automatic void floor_mark();
    for (int id = 0; id < loop_total; id++) begin
      mark_replays[id] = loop_replays[id];
      mark_exec[id] = arch_exec[id];
    end
  endfunction

  // How the loop ran since the mark: through only, or replayed with its last replay starting resident
  // (iteration 1) or after a capture (iteration 2)
  function automatic void expect_ran(int id, int how, string when);
    int replays;
    string name;
    name = $sformatf("loop at %h (trip count %0d) %s", pc_of(loop_start[id]), loop_trips[id][0], when);
    replays = loop_replays[id] - mark_replays[id];
    if (arch_exec[id] == mark_exec[id]) fail($sformatf("%s did not run", name));
    if (how == RAN_THROUGH && replays != 0) fail($sformatf("%s replayed %0d times, it must pass through", name, replays));
    if (how != RAN_THROUGH && replays == 0) fail($sformatf("%s passed through, it must replay", name));
    if (how == RAN_RESIDENT && replays > 0 && loop_first_iter[id] != 1)
      fail($sformatf("%s replayed from iteration %0d, resident from iteration 1 expected", name, loop_first_iter[id]));
    if (how == RAN_CAPTURED && replays > 0 && loop_first_iter[id] != 2)
      fail($sformatf("%s replayed from iteration %0d, after its capture from iteration 2 expected", name, loop_first_iter[id]));
  endfunction

  // LOOPS against the replays the bench saw start, and no capture abandoned
  task automatic check_park_counters();
    expect_register(REG_COUNTER_BASE + 12'(4 * CNT_LOOPS), 32'(events[CNT_LOOPS]));
    expect_register(REG_COUNTER_BASE + 12'(4 * CNT_ABANDONED), 32'h0);
  endtask

  // Outcome of each loop since the mark, the loops in program order
  task automatic expect_pass(input int how [7], input string when);
    int order [7];
    order = '{top_loop, eleven_loop, twelve_loop, captured_loop, short_loop, restart_loop, stalled_loop};
    foreach (order[index]) expect_ran(order[index], how[index], when);
    check_park_counters();
    floor_cases++;
  endtask

  task automatic floor_registers();
    bit error;
    expect_register(REG_MIN_TRIP, 32'h0);
    set_min_trip(32'hffff_ffff);
    expect_register(REG_MIN_TRIP, 32'h0000_0fff);
    write_config(REG_MIN_TRIP | 12'h3, 32'h1234_55a5, error);
    if (error) fail("write of MIN_TRIP with address bits 1:0 set ended with apb_pslverr");
    expect_register(REG_MIN_TRIP | 12'h1, 32'h0000_05a5);
    set_min_trip(32'hffff_fa5a);
    expect_register(REG_MIN_TRIP | 12'h2, 32'h0000_0a5a);
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_CONF_THRESHOLD, 32'h1);
    set_threshold(3'd6);
    set_ctrl(CTRL_TRAIN);
    expect_register(REG_MIN_TRIP, 32'h0000_0a5a);

    // the addresses around it, which change nothing
    expect_error(1'b1, 12'h02c, "write of an unused address");
    expect_error(1'b0, 12'h02c, "read of an unused address");
    expect_error(1'b1, 12'h02f, "write of an unused address");
    expect_error(1'b1, 12'h034, "write of an unused address");
    expect_error(1'b0, 12'h034, "read of an unused address");
    expect_register(REG_MIN_TRIP, 32'h0000_0a5a);
    expect_register(REG_CTRL, 32'(CTRL_TRAIN));
    expect_register(REG_CONF_THRESHOLD, 32'h6);
    set_min_trip(0);
    expect_register(REG_MIN_TRIP, 32'h0);
    floor_cases++;
  endtask

  // Stops predecode once it has taken the first sighting of the loop's branch, so that the next
  // iteration, which spans three fetch blocks, is being captured
  task automatic pause_in_capture(input int id);
    logic [PC_W-1:0] start;
    logic [PC_W-1:0] branch_block;
    logic [PC_W-1:0] previous;
    int waited;
    start = pc_of(loop_start[id]);
    branch_block = pc_of(loop_start[id] + loop_length[id] - 1) & ~48'h3f;
    previous = fetch_pc;
    waited = 0;
    while (!(fetch_pc == start && (previous & ~48'h3f) == branch_block) && waited < 20000) begin
      previous = fetch_pc;
      @(negedge clk);
      waited++;
    end
    fetch_enable = 1'b0;
    if (waited >= 20000) fail($sformatf("predecode never took the branch of the loop at %h", start));
  endtask

  // Holds retirement in the replay of the loop until the tag window is full and the replay stalls
  task automatic stall_replay(input int id);
    wait_replay_of(id, 8, 20000);
    retire_hold = 1'b1;
    for (int waited = 0; waited < 400 && outstanding.size() < TAGS; waited++) @(negedge clk);
    clocks(20);
    if (outstanding.size() != TAGS || !replay_active || replay_loop_now != id)
      fail($sformatf("the replay of the loop at %h did not stall with the tag window full", pc_of(loop_start[id])));
  endtask

  task automatic squash_tag(input int tag);
    request_squash_tag = tag;
    request_squash = 1'b1;
    for (int waited = 0; waited < 200 && request_squash; waited++) @(negedge clk);
    if (request_squash) fail($sformatf("the clear squash of bundle %0d was never sent", tag));
    request_squash = 1'b0;
  endtask

  // The replay that ends next must be the loop's, at its counted exit
  task automatic expect_counted_exit(input int id, input int exits, input int early);
    int execution;
    execution = arch_exec[id];
    for (int waited = 0; waited < 4000 && cover_exits == exits; waited++) @(negedge clk);
    clocks(10);
    if (cover_exits != exits + 1 || cover_early_ends != early || arch_exec[id] != execution + 1 ||
        loop_replay_exec[id] != execution)
      fail($sformatf("the replay of the loop at %h did not go on to its exit (%0d exits, %0d early ends)",
                     pc_of(loop_start[id]), cover_exits - exits, cover_early_ends - early));
  endtask

  task automatic check_min_trip(output bit met);
    int clear_replay_before;
    int clear_pass_before;
    int exits_before;
    int resets_before;
    int exits;
    int early;
    int replays;
    int tag;
    int first;
    int execution;
    bit error;
    int through_all [7] = '{RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH};
    clear_replay_before = cover_clear_replay;
    clear_pass_before = cover_clear_pass;
    exits_before = cover_exits;
    resets_before = reset_count;
    floor_program();
    pd_bubble_percent = 5;
    check_settled_exits = 1'b1;
    counter_modeled[CNT_REPLAY_BUNDLES] = 1'b1;
    counter_modeled[CNT_LOOPS] = 1'b1;
    counter_modeled[CNT_EXITS] = 1'b1;
    power_on(3'd0, 3'd1);
    floor_registers();

    // 4,095 takes every loop out, 4,094 lets the longest back in
    set_threshold(3'd0);
    set_min_trip(4095);
    set_ctrl(CTRL_ALL);
    floor_mark();
    floor_pass();
    floor_pass();
    expect_pass(through_all, "with MIN_TRIP at 4,095");
    set_min_trip(4094);
    floor_mark();
    floor_pass();
    expect_pass('{RAN_CAPTURED, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH},
                "with MIN_TRIP at 4,094");

    // trip counts one below and at the floor
    set_min_trip(12);
    floor_mark();
    floor_pass();
    expect_pass('{RAN_RESIDENT, RAN_THROUGH, RAN_CAPTURED, RAN_THROUGH, RAN_THROUGH, RAN_CAPTURED, RAN_CAPTURED},
                "with MIN_TRIP at 12");
    set_min_trip(11);
    floor_mark();
    floor_pass();
    expect_pass('{RAN_RESIDENT, RAN_CAPTURED, RAN_RESIDENT, RAN_THROUGH, RAN_THROUGH, RAN_RESIDENT, RAN_RESIDENT},
                "with MIN_TRIP at 11");

    // floor raised in a capture: the capture completes, no replay follows, and the resident loops
    // below the new floor pass through until it is lowered again
    set_min_trip(9);
    floor_mark();
    start_traffic();
    pause_in_capture(captured_loop);
    clocks(30);
    set_min_trip(13);
    floor_pass();
    expect_pass('{RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_THROUGH, RAN_THROUGH, RAN_RESIDENT, RAN_RESIDENT},
                "with MIN_TRIP raised from 9 to 13 in its capture");
    floor_mark();
    floor_pass();
    expect_pass('{RAN_RESIDENT, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_RESIDENT, RAN_RESIDENT},
                "with MIN_TRIP at 13");
    set_min_trip(9);
    floor_mark();
    floor_pass();
    expect_pass('{RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_THROUGH, RAN_RESIDENT, RAN_RESIDENT},
                "with MIN_TRIP lowered to 9");

    // floor 0, and raised over the long loop's trip count while its replay is stalled
    set_min_trip(0);
    floor_mark();
    start_traffic();
    stall_replay(stalled_loop);
    exits = cover_exits;
    early = cover_early_ends;
    set_min_trip(601);
    if (!replay_active) fail("the replay ended before the write of MIN_TRIP completed");
    retire_hold = 1'b0;
    expect_counted_exit(stalled_loop, exits, early);
    floor_pass();
    expect_pass('{RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_CAPTURED, RAN_RESIDENT, RAN_RESIDENT},
                "with MIN_TRIP at 0, then 601 from the long loop's replay on");
    floor_mark();
    floor_pass();
    expect_pass('{RAN_RESIDENT, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH},
                "with MIN_TRIP at 601");

    // clear squash into the stalled replay after the floor went over its trip count
    set_min_trip(0);
    floor_mark();
    start_traffic();
    stall_replay(stalled_loop);
    exits = cover_exits;
    early = cover_early_ends;
    set_min_trip(601);
    tag = -1;
    foreach (outstanding[index])
      if (tag < 0 && index >= 4 && bundle_replay[outstanding[index]] && bundle_loop[outstanding[index]] == stalled_loop)
        tag = outstanding[index];
    if (tag < 0) begin
      fail("no replay bundle of the long loop outstanding to squash");
    end else begin
      replays = cover_clear_replay;
      squash_tag(tag);
      retire_hold = 1'b0;
      expect_counted_exit(stalled_loop, exits, early);
      if (cover_clear_replay != replays + 1) fail("the clear squash did not restart the long loop's replay");
    end
    floor_pass();
    expect_pass('{RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT},
                "with MIN_TRIP at 0, then 601 before a clear squash of the long loop's replay");

    // With retirement held from before the short loop, its replay ends and the floor goes over its trip
    // count. A clear squash of the first replay bundle resends the whole replay, and one of the bundle
    // before it, which holds the sighting, refetches the branch, whose new lookup is below the floor.
    set_min_trip(0);
    floor_mark();
    start_traffic();
    while (!(word_of(fetch_pc) >= loop_start[restart_loop] - 2 * SLOTS && word_of(fetch_pc) <= loop_start[restart_loop]) &&
           cycle < 400000) @(negedge clk);
    retire_hold = 1'b1;
    wait_replay_of(restart_loop, 1, 2000);
    exits = cover_exits;
    for (int waited = 0; waited < 400 && cover_exits == exits; waited++) @(negedge clk);
    fetch_enable = 1'b0;
    clocks(20);
    if (cover_exits != exits + 1) fail("the short replay did not reach its exit with retirement held");
    set_min_trip(21);
    first = -1;
    foreach (outstanding[index])
      if (first < 0 && bundle_replay[outstanding[index]] && bundle_first_replay[outstanding[index]] &&
          bundle_loop[outstanding[index]] == restart_loop)
        first = index;
    if (first < 1 || bundle_replay[outstanding[first - 1]]) begin
      fail("no first replay bundle with a pass-through bundle before it outstanding");
    end else begin
      squash_tag(outstanding[first]);
      for (int waited = 0; waited < 400 && cover_exits == exits + 1; waited++) @(negedge clk);
      clocks(20);
      if (cover_exits != exits + 2) fail("the replay squashed after its exit did not reach its exit again");
      first = -1;
      foreach (outstanding[index])
        if (first < 0 && bundle_replay[outstanding[index]] && bundle_loop[outstanding[index]] == restart_loop) first = index;
      if (first < 1) begin
        fail("the resent replay is not outstanding");
      end else begin
        replays = loop_replays[restart_loop];
        squash_tag(outstanding[first - 1]);
        clocks(10);
        execution = arch_exec[restart_loop];
        retire_hold = 1'b0;
        start_traffic();
        wait_execution(restart_loop, execution + 1, 4000);
        if (loop_replays[restart_loop] != replays)
          fail("the loop replayed after a clear squash of its sighting, with the floor above its trip count");
      end
    end
    floor_pass();
    expect_pass('{RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_REPLAY, RAN_RESIDENT},
                "with MIN_TRIP at 0, then 21 after the short loop's replay");
    floor_cases++;

    // A MIN_TRIP write that a core reset overlaps fails, and the core takes the old floor back
    set_min_trip(12);
    fork
      write_config(REG_MIN_TRIP, 32'd9, error);
      begin
        @(posedge apb_pclk);
        core_reset(RESET_MIN_NS);
      end
    join
    if (!error) fail("a MIN_TRIP write across a core reset ended without apb_pslverr");
    if (rst_n !== 1'b1) @(posedge rst_n);
    expect_register(REG_MIN_TRIP, 32'd12);
    expect_register(REG_CTRL, 32'(CTRL_ALL));
    floor_mark();
    floor_pass();
    floor_pass();
    expect_pass('{RAN_REPLAY, RAN_THROUGH, RAN_REPLAY, RAN_THROUGH, RAN_THROUGH, RAN_REPLAY, RAN_REPLAY},
                "after a core reset with MIN_TRIP at 12");

    // A MIN_TRIP write as the core comes out of reset waits for the resend, and the core ends with it
    fork
      core_reset(RESET_MIN_NS);
      begin
        @(posedge rst_n);
        write_config(REG_MIN_TRIP, 32'd11, error);
        if (error) fail("a MIN_TRIP write after a core reset ended with apb_pslverr");
      end
    join
    expect_register(REG_MIN_TRIP, 32'd11);
    floor_mark();
    floor_pass();
    floor_pass();
    expect_pass('{RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_THROUGH, RAN_THROUGH, RAN_REPLAY, RAN_REPLAY},
                "after a core reset with MIN_TRIP written to 11 as it ended");

    // APB reset alone: MIN_TRIP reads 0 and the core runs with 0
    apb_reset(RESET_MIN_NS);
    clocks(20);
    expect_register(REG_MIN_TRIP, 32'h0);
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_CONF_THRESHOLD, 32'h1);
    set_threshold(3'd0);
    set_ctrl(CTRL_ALL);
    floor_mark();
    floor_pass();
    expect_pass('{RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY},
                "after an APB reset with MIN_TRIP at 11");

    // both resets together
    set_min_trip(12);
    fork
      core_reset(RESET_MIN_NS);
      apb_reset(RESET_MIN_NS);
    join
    clocks(20);
    expect_register(REG_MIN_TRIP, 32'h0);
    expect_register(REG_CTRL, 32'h0);
    set_threshold(3'd0);
    set_ctrl(CTRL_ALL);
    floor_mark();
    floor_pass();
    floor_pass();
    expect_pass('{RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY},
                "after both resets with MIN_TRIP at 12");
    $display("bench: %0d MIN_TRIP cases, %0d exits, %0d clear squashes of replay bundles, %0d of pass-through bundles",
             floor_cases, cover_exits - exits_before, cover_clear_replay - clear_replay_before,
             cover_clear_pass - clear_pass_before);
    met = floor_cases == 17 && cover_clear_replay - clear_replay_before == 2 && cover_clear_pass - clear_pass_before == 1 &&
          reset_count - resets_before == 4;
  endtask

  // ---------------------------------------------------------------------------
  // Configuration changes in the middle of a loop, and the first lookup after a core reset

  int change_cases = 0;

  task automatic expect_change(input int how [7], input string when);
    int order [7];
    order = '{top_loop, eleven_loop, twelve_loop, captured_loop, short_loop, restart_loop, stalled_loop};
    foreach (order[index]) expect_ran(order[index], how[index], when);
    check_park_counters();
    change_cases++;
  endtask

  // Word at which predecode must restart so that its first bundle holds the loop's branch
  function automatic int branch_block_start(int id);
    int branch;
    branch = loop_start[id] + loop_length[id] - 1;
    return branch - branch % SLOTS > loop_start[id] ? branch - branch % SLOTS : loop_start[id];
  endfunction

  task automatic check_floor_changes(output bit met);
    int exits;
    int early;
    int execution;
    int write_start;
    int write_end;
    int resumed;
    int waited;
    int bubbles;
    int all_resident [7] = '{RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT,
                             RAN_RESIDENT};
    int all_through [7] = '{RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH};

    // CONF_THRESHOLD raised to 7 in the long loop's replay. Since the core reset before, each loop has
    // been trained at most three times when the next pass looks it up, so its confidence is at most 2.
    floor_mark();
    start_traffic();
    stall_replay(stalled_loop);
    exits = cover_exits;
    early = cover_early_ends;
    set_threshold(3'd7);
    if (!replay_active) fail("the replay ended before the write of CONF_THRESHOLD completed");
    retire_hold = 1'b0;
    expect_counted_exit(stalled_loop, exits, early);
    floor_pass();
    expect_change(all_resident, "with CONF_THRESHOLD at 0, then 7 from the long loop's replay on");
    floor_mark();
    floor_pass();
    expect_change(all_through, "with CONF_THRESHOLD at 7");
    set_threshold(3'd0);
    floor_mark();
    floor_pass();
    expect_change(all_resident, "with CONF_THRESHOLD back at 0");

    // MIN_TRIP lowered to the long loop's trip count while the loop runs through, resident. The next
    // lookup after the core takes the value starts the replay, from the iteration after that sighting.
    set_min_trip(601);
    floor_mark();
    start_traffic();
    waited = 0;
    while (!(arch_exec[stalled_loop] == mark_exec[stalled_loop] && arch_iter[stalled_loop] >= 40) && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 40000) fail("the long loop did not reach its 40th iteration");
    write_start = arch_iter[stalled_loop];
    execution = arch_exec[stalled_loop];
    exits = cover_exits;
    early = cover_early_ends;
    set_min_trip(600);
    write_end = arch_iter[stalled_loop];
    if (arch_exec[stalled_loop] != execution) fail("the long loop's execution ended before the write of MIN_TRIP completed");
    expect_counted_exit(stalled_loop, exits, early);
    resumed = loop_first_iter[stalled_loop];
    if (loop_replay_exec[stalled_loop] != execution)
      fail("the long loop passed through to its exit after MIN_TRIP was lowered to its trip count");
    else if (resumed <= write_start || resumed > write_end + 16)
      fail($sformatf("replay of the long loop started from iteration %0d, MIN_TRIP was written from iteration %0d to %0d",
                     resumed, write_start, write_end));
    $display("bench: MIN_TRIP lowered from iteration %0d to %0d of the long loop, whose replay started from iteration %0d",
             write_start, write_end, resumed);
    floor_pass();
    expect_change('{RAN_RESIDENT, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_REPLAY},
                  "with MIN_TRIP at 601, then 600 in the long loop's pass-through");

    // Core reset with MIN_TRIP at 12, and the branch of the loop with trip count 11 in the first bundle
    // that the block accepts after it. The core runs with CTRL at 0 and an empty predictor then, so that
    // sighting passes through; from the resend on, the floor of 12 keeps the loop in pass-through.
    set_min_trip(12);
    if (outstanding.size() != 0) fail("bundles outstanding before the core reset at the loop's branch");
    // nothing is outstanding, so predecode restarts at the next instruction of the back end
    arch_pc = pc_of(branch_block_start(eleven_loop));
    bubbles = pd_bubble_percent;
    pd_bubble_percent = 0;
    floor_mark();
    fork
      core_reset(RESET_MIN_NS);
      begin
        @(negedge rst_n);
        start_traffic();
      end
      begin
        @(posedge rst_n);
        expect_register(REG_MIN_TRIP, 32'd12);
      end
    join
    for (waited = 0; waited < 200 && reset_accept_cycle < 0; waited++) @(negedge clk);
    pd_bubble_percent = bubbles;
    if (reset_accept_cycle < 0 || reset_accept_cycle != reset_ready_cycle ||
        reset_accept_block != (pc_of(branch_block_start(eleven_loop)) & ~48'h3f))
      fail($sformatf("the first bundle accepted after the core reset was at %h in cycle %0d, pd_ready rose in cycle %0d",
                     reset_accept_block, reset_accept_cycle, reset_ready_cycle));
    $display("bench: first bundle after the core reset at %h, accepted in cycle %0d, the first with pd_ready high",
             reset_accept_block, reset_accept_cycle);
    floor_pass();
    floor_pass();
    floor_pass();
    expect_change('{RAN_REPLAY, RAN_THROUGH, RAN_REPLAY, RAN_THROUGH, RAN_THROUGH, RAN_REPLAY, RAN_REPLAY},
                  "after a core reset with MIN_TRIP at 12 and the loop's branch first");
    $display("bench: %0d cases of configuration changes in a loop and after a core reset", change_cases);
    met = change_cases == 5;
  endtask

  // ---------------------------------------------------------------------------
  // NO_BLOCK

  task automatic no_block_expect_ctrl(input logic [31:0] expected, input string when);
    logic [31:0] value;
    bit error;
    read_register(REG_CTRL, value, error);
    if (error || value !== expected)
      fail($sformatf("NO_BLOCK %s: CTRL reads %h (apb_pslverr %0d), expected %h", when, value, error, expected));
  endtask

  // Stops predecode between two executions of the loop and lets every record before them train
  task automatic pause_outside_loop(input int id);
    int waited;
    for (waited = 0; waited < 20000 && (code_body[word_of(arch_pc)] == id || code_body[word_of(fetch_pc)] == id); waited++)
      @(negedge clk);
    drain();
    clocks(60);
    for (int settle = 0; settle < 2000 && !no_block_settled(); settle++) @(negedge clk);
    if (waited >= 20000 || code_body[word_of(arch_pc)] == id)
      fail($sformatf("predecode did not stop outside the loop at %h", pc_of(loop_start[id])));
  endtask

  function automatic void no_block_watch(int id, string when);
    no_block_case = when;
    squash_watch_loop = id;
    squash_watch_seen = 1'b0;
    squash_watch_restarted = 1'b0;
  endfunction

  // Without a block, the next sighting of the loop, in the same execution, replays again. A block
  // keeps it in pass-through, which execute_bundle checks at each replay start.
  function automatic void no_block_verdict(int id, bit blocks, string when);
    if (!squash_watch_seen)
      fail($sformatf("NO_BLOCK %s: no redirecting squash of a replay bundle of the loop at %h", when, pc_of(loop_start[id])));
    else if (squash_watch_core != int'(!blocks))
      fail($sformatf("NO_BLOCK %s: the squash came while the bench had the core's copy at %0d", when, squash_watch_core));
    else if (!blocks && !squash_watch_restarted)
      fail($sformatf("NO_BLOCK %s: the loop at %h did not replay at its next sighting after a redirecting squash of its replay",
                     when, pc_of(loop_start[id])));
    squash_watch_loop = -1;
    no_block_case = "";
    no_block_cases++;
  endfunction

  // One execution of the loop runs three iterations past its trained count, so its replay claims the
  // exit too early and the back end squashes that bundle with a redirect.
  task automatic no_block_squash(input int id, input bit blocks, input string when);
    int execution;
    pause_outside_loop(id);
    execution = arch_exec[id];
    change_trip(id, execution, loop_trips[id][0] + 3);
    no_block_watch(id, when);
    start_traffic();
    wait_execution(id, execution + 1, 20000);
    no_block_verdict(id, blocks, when);
  endtask

  // A read of CTRL with apb_pwdata[3] high and a CTRL write that a core reset fails leave the bit as
  // it was, and the core takes it with the rest of CTRL. The window from a core reset to the resend,
  // in which the core runs with CTRL at 0, holds no replay bundle to squash.
  task automatic no_block_core_resets();
    logic [31:0] value;
    bit error;
    bit aborted;
    apb_access(1'b0, REG_CTRL, 32'hffff_ffff, value, error, aborted);
    no_block_expect_ctrl(32'(CTRL_ALL), "clear, after a read of CTRL with apb_pwdata[3] high");
    set_threshold(3'd0);
    no_block_squash(probe_loop, 1'b1, "clear, after a read of CTRL with apb_pwdata[3] high");

    fork
      write_config(REG_CTRL, 32'(CTRL_ALL | CTRL_NO_BLOCK), error);
      begin
        @(posedge apb_pclk);
        core_reset(RESET_MIN_NS);
      end
    join
    if (!error) fail("NO_BLOCK: a CTRL write across a core reset ended without apb_pslverr");
    if (rst_n !== 1'b1) @(posedge rst_n);
    no_block_expect_ctrl(32'(CTRL_ALL), "clear, after a CTRL write that a core reset failed");
    wait_replay_of(probe_loop, 1, 8000);
    no_block_squash(probe_loop, 1'b1, "clear, after a CTRL write that a core reset failed");

    set_ctrl(CTRL_ALL | CTRL_NO_BLOCK);
    core_reset(RESET_MIN_NS);
    wait_replay_of(probe_loop, 1, 8000);
    no_block_squash(probe_loop, 1'b0, "set, after the resend that follows a core reset");
    set_ctrl(CTRL_ALL);
    expect_replay(1'b1, 1500);
  endtask

  // With NO_BLOCK set, a squash of the early exit leaves the loop unblocked. The next one waits
  // until the APB reset has set the core's CTRL to 0, so it blocks the loop with NO_BLOCK set
  // before the reset. The block must then stay with NO_BLOCK set again and training off.
  task automatic no_block_apb_reset();
    int execution;
    int waited;
    set_ctrl(CTRL_LOOKUP | CTRL_REPLAY | CTRL_NO_BLOCK);
    no_block_squash(probe_loop, 1'b0, "set, before an APB reset");
    pause_outside_loop(probe_loop);
    execution = arch_exec[probe_loop];
    change_trip(probe_loop, execution, loop_trips[probe_loop][0] + 3);
    no_block_watch(probe_loop, "set, with a redirecting squash in an APB reset");
    mispredict_hold = 1'b1;
    start_traffic();
    for (waited = 0; waited < 20000 && !(mispredict_pending && mispredict_replay && bundle_loop[mispredict_tag] == probe_loop);
         waited++)
      @(negedge clk);
    fork
      apb_reset(300.0);
      begin
        @(negedge apb_presetn);
        repeat (10) @(posedge apb_pclk);
        mispredict_hold = 1'b0;
      end
    join
    wait_execution(probe_loop, execution + 1, 20000);
    if (squash_watch_seen && squash_watch_apb !== 1'b0)
      fail("NO_BLOCK: the redirecting squash of the replay bundle came outside the APB reset");
    no_block_verdict(probe_loop, 1'b1, "set, with a redirecting squash in an APB reset");
    set_threshold(3'd0);
    set_ctrl(CTRL_LOOKUP | CTRL_REPLAY | CTRL_NO_BLOCK);
    wait_execution(probe_loop, arch_exec[probe_loop] + 2, 8000);
    set_ctrl(CTRL_ALL);
    wait_replay_of(probe_loop, 1, 8000);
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
      "blocks": run_blocks();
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
