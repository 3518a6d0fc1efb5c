// Pectolite-SDE top-level testbench
`timescale 1ns/1ps

module pectolite_sde_tb;
  import sde_tb_pkg::*;
  import sde_tb_env_pkg::*;

  localparam real PLL_B_PERIOD = 1.0638;
  localparam real FILL_PERIOD = 0.8333;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  sde_tb_if  bus ();
  sde_tb_env env;

  // DUT inputs
  logic                core_clk_sel;
  logic                core_rst_n;
  logic                fill_rst_n;
  logic                ring_rst_n;
  logic [255:0]        fill_tdata;
  logic [1:0]          fill_tuser;
  logic                fill_tlast;
  logic                fill_tvalid;
  logic [64*SITES-1:0] site_rx_data;
  logic [SITES-1:0]    site_rx_valid;
  logic [SITES-1:0]    site_rx_last;
  logic [7:0]          ring_in_data;
  logic                ring_in_valid;
  logic                scan_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [15:0]         scan_in = '0;

  // Copy the environment's drives onto the DUT inputs here. With line coverage on, the simulator did not
  // re-evaluate logic fed by a variable written through the virtual interface, and core_clk_out never started.
  always begin : input_copy
    core_clk_sel = bus.core_clk_sel;
    core_rst_n = bus.core_rst_n;
    fill_rst_n = bus.fill_rst_n;
    ring_rst_n = bus.ring_rst_n;
    fill_tdata = bus.fill_tdata;
    fill_tuser = bus.fill_tuser;
    fill_tlast = bus.fill_tlast;
    fill_tvalid = bus.fill_tvalid;
    site_rx_data = bus.site_rx_data;
    site_rx_valid = bus.site_rx_valid;
    site_rx_last = bus.site_rx_last;
    ring_in_data = bus.ring_in_data;
    ring_in_valid = bus.ring_in_valid;
    @(bus.core_clk_sel or bus.core_rst_n or bus.fill_rst_n or bus.ring_rst_n or bus.fill_tdata or bus.fill_tuser
      or bus.fill_tlast or bus.fill_tvalid or bus.site_rx_data or bus.site_rx_valid or bus.site_rx_last
      or bus.ring_in_data or bus.ring_in_valid);
  end

  pectolite_sde dut (
      .pll_a_clk      (bus.pll_a_clk),
      .pll_b_clk      (bus.pll_b_clk),
      .fill_clk       (bus.fill_clk),
      .ring_clk       (bus.ring_clk),
      .scan_clk       (bus.scan_clk),
      .core_clk_out   (bus.core_clk_out),
      .core_clk_sel   (core_clk_sel),
      .core_rst_n     (core_rst_n),
      .fill_rst_n     (fill_rst_n),
      .ring_rst_n     (ring_rst_n),
      .fill_tdata     (fill_tdata),
      .fill_tuser     (fill_tuser),
      .fill_tlast     (fill_tlast),
      .fill_tvalid    (fill_tvalid),
      .fill_tready    (bus.fill_tready),
      .site_tx_data   (bus.site_tx_data),
      .site_tx_valid  (bus.site_tx_valid),
      .site_tx_last   (bus.site_tx_last),
      .site_rx_data   (site_rx_data),
      .site_rx_valid  (site_rx_valid),
      .site_rx_last   (site_rx_last),
      .site_fail      (bus.site_fail),
      .ring_in_data   (ring_in_data),
      .ring_in_valid  (ring_in_valid),
      .ring_out_data  (bus.ring_out_data),
      .ring_out_valid (bus.ring_out_valid),
      .scan_mode      (scan_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (bus.scan_out)
  );

  // Clocks
  real period_a;

  initial begin : pll_a_generator
    real edge_time;
    if (!$value$plusargs("period_ns=%f", period_a)) begin
      period_a = 0.7092;
    end
    bus.pll_a_clk = 1'b0;
    edge_time = 0.05;
    forever begin
      edge_time += period_a / 2.0;
      #(edge_time - $realtime);
      bus.pll_a_clk = ~bus.pll_a_clk;
    end
  end

  initial begin : pll_b_generator
    real edge_time;
    bus.pll_b_clk = 1'b0;
    edge_time = 0.171;
    forever begin
      edge_time += PLL_B_PERIOD / 2.0;
      #(edge_time - $realtime);
      bus.pll_b_clk = ~bus.pll_b_clk;
    end
  end

  // Sample fill_tready and the resets just before each rising edge, so that the driver sees what the edge takes

  // A core reset reaches fill_tready at the first or second edge that sees
  // it, so the pin must be 0 from the third such edge on.
  initial begin : fill_generator
    real edge_time;
    int  core_reset_edges;
    bus.fill_clk = 1'b0;
    bus.fill_ready_at_edge = 1'b0;
    bus.fill_reset_at_edge = 1'b1;
    core_reset_edges = 0;
    edge_time = 0.263;
    forever begin
      edge_time += FILL_PERIOD / 2.0;
      #(edge_time - $realtime);
      if (!bus.fill_clk) begin
        core_reset_edges = bus.core_rst_n ? 0 : core_reset_edges + 1;
        bus.fill_ready_at_edge = (bus.fill_tready === 1'b1);
        bus.fill_reset_at_edge = !bus.fill_rst_n || core_reset_edges >= 3;
      end
      bus.fill_clk = ~bus.fill_clk;
    end
  end

  initial begin : ring_generator
    real edge_time;
    bus.ring_clk = 1'b0;
    edge_time = 0.419;
    forever begin
      edge_time += RING_PERIOD / 2.0;
      #(edge_time - $realtime);
      bus.ring_clk = ~bus.ring_clk;
    end
  end

  initial begin : scan_generator
    real edge_time;
    bus.scan_clk = 1'b0;
    edge_time = 0.733;
    forever begin
      edge_time += SCAN_PERIOD / 2.0;
      #(edge_time - $realtime);
      bus.scan_clk = ~bus.scan_clk;
    end
  end

  // Watchdog
  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 150.0;
    #(limit_us * 1000.0);
    env.fail($sformatf("watchdog expired after %0.0f us", limit_us));
    env.finish_bench();
  end

  // Main sequence
  initial begin : main
    env = new(bus);
    env.run();
  end

endmodule
