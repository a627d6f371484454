`timescale 1ns / 1ps
// Tile unit bench
module nlm_tile_tb;

  parameter int NUM_DIST_UNITS = 4;

  localparam int MAX_ROWS = 10;
  localparam int COLUMNS = 48;
  localparam int TIMEOUT = 400000;
  localparam int TABLE [16] = '{255, 208, 170, 139, 113, 92, 75, 61, 50, 41, 33, 27, 22, 18, 15, 12};

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic [23:0] in_sig;
  logic        in_sof;
  logic        in_row_done;
  logic        in_frame_done;
  logic [2:0]  in_filter_shift;
  logic        in_frame;
  logic        in_west_edge;
  logic        in_east_edge;
  logic        in_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic [7:0]  res_row;
  logic [5:0]  res_col;
  logic        res_frame;
  logic        res_ready;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [5:0]  bist_fail;
  logic [7:0]  scan_out;

  always #0.5 clk = ~clk;

  nlm_tile #(
    .NUM_DIST_UNITS(NUM_DIST_UNITS)
  ) dut (
    .clk_core       (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_last        (in_last),
    .in_sig         (in_sig),
    .in_sof         (in_sof),
    .in_row_done    (in_row_done),
    .in_frame_done  (in_frame_done),
    .in_filter_shift(in_filter_shift),
    .in_frame       (in_frame),
    .in_west_edge   (in_west_edge),
    .in_east_edge   (in_east_edge),
    .in_ready       (in_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_row        (res_row),
    .res_col        (res_col),
    .res_frame      (res_frame),
    .res_ready      (res_ready),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // bench state
  int          errors = 0;
  longint      cycle = 0;
  int          rank [7][7];
  logic [7:0]  hist [MAX_ROWS + 1][COLUMNS][32];
  logic [23:0] sig  [MAX_ROWS + 1][COLUMNS];
  logic [1:0]  ready_view;
  int          ready_mode = 0;
  bit          break_model = 0;

  typedef struct {
    int         row;
    int         column;
    bit         parity;
    logic [7:0] bin_values [32];
  } result_t;

  result_t     expected [$];
  int          received = 0;
  int          checked_frames = 0;

  // result arrival times, for the throughput figures
  longint      arrival [MAX_ROWS][40];
  bit          measuring = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ready_view <= {ready_view[0], in_ready};
  end

  // tie ranks
  initial begin
    int order [49];
    int count;
    count = 0;
    for (int i = 0; i < 49; i++) begin
      order[i] = i;
    end
    for (int i = 0; i < 49; i++) begin
      for (int k = i + 1; k < 49; k++) begin
        if (rank_key(order[k]) < rank_key(order[i])) begin
          int swap;
          swap = order[i];
          order[i] = order[k];
          order[k] = swap;
        end
      end
    end
    for (int i = 0; i < 49; i++) begin
      rank[order[i] / 7][order[i] % 7] = i;
    end
  end

  function automatic int rank_key(input int index);
    int dy;
    int dx;
    dy = index / 7 - 3;
    dx = index % 7 - 3;
    return (dy * dy + dx * dx) * 100 + (dy + 3) * 10 + (dx + 3);
  endfunction

  function automatic int code_of(input int sum);
    if (sum < 4) return 0;
    if (sum < 8) return 1;
    if (sum < 16) return 2;
    if (sum < 32) return 3;
    if (sum < 64) return 4;
    if (sum < 128) return 5;
    if (sum < 256) return 6;
    return 7;
  endfunction

  function automatic logic [23:0] signature_of(input int y, input int j);
    logic [23:0] value;
    for (int g = 0; g < 8; g++) begin
      int sum;
      sum = 0;
      for (int i = 0; i < 4; i++) begin
        sum += int'(hist[y][j][4 * g + i]);
      end
      value[3 * g +: 3] = 3'(code_of(sum));
    end
    return value;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // reference: the plan's Function section over the strip
  task automatic model_frame(input int rows, input int shift, input bit parity, input bit west, input bit east);
    int low;
    int high;
    int last;
    low = west ? 4 : 0;
    high = east ? 43 : 47;
    last = rows - 1;
    for (int y = 0; y < rows; y++) begin
      for (int j = 4; j < 44; j++) begin
        int      distance [49];
        bit      valid [49];
        int      chosen [8];
        int      chosen_count;
        bit      used [49];
        longint  sums [32];
        int      weight_sum;
        result_t result;
        for (int c = 0; c < 49; c++) begin
          int dy;
          int dx;
          dy = c / 7 - 3;
          dx = c % 7 - 3;
          valid[c] = (y + dy >= 0) && (y + dy <= last) && (j + dx >= low) && (j + dx <= high);
          distance[c] = 0;
          for (int py = -1; py <= 1; py++) begin
            for (int px = -1; px <= 1; px++) begin
              logic [23:0] a;
              logic [23:0] b;
              a = sig[clamp(y + py, 0, last)][clamp(j + px, low, high)];
              b = sig[clamp(y + dy + py, 0, last)][clamp(j + dx + px, low, high)];
              for (int g = 0; g < 8; g++) begin
                int da;
                int db;
                da = int'(a[3 * g +: 3]);
                db = int'(b[3 * g +: 3]);
                distance[c] += (da > db) ? da - db : db - da;
              end
            end
          end
          used[c] = 0;
        end
        chosen_count = 0;
        for (int s = 0; s < 8; s++) begin
          int best;
          best = -1;
          for (int c = 0; c < 49; c++) begin
            if (valid[c] && !used[c]) begin
              if (best < 0 || distance[c] < distance[best] || (distance[c] == distance[best] && rank[c / 7][c % 7] < rank[best / 7][best % 7])) begin
                best = c;
              end
            end
          end
          if (best >= 0) begin
            used[best] = 1;
            chosen[chosen_count] = best;
            chosen_count++;
          end
        end
        weight_sum = 0;
        for (int b = 0; b < 32; b++) begin
          sums[b] = 0;
        end
        for (int s = 0; s < chosen_count; s++) begin
          int c;
          int w;
          int index;
          c = chosen[s];
          index = distance[c] >> shift;
          w = TABLE[(index > 15) ? 15 : index];
          weight_sum += w;
          for (int b = 0; b < 32; b++) begin
            sums[b] += longint'(w) * longint'(hist[y + c / 7 - 3][j + c % 7 - 3][b]);
          end
        end
        result.row = y;
        result.column = j - 4;
        result.parity = parity;
        for (int b = 0; b < 32; b++) begin
          longint numerator;
          numerator = break_model ? sums[b] : sums[b] + longint'(weight_sum / 2);
          result.bin_values[b] = 8'(numerator / longint'(weight_sum));
        end
        expected.push_back(result);
      end
    end
  endtask

  // stimulus patterns: flat bands, noise, single peaks and empty pixels
  task automatic fill_frame(input int rows, input int style);
    for (int y = 0; y < rows; y++) begin
      for (int j = 0; j < COLUMNS; j++) begin
        int kind;
        int level;
        int peak;
        kind = (style == 0) ? $urandom_range(0, 3) : ((j / 6 + y / 3 + style) % 4);
        level = $urandom_range(0, 255);
        peak = $urandom_range(0, 31);
        for (int b = 0; b < 32; b++) begin
          case (kind)
            0: hist[y][j][b] = 8'($urandom_range(0, 255));
            1: hist[y][j][b] = 8'(level / 4 + $urandom_range(0, 3));
            2: hist[y][j][b] = (b == peak) ? 8'(200 + $urandom_range(0, 55)) : 8'($urandom_range(0, 2));
            default: hist[y][j][b] = (style == 2) ? 8'd0 : 8'(16 + b);
          endcase
        end
      end
    end
    for (int y = 0; y < rows; y++) begin
      for (int j = 0; j < COLUMNS; j++) begin
        sig[y][j] = signature_of(y, j);
      end
    end
  endtask

  // one input cycle, driven at the falling edge to keep clear of the gated clocks
  task automatic step(input logic valid, input logic [63:0] data, input logic last, input logic [23:0] signature,
                      input logic sof, input logic row_done, input logic frame_done);
    @(negedge clk);
    in_valid      = valid;
    in_data       = data;
    in_last       = last;
    in_sig        = signature;
    in_sof        = sof;
    in_row_done   = row_done;
    in_frame_done = frame_done;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step(1'b0, 64'd0, 1'b0, 24'd0, 1'b0, 1'b0, 1'b0);
    end
  endtask

  // send one frame of complete rows, an optional partial row, then end it
  task automatic send_frame(input int rows, input int partial, input int shift, input bit parity,
                            input bit sof_alone, input int end_mode, input bit gaps);
    int  low;
    int  high;
    bit  sof_pending;
    low = in_west_edge ? 4 : 0;
    high = in_east_edge ? 43 : 47;
    in_filter_shift = 3'(shift);
    in_frame = parity;
    sof_pending = 1;
    if (sof_alone) begin
      step(1'b0, 64'd0, 1'b0, 24'd0, 1'b1, 1'b0, 1'b0);
      sof_pending = 0;
      idle($urandom_range(0, 3));
    end
    for (int y = 0; y < rows + (partial > 0 ? 1 : 0); y++) begin
      int stop;
      stop = (y == rows) ? low + partial - 1 : high;
      for (int j = low; j <= stop; j++) begin
        while (!ready_view[1]) begin
          idle(1);
        end
        for (int k = 0; k < 4; k++) begin
          bit last_marker;
          last_marker = (y < rows) && (j == stop) && (k == 3) && (end_mode == 3) && (y == rows - 1);
          step(1'b1, {hist[y][j][8 * k + 7], hist[y][j][8 * k + 6], hist[y][j][8 * k + 5], hist[y][j][8 * k + 4],
                      hist[y][j][8 * k + 3], hist[y][j][8 * k + 2], hist[y][j][8 * k + 1], hist[y][j][8 * k]},
               k == 3, (k == 3) ? sig[y][j] : 24'd0, sof_pending, last_marker, 1'b0);
          sof_pending = 0;
          if (gaps && $urandom_range(0, 7) == 0) begin
            idle(1);
          end
        end
      end
      if (y < rows && !(end_mode == 3 && y == rows - 1)) begin
        idle($urandom_range(0, 6));
        if (y == rows - 1 && end_mode == 1) begin
          step(1'b0, 64'd0, 1'b0, 24'd0, 1'b0, 1'b1, 1'b1);
        end else begin
          step(1'b0, 64'd0, 1'b0, 24'd0, 1'b0, 1'b1, 1'b0);
        end
      end
    end
    idle($urandom_range(0, 4));
    if (end_mode == 0 || end_mode == 3) begin
      step(1'b0, 64'd0, 1'b0, 24'd0, 1'b0, 1'b0, 1'b1);
    end

    // drop the last marker, which would otherwise stay high while the bench waits
    idle(1);
  endtask

  // output side
  always @(negedge clk) begin
    case (ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = ($urandom_range(0, 9) < 7);
      default: res_ready = ($urandom_range(0, 99) < 97) ? res_ready : !res_ready;
    endcase
  end

  logic [7:0] beat_bins [32];
  int         beat_count = 0;
  int         beat_row;
  int         beat_col;
  bit         beat_parity;

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      if (beat_count == 0) begin
        beat_row = int'(res_row);
        beat_col = int'(res_col);
        beat_parity = res_frame;
        if (measuring && beat_row < MAX_ROWS && beat_col < 40) begin
          arrival[beat_row][beat_col] = cycle;
        end
      end else if (int'(res_row) != beat_row || int'(res_col) != beat_col || res_frame != beat_parity) begin
        $display("ERROR: tags change inside a result at row %0d column %0d", beat_row, beat_col);
        errors++;
      end
      for (int i = 0; i < 8; i++) begin
        beat_bins[8 * beat_count + i] = res_data[8 * i +: 8];
      end
      if (res_last != (beat_count == 3)) begin
        $display("ERROR: res_last on beat %0d", beat_count);
        errors++;
      end
      beat_count = (beat_count + 1) % 4;
      if (beat_count == 0) begin
        check_result();
      end
    end
  end

  task automatic check_result();
    result_t want;
    int      wrong;
    received++;
    if (expected.size() == 0) begin
      $display("ERROR: unexpected result row %0d column %0d", beat_row, beat_col);
      errors++;
      return;
    end
    want = expected.pop_front();
    if (want.row != beat_row || want.column != beat_col || want.parity != beat_parity) begin
      if (errors < 40) $display("ERROR: got row %0d column %0d frame %0d, expected row %0d column %0d frame %0d",
               beat_row, beat_col, beat_parity, want.row, want.column, want.parity);
      errors++;
      return;
    end
    for (int b = 0; b < 32; b++) begin
      if (want.bin_values[b] != beat_bins[b]) begin
        if (errors < 20) begin
          $display("ERROR: row %0d column %0d bin %0d is %0d, expected %0d", beat_row, beat_col, b, beat_bins[b], want.bin_values[b]);
        end
        errors++;
      end
    end
  endtask

  // queue never overruns the credit
  int peak_fill = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_ingest.count > 5'd16) begin
      $display("ERROR: input buffer overrun");
      errors++;
    end
    if (rst_n && int'(dut.u_ingest.count) > peak_fill) begin
      peak_fill = int'(dut.u_ingest.count);
    end
  end

  task automatic wait_drained(input string name);
    longint start;
    start = cycle;
    while (expected.size() != 0 && cycle - start < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %s: %0d results missing", name, expected.size());
      errors++;
      expected.delete();
    end else begin
      $display("%s: drained, %0d results so far, %0d errors", name, received, errors);
    end
  endtask

  task automatic reset_tile(input bit west, input bit east);
    @(negedge clk);
    rst_n = 1'b0;
    in_west_edge = west;
    in_east_edge = east;
    idle(20);
    rst_n = 1'b1;
    idle(5);
  endtask

  task automatic report_throughput(input int rows);
    longint row_total;
    longint pixel_total;
    int     pixel_count;
    int     worst_pixel;
    row_total = arrival[rows - 1][0] - arrival[1][0];
    pixel_total = 0;
    pixel_count = 0;
    worst_pixel = 0;
    for (int y = 1; y < rows; y++) begin
      for (int x = 1; x < 40; x++) begin
        int gap;
        gap = int'(arrival[y][x] - arrival[y][x - 1]);
        pixel_total += gap;
        pixel_count++;
        if (gap > worst_pixel) begin
          worst_pixel = gap;
        end
      end
    end
    $display("throughput: %0d units, row period %0.1f cycles, %0.2f cycles a pixel in a row (worst %0d), %0.2f a pixel with reload",
             NUM_DIST_UNITS, real'(row_total) / real'(rows - 2), real'(pixel_total) / real'(pixel_count), worst_pixel,
             real'(row_total) / real'((rows - 2) * 40));
    if (real'(row_total) / real'((rows - 2) * 40) > 31.0) begin
      $display("ERROR: more than 31 cycles a pixel");
      errors++;
    end
  endtask

  task automatic run_bist(input bit inject);
    longint start;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    start = cycle;
    if (inject) begin
      repeat (300) @(posedge clk);
      dut.g_hist[2].u_bank.u_mem.mem[17] = 128'h1;
    end
    while (!bist_done && cycle - start < 10000) begin
      @(posedge clk);
    end
    if (!bist_done || bist_busy) begin
      $display("ERROR: BIST did not finish");
      errors++;
    end else if (bist_fail != (inject ? 6'b000100 : 6'b000000)) begin
      $display("ERROR: BIST fail bits %b", bist_fail);
      errors++;
    end else begin
      $display("BIST %s: done after %0d cycles, fail bits %b", inject ? "with a fault in bank 2" : "clean", cycle - start, bist_fail);
    end
    if (in_ready || res_valid) begin
      $display("ERROR: tile not idle after BIST");
      errors++;
    end
  endtask

  // one process builds, models and sends every frame
  int  request_rows;
  int  request_partial;
  int  request_shift;
  int  request_style;
  int  request_end;
  bit  request_parity;
  bit  request_sof_alone;
  bit  request_gaps;
  bit  request_busy = 0;

  initial begin
    forever begin
      wait (request_busy);
      fill_frame(request_rows + (request_partial > 0 ? 1 : 0), request_style);
      model_frame(request_rows, request_shift, request_parity, in_west_edge, in_east_edge);
      send_frame(request_rows, request_partial, request_shift, request_parity, request_sof_alone, request_end, request_gaps);
      request_busy = 0;
    end
  end

  task automatic run_frame(input int rows, input int partial, input int shift, input bit parity, input int style,
                           input bit sof_alone, input int end_mode, input bit gaps);
    request_rows = rows;
    request_partial = partial;
    request_shift = shift;
    request_parity = parity;
    request_style = style;
    request_sof_alone = sof_alone;
    request_end = end_mode;
    request_gaps = gaps;
    request_busy = 1;
    wait (!request_busy);
  endtask

  initial begin
    if ($test$plusargs("break_model")) begin
      break_model = 1;
    end
    rst_n = 1'b0;
    bist_start = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_row_done = 1'b0;
    in_frame_done = 1'b0;
    in_filter_shift = 3'd0;
    in_frame = 1'b0;
    res_ready = 1'b1;
    ready_view = 2'b00;
    $display("bench: %0d distance units", NUM_DIST_UNITS);

    // full strip, steady state with the output always ready
    reset_tile(1'b0, 1'b0);
    measuring = 1;
    run_frame(8, 0, 2, 1'b0, 0, 1'b0, 0, 1'b0);
    wait_drained("frame 1, random histograms");
    measuring = 0;
    report_throughput(8);

    // back-to-back frames, stalls on the output, partial rows and short frames
    ready_mode = 1;
    run_frame(8, 0, 0, 1'b1, 1, 1'b1, 1, 1'b1);
    run_frame(5, 13, 5, 1'b0, 3, 1'b1, 2, 1'b0);
    run_frame(1, 0, 1, 1'b1, 0, 1'b0, 3, 1'b1);
    wait_drained("frames 2 to 4, flat bands, partial row, one-row frame");
    ready_mode = 2;
    run_frame(3, 0, 7, 1'b0, 2, 1'b1, 0, 1'b1);
    run_frame(8, 0, 3, 1'b1, 0, 1'b0, 0, 1'b1);
    wait_drained("frames 5 and 6, output held off in stretches");

    // BIST, clean and with an injected fault
    run_bist(1'b0);
    reset_tile(1'b0, 1'b0);
    run_bist(1'b1);

    // west edge tile
    reset_tile(1'b1, 1'b0);
    ready_mode = 1;
    run_frame(8, 0, 2, 1'b0, 0, 1'b0, 0, 1'b1);
    run_frame(4, 20, 4, 1'b1, 1, 1'b1, 2, 1'b0);
    run_frame(2, 0, 0, 1'b0, 0, 1'b1, 0, 1'b0);
    wait_drained("west edge frames");

    // a partial row that fills the strip, then hist_sof on the next frame's first beat
    run_frame(3, 44, 6, 1'b1, 0, 1'b0, 2, 1'b0);
    run_frame(3, 0, 2, 1'b0, 0, 1'b0, 0, 1'b0);
    wait_drained("west edge, hist_sof with a beat after a full partial row");

    // east edge tile
    reset_tile(1'b0, 1'b1);
    run_frame(7, 0, 1, 1'b0, 0, 1'b0, 0, 1'b1);
    run_frame(8, 0, 3, 1'b1, 0, 1'b0, 0, 1'b0);
    wait_drained("east edge frames, the second one past the end of the rings");

    $display("input buffer: peak of %0d entries out of 16", peak_fill);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
