// Stand-in tile for top benches
module nlm_tile #(
  parameter int NUM_DIST_UNITS = 4
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic [23:0] in_sig,
  input  logic        in_sof,
  input  logic        in_row_done,
  input  logic        in_frame_done,
  input  logic [2:0]  in_filter_shift,
  input  logic        in_frame,
  input  logic        in_west_edge,
  input  logic        in_east_edge,
  output logic        in_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  output logic [7:0]  res_row,
  output logic [5:0]  res_col,
  output logic        res_frame,
  input  logic        res_ready,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [5:0]  bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Results are each owned pixel's own histogram, released when its row
  // completes, so the top's dealer and arbiter can be checked end to end.
  typedef struct {
    logic [7:0]  row;
    logic [5:0]  col;
    logic        frame;
    logic [63:0] beats [4];
  } result_t;

  localparam int BUFFER_BEATS = 16;

  result_t     row_store [$];
  result_t     results [$];
  result_t     current;
  logic [63:0] beats [4];
  logic [23:0] expected_sig;
  int          beat_index;
  int          strip_col;
  int          row;
  logic        frame_parity;
  int          buffer_fill;
  int          stall;
  int          out_beat;
  int          reset_cycles;
  int          bist_count;
  bit          reset_seen = 0;

  function automatic logic [2:0] code(input logic [9:0] sum);
    if (sum >= 256) return 3'd7;
    if (sum >= 128) return 3'd6;
    if (sum >= 64) return 3'd5;
    if (sum >= 32) return 3'd4;
    if (sum >= 16) return 3'd3;
    if (sum >= 8) return 3'd2;
    if (sum >= 4) return 3'd1;
    return 3'd0;
  endfunction

  function automatic logic [23:0] signature(input logic [63:0] b [4]);
    logic [23:0] s;
    for (int g = 0; g < 8; g++) begin
      logic [9:0] sum;
      sum = 0;
      for (int i = 0; i < 4; i++) begin
        sum = sum + 10'(b[g / 2][8 * (4 * (g % 2) + i) +: 8]);
      end
      s[3 * g +: 3] = code(sum);
    end
    return s;
  endfunction

  assign scan_out = 8'd0;
  assign in_ready = buffer_fill + 12 <= BUFFER_BEATS;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      row_store.delete();
      results.delete();
      beat_index <= 0;
      strip_col <= 0;
      row <= 0;
      frame_parity <= 0;
      buffer_fill <= 0;
      stall <= 0;
      out_beat <= 0;
      res_valid <= 0;
      res_data <= 0;
      res_last <= 0;
      res_row <= 0;
      res_col <= 0;
      res_frame <= 0;
      bist_busy <= 0;
      bist_done <= 0;
      bist_fail <= 0;
      bist_count <= 0;
      reset_seen <= 1;
    end else if (reset_seen) begin
      if (reset_cycles != 0 && reset_cycles < 16) begin
        $error("tile reset held for %0d cycles", reset_cycles);
      end
      reset_cycles <= 0;

      // model the input buffer for the credit check
      if (in_valid) begin
        if (buffer_fill >= BUFFER_BEATS) begin
          $error("tile input buffer overrun");
        end
      end
      if (stall > 0) begin
        stall <= stall - 1;
        buffer_fill <= buffer_fill + (in_valid ? 1 : 0);
      end else begin
        buffer_fill <= buffer_fill + (in_valid ? 1 : 0) - (buffer_fill > 0 ? 1 : 0);
        if ($urandom_range(0, 199) == 0 && !$test$plusargs("no_stall")) begin
          stall <= $urandom_range(5, 40);
        end
      end

      // start of frame
      if (in_sof) begin
        frame_parity <= in_frame;
        row <= 0;
        strip_col <= in_west_edge ? 4 : 0;
        beat_index <= 0;
        row_store.delete();
      end

      // take a beat
      if (in_valid) begin
        automatic int sc = in_sof ? (in_west_edge ? 4 : 0) : strip_col;
        automatic int bi = in_sof ? 0 : beat_index;
        beats[bi] = in_data;
        if (in_last != (bi == 3)) begin
          $error("in_last on beat %0d", bi);
        end
        if (in_last) begin
          expected_sig = signature(beats);
          if (in_sig !== expected_sig) begin
            $error("in_sig %h, expected %h", in_sig, expected_sig);
          end
          if (sc >= 4 && sc < 44) begin
            current.row = 8'(in_sof ? 0 : row);
            current.col = 6'(sc - 4);
            current.frame = in_sof ? in_frame : frame_parity;
            current.beats = beats;
            row_store.push_back(current);
          end
          strip_col <= sc + 1;
          beat_index <= 0;
        end else begin
          beat_index <= bi + 1;
        end
      end

      // complete a row
      if (in_row_done) begin
        automatic int expected_cols = in_east_edge ? 44 : 48;
        automatic int sc = strip_col + ((in_valid && in_last) ? 1 : 0);
        if (sc != expected_cols) begin
          $error("row done after %0d columns, expected %0d", sc, expected_cols);
        end
        foreach (row_store[i]) begin
          results.push_back(row_store[i]);
        end
        row_store.delete();
        row <= row + 1;
        strip_col <= in_west_edge ? 4 : 0;
      end

      // end the frame
      if (in_frame_done) begin
        row_store.delete();
      end

      // send results
      if (!res_valid || res_ready) begin
        automatic int b = (res_valid && !res_last) ? out_beat + 1 : 0;
        if (res_valid && res_last) begin
          void'(results.pop_front());
        end
        if (results.size() > 0) begin
          res_valid <= 1;
          res_data <= results[0].beats[b];
          res_last <= b == 3;
          res_row <= results[0].row;
          res_col <= results[0].col;
          res_frame <= results[0].frame;
          out_beat <= b;
        end else begin
          res_valid <= 0;
        end
      end

      // BIST
      if (bist_start) begin
        bist_busy <= 1;
        bist_done <= 0;
        bist_count <= 300;
        results.delete();
        row_store.delete();
        res_valid <= 0;
      end else if (bist_busy) begin
        bist_count <= bist_count - 1;
        if (bist_count == 1) begin
          bist_busy <= 0;
          bist_done <= 1;
          bist_fail <= $test$plusargs("bist_fail") ? 6'b100101 : 6'b000000;
        end
      end
    end
  end

endmodule
