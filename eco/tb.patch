# Testbench of release 1.2: the MIN_TRIP run and the floor in the bench's own checks, applied by make
# after rtl.patch to the copy of the release 1.1 sources (patch -p1 from the repository root)
--- a/tb/tekoa_lb_bench.svh
+++ b/tb/tekoa_lb_bench.svh
@@ -34,6 +34,7 @@
   localparam logic [11:0] REG_STATUS = 12'h008;
   localparam logic [11:0] REG_COUNT_CLEAR = 12'h00C;
   localparam logic [11:0] REG_COUNTER_BASE = 12'h010;
+  localparam logic [11:0] REG_MIN_TRIP = 12'h030;
   localparam int CNT_BUNDLES = 0;
   localparam int CNT_REPLAY_BUNDLES = 1;
   localparam int CNT_LOOPS = 2;
@@ -361,8 +362,32 @@
   int replay_floor [MAX_LOOPS];
   int replay_due_from [MAX_LOOPS];
   int loop_replay_exec [MAX_LOOPS];
+  int loop_first_iter [MAX_LOOPS];
+  int loop_start_floor [MAX_LOOPS];
   int last_progress_cycle = 0;
 
+  // MIN_TRIP as the APB side holds it, which the core also holds once a transfer has settled. A lookup
+  // may still have used a lower floor until floor_low_until: during a transfer, for a few cycles after
+  // it (a replay reaches the port after its lookup), and from a core reset until the resend.
+  localparam int FLOOR_SETTLE = 64;
+  int apb_min_trip = 0;
+  int floor_low = 0;
+  int floor_low_until = -1;
+
+  function automatic int floor_bound();
+    if (cycle <= floor_low_until && floor_low < apb_min_trip) return floor_low;
+    return apb_min_trip;
+  endfunction
+
+  function automatic void floor_open(int value);
+    floor_low = floor_bound() < value ? floor_bound() : value;
+    floor_low_until = 32'h7fff_ffff;
+  endfunction
+
+  function automatic void floor_close(int settle);
+    floor_low_until = cycle + settle;
+  endfunction
+
   // Lookup blocks that the design holds, as far as the bench can tell. A block that replaces a held
   // one releases a loop that the bench cannot name, so it stays counted until that loop replays.
   localparam int BLOCK_ENTRIES = 8;
@@ -403,6 +428,8 @@
       replay_floor[id] = 0;
       replay_due_from[id] = 32'h7fff_ffff;
       loop_replay_exec[id] = -1;
+      loop_first_iter[id] = -1;
+      loop_start_floor[id] = 0;
       for (int execution = 0; execution < 64; execution++) loop_forced[id][execution] = 0;
     end
     blocks_clear();
@@ -848,6 +875,14 @@
       if (!last_delivered_replay && arch_exec[body] < replay_floor[body])
         fail($sformatf("replay of the loop at %h started in its execution %0d, before its confidence can reach the threshold",
                        dq_pc, arch_exec[body]));
+
+      // MIN_TRIP is judged when a replay starts, and not again when a clear squash restarts it
+      if (!last_delivered_replay && !(wait_resend_seen && tag == resend_tag_seen)) begin
+        loop_start_floor[body] = floor_bound();
+        if (loop_trip_total[body] == 1 && trip_change_exec[body] < 0 && loop_trips[body][0] < loop_start_floor[body])
+          fail($sformatf("replay of the loop at %h, trip count %0d, started with MIN_TRIP at %0d", dq_pc,
+                         loop_trips[body][0], loop_start_floor[body]));
+      end
     end
     for (int lane = 0; lane < LANES; lane++) begin
       slot = dq_lane_slot[lane*SLOT_W +: SLOT_W];
@@ -882,6 +917,10 @@
         end
         after_exit = 1'b1;
         bundle_exit[tag] = 1'b1;
+        if (arch_iter[code_loop[word]] + 1 < loop_start_floor[code_loop[word]])
+          fail($sformatf("replay of the loop at %h exits after %0d iterations, below MIN_TRIP %0d at its start",
+                         pc_of(loop_start[code_loop[word]]), arch_iter[code_loop[word]] + 1,
+                         loop_start_floor[code_loop[word]]));
       end
       if (replay) begin
         body = code_body[word];
@@ -969,6 +1008,7 @@
         loop_resident[bundle_loop[tag]]++;
       end
       if (first_iter == 2) cover_captured_starts++;
+      if (!(wait_resend_seen && tag == resend_tag_seen)) loop_first_iter[bundle_loop[tag]] = first_iter;
       bundle_first_replay[tag] = 1'b1;
     end
   endfunction
@@ -1633,6 +1673,8 @@
     apb_reset_fall_ns = $realtime;
     apb_ctrl = 3'd0;
     apb_threshold = 3'd1;
+    apb_min_trip = 0;
+    floor_low = 0;
     train_sure = 1'b0;
     config_writes = 0;
     early_end_until = cycle + 80;
@@ -1644,6 +1686,11 @@
   always @(negedge rst_n) core_reset_fall_ns = $realtime;
   always @(posedge rst_n) core_reset_rise_ns = $realtime;
 
+  // The core runs with MIN_TRIP at 0 from a core reset until the APB side has sent it again, which the
+  // bench allows the same 40 apb_pclk cycles as a write that waits on the resend
+  always @(negedge rst_n) floor_open(0);
+  always @(posedge rst_n) floor_close(int'(40.0 * APB_PERIOD_NS / 0.909) + FLOOR_SETTLE);
+
   longint access_events_start [COUNTERS];
   real access_start_ns;
   real access_end_ns;
@@ -1698,7 +1745,8 @@
     if (!aborted && !access_saw_apb_reset) begin
       bit configuration;
       bit counter;
-      configuration = address[11:2] == REG_CTRL[11:2] || address[11:2] == REG_CONF_THRESHOLD[11:2];
+      configuration = address[11:2] == REG_CTRL[11:2] || address[11:2] == REG_CONF_THRESHOLD[11:2] ||
+                      address[11:2] == REG_MIN_TRIP[11:2];
       counter = address[11:2] >= REG_COUNTER_BASE[11:2] && address[11:2] < REG_COUNTER_BASE[11:2] + COUNTERS;
       if (configuration && !write && waits != 0)
         fail($sformatf("read of %h took %0d wait states", address, waits));
@@ -1733,7 +1781,12 @@
     if (address == REG_CTRL && !(data[1] && data[0])) early_end_until = cycle + 400;
     if (address == REG_CTRL && data[2]) train_possible = 1'b1;
     if (address == REG_CTRL) train_sure = 1'b0;
+    if (address[11:2] == REG_MIN_TRIP[11:2]) floor_open(int'(data[11:0]));
     apb_access(1'b1, address, data, read_data, error, aborted);
+    if (address[11:2] == REG_MIN_TRIP[11:2]) begin
+      if (!aborted && !error) apb_min_trip = int'(data[11:0]);
+      floor_close(FLOOR_SETTLE);
+    end
     if (aborted) return;
     check_core_error($sformatf("write of %h to %h", data, address), error);
     if (!error) begin
@@ -1761,6 +1814,12 @@
     if (error) fail($sformatf("write of CONF_THRESHOLD = %0d failed", value));
   endtask
 
+  task automatic set_min_trip(input int value);
+    bit error;
+    write_config(REG_MIN_TRIP, 32'(value), error);
+    if (error) fail($sformatf("write of MIN_TRIP = %0d failed", value));
+  endtask
+
   task automatic read_register(input logic [11:0] address, output logic [31:0] value, output bit error);
     bit aborted;
     apb_access(1'b0, address, 32'h0, value, error, aborted);
--- a/tb/tekoa_lb_runs.svh
+++ b/tb/tekoa_lb_runs.svh
@@ -924,6 +924,424 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // MIN_TRIP
+
+  // The program starts with straight code where predecode is parked between passes, so that each pass
+  // runs every loop once and MIN_TRIP changes while no loop is under way. The loops are 20 fetch blocks
+  // apart because the lookups of a loop in pass-through hold the trainer off the macros, and an exit
+  // record that came while the one before still waited would not be trained.
+  localparam int PARK_WORDS = 80;
+  localparam int RAN_THROUGH = 0;
+  localparam int RAN_REPLAY = 1;
+  localparam int RAN_RESIDENT = 2;
+  localparam int RAN_CAPTURED = 3;
+
+  int top_loop;
+  int eleven_loop;
+  int twelve_loop;
+  int captured_loop;
+  int short_loop;
+  int stalled_loop;
+  int restart_loop;
+  int mark_replays [MAX_LOOPS];
+  int mark_exec [MAX_LOOPS];
+  int floor_cases = 0;
+
+  function automatic void floor_program();
+    program_clear();
+    emit_code(PARK_WORDS);
+    top_loop = emit_loop(1, 4094);
+    emit_code(320);
+    spread_loop(5);
+    eleven_loop = emit_loop(5, 11);
+    emit_code(320);
+    spread_loop(7);
+    twelve_loop = emit_loop(7, 12);
+    emit_code(320);
+    align_to_slot(0);
+    captured_loop = emit_loop(40, 9);
+    emit_code(320);
+    spread_loop(3);
+    short_loop = emit_loop(3, 3);
+    emit_code(320);
+    spread_loop(5);
+    restart_loop = emit_loop(5, 20);
+    emit_code(320);
+    align_to_slot(8);
+    stalled_loop = emit_loop(8, 600);
+    emit_code(24);
+    emit_jump(0);
+    arch_reset();
+  endfunction
+
+  function automatic bit fetch_parked();
+    return word_of(fetch_pc) >= 16 && word_of(fetch_pc) < PARK_WORDS - 16;
+  endfunction
+
+  // Runs predecode from the park through the whole program and back, then lets every bundle retire
+  task automatic floor_pass();
+    int waited;
+    start_traffic();
+    waited = 0;
+    while (word_of(fetch_pc) < PARK_WORDS && waited < 2000) begin
+      @(negedge clk);
+      waited++;
+    end
+    while (!fetch_parked() && waited < 40000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 40000) fail("predecode did not come round the program within 40000 cycles");
+    drain();
+  endtask
+
+  function automatic void floor_mark();
+    for (int id = 0; id < loop_total; id++) begin
+      mark_replays[id] = loop_replays[id];
+      mark_exec[id] = arch_exec[id];
+    end
+  endfunction
+
+  // How the loop ran since the mark: through only, or replayed with its last replay starting resident
+  // (iteration 1) or after a capture (iteration 2)
+  function automatic void expect_ran(int id, int how, string when);
+    int replays;
+    string name;
+    name = $sformatf("loop at %h (trip count %0d) %s", pc_of(loop_start[id]), loop_trips[id][0], when);
+    replays = loop_replays[id] - mark_replays[id];
+    if (arch_exec[id] == mark_exec[id]) fail($sformatf("%s did not run", name));
+    if (how == RAN_THROUGH && replays != 0) fail($sformatf("%s replayed %0d times, it must pass through", name, replays));
+    if (how != RAN_THROUGH && replays == 0) fail($sformatf("%s passed through, it must replay", name));
+    if (how == RAN_RESIDENT && replays > 0 && loop_first_iter[id] != 1)
+      fail($sformatf("%s replayed from iteration %0d, resident from iteration 1 expected", name, loop_first_iter[id]));
+    if (how == RAN_CAPTURED && replays > 0 && loop_first_iter[id] != 2)
+      fail($sformatf("%s replayed from iteration %0d, after its capture from iteration 2 expected", name, loop_first_iter[id]));
+  endfunction
+
+  // LOOPS against the replays the bench saw start, and no capture abandoned
+  task automatic check_park_counters();
+    expect_register(REG_COUNTER_BASE + 12'(4 * CNT_LOOPS), 32'(events[CNT_LOOPS]));
+    expect_register(REG_COUNTER_BASE + 12'(4 * CNT_ABANDONED), 32'h0);
+  endtask
+
+  // Outcome of each loop since the mark, the loops in program order
+  task automatic expect_pass(input int how [7], input string when);
+    int order [7];
+    order = '{top_loop, eleven_loop, twelve_loop, captured_loop, short_loop, restart_loop, stalled_loop};
+    foreach (order[index]) expect_ran(order[index], how[index], when);
+    check_park_counters();
+    floor_cases++;
+  endtask
+
+  task automatic floor_registers();
+    bit error;
+    expect_register(REG_MIN_TRIP, 32'h0);
+    set_min_trip(32'hffff_ffff);
+    expect_register(REG_MIN_TRIP, 32'h0000_0fff);
+    write_config(REG_MIN_TRIP | 12'h3, 32'h1234_55a5, error);
+    if (error) fail("write of MIN_TRIP with address bits 1:0 set ended with apb_pslverr");
+    expect_register(REG_MIN_TRIP | 12'h1, 32'h0000_05a5);
+    set_min_trip(32'hffff_fa5a);
+    expect_register(REG_MIN_TRIP | 12'h2, 32'h0000_0a5a);
+    expect_register(REG_CTRL, 32'h0);
+    expect_register(REG_CONF_THRESHOLD, 32'h1);
+    set_threshold(3'd6);
+    set_ctrl(CTRL_TRAIN);
+    expect_register(REG_MIN_TRIP, 32'h0000_0a5a);
+
+    // the addresses around it, which change nothing
+    expect_error(1'b1, 12'h02c, "write of an unused address");
+    expect_error(1'b0, 12'h02c, "read of an unused address");
+    expect_error(1'b1, 12'h02f, "write of an unused address");
+    expect_error(1'b1, 12'h034, "write of an unused address");
+    expect_error(1'b0, 12'h034, "read of an unused address");
+    expect_register(REG_MIN_TRIP, 32'h0000_0a5a);
+    expect_register(REG_CTRL, 32'(CTRL_TRAIN));
+    expect_register(REG_CONF_THRESHOLD, 32'h6);
+    set_min_trip(0);
+    expect_register(REG_MIN_TRIP, 32'h0);
+    floor_cases++;
+  endtask
+
+  // Stops predecode once it has taken the first sighting of the loop's branch, so that the next
+  // iteration, which spans three fetch blocks, is being captured
+  task automatic pause_in_capture(input int id);
+    logic [PC_W-1:0] start;
+    logic [PC_W-1:0] branch_block;
+    logic [PC_W-1:0] previous;
+    int waited;
+    start = pc_of(loop_start[id]);
+    branch_block = pc_of(loop_start[id] + loop_length[id] - 1) & ~48'h3f;
+    previous = fetch_pc;
+    waited = 0;
+    while (!(fetch_pc == start && (previous & ~48'h3f) == branch_block) && waited < 20000) begin
+      previous = fetch_pc;
+      @(negedge clk);
+      waited++;
+    end
+    fetch_enable = 1'b0;
+    if (waited >= 20000) fail($sformatf("predecode never took the branch of the loop at %h", start));
+  endtask
+
+  // Holds retirement in the replay of the loop until the tag window is full and the replay stalls
+  task automatic stall_replay(input int id);
+    wait_replay_of(id, 8, 20000);
+    retire_hold = 1'b1;
+    for (int waited = 0; waited < 400 && outstanding.size() < TAGS; waited++) @(negedge clk);
+    clocks(20);
+    if (outstanding.size() != TAGS || !replay_active || replay_loop_now != id)
+      fail($sformatf("the replay of the loop at %h did not stall with the tag window full", pc_of(loop_start[id])));
+  endtask
+
+  task automatic squash_tag(input int tag);
+    request_squash_tag = tag;
+    request_squash = 1'b1;
+    for (int waited = 0; waited < 200 && request_squash; waited++) @(negedge clk);
+    if (request_squash) fail($sformatf("the clear squash of bundle %0d was never sent", tag));
+    request_squash = 1'b0;
+  endtask
+
+  // The replay that ends next must be the loop's, at its counted exit
+  task automatic expect_counted_exit(input int id, input int exits, input int early);
+    int execution;
+    execution = arch_exec[id];
+    for (int waited = 0; waited < 4000 && cover_exits == exits; waited++) @(negedge clk);
+    clocks(10);
+    if (cover_exits != exits + 1 || cover_early_ends != early || arch_exec[id] != execution + 1 ||
+        loop_replay_exec[id] != execution)
+      fail($sformatf("the replay of the loop at %h did not go on to its exit (%0d exits, %0d early ends)",
+                     pc_of(loop_start[id]), cover_exits - exits, cover_early_ends - early));
+  endtask
+
+  task automatic run_min_trip();
+    int exits;
+    int early;
+    int replays;
+    int tag;
+    int first;
+    int execution;
+    bit error;
+    int through_all [7] = '{RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH};
+    floor_program();
+    pd_bubble_percent = 5;
+    check_settled_exits = 1'b1;
+    counter_modeled[CNT_REPLAY_BUNDLES] = 1'b1;
+    counter_modeled[CNT_LOOPS] = 1'b1;
+    counter_modeled[CNT_EXITS] = 1'b1;
+    power_on(3'd0, 3'd1);
+    floor_registers();
+
+    // 4,095 takes every loop out, 4,094 lets the longest back in
+    set_threshold(3'd0);
+    set_min_trip(4095);
+    set_ctrl(CTRL_ALL);
+    floor_mark();
+    floor_pass();
+    floor_pass();
+    expect_pass(through_all, "with MIN_TRIP at 4,095");
+    set_min_trip(4094);
+    floor_mark();
+    floor_pass();
+    expect_pass('{RAN_CAPTURED, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH},
+                "with MIN_TRIP at 4,094");
+
+    // trip counts one below and at the floor
+    set_min_trip(12);
+    floor_mark();
+    floor_pass();
+    expect_pass('{RAN_RESIDENT, RAN_THROUGH, RAN_CAPTURED, RAN_THROUGH, RAN_THROUGH, RAN_CAPTURED, RAN_CAPTURED},
+                "with MIN_TRIP at 12");
+    set_min_trip(11);
+    floor_mark();
+    floor_pass();
+    expect_pass('{RAN_RESIDENT, RAN_CAPTURED, RAN_RESIDENT, RAN_THROUGH, RAN_THROUGH, RAN_RESIDENT, RAN_RESIDENT},
+                "with MIN_TRIP at 11");
+
+    // floor raised in a capture: the capture completes, no replay follows, and the resident loops
+    // below the new floor pass through until it is lowered again
+    set_min_trip(9);
+    floor_mark();
+    start_traffic();
+    pause_in_capture(captured_loop);
+    clocks(30);
+    set_min_trip(13);
+    floor_pass();
+    expect_pass('{RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_THROUGH, RAN_THROUGH, RAN_RESIDENT, RAN_RESIDENT},
+                "with MIN_TRIP raised from 9 to 13 in its capture");
+    floor_mark();
+    floor_pass();
+    expect_pass('{RAN_RESIDENT, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_RESIDENT, RAN_RESIDENT},
+                "with MIN_TRIP at 13");
+    set_min_trip(9);
+    floor_mark();
+    floor_pass();
+    expect_pass('{RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_THROUGH, RAN_RESIDENT, RAN_RESIDENT},
+                "with MIN_TRIP lowered to 9");
+
+    // floor 0, and raised over the long loop's trip count while its replay is stalled
+    set_min_trip(0);
+    floor_mark();
+    start_traffic();
+    stall_replay(stalled_loop);
+    exits = cover_exits;
+    early = cover_early_ends;
+    set_min_trip(601);
+    if (!replay_active) fail("the replay ended before the write of MIN_TRIP completed");
+    retire_hold = 1'b0;
+    expect_counted_exit(stalled_loop, exits, early);
+    floor_pass();
+    expect_pass('{RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_CAPTURED, RAN_RESIDENT, RAN_RESIDENT},
+                "with MIN_TRIP at 0, then 601 from the long loop's replay on");
+    floor_mark();
+    floor_pass();
+    expect_pass('{RAN_RESIDENT, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH, RAN_THROUGH},
+                "with MIN_TRIP at 601");
+
+    // clear squash into the stalled replay after the floor went over its trip count
+    set_min_trip(0);
+    floor_mark();
+    start_traffic();
+    stall_replay(stalled_loop);
+    exits = cover_exits;
+    early = cover_early_ends;
+    set_min_trip(601);
+    tag = -1;
+    foreach (outstanding[index])
+      if (tag < 0 && index >= 4 && bundle_replay[outstanding[index]] && bundle_loop[outstanding[index]] == stalled_loop)
+        tag = outstanding[index];
+    if (tag < 0) begin
+      fail("no replay bundle of the long loop outstanding to squash");
+    end else begin
+      replays = cover_clear_replay;
+      squash_tag(tag);
+      retire_hold = 1'b0;
+      expect_counted_exit(stalled_loop, exits, early);
+      if (cover_clear_replay != replays + 1) fail("the clear squash did not restart the long loop's replay");
+    end
+    floor_pass();
+    expect_pass('{RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT},
+                "with MIN_TRIP at 0, then 601 before a clear squash of the long loop's replay");
+
+    // With retirement held from before the short loop, its replay ends and the floor goes over its trip
+    // count. A clear squash of the first replay bundle resends the whole replay, and one of the bundle
+    // before it, which holds the sighting, refetches the branch, whose new lookup is below the floor.
+    set_min_trip(0);
+    floor_mark();
+    start_traffic();
+    while (!(word_of(fetch_pc) >= loop_start[restart_loop] - 2 * SLOTS && word_of(fetch_pc) <= loop_start[restart_loop]) &&
+           cycle < 400000) @(negedge clk);
+    retire_hold = 1'b1;
+    wait_replay_of(restart_loop, 1, 2000);
+    exits = cover_exits;
+    for (int waited = 0; waited < 400 && cover_exits == exits; waited++) @(negedge clk);
+    fetch_enable = 1'b0;
+    clocks(20);
+    if (cover_exits != exits + 1) fail("the short replay did not reach its exit with retirement held");
+    set_min_trip(21);
+    first = -1;
+    foreach (outstanding[index])
+      if (first < 0 && bundle_replay[outstanding[index]] && bundle_first_replay[outstanding[index]] &&
+          bundle_loop[outstanding[index]] == restart_loop)
+        first = index;
+    if (first < 1 || bundle_replay[outstanding[first - 1]]) begin
+      fail("no first replay bundle with a pass-through bundle before it outstanding");
+    end else begin
+      squash_tag(outstanding[first]);
+      for (int waited = 0; waited < 400 && cover_exits == exits + 1; waited++) @(negedge clk);
+      clocks(20);
+      if (cover_exits != exits + 2) fail("the replay squashed after its exit did not reach its exit again");
+      first = -1;
+      foreach (outstanding[index])
+        if (first < 0 && bundle_replay[outstanding[index]] && bundle_loop[outstanding[index]] == restart_loop) first = index;
+      if (first < 1) begin
+        fail("the resent replay is not outstanding");
+      end else begin
+        replays = loop_replays[restart_loop];
+        squash_tag(outstanding[first - 1]);
+        clocks(10);
+        execution = arch_exec[restart_loop];
+        retire_hold = 1'b0;
+        start_traffic();
+        wait_execution(restart_loop, execution + 1, 4000);
+        if (loop_replays[restart_loop] != replays)
+          fail("the loop replayed after a clear squash of its sighting, with the floor above its trip count");
+      end
+    end
+    floor_pass();
+    expect_pass('{RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_RESIDENT, RAN_REPLAY, RAN_RESIDENT},
+                "with MIN_TRIP at 0, then 21 after the short loop's replay");
+    floor_cases++;
+
+    // A MIN_TRIP write that a core reset overlaps fails, and the core takes the old floor back
+    set_min_trip(12);
+    fork
+      write_config(REG_MIN_TRIP, 32'd9, error);
+      begin
+        @(posedge apb_pclk);
+        core_reset(RESET_MIN_NS);
+      end
+    join
+    if (!error) fail("a MIN_TRIP write across a core reset ended without apb_pslverr");
+    if (rst_n !== 1'b1) @(posedge rst_n);
+    expect_register(REG_MIN_TRIP, 32'd12);
+    expect_register(REG_CTRL, 32'(CTRL_ALL));
+    floor_mark();
+    floor_pass();
+    floor_pass();
+    expect_pass('{RAN_REPLAY, RAN_THROUGH, RAN_REPLAY, RAN_THROUGH, RAN_THROUGH, RAN_REPLAY, RAN_REPLAY},
+                "after a core reset with MIN_TRIP at 12");
+
+    // A MIN_TRIP write as the core comes out of reset waits for the resend, and the core ends with it
+    fork
+      core_reset(RESET_MIN_NS);
+      begin
+        @(posedge rst_n);
+        write_config(REG_MIN_TRIP, 32'd11, error);
+        if (error) fail("a MIN_TRIP write after a core reset ended with apb_pslverr");
+      end
+    join
+    expect_register(REG_MIN_TRIP, 32'd11);
+    floor_mark();
+    floor_pass();
+    floor_pass();
+    expect_pass('{RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_THROUGH, RAN_THROUGH, RAN_REPLAY, RAN_REPLAY},
+                "after a core reset with MIN_TRIP written to 11 as it ended");
+
+    // APB reset alone: MIN_TRIP reads 0 and the core runs with 0
+    apb_reset(RESET_MIN_NS);
+    clocks(20);
+    expect_register(REG_MIN_TRIP, 32'h0);
+    expect_register(REG_CTRL, 32'h0);
+    expect_register(REG_CONF_THRESHOLD, 32'h1);
+    set_threshold(3'd0);
+    set_ctrl(CTRL_ALL);
+    floor_mark();
+    floor_pass();
+    expect_pass('{RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY},
+                "after an APB reset with MIN_TRIP at 11");
+
+    // both resets together
+    set_min_trip(12);
+    fork
+      core_reset(RESET_MIN_NS);
+      apb_reset(RESET_MIN_NS);
+    join
+    clocks(20);
+    expect_register(REG_MIN_TRIP, 32'h0);
+    expect_register(REG_CTRL, 32'h0);
+    set_threshold(3'd0);
+    set_ctrl(CTRL_ALL);
+    floor_mark();
+    floor_pass();
+    floor_pass();
+    expect_pass('{RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY, RAN_REPLAY},
+                "after both resets with MIN_TRIP at 12");
+    $display("bench: %0d MIN_TRIP cases, %0d exits, %0d clear squashes of replay bundles, %0d of pass-through bundles",
+             floor_cases, cover_exits, cover_clear_replay, cover_clear_pass);
+    finish_run(floor_cases == 17 && cover_clear_replay == 2 && cover_clear_pass == 1 && reset_count == 4);
+  endtask
+
+  // ---------------------------------------------------------------------------
 
   initial begin : run
     if (!$value$plusargs("test=%s", test_name)) test_name = "passthrough";
@@ -958,6 +1376,7 @@
       "reset_both": run_reset_both();
       "registers": run_registers();
       "workload": run_workload();
+      "min_trip": run_min_trip();
       default: begin
         $display("BENCH FAIL unknown run %s", test_name);
         $finish;
