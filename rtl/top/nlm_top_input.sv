// Histogram input and framing
module nlm_top_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        halt,
  input  logic [63:0] hist_data,
  input  logic        hist_valid,
  input  logic        hist_sof,
  output logic        hist_ready,
  input  logic        bypass,
  input  logic        tiles_on,
  input  logic [7:0]  frame_rows,
  input  logic [2:0]  filter_shift,
  input  logic        buffer_room,
  output logic        entry_write,
  output logic        entry_drop,
  output logic        entry_commit,
  output logic        entry_beat,
  output logic        entry_first,
  output logic        entry_last,
  output logic        entry_raw,
  output logic        entry_sof,
  output logic        entry_row_done,
  output logic        entry_frame_done,
  output logic        entry_close,
  output logic [7:0]  entry_mask,
  output logic [63:0] entry_data,
  output logic [7:0]  entry_row,
  output logic [8:0]  entry_col,
  output logic        entry_frame,
  output logic [2:0]  entry_filter_shift,
  output logic [23:0] entry_sig,
  output logic        discard,
  output logic        raw_now,
  output logic        denoise_open
);

  logic        in_valid;
  logic        in_sof;
  logic [63:0] in_data;
  logic [1:0]  beat;
  logic [8:0]  col;
  logic [2:0]  strip;
  logic [5:0]  strip_col;
  logic [7:0]  row;
  logic [7:0]  last_row;
  logic        frame_open;
  logic        frame_raw;
  logic [2:0]  frame_shift;
  logic        frame_parity;
  logic [17:0] sig_low;
  logic [5:0]  codes;
  logic [1:0]  code_slot;
  logic        start;
  logic        broken;
  logic        take;
  logic        start_raw;
  logic [7:0]  start_last_row;
  logic        hist_end;
  logic        row_end;
  logic        frame_end;
  logic [7:0]  mask;

  // Four beats can still arrive after this decision: two in the pipeline
  // and two accepted at the next edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_ready <= 1'b0;
    end else begin
      hist_ready <= !halt && buffer_room;
    end
  end

  // register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= hist_valid && hist_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= hist_data;
    in_sof <= hist_sof;
  end

  // classify the beat
  assign start = in_valid && !halt && in_sof && (!frame_open || beat == 2'd0);
  assign broken = in_valid && !halt && in_sof && frame_open && beat != 2'd0;
  assign take = in_valid && !halt && !in_sof && frame_open;
  assign start_raw = bypass || !tiles_on;
  assign start_last_row = (frame_rows == 8'd0 || frame_rows > 8'd240) ? 8'd239 : frame_rows - 8'd1;
  assign hist_end = beat == 2'd3;
  assign row_end = hist_end && col == 9'd319;
  assign frame_end = row_end && row == last_row;

  // code the groups of the beat, ready with its entry
  nlm_top_signature u_signature (
    .clk  (clk),
    .beat (in_data),
    .codes(codes)
  );

  // select the tiles that need this column
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      mask[t] = (32'(strip) == t)
             || (32'(strip) == t + 1 && strip_col < 6'd4)
             || (32'(strip) == t - 1 && strip_col >= 6'd36);
    end
  end

  // keep the frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_raw <= 1'b1;
      frame_parity <= 1'b1;
      frame_shift <= 3'd0;
      last_row <= 8'd0;
      beat <= 2'd0;
      col <= 9'd0;
      strip <= 3'd0;
      strip_col <= 6'd0;
      row <= 8'd0;
    end else if (halt) begin
      frame_open <= 1'b0;
      beat <= 2'd0;
    end else if (start) begin
      frame_open <= 1'b1;
      frame_raw <= start_raw;
      frame_parity <= !frame_parity;
      frame_shift <= filter_shift;
      last_row <= start_last_row;
      beat <= 2'd1;
      col <= 9'd0;
      strip <= 3'd0;
      strip_col <= 6'd0;
      row <= 8'd0;
    end else if (broken) begin
      frame_open <= 1'b0;
      beat <= 2'd0;
    end else if (in_valid) begin
      beat <= beat + 2'd1;
      if (take && hist_end) begin
        if (row_end) begin
          col <= 9'd0;
          strip <= 3'd0;
          strip_col <= 6'd0;
          row <= row + 8'd1;
          frame_open <= !frame_end;
        end else if (strip_col == 6'd39) begin
          col <= col + 9'd1;
          strip <= strip + 3'd1;
          strip_col <= 6'd0;
        end else begin
          col <= col + 9'd1;
          strip_col <= strip_col + 6'd1;
        end
      end
    end
  end

  // Collect the codes of beats 0 to 2 as their entries pass, so the fourth
  // entry carries the whole signature.
  always_ff @(posedge clk) begin
    code_slot <= start ? 2'd0 : beat;
  end

  always_ff @(posedge clk) begin
    if (entry_beat && code_slot == 2'd0) begin
      sig_low[5:0] <= codes;
    end else if (entry_beat && code_slot == 2'd1) begin
      sig_low[11:6] <= codes;
    end else if (entry_beat && code_slot == 2'd2) begin
      sig_low[17:12] <= codes;
    end
  end

  // A broken histogram rewinds the buffer to its last whole histogram and
  // leaves a frame end marker there for the tiles. A start that cuts a
  // denoised frame short is flagged, so that the dealer can end that frame in
  // the tiles before the start entry is whole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= 1'b0;
      entry_drop <= 1'b0;
      entry_commit <= 1'b0;
      entry_beat <= 1'b0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
      entry_raw <= 1'b0;
      entry_sof <= 1'b0;
      entry_row_done <= 1'b0;
      entry_frame_done <= 1'b0;
      entry_close <= 1'b0;
      discard <= 1'b0;
    end else begin
      entry_write <= start || take || broken;
      entry_drop <= broken;
      entry_commit <= broken || (take && hist_end);
      entry_beat <= start || take;
      entry_first <= start || (take && beat == 2'd0);
      entry_last <= take && hist_end;
      entry_raw <= start ? start_raw : (take && frame_raw);
      entry_sof <= start && !start_raw;
      entry_row_done <= take && row_end && !frame_raw;
      entry_frame_done <= broken || (start && start_raw) || (take && frame_end && !frame_raw);
      entry_close <= start && frame_open && !frame_raw;
      discard <= in_valid && !start && !take;
    end
  end

  // carry the beat and its tags
  always_ff @(posedge clk) begin
    entry_data <= in_data;
    entry_mask <= start ? 8'd1 : mask;
    entry_row <= start ? 8'd0 : row;
    entry_col <= start ? 9'd0 : col;
    entry_frame <= start ? !frame_parity : frame_parity;
    entry_filter_shift <= start ? filter_shift : frame_shift;
  end

  assign entry_sig = {codes, sig_low};
  assign raw_now = frame_raw;
  assign denoise_open = frame_open && !frame_raw;

endmodule
