// Lane alignment control
module sde_align_ctrl #(
    parameter int SITES = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             run_start,
    input  logic [SITES-1:0] lane_enabled,
    input  logic [SITES-1:0] lane_has_word,
    input  logic [SITES-1:0] lane_arriving,
    input  logic [SITES-1:0] lane_arrival_high,
    input  logic [SITES-1:0] lane_arrival_full,
    input  logic [SITES-1:0] lane_owed,
    input  logic             resp_pending,
    input  logic             resp_next_ready,
    output logic             release_word,
    output logic [SITES-1:0] lane_late,
    output logic [SITES-1:0] lane_full_disable,
    output logic             exp_wait
);

  logic [SITES-1:0] high;
  logic [SITES-1:0] full;
  logic             any_high;
  logic             any_full;
  logic [SITES-1:0] empty;
  logic [SITES-1:0] blocking;

  // Find the late lanes, those that another lane's arrival leaves 30 words
  // behind. An arrival in an empty lane offsets one in a lane at 29.
  assign high = lane_enabled & lane_arrival_high;
  assign full = lane_enabled & lane_arrival_full;
  assign any_high = |high;
  assign any_full = |full;
  assign empty = lane_enabled & lane_owed & ~lane_has_word;
  assign lane_late = empty & ({SITES{any_full}} | (~lane_arriving & {SITES{any_high}}));

  // Release once every enabled lane holds a word. A lane that is disabled as
  // late in this cycle no longer holds the release back, so the leading lanes
  // drain in the cycle of the arrival.
  assign blocking = lane_enabled & ~lane_has_word & ~lane_late;
  assign release_word = resp_next_ready && resp_pending && blocking == '0;

  // Disable a full lane that gets no release
  assign lane_full_disable = full & {SITES{!release_word}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_wait <= 1'b0;
    end else begin
      exp_wait <= any_full && !resp_next_ready;
    end
  end

endmodule
