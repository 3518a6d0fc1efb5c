// Fill FIFO macro wrapper
//
// Release 1.1 form of this wrapper, without the write clock gate.
// Releases 1.2 to 1.4 built their layout from a base netlist synthesized
// with this form and added the gates of the wrapper in rtl/ by ECO after
// routing (flow/macro_gates.tcl). The build no longer reads this file; the
// rules that did are in tools/tools.mk at commit dffb6a7.
module sde_regfile_64x64 (
    input  logic        write_clk,
    input  logic        write,
    input  logic [5:0]  write_addr,
    input  logic [63:0] wdata,
    input  logic        read_clk,
    input  logic        read,
    input  logic [5:0]  read_addr,
    output logic [63:0] rdata
);

  fakeregfile_64x64 u_macro (
      .rdata_out (rdata),
      .raddr_in  (read_addr),
      .waddr_in  (write_addr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}}),
      .wen_in    (write),
      .ren_in    (read),
      .wclk      (write_clk),
      .rclk      (read_clk)
  );

endmodule
