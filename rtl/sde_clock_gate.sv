// Clock gate wrapper
module sde_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

  ICGx2_ASAP7_75t_SL u_icg (
      .GCLK (gated_clk),
      .ENA  (enable),
      .SE   (scan_en),
      .CLK  (clk)
  );

endmodule
