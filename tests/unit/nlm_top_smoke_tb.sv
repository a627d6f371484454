// Top smoke bench with stand-in tiles
`timescale 1ns / 1ps

module nlm_top_smoke_tb;

  localparam int COLS = 320;

  logic         clk_core = 0;
  logic         cfg_clk = 0;
  logic         clk_isp = 0;
  logic         rst_core_n = 1;
  logic         rst_cfg_n = 1;
  logic         rst_isp_n = 1;
  logic [63:0]  hist_data = 0;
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
  logic [255:0] pt_in_data = 0;
  logic         pt_in_valid = 0;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic         cfg_req = 0;
  logic         cfg_we = 0;
  logic [7:0]   cfg_addr = 0;
  logic [31:0]  cfg_wdata = 0;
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

  int errors = 0;
  int ready_percent = 100;
  bit board_answers = 1;
  bit checking = 1;
  int received = 0;
  bit stop_sending = 0;
  int zero_filled = 0;
  logic parity = 1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // expected histograms by frame parity, row and column
  typedef logic [255:0] hist_t;
  typedef struct {
    hist_t data;
    logic  raw;
  } expect_t;

  expect_t expected [int][$];

  function automatic int key(input logic f, input int r, input int c);
    return (int'(f) << 20) | (r << 10) | c;
  endfunction

  int pending = 0;

  function automatic int pending_count();
    return pending;
  endfunction

  // board switch
  initial begin
    forever begin
      @(pwr_req);
      if (pwr_req && board_answers) begin
        #300;
        if (pwr_req) begin
          pwr_ack = 1;
        end
      end else if (!pwr_req) begin
        #200;
        if (!pwr_req) begin
          pwr_ack = 0;
        end
      end
    end
  end

  // output receiver
  hist_t      gather;
  int         gather_beats = 0;
  logic [7:0] gather_row;
  logic [8:0] gather_col;
  logic       gather_raw;
  logic       gather_frame;
  logic       was_stalled = 0;
  logic [83:0] stalled_beat;

  always @(posedge clk_core) begin
    if (rst_core_n && was_stalled && (!out_valid || {out_data, out_last, out_raw, out_row, out_col, out_frame} != stalled_beat)) begin
      fail("out_ beat changed before it was taken");
    end
    was_stalled = out_valid && !out_ready;
    stalled_beat = {out_data, out_last, out_raw, out_row, out_col, out_frame};
    if (out_valid && out_ready) begin
      if (gather_beats != 0 && {out_row, out_col, out_raw, out_frame} != {gather_row, gather_col, gather_raw, gather_frame}) begin
        fail($sformatf("tags changed inside a histogram at row %0d col %0d", out_row, out_col));
      end
      gather[64 * gather_beats +: 64] = out_data;
      gather_row = out_row;
      gather_col = out_col;
      gather_raw = out_raw;
      gather_frame = out_frame;
      if (out_last != (gather_beats == 3)) begin
        fail($sformatf("out_last on beat %0d", gather_beats));
      end
      gather_beats++;
      if (gather_beats == 4) begin
        gather_beats = 0;
        received++;
        check_histogram();
      end
    end
  end

  task automatic check_histogram();
    int k = key(gather_frame, int'(gather_row), int'(gather_col));
    if (!checking) begin
      if (gather[255:192] == 0) begin
        zero_filled++;
      end
      if (expected.exists(k) && expected[k].size() > 0) begin
        void'(expected[k].pop_front());
        pending--;
      end
      return;
    end
    if (!expected.exists(k) || expected[k].size() == 0) begin
      fail($sformatf("unexpected histogram frame %0d row %0d col %0d raw %0d", gather_frame, gather_row, gather_col, gather_raw));
      return;
    end
    if (expected[k][0].data != gather || expected[k][0].raw != gather_raw) begin
      fail($sformatf("histogram frame %0d row %0d col %0d differs", gather_frame, gather_row, gather_col));
    end
    void'(expected[k].pop_front());
    pending--;
  endtask

  // random out_ready
  always @(posedge clk_core) begin
    #0.1;
    out_ready = $urandom_range(0, 99) < ready_percent;
  end

  // pass-through check
  logic [256:0] pt_history [$];
  int pt_checked = 0;
  int pt_cycles_after_reset = 0;

  int pt_reset_edges = 0;

  always @(posedge clk_isp) begin
    if (!rst_isp_n) begin
      pt_cycles_after_reset = 0;
      pt_reset_edges++;
      if (pt_out_valid && pt_reset_edges > 1) begin
        fail("pt_out_valid during rst_isp_n");
      end
    end else begin
      pt_reset_edges = 0;
      pt_cycles_after_reset++;
    end
    if (pt_history.size() == 4) begin
      if (pt_out_valid && rst_isp_n && pt_cycles_after_reset > 6) begin
        if ({pt_out_valid, pt_out_data} != pt_history[0]) begin
          fail("pass-through differs");
        end
        pt_checked++;
      end
      if (rst_isp_n && pt_cycles_after_reset > 6 && pt_out_valid != pt_history[0][256]) begin
        fail("pass-through valid differs");
      end
      void'(pt_history.pop_front());
    end
    pt_history.push_back({pt_in_valid, pt_in_data});
    #0.1;
    pt_in_valid = $urandom_range(0, 1);
    for (int i = 0; i < 8; i++) begin
      pt_in_data[32 * i +: 32] = $urandom;
    end
  end

  // register port
  task automatic cfg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int edges = 0;
    @(posedge cfg_clk);
    #1;
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    do begin
      @(posedge cfg_clk);
      edges++;
      #0.1;
    end while (!cfg_ack && edges < 100000);
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for address %0d", addr));
    end
    if ((!write || addr > 3 || addr == 0) && edges != 2) begin
      fail($sformatf("cfg_ack after %0d edges for address %0d", edges, addr));
    end
    rdata = cfg_rdata;
    #1;
    cfg_req = 0;
    @(posedge cfg_clk);
    #0.1;
    if (cfg_ack) begin
      fail("cfg_ack did not fall");
    end
  endtask

  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1, addr, wdata, unused);
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] rdata);
    cfg_access(0, addr, 0, rdata);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] rdata;
    cfg_read(addr, rdata);
    if ((rdata & mask) != value) begin
      fail($sformatf("register %0d reads %h, expected %h under %h", addr, rdata, value, mask));
    end
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit_us);
    logic [31:0] rdata;
    int tries = 0;
    do begin
      cfg_read(5, rdata);
      tries++;
    end while (rdata[bit_index] != value && tries < limit_us * 25);
    if (rdata[bit_index] != value) begin
      fail($sformatf("STATUS bit %0d stuck at %0d", bit_index, rdata[bit_index]));
    end
  endtask

  // histogram source
  function automatic hist_t random_histogram();
    hist_t h;
    for (int b = 0; b < 32; b++) begin
      logic [7:0] scale;
      scale = 8'(8'hFF >> $urandom_range(0, 7));
      h[8 * b +: 8] = 8'($urandom) & scale;
    end
    return h;
  endfunction


  // Send a frame of whole histograms, then optionally a partial one of
  // tail_beats beats. Rows past frame_rows are not sent.
  task automatic send_frame(input int histograms, input int tail_beats, input logic raw, input int frame_rows, input int gap_percent);
    hist_t h;
    int whole_rows = histograms / COLS;
    @(posedge clk_core);
    #0.1;
    parity = !parity;
    for (int i = 0; i < histograms; i++) begin
      int r = i / COLS;
      int c = i % COLS;
      h = random_histogram();
      if (raw || r < whole_rows) begin
        expected[key(parity, r, c)].push_back('{h, raw});
        pending++;
      end
      for (int b = 0; b < 4; b++) begin
        send_beat_fast(h[64 * b +: 64], i == 0 && b == 0, gap_percent);
      end
      if (stop_sending) begin
        return;
      end
    end
    for (int b = 0; b < tail_beats; b++) begin
      send_beat_fast(64'(b), histograms == 0 && b == 0, gap_percent);
    end
  endtask

  // hist_ready of the cycle that ends at the next edge
  logic ready_in_cycle = 0;
  always @(negedge clk_core) begin
    ready_in_cycle = hist_ready;
  end

  // Drive one beat per cycle while hist_ready allows.
  task automatic send_beat_fast(input logic [63:0] data, input logic sof, input int gap_percent);
    while ($urandom_range(0, 99) < gap_percent) begin
      hist_valid = 0;
      @(posedge clk_core);
      #0.1;
    end
    hist_valid = 1;
    hist_data = data;
    hist_sof = sof;
    do begin
      @(posedge clk_core);
    end while (!ready_in_cycle);
    #0.1;
    hist_valid = 0;
    hist_sof = 0;
  endtask

  task automatic wait_outputs(input int limit_us);
    int waited = 0;
    while (pending_count() != 0 && waited < limit_us * 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (pending_count() != 0) begin
      fail($sformatf("%0d histograms never came out", pending_count()));
      foreach (expected[k]) begin
        if (expected[k].size() != 0 && k % 97 == 0) begin
          $display("  missing frame %0d row %0d col %0d", k >> 20, (k >> 10) & 1023, k & 1023);
        end
      end
      expected.delete();
      pending = 0;
    end
  endtask

  // reset helpers
  realtime reset_release_ns = 0;
  task automatic pulse_core_reset();
    rst_core_n = 0;
    #50;
    rst_core_n = 1;
    reset_release_ns = $realtime;
    parity = 1;
  endtask

  // throughput of a row burst
  int burst_cycles = 0;
  int burst_beats = 0;
  bit measuring = 0;
  always @(posedge clk_core) begin
    if (measuring) begin
      burst_cycles++;
      if (hist_valid && hist_ready) begin
        burst_beats++;
      end
    end
  end

  // A granted tile must hold a beat, round-robin lets at most seven results
  // of other tiles pass a waiting one, and out_ must not idle while a tile
  // waits with a result and the receiver is ready.
  int valid_cycles [8];
  int passed [8];
  int ready_cycles = 0;
  int bubbles = 0;
  always @(posedge clk_core) begin
    bit tile_waits;
    int results_sent;
    tile_waits = 0;
    results_sent = 0;
    for (int t = 0; t < 8; t++) begin
      if (dut.res_ready[t] && dut.res_valid[t] && dut.res_last[t]) begin
        results_sent++;
      end
    end
    for (int t = 0; t < 8; t++) begin
      if (rst_core_n && dut.res_ready[t] && !dut.res_valid[t]) begin
        fail($sformatf("tile %0d granted without a result beat", t));
      end
      if (!dut.res_valid[t] || dut.res_ready[t]) begin
        passed[t] = 0;
      end else begin
        passed[t] += results_sent;
      end
      if (passed[t] > 7) begin
        fail($sformatf("tile %0d passed over by %0d results", t, passed[t]));
        passed[t] = 0;
      end
      valid_cycles[t] = dut.res_valid[t] ? valid_cycles[t] + 1 : 0;
      if (valid_cycles[t] > 4) begin
        tile_waits = 1;
      end
    end
    ready_cycles = out_ready ? ready_cycles + 1 : 0;
    if (rst_core_n && !dut.halt && tile_waits && ready_cycles > 3 && !out_valid) begin
      bubbles++;
    end
  end

  always @(negedge clk_core) begin
    if (!rst_core_n && (hist_ready || out_valid)) begin
      fail("hist_ready or out_valid high in core reset");
    end
    if (!rst_cfg_n && cfg_ack) begin
      fail("cfg_ack high in register port reset");
    end
    if (test_mode && !pwr_req) begin
      fail("pwr_req low in test mode");
    end
  end

  // scenario
  logic [31:0] rdata;
  int fills_before;
  initial begin
    if ($test$plusargs("no_stall")) begin
      ready_percent = 100;
    end
    #0.2;
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_isp_n = 0;
    #40;
    rst_cfg_n = 1;
    rst_isp_n = 1;
    #20;
    rst_core_n = 1;
    repeat (50) @(posedge cfg_clk);

    $display("registers after reset");
    expect_read(0, 32'hFFFF_FFFF, 32'h4E4C4D02);
    expect_read(1, 32'hFFFF_FFFF, 32'h1);
    expect_read(2, 32'hFFFF_FFFF, 240);
    expect_read(3, 32'hFFFF_FFFF, 2);
    expect_read(4, 32'hFFFF_FFFF, 1000);
    expect_read(5, 32'hFFFF_FFFF, 32'h0000_0100);
    expect_read(6, 32'hFFFF_FFFF, 0);
    expect_read(7, 32'hFFFF_FFFF, 0);
    expect_read(9, 32'hFFFF_FFFF, 0);
    cfg_write(9, 32'h1234);
    cfg_write(2, 3);
    cfg_write(3, 5);
    cfg_write(4, 32'h0001_0200);
    expect_read(2, 32'hFFFF_FFFF, 3);
    expect_read(3, 32'hFFFF_FFFF, 5);
    expect_read(4, 32'hFFFF_FFFF, 32'h0200);

    $display("raw frames in bypass");
    ready_percent = 60;
    send_frame(3 * COLS, 0, 1, 3, 10);
    send_frame(2 * COLS + 17, 2, 1, 3, 0);
    expect_read(5, 32'h0000_0001, 32'h0);
    send_beat_fast(64'd0, 1, 0);
    wait_outputs(100);
    repeat (8) @(posedge cfg_clk);
    expect_read(5, 32'h0000_0001, 32'h1);
    cfg_write(5, 32'h1);
    expect_read(5, 32'h0000_0F0F, 32'h0000_0100);

    $display("BIST start with the tiles off");
    cfg_write(1, 32'h101);
    wait_status(3, 1, 20);
    cfg_write(5, 32'h8);

    $display("power-up");
    cfg_write(1, 32'h0);
    wait_status(11, 1, 50);
    if (!pwr_req) begin
      fail("pwr_req low with the tiles on");
    end
    send_frame(2 * COLS, 0, 0, 3, 0);

    $display("denoised frames");
    send_frame(3 * COLS, 0, 0, 3, 5);
    send_frame(3 * COLS, 0, 0, 3, 0);
    expect_read(5, 32'h0000_0100, 32'h0);
    send_frame(2 * COLS + 40, 0, 0, 3, 0);
    send_frame(COLS + 3, 2, 0, 3, 0);
    send_beat_fast(64'd0, 1, 0);
    wait_outputs(200);
    repeat (8) @(posedge cfg_clk);
    expect_read(5, 32'h0000_0001, 32'h1);
    cfg_write(5, 32'hF);

    $display("row burst rate");
    ready_percent = 100;
    cfg_write(2, 8);
    measuring = 1;
    send_frame(8 * COLS, 0, 0, 8, 0);
    measuring = 0;
    $display("FIGURE burst_cycles_per_histogram %0.3f", 4.0 * burst_cycles / burst_beats);
    wait_outputs(200);
    ready_percent = 70;
    cfg_write(2, 3);

    $display("BIST");
    cfg_write(1, 32'h100);
    wait_status(13, 1, 50);
    expect_read(5, 32'h0000_3000, 32'h0000_2000);
    if ($test$plusargs("bist_fail")) begin
      expect_read(6, 32'hFFFF_FFFF, 32'h6596_5965);
      expect_read(7, 32'hFFFF_FFFF, 32'h0000_9659);
    end else begin
      expect_read(6, 32'hFFFF_FFFF, 0);
      expect_read(7, 32'hFFFF_FFFF, 0);
    end
    send_frame(3 * COLS, 0, 0, 3, 0);
    wait_outputs(200);

    $display("core reset in mid-frame");
    fork
      begin
        #700;
        checking = 0;
        fork
          pulse_core_reset();
        join_none
        #5;
        cfg_write(3, 4);
        if (!rst_core_n || $realtime < reset_release_ns + 1) begin
          fail("FILTER_SHIFT write acknowledged before the core reset ended");
        end
        stop_sending = 1;
      end
    join_none
    send_frame(3 * COLS, 0, 0, 3, 0);
    stop_sending = 0;
    hist_valid = 0;
    hist_sof = 0;
    repeat (5000) @(posedge clk_core);
    expected.delete();
    pending = 0;
    checking = 1;
    wait_status(14, 0, 20);
    wait_status(11, 1, 20);
    expect_read(2, 32'hFFFF_FFFF, 3);
    expect_read(3, 32'hFFFF_FFFF, 4);
    send_frame(3 * COLS, 0, 0, 3, 0);
    wait_outputs(200);

    $display("register port reset in mid-frame");
    ready_percent = 30;
    fills_before = zero_filled;
    fork
      begin
        #2400;
        ready_percent = 0;
        #100;
        checking = 0;
        rst_cfg_n = 0;
        #50;
        rst_cfg_n = 1;
        ready_percent = 30;
        stop_sending = 1;
      end
    join_none
    send_frame(3 * COLS, 0, 0, 3, 0);
    stop_sending = 0;
    hist_valid = 0;
    hist_sof = 0;
    repeat (5000) @(posedge clk_core);
    expected.delete();
    pending = 0;
    checking = 1;
    if (pwr_req) begin
      fail("pwr_req high after the register port reset");
    end
    wait_status(14, 0, 20);
    expect_read(1, 32'hFFFF_FFFF, 32'h1);
    expect_read(5, 32'h0000_0804, zero_filled > fills_before ? 32'h0000_0004 : 32'h0);
    if (zero_filled == fills_before) begin
      $display("no histogram was cut by the reset");
    end
    ready_percent = 70;
    cfg_write(2, 3);
    send_frame(3 * COLS, 0, 1, 3, 0);
    wait_outputs(100);

    $display("power cycle back to denoising");
    cfg_write(1, 32'h0);
    wait_status(11, 1, 50);
    send_frame(COLS, 0, 0, 3, 0);
    send_frame(3 * COLS, 0, 0, 3, 0);
    cfg_write(1, 32'h1);
    send_frame(3 * COLS, 0, 1, 3, 0);
    wait_outputs(200);
    wait_status(11, 0, 50);
    wait_status(9, 0, 50);
    if (pwr_req) begin
      fail("pwr_req high after power-down");
    end

    $display("rail timeout");
    board_answers = 0;
    cfg_write(4, 50);
    cfg_write(1, 32'h0);
    wait_status(1, 1, 20);
    expect_read(1, 32'hFFFF_FFFF, 32'h1);
    if (pwr_req) begin
      fail("pwr_req high after a timeout");
    end
    board_answers = 1;

    $display("pass-through reset");
    rst_isp_n = 0;
    #5;
    rst_isp_n = 1;
    repeat (20) @(posedge clk_isp);
    if (pt_checked < 1000) begin
      fail($sformatf("only %0d pass-through beats checked", pt_checked));
    end

    $display("FIGURE out_bubbles %0d", bubbles);
    if (bubbles != 0) begin
      fail($sformatf("out_ idle in %0d cycles while a tile waited", bubbles));
    end
    $display("%0d histograms received, %0d zero-filled", received, zero_filled);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #3ms;
    $display("watchdog expired");
    $error("BENCH FAIL");
    $finish;
  end

endmodule
