// Directed runs of tekoa_lb, chosen by +test=NAME

  localparam logic [3:0] CTRL_RUN = CTRL_LOOKUP | CTRL_REPLAY | CTRL_TRAIN;

  // ---------------------------------------------------------------------------
  // Lookup blocks of loops already held

  // Loop A is blocked eight times within one replay, by redirecting squashes of its outstanding
  // bundles from the youngest back. With B held from before, no block may release B. Then eight
  // loops C1 to C8 are blocked, C8 twice within one replay, and none of them may replay until the
  // trainer writes its entry.
  task automatic run_block_again();
    int loop_a;
    int loop_b;
    int held [8];
    int gaps [8] = '{3, 4, 5, 3, 4, 5, 3, 4};
    int tags [10];
    int base [8];
    int replays_a;
    int replays_b;
    int execution;
    bit met;

    program_clear();
    emit_plain(7);
    loop_a = emit_loop("A", 1, 300);
    emit_plain(21);
    align_to_slot(3);
    loop_b = emit_loop("B", 1, 25);
    emit_plain(20);
    align_to_slot(8);
    foreach (held[index]) held[index] = emit_loop($sformatf("C%0d", index + 1), 1, 40);
    emit_plain(6);
    emit_jump(0);

    power_on(CTRL_RUN, 3'd1);
    train(loop_a, 300, 2);
    train(loop_b, 25, 2);
    arch_restart(0);
    fetch_redirect(pc_of(0));
    fetch_enable = 1'b1;

    // both captured, and B blocked by a squash of its first replay bundle
    hold_on_replay_of = loop_b;
    wait_replays(loop_b, 1, 8000, "first pass");
    squash_replay_bundle(replay_tags[0], 3);
    clocks(8);
    retire_hold = 1'b0;
    expect_replays(loop_a, 1, 2, "first pass");
    expect_replays(loop_b, 1, 2, "first pass");

    // A resident, held with ten bundles out, then blocked eight times
    hold_on_replay_of = loop_a;
    wait_replays(loop_a, 2, 8000, "second pass");
    expect_replays(loop_a, 2, 1, "second pass");
    wait_replay_bundles(10, 200, "second pass");
    foreach (tags[index]) tags[index] = replay_tags[index];
    for (int squash = 0; squash < 8; squash++) begin
      squash_replay_bundle(tags[9 - squash], 2);
      clocks(gaps[squash] - 1);
    end
    clocks(10);
    retire_hold = 1'b0;
    if (!loop_blocked[loop_a] || !loop_blocked[loop_b] || blocked_total() != 2)
      fail("bench: A and B are not the two loops held after the squashes");
    $display("bench: A held after eight redirecting squashes of its replay bundles %0d to %0d, B held before them",
             tags[9], tags[2]);

    // both held over the next two executions of each
    replays_a = loop_replays[loop_a];
    replays_b = loop_replays[loop_b];
    wait_execution(loop_b, arch_exec[loop_b] + 1, 4000, "B after the squashes of A");
    wait_execution(loop_b, arch_exec[loop_b] + 1, 8000, "B on the next pass");
    wait_execution(loop_a, arch_exec[loop_a] + 1, 8000, "A on the next pass");

    // the trainer's write of B's entry, then of A's, clears each block
    pause_fetch("training B");
    train(loop_b, 25, 1);
    fetch_enable = 1'b1;
    wait_execution(loop_b, arch_exec[loop_b] + 1, 8000, "B after its training");
    if (loop_replays[loop_b] == replays_b) fail("B did not replay after the trainer wrote its entry");
    if (loop_replays[loop_a] != replays_a) fail("A replayed with its block held");
    pause_fetch("training A");
    train(loop_a, 300, 1);
    fetch_enable = 1'b1;
    wait_execution(loop_a, arch_exec[loop_a] + 1, 8000, "A after its training");
    if (loop_replays[loop_a] == replays_a) fail("A did not replay after the trainer wrote its entry");
    if (blocked_total() != 0) fail("bench: a loop is still held after A and B were trained");

    // C1 to C7 blocked once each, C8 twice within its replay, youngest bundle first
    pause_fetch("training C1 to C8");
    foreach (held[index]) begin
      train(held[index], 40, 2);
      base[index] = loop_replays[held[index]];
    end
    fetch_enable = 1'b1;
    for (int index = 0; index < 7; index++) begin
      hold_on_replay_of = held[index];
      wait_replays(held[index], base[index] + 1, 8000, "blocking pass");
      squash_replay_bundle(replay_tags[0], 5);
      clocks(6);
      retire_hold = 1'b0;
    end
    hold_on_replay_of = held[7];
    wait_replays(held[7], base[7] + 1, 8000, "blocking pass");
    wait_replay_bundles(2, 100, "blocking pass");
    tags[1] = replay_tags[1];
    tags[0] = replay_tags[0];
    squash_replay_bundle(tags[1], 5);
    clocks(3);
    squash_replay_bundle(tags[0], 5);
    clocks(6);
    retire_hold = 1'b0;
    if (blocked_total() != 8) fail($sformatf("bench: %0d loops held after the blocking pass, 8 expected", blocked_total()));
    $display("bench: C1 to C8 held, C8 by squashes of its replay bundles %0d and then %0d", tags[1], tags[0]);

    // a full pass with all eight held
    foreach (held[index]) base[index] = loop_replays[held[index]];
    execution = arch_exec[held[7]];
    wait_execution(held[7], execution + 1, 8000, "pass with C1 to C8 held");

    // training clears them
    pause_fetch("training C1 to C8 again");
    foreach (held[index]) train(held[index], 40, 1);
    fetch_enable = 1'b1;
    wait_execution(held[7], arch_exec[held[7]] + 1, 8000, "pass after training C1 to C8");
    met = 1'b1;
    foreach (held[index])
      if (loop_replays[held[index]] == base[index]) begin
        fail($sformatf("%s did not replay after the trainer wrote its entry", loop_name[held[index]]));
        met = 1'b0;
      end
    finish_run(met && loop_replays[loop_a] > replays_a && loop_replays[loop_b] > replays_b);
  endtask

  // ---------------------------------------------------------------------------
  // A held loop blocked again in the cycle of its trainer write

  // Cycles in which the predictor takes a lookup block while the trainer writes the entry of the
  // same key, which is held: the case this run is written for. Counted from the block's own
  // signals, so that the run can tell whether it reached the case.
  int block_write_cycles = 0;

  always @(posedge clk)
    if (rst_n === 1'b1 && dut.u_predictor.block_set === 1'b1 &&
        (|(dut.u_predictor.blocked & dut.u_predictor.block_clear)) === 1'b1 &&
        dut.u_predictor.train_key === dut.u_predictor.block_pc[25:2])
      block_write_cycles++;

  // First lane of an outstanding bundle that holds the back branch of loop id, or -1
  function automatic int branch_lane(int tag, int id);
    for (int lane = 0; lane < LANES; lane++)
      if (tag_slots[tag][lane*SLOT_W + F_VALID] &&
          word_of(tag_pc[tag] + 4 * PC_W'(tag_offsets[tag][lane*6 +: 6])) == loop_start[id] + loop_length[id] - 1)
        return lane;
    return -1;
  endfunction

  // L1 to L7 are held. K replays with retirement stopped and is blocked by a redirecting squash of
  // a younger replay bundle, which takes the eighth entry, then by one of an older bundle in the
  // next cycle, while the records of one whole execution of K, trip count unchanged, reach the
  // trainer. The lead of the exit record over the squashes steps one cycle per attempt until the
  // trainer's write of K's entry falls in the cycle of the second block. Whichever of the two
  // comes first, no other loop may lose its block: L1 to L7 may not replay until the trainer
  // writes their entries. K may end held or free.
  task automatic run_block_write();
    localparam int TRIP_L = 24;
    localparam int TRIP_K = 48;
    int held [7];
    int loop_k;
    int base [7];
    int young;
    int old;
    int lead;
    int attempts;
    int seen;
    int left;
    bit met;

    program_clear();
    emit_plain(5);
    foreach (held[index]) held[index] = emit_loop($sformatf("L%0d", index + 1), 1, TRIP_L);
    emit_plain(7);
    align_to_slot(3);
    loop_k = emit_loop("K", 12, TRIP_K);
    emit_plain(9);
    emit_jump(0);

    power_on(CTRL_RUN, 3'd1);
    foreach (held[index]) train(held[index], TRIP_L, 2);
    train(loop_k, TRIP_K, 2);
    arch_restart(0);
    fetch_redirect(pc_of(0));
    fetch_enable = 1'b1;

    // all eight captured and replayed once
    wait_replays(loop_k, 1, 8000, "first pass");
    foreach (held[index]) expect_replays(held[index], 1, 2, "first pass");

    // L1 to L7 blocked one after another, each by a redirecting squash of its first replay bundle
    for (int index = 0; index < 7; index++) begin
      hold_on_replay_of = held[index];
      wait_replays(held[index], 2, 8000, "blocking pass");
      squash_replay_bundle(replay_tags[0], 5);
      clocks(6);
      retire_hold = 1'b0;
    end
    if (blocked_total() != 7) fail($sformatf("bench: %0d loops held after the blocking pass, 7 expected", blocked_total()));

    // K blocked twice with its trainer write moved one cycle per attempt
    met = 1'b0;
    attempts = 0;
    for (lead = 0; lead <= 10 && !met && !stream_lost; lead++) begin
      hold_on_replay_of = loop_k;
      wait_replays(loop_k, loop_replays[loop_k] + 1, 8000, $sformatf("attempt %0d", attempts + 1));
      wait_replay_bundles(10, 300, $sformatf("attempt %0d", attempts + 1));
      if (stream_lost || replay_tags.size() < 10) break;
      young = -1;
      for (int index = 6; index < replay_tags.size() && young < 0; index++)
        if (branch_lane(replay_tags[index], loop_k) >= 0) young = index;
      old = -1;
      for (int index = 2; index < young && old < 0; index++)
        if (branch_lane(replay_tags[index], loop_k) >= 0) old = index;
      if (young < 0 || old < 0) begin
        fail("bench: no two replay bundles of K that hold its branch");
        break;
      end
      attempts++;
      seen = block_write_cycles;
      young = replay_tags[young];
      old = replay_tags[old];

      // the records of one execution of K go out one a cycle, the exit record last, lead cycles
      // before the second squash
      left = TRIP_K - 1;
      while (left > 16) begin
        record_pc.push_back(branch_pc(loop_k));
        record_count.push_back(16);
        record_exit.push_back(1'b0);
        left -= 16;
      end
      record_pc.push_back(branch_pc(loop_k));
      record_count.push_back(left);
      record_exit.push_back(1'b1);
      if (record_pc.size() + lead > 2) clocks(record_pc.size() + lead - 2);
      squash_replay_bundle(young, branch_lane(young, loop_k));
      squash_replay_bundle(old, branch_lane(old, loop_k));
      clocks(12);
      retire_hold = 1'b0;
      met = block_write_cycles > seen;
      // K's block depends on which came first, so the bench no longer knows it
      loop_blocked[loop_k] = 1'b0;
      $display("bench: attempt %0d, exit record %0d cycles before the second squash of K (bundles %0d then %0d): %s",
               attempts, lead, young, old, met ? "the trainer wrote K's entry in the cycle of the second block"
                                                : "the write missed the second block");
      if (!met) begin
        // K free again, and trained, for the next attempt
        pause_fetch("training K");
        train(loop_k, TRIP_K, 1);
        fetch_enable = 1'b1;
      end
    end
    if (blocked_total() != 7)
      fail($sformatf("bench: %0d loops held besides K after its blocks, L1 to L7 expected", blocked_total()));

    // two whole passes of all eight loops, with L1 to L7 still held
    wait_execution(held[6], arch_exec[held[6]] + 1, 8000, "first pass after K's blocks");
    wait_execution(held[6], arch_exec[held[6]] + 1, 8000, "second pass after K's blocks");
    wait_execution(loop_k, arch_exec[loop_k] + 1, 8000, "second pass after K's blocks");

    // training clears them
    pause_fetch("training L1 to L7");
    foreach (held[index]) begin
      train(held[index], TRIP_L, 1);
      base[index] = loop_replays[held[index]];
    end
    fetch_enable = 1'b1;
    wait_execution(held[6], arch_exec[held[6]] + 1, 8000, "pass after training L1 to L7");
    wait_execution(held[6], arch_exec[held[6]] + 1, 8000, "pass after training L1 to L7");
    foreach (held[index])
      if (loop_replays[held[index]] == base[index]) begin
        fail($sformatf("%s did not replay after the trainer wrote its entry", loop_name[held[index]]));
        met = 1'b0;
      end
    finish_run(met);
  endtask

  // ---------------------------------------------------------------------------
  // Liveness of loop slots

  // A, sixteen instructions, replays 40 bundles, which all retire, so every tag was last used by
  // one of them. D1 to D7 then replay with retirement held, and X, trained but not resident, is
  // sighted in a bundle whose tag A's replay had last. A's slot is the only one not live, so X
  // must be captured into it at once. Then A replays 32 bundles and the core is reset. E1 to E8,
  // in one fetch block, are captured in the first 32 bundles after it, each into an invalid
  // slot, and on their next pass all eight must be resident.
  task automatic run_live_fresh();
    int loop_a;
    int loop_x;
    int others [7];
    int fills [8];
    int region;
    int trip_a;
    int base [8];
    int bundles;
    bit met;

    trip_a = 1 + 40 * LANES / 16;
    program_clear();
    emit_plain(17);
    loop_a = emit_loop("A", 16, trip_a);
    foreach (others[index]) others[index] = emit_loop($sformatf("D%0d", index + 1), 1, 6);
    loop_x = emit_loop("X", 1, 6);
    emit_plain(10);
    emit_jump(0);
    align_to_slot(0);
    region = cursor;
    emit_plain(8);
    foreach (fills[index]) fills[index] = emit_loop($sformatf("E%0d", index + 1), 1, 6);
    emit_plain(4);
    emit_jump(region);

    power_on(CTRL_RUN, 3'd1);
    train(loop_a, trip_a, 2);
    foreach (others[index]) train(others[index], 6, 2);
    arch_restart(0);
    fetch_redirect(pc_of(0));
    fetch_enable = 1'b1;

    // A and D1 to D7 take the eight slots, and X passes through
    wait_execution(loop_x, 1, 8000, "first pass");
    pause_fetch("training X");
    expect_replays(loop_a, 1, 2, "first pass");
    foreach (others[index]) expect_replays(others[index], 1, 2, "first pass");
    expect_replays(loop_x, 0, -1, "first pass");
    train(loop_x, 6, 2);

    // retirement stops after A's last replay bundle
    limit_after_exit_of = loop_a;
    sighting_watch = loop_x;
    sighting_tag = -1;
    fetch_enable = 1'b1;
    wait_execution(loop_x, 2, 8000, "second pass");
    retire_limit_serial = 32'h7fff_ffff;
    expect_replays(loop_a, 2, 1, "second pass");
    if (loop_replay_bundles[loop_a] < 35 || loop_replay_bundles[loop_a] > 46)
      fail($sformatf("bench: A replayed %0d bundles, 35 to 46 wanted", loop_replay_bundles[loop_a]));
    foreach (others[index]) expect_replays(others[index], 2, 1, "second pass");
    if (sighting_tag < 0) begin
      fail("second pass: no pass-through sighting of X");
    end else begin
      if (sighting_previous != loop_a)
        fail($sformatf("bench: X's sighting took tag %0d, which A's replay had not used last", sighting_tag));
      bundles = 0;
      foreach (sighting_live[index]) if (sighting_live[index] != loop_a) bundles++;
      if (sighting_live.size() != 7 || bundles != 7)
        fail($sformatf("bench: %0d loops had replay bundles outstanding at X's sighting, D1 to D7 expected",
                       sighting_live.size()));
    end
    if (loop_replays[loop_x] == 0)
      fail("live: X was not captured after its first usable sighting and ran in pass-through, though A's slot was not live: every replay bundle of A had retired");
    else if (loop_first_iter[loop_x] != 2)
      fail($sformatf("live: X was not captured after its first usable sighting (replay from iteration %0d), though A's slot was not live: every replay bundle of A had retired",
                     loop_first_iter[loop_x]));
    $display("bench: X sighted with tag %0d, which A's replay had last, and %0d loops live; X replays %0d, the first from iteration %0d",
             sighting_tag, sighting_live.size(), loop_replays[loop_x], loop_first_iter[loop_x]);

    // X took A's slot, so A is captured again
    wait_replays(loop_a, 3, 8000, "third pass");
    if (loop_replays[loop_x] == 1 && loop_first_iter[loop_x] == 2 && loop_first_iter[loop_a] != 2)
      fail($sformatf("live: A replayed from iteration %0d after X's capture, which had to take A's slot, the only one not live",
                     loop_first_iter[loop_a]));

    // core reset in the middle of a replay of 32 bundles or more
    wait_replay_bundles(32, 200, "third pass");
    if (!in_replay || replay_loop != loop_a) fail("bench: A's replay ended before the core reset");
    core_reset(CTRL_RUN);
    foreach (fills[index]) train(fills[index], 6, 2);
    arch_restart(region);
    fetch_redirect(pc_of(region));
    foreach (fills[index]) base[index] = loop_replays[fills[index]];
    fetch_enable = 1'b1;

    // E1 to E8 captured one after another into the eight invalid slots
    foreach (fills[index]) begin
      wait_replays(fills[index], base[index] + 1, 2000, "first pass after the core reset");
      expect_replays(fills[index], base[index] + 1, 2, "first pass after the core reset");
    end
    if (bundles_since_reset > 32)
      fail($sformatf("bench: the eighth capture ended %0d bundles after the core reset", bundles_since_reset));

    $display("bench: E1 to E8 captured in the first %0d bundles after the core reset", bundles_since_reset);

    // all eight resident on the next pass
    met = sighting_tag >= 0;
    foreach (fills[index]) begin
      wait_replays(fills[index], base[index] + 2, 2000, "second pass after the core reset");
      if (loop_replays[fills[index]] < base[index] + 2) met = 1'b0;
      else if (loop_first_iter[fills[index]] != 1)
        fail($sformatf("live: %s was captured again on its second pass after the core reset (replay from iteration %0d): a capture took its slot while a loop slot was still invalid",
                       loop_name[fills[index]], loop_first_iter[fills[index]]));
    end
    finish_run(met);
  endtask

  // ---------------------------------------------------------------------------

  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) test_name = "block_again";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;
    $display("bench: run %s, %0d lanes", test_name, LANES);
    case (test_name)
      "block_again": run_block_again();
      "block_write": run_block_write();
      "live_fresh": run_live_fresh();
      default: begin
        $display("BENCH FAIL unknown run %s", test_name);
        $finish;
      end
    endcase
  end
