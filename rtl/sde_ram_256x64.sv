// Pattern buffer macro wrapper
module sde_ram_256x64 #(
    // Clock the macro only in the cycles that access it
    parameter bit GATED = 1'b0
) (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

  // The macro's Liberty model charges a full access on every clock edge,
  // enabled or not (Power run record, Release 1.1 measurement). A gated
  // macro gets a clock edge only in the cycles whose enable is high. The
  // macro holds no scan flops, so the gate's test enable is tied low.
  logic macro_clk;

  if (GATED) begin : g_gate
    sde_clock_gate u_macro_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (1'b0),
        .gated_clk (macro_clk)
    );
  end else begin : g_free
    assign macro_clk = clk;
  end

  fakeram_256x64 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (write),
      .wd_in   (wdata),
      .clk     (macro_clk),
      .ce_in   (enable)
  );

endmodule
