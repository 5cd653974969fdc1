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
      "live_fresh": run_live_fresh();
      default: begin
        $display("BENCH FAIL unknown run %s", test_name);
        $finish;
      end
    endcase
  end
