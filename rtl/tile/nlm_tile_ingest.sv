// Tile ingest
module nlm_tile_ingest (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         bus_valid,
  input  logic [63:0]  bus_data,
  input  logic         bus_last,
  input  logic [23:0]  bus_sig,
  input  logic         bus_sof,
  input  logic         bus_row_done,
  input  logic         bus_frame_done,
  input  logic [2:0]   bus_filter_shift,
  input  logic         bus_frame,
  input  logic         west_edge,
  output logic         in_ready,

  input  logic         hold_valid,
  input  logic [7:0]   hold_row,
  input  logic [7:0]   need_row,
  input  logic [5:0]   need_column,
  input  logic         frame_space,

  output logic         frame_start,
  output logic         frame_end_prev,
  output logic         frame_end,
  output logic [7:0]   frame_base,
  output logic [3:0]   frame_base10,
  output logic [2:0]   frame_shift,
  output logic         frame_parity,
  output logic [7:0]   frame_end_count,
  output logic [7:0]   row_count,

  output logic         hist_wr_valid,
  output logic [1:0]   hist_wr_bank,
  output logic [7:0]   hist_wr_addr,
  output logic [127:0] hist_wr_data,
  output logic         sig_wr_valid,
  output logic         sig_wr_bank,
  output logic [7:0]   sig_wr_addr,
  output logic [23:0]  sig_wr_data
);

  // in_ready falls at the edge where the count reaches READY_LIMIT + 1, which leaves
  // DEPTH - READY_LIMIT - 1 = 13 entries free. After that edge the input register still
  // holds one entry, and at most 11 more reach the pins because the top's view of
  // in_ready is two registers old. So 12 can arrive and one entry is spare.
  localparam int DEPTH = 16;
  localparam int READY_LIMIT = 2;

  // queue entries
  logic [63:0] entry_data       [DEPTH];
  logic [23:0] entry_sig        [DEPTH];
  logic [2:0]  entry_shift      [DEPTH];
  logic        entry_parity     [DEPTH];
  logic        entry_beat       [DEPTH];
  logic        entry_last       [DEPTH];
  logic        entry_sof        [DEPTH];
  logic        entry_row_done   [DEPTH];
  logic        entry_frame_done [DEPTH];

  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic [4:0] count;
  logic [4:0] count_pushed;
  logic [3:0] tail_ptr;

  // markers of the youngest entry
  logic       tail_sof;
  logic       tail_row_done;
  logic       tail_frame_done;

  // open frame and position
  logic       frame_open;
  logic [7:0] rows;
  logic [3:0] rows10;
  logic [5:0] column;
  logic [1:0] beat;
  logic [63:0] low_beat;

  logic push;
  logic merge;
  logic pop;

  logic        head_sof;
  logic        head_beat;
  logic        head_last;
  logic        head_row_done;
  logic        head_frame_done;
  logic [63:0] head_data;
  logic [23:0] head_sig;
  logic [2:0]  head_shift;
  logic        head_parity;

  logic       open_after_sof;
  logic [7:0] fetch_distance;
  logic [7:0] window_distance;
  logic       hist_allowed;
  logic       sig_allowed;
  logic       take_beat;
  logic       row_advance;
  logic       end_now;
  logic [5:0] first_column;
  logic [5:0] beat_column;
  logic [1:0] beat_index;

  logic       head_ready;
  logic       low_clk;
  logic       hist_clk;
  logic       sig_clk;

  assign tail_ptr = write_ptr - 4'd1;
  assign first_column = west_edge ? 6'd4 : 6'd0;

  // head of queue
  assign head_sof        = entry_sof[read_ptr];
  assign head_beat       = entry_beat[read_ptr];
  assign head_last       = entry_last[read_ptr];
  assign head_row_done   = entry_row_done[read_ptr];
  assign head_frame_done = entry_frame_done[read_ptr];
  assign head_data       = entry_data[read_ptr];
  assign head_sig        = entry_sig[read_ptr];
  assign head_shift      = entry_shift[read_ptr];
  assign head_parity     = entry_parity[read_ptr];

  // decide whether the head can be applied
  assign open_after_sof = head_sof | frame_open;

  // A beat that comes with hist_sof belongs to the new frame's first column. The position left by an
  // early hist_sof can be past the strip, so it must not decide whether the beat is taken.
  assign beat_column    = head_sof ? first_column : column;
  assign beat_index     = head_sof ? 2'd0 : beat;
  assign take_beat      = head_beat && open_after_sof && (beat_column < 6'd48);

  // Row m takes the histogram slot of row m - 10, which the fetch of rows up to m - 7 reads
  // (dy down to -3). So its writes wait until the oldest row not yet fully fetched is m - 6 or later.
  assign fetch_distance = rows - hold_row;
  assign hist_allowed   = !hold_valid || (fetch_distance <= 8'd6);

  // Row m also takes the signature slot of row m - 10, which only the windows of rows up to m - 6 read
  // (dy down to -4). The window has finished with every row before need_row and with the columns of
  // need_row below need_column, so column j of row m may go once m <= need_row + 5, or m = need_row + 6
  // and j < need_column. Both values are a cycle old, which only delays a write.
  assign window_distance = rows - need_row;
  assign sig_allowed     = (window_distance <= 8'd5) || ((window_distance == 8'd6) && (beat_column < need_column));

  always_comb begin
    pop = 1'b0;
    if (count != 5'd0) begin
      pop = 1'b1;
      if (head_sof && !frame_space) begin
        pop = 1'b0;
      end
      if (take_beat && !hist_allowed) begin
        pop = 1'b0;
      end
      if (take_beat && head_last && !sig_allowed) begin
        pop = 1'b0;
      end
    end
  end

  // Markers that come without a beat join the youngest entry when that entry cannot leave in this cycle and
  // has not yet taken the same marker, so they need no buffer space of their own.
  assign merge = !bus_valid
               && !bus_sof
               && (bus_row_done || bus_frame_done)
               && (count >= 5'd2)
               && !tail_sof
               && !tail_frame_done
               && !(bus_row_done && tail_row_done);
  assign push = bus_valid || ((bus_sof || bus_row_done || bus_frame_done) && !merge);

  // queue storage, one gated clock an entry, which a merge into the youngest entry also opens
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic        write_hit;
    logic        merge_hit;
    logic [63:0] data_q;
    logic [23:0] sig_q;
    logic [2:0]  shift_q;
    logic        parity_q;
    logic        beat_q;
    logic        last_q;
    logic        sof_q;
    logic        row_done_q;
    logic        frame_done_q;

    assign write_hit = push && (write_ptr == e[3:0]);
    assign merge_hit = merge && (tail_ptr == e[3:0]);

    nlm_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_hit || merge_hit),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_hit) begin
        data_q       <= bus_data;
        sig_q        <= bus_sig;
        shift_q      <= bus_filter_shift;
        parity_q     <= bus_frame;
        beat_q       <= bus_valid;
        last_q       <= bus_last;
        sof_q        <= bus_sof;
        row_done_q   <= bus_row_done;
        frame_done_q <= bus_frame_done;
      end
      if (merge_hit) begin
        row_done_q   <= row_done_q | bus_row_done;
        frame_done_q <= frame_done_q | bus_frame_done;
      end
    end

    assign entry_data[e]       = data_q;
    assign entry_sig[e]        = sig_q;
    assign entry_shift[e]      = shift_q;
    assign entry_parity[e]     = parity_q;
    assign entry_beat[e]       = beat_q;
    assign entry_last[e]       = last_q;
    assign entry_sof[e]        = sof_q;
    assign entry_row_done[e]   = row_done_q;
    assign entry_frame_done[e] = frame_done_q;
  end

  // Keep the youngest entry's markers beside the queue, so that the merge does not wait for a read of it.
  always_ff @(posedge clk) begin
    if (push) begin
      tail_sof        <= bus_sof;
      tail_row_done   <= bus_row_done;
      tail_frame_done <= bus_frame_done;
    end else if (merge) begin
      tail_row_done   <= tail_row_done | bus_row_done;
      tail_frame_done <= tail_frame_done | bus_frame_done;
    end
  end

  // queue pointers and credit, with the late pop choosing between two sums
  assign count_pushed = count + {4'd0, push};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
      count     <= 5'd0;
      in_ready  <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      count    <= pop ? count_pushed - 5'd1 : count_pushed;
      in_ready <= pop ? (count_pushed <= 5'(READY_LIMIT + 1)) : (count_pushed <= 5'(READY_LIMIT));
    end
  end

  // apply the head entry in marker order
  assign row_advance = pop && head_row_done && open_after_sof;
  assign end_now     = pop && head_frame_done && open_after_sof;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_open <= 1'b0;
      rows       <= 8'd0;
      rows10     <= 4'd0;
      column     <= 6'd0;
      beat       <= 2'd0;
    end else if (pop) begin
      if (head_sof) begin
        frame_open <= 1'b1;
        column     <= first_column;
        beat       <= 2'd0;
      end
      if (take_beat) begin
        if (head_last) begin
          beat   <= 2'd0;
          column <= beat_column + 6'd1;
        end else begin
          beat <= beat_index + 2'd1;
        end
      end
      if (row_advance) begin
        rows   <= rows + 8'd1;
        rows10 <= (rows10 == 4'd9) ? 4'd0 : rows10 + 4'd1;
        column <= first_column;
        beat   <= 2'd0;
      end
      if (end_now) begin
        frame_open <= 1'b0;
        column     <= first_column;
        beat       <= 2'd0;
      end
    end
  end

  // Open the beat gates for a beat at the head of a non-empty queue and keep pop as a data enable,
  // because pop settles late in the cycle.
  assign head_ready = (count != 5'd0) && take_beat;

  // low beat
  nlm_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (head_ready && !beat_index[0]),
    .test_enable(test_enable),
    .gated_clk  (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (pop) begin
      low_beat <= head_data;
    end
  end

  // frame events
  assign frame_start     = pop && head_sof;
  assign frame_end_prev  = pop && head_sof && frame_open;
  assign frame_end       = end_now;
  assign frame_base      = rows;
  assign frame_base10    = rows10;
  assign frame_shift     = head_shift;
  assign frame_parity    = head_parity;
  assign frame_end_count = rows + {7'd0, row_advance};
  assign row_count       = rows;

  // write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      hist_wr_valid <= 1'b0;
      sig_wr_valid  <= 1'b0;
    end else begin
      hist_wr_valid <= pop && take_beat && beat_index[0];
      sig_wr_valid  <= pop && take_beat && head_last;
    end
  end

  // histogram write
  nlm_clock_gate u_hist_gate (
    .clk        (clk),
    .enable     (head_ready && beat_index[0]),
    .test_enable(test_enable),
    .gated_clk  (hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    if (pop) begin
      hist_wr_bank <= beat_column[1:0];
      hist_wr_addr <= {rows10, 4'd0} + {1'b0, rows10, 3'd0} + {3'd0, beat_column[5:2], beat_index[1]};
      hist_wr_data <= {head_data, low_beat};
    end
  end

  // signature write
  nlm_clock_gate u_sig_gate (
    .clk        (clk),
    .enable     (head_ready && head_last),
    .test_enable(test_enable),
    .gated_clk  (sig_clk)
  );

  always_ff @(posedge sig_clk) begin
    if (pop) begin
      sig_wr_bank <= rows10[0];
      sig_wr_addr <= 8'(48 * rows10[3:1]) + {2'd0, beat_column};
      sig_wr_data <= head_sig;
    end
  end

endmodule
