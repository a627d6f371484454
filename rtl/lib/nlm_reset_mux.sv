// Test-mode reset select
module nlm_reset_mux (
  input  logic test_mode,
  input  logic pin_rst_n,
  input  logic func_rst_n,
  output logic rst_out_n
);

  logic func_select;

  // Kit cells keep the select apart from the registers that it resets. Merged
  // into their logic, it left the raw pin on a path that case analysis on
  // test_mode could not cut.
  INVx1_ASAP7_75t_R u_invert (
    .Y(func_select),
    .A(test_mode)
  );

  AO22x2_ASAP7_75t_R u_select (
    .Y (rst_out_n),
    .A1(test_mode),
    .A2(pin_rst_n),
    .B1(func_select),
    .B2(func_rst_n)
  );

endmodule
