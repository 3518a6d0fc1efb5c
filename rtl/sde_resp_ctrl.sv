// Response control
module sde_resp_ctrl (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         start,
    input  logic [5:0]   slot_first,
    input  logic [5:0]   first_slot,
    input  logic [5:0]   last_slot,
    input  logic [8:0]   last_pass,

    input  logic         bcast_valid,
    input  logic         bcast_final,

    input  logic         release_word,
    output logic         resp_pending,
    output logic         resp_next_ready,

    output logic         read_en,
    output logic         read_last,
    output logic [7:0]   read_index,
    input  logic         ready_here,
    input  logic         ready_next,
    input  logic         ready_swap,
    input  logic [63:0]  exp_data,
    input  logic [63:0]  mask_data,

    output logic         sched_rd_en,
    output logic [5:0]   sched_rd_slot,
    input  logic [351:0] sched_settings,
    input  logic [63:0]  sched_valid_mask,

    output logic         resp_valid,
    output logic         resp_trailer,
    output logic [3:0]   resp_word_index,
    output logic [5:0]   resp_slot,
    output logic [351:0] resp_settings,
    output logic [63:0]  resp_valid_mask,
    output logic [63:0]  resp_expected,
    output logic [63:0]  resp_mask
);

  // Position of the next word to release
  logic [3:0]  packet_pos;
  logic [7:0]  index;
  logic [5:0]  slot;
  logic [8:0]  pass;
  logic        next_trailer;

  // Broadcast words not yet released; a run has fewer than 2**25 words
  logic [24:0] outstanding;
  logic        final_sent;

  logic        set_end;
  logic        release_payload;
  logic        release_trailer;

  assign set_end = slot == last_slot && pass == last_pass;
  assign release_payload = release_word && !next_trailer;
  assign release_trailer = release_word && next_trailer;

  assign read_en = release_payload;
  assign read_last = set_end;
  assign read_index = index;
  assign sched_rd_en = release_word;
  assign sched_rd_slot = slot;

  // Outstanding count, with both sums formed before the late release
  logic [24:0] outstanding_added;
  logic [24:0] outstanding_less;

  assign outstanding_added = outstanding + {24'd0, bcast_valid};
  assign outstanding_less = outstanding_added - 25'd1;

  // Pending and one word left, for each case of release
  logic out_zero;
  logic out_one;
  logic out_two;
  logic final_next;
  logic one_left_hold;
  logic one_left_release;
  logic pending_hold;
  logic pending_release;

  assign out_zero = outstanding == 25'd0;
  assign out_one = outstanding == 25'd1;
  assign out_two = outstanding == 25'd2;
  assign final_next = final_sent || (bcast_valid && bcast_final);
  assign one_left_hold = bcast_valid ? out_zero : out_one;
  assign one_left_release = bcast_valid ? out_one : out_two;
  assign pending_hold = bcast_valid || !out_zero;
  assign pending_release = bcast_valid || !out_one;

  // Trailer and readiness of the word after this cycle, for each case of release
  logic trailer_hold;
  logic ready_hold;
  logic trailer_after_payload;
  logic ready_after_payload;

  assign trailer_hold = packet_pos == 4'd15 || (packet_pos != 4'd0 && final_next && one_left_hold);
  assign ready_hold = trailer_hold || ready_here;
  assign trailer_after_payload = packet_pos == 4'd14 || (final_next && one_left_release);
  assign ready_after_payload = trailer_after_payload || (set_end ? ready_swap : ready_next);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      packet_pos <= '0;
      outstanding <= '0;
      final_sent <= 1'b0;
      next_trailer <= 1'b0;
      resp_next_ready <= 1'b0;
      resp_pending <= 1'b0;
    end else begin
      final_sent <= final_next;
      outstanding <= release_word ? outstanding_less : outstanding_added;
      if (release_trailer) begin
        packet_pos <= '0;
        next_trailer <= 1'b0;
        resp_next_ready <= ready_here;
        resp_pending <= pending_release;
      end else if (release_payload) begin
        packet_pos <= packet_pos + 4'd1;
        next_trailer <= trailer_after_payload;
        resp_next_ready <= ready_after_payload;
        resp_pending <= pending_release;
      end else begin
        next_trailer <= trailer_hold;
        resp_next_ready <= ready_hold;
        resp_pending <= pending_hold;
      end
    end
  end

  // Slot and word index in the set
  always_ff @(posedge clk) begin
    if (start) begin
      index <= '0;
      slot <= slot_first;
      pass <= '0;
    end else if (release_payload) begin
      if (slot == last_slot) begin
        slot <= first_slot;
        if (pass == last_pass) begin
          pass <= '0;
        end else begin
          pass <= pass + 9'd1;
        end
      end else begin
        slot <= slot + 6'd1;
      end
      if (set_end) begin
        index <= '0;
      end else begin
        index <= index + 8'd1;
      end
    end
  end

  // Release in flight (cycle D+1)
  logic       flight_valid;
  logic       flight_trailer;
  logic [3:0] flight_pos;
  logic [5:0] flight_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= release_word;
    end
  end

  always_ff @(posedge clk) begin
    flight_trailer <= next_trailer;
    flight_pos <= packet_pos;
    flight_slot <= slot;
  end

  // Central response register, clocked only after a release (cycle D+2)
  logic out_clk;

  sde_clock_gate u_resp_gate (
      .clk       (clk),
      .enable    (flight_valid),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= flight_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    resp_trailer <= flight_trailer;
    resp_word_index <= flight_pos;
    resp_slot <= flight_slot;
    resp_settings <= sched_settings;
    resp_valid_mask <= sched_valid_mask;
    resp_expected <= flight_trailer ? 64'd0 : exp_data;
    resp_mask <= flight_trailer ? 64'd0 : mask_data;
  end

  a_release_ready : assert property (@(posedge clk) disable iff (!rst_n)
      release_word |-> resp_pending && resp_next_ready);

endmodule
