// Stimulus retry proof harness

// Pass the clock ungated and give free macro data, since only control state is checked
module sde_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

  assign gated_clk = clk;

endmodule

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

  (* anyseq *) logic [63:0] value;

  assign rd_out = value;

endmodule

// Dispatcher and stimulus buffers, with every other input free
module dispatch_retry (
    input  logic         clk,
    input  logic         rst_core_n,
    input  logic         rst_core_fill_n,
    input  logic [191:0] tags,
    input  logic [6:0]   write_pointer_gray,
    input  logic         flush_ack,
    input  logic [255:0] read_data,
    input  logic         engine_idle,
    input  logic         exp_wr_ready,
    input  logic         mask_wr_ready,
    input  logic         resp_wr_free,
    input  logic [8:0]   set_read_words,
    input  logic         set_padded,
    input  logic         prefetch_on,
    input  logic         prefetch_space
);

  logic        stim_wr_en;
  logic [7:0]  stim_wr_addr;
  logic [63:0] stim_wr_data;
  logic        stim_wr_free;
  logic        stim_set_done;

  sde_dispatch u_dispatch (
      .clk                 (clk),
      .rst_core_n          (rst_core_n),
      .rst_core_fill_n     (rst_core_fill_n),
      .scan_en             (1'b0),
      .tags                (tags),
      .write_pointer_gray  (write_pointer_gray),
      .retire_pointer_gray (),
      .flush_request       (),
      .flush_ack           (flush_ack),
      .read                (),
      .read_addr           (),
      .read_data           (read_data),
      .engine_idle         (engine_idle),
      .sched_drop          (),
      .stim_wr_en          (stim_wr_en),
      .stim_wr_addr        (stim_wr_addr),
      .stim_wr_data        (stim_wr_data),
      .stim_wr_free        (stim_wr_free),
      .stim_set_done       (stim_set_done),
      .exp_wr_en           (),
      .exp_wr_addr         (),
      .exp_wr_data         (),
      .exp_wr_ready        (exp_wr_ready),
      .mask_wr_en          (),
      .mask_wr_addr        (),
      .mask_wr_data        (),
      .mask_wr_ready       (mask_wr_ready),
      .resp_wr_free        (resp_wr_free),
      .resp_set_done       (),
      .resp_set_abort      (),
      .sched_wr_en         (),
      .sched_wr_table      (),
      .sched_wr_half       (),
      .sched_wr_slot       (),
      .sched_wr_data       ()
  );

  sde_buffers_stim u_stim_buffers (
      .clk            (clk),
      .rst_n          (rst_core_n),
      .stim_wr_en     (stim_wr_en),
      .stim_wr_addr   (stim_wr_addr),
      .stim_wr_data   (stim_wr_data),
      .stim_wr_free   (stim_wr_free),
      .stim_set_done  (stim_set_done),
      .set_read_words (set_read_words),
      .set_padded     (set_padded),
      .prefetch_on    (prefetch_on),
      .prefetch_space (prefetch_space),
      .set_passed     (),
      .read_valid     (),
      .read_data      ()
  );

  // Start in core reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_core_n);
  end

  // Check the stimulus stage: a loaded stage only waits while its half is free
  always_ff @(posedge clk) begin
    if (started) begin
      assert (!u_dispatch.stim_replay);
      assert (!(u_dispatch.u_stim_stage.valid && u_dispatch.u_stim_stage.index != 2'd0) || stim_wr_free);
      assert (!stim_set_done || (!u_dispatch.u_stim_stage.valid && !u_dispatch.stim_inflight));
    end
  end

  // Cover the stalls that the proof must not rule out
  always_ff @(posedge clk) begin
    if (started) begin
      cover (u_dispatch.exp_replay);
      cover (u_dispatch.stim_grant && u_dispatch.u_stim_stage.valid && u_dispatch.u_stim_stage.index == 2'd2);
      cover (!stim_wr_free && u_dispatch.u_stim_stage.valid);
    end
  end

endmodule
