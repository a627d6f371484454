`timescale 1ns/1ps
// Tile activity dump over the window
module nlm_power_window_dump;
  real from_ns;
  real to_ns;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns)) from_ns = 21158;
    if (!$value$plusargs("window_to_ns=%f", to_ns)) to_ns = 23716;
    $dumpfile("tiles.vcd");
    $dumpvars(0, u_tile0);
    $dumpvars(0, u_tile3);
    $dumpoff;
    #(from_ns);
    $dumpon;
    #(to_ns - from_ns);
    $dumpoff;
  end
endmodule

bind nlm_top nlm_power_window_dump u_power_window_dump ();
