// SRAM model fault switch
package nlm_sram_fault_pkg;

  // Set by the testbench alone. The initial value keeps random starts from
  // turning the fault on.
  bit read_bit0_stuck = 1'b0;

endpackage
