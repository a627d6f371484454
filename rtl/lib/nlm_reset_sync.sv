// Reset synchronizer
module nlm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift and capture drive the domain's reset straight from the pin.
  nlm_reset_mux u_reset_mux (
    .test_mode (test_mode),
    .pin_rst_n (rst_in_n),
    .func_rst_n(stage2),
    .rst_out_n (rst_out_n)
  );

endmodule
