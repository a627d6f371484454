// Result buffer and output beats
module nlm_tile_result (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        row_start,

  output logic        entry_free,
  input  logic        entry_start,
  input  logic [7:0]  entry_row,
  input  logic        entry_parity,
  input  logic [5:0]  entry_column,
  input  logic        write_valid,
  input  logic [3:0]  write_pair,
  input  logic [15:0] write_data,

  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  output logic [7:0]  res_row,
  output logic [5:0]  res_col,
  output logic        res_frame,
  input  logic        res_ready
);

  // Send the first result of a row no earlier than RELEASE cycles after the row start. The tiles start
  // their rows together and the output bus gives each tile one turn in 32 cycles, so a fixed release
  // puts every row on the same turns. Without it a row whose first result is later than the row before
  // misses its turn, and the tile stays a turn behind until the bus idles. At 2 units the first result
  // is full 137 cycles after the row start, and up to 163 on tile 0, whose reload and first fetches
  // meet its own input burst at the banks. A release at 192 leaves 29 cycles for that spread.
  localparam int RELEASE = 192;

  logic [31:0][7:0]      data   [2];
  logic [7:0]            row    [2];
  logic                  parity [2];
  logic [5:0]            column [2];
  logic [1:0]            filling;
  logic [1:0]            full;
  logic                  start_select;
  logic                  fill_select;
  logic                  send_select;
  logic [1:0]            beat;
  logic                  advance;
  logic [1:0]            entry_clk;
  logic [7:0]            release_count;
  logic                  send_ready;
  logic                  beat_clk;

  assign entry_free = !filling[start_select] && !full[start_select];
  assign advance    = !res_valid || res_ready;
  assign send_ready = full[send_select]
                    && ((release_count == 8'd0) || (column[send_select] != 6'd0) || (beat != 2'd0));

  // row release timer
  always_ff @(posedge clk) begin
    if (reset) begin
      release_count <= 8'd0;
    end else if (row_start) begin
      release_count <= 8'(RELEASE);
    end else if (release_count != 8'd0) begin
      release_count <= release_count - 8'd1;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      filling      <= 2'b00;
      full         <= 2'b00;
      start_select <= 1'b0;
      fill_select  <= 1'b0;
      send_select  <= 1'b0;
      beat         <= 2'd0;
    end else begin
      if (entry_start) begin
        filling[start_select] <= 1'b1;
        start_select          <= !start_select;
      end
      if (write_valid && write_pair == 4'd15) begin
        filling[fill_select] <= 1'b0;
        full[fill_select]    <= 1'b1;
        fill_select          <= !fill_select;
      end
      if (advance && send_ready) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3) begin
          full[send_select] <= 1'b0;
          send_select       <= !send_select;
        end
      end
    end
  end

  // entry storage
  for (genvar e = 0; e < 2; e++) begin : g_entry
    nlm_clock_gate u_gate (
      .clk        (clk),
      .enable     ((entry_start && start_select == e[0]) || (write_valid && fill_select == e[0])),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[e])
    );

    logic [31:0][7:0] entry_data;
    logic [7:0]       entry_row_q;
    logic             entry_parity_q;
    logic [5:0]       entry_column_q;

    always_ff @(posedge entry_clk[e]) begin
      if (entry_start && start_select == e[0]) begin
        entry_row_q    <= entry_row;
        entry_parity_q <= entry_parity;
        entry_column_q <= entry_column - 6'd4;
      end
      if (write_valid && fill_select == e[0]) begin
        entry_data[{write_pair, 1'b0}] <= write_data[7:0];
        entry_data[{write_pair, 1'b1}] <= write_data[15:8];
      end
    end

    assign data[e]   = entry_data;
    assign row[e]    = entry_row_q;
    assign parity[e] = entry_parity_q;
    assign column[e] = entry_column_q;
  end

  // output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else if (advance) begin
      res_valid <= send_ready;
    end
  end

  // output beat
  nlm_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (advance && send_ready),
    .test_enable(test_enable),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    res_data  <= data[send_select][beat * 8 +: 8];
    res_last  <= beat == 2'd3;
    res_row   <= row[send_select];
    res_col   <= column[send_select];
    res_frame <= parity[send_select];
  end

endmodule
