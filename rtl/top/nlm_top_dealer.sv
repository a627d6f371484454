// Spine buffer and dealer
module nlm_top_dealer #(
  parameter int BUFFER_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        halt,
  input  logic        tiles_on,
  input  logic        entry_write,
  input  logic        entry_drop,
  input  logic        entry_commit,
  input  logic        entry_beat,
  input  logic        entry_first,
  input  logic        entry_last,
  input  logic        entry_raw,
  input  logic        entry_sof,
  input  logic        entry_row_done,
  input  logic        entry_frame_done,
  input  logic        entry_close,
  input  logic [7:0]  entry_mask,
  input  logic [63:0] entry_data,
  input  logic [7:0]  entry_row,
  input  logic [8:0]  entry_col,
  input  logic        entry_frame,
  input  logic [2:0]  entry_filter_shift,
  input  logic [23:0] entry_sig,
  output logic        buffer_room,
  input  logic [7:0]  tile_ready,
  output logic [7:0]  bus_valid,
  output logic [63:0] bus_data,
  output logic        bus_last,
  output logic [23:0] bus_sig,
  output logic        bus_sof,
  output logic        bus_row_done,
  output logic        bus_frame_done,
  output logic [2:0]  bus_filter_shift,
  output logic        bus_frame,
  output logic        row_sent,
  input  logic        raw_ready,
  output logic        raw_valid,
  output logic        tile_head,
  output logic [63:0] raw_data,
  output logic        raw_last,
  output logic [7:0]  raw_row,
  output logic [8:0]  raw_col,
  output logic        raw_frame,
  output logic        tile_work
);

  localparam int ENTRY_WIDTH = 124;
  localparam int ADDRESS_WIDTH = $clog2(BUFFER_DEPTH);

  logic [ENTRY_WIDTH-1:0]   store [BUFFER_DEPTH];
  logic [ENTRY_WIDTH-1:0]   entry;
  logic [ENTRY_WIDTH-1:0]   oldest;
  logic [ENTRY_WIDTH-1:0]   head;
  logic [ADDRESS_WIDTH:0]   write_pointer;
  logic [ADDRESS_WIDTH:0]   commit_pointer;
  logic [ADDRESS_WIDTH:0]   read_pointer;
  logic [BUFFER_DEPTH-1:0]  read_select;
  logic [ADDRESS_WIDTH:0]   write_base;
  logic                     committed;
  logic                     head_valid;
  logic                     head_load;
  logic                     head_beat;
  logic                     head_first;
  logic                     head_last;
  logic                     head_raw;
  logic                     head_sof;
  logic                     head_row_done;
  logic                     head_frame_done;
  logic [7:0]               head_mask;
  logic [63:0]              head_data;
  logic [7:0]               head_row;
  logic [8:0]               head_col;
  logic                     head_frame;
  logic [2:0]               head_filter_shift;
  logic [23:0]              head_sig;
  logic [7:0]               ready_view;
  logic                     credit;
  logic                     tile_pop;
  logic                     raw_pop;
  logic                     beat_out;
  logic                     marker_sent;
  logic                     marker_due;
  logic                     marker_out;
  logic                     close_owed;
  logic                     close_due;

  // pack and store the entry
  assign entry = {entry_beat, entry_first, entry_last, entry_raw, entry_sof, entry_row_done, entry_frame_done,
                  entry_mask, entry_data, entry_row, entry_col, entry_frame, entry_filter_shift, entry_sig};
  assign write_base = entry_drop ? commit_pointer : write_pointer;

  always_ff @(posedge clk) begin
    if (entry_write) begin
      store[write_base[ADDRESS_WIDTH-1:0]] <= entry;
    end
  end

  // Only whole histograms are read: the commit pointer moves at the fourth
  // beat, so a tile or the output never sees a histogram that is later cut.
  always_comb begin
    oldest = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      oldest = oldest | ({ENTRY_WIDTH{read_select[i]}} & store[i]);
    end
  end

  assign committed = commit_pointer != read_pointer;

  // Four beats can still arrive after the input stage sees room.
  assign buffer_room = 5'(write_pointer - read_pointer) <= 5'(BUFFER_DEPTH - 4);

  // The head register takes the oldest entry, so that the wide read of the
  // store ends in a register before the bus or the output multiplexer. The
  // read pointer has a one-hot copy, so the read needs no decoder.
  assign head_load = committed && (!head_valid || tile_pop || raw_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      read_pointer <= '0;
      read_select <= BUFFER_DEPTH'(1);
      head_valid <= 1'b0;
    end else begin
      if (entry_write) begin
        write_pointer <= write_base + 1'b1;
      end
      if (entry_write && entry_commit) begin
        commit_pointer <= write_base + 1'b1;
      end
      if (head_load) begin
        read_pointer <= read_pointer + 1'b1;
        read_select <= {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]};
        head_valid <= 1'b1;
      end else if (tile_pop || raw_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= oldest;
    end
  end

  // unpack the head
  assign {head_beat, head_first, head_last, head_raw, head_sof, head_row_done, head_frame_done,
          head_mask, head_data, head_row, head_col, head_frame, head_filter_shift, head_sig} = head;

  // hold the credit view
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_view <= 8'd0;
    end else begin
      ready_view <= tile_ready;
    end
  end

  assign credit = &(ready_view | ~head_mask);

  // Start a histogram only with credit from every tile that takes it. Its
  // later beats follow without a check, and a denoised entry that finds the
  // tiles off is dropped.
  assign tile_pop = head_valid && !head_raw && (!head_first || credit || !tiles_on);
  assign beat_out = tile_pop && head_beat && tiles_on;

  // end the tiles' frame before raw beats leave
  assign marker_due = head_valid && head_raw && head_frame_done && !marker_sent;
  assign marker_out = marker_due && tiles_on;

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      marker_sent <= 1'b0;
    end else if (raw_pop) begin
      marker_sent <= 1'b0;
    end else if (marker_due) begin
      marker_sent <= 1'b1;
    end
  end

  // Send the end of a denoised frame that a hist_sof cut short to the tiles
  // alone, once every entry ahead of the start has left the head, because
  // the start entry that carries it is read only when its histogram is whole,
  // which may be never. The start's own marker then has no open frame left
  // to end.
  assign close_due = close_owed && !committed && !head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      close_owed <= 1'b0;
    end else if (entry_write && entry_close) begin
      close_owed <= 1'b1;
    end else if (close_due || (entry_write && entry_commit)) begin
      close_owed <= 1'b0;
    end
  end

  assign raw_valid = head_valid && head_raw && (!head_frame_done || marker_sent);
  assign raw_pop = raw_valid && raw_ready;
  assign tile_head = head_valid && !head_raw;
  // While the current frame is raw, the entries not yet whole are raw too,
  // so only the head, whole entries on their way to it and an owed frame end
  // can hold work.
  assign tile_work = (head_valid ? !head_raw : committed) || close_owed || (bus_valid != 8'd0) || bus_sof || bus_row_done
                  || bus_frame_done;

  // register the broadcast bus at the spine centre
  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      bus_valid <= 8'd0;
      bus_sof <= 1'b0;
      bus_row_done <= 1'b0;
      bus_frame_done <= 1'b0;
      row_sent <= 1'b0;
    end else begin
      bus_valid <= beat_out ? head_mask : 8'd0;
      bus_sof <= tile_pop && tiles_on && head_sof;
      bus_row_done <= tile_pop && tiles_on && head_row_done;
      bus_frame_done <= (tile_pop && tiles_on && head_frame_done) || marker_out || (close_due && tiles_on);
      row_sent <= tile_pop && tiles_on && head_row_done;
    end
  end

  // Clear the shared fields while the tiles are off, so that every input of
  // a tile without power is held at 0. A core reset turns tiles_on off at
  // its first edge, so these fields need no reset of their own.
  always_ff @(posedge clk) begin
    if (!tiles_on) begin
      bus_data <= 64'd0;
      bus_last <= 1'b0;
      bus_sig <= 24'd0;
      bus_filter_shift <= 3'd0;
      bus_frame <= 1'b0;
    end else if (tile_pop) begin
      bus_data <= head_data;
      bus_last <= head_last;
      bus_sig <= head_sig;
      bus_filter_shift <= head_filter_shift;
      bus_frame <= head_frame;
    end
  end

  assign raw_data = head_data;
  assign raw_last = head_last;
  assign raw_row = head_row;
  assign raw_col = head_col;
  assign raw_frame = head_frame;

endmodule
