// Pattern engine
module sde_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         run_start,
    input  logic         run_abort,
    input  logic [5:0]   slot_first,
    input  logic [5:0]   slot_last,
    input  logic [8:0]   loops,
    input  logic [15:0]  set_count,
    output logic         running,
    output logic         resp_pending,
    output logic [31:0]  packets,

    input  logic         stim_wr_en,
    input  logic [7:0]   stim_wr_addr,
    input  logic [63:0]  stim_wr_data,
    output logic         stim_wr_free,
    input  logic         stim_set_done,
    input  logic         exp_wr_en,
    input  logic [7:0]   exp_wr_addr,
    input  logic [63:0]  exp_wr_data,
    output logic         exp_wr_ready,
    input  logic         mask_wr_en,
    input  logic [7:0]   mask_wr_addr,
    input  logic [63:0]  mask_wr_data,
    output logic         mask_wr_ready,
    output logic         resp_wr_free,
    input  logic         resp_set_done,
    input  logic         resp_set_abort,
    input  logic         sched_wr_en,
    input  logic         sched_wr_table,
    input  logic         sched_wr_half,
    input  logic [5:0]   sched_wr_slot,
    input  logic [255:0] sched_wr_data,

    output logic         bcast_valid,
    output logic         bcast_last,
    output logic [63:0]  bcast_data,

    input  logic         release_word,
    output logic         resp_next_ready,
    output logic         resp_valid,
    output logic         resp_trailer,
    output logic [3:0]   resp_word_index,
    output logic [5:0]   resp_slot,
    output logic [351:0] resp_settings,
    output logic [63:0]  resp_valid_mask,
    output logic [63:0]  resp_expected,
    output logic [63:0]  resp_mask
);

  // Slot tokens, pipeline cycles 0 to 8
  localparam int LAST_STAGE = 8;

  logic [LAST_STAGE:0] token_payload;
  logic [LAST_STAGE:0] token_trailer;
  logic [LAST_STAGE:0] token_final;
  logic [2:0]          token_drop;
  logic [5:0]          issue_slot;
  logic                bcast_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_payload[LAST_STAGE:1] <= '0;
      token_trailer[LAST_STAGE:1] <= '0;
      token_final[LAST_STAGE:1] <= '0;
      token_drop[2:1] <= '0;
    end else begin
      token_payload[LAST_STAGE:1] <= token_payload[LAST_STAGE-1:0];
      token_trailer[LAST_STAGE:1] <= token_trailer[LAST_STAGE-1:0];
      token_final[LAST_STAGE:1] <= token_final[LAST_STAGE-1:0];
      token_drop[2:1] <= token_drop[1:0];
    end
  end

  // Gate the pack path data registers while no slot is in them
  logic pack_clk;
  logic pipe_busy;

  sde_clock_gate u_pack_gate (
      .clk       (clk),
      .enable    (|token_payload[LAST_STAGE-1:1]),
      .scan_en   (scan_en),
      .gated_clk (pack_clk)
  );

  assign pipe_busy = (|token_payload) || (|token_trailer) || bcast_valid;

  // Sequencer
  logic        start;
  logic [5:0]  first_slot;
  logic [5:0]  last_slot;
  logic [8:0]  last_pass;
  logic [8:0]  set_slots;
  logic [8:0]  set_read_words;
  logic        set_padded;
  logic        sized;
  logic [10:0] issue_limit;
  logic [5:0]  advance_slot;
  logic [6:0]  advance;
  logic        push;

  sde_sequencer u_sequencer (
      .clk            (clk),
      .rst_n          (rst_n),
      .run_start      (run_start),
      .run_abort      (run_abort),
      .slot_first     (slot_first),
      .slot_last      (slot_last),
      .loops          (loops),
      .set_count      (set_count),
      .pipe_busy      (pipe_busy),
      .running        (running),
      .start          (start),
      .first_slot     (first_slot),
      .last_slot      (last_slot),
      .last_pass      (last_pass),
      .set_slots      (set_slots),
      .set_read_words (set_read_words),
      .set_padded     (set_padded),
      .sized          (sized),
      .issue_limit    (issue_limit),
      .advance_slot   (advance_slot),
      .advance        (advance),
      .push           (push),
      .issue_payload  (token_payload[0]),
      .issue_trailer  (token_trailer[0]),
      .issue_final    (token_final[0]),
      .issue_drop     (token_drop[0]),
      .issue_slot     (issue_slot)
  );

  // Schedule tables
  logic [6:0]   stim_advance;
  logic [351:0] stim_settings;
  logic [63:0]  stim_valid_mask;
  logic         resp_sched_rd_en;
  logic [5:0]   resp_sched_rd_slot;
  logic [351:0] resp_sched_settings;
  logic [63:0]  resp_sched_valid_mask;

  sde_tables u_tables (
      .clk             (clk),
      .pack_clk        (pack_clk),
      .sched_wr_en     (sched_wr_en),
      .sched_wr_table  (sched_wr_table),
      .sched_wr_half   (sched_wr_half),
      .sched_wr_slot   (sched_wr_slot),
      .sched_wr_data   (sched_wr_data),
      .advance_slot    (advance_slot),
      .advance         (advance),
      .stim_rd_en      (token_payload[0]),
      .stim_rd_slot    (issue_slot),
      .stim_advance    (stim_advance),
      .stim_settings   (stim_settings),
      .stim_valid_mask (stim_valid_mask),
      .resp_rd_en      (resp_sched_rd_en),
      .resp_rd_slot    (resp_sched_rd_slot),
      .resp_settings   (resp_sched_settings),
      .resp_valid_mask (resp_sched_valid_mask)
  );

  // Tables are written only while no run reads them
  a_no_stim_clash : assert property (@(posedge clk) disable iff (!rst_n)
      !(token_payload[0] && sched_wr_en && !sched_wr_table));
  a_no_resp_clash : assert property (@(posedge clk) disable iff (!rst_n)
      !(resp_sched_rd_en && sched_wr_en && sched_wr_table));

  // Stimulus buffers and prefetch
  logic        prefetch_on;
  logic        prefetch_space;
  logic        set_passed;
  logic [63:0] push_data;

  sde_buffers_stim u_stim_buffers (
      .clk            (clk),
      .rst_n          (rst_n),
      .stim_wr_en     (stim_wr_en),
      .stim_wr_addr   (stim_wr_addr),
      .stim_wr_data   (stim_wr_data),
      .stim_wr_free   (stim_wr_free),
      .stim_set_done  (stim_set_done),
      .set_read_words (set_read_words),
      .set_padded     (set_padded),
      .prefetch_on    (prefetch_on),
      .prefetch_space (prefetch_space),
      .set_passed     (set_passed),
      .read_valid     (push),
      .read_data      (push_data)
  );

  // Window update (pipeline cycle 2)
  logic [127:0] rot_window;
  logic [5:0]   rot_offset;
  logic [6:0]   rot_advance;

  sde_window u_window (
      .clk            (clk),
      .pack_clk       (pack_clk),
      .rst_n          (rst_n),
      .run_start      (start),
      .run_abort      (run_abort),
      .set_count      (set_count),
      .sized          (sized),
      .prefetch_on    (prefetch_on),
      .prefetch_space (prefetch_space),
      .set_passed     (set_passed),
      .push           (push),
      .push_data      (push_data),
      .update         (token_payload[2]),
      .drop           (token_drop[2]),
      .advance        (stim_advance),
      .rot_window     (rot_window),
      .rot_offset     (rot_offset),
      .rot_advance    (rot_advance)
  );

  // Rotator (pipeline cycles 3 and 4)
  logic [63:0] rotated;

  sde_rotator u_rotator (
      .pack_clk (pack_clk),
      .window   (rot_window),
      .offset   (rot_offset),
      .advance  (rot_advance),
      .word     (rotated)
  );

  // Benes network (pipeline cycles 5 to 7)
  logic [63:0] permuted;
  logic [63:0] permuted_mask;

  sde_benes u_benes (
      .pack_clk      (pack_clk),
      .word          (rotated),
      .settings      (stim_settings),
      .valid_mask    (stim_valid_mask),
      .permuted      (permuted),
      .permuted_mask (permuted_mask)
  );

  // Framer and broadcast register (pipeline cycles 8 and 9)
  sde_framer u_framer (
      .clk           (clk),
      .rst_n         (rst_n),
      .start         (start),
      .payload       (token_payload[LAST_STAGE]),
      .trailer       (token_trailer[LAST_STAGE]),
      .final_trailer (token_final[LAST_STAGE]),
      .word          (permuted),
      .valid_mask    (permuted_mask),
      .bcast_valid   (bcast_valid),
      .bcast_last    (bcast_last),
      .bcast_final   (bcast_final),
      .bcast_data    (bcast_data),
      .packets       (packets)
  );

  // Response control and buffers
  logic        resp_read_en;
  logic        resp_read_last;
  logic [7:0]  resp_read_index;
  logic        ready_here;
  logic        ready_next;
  logic        ready_swap;
  logic [63:0] exp_data;
  logic [63:0] mask_data;

  sde_buffers_resp u_resp_buffers (
      .clk            (clk),
      .rst_n          (rst_n),
      .start          (start),
      .set_slots      (set_slots),
      .exp_wr_en      (exp_wr_en),
      .exp_wr_addr    (exp_wr_addr),
      .exp_wr_data    (exp_wr_data),
      .exp_wr_ready   (exp_wr_ready),
      .mask_wr_en     (mask_wr_en),
      .mask_wr_addr   (mask_wr_addr),
      .mask_wr_data   (mask_wr_data),
      .mask_wr_ready  (mask_wr_ready),
      .resp_wr_free   (resp_wr_free),
      .resp_set_done  (resp_set_done),
      .resp_set_abort (resp_set_abort),
      .read_en        (resp_read_en),
      .read_last      (resp_read_last),
      .read_index     (resp_read_index),
      .ready_here     (ready_here),
      .ready_next     (ready_next),
      .ready_swap     (ready_swap),
      .exp_data       (exp_data),
      .mask_data      (mask_data),
      .issue_limit    (issue_limit)
  );

  sde_resp_ctrl u_resp_ctrl (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .start            (start),
      .slot_first       (slot_first),
      .first_slot       (first_slot),
      .last_slot        (last_slot),
      .last_pass        (last_pass),
      .bcast_valid      (bcast_valid),
      .bcast_final      (bcast_final),
      .release_word     (release_word),
      .resp_pending     (resp_pending),
      .resp_next_ready  (resp_next_ready),
      .read_en          (resp_read_en),
      .read_last        (resp_read_last),
      .read_index       (resp_read_index),
      .ready_here       (ready_here),
      .ready_next       (ready_next),
      .ready_swap       (ready_swap),
      .exp_data         (exp_data),
      .mask_data        (mask_data),
      .sched_rd_en      (resp_sched_rd_en),
      .sched_rd_slot    (resp_sched_rd_slot),
      .sched_settings   (resp_sched_settings),
      .sched_valid_mask (resp_sched_valid_mask),
      .resp_valid       (resp_valid),
      .resp_trailer     (resp_trailer),
      .resp_word_index  (resp_word_index),
      .resp_slot        (resp_slot),
      .resp_settings    (resp_settings),
      .resp_valid_mask  (resp_valid_mask),
      .resp_expected    (resp_expected),
      .resp_mask        (resp_mask)
  );

  // A slot's payload reaches the broadcast register nine cycles after issue, within the limit of 11.
  // A core reset stops the core clock and clears the pipeline, so a window that a reset cut is skipped.
  a_payload_latency : assert property (@(posedge clk) disable iff (!rst_n)
      $past(token_payload[0], 9) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) &&
      $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8) |-> bcast_valid && !bcast_last);

endmodule
