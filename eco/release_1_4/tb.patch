diff -ru a/tb/tekoa_lb_bench.svh b/tb/tekoa_lb_bench.svh
--- a/tb/tekoa_lb_bench.svh	2026-12-26 07:04:15.158876193 +0000
+++ b/tb/tekoa_lb_bench.svh	2026-12-26 07:04:19.228996117 +0000
@@ -46,6 +46,7 @@
   localparam logic [2:0] CTRL_REPLAY = 3'b010;
   localparam logic [2:0] CTRL_TRAIN = 3'b100;
   localparam logic [2:0] CTRL_ALL = 3'b111;
+  localparam logic [3:0] CTRL_NO_BLOCK = 4'b1000;
 
   // Ports
   logic clk = 1'b0;
@@ -371,6 +372,7 @@
   int loop_replay_exec [MAX_LOOPS];
   int loop_first_iter [MAX_LOOPS];
   int loop_start_floor [MAX_LOOPS];
+  int iter_base [MAX_LOOPS];
   int last_progress_cycle = 0;
 
   // MIN_TRIP as the APB side holds it, which the core also holds once a transfer has settled. A lookup
@@ -406,6 +408,30 @@
   int cover_block_releases = 0;
   int cover_block_retrained = 0;
 
+  // CTRL.NO_BLOCK as the core holds it. Once settled it is the APB side's bit; while a CTRL write is
+  // under way, through a core reset and until no_block_until after either reset or a write, the core
+  // may hold any value in no_block_window. A block taken in a NO_BLOCK case carries its name.
+  localparam int NO_BLOCK_SETTLE = 2;
+  bit [1:0] no_block_window = 2'b01;
+  bit no_block_writing = 1'b0;
+  bit no_block_core_reset = 1'b0;
+  int no_block_until = -1;
+  string no_block_case = "";
+  string block_note [MAX_LOOPS];
+  int no_block_cases = 0;
+  int no_block_kept = 0;
+
+  // The first redirecting squash of a replay bundle of squash_watch_loop, what the bench knew then, and
+  // whether the loop replayed after it
+  int squash_watch_loop = -1;
+  bit squash_watch_seen = 1'b0;
+  int squash_watch_core = 0;
+  bit squash_watch_apb = 1'b1;
+  bit squash_watch_restarted = 1'b0;
+
+  // A loop whose held block must keep it from replaying while NO_BLOCK is set
+  int held_watch_loop = -1;
+
   // Per bundle tag, valid while the bundle is outstanding
   int bundle_serial [TAGS];
   bit bundle_executed [TAGS];
@@ -417,6 +443,7 @@
   logic [PC_W-1:0] snap_pc [TAGS];
   int snap_iter [TAGS][MAX_LOOPS];
   int snap_exec [TAGS][MAX_LOOPS];
+  int snap_base [TAGS][MAX_LOOPS];
   int bundle_branches [TAGS];
   int bundle_forced_loop [TAGS];
   int bundle_forced_exec [TAGS];
@@ -437,6 +464,8 @@
       loop_replay_exec[id] = -1;
       loop_first_iter[id] = -1;
       loop_start_floor[id] = 0;
+      iter_base[id] = 0;
+      block_note[id] = "";
       for (int execution = 0; execution < 64; execution++) loop_forced[id][execution] = 0;
     end
     blocks_clear();
@@ -506,6 +535,7 @@
     for (int id = 0; id < loop_total; id++) begin
       snap_iter[tag][id] = arch_iter[id];
       snap_exec[tag][id] = arch_exec[id];
+      snap_base[tag][id] = iter_base[id];
     end
   endfunction
 
@@ -514,6 +544,7 @@
     for (int id = 0; id < loop_total; id++) begin
       arch_iter[id] = snap_iter[tag][id];
       arch_exec[id] = snap_exec[tag][id];
+      iter_base[id] = snap_base[tag][id];
     end
   endfunction
 
@@ -705,6 +736,10 @@
   bit mispredict_forced = 1'b0;
   logic [PC_W-1:0] mispredict_target;
 
+  // Holds back the redirecting squash of a replay bundle of squash_watch_loop. Any other mispredict
+  // is sent as usual, since predecode cannot move on past one that waits.
+  bit mispredict_hold = 1'b0;
+
   // Squashes asked for by a run or planned on arrival
   bit request_squash = 1'b0;
   int request_squash_tag = 0;
@@ -875,6 +910,12 @@
       end
       bundle_loop[tag] = body;
       if (!last_delivered_replay) loop_replay_exec[body] = arch_exec[body];
+      if (!last_delivered_replay && body == squash_watch_loop && squash_watch_seen) squash_watch_restarted = 1'b1;
+      if (!last_delivered_replay && body == held_watch_loop)
+        fail($sformatf("NO_BLOCK set while the loop's block is held: the loop at %h replayed", dq_pc));
+      if (!last_delivered_replay && loop_blocked[body] && block_note[body] != "" && release_credits == 0 &&
+          !(wait_resend_seen && tag == resend_tag_seen))
+        fail($sformatf("NO_BLOCK %s: replay of the loop at %h started while its block was held", block_note[body], dq_pc));
       if (!last_delivered_replay && loop_blocked[body] && !(wait_resend_seen && tag == resend_tag_seen) &&
           !block_release(body)) begin
         fail($sformatf("replay of the loop at %h started after a redirecting squash of its replay, before its next training",
@@ -940,9 +981,9 @@
           arch_lost = 1'b1;
           return;
         end
-        if (dq_lane_iter[lane*6 +: 6] != 6'(arch_iter[body])) begin
+        if (dq_lane_iter[lane*6 +: 6] != 6'(arch_iter[body] - iter_base[body])) begin
           fail($sformatf("replay bundle %0d lane %0d at pc %h has iteration tag %0d, the iteration is %0d", tag, lane,
-                         arch_pc, dq_lane_iter[lane*6 +: 6], arch_iter[body]));
+                         arch_pc, dq_lane_iter[lane*6 +: 6], arch_iter[body] - iter_base[body]));
           arch_lost = 1'b1;
           return;
         end
@@ -973,6 +1014,7 @@
               fail($sformatf("execution %0d of the loop at %h ran without a replay, with its trip count trained and no block",
                              arch_exec[id], pc_of(loop_start[id])));
             arch_iter[id] = 0;
+            iter_base[id] = 0;
             arch_exec[id]++;
             arch_pc = arch_pc + 4;
           end
@@ -1301,9 +1343,28 @@
       wait_ready = 1'b1;
       wait_ready_deadline = cycle + 7;
       last_delivered_replay = 1'b0;
+      // The block's iteration count ends here and starts afresh at the next sighting.
+      if (code_body[word_of(drove_squash_target)] >= 0)
+        iter_base[code_body[word_of(drove_squash_target)]] = arch_iter[code_body[word_of(drove_squash_target)]];
       if (bundle_replay[tag]) begin
         cover_redirect_replay++;
-        if (bundle_loop[tag] >= 0) block_loop(bundle_loop[tag]);
+        if (bundle_loop[tag] >= 0 && bundle_loop[tag] == squash_watch_loop && !squash_watch_seen) begin
+          squash_watch_seen = 1'b1;
+          squash_watch_core = core_no_block();
+          squash_watch_apb = apb_presetn;
+        end
+        // With the core's copy unsettled the bench cannot tell whether a block was taken, so the
+        // loop leaves the check that a trained loop replays until its next training.
+        if (bundle_loop[tag] >= 0) begin
+          case (core_no_block())
+            0: begin
+              block_loop(bundle_loop[tag]);
+              block_note[bundle_loop[tag]] = no_block_case;
+            end
+            1: no_block_kept++;
+            default: replay_due_from[bundle_loop[tag]] = 32'h7fff_ffff;
+          endcase
+        end
       end else begin
         cover_redirect_pass++;
       end
@@ -1599,7 +1660,8 @@
 
       // squash
       squash_now = 1'b0;
-      if (mispredict_pending && cycle >= mispredict_fire) begin
+      if (mispredict_pending && cycle >= mispredict_fire &&
+          !(mispredict_hold && mispredict_replay && bundle_loop[mispredict_tag] == squash_watch_loop)) begin
         squash_now = 1'b1;
         drove_squash_tag = mispredict_tag;
         drove_squash_redirect = 1'b1;
@@ -1673,7 +1735,7 @@
   int apb_reset_low_edges = 0;
   real apb_reset_fall_ns = -1.0e9;
   real apb_reset_rise_ns = -1.0e9;
-  logic [2:0] apb_ctrl = 3'd0;
+  logic [3:0] apb_ctrl = 4'd0;
   logic [2:0] apb_threshold = 3'd1;
   int config_writes = 0;
 
@@ -1690,7 +1752,9 @@
 
   always @(negedge apb_presetn) begin
     apb_reset_fall_ns = $realtime;
-    apb_ctrl = 3'd0;
+    no_block_open(1'b0);
+    no_block_close(core_cycles(6.0 * APB_PERIOD_NS) + 12);
+    apb_ctrl = 4'd0;
     apb_threshold = 3'd1;
     apb_min_trip = 0;
     floor_low = 0;
@@ -1710,6 +1774,38 @@
   always @(negedge rst_n) floor_open(0);
   always @(posedge rst_n) floor_close(core_cycles(40.0 * APB_PERIOD_NS) + FLOOR_SETTLE);
 
+  function automatic bit no_block_settled();
+    return !no_block_writing && !no_block_core_reset && cycle > no_block_until;
+  endfunction
+
+  // 0 or 1, or -1 while the core may hold either value
+  function automatic int core_no_block();
+    if (!no_block_settled() && no_block_window == 2'b11) return -1;
+    return int'(apb_ctrl[3]);
+  endfunction
+
+  // A value the core may take before its copy settles again
+  function automatic void no_block_open(bit value);
+    if (no_block_settled()) no_block_window = 2'b01 << apb_ctrl[3];
+    no_block_window |= 2'b01 << value;
+  endfunction
+
+  function automatic void no_block_close(int settle);
+    if (no_block_until < cycle + settle) no_block_until = cycle + settle;
+  endfunction
+
+  // The core runs with CTRL at 0 from a core reset until the resend, which gets the same 40 apb_pclk
+  // cycles as above
+  always @(negedge rst_n) begin
+    no_block_open(1'b0);
+    no_block_core_reset = 1'b1;
+  end
+
+  always @(posedge rst_n) begin
+    no_block_core_reset = 1'b0;
+    no_block_close(core_cycles(40.0 * APB_PERIOD_NS) + FLOOR_SETTLE);
+  end
+
   longint access_events_start [COUNTERS];
   real access_start_ns;
   real access_end_ns;
@@ -1803,7 +1899,15 @@
     if (address == REG_CTRL && data[2]) train_possible = 1'b1;
     if (address == REG_CTRL) train_sure = 1'b0;
     if (address[11:2] == REG_MIN_TRIP[11:2]) floor_open(int'(data[11:0]));
+    if (address[11:2] == REG_CTRL[11:2]) begin
+      no_block_open(data[3]);
+      no_block_writing = 1'b1;
+    end
     apb_access(1'b1, address, data, read_data, error, aborted);
+    if (address[11:2] == REG_CTRL[11:2]) begin
+      no_block_writing = 1'b0;
+      no_block_close(NO_BLOCK_SETTLE);
+    end
     if (address[11:2] == REG_MIN_TRIP[11:2]) begin
       if (!aborted && !error) apb_min_trip = int'(data[11:0]);
       floor_close(FLOOR_SETTLE);
@@ -1812,7 +1916,7 @@
     check_core_error($sformatf("write of %h to %h", data, address), error);
     if (!error) begin
       config_writes++;
-      if (address == REG_CTRL) apb_ctrl = data[2:0];
+      if (address == REG_CTRL) apb_ctrl = data[3:0];
       if (address == REG_CTRL && !data[2]) train_possible = 1'b0;
       if (address == REG_CTRL) train_sure = data[2] && !core_reset_mode;
       if (address == REG_CONF_THRESHOLD) apb_threshold = data[2:0];
@@ -1823,7 +1927,7 @@
     end
   endtask
 
-  task automatic set_ctrl(input logic [2:0] value);
+  task automatic set_ctrl(input logic [3:0] value);
     bit error;
     write_config(REG_CTRL, 32'(value), error);
     if (error) fail($sformatf("write of CTRL = %0d failed", value));
diff -ru a/tb/tekoa_lb_runs.svh b/tb/tekoa_lb_runs.svh
--- a/tb/tekoa_lb_runs.svh	2026-12-26 07:04:15.158974688 +0000
+++ b/tb/tekoa_lb_runs.svh	2026-12-26 07:04:15.167997684 +0000
@@ -408,6 +408,8 @@
     int unrelated;
     int length;
     int id;
+    int replays;
+    bit blocks_met;
     program_clear();
     forward_branch_rate = 0;
     emit_code(8);
@@ -453,7 +455,30 @@
                                                         pc_of(loop_start[blocking[index]])));
     $display("bench: %0d blocks, %0d released by a later block, %0d cleared by training", cover_blocks, cover_block_releases,
              cover_block_retrained);
-    finish_run(cover_blocks == 16 && cover_block_releases == 8 && cover_block_retrained == 8 && loop_replays[unrelated] >= 40);
+    blocks_met = cover_blocks == 16 && cover_block_releases == 8 && cover_block_retrained == 8 && loop_replays[unrelated] >= 40;
+
+    // NO_BLOCK, with training off so that a block stays until training is turned on again
+    set_ctrl(CTRL_LOOKUP | CTRL_REPLAY | CTRL_NO_BLOCK);
+    no_block_squash(blocking[0], 1'b0, "set");
+    set_ctrl(CTRL_LOOKUP | CTRL_REPLAY);
+    no_block_squash(blocking[1], 1'b1, "cleared again");
+    id = blocking[1];
+    replays = loop_replays[id];
+    held_watch_loop = id;
+    wait_execution(id, arch_exec[id] + 1, 4000);
+    set_ctrl(CTRL_LOOKUP | CTRL_REPLAY | CTRL_NO_BLOCK);
+    block_note[id] = "set while the loop's block is held";
+    wait_execution(id, arch_exec[id] + 2, 4000);
+    held_watch_loop = -1;
+    set_ctrl(CTRL_ALL | CTRL_NO_BLOCK);
+    wait_execution(id, arch_exec[id] + 4, 6000);
+    if (loop_replays[id] == replays)
+      fail($sformatf("NO_BLOCK set: the held block of the loop at %h stayed after the trainer wrote its entry",
+                     pc_of(loop_start[id])));
+    no_block_cases++;
+    set_ctrl(CTRL_ALL);
+    $display("bench: %0d NO_BLOCK cases", no_block_cases);
+    finish_run(blocks_met && no_block_cases == 3);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -559,6 +584,10 @@
     join
     expect_replay(1'b1, 1500);
 
+    // The NO_BLOCK cases come before the sweeps, so that a write that a core reset should fail but
+    // does not is reported here before the sweeps use up the error limit.
+    no_block_core_resets();
+
     // in each cycle of a configuration write and of a counter read
     for (int offset = 0; offset < 90; offset += stride) begin
       core_reset_in_write(offset, (offset / stride) % 2 == 0 ? (CTRL_LOOKUP | CTRL_TRAIN) : CTRL_ALL);
@@ -571,7 +600,8 @@
     set_ctrl(CTRL_ALL);
     expect_replay(1'b1, 1500);
     check_counter(CNT_BUNDLES);
-    finish_run(reset_count >= 60);
+    $display("bench: %0d NO_BLOCK cases", no_block_cases);
+    finish_run(reset_count >= 60 && no_block_cases == 3);
   endtask
 
   // APB reset in the middle of a replay after the given number of configuration writes
@@ -651,7 +681,9 @@
     for (int offset = 0; offset < 90; offset += stride)
       apb_reset_in_write(offset, (offset / stride) % 2 == 0 ? CTRL_ALL : (CTRL_LOOKUP | CTRL_TRAIN));
     check_counter(CNT_BUNDLES);
-    finish_run(cover_early_ends >= 4);
+    no_block_apb_reset();
+    $display("bench: %0d NO_BLOCK cases", no_block_cases);
+    finish_run(cover_early_ends >= 4 && no_block_cases == 2);
   endtask
 
   task automatic run_reset_both();
@@ -797,7 +829,12 @@
 
     // read and write, unused bits, address bits 1:0
     write_config(REG_CTRL, 32'hffff_fffd, error);
-    expect_register(REG_CTRL, 32'h5);
+    expect_register(REG_CTRL, 32'hd);
+    write_config(REG_CTRL, 32'hffff_fff8, error);
+    no_block_expect_ctrl(32'h8, "written with bits 31:3 set");
+    write_config(REG_CTRL, 32'h0000_0007, error);
+    no_block_expect_ctrl(32'h7, "cleared with bits 2:0 set");
+    no_block_cases++;
     write_config(REG_CTRL | 12'h3, 32'h0000_0002, error);
     expect_register(REG_CTRL | 12'h2, 32'h2);
     write_config(REG_CONF_THRESHOLD, 32'hffff_fff6, error);
@@ -895,7 +932,8 @@
     // MIN_TRIP on a program of its own, from both resets
     check_min_trip(floor_met);
     check_floor_changes(changes_met);
-    finish_run(registers_met && floor_met && changes_met);
+    $display("bench: %0d NO_BLOCK cases", no_block_cases);
+    finish_run(registers_met && floor_met && changes_met && no_block_cases == 1);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1484,6 +1522,133 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // NO_BLOCK
+
+  task automatic no_block_expect_ctrl(input logic [31:0] expected, input string when);
+    logic [31:0] value;
+    bit error;
+    read_register(REG_CTRL, value, error);
+    if (error || value !== expected)
+      fail($sformatf("NO_BLOCK %s: CTRL reads %h (apb_pslverr %0d), expected %h", when, value, error, expected));
+  endtask
+
+  // Stops predecode between two executions of the loop and lets every record before them train
+  task automatic pause_outside_loop(input int id);
+    int waited;
+    for (waited = 0; waited < 20000 && (code_body[word_of(arch_pc)] == id || code_body[word_of(fetch_pc)] == id); waited++)
+      @(negedge clk);
+    drain();
+    clocks(60);
+    for (int settle = 0; settle < 2000 && !no_block_settled(); settle++) @(negedge clk);
+    if (waited >= 20000 || code_body[word_of(arch_pc)] == id)
+      fail($sformatf("predecode did not stop outside the loop at %h", pc_of(loop_start[id])));
+  endtask
+
+  function automatic void no_block_watch(int id, string when);
+    no_block_case = when;
+    squash_watch_loop = id;
+    squash_watch_seen = 1'b0;
+    squash_watch_restarted = 1'b0;
+  endfunction
+
+  // Without a block, the next sighting of the loop, in the same execution, replays again. A block
+  // keeps it in pass-through, which execute_bundle checks at each replay start.
+  function automatic void no_block_verdict(int id, bit blocks, string when);
+    if (!squash_watch_seen)
+      fail($sformatf("NO_BLOCK %s: no redirecting squash of a replay bundle of the loop at %h", when, pc_of(loop_start[id])));
+    else if (squash_watch_core != int'(!blocks))
+      fail($sformatf("NO_BLOCK %s: the squash came while the bench had the core's copy at %0d", when, squash_watch_core));
+    else if (!blocks && !squash_watch_restarted)
+      fail($sformatf("NO_BLOCK %s: the loop at %h did not replay at its next sighting after a redirecting squash of its replay",
+                     when, pc_of(loop_start[id])));
+    squash_watch_loop = -1;
+    no_block_case = "";
+    no_block_cases++;
+  endfunction
+
+  // One execution of the loop runs three iterations past its trained count, so its replay claims the
+  // exit too early and the back end squashes that bundle with a redirect.
+  task automatic no_block_squash(input int id, input bit blocks, input string when);
+    int execution;
+    pause_outside_loop(id);
+    execution = arch_exec[id];
+    change_trip(id, execution, loop_trips[id][0] + 3);
+    no_block_watch(id, when);
+    start_traffic();
+    wait_execution(id, execution + 1, 20000);
+    no_block_verdict(id, blocks, when);
+  endtask
+
+  // A read of CTRL with apb_pwdata[3] high and a CTRL write that a core reset fails leave the bit as
+  // it was, and the core takes it with the rest of CTRL. The window from a core reset to the resend,
+  // in which the core runs with CTRL at 0, holds no replay bundle to squash.
+  task automatic no_block_core_resets();
+    logic [31:0] value;
+    bit error;
+    bit aborted;
+    apb_access(1'b0, REG_CTRL, 32'hffff_ffff, value, error, aborted);
+    no_block_expect_ctrl(32'(CTRL_ALL), "clear, after a read of CTRL with apb_pwdata[3] high");
+    set_threshold(3'd0);
+    no_block_squash(probe_loop, 1'b1, "clear, after a read of CTRL with apb_pwdata[3] high");
+
+    fork
+      write_config(REG_CTRL, 32'(CTRL_ALL | CTRL_NO_BLOCK), error);
+      begin
+        @(posedge apb_pclk);
+        core_reset(RESET_MIN_NS);
+      end
+    join
+    if (!error) fail("NO_BLOCK: a CTRL write across a core reset ended without apb_pslverr");
+    if (rst_n !== 1'b1) @(posedge rst_n);
+    no_block_expect_ctrl(32'(CTRL_ALL), "clear, after a CTRL write that a core reset failed");
+    wait_replay_of(probe_loop, 1, 8000);
+    no_block_squash(probe_loop, 1'b1, "clear, after a CTRL write that a core reset failed");
+
+    set_ctrl(CTRL_ALL | CTRL_NO_BLOCK);
+    core_reset(RESET_MIN_NS);
+    wait_replay_of(probe_loop, 1, 8000);
+    no_block_squash(probe_loop, 1'b0, "set, after the resend that follows a core reset");
+    set_ctrl(CTRL_ALL);
+    expect_replay(1'b1, 1500);
+  endtask
+
+  // With NO_BLOCK set, a squash of the early exit leaves the loop unblocked. The next one waits
+  // until the APB reset has set the core's CTRL to 0, so it blocks the loop with NO_BLOCK set
+  // before the reset. The block must then stay with NO_BLOCK set again and training off.
+  task automatic no_block_apb_reset();
+    int execution;
+    int waited;
+    set_ctrl(CTRL_LOOKUP | CTRL_REPLAY | CTRL_NO_BLOCK);
+    no_block_squash(probe_loop, 1'b0, "set, before an APB reset");
+    pause_outside_loop(probe_loop);
+    execution = arch_exec[probe_loop];
+    change_trip(probe_loop, execution, loop_trips[probe_loop][0] + 3);
+    no_block_watch(probe_loop, "set, with a redirecting squash in an APB reset");
+    mispredict_hold = 1'b1;
+    start_traffic();
+    for (waited = 0; waited < 20000 && !(mispredict_pending && mispredict_replay && bundle_loop[mispredict_tag] == probe_loop);
+         waited++)
+      @(negedge clk);
+    fork
+      apb_reset(300.0);
+      begin
+        @(negedge apb_presetn);
+        repeat (10) @(posedge apb_pclk);
+        mispredict_hold = 1'b0;
+      end
+    join
+    wait_execution(probe_loop, execution + 1, 20000);
+    if (squash_watch_seen && squash_watch_apb !== 1'b0)
+      fail("NO_BLOCK: the redirecting squash of the replay bundle came outside the APB reset");
+    no_block_verdict(probe_loop, 1'b1, "set, with a redirecting squash in an APB reset");
+    set_threshold(3'd0);
+    set_ctrl(CTRL_LOOKUP | CTRL_REPLAY | CTRL_NO_BLOCK);
+    wait_execution(probe_loop, arch_exec[probe_loop] + 2, 8000);
+    set_ctrl(CTRL_ALL);
+    wait_replay_of(probe_loop, 1, 8000);
+  endtask
+
+  // ---------------------------------------------------------------------------
 
   initial begin : run
     if (!$value$plusargs("test=%s", test_name)) test_name = "passthrough";
