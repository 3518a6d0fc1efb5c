// Pectolite-SDE reference model
`timescale 1ns/1ps

package sde_model_pkg;

  typedef logic [63:0] word_t;

  // One schedule slot
  typedef struct packed {
    logic [6:0]   advance;
    logic [351:0] settings;
    logic [63:0]  valid_mask;
  } slot_t;

  // Fail log entry fields
  typedef struct packed {
    logic [63:0] fail_bits;
    logic [31:0] sequence_number;
    logic [3:0]  word_index;
    logic [5:0]  slot;
    logic [1:0]  error_type;
  } log_entry_t;

  localparam logic [1:0] ERROR_COMPARE  = 2'd0;
  localparam logic [1:0] ERROR_CRC      = 2'd1;
  localparam logic [1:0] ERROR_SEQUENCE = 2'd2;
  localparam logic [1:0] ERROR_FRAMING  = 2'd3;

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  // Register addresses
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_SLOT_RANGE  = 8'h03;
  localparam logic [7:0] REG_LOOPS       = 8'h04;
  localparam logic [7:0] REG_SET_COUNT   = 8'h05;
  localparam logic [7:0] REG_LANE_ENABLE = 8'h06;
  localparam logic [7:0] REG_LANE_STATUS = 8'h07;
  localparam logic [7:0] REG_TIMEOUT     = 8'h08;
  localparam logic [7:0] REG_ERROR       = 8'h09;
  localparam logic [7:0] REG_PACKETS     = 8'h0A;
  localparam logic [7:0] REG_LOG_SELECT  = 8'h0B;
  localparam logic [7:0] REG_LOG_DATA    = 8'h0C;
  localparam logic [7:0] REG_FAIL_COUNT  = 8'h10;

  // Lane status cause offsets
  localparam int CAUSE_DISABLED = 0;
  localparam int CAUSE_STRAY    = 5;
  localparam int CAUSE_SEQUENCE = 10;
  localparam int CAUSE_TIMEOUT  = 15;
  localparam int CAUSE_LATE     = 20;
  localparam int CAUSE_OVERFLOW = 25;

  // Every function here is kept out of line, because inlined and unrolled at each call the
  // simulator's C++ output grew too large to compile

  // Benes stage distance
  function automatic int stage_distance(input int stage);
    /* verilator no_inline_task */
    int distance [11] = '{5, 4, 3, 2, 1, 0, 1, 2, 3, 4, 5};
    return distance[stage];
  endfunction

  // Apply one stage with its 32 pair settings
  function automatic word_t benes_stage(input word_t value, input int stage, input logic [31:0] pair_settings);
    /* verilator no_inline_task */
    word_t result;
    int step;
    int pair;
    step = 1 << stage_distance(stage);
    result = value;
    pair = 0;
    for (int i = 0; i < 64; i++) begin
      if ((i & step) == 0) begin
        if (pair_settings[pair]) begin
          result[i] = value[i + step];
          result[i + step] = value[i];
        end
        pair++;
      end
    end
    return result;
  endfunction

  function automatic word_t benes_forward(input word_t value, input logic [351:0] settings);
    /* verilator no_inline_task */
    word_t result;
    result = value;
    for (int stage = 0; stage < 11; stage++) begin
      result = benes_stage(result, stage, settings[32*stage +: 32]);
    end
    return result;
  endfunction

  function automatic word_t benes_inverse(input word_t value, input logic [351:0] settings);
    /* verilator no_inline_task */
    word_t result;
    result = value;
    for (int stage = 10; stage >= 0; stage--) begin
      result = benes_stage(result, stage, settings[32*stage +: 32]);
    end
    return result;
  endfunction

  // Bit-serial CRC-32, bit 63 first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input word_t value);
    /* verilator no_inline_task */
    logic [31:0] result;
    logic feedback;
    result = crc;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      feedback = result[31] ^ value[bit_index];
      result = {result[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return result;
  endfunction

  function automatic word_t make_trailer(input logic [31:0] sequence_number, input logic [31:0] crc);
    /* verilator no_inline_task */
    return {crc, sequence_number};
  endfunction

  function automatic int effective_advance(input logic [6:0] advance);
    /* verilator no_inline_task */
    return (advance > 7'd64) ? 64 : int'(advance);
  endfunction

  // Build the two schedule beats of a slot
  function automatic logic [255:0] schedule_beat(input bit response_table, input bit half, input int slot_index,
                                                 input slot_t slot, input logic [255:0] filler);
    /* verilator no_inline_task */
    logic [255:0] beat;
    beat = filler;
    beat[255] = response_table;
    beat[254] = half;
    beat[253:248] = slot_index[5:0];
    if (!half) begin
      beat[6:0] = slot.advance;
      beat[198:7] = slot.settings[191:0];
    end else begin
      beat[159:0] = slot.settings[351:192];
      beat[223:160] = slot.valid_mask;
    end
    return beat;
  endfunction

  function automatic logic [127:0] pack_entry(input log_entry_t entry);
    /* verilator no_inline_task */
    logic [127:0] bits;
    bits = '0;
    bits[63:0] = entry.fail_bits;
    bits[95:64] = entry.sequence_number;
    bits[99:96] = entry.word_index;
    bits[105:100] = entry.slot;
    bits[107:106] = entry.error_type;
    return bits;
  endfunction

  // Response of a healthy device to one payload word
  function automatic word_t device_response(input word_t value);
    /* verilator no_inline_task */
    return {value[56:0], value[63:57]} ^ 64'h0F1E_2D3C_4B5A_6978;
  endfunction

  // Payload word of one slot from the bit stream of its set, held in stream words base to base + words - 1
  function automatic word_t slot_word(input word_t stream [], input int base, input int words,
                                      input longint position, input int advance);
    /* verilator no_inline_task */
    word_t value;
    longint bit_position;
    value = '0;
    for (int i = 0; i < advance; i++) begin
      bit_position = position + i;
      if (bit_position / 64 < words && base + bit_position / 64 < stream.size()) begin
        value[i] = stream[base + bit_position / 64][bit_position % 64];
      end
    end
    return value;
  endfunction

  // Run plan: every stimulus word on the site ports and the slot behind each payload word
  class sde_run_plan;
    slot_t stimulus_table [64];
    slot_t response_table [64];
    int    slot_first;
    int    slot_last;
    int    loops;
    int    set_count;

    word_t payload [$];
    int    payload_slot [$];
    int    payload_set [$];
    int    payload_set_index [$];

    word_t tx_data [$];
    bit    tx_last [$];
    int    tx_payload_index [$];
    int    packet_count;

    function int slots_per_set();
      /* verilator no_inline_task */
      return loops * (slot_last - slot_first + 1);
    endfunction

    // Stimulus 64-bit words that one set needs
    function int stimulus_words_per_set();
      /* verilator no_inline_task */
      longint bits;
      bits = 0;
      for (int slot = slot_first; slot <= slot_last; slot++) begin
        bits += effective_advance(stimulus_table[slot].advance);
      end
      return int'((bits * loops) / 64);
    endfunction

    // Compute every payload word and packet of a run
    function void build(input word_t stream []);
      /* verilator no_inline_task */
      longint position;
      int advance;
      int words;
      int packet_words;
      logic [31:0] crc;
      word_t value;

      payload.delete();
      payload_slot.delete();
      payload_set.delete();
      payload_set_index.delete();
      tx_data.delete();
      tx_last.delete();
      tx_payload_index.delete();
      words = stimulus_words_per_set();
      for (int set_number = 0; set_number < set_count; set_number++) begin
        int index;
        index = 0;
        position = 0;
        for (int pass = 0; pass < loops; pass++) begin
          for (int slot = slot_first; slot <= slot_last; slot++) begin
            advance = effective_advance(stimulus_table[slot].advance);
            value = slot_word(stream, set_number * words, words, position, advance);
            position += advance;
            value = benes_forward(value, stimulus_table[slot].settings) & stimulus_table[slot].valid_mask;
            payload.push_back(value);
            payload_slot.push_back(slot);
            payload_set.push_back(set_number);
            payload_set_index.push_back(index);
            index++;
          end
        end
      end

      packet_count = 0;
      packet_words = 0;
      crc = CRC_INIT;
      for (int k = 0; k < payload.size(); k++) begin
        tx_data.push_back(payload[k]);
        tx_last.push_back(1'b0);
        tx_payload_index.push_back(k);
        crc = crc32_word(crc, payload[k]);
        packet_words++;
        if (packet_words == 15 || k == payload.size() - 1) begin
          tx_data.push_back(make_trailer(packet_count, crc));
          tx_last.push_back(1'b1);
          tx_payload_index.push_back(-1);
          packet_count++;
          packet_words = 0;
          crc = CRC_INIT;
        end
      end
    endfunction

    // Compare result of one response payload word
    function word_t fail_bits(input int k, input word_t response, input word_t expected, input word_t mask);
      /* verilator no_inline_task */
      slot_t slot;
      slot = response_table[payload_slot[k]];
      return (benes_inverse(response, slot.settings) ^ expected) & mask & slot.valid_mask;
    endfunction

    // Expected word that makes a response pass
    function word_t passing_expected(input int k, input word_t response);
      /* verilator no_inline_task */
      return benes_inverse(response, response_table[payload_slot[k]].settings);
    endfunction

    // Packet and position of a payload word
    function int packet_of(input int k);
      /* verilator no_inline_task */
      return k / 15;
    endfunction

    function int word_index_of(input int k);
      /* verilator no_inline_task */
      return k % 15;
    endfunction

    // Payload words in packet n
    function int packet_payload_words(input int n);
      /* verilator no_inline_task */
      int remaining;
      remaining = payload.size() - 15 * n;
      return (remaining > 15) ? 15 : remaining;
    endfunction
  endclass

endpackage
