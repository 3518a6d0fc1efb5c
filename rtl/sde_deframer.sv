// Response deframer
module sde_deframer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pipe_clk,
    input  logic        start,
    input  logic        word_valid,
    input  logic        trailer,
    input  logic        last,
    input  logic [63:0] word,
    output logic [63:0] frame_word,
    output logic        frame_error,
    output logic [1:0]  frame_error_type,
    output logic [31:0] frame_packet
);

  // Build the CRC update as one parity row per bit, since the update is linear
  // in the state and the word. The rows give balanced XOR trees, where the
  // bit-serial form leaves synthesis a chain of about 20 gates.
  function automatic logic [31:0][95:0] crc_rows();
    logic [31:0][95:0] rows;
    logic [95:0]       unit;
    logic [31:0]       column;
    for (int j = 0; j < 96; j++) begin
      unit = 96'd1 << j;
      column = sde_pkg::crc32_word(unit[95:64], unit[63:0]);
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][95:0] CRC_ROWS = crc_rows();

  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] packets;
  logic        crc_match;
  logic        sequence_match;
  logic        framing_error;
  logic        error;
  logic [1:0]  error_type;

  // Check trailer fields and position
  assign crc_match = crc == word[63:32];
  assign sequence_match = packets == word[31:0];
  assign framing_error = last != trailer;

  // Report one error per word, highest type first
  always_comb begin
    error = 1'b1;
    error_type = sde_pkg::ERR_COMPARE;
    if (framing_error) begin
      error_type = sde_pkg::ERR_FRAMING;
    end else if (trailer && !sequence_match) begin
      error_type = sde_pkg::ERR_SEQUENCE;
    end else if (trailer && !crc_match) begin
      error_type = sde_pkg::ERR_CRC;
    end else begin
      error = 1'b0;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_next[i] = ^({crc, word} & CRC_ROWS[i]);
    end
  end

  // Accumulate CRC and count packets by trailer position
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      crc <= 32'hFFFF_FFFF;
      packets <= '0;
    end else if (word_valid) begin
      if (trailer) begin
        crc <= 32'hFFFF_FFFF;
        packets <= packets + 32'd1;
      end else begin
        crc <= crc_next;
      end
    end
  end

  // Register stage 1
  always_ff @(posedge pipe_clk) begin
    frame_word <= word;
    frame_error <= error;
    frame_error_type <= error_type;
    frame_packet <= packets;
  end

endmodule
