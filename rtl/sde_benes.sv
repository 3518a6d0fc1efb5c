// Stimulus Benes network
module sde_benes (
    input  logic         pack_clk,
    input  logic [63:0]  word,
    input  logic [351:0] settings,
    input  logic [63:0]  valid_mask,
    output logic [63:0]  permuted,
    output logic [63:0]  permuted_mask
);

  // Delay the settings of each stage group to its pipeline cycle
  logic [127:0] settings_low [3];
  logic [127:0] settings_mid [4];
  logic [95:0]  settings_high [5];
  logic [63:0]  mask_delay [5];

  always_ff @(posedge pack_clk) begin
    settings_low[0] <= settings[127:0];
    settings_mid[0] <= settings[255:128];
    settings_high[0] <= settings[351:256];
    mask_delay[0] <= valid_mask;
    for (int i = 1; i < 3; i++) begin
      settings_low[i] <= settings_low[i - 1];
    end
    for (int i = 1; i < 4; i++) begin
      settings_mid[i] <= settings_mid[i - 1];
    end
    for (int i = 1; i < 5; i++) begin
      settings_high[i] <= settings_high[i - 1];
    end
    for (int i = 1; i < 5; i++) begin
      mask_delay[i] <= mask_delay[i - 1];
    end
  end

  // Stages 0 to 3 (pipeline cycle 5)
  logic [63:0] low_comb;
  logic [63:0] low_word;

  always_comb begin
    low_comb = word;
    for (int k = 0; k < 4; k++) begin
      low_comb = sde_pkg::benes_stage(low_comb, settings_low[2][32*k+:32], k);
    end
  end

  always_ff @(posedge pack_clk) begin
    low_word <= low_comb;
  end

  // Stages 4 to 7 (pipeline cycle 6)
  logic [63:0] mid_comb;
  logic [63:0] mid_word;

  always_comb begin
    mid_comb = low_word;
    for (int k = 4; k < 8; k++) begin
      mid_comb = sde_pkg::benes_stage(mid_comb, settings_mid[3][32*(k-4)+:32], k);
    end
  end

  always_ff @(posedge pack_clk) begin
    mid_word <= mid_comb;
  end

  // Stages 8 to 10 (pipeline cycle 7)
  logic [63:0] high_comb;

  always_comb begin
    high_comb = mid_word;
    for (int k = 8; k < 11; k++) begin
      high_comb = sde_pkg::benes_stage(high_comb, settings_high[4][32*(k-8)+:32], k);
    end
  end

  always_ff @(posedge pack_clk) begin
    permuted <= high_comb;
    permuted_mask <= mask_delay[4];
  end

endmodule
