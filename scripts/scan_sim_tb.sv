// Scan shift simulation through every chain
`timescale 1ps/1ps

module scan_sim_tb;

  parameter int SITES = 5;
  `include "chains.svh"

  localparam int SCAN_PERIOD = 10000;
  localparam int EXTRA_CYCLES = 200;

  logic                 scan_clk = 1'b0;
  wire                  core_clk_out;
  logic [255:0]         fill_tdata = '0;
  logic [1:0]           fill_tuser = '0;
  wire                  fill_tready;
  wire  [64*SITES-1:0]  site_tx_data;
  wire  [SITES-1:0]     site_tx_valid;
  wire  [SITES-1:0]     site_tx_last;
  logic [64*SITES-1:0]  site_rx_data = '0;
  logic [SITES-1:0]     site_rx_valid = '0;
  logic [SITES-1:0]     site_rx_last = '0;
  wire  [SITES-1:0]     site_fail;
  logic [7:0]           ring_in_data = '0;
  wire  [7:0]           ring_out_data;
  wire                  ring_out_valid;
  logic [15:0]          scan_in = '0;
  wire  [15:0]          scan_out;

  // Functional clocks stand still in shift, and the resets are released
  pectolite_sde dut (
      .pll_a_clk      (1'b0),
      .pll_b_clk      (1'b0),
      .fill_clk       (1'b0),
      .ring_clk       (1'b0),
      .scan_clk       (scan_clk),
      .core_clk_out   (core_clk_out),
      .core_clk_sel   (1'b0),
      .core_rst_n     (1'b1),
      .fill_rst_n     (1'b1),
      .ring_rst_n     (1'b1),
      .fill_tdata     (fill_tdata),
      .fill_tuser     (fill_tuser),
      .fill_tlast     (1'b0),
      .fill_tvalid    (1'b0),
      .fill_tready    (fill_tready),
      .site_tx_data   (site_tx_data),
      .site_tx_valid  (site_tx_valid),
      .site_tx_last   (site_tx_last),
      .site_rx_data   (site_rx_data),
      .site_rx_valid  (site_rx_valid),
      .site_rx_last   (site_rx_last),
      .site_fail      (site_fail),
      .ring_in_data   (ring_in_data),
      .ring_in_valid  (1'b0),
      .ring_out_data  (ring_out_data),
      .ring_out_valid (ring_out_valid),
      .scan_mode      (1'b1),
      .scan_en        (1'b1),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
  );

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  initial begin
    int longest;
    int cycles;
    int errors [CHAIN_COUNT];
    int unknowns [CHAIN_COUNT];
    int checked [CHAIN_COUNT];
    bit sent [CHAIN_COUNT][$];
    int failed_chains;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      errors[chain] = 0;
      unknowns[chain] = 0;
      checked[chain] = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    $display("scan_sim: %0d chains, longest %0d flops, shifting %0d cycles of scan_clk", CHAIN_COUNT, longest, cycles);

    // Shift random bits in and compare each chain's output with its input
    // from exactly one chain length earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            errors[chain]++;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 500 == 499) begin
        $display("scan_sim: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan_sim: chain %2d, %4d flops: %0d bits checked, %0d wrong, %0d unknown",
               chain, CHAIN_LENGTH[chain], checked[chain], errors[chain], unknowns[chain]);
      if (checked[chain] < EXTRA_CYCLES || errors[chain] != 0 || unknowns[chain] != 0) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("scan_sim: FAIL, %0d chains do not shift", failed_chains);
    end else begin
      $display("scan_sim: PASS");
    end
    $finish;
  end

endmodule
