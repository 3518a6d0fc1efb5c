// Inverse Benes network, three pipeline stages
module sde_inverse_benes (
    input  logic         clk,
    input  logic [63:0]  word_in,
    input  logic [351:0] settings,
    output logic [63:0]  word_out
);

  logic [63:0]  first_word;
  logic [63:0]  first_result;
  logic [223:0] first_settings;
  logic [63:0]  second_word;
  logic [63:0]  second_result;
  logic [95:0]  second_settings;
  logic [63:0]  third_result;

  // Apply stages 10 to 7
  always_comb begin
    first_result = word_in;
    for (int k = 10; k >= 7; k--) begin
      first_result = sde_pkg::benes_stage(first_result, settings[32*k+:32], k);
    end
  end

  always_ff @(posedge clk) begin
    first_word <= first_result;
    first_settings <= settings[223:0];
  end

  // Apply stages 6 to 3
  always_comb begin
    second_result = first_word;
    for (int k = 6; k >= 3; k--) begin
      second_result = sde_pkg::benes_stage(second_result, first_settings[32*k+:32], k);
    end
  end

  always_ff @(posedge clk) begin
    second_word <= second_result;
    second_settings <= first_settings[95:0];
  end

  // Apply stages 2 to 0
  always_comb begin
    third_result = second_word;
    for (int k = 2; k >= 0; k--) begin
      third_result = sde_pkg::benes_stage(third_result, second_settings[32*k+:32], k);
    end
  end

  always_ff @(posedge clk) begin
    word_out <= third_result;
  end

endmodule
