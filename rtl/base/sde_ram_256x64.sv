// Pattern buffer macro wrapper
//
// Release 1.1 form of this wrapper, without the macro clock gate, with the
// GATED parameter of the wrapper in rtl/ taken and not used.
// Releases 1.2 to 1.4 built their layout from a base netlist synthesized
// with this form and added the gates of the wrapper in rtl/ by ECO after
// routing (flow/macro_gates.tcl). The build no longer reads this file; the
// rules that did are in tools/tools.mk at commit dffb6a7.
module sde_ram_256x64 #(
    // Taken and not used: the base form has no gate
    parameter bit GATED = 1'b0
) (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

  fakeram_256x64 u_macro (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (write),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (enable)
  );

endmodule
