// Funnel rotator
module sde_rotator (
    input  logic         pack_clk,
    input  logic [127:0] window,
    input  logic [5:0]   offset,
    input  logic [6:0]   advance,
    output logic [63:0]  word
);

  // Byte step (pipeline cycle 3)
  logic [70:0] coarse;
  logic [2:0]  fine;
  logic [6:0]  length;

  always_ff @(posedge pack_clk) begin
    coarse <= window[{1'b0, offset[5:3], 3'b000} +: 71];
    fine <= offset[2:0];
    length <= advance;
  end

  // Bit step and zero the bits past the advance (pipeline cycle 4)
  logic [63:0] keep;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      keep[i] = length > 7'(i);
    end
  end

  always_ff @(posedge pack_clk) begin
    word <= coarse[{4'd0, fine} +: 64] & keep;
  end

endmodule
