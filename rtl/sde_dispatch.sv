// FIFO read side and dispatcher
module sde_dispatch
  import sde_pkg::*;
(
    input  logic         clk,
    input  logic         rst_core_n,
    input  logic         rst_core_fill_n,
    input  logic         scan_en,

    input  logic [191:0] tags,
    input  logic [6:0]   write_pointer_gray,
    output logic [6:0]   retire_pointer_gray,
    output logic         flush_request,
    input  logic         flush_ack,

    output logic         read,
    output logic [5:0]   read_addr,
    input  logic [255:0] read_data,

    input  logic         engine_idle,
    output logic         sched_drop,
    output logic         stim_wr_en,
    output logic [7:0]   stim_wr_addr,
    output logic [63:0]  stim_wr_data,
    input  logic         stim_wr_free,
    output logic         stim_set_done,
    output logic         exp_wr_en,
    output logic [7:0]   exp_wr_addr,
    output logic [63:0]  exp_wr_data,
    input  logic         exp_wr_ready,
    output logic         mask_wr_en,
    output logic [7:0]   mask_wr_addr,
    output logic [63:0]  mask_wr_data,
    input  logic         mask_wr_ready,
    input  logic         resp_wr_free,
    output logic         resp_set_done,
    output logic         resp_set_abort,
    output logic         sched_wr_en,
    output logic         sched_wr_table,
    output logic         sched_wr_half,
    output logic [5:0]   sched_wr_slot,
    output logic [255:0] sched_wr_data
);

  logic clear;
  logic flushing;
  logic restart;

  assign clear = !rst_core_n || !rst_core_fill_n;

  // Flush request, raised by either reset and dropped once acknowledged
  always_ff @(posedge clk) begin
    if (clear) begin
      flush_request <= 1'b1;
    end else if (flush_ack) begin
      flush_request <= 1'b0;
    end
  end

  // The read side holds at entry 0 until the acknowledge falls again
  assign flushing = flush_request || flush_ack;
  assign restart = clear || flushing;

  // Write pointer in binary. The cursors stay at entry 0 until the flush
  // ends, so a pointer still in transit from before the flush is never used.
  logic [6:0] write_pointer;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      write_pointer[i] <= ^(write_pointer_gray >> i);
    end
  end

  // Cursors
  logic       stim_request;
  logic [1:0] stim_type;
  logic [6:0] stim_position;
  logic       stim_close;
  logic       stim_grant;
  logic       stim_drained;
  logic       resp_request;
  logic [1:0] resp_type;
  logic [6:0] resp_position;
  logic       resp_close;
  logic       resp_grant;
  logic       resp_drained;

  sde_dispatch_cursor #(
      .RESPONSE (1'b0)
  ) u_stim_cursor (
      .clk           (clk),
      .restart       (restart),
      .tags          (tags),
      .write_pointer (write_pointer),
      .grant         (stim_grant),
      .drained       (stim_drained),
      .free          (stim_wr_free),
      .request       (stim_request),
      .entry_type    (stim_type),
      .position      (stim_position),
      .close         (stim_close),
      .set_done      (stim_set_done)
  );

  sde_dispatch_cursor #(
      .RESPONSE (1'b1)
  ) u_resp_cursor (
      .clk           (clk),
      .restart       (restart),
      .tags          (tags),
      .write_pointer (write_pointer),
      .grant         (resp_grant),
      .drained       (resp_drained),
      .free          (resp_wr_free),
      .request       (resp_request),
      .entry_type    (resp_type),
      .position      (resp_position),
      .close         (resp_close),
      .set_done      (resp_set_done)
  );

  // Staging registers
  logic         stim_inflight;
  logic         stim_replay;
  logic [6:0]   stim_entry;
  logic         stim_entry_sched;
  logic         stim_load_ok;
  logic         stim_space;
  logic         stim_valid;
  logic [255:0] stim_data;
  logic         exp_inflight;
  logic         exp_replay;
  logic [6:0]   exp_entry;
  logic         exp_load_ok;
  logic         exp_space;
  logic         exp_valid;
  logic         exp_take;
  logic         mask_inflight;
  logic         mask_replay;
  logic [6:0]   mask_entry;
  logic         mask_load_ok;
  logic         mask_space;
  logic         mask_valid;
  logic         mask_take;
  logic [255:0] exp_data;
  logic [255:0] mask_data;

  sde_dispatch_stage u_stim_stage (
      .clk        (clk),
      .restart    (restart),
      .scan_en    (scan_en),
      .load       (stim_inflight),
      .load_words (!stim_entry_sched),
      .read_data  (read_data),
      .load_ok    (stim_load_ok),
      .space      (stim_space),
      .valid      (stim_valid),
      .data       (stim_data),
      .free       (stim_wr_free),
      .ready      (1'b1),
      .set_end    (stim_close),
      .take       (),
      .wr_en      (stim_wr_en),
      .wr_addr    (stim_wr_addr),
      .wr_data    (stim_wr_data)
  );

  sde_dispatch_stage u_exp_stage (
      .clk        (clk),
      .restart    (restart),
      .scan_en    (scan_en),
      .load       (exp_inflight),
      .load_words (1'b1),
      .read_data  (read_data),
      .load_ok    (exp_load_ok),
      .space      (exp_space),
      .valid      (exp_valid),
      .data       (exp_data),
      .free       (resp_wr_free),
      .ready      (exp_wr_ready),
      .set_end    (resp_close),
      .take       (exp_take),
      .wr_en      (exp_wr_en),
      .wr_addr    (exp_wr_addr),
      .wr_data    (exp_wr_data)
  );

  sde_dispatch_stage u_mask_stage (
      .clk        (clk),
      .restart    (restart),
      .scan_en    (scan_en),
      .load       (mask_inflight),
      .load_words (1'b1),
      .read_data  (read_data),
      .load_ok    (mask_load_ok),
      .space      (mask_space),
      .valid      (mask_valid),
      .data       (mask_data),
      .free       (resp_wr_free),
      .ready      (mask_wr_ready),
      .set_end    (resp_close),
      .take       (mask_take),
      .wr_en      (mask_wr_en),
      .wr_addr    (mask_wr_addr),
      .wr_data    (mask_wr_data)
  );

  // Read requests: a type has at most one read outstanding
  logic stim_pending;
  logic exp_pending;
  logic mask_pending;
  logic stim_wants;
  logic exp_wants;
  logic mask_wants;
  logic resp_wants;
  logic stim_retry;
  logic exp_retry;
  logic mask_retry;
  logic any_retry;

  assign stim_pending = stim_inflight || stim_replay;
  assign exp_pending = exp_inflight || exp_replay;
  assign mask_pending = mask_inflight || mask_replay;

  assign stim_wants = stim_request && stim_space && !stim_pending;
  assign exp_wants = resp_request && resp_type == TAG_EXP && exp_space && !exp_pending;
  assign mask_wants = resp_request && resp_type == TAG_MASK && mask_space && !mask_pending;
  assign resp_wants = exp_wants || mask_wants;

  assign exp_retry = exp_replay && exp_space;
  assign mask_retry = mask_replay && mask_space && !exp_retry;
  assign stim_retry = stim_replay && stim_space && !exp_retry && !mask_retry;
  assign any_retry = exp_retry || mask_retry || stim_retry;

  // Retries first, then the response cursor. The response cursor holds the
  // retire pointer at full rate, and each read it loses costs its staging
  // register a cycle of writes that the fill and the stimulus cursor wait
  // for. It takes at most two reads in four cycles, so the stimulus cursor
  // still gets the one in four that it needs.
  assign stim_grant = !any_retry && stim_wants && !resp_wants;
  assign resp_grant = !any_retry && resp_wants;

  // Read port
  logic stim_issue;
  logic exp_issue;
  logic mask_issue;

  assign stim_issue = stim_retry || stim_grant;
  assign exp_issue = exp_retry || (resp_grant && resp_type == TAG_EXP);
  assign mask_issue = mask_retry || (resp_grant && resp_type == TAG_MASK);

  assign read = stim_issue || exp_issue || mask_issue;

  always_comb begin
    read_addr = resp_position[5:0];
    if (exp_retry) begin
      read_addr = exp_entry[5:0];
    end else if (mask_retry) begin
      read_addr = mask_entry[5:0];
    end else if (stim_retry) begin
      read_addr = stim_entry[5:0];
    end else if (stim_grant) begin
      read_addr = stim_position[5:0];
    end
  end

  // Outstanding reads: read data that finds its register busy is read again
  always_ff @(posedge clk) begin
    if (restart) begin
      stim_inflight <= 1'b0;
      stim_replay <= 1'b0;
      exp_inflight <= 1'b0;
      exp_replay <= 1'b0;
      mask_inflight <= 1'b0;
      mask_replay <= 1'b0;
    end else begin
      stim_inflight <= stim_issue;
      stim_replay <= (stim_inflight && !stim_load_ok) || (stim_replay && !stim_issue);
      exp_inflight <= exp_issue;
      exp_replay <= (exp_inflight && !exp_load_ok) || (exp_replay && !exp_issue);
      mask_inflight <= mask_issue;
      mask_replay <= (mask_inflight && !mask_load_ok) || (mask_replay && !mask_issue);
    end
  end

  // Entries held for a read again, and which response entry is older
  logic mask_older;

  always_ff @(posedge clk) begin
    if (stim_grant) begin
      stim_entry <= stim_position;
      stim_entry_sched <= stim_type == TAG_SCHED;
    end
  end

  always_ff @(posedge clk) begin
    if (resp_grant && resp_type == TAG_EXP) begin
      exp_entry <= resp_position;
    end
  end

  always_ff @(posedge clk) begin
    if (resp_grant && resp_type == TAG_MASK) begin
      mask_entry <= resp_position;
    end
  end

  always_ff @(posedge clk) begin
    if (resp_grant) begin
      mask_older <= resp_type == TAG_EXP && mask_pending;
    end
  end

  assign stim_drained = !stim_valid && !stim_pending;
  assign resp_drained = !exp_valid && !exp_pending && !mask_valid && !mask_pending;

  // Retire pointer: the older of the two cursors, counting entries still to be loaded
  logic [6:0] stim_tail;
  logic [6:0] resp_tail;
  logic [6:0] stim_distance;
  logic [6:0] resp_distance;
  logic [6:0] retire_pointer;
  logic [6:0] retire_next;

  assign stim_tail = stim_pending ? stim_entry : stim_position;

  always_comb begin
    resp_tail = resp_position;
    if (exp_pending && mask_pending) begin
      resp_tail = mask_older ? mask_entry : exp_entry;
    end else if (exp_pending) begin
      resp_tail = exp_entry;
    end else if (mask_pending) begin
      resp_tail = mask_entry;
    end
  end

  assign stim_distance = stim_tail - retire_pointer;
  assign resp_distance = resp_tail - retire_pointer;
  assign retire_next = stim_distance < resp_distance ? stim_tail : resp_tail;

  always_ff @(posedge clk) begin
    if (restart) begin
      retire_pointer <= '0;
      retire_pointer_gray <= '0;
    end else begin
      retire_pointer <= retire_next;
      retire_pointer_gray <= retire_next ^ (retire_next >> 1);
    end
  end

  // Schedule beats, written only while the engine is idle
  logic sched_load;

  assign sched_load = stim_inflight && stim_entry_sched && stim_load_ok;

  always_ff @(posedge clk) begin
    if (restart) begin
      sched_wr_en <= 1'b0;
      sched_drop <= 1'b0;
    end else begin
      sched_wr_en <= sched_load && engine_idle;
      sched_drop <= sched_load && !engine_idle;
    end
  end

  assign sched_wr_table = stim_data[255];
  assign sched_wr_half = stim_data[254];
  assign sched_wr_slot = stim_data[253:248];
  assign sched_wr_data = stim_data;

  // Sets cut by a fill reset: the engine drops the expected and mask words
  // already written. A cut stimulus set needs nothing, because the engine
  // reads only closed stimulus halves.
  logic resp_written;

  always_ff @(posedge clk) begin
    if (restart || resp_close) begin
      resp_written <= 1'b0;
    end else if (exp_take || mask_take) begin
      resp_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      resp_set_abort <= 1'b0;
    end else begin
      resp_set_abort <= !rst_core_fill_n && (resp_written || exp_take || mask_take);
    end
  end

endmodule
