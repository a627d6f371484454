`timescale 1ns/1ps
// Workload timeline probe
module nlm_power_window_probe (
  input logic       clk_core,
  input logic       hist_valid,
  input logic       hist_ready,
  input logic       hist_sof,
  input logic       out_valid,
  input logic       out_ready,
  input logic [7:0] out_row,
  input logic [8:0] out_col,
  input logic       out_frame,
  input logic       out_raw
);
  localparam int BEATS_PER_ROW = 320 * 4;
  real in_first[4][16], in_last[4][16];
  real out_first[4][16], out_last[4][16], t0_first[4][16], t0_last[4][16];
  int in_frame = -1, in_beat = 0, out_index = -1;
  logic out_parity;

  initial begin
    foreach (in_first[f, r]) begin
      in_first[f][r] = -1; in_last[f][r] = -1; out_first[f][r] = -1; out_last[f][r] = -1;
      t0_first[f][r] = -1; t0_last[f][r] = -1;
    end
  end

  always @(posedge clk_core) begin
    if (hist_valid && hist_ready) begin
      if (hist_sof) begin
        in_frame++;
        in_beat = 0;
      end
      if (in_frame >= 0 && in_frame < 4 && in_beat / BEATS_PER_ROW < 16) begin
        if (in_first[in_frame][in_beat / BEATS_PER_ROW] < 0) in_first[in_frame][in_beat / BEATS_PER_ROW] = $realtime;
        in_last[in_frame][in_beat / BEATS_PER_ROW] = $realtime;
      end
      in_beat++;
    end
    if (out_valid && out_ready && !out_raw) begin
      if (out_index < 0 || out_frame != out_parity) begin
        out_index++;
        out_parity = out_frame;
      end
      if (out_index < 4 && out_row < 16) begin
        if (out_first[out_index][out_row] < 0) out_first[out_index][out_row] = $realtime;
        out_last[out_index][out_row] = $realtime;
        if (out_col < 40) begin
          if (t0_first[out_index][out_row] < 0) t0_first[out_index][out_row] = $realtime;
          t0_last[out_index][out_row] = $realtime;
        end
      end
    end
  end

  final begin
    for (int f = 0; f < 4; f++)
      for (int r = 0; r < 16; r++) begin
        if (in_first[f][r] >= 0)
          $display("PROBE in frame %0d row %0d first %0.1f last %0.1f", f, r, in_first[f][r], in_last[f][r]);
        if (out_first[f][r] >= 0)
          $display("PROBE out frame %0d row %0d first %0.1f last %0.1f tile0 %0.1f %0.1f", f, r, out_first[f][r],
                   out_last[f][r], t0_first[f][r], t0_last[f][r]);
      end
  end
endmodule

bind nlm_top nlm_power_window_probe u_power_window_probe (.*);
