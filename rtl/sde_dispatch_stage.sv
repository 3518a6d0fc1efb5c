// Staging register for one buffer type
module sde_dispatch_stage (
    input  logic         clk,
    input  logic         restart,
    input  logic         scan_en,

    input  logic         load,
    input  logic         load_words,
    input  logic [255:0] read_data,
    output logic         load_ok,
    output logic         space,
    output logic         valid,
    output logic [255:0] data,

    input  logic         free,
    input  logic         ready,
    input  logic         set_end,
    output logic         take,
    output logic         wr_en,
    output logic [7:0]   wr_addr,
    output logic [63:0]  wr_data
);

  logic [1:0] index;
  logic       loading;
  logic       data_clk;

  assign wr_en = valid && free;
  assign take = wr_en && ready;
  assign wr_data = data[64*index+:64];

  // Read data is taken only at the edge where the last word leaves
  assign load_ok = !valid || (index == 2'd3 && take);
  assign loading = load && load_ok;

  // At most two words left, so a read issued now lands after they are written
  assign space = !valid || index[1];

  sde_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (loading),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      valid <= 1'b0;
      index <= 2'd0;
    end else if (loading) begin
      valid <= load_words;
      index <= 2'd0;
    end else if (take) begin
      valid <= index != 2'd3;
      index <= index + 2'd1;
    end
  end

  // Word address in the half being filled
  always_ff @(posedge clk) begin
    if (restart || set_end) begin
      wr_addr <= '0;
    end else if (take) begin
      wr_addr <= wr_addr + 8'd1;
    end
  end

endmodule
