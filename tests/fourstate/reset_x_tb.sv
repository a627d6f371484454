// Control outputs after reset from an unknown state
`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CORE_RESET_NS = 40.0;
  localparam realtime CFG_RESET_NS = 40.0;
  localparam realtime ISP_RESET_NS = 5.0;
  localparam int ADDR_ID = 0;
  localparam int ADDR_STATUS = 5;

  logic         clk_core = 0;
  logic         cfg_clk = 0;
  logic         clk_isp = 0;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         rst_isp_n;
  logic [63:0]  hist_data = 'x;
  logic         hist_valid = 0;
  logic         hist_sof = 0;
  logic         hist_ready;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_raw;
  logic [7:0]   out_row;
  logic [8:0]   out_col;
  logic         out_frame;
  logic         out_ready = 1;
  logic [255:0] pt_in_data = 'x;
  logic         pt_in_valid = 0;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic         cfg_req = 0;
  logic         cfg_we = 0;
  logic [7:0]   cfg_addr = 0;
  logic [31:0]  cfg_wdata = 'x;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         pwr_req;
  logic         pwr_ack = 0;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [13:0]  scan_in = 0;
  logic [69:0]  scan_out;

  nlm_top dut (.*);

  always #0.5 clk_core = !clk_core;
  always #5 cfg_clk = !cfg_clk;
  always #0.625 clk_isp = !clk_isp;

  // The rail stays off, so every tile output is unknown.
  `define TILE_OUTPUTS_X(T) \
    force dut.T.in_ready = 1'bx; \
    force dut.T.res_valid = 1'bx; \
    force dut.T.res_data = 'x; \
    force dut.T.res_last = 1'bx; \
    force dut.T.res_row = 'x; \
    force dut.T.res_col = 'x; \
    force dut.T.res_frame = 1'bx; \
    force dut.T.bist_busy = 1'bx; \
    force dut.T.bist_done = 1'bx; \
    force dut.T.bist_fail = 'x; \
    force dut.T.scan_out = 'x;

  initial begin
    `TILE_OUTPUTS_X(u_tile0)
    `TILE_OUTPUTS_X(u_tile1)
    `TILE_OUTPUTS_X(u_tile2)
    `TILE_OUTPUTS_X(u_tile3)
    `TILE_OUTPUTS_X(u_tile4)
    `TILE_OUTPUTS_X(u_tile5)
    `TILE_OUTPUTS_X(u_tile6)
    `TILE_OUTPUTS_X(u_tile7)
  end

  int errors = 0;
  int samples = 0;

  // Each domain's outputs are checked from the release of its own reset pin.
  bit core_armed = 0;
  bit cfg_armed = 0;
  bit isp_armed = 0;

  // every control output 0 or 1, at each edge of each clock
  task automatic check_controls(input string clock);
    bit unknown;
    unknown = (core_armed && $isunknown({hist_ready, out_valid, out_last, out_raw, out_frame}))
           || (cfg_armed && $isunknown({cfg_ack, pwr_req}))
           || (isp_armed && $isunknown(pt_out_valid));
    samples++;
    if (unknown) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR [x_control] %0.3f ns at %s: hist_ready %b out_valid %b out_last %b out_raw %b out_frame %b cfg_ack %b pwr_req %b pt_out_valid %b",
                 $realtime, clock, hist_ready, out_valid, out_last, out_raw, out_frame, cfg_ack, pwr_req, pt_out_valid);
      end
    end
  endtask

  always @(negedge clk_core) begin
    check_controls("clk_core");
  end

  always @(negedge cfg_clk) begin
    check_controls("cfg_clk");
  end

  always @(negedge clk_isp) begin
    check_controls("clk_isp");
  end

  always @(posedge rst_core_n) begin
    core_armed = 1;
  end

  always @(posedge rst_cfg_n) begin
    cfg_armed = 1;
  end

  always @(posedge rst_isp_n) begin
    isp_armed = 1;
  end

  // A read with the write data unknown, acknowledged on the second edge
  task automatic cfg_read(input int addr, output logic [31:0] rdata);
    int edges = 0;
    @(posedge cfg_clk);
    #1;
    cfg_req = 1;
    cfg_addr = 8'(addr);
    do begin
      @(posedge cfg_clk);
      #0.1;
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 20);
    if (cfg_ack !== 1'b1 || edges != 2) begin
      errors++;
      $display("ERROR [register_port] %0.3f ns: read of address %0d acknowledged after %0d edges", $realtime, addr, edges);
    end
    rdata = cfg_rdata;
    cfg_req = 0;
    @(posedge cfg_clk);
    #0.1;
  endtask

  task automatic pulse(ref logic pin, input realtime length);
    pin = 0;
    #(length);
    pin = 1;
  endtask

  logic [31:0] rdata;

  initial begin
    $display("start with every register and reset pin unknown");
    #2.9;
    $display("before the resets: hist_ready %b out_valid %b out_last %b out_raw %b out_frame %b cfg_ack %b pwr_req %b pt_out_valid %b",
             hist_ready, out_valid, out_last, out_raw, out_frame, cfg_ack, pwr_req, pt_out_valid);
    #0.1;

    $display("all resets at their minimum lengths");
    fork
      pulse(rst_core_n, CORE_RESET_NS);
      pulse(rst_cfg_n, CFG_RESET_NS);
      pulse(rst_isp_n, ISP_RESET_NS);
    join_none
    #(ISP_RESET_NS);
    wait (rst_core_n === 1'b1 && rst_cfg_n === 1'b1 && rst_isp_n === 1'b1);
    repeat (1000) @(posedge clk_core);

    $display("register reads with cfg_wdata unknown");
    cfg_read(ADDR_ID, rdata);
    cfg_read(ADDR_STATUS, rdata);
    repeat (200) @(posedge clk_core);

    $display("rst_core_n alone");
    pulse(rst_core_n, CORE_RESET_NS);
    repeat (600) @(posedge clk_core);

    $display("rst_cfg_n alone");
    pulse(rst_cfg_n, CFG_RESET_NS);
    repeat (600) @(posedge clk_core);

    $display("rst_isp_n alone");
    pulse(rst_isp_n, ISP_RESET_NS);
    repeat (600) @(posedge clk_core);

    $display("%0d samples of the control outputs", samples);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
