// Patch distance unit
module nlm_tile_distance (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic [8:0][23:0] center,
  input  logic [8:0][23:0] patch,
  input  logic             in_valid,
  input  logic [5:0]       in_rank,
  input  logic             in_first,
  input  logic             in_last,
  output logic             out_valid,
  output logic [5:0]       out_rank,
  output logic             out_first,
  output logic             out_last,
  output logic [8:0]       out_distance
);

  logic [17:0][4:0] quarter_sum;
  logic [2:0][7:0]  third_sum;

  logic       valid_a;
  logic       valid_b;
  logic [5:0] rank_a;
  logic [5:0] rank_b;
  logic       first_a;
  logic       first_b;
  logic       last_a;
  logic       last_b;

  logic       stage1_clk;
  logic       stage2_clk;
  logic       stage3_clk;

  // stage clocks, each on its input valid
  nlm_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(test_enable),
    .gated_clk  (stage1_clk)
  );

  nlm_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (valid_a),
    .test_enable(test_enable),
    .gated_clk  (stage2_clk)
  );

  nlm_clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (valid_b),
    .test_enable(test_enable),
    .gated_clk  (stage3_clk)
  );

  // stage 1: code differences, summed four at a time
  always_ff @(posedge stage1_clk) begin
    for (int q = 0; q < 18; q++) begin
      logic [4:0] sum;
      sum = 5'd0;
      for (int g = 0; g < 4; g++) begin
        sum = sum + {2'd0, code_difference(center[q / 2][((q % 2) * 4 + g) * 3 +: 3], patch[q / 2][((q % 2) * 4 + g) * 3 +: 3])};
      end
      quarter_sum[q] <= sum;
    end
    rank_a <= in_rank;
  end

  // stage 2: three partial sums of six
  always_ff @(posedge stage2_clk) begin
    for (int t = 0; t < 3; t++) begin
      logic [7:0] sum;
      sum = 8'd0;
      for (int q = 0; q < 6; q++) begin
        sum = sum + {3'd0, quarter_sum[t * 6 + q]};
      end
      third_sum[t] <= sum;
    end
    rank_b <= rank_a;
  end

  // stage 3: distance
  always_ff @(posedge stage3_clk) begin
    out_distance <= {1'b0, third_sum[0]} + {1'b0, third_sum[1]} + {1'b0, third_sum[2]};
    out_rank     <= rank_b;
  end

  // valid and marker tags, on the free clock for their reset
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_a   <= 1'b0;
      valid_b   <= 1'b0;
      out_valid <= 1'b0;
      first_a   <= 1'b0;
      first_b   <= 1'b0;
      out_first <= 1'b0;
      last_a    <= 1'b0;
      last_b    <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      valid_a   <= in_valid;
      valid_b   <= valid_a;
      out_valid <= valid_b;
      first_a   <= in_first;
      first_b   <= first_a;
      out_first <= first_b;
      last_a    <= in_last;
      last_b    <= last_a;
      out_last  <= last_b;
    end
  end

  function automatic logic [2:0] code_difference(input logic [2:0] a, input logic [2:0] b);
    return (a >= b) ? a - b : b - a;
  endfunction

endmodule
