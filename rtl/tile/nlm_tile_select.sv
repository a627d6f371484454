// Merge of the unit lists
module nlm_tile_select #(
  parameter int UNITS = 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_enable,

  input  logic                        list_done,
  input  logic [UNITS-1:0][7:0]       list_valid,
  input  logic [UNITS-1:0][7:0][14:0] list_key,
  input  logic [7:0]                  info_row,
  input  logic                        info_parity,
  input  logic [2:0]                  info_shift,
  input  logic [6:0][3:0]             info_hist_slot,
  input  logic [5:0]                  info_column,
  input  logic                        info_row_last,
  output logic                        merge_empty,

  output logic                        sel_full,
  input  logic                        sel_take,
  output logic [7:0]                  sel_valid,
  output logic [7:0][14:0]            sel_key,
  output logic [7:0]                  sel_row,
  output logic                        sel_parity,
  output logic [2:0]                  sel_shift,
  output logic [6:0][3:0]             sel_hist_slot,
  output logic [5:0]                  sel_column,
  output logic                        sel_row_last
);

  logic                        lists_ready;
  logic                        load;
  logic                        merge_active;
  logic [2:0]                  pop_count;
  logic                        pop;
  logic [UNITS-1:0][7:0]       merge_valid;
  logic [UNITS-1:0][7:0][14:0] merge_key;
  logic [UNITS-1:0]            winner;
  logic                        winner_valid;
  logic [14:0]                 winner_key;
  logic                        merge_clk;
  logic [7:0]                  sel_clk;

  logic [7:0]      pixel_row;
  logic            pixel_parity;
  logic [2:0]      pixel_shift;
  logic [6:0][3:0] pixel_hist_slot;
  logic [5:0]      pixel_column;
  logic            pixel_row_last;

  assign load        = lists_ready && !merge_active;
  assign pop         = merge_active && !sel_full;
  assign merge_empty = !merge_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      lists_ready  <= 1'b0;
      merge_active <= 1'b0;
      pop_count    <= 3'd0;
      sel_full     <= 1'b0;
    end else begin
      if (list_done) begin
        lists_ready <= 1'b1;
      end else if (load) begin
        lists_ready <= 1'b0;
      end
      if (load) begin
        merge_active <= 1'b1;
        pop_count    <= 3'd0;
      end else if (pop) begin
        pop_count <= pop_count + 3'd1;
        if (pop_count == 3'd7) begin
          merge_active <= 1'b0;
        end
      end
      if (pop && pop_count == 3'd7) begin
        sel_full <= 1'b1;
      end else if (sel_take) begin
        sel_full <= 1'b0;
      end
    end
  end

  // head comparison: each head against every other head
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      winner[u] = merge_valid[u][0];
      for (int v = 0; v < UNITS; v++) begin
        if (v != u && merge_valid[v][0] && !(merge_key[u][0] < merge_key[v][0])) begin
          winner[u] = 1'b0;
        end
      end
    end
    winner_valid = |winner;
    winner_key   = 15'd0;
    for (int u = 0; u < UNITS; u++) begin
      winner_key = winner_key | (winner[u] ? merge_key[u][0] : 15'd0);
    end
  end

  // merge buffer
  nlm_clock_gate u_merge_gate (
    .clk        (clk),
    .enable     (load || pop),
    .test_enable(test_enable),
    .gated_clk  (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (load) begin
      merge_valid <= list_valid;
      merge_key   <= list_key;
      pixel_row       <= info_row;
      pixel_parity    <= info_parity;
      pixel_shift     <= info_shift;
      pixel_hist_slot <= info_hist_slot;
      pixel_column    <= info_column;
      pixel_row_last  <= info_row_last;
    end else if (pop) begin
      for (int u = 0; u < UNITS; u++) begin
        if (winner[u]) begin
          for (int i = 0; i < 7; i++) begin
            merge_valid[u][i] <= merge_valid[u][i + 1];
            merge_key[u][i]   <= merge_key[u][i + 1];
          end
          merge_valid[u][7] <= 1'b0;
        end
      end
    end
  end

  // selected list, an entry clocked only by its own pop
  for (genvar i = 0; i < 8; i++) begin : g_sel
    logic        valid_q;
    logic [14:0] key_q;

    nlm_clock_gate u_gate (
      .clk        (clk),
      .enable     (pop && (pop_count == i[2:0])),
      .test_enable(test_enable),
      .gated_clk  (sel_clk[i])
    );

    always_ff @(posedge sel_clk[i]) begin
      valid_q <= winner_valid;
      key_q   <= winner_key;
    end

    assign sel_valid[i] = valid_q;
    assign sel_key[i]   = key_q;
  end

  // pixel fields, with the last pop
  always_ff @(posedge sel_clk[7]) begin
    sel_row       <= pixel_row;
    sel_parity    <= pixel_parity;
    sel_shift     <= pixel_shift;
    sel_hist_slot <= pixel_hist_slot;
    sel_column    <= pixel_column;
    sel_row_last  <= pixel_row_last;
  end

endmodule
