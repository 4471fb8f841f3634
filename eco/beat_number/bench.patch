--- a/tb/cfe_tb.sv
+++ b/tb/cfe_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking top-level testbench of cfe, one case folder of tests/cases per run
+// Self-checking top-level testbench of cfe, one or two case folders of tests/cases per run
 `timescale 1ns / 1ps
 
 // Every input changes 1 ns after the clock edge. At the edge itself, Verilator lets a nonblocking assignment
@@ -33,6 +33,7 @@
   localparam logic [3:0] OP_READY = 4'h6;
   localparam logic [3:0] OP_RESET = 4'h7;
   localparam logic [3:0] OP_MARK = 4'h8;
+  localparam logic [3:0] OP_BIST = 4'h9;
   localparam logic [3:0] OP_END = 4'hF;
 
   typedef enum logic [2:0] {
@@ -45,7 +46,8 @@
     READY_HIGH,
     READY_RANDOM,
     READY_TOGGLE,
-    READY_HALF_TOGGLE
+    READY_HALF_TOGGLE,
+    READY_STRETCHES
   } ready_mode_t;
 
   // Design ports
@@ -99,9 +101,13 @@
 
   // Run settings
   string test_name;
+  string then_name;
   string case_dir;
   real period_ns;
   int seed;
+  int then_seed;
+  longint case_start_cycle;
+  logic case_starting;
   pacing_t pacing;
   ready_mode_t ready_mode;
 
@@ -144,6 +150,22 @@
   int command_access_misses;
   int release_to_ready;
 
+  // Sequence number scoreboard
+  int beats_delivered;
+  int numbers_checked;
+  int numbers_at_seven;
+  longint hold_cycles;
+  longint longest_hold;
+  int lone_bad_packets;
+  int lone_bad_at_seven;
+  logic first_beat_wait;
+  logic first_delivery_required;
+  int first_beats_checked;
+  int release_to_first_beat;
+  int resets_with_count;
+  int bist_entries_in_traffic;
+  int ready_stretch;
+
   // Command packet tracking, as the interface document defines packets
   int packet_words;
   int cycles_since_last_word;
@@ -181,8 +203,9 @@
 
   // Failure reporting
   function automatic string describe_beat(logic [63:0] beat);
-    return $sformatf("%016h (tag %02h status %0d edges %0d%0d delay %0d freq %0d amp %0d)", beat, beat[7:0],
-                     beat[10:8], beat[12], beat[11], beat[25:16], $signed(beat[47:26]), beat[63:48]);
+    return $sformatf("%016h (tag %02h status %0d edges %0d%0d number %0d delay %0d freq %0d amp %0d)", beat,
+                     beat[7:0], beat[10:8], beat[12], beat[11], beat[15:13], beat[25:16], $signed(beat[47:26]),
+                     beat[63:48]);
   endfunction
 
   task automatic fail(string message);
@@ -283,6 +306,26 @@
         READY_RANDOM: res_ready <= #DRIVE_DELAY 1'($urandom_range(1));
         READY_TOGGLE: res_ready <= #DRIVE_DELAY !res_ready;
         READY_HALF_TOGGLE: res_ready <= #DRIVE_DELAY (2 * results_received < expect_results) ? !res_ready : 1'b1;
+        // Low for 1 to 300 cycles, high for 1 to 4
+        READY_STRETCHES: begin
+          if (ready_stretch > 0) begin
+            ready_stretch <= ready_stretch - 1;
+          end else if (res_ready === 1'b1) begin
+            int pick;
+            pick = $urandom_range(99);
+            res_ready <= #DRIVE_DELAY 1'b0;
+            if (pick < 40) begin
+              ready_stretch <= $urandom_range(7);
+            end else if (pick < 80) begin
+              ready_stretch <= $urandom_range(99, 19);
+            end else begin
+              ready_stretch <= $urandom_range(299, 99);
+            end
+          end else begin
+            res_ready <= #DRIVE_DELAY 1'b1;
+            ready_stretch <= $urandom_range(3);
+          end
+        end
         default: res_ready <= #DRIVE_DELAY 1'b1;
       endcase
     end
@@ -381,9 +424,15 @@
       if (first_reset_done === 1'b0 && checks_armed === 1'b1 && rst_n === 1'b0) begin
         first_reset_done <= 1'b1;
       end
+      // The reset that starts a case is not a script step, so it skips no expected beats
       if (!reset_handled) begin
         reset_handled <= 1'b1;
-        handle_reset();
+        if (!case_starting) begin
+          if (beats_delivered != 0) begin
+            resets_with_count <= resets_with_count + 1;
+          end
+          handle_reset();
+        end
       end
       if (first_reset_done && (smp_ready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0)) begin
         fail($sformatf("in reset: smp_ready %b cmd_ready %b res_valid %b", smp_ready, cmd_ready, res_valid));
@@ -558,6 +607,61 @@
         end
         window_last_result <= cycle;
         window_results <= window_results + 1;
+      end
+    end
+
+    // Sequence number against the deliveries since the functional logic last left reset
+    // The specification builds res_data[15:13] from the count alone, so we check it in every cycle, with
+    // res_valid low too. Only the cycles between bist_en and the hold of the functional logic go unchecked.
+    if (first_reset_done && (rst_n !== 1'b1 || !bist_phase || bist_quiet_check)) begin
+      logic [2:0] number;
+      number = rst_n !== 1'b1 || bist_phase ? 3'd0 : 3'(beats_delivered);
+      if (res_data[15:13] !== number) begin
+        fail($sformatf("res_data[15:13] %b with res_valid %b and rst_n %b, expected %0d after %0d deliveries since reset",
+                       res_data[15:13], res_valid, rst_n, number, beats_delivered));
+      end
+    end
+    if (result_taken && !bist_phase) begin
+      numbers_checked <= numbers_checked + 1;
+      if (res_data[15:13] !== 3'(beats_delivered)) begin
+        fail($sformatf("beat %s delivered after %0d deliveries since reset, so numbered %0d", describe_beat(res_data),
+                       beats_delivered, 3'(beats_delivered)));
+      end
+      if (res_data[15:13] === 3'd7) begin
+        numbers_at_seven <= numbers_at_seven + 1;
+      end
+      if (res_data[10:8] === 3'd4 && outstanding == 1) begin
+        lone_bad_packets <= lone_bad_packets + 1;
+        if (res_data[15:13] === 3'd7) begin
+          lone_bad_at_seven <= lone_bad_at_seven + 1;
+        end
+      end
+      if (hold_cycles > longest_hold) begin
+        longest_hold <= hold_cycles;
+      end
+    end
+    if (rst_n !== 1'b1 || bist_phase) begin
+      beats_delivered <= 0;
+    end else if (result_taken) begin
+      beats_delivered <= beats_delivered + 1;
+    end
+    if (rst_n === 1'b1 && res_valid === 1'b1 && res_ready !== 1'b1) begin
+      hold_cycles <= hold_cycles + 1;
+    end else begin
+      hold_cycles <= 0;
+    end
+
+    // First beat after a reset, taken in its first valid cycle
+    if (rst_n !== 1'b1) begin
+      first_beat_wait <= 1'b1;
+    end else if (!bist_phase && res_valid === 1'b1 && first_beat_wait) begin
+      first_beat_wait <= 1'b0;
+      if (first_delivery_required) begin
+        first_beats_checked <= first_beats_checked + 1;
+        release_to_first_beat <= cycles_since_release + 1;
+        if (res_ready !== 1'b1) begin
+          fail($sformatf("first beat after reset %s not taken in its first valid cycle", describe_beat(res_data)));
+        end
       end
     end
 
@@ -711,6 +815,12 @@
           pulse_reset(int'(argument));
         end
         OP_MARK: mark_state <= argument == 0 ? 2'd1 : 2'd2;
+        OP_BIST: begin
+          if (argument < 2) begin
+            fail($sformatf("script step %0d: BIST with a reset of %0d cycles", step + 1, argument));
+          end
+          bist_visit(int'(argument));
+        end
         OP_END: return;
         default: fail($sformatf("script step %0d: unknown operation %h", step + 1, script[step]));
       endcase
@@ -720,10 +830,11 @@
 
   // Expected beat of an estimate over an all-zero window: every power is 0, so the peak is address 0 with
   // both edge flags set and zero offsets
-  function automatic logic [63:0] flat_beat(logic [7:0] tag, logic [15:0] coarse, logic [15:0] step);
+  function automatic logic [63:0] flat_beat(logic [7:0] tag, logic [15:0] coarse, logic [15:0] step,
+                                           logic [2:0] number);
     int frequency;
     frequency = 64 * int'($signed(coarse)) - 16 * 64 * int'(step);
-    return {16'd0, frequency[21:0], 10'd0, 3'd0, 1'b1, 1'b1, 3'd0, tag};
+    return {16'd0, frequency[21:0], 10'd0, number, 1'b1, 1'b1, 3'd0, tag};
   endfunction
 
   task automatic bist_access(logic [2:0] select, logic [8:0] address, logic [7:0] pattern, logic write);
@@ -844,6 +955,32 @@
     end
   endtask
 
+  // SRAM test from a script step, entered in mid-traffic. READY 0 is released once the functional logic is
+  // held in reset, so a held beat that still left would show. One word of every macro is written and read
+  // back, and the test is left through rst_n as the interface document gives it.
+  task automatic bist_visit(int reset_edges);
+    if (beats_delivered != 0 && res_valid === 1'b1) begin
+      bist_entries_in_traffic <= bist_entries_in_traffic + 1;
+    end
+    bist_en <= #DRIVE_DELAY 1'b1;
+    bist_phase <= 1'b1;
+    repeat (3) @(posedge clk);
+    bist_quiet_check <= 1'b1;
+    ready_hold <= 1'b0;
+    repeat (BIST_ENTRY_WAIT - 2) @(posedge clk);
+    bist_access(3'd7, 9'd37, 8'h69, 1'b1);
+    bist_access(3'd7, 9'd37, 8'h69, 1'b0);
+    bist_idle(6);
+    if (bist_fail !== 7'd0) begin
+      fail($sformatf("bist_fail %b after a write and read of every macro", bist_fail));
+    end
+    bist_en <= #DRIVE_DELAY 1'b0;
+    repeat (3) @(posedge clk);
+    bist_quiet_check <= 1'b0;
+    pulse_reset(reset_edges);
+    bist_phase <= 1'b0;
+  endtask
+
   task automatic run_bist();
     logic [63:0] stale;
     int words_at_exit;
@@ -864,7 +1001,7 @@
         end
       end
     end
-    stale = flat_beat(8'h31, 16'h0123, BIN_STEP_RESET);
+    stale = flat_beat(8'h31, 16'h0123, BIN_STEP_RESET, 3'd0);
     if (res_data !== stale) begin
       fail($sformatf("result before SRAM test: expected %s, seen %s", describe_beat(stale), describe_beat(res_data)));
     end
@@ -956,7 +1093,8 @@
     send_descriptor(8'h34, 24'd16, 16'h7FFF, 23'h7FFFFF);
   endtask
 
-  task automatic finish_run();
+  // Figures and goals of the case just played
+  task automatic check_case();
     logic [63:0] cycles_per_estimate;
     if (test_name == "latency") begin
       if (latency_measured == 0) begin
@@ -977,18 +1115,54 @@
         $display("FIGURE cycles_per_estimate %0d", cycles_per_estimate);
       end
     end
+    // What each sequence-number case is there to reach
+    $display("sequence number: %0d deliveries checked, %0d numbered 7, longest hold %0d cycles, %0d lone BAD_PACKET beats (%0d numbered 7), %0d first beats after a reset (the last %0d cycles after the release), %0d resets and %0d SRAM test entries with the count away from 0",
+             numbers_checked, numbers_at_seven, longest_hold, lone_bad_packets, lone_bad_at_seven, first_beats_checked,
+             release_to_first_beat, resets_with_count, bist_entries_in_traffic);
+    case (test_name)
+      "number_wrap": begin
+        if (numbers_at_seven < 2 || longest_hold < 100) begin
+          fail($sformatf("the count wrapped %0d times and the longest hold was %0d cycles, at least 2 and 100 needed",
+                         numbers_at_seven, longest_hold));
+        end
+      end
+      "lone_bad_packet": begin
+        if (lone_bad_packets < 5 || lone_bad_at_seven == 0) begin
+          fail($sformatf("%0d lone BAD_PACKET beats, %0d of them numbered 7; at least 5, and one numbered 7, needed",
+                         lone_bad_packets, lone_bad_at_seven));
+        end
+      end
+      "number_reset": begin
+        if (resets_with_count < 2 || first_beats_checked < 3) begin
+          fail($sformatf("%0d resets with the count away from 0 and %0d first beats after a reset; at least 2 and 3 needed",
+                         resets_with_count, first_beats_checked));
+        end
+      end
+      "number_bist": begin
+        if (bist_entries_in_traffic == 0 || first_beats_checked < 2) begin
+          fail($sformatf("%0d SRAM test entries with a beat held and the count away from 0, %0d first beats after a reset; at least 1 and 2 needed",
+                         bist_entries_in_traffic, first_beats_checked));
+        end
+      end
+      default: ;
+    endcase
     if (first_access_required && (sample_access_misses != 0 || command_access_misses != 0)) begin
       fail($sformatf("no word offered in the first ready cycle after %0d of %0d resets at the sample port and %0d at the command port",
                      sample_access_misses, resets_seen, command_access_misses));
     end
     $display("SUMMARY test=%s results=%0d expected=%0d resets=%0d samples=%0d cycles=%0d release_to_ready=%0d errors=%0d",
-             test_name, results_received, expect_results, resets_seen, sample_next, cycle, release_to_ready, errors);
+             test_name, results_received, expect_results, resets_seen, sample_next, cycle - case_start_cycle,
+             release_to_ready, errors);
     $display("stall-exact latency: %0d estimates checked, %0d cycles less their row writes", stall_checked,
              stall_free_latency);
+  endtask
+
+  task automatic end_run();
 `ifdef CFE_INTERNAL_CHECKS
     $display("aligner settings: %0d starts checked, used loaded at the earliest %0d edges after shift", settings_checked,
              settings_gap_min);
 `endif
+    $display("run: %0d cycles", cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -998,6 +1172,11 @@
     forever begin
       @(posedge clk);
     end
+  endtask
+
+  task automatic finish_run();
+    check_case();
+    end_run();
   endtask
 
   // Run watchdog
@@ -1008,9 +1187,167 @@
     finish_run();
   end
 
+  // Bench state of one case. It is set between clock edges, when no process of the bench is running.
+  task automatic clear_case_state();
+    case_start_cycle = cycle;
+    sample_next = 0;
+    sample_limit = 0;
+    sample_gap = 0;
+    results_received = 0;
+    results_pushed = 0;
+    expect_index = 0;
+    ready_hold = 1'b0;
+    mark_state = 2'd0;
+    prefill_done = 1'b0;
+    bist_phase = 1'b0;
+    bist_quiet_check = 1'b0;
+    resets_seen = 0;
+    first_access_required = 1'b0;
+    smp_first_ready_seen = 1'b0;
+    cmd_first_ready_seen = 1'b0;
+    sample_access_misses = 0;
+    command_access_misses = 0;
+    release_to_ready = 0;
+    numbers_checked = 0;
+    numbers_at_seven = 0;
+    longest_hold = 0;
+    lone_bad_packets = 0;
+    lone_bad_at_seven = 0;
+    first_delivery_required = 1'b0;
+    first_beats_checked = 0;
+    release_to_first_beat = 0;
+    resets_with_count = 0;
+    bist_entries_in_traffic = 0;
+    ready_stretch = 0;
+    packet_words = 0;
+    cycles_since_last_word = 2;
+    packet_header = 32'd0;
+    packet_extra_row = 1'b0;
+    packet_discard = 1'b0;
+    after_reset = 1'b1;
+    pending_head = 0;
+    pending_tail = 0;
+    latency_max = 0;
+    sample_position = 2'd0;
+    row_writes_taken = 0;
+    ready_since = 0;
+    stall_free_latency = 0;
+    stall_checked = 0;
+    for (int index = 0; index < STALL_LOG_DEPTH; index++) begin
+      row_writes_by[index] = 0;
+    end
+    latency_measured = 0;
+    window_first_result = 0;
+    window_last_result = 0;
+    window_results = 0;
+  endtask
+
+  // Pacing, back-pressure and vectors of the case test_name
+  task automatic load_case();
+    pacing = PACE_FAST;
+    ready_mode = READY_HIGH;
+    case (test_name)
+      "random1": begin
+        pacing = PACE_RANDOM;
+        ready_mode = READY_RANDOM;
+      end
+      "random2": ready_mode = READY_TOGGLE;
+      "backpressure": begin
+        pacing = PACE_RANDOM;
+        ready_mode = READY_HALF_TOGGLE;
+      end
+      "workload": pacing = PACE_PREFILL_NOMINAL;
+      "number_wrap": ready_mode = READY_STRETCHES;
+      "smoke", "errors", "window", "config", "reset", "bist", "latency", "flat", "lone_bad_packet", "number_reset",
+      "number_bist": ;
+      default: begin
+        fail($sformatf("unknown case %s", test_name));
+        finish_run();
+      end
+    endcase
+
+    sample_count = count_values({case_dir, "/", test_name, "/samples.hex"});
+    script_count = count_values({case_dir, "/", test_name, "/script.hex"});
+    expect_count = count_values({case_dir, "/", test_name, "/expect.hex"});
+    if (sample_count < 0 || script_count < 0 || expect_count < 0) begin
+      fail($sformatf("case folder %s/%s incomplete: samples %0d script %0d expect %0d values", case_dir, test_name,
+                     sample_count, script_count, expect_count));
+      finish_run();
+    end
+    if (sample_count > SAMPLE_DEPTH || script_count > SCRIPT_DEPTH || expect_count > EXPECT_DEPTH) begin
+      fail($sformatf("case %s larger than the bench holds", test_name));
+      finish_run();
+    end
+    for (int index = 0; index < SAMPLE_DEPTH; index++) begin
+      samples[index] = 64'd0;
+    end
+    if (sample_count > 0) begin
+      $readmemh({case_dir, "/", test_name, "/samples.hex"}, samples, 0, sample_count - 1);
+    end
+    if (script_count > 0) begin
+      $readmemh({case_dir, "/", test_name, "/script.hex"}, script, 0, script_count - 1);
+    end
+    if (expect_count > 0) begin
+      $readmemh({case_dir, "/", test_name, "/expect.hex"}, expect_beats, 0, expect_count - 1);
+    end
+    expect_results = 0;
+    for (int index = 0; index < expect_count; index++) begin
+      if (expect_beats[index] != RESET_MARKER) begin
+        expect_results = expect_results + 1;
+      end
+    end
+    if (test_name == "bist") begin
+      if (expect_count != 0 || script_count != 1 || script[0][47:44] != OP_END) begin
+        fail("the bist case must hold only END and no results, because the bench drives that run itself");
+      end
+      sample_count = SAMPLE_DEPTH;
+      for (int index = 0; index < SAMPLE_DEPTH; index++) begin
+        samples[index] = 64'd0;
+      end
+      expect_beats[0] = flat_beat(8'h34, 16'h7FFF, BIN_STEP_RESET, 3'd0);
+      expect_count = 1;
+      expect_results = 1;
+    end
+    first_access_required = test_name inside {"reset", "number_reset", "number_bist"};
+    first_delivery_required = test_name inside {"number_reset", "number_bist"};
+  endtask
+
+  // Reset at a case start. Simulated flops start at 0 or at random, and an asynchronous reset acts on its
+  // falling edge. The first pulse brings the synchronizer and the SRAM-test hold to known values, so the
+  // second one reaches every flop with a falling edge, and the checks start with it.
+  task automatic start_case();
+    case_starting = 1'b1;
+    pulse_reset(4);
+    repeat (3) @(posedge clk);
+    checks_armed <= 1'b1;
+    pulse_reset(4);
+    case_starting <= 1'b0;
+  endtask
+
+  task automatic play_case();
+    longint start;
+    if (test_name == "bist") begin
+      run_bist();
+    end else begin
+      run_script();
+    end
+
+    // All expected results, then nothing more
+    ready_hold <= 1'b0;
+    start = cycle;
+    while (expect_index < expect_count) begin
+      @(posedge clk);
+      if (cycle - start > STEP_TIMEOUT) begin
+        fail($sformatf("watchdog: expect.hex line %0d of %0d not reached", expect_index + 1, expect_count));
+        finish_run();
+      end
+    end
+    repeat (END_QUIET_CYCLES) @(posedge clk);
+  endtask
+
   // Main sequence
   initial begin
-    // Every bench variable is set here, because gate-level runs start from random values
+    // Every bench variable is set before the first edge, because gate-level runs start from random values
     rst_n = 1'b1;
     scan_mode = 1'b0;
     scan_en = 1'b0;
@@ -1029,18 +1366,7 @@
     bist_ren = 1'b0;
     cycle = 0;
     errors = 0;
-    sample_next = 0;
-    sample_limit = 0;
-    sample_gap = 0;
-    results_received = 0;
-    results_pushed = 0;
-    expect_index = 0;
-    ready_hold = 1'b0;
-    mark_state = 2'd0;
-    prefill_done = 1'b0;
-    bist_phase = 1'b0;
-    bist_quiet_check = 1'b0;
-    resets_seen = 0;
+    case_starting = 1'b0;
     cycles_since_release = 0;
     previous_valid = 1'b0;
     previous_taken = 1'b0;
@@ -1048,33 +1374,9 @@
     reset_handled = 1'b1;
     checks_armed = 1'b0;
     first_reset_done = 1'b0;
-    first_access_required = 1'b0;
-    smp_first_ready_seen = 1'b0;
-    cmd_first_ready_seen = 1'b0;
-    sample_access_misses = 0;
-    command_access_misses = 0;
-    release_to_ready = 0;
-    packet_words = 0;
-    cycles_since_last_word = 2;
-    packet_header = 32'd0;
-    packet_extra_row = 1'b0;
-    packet_discard = 1'b0;
-    after_reset = 1'b1;
-    pending_head = 0;
-    pending_tail = 0;
-    latency_max = 0;
-    sample_position = 2'd0;
-    row_writes_taken = 0;
-    ready_since = 0;
-    stall_free_latency = 0;
-    stall_checked = 0;
-    for (int index = 0; index < STALL_LOG_DEPTH; index++) begin
-      row_writes_by[index] = 0;
-    end
-    latency_measured = 0;
-    window_first_result = 0;
-    window_last_result = 0;
-    window_results = 0;
+    beats_delivered = 0;
+    hold_cycles = 0;
+    first_beat_wait = 1'b0;
 `ifdef CFE_INTERNAL_CHECKS
     settings_loaded = 1'b0;
     settings_pending = 1'b0;
@@ -1082,10 +1384,14 @@
     settings_checked = 0;
     settings_gap_min = 0;
 `endif
+    clear_case_state();
 
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "smoke";
     end
+    if (!$value$plusargs("then=%s", then_name)) begin
+      then_name = "";
+    end
     if (!$value$plusargs("cases=%s", case_dir)) begin
       case_dir = "tests/cases";
     end
@@ -1094,100 +1400,40 @@
     end
     void'($urandom(seed));
 
-    // Pacing and result back-pressure by run
-    pacing = PACE_FAST;
-    ready_mode = READY_HIGH;
-    case (test_name)
-      "random1": begin
-        pacing = PACE_RANDOM;
-        ready_mode = READY_RANDOM;
-      end
-      "random2": ready_mode = READY_TOGGLE;
-      "backpressure": begin
-        pacing = PACE_RANDOM;
-        ready_mode = READY_HALF_TOGGLE;
-      end
-      "workload": pacing = PACE_PREFILL_NOMINAL;
-      "smoke", "errors", "window", "config", "reset", "bist", "latency", "flat": ;
-      default: begin
-        fail($sformatf("unknown run %s", test_name));
-        finish_run();
-      end
-    endcase
-
-    // Vectors
-    sample_count = count_values({case_dir, "/", test_name, "/samples.hex"});
-    script_count = count_values({case_dir, "/", test_name, "/script.hex"});
-    expect_count = count_values({case_dir, "/", test_name, "/expect.hex"});
-    if (sample_count < 0 || script_count < 0 || expect_count < 0) begin
-      fail($sformatf("case folder %s/%s incomplete: samples %0d script %0d expect %0d values", case_dir, test_name,
-                     sample_count, script_count, expect_count));
-      finish_run();
-    end
-    if (sample_count > SAMPLE_DEPTH || script_count > SCRIPT_DEPTH || expect_count > EXPECT_DEPTH) begin
-      fail($sformatf("case %s larger than the bench holds", test_name));
-      finish_run();
-    end
-    for (int index = 0; index < SAMPLE_DEPTH; index++) begin
-      samples[index] = 64'd0;
-    end
-    if (sample_count > 0) begin
-      $readmemh({case_dir, "/", test_name, "/samples.hex"}, samples, 0, sample_count - 1);
-    end
-    if (script_count > 0) begin
-      $readmemh({case_dir, "/", test_name, "/script.hex"}, script, 0, script_count - 1);
-    end
-    if (expect_count > 0) begin
-      $readmemh({case_dir, "/", test_name, "/expect.hex"}, expect_beats, 0, expect_count - 1);
-    end
-    expect_results = 0;
-    for (int index = 0; index < expect_count; index++) begin
-      if (expect_beats[index] != RESET_MARKER) begin
-        expect_results = expect_results + 1;
-      end
-    end
-    if (test_name == "bist") begin
-      if (expect_count != 0 || script_count != 1 || script[0][47:44] != OP_END) begin
-        fail("the bist case must hold only END and no results, because the bench drives that run itself");
-      end
-      sample_count = SAMPLE_DEPTH;
-      for (int index = 0; index < SAMPLE_DEPTH; index++) begin
-        samples[index] = 64'd0;
-      end
-      expect_beats[0] = flat_beat(8'h34, 16'h7FFF, BIN_STEP_RESET);
-      expect_count = 1;
-      expect_results = 1;
-    end
-    first_access_required = test_name == "reset";
-
-    // Power-on reset. Simulated flops start at 0 or at random, and an asynchronous reset acts on its falling
-    // edge. The first pulse brings the synchronizer and the SRAM-test hold to known values, so the second
-    // one reaches every flop with a falling edge, and the checks start with it.
-    pulse_reset(4);
-    repeat (3) @(posedge clk);
-    checks_armed <= 1'b1;
-    pulse_reset(4);
-
-    if (test_name == "bist") begin
-      run_bist();
-    end else begin
-      run_script();
-    end
-
-    // All expected results, then nothing more
-    ready_hold <= 1'b0;
-    begin
-      longint start;
-      start = cycle;
-      while (expect_index < expect_count) begin
-        @(posedge clk);
-        if (cycle - start > STEP_TIMEOUT) begin
-          fail($sformatf("watchdog: expect.hex line %0d of %0d not reached", expect_index + 1, expect_count));
-          finish_run();
-        end
-      end
-    end
-    repeat (END_QUIET_CYCLES) @(posedge clk);
+    load_case();
+    start_case();
+    play_case();
+
+    // A second case, once the first has passed every check. It starts from the same reset as the first,
+    // with nothing offered or held at the ports, and reseeds from +then_seed if given so that its random
+    // back-pressure does not depend on the first case.
+    if (then_name != "") begin
+      check_case();
+      if (errors != 0) begin
+        end_run();
+      end
+      #(0.25 * period_ns);
+      if (smp_valid !== 1'b0 || sample_next != sample_limit || cmd_valid !== 1'b0 || res_valid !== 1'b0) begin
+        fail($sformatf("ports busy at the end of case %s: smp_valid %b with %0d of %0d sample words taken, cmd_valid %b, res_valid %b",
+                       test_name, smp_valid, sample_next, sample_limit, cmd_valid, res_valid));
+        end_run();
+      end
+      $display("case %s passed, case %s follows from a reset with %0d deliveries since the last one", test_name,
+               then_name, beats_delivered);
+      cmd_data = 32'd0;
+      cmd_last = 1'b0;
+      bist_sel = 3'd0;
+      bist_addr = 9'd0;
+      bist_data = 8'd0;
+      test_name = then_name;
+      if ($value$plusargs("then_seed=%d", then_seed)) begin
+        void'($urandom(then_seed));
+      end
+      clear_case_state();
+      load_case();
+      start_case();
+      play_case();
+    end
     finish_run();
   end
 
