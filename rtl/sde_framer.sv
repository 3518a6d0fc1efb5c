// Packet framer and broadcast register
module sde_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,

    input  logic        payload,
    input  logic        trailer,
    input  logic        final_trailer,
    input  logic [63:0] word,
    input  logic [63:0] valid_mask,

    output logic        bcast_valid,
    output logic        bcast_last,
    output logic        bcast_final,
    output logic [63:0] bcast_data,
    output logic [31:0] packets
);

  // Valid mask (pipeline cycle 8)
  logic [63:0] payload_word;

  assign payload_word = word & valid_mask;

  // CRC taps of each next-state bit, from the serial definition
  function automatic logic [63:0] data_taps(input logic [4:0] bit_index);
    logic [63:0] taps;
    logic [31:0] unit_crc;
    for (int j = 0; j < 64; j++) begin
      unit_crc = sde_pkg::crc32_word(32'd0, 64'd1 << j);
      taps[j] = unit_crc[bit_index];
    end
    return taps;
  endfunction

  function automatic logic [31:0] state_taps(input logic [4:0] bit_index);
    logic [31:0] taps;
    logic [31:0] unit_crc;
    for (int j = 0; j < 32; j++) begin
      unit_crc = sde_pkg::crc32_word(32'd1 << j, 64'd0);
      taps[j] = unit_crc[bit_index];
    end
    return taps;
  endfunction

  // Sequence number and CRC of the open packet
  logic [31:0] sequence_number;
  logic [31:0] crc;
  logic [31:0] crc_next;

  // Write each bit as one parity so that synthesis builds balanced trees
  for (genvar i = 0; i < 32; i++) begin : g_crc
    localparam logic [63:0] DATA_TAPS = data_taps(5'(i));
    localparam logic [31:0] STATE_TAPS = state_taps(5'(i));
    assign crc_next[i] = (^(payload_word & DATA_TAPS)) ^ (^(crc & STATE_TAPS));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      sequence_number <= '0;
      crc <= '1;
    end else if (trailer) begin
      sequence_number <= sequence_number + 32'd1;
      crc <= '1;
    end else if (payload) begin
      crc <= crc_next;
    end
  end

  // Broadcast register (pipeline cycle 9)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_last <= 1'b0;
      bcast_final <= 1'b0;
    end else begin
      bcast_valid <= payload || trailer;
      bcast_last <= trailer;
      bcast_final <= trailer && final_trailer;
    end
  end

  always_ff @(posedge clk) begin
    if (trailer) begin
      bcast_data <= {crc, sequence_number};
    end else if (payload) begin
      bcast_data <= payload_word;
    end
  end

  // Trailers broadcast in this run
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      packets <= '0;
    end else if (bcast_valid && bcast_last) begin
      packets <= packets + 32'd1;
    end
  end

endmodule
