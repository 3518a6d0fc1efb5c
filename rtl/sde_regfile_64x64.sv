// Fill FIFO macro wrapper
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

  // Clock the write port only in the cycles that write: the macro's Liberty
  // model charges a full access on every clock edge, enabled or not (Power
  // run record, Release 1.1 measurement). The read clock stays free, since
  // the core clock tree leaves no room for a gate's delay at the read clock
  // pins (specification, section Power). The macro holds no scan flops, so
  // the gate's test enable is tied low.
  logic macro_write_clk;

  sde_clock_gate u_write_gate (
      .clk       (write_clk),
      .enable    (write),
      .scan_en   (1'b0),
      .gated_clk (macro_write_clk)
  );

  fakeregfile_64x64 u_macro (
      .rdata_out (rdata),
      .raddr_in  (read_addr),
      .waddr_in  (write_addr),
      .wdata_in  (wdata),
      .wmask_in  ({64{1'b1}}),
      .wen_in    (write),
      .ren_in    (read),
      .wclk      (macro_write_clk),
      .rclk      (read_clk)
  );

endmodule
