// Register read watch for netlist runs
`timescale 1ns / 1ps

module bist_netlist_watch (
  input logic        cfg_clk,
  input logic        rst_cfg_n,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [7:0]  cfg_addr,
  input logic        cfg_ack,
  input logic [31:0] cfg_rdata
);

  int reads;
  int unknown;

  // Sample where the bench does, 1 ns after the edge. The bench keeps read
  // data in two-state variables, which would turn an unknown BIST_FAIL bit
  // into a pass, so any X or Z on an acknowledged read is an error here.
  always @(posedge cfg_clk) begin
    #(1.0);
    if (rst_cfg_n === 1'b1 && cfg_req === 1'b1 && cfg_we === 1'b0 && cfg_ack !== 1'b0) begin
      reads++;
      if (cfg_ack !== 1'b1 || $isunknown(cfg_rdata)) begin
        unknown++;
        $error("bist_netlist_watch: read of register %0d gives ack %b, data %h", cfg_addr, cfg_ack, cfg_rdata);
      end

      // Show every result read, because the bench stops printing its errors after 20
      if (cfg_addr == 8'd6 || cfg_addr == 8'd7) begin
        $display("[%0t] bist_netlist_watch: BIST_FAIL%0d reads %h", $time, cfg_addr - 8'd6, cfg_rdata);
      end
    end
  end

  final $display("bist_netlist_watch: %0d register reads, %0d with unknown bits", reads, unknown);

endmodule

bind nlm_tb bist_netlist_watch u_bist_netlist_watch (.*);
