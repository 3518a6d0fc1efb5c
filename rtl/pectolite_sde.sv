// Pectolite-SDE scan delivery engine
module pectolite_sde #(
    parameter int SITES = 5
) (
    input  logic                  pll_a_clk,
    input  logic                  pll_b_clk,
    input  logic                  fill_clk,
    input  logic                  ring_clk,
    input  logic                  scan_clk,
    output logic                  core_clk_out,
    input  logic                  core_clk_sel,
    input  logic                  core_rst_n,
    input  logic                  fill_rst_n,
    input  logic                  ring_rst_n,

    input  logic [255:0]          fill_tdata,
    input  logic [1:0]            fill_tuser,
    input  logic                  fill_tlast,
    input  logic                  fill_tvalid,
    output logic                  fill_tready,

    output logic [64*SITES-1:0]   site_tx_data,
    output logic [SITES-1:0]      site_tx_valid,
    output logic [SITES-1:0]      site_tx_last,
    input  logic [64*SITES-1:0]   site_rx_data,
    input  logic [SITES-1:0]      site_rx_valid,
    input  logic [SITES-1:0]      site_rx_last,
    output logic [SITES-1:0]      site_fail,

    input  logic [7:0]            ring_in_data,
    input  logic                  ring_in_valid,
    output logic [7:0]            ring_out_data,
    output logic                  ring_out_valid,

    input  logic                  scan_mode,
    input  logic                  scan_en,
    input  logic [15:0]           scan_in,
    output logic [15:0]           scan_out
);

  // Clocks
  logic core_clk;
  logic fill_domain_clk;
  logic ring_domain_clk;

  sde_clock_mux u_clock_mux (
      .pll_a_clk  (pll_a_clk),
      .pll_b_clk  (pll_b_clk),
      .scan_clk   (scan_clk),
      .scan_mode  (scan_mode),
      .select     (core_clk_sel),
      .rst_n      (core_rst_n),
      .core_clk   (core_clk)
  );

  sde_test_clock_mux u_fill_clock_mux (
      .func_clk  (fill_clk),
      .scan_clk  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (fill_domain_clk)
  );

  sde_test_clock_mux u_ring_clock_mux (
      .func_clk  (ring_clk),
      .scan_clk  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (ring_domain_clk)
  );

  sde_clock_out u_core_clock_out (
      .clk_in  (core_clk),
      .clk_out (core_clk_out)
  );

  // Reset synchronizers, one for each reset in each domain it reaches
  logic rst_core_n;
  logic rst_core_fill_n;
  logic rst_core_ring_n;
  logic rst_fill_n;
  logic rst_fill_core_n;
  logic rst_ring_n;
  logic rst_ring_core_n;

  sde_reset_sync u_core_reset_sync (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .rst_n_out (rst_core_n)
  );

  sde_reset_sync u_core_fill_reset_sync (
      .clk       (core_clk),
      .rst_n_in  (fill_rst_n),
      .rst_n_out (rst_core_fill_n)
  );

  sde_reset_sync u_core_ring_reset_sync (
      .clk       (core_clk),
      .rst_n_in  (ring_rst_n),
      .rst_n_out (rst_core_ring_n)
  );

  sde_reset_sync u_fill_reset_sync (
      .clk       (fill_domain_clk),
      .rst_n_in  (fill_rst_n),
      .rst_n_out (rst_fill_n)
  );

  // Release the far copies of the core reset only after the core itself,
  // because the core clock is stopped during reset and the core's side of
  // each handshake is undefined until its first edges.
  sde_reset_sync u_fill_core_reset_sync (
      .clk       (fill_domain_clk),
      .rst_n_in  (rst_core_n),
      .rst_n_out (rst_fill_core_n)
  );

  sde_reset_sync u_ring_reset_sync (
      .clk       (ring_domain_clk),
      .rst_n_in  (ring_rst_n),
      .rst_n_out (rst_ring_n)
  );

  sde_reset_sync u_ring_core_reset_sync (
      .clk       (ring_domain_clk),
      .rst_n_in  (rst_core_n),
      .rst_n_out (rst_ring_core_n)
  );

  // Configuration and status
  logic                 run_start;
  logic                 run_abort;
  logic [5:0]           slot_first;
  logic [5:0]           slot_last;
  logic [8:0]           loops;
  logic [15:0]          set_count;
  logic [SITES-1:0]     lane_enable;
  logic [15:0]          timeout;
  logic                 engine_idle;
  logic                 running;
  logic                 resp_pending;
  logic [31:0]          packets;
  logic                 sched_drop;
  logic                 exp_wait;
  logic [SITES-1:0]     lane_busy;
  logic [SITES-1:0]     lane_enabled;
  logic [5*SITES-1:0]   lane_cause;
  logic [32*SITES-1:0]  fail_count;
  logic [SITES-1:0]     log_rd_req;
  logic [7:0]           log_rd_entry;
  logic [128*SITES-1:0] log_rd_data;
  logic [SITES-1:0]     log_rd_valid;

  // Fill ingress to pattern buffers and schedule tables
  logic         stim_wr_en;
  logic [7:0]   stim_wr_addr;
  logic [63:0]  stim_wr_data;
  logic         stim_wr_free;
  logic         stim_set_done;
  logic         exp_wr_en;
  logic [7:0]   exp_wr_addr;
  logic [63:0]  exp_wr_data;
  logic         exp_wr_ready;
  logic         mask_wr_en;
  logic [7:0]   mask_wr_addr;
  logic [63:0]  mask_wr_data;
  logic         mask_wr_ready;
  logic         resp_wr_free;
  logic         resp_set_done;
  logic         resp_set_abort;
  logic         sched_wr_en;
  logic         sched_wr_table;
  logic         sched_wr_half;
  logic [5:0]   sched_wr_slot;
  logic [255:0] sched_wr_data;

  sde_ingress u_ingress (
      .fill_clk        (fill_domain_clk),
      .rst_fill_n      (rst_fill_n),
      .rst_fill_core_n (rst_fill_core_n),
      .fill_tdata      (fill_tdata),
      .fill_tuser      (fill_tuser),
      .fill_tlast      (fill_tlast),
      .fill_tvalid     (fill_tvalid),
      .fill_tready     (fill_tready),
      .core_clk        (core_clk),
      .rst_core_n      (rst_core_n),
      .rst_core_fill_n (rst_core_fill_n),
      .scan_en         (scan_en),
      .engine_idle     (engine_idle),
      .sched_drop      (sched_drop),
      .stim_wr_en      (stim_wr_en),
      .stim_wr_addr    (stim_wr_addr),
      .stim_wr_data    (stim_wr_data),
      .stim_wr_free    (stim_wr_free),
      .stim_set_done   (stim_set_done),
      .exp_wr_en       (exp_wr_en),
      .exp_wr_addr     (exp_wr_addr),
      .exp_wr_data     (exp_wr_data),
      .exp_wr_ready    (exp_wr_ready),
      .mask_wr_en      (mask_wr_en),
      .mask_wr_addr    (mask_wr_addr),
      .mask_wr_data    (mask_wr_data),
      .mask_wr_ready   (mask_wr_ready),
      .resp_wr_free    (resp_wr_free),
      .resp_set_done   (resp_set_done),
      .resp_set_abort  (resp_set_abort),
      .sched_wr_en     (sched_wr_en),
      .sched_wr_table  (sched_wr_table),
      .sched_wr_half   (sched_wr_half),
      .sched_wr_slot   (sched_wr_slot),
      .sched_wr_data   (sched_wr_data)
  );

  // Buffers, tables, sequencer, pack path and response control
  logic         bcast_valid;
  logic         bcast_last;
  logic [63:0]  bcast_data;
  logic         release_word;
  logic         resp_next_ready;
  logic         resp_valid;
  logic         resp_trailer;
  logic [3:0]   resp_word_index;
  logic [5:0]   resp_slot;
  logic [351:0] resp_settings;
  logic [63:0]  resp_valid_mask;
  logic [63:0]  resp_expected;
  logic [63:0]  resp_mask;

  sde_engine u_engine (
      .clk             (core_clk),
      .rst_n           (rst_core_n),
      .scan_en         (scan_en),
      .run_start       (run_start),
      .run_abort       (run_abort),
      .slot_first      (slot_first),
      .slot_last       (slot_last),
      .loops           (loops),
      .set_count       (set_count),
      .running         (running),
      .resp_pending    (resp_pending),
      .packets         (packets),
      .stim_wr_en      (stim_wr_en),
      .stim_wr_addr    (stim_wr_addr),
      .stim_wr_data    (stim_wr_data),
      .stim_wr_free    (stim_wr_free),
      .stim_set_done   (stim_set_done),
      .exp_wr_en       (exp_wr_en),
      .exp_wr_addr     (exp_wr_addr),
      .exp_wr_data     (exp_wr_data),
      .exp_wr_ready    (exp_wr_ready),
      .mask_wr_en      (mask_wr_en),
      .mask_wr_addr    (mask_wr_addr),
      .mask_wr_data    (mask_wr_data),
      .mask_wr_ready   (mask_wr_ready),
      .resp_wr_free    (resp_wr_free),
      .resp_set_done   (resp_set_done),
      .resp_set_abort  (resp_set_abort),
      .sched_wr_en     (sched_wr_en),
      .sched_wr_table  (sched_wr_table),
      .sched_wr_half   (sched_wr_half),
      .sched_wr_slot   (sched_wr_slot),
      .sched_wr_data   (sched_wr_data),
      .bcast_valid     (bcast_valid),
      .bcast_last      (bcast_last),
      .bcast_data      (bcast_data),
      .release_word    (release_word),
      .resp_next_ready (resp_next_ready),
      .resp_valid      (resp_valid),
      .resp_trailer    (resp_trailer),
      .resp_word_index (resp_word_index),
      .resp_slot       (resp_slot),
      .resp_settings   (resp_settings),
      .resp_valid_mask (resp_valid_mask),
      .resp_expected   (resp_expected),
      .resp_mask       (resp_mask)
  );

  // Alignment controller shared by the lanes
  logic [SITES-1:0] lane_has_word;
  logic [SITES-1:0] lane_arriving;
  logic [SITES-1:0] lane_arrival_high;
  logic [SITES-1:0] lane_arrival_full;
  logic [SITES-1:0] lane_owed;
  logic [SITES-1:0] lane_late;
  logic [SITES-1:0] lane_full_disable;

  sde_align_ctrl #(
      .SITES (SITES)
  ) u_align (
      .clk               (core_clk),
      .rst_n             (rst_core_n),
      .run_start         (run_start),
      .lane_enabled      (lane_enabled),
      .lane_has_word     (lane_has_word),
      .lane_arriving     (lane_arriving),
      .lane_arrival_high (lane_arrival_high),
      .lane_arrival_full (lane_arrival_full),
      .lane_owed         (lane_owed),
      .resp_pending      (resp_pending),
      .resp_next_ready   (resp_next_ready),
      .release_word      (release_word),
      .lane_late         (lane_late),
      .lane_full_disable (lane_full_disable),
      .exp_wait          (exp_wait)
  );

  // Site lanes
  logic [SITES-1:0] lane_tx_valid;
  logic [SITES-1:0] lane_tx_last;
  logic [SITES-1:0] lane_fail;

  for (genvar s = 0; s < SITES; s++) begin : g_lane
    sde_lane u_lane (
        .clk               (core_clk),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .run_start         (run_start),
        .lane_enable       (lane_enable[s]),
        .timeout           (timeout),
        .bcast_valid       (bcast_valid),
        .bcast_last        (bcast_last),
        .bcast_data        (bcast_data),
        .site_tx_data      (site_tx_data[64*s+:64]),
        .site_tx_valid     (lane_tx_valid[s]),
        .site_tx_last      (lane_tx_last[s]),
        .site_rx_data      (site_rx_data[64*s+:64]),
        .site_rx_valid     (site_rx_valid[s]),
        .site_rx_last      (site_rx_last[s]),
        .site_fail         (lane_fail[s]),
        .enabled           (lane_enabled[s]),
        .has_word          (lane_has_word[s]),
        .arriving          (lane_arriving[s]),
        .arrival_high      (lane_arrival_high[s]),
        .arrival_full      (lane_arrival_full[s]),
        .owed              (lane_owed[s]),
        .busy              (lane_busy[s]),
        .disable_late      (lane_late[s]),
        .disable_overflow  (lane_full_disable[s]),
        .cause             (lane_cause[5*s+:5]),
        .release_word      (release_word),
        .resp_valid        (resp_valid),
        .resp_trailer      (resp_trailer),
        .resp_word_index   (resp_word_index),
        .resp_slot         (resp_slot),
        .resp_settings     (resp_settings),
        .resp_valid_mask   (resp_valid_mask),
        .resp_expected     (resp_expected),
        .resp_mask         (resp_mask),
        .fail_count        (fail_count[32*s+:32]),
        .log_rd_req        (log_rd_req[s]),
        .log_rd_entry      (log_rd_entry),
        .log_rd_data       (log_rd_data[128*s+:128]),
        .log_rd_valid      (log_rd_valid[s])
    );
  end

  // Hold the site outputs low while the core is in reset, because the core
  // clock stops at once and the output registers keep their last value.
  assign site_tx_valid = lane_tx_valid & {SITES{rst_core_n}};
  assign site_tx_last = lane_tx_last & {SITES{rst_core_n}};
  assign site_fail = lane_fail & {SITES{rst_core_n}};

  // Ring node and registers
  sde_config #(
      .SITES (SITES)
  ) u_config (
      .ring_clk        (ring_domain_clk),
      .rst_ring_n      (rst_ring_n),
      .rst_ring_core_n (rst_ring_core_n),
      .ring_in_data    (ring_in_data),
      .ring_in_valid   (ring_in_valid),
      .ring_out_data   (ring_out_data),
      .ring_out_valid  (ring_out_valid),
      .core_clk        (core_clk),
      .rst_core_n      (rst_core_n),
      .rst_core_ring_n (rst_core_ring_n),
      .run_start       (run_start),
      .run_abort       (run_abort),
      .slot_first      (slot_first),
      .slot_last       (slot_last),
      .loops           (loops),
      .set_count       (set_count),
      .lane_enable     (lane_enable),
      .timeout         (timeout),
      .engine_idle     (engine_idle),
      .running         (running),
      .resp_pending    (resp_pending),
      .lane_busy       (lane_busy),
      .lane_enabled    (lane_enabled),
      .lane_cause      (lane_cause),
      .packets         (packets),
      .sched_drop      (sched_drop),
      .exp_wait        (exp_wait),
      .fail_count      (fail_count),
      .log_rd_req      (log_rd_req),
      .log_rd_entry    (log_rd_entry),
      .log_rd_data     (log_rd_data),
      .log_rd_valid    (log_rd_valid)
  );

  // Scan outputs are driven by the chains stitched in the layout
  assign scan_out = '0;

endmodule
