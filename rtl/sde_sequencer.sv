// Slot sequencer
module sde_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        run_start,
    input  logic        run_abort,
    input  logic [5:0]  slot_first,
    input  logic [5:0]  slot_last,
    input  logic [8:0]  loops,
    input  logic [15:0] set_count,
    input  logic        pipe_busy,
    output logic        running,
    output logic        start,

    output logic [5:0]  first_slot,
    output logic [5:0]  last_slot,
    output logic [8:0]  last_pass,
    output logic [8:0]  set_slots,
    output logic [8:0]  set_read_words,
    output logic        set_padded,
    output logic        sized,
    input  logic [10:0] issue_limit,

    output logic [5:0]  advance_slot,
    input  logic [6:0]  advance,
    input  logic        push,

    output logic        issue_payload,
    output logic        issue_trailer,
    output logic        issue_final,
    output logic        issue_drop,
    output logic [5:0]  issue_slot
);

  // Run state
  logic        starting;
  logic        sizing;
  logic        scanning;
  logic        multiplying;
  logic        active;
  logic        trailer_due;
  logic        final_due;
  logic [3:0]  packet_words;
  logic [15:0] last_set;
  logic [5:0]  slot;
  logic [8:0]  pass;
  logic [15:0] set;

  // Stimulus bits in the window and queue that no issued slot has claimed
  logic [9:0]  credit;
  logic [6:0]  next_advance;
  logic [6:0]  first_advance;

  assign start = run_start && !running;

  // Look up the advance of the slot being scanned, or of the slot after the current one
  logic [5:0] scan_slot;

  assign advance_slot = scanning ? scan_slot : slot + 6'd1;

  // Issue decision
  logic issue;
  logic slot_wrap;
  logic pass_wrap;
  logic set_end;
  logic run_end;
  logic trailer_now;
  logic within_limit;

  assign issue = active && !sizing && !trailer_due && !run_abort && within_limit && credit >= {3'b000, next_advance};
  assign slot_wrap = slot == last_slot;
  assign pass_wrap = pass == last_pass;
  assign set_end = slot_wrap && pass_wrap;
  assign run_end = set_end && set == last_set;
  assign trailer_now = trailer_due || (run_abort && active && packet_words != 4'd0);

  // Credit update, both cases formed ahead of the issue decision. At a set's
  // end the credit left over in the low six bits is the unread part of the
  // set's zero word, which the window drops, so those bits are cleared.
  logic [9:0] credit_added;
  logic [9:0] credit_claimed;
  logic [9:0] credit_closed;

  assign credit_added = credit + (push ? 10'd64 : 10'd0);
  assign credit_claimed = credit_added - {3'b000, next_advance};
  assign credit_closed = {credit_claimed[9:6], 6'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starting <= 1'b0;
      active <= 1'b0;
      trailer_due <= 1'b0;
      final_due <= 1'b0;
      packet_words <= '0;
      credit <= '0;
    end else if (start) begin
      starting <= 1'b1;
      active <= 1'b1;
      trailer_due <= 1'b0;
      final_due <= 1'b0;
      packet_words <= '0;
      credit <= '0;
    end else begin
      starting <= 1'b0;
      if (!issue) begin
        credit <= credit_added;
      end else if (set_end) begin
        credit <= credit_closed;
      end else begin
        credit <= credit_claimed;
      end

      // Packet of 15 payload words, then a trailer
      if (trailer_now) begin
        trailer_due <= 1'b0;
        final_due <= 1'b0;
        packet_words <= '0;
      end else if (issue) begin
        packet_words <= packet_words + 4'd1;
        if (packet_words == 4'(sde_pkg::PAYLOAD_WORDS - 1) || run_end) begin
          trailer_due <= 1'b1;
        end
        if (run_end) begin
          active <= 1'b0;
          final_due <= 1'b1;
        end
      end

      // Abort ends the run after the slot already issued, and the trailer follows it at once
      if (run_abort) begin
        active <= 1'b0;
      end
    end
  end

  // Size the set from the advances of the slot range and the loop count.
  // Each scanned advance is added a cycle later, to keep the table lookup
  // off the adder path.
  logic        summing;
  logic [6:0]  scan_advance;
  logic [12:0] pass_bits;
  logic [6:0]  pass_slots;
  logic [14:0] set_bits;
  logic [8:0]  multiplier;
  logic [3:0]  multiply_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sizing <= 1'b0;
      scanning <= 1'b0;
      summing <= 1'b0;
      multiplying <= 1'b0;
      sized <= 1'b0;
    end else if (start) begin
      sizing <= 1'b1;
      scanning <= 1'b1;
      summing <= 1'b0;
      multiplying <= 1'b0;
      sized <= 1'b0;
    end else if (run_abort) begin
      sizing <= 1'b0;
      scanning <= 1'b0;
      summing <= 1'b0;
      multiplying <= 1'b0;
      sized <= 1'b0;
    end else begin
      summing <= scanning;
      sized <= multiplying && multiply_step == 4'd0;
      if (scanning && scan_slot == last_slot) begin
        scanning <= 1'b0;
      end
      if (summing && !scanning) begin
        multiplying <= 1'b1;
      end
      if (multiplying && multiply_step == 4'd0) begin
        sizing <= 1'b0;
        multiplying <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scan_slot <= slot_first;
    end else if (scanning) begin
      scan_slot <= scan_slot + 6'd1;
      scan_advance <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_bits <= '0;
      pass_slots <= '0;
      set_bits <= '0;
      set_slots <= '0;
      multiplier <= loops;
      multiply_step <= 4'd8;
    end else if (summing) begin
      pass_bits <= pass_bits + {6'd0, scan_advance};
      pass_slots <= pass_slots + 7'd1;
    end else if (multiplying) begin
      set_bits <= {set_bits[13:0], 1'b0} + (multiplier[8] ? {2'b00, pass_bits} : 15'd0);
      set_slots <= {set_slots[7:0], 1'b0} + (multiplier[8] ? {2'b00, pass_slots} : 9'd0);
      multiplier <= {multiplier[7:0], 1'b0};
      multiply_step <= multiply_step - 4'd1;
    end
  end

  // Words that the prefetch reads for each set: its stimulus words, then one
  // zero word when the sum of advances leaves a remainder. The count is
  // registered, since the prefetch starts a cycle after the set is sized.
  assign set_padded = set_bits[5:0] != 6'd0;

  always_ff @(posedge clk) begin
    set_read_words <= set_bits[14:6] + {8'd0, set_padded};
  end

  // Payloads issued in this run, held to 16 ahead of the expected and mask words written
  logic [10:0]        issued;
  logic signed [10:0] room_now;
  logic signed [10:0] room_after;

  assign room_now = issue_limit - issued;
  assign room_after = issue_limit + ~issued;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      issued <= '0;
      within_limit <= 1'b0;
    end else begin
      if (issue) begin
        issued <= issued + 11'd1;
      end
      within_limit <= issue ? room_after >= 11'sd0 : room_now >= 11'sd0;
    end
  end

  // Slot, pass and set counters
  always_ff @(posedge clk) begin
    if (start) begin
      first_slot <= slot_first;
      last_slot <= slot_last;
      last_pass <= loops - 9'd1;
      last_set <= set_count - 16'd1;
      slot <= slot_first;
      pass <= '0;
      set <= '0;
    end else if (issue) begin
      if (slot_wrap) begin
        slot <= first_slot;
        if (pass_wrap) begin
          pass <= '0;
          set <= set + 16'd1;
        end else begin
          pass <= pass + 9'd1;
        end
      end else begin
        slot <= slot + 6'd1;
      end
    end
  end

  // Advance of the next slot to issue
  always_ff @(posedge clk) begin
    if (starting) begin
      first_advance <= advance;
      next_advance <= advance;
    end else if (issue) begin
      next_advance <= slot_wrap ? first_advance : advance;
    end
  end

  // Slot token of pipeline cycle 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_payload <= 1'b0;
      issue_trailer <= 1'b0;
      issue_final <= 1'b0;
      issue_drop <= 1'b0;
    end else begin
      issue_payload <= issue;
      issue_trailer <= trailer_now;
      issue_final <= trailer_now && (final_due || (run_abort && active));
      issue_drop <= issue && set_end && set_padded;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= slot;
  end

  // Active from the start until the final trailer has left the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= start || active || trailer_due || pipe_busy;
    end
  end

  a_packet_trailer : assert property (@(posedge clk) disable iff (!rst_n)
      packet_words == 4'(sde_pkg::PAYLOAD_WORDS) |-> trailer_due && !issue);

endmodule
