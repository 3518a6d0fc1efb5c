// Glitch-free core clock mux
module sde_clock_mux (
    input  logic pll_a_clk,
    input  logic pll_b_clk,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic select,
    input  logic rst_n,
    output logic core_clk
);

  // Control clocks, scan_clk in scan mode
  logic control_a_clk;
  logic control_b_clk;

  sde_test_clock_mux u_control_a_clock_mux (
      .func_clk  (pll_a_clk),
      .scan_clk  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (control_a_clk)
  );

  sde_test_clock_mux u_control_b_clock_mux (
      .func_clk  (pll_b_clk),
      .scan_clk  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (control_b_clk)
  );

  // Control resets
  // Scan mode holds both resets, so that shifted state can never open a
  // PLL leg, and leaving scan mode restarts the mux from a clean state.
  logic control_rst_n;
  logic rst_a_n;
  logic rst_b_n;

  assign control_rst_n = rst_n & ~scan_mode;

  sde_reset_sync u_reset_a_sync (
      .clk       (control_a_clk),
      .rst_n_in  (control_rst_n),
      .rst_n_out (rst_a_n)
  );

  sde_reset_sync u_reset_b_sync (
      .clk       (control_b_clk),
      .rst_n_in  (control_rst_n),
      .rst_n_out (rst_b_n)
  );

  // Synchronize the select and the pll_b leg state into the pll_a domain
  // The select synchronizer has no reset because the held select loads
  // from it during reset.
  logic select_sync;
  logic leg_b_enable;
  logic leg_b_on;

  sde_sync u_select_sync (
      .clk   (control_a_clk),
      .rst_n (1'b1),
      .d     (select),
      .q     (select_sync)
  );

  sde_sync u_leg_b_feedback_sync (
      .clk   (control_a_clk),
      .rst_n (rst_a_n),
      .d     (leg_b_enable),
      .q     (leg_b_on)
  );

  // Hold the select until the leg it chose is running
  logic select_held;
  logic select_next;
  logic switch_done;
  logic leg_a_enable;
  logic leg_b_request;

  assign switch_done = select_held ? leg_b_on : leg_a_enable;
  assign select_next = switch_done ? select_sync : select_held;

  // Start a leg only after the other leg is seen off
  always_ff @(posedge control_a_clk) begin
    if (!rst_a_n) begin
      select_held   <= select_sync;
      leg_a_enable  <= 1'b0;
      leg_b_request <= 1'b0;
    end else begin
      select_held   <= select_next;
      leg_a_enable  <= ~select_next & ~leg_b_on;
      leg_b_request <= select_next & ~leg_a_enable;
    end
  end

  // Synchronize the pll_b leg request on pll_b
  sde_sync u_leg_b_sync (
      .clk   (control_b_clk),
      .rst_n (rst_b_n),
      .d     (leg_b_request),
      .q     (leg_b_enable)
  );

  // Legs and output
  // Reset also stops each leg at once, before its enable register clears.
  // Every shift enable pin is tied low, so that a shift never opens a leg
  // in functional mode.
  logic gate_a_enable;
  logic gate_b_enable;
  logic leg_a_clk;
  logic leg_b_clk;
  logic leg_scan_clk;

  assign gate_a_enable = leg_a_enable & rst_a_n;
  assign gate_b_enable = leg_b_enable & rst_b_n;

  ICGx2_ASAP7_75t_SL u_leg_a_icg (
      .GCLK (leg_a_clk),
      .ENA  (gate_a_enable),
      .SE   (1'b0),
      .CLK  (pll_a_clk)
  );

  ICGx2_ASAP7_75t_SL u_leg_b_icg (
      .GCLK (leg_b_clk),
      .ENA  (gate_b_enable),
      .SE   (1'b0),
      .CLK  (pll_b_clk)
  );

  ICGx2_ASAP7_75t_SL u_leg_scan_icg (
      .GCLK (leg_scan_clk),
      .ENA  (scan_mode),
      .SE   (1'b0),
      .CLK  (scan_clk)
  );

  // Join the legs in a NOR3 and an inverter rather than an OR3. The OR3x2
  // output falls 9 to 16 ps later than it rises at SS, against a pulse
  // margin of 4.6 ps, and this pair falls 3 to 4 ps earlier.
  logic core_clk_n;

  NOR3x2_ASAP7_75t_SL u_nor3 (
      .A (leg_a_clk),
      .B (leg_b_clk),
      .C (leg_scan_clk),
      .Y (core_clk_n)
  );

  CKINVDCx8_ASAP7_75t_SL u_clock_inv (
      .A (core_clk_n),
      .Y (core_clk)
  );

endmodule
