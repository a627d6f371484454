// Tile row scheduler
module nlm_tile_control (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             frame_start,
  input  logic             frame_end_prev,
  input  logic             frame_end,
  input  logic [7:0]       frame_base,
  input  logic [3:0]       frame_base10,
  input  logic [2:0]       frame_shift,
  input  logic             frame_parity,
  input  logic [7:0]       frame_end_count,
  input  logic [7:0]       row_count,
  output logic             frame_space,

  output logic             hold_valid,
  output logic [7:0]       hold_row,

  input  logic             row_ready,
  output logic             row_start,
  output logic [7:0]       row_number,
  output logic [7:0]       row_index,
  output logic [2:0]       row_shift,
  output logic             row_parity,
  output logic [8:0][3:0]  row_sig_slot,
  output logic [6:0][3:0]  row_hist_slot,
  output logic [6:0]       row_dy_valid,

  input  logic             row_finish
);

  localparam int FRAMES = 4;
  localparam int FLIGHT = 4;

  // frame table
  logic [7:0] table_base     [FRAMES];
  logic [3:0] table_base10   [FRAMES];
  logic [2:0] table_shift    [FRAMES];
  logic       table_parity   [FRAMES];
  logic       table_ended    [FRAMES];
  logic [7:0] table_end      [FRAMES];

  logic [1:0] table_head;
  logic [1:0] table_tail;
  logic [2:0] table_count;
  logic [1:0] newest;

  // rows started and not yet fetched
  logic [7:0] flight_row [FLIGHT];
  logic [1:0] flight_head;
  logic [1:0] flight_tail;
  logic [2:0] flight_count;

  // scheduling state of the head frame
  logic       head_loaded;
  logic [7:0] next_row;
  logic [3:0] next10;

  logic       head_ended;
  logic [7:0] head_rows;
  logic [8:0] needed;
  logic       head_done;
  logic       can_start;
  logic [7:0] last_row;

  // started row, one cycle before its record
  logic       start_pending;
  logic [7:0] start_row;
  logic [7:0] start_index;
  logic [7:0] start_last;
  logic [3:0] start10;
  logic [2:0] start_shift;
  logic       start_parity;

  logic       table_clk;
  logic       start_clk;
  logic       record_clk;

  assign newest = table_tail - 2'd1;
  assign frame_space = table_count < 3'd3;

  // frame table entries
  nlm_clock_gate u_table_gate (
    .clk        (clk),
    .enable     (frame_start || frame_end || frame_end_prev),
    .test_enable(test_enable),
    .gated_clk  (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!reset) begin
      if (frame_end_prev && table_count != 3'd0) begin
        table_ended[newest] <= 1'b1;
        table_end[newest]   <= frame_base;
      end
      if (frame_start) begin
        table_base[table_tail]   <= frame_base;
        table_base10[table_tail] <= frame_base10;
        table_shift[table_tail]  <= frame_shift;
        table_parity[table_tail] <= frame_parity;
        table_ended[table_tail]  <= frame_end;
        table_end[table_tail]    <= frame_end_count;
      end else if (frame_end && table_count != 3'd0) begin
        table_ended[newest] <= 1'b1;
        table_end[newest]   <= frame_end_count;
      end
    end
  end

  // frame table pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      table_head  <= 2'd0;
      table_tail  <= 2'd0;
      table_count <= 3'd0;
    end else begin
      if (frame_start) begin
        table_tail <= table_tail + 2'd1;
      end
      table_count <= table_count + {2'd0, frame_start} - {2'd0, head_done};
      if (head_done) begin
        table_head <= table_head + 2'd1;
      end
    end
  end

  // rows held by the head frame
  assign head_ended = table_ended[table_head];
  assign head_rows  = (head_ended ? table_end[table_head] : row_count) - table_base[table_head];
  assign needed     = {1'b0, next_row} + 9'd5;
  assign head_done  = head_loaded && head_ended && (next_row >= head_rows);
  assign can_start  = head_loaded
                    && !head_done
                    && row_ready
                    && !start_pending
                    && !row_start
                    && (flight_count != 3'(FLIGHT))
                    && (head_ended ? (next_row < head_rows) : ({1'b0, head_rows} >= needed));
  assign last_row   = head_ended ? head_rows - 8'd1 : next_row + 8'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_loaded <= 1'b0;
      next_row    <= 8'd0;
      next10      <= 4'd0;
    end else if (!head_loaded) begin
      if (table_count != 3'd0) begin
        head_loaded <= 1'b1;
        next_row    <= 8'd0;
        next10      <= table_base10[table_head];
      end
    end else if (head_done) begin
      head_loaded <= 1'b0;
    end else if (can_start) begin
      next_row <= next_row + 8'd1;
      next10   <= (next10 == 4'd9) ? 4'd0 : next10 + 4'd1;
    end
  end

  // Build the row record one cycle after the start, so that the frame table lookup and the slot
  // arithmetic fall in separate cycles. The window still shows row_ready in that cycle, so
  // start_pending also blocks a second start.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
      row_start     <= 1'b0;
    end else begin
      start_pending <= can_start;
      row_start     <= start_pending;
    end
  end

  // started row and its in-flight entry
  nlm_clock_gate u_start_gate (
    .clk        (clk),
    .enable     (can_start),
    .test_enable(test_enable),
    .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk) begin
    flight_row[flight_tail] <= table_base[table_head] + next_row;
    start_row    <= next_row;
    start_index  <= table_base[table_head] + next_row;
    start_last   <= last_row;
    start10      <= next10;
    start_shift  <= table_shift[table_head];
    start_parity <= table_parity[table_head];
  end

  // row record
  nlm_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (start_pending),
    .test_enable(test_enable),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    row_number <= start_row;
    row_index  <= start_index;
    row_shift  <= start_shift;
    row_parity <= start_parity;
    for (int k = 0; k < 9; k++) begin
      row_sig_slot[k] <= slot_ten(start10, clamp_offset(k - 4, start_row, start_last));
    end
    for (int d = 0; d < 7; d++) begin
      row_hist_slot[d] <= slot_ten(start10, d - 3);
      row_dy_valid[d]  <= row_in_range(d - 3, start_row, start_last);
    end
  end

  // in-flight rows for the write hold
  always_ff @(posedge clk) begin
    if (reset) begin
      flight_head  <= 2'd0;
      flight_tail  <= 2'd0;
      flight_count <= 3'd0;
    end else begin
      if (can_start) begin
        flight_tail <= flight_tail + 2'd1;
      end
      if (row_finish && flight_count != 3'd0) begin
        flight_head <= flight_head + 2'd1;
      end
      flight_count <= flight_count + {2'd0, can_start} - {2'd0, row_finish && flight_count != 3'd0};
    end
  end

  // oldest row that a pending pixel still needs
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_row   <= 8'd0;
    end else if (flight_count != 3'd0) begin
      hold_valid <= 1'b1;
      hold_row   <= flight_row[flight_head];
    end else if (head_loaded) begin
      hold_valid <= 1'b1;
      hold_row   <= table_base[table_head] + next_row;
    end else begin
      hold_valid <= table_count != 3'd0;
      hold_row   <= table_base[table_head];
    end
  end

  // offset of a patch row after clamping into the image
  function automatic int clamp_offset(input int offset, input logic [7:0] row, input logic [7:0] last);
    int result;
    result = offset;
    if (int'(row) + offset < 0) begin
      result = -int'(row);
    end
    if (int'(row) + offset > int'(last)) begin
      result = int'(last) - int'(row);
    end
    return result;
  endfunction

  function automatic logic row_in_range(input int offset, input logic [7:0] row, input logic [7:0] last);
    return (int'(row) + offset >= 0) && (int'(row) + offset <= int'(last));
  endfunction

  function automatic logic [3:0] slot_ten(input logic [3:0] base, input int offset);
    int value;
    value = int'(base) + offset;
    if (value < 0) begin
      value = value + 10;
    end
    if (value >= 10) begin
      value = value - 10;
    end
    return 4'(value);
  endfunction

endmodule
