// Output arbiter
module nlm_top_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            halt,
  input  logic [7:0]      res_valid,
  input  logic [7:0][63:0] res_data,
  input  logic [7:0]      res_last,
  input  logic [7:0][7:0] res_row,
  input  logic [7:0][5:0] res_col,
  input  logic [7:0]      res_frame,
  output logic [7:0]      res_ready,
  input  logic            raw_valid,
  input  logic            tile_head,
  input  logic [63:0]     raw_data,
  input  logic            raw_last,
  input  logic [7:0]      raw_row,
  input  logic [8:0]      raw_col,
  input  logic            raw_frame,
  output logic            raw_ready,
  input  logic            row_sent,
  output logic            out_valid,
  output logic [63:0]     out_data,
  output logic            out_last,
  output logic            out_raw,
  output logic [7:0]      out_row,
  output logic [8:0]      out_col,
  output logic            out_frame,
  input  logic            out_ready,
  output logic            out_abort,
  output logic            drained
);

  logic        raw_mode;
  logic        raw_mode_next;
  logic        tile_active;
  logic        tile_active_next;
  logic        tile_keep;
  logic [2:0]  tile_sel;
  logic [2:0]  tile_sel_next;
  logic [7:0]  after_grant;
  logic [7:0]  eligible_after;
  logic        pick_valid;
  logic [2:0]  pick;
  logic        fill_active;
  logic        fill_next;
  logic        source_ready;
  logic        source_ready_next;
  logic [1:0]  beat_count;
  logic [1:0]  beat_count_next;
  logic        hold_raw;
  logic [7:0]  hold_row;
  logic [8:0]  hold_col;
  logic        hold_frame;
  logic [15:0] outstanding;
  logic [7:0]  waiting;
  logic [7:0]  granted;
  logic [7:0]  eligible;
  logic        tile_xfer;
  logic        hist_done;
  logic        result_sent;
  logic        raw_xfer;
  logic        fill_xfer;
  logic        in_valid;
  logic        fill_pick;
  logic        out_free;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        skid_stays_empty;

  // A beat with its tags: data, last, raw, row, column and frame
  localparam int BEAT_WIDTH = 84;

  logic [7:0][BEAT_WIDTH-1:0] tile_beat;
  logic [BEAT_WIDTH-1:0]      tile_any;
  logic [BEAT_WIDTH-1:0]      raw_beat;
  logic [BEAT_WIDTH-1:0]      fill_beat;
  logic [BEAT_WIDTH-1:0]      skid_beat;
  logic [BEAT_WIDTH-1:0]      skid_first;
  logic [BEAT_WIDTH-1:0]      next_beat;
  logic [BEAT_WIDTH-1:0]      out_beat;

  // A tile keeps res_valid high from the first beat of a result to its
  // last, so a granted tile moves a beat in every cycle of res_ready. The
  // beats are counted from the grant, which leaves the path from a tile's
  // result register to out_ with only a clamp and an AND-OR. The grant is
  // decoded from the registers at the centre that res_ready follows, so
  // that no control path returns from the ready registers at the tiles.
  assign tile_xfer = source_ready && tile_active;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      granted[t] = tile_xfer && tile_sel == 3'(t);
    end
  end

  // mask each tile's beat with its grant
  for (genvar t = 0; t < 8; t++) begin : g_tile
    assign tile_beat[t] = {BEAT_WIDTH{res_ready[t]}}
                        & {res_data[t], res_last[t], 1'b0, res_row[t], 9'(40 * t) + 9'(res_col[t]), res_frame[t]};
  end

  assign tile_any = ((tile_beat[0] | tile_beat[1]) | (tile_beat[2] | tile_beat[3]))
                  | ((tile_beat[4] | tile_beat[5]) | (tile_beat[6] | tile_beat[7]));

  // The other sources join the same AND-OR. Their selects are registers
  // and never two at once: a tile, the raw head and the fill only send
  // while the skid is empty, and the skid goes first.
  assign raw_xfer = raw_valid && raw_ready;
  assign fill_xfer = fill_active && source_ready;
  assign in_valid = tile_xfer || raw_xfer || fill_xfer;
  assign fill_pick = fill_active && !skid_valid;

  assign raw_beat = {BEAT_WIDTH{raw_ready}} & {raw_data, raw_last, 1'b1, raw_row, raw_col, raw_frame};
  assign fill_beat = {BEAT_WIDTH{fill_pick}} & {64'd0, beat_count == 2'd3, hold_raw, hold_row, hold_col, hold_frame};
  assign skid_first = {BEAT_WIDTH{skid_valid}} & skid_beat;
  assign next_beat = tile_any | ((raw_beat | fill_beat) | skid_first);

  // count the beats of the open histogram
  assign hist_done = in_valid && beat_count == 2'd3;
  assign beat_count_next = in_valid ? beat_count + 2'd1 : beat_count;

  // An abort cuts the sources at once and completes the open histogram
  // with zero beats under its own tags.
  assign fill_next = fill_active ? !(fill_xfer && beat_count == 2'd3) : (halt && beat_count_next != 2'd0);

  // Raw beats wait until every tile result of the frame before has left.
  assign drained = outstanding == 16'd0 && !tile_active && !fill_active;
  assign raw_mode_next = !halt && !fill_next && (raw_mode ? !tile_head : (raw_valid && drained));

  // A tile that waited through the last edge without a grant still holds
  // its beat in the next cycle, so it can be granted without a look at
  // res_valid in this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 8'd0;
    end else begin
      waiting <= res_valid & ~granted;
    end
  end

  assign eligible = waiting & ~granted;

  // Pick round-robin: the lowest eligible tile after the last grant, else
  // the lowest eligible tile. The tiles after the last grant are kept as a
  // mask, so the pick is two short priority searches rather than a chain.
  assign eligible_after = eligible & after_grant;

  function automatic logic [2:0] lowest(input logic [7:0] tiles);
    lowest = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (tiles[t]) begin
        lowest = 3'(t);
      end
    end
  endfunction

  assign pick_valid = eligible != 8'd0;
  assign pick = (eligible_after != 8'd0) ? lowest(eligible_after) : lowest(eligible);

  // A grant holds from its first beat to its last. While the skid holds
  // the first beat back, the grant is chosen again in every cycle.
  assign tile_keep = tile_active && beat_count_next != 2'd0 && !halt;
  assign tile_active_next = tile_keep || (!halt && !fill_next && !raw_mode_next && pick_valid);
  assign tile_sel_next = tile_keep ? tile_sel : pick;

  // out_ takes the skid first. The sources may send in the next cycle if
  // out_ takes a beat now or the skid stays empty anyway.
  assign out_free = !out_valid || out_ready;
  assign skid_valid_next = !out_free && (skid_valid || in_valid);
  assign skid_stays_empty = !out_valid || !(skid_valid || in_valid);
  assign source_ready_next = out_ready || skid_stays_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_mode <= 1'b0;
      tile_active <= 1'b0;
      tile_sel <= 3'd0;
      after_grant <= 8'd0;
      fill_active <= 1'b0;
      beat_count <= 2'd0;
      source_ready <= 1'b0;
      res_ready <= 8'd0;
      raw_ready <= 1'b0;
      out_abort <= 1'b0;
    end else begin
      raw_mode <= raw_mode_next;
      tile_active <= tile_active_next;
      tile_sel <= tile_sel_next;
      fill_active <= fill_next;
      beat_count <= beat_count_next;
      source_ready <= source_ready_next;
      raw_ready <= source_ready_next && raw_mode_next;
      out_abort <= !fill_active && fill_next;
      for (int t = 0; t < 8; t++) begin
        res_ready[t] <= source_ready_next && tile_active_next && tile_sel_next == 3'(t);
      end
      if (tile_xfer && beat_count == 2'd0) begin
        after_grant <= ~((8'd2 << tile_sel) - 8'd1);
      end
    end
  end

  // keep the tags for a fill
  always_ff @(posedge clk) begin
    if (in_valid) begin
      {hold_raw, hold_row, hold_col, hold_frame} <= next_beat[18:0];
    end
  end

  // Count results owed by the tiles. A result is taken off a cycle after
  // its last beat, which only delays the drained state.
  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      result_sent <= 1'b0;
      outstanding <= 16'd0;
    end else begin
      result_sent <= tile_xfer && hist_done && !fill_active;
      outstanding <= outstanding + (row_sent ? 16'd320 : 16'd0) - (result_sent ? 16'd1 : 16'd0);
    end
  end

  // out_ and its skid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (out_free) begin
        out_valid <= skid_valid || in_valid;
      end
    end
  end

  // While out_valid is low its fields are free, so out_ready alone decides
  // whether they load, and an empty skid follows the source in every cycle.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_beat <= next_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_beat <= next_beat;
    end
  end

  assign {out_data, out_last, out_raw, out_row, out_col, out_frame} = out_beat;

endmodule
