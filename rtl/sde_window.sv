// Stimulus window and prefetch queue
module sde_window (
    input  logic         clk,
    input  logic         pack_clk,
    input  logic         rst_n,

    input  logic         run_start,
    input  logic         run_abort,
    input  logic [15:0]  set_count,
    input  logic         sized,

    output logic         prefetch_on,
    output logic         prefetch_space,
    input  logic         set_passed,
    input  logic         push,
    input  logic [63:0]  push_data,

    input  logic         update,
    input  logic         drop,
    input  logic [6:0]   advance,
    output logic [127:0] rot_window,
    output logic [5:0]   rot_offset,
    output logic [6:0]   rot_advance
);

  localparam int DEPTH = 6;

  // Sets that the prefetch may still read in this run. The prefetch starts
  // once the set size is known and stops after the last set.
  logic [15:0] sets_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_on <= 1'b0;
      sets_left <= '0;
    end else if (run_start) begin
      prefetch_on <= 1'b0;
      sets_left <= set_count;
    end else if (run_abort) begin
      prefetch_on <= 1'b0;
    end else if (sized) begin
      prefetch_on <= 1'b1;
    end else if (set_passed) begin
      sets_left <= sets_left - 16'd1;
      if (sets_left == 16'd1) begin
        prefetch_on <= 1'b0;
      end
    end
  end

  // Entries 0 and 1 are the 128-bit window, entries 2 to 5 the prefetch queue
  logic [63:0] entry [DEPTH];
  logic [2:0]  count;
  logic [5:0]  offset;

  // Leave room for the read whose data arrives in this cycle
  assign prefetch_space = push ? (count <= 3'd4) : (count <= 3'd5);

  // Window update: offset plus advance, wrap and advance by one word. The
  // last slot of a set with a zero word also drops that word and returns the
  // offset to 0, so the next set starts at its own first word.
  logic [6:0] sum;
  logic       carry;
  logic       closing;
  logic       pop;
  logic       pop_two;

  assign sum = {1'b0, offset} + advance;
  assign carry = update && sum[6];
  assign closing = update && drop;
  assign pop = carry || closing;
  assign pop_two = carry && closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      offset <= '0;
    end else if (run_start) begin
      count <= '0;
      offset <= '0;
    end else begin
      count <= count + {2'b00, push} - {2'b00, carry} - {2'b00, closing};
      if (closing) begin
        offset <= '0;
      end else if (update) begin
        offset <= sum[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop_two) begin
        if (push && count == 3'(i + 2)) begin
          entry[i] <= push_data;
        end else if (i < DEPTH - 2) begin
          entry[i] <= entry[(i + 2) % DEPTH];
        end
      end else if (pop) begin
        if (push && count == 3'(i + 1)) begin
          entry[i] <= push_data;
        end else if (i < DEPTH - 1) begin
          entry[i] <= entry[(i + 1) % DEPTH];
        end
      end else if (push && count == 3'(i)) begin
        entry[i] <= push_data;
      end
    end
  end

  // Register the slot's own start for the rotator
  always_ff @(posedge pack_clk) begin
    rot_window <= {entry[1], entry[0]};
    rot_offset <= offset;
    rot_advance <= advance;
  end

  // The issue decision guarantees every word that the slot takes
  a_word0_present : assert property (@(posedge clk) disable iff (!rst_n)
      update && advance != '0 |-> count >= 3'd1);
  a_word1_present : assert property (@(posedge clk) disable iff (!rst_n)
      update && ({1'b0, offset} + advance > 7'd64) |-> count >= 3'd2);
  a_zero_word_present : assert property (@(posedge clk) disable iff (!rst_n)
      closing |-> count >= (sum[6] ? 3'd2 : 3'd1));
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !(push && !pop && count == 3'(DEPTH)));
  a_update_one_cycle : assert property (@(posedge clk) disable iff (!rst_n)
      update && !drop |=> offset == $past(sum[5:0]));
  a_set_starts_at_zero : assert property (@(posedge clk) disable iff (!rst_n)
      update && drop |=> offset == '0);

endmodule
