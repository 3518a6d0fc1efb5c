// Masked response compare
module sde_compare (
    input  logic        clk,
    input  logic [63:0] word,
    input  logic [63:0] expected,
    input  logic [63:0] care,
    output logic [63:0] fail_bits,
    output logic        fail
);

  logic [63:0] difference;

  assign difference = (word ^ expected) & care;

  // Register stage 5
  always_ff @(posedge clk) begin
    fail_bits <= difference;
    fail <= |difference;
  end

endmodule
