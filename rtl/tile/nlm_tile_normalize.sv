// Division of the sums by the weight sum
module nlm_tile_normalize (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  input  logic              handoff,
  input  logic [31:0][18:0] sums,
  input  logic [10:0]       divisor,
  input  logic [23:0]       reciprocal,
  input  logic [7:0]        pixel_row,
  input  logic              pixel_parity,
  input  logic [5:0]        pixel_column,
  output logic              norm_release,

  input  logic              entry_free,
  output logic              entry_start,
  output logic [7:0]        entry_row,
  output logic              entry_parity,
  output logic [5:0]        entry_column,
  output logic              write_valid,
  output logic [3:0]        write_pair,
  output logic [15:0]       write_data
);

  logic [31:0][18:0] held_sums;
  logic [9:0]        held_half;
  logic [23:0]       held_reciprocal;
  logic [7:0]        held_row;
  logic              held_parity;
  logic [5:0]        held_column;
  logic              held_full;
  logic              held_clk;

  logic             running;
  logic [3:0]       pair;
  logic [3:0]       lead_pair;
  logic [1:0][18:0] pair_sums;
  logic [1:0][23:0] run_reciprocal;

  logic [1:0][19:0]      numerator;
  logic                  numerator_valid;
  logic [3:0]            numerator_pair;
  logic [1:0][25:6]      partial_low;
  logic [1:0][1:0][25:0] partial_middle;
  logic [1:0][20:0]      partial_high;
  logic                  partial_valid;
  logic [3:0]            partial_pair;

  logic                  run_clk;
  logic                  pair_clk;
  logic                  numerator_clk;
  logic                  partial_clk;
  logic                  write_clk;

  assign norm_release = !held_full || (running && pair == 4'd15);
  assign entry_start  = held_full && !running && entry_free;
  assign entry_row    = held_row;
  assign entry_parity = held_parity;
  assign entry_column = held_column;

  // input copy of the sums
  nlm_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (handoff),
    .test_enable(test_enable),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (handoff) begin
      held_sums       <= sums;
      held_half       <= divisor[10:1];
      held_reciprocal <= reciprocal;
      held_row        <= pixel_row;
      held_parity     <= pixel_parity;
      held_column     <= pixel_column;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_full <= 1'b0;
      running   <= 1'b0;
      pair      <= 4'd0;
    end else begin
      if (handoff) begin
        held_full <= 1'b1;
      end else if (running && pair == 4'd15) begin
        held_full <= 1'b0;
      end
      if (entry_start) begin
        running <= 1'b1;
        pair    <= 4'd0;
      end else if (running) begin
        pair <= pair + 4'd1;
        if (pair == 4'd15) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Each lane gets its own copy of the reciprocal, because every bit of it feeds some forty gates of the
  // products and the load would otherwise hold up stage 2.
  nlm_clock_gate u_run_gate (
    .clk        (clk),
    .enable     (entry_start),
    .test_enable(test_enable),
    .gated_clk  (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_reciprocal[0] <= held_reciprocal;
    run_reciprocal[1] <= held_reciprocal;
  end

  // Select each pair of sums a cycle before it is added, so that the sixteen-way selection and the adder
  // fall in separate cycles. lead_pair is one ahead of pair while running, and 0 in the cycle of
  // entry_start.
  always_ff @(posedge clk) begin
    if (reset) begin
      lead_pair <= 4'd0;
    end else if (entry_start) begin
      lead_pair <= 4'd1;
    end else if (running && pair != 4'd15) begin
      lead_pair <= lead_pair + 4'd1;
    end else begin
      lead_pair <= 4'd0;
    end
  end

  // selected pair
  nlm_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (entry_start || running),
    .test_enable(test_enable),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      pair_sums[lane] <= held_sums[{lead_pair, lane[0]}];
    end
  end

  // stage 1: add half the weight sum
  nlm_clock_gate u_numerator_gate (
    .clk        (clk),
    .enable     (running),
    .test_enable(test_enable),
    .gated_clk  (numerator_clk)
  );

  always_ff @(posedge numerator_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      numerator[lane] <= {1'b0, pair_sums[lane]} + {10'd0, held_half};
    end
    numerator_pair <= pair;
  end

  // Stage 2: products with the four six-bit slices of the reciprocal, written as rows that the slice bits
  // select. The slices stay fixed for a whole pixel, so the rows come straight from their registers, where
  // a product operator would recode the slices again in every cycle. Only bits 38 to 31 of the full
  // product are wanted and it is below 2^39, so the lowest product's six low bits (which meet no other
  // term) and the highest product's bits from 21 up (which land at 2^39 or above) are not kept.
  nlm_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (numerator_valid),
    .test_enable(test_enable),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [3:0][25:0] product;
      for (int s = 0; s < 4; s++) begin
        product[s] = 26'd0;
        for (int i = 0; i < 6; i++) begin
          product[s] = product[s] + (run_reciprocal[lane][s * 6 + i] ? ({6'd0, numerator[lane]} << i) : 26'd0);
        end
      end
      partial_low[lane]       <= product[0][25:6];
      partial_middle[lane][0] <= product[1];
      partial_middle[lane][1] <= product[2];
      partial_high[lane]      <= product[3][20:0];
    end
    partial_pair <= numerator_pair;
  end

  // stage 3: quotient bits 38 to 31, modulo 2^39
  nlm_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (partial_valid),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [38:0] total;
      total = {13'd0, partial_low[lane], 6'd0}
            + {7'd0, partial_middle[lane][0], 6'd0}
            + {1'd0, partial_middle[lane][1], 12'd0}
            + {partial_high[lane], 18'd0};
      write_data[lane * 8 +: 8] <= total[38:31];
    end
    write_pair <= partial_pair;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      numerator_valid <= 1'b0;
      partial_valid   <= 1'b0;
      write_valid     <= 1'b0;
    end else begin
      numerator_valid <= running;
      partial_valid   <= numerator_valid;
      write_valid     <= partial_valid;
    end
  end

endmodule
