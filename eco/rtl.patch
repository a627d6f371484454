Release 1.3 register port change: STATUS.BAD_ADDR and ID 0x4E4C4D02.
Applied by make to a copy of the RTL under build/; rtl/ stays release 1.2's.

--- a/rtl/top/nlm_top_regfile.sv
+++ b/rtl/top/nlm_top_regfile.sv
@@ -31,7 +31,7 @@
   input  logic        core_configured
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h4E4C4D01;
+  localparam logic [31:0] DESIGN_ID = 32'h4E4C4D02;
 
   localparam logic [7:0] ADDR_ID = 8'd0;
   localparam logic [7:0] ADDR_CTRL = 8'd1;
@@ -58,10 +58,13 @@
   logic        core_write;
   logic        bist_sent;
   logic        pending;
+  logic        listed;
+  logic        bad_addr;
 
   assign sticky_set = {event_set[2], event_set[1], timed_out, event_set[0]};
   assign core_write = cfg_we && (cfg_addr == ADDR_CTRL || cfg_addr == ADDR_FRAME_ROWS || cfg_addr == ADDR_FILTER_SHIFT);
-  assign status = {17'd0, !core_configured, bist_done, bist_busy, tiles_on, power_busy, rail_on, raw_now, 4'd0, sticky};
+  assign listed = cfg_addr <= ADDR_BIST_FAIL1;
+  assign status = {17'd0, !core_configured, bist_done, bist_busy, tiles_on, power_busy, rail_on, raw_now, 3'd0, bad_addr, sticky};
 
   // read multiplexer
   always_comb begin
@@ -153,6 +156,21 @@
     end
   end
 
+  // An access to an address that the table does not list sets BAD_ADDR when
+  // it is decoded; a write of 1 to STATUS bit 4 clears it. Both need an
+  // access in ACCESS_DECODE, to different addresses, so they never meet.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bad_addr <= 1'b0;
+    end else if (state == ACCESS_DECODE) begin
+      if (!listed) begin
+        bad_addr <= 1'b1;
+      end else if (cfg_we && cfg_addr == ADDR_STATUS && cfg_wdata[4]) begin
+        bad_addr <= 1'b0;
+      end
+    end
+  end
+
   // The configuration is sent again after any reset of the core, and the
   // BIST start stays in the word until a transfer that holds it finishes.
   always_ff @(posedge clk) begin
