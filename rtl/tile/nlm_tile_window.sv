// Signature window and candidate sequencer
module nlm_tile_window #(
  parameter int UNITS = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,
  input  logic                          west_edge,
  input  logic                          east_edge,

  input  logic                          row_start,
  input  logic [7:0]                    row_number,
  input  logic [7:0]                    row_index,
  input  logic [2:0]                    row_shift,
  input  logic                          row_parity,
  input  logic [8:0][3:0]               row_sig_slot,
  input  logic [6:0][3:0]               row_hist_slot,
  input  logic [6:0]                    row_dy_valid,
  output logic                          row_ready,

  output logic [1:0]                    sig_rd_ce,
  output logic [1:0][7:0]               sig_rd_addr,
  input  logic [1:0][31:0]              sig_rdata,
  input  logic [1:0]                    sig_wr_busy,
  output logic [7:0]                    need_row,
  output logic [5:0]                    need_column,

  input  logic                          merge_empty,

  output logic [8:0][23:0]              center,
  output logic [UNITS-1:0][8:0][23:0]   patch,
  output logic [UNITS-1:0]              cand_valid,
  output logic [UNITS-1:0][5:0]         cand_rank,
  output logic                          cand_first,
  output logic                          cand_last,

  output logic [7:0]                    info_row,
  output logic                          info_parity,
  output logic [2:0]                    info_shift,
  output logic [6:0][3:0]               info_hist_slot,
  output logic [5:0]                    info_column,
  output logic                          info_row_last
);

  localparam int PASSES = (7 + UNITS - 1) / UNITS;
  localparam bit ODD_PASSES = (PASSES % 2) == 1;

  // row record
  logic              row_active;
  logic [7:0]        rec_row;
  logic [2:0]        rec_shift;
  logic              rec_parity;
  logic [8:0][3:0]   rec_sig_slot;
  logic [6:0][3:0]   rec_hist_slot;
  logic [6:0]        rec_dy_valid;

  // column reader
  logic       read_active;
  logic [5:0] read_column;
  logic [2:0] read_pair;
  logic [5:0] clamped_column;
  logic [3:0] slot_a;
  logic [3:0] slot_b;
  logic       single;
  logic       bank_a;
  logic       bank_b;
  logic [7:0] addr_a;
  logic [7:0] addr_b;
  logic       read_blocked;
  logic       read_issue;

  logic       capture_valid;
  logic [2:0] capture_pair;
  logic       capture_bank;
  logic       capture_single;

  logic [8:0][23:0] staging;
  logic             column_ready;
  logic             staging_clk;

  // window and pixel sequencing
  logic [8:0][8:0][23:0] window;
  logic [5:0] shifted;
  logic       pixel_active;
  logic [2:0] pass;
  logic [2:0] step;
  logic [1:0] fix_count;
  logic       last_step;
  logic       window_free;
  logic       shift_now;
  logic       window_enable;
  logic [2:0] column_offset;
  logic [8:0][2:0][23:0] columns;
  logic       window_clk;
  logic       center_clk;

  logic [7:0]      pixel_row;
  logic            pixel_parity;
  logic [2:0]      pixel_shift;
  logic [6:0][3:0] pixel_hist_slot;
  logic [6:0]      pixel_dy_valid;
  logic [5:0]      pixel_column;
  logic            pixel_row_last;

  assign row_ready = !row_active;

  // row record
  always_ff @(posedge clk) begin
    if (row_start) begin
      rec_row       <= row_number;
      rec_shift     <= row_shift;
      rec_parity    <= row_parity;
      rec_sig_slot  <= row_sig_slot;
      rec_hist_slot <= row_hist_slot;
      rec_dy_valid  <= row_dy_valid;
    end
  end

  // column read addresses
  always_comb begin
    clamped_column = read_column;
    if (west_edge && read_column < 6'd4) begin
      clamped_column = 6'd4;
    end
    if (east_edge && read_column > 6'd43) begin
      clamped_column = 6'd43;
    end
  end

  // rows of the pair, the ninth row alone
  always_comb begin
    case (read_pair)
      3'd0: begin
        slot_a = rec_sig_slot[0];
        slot_b = rec_sig_slot[1];
      end
      3'd1: begin
        slot_a = rec_sig_slot[2];
        slot_b = rec_sig_slot[3];
      end
      3'd2: begin
        slot_a = rec_sig_slot[4];
        slot_b = rec_sig_slot[5];
      end
      3'd3: begin
        slot_a = rec_sig_slot[6];
        slot_b = rec_sig_slot[7];
      end
      default: begin
        slot_a = rec_sig_slot[8];
        slot_b = rec_sig_slot[8];
      end
    endcase
  end

  assign single = (slot_a == slot_b);
  assign bank_a = slot_a[0];
  assign bank_b = slot_b[0];
  assign addr_a = 8'(48 * slot_a[3:1]) + {2'd0, clamped_column};
  assign addr_b = 8'(48 * slot_b[3:1]) + {2'd0, clamped_column};

  // A new column may only start once the staging column is free, and the ingest writes win the bank.
  assign read_blocked = sig_wr_busy[bank_a]
                      || (!single && sig_wr_busy[bank_b])
                      || ((read_pair == 3'd0) && !(shift_now || (!column_ready && !capture_valid)));
  assign read_issue   = read_active && !read_blocked;

  always_comb begin
    sig_rd_ce   = 2'b00;
    sig_rd_addr = {addr_a, addr_a};
    if (read_issue) begin
      sig_rd_ce[bank_a] = 1'b1;
      if (!single) begin
        sig_rd_ce[bank_b]   = 1'b1;
        sig_rd_addr[bank_b] = addr_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active   <= 1'b0;
      read_column   <= 6'd0;
      read_pair     <= 3'd0;
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_issue;
      if (row_start) begin
        read_active <= 1'b1;
        read_column <= 6'd0;
        read_pair   <= 3'd0;
      end else if (read_issue) begin
        if (read_pair == 3'd4) begin
          read_pair   <= 3'd0;
          read_column <= read_column + 6'd1;
          read_active <= read_column != 6'd47;
        end else begin
          read_pair <= read_pair + 3'd1;
        end
      end
    end
  end

  // Publish how far the reads have come, in the running row count. Column 48 stands for a finished
  // row, so after a reset row 255 reads as finished and row 0 is the first still needed. At the east edge
  // columns 44 to 47 read column 43 again, so that column stays needed until the row is finished.
  always_ff @(posedge clk) begin
    if (reset) begin
      need_row    <= 8'hff;
      need_column <= 6'd48;
    end else if (row_start) begin
      need_row    <= row_index;
      need_column <= 6'd0;
    end else if (read_issue && read_pair == 3'd4) begin
      if (read_column == 6'd47) begin
        need_column <= 6'd48;
      end else if (east_edge && read_column >= 6'd43) begin
        need_column <= 6'd43;
      end else begin
        need_column <= read_column + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      capture_pair   <= read_pair;
      capture_bank   <= bank_a;
      capture_single <= single;
    end
  end

  // staging column, registered straight after the bank multiplexer
  nlm_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (capture_valid),
    .test_enable(test_enable),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (capture_valid) begin
      staging[{capture_pair, 1'b0}] <= sig_rdata[capture_bank][23:0];
      if (capture_pair != 3'd4) begin
        staging[{capture_pair, 1'b1}] <= capture_single ? sig_rdata[capture_bank][23:0] : sig_rdata[!capture_bank][23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      column_ready <= 1'b0;
    end else if (capture_valid && capture_pair == 3'd4) begin
      column_ready <= 1'b1;
    end else if (shift_now) begin
      column_ready <= 1'b0;
    end
  end

  // pixel sequencing
  assign last_step   = pixel_active && (step == 3'd6) && (pass == 3'(PASSES - 1));
  assign window_free = (!pixel_active && fix_count == 2'd0) || (last_step && !ODD_PASSES);
  assign shift_now   = column_ready && row_active && window_free && ((shifted < 6'd8) || merge_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_active   <= 1'b0;
      shifted      <= 6'd0;
      pixel_active <= 1'b0;
      pass         <= 3'd0;
      step         <= 3'd0;
      fix_count    <= 2'd0;
    end else begin
      if (row_start) begin
        row_active <= 1'b1;
        shifted    <= 6'd0;
      end
      if (fix_count != 2'd0) begin
        fix_count <= fix_count - 2'd1;
      end
      if (pixel_active) begin
        if (step == 3'd6) begin
          step <= 3'd0;
          pass <= pass + 3'd1;
          if (last_step) begin
            pixel_active <= 1'b0;
            pass         <= 3'd0;
            if (ODD_PASSES) begin
              fix_count <= 2'd2;
            end
          end
        end else begin
          step <= step + 3'd1;
        end
      end
      if (shift_now) begin
        shifted <= shifted + 6'd1;
        if (shifted == 6'd47) begin
          row_active <= 1'b0;
        end
        if (shifted >= 6'd8) begin
          pixel_active <= 1'b1;
          pass         <= 3'd0;
          step         <= 3'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_now && shifted >= 6'd8) begin
      pixel_row       <= rec_row;
      pixel_parity    <= rec_parity;
      pixel_shift     <= rec_shift;
      pixel_hist_slot <= rec_hist_slot;
      pixel_dy_valid  <= rec_dy_valid;
      pixel_column    <= shifted - 6'd4;
      pixel_row_last  <= shifted == 6'd47;
    end
  end

  // window registers
  // The window moves only when a column enters. While a pixel is scored the
  // candidate columns are picked by multiplexers, so that the 1,944 window
  // flops are clocked once a pixel instead of on every step.
  assign window_enable = shift_now;

  nlm_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (window_enable),
    .test_enable(test_enable),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (shift_now) begin
      for (int r = 0; r < 9; r++) begin
        for (int k = 0; k < 9; k++) begin
          window[r][k] <= (k == 8) ? staging[r] : window[r][k + 1];
        end
      end
    end
  end

  // centre patch, taken as the window shifts
  nlm_clock_gate u_center_gate (
    .clk        (clk),
    .enable     (shift_now),
    .test_enable(test_enable),
    .gated_clk  (center_clk)
  );

  always_ff @(posedge center_clk) begin
    if (shift_now) begin
      for (int py = 0; py < 3; py++) begin
        for (int px = 0; px < 3; px++) begin
          center[py * 3 + px] <= window[3 + py][4 + px];
        end
      end
    end
  end

  // candidate columns, offset dx_index into the window
  assign column_offset = pass[0] ? 3'd6 - step : step;

  always_comb begin
    for (int r = 0; r < 9; r++) begin
      for (int px = 0; px < 3; px++) begin
        columns[r][px] = window[r][px];
        for (int dx = 1; dx < 7; dx++) begin
          if (column_offset == 3'(dx)) begin
            columns[r][px] = window[r][dx + px];
          end
        end
      end
    end
  end

  // Candidate patches and tags. Unit u scores band pass * UNITS + u, and the bands past the last row of
  // offsets score nothing, so each pass is a constant band for each unit.
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      logic [2:0] dx_index;
      logic [6:0] column_sum;
      logic       band_valid;
      dx_index = column_offset;
      column_sum = {1'b0, pixel_column} + {4'd0, dx_index} - 7'd3;
      patch[u] = '0;
      band_valid = 1'b0;
      cand_rank[u] = 6'd0;
      for (int p = 0; p < PASSES; p++) begin
        if (pass == 3'(p)) begin
          for (int py = 0; py < 3; py++) begin
            for (int px = 0; px < 3; px++) begin
              patch[u][py * 3 + px] = columns[band_row(p * UNITS + u) + py][px];
            end
          end
          band_valid = (p * UNITS + u < 7) && pixel_dy_valid[band_row(p * UNITS + u)];
          cand_rank[u] = rank_of(3'(band_row(p * UNITS + u)), dx_index);
        end
      end
      cand_valid[u] = pixel_active
                    && band_valid
                    && !(west_edge && column_sum < 7'd4)
                    && !(east_edge && column_sum > 7'd43);
    end
  end

  assign cand_first = pixel_active && (pass == 3'd0) && (step == 3'd0);
  assign cand_last  = last_step;

  // pixel details for the selection
  always_ff @(posedge clk) begin
    if (last_step) begin
      info_row       <= pixel_row;
      info_parity    <= pixel_parity;
      info_shift     <= pixel_shift;
      info_hist_slot <= pixel_hist_slot;
      info_column    <= pixel_column;
      info_row_last  <= pixel_row_last;
    end
  end

  // first window row of a band, the bands past the last one held at the last
  function automatic int band_row(input int band);
    return (band > 6) ? 6 : band;
  endfunction

  // Tie rank of offset (dy, dx), row-major from (-3, -3). The table is padded to eight by eight with
  // entries that no candidate reaches, so that three-bit indices cannot pass its end.
  function automatic logic [5:0] rank_of(input logic [2:0] dy_index, input logic [2:0] dx_index);
    logic [5:0] ranks [8][8];
    ranks = '{'{6'd45, 6'd37, 6'd29, 6'd25, 6'd30, 6'd38, 6'd46, 6'd0},
              '{6'd39, 6'd21, 6'd13, 6'd9,  6'd14, 6'd22, 6'd40, 6'd0},
              '{6'd31, 6'd15, 6'd5,  6'd1,  6'd6,  6'd16, 6'd32, 6'd0},
              '{6'd26, 6'd10, 6'd2,  6'd0,  6'd3,  6'd11, 6'd27, 6'd0},
              '{6'd33, 6'd17, 6'd7,  6'd4,  6'd8,  6'd18, 6'd34, 6'd0},
              '{6'd41, 6'd23, 6'd19, 6'd12, 6'd20, 6'd24, 6'd42, 6'd0},
              '{6'd47, 6'd43, 6'd35, 6'd28, 6'd36, 6'd44, 6'd48, 6'd0},
              '{6'd0,  6'd0,  6'd0,  6'd0,  6'd0,  6'd0,  6'd0,  6'd0}};
    return ranks[dy_index][dx_index];
  endfunction

endmodule
