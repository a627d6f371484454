// Tile clock, reset and clamps
module nlm_top_tile_power #(
  parameter int WIDTH = 97
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             rst_core_n,
  input  logic             clock_on,
  input  logic             reset_release,
  input  logic             clamp_open,
  output logic             tile_clk,
  output logic             tile_rst_n,
  input  logic [7:0]       scan_in,
  output logic [7:0]       tile_scan_in,
  input  logic             tile_in_ready,
  input  logic [WIDTH-1:0] tile_out,
  output logic [WIDTH-1:0] tile_out_clamped,
  output logic             ready_near,
  output logic             edge_tie
);

  logic clock_enable;
  logic reset_hold_n;
  logic open_enable;
  logic ready_clamped;

  // These reset to the safe state: clock stopped, tile in reset, clamps closed.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
      reset_hold_n <= 1'b0;
      open_enable <= 1'b0;
    end else begin
      clock_enable <= clock_on;
      reset_hold_n <= reset_release;
      open_enable <= clamp_open;
    end
  end

  // An edge input of tile 0 or 7 is high only while the tile clock runs,
  // so that no input of an unpowered tile is driven high.
  assign edge_tie = clock_enable;

  nlm_clock_gate u_clock_gate (
    .clk        (clk_core),
    .enable     (clock_enable),
    .test_enable(test_mode | scan_en),
    .gated_clk  (tile_clk)
  );

  // Scan shift and capture drive the tile reset straight from the pin,
  // through one multiplexer per tile so that no gate is shared across the die.
  nlm_reset_mux u_reset_mux (
    .test_mode (test_mode),
    .pin_rst_n (rst_core_n),
    .func_rst_n(reset_hold_n),
    .rst_out_n (tile_rst_n)
  );

  // Hold the scan inputs at 0 outside test mode, like every other input of
  // a tile whose rail may be off. Each tile has its own gates, because a
  // gate shared by all eight would drive a net across the die that only
  // test mode times.
  nlm_clamp #(
    .WIDTH(8)
  ) u_scan_in_clamp (
    .tile_out(scan_in),
    .open    (test_mode),
    .clamped (tile_scan_in)
  );

  nlm_clamp #(
    .WIDTH(WIDTH)
  ) u_clamp (
    .tile_out(tile_out),
    .open    (test_mode | open_enable),
    .clamped (tile_out_clamped)
  );

  nlm_clamp #(
    .WIDTH(1)
  ) u_ready_clamp (
    .tile_out(tile_in_ready),
    .open    (test_mode | open_enable),
    .clamped (ready_clamped)
  );

  // first stage of the credit view, beside the tile
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready_near <= 1'b0;
    end else begin
      ready_near <= ready_clamped;
    end
  end

endmodule
