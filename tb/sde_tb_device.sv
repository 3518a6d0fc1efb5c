// Site device model
`timescale 1ns/1ps

package sde_tb_pkg;
  import sde_model_pkg::*;

  // Site lanes of the top level's default
  localparam int SITES = 5;
  localparam logic [31:0] ALL_LANES = (32'h1 << SITES) - 1;

  class sde_device;
    int    site;
    int    round_trip;
    int    extra_delay;
    bit    dead;

    // Answer no stimulus word of a run from this index on, or all if negative
    int    silent_from;
    int    words_taken;

    // Faults, keyed by packet number, or by 16 * packet + word index for payload words
    word_t flip_bits [int];
    bit    bad_crc [int];
    bit    bad_sequence [int];
    bit    missing_last [int];
    bit    extra_last [int];
    bit    repeat_packet [int];
    int    trailer_pause [int];

    // Number trailers by the trailer flags sent in this run rather than by the stimulus
    bit    count_flags;

    longint cycle;
    int    packet_number;
    int    word_in_packet;
    int    flags_sent;
    logic [31:0] crc;
    word_t packet_data [$];
    bit    packet_last [$];

    longint out_due [$];
    word_t  out_data [$];
    bit     out_last [$];
    longint last_due;

    int    words_sent;

    function new(int site_number);
      /* verilator no_inline_task */
      site = site_number;
      round_trip = 0;
      extra_delay = 0;
      dead = 0;
      silent_from = -1;
      cycle = 0;
      flush();
    endfunction

    function void clear_faults();
      /* verilator no_inline_task */
      flip_bits.delete();
      bad_crc.delete();
      bad_sequence.delete();
      missing_last.delete();
      extra_last.delete();
      repeat_packet.delete();
      trailer_pause.delete();
      count_flags = 0;
      dead = 0;
      silent_from = -1;
      extra_delay = 0;
    endfunction

    // Drop every word in flight, as a device does when its channel is reset
    function void flush();
      /* verilator no_inline_task */
      packet_number = 0;
      word_in_packet = 0;
      flags_sent = 0;
      crc = CRC_INIT;
      packet_data.delete();
      packet_last.delete();
      out_due.delete();
      out_data.delete();
      out_last.delete();
      last_due = -1;
    endfunction

    function void schedule(longint due, word_t data, bit last);
      /* verilator no_inline_task */
      if (due <= last_due) begin
        due = last_due + 1;
      end
      out_due.push_back(due);
      out_data.push_back(data);
      out_last.push_back(last);
      last_due = due;
    endfunction

    function void inject_stray(word_t data);
      /* verilator no_inline_task */
      schedule(cycle + 1, data, 1'b0);
    endfunction

    function int pending();
      /* verilator no_inline_task */
      return out_due.size();
    endfunction

    // Restart the packet count at a run start
    function void start_run();
      /* verilator no_inline_task */
      packet_number = 0;
      word_in_packet = 0;
      flags_sent = 0;
      words_taken = 0;
      crc = CRC_INIT;
      packet_data.delete();
      packet_last.delete();
    endfunction

    // One core cycle: take the stimulus word and drive the response due now
    function void clock(input bit tx_valid, input word_t tx_data, input bit tx_last,
                        output bit rx_valid, output word_t rx_data, output bit rx_last);
      /* verilator no_inline_task */
      word_t response;
      logic [31:0] sequence_number;
      int key;
      bit last;
      longint due;

      cycle++;
      due = cycle + round_trip + extra_delay;
      if (tx_valid) words_taken++;
      if (tx_valid && silent_from >= 0 && words_taken > silent_from) tx_valid = 1'b0;
      if (tx_valid && !dead) begin
        key = packet_number * 16 + word_in_packet;
        if (!tx_last) begin
          response = device_response(tx_data);
          if (flip_bits.exists(key)) begin
            response ^= flip_bits[key];
          end
          last = extra_last.exists(key);
          crc = crc32_word(crc, response);
          word_in_packet++;
        end else begin
          sequence_number = count_flags ? 32'(flags_sent) : tx_data[31:0];
          if (bad_sequence.exists(packet_number)) begin
            sequence_number += 32'd5;
          end
          response = make_trailer(sequence_number, crc ^ (bad_crc.exists(packet_number) ? 32'h0000_0100 : 32'h0));
          last = !missing_last.exists(packet_number);
          if (trailer_pause.exists(packet_number)) due += trailer_pause[packet_number];
        end
        schedule(due, response, last);
        if (last) flags_sent++;
        packet_data.push_back(response);
        packet_last.push_back(last);
        if (tx_last) begin
          if (repeat_packet.exists(packet_number)) begin
            foreach (packet_data[i]) begin
              schedule(due, packet_data[i], packet_last[i]);
              if (packet_last[i]) flags_sent++;
            end
          end
          packet_data.delete();
          packet_last.delete();
          packet_number++;
          word_in_packet = 0;
          crc = CRC_INIT;
        end
      end

      rx_valid = 1'b0;
      rx_data = '0;
      rx_last = 1'b0;
      if (out_due.size() > 0 && out_due[0] <= cycle) begin
        rx_valid = 1'b1;
        rx_data = out_data.pop_front();
        rx_last = out_last.pop_front();
        void'(out_due.pop_front());
        words_sent++;
      end
    endfunction
  endclass

endpackage
