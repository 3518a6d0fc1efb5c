// Shared types and functions
package sde_pkg;

  localparam int WORD_BITS = 64;
  localparam int BEAT_BITS = 256;
  localparam int SLOT_BITS = 423;
  localparam int BENES_STAGES = 11;
  localparam int BENES_SWITCHES = 32;
  localparam int PAYLOAD_WORDS = 15;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  // Beat types on fill_tuser
  localparam logic [1:0] TAG_STIM = 2'd0;
  localparam logic [1:0] TAG_EXP = 2'd1;
  localparam logic [1:0] TAG_MASK = 2'd2;
  localparam logic [1:0] TAG_SCHED = 2'd3;

  // Fail log error types
  localparam logic [1:0] ERR_COMPARE = 2'd0;
  localparam logic [1:0] ERR_CRC = 2'd1;
  localparam logic [1:0] ERR_SEQUENCE = 2'd2;
  localparam logic [1:0] ERR_FRAMING = 2'd3;

  // Slot fields within the 512 bits of a table address pair
  localparam int SLOT_ADVANCE_LSB = 0;
  localparam int SLOT_STAGE0_LSB = 7;
  localparam int SLOT_STAGE6_LSB = 256;
  localparam int SLOT_VALID_LSB = 256 + 160;

  // Partner distance of each Benes stage, as a bit index
  function automatic int benes_distance(input int stage);
    if (stage <= 5) begin
      return 5 - stage;
    end
    return stage - 5;
  endfunction

  // Apply one Benes stage to a 64-bit word
  function automatic logic [63:0] benes_stage(input logic [63:0] word, input logic [31:0] settings,
                                              input int stage);
    logic [63:0] result;
    int d;
    int low;
    int high;
    int pair;
    d = benes_distance(stage);
    result = word;
    for (int i = 0; i < 64; i++) begin
      if (((i >> d) & 1) == 0) begin
        low = i;
        high = i + (1 << d);
        pair = ((i >> (d + 1)) << d) | (i & ((1 << d) - 1));
        if (settings[pair]) begin
          result[low] = word[high];
          result[high] = word[low];
        end
      end
    end
    return result;
  endfunction

  // Advance a CRC-32 over one 64-bit word, bit 63 first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] next;
    logic feedback;
    next = crc;
    for (int i = 63; i >= 0; i--) begin
      feedback = next[31] ^ word[i];
      next = {next[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'd0);
    end
    return next;
  endfunction

endpackage
