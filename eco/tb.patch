Release 1.3 testbench change: ID 0x4E4C4D02, and STATUS.BAD_ADDR followed at every STATUS read
and checked at the end of the registers test.

--- a/tb/nlm_tb.sv
+++ b/tb/nlm_tb.sv
@@ -14,10 +14,13 @@
   localparam bit [7:0] ADDR_BIST_FAIL0 = 6;
   localparam bit [7:0] ADDR_BIST_FAIL1 = 7;
 
+  localparam bit [31:0] DESIGN_ID = 32'h4E4C4D02;
+
   localparam int ST_DISCARD = 0;
   localparam int ST_PWR_TIMEOUT = 1;
   localparam int ST_OUT_ABORT = 2;
   localparam int ST_BIST_REFUSED = 3;
+  localparam int ST_BAD_ADDR = 4;
   localparam int ST_RAW_NOW = 8;
   localparam int ST_RAIL_ON = 9;
   localparam int ST_PWR_BUSY = 10;
@@ -25,6 +28,8 @@
   localparam int ST_BIST_BUSY = 12;
   localparam int ST_BIST_DONE = 13;
   localparam int ST_CORE_WAIT = 14;
+  localparam bit [31:0] STATUS_BAD_ADDR = 32'h1 << ST_BAD_ADDR;
+  localparam bit [31:0] STATUS_STICKY = 32'h1f;
 
   localparam real RESET_NS = 40.0;
   localparam real ISP_RESET_NS = 5.0;
@@ -488,6 +493,37 @@
     endcase
   endfunction
 
+  // Track STATUS.BAD_ADDR
+  // Every STATUS read of every test is compared with the bit that the accesses before it must have left.
+  bit bad_addr_expected;
+  string bad_addr_cause;
+  string last_access;
+  int cfg_resets;
+  int bad_addr_resets;
+
+  always @(negedge rst_cfg_n) cfg_resets++;
+
+  // Follow an acknowledged access
+  function automatic void track_bad_addr(bit write, bit [7:0] addr, bit [31:0] wdata, bit [31:0] rdata);
+    if (bad_addr_resets != cfg_resets) begin
+      bad_addr_resets = cfg_resets;
+      bad_addr_expected = 0;
+      bad_addr_cause = "rst_cfg_n";
+    end
+    if (!write && addr == ADDR_STATUS && rdata[ST_BAD_ADDR] != bad_addr_expected) begin
+      fail($sformatf("STATUS.BAD_ADDR reads %0d after the %s, expected %0d since %s", rdata[ST_BAD_ADDR],
+                     last_access, bad_addr_expected, bad_addr_cause));
+    end
+    last_access = $sformatf("%s of address %0d", write ? "write" : "read", addr);
+    if (addr > ADDR_BIST_FAIL1) begin
+      bad_addr_expected = 1;
+      bad_addr_cause = {"the ", last_access};
+    end else if (write && addr == ADDR_STATUS && wdata[ST_BAD_ADDR]) begin
+      bad_addr_expected = 0;
+      bad_addr_cause = $sformatf("the %s of %08h", last_access, wdata);
+    end
+  endfunction
+
   // One process serves every register access, so the access code is compiled once
   bit host_write;
   bit [7:0] host_addr;
@@ -549,6 +585,7 @@
     end
     host_rdata = cfg_rdata;
     if (host_write) apply_write(host_addr, host_wdata);
+    track_bad_addr(host_write, host_addr, host_wdata, cfg_rdata);
     core_write_in_flight = 0;
     last_ack_edges = edges;
     cfg_req <= 1'b0;
@@ -711,7 +748,7 @@
     started = 1;
     repeat (4) @(posedge cfg_clk);
     reset_done = 1;
-    expect_read(ADDR_ID, 32'h4E4C4D01);
+    expect_read(ADDR_ID, DESIGN_ID);
   endtask
 
   task automatic finish_run(bit wait_for_output = 1);
@@ -1222,7 +1259,7 @@
     rst_cfg_n = 1;
     rst_core_n = 1;
     started = 1;
-    expect_read(ADDR_ID, 32'h4E4C4D01);
+    expect_read(ADDR_ID, DESIGN_ID);
     reset_done = 1;
     wait_source_empty();
     set_rows(2);
@@ -1306,7 +1343,7 @@
 
     // The register port leaves reset two edges after rst_cfg_n rises, so a read raised after the first edge
     // sees its acknowledge on the third edge.
-    expect_read(ADDR_ID, 32'h4E4C4D01);
+    expect_read(ADDR_ID, DESIGN_ID);
     if (last_ack_edges != 3) fail($sformatf("first read after rst_cfg_n acknowledged after %0d edges", last_ack_edges));
     if (pwr_ack !== 1'b1) fail("board acknowledge fell before the test could see the wait");
     expect_read(ADDR_CTRL, 32'h1);
@@ -1326,7 +1363,7 @@
     queue_frame(2, SCENE_NATURAL);
     wait_rows(1);
     cfg_reset_pulse();
-    expect_read(ADDR_ID, 32'h4E4C4D01);
+    expect_read(ADDR_ID, DESIGN_ID);
     source_queue.delete();
     set_rows(2);
     power_up();
@@ -1347,7 +1384,7 @@
     rst_isp_n = 1;
     rst_cfg_n = 1;
     rst_core_n = 1;
-    expect_read(ADDR_ID, 32'h4E4C4D01);
+    expect_read(ADDR_ID, DESIGN_ID);
     scoreboard.abort_end();
     wait_source_empty();
     set_rows(2);
@@ -1365,13 +1402,13 @@
     start_up();
 
     // reset values, and read acknowledge on the second edge
-    expect_read(ADDR_ID, 32'h4E4C4D01);
+    expect_read(ADDR_ID, DESIGN_ID);
     if (last_ack_edges != 2) fail($sformatf("read acknowledged after %0d edges", last_ack_edges));
     expect_read(ADDR_CTRL, 32'h1);
     expect_read(ADDR_FRAME_ROWS, 240);
     expect_read(ADDR_FILTER_SHIFT, 2);
     expect_read(ADDR_PWR_TIMEOUT, 1000);
-    expect_read(ADDR_STATUS, 32'h0, 32'h0000_300f);
+    expect_read(ADDR_STATUS, 32'h0, 32'h0000_301f);
     expect_read(ADDR_BIST_FAIL0, 32'h0);
     expect_read(ADDR_BIST_FAIL1, 32'h0);
     progress("reset values");
@@ -1388,7 +1425,7 @@
     expect_read(ADDR_PWR_TIMEOUT, 32'h1234);
     cfg_write(ADDR_ID, 32'h0);
     if (last_ack_edges != 2) fail($sformatf("ID write acknowledged after %0d edges", last_ack_edges));
-    expect_read(ADDR_ID, 32'h4E4C4D01);
+    expect_read(ADDR_ID, DESIGN_ID);
     cfg_write(ADDR_STATUS, 32'h0);
     if (last_ack_edges != 2) fail($sformatf("STATUS write acknowledged after %0d edges", last_ack_edges));
     cfg_write(ADDR_BIST_FAIL0, 32'hffff_ffff);
@@ -1469,6 +1506,157 @@
     expect_read(ADDR_STATUS, 32'h0, 32'h1 << ST_PWR_TIMEOUT);
     board_never = 0;
     progress("BIST_REFUSED and PWR_TIMEOUT");
+
+    check_bad_addr();
+  endtask
+
+  // Read back the settings that a stray write would change
+  task automatic expect_settings(bit [31:0] ctrl, bit [31:0] rows, bit [31:0] shift, bit [31:0] timeout);
+    expect_read(ADDR_CTRL, ctrl);
+    expect_read(ADDR_FRAME_ROWS, rows);
+    expect_read(ADDR_FILTER_SHIFT, shift);
+    expect_read(ADDR_PWR_TIMEOUT, timeout);
+  endtask
+
+  // Access an unlisted address, which must act as a read of 0
+  task automatic unlisted_access(bit write, bit [7:0] addr, bit [31:0] wdata = 32'hffff_ffff);
+    bit [31:0] data;
+    bit done;
+    cfg_access(write, addr, wdata, data, done);
+    if (last_ack_edges != 2) begin
+      fail($sformatf("%s of unlisted address %0d acknowledged after %0d edges", write ? "write" : "read", addr,
+                     last_ack_edges));
+    end
+    if (!write && data != 0) fail($sformatf("unlisted address %0d reads %08h", addr, data));
+  endtask
+
+  // Check STATUS.BAD_ADDR
+  task automatic check_bad_addr();
+    bit [31:0] held;
+    bit [31:0] data;
+    int abandoned;
+    bit [7:0] edge_addresses[8] = '{8'd8, 8'd9, 8'd13, 8'd100, 8'd128, 8'd133, 8'd254, 8'd255};
+
+    // read and write listed addresses
+    cfg_write(ADDR_STATUS, STATUS_STICKY);
+    expect_read(ADDR_STATUS, 32'h0, STATUS_STICKY);
+    for (int addr = 0; addr < 8; addr++) begin
+      cfg_read(8'(addr), data);
+      expect_read(ADDR_STATUS, 32'h0, STATUS_BAD_ADDR);
+
+      // write back what was read, so that no write has a side effect
+      case (8'(addr))
+        ADDR_CTRL: data = 32'h1;
+        ADDR_FRAME_ROWS, ADDR_FILTER_SHIFT, ADDR_PWR_TIMEOUT: ;
+        ADDR_STATUS: data = ~STATUS_BAD_ADDR;
+        default: data = 32'hffff_ffff;
+      endcase
+      cfg_write(8'(addr), data);
+      expect_read(ADDR_STATUS, 32'h0, STATUS_BAD_ADDR);
+    end
+    progress("BAD_ADDR left clear by addresses 0 to 7");
+
+    // set DISCARD, PWR_TIMEOUT and BIST_REFUSED
+    // They stay set through the unlisted accesses below, so that every clear of bit 4 is seen to leave them.
+    queue_histogram(random_hist(4), 1'b0);
+    wait_source_empty();
+    repeat (10) @(posedge cfg_clk);
+    cfg_write(ADDR_CTRL, 32'h101);
+    board_never = 1;
+    cfg_write(ADDR_CTRL, 32'h0);
+    wait_status(ST_PWR_TIMEOUT, 1'b1);
+    board_never = 0;
+    shadow_ctrl = 32'h1;
+    scoreboard.next_mode = MODE_RAW;
+    held = (32'h1 << ST_DISCARD) | (32'h1 << ST_PWR_TIMEOUT) | (32'h1 << ST_BIST_REFUSED);
+    expect_read(ADDR_STATUS, held, STATUS_STICKY);
+
+    // load settings that all ones or all zeros would change
+    set_rows(8'ha5);
+    set_shift(5);
+    cfg_write(ADDR_PWR_TIMEOUT, 32'h5a5a);
+    progress("DISCARD, PWR_TIMEOUT and BIST_REFUSED set");
+
+    // write and read every unlisted address
+    for (int addr = 8; addr < 256; addr++) begin
+      unlisted_access(1'b1, 8'(addr), addr[3] ? 32'hffff_ffff : 32'h0);
+      expect_read(ADDR_STATUS, held | STATUS_BAD_ADDR, STATUS_STICKY);
+      cfg_write(ADDR_STATUS, STATUS_BAD_ADDR);
+      expect_read(ADDR_STATUS, held, STATUS_STICKY);
+      unlisted_access(1'b0, 8'(addr));
+      expect_read(ADDR_STATUS, held | STATUS_BAD_ADDR, STATUS_STICKY);
+      cfg_write(ADDR_STATUS, STATUS_BAD_ADDR);
+      expect_settings(32'h1, 32'ha5, 32'h5, 32'h5a5a);
+    end
+    progress("BAD_ADDR set by every address from 8 to 255");
+
+    // clear in the access after the bad one
+    foreach (edge_addresses[i]) begin
+      for (int write = 0; write < 2; write++) begin
+        unlisted_access(1'(write), edge_addresses[i]);
+        cfg_write(ADDR_STATUS, STATUS_BAD_ADDR);
+        expect_read(ADDR_STATUS, held, STATUS_STICKY);
+      end
+    end
+
+    // keep it through writes of 0 and of the other bits
+    unlisted_access(1'b1, 8'd255);
+    cfg_write(ADDR_STATUS, 32'h0);
+    expect_read(ADDR_STATUS, held | STATUS_BAD_ADDR, STATUS_STICKY);
+    cfg_write(ADDR_STATUS, ~STATUS_BAD_ADDR);
+    expect_read(ADDR_STATUS, STATUS_BAD_ADDR, STATUS_STICKY);
+    cfg_write(ADDR_STATUS, STATUS_BAD_ADDR);
+    expect_read(ADDR_STATUS, 32'h0, STATUS_STICKY);
+    expect_settings(32'h1, 32'ha5, 32'h5, 32'h5a5a);
+    progress("BAD_ADDR cleared by a W1C right after the bad access");
+
+    // reset in each cycle of an unlisted access
+    abandoned = cfg_abandoned;
+    for (int k = 0; k < 5; k++) begin
+      unlisted_access(1'b0, 8'd8);
+      expect_read(ADDR_STATUS, STATUS_BAD_ADDR, STATUS_BAD_ADDR);
+      fork
+        if (k % 2) cfg_write(8'd200, 32'hffff_ffff, 0);
+        else cfg_read(8'd200, data, 0);
+        begin
+          repeat (k) @(posedge cfg_clk);
+          #(1.3);
+          cfg_reset_pulse();
+        end
+      join
+      expect_read(ADDR_STATUS, 32'h0, STATUS_STICKY);
+    end
+    expect_settings(32'h1, 240, 2, 1000);
+    progress($sformatf("BAD_ADDR cleared by rst_cfg_n in mid-access, %0d of 5 accesses abandoned",
+                       cfg_abandoned - abandoned));
+
+    // access in the first cycle after reset
+    // The port leaves reset on the second edge after rst_cfg_n rises, so the access is acknowledged on the third.
+    for (int k = 0; k < 3; k++) begin
+      unlisted_access(1'b0, 8'd255);
+      expect_read(ADDR_STATUS, STATUS_BAD_ADDR, STATUS_BAD_ADDR);
+      @(posedge cfg_clk);
+      #(2.0);
+      cfg_reset_begin();
+      #(RESET_NS);
+      rst_cfg_n = 1;
+      case (k)
+        0: cfg_read(ADDR_ID, data);
+        1: cfg_read(8'd255, data);
+        default: cfg_write(8'd8, 32'hffff_ffff);
+      endcase
+      if (last_ack_edges != 3) begin
+        fail($sformatf("first access after rst_cfg_n (case %0d) acknowledged after %0d edges", k, last_ack_edges));
+      end
+      if (k < 2 && data != ((k == 0) ? DESIGN_ID : 32'h0)) begin
+        fail($sformatf("first read after rst_cfg_n (case %0d) gives %08h", k, data));
+      end
+      scoreboard.abort_end();
+      expect_read(ADDR_STATUS, (k == 0) ? 32'h0 : STATUS_BAD_ADDR, STATUS_STICKY);
+      expect_settings(32'h1, 240, 2, 1000);
+      cfg_write(ADDR_STATUS, STATUS_BAD_ADDR);
+    end
+    progress("BAD_ADDR after the first access that follows rst_cfg_n");
   endtask
 
   // March test of every SRAM
@@ -1725,6 +1913,11 @@
     shadow_ctrl = 32'h1;
     last_ack_edges = 0;
     cfg_abandoned = 0;
+    bad_addr_expected = 0;
+    bad_addr_cause = "the start";
+    last_access = "start";
+    cfg_resets = 0;
+    bad_addr_resets = 0;
     bright_row = 0;
     bright_col = 0;
     bright_row2 = -1;
