// Schedule tables
module sde_tables
  import sde_pkg::*;
(
    input  logic         clk,
    input  logic         pack_clk,

    input  logic         sched_wr_en,
    input  logic         sched_wr_table,
    input  logic         sched_wr_half,
    input  logic [5:0]   sched_wr_slot,
    input  logic [255:0] sched_wr_data,

    input  logic [5:0]   advance_slot,
    output logic [6:0]   advance,

    input  logic         stim_rd_en,
    input  logic [5:0]   stim_rd_slot,
    output logic [6:0]   stim_advance,
    output logic [351:0] stim_settings,
    output logic [63:0]  stim_valid_mask,

    input  logic         resp_rd_en,
    input  logic [5:0]   resp_rd_slot,
    output logic [351:0] resp_settings,
    output logic [63:0]  resp_valid_mask
);

  // Advances above 64 count as 64
  function automatic logic [6:0] clamp_advance(input logic [6:0] raw);
    return raw[6] ? 7'd64 : raw;
  endfunction

  // Write selects
  logic stim_wr0;
  logic stim_wr1;
  logic resp_wr0;
  logic resp_wr1;

  assign stim_wr0 = sched_wr_en && !sched_wr_table && !sched_wr_half;
  assign stim_wr1 = sched_wr_en && !sched_wr_table && sched_wr_half;
  assign resp_wr0 = sched_wr_en && sched_wr_table && !sched_wr_half;
  assign resp_wr1 = sched_wr_en && sched_wr_table && sched_wr_half;

  // Stimulus table pair
  logic [255:0] stim_rdata0;
  logic [255:0] stim_rdata1;

  sde_ram_64x256 u_tsched0 (
      .clk    (clk),
      .enable (stim_wr0 || stim_rd_en),
      .write  (stim_wr0),
      .addr   (stim_wr0 ? sched_wr_slot : stim_rd_slot),
      .wdata  (sched_wr_data),
      .rdata  (stim_rdata0)
  );

  sde_ram_64x256 u_tsched1 (
      .clk    (clk),
      .enable (stim_wr1 || stim_rd_en),
      .write  (stim_wr1),
      .addr   (stim_wr1 ? sched_wr_slot : stim_rd_slot),
      .wdata  (sched_wr_data),
      .rdata  (stim_rdata1)
  );

  // Response table pair
  logic [255:0] resp_rdata0;
  logic [255:0] resp_rdata1;

  sde_ram_64x256 u_rsched0 (
      .clk    (clk),
      .enable (resp_wr0 || resp_rd_en),
      .write  (resp_wr0),
      .addr   (resp_wr0 ? sched_wr_slot : resp_rd_slot),
      .wdata  (sched_wr_data),
      .rdata  (resp_rdata0)
  );

  sde_ram_64x256 u_rsched1 (
      .clk    (clk),
      .enable (resp_wr1 || resp_rd_en),
      .write  (resp_wr1),
      .addr   (resp_wr1 ? sched_wr_slot : resp_rd_slot),
      .wdata  (sched_wr_data),
      .rdata  (resp_rdata1)
  );

  // Flop copy of the stimulus advances for the issue decision
  logic [6:0] advance_copy [64];

  always_ff @(posedge clk) begin
    if (stim_wr0) begin
      advance_copy[sched_wr_slot] <= clamp_advance(sched_wr_data[6:0]);
    end
  end

  assign advance = advance_copy[advance_slot];

  // Slot fields across the macro pair
  logic [511:0] stim_slot;
  logic [511:0] resp_slot;

  assign stim_slot = {stim_rdata1, stim_rdata0};
  assign resp_slot = {resp_rdata1, resp_rdata0};

  // Capture the stimulus slot (pipeline cycle 1)
  always_ff @(posedge pack_clk) begin
    stim_advance <= clamp_advance(stim_slot[SLOT_ADVANCE_LSB+:7]);
    stim_settings <= {stim_slot[SLOT_STAGE6_LSB+:160], stim_slot[SLOT_STAGE0_LSB+:192]};
    stim_valid_mask <= stim_slot[SLOT_VALID_LSB+:64];
  end

  // Response fields, registered by the response control
  assign resp_settings = {resp_slot[SLOT_STAGE6_LSB+:160], resp_slot[SLOT_STAGE0_LSB+:192]};
  assign resp_valid_mask = resp_slot[SLOT_VALID_LSB+:64];

endmodule
