// Scan shift bench for the top netlist
`timescale 1ns / 1ps

module top_scan_shift_tb;

  localparam int TILES = 8;
  localparam int TILE_CHAINS = 8;
  localparam int INPUTS = 14;
  localparam int OUTPUTS = 70;
  localparam int MAX_LENGTH = 4096;
  localparam int FIRST_TOP_OUTPUT = TILES * TILE_CHAINS;

  logic                shift_clock = 1'b0;
  logic                test_mode = 1'b1;
  logic                scan_en = 1'b1;
  logic [INPUTS-1:0]   scan_in = '0;
  wire  [OUTPUTS-1:0]  scan_out;
  wire                 pwr_req;
  wire                 pwr_ack;

  // Reset pins stay high, so every domain is out of reset during shift
  nlm_top dut (
    .clk_core    (shift_clock),
    .rst_core_n  (1'b1),
    .cfg_clk     (shift_clock),
    .rst_cfg_n   (1'b1),
    .clk_isp     (shift_clock),
    .rst_isp_n   (1'b1),
    .hist_data   (64'd0),
    .hist_valid  (1'b0),
    .hist_sof    (1'b0),
    .hist_ready  (),
    .out_data    (),
    .out_valid   (),
    .out_last    (),
    .out_raw     (),
    .out_row     (),
    .out_col     (),
    .out_frame   (),
    .out_ready   (1'b0),
    .pt_in_data  (256'd0),
    .pt_in_valid (1'b0),
    .pt_out_data (),
    .pt_out_valid(),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (8'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .pwr_req     (pwr_req),
    .pwr_ack     (pwr_ack),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Power switch of the board, 20 ns each way
  assign #20 pwr_ack = (pwr_req === 1'b1);

  int          length [INPUTS];
  int          source [OUTPUTS];
  logic        invert [OUTPUTS];
  logic [15:0] lfsr [INPUTS];
  logic        sent [INPUTS][MAX_LENGTH * 2 + 64];
  int          wrong [OUTPUTS];
  int          cycles;
  int          errors;
  int          checked;
  int          power_samples;
  int          power_errors;
  int          failing;
  int          waited;
  logic        expected;

  // Sample pwr_req, which must stay 1 whenever test_mode is
  task automatic check_power(string when);
    if (test_mode) begin
      power_samples++;
      if (pwr_req !== 1'b1) begin
        power_errors++;
        if (power_errors <= 10) begin
          $display("top_scan_shift_tb: pwr_req %b in test_mode %s", pwr_req, when);
        end
      end
    end
  endtask

  initial begin
    // Read the chain lengths of both stitch records
    cycles = 0;
    for (int k = 0; k < INPUTS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $fatal(1, "top_scan_shift_tb: +length%0d missing", k);
      end
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $fatal(1, "top_scan_shift_tb: chain %0d length %0d out of range", k, length[k]);
      end
      cycles = (length[k] > cycles) ? length[k] : cycles;
      lfsr[k] = 16'hACE1 ^ (16'h1357 * (k + 1));
    end
    cycles = cycles * 2 + 32;

    // Map each scan output to the input that feeds it
    // Tile chains end on a buffer or an inverter that makes them true end to
    // end. The top's own chains end on a buffer after the last QN, so a chain
    // of odd length arrives inverted.
    for (int o = 0; o < OUTPUTS; o++) begin
      if (o < FIRST_TOP_OUTPUT) begin
        source[o] = o % TILE_CHAINS;
        invert[o] = 1'b0;
      end else begin
        source[o] = o - FIRST_TOP_OUTPUT + TILE_CHAINS;
        invert[o] = length[source[o]] % 2;
      end
      wrong[o] = 0;
    end
    for (int k = 0; k < TILE_CHAINS; k++) begin
      $display("top_scan_shift_tb: scan_in[%0d] feeds chain %0d of every tile, %0d flops", k, k, length[k]);
    end
    for (int o = FIRST_TOP_OUTPUT; o < OUTPUTS; o++) begin
      $display("top_scan_shift_tb: scan_in[%0d] -> scan_out[%0d], %0d flops, %s", source[o], o,
               length[source[o]], invert[o] ? "inverted" : "true");
    end
    $display("top_scan_shift_tb: %0d shift cycles on %0d outputs", cycles, OUTPUTS);

    // Wait for the switch before the first shift edge
    power_samples = 0;
    power_errors = 0;
    check_power("at start");
    waited = 0;
    while (pwr_ack !== 1'b1 && waited < 200) begin
      #1;
      waited++;
      check_power("before shift");
    end
    if (pwr_ack !== 1'b1) begin
      $display("top_scan_shift_tb: pwr_ack still %b after %0d ns, shifting anyway", pwr_ack, waited);
    end else begin
      $display("top_scan_shift_tb: pwr_ack after %0d ns", waited);
    end

    // Shift a pseudo-random stream through every chain, twice the longest
    errors = 0;
    checked = 0;
    for (int t = 1; t <= cycles; t++) begin
      shift_clock = 1'b0;
      check_power("at the falling edge");
      for (int k = 0; k < INPUTS; k++) begin
        lfsr[k] = {lfsr[k][14:0], lfsr[k][15] ^ lfsr[k][13] ^ lfsr[k][12] ^ lfsr[k][10]};
        sent[k][t] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
      end
      #5 shift_clock = 1'b1;
      #2;
      check_power("after the rising edge");

      // After edge t a chain of length L shows the bit sent before edge t - L + 1
      for (int o = 0; o < OUTPUTS; o++) begin
        if (t >= length[source[o]]) begin
          expected = sent[source[o]][t - length[source[o]] + 1] ^ invert[o];
          checked++;
          if (scan_out[o] !== expected) begin
            errors++;
            wrong[o]++;
            if (errors <= 10) begin
              $display("top_scan_shift_tb: scan_out[%0d] cycle %0d: %b, expected %b", o, t, scan_out[o], expected);
            end
          end
        end
      end
      #3;
      if (t % 500 == 0) begin
        $display("top_scan_shift_tb: %0d cycles, %0d bits checked, %0d errors, %0d pwr_req samples not 1", t,
                 checked, errors, power_errors);
      end
    end

    // List the outputs that went wrong
    failing = 0;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (wrong[o] != 0) begin
        failing++;
        $display("top_scan_shift_tb: scan_out[%0d] wrong in %0d cycles", o, wrong[o]);
      end
    end

    if (errors != 0 || power_errors != 0 || power_samples == 0) begin
      $error("top_scan_shift_tb: FAIL, %0d of %0d scan bits wrong on %0d outputs, %0d of %0d pwr_req samples not 1",
             errors, checked, failing, power_errors, power_samples);
    end else begin
      $display("top_scan_shift_tb: PASS, %0d bits checked on %0d chains, pwr_req 1 in all %0d samples", checked,
               OUTPUTS, power_samples);
    end
    $finish;
  end

endmodule
