// Best eight of one distance unit
module nlm_tile_sort (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [5:0]       in_rank,
  input  logic [8:0]       in_distance,
  input  logic             in_first,
  output logic [7:0]       list_valid,
  output logic [7:0][14:0] list_key
);

  logic [14:0] key;
  logic [7:0]  ahead;
  logic        list_clk;

  assign key = {in_distance, in_rank};

  // the list stays sorted, so the insertion point is where 'ahead' first turns on
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ahead[i] = !list_valid[i] || (key < list_key[i]);
    end
  end

  // list clock, open for a score, a first step or the reset
  nlm_clock_gate u_list_gate (
    .clk        (clk),
    .enable     (reset || in_first || in_valid),
    .test_enable(test_enable),
    .gated_clk  (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (reset) begin
      list_valid <= 8'd0;
    end else if (in_first) begin
      list_valid <= {7'd0, in_valid};
    end else if (in_valid) begin
      if (ahead[0]) begin
        list_valid[0] <= 1'b1;
      end
      for (int i = 1; i < 8; i++) begin
        if (ahead[i]) begin
          list_valid[i] <= ahead[i - 1] ? list_valid[i - 1] : 1'b1;
        end
      end
    end
  end

  always_ff @(posedge list_clk) begin
    if (in_first) begin
      list_key[0] <= key;
    end else if (in_valid) begin
      if (ahead[0]) begin
        list_key[0] <= key;
      end
      for (int i = 1; i < 8; i++) begin
        if (ahead[i]) begin
          list_key[i] <= ahead[i - 1] ? list_key[i - 1] : key;
        end
      end
    end
  end

endmodule
