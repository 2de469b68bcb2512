// Scan clock mux at the root of one clock tree
module enc_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // Kit cells, so that the flow can find the mux by instance and keep it.
  // scan_mode is static in both modes, so the AND-OR form cannot glitch.
  logic func_select;

  INVx2_ASAP7_75t_R u_select_inv (
    .A(scan_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_R u_clock_ao22 (
    .A1(func_clk),
    .A2(func_select),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y (clk_out)
  );

endmodule
