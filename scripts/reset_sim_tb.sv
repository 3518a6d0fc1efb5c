// Four-state reset simulation of the netlist
`timescale 1ps/100fs

module reset_sim_tb;

  parameter int SITES = 5;

  // Minimum reset lengths and clock periods, in ps
  localparam real CORE_RESET = 40000.0;
  localparam real FILL_RESET = 5000.0;
  localparam real RING_RESET = 40000.0;
  localparam real PLL_A_PERIOD = 709.2;
  localparam real PLL_B_PERIOD = 1063.8;
  localparam real FILL_PERIOD = 833.3;
  localparam real RING_PERIOD = 10000.0;
  localparam real SCAN_PERIOD = 10000.0;

  // Outputs are watched from this long after the last reset ends, for the
  // length of the window
  localparam real SETTLE = 200000.0;
  localparam real WINDOW = 400000.0;
  localparam real SAMPLE = 50.0;

  logic                 pll_a_clk = 1'b0;
  logic                 pll_b_clk = 1'b0;
  logic                 fill_clk = 1'b0;
  logic                 ring_clk = 1'b0;
  logic                 scan_clk = 1'b0;
  wire                  core_clk_out;
  logic                 core_clk_sel;
  logic                 core_rst_n;
  logic                 fill_rst_n;
  logic                 ring_rst_n;
  logic [255:0]         fill_tdata;
  logic [1:0]           fill_tuser;
  logic                 fill_tlast;
  logic                 fill_tvalid;
  wire                  fill_tready;
  wire  [64*SITES-1:0]  site_tx_data;
  wire  [SITES-1:0]     site_tx_valid;
  wire  [SITES-1:0]     site_tx_last;
  logic [64*SITES-1:0]  site_rx_data;
  logic [SITES-1:0]     site_rx_valid;
  logic [SITES-1:0]     site_rx_last;
  wire  [SITES-1:0]     site_fail;
  logic [7:0]           ring_in_data;
  logic                 ring_in_valid;
  wire  [7:0]           ring_out_data;
  wire                  ring_out_valid;
  logic                 scan_mode;
  logic                 scan_en;
  logic [15:0]          scan_in;
  wire  [15:0]          scan_out;

  pectolite_sde dut (.*);

  // Clocks
  always #(PLL_A_PERIOD / 2) pll_a_clk = ~pll_a_clk;
  always #(PLL_B_PERIOD / 2) pll_b_clk = ~pll_b_clk;
  always #(FILL_PERIOD / 2) fill_clk = ~fill_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Count core clock edges and unknowns at the forwarded clock
  int core_edges = 0;
  bit watching = 1'b0;

  always @(posedge core_clk_out) begin
    if (watching) begin
      core_edges++;
    end
  end

  // Record every control output bit that is unknown in the window
  int unknown_samples = 0;
  int unknown_count [string];

  task automatic check_bit(input logic value, input string name, inout bit any);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        $display("reset_sim: %s first unknown at %0.1f ns", name, $realtime / 1000.0);
      end
      unknown_count[name]++;
      any = 1'b1;
    end
  endtask

  task automatic sample_outputs();
    bit any;
    any = 1'b0;
    for (int s = 0; s < SITES; s++) begin
      check_bit(site_tx_valid[s], $sformatf("site_tx_valid[%0d]", s), any);
      check_bit(site_tx_last[s], $sformatf("site_tx_last[%0d]", s), any);
      check_bit(site_fail[s], $sformatf("site_fail[%0d]", s), any);
    end
    check_bit(fill_tready, "fill_tready", any);
    check_bit(ring_out_valid, "ring_out_valid", any);
    check_bit(core_clk_out, "core_clk_out", any);
    if (any) begin
      unknown_samples++;
    end
  endtask

  initial begin
    real released;
    int select;
    int least_edges;

    if (!$value$plusargs("select=%d", select)) begin
      select = 0;
    end
    $display("reset_sim: netlist from all X, core_clk_sel = %0d, %0d site lanes", select, SITES);

    // Hold the control inputs idle and leave the data inputs unknown
    core_clk_sel = select[0];
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    fill_tvalid = 1'b0;
    fill_tdata = 'x;
    fill_tuser = 'x;
    fill_tlast = 'x;
    site_rx_valid = '0;
    site_rx_data = 'x;
    site_rx_last = 'x;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;

    // Assert every reset at once and release each after its minimum length
    core_rst_n = 1'b0;
    fill_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      #(FILL_RESET) fill_rst_n = 1'b1;
      #(CORE_RESET) core_rst_n = 1'b1;
      #(RING_RESET) ring_rst_n = 1'b1;
    join
    released = $realtime;
    $display("reset_sim: resets released at %0.1f ns", released / 1000.0);

    // Watch the control outputs
    #(SETTLE);
    $display("reset_sim: watching the control outputs from %0.1f ns for %0.1f ns",
             $realtime / 1000.0, WINDOW / 1000.0);
    watching = 1'b1;
    for (real elapsed = 0.0; elapsed < WINDOW; elapsed += SAMPLE) begin
      sample_outputs();
      #(SAMPLE);
    end
    watching = 1'b0;

    // The forwarded clock must run at the selected rate
    least_edges = int'(0.9 * WINDOW / (select ? PLL_B_PERIOD : PLL_A_PERIOD));
    $display("reset_sim: %0d core_clk_out rising edges in the window, at least %0d needed",
             core_edges, least_edges);
    foreach (unknown_count[name]) begin
      $display("reset_sim: %s unknown in %0d samples", name, unknown_count[name]);
    end
    if (unknown_samples != 0) begin
      $error("reset_sim: FAIL, a control output is unknown in %0d of %0d samples",
             unknown_samples, int'(WINDOW / SAMPLE));
    end else if (core_edges < least_edges) begin
      $error("reset_sim: FAIL, core_clk_out does not run after reset");
    end else begin
      $display("reset_sim: PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(CORE_RESET + SETTLE + WINDOW + 100000.0);
    $error("reset_sim: FAIL, watchdog expired");
    $finish;
  end

endmodule
