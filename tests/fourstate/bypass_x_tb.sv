// Bypass with the tile rail off
`timescale 1ns / 1ps

module bypass_x_tb;
  import nlm_model_pkg::*;

  localparam int FRAME_ROWS = 3;
  localparam int FILTER_SHIFT = 2;
  localparam int ADDR_CTRL = 1;
  localparam int ADDR_FRAME_ROWS = 2;
  localparam int ADDR_FILTER_SHIFT = 3;
  localparam int ADDR_STATUS = 5;
  localparam int STATUS_RAIL_ON = 9;
  localparam int STATUS_TILES_ON = 11;

  logic         clk_core = 0;
  logic         cfg_clk = 0;
  logic         clk_isp = 0;
  logic         rst_core_n = 0;
  logic         rst_cfg_n = 0;
  logic         rst_isp_n = 0;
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

  // error log, a few lines for each check
  int errors = 0;
  int check_errors [string];

  function automatic void fail(input string check, input string text);
    errors++;
    if (!check_errors.exists(check)) begin
      check_errors[check] = 0;
    end
    check_errors[check]++;
    if (check_errors[check] <= 5) begin
      $display("ERROR [%s] %0.3f ns: %s", check, $realtime, text);
    end
  endfunction

  // Checks start once every reset has acted.
  bit armed = 0;

  // Rail model: the rail counts as off from the fall of pwr_req until
  // pwr_ack rises, and every tile output is unknown in that time.
  bit rail_off = 0;
  int rail_cycles = 0;

  `include "tile_state.svh"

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

  `define TILE_OUTPUTS_RELEASE(T) \
    release dut.T.in_ready; \
    release dut.T.res_valid; \
    release dut.T.res_data; \
    release dut.T.res_last; \
    release dut.T.res_row; \
    release dut.T.res_col; \
    release dut.T.res_frame; \
    release dut.T.bist_busy; \
    release dut.T.bist_done; \
    release dut.T.bist_fail; \
    release dut.T.scan_out;

  task automatic rail_down();
    rail_off = 1;
    rail_cycles = 0;
`ifndef FOURSTATE_NO_RAIL
    `TILE_OUTPUTS_X(u_tile0)
    `TILE_OUTPUTS_X(u_tile1)
    `TILE_OUTPUTS_X(u_tile2)
    `TILE_OUTPUTS_X(u_tile3)
    `TILE_OUTPUTS_X(u_tile4)
    `TILE_OUTPUTS_X(u_tile5)
    `TILE_OUTPUTS_X(u_tile6)
    `TILE_OUTPUTS_X(u_tile7)
`endif
`ifndef FOURSTATE_NO_DEPOSIT
    for (int t = 0; t < 8; t++) begin
      deposit_tile_state(t);
    end
`endif
    if (!armed) begin
      return;
    end
    @(negedge clk_core);
    for (int t = 0; t < 8; t++) begin
      if (tile_state_known(t) != 0) begin
        fail("rail_state", $sformatf("tile %0d keeps %0d registers known after the power-down", t, tile_state_known(t)));
      end
    end
  endtask

  task automatic rail_up();
`ifndef FOURSTATE_NO_RAIL
    `TILE_OUTPUTS_RELEASE(u_tile0)
    `TILE_OUTPUTS_RELEASE(u_tile1)
    `TILE_OUTPUTS_RELEASE(u_tile2)
    `TILE_OUTPUTS_RELEASE(u_tile3)
    `TILE_OUTPUTS_RELEASE(u_tile4)
    `TILE_OUTPUTS_RELEASE(u_tile5)
    `TILE_OUTPUTS_RELEASE(u_tile6)
    `TILE_OUTPUTS_RELEASE(u_tile7)
`endif
    rail_off = 0;
  endtask

  // Board switch. The rail is off at power-on.
  int power_ups = 0;
  int power_downs = 0;

  initial begin
    rail_down();
    forever begin
      @(pwr_req);
      if (pwr_req === 1'b1 && rail_off) begin
        #200;
`ifdef FOURSTATE_BOARD_SILENT
        continue;
`endif
        if (pwr_req === 1'b1) begin
          rail_up();
          pwr_ack = 1;
          power_ups++;
          $display("%0.1f ns: rail on", $realtime);
        end
      end else if (pwr_req === 1'b0 && !rail_off) begin
        rail_down();
        power_downs++;
        $display("%0.1f ns: rail off, tile outputs, %0d registers and %0d memories a tile unknown", $realtime,
                 TILE_STATE_VARIABLES, TILE_STATE_MEMORIES);
        #150;
        pwr_ack = 0;
      end
    end
  end

  // The rail model must reach the clamps. The state of a tile only counts
  // as unknown once its own clock has had no chance to clear it.
  always @(negedge clk_core) begin
    if (armed && rail_off) begin
      rail_cycles++;
      for (int t = 0; t < 8; t++) begin
        if (dut.tile_out[t] !== 'x || dut.tile_in_ready[t] !== 1'bx) begin
          fail("rail_model", $sformatf("tile %0d outputs are not unknown while the rail is off", t));
        end
      end
    end
  end

  // tile inputs held at 0 while the rail is off
  `define TILE_INPUTS(T) \
    {dut.T.rst_n, dut.T.in_valid, dut.T.in_data, dut.T.in_last, dut.T.in_sig, dut.T.in_sof, \
     dut.T.in_row_done, dut.T.in_frame_done, dut.T.in_filter_shift, dut.T.in_frame, \
     dut.T.res_ready, dut.T.bist_start, dut.T.test_mode, dut.T.scan_en, dut.T.scan_in}

  logic [7:0][105:0] tile_inputs;
  logic [7:0]        tile_clocks;

  assign tile_inputs[0] = `TILE_INPUTS(u_tile0);
  assign tile_inputs[1] = `TILE_INPUTS(u_tile1);
  assign tile_inputs[2] = `TILE_INPUTS(u_tile2);
  assign tile_inputs[3] = `TILE_INPUTS(u_tile3);
  assign tile_inputs[4] = `TILE_INPUTS(u_tile4);
  assign tile_inputs[5] = `TILE_INPUTS(u_tile5);
  assign tile_inputs[6] = `TILE_INPUTS(u_tile6);
  assign tile_inputs[7] = `TILE_INPUTS(u_tile7);
  assign tile_clocks = {dut.u_tile7.clk_core, dut.u_tile6.clk_core, dut.u_tile5.clk_core, dut.u_tile4.clk_core,
                        dut.u_tile3.clk_core, dut.u_tile2.clk_core, dut.u_tile1.clk_core, dut.u_tile0.clk_core};

  always @(negedge clk_core) begin
    if (armed && rail_off) begin
      for (int t = 0; t < 8; t++) begin
        if (tile_inputs[t] !== '0) begin
          fail("tile_inputs", $sformatf("tile %0d inputs are %h while the rail is off", t, tile_inputs[t]));
        end
      end
    end
  end

  always @(tile_clocks) begin
    if (armed && rail_off && tile_clocks !== 8'd0) begin
      fail("tile_inputs", $sformatf("tile clocks are %b while the rail is off", tile_clocks));
    end
  end

  // no unknown top output in any cycle
  task automatic check_known(input string name, input logic [255:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        fail("x_output", $sformatf("%s is %0h (bit %0d is %b), rail %s", name, value & ~('1 << width), i, value[i],
                                   rail_off ? "off" : "on"));
        return;
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (armed) begin
      check_known("hist_ready", 256'(hist_ready), 1);
      check_known("out_data", 256'(out_data), 64);
      check_known("out_valid", 256'(out_valid), 1);
      check_known("out_last", 256'(out_last), 1);
      check_known("out_raw", 256'(out_raw), 1);
      check_known("out_row", 256'(out_row), 8);
      check_known("out_col", 256'(out_col), 9);
      check_known("out_frame", 256'(out_frame), 1);
      check_known("cfg_ack", 256'(cfg_ack), 1);
      check_known("cfg_rdata", 256'(cfg_rdata), 32);
      check_known("pwr_req", 256'(pwr_req), 1);
      check_known("scan_out", 256'(scan_out), 70);
    end
  end

  always @(negedge clk_isp) begin
    if (armed) begin
      check_known("pt_out_data", pt_out_data, 256);
      check_known("pt_out_valid", 256'(pt_out_valid), 1);
    end
  end

  // pass-through source and check
  logic [256:0] pt_history [$];
  int pt_checked = 0;

  always @(posedge clk_isp) begin
    pt_history.push_back({pt_in_valid, pt_in_data});
    if (pt_history.size() > 4) begin
      void'(pt_history.pop_front());
    end
    #0.1;
    pt_in_valid = $urandom_range(0, 1);
    for (int i = 0; i < 8; i++) begin
      pt_in_data[32*i +: 32] = $urandom;
    end
  end

  always @(negedge clk_isp) begin
    if (armed && pt_history.size() == 4) begin
      if ({pt_out_valid, pt_out_data} !== pt_history[0]) begin
        fail("passthrough", $sformatf("pt_out is %0h, four cycles earlier pt_in was %0h",
                                      {pt_out_valid, pt_out_data}, pt_history[0]));
      end
      pt_checked++;
    end
  end

  // register port
  task automatic cfg_access(input bit write, input int addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int edges = 0;
    @(posedge cfg_clk);
    #1;
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = 8'(addr);
    cfg_wdata = wdata;
    do begin
      @(posedge cfg_clk);
      #0.1;
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 2000);
    if (cfg_ack !== 1'b1) begin
      fail("register_port", $sformatf("no cfg_ack for address %0d", addr));
    end
    rdata = cfg_rdata;
    cfg_req = 0;
    do begin
      @(posedge cfg_clk);
      #0.1;
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic cfg_write(input int addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1, addr, wdata, unused);
  endtask

  task automatic wait_status(input int index, input logic value, input int limit_us);
    logic [31:0] status;
    realtime start = $realtime;
    do begin
      cfg_access(0, ADDR_STATUS, 0, status);
    end while (status[index] !== value && $realtime - start < limit_us * 1000.0);
    if (status[index] !== value) begin
      fail("register_port", $sformatf("STATUS bit %0d stays %b", index, status[index]));
    end
  endtask

  // Frames sent, oldest first. A histogram that comes out is matched to the
  // oldest frame of its parity that still owes results.
  class frame_record;
    int id;
    bit parity;
    bit raw;
    int owed;
    nlm_image image;
    bit seen [];

    function new(int id, bit parity, bit raw);
      this.id = id;
      this.parity = parity;
      this.raw = raw;
      owed = FRAME_ROWS * COLUMNS;
      image = new(FRAME_ROWS);
      seen = new[FRAME_ROWS * COLUMNS];
    endfunction
  endclass

  frame_record frames [$];
  int frame_count = 0;
  bit parity = 1;
  int raw_checked = 0;
  int denoised_checked = 0;
  int weight_uses [16];

  // Even strips of 16 columns hold one return peak on a faint floor. The
  // peak's group code is 5 or 6 at random, so that close patches and small
  // distances occur. Odd strips are random.
  function automatic hist_t scene_histogram(input int y, input int x);
    hist_t h;
    int peak = (x / 32 + y) % BINS;
    for (int b = 0; b < BINS; b++) begin
      if ((x / 16) % 2 == 0) begin
        h[8*b +: 8] = 8'($urandom_range(0, 1) + (b == peak ? $urandom_range(100, 160) : 0));
      end else begin
        h[8*b +: 8] = 8'($urandom) & (8'hFF >> $urandom_range(0, 7));
      end
    end
    return h;
  endfunction

  task automatic send_beat(input logic [63:0] data, input bit sof);
    hist_valid = 1;
    hist_data = data;
    hist_sof = sof;
    do begin
      @(negedge clk_core);
    end while (hist_ready !== 1'b1);
    @(posedge clk_core);
    #0.1;
    hist_valid = 0;
    hist_sof = 0;
    hist_data = {2{$urandom}};
  endtask

  task automatic send_frame(input bit raw);
    frame_record frame;
    parity = !parity;
    frame = new(frame_count, parity, raw);
    frame_count++;
    frames.push_back(frame);
    for (int y = 0; y < FRAME_ROWS; y++) begin
      for (int x = 0; x < COLUMNS; x++) begin
        frame.image.set(y, x, scene_histogram(y, x));
      end
    end
    $display("%0.1f ns: frame %0d, %s, parity %0d", $realtime, frame.id, raw ? "raw" : "denoised", parity);

    // Drive each beat just after an edge, so that the beat moves at the
    // first edge after a negative edge that sees hist_ready high.
    @(posedge clk_core);
    #0.1;
    for (int i = 0; i < FRAME_ROWS * COLUMNS; i++) begin
      hist_t h = frame.image.get(i / COLUMNS, i % COLUMNS);
      for (int k = 0; k < 4; k++) begin
        send_beat(beat_of(h, k), i == 0 && k == 0);
      end
    end
  endtask

  // output receiver
  hist_t      gathered;
  int         gathered_beats = 0;
  logic [7:0] gathered_row;
  logic [8:0] gathered_col;
  logic       gathered_raw;
  logic       gathered_frame;

  always @(negedge clk_core) begin
    if (armed && out_valid === 1'b1 && out_ready) begin
      if (gathered_beats != 0 && {out_row, out_col, out_raw, out_frame} !== {gathered_row, gathered_col, gathered_raw, gathered_frame}) begin
        fail("output", $sformatf("tags change inside a histogram at row %0d column %0d", out_row, out_col));
      end
      if (out_last !== (gathered_beats == 3)) begin
        fail("output", $sformatf("out_last is %b on beat %0d", out_last, gathered_beats));
      end
      gathered[64*gathered_beats +: 64] = out_data;
      {gathered_row, gathered_col, gathered_raw, gathered_frame} = {out_row, out_col, out_raw, out_frame};
      gathered_beats++;
      if (gathered_beats == 4) begin
        gathered_beats = 0;
        check_histogram();
      end
    end
  end

  task automatic check_histogram();
    frame_record frame;
    int y = int'(gathered_row);
    int x = int'(gathered_col);
    hist_t expected;
    foreach (frames[i]) begin
      if (frames[i].parity == gathered_frame && frames[i].owed > 0) begin
        frame = frames[i];
        break;
      end
    end
    if (frame == null || y >= FRAME_ROWS || x >= COLUMNS) begin
      fail("output", $sformatf("no frame owes row %0d column %0d of parity %b", y, x, gathered_frame));
      return;
    end
    if (frame.seen[y * COLUMNS + x]) begin
      fail("output", $sformatf("frame %0d row %0d column %0d comes out twice", frame.id, y, x));
      return;
    end
    frame.seen[y * COLUMNS + x] = 1;
    frame.owed--;
    if (gathered_raw !== frame.raw) begin
      fail("output", $sformatf("frame %0d row %0d column %0d has out_raw %b", frame.id, y, x, gathered_raw));
      return;
    end
    if (frame.raw) begin
      expected = frame.image.get(y, x);
      raw_checked++;
      if (gathered !== expected) begin
        fail("raw_data", $sformatf("frame %0d row %0d column %0d is %h, sent %h", frame.id, y, x, gathered, expected));
      end
    end else begin
      nlm_pixel pixel = frame.image.denoise_pixel(y, x, FILTER_SHIFT);
      expected = pixel.result;
      denoised_checked++;
      for (int i = 0; i < pixel.count; i++) begin
        weight_uses[pixel.distance[i] >> FILTER_SHIFT > 15 ? 15 : pixel.distance[i] >> FILTER_SHIFT]++;
      end
      if (gathered !== expected) begin
        fail("denoised_data", $sformatf("frame %0d row %0d column %0d is %h, model %h", frame.id, y, x, gathered, expected));
      end
    end
  endtask

  task automatic wait_outputs(input int limit_us);
    realtime start = $realtime;
    int owed;
    do begin
      repeat (100) @(posedge clk_core);
      owed = 0;
      foreach (frames[i]) begin
        owed += frames[i].owed;
      end
    end while (owed != 0 && $realtime - start < limit_us * 1000.0);
    if (owed != 0) begin
      fail("output", $sformatf("%0d histograms never came out", owed));
      foreach (frames[i]) begin
        if (frames[i].owed != 0) begin
          $display("  frame %0d owes %0d histograms", frames[i].id, frames[i].owed);
        end
      end
    end
    foreach (frames[i]) begin
      frames[i].owed = 0;
    end
  endtask

  // random back pressure on out_
  bit back_pressure = 0;

  always @(posedge clk_core) begin
    #0.1;
    out_ready = back_pressure ? $urandom_range(0, 99) < 80 : 1'b1;
  end

  // scenario
  initial begin
    $display("resets at their minimum lengths, rail off");
    #5;
    rst_isp_n = 1;
    #35;
    rst_core_n = 1;
    rst_cfg_n = 1;
    repeat (4) @(posedge cfg_clk);
    @(negedge clk_core);
    armed = 1;
    back_pressure = 1;

    $display("configuration: FRAME_ROWS %0d, FILTER_SHIFT %0d", FRAME_ROWS, FILTER_SHIFT);
    cfg_write(ADDR_FRAME_ROWS, FRAME_ROWS);
    cfg_write(ADDR_FILTER_SHIFT, FILTER_SHIFT);

    $display("raw frames with the tiles unpowered");
    send_frame(1);
    send_frame(1);
    wait_outputs(50);

    $display("power-up");
    cfg_write(ADDR_CTRL, 0);
    wait_status(STATUS_TILES_ON, 1, 20);
    send_frame(0);
    send_frame(0);
    wait_outputs(50);

    $display("power-down");
    cfg_write(ADDR_CTRL, 1);
    send_frame(1);
    wait_status(STATUS_TILES_ON, 0, 20);
    wait_status(STATUS_RAIL_ON, 0, 20);
    send_frame(1);
    wait_outputs(50);

    $display("power-up again");
    cfg_write(ADDR_CTRL, 0);
    wait_status(STATUS_TILES_ON, 1, 20);
    send_frame(0);
    send_frame(0);
    wait_outputs(50);

    $display("%0d raw and %0d denoised histograms checked, %0d pass-through cycles", raw_checked, denoised_checked, pt_checked);
    $write("selected candidates by weight index:");
    foreach (weight_uses[i]) begin
      $write(" %0d", weight_uses[i]);
    end
    $write("\n");
    $display("%0d power-ups, %0d power-downs, %0d core cycles with the rail off", power_ups, power_downs, rail_cycles);
    if (power_ups != 2 || power_downs != 1) begin
      fail("power", "the rail did not cycle as planned");
    end
    if (raw_checked != 4 * FRAME_ROWS * COLUMNS || denoised_checked != 4 * FRAME_ROWS * COLUMNS) begin
      fail("output", "not every histogram was checked");
    end
    foreach (check_errors[check]) begin
      $display("check %s: %0d errors", check, check_errors[check]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #500us;
    $error("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
