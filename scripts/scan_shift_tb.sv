// Scan shift bench for the tile netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;

  logic        clk_core = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs rest at 0 during shift
  nlm_tile dut (
    .clk_core       (clk_core),
    .rst_n          (1'b1),
    .in_valid       (1'b0),
    .in_data        (64'd0),
    .in_last        (1'b0),
    .in_sig         (24'd0),
    .in_sof         (1'b0),
    .in_row_done    (1'b0),
    .in_frame_done  (1'b0),
    .in_filter_shift(3'd0),
    .in_frame       (1'b0),
    .in_west_edge   (1'b0),
    .in_east_edge   (1'b0),
    .in_ready       (),
    .res_valid      (),
    .res_data       (),
    .res_last       (),
    .res_row        (),
    .res_col        (),
    .res_frame      (),
    .res_ready      (1'b0),
    .bist_start     (1'b0),
    .bist_busy      (),
    .bist_done      (),
    .bist_fail      (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clock at 10 ns
  always #5 clk_core = ~clk_core;

  int          length [CHAINS];
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][MAX_LENGTH * 2 + 64];
  int          cycles;
  int          errors;
  int          checked;
  logic        expected;

  initial begin
    // Read the chain lengths of the stitch record
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $fatal(1, "scan_shift_tb: +length%0d missing", k);
      end
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $fatal(1, "scan_shift_tb: chain %0d length %0d out of range", k, length[k]);
      end
      cycles = (length[k] > cycles) ? length[k] : cycles;
      lfsr[k] = 16'hACE1 ^ (16'h1357 * (k + 1));
    end
    cycles = cycles * 2 + 32;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift_tb: chain %0d holds %0d flops", k, length[k]);
    end
    $display("scan_shift_tb: %0d shift cycles", cycles);

    // Shift a pseudo-random stream through every chain, twice its length
    errors = 0;
    checked = 0;
    for (int t = 1; t <= cycles; t++) begin
      @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = {lfsr[k][14:0], lfsr[k][15] ^ lfsr[k][13] ^ lfsr[k][12] ^ lfsr[k][10]};
        sent[k][t] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
      end
      @(posedge clk_core);
      #2;

      // After edge t the last flop of chain k holds the bit sent before edge t - L + 1
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k]) begin
          expected = sent[k][t - length[k] + 1];
          checked++;
          if (scan_out[k] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", k, t, scan_out[k],
                       expected);
            end
          end
        end
      end
      if (t % 1000 == 0) begin
        $display("scan_shift_tb: %0d cycles, %0d bits checked, %0d errors", t, checked, errors);
      end
    end

    if (errors != 0) begin
      $error("scan_shift_tb: FAIL, %0d of %0d bits wrong", errors, checked);
    end else begin
      $display("scan_shift_tb: PASS, %0d bits checked on %0d chains", checked, CHAINS);
    end
    $finish;
  end

endmodule
