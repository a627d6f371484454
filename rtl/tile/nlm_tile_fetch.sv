// Weights and histogram read sequencer
module nlm_tile_fetch (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             sel_full,
  output logic             sel_take,
  input  logic [7:0]       sel_valid,
  input  logic [7:0][14:0] sel_key,
  input  logic [7:0]       sel_row,
  input  logic             sel_parity,
  input  logic [2:0]       sel_shift,
  input  logic [6:0][3:0]  sel_hist_slot,
  input  logic [5:0]       sel_column,
  input  logic             sel_row_last,

  input  logic [3:0]       hist_wr_busy,
  output logic             rd_valid,
  output logic [1:0]       rd_bank,
  output logic [7:0]       rd_addr,

  output logic             tag_valid,
  output logic [1:0]       tag_bank,
  output logic [7:0]       tag_weight,
  output logic             tag_half,
  output logic             tag_first,
  output logic             tag_last,

  output logic             recip_start,
  output logic [10:0]      weight_sum,
  output logic [7:0]       pixel_row,
  output logic             pixel_parity,
  output logic [5:0]       pixel_column,
  input  logic             handoff,
  output logic             row_finish
);

  localparam logic [7:0] TABLE [16] = '{8'd255, 8'd208, 8'd170, 8'd139, 8'd113, 8'd92, 8'd75, 8'd61,
                                        8'd50,  8'd41,  8'd33,  8'd27,  8'd22,  8'd18, 8'd15, 8'd12};

  typedef enum logic [1:0] {
    EMPTY,
    LOADED,
    READY
  } state_t;

  state_t state;

  logic [7:0]      cand_valid;
  logic [7:0][2:0] cand_dx;
  logic [7:0][7:0] cand_weight;
  logic [7:0][4:0] cand_row_base;
  logic [7:0][1:0] cand_bank;
  logic [7:0][6:0] cand_word;
  logic [7:0][3:0] slot_table;
  logic [7:0]      load_row;
  logic            load_parity;
  logic [5:0]      load_column;
  logic            load_row_last;
  logic [3:0]      read_count;

  logic [3:0] read_index;
  logic [2:0] cand_index;
  logic       read_last;
  logic       pixel_pending;
  logic       read_allowed;
  logic       read_issue;
  logic       pixel_issue;

  logic       take_clk;
  logic       load_clk;
  logic       tag_clk;
  logic       pixel_clk;

  assign sel_take = sel_full && (state == EMPTY);

  // Entry 7 is never selected, since no offset has dy + 3 = 7.
  assign slot_table = {4'd0, sel_hist_slot};

  // Weights and offsets of the selected candidates. A row base of 24 * slot is kept over eight, since its
  // three low bits are zero.
  nlm_clock_gate u_take_gate (
    .clk        (clk),
    .enable     (sel_take),
    .test_enable(test_enable),
    .gated_clk  (take_clk)
  );

  always_ff @(posedge take_clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [8:0] scaled;
      logic [5:0] offset;
      logic [2:0] dy_index;
      scaled = sel_key[i][14:6] >> sel_shift;
      offset = offset_of(sel_key[i][5:0]);
      dy_index = offset[5:3];
      cand_valid[i]    <= sel_valid[i];
      cand_weight[i]   <= sel_valid[i] ? TABLE[(scaled > 9'd15) ? 4'd15 : scaled[3:0]] : 8'd0;
      cand_dx[i]       <= offset[2:0];
      cand_row_base[i] <= {slot_table[dy_index], 1'b0} + {1'b0, slot_table[dy_index]};
    end
    load_row      <= sel_row;
    load_parity   <= sel_parity;
    load_column   <= sel_column;
    load_row_last <= sel_row_last;
  end

  // bank, address without its half bit, and weight sum
  nlm_clock_gate u_load_gate (
    .clk        (clk),
    .enable     (state == LOADED),
    .test_enable(test_enable),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    logic [10:0] sum;
    logic [3:0]  valid_count;
    sum = 11'd0;
    valid_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      logic [5:0] column;
      column = load_column + {3'd0, cand_dx[i]} - 6'd3;
      cand_bank[i] <= column[1:0];
      cand_word[i] <= {cand_row_base[i], 2'd0} + {3'd0, column[5:2]};
      sum = sum + {3'd0, cand_weight[i]};
      valid_count = valid_count + {3'd0, cand_valid[i]};
    end
    weight_sum <= sum;
    read_count <= valid_count;
  end

  // read sequencing, two words a candidate
  assign cand_index   = read_index[3:1];
  assign read_last    = {1'b0, read_index} == ({read_count, 1'b0} - 5'd1);
  assign read_allowed = (state == READY) && ((read_index != 4'd0) || !pixel_pending);
  assign rd_bank      = cand_bank[cand_index];
  assign rd_addr      = {cand_word[cand_index], read_index[0]};
  assign read_issue   = read_allowed && !hist_wr_busy[rd_bank];
  assign rd_valid     = read_issue;
  assign pixel_issue  = read_issue && (read_index == 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= EMPTY;
      read_index    <= 4'd0;
      pixel_pending <= 1'b0;
      tag_valid     <= 1'b0;
      recip_start   <= 1'b0;
      row_finish    <= 1'b0;
    end else begin
      tag_valid   <= read_issue;
      recip_start <= pixel_issue;
      row_finish  <= read_issue && read_last && load_row_last;
      case (state)
        EMPTY: begin
          if (sel_take) begin
            state <= LOADED;
          end
        end
        LOADED: begin
          state      <= READY;
          read_index <= 4'd0;
        end
        default: begin
          if (read_issue) begin
            read_index <= read_index + 4'd1;
            if (read_last) begin
              state      <= EMPTY;
              read_index <= 4'd0;
            end
          end
        end
      endcase
      if (pixel_issue) begin
        pixel_pending <= 1'b1;
      end else if (handoff) begin
        pixel_pending <= 1'b0;
      end
    end
  end

  // read tags
  nlm_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (read_issue),
    .test_enable(test_enable),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_bank   <= rd_bank;
    tag_weight <= cand_weight[cand_index];
    tag_half   <= read_index[0];
    tag_first  <= cand_index == 3'd0;
    tag_last   <= read_last;
  end

  // pixel position, taken with its first read
  nlm_clock_gate u_pixel_gate (
    .clk        (clk),
    .enable     (pixel_issue),
    .test_enable(test_enable),
    .gated_clk  (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_row    <= load_row;
    pixel_parity <= load_parity;
    pixel_column <= load_column;
  end

  // offset index {dy + 3, dx + 3} of a tie rank
  function automatic logic [5:0] offset_of(input logic [5:0] rank);
    logic [5:0] offsets [49];
    offsets = '{6'o33, 6'o23, 6'o32, 6'o34, 6'o43, 6'o22, 6'o24, 6'o42, 6'o44, 6'o13,
                6'o31, 6'o35, 6'o53, 6'o12, 6'o14, 6'o21, 6'o25, 6'o41, 6'o45, 6'o52,
                6'o54, 6'o11, 6'o15, 6'o51, 6'o55, 6'o03, 6'o30, 6'o36, 6'o63, 6'o02,
                6'o04, 6'o20, 6'o26, 6'o40, 6'o46, 6'o62, 6'o64, 6'o01, 6'o05, 6'o10,
                6'o16, 6'o50, 6'o56, 6'o61, 6'o65, 6'o00, 6'o06, 6'o60, 6'o66};
    return (rank < 6'd49) ? offsets[rank] : 6'o33;
  endfunction

endmodule
