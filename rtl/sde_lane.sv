// Site lane
module sde_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         run_start,
    input  logic         lane_enable,
    input  logic [15:0]  timeout,
    input  logic         bcast_valid,
    input  logic         bcast_last,
    input  logic [63:0]  bcast_data,
    output logic [63:0]  site_tx_data,
    output logic         site_tx_valid,
    output logic         site_tx_last,
    input  logic [63:0]  site_rx_data,
    input  logic         site_rx_valid,
    input  logic         site_rx_last,
    output logic         site_fail,
    output logic         enabled,
    output logic         has_word,
    output logic         arriving,
    output logic         arrival_high,
    output logic         arrival_full,
    output logic         owed,
    output logic         busy,
    input  logic         disable_late,
    input  logic         disable_overflow,
    output logic [4:0]   cause,
    input  logic         release_word,
    input  logic         resp_valid,
    input  logic         resp_trailer,
    input  logic [3:0]   resp_word_index,
    input  logic [5:0]   resp_slot,
    input  logic [351:0] resp_settings,
    input  logic [63:0]  resp_valid_mask,
    input  logic [63:0]  resp_expected,
    input  logic [63:0]  resp_mask,
    output logic [31:0]  fail_count,
    input  logic         log_rd_req,
    input  logic [7:0]   log_rd_entry,
    output logic [127:0] log_rd_data,
    output logic         log_rd_valid
);

  localparam int FIFO_DEPTH = 32;

  // A lane may hold 30 unclaimed words: the 29 by which it may lead the
  // latest lane and the one that the release of the same cycle claims. With
  // the two claimed words that are read two cycles after their release, this
  // fills all 32 entries, so an arrival at 30 with no release must disable a
  // lane in that same cycle.
  localparam logic [5:0] HIGH_LEVEL = 6'd29;
  localparam logic [5:0] FULL_LEVEL = 6'd30;

  typedef struct packed {
    logic [3:0]  word_index;
    logic [5:0]  slot;
    logic [31:0] packet;
    logic        error;
    logic [1:0]  error_type;
  } word_info_t;

  // Stimulus output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_tx_valid <= 1'b0;
      site_tx_last <= 1'b0;
    end else begin
      site_tx_valid <= bcast_valid;
      site_tx_last <= bcast_last;
    end
  end

  always_ff @(posedge clk) begin
    site_tx_data <= bcast_data;
  end

  // Response input registers
  logic        rx_valid;
  logic        rx_last;
  logic [63:0] rx_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= site_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_last <= site_rx_last;
    rx_data <= site_rx_data;
  end

  // Take the time-out at run start
  logic [15:0] timeout_last;

  always_ff @(posedge clk) begin
    if (run_start) begin
      timeout_last <= timeout - 16'd1;
    end
  end

  // Count owed words. A word counts as it leaves the output register and its
  // answer as it leaves the input register, so the owed count and the input
  // register both describe the port cycle before, and the time-out counts
  // exactly the idle cycles seen at the ports.
  logic        sent;
  logic        received;
  logic [16:0] owed_count;
  logic [16:0] owed_count_next;
  logic        owed_next;

  assign sent = site_tx_valid && enabled;
  assign received = rx_valid && enabled;
  assign arriving = received;

  always_comb begin
    owed_count_next = owed_count;
    owed_next = owed;
    if (sent && !received) begin
      owed_count_next = owed_count + 17'd1;
      owed_next = 1'b1;
    end else if (received && !sent) begin
      owed_count_next = owed_count - 17'd1;
      owed_next = owed_count != 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      owed_count <= '0;
      owed <= 1'b0;
    end else begin
      owed_count <= owed_count_next;
      owed <= owed_next;
    end
  end

  // Count received packets and idle cycles
  logic [31:0] rx_packets;
  logic [15:0] idle_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      rx_packets <= '0;
    end else if (received && rx_last) begin
      rx_packets <= rx_packets + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start || !owed || received) begin
      idle_cycles <= '0;
    end else begin
      idle_cycles <= idle_cycles + 16'd1;
    end
  end

  // Check arrivals and collect disable causes
  logic       stray;
  logic       sequence_error;
  logic       timed_out;
  logic [4:0] cause_hit;
  logic       disable_now;
  logic       flush;

  assign stray = received && !owed;
  assign sequence_error = received && rx_last && rx_data[31:0] != rx_packets;
  assign timed_out = enabled && owed && !received && idle_cycles == timeout_last;
  assign cause_hit[0] = stray;
  assign cause_hit[1] = sequence_error;
  assign cause_hit[2] = timed_out;
  assign cause_hit[3] = enabled && disable_late;
  assign cause_hit[4] = enabled && disable_overflow;
  assign disable_now = |cause_hit;
  assign flush = run_start || disable_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      cause <= '0;
    end else if (run_start) begin
      enabled <= lane_enable;
      cause <= '0;
    end else begin
      if (disable_now) begin
        enabled <= 1'b0;
      end
      cause <= cause | cause_hit;
    end
  end

  // Track unclaimed words and releases in flight
  logic       claim;
  logic [5:0] unclaimed;
  logic [5:0] unclaimed_added;
  logic       claimed_one;
  logic       claimed_two;
  logic       has_word_next;
  logic       high_next;
  logic       full_next;

  assign claim = release_word && enabled && has_word;
  assign unclaimed_added = unclaimed + 6'(received);

  // Select on the late release after the rest is settled
  always_comb begin
    if (claim) begin
      has_word_next = unclaimed > 6'd1 || (has_word && received);
      high_next = unclaimed_added > HIGH_LEVEL;
      full_next = unclaimed_added > FULL_LEVEL;
    end else begin
      has_word_next = has_word || received;
      high_next = unclaimed_added >= HIGH_LEVEL;
      full_next = unclaimed_added >= FULL_LEVEL;
    end
  end

  // Flag the level that the next arrival meets, one cycle ahead from the
  // input port, so that the late and overflow decisions fall in the cycle of
  // that arrival.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      unclaimed <= '0;
      has_word <= 1'b0;
      arrival_high <= 1'b0;
      arrival_full <= 1'b0;
      claimed_one <= 1'b0;
      claimed_two <= 1'b0;
    end else begin
      unclaimed <= unclaimed + 6'(received) - 6'(claim);
      has_word <= has_word_next;
      arrival_high <= site_rx_valid && high_next;
      arrival_full <= site_rx_valid && full_next;
      claimed_one <= claim;
      claimed_two <= claimed_one;
    end
  end

  // Alignment FIFO, read two cycles after the claim
  logic [64:0] fifo_head;

  sde_lane_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .flush      (flush),
      .write      (received),
      .write_data ({rx_last, rx_data}),
      .read       (claimed_two),
      .head       (fifo_head)
  );

  // Track words in the response pipeline, stage 0 being the release
  logic [5:0] stage_valid;
  logic       pipe_enable;
  logic       pipe_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], claimed_two};
    end
  end

  // Run the pipeline clock only while a word moves
  assign pipe_enable = claimed_two || |stage_valid;

  sde_clock_gate u_pipe_gate (
      .clk       (clk),
      .enable    (pipe_enable),
      .scan_en   (scan_en),
      .gated_clk (pipe_clk)
  );

  // Register the response fields at entry, stage 0
  logic [64:0]  release_head;
  logic         entry_trailer;
  logic [3:0]   entry_word_index;
  logic [5:0]   entry_slot;
  logic [351:0] entry_settings;
  logic [63:0]  entry_expected;
  logic [63:0]  entry_care;

  always_ff @(posedge pipe_clk) begin
    release_head <= fifo_head;
    entry_trailer <= resp_trailer;
    entry_word_index <= resp_word_index;
    entry_slot <= resp_slot;
    entry_settings <= resp_settings;
    entry_expected <= resp_expected;
    entry_care <= resp_mask & resp_valid_mask;
  end

  // Deframe, stage 1
  logic [63:0]  frame_word;
  logic         frame_error;
  logic [1:0]   frame_error_type;
  logic [31:0]  frame_packet;
  logic [351:0] frame_settings;
  logic [63:0]  frame_expected;
  logic [63:0]  frame_care;
  logic [3:0]   frame_word_index;
  logic [5:0]   frame_slot;

  sde_deframer u_deframer (
      .clk              (clk),
      .rst_n            (rst_n),
      .pipe_clk         (pipe_clk),
      .start            (run_start),
      .word_valid       (stage_valid[0]),
      .trailer          (entry_trailer),
      .last             (release_head[64]),
      .word             (release_head[63:0]),
      .frame_word       (frame_word),
      .frame_error      (frame_error),
      .frame_error_type (frame_error_type),
      .frame_packet     (frame_packet)
  );

  always_ff @(posedge pipe_clk) begin
    frame_settings <= entry_settings;
    frame_expected <= entry_expected;
    frame_care <= entry_care;
    frame_word_index <= entry_word_index;
    frame_slot <= entry_slot;
  end

  // Inverse network, stages 2 to 4
  logic [63:0] inverse_word;

  sde_inverse_benes u_inverse (
      .clk      (pipe_clk),
      .word_in  (frame_word),
      .settings (frame_settings),
      .word_out (inverse_word)
  );

  // Carry compare operands and entry fields alongside the network
  word_info_t  info [2:5];
  logic [63:0] expected [2:4];
  logic [63:0] care [2:4];

  always_ff @(posedge pipe_clk) begin
    info[2] <= '{frame_word_index, frame_slot, frame_packet, frame_error, frame_error_type};
    expected[2] <= frame_expected;
    care[2] <= frame_care;
    for (int k = 3; k <= 4; k++) begin
      info[k] <= info[k-1];
      expected[k] <= expected[k-1];
      care[k] <= care[k-1];
    end
    info[5] <= info[4];
  end

  // Compare, stage 5
  logic [63:0] fail_bits;
  logic        word_fail;

  sde_compare u_compare (
      .clk       (pipe_clk),
      .word      (inverse_word),
      .expected  (expected[4]),
      .care      (care[4]),
      .fail_bits (fail_bits),
      .fail      (word_fail)
  );

  // Flag and log, stage 6
  logic report;
  logic log_writing;
  logic log_enable;
  logic log_write;
  logic [7:0] log_addr;
  logic [127:0] log_wdata;

  assign report = stage_valid[5] && (word_fail || info[5].error) && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      site_fail <= 1'b0;
    end else begin
      site_fail <= report;
    end
  end

  sde_fail_log_ctrl u_log_ctrl (
      .clk        (clk),
      .rst_n      (rst_n),
      .pipe_clk   (pipe_clk),
      .start      (run_start),
      .report     (report),
      .fail_bits  (fail_bits),
      .packet     (info[5].packet),
      .word_index (info[5].word_index),
      .slot       (info[5].slot),
      .error_type (info[5].error_type),
      .fail_count (fail_count),
      .writing    (log_writing),
      .rd_req     (log_rd_req),
      .rd_entry   (log_rd_entry),
      .rd_valid   (log_rd_valid),
      .ram_enable (log_enable),
      .ram_write  (log_write),
      .ram_addr   (log_addr),
      .ram_wdata  (log_wdata)
  );

  sde_ram_256x128 u_fail_log (
      .clk    (clk),
      .enable (log_enable),
      .write  (log_write),
      .addr   (log_addr),
      .wdata  (log_wdata),
      .rdata  (log_rd_data)
  );

  // Report activity to the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= enabled && (owed || has_word || claimed_one || claimed_two || |stage_valid ||
                          log_writing);
    end
  end

  // Every release in an enabled lane finds a word, unless the lane is late
  assert property (@(posedge clk) disable iff (!rst_n)
      release_word && enabled && !has_word |-> disable_late);

  // The engine presents the fields of every claimed word
  assert property (@(posedge clk) disable iff (!rst_n)
      claimed_two |-> resp_valid);

  // No word is written over a stored one
  assert property (@(posedge clk) disable iff (!rst_n)
      received && !flush |-> 32'(unclaimed) + 32'(claimed_one) < FIFO_DEPTH);

  // Every arrival at a full FIFO is flagged in its own cycle, and no other
  assert property (@(posedge clk) disable iff (!rst_n)
      arrival_high == (received && unclaimed >= HIGH_LEVEL));

  assert property (@(posedge clk) disable iff (!rst_n)
      arrival_full == (received && unclaimed >= FULL_LEVEL));

  // An enabled lane never holds more than 30 unclaimed words
  assert property (@(posedge clk) disable iff (!rst_n)
      enabled |-> unclaimed <= FULL_LEVEL);

  // A released word reaches the site_fail register six cycles later, within
  // the budget of 12
  assert property (@(posedge clk) disable iff (!rst_n)
      $past(stage_valid[0] && !flush, 5) |-> stage_valid[5] || !enabled);

endmodule
