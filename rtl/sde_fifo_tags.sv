// Fill FIFO tag store
module sde_fifo_tags (
    input  logic         clk,
    input  logic         write,
    input  logic [5:0]   write_addr,
    input  logic [2:0]   write_tag,
    output logic [191:0] tags
);

  // Beat type and last flag of each entry, read across the crossing once the
  // synchronized write pointer has passed the entry
  logic [2:0] entry [64];

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_addr] <= write_tag;
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      tags[3*i+:3] = entry[i];
    end
  end

endmodule
