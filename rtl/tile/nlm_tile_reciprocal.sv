// Reciprocal of the weight sum
module nlm_tile_reciprocal (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        start,
  input  logic [10:0] weight_sum,
  input  logic        clear,
  output logic        done,
  output logic [10:0] divisor,
  output logic [23:0] reciprocal
);

  // ceil(2^31 / W), two quotient bits a cycle, then a cycle to round up
  logic        busy;
  logic [3:0]  steps;
  logic [10:0] remainder;
  logic [23:0] quotient;
  logic [12:0] divisor3;

  logic [13:0] shifted;
  logic [13:0] minus1;
  logic [13:0] minus2;
  logic [13:0] minus3;

  logic        divisor_clk;
  logic        divide_clk;

  assign shifted = {1'b0, remainder, 2'b00};
  assign minus1  = shifted - {3'd0, divisor};
  assign minus2  = shifted - {2'd0, divisor, 1'b0};
  assign minus3  = shifted - {1'b0, divisor3};

  always_ff @(posedge clk) begin
    if (reset) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      steps <= 4'd0;
    end else begin
      if (start) begin
        busy  <= 1'b1;
        done  <= 1'b0;
        steps <= 4'd0;
      end else if (busy) begin
        steps <= steps + 4'd1;
        if (steps == 4'd12) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end else if (clear) begin
        done <= 1'b0;
      end
    end
  end

  // divisor, held for the pixel
  nlm_clock_gate u_divisor_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(test_enable),
    .gated_clk  (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor  <= weight_sum;
    divisor3 <= {2'd0, weight_sum} + {1'b0, weight_sum, 1'b0};
  end

  // remainder and quotient, held after the rounding step
  nlm_clock_gate u_divide_gate (
    .clk        (clk),
    .enable     (start || busy),
    .test_enable(test_enable),
    .gated_clk  (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder <= 11'd128;
      quotient  <= 24'd0;
    end else if (steps == 4'd12) begin
      quotient <= quotient + {23'd0, remainder != 11'd0};
    end else if (!minus3[13]) begin
      remainder <= minus3[10:0];
      quotient  <= {quotient[21:0], 2'd3};
    end else if (!minus2[13]) begin
      remainder <= minus2[10:0];
      quotient  <= {quotient[21:0], 2'd2};
    end else if (!minus1[13]) begin
      remainder <= minus1[10:0];
      quotient  <= {quotient[21:0], 2'd1};
    end else begin
      remainder <= shifted[10:0];
      quotient  <= {quotient[21:0], 2'd0};
    end
  end

  assign reciprocal = quotient;

endmodule
