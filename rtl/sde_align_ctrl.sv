// Lane alignment control
module sde_align_ctrl #(
    parameter int SITES = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             run_start,
    input  logic [SITES-1:0] lane_enabled,
    input  logic [SITES-1:0] lane_has_word,
    input  logic [SITES-1:0] lane_overflow,
    input  logic [SITES-1:0] lane_owed,
    input  logic             resp_pending,
    input  logic             resp_next_ready,
    output logic             release_word,
    output logic [SITES-1:0] lane_late,
    output logic [SITES-1:0] lane_full_disable,
    output logic             exp_wait
);

  logic [SITES-1:0] overflowing;
  logic             any_overflow;
  logic             any_late;
  logic [SITES-1:0] blocking;

  // Find the late lanes
  assign overflowing = lane_enabled & lane_overflow;
  assign any_overflow = |overflowing;
  assign lane_late = lane_enabled & lane_owed & ~lane_has_word & {SITES{any_overflow}};
  assign any_late = |lane_late;

  // Release once every enabled lane holds a word. A lane that is disabled as
  // late in this cycle no longer holds the release back, so the full lane
  // starts to drain one cycle earlier.
  assign blocking = lane_enabled & ~lane_has_word & ~lane_late;
  assign release_word = resp_next_ready && resp_pending && blocking == '0;

  // Disable a full lane only when nothing else lets it drain
  assign lane_full_disable = overflowing & {SITES{!any_late && !release_word}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_wait <= 1'b0;
    end else begin
      exp_wait <= any_overflow && !resp_next_ready;
    end
  end

endmodule
