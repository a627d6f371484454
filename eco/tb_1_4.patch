Release 1.4 testbench change: tests power_retry, status_reset and frame_end, for a power-up retried while a late pwr_ack
is still 1, sticky events and the BIST result across rst_core_n, and the last rows of a denoised frame that a hist_sof ends.
Run a test with +then=NAME after another in the same run, from the state after power-on.

--- a/tb/nlm_tb.sv
+++ b/tb/nlm_tb.sv
@@ -1841,6 +1841,550 @@
     progress("capture mode");
   endtask
 
+  // Power-up retried during a late pwr_ack
+
+  // The late switch answers 300 ns after the request and holds pwr_ack for 2 us.
+  localparam real LATE_ANSWER_NS = 300.0;
+  localparam real LATE_HOLD_NS = 2000.0;
+
+  // The sequencer needs a few cfg_clk cycles to follow the fall of pwr_ack, far less than this.
+  localparam real REQUEST_AFTER_FALL_NS = 1000.0;
+
+  real request_rise_time;
+  bit request_rise_ack;
+  real answer_rise_time;
+  real late_answer_at;
+  bit late_answer_armed;
+
+  // Withdraw a power-up by a timeout or by rst_cfg_n, let the switch answer it late, and write BYPASS = 0
+  // again retry_ns into that answer
+  task automatic retry_late_answer(real retry_ns, int wait_timeout, bit by_reset);
+    bit [31:0] data;
+    real request_time;
+    real answer_time;
+    real retry_time;
+    real written_time;
+    bit tiles_seen = 0;
+    bit timeout_in_wait = 0;
+    bit busy_reported = 0;
+    bit expect_timeout;
+    string where;
+
+    // The wait for the fall times out when pwr_ack stays 1 for PWR_TIMEOUT cycles after the retry, plus
+    // 200 ns for the write and the synchronizer.
+    expect_timeout = wait_timeout * 10.0 < LATE_HOLD_NS - retry_ns - 200.0;
+
+    // the test drives pwr_ack until the late answer ends
+    board_never = 1;
+    board_off_ns = 1.0e9;
+
+    // withdraw the request
+    if (!by_reset) cfg_write(ADDR_PWR_TIMEOUT, 10);
+    cfg_write(ADDR_CTRL, 32'h0);
+    wait_rail("pwr_req", 1'b1);
+    request_time = request_rise_time;
+    if (by_reset) begin
+      #(100.0);
+      cfg_reset_pulse();
+    end else begin
+      wait_rail("pwr_req", 1'b0);
+      expect_read(ADDR_CTRL, 32'h1);
+    end
+    shadow_ctrl = 32'h1;
+    scoreboard.next_mode = MODE_RAW;
+    if (pwr_req !== 1'b0) fail($sformatf("pwr_req still 1 after the power-up was withdrawn by %s",
+                                         by_reset ? "rst_cfg_n" : "a timeout"));
+    cfg_write(ADDR_STATUS, 32'h1 << ST_PWR_TIMEOUT);
+    cfg_write(ADDR_PWR_TIMEOUT, wait_timeout);
+
+    // late answer
+    late_answer_at = request_time + LATE_ANSWER_NS;
+    late_answer_armed = 1;
+    wait (pwr_ack === 1'b1);
+    answer_time = $realtime;
+    if (answer_time + retry_ns > $realtime) #(answer_time + retry_ns - $realtime);
+
+    // retry
+    retry_time = $realtime;
+    where = $sformatf("retry %0.0f ns into a late pwr_ack after %s (PWR_TIMEOUT %0d)", retry_time - answer_time,
+                      by_reset ? "rst_cfg_n" : "a power-up timeout", wait_timeout);
+    progress(where);
+    cfg_write(ADDR_CTRL, 32'h0);
+    written_time = $realtime;
+
+    // Poll STATUS until the tiles are on. Each read that shows TILES_ON must come after a pwr_ack that rose
+    // after the retry's pwr_req.
+    while (!tiles_seen && $realtime < answer_time + LATE_HOLD_NS + 3000.0) begin
+      bit rail_held = pwr_ack === 1'b1 && late_answer_armed;
+      read_status(data);
+      rail_held = rail_held && pwr_ack === 1'b1 && late_answer_armed;
+      if (rail_held && data[ST_PWR_TIMEOUT]) timeout_in_wait = 1;
+      if (rail_held && $realtime > written_time + 50.0 && !data[ST_PWR_BUSY] && !busy_reported) begin
+        fail($sformatf("STATUS.PWR_BUSY reads 0 at %0.0f ns while the late pwr_ack is still 1 (%s)", $realtime, where));
+        busy_reported = 1;
+      end
+      if (data[ST_TILES_ON]) begin
+        tiles_seen = 1;
+        if (!(request_rise_time > retry_time && answer_rise_time > request_rise_time)) begin
+          fail($sformatf("STATUS.TILES_ON reads 1 at %0.0f ns, before any pwr_ack answered a pwr_req raised after the %s",
+                         $realtime, where));
+        end
+      end
+    end
+    if (!tiles_seen) fail($sformatf("STATUS.TILES_ON still 0 at %0.0f ns after the %s", $realtime, where));
+
+    // pwr_req rises only after the late pwr_ack has fallen
+    if (request_rise_time <= retry_time) begin
+      fail($sformatf("pwr_req never rose after the %s", where));
+    end else if (request_rise_ack) begin
+      fail($sformatf("pwr_req rose at %0.0f ns with pwr_ack still 1 (%s, late pwr_ack from %0.0f ns)", request_rise_time,
+                     where, answer_time));
+    end else if (request_rise_time > answer_time + LATE_HOLD_NS + REQUEST_AFTER_FALL_NS) begin
+      fail($sformatf("pwr_req rose %0.0f ns after the late pwr_ack fell (%s)",
+                     request_rise_time - answer_time - LATE_HOLD_NS, where));
+    end
+
+    // a wait for the fall that outlasts PWR_TIMEOUT is reported, and no other
+    if (expect_timeout && !timeout_in_wait) begin
+      fail($sformatf("STATUS.PWR_TIMEOUT never read 1 while the late pwr_ack stayed 1 for %0.0f ns after the %s",
+                     answer_time + LATE_HOLD_NS - retry_time, where));
+    end
+    wait (!late_answer_armed);
+    read_status(data);
+    if (data[ST_PWR_TIMEOUT] != expect_timeout) begin
+      fail($sformatf("STATUS.PWR_TIMEOUT reads %0d after the %s, expected %0d", data[ST_PWR_TIMEOUT], where,
+                     expect_timeout));
+    end
+
+    // back to the rail off
+    cfg_write(ADDR_STATUS, 32'h1 << ST_PWR_TIMEOUT);
+    cfg_write(ADDR_PWR_TIMEOUT, 1000);
+    scoreboard.next_mode = MODE_DENOISE;
+    power_down();
+  endtask
+
+  // Power-up retried at points of a late answer to a withdrawn request
+  task automatic test_power_retry();
+    real retry_points[9] = '{50.0, 500.0, 1000.0, 1500.0, 1900.0, 1960.0, 1980.0, 2000.0, 2020.0};
+    scoreboard.error_prints = 200;
+    start_up();
+
+    // The earliest retry leaves the two cfg_clk cycles that pwr_ack takes through its synchronizer.
+    foreach (retry_points[i]) retry_late_answer(retry_points[i], 1000, 1'b0);
+    progress("retries after a power-up timeout");
+
+    retry_late_answer(100.0, 30, 1'b0);
+    progress("timeout in the wait for the late pwr_ack to fall");
+
+    retry_late_answer(500.0, 1000, 1'b1);
+    retry_late_answer(1980.0, 1000, 1'b1);
+    progress("retries after a request withdrawn by rst_cfg_n");
+
+    // denoising after the retries
+    set_rows(2);
+    power_up();
+    queue_frame(2, SCENE_NATURAL);
+    drain();
+    progress("denoised frame after the retries");
+  endtask
+
+  // Sticky events and the BIST result across rst_core_n
+
+  // A set crosses to STATUS in a few cfg_clk cycles, far less than this.
+  localparam real STICKY_WAIT_NS = 1000.0;
+
+  // Wait for a sticky STATUS bit, check that it holds, then clear it
+  task automatic expect_sticky(int bit_index, string name, string cause);
+    bit [31:0] data;
+    real start = $realtime;
+    read_status(data);
+    while (!data[bit_index] && $realtime - start < STICKY_WAIT_NS) read_status(data);
+    if (!data[bit_index]) begin
+      fail($sformatf("STATUS.%s reads 0 %0.0f ns after %s, expected 1 until cleared", name, $realtime - start, cause));
+      return;
+    end
+    read_status(data);
+    if (!data[bit_index]) fail($sformatf("STATUS.%s fell without a clear after %s", name, cause));
+    cfg_write(ADDR_STATUS, 32'h1 << bit_index);
+    read_status(data);
+    if (data[bit_index]) fail($sformatf("STATUS.%s still 1 after its clear (%s)", name, cause));
+  endtask
+
+  // Stop out_ready right after the first beat of a histogram
+  // With out_ and its skid full, at most three beats of the histogram have left the sources, so an abort
+  // must complete it.
+  task automatic hold_output_mid_histogram(int limit = 20000);
+    for (int cycles = 0; cycles < limit; cycles++) begin
+      @(posedge clk_core);
+      #(0.1);
+      if (out_count == 1) begin
+        out_ready = 1'b0;
+        sink_low_left = 1000000;
+        return;
+      end
+    end
+    fail("no output histogram to cut");
+  endtask
+
+  // Cut a histogram on out_ by rst_cfg_n, then assert rst_core_n delay_ns after rst_cfg_n ends
+  task automatic abort_then_core_reset(real delay_ns, bit denoised);
+    int zeros_before = scoreboard.zero_completions;
+    string cause = $sformatf("an abort by rst_cfg_n in a %s frame, with rst_core_n %0.0f ns after rst_cfg_n ended",
+                             denoised ? "denoised" : "raw", delay_ns);
+    if (denoised) begin
+      set_rows(1);
+      power_up();
+    end
+    cfg_write(ADDR_STATUS, STATUS_STICKY);
+
+    // Full-scale histograms have no zero beat, so that a zero completion shows.
+    for (int i = 0; i < (denoised ? COLUMNS : 40); i++) queue_histogram(random_hist(8), i == 0);
+    hold_output_mid_histogram();
+
+    // release out_ready inside the reset, so that the zero beats leave before it ends
+    cfg_reset_begin();
+    #(8.0);
+    sink_low_left = 0;
+    #(RESET_NS - 8.0);
+    rst_cfg_n = 1;
+    #(delay_ns);
+    core_reset_pulse();
+    source_queue.delete();
+    repeat (20) @(posedge clk_core);
+    scoreboard.abort_end();
+    wait_status(ST_CORE_WAIT, 1'b0);
+
+    if (scoreboard.zero_completions == zeros_before) fail($sformatf("no histogram completed with zero beats in %s", cause));
+    else expect_sticky(ST_OUT_ABORT, "OUT_ABORT", cause);
+  endtask
+
+  task automatic read_bist_fail(output bit [47:0] result);
+    bit [31:0] low;
+    bit [31:0] high;
+    cfg_read(ADDR_BIST_FAIL0, low);
+    cfg_read(ADDR_BIST_FAIL1, high);
+    if (high[31:16] != 0) fail($sformatf("BIST_FAIL1 reads %08h, unused bits set", high));
+    result = {high[15:0], low};
+  endtask
+
+  localparam bit [47:0] BIST_ALL_FAIL = {48{1'b1}};
+
+  // A BIST whose end meets rst_core_n, swept from 50 cycles before hist_ready returns to 5 after
+  task automatic bist_across_reset();
+    bit [31:0] data;
+    bit [47:0] result;
+    bit [47:0] stored;
+    bit [47:0] fresh;
+    int end_edges = 0;
+    int kept = 0;
+    int taken = 0;
+
+    power_up();
+
+    // time a run from its start request to hist_ready rising again
+    nlm_sram_fault_pkg::read_bit0_stuck = 1'b1;
+    scoreboard.abort_begin();
+    fork
+      cfg_write(ADDR_CTRL, 32'h100);
+      begin
+        @(posedge cfg_req);
+        do begin
+          @(posedge clk_core);
+          end_edges++;
+        end while (hist_ready);
+        do begin
+          @(posedge clk_core);
+          end_edges++;
+        end while (!hist_ready);
+      end
+    join
+    wait_status(ST_BIST_DONE, 1'b1, 2000);
+    scoreboard.abort_end();
+    nlm_sram_fault_pkg::read_bit0_stuck = 1'b0;
+    read_bist_fail(result);
+    if (result != BIST_ALL_FAIL) fail($sformatf("BIST_FAIL reads %012h after a run with a stuck bit in every SRAM", result));
+    progress($sformatf("BIST ends %0d clk_core cycles after its start request", end_edges));
+
+    // a core reset clears BIST_DONE and keeps the result
+    core_reset_pulse();
+    wait_status(ST_TILES_ON, 1'b1);
+    scoreboard.next_mode = MODE_DENOISE;
+    read_status(data);
+    if (data[ST_BIST_DONE]) fail("STATUS.BIST_DONE reads 1 after rst_core_n, before a later BIST finished");
+    read_bist_fail(stored);
+    if (stored != result) fail($sformatf("BIST_FAIL changed from %012h to %012h by rst_core_n", result, stored));
+
+    for (int delay = -50; delay <= 5; delay++) begin
+      bit [47:0] previous;
+      bit done_seen = 0;
+      bit reset_over = 0;
+      string where = $sformatf("rst_core_n %0d cycles from the end of BIST", delay);
+
+      // the result holds while no BIST finishes
+      read_bist_fail(previous);
+      if (previous != stored) fail($sformatf("BIST_FAIL changed from %012h to %012h with no BIST", stored, previous));
+      fresh = (previous == 0) ? BIST_ALL_FAIL : 48'h0;
+
+      // run, reading STATUS until the reset
+      nlm_sram_fault_pkg::read_bit0_stuck = (fresh != 0);
+      scoreboard.abort_begin();
+      fork
+        begin
+          cfg_write(ADDR_CTRL, 32'h100);
+          while (!reset_over) begin
+            read_status(data);
+            if (data[ST_BIST_DONE]) done_seen = 1;
+          end
+        end
+        begin
+          @(posedge cfg_req);
+          repeat (end_edges + delay) @(posedge clk_core);
+          core_reset_pulse();
+          reset_over = 1;
+        end
+      join
+      nlm_sram_fault_pkg::read_bit0_stuck = 1'b0;
+      wait_status(ST_TILES_ON, 1'b1);
+      scoreboard.abort_end();
+      scoreboard.next_mode = MODE_DENOISE;
+
+      // BIST ended, BIST_DONE cleared, nothing refused
+      read_status(data);
+      if (data[ST_BIST_DONE] || data[ST_BIST_BUSY] || data[ST_BIST_REFUSED]) begin
+        fail($sformatf("STATUS %08h after %s, expected BIST_DONE, BIST_BUSY and BIST_REFUSED 0", data, where));
+      end
+
+      // the result of the last finished BIST
+      read_bist_fail(stored);
+      if (stored == fresh) taken++;
+      else if (stored == previous) kept++;
+      else fail($sformatf("BIST_FAIL reads %012h after %s, neither the last result %012h nor the new %012h", stored,
+                          where, previous, fresh));
+      if (done_seen && stored != fresh) begin
+        fail($sformatf("STATUS.BIST_DONE read 1 before %s, yet BIST_FAIL reads %012h, not the run's %012h", where,
+                       stored, fresh));
+      end
+    end
+
+    // The sweep must straddle the crossing, or it checked nothing.
+    if (kept == 0 || taken == 0) begin
+      fail($sformatf("BIST sweep kept the old result %0d times and took the new %0d times, so it missed the crossing",
+                     kept, taken));
+    end
+    progress($sformatf("BIST result across rst_core_n, %0d runs kept the result before, %0d took their own", kept, taken));
+
+    // an undisturbed run after the sweep
+    fresh = (stored == 0) ? BIST_ALL_FAIL : 48'h0;
+    nlm_sram_fault_pkg::read_bit0_stuck = (fresh != 0);
+    scoreboard.abort_begin();
+    cfg_write(ADDR_CTRL, 32'h100);
+    wait_status(ST_BIST_DONE, 1'b1, 2000);
+    scoreboard.abort_end();
+    nlm_sram_fault_pkg::read_bit0_stuck = 1'b0;
+    read_bist_fail(result);
+    if (result != fresh) fail($sformatf("BIST_FAIL reads %012h after an undisturbed run, expected %012h", result, fresh));
+    progress("undisturbed BIST after the sweep");
+  endtask
+
+  // Sticky events and the BIST result word with rst_core_n in every cycle of their crossing
+  task automatic test_status_reset();
+    bit [31:0] data;
+    scoreboard.error_prints = 200;
+    start_up();
+
+    // DISCARD of a beat ahead of the first hist_sof, with rst_core_n 0 to 30 cycles after the beat
+    // A reset asserted in the cycle that took the beat clears it from the input register before it is
+    // classified, so delay 0 is reported but not checked.
+    for (int delay = 0; delay <= 30; delay++) begin
+      longint accepted = accepted_beats;
+      int cycles = 0;
+      cfg_write(ADDR_STATUS, STATUS_STICKY);
+      expect_read(ADDR_STATUS, 32'h0, STATUS_STICKY);
+      queue_beat(64'h5a5a_0000_0000_0000 | 64'(delay), 1'b0);
+      while (accepted_beats == accepted && cycles < 2000) begin
+        @(posedge clk_core);
+        #(0.1);
+        cycles++;
+      end
+      if (accepted_beats == accepted) begin
+        fail("beat ahead of the first hist_sof never taken");
+        source_queue.delete();
+        continue;
+      end
+      repeat (delay) @(posedge clk_core);
+      core_reset_pulse();
+      wait_status(ST_CORE_WAIT, 1'b0);
+      if (delay == 0) begin
+        read_status(data);
+        progress($sformatf("STATUS.DISCARD %0d with rst_core_n in the cycle that took the beat", data[ST_DISCARD]));
+        cfg_write(ADDR_STATUS, STATUS_STICKY);
+      end else begin
+        expect_sticky(ST_DISCARD, "DISCARD", $sformatf("rst_core_n %0d cycles after a discarded beat", delay));
+      end
+    end
+    progress("DISCARD with rst_core_n 0 to 30 cycles after the beat");
+
+    // BIST_REFUSED of a start with the tiles off, with rst_core_n 0 to 80 ns after the start's request
+    for (int delay = 0; delay <= 80; delay++) begin
+      cfg_write(ADDR_STATUS, STATUS_STICKY);
+      fork
+        cfg_write(ADDR_CTRL, 32'h101, 0);
+        begin
+          @(posedge cfg_req);
+          #(1.0 * delay);
+          core_reset_pulse();
+        end
+      join
+      wait_status(ST_CORE_WAIT, 1'b0);
+      expect_sticky(ST_BIST_REFUSED, "BIST_REFUSED",
+                    $sformatf("a BIST start with the tiles off and rst_core_n %0d ns after its request", delay));
+      read_status(data);
+      if (data[ST_BIST_BUSY] || data[ST_BIST_DONE]) begin
+        fail($sformatf("STATUS %08h: a refused BIST ran (rst_core_n %0d ns after its request)", data, delay));
+      end
+    end
+    progress("BIST_REFUSED with rst_core_n 0 to 80 ns after the start");
+
+    // OUT_ABORT of an abort by rst_cfg_n, with rst_core_n 0 to 60 ns after rst_cfg_n ends
+    for (int delay = 0; delay <= 60; delay++) abort_then_core_reset(1.0 * delay, 1'b0);
+    progress("OUT_ABORT in raw frames with rst_core_n 0 to 60 ns after rst_cfg_n");
+    abort_then_core_reset(0.0, 1'b1);
+    abort_then_core_reset(24.0, 1'b1);
+    abort_then_core_reset(60.0, 1'b1);
+    progress("OUT_ABORT in denoised frames");
+
+    bist_across_reset();
+  endtask
+
+  // Last rows of a denoised frame that a hist_sof ends
+
+  // Limit from a frame's end to its last result. At the end at most six rows are owed, and each takes at most
+  // its release, 192 cycles after the row starts, and then 1,280 cycles on the output bus, which a row of 320
+  // four-beat results fills.
+  localparam int FRAME_END_CYCLES = 6 * (192 + 1280);
+
+  // Closing the tiles and lowering pwr_req take a few cfg_clk cycles of handshakes, far less than this.
+  localparam int POWER_DOWN_CYCLES = 1000;
+
+  // Queue the first beats of a frame, hist_sof on the first
+  task automatic queue_frame_head(output hist_t first, input int beats);
+    first = random_hist($urandom_range(8, 0));
+    for (int k = 0; k < beats; k++) queue_beat(beat_of(first, k), k == 0);
+  endtask
+
+  // Queue the rest of that frame up to the given number of histograms
+  task automatic queue_frame_rest(hist_t first, int beats, int histograms);
+    for (int k = beats; k < 4; k++) queue_beat(beat_of(first, k), 1'b0);
+    for (int i = 1; i < histograms; i++) queue_histogram(random_hist($urandom_range(8, 0)), 1'b0);
+  endtask
+
+  // Wait for every result of an ended six-row denoised frame, within FRAME_END_CYCLES of its end
+  task automatic expect_frame_results(tb_frame frame, longint end_cycle, string how);
+    int owed = 6 * COLUMNS;
+    if (!frame.ended || frame.complete_rows != 6 || frame.mode != MODE_DENOISE) begin
+      fail($sformatf("%s did not end as a six-row denoised frame (%0d rows, ended %0d)", frame.name(),
+                     frame.complete_rows, frame.ended));
+      return;
+    end
+    while (frame.received_count < owed && core_cycle - end_cycle < FRAME_END_CYCLES) @(posedge clk_core);
+    if (frame.received_count < owed) begin
+      int first = 0;
+      while (first < owed && frame.received[first]) first++;
+      fail($sformatf("%s ended by %s: %0d of %0d results within %0d cycles, the first missing at row %0d column %0d",
+                     frame.name(), how, frame.received_count, owed, FRAME_END_CYCLES, first / COLUMNS, first % COLUMNS));
+    end else begin
+      progress($sformatf("%0d results of frame %0d ended by %s, the last %0d cycles after the end", owed, frame.number,
+                         how, core_cycle - end_cycle));
+    end
+  endtask
+
+  // Drain the first test's results, turn the rail off and reset both domains, so that the next
+  // test starts as after power-on
+  string next_test_name;
+
+  task automatic restart_for_next_test();
+    drain();
+    cfg_reset_pulse();
+    wait_status(ST_RAIL_ON, 1'b0);
+    wait_status(ST_PWR_BUSY, 1'b0);
+    core_reset_pulse();
+    drain();
+    $display("[%0t] %s: done, design reset for %s", $time, test_name, next_test_name);
+  endtask
+
+  // Denoised frames ended by the next frame's first beats, by a raw frame, and by their last row
+  task automatic test_frame_end();
+    hist_t head;
+    tb_frame frame;
+    longint end_cycle;
+    int cycles = 0;
+
+    scoreboard.error_prints = 200;
+    setup_denoise(240, 2);
+
+    // six rows, then one to three beats of the next frame and no more until the results are out
+    queue_frame(6, SCENE_NATURAL);
+    for (int beats = 1; beats <= 3; beats++) begin
+      queue_frame_head(head, beats);
+      wait_source_empty();
+      frame = scoreboard.frames[scoreboard.frames.size() - 2];
+      expect_frame_results(frame, scoreboard.last_frame().row_first_cycle[0],
+                           (beats == 1) ? "the next frame's hist_sof beat alone" :
+                                          $sformatf("the next frame's first %0d beats", beats));
+      queue_frame_rest(head, beats, 6 * COLUMNS);
+    end
+
+    // BYPASS written inside the frame, then the raw frame's first beat alone
+    wait_rows(3);
+    cfg_write(ADDR_CTRL, 32'h1);
+    wait_source_empty();
+    frame = scoreboard.last_frame();
+    queue_frame_head(head, 1);
+    while ((source_queue.size() > 0 || hist_valid) && cycles < FRAME_END_CYCLES) begin
+      @(posedge clk_core);
+      cycles++;
+    end
+    if (scoreboard.last_frame() == frame) begin
+      fail($sformatf("hist_sof beat of the raw frame not taken within %0d cycles", FRAME_END_CYCLES));
+      end_cycle = core_cycle;
+    end else begin
+      end_cycle = scoreboard.last_frame().row_first_cycle[0];
+    end
+    expect_frame_results(frame, end_cycle, "the hist_sof beat of a raw frame, with a power-down pending");
+    while (pwr_req === 1'b1 && core_cycle - end_cycle < FRAME_END_CYCLES + POWER_DOWN_CYCLES) @(posedge clk_core);
+    if (pwr_req !== 1'b0) begin
+      fail($sformatf("pwr_req still 1 %0d cycles after a raw frame's hist_sof ended frame %0d, power-down pending",
+                     core_cycle - end_cycle, frame.number));
+    end else begin
+      progress($sformatf("pwr_req fell %0d cycles after the raw frame's hist_sof", core_cycle - end_cycle));
+      expect_read(ADDR_STATUS, 32'h0, 32'h1 << ST_TILES_ON);
+    end
+    queue_frame_rest(head, 1, 20);
+    drain();
+
+    // control: a frame ended by its last row
+    set_rows(6);
+    power_up();
+    queue_frame(6, SCENE_NATURAL);
+    wait_source_empty();
+    frame = scoreboard.last_frame();
+    expect_frame_results(frame, frame.row_last_cycle[5], "its last row");
+    drain();
+
+    // Frames ended by the next frame's hist_sof while out_ready is low, so that the spine buffer still
+    // holds the frame's last entries when the next frame's first histogram is whole and the end travels
+    // with that frame's in_sof. Five in a row end a frame at every entry of the tiles' frame tables.
+    set_rows(240);
+    for (int i = 0; i < 5; i++) begin
+      queue_frame(6, SCENE_NATURAL);
+      wait_rows(5);
+      sink_low_left = 3000;
+    end
+    queue_frame(6, SCENE_NATURAL);
+    drain();
+    progress("five frames ended by hist_sof behind a full spine buffer");
+  endtask
+
   real watchdog_ns;
   int test_id = -1;
   bit test_done = 0;
@@ -1956,13 +2500,58 @@
       "registers": test_id = 8;
       "bist": test_id = 9;
       "passthrough": test_id = 10;
+      "power_retry": test_id = 11;
+      "status_reset": test_id = 12;
+      "frame_end": test_id = 13;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         test_done = 1;
       end
     endcase
     wait (test_done);
+
+    // A second test in the same run, from the state after power-on
+    if ($value$plusargs("then=%s", next_test_name)) begin
+      restart_for_next_test();
+      test_name = {test_name, "+", next_test_name};
+      test_done = 0;
+      case (next_test_name)
+        "power_retry": test_id = 11;
+        "status_reset": test_id = 12;
+        "frame_end": test_id = 13;
+        default: begin
+          fail($sformatf("unknown test %s after the first", next_test_name));
+          test_done = 1;
+        end
+      endcase
+      wait (test_done);
+    end
     finish_run();
   end
 
+  // Processes of the tests above stand last, so that the processes before them keep their random seeds.
+  initial begin wait (test_id == 11); test_power_retry(); test_done = 1; end
+  initial begin wait (test_id == 12); test_status_reset(); test_done = 1; end
+  initial begin wait (test_id == 13); test_frame_end(); test_done = 1; end
+
+  // Rail pin edges for the power retry test
+  always @(posedge pwr_req) begin
+    request_rise_time = $realtime;
+    request_rise_ack = pwr_ack;
+  end
+
+  always @(posedge pwr_ack) answer_rise_time = $realtime;
+
+  // Switch that answers a withdrawn request late, then turns the rail off
+  initial forever begin
+    wait (late_answer_armed);
+    if (late_answer_at > $realtime) #(late_answer_at - $realtime);
+    pwr_ack = 1'b1;
+    #(LATE_HOLD_NS);
+    pwr_ack = 1'b0;
+    board_off_ns = 200.0;
+    board_never = 0;
+    late_answer_armed = 0;
+  end
+
 endmodule
