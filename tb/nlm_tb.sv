// NLM top-level testbench
`timescale 1ns/1ps

module nlm_tb;
  import nlm_model_pkg::*;
  import nlm_tb_pkg::*;

  localparam bit [7:0] ADDR_ID = 0;
  localparam bit [7:0] ADDR_CTRL = 1;
  localparam bit [7:0] ADDR_FRAME_ROWS = 2;
  localparam bit [7:0] ADDR_FILTER_SHIFT = 3;
  localparam bit [7:0] ADDR_PWR_TIMEOUT = 4;
  localparam bit [7:0] ADDR_STATUS = 5;
  localparam bit [7:0] ADDR_BIST_FAIL0 = 6;
  localparam bit [7:0] ADDR_BIST_FAIL1 = 7;

  localparam int ST_DISCARD = 0;
  localparam int ST_PWR_TIMEOUT = 1;
  localparam int ST_OUT_ABORT = 2;
  localparam int ST_BIST_REFUSED = 3;
  localparam int ST_RAW_NOW = 8;
  localparam int ST_RAIL_ON = 9;
  localparam int ST_PWR_BUSY = 10;
  localparam int ST_TILES_ON = 11;
  localparam int ST_BIST_BUSY = 12;
  localparam int ST_BIST_DONE = 13;
  localparam int ST_CORE_WAIT = 14;

  localparam real RESET_NS = 40.0;
  localparam real ISP_RESET_NS = 5.0;

  // Scenes
  localparam int SCENE_NATURAL = 0;
  localparam int SCENE_FLAT = 1;
  localparam int SCENE_BRIGHT = 2;
  localparam int SCENE_RANDOM = 3;

  // Ports
  logic clk_core;
  logic rst_core_n;
  logic cfg_clk;
  logic rst_cfg_n;
  logic clk_isp;
  logic rst_isp_n;
  logic [63:0] hist_data;
  logic hist_valid;
  logic hist_sof;
  logic hist_ready;
  logic [63:0] out_data;
  logic out_valid;
  logic out_last;
  logic out_raw;
  logic [7:0] out_row;
  logic [8:0] out_col;
  logic out_frame;
  logic out_ready;
  logic [255:0] pt_in_data;
  logic pt_in_valid;
  logic [255:0] pt_out_data;
  logic pt_out_valid;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic pwr_req;
  logic pwr_ack;
  logic test_mode;
  logic scan_en;
  logic [13:0] scan_in;
  logic [69:0] scan_out;

  nlm_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .cfg_clk     (cfg_clk),
    .rst_cfg_n   (rst_cfg_n),
    .clk_isp     (clk_isp),
    .rst_isp_n   (rst_isp_n),
    .hist_data   (hist_data),
    .hist_valid  (hist_valid),
    .hist_sof    (hist_sof),
    .hist_ready  (hist_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_raw     (out_raw),
    .out_row     (out_row),
    .out_col     (out_col),
    .out_frame   (out_frame),
    .out_ready   (out_ready),
    .pt_in_data  (pt_in_data),
    .pt_in_valid (pt_in_valid),
    .pt_out_data (pt_out_data),
    .pt_out_valid(pt_out_valid),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .pwr_req     (pwr_req),
    .pwr_ack     (pwr_ack),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  tb_checker scoreboard;
  string test_name;
  int seed;
  int bench_errors;
  bit started;

  // Clocks
  real core_period;
  initial begin
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 0;
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  initial begin
    clk_isp = 0;
    #0.31;
    forever #0.625 clk_isp = !clk_isp;
  end

  initial begin
    cfg_clk = 0;
    #0.77;
    forever #5.0 cfg_clk = !cfg_clk;
  end

  function automatic void fail(string text);
    if (scoreboard != null) scoreboard.fail(text);
    else begin
      bench_errors++;
      $display("[%0t] ERROR %s", $time, text);
    end
  endfunction

  function automatic int error_count();
    return bench_errors + ((scoreboard != null) ? scoreboard.errors : 0);
  endfunction

  longint core_cycle;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // Histogram source

  typedef struct {
    beat_t data;
    bit sof;
  } source_beat_t;

  source_beat_t source_queue[$];
  int source_gap_percent;
  bit core_write_in_flight;
  longint accepted_beats;

  always @(posedge clk_core) begin
    if (hist_valid && hist_ready && started) begin
      scoreboard.accept_beat(hist_data, hist_sof, core_cycle);
      accepted_beats++;
    end
    if (!hist_valid || hist_ready) begin
      if (source_queue.size() > 0 && !(source_queue[0].sof && (core_write_in_flight || scoreboard.aborting)) &&
          $urandom_range(99) >= source_gap_percent) begin
        hist_data <= source_queue[0].data;
        hist_sof <= source_queue[0].sof;
        hist_valid <= 1'b1;
        void'(source_queue.pop_front());
      end else begin
        hist_valid <= 1'b0;
        hist_sof <= 1'b0;
      end
    end
  end

  task automatic queue_histogram(hist_t histogram, bit sof);
    source_beat_t item;
    for (int k = 0; k < 4; k++) begin
      item.data = beat_of(histogram, k);
      item.sof = sof && k == 0;
      source_queue.push_back(item);
    end
  endtask

  task automatic queue_beat(beat_t data, bit sof);
    source_beat_t item;
    item.data = data;
    item.sof = sof;
    source_queue.push_back(item);
  endtask

  function automatic hist_t random_hist(int level);
    hist_t histogram = '0;
    int top = (1 << level) - 1;
    for (int b = 0; b < BINS; b++) histogram[8*b +: 8] = 8'($urandom_range(top, 0));
    return histogram;
  endfunction

  // Scenes of blocks with a common level, so that ties and flat patches occur
  int bright_row;
  int bright_col;
  int bright_row2;
  int bright_col2;
  hist_t flat_hist;

  function automatic hist_t scene_hist(int scene, int y, int x, ref int block_level[]);
    case (scene)
      SCENE_FLAT: return flat_hist;
      SCENE_BRIGHT: begin
        hist_t histogram = '0;
        if ((y == bright_row && x == bright_col) || (y == bright_row2 && x == bright_col2)) begin
          for (int b = 0; b < BINS; b++) histogram[8*b +: 8] = 8'(200 + b);
        end
        return histogram;
      end
      SCENE_RANDOM: return random_hist($urandom_range(8, 0));
      default: begin
        int level = block_level[(y / 3) * 64 + x / 5];
        if ($urandom_range(9) < 3) level = $urandom_range(8, 0);
        return random_hist(level);
      end
    endcase
  endfunction

  // Queue a frame; histograms < 0 sends rows * 320
  task automatic queue_frame(int rows, int scene, int histograms = -1);
    int block_level[] = new[81 * 64];
    int total = (histograms < 0) ? rows * COLUMNS : histograms;
    foreach (block_level[i]) block_level[i] = $urandom_range(8, 0);
    for (int i = 0; i < total; i++) begin
      queue_histogram(scene_hist(scene, i / COLUMNS, i % COLUMNS, block_level), i == 0);
    end
  endtask

  task automatic wait_source_empty(int limit = 2000000);
    int cycles = 0;
    while ((source_queue.size() > 0 || hist_valid) && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= limit) fail($sformatf("source stalled with %0d beats left", source_queue.size()));
  endtask

  // Wait until the last queued frame has this many complete rows
  task automatic wait_rows(int rows, int limit = 500000);
    int cycles = 0;
    int starts = (hist_valid && hist_sof) ? 1 : 0;
    int target;
    foreach (source_queue[i]) starts += source_queue[i].sof;
    target = scoreboard.frame_count + starts - 1;
    while (cycles < limit) begin
      tb_frame frame = scoreboard.last_frame();
      if (frame != null && frame.number == target && frame.complete_rows >= rows) return;
      if (frame != null && frame.number > target) return;
      @(posedge clk_core);
      cycles++;
    end
    fail($sformatf("frame %0d never reached %0d rows", target, rows));
  endtask

  // Output sink and monitor

  int sink_ready_percent;
  int sink_low_cycles;
  int sink_low_every;
  int sink_low_left;

  always @(posedge clk_core) begin
    if (sink_low_left > 0) begin
      sink_low_left <= sink_low_left - 1;
      out_ready <= 1'b0;
    end else if (sink_low_every > 0 && $urandom_range(sink_low_every - 1) == 0) begin
      sink_low_left <= sink_low_cycles;
      out_ready <= 1'b0;
    end else begin
      out_ready <= ($urandom_range(99) < sink_ready_percent);
    end
  end

  beat_t out_beats[4];
  int out_count;
  bit [7:0] out_first_row;
  bit [8:0] out_first_col;
  bit out_first_raw;
  bit out_first_frame;
  longint out_first_cycle;
  int core_reset_edges;
  int cut_histograms;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (out_count != 0) cut_histograms++;
      out_count = 0;
    end else if (out_valid && out_ready && started) begin
      if (out_count == 0) begin
        out_first_row = out_row;
        out_first_col = out_col;
        out_first_raw = out_raw;
        out_first_frame = out_frame;
        out_first_cycle = core_cycle;
      end else if (out_row != out_first_row || out_col != out_first_col || out_raw != out_first_raw ||
                   out_frame != out_first_frame) begin
        fail($sformatf("tags changed inside a histogram at beat %0d: row %0d col %0d raw %0d frame %0d, first beat row %0d col %0d raw %0d frame %0d",
                       out_count, out_row, out_col, out_raw, out_frame, out_first_row, out_first_col, out_first_raw,
                       out_first_frame));
      end
      if (out_last != (out_count == 3)) begin
        fail($sformatf("out_last %0d on beat %0d of row %0d col %0d", out_last, out_count, out_row, out_col));
      end
      out_beats[out_count] = out_data;
      out_count = out_count + 1;
      if (out_count == 4) begin
        scoreboard.check_output(out_beats, out_first_frame, int'(out_first_row), int'(out_first_col), out_first_raw,
                                core_cycle, out_first_cycle);
        out_count = 0;
      end
    end
  end

  // Port rules
  int test_mode_edges;

  bit held_pending;
  beat_t held_data;
  bit [19:0] held_tags;
  bit reset_done;

  always @(posedge clk_core) begin
    if (rst_core_n) core_reset_edges <= 0;
    else core_reset_edges <= core_reset_edges + 1;

    // no transfer in reset
    if (!rst_core_n && core_reset_edges >= 1) begin
      if (hist_ready) fail($sformatf("hist_ready high while rst_core_n is low (%0d edges into the reset)", core_reset_edges));
      if (out_valid) fail("out_valid high while rst_core_n is low");
    end

    // out_valid holds until taken
    if (held_pending && rst_core_n && core_reset_edges == 0) begin
      if (!out_valid || out_data != held_data || {out_last, out_raw, out_row, out_col, out_frame} != held_tags) begin
        fail($sformatf("out_valid beat changed before it was taken: valid %0d data %016h, held %016h", out_valid,
                       out_data, held_data));
      end
    end
    held_pending <= out_valid && !out_ready && rst_core_n;
    held_data <= out_data;
    held_tags <= {out_last, out_raw, out_row, out_col, out_frame};

    // known control outputs
    if (reset_done && $isunknown({hist_ready, out_valid, out_last, out_raw, cfg_ack, pwr_req, pt_out_valid})) begin
      fail("control output unknown after reset");
    end

    // rail request in test mode
    if (test_mode && test_mode_edges >= 1 && pwr_req !== 1'b1) fail("pwr_req low while test_mode is high");
  end

  always @(posedge clk_core) test_mode_edges <= test_mode ? test_mode_edges + 1 : 0;

  int cfg_reset_edges;
  always @(posedge cfg_clk) begin
    if (rst_cfg_n) cfg_reset_edges <= 0;
    else cfg_reset_edges <= cfg_reset_edges + 1;
    if (!rst_cfg_n && cfg_reset_edges >= 1 && cfg_ack) fail("cfg_ack high while rst_cfg_n is low");
  end

  int pwr_req_falls = 0;
  always @(negedge pwr_req) pwr_req_falls++;

  // pwr_req only rises while the rail is off
  bit board_fault;
  always @(posedge pwr_req) begin
    if (started && !test_mode && pwr_ack && !board_fault) fail("pwr_req rose while pwr_ack was still high");
  end

  // Pass-through driver and check

  bit pt_toggle;
  logic [255:0] pt_history_data[4];
  logic pt_history_valid[4];
  longint isp_edge;
  longint isp_reset_first;
  longint isp_reset_release;
  bit isp_in_reset;
  longint pt_checked;
  int pt_errors;

  always @(posedge clk_isp) begin
    longint n;
    bit strict_zero;
    bit exact;

    n = isp_edge;

    // valid low from the first edge of the reset, and following the input again from the sixth edge after it
    if (!rst_isp_n) begin
      if (!isp_in_reset) isp_reset_first = n;
      isp_in_reset = 1;
    end else if (isp_in_reset) begin
      isp_in_reset = 0;
      isp_reset_release = n;
    end
    strict_zero = isp_in_reset ? (n > isp_reset_first) : (n <= isp_reset_release + 5);
    exact = !isp_in_reset && n >= isp_reset_release + 6 && n >= 4;

    if (started) begin
      if (strict_zero && pt_out_valid !== 1'b0) begin
        pt_errors++;
        fail($sformatf("pt_out_valid high in the rst_isp_n window (edge %0d)", n));
      end
      if (exact) begin
        pt_checked++;
        if (pt_out_valid !== pt_history_valid[n % 4] || pt_out_data !== pt_history_data[n % 4]) begin
          pt_errors++;
          fail($sformatf("pass-through: got valid %0d data %064h, expected valid %0d data %064h", pt_out_valid,
                         pt_out_data, pt_history_valid[n % 4], pt_history_data[n % 4]));
        end
      end else if (!strict_zero && pt_out_valid && pt_out_data !== pt_history_data[n % 4]) begin
        pt_errors++;
        fail("pass-through data wrong after rst_isp_n");
      end
    end

    pt_history_data[n % 4] = pt_in_data;
    pt_history_valid[n % 4] = pt_in_valid;
    isp_edge = n + 1;

    if (pt_toggle) begin
      pt_in_data <= ~pt_in_data;
      pt_in_valid <= ~pt_in_valid;
    end else begin
      pt_in_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      pt_in_valid <= 1'($urandom_range(1));
    end
  end

  // Board power switch

  real board_on_ns;
  real board_off_ns;
  bit board_never;
  real board_drop_ns;
  real board_req_time;
  real board_ack_time;
  bit board_last_req;

  always @(posedge clk_core) begin
    if (pwr_req !== board_last_req) begin
      board_last_req <= pwr_req;
      board_req_time <= $realtime;
    end else if (pwr_ack !== pwr_req) begin
      if (pwr_req && !board_never && !board_fault && $realtime - board_req_time >= board_on_ns) begin
        pwr_ack <= 1'b1;
        board_ack_time <= $realtime;
      end
      if (!pwr_req && $realtime - board_req_time >= board_off_ns) pwr_ack <= 1'b0;
    end else if (pwr_ack && board_drop_ns > 0 && $realtime - board_ack_time >= board_drop_ns) begin
      pwr_ack <= 1'b0;
      board_fault <= 1'b1;
      board_drop_ns <= 0;
    end
  end

  // Register host
  bit [31:0] shadow_ctrl;
  int last_ack_edges;
  int cfg_abandoned;

  // What a taken write means for the frames that follow
  function automatic void apply_write(bit [7:0] addr, bit [31:0] data);
    case (addr)
      ADDR_CTRL: begin
        if (data[0]) scoreboard.next_mode = MODE_RAW;
        else if (scoreboard.next_mode == MODE_RAW) scoreboard.next_mode = MODE_EITHER;
        shadow_ctrl = {31'b0, data[0]};
      end
      ADDR_FRAME_ROWS: scoreboard.next_rows = effective_rows(int'(data[7:0]));
      ADDR_FILTER_SHIFT: scoreboard.next_shift = int'(data[2:0]);
      default: ;
    endcase
  endfunction

  // One process serves every register access, so the access code is compiled once
  bit host_write;
  bit [7:0] host_addr;
  bit [31:0] host_wdata;
  bit [31:0] host_rdata;
  bit host_done;
  int host_limit;
  int host_requests = 0;
  int host_served = 0;

  initial begin
    forever begin
      wait (host_requests != host_served);
      serve_access();
      host_served++;
    end
  end

  task automatic serve_access();
    int edges = 0;
    bit core_register = host_write &&
                        (host_addr == ADDR_CTRL || host_addr == ADDR_FRAME_ROWS || host_addr == ADDR_FILTER_SHIFT);
    host_done = 0;
    host_rdata = 0;

    // keep frame starts away from a write that the core has not taken
    if (core_register) begin
      core_write_in_flight = 1;
      @(posedge clk_core);
      while (hist_valid && hist_sof) @(posedge clk_core);
    end

    // drive and sample 1 ns after the edge, clear of the design's own updates
    @(posedge cfg_clk);
    #(1.0);
    cfg_req <= 1'b1;
    cfg_we <= host_write;
    cfg_addr <= host_addr;
    cfg_wdata <= host_wdata;
    forever begin
      @(posedge cfg_clk);
      #(1.0);
      edges++;
      if (!rst_cfg_n) begin
        cfg_req <= 1'b0;
        cfg_abandoned++;
        core_write_in_flight = 0;
        last_ack_edges = edges;
        return;
      end
      if (cfg_ack) break;
      if (host_limit > 0 && edges >= host_limit) begin
        fail($sformatf("no cfg_ack for %s of address %0d after %0d edges", host_write ? "write" : "read", host_addr,
                       edges));
        cfg_req <= 1'b0;
        core_write_in_flight = 0;
        return;
      end
    end
    host_rdata = cfg_rdata;
    if (host_write) apply_write(host_addr, host_wdata);
    core_write_in_flight = 0;
    last_ack_edges = edges;
    cfg_req <= 1'b0;

    // ack falls on the edge after cfg_req
    @(posedge cfg_clk);
    #(1.0);
    if (cfg_ack) fail($sformatf("cfg_ack still high an edge after cfg_req fell (address %0d)", host_addr));
    host_done = 1;
  endtask

  task automatic cfg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit done, input int limit = 400);
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    host_limit = limit;
    host_requests++;
    wait (host_served == host_requests);
    rdata = host_rdata;
    done = host_done;
  endtask

  task automatic cfg_write(bit [7:0] addr, bit [31:0] data, int limit = 400);
    bit [31:0] unused;
    bit done;
    cfg_access(1'b1, addr, data, unused, done, limit);
  endtask

  task automatic cfg_read(bit [7:0] addr, output bit [31:0] data, input int limit = 400);
    bit done;
    cfg_access(1'b0, addr, 32'b0, data, done, limit);
  endtask

  task automatic expect_read(bit [7:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hffffffff);
    bit [31:0] data;
    cfg_read(addr, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %0d reads %08h, expected %08h (mask %08h)", addr, data, expected, mask));
    end
  endtask

  task automatic wait_status(int bit_index, bit value, int limit_reads = 400);
    bit [31:0] data;
    for (int i = 0; i < limit_reads; i++) begin
      cfg_read(ADDR_STATUS, data);
      if (data[bit_index] == value) return;
    end
    fail($sformatf("STATUS bit %0d never became %0d (last %08h)", bit_index, value, data));
  endtask

  task automatic read_status(output bit [31:0] data);
    cfg_read(ADDR_STATUS, data);
  endtask

  // Resets and power

  // Resets are asserted between clock edges
  task automatic core_reset_pulse(real length_ns = RESET_NS);
    #(0.13);
    rst_core_n = 0;
    scoreboard.core_reset();
    if (shadow_ctrl[0] == 1'b0) scoreboard.next_mode = MODE_EITHER;
    #(length_ns);
    rst_core_n = 1;
  endtask

  task automatic cfg_reset_begin();
    #(0.13);
    rst_cfg_n = 0;
    scoreboard.abort_begin();
    shadow_ctrl = 32'h1;
    scoreboard.next_mode = MODE_RAW;
    scoreboard.next_rows = MAX_ROWS;
    scoreboard.next_shift = 2;
  endtask

  task automatic cfg_reset_pulse(real length_ns = RESET_NS);
    cfg_reset_begin();
    #(length_ns);
    rst_cfg_n = 1;
    repeat (20) @(posedge clk_core);
    scoreboard.abort_end();
  endtask

  task automatic power_up(int limit_reads = 400);
    $display("[%0t] power up", $time);
    cfg_write(ADDR_CTRL, 32'h0);
    wait_status(ST_TILES_ON, 1'b1, limit_reads);
    scoreboard.next_mode = MODE_DENOISE;
  endtask

  task automatic power_down();
    $display("[%0t] power down", $time);
    cfg_write(ADDR_CTRL, 32'h1);
    wait_status(ST_TILES_ON, 1'b0);
    wait_status(ST_PWR_BUSY, 1'b0);
    wait_status(ST_RAIL_ON, 1'b0);
  endtask

  task automatic set_rows(int rows);
    cfg_write(ADDR_FRAME_ROWS, rows);
  endtask

  task automatic set_shift(int shift);
    cfg_write(ADDR_FILTER_SHIFT, shift);
  endtask

  // Wait until every owed histogram has left, or the output has stopped
  task automatic drain(int quiet_limit = 20000);
    int quiet = 0;
    int seen = scoreboard.checked;
    wait_source_empty();
    while (scoreboard.outstanding() > 0 && quiet < quiet_limit) begin
      repeat (64) @(posedge clk_core);
      quiet = (scoreboard.checked == seen) ? quiet + 64 : 0;
      seen = scoreboard.checked;
    end
    repeat (64) @(posedge clk_core);
    if (scoreboard.outstanding() > 0) begin
      fail($sformatf("drain: %0d histograms still owed after %0d cycles without output", scoreboard.outstanding(),
                     quiet));
    end
  endtask

  task automatic expect_discard(bit expected, string where);
    bit [31:0] status;
    read_status(status);
    if (status[ST_DISCARD] != expected) fail($sformatf("STATUS.DISCARD %0d, expected %0d %s", status[ST_DISCARD],
                                                       expected, where));
    if (status[ST_DISCARD]) cfg_write(ADDR_STATUS, 32'h1 << ST_DISCARD);
  endtask

  // Wait for the rail pins, with a time limit
  task automatic wait_rail(string signal_name, bit value, real limit_ns = 20000.0);
    real start = $realtime;
    while ($realtime - start < limit_ns) begin
      if (signal_name == "pwr_req" && pwr_req === value) return;
      if (signal_name == "pwr_ack" && pwr_ack === value) return;
      @(posedge cfg_clk);
    end
    fail($sformatf("%s never became %0d", signal_name, value));
  endtask

  task automatic progress(string text);
    $display("[%0t] %s: %s (%0d histograms checked, %0d errors)", $time, test_name, text, scoreboard.checked,
             error_count());
  endtask

  // Start and end of a run

  task automatic start_up(real reset_ns = 50.0);
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_isp_n = 0;
    #(reset_ns);
    rst_isp_n = 1;
    rst_cfg_n = 1;
    rst_core_n = 1;
    started = 1;
    repeat (4) @(posedge cfg_clk);
    reset_done = 1;
    expect_read(ADDR_ID, 32'h4E4C4D01);
  endtask

  task automatic finish_run(bit wait_for_output = 1);
    if (wait_for_output) drain();
    scoreboard.final_check();
    $display("[%0t] %s: %0d histograms checked (%0d denoised, %0d raw, %0d zero-completed, %0d cut by a core reset), %0d beats accepted, %0d discarded, %0d pass-through cycles checked",
             $time, test_name, scoreboard.checked, scoreboard.denoised_seen, scoreboard.raw_seen, scoreboard.zero_completions,
             cut_histograms, accepted_beats, scoreboard.discards, pt_checked);
    if (scoreboard.release_margin >= 0) begin
      $display("[%0t] %s: results left at least %0d cycles after their row's release", $time, test_name,
               scoreboard.release_margin);
    end
    if (error_count() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count());
      $error("%s failed with %0d errors", test_name, error_count());
    end
    $finish;
  endtask

  // Tests

  // Common set-up for denoising
  task automatic setup_denoise(int rows, int shift);
    start_up();
    set_rows(rows);
    set_shift(shift);
    power_up();
  endtask

  // While the rail is off the tiles are off, so frames that start then are raw
  bit power_watch;
  always @(posedge clk_core) begin
    if (power_watch) scoreboard.next_mode = pwr_ack ? MODE_EITHER : MODE_RAW;
  end

  task automatic power_up_watched(int limit_reads = 400);
    $display("[%0t] power up", $time);
    power_watch = 1;
    cfg_write(ADDR_CTRL, 32'h0);
    wait_status(ST_TILES_ON, 1'b1, limit_reads);
    power_watch = 0;
    scoreboard.next_mode = MODE_DENOISE;
  endtask

  // Workload: every tile busy at back-to-back row bursts
  task automatic test_workload();
    int rows = 8;
    int frames = 3;
    tb_frame middle;
    real burst_cycles = 0;
    real burst_histograms = 0;
    real worst = 0;
    int first_row = 1;
    int last_row = rows - 5;

    pt_toggle = 1;
    setup_denoise(rows, 2);
    scoreboard.measure = 1;
    for (int f = 0; f < frames; f++) queue_frame(rows, SCENE_NATURAL);
    progress($sformatf("%0d frames of %0d rows queued", frames, rows));
    for (int f = 0; f < frames; f++) begin
      wait_rows(rows);
      progress($sformatf("frame %0d accepted", f));
      while (scoreboard.frame_count == f + 1 && f + 1 < frames) @(posedge clk_core);
    end
    drain();
    scoreboard.measure = 0;

    // input cycles per histogram over whole row bursts
    foreach (scoreboard.frames[i]) begin
      tb_frame frame = scoreboard.frames[i];
      if (!frame.measure_flag) continue;
      for (int y = 0; y < frame.complete_rows; y++) begin
        burst_cycles += real'(frame.row_last_cycle[y] - frame.row_first_cycle[y] + 1);
        burst_histograms += COLUMNS;
      end
    end

    // result spacing of each strip over whole rows of the middle frame
    middle = scoreboard.frames[frames / 2];
    for (int t = 0; t < 8; t++) begin
      real total = 0;
      real per_result;
      for (int c = 40 * t; c < 40 * t + 40; c++) begin
        total += real'(middle.out_cycle[last_row * COLUMNS + c] - middle.out_cycle[first_row * COLUMNS + c]);
      end
      per_result = total / 40.0 / real'((last_row - first_row) * 40);
      $display("[%0t] strip %0d: %0.2f cycles per result over rows %0d to %0d", $time, t, per_result, first_row,
               last_row);
      if (per_result > worst) worst = per_result;
    end
    $display("FIGURE tile_cycles_per_histogram %0.3f", worst);
    $display("FIGURE burst_cycles_per_histogram %0.3f", burst_cycles / burst_histograms);
  endtask

  // Back-to-back frames with parameter changes between and inside frames
  task automatic test_frames();
    setup_denoise(4, 2);

    // FILTER_SHIFT written in frame 0 applies to frame 1
    queue_frame(4, SCENE_NATURAL);
    wait_rows(2);
    set_shift(0);
    queue_frame(4, SCENE_NATURAL);

    // FRAME_ROWS written in frame 1 applies to frame 2
    wait_rows(2);
    set_rows(6);
    wait_source_empty();
    progress("shift 2 then 0, FRAME_ROWS written inside a frame");

    // written between frames
    set_shift(5);
    queue_frame(6, SCENE_NATURAL);
    wait_rows(4);
    set_rows(3);
    set_shift(7);
    queue_frame(3, SCENE_NATURAL);
    progress("rows 6 and 3 with shifts 5 and 7");

    // a FRAME_ROWS below the rows that the open frame has passed
    wait_source_empty();
    set_rows(5);
    set_shift(1);
    queue_frame(5, SCENE_NATURAL);
    wait_rows(4);
    set_rows(2);
    queue_frame(2, SCENE_RANDOM);
    drain();
    progress("frames done");
  endtask

  // Model cases worked by hand
  task automatic check_model();
    nlm_offsets offsets = new();
    nlm_image image;
    nlm_pixel pixel;
    hist_t flat = random_hist(6);
    hist_t bright;
    int errors_before = error_count();

    $display("model: codes of 3, 4, 7, 8, 255, 256, 1020 are %0d %0d %0d %0d %0d %0d %0d", group_code(3),
             group_code(4), group_code(7), group_code(8), group_code(255), group_code(256), group_code(1020));
    if (group_code(3) != 0 || group_code(4) != 1 || group_code(7) != 1 || group_code(8) != 2 || group_code(255) != 6 ||
        group_code(256) != 7 || group_code(1020) != 7) fail("model: group codes");
    $display("model: weights w(0,7) %0d w(3,0) %0d w(56,2) %0d w(63,2) %0d w(504,0) %0d", weight_of(0, 7),
             weight_of(3, 0), weight_of(56, 2), weight_of(63, 2), weight_of(504, 0));
    if (weight_of(0, 7) != 255 || weight_of(3, 0) != 139 || weight_of(56, 2) != 15 || weight_of(63, 2) != 12 ||
        weight_of(504, 0) != 12) fail("model: weights");
    $display("model: ranks of (0,0) (-1,0) (0,-1) (0,1) (1,0) (3,3) are %0d %0d %0d %0d %0d %0d", offsets.rank_of(0, 0),
             offsets.rank_of(-1, 0), offsets.rank_of(0, -1), offsets.rank_of(0, 1), offsets.rank_of(1, 0),
             offsets.rank_of(3, 3));
    if (offsets.rank_of(0, 0) != 0 || offsets.rank_of(-1, 0) != 1 || offsets.rank_of(0, -1) != 2 ||
        offsets.rank_of(0, 1) != 3 || offsets.rank_of(1, 0) != 4 || offsets.rank_of(3, 3) != 48) fail("model: ranks");

    // flat frame: the pixel keeps its own histogram
    image = new(6);
    for (int y = 0; y < 6; y++) for (int x = 0; x < COLUMNS; x++) image.set(y, x, flat);
    pixel = image.denoise_pixel(0, 0, 2);
    $display("model: flat corner selects ranks %0d %0d %0d %0d %0d %0d %0d %0d, W %0d", pixel.rank[0], pixel.rank[1],
             pixel.rank[2], pixel.rank[3], pixel.rank[4], pixel.rank[5], pixel.rank[6], pixel.rank[7], pixel.weight_sum);
    if (pixel.result != flat || pixel.weight_sum != 2040 || pixel.rank[0] != 0 ||
        pixel.rank[1] != offsets.rank_of(0, 1) || pixel.rank[2] != offsets.rank_of(1, 0) ||
        pixel.rank[3] != offsets.rank_of(1, 1) || pixel.rank[4] != offsets.rank_of(0, 2) ||
        pixel.rank[5] != offsets.rank_of(2, 0) || pixel.rank[6] != offsets.rank_of(1, 2) ||
        pixel.rank[7] != offsets.rank_of(2, 1)) fail("model: flat corner");
    pixel = image.denoise_pixel(3, 200, 2);
    $display("model: flat interior selects ranks %0d to %0d", pixel.rank[0], pixel.rank[7]);
    for (int i = 0; i < 8; i++) if (pixel.rank[i] != i) fail("model: flat interior selection");
    if (pixel.result != flat) fail("model: flat interior result");

    // one bright pixel among zeros
    image = new(6);
    for (int b = 0; b < BINS; b++) bright[8*b +: 8] = 8'(200 + b);
    for (int y = 0; y < 6; y++) for (int x = 0; x < COLUMNS; x++) image.set(y, x, (y == 2 && x == 40) ? bright : '0);
    pixel = image.denoise_pixel(2, 40, 2);
    $display("model: bright pixel d %0d %0d %0d, W %0d, bins 0 and 31 give %0d %0d", pixel.distance[0],
             pixel.distance[1], pixel.distance[7], pixel.weight_sum, bin_of(pixel.result, 0), bin_of(pixel.result, 31));
    if (pixel.weight_sum != 360 || pixel.distance[1] != 56 || bin_of(pixel.result, 0) != 142 ||
        bin_of(pixel.result, 31) != 164 || pixel.rank[1] != offsets.rank_of(-2, 0) ||
        pixel.rank[7] != offsets.rank_of(-1, -2)) fail("model: bright pixel");
    if (image.distance(2, 40, -1, 0) != 112) fail("model: distance to a neighbour of the bright pixel");
    pixel = image.denoise_pixel(2, 41, 2);
    $display("model: beside the bright pixel the result is %0s", pixel.result == 0 ? "zero" : "not zero");
    if (pixel.result != 0) fail("model: bright pixel spread to its neighbour");

    // frames of one and two rows
    image = new(1);
    for (int x = 0; x < COLUMNS; x++) image.set(0, x, random_hist(5));
    pixel = image.denoise_pixel(0, 5, 3);
    $display("model: one row selects %0d at column 5 and %0d at column 0", pixel.count,
             image.denoise_pixel(0, 0, 3).count);
    if (pixel.count != 7 || image.denoise_pixel(0, 0, 3).count != 4) fail("model: one-row frame");
    image = new(2);
    for (int y = 0; y < 2; y++) for (int x = 0; x < COLUMNS; x++) image.set(y, x, random_hist(5));
    if (image.denoise_pixel(0, 0, 3).count != 8 || image.denoise_pixel(1, 319, 3).count != 8) fail("model: two-row frame");

    if (error_count() == errors_before) $display("model: hand-worked cases agree");
  endtask

  // Image edges, flat regions and very short frames
  task automatic test_edges();
    check_model();
    setup_denoise(4, 2);

    flat_hist = random_hist(6);
    queue_frame(4, SCENE_FLAT);
    bright_row = 1;
    bright_col = 40;
    bright_row2 = 3;
    bright_col2 = 319;
    queue_frame(4, SCENE_BRIGHT);
    drain();
    progress("flat and bright frames");

    // frames shorter than the four-row lookahead
    for (int rows = 1; rows <= 3; rows++) begin
      set_rows(rows);
      queue_frame(rows, SCENE_NATURAL);
      if (rows <= 2) queue_frame(rows, SCENE_NATURAL);
      wait_source_empty();
      progress($sformatf("frames of %0d rows", rows));
    end

    // 0 and values above 240 act as 240, so the next hist_sof ends these frames
    set_rows(0);
    queue_frame(4, SCENE_NATURAL);
    wait_source_empty();
    set_rows(241);
    queue_frame(2, SCENE_NATURAL);
    wait_source_empty();
    set_rows(1);
    queue_frame(1, SCENE_FLAT);
    drain();
  endtask

  // Framing errors in denoised and raw frames
  task automatic test_framing();
    start_up();

    // beats ahead of the first hist_sof
    queue_histogram(random_hist(5), 1'b0);
    queue_histogram(random_hist(5), 1'b0);
    wait_source_empty();
    repeat (10) @(posedge cfg_clk);
    expect_discard(1'b1, "after beats ahead of the first hist_sof");
    expect_discard(1'b0, "after the clear");

    set_rows(3);
    power_up();

    // early hist_sof on a histogram boundary
    queue_frame(3, SCENE_NATURAL, 2 * COLUMNS + 100);
    queue_frame(3, SCENE_NATURAL);
    drain();
    expect_discard(1'b0, "after an early hist_sof");
    progress("early hist_sof");

    // hist_sof on beat 2
    queue_frame(3, SCENE_NATURAL, COLUMNS + 10);
    queue_beat(64'h1111, 1'b0);
    queue_beat(64'h2222, 1'b0);
    queue_beat(64'h3333, 1'b1);
    queue_beat(64'h4444, 1'b0);
    queue_frame(3, SCENE_NATURAL);
    drain();
    expect_discard(1'b1, "after hist_sof on beat 2");
    progress("hist_sof on a middle beat");

    // beats after the last row
    for (int i = 0; i < 3; i++) queue_histogram(random_hist(4), 1'b0);
    queue_frame(3, SCENE_NATURAL);
    drain();
    expect_discard(1'b1, "after beats past the last row");
    progress("beats after the last row");

    // the same in raw frames, where partial rows are forwarded
    power_down();
    queue_frame(3, SCENE_NATURAL, 2 * COLUMNS + 57);
    queue_beat(64'h5555, 1'b0);
    queue_beat(64'h6666, 1'b0);
    queue_beat(64'h7777, 1'b1);
    queue_beat(64'h8888, 1'b0);
    queue_frame(3, SCENE_NATURAL, 2 * COLUMNS + 3);
    queue_frame(3, SCENE_NATURAL);
    for (int i = 0; i < 2; i++) queue_histogram(random_hist(4), 1'b0);
    drain();
    expect_discard(1'b1, "after framing errors in raw frames");
    progress("raw framing errors");

    // a core reset in mid-frame, then beats ahead of the next hist_sof
    queue_frame(3, SCENE_NATURAL);
    wait_rows(2);
    core_reset_pulse();
    source_queue.delete();
    queue_histogram(random_hist(4), 1'b0);
    queue_frame(3, SCENE_NATURAL);
    drain();
    expect_discard(1'b1, "after beats that followed a core reset");
    progress("discard after a core reset");
  endtask

  // Random and long out_ready low, with input gaps
  task automatic test_backpressure();
    sink_ready_percent = (seed % 2) ? 50 : 75;
    source_gap_percent = (seed % 2) ? 10 : 30;
    setup_denoise(11, seed % 8);

    // Hold out_ready low from the start of row 4 until the input has reached row 10, so that the writes
    // of row 10 must wait for the fetches of row 3 and for the signature window of row 4.
    queue_frame(11, SCENE_NATURAL);
    wait_rows(9);
    sink_low_left = 2000;
    progress("out_ready low from the start of row 4");
    drain();
    progress("random out_ready, input six rows ahead");

    // raw frames through the bypass skid
    cfg_write(ADDR_CTRL, 32'h1);
    sink_ready_percent = (seed % 2) ? 40 : 60;
    source_gap_percent = 0;
    queue_frame(1, SCENE_NATURAL);
    sink_low_every = 2000;
    sink_low_cycles = 700;
    queue_frame(1, SCENE_NATURAL);
    drain();
    progress("raw frames under back-pressure");
  endtask

  // Mode changes both ways at and inside frames
  task automatic test_bypass();
    start_up();
    set_rows(2);
    sink_ready_percent = 70;
    queue_frame(2, SCENE_RANDOM);
    drain();
    progress("raw frames after reset");

    power_up();
    queue_frame(2, SCENE_NATURAL);

    // bypass written inside a denoised frame: the next frame is raw and waits for the tiles
    wait_rows(1);
    cfg_write(ADDR_CTRL, 32'h1);
    queue_frame(2, SCENE_NATURAL);
    queue_frame(2, SCENE_NATURAL);
    wait_status(ST_TILES_ON, 1'b0);
    drain();
    progress("denoised to raw inside a frame");

    // denoising requested inside a raw frame
    queue_frame(2, SCENE_NATURAL);
    wait_rows(1);
    power_up_watched();
    queue_frame(2, SCENE_NATURAL);
    drain();
    progress("raw to denoised inside a frame");

    // both ways at frame boundaries
    power_down();
    queue_frame(1, SCENE_NATURAL);
    wait_source_empty();
    power_up();
    progress("both ways at frame boundaries");

    // BYPASS written back before the frame ends: no power cycle
    queue_frame(2, SCENE_NATURAL);
    wait_rows(1);
    begin
      tb_frame frame = scoreboard.last_frame();
      int falls = pwr_req_falls;
      cfg_write(ADDR_CTRL, 32'h1);
      cfg_write(ADDR_CTRL, 32'h0);
      if (frame.ended) fail("frame ended before BYPASS was written back");
      scoreboard.next_mode = MODE_DENOISE;
      queue_frame(2, SCENE_NATURAL);
      drain();
      if (pwr_req_falls != falls) fail("power cycle after BYPASS was written back inside a frame");
    end
    progress("BYPASS written back inside a frame");
  endtask

  // Power handshake with a slow, missing and early-dropped acknowledge
  task automatic test_power();
    bit [31:0] data;
    start_up();
    set_rows(2);
    set_shift(3);

    // slow acknowledge while raw frames stream
    board_on_ns = 2000.0;
    for (int f = 0; f < 2; f++) queue_frame(2, SCENE_NATURAL);
    power_up_watched(800);
    queue_frame(2, SCENE_NATURAL);
    drain();
    progress("slow pwr_ack");

    // power-down whose acknowledge outlasts PWR_TIMEOUT: the wait goes on
    cfg_write(ADDR_PWR_TIMEOUT, 40);
    board_off_ns = 1500.0;
    cfg_write(ADDR_CTRL, 32'h1);
    wait_status(ST_PWR_TIMEOUT, 1'b1);
    if (pwr_req !== 1'b0) fail("pwr_req high after a power-down timeout");

    // The board drops pwr_ack about 1 us after the timeout, so the sequencer is still busy.
    expect_read(ADDR_STATUS, 32'h1 << ST_PWR_BUSY, 32'h1 << ST_PWR_BUSY);
    wait_status(ST_RAIL_ON, 1'b0);
    wait_status(ST_PWR_BUSY, 1'b0);
    cfg_write(ADDR_STATUS, 32'h1 << ST_PWR_TIMEOUT);
    expect_read(ADDR_STATUS, 32'h0, 32'h1 << ST_PWR_TIMEOUT);
    progress("power-down timeout");

    // missing acknowledge: the request is withdrawn and BYPASS returns to 1
    board_off_ns = 200.0;
    board_never = 1;
    queue_frame(2, SCENE_NATURAL);
    power_watch = 1;
    cfg_write(ADDR_CTRL, 32'h0);
    wait_status(ST_PWR_TIMEOUT, 1'b1);
    power_watch = 0;
    scoreboard.next_mode = MODE_RAW;
    if (pwr_req !== 1'b0) fail("pwr_req still high after a power-up timeout");
    expect_read(ADDR_CTRL, 32'h1);
    queue_frame(2, SCENE_NATURAL);
    drain();
    board_never = 0;
    cfg_write(ADDR_STATUS, 32'h1 << ST_PWR_TIMEOUT);
    cfg_write(ADDR_PWR_TIMEOUT, 1000);
    progress("power-up timeout");

    // power-up reversed before the acknowledge
    board_on_ns = 2000.0;
    power_watch = 1;
    cfg_write(ADDR_CTRL, 32'h0);
    #(500.0);
    cfg_write(ADDR_CTRL, 32'h1);
    power_watch = 0;
    scoreboard.next_mode = MODE_RAW;
    queue_frame(2, SCENE_NATURAL);
    wait_rail("pwr_ack", 1'b1);
    wait_rail("pwr_req", 1'b0);
    wait_status(ST_RAIL_ON, 1'b0);
    wait_status(ST_PWR_BUSY, 1'b0);
    wait_status(ST_TILES_ON, 1'b0);
    drain();
    progress("power-up reversed midway");

    // power-down reversed before the acknowledge
    board_on_ns = 200.0;
    power_up();
    board_off_ns = 2000.0;
    cfg_write(ADDR_CTRL, 32'h1);
    wait_rail("pwr_req", 1'b0);
    #(300.0);
    power_watch = 1;
    cfg_write(ADDR_CTRL, 32'h0);
    queue_frame(2, SCENE_NATURAL);
    wait_rail("pwr_req", 1'b0);
    wait_rail("pwr_ack", 1'b0);
    wait_rail("pwr_req", 1'b1);
    wait_status(ST_TILES_ON, 1'b1);
    power_watch = 0;
    scoreboard.next_mode = MODE_DENOISE;
    queue_frame(2, SCENE_NATURAL);
    drain();
    progress("power-down reversed midway");

    // acknowledge dropped early by the board, then restored
    board_off_ns = 200.0;
    power_down();
    board_drop_ns = 800.0;
    power_up_watched();
    scoreboard.next_mode = MODE_EITHER;
    queue_frame(2, SCENE_NATURAL);
    while (board_fault !== 1'b1) @(posedge cfg_clk);
    wait_status(ST_RAIL_ON, 1'b0);
    #(1000.0);
    board_fault = 0;
    wait_rail("pwr_ack", 1'b1);
    drain();
    power_down();
    power_up();
    progress("early-dropped pwr_ack");

    // denoising resumes on the next frame's first rows
    queue_frame(1, SCENE_NATURAL);
    queue_frame(2, SCENE_NATURAL);
    drain();
    read_status(data);
    progress($sformatf("resumed, STATUS %08h", data));
  endtask

  // Each reset alone and all together, at the minimum length
  task automatic test_resets();
    bit [31:0] data;
    real release_time;
    real ack_time;

    // all together from the random start, with an access at the first edge after
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_isp_n = 0;
    queue_frame(1, SCENE_NATURAL);
    #(RESET_NS);
    rst_isp_n = 1;
    rst_cfg_n = 1;
    rst_core_n = 1;
    started = 1;
    expect_read(ADDR_ID, 32'h4E4C4D01);
    reset_done = 1;
    wait_source_empty();
    set_rows(2);
    power_up();
    queue_frame(2, SCENE_NATURAL);
    drain();
    progress("all resets at start");

    // core reset alone in mid-traffic
    queue_frame(2, SCENE_NATURAL);
    wait_rows(1);
    queue_frame(2, SCENE_NATURAL);
    #(0.37);
    core_reset_pulse();
    wait_status(ST_TILES_ON, 1'b1);
    scoreboard.next_mode = MODE_DENOISE;
    drain();
    progress("core reset in mid-traffic");

    // core reset in each cfg cycle of a write to a core register
    for (int k = 0; k < 3; k++) begin
      int rows = 1 + k % 2;
      bit reset_first = 0;
      fork
        begin
          cfg_write(ADDR_FRAME_ROWS, rows, 0);
          ack_time = $realtime;
        end
        begin
          repeat (k) @(posedge cfg_clk);
          #(1.3);
          reset_first = 1;
          core_reset_pulse();
          release_time = $realtime;
        end
      join
      if (k <= 1 && reset_first && ack_time < release_time) begin
        fail($sformatf("FRAME_ROWS write acknowledged during rst_core_n (reset in cycle %0d)", k));
      end
      expect_read(ADDR_FRAME_ROWS, rows);
      wait_status(ST_TILES_ON, 1'b1);
      scoreboard.next_mode = MODE_DENOISE;
      queue_frame(rows, SCENE_NATURAL);
      drain();
    end
    progress("core reset during a write to FRAME_ROWS");

    // cfg reset during a write that waits for the core: the access is abandoned
    begin
      int abandoned = cfg_abandoned;
      #(0.13);
      rst_core_n = 0;
      scoreboard.core_reset();
      fork
        cfg_write(ADDR_FRAME_ROWS, 2, 0);
        begin
          repeat (3) @(posedge cfg_clk);
          cfg_reset_pulse();
        end
      join
      if (cfg_abandoned == abandoned) fail("rst_cfg_n did not abandon the access");
      repeat (10) begin
        @(posedge cfg_clk);
        if (cfg_ack) fail("cfg_ack after an abandoned access");
      end
      rst_core_n = 1;
      expect_read(ADDR_FRAME_ROWS, 240);
    end
    progress("cfg reset during an access");

    // cfg reset alone while denoising; pwr_ack is still high when it ends
    power_up();
    board_off_ns = 400.0;
    set_rows(2);
    queue_frame(2, SCENE_NATURAL);
    queue_frame(2, SCENE_NATURAL);
    wait_rows(1);
    cfg_reset_begin();
    #(RESET_NS);
    rst_cfg_n = 1;

    // The register port leaves reset two edges after rst_cfg_n rises, so a read raised after the first edge
    // sees its acknowledge on the third edge.
    expect_read(ADDR_ID, 32'h4E4C4D01);
    if (last_ack_edges != 3) fail($sformatf("first read after rst_cfg_n acknowledged after %0d edges", last_ack_edges));
    if (pwr_ack !== 1'b1) fail("board acknowledge fell before the test could see the wait");
    expect_read(ADDR_CTRL, 32'h1);
    expect_read(ADDR_FRAME_ROWS, 240);
    expect_read(ADDR_FILTER_SHIFT, 2);
    expect_read(ADDR_PWR_TIMEOUT, 1000);
    scoreboard.abort_end();
    source_queue.delete();
    set_rows(2);
    power_up();
    queue_frame(2, SCENE_NATURAL);
    drain();
    progress("cfg reset while denoising");

    // cfg reset with the rail already off at its end
    board_off_ns = 10.0;
    queue_frame(2, SCENE_NATURAL);
    wait_rows(1);
    cfg_reset_pulse();
    expect_read(ADDR_ID, 32'h4E4C4D01);
    source_queue.delete();
    set_rows(2);
    power_up();
    queue_frame(2, SCENE_NATURAL);
    drain();
    progress("cfg reset with the rail off at its end");

    // all together in mid-traffic
    board_off_ns = 200.0;
    queue_frame(2, SCENE_NATURAL);
    queue_frame(2, SCENE_NATURAL);
    wait_rows(2);
    cfg_reset_begin();
    rst_isp_n = 0;
    rst_core_n = 0;
    scoreboard.core_reset();
    #(RESET_NS);
    rst_isp_n = 1;
    rst_cfg_n = 1;
    rst_core_n = 1;
    expect_read(ADDR_ID, 32'h4E4C4D01);
    scoreboard.abort_end();
    wait_source_empty();
    set_rows(2);
    power_up();
    queue_frame(2, SCENE_NATURAL);
    drain();
    read_status(data);
    progress($sformatf("all resets in mid-traffic, STATUS %08h", data));
  endtask

  // Every register, W1C and unlisted addresses
  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] written;
    start_up();

    // reset values, and read acknowledge on the second edge
    expect_read(ADDR_ID, 32'h4E4C4D01);
    if (last_ack_edges != 2) fail($sformatf("read acknowledged after %0d edges", last_ack_edges));
    expect_read(ADDR_CTRL, 32'h1);
    expect_read(ADDR_FRAME_ROWS, 240);
    expect_read(ADDR_FILTER_SHIFT, 2);
    expect_read(ADDR_PWR_TIMEOUT, 1000);
    expect_read(ADDR_STATUS, 32'h0, 32'h0000_300f);
    expect_read(ADDR_BIST_FAIL0, 32'h0);
    expect_read(ADDR_BIST_FAIL1, 32'h0);
    progress("reset values");

    // writable bits
    cfg_write(ADDR_CTRL, 32'hffff_feff);
    expect_read(ADDR_CTRL, 32'h1);
    cfg_write(ADDR_FRAME_ROWS, 32'hffff_ff07);
    expect_read(ADDR_FRAME_ROWS, 32'h07);
    cfg_write(ADDR_FILTER_SHIFT, 32'hffff_fffd);
    expect_read(ADDR_FILTER_SHIFT, 32'h5);
    cfg_write(ADDR_PWR_TIMEOUT, 32'hffff_1234);
    if (last_ack_edges != 2) fail($sformatf("PWR_TIMEOUT write acknowledged after %0d edges", last_ack_edges));
    expect_read(ADDR_PWR_TIMEOUT, 32'h1234);
    cfg_write(ADDR_ID, 32'h0);
    if (last_ack_edges != 2) fail($sformatf("ID write acknowledged after %0d edges", last_ack_edges));
    expect_read(ADDR_ID, 32'h4E4C4D01);
    cfg_write(ADDR_STATUS, 32'h0);
    if (last_ack_edges != 2) fail($sformatf("STATUS write acknowledged after %0d edges", last_ack_edges));
    cfg_write(ADDR_BIST_FAIL0, 32'hffff_ffff);
    cfg_write(ADDR_BIST_FAIL1, 32'hffff_ffff);
    expect_read(ADDR_BIST_FAIL0, 32'h0);
    expect_read(ADDR_BIST_FAIL1, 32'h0);
    cfg_write(ADDR_PWR_TIMEOUT, 1000);
    progress("register bits");

    // unlisted addresses
    for (int addr = 8; addr < 256; addr++) begin
      written = $urandom();
      cfg_write(8'(addr), written);
      if (last_ack_edges != 2) fail($sformatf("write to address %0d acknowledged after %0d edges", addr,
                                               last_ack_edges));
      cfg_read(8'(addr), data);
      if (last_ack_edges != 2) fail($sformatf("read of address %0d acknowledged after %0d edges", addr,
                                               last_ack_edges));
      if (data != 0) fail($sformatf("unlisted address %0d reads %08h", addr, data));
    end
    expect_read(ADDR_CTRL, 32'h1);
    expect_read(ADDR_FRAME_ROWS, 32'h07);
    expect_read(ADDR_FILTER_SHIFT, 32'h5);
    progress("unlisted addresses");

    // DISCARD: a write of 0 keeps it, a write of 1 clears it, a set during the clear wins
    set_rows(2);
    queue_histogram(random_hist(4), 1'b0);
    wait_source_empty();
    repeat (10) @(posedge cfg_clk);
    cfg_write(ADDR_STATUS, 32'hffff_fffe);
    expect_read(ADDR_STATUS, 32'h1, 32'h1);
    cfg_write(ADDR_STATUS, 32'h1);
    expect_read(ADDR_STATUS, 32'h0, 32'h1);
    for (int i = 0; i < 200; i++) queue_histogram(random_hist(4), 1'b0);
    repeat (100) @(posedge clk_core);
    cfg_write(ADDR_STATUS, 32'h1);
    expect_read(ADDR_STATUS, 32'h1, 32'h1);
    wait_source_empty();
    repeat (10) @(posedge cfg_clk);
    cfg_write(ADDR_STATUS, 32'h1);
    expect_read(ADDR_STATUS, 32'h0, 32'h1);
    progress("DISCARD");

    // RAW_NOW and CORE_WAIT
    queue_frame(2, SCENE_NATURAL);
    drain();
    expect_read(ADDR_STATUS, 32'h1 << ST_RAW_NOW, 32'h1 << ST_RAW_NOW);
    power_up();
    queue_frame(2, SCENE_NATURAL);
    drain();
    expect_read(ADDR_STATUS, 32'h0, 32'h1 << ST_RAW_NOW);
    rst_core_n = 0;
    scoreboard.core_reset();
    repeat (6) @(posedge cfg_clk);
    expect_read(ADDR_STATUS, 32'h1 << ST_CORE_WAIT, 32'h1 << ST_CORE_WAIT);
    rst_core_n = 1;
    wait_status(ST_CORE_WAIT, 1'b0);
    wait_status(ST_TILES_ON, 1'b1);
    scoreboard.next_mode = MODE_DENOISE;
    progress("RAW_NOW and CORE_WAIT");

    // BIST_REFUSED and PWR_TIMEOUT
    power_down();
    cfg_write(ADDR_CTRL, 32'h101);
    expect_read(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED, 32'h1 << ST_BIST_REFUSED);
    cfg_write(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED);
    expect_read(ADDR_STATUS, 32'h0, 32'h1 << ST_BIST_REFUSED);
    cfg_write(ADDR_PWR_TIMEOUT, 20);
    board_never = 1;
    cfg_write(ADDR_CTRL, 32'h0);
    wait_status(ST_PWR_TIMEOUT, 1'b1);
    expect_read(ADDR_CTRL, 32'h1);
    scoreboard.next_mode = MODE_RAW;
    cfg_write(ADDR_STATUS, 32'h0);
    expect_read(ADDR_STATUS, 32'h1 << ST_PWR_TIMEOUT, 32'h1 << ST_PWR_TIMEOUT);
    cfg_write(ADDR_STATUS, 32'h1 << ST_PWR_TIMEOUT);
    expect_read(ADDR_STATUS, 32'h0, 32'h1 << ST_PWR_TIMEOUT);
    board_never = 0;
    progress("BIST_REFUSED and PWR_TIMEOUT");
  endtask

  // March test of every SRAM
  task automatic test_bist();
    bit [31:0] data;
    real first_start;
    real first_length;
    real ack_time;
    real release_time;
    start_up();
    set_rows(3);

    // refused while the tiles are off
    cfg_write(ADDR_CTRL, 32'h101);
    read_status(data);
    if (!data[ST_BIST_REFUSED] || data[ST_BIST_BUSY] || data[ST_BIST_DONE]) begin
      fail($sformatf("BIST start with tiles off: STATUS %08h", data));
    end
    expect_read(ADDR_CTRL, 32'h1);
    cfg_write(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED);
    progress("BIST refused");

    power_up();
    queue_frame(3, SCENE_NATURAL);
    drain();

    // a full run
    first_start = $realtime;
    scoreboard.abort_begin();
    cfg_write(ADDR_CTRL, 32'h100);
    expect_read(ADDR_CTRL, 32'h0);
    wait_status(ST_BIST_BUSY, 1'b1, 20);
    wait_status(ST_BIST_DONE, 1'b1, 2000);
    first_length = $realtime - first_start;
    scoreboard.abort_end();
    read_status(data);
    if (data[ST_BIST_BUSY] || data[ST_BIST_REFUSED]) fail($sformatf("STATUS %08h after BIST", data));
    expect_read(ADDR_BIST_FAIL0, 32'h0);
    expect_read(ADDR_BIST_FAIL1, 32'h0);
    progress($sformatf("BIST passed in %0.0f ns", first_length));

    // a second start clears DONE, and a start while busy is ignored
    first_start = $realtime;
    scoreboard.abort_begin();
    cfg_write(ADDR_CTRL, 32'h100);
    read_status(data);
    if (data[ST_BIST_DONE]) fail("BIST_DONE still set after a new start");
    cfg_write(ADDR_CTRL, 32'h100);
    wait_status(ST_BIST_DONE, 1'b1, 2000);
    if ($realtime - first_start > first_length * 1.5 + 500.0) fail("BIST start while busy restarted the run");
    scoreboard.abort_end();
    expect_read(ADDR_BIST_FAIL0, 32'h0);
    expect_read(ADDR_BIST_FAIL1, 32'h0);
    progress("BIST restarted while busy");

    // a stuck read bit in every SRAM
    nlm_sram_fault_pkg::read_bit0_stuck = 1'b1;
    scoreboard.abort_begin();
    cfg_write(ADDR_CTRL, 32'h100);
    wait_status(ST_BIST_BUSY, 1'b1, 20);
    wait_status(ST_BIST_DONE, 1'b1, 2000);
    scoreboard.abort_end();
    nlm_sram_fault_pkg::read_bit0_stuck = 1'b0;
    expect_read(ADDR_BIST_FAIL0, 32'hffff_ffff);
    expect_read(ADDR_BIST_FAIL1, 32'h0000_ffff);
    progress("BIST found the stuck bit in all 48 SRAMs");

    // a clean run clears the fail bits
    scoreboard.abort_begin();
    cfg_write(ADDR_CTRL, 32'h100);
    wait_status(ST_BIST_BUSY, 1'b1, 20);
    wait_status(ST_BIST_DONE, 1'b1, 2000);
    scoreboard.abort_end();
    expect_read(ADDR_BIST_FAIL0, 32'h0);
    expect_read(ADDR_BIST_FAIL1, 32'h0);
    progress("BIST passed again without the fault");

    // core reset in the first cfg cycles of a BIST start
    // A start that the core takes after the reset must show in STATUS, because the start stays in the
    // word until a transfer that holds it finishes.
    for (int k = 0; k < 5; k++) begin
      scoreboard.abort_begin();
      fork
        begin
          cfg_write(ADDR_CTRL, 32'h100, 0);
          ack_time = $realtime;
        end
        begin
          repeat (k) @(posedge cfg_clk);
          #(1.3);
          core_reset_pulse();
          release_time = $realtime;
        end
      join
      data = 0;
      if (ack_time > release_time) begin
        for (int i = 0; i < 100 && !data[ST_BIST_BUSY] && !data[ST_BIST_DONE] && !data[ST_BIST_REFUSED]; i++) begin
          read_status(data);
        end
        if (!data[ST_BIST_BUSY] && !data[ST_BIST_DONE] && !data[ST_BIST_REFUSED]) begin
          fail($sformatf("BIST start lost to rst_core_n in cycle %0d: STATUS %08h", k, data));
        end
        if (data[ST_BIST_REFUSED] && data[ST_BIST_DONE]) begin
          fail($sformatf("BIST_DONE survived rst_core_n in cycle %0d: STATUS %08h", k, data));
        end
        if (data[ST_BIST_REFUSED]) cfg_write(ADDR_STATUS, 32'h1 << ST_BIST_REFUSED);
      end
      wait_status(ST_TILES_ON, 1'b1);
      wait_status(ST_BIST_BUSY, 1'b0, 2000);
      scoreboard.abort_end();
      scoreboard.next_mode = MODE_DENOISE;
      progress($sformatf("BIST start with rst_core_n in cycle %0d, STATUS %08h", k, data));
    end

    // denoising after BIST
    queue_frame(3, SCENE_NATURAL);
    drain();

    // BIST in mid-output: histograms being sent are completed with zeros
    sink_ready_percent = 30;
    queue_frame(3, SCENE_NATURAL);
    queue_frame(3, SCENE_NATURAL);
    wait_rows(3);
    repeat (300) @(posedge clk_core);
    scoreboard.abort_begin();
    cfg_write(ADDR_CTRL, 32'h100);
    wait_status(ST_BIST_DONE, 1'b1, 2000);
    scoreboard.abort_end();
    drain();
    read_status(data);
    if (scoreboard.zero_completions > 0 && !data[ST_OUT_ABORT]) fail("zero-completed histogram without STATUS.OUT_ABORT");
    sink_ready_percent = 100;
    queue_frame(3, SCENE_NATURAL);
    drain();
    progress($sformatf("BIST in mid-output, %0d zero-completed, STATUS %08h", scoreboard.zero_completions, data));
  endtask

  // Pass-through in every mode and around every reset
  task automatic test_passthrough();
    start_up();
    set_rows(4);

    // bypass mode, with short pass-through resets
    queue_frame(4, SCENE_NATURAL);
    for (int i = 0; i < 4; i++) begin
      #(100.0 + 3.3 * i);
      rst_isp_n = 0;
      #(ISP_RESET_NS + 2.1 * i);
      rst_isp_n = 1;
    end
    drain();
    progress("bypass with rst_isp_n pulses");

    // func mode with core and cfg resets
    power_up();
    queue_frame(4, SCENE_NATURAL);
    wait_rows(2);
    core_reset_pulse();
    wait_status(ST_TILES_ON, 1'b1);
    scoreboard.next_mode = MODE_DENOISE;
    source_queue.delete();
    queue_frame(4, SCENE_NATURAL);
    wait_rows(2);
    cfg_reset_pulse();
    source_queue.delete();
    set_rows(4);
    queue_frame(4, SCENE_NATURAL);
    drain();
    progress("core and cfg resets");

    // capture mode, where the rail request is forced on and rst_cfg_n resets the register port directly
    wait_rail("pwr_ack", 1'b0);
    cfg_write(ADDR_PWR_TIMEOUT, 32'h1234);
    test_mode = 1;
    repeat (100) @(posedge clk_isp);
    cfg_reset_pulse();
    repeat (100) @(posedge clk_isp);
    if (pwr_req !== 1'b1) fail("pwr_req low in test_mode");
    test_mode = 0;
    repeat (200) @(posedge clk_isp);
    expect_read(ADDR_PWR_TIMEOUT, 1000);
    progress("capture mode");
  endtask

  real watchdog_ns;
  int test_id = -1;
  bit test_done = 0;

  // Each test is a process of its own, which keeps the compiled bench small
  initial begin wait (test_id == 0); test_workload(); test_done = 1; end
  initial begin wait (test_id == 1); test_frames(); test_done = 1; end
  initial begin wait (test_id == 2); test_edges(); test_done = 1; end
  initial begin wait (test_id == 3); test_framing(); test_done = 1; end
  initial begin wait (test_id == 4); test_backpressure(); test_done = 1; end
  initial begin wait (test_id == 5); test_bypass(); test_done = 1; end
  initial begin wait (test_id == 6); test_power(); test_done = 1; end
  initial begin wait (test_id == 7); test_resets(); test_done = 1; end
  initial begin wait (test_id == 8); test_registers(); test_done = 1; end
  initial begin wait (test_id == 9); test_bist(); test_done = 1; end
  initial begin wait (test_id == 10); test_passthrough(); test_done = 1; end

  initial begin
    scoreboard = new();
    started = 0;
    reset_done = 0;
    bench_errors = 0;
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_isp_n = 1;
    hist_data = '0;
    hist_valid = 0;
    hist_sof = 0;
    out_ready = 0;
    pt_in_data = '0;
    pt_in_valid = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    pwr_ack = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    core_cycle = 0;
    isp_edge = 0;
    isp_reset_first = 0;
    isp_reset_release = 0;
    isp_in_reset = 1;
    pt_toggle = 0;
    power_watch = 0;
    pt_checked = 0;
    pt_errors = 0;
    source_gap_percent = 0;
    core_write_in_flight = 0;
    accepted_beats = 0;
    sink_ready_percent = 100;
    sink_low_cycles = 0;
    sink_low_every = 0;
    sink_low_left = 0;
    out_count = 0;
    cut_histograms = 0;
    held_pending = 0;
    core_reset_edges = 0;
    cfg_reset_edges = 0;
    test_mode_edges = 0;
    board_on_ns = 200.0;
    board_off_ns = 200.0;
    board_never = 0;
    board_drop_ns = 0;
    board_fault = 0;
    board_last_req = 0;
    board_req_time = 0;
    board_ack_time = 0;
    shadow_ctrl = 32'h1;
    last_ack_edges = 0;
    cfg_abandoned = 0;
    bright_row = 0;
    bright_col = 0;
    bright_row2 = -1;
    bright_col2 = -1;
    flat_hist = '0;

    // Start the resets with an edge, so that a random start state sees them
    #(0.2);
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_isp_n = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("[%0t] %s: seed %0d, clk_core period %0.3f ns", $time, test_name, seed, core_period);

    watchdog_ns = 400000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, watchdog_ns));
        finish_run(0);
      end
    join_none

    case (test_name)
      "workload": test_id = 0;
      "frames": test_id = 1;
      "edges": test_id = 2;
      "framing": test_id = 3;
      "backpressure": test_id = 4;
      "bypass": test_id = 5;
      "power": test_id = 6;
      "resets": test_id = 7;
      "registers": test_id = 8;
      "bist": test_id = 9;
      "passthrough": test_id = 10;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1;
      end
    endcase
    wait (test_done);
    finish_run();
  end

endmodule
