// Weighted histogram sums
module nlm_tile_accumulate (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic                  tag_valid,
  input  logic [1:0]            tag_bank,
  input  logic [7:0]            tag_weight,
  input  logic                  tag_half,
  input  logic                  tag_first,
  input  logic                  tag_last,
  input  logic [3:0][127:0]     hist_rdata,

  input  logic                  recip_done,
  input  logic                  norm_release,
  output logic                  handoff,
  output logic [31:0][18:0]     sums
);

  logic [127:0]     read_word;
  logic             word_valid;
  logic [7:0]       word_weight;
  logic             word_half;
  logic             word_first;
  logic             word_last;

  logic [15:0][15:0] product;
  logic              product_valid;
  logic              product_half;
  logic              product_first;
  logic              product_last;

  logic              sums_done;
  logic [1:0]        half_clk;
  logic              word_clk;
  logic              product_clk;

  // read register straight after the bank multiplexer
  nlm_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (tag_valid),
    .test_enable(test_enable),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    read_word   <= hist_rdata[tag_bank];
    word_weight <= tag_weight;
    word_half   <= tag_half;
    word_first  <= tag_first;
    word_last   <= tag_last;
  end

  // products
  nlm_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (word_valid),
    .test_enable(test_enable),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int b = 0; b < 16; b++) begin
      product[b] <= read_word[b * 8 +: 8] * word_weight;
    end
    product_half  <= word_half;
    product_first <= word_first;
    product_last  <= word_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid    <= 1'b0;
      product_valid <= 1'b0;
      sums_done     <= 1'b0;
    end else begin
      word_valid    <= tag_valid;
      product_valid <= word_valid;
      if (product_valid && product_last) begin
        sums_done <= 1'b1;
      end else if (handoff) begin
        sums_done <= 1'b0;
      end
    end
  end

  // accumulators, one gated group for each half of the bins
  for (genvar h = 0; h < 2; h++) begin : g_half
    nlm_clock_gate u_gate (
      .clk        (clk),
      .enable     (product_valid && (product_half == h[0])),
      .test_enable(test_enable),
      .gated_clk  (half_clk[h])
    );

    logic [15:0][18:0] half_sums;

    always_ff @(posedge half_clk[h]) begin
      if (product_valid && (product_half == h[0])) begin
        for (int b = 0; b < 16; b++) begin
          half_sums[b] <= (product_first ? 19'd0 : half_sums[b]) + {3'd0, product[b]};
        end
      end
    end

    assign sums[h * 16 +: 16] = half_sums;
  end

  assign handoff = sums_done && recip_done && norm_release;

endmodule
