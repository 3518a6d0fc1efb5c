// Test clock mux
module sde_test_clock_mux (
    input  logic func_clk,
    input  logic scan_clk,
    input  logic scan_mode,
    output logic clk_out
);

  logic func_select;

  // Select scan_clk in scan mode, which is static, so a gate mux is safe
  INVx1_ASAP7_75t_SL u_mode_inv (
      .A (scan_mode),
      .Y (func_select)
  );

  AO22x2_ASAP7_75t_SL u_mux (
      .A1 (func_clk),
      .A2 (func_select),
      .B1 (scan_clk),
      .B2 (scan_mode),
      .Y  (clk_out)
  );

endmodule
