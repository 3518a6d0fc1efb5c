// Pectolite-SDE testbench environment
`timescale 1ns/1ps

package sde_tb_env_pkg;
  import sde_model_pkg::*;
  import sde_tb_pkg::*;

  class sde_tb_env;
    localparam int MAX_SETS = 48;
    localparam real PLL_B_PERIOD = 1.0638;
    localparam real CORE_RESET_NS = 40.0;
    localparam real FILL_RESET_NS = 5.0;
    localparam real FILL_PERIOD = 0.8333;
    localparam real RING_RESET_NS = 40.0;
    localparam real MIN_PULSE_NS = 0.350;

    virtual sde_tb_if vif;
    real period_a;

    // Reporting
    string test_name;
    int    error_count;

    int printed_count;

    function void fail(input string message);
      error_count++;
      printed_count++;
      if (printed_count <= 60) begin
        $display("MISMATCH [%0.3f ns] %s", $realtime, message);
      end
    endfunction

    // Count stimulus mismatches, and print only the first few of each run
    int tx_mismatches;

    function void fail_tx(input string message);
      tx_mismatches++;
      if (tx_mismatches <= 3) fail(message);
      else error_count++;
    endfunction

    function void note(input string message);
      $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
    endfunction

    task finish_bench();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d mismatches in %s", error_count, test_name);
      end
      $finish;
    endtask

    // Core clock pulse widths
    bit      clock_check_on;
    bit      clock_edge_seen;
    realtime clock_edge_time;
    realtime min_high_pulse;
    realtime min_low_pulse;
    realtime max_high_pulse;
    realtime max_low_pulse;
    realtime max_low_limit;

    function new(virtual sde_tb_if bus);
      vif = bus;
      for (int s = 0; s < SITES; s++) device[s] = new(s);
      min_high_pulse = 1.0e9;
      min_low_pulse = 1.0e9;
      max_high_pulse = 0.0;
      max_low_pulse = 0.0;
      max_low_limit = 1.0e9;
    endfunction

    task pulse_monitor();
      realtime width;
      forever begin
        @(vif.core_clk_out);
        width = $realtime - clock_edge_time;
        if (clock_check_on && clock_edge_seen) begin
          if (vif.core_clk_out === 1'b1) begin
            if (width < min_low_pulse) min_low_pulse = width;
            if (width > max_low_pulse) max_low_pulse = width;
            if (width < MIN_PULSE_NS - 0.0005) fail($sformatf("core_clk_out low pulse of %0.4f ns", width));
            if (width > max_low_limit) fail($sformatf("core_clk_out held low for %0.3f ns", width));
          end else if (vif.core_clk_out === 1'b0) begin
            if (width < min_high_pulse) min_high_pulse = width;
            if (width > max_high_pulse) max_high_pulse = width;
            if (width < MIN_PULSE_NS - 0.0005) fail($sformatf("core_clk_out high pulse of %0.4f ns", width));
            if (width > PLL_B_PERIOD / 2.0 + 0.003) fail($sformatf("core_clk_out high pulse of %0.4f ns, longer than a PLL phase", width));
          end else begin
            fail("core_clk_out is unknown");
          end
        end
        clock_edge_time = $realtime;
        clock_edge_seen = 1'b1;
      end
    endtask

    // Model state
    sde_run_plan plan;
    sde_device   device [SITES];
    slot_t       stimulus_table [64];
    slot_t       response_table [64];
    // Words of every set in one queue each, set n at n times its size, because a queue per set
    // read back the first set's words in this simulator
    word_t       stimulus_words [$];
    word_t       expected_words [$];
    word_t       mask_words [$];
    int          stimulus_per_set;
    int          slots_per_set;
    log_entry_t  predicted [SITES][$];
    bit          predicted_trailer [SITES][$];

    // Register shadows
    int          shadow_first;
    int          shadow_last;
    int          shadow_loops;
    int          shadow_sets;
    logic [31:0] shadow_lanes;
    int          shadow_timeout;

    function void reset_shadows();
      shadow_first = 0;
      shadow_last = 63;
      shadow_loops = 1;
      shadow_sets = 1;
      shadow_lanes = ALL_LANES;
      shadow_timeout = 256;
    endfunction

    function logic [31:0] lane_cause(input int lane, input int cause);
      return (32'h1 << lane) | (32'h1 << (cause + lane));
    endfunction

    function word_t random_word();
      return {$urandom(), $urandom()};
    endfunction

    // Core side monitors
    longint core_cycle;
    bit     monitors_on;
    bit     core_reset_at_posedge;
    int     tx_index;
    bit     tx_open;
    bit     tx_allow_early_end;
    int     tx_payload_seen;
    int     tx_packet_words;
    logic [31:0] tx_crc;
    int     tx_packets_seen;
    longint tx_first_cycle;
    longint tx_last_cycle;
    longint tx_trailer_cycle [$];
    longint rx_trailer_cycle [SITES][$];
    longint rx_trailer_at [SITES][512];
    int     rx_trailers [SITES];
    int     fail_pulses [SITES];
    longint fail_pulse_cycle [SITES][$];
    int     stray_site;
    word_t  stray_word;
    bit     stray_request;

    task reset_sampler();
      forever begin
        @(posedge vif.core_clk_out);
        core_reset_at_posedge = !vif.core_rst_n;
      end
    endtask

    task reset_flusher();
      forever begin
        @(negedge vif.core_rst_n);
        foreach (device[s]) begin
          if (device[s] != null) device[s].flush();
        end
        tx_open = 1'b0;
      end
    endtask

    // fill_tready may change only at a rising edge of fill_clk, or when fill_rst_n clears the fill side
    realtime fill_rise_time;

    task ready_edge_monitor();
      fork
        forever begin
          @(posedge vif.fill_clk);
          fill_rise_time = $realtime;
        end
        forever begin
          @(vif.fill_tready);
          if (vif.fill_rst_n === 1'b1 && $realtime != fill_rise_time) begin
            fail($sformatf("fill_tready changed to %b %0.3f ns after a rising fill_clk edge (core_rst_n %b)",
                           vif.fill_tready, $realtime - fill_rise_time, vif.core_rst_n));
          end
        end
      join
    endtask

    task core_monitor();
      bit    rx_valid;
      word_t rx_data;
      bit    rx_last;
      word_t lane_data;
      forever begin
        @(negedge vif.core_clk_out);

        core_cycle++;
        if (monitors_on && core_reset_at_posedge) begin
          if (vif.site_tx_valid !== '0) fail($sformatf("site_tx_valid = %b during core reset", vif.site_tx_valid));
          if (vif.site_fail !== '0) fail($sformatf("site_fail = %b during core reset", vif.site_fail));
        end

        if (monitors_on && !core_reset_at_posedge) begin
          // Check the broadcast on every lane
          for (int s = 1; s < SITES; s++) begin
            if (vif.site_tx_valid[s] !== vif.site_tx_valid[0] || (vif.site_tx_valid[0] &&
                (vif.site_tx_data[64*s +: 64] !== vif.site_tx_data[63:0] || vif.site_tx_last[s] !== vif.site_tx_last[0]))) begin
              fail($sformatf("lane %0d stimulus differs from lane 0 (valid %b)", s, vif.site_tx_valid));
            end
          end
          if (vif.site_tx_valid[0] === 1'b1) begin
            check_tx_word(vif.site_tx_data[63:0], vif.site_tx_last[0]);
          end else if (vif.site_tx_valid[0] !== 1'b0) begin
            fail("site_tx_valid is unknown");
          end

          // Count fail pulses
          for (int s = 0; s < SITES; s++) begin
            if (vif.site_fail[s] === 1'b1) begin
              fail_pulses[s]++;
              fail_pulse_cycle[s].push_back(core_cycle);
            end else if (vif.site_fail[s] !== 1'b0) begin
              fail($sformatf("site_fail[%0d] is unknown", s));
            end
          end
        end

        // Device responses
        for (int s = 0; s < SITES; s++) begin
          rx_valid = 1'b0;
          rx_data = '0;
          rx_last = 1'b0;
          if (device[s] != null && vif.core_rst_n) begin
            if (stray_request && stray_site == s) begin
              device[s].inject_stray(stray_word);
              stray_request = 1'b0;
            end
            lane_data = vif.site_tx_data[64*s +: 64];
            device[s].clock(monitors_on && !core_reset_at_posedge && vif.site_tx_valid[s] === 1'b1, lane_data,
                            vif.site_tx_last[s] === 1'b1, rx_valid, rx_data, rx_last);
          end
          vif.site_rx_valid[s] = rx_valid;
          vif.site_rx_data[64*s +: 64] = rx_data;
          vif.site_rx_last[s] = rx_last;
          if (rx_valid && rx_last) begin
            rx_trailer_cycle[s].push_back(core_cycle);
            if (rx_trailers[s] < 512) rx_trailer_at[s][rx_trailers[s]] = core_cycle;
            rx_trailers[s]++;
          end
        end
      end
    endtask

    // Compare one stimulus word with the plan
    function void check_tx_word(input word_t data, input bit last);
      word_t expected_trailer;
      if (!tx_open || plan == null || tx_index >= plan.tx_data.size()) begin
        fail($sformatf("stimulus word %h (last %0b) with no word due", data, last));
        return;
      end
      if (tx_index == 0) tx_first_cycle = core_cycle;
      tx_last_cycle = core_cycle;
      if (tx_allow_early_end && last && !plan.tx_last[tx_index] && tx_packet_words > 0) begin
        // An aborted run closes its last packet early
        expected_trailer = make_trailer(tx_packets_seen, tx_crc);
        if (data !== expected_trailer) fail($sformatf("early trailer %h, expected %h", data, expected_trailer));
        tx_trailer_cycle.push_back(core_cycle);
        tx_packets_seen++;
        tx_open = 1'b0;
        return;
      end
      if (data !== plan.tx_data[tx_index] || last !== plan.tx_last[tx_index]) begin
        int found;
        found = -1;
        // Name the planned word that was sent instead, if any
        if (tx_mismatches < 3) begin
          foreach (plan.tx_data[i]) if (found < 0 && plan.tx_data[i] === data) found = i;
        end
        fail_tx($sformatf("stimulus word %0d: %h last %0b, expected %h last %0b%s", tx_index, data, last,
                       plan.tx_data[tx_index], plan.tx_last[tx_index], (found >= 0) ? $sformatf(" (word %0d of the plan)", found) : ""));
      end
      if (last) begin
        tx_trailer_cycle.push_back(core_cycle);
        tx_packets_seen++;
        tx_packet_words = 0;
        tx_crc = CRC_INIT;
      end else begin
        check_throttle(tx_payload_seen);
        tx_payload_seen++;
        tx_packet_words++;
        tx_crc = crc32_word(tx_crc, data);
      end
      tx_index++;
    endfunction

    // A payload word may leave only once the fill has taken the expected and mask words 16 places before it
    int throttle_misses;

    function void check_throttle(input int k);
      if (k < 16) return;
      if (taken_through[1] <= k - 16 || taken_through[2] <= k - 16) begin
        throttle_misses++;
        if (throttle_misses <= 3) begin
          fail($sformatf("payload word %0d sent with expected words 0 to %0d and mask words 0 to %0d taken by the fill",
                         k, taken_through[1] - 1, taken_through[2] - 1));
        end else begin
          error_count++;
        end
      end
    endfunction

    // Wait on the core clock
    task core_cycles(input int count);
      repeat (count) @(negedge vif.core_clk_out);
    endtask

    // Fill driver
    typedef struct {
      logic [255:0] data;
      logic [1:0]   user;
      bit           last;
      int           gap;
      int           plan_number;
      int           words_through;
    } beat_t;

    beat_t fill_queue [$];
    int    fill_beats_taken;
    bit    fill_hold;

    // Expected and mask words of the current plan that the fill has taken, counted from the run's first word
    int    plan_number;
    int    taken_through [3];

    function void note_beat_taken(input beat_t beat);
      if (beat.plan_number == plan_number && beat.user inside {2'd1, 2'd2} && beat.words_through > taken_through[beat.user]) begin
        taken_through[beat.user] = beat.words_through;
      end
    endfunction

    task fill_driver();
      vif.fill_tvalid = 1'b0;
      vif.fill_tdata = '0;
      vif.fill_tuser = '0;
      vif.fill_tlast = 1'b0;
      forever begin
        @(negedge vif.fill_clk);
        if (monitors_on && vif.fill_reset_at_edge && vif.fill_ready_at_edge) begin
          fail("fill_tready is 1 at a fill_clk edge during a reset");
        end
        if (vif.fill_tvalid && vif.fill_ready_at_edge) begin
          note_beat_taken(fill_queue.pop_front());
          fill_beats_taken++;
          vif.fill_tvalid = 1'b0;
        end
        if (!vif.fill_tvalid && !fill_hold && fill_queue.size() > 0) begin
          if (fill_queue[0].gap > 0) begin
            fill_queue[0].gap--;
          end else begin
            vif.fill_tdata = fill_queue[0].data;
            vif.fill_tuser = fill_queue[0].user;
            vif.fill_tlast = fill_queue[0].last;
            vif.fill_tvalid = 1'b1;
          end
        end
      end
    endtask

    function void fill_flush();
      fill_queue.delete();
      vif.fill_tvalid = 1'b0;
    endfunction

    function void push_beat(input logic [255:0] data, input logic [1:0] user, input bit last, input int gap);
      beat_t beat;
      beat.data = data;
      beat.user = user;
      beat.last = last;
      beat.gap = gap;
      beat.plan_number = -1;
      beat.words_through = 0;
      fill_queue.push_back(beat);
    endfunction

    task wait_fill_drained(input real limit_ns);
      realtime start;
      start = $realtime;
      while ((fill_queue.size() > 0) && ($realtime - start < limit_ns)) @(negedge vif.fill_clk);
      if (fill_queue.size() > 0) fail($sformatf("fill stream stalled with %0d beats left (fill_tready %b)", fill_queue.size(), vif.fill_tready));
    endtask

    // Ring driver and monitor
    logic [7:0]  ring_bytes [$];
    logic [63:0] ring_frames [$];
    bit          ring_monitor_on;
    bit          ring_broken_allowed;
    int          ring_broken_frames;

    task ring_monitor();
      logic [63:0] frame;
      forever begin
        @(negedge vif.ring_clk);
        if (!vif.ring_rst_n || !ring_monitor_on) begin
          ring_bytes.delete();
        end else if (vif.ring_out_valid === 1'b1) begin
          ring_bytes.push_back(vif.ring_out_data);
          if (ring_bytes.size() == 8) begin
            for (int i = 0; i < 8; i++) frame[8*i +: 8] = ring_bytes[i];
            ring_frames.push_back(frame);
            ring_bytes.delete();
          end
        end else begin
          if (vif.ring_out_valid !== 1'b0) fail("ring_out_valid is unknown");
          if (ring_bytes.size() != 0) begin
            ring_broken_frames++;
            if (!ring_broken_allowed) fail($sformatf("ring output frame cut after %0d bytes", ring_bytes.size()));
          end
          ring_bytes.delete();
        end
      end
    endtask

    task ring_send(input logic [63:0] frame, input int gap_before);
      for (int i = 0; i < 8; i++) begin
        if (i == gap_before) begin
          @(negedge vif.ring_clk);
          vif.ring_in_valid = 1'b0;
        end
        @(negedge vif.ring_clk);
        vif.ring_in_valid = 1'b1;
        vif.ring_in_data = frame[8*i +: 8];
      end
      @(negedge vif.ring_clk);
      vif.ring_in_valid = 1'b0;
      vif.ring_in_data = '0;
    endtask

    task ring_send_pair(input logic [63:0] first, input logic [63:0] second);
      logic [127:0] bytes;
      bytes = {second, first};
      for (int i = 0; i < 16; i++) begin
        @(negedge vif.ring_clk);
        vif.ring_in_valid = 1'b1;
        vif.ring_in_data = bytes[8*i +: 8];
      end
      @(negedge vif.ring_clk);
      vif.ring_in_valid = 1'b0;
      vif.ring_in_data = '0;
    endtask

    task ring_wait_frame(input int limit_cycles, output logic [63:0] frame, output bit seen);
      seen = 1'b0;
      frame = '0;
      for (int i = 0; i < limit_cycles && ring_frames.size() == 0; i++) @(negedge vif.ring_clk);
      if (ring_frames.size() > 0) begin
        frame = ring_frames.pop_front();
        seen = 1'b1;
      end
    endtask

    task ring_access(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                               output logic [7:0] status, output logic [31:0] read_data, output bit answered);
      logic [63:0] frame;
      ring_frames.delete();
      ring_send({data, 8'h00, address, command, 8'h00}, -1);
      ring_wait_frame(200, frame, answered);
      status = frame[15:8];
      read_data = frame[63:32];
      if (answered && (frame[7:0] !== 8'h80 || frame[23:16] !== address || frame[31:24] !== 8'h00)) begin
        fail($sformatf("ring response %h to command %0d at 0x%02h", frame, command, address));
      end
    endtask

    task reg_write(input logic [7:0] address, input logic [31:0] data);
      logic [7:0]  status;
      logic [31:0] echo;
      bit          answered;
      ring_access(8'd1, address, data, status, echo, answered);
      if (!answered) fail($sformatf("no ring response to a write of 0x%02h", address));
      else if (status !== 8'd0) fail($sformatf("write of 0x%02h answered with status %0d", address, status));
      else if (echo !== data) fail($sformatf("write of 0x%02h echoed %h, wrote %h", address, echo, data));
    endtask

    task reg_read(input logic [7:0] address, output logic [31:0] data);
      logic [7:0] status;
      bit         answered;
      ring_access(8'd2, address, 32'h0, status, data, answered);
      if (!answered) fail($sformatf("no ring response to a read of 0x%02h", address));
      else if (status !== 8'd0) fail($sformatf("read of 0x%02h answered with status %0d", address, status));
    endtask

    task reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] care, input string label);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & care) !== (expected & care)) begin
        fail($sformatf("%s (0x%02h) reads %h, expected %h under mask %h", label, address, value, expected, care));
      end
    endtask

    task wait_idle(input real limit_ns, input string label);
      logic [31:0] value;
      realtime     start;
      start = $realtime;
      value = '0;
      while (!value[0] && ($realtime - start < limit_ns)) begin
        reg_read(REG_STATUS, value);
      end
      if (!value[0]) fail($sformatf("%s: STATUS.IDLE still 0 after %0.0f ns (STATUS %h)", label, limit_ns, value));
      else if (value !== 32'h1) fail($sformatf("%s: STATUS reads %h when idle", label, value));
    endtask

    // Schedule tables
    function void random_tables(input int advance_kind);
      for (int slot = 0; slot < 64; slot++) begin
        for (int t = 0; t < 2; t++) begin
          slot_t entry;
          entry.settings = '0;
          for (int i = 0; i < 11; i++) entry.settings[32*i +: 32] = $urandom();
          entry.valid_mask = random_word() | random_word() | random_word();
          if (advance_kind == 0) begin
            entry.advance = 7'd64;
          end else begin
            entry.advance = 7'($urandom_range(0, 64));
          end
          if (t == 0) stimulus_table[slot] = entry;
          else response_table[slot] = entry;
        end
      end
    endfunction

    // Make the advances of slots first to last add up to whole beats of four words, because the filler
    // words of a part beat have no defined place in the stimulus stream
    function void balance_advances(input int first, input int last);
      int total;
      int missing;
      total = 0;
      for (int slot = first; slot <= last; slot++) total += effective_advance(stimulus_table[slot].advance);
      missing = (256 - total % 256) % 256;
      for (int slot = first; slot <= last && missing > 0; slot++) begin
        int room;
        room = 64 - effective_advance(stimulus_table[slot].advance);
        if (room > missing) room = missing;
        stimulus_table[slot].advance = 7'(effective_advance(stimulus_table[slot].advance) + room);
        missing -= room;
      end

      // Take the rest off from the last slot down when the others lack room
      if (missing > 0) begin
        int excess;
        excess = 256 - missing;
        for (int slot = last; slot >= first && excess > 0; slot--) begin
          int cut;
          cut = effective_advance(stimulus_table[slot].advance);
          if (cut > excess) cut = excess;
          stimulus_table[slot].advance = 7'(effective_advance(stimulus_table[slot].advance) - cut);
          excess -= cut;
        end
      end
    endfunction

    function void queue_table_beats(input int first, input int last);
      for (int slot = first; slot <= last; slot++) begin
        for (int t = 0; t < 2; t++) begin
          for (int half = 0; half < 2; half++) begin
            slot_t entry;
            entry = (t == 0) ? stimulus_table[slot] : response_table[slot];
            push_beat(schedule_beat(t[0], half[0], slot, entry, {random_word(), random_word(), random_word(), random_word()}),
                      2'd3, $urandom_range(0, 1), 0);
          end
        end
      end
    endfunction

    task load_tables(input int first, input int last);
      queue_table_beats(first, last);
      wait_fill_drained(5000.0);
      core_cycles(60);
    endtask

    // Configuration
    task configure(input int first, input int last, input int loops, input int sets,
                             input logic [31:0] lanes, input int timeout);
      if (first != shadow_first || last != shadow_last) reg_write(REG_SLOT_RANGE, {18'h0, 6'(last), 2'b00, 6'(first)});
      if (loops != shadow_loops) reg_write(REG_LOOPS, 32'(loops));
      if (sets != shadow_sets) reg_write(REG_SET_COUNT, 32'(sets));
      if (lanes != shadow_lanes) reg_write(REG_LANE_ENABLE, lanes);
      if (timeout != shadow_timeout) reg_write(REG_TIMEOUT, 32'(timeout));
      shadow_first = first;
      shadow_last = last;
      shadow_loops = loops;
      shadow_sets = sets;
      shadow_lanes = lanes;
      shadow_timeout = timeout;
    endtask

    // Build the sets of a run and the plan that they give
    function void plan_sets(input int sets);
      word_t stream [];
      int    words;
      int    slots;
      int    position;

      plan = new();
      plan_number++;
      taken_through = '{0, 0, 0};
      plan.stimulus_table = stimulus_table;
      plan.response_table = response_table;
      plan.slot_first = shadow_first;
      plan.slot_last = shadow_last;
      plan.loops = shadow_loops;
      plan.set_count = sets;
      words = plan.stimulus_words_per_set();
      slots = plan.slots_per_set();
      stream = new[words * sets];
      stimulus_per_set = words;
      slots_per_set = slots;
      stimulus_words.delete();
      for (position = 0; position < words * sets; position++) begin
        stream[position] = random_word();
        stimulus_words.push_back(stream[position]);
      end
      plan.build(stream);

      // Expected words pass a healthy device, with noise only where no bit is compared
      expected_words.delete();
      mask_words.delete();
      for (int k = 0; k < slots * sets; k++) begin
        word_t mask;
        word_t compared;
        mask = random_word() | random_word() | random_word();
        compared = mask & response_table[plan.payload_slot[k]].valid_mask;
        mask_words.push_back(mask);
        expected_words.push_back(plan.passing_expected(k, device_response(plan.payload[k])) ^ (random_word() & ~compared));
      end
    endfunction

    // Beat orders
    localparam int ORDER_INTERLEAVE = 0;
    localparam int ORDER_BLOCKS = 1;
    localparam int ORDER_RANDOM = 2;
    localparam int ORDER_STIMULUS_LAST = 3;

    function logic [255:0] beat_of(input word_t words [$], input int base, input int count, input int beat);
      logic [255:0] data;
      for (int i = 0; i < 4; i++) begin
        data[64*i +: 64] = (4 * beat + i < count) ? words[base + 4 * beat + i] : random_word();
      end
      return data;
    endfunction

    function int beats_of_kind(input int kind);
      return (kind == 0) ? (stimulus_per_set + 3) / 4 : (slots_per_set + 3) / 4;
    endfunction

    // Queue beat b of one type of set n, tagged with the run words that it completes
    function void queue_beat(input int n, input int kind, input int b, input bit last, input int gap);
      logic [255:0] data;
      int through;
      case (kind)
        0: data = beat_of(stimulus_words, n * stimulus_per_set, stimulus_per_set, b);
        1: data = beat_of(expected_words, n * slots_per_set, slots_per_set, b);
        default: data = beat_of(mask_words, n * slots_per_set, slots_per_set, b);
      endcase
      push_beat(data, 2'(kind), last, gap);
      through = 4 * b + 4;
      if (through > slots_per_set) through = slots_per_set;
      fill_queue[$].plan_number = plan_number;
      fill_queue[$].words_through = n * slots_per_set + through;
    endfunction

    function void queue_set(input int n, input int order);
      int count [3];
      int taken [3];
      int total;
      int kind;
      for (int k = 0; k < 3; k++) count[k] = beats_of_kind(k);
      taken = '{0, 0, 0};
      total = count[0] + count[1] + count[2];
      kind = 0;
      for (int b = 0; b < total; b++) begin
        int gap;
        gap = 0;
        if (order == ORDER_BLOCKS) begin
          kind = (taken[0] < count[0]) ? 0 : (taken[1] < count[1]) ? 1 : 2;
        end else if (order == ORDER_STIMULUS_LAST) begin
          kind = (taken[1] < count[1]) ? 1 : (taken[2] < count[2]) ? 2 : 0;
        end else if (order == ORDER_INTERLEAVE) begin
          while (taken[kind] >= count[kind]) kind = (kind + 1) % 3;
        end else begin
          kind = $urandom_range(0, 2);
          while (taken[kind] >= count[kind]) kind = (kind + 1) % 3;
          gap = ($urandom_range(0, 7) == 0) ? $urandom_range(1, 4) : 0;
        end
        queue_beat(n, kind, taken[kind], b == total - 1, gap);
        taken[kind]++;
        if (order == ORDER_INTERLEAVE) kind = (kind + 1) % 3;
      end
    endfunction

    // Fail predictions
    function void clear_predictions();
      for (int s = 0; s < SITES; s++) begin
        predicted[s].delete();
        predicted_trailer[s].delete();
      end
    endfunction

    // Predict the log of one lane, up to the word whose trailer flag disables it at the FIFO input.
    // Words just ahead of that word may or may not be compared, so tests put no faults there.
    function void predict_lane(input int s);
      int         flagged;
      bit         stopped;
      log_entry_t entry;
      log_entry_t entries [$];
      bit         trailers [$];
      flagged = 0;
      stopped = 1'b0;
      for (int n = 0; n < plan.packet_count && !stopped; n++) begin
        int words;
        logic [31:0] sequence_number;
        words = plan.packet_payload_words(n);
        for (int w = 0; w < words && !stopped; w++) begin
          int k;
          word_t response;
          word_t bits;
          bit extra;
          k = 15 * n + w;
          response = device_response(plan.payload[k]);
          if (device[s].flip_bits.exists(16 * n + w)) response ^= device[s].flip_bits[16 * n + w];
          extra = device[s].extra_last.exists(16 * n + w);
          if (extra && response[31:0] != 32'(flagged)) begin
            stopped = 1'b1;
          end else begin
            if (extra) flagged++;
            bits = plan.fail_bits(k, response, expected_words[k], mask_words[k]);
            if (bits != 0 || extra) begin
              entry.fail_bits = bits;
              entry.sequence_number = n;
              entry.word_index = 4'(w);
              entry.slot = 6'(plan.payload_slot[k]);
              entry.error_type = extra ? ERROR_FRAMING : ERROR_COMPARE;
              entries.push_back(entry);
              trailers.push_back(1'b0);
            end
          end
        end
        if (stopped) break;

        // Trailer, checked against the flag count at the FIFO input and against the trailer count at release
        sequence_number = (device[s].count_flags ? flagged : n) + (device[s].bad_sequence.exists(n) ? 5 : 0);
        if (!device[s].missing_last.exists(n)) begin
          if (sequence_number != 32'(flagged)) break;
          flagged++;
        end
        if (device[s].missing_last.exists(n) || sequence_number != 32'(n) || device[s].bad_crc.exists(n)) begin
          entry.fail_bits = '0;
          entry.sequence_number = n;
          entry.word_index = 4'(words);
          entry.slot = '0;
          if (device[s].missing_last.exists(n)) entry.error_type = ERROR_FRAMING;
          else if (sequence_number != 32'(n)) entry.error_type = ERROR_SEQUENCE;
          else entry.error_type = ERROR_CRC;
          entries.push_back(entry);
          trailers.push_back(1'b1);
        end
        if (device[s].repeat_packet.exists(n)) break;
      end

      // Store the lane's entries once, since two push_back calls on one element of the queue array in this
      // function lost the earlier entry in the simulator
      predicted[s] = entries;
      predicted_trailer[s] = trailers;
    endfunction

    // Start a run of the planned sets
    task start_run();
      tx_mismatches = 0;
      throttle_misses = 0;
      tx_index = 0;
      tx_payload_seen = 0;
      tx_packets_seen = 0;
      tx_packet_words = 0;
      tx_crc = CRC_INIT;
      tx_allow_early_end = 1'b0;
      tx_trailer_cycle.delete();
      for (int s = 0; s < SITES; s++) begin
        fail_pulses[s] = 0;
        fail_pulse_cycle[s].delete();
        rx_trailer_cycle[s].delete();
        rx_trailers[s] = 0;
        device[s].start_run();
      end
      tx_open = 1'b1;
      reg_write(REG_CONTROL, 32'h1);
    endtask

    // Read one fail log entry through LOG_SELECT and LOG_DATA
    task read_entry(input int lane, input int entry, output logic [127:0] bits);
      logic [31:0] value;
      for (int w = 0; w < 4; w++) begin
        reg_write(REG_LOG_SELECT, {14'h0, 2'(w), 8'(entry), 5'h0, 3'(lane)});
        reg_read(REG_LOG_DATA, value);
        bits[32*w +: 32] = value;
      end
    endtask

    task check_entry(input int lane, input int entry);
      logic [127:0] bits;
      logic [127:0] expected;
      logic [127:0] care;
      read_entry(lane, entry, bits);
      expected = pack_entry(predicted[lane][entry]);
      care = '1;
      if (predicted_trailer[lane][entry]) care[105:100] = '0;
      if ((bits & care) !== (expected & care)) begin
        fail($sformatf("lane %0d log entry %0d: %h, expected %h", lane, entry, bits, expected));
      end
    endtask

    // Check the end of a run against the predictions
    task check_run(input string label, input logic [31:0] lane_status, input logic [31:0] status_care,
                             input logic [31:0] error_flags, input bit [SITES-1:0] count_lanes, input int entries_to_read);
      logic [31:0] value;
      if (tx_mismatches > 0) fail($sformatf("%s: %0d stimulus words differ from the plan", label, tx_mismatches));
      if (tx_open && tx_index != plan.tx_data.size()) begin
        fail($sformatf("%s: %0d of %0d stimulus words sent", label, tx_index, plan.tx_data.size()));
      end
      tx_open = 1'b0;
      reg_expect(REG_PACKETS, plan.packet_count, '1, {label, ": PACKETS"});
      reg_expect(REG_LANE_STATUS, lane_status, status_care, {label, ": LANE_STATUS"});
      reg_read(REG_ERROR, value);
      if (value !== error_flags) fail($sformatf("%s: ERROR reads %h, expected %h", label, value, error_flags));
      if (value != 0) begin
        reg_write(REG_ERROR, value);
        reg_expect(REG_ERROR, 32'h0, '1, {label, ": ERROR after clearing"});
      end
      for (int s = 0; s < SITES; s++) begin
        if (!count_lanes[s]) continue;
        if (fail_pulses[s] != predicted[s].size()) begin
          fail($sformatf("%s: lane %0d gave %0d site_fail pulses, expected %0d", label, s, fail_pulses[s], predicted[s].size()));
        end
        reg_expect(REG_FAIL_COUNT + 8'(s), predicted[s].size(), '1, $sformatf("%s: FAIL_COUNT of lane %0d", label, s));
        for (int e = 0; e < predicted[s].size() && e < entries_to_read && e < 256; e++) begin
          check_entry(s, e);
        end
        if (entries_to_read > 0 && predicted[s].size() > entries_to_read) begin
          check_entry(s, (predicted[s].size() > 256) ? 255 : predicted[s].size() - 1);
        end
      end
    endtask

    // Least payload rate over a window of packets, per 1000 core cycles
    function real payload_rate(input longint cycles [$], input int first_packet, input int last_packet);
      if (last_packet >= cycles.size() || first_packet >= last_packet) return 0.0;
      return 1000.0 * 15.0 * (last_packet - first_packet) / real'(cycles[last_packet] - cycles[first_packet]);
    endfunction

    function real least_rate(input int first_packet, input int last_packet, input bit [SITES-1:0] lanes);
      real rate;
      real least;
      least = payload_rate(tx_trailer_cycle, first_packet, last_packet);
      for (int s = 0; s < SITES; s++) begin
        if (!lanes[s]) continue;
        rate = payload_rate(rx_trailer_cycle[s], first_packet, last_packet);
        if (rate < least) least = rate;
      end
      return least;
    endfunction

    // Resets
    task pulse_core_reset(input real length);
      vif.core_rst_n = 1'b0;
      #(length);
      vif.core_rst_n = 1'b1;
      reset_shadows();
    endtask

    // Bring the bench up from an unknown state
    task bring_up(input bit low_rate);
      logic [31:0] value;
      vif.core_clk_sel = low_rate;
      vif.core_rst_n = 1'b0;
      vif.fill_rst_n = 1'b0;
      vif.ring_rst_n = 1'b0;
      vif.ring_in_valid = 1'b0;
      vif.ring_in_data = '0;
      vif.site_rx_valid = '0;
      vif.site_rx_data = '0;
      vif.site_rx_last = '0;
      reset_shadows();
      #(60.0);
      clock_check_on = 1'b1;
      vif.fill_rst_n = 1'b1;
      #(3.1);
      vif.ring_rst_n = 1'b1;
      #(7.3);
      vif.core_rst_n = 1'b1;
      monitors_on = 1'b1;
      ring_monitor_on = 1'b1;
      core_cycles(20);
      reg_expect(REG_ID, 32'h5DE00000 + SITES, '1, "ID");
      reg_expect(REG_STATUS, 32'h1, '1, "STATUS after reset");
    endtask

    // Run one planned workload of back-to-back sets and return the least payload rate
    task throughput_run(input int round_trip, input int sets, input int skew_lane, input int skew,
                                  input string label, output real least);
      int first_packet;
      int last_packet;
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = round_trip + ((s == skew_lane) ? skew : 0);
      end
      configure(0, 63, 4, sets, ALL_LANES, 256);
      plan_sets(sets);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      for (int n = 0; n < sets; n++) queue_set(n, ORDER_INTERLEAVE);
      note($sformatf("%s: %0d sets of %0d words queued, round trip %0d", label, sets, plan.slots_per_set(), round_trip));
      wait_fill_drained(sets * 400.0);
      wait_idle(20000.0, label);
      check_run(label, 32'h0, '1, 32'h0, '1, 0);

      // Skip the first set and the short last packet
      first_packet = 18;
      last_packet = plan.packet_count - 2;
      least = least_rate(first_packet, last_packet, '1);
      note($sformatf("%s: packets %0d to %0d, least payload rate %0.2f per 1000 cycles", label, first_packet, last_packet, least));
    endtask

    // Tests
    task test_workload();
      real least;
      int  sets;
      random_tables(0);
      load_tables(0, 63);
      // Lane 3 runs 24 words behind, so any backlog growth overflows the other lanes
      if (!$value$plusargs("sets=%d", sets)) sets = 12;
      throughput_run(40, sets, 3, 24, "workload", least);
      $display("FIGURE site_payload_per_kcycle %0.2f", least);
      if (least < 937.5) fail($sformatf("payload rate %0.2f is below 937.5", least));
    endtask

    task test_round_trip();
      real least;
      int  round_trip;
      if (!$value$plusargs("round_trip=%d", round_trip)) round_trip = 0;
      random_tables(0);
      load_tables(0, 63);
      throughput_run(round_trip, 8, 0, 0, $sformatf("round trip %0d", round_trip), least);
      if (least < 937.5) fail($sformatf("payload rate %0.2f is below 937.5 at round trip %0d", least, round_trip));

      // Mixed advances and a partial slot range, with failing words on two lanes
      random_tables(1);
      balance_advances(3, 40);
      stimulus_table[7].advance = 7'd127;
      balance_advances(3, 40);
      load_tables(0, 63);
      configure(3, 40, 2, 3, ALL_LANES, 256);
      for (int s = 0; s < SITES; s++) device[s].clear_faults();
      device[1].flip_bits[16 * 0 + 3] = 64'h1;
      device[1].flip_bits[16 * 4 + 14] = 64'hFFFF_0000_0000_0000;
      device[2].flip_bits[16 * 2 + 0] = 64'h8000_0000_0000_0001;
      plan_sets(3);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      for (int n = 0; n < 3; n++) queue_set(n, ORDER_RANDOM);
      wait_idle(20000.0, "mixed advances");
      check_run("mixed advances", 32'h0, '1, 32'h0, '1, 4);
    endtask

    task test_f_low();
      logic [31:0] value;
      int          aborted_at;
      random_tables(1);
      stimulus_table[9].advance = 7'd64;
      balance_advances(5, 20);
      balance_advances(21, 63);
      balance_advances(0, 4);
      if (stimulus_table[9].advance != 7'd64) fail("slot 9 lost its advance of 64 in the set-up");
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 17 + s;
      end

      // Schedule beats mixed into the first set while idle
      configure(5, 20, 3, 4, ALL_LANES, 256);
      plan_sets(4);
      queue_table_beats(0, 31);
      queue_set(0, ORDER_RANDOM);
      queue_table_beats(32, 63);
      wait_fill_drained(5000.0);
      core_cycles(60);
      for (int n = 1; n < 4; n++) queue_set(n, ORDER_RANDOM);
      device[0].flip_bits[16 * 1 + 2] = random_word();
      device[3].bad_crc[2] = 1'b1;
      for (int s = 0; s < SITES; s++) predict_lane(s);
      note("mixed advances, 3 loops over slots 5 to 20, 4 sets");
      start_run();
      reg_expect(REG_STATUS, 32'h2, 32'h3, "STATUS while running");
      wait_idle(20000.0, "F-low run");
      check_run("F-low run", 32'h0, '1, 32'h0, '1, 3);

      // One slot, one word
      for (int s = 0; s < SITES; s++) device[s].clear_faults();
      configure(9, 9, 1, 1, ALL_LANES, 256);
      plan_sets(1);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      queue_set(0, ORDER_INTERLEAVE);
      start_run();
      wait_idle(5000.0, "single slot");
      check_run("single slot", 32'h0, '1, 32'h0, '1, 0);

      // Sets of one slot with a pause before the last, so that the last packet closes after its first words are
      // compared, and with lane 2 answering the last trailer 6 cycles late
      configure(9, 9, 1, 3, ALL_LANES, 256);
      plan_sets(3);
      device[2].trailer_pause[0] = 6;
      for (int s = 0; s < SITES; s++) predict_lane(s);
      for (int s = 0; s < SITES; s++) received_base[s] = device[s].words_sent;
      queue_set(0, ORDER_INTERLEAVE);
      queue_set(1, ORDER_INTERLEAVE);
      start_run();
      for (int cycle = 0; cycle < 2000 && !all_lanes_received(2); cycle++) @(negedge vif.core_clk_out);
      core_cycles(20);
      queue_set(2, ORDER_INTERLEAVE);
      wait_idle(5000.0, "last set after a pause");
      check_run("last set after a pause", 32'h0, '1, 32'h0, '1, 0);

      // Lanes 1 and 3 left out, their devices send nothing useful
      configure(0, 63, 1, 2, 32'h5, 256);
      device[1].dead = 1'b1;
      device[3].flip_bits[5] = '1;
      plan_sets(2);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      predicted[1].delete();
      predicted[3].delete();
      for (int n = 0; n < 2; n++) queue_set(n, ORDER_BLOCKS);
      start_run();
      wait_idle(20000.0, "two lanes");
      check_run("two lanes", 32'h0, '1, 32'h0, '1, 0);

      // Abort part way through, then a core reset, since the unread words stay in the buffers
      configure(0, 63, 4, 2, ALL_LANES, 256);
      for (int s = 0; s < SITES; s++) device[s].clear_faults();
      plan_sets(2);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      for (int n = 0; n < 2; n++) queue_set(n, ORDER_INTERLEAVE);
      start_run();
      tx_allow_early_end = 1'b1;
      while (!(tx_payload_seen > 60)) @(negedge vif.fill_clk);
      reg_write(REG_CONTROL, 32'h2);
      core_cycles(16);
      aborted_at = tx_index;
      note($sformatf("abort written, %0d payload words sent when it was answered", tx_payload_seen));
      wait_idle(20000.0, "abort");
      if (tx_index != aborted_at) fail($sformatf("%0d stimulus words after ABORT was answered", tx_index - aborted_at));
      if (tx_payload_seen >= plan.payload.size()) fail("the aborted run sent every payload word");
      if (tx_open && tx_packet_words != 0) fail("no early trailer after ABORT");
      reg_expect(REG_PACKETS, tx_packets_seen, '1, "PACKETS after abort");
      for (int s = 0; s < SITES; s++) begin
        if (fail_pulses[s] != 0) fail($sformatf("lane %0d failed %0d words after abort", s, fail_pulses[s]));
      end
      reg_expect(REG_LANE_STATUS, 32'h0, '1, "LANE_STATUS after abort");
      reg_expect(REG_ERROR, 32'h0, '1, "ERROR after abort");
      tx_open = 1'b0;

      // Run again after the core reset, with the tables kept
      wait_fill_drained(5000.0);
      core_cycles(40);
      pulse_core_reset(CORE_RESET_NS);
      core_cycles(40);
      reg_expect(REG_STATUS, 32'h1, '1, "STATUS after the reset that follows an abort");
      configure(5, 20, 2, 2, ALL_LANES, 256);
      plan_sets(2);
      device[2].flip_bits[16 * 1 + 5] = 64'h10;
      for (int s = 0; s < SITES; s++) predict_lane(s);
      for (int n = 0; n < 2; n++) queue_set(n, ORDER_RANDOM);
      start_run();
      wait_idle(20000.0, "run after abort");
      check_run("run after abort", 32'h0, '1, 32'h0, '1, 2);

      // Full rate at the longest round trip, with the fill at several phases of the core clock
      random_tables(0);
      load_tables(0, 63);
      for (int delay = 0; delay < 4; delay++) f_low_rate_run(delay);
    endtask

    // One F-low run of back-to-back sets at a round trip of 64, with the fill started a given number of fill
    // cycles late so that it meets the core clock at another phase
    task f_low_rate_run(input int fill_delay);
      string label;
      real   least;
      int    gaps;
      label = $sformatf("F-low round trip 64, fill %0d cycles late", fill_delay);
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 64;
      end
      configure(0, 63, 4, 12, ALL_LANES, 256);
      plan_sets(12);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      repeat (fill_delay) @(negedge vif.fill_clk);
      for (int n = 0; n < 12; n++) queue_set(n, ORDER_INTERLEAVE);
      wait_fill_drained(12 * 400.0);
      wait_idle(20000.0, label);
      gaps = int'(tx_last_cycle - tx_first_cycle + 1) - tx_index;
      check_run(label, 32'h0, '1, 32'h0, '1, 0);
      // Take the response side from fixed arrays, because the simulator that sign-off uses mixed up the lanes of
      // the per-lane trailer queues
      least = payload_rate(tx_trailer_cycle, 18, plan.packet_count - 2);
      for (int s = 0; s < SITES; s++) begin
        real rate;
        rate = 0.0;
        if (rx_trailers[s] >= plan.packet_count - 1) begin
          rate = 1000.0 * 15.0 * (plan.packet_count - 20) / real'(rx_trailer_at[s][plan.packet_count - 2] - rx_trailer_at[s][18]);
        end
        if (rate < least) least = rate;
      end
      note($sformatf("%s: least payload rate %0.2f per 1000 cycles, %0d idle cycles in the stimulus", label, least, gaps));
      if (least < 937.5) fail($sformatf("%s: payload rate %0.2f is below 937.5", label, least));
      if (gaps != 0) fail($sformatf("%s: site_tx_valid is 0 for %0d cycles within the run", label, gaps));
    endtask

    task test_mode_switch();
      int toggles [2];
      int short_pulses;
      bit toggling;
      realtime select_changed;
      random_tables(0);
      load_tables(0, 63);
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 30;
      end
      configure(0, 63, 4, 40, ALL_LANES, 256);
      plan_sets(40);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      for (int n = 0; n < 40; n++) queue_set(n, ORDER_INTERLEAVE);
      max_low_limit = 30.0;
      toggles = '{0, 0};
      short_pulses = 0;
      select_changed = $realtime;
      toggling = 1'b1;
      fork
        begin
          while (toggles[0] < 200 || toggles[1] < 200) begin
            if ($urandom_range(0, 3) == 0) begin
              // Select pulse of 0.5 to 5 ns
              #(0.5 + 4.5 * $urandom_range(0, 1000) / 1000.0);
              short_pulses++;
            end else begin
              #(5.0 + 40.0 * $urandom_range(0, 1000) / 1000.0);
            end
            toggles[vif.core_clk_sel]++;
            vif.core_clk_sel = ~vif.core_clk_sel;
            select_changed = $realtime;
            if ((toggles[0] + toggles[1]) % 100 == 0) note($sformatf("%0d select changes", toggles[0] + toggles[1]));
          end
          toggling = 1'b0;
        end
        begin
          realtime last_rise;
          last_rise = 0.0;
          while (toggling) begin
            @(posedge vif.core_clk_out);
            // Time the settling from the last select edge, because a select pulse
            // shorter than a clock period can still be synchronized
            if ($realtime - select_changed > 40.0 && last_rise > select_changed + 20.0) begin
              real period;
              period = vif.core_clk_sel ? PLL_B_PERIOD : period_a;
              if ($realtime - last_rise > period + 0.003 || $realtime - last_rise < period - 0.003) begin
                fail($sformatf("core_clk_out period %0.4f ns with select %0b", $realtime - last_rise, vif.core_clk_sel));
              end
            end
            last_rise = $realtime;
          end
        end
      join
      note($sformatf("%0d and %0d select changes, %0d short pulses, pulses high %0.4f to %0.4f ns, low %0.4f to %0.4f ns",
                     toggles[0], toggles[1], short_pulses, min_high_pulse, max_high_pulse, min_low_pulse, max_low_pulse));
      vif.core_clk_sel = 1'b0;
      max_low_limit = 1.0e9;
      wait_idle(40000.0, "mode switch");
      check_run("mode switch", 32'h0, '1, 32'h0, '1, 0);
    endtask

    // Core reset tests
    task small_set_run(input int sets, input string label);
      configure(0, 39, 1, sets, ALL_LANES, 256);
      plan_sets(sets);
      for (int s = 0; s < SITES; s++) predict_lane(s);
    endtask

    task test_reset_core();
      logic [7:0]  status;
      logic [31:0] data;
      bit          answered;
      logic [63:0] frame;
      int          taken;
      fork
        ready_edge_monitor();
      join_none
      random_tables(0);
      load_tables(0, 63);
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 12;
      end

      // Reset in the middle of a run and of its second set
      small_set_run(3, "interrupted");
      start_run();
      taken = fill_beats_taken;
      queue_set(0, ORDER_INTERLEAVE);
      queue_set(1, ORDER_INTERLEAVE);
      while (!(fill_beats_taken >= taken + 45)) @(negedge vif.fill_clk);
      note("core reset in mid-set");
      fork
        pulse_core_reset(CORE_RESET_NS);
        begin
          // Ring access in the first cycle after the reset ends
          @(posedge vif.core_rst_n);
          @(negedge vif.ring_clk);
          ring_access(8'd2, REG_ID, 32'h0, status, data, answered);
          if (!answered || status !== 8'd0 || data !== 32'h5DE00000 + SITES) begin
            fail($sformatf("ID read right after core reset: answered %0b status %0d data %h", answered, status, data));
          end
        end
      join
      // Everything of the interrupted set up to its vif.fill_tlast is dropped
      wait_fill_drained(5000.0);
      core_cycles(100);
      reg_expect(REG_PACKETS, 32'h0, '1, "PACKETS after core reset");
      reg_expect(REG_SLOT_RANGE, 32'h3F00, '1, "SLOT_RANGE after core reset");

      // Wait past TIMEOUT with no run, since words owed before the reset are owed no longer
      core_cycles(300);
      reg_expect(REG_LANE_STATUS, 32'h0, '1, "LANE_STATUS idle after core reset");
      reg_expect(REG_STATUS, 32'h1, '1, "STATUS idle after core reset");

      // The schedule tables are kept over the reset
      small_set_run(2, "after core reset");
      for (int n = 0; n < 2; n++) queue_set(n, ORDER_RANDOM);
      start_run();
      wait_idle(20000.0, "after core reset");
      check_run("after core reset", 32'h0, '1, 32'h0, '1, 0);

      // Reset in each cycle of a ring transfer
      for (int offset = 0; offset < 24; offset++) begin
        ring_frames.delete();
        fork
          ring_send({32'h0, 8'h00, REG_ID, 8'd2, 8'h00}, -1);
          begin
            repeat (offset) @(negedge vif.ring_clk);
            #(1.3);
            pulse_core_reset(CORE_RESET_NS);
          end
        join
        ring_wait_frame(100, frame, answered);
        if (!answered) begin
          fail($sformatf("no response to a ring read with a core reset %0d cycles into it", offset));
        end else if (frame[15:8] == 8'd0) begin
          if (frame[63:32] !== 32'h5DE00000 + SITES) fail($sformatf("ID read %h across a core reset", frame[63:32]));
        end else if (frame[15:8] != 8'd1) begin
          fail($sformatf("status %0d for a ring read across a core reset", frame[15:8]));
        end
        while (!vif.core_rst_n) @(negedge vif.ring_clk);
        repeat (6) @(negedge vif.ring_clk);
        if (ring_frames.size() != 0) fail("extra ring frame after a core reset");
      end
      reg_expect(REG_ID, 32'h5DE00000 + SITES, '1, "ID after ring-transfer resets");

      // Write in the same window: the register is either written or reset
      for (int offset = 0; offset < 24; offset += 3) begin
        ring_frames.delete();
        fork
          ring_send({32'd77, 8'h00, REG_TIMEOUT, 8'd1, 8'h00}, -1);
          begin
            repeat (offset) @(negedge vif.ring_clk);
            #(2.9);
            pulse_core_reset(CORE_RESET_NS);
          end
        join
        ring_wait_frame(100, frame, answered);
        if (!answered) fail($sformatf("no response to a ring write with a core reset %0d cycles into it", offset));
        while (!vif.core_rst_n) @(negedge vif.ring_clk);
        repeat (8) @(negedge vif.ring_clk);
        reg_read(REG_TIMEOUT, data);
        if (data != 256 && data != 77) fail($sformatf("TIMEOUT reads %0d after a write met a core reset", data));
        if (data == 77) shadow_timeout = 77;
        reg_expect(REG_ID, 32'h5DE00000 + SITES, '1, "ID after a write met a core reset");
        reg_expect(REG_SLOT_RANGE, 32'h3F00, '1, "SLOT_RANGE after a write met a core reset");
      end

      // Reset in each cycle after a fill beat, with the set that holds it dropped
      for (int offset = 0; offset < 10; offset++) begin
        small_set_run(1, "beat");
        queue_set(0, ORDER_INTERLEAVE);
        taken = fill_beats_taken;
        while (!(fill_beats_taken >= taken + 5)) @(negedge vif.fill_clk);
        repeat (offset) @(posedge vif.fill_clk);
        #(0.2);
        pulse_core_reset(CORE_RESET_NS);
        wait_fill_drained(5000.0);
        core_cycles(40);
        small_set_run(1, "after beat reset");
        queue_set(0, ORDER_RANDOM);
        start_run();
        wait_idle(10000.0, $sformatf("run after a reset %0d fill cycles after a beat", offset));
        check_run($sformatf("run after a reset %0d fill cycles after a beat", offset), 32'h0, '1, 32'h0, '1, 0);
      end

      // Reset 150 ps before the fill_clk edge that carries the last beat of a set, then the first beat
      edge_reset_run(1'b1);
      edge_reset_run(1'b0);
    endtask

    // The bench takes a beat as sent when fill_tready is 1 on the pin at the edge, as the fill controller
    // does, and the next run must see exactly the sets that this implies
    task edge_reset_run(input bit at_last);
      string label;
      bit    taken;
      label = at_last ? "run after a reset at the last beat of a set" : "run after a reset at the first beat of a set";
      wait_fill_drained(5000.0);
      core_cycles(40);
      small_set_run(2, label);

      // Queue a set of other words ahead of the run's sets, or the run's first set
      if (at_last) begin
        for (int kind = 0; kind < 3; kind++) begin
          for (int b = 0; b < beats_of_kind(kind); b++) begin
            push_beat({random_word(), random_word(), random_word(), random_word()}, 2'(kind),
                      kind == 2 && b == beats_of_kind(2) - 1, 0);
          end
        end
      end else begin
        queue_set(0, ORDER_INTERLEAVE);
      end

      // Find the fill_clk cycle in which the beat is presented
      do begin
        @(negedge vif.fill_clk);
        #(0.01);
      end while (!(vif.fill_tvalid && (at_last ? (fill_queue.size() == 1 && vif.fill_tlast)
                                               : fill_queue.size() == 3 * beats_of_kind(0))));
      #(FILL_PERIOD / 2.0 - 0.01 - 0.150);
      note($sformatf("core reset 150 ps before the edge that carries the %s beat of a set", at_last ? "last" : "first"));
      fork
        pulse_core_reset(CORE_RESET_NS);
        begin
          @(posedge vif.fill_clk);
          #(0.01);
          taken = vif.fill_ready_at_edge;
        end
      join
      note($sformatf("fill_tready was %0b at that edge", taken));

      // Send again the first set when its first beat was taken, since the rest of it is dropped
      configure(0, 39, 1, 2, ALL_LANES, 256);
      if (!at_last && taken) queue_set(0, ORDER_INTERLEAVE);
      if (at_last) queue_set(0, ORDER_INTERLEAVE);
      queue_set(1, ORDER_INTERLEAVE);
      wait_fill_drained(5000.0);
      core_cycles(40);
      start_run();
      wait_idle(10000.0, label);
      check_run(label, 32'h0, '1, 32'h0, '1, 0);
    endtask

    task test_reset_fill_ring();
      logic [63:0] frame;
      logic [7:0]  status;
      logic [31:0] data;
      bit          answered;
      int          taken;
      int          set_beats;
      int          last_word;
      random_tables(1);
      for (int slot = 0; slot < 64; slot++) stimulus_table[slot].advance = 7'd16;
      load_tables(0, 63);
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 20;
      end

      // Fill reset in the middle of the second set of a run. The last payload word of set 0 fails on lane 2, and
      // its fail pulse shows that every expected and mask word of set 0 has been written, so that the reset
      // drops only the open set.
      configure(0, 63, 4, 3, ALL_LANES, 256);
      plan_sets(3);
      last_word = slots_per_set - 1;
      device[2].flip_bits[16 * (last_word / 15) + last_word % 15] = '1;
      for (int s = 0; s < SITES; s++) predict_lane(s);
      if (predicted[2].size() != 1) fail("failing last word of set 0 not set up");
      start_run();
      taken = fill_beats_taken;
      queue_set(0, ORDER_INTERLEAVE);
      queue_set(1, ORDER_INTERLEAVE);
      set_beats = beats_of_kind(0) + beats_of_kind(1) + beats_of_kind(2);
      while (!(fill_beats_taken >= taken + set_beats + 20)) @(negedge vif.fill_clk);
      fill_hold = 1'b1;
      for (int cycle = 0; cycle < 20000 && fail_pulses[2] == 0; cycle++) @(negedge vif.core_clk_out);
      if (fail_pulses[2] == 0) fail("no site_fail for the last word of set 0 with the fill held in set 1");
      note($sformatf("fill reset in mid-set, %0d payload words sent", tx_payload_seen));
      vif.fill_rst_n = 1'b0;
      #(FILL_RESET_NS);
      fill_flush();
      vif.fill_rst_n = 1'b1;
      fill_hold = 1'b0;

      // Send the set again from its first beat, in the first cycle after the reset
      queue_set(1, ORDER_INTERLEAVE);
      queue_set(2, ORDER_INTERLEAVE);
      wait_idle(20000.0, "after fill reset");
      check_run("after fill reset", 32'h0, '1, 32'h0, '1, 1);

      // Fill reset while set 2 is closed and its stimulus written, but its expected and mask words wait in the
      // FIFO for the half of set 0. Responses come 300 cycles late, so that half cannot be free before the reset.
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 300;
      end
      configure(0, 39, 1, 3, ALL_LANES, 1000);
      plan_sets(3);
      device[1].flip_bits[16 * 4 + 0] = '1;
      for (int s = 0; s < SITES; s++) predict_lane(s);
      for (int s = 0; s < SITES; s++) received_base[s] = device[s].words_sent;
      start_run();
      queue_set(0, ORDER_BLOCKS);
      queue_set(1, ORDER_BLOCKS);
      queue_set(2, ORDER_STIMULUS_LAST);
      for (int cycle = 0; cycle < 5000 && tx_payload_seen <= 2 * slots_per_set; cycle++) @(negedge vif.core_clk_out);
      last_word = slots_per_set - 1;
      if (tx_payload_seen <= 2 * slots_per_set) fail("no stimulus from set 2 before the fill reset");
      if (all_lanes_received(last_word + last_word / 15 + 1)) fail("set 0 fully answered before the fill reset");
      note($sformatf("fill reset with the expected words of set 2 unwritten, %0d payload words sent", tx_payload_seen));
      vif.fill_rst_n = 1'b0;
      #(FILL_RESET_NS);
      vif.fill_rst_n = 1'b1;

      // Check that the stimulus of set 2 is kept and stops 16 words in, since its expected words never come
      core_cycles(1000);
      if (tx_payload_seen != 2 * slots_per_set + 16) begin
        fail($sformatf("%0d payload words sent after a fill reset left set 2 without expected words, expected %0d",
                       tx_payload_seen, 2 * slots_per_set + 16));
      end
      reg_expect(REG_STATUS, 32'h6, '1, "STATUS with the two sides out of step");
      reg_expect(REG_PACKETS, tx_packets_seen, '1, "PACKETS with the two sides out of step");
      reg_expect(REG_LANE_STATUS, 32'h0, '1, "LANE_STATUS with the two sides out of step");
      reg_expect(REG_ERROR, 32'h0, '1, "ERROR with the two sides out of step");
      for (int s = 0; s < SITES; s++) begin
        if (fail_pulses[s] != predicted[s].size()) begin
          fail($sformatf("lane %0d gave %0d site_fail pulses before the core reset, expected %0d", s, fail_pulses[s], predicted[s].size()));
        end
      end

      // Recover with a core reset, then run clean with the tables kept
      tx_open = 1'b0;
      pulse_core_reset(CORE_RESET_NS);
      core_cycles(40);
      reg_expect(REG_STATUS, 32'h1, '1, "STATUS after the core reset that follows the fill reset");
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 20;
      end
      configure(0, 63, 2, 2, ALL_LANES, 256);
      plan_sets(2);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      for (int n = 0; n < 2; n++) queue_set(n, ORDER_RANDOM);
      wait_idle(20000.0, "after fill and core reset");
      check_run("after fill and core reset", 32'h0, '1, 32'h0, '1, 0);

      // Fill reset while the expected and mask words of set 2 are written behind its stimulus. The reset drops
      // the words already written, so the release waits at the start of set 2 while every lane keeps
      // receiving set 2. Each lane that fills must be disabled with the overflow cause and set ERROR.EXP_WAIT.
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 150;
      end
      configure(0, 39, 1, 4, ALL_LANES, 1000);
      plan_sets(4);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      for (int n = 0; n < 4; n++) queue_set(n, ORDER_BLOCKS);
      for (int cycle = 0; cycle < 5000 && tx_payload_seen < 2 * slots_per_set + 30; cycle++) @(negedge vif.core_clk_out);
      if (tx_payload_seen < 2 * slots_per_set + 30) fail("set 2 stimulus did not pass word 30 before the fill reset");
      note($sformatf("fill reset with set 2 partly written, %0d payload words sent", tx_payload_seen));
      vif.fill_rst_n = 1'b0;
      #(FILL_RESET_NS);
      fill_flush();
      vif.fill_rst_n = 1'b1;
      core_cycles(1500);
      note($sformatf("%0d payload words sent after the fill reset", tx_payload_seen));
      reg_read(REG_STATUS, data);
      note($sformatf("STATUS %h", data));
      reg_expect(REG_ERROR, 32'h2, '1, "ERROR.EXP_WAIT after lanes filled behind a fill reset");
      reg_expect(REG_LANE_STATUS, ALL_LANES | (ALL_LANES << CAUSE_OVERFLOW), '1, "LANE_STATUS after lanes filled behind a fill reset");
      for (int s = 0; s < SITES; s++) begin
        if (fail_pulses[s] != 0) fail($sformatf("lane %0d gave %0d site_fail pulses before it filled", s, fail_pulses[s]));
      end
      tx_open = 1'b0;
      pulse_core_reset(CORE_RESET_NS);
      core_cycles(40);
      reg_expect(REG_ERROR, 32'h0, '1, "ERROR after the core reset that follows EXP_WAIT");
      for (int s = 0; s < SITES; s++) device[s].round_trip = 20;

      // Fill reset with a closed set in the FIFO behind two full halves. A decoy with other words is sent
      // as the third set, so that a set that outlives the reset shows up in the stimulus.
      configure(0, 63, 1, 3, ALL_LANES, 256);
      plan_sets(3);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      queue_set(0, ORDER_INTERLEAVE);
      queue_set(1, ORDER_INTERLEAVE);
      for (int kind = 0; kind < 3; kind++) begin
        for (int b = 0; b < beats_of_kind(kind); b++) begin
          push_beat({random_word(), random_word(), random_word(), random_word()}, 2'(kind),
                    kind == 2 && b == beats_of_kind(2) - 1, 0);
        end
      end
      wait_fill_drained(5000.0);
      core_cycles(60);
      note("fill reset with a closed set in the FIFO");
      vif.fill_rst_n = 1'b0;
      #(FILL_RESET_NS);
      vif.fill_rst_n = 1'b1;
      queue_set(2, ORDER_RANDOM);
      start_run();
      wait_idle(20000.0, "closed set dropped by a fill reset");
      check_run("closed set dropped by a fill reset", 32'h0, '1, 32'h0, '1, 0);

      // Fill reset in each cycle after a beat, before the run
      for (int offset = 0; offset < 10; offset++) begin
        configure(0, 63, 1, 1, ALL_LANES, 256);
        plan_sets(1);
        for (int s = 0; s < SITES; s++) predict_lane(s);
        queue_set(0, ORDER_INTERLEAVE);
        taken = fill_beats_taken;
        while (!(fill_beats_taken >= taken + 7)) @(negedge vif.fill_clk);
        repeat (offset) @(posedge vif.fill_clk);
        #(0.11);
        fill_hold = 1'b1;
        vif.fill_rst_n = 1'b0;
        #(0.05);
        if (vif.fill_tready !== 1'b0) fail("fill_tready is 1 right after fill_rst_n falls");
        #(FILL_RESET_NS - 0.05);
        fill_flush();
        vif.fill_rst_n = 1'b1;
        fill_hold = 1'b0;
        queue_set(0, ORDER_RANDOM);
        start_run();
        wait_idle(10000.0, $sformatf("run after a fill reset %0d cycles after a beat", offset));
        check_run($sformatf("run after a fill reset %0d cycles after a beat", offset), 32'h0, '1, 32'h0, '1, 0);
      end

      // Ring reset in each cycle of a ring write
      note("ring reset in each cycle of a ring transfer");
      for (int offset = 0; offset < 24; offset++) begin
        ring_frames.delete();
        fork
          ring_send({32'(1000 + offset), 8'h00, REG_TIMEOUT, 8'd1, 8'h00}, -1);
          begin
            repeat (offset) @(negedge vif.ring_clk);
            #(3.7);
            vif.ring_rst_n = 1'b0;
            #(RING_RESET_NS);
            vif.ring_rst_n = 1'b1;
          end
        join
        repeat (30) @(negedge vif.ring_clk);
        // A response that started before the reset is cut; none may come after it
        ring_frames.delete();
        reg_read(REG_TIMEOUT, data);
        if (data != shadow_timeout && data != 1000 + offset) fail($sformatf("TIMEOUT reads %0d after a write met a ring reset", data));
        shadow_timeout = data;
        reg_expect(REG_ID, 32'h5DE00000 + SITES, '1, "ID after a ring reset");
        reg_expect(REG_SLOT_RANGE, {18'h0, 6'(shadow_last), 2'b00, 6'(shadow_first)}, '1, "SLOT_RANGE after a ring reset");
      end

      // A frame that starts while the reset is low is dropped whole. Parts of a dropped frame that are passed on
      // are broken frames, which the next node drops as well.
      ring_broken_allowed = 1'b1;
      ring_frames.delete();
      fork
        begin
          vif.ring_rst_n = 1'b0;
          #(RING_RESET_NS);
          vif.ring_rst_n = 1'b1;
        end
        begin
          repeat (2) @(negedge vif.ring_clk);
          ring_send({32'd4321, 8'h00, REG_TIMEOUT, 8'd1, 8'h00}, -1);
        end
      join
      repeat (40) @(negedge vif.ring_clk);
      if (ring_frames.size() != 0) fail("response to a frame that started during ring reset");
      reg_expect(REG_TIMEOUT, shadow_timeout, '1, "TIMEOUT after a frame sent during ring reset");

      // A frame whose first byte is sampled at the first ring_clk edge after the rise is dropped whole
      vif.ring_rst_n = 1'b0;
      #(RING_RESET_NS);
      ring_frames.delete();
      fork
        ring_send({32'd4322, 8'h00, REG_TIMEOUT, 8'd1, 8'h00}, -1);
        begin
          @(negedge vif.ring_clk);
          #(1.0);
          vif.ring_rst_n = 1'b1;
        end
      join
      repeat (40) @(negedge vif.ring_clk);
      if (ring_frames.size() != 0) fail("response to a frame whose first byte met the first edge after ring reset");
      reg_expect(REG_TIMEOUT, shadow_timeout, '1, "TIMEOUT after a frame at the first edge after ring reset");
      ring_broken_allowed = 1'b0;

      // A frame whose first byte is sampled at the second edge is taken, with the rise early or late in the cycle
      for (int late = 0; late < 2; late++) begin
        vif.ring_rst_n = 1'b0;
        #(RING_RESET_NS);
        @(negedge vif.ring_clk);
        #((late == 1) ? 4.0 : 0.0);
        vif.ring_rst_n = 1'b1;
        ring_access(8'd1, REG_TIMEOUT, 32'(4323 + late), status, data, answered);
        if (!answered || status !== 8'd0) begin
          fail($sformatf("write at the second edge after ring reset: answered %0b status %0d", answered, status));
        end else begin
          shadow_timeout = 4323 + late;
        end
        reg_expect(REG_TIMEOUT, shadow_timeout, '1, "TIMEOUT written at the second edge after ring reset");
      end

      // Ring reset alone during traffic leaves the run alone
      configure(0, 63, 4, 2, ALL_LANES, 300);
      plan_sets(2);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      for (int n = 0; n < 2; n++) queue_set(n, ORDER_INTERLEAVE);
      start_run();
      core_cycles(150);
      vif.ring_rst_n = 1'b0;
      #(RING_RESET_NS);
      vif.ring_rst_n = 1'b1;

      // Wait a full ring_clk cycle, since a frame that meets the first edge after the release is dropped
      @(posedge vif.ring_clk);
      wait_idle(20000.0, "ring reset during traffic");
      check_run("ring reset during traffic", 32'h0, '1, 32'h0, '1, 0);
    endtask

    task test_reset_all();
      random_tables(0);
      load_tables(0, 63);
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 25;
      end
      for (int round = 0; round < 3; round++) begin
        configure(0, 63, 2, 3, ALL_LANES, 256);
        plan_sets(3);
        for (int s = 0; s < SITES; s++) predict_lane(s);
        start_run();
        for (int n = 0; n < 3; n++) queue_set(n, ORDER_RANDOM);
        core_cycles(100 + 150 * round);
        note($sformatf("all resets together, round %0d", round));
        fill_hold = 1'b1;
        fork
          pulse_core_reset(CORE_RESET_NS);
          begin
            vif.fill_rst_n = 1'b0;
            #(FILL_RESET_NS);
            fill_flush();
            vif.fill_rst_n = 1'b1;
          end
          begin
            vif.ring_rst_n = 1'b0;
            #(RING_RESET_NS);
            vif.ring_rst_n = 1'b1;
          end
        join
        fill_hold = 1'b0;
        ring_monitor_on = 1'b1;
        core_cycles(30);
        reg_expect(REG_STATUS, 32'h1, '1, "STATUS after all resets");
        reg_expect(REG_LANE_ENABLE, ALL_LANES, '1, "LANE_ENABLE after all resets");
        configure(0, 63, 2, 2, ALL_LANES, 256);
        plan_sets(2);
        for (int s = 0; s < SITES; s++) predict_lane(s);
        for (int n = 0; n < 2; n++) queue_set(n, ORDER_INTERLEAVE);
        start_run();
        wait_idle(20000.0, "after all resets");
        check_run("after all resets", 32'h0, '1, 32'h0, '1, 0);
      end
    endtask

    // Error tests
    task error_run(input int sets, input int loops, input logic [31:0] lanes, input int timeout,
                             input logic [31:0] lane_status, input logic [31:0] error_flags,
                             input bit [SITES-1:0] count_lanes, input string label);
      configure(0, 63, loops, sets, lanes, timeout);
      plan_sets(sets);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      for (int n = 0; n < sets; n++) queue_set(n, ORDER_INTERLEAVE);
      note(label);
      wait_idle(40000.0, label);
      check_run(label, lane_status, '1, error_flags, count_lanes, 2);
    endtask

    task test_lane_errors();
      logic [31:0] status_value;
      int          timeout_values [3] = '{20, 63, 200};
      random_tables(0);
      load_tables(0, 63);
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 20;
      end

      device[3].dead = 1'b1;
      error_run(2, 2, ALL_LANES, 256, lane_cause(3, CAUSE_LATE), 32'h0, ALL_LANES & ~(1 << 3), "dead lane 3");

      device[3].dead = 1'b0;
      device[1].extra_delay = 33;
      error_run(2, 2, ALL_LANES, 256, lane_cause(1, CAUSE_LATE), 32'h0, ALL_LANES & ~(1 << 1), "lane 1 33 words late");

      // Common pause longer than the time-out
      device[1].extra_delay = 0;
      configure(0, 63, 2, 2, ALL_LANES, 60);
      plan_sets(2);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      queue_set(0, ORDER_INTERLEAVE);
      wait_fill_drained(5000.0);
      note("common stimulus pause");
      #(600.0);
      queue_set(1, ORDER_INTERLEAVE);
      wait_idle(20000.0, "common pause");
      check_run("common pause", 32'h0, '1, 32'h0, '1, 0);

      // Only lane 0 enabled and dead
      device[0].dead = 1'b1;
      error_run(1, 1, 32'h1, 100, lane_cause(0, CAUSE_TIMEOUT), 32'h0, 0, "lane 0 alone and dead");
      if (fail_pulses[0] != 0) fail("site_fail from a dead lane");
      device[0].dead = 1'b0;
      error_run(1, 1, ALL_LANES, 256, 32'h0, 32'h0, ALL_LANES, "run after the dead lane");

      // Lane 1 trails by 29 words, the most that is allowed, and then by 30, with both sets in the buffers first
      for (int behind = 29; behind <= 30; behind++) begin
        device[1].extra_delay = behind;
        configure(0, 63, 2, 2, ALL_LANES, 256);
        plan_sets(2);
        for (int s = 0; s < SITES; s++) predict_lane(s);
        for (int n = 0; n < 2; n++) queue_set(n, ORDER_INTERLEAVE);
        wait_fill_drained(5000.0);
        core_cycles(60);
        start_run();
        note($sformatf("lane 1 %0d words behind", behind));
        wait_idle(20000.0, $sformatf("lane 1 %0d words behind", behind));
        if (behind == 29) begin
          check_run("lane 1 29 words behind", 32'h0, '1, 32'h0, '1, 0);
        end else begin
          check_run("lane 1 30 words behind", lane_cause(1, CAUSE_LATE), '1, 32'h0, ALL_LANES & ~(1 << 1), 0);
        end
      end
      device[1].extra_delay = 0;

      // Lanes 1 to 4 trail lane 0 by 20 words while the expected and mask beats come slowly after the stimulus.
      // Lane 0 may fill and then must be the one disabled, with the overflow cause and ERROR.EXP_WAIT.
      device[0].round_trip = 20;
      for (int s = 1; s < SITES; s++) device[s].round_trip = 40;
      configure(0, 63, 1, 2, ALL_LANES, 1000);
      plan_sets(2);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      for (int n = 0; n < 2; n++) begin
        for (int b = 0; b < beats_of_kind(0); b++) queue_beat(n, 0, b, 1'b0, 0);
        for (int b = 0; b < beats_of_kind(1); b++) begin
          queue_beat(n, 1, b, 1'b0, 16);
          queue_beat(n, 2, b, b == beats_of_kind(2) - 1, 16);
        end
      end
      note("lane 0 20 words ahead, expected and mask words late");
      wait_idle(20000.0, "expected words late with skew");
      reg_read(REG_LANE_STATUS, status_value);
      if (status_value == 32'h0) begin
        note("no lane filled");
        check_run("expected words late with skew", 32'h0, '1, 32'h0, '1, 0);
      end else begin
        check_run("expected words late with skew", lane_cause(0, CAUSE_OVERFLOW), '1, 32'h2, ALL_LANES & ~1, 0);
      end
      for (int s = 0; s < SITES; s++) device[s].round_trip = 20;

      // Round trip longer than a set, so that the expected and mask words of set 2 wait in the FIFO until the
      // last word of set 0 is compared and its half is free. The stimulus must stop at word 16 of set 2.
      for (int s = 0; s < SITES; s++) device[s].round_trip = 150;
      configure(0, 39, 1, 4, ALL_LANES, 1000);
      plan_sets(4);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      for (int n = 0; n < 4; n++) queue_set(n, ORDER_BLOCKS);
      wait_fill_drained(5000.0);
      core_cycles(60);
      for (int s = 0; s < SITES; s++) received_base[s] = device[s].words_sent;
      start_run();
      note("expected words of set 2 wait for a free half");
      for (int cycle = 0; cycle < 5000 && !all_lanes_received(42); cycle++) @(negedge vif.core_clk_out);
      note($sformatf("response to payload word 39 in every lane, %0d payload words sent", tx_payload_seen));
      if (tx_payload_seen != 96) begin
        fail($sformatf("%0d payload words sent before the half of set 0 was free, expected 96", tx_payload_seen));
      end
      wait_idle(20000.0, "expected words wait for a half");
      check_run("expected words wait for a half", 32'h0, '1, 32'h0, '1, 2);
      for (int s = 0; s < SITES; s++) device[s].round_trip = 20;

      // Round trips one cycle below TIMEOUT pass, and two above it time every lane out
      foreach (timeout_values[i]) begin
        for (int s = 0; s < SITES; s++) device[s].round_trip = timeout_values[i] - 1;
        error_run(1, 1, ALL_LANES, timeout_values[i], 32'h0, 32'h0, ALL_LANES,
                  $sformatf("round trip %0d with TIMEOUT %0d", timeout_values[i] - 1, timeout_values[i]));
      end
      for (int s = 0; s < SITES; s++) device[s].round_trip = 42;
      error_run(1, 1, ALL_LANES, 40, ALL_LANES | (ALL_LANES << CAUSE_TIMEOUT), 32'h0, 0, "round trip 42 with TIMEOUT 40");

      // Two lanes go silent a few words apart. Both must be disabled as late, and the others must compare
      // every word with no loss.
      for (int s = 0; s < SITES; s++) device[s].round_trip = 8;
      late_pair(1, 150, 4, 152);
      late_pair(3, 100, 0, 117);
      for (int s = 0; s < SITES; s++) device[s].round_trip = 20;
    endtask

    task late_pair(input int first_lane, input int first_word, input int second_lane, input int second_word);
      string label;
      bit [SITES-1:0] healthy;
      label = $sformatf("lanes %0d and %0d silent from words %0d and %0d", first_lane, second_lane, first_word, second_word);
      healthy = ALL_LANES & ~((1 << first_lane) | (1 << second_lane));
      for (int s = 0; s < SITES; s++) device[s].clear_faults();
      device[first_lane].silent_from = first_word;
      device[second_lane].silent_from = second_word;
      error_run(2, 2, ALL_LANES, 400, lane_cause(first_lane, CAUSE_LATE) | lane_cause(second_lane, CAUSE_LATE), 32'h0,
                healthy, label);
      for (int s = 0; s < SITES; s++) device[s].clear_faults();
    endtask

    // Responses received since a mark
    int received_base [SITES];

    function bit all_lanes_received(input int count);
      for (int s = 0; s < SITES; s++) begin
        if (device[s].words_sent - received_base[s] < count) return 1'b0;
      end
      return 1'b1;
    endfunction

    task test_packet_errors();
      logic [31:0] value;
      word_t       response;
      random_tables(0);
      load_tables(0, 63);
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 64;
      end

      // Flips inside and outside the compared bits, a bad CRC, a missing flag on the last trailer
      configure(0, 63, 1, 2, ALL_LANES, 256);
      plan_sets(2);
      device[0].flip_bits[16 * 0 + 0] = 64'h1;
      device[0].flip_bits[16 * 3 + 7] = random_word();
      device[0].flip_bits[16 * 5 + 14] = benes_forward(~(mask_words[89] & response_table[plan.payload_slot[89]].valid_mask),
                                                        response_table[plan.payload_slot[89]].settings);
      device[1].bad_crc[1] = 1'b1;
      device[1].bad_crc[8] = 1'b1;
      device[2].missing_last[plan.packet_count - 1] = 1'b1;
      device[3].flip_bits[16 * 2 + 2] = 64'h8000_0000_0000_0000;
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      for (int n = 0; n < 2; n++) queue_set(n, ORDER_RANDOM);
      note("bit flips, bad CRC, missing trailer flag");
      wait_idle(20000.0, "trailer faults");
      check_run("trailer faults", 32'h0, '1, 32'h0, '1, 4);

      // Bad sequence on lane 1
      for (int s = 0; s < SITES; s++) device[s].clear_faults();
      device[1].bad_sequence[2] = 1'b1;
      error_run(1, 2, ALL_LANES, 256, lane_cause(1, CAUSE_SEQUENCE), 32'h0, ALL_LANES, "bad sequence on lane 1");

      // Stray word while idle
      for (int s = 0; s < SITES; s++) device[s].clear_faults();
      stray_word = random_word();
      stray_site = 0;
      stray_request = 1'b1;
      core_cycles(50);
      reg_expect(REG_LANE_STATUS, lane_cause(0, CAUSE_STRAY) | lane_cause(1, CAUSE_SEQUENCE), '1, "LANE_STATUS after a stray word");
      for (int s = 0; s < SITES; s++) begin
        if (fail_pulses[s] != 0) fail($sformatf("site_fail on lane %0d after a stray word", s));
      end

      // Repeated packets on lane 0 disable lane 0 alone
      device[0].repeat_packet[3] = 1'b1;
      device[0].repeat_packet[4] = 1'b1;
      error_run(2, 2, ALL_LANES, 256, lane_cause(0, CAUSE_SEQUENCE), 32'h0, ALL_LANES & ~1, "repeated packets on lane 0");
      if (fail_pulses[0] > 16) fail($sformatf("lane 0 failed %0d words after its repeated packet", fail_pulses[0]));

      // Trailer flags count at the FIFO input: an extra flag on lane 2 and a missing one on lane 4 in mid-run
      // give sequence errors there, and lane 4 first logs the trailer without its flag
      for (int s = 0; s < SITES; s++) device[s].clear_faults();
      device[2].extra_last[16 * 1 + 4] = 1'b1;
      device[4].missing_last[2] = 1'b1;
      device[0].flip_bits[16 * 3 + 7] = 64'h0000_0100_0000_0000;
      configure(0, 63, 1, 1, ALL_LANES, 256);
      plan_sets(1);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      queue_set(0, ORDER_INTERLEAVE);
      note("extra and missing trailer flags");
      wait_idle(20000.0, "trailer flags");
      check_run("trailer flags", lane_cause(2, CAUSE_SEQUENCE) | lane_cause(4, CAUSE_SEQUENCE), '1, 32'h0, '1, 2);

      // Devices that number their trailers by the flags they sent pass the check at the FIFO input after an
      // extra or a missing flag, and every later trailer is logged as a sequence error. Lane 1 gets an extra
      // flag on a payload word whose low bits carry the right count, lane 3 drops the flag of trailer 1.
      for (int s = 0; s < SITES; s++) device[s].clear_faults();
      configure(0, 63, 1, 1, ALL_LANES, 256);
      plan_sets(1);
      device[1].count_flags = 1'b1;
      device[1].extra_last[16 * 2 + 6] = 1'b1;
      response = device_response(plan.payload[15 * 2 + 6]);
      device[1].flip_bits[16 * 2 + 6] = {32'h0, response[31:0] ^ 32'd2};
      device[3].count_flags = 1'b1;
      device[3].missing_last[1] = 1'b1;
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      queue_set(0, ORDER_INTERLEAVE);
      note("trailers numbered by their flags");
      wait_idle(20000.0, "trailers numbered by flags");
      check_run("trailers numbered by flags", 32'h0, '1, 32'h0, '1, 4);

      // Full fail log, and log reads while the lane writes
      for (int s = 0; s < SITES; s++) device[s].clear_faults();
      configure(0, 63, 4, 2, ALL_LANES, 256);
      plan_sets(2);
      for (int k = 30; k < 330; k++) begin
        int n;
        int w;
        n = k / 15;
        w = k % 15;
        device[0].flip_bits[16 * n + w] = benes_forward(64'h1 << (k % 64), response_table[plan.payload_slot[k]].settings);
        device[1].flip_bits[16 * n + w] = '1;
      end
      for (int s = 0; s < SITES; s++) predict_lane(s);
      reg_write(REG_LOG_SELECT, 32'h0002_0000);
      start_run();
      for (int n = 0; n < 2; n++) queue_set(n, ORDER_INTERLEAVE);
      while (!(tx_payload_seen >= 30)) @(negedge vif.fill_clk);
      note("fail log reads during lane writes");
      for (int i = 0; i < 3; i++) begin
        reg_read(REG_LOG_DATA, value);
        if (predicted[0].size() > 0 && value !== predicted[0][0].sequence_number) begin
          fail($sformatf("LOG_DATA of lane 0 entry 0 reads %h during logging, expected %h", value, predicted[0][0].sequence_number));
        end
      end
      reg_write(REG_LOG_SELECT, 32'h0000_0101);
      reg_read(REG_LOG_DATA, value);
      if (predicted[1].size() > 1 && value !== predicted[1][1].fail_bits[31:0]) begin
        fail($sformatf("LOG_DATA of lane 1 entry 1 reads %h during logging, expected %h", value, predicted[1][1].fail_bits[31:0]));
      end
      wait_idle(20000.0, "full fail log");
      check_run("full fail log", 32'h0, '1, 32'h0, '1, 2);
    endtask

    task test_schedule();
      logic [31:0] value;
      slot_t       saved_stimulus;
      slot_t       saved_response;
      random_tables(0);
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 10;
      end
      for (int slot = 0; slot < 64; slot++) response_table[slot].valid_mask = '1;
      load_tables(0, 63);

      // Sets of 40 words sent as stimulus, then expected, then mask, with masks that change every set
      configure(0, 39, 1, 6, ALL_LANES, 256);
      plan_sets(6);
      for (int n = 0; n < 6; n++) begin
        for (int i = 0; i < 40; i++) begin
          int k;
          word_t good;
          k = 40 * n + i;
          mask_words[k] = (n % 2 == 0) ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000;
          mask_words[k] ^= random_word() & random_word() & random_word() & 64'hFFFF_0000_FFFF_0000;
          good = plan.passing_expected(k, device_response(plan.payload[k]));
          expected_words[k] = good ^ (random_word() & ~mask_words[k]);
          if (i % 3 == 0) begin
            int packet;
            int word;
            int bit_index;
            packet = k / 15;
            word = k % 15;
            // Lane 2 flips a bit that only the other set's mask compares, lane 3 one that this mask compares
            bit_index = (n % 2 == 0) ? 40 + (i % 20) : 4 + (i % 20);
            if (!mask_words[k][bit_index]) device[2].flip_bits[16 * packet + word] = benes_forward(64'h1 << bit_index, response_table[plan.payload_slot[k]].settings);
            bit_index = (n % 2 == 0) ? 4 + (i % 20) : 40 + (i % 20);
            if (mask_words[k][bit_index]) device[3].flip_bits[16 * packet + word] = benes_forward(64'h1 << bit_index, response_table[plan.payload_slot[k]].settings);
          end
        end
      end
      for (int s = 0; s < SITES; s++) predict_lane(s);
      if (predicted[2].size() != 0 || predicted[3].size() == 0) fail("old mask case not set up");
      start_run();
      for (int n = 0; n < 6; n++) queue_set(n, ORDER_BLOCKS);
      note("sets of 10 stimulus, then 10 expected, then 10 mask beats, masks change every set");
      wait_idle(20000.0, "old mask");
      check_run("old mask", 32'h0, '1, 32'h0, '1, 3);

      // Schedule beats while responses are still owed
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 1500;
      end
      configure(0, 63, 1, 1, ALL_LANES, 4000);
      plan_sets(1);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      queue_set(0, ORDER_INTERLEAVE);
      while (!(tx_index == plan.tx_data.size())) @(negedge vif.fill_clk);
      note("last stimulus word sent, responses owed");
      reg_expect(REG_STATUS, 32'h4, 32'h7, "STATUS while draining");
      saved_stimulus = stimulus_table[5];
      saved_response = response_table[5];
      stimulus_table[5].settings = ~saved_stimulus.settings;
      response_table[5].settings = ~saved_response.settings;
      queue_table_beats(5, 5);
      wait_fill_drained(2000.0);
      stimulus_table[5] = saved_stimulus;
      response_table[5] = saved_response;
      reg_write(REG_CONTROL, 32'h1);
      core_cycles(200);
      if (tx_index != plan.tx_data.size()) fail("START while draining was taken");
      wait_idle(20000.0, "draining");
      check_run("draining", 32'h0, '1, 32'h1, '1, 2);

      // The dropped beats left the tables as they were
      for (int s = 0; s < SITES; s++) device[s].round_trip = 5;
      configure(0, 63, 1, 1, ALL_LANES, 256);
      plan_sets(1);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      queue_set(0, ORDER_INTERLEAVE);
      wait_idle(20000.0, "after dropped schedule beats");
      check_run("after dropped schedule beats", 32'h0, '1, 32'h0, '1, 0);

      // Schedule beat during a running run
      configure(0, 63, 2, 2, ALL_LANES, 256);
      plan_sets(2);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      queue_set(0, ORDER_INTERLEAVE);
      while (!(tx_payload_seen > 50)) @(negedge vif.fill_clk);
      push_beat(schedule_beat(1'b0, 1'b0, 0, stimulus_table[1], '0), 2'd3, 1'b0, 0);
      queue_set(1, ORDER_INTERLEAVE);
      wait_idle(20000.0, "schedule beat while running");
      check_run("schedule beat while running", 32'h0, '1, 32'h1, '1, 0);

      // Sets whose stimulus is not a whole number of words: 100 bits in one word, then 60 bits in none
      for (int slot = 0; slot < 10; slot++) stimulus_table[slot].advance = 7'd10;
      load_tables(0, 9);
      configure(0, 9, 1, 40, ALL_LANES, 256);
      plan_sets(40);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      for (int n = 0; n < 40; n++) queue_set(n, ORDER_INTERLEAVE);
      note("40 sets of 100 stimulus bits");
      short_stream_end("100 bits a set");

      for (int slot = 2; slot < 62; slot++) stimulus_table[slot].advance = 7'd1;
      load_tables(2, 61);
      configure(2, 61, 1, 5, ALL_LANES, 256);
      plan_sets(5);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      for (int n = 0; n < 5; n++) queue_set(n, ORDER_INTERLEAVE);
      note("5 sets of 60 stimulus bits, with no stimulus beat");
      short_stream_end("60 bits a set");

      // Sets of one slot with their expected and mask words padded to 64 beats each
      configure(0, 0, 1, 3, ALL_LANES, 256);
      plan_sets(3);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      for (int n = 0; n < 3; n++) begin
        for (int b = 0; b < 64; b++) begin
          queue_beat(n, 1, b, 1'b0, 0);
          queue_beat(n, 2, b, b == 63, 0);
        end
      end
      note("3 sets of one slot, expected and mask words padded to 64 beats");
      short_stream_end("padded sets");

      // Sets with a remainder whose last slot starts inside a word and ends past it, sent back to back
      remainder_run('{64, 24, 56}, 2, 24, ORDER_INTERLEAVE, 0, "slots of 64, 24 and 56 bits twice");
      remainder_run('{64, 24, 56}, 2, 24, ORDER_INTERLEAVE, 30, "the same with every fourth set held back");
      remainder_run('{64, 24, 56}, 2, 24, ORDER_BLOCKS, 30, "the same with the stimulus beats first");
      remainder_run('{24, 56, 64, 24, 56}, 1, 24, ORDER_INTERLEAVE, 30, "slots of 24, 56, 64, 24 and 56 bits");
      remainder_run('{64, 64, 64, 64, 64, 40, 40}, 1, 24, ORDER_RANDOM, 0, "five full slots, then 40 and 40 bits");
    endtask

    // Run sets of slots 0 up with the given advances
    task remainder_run(input int advances [$], input int loops, input int sets, input int order, input int pause, input string label);
      int last;
      last = advances.size() - 1;
      for (int slot = 0; slot <= last; slot++) stimulus_table[slot].advance = 7'(advances[slot]);
      load_tables(0, last);
      configure(0, last, loops, sets, ALL_LANES, 256);
      plan_sets(sets);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();

      // Hold every fourth set back by the pause, in fill cycles, so that the engine runs out of stimulus and
      // then catches up on sets whose words are already in the FIFO. Most closing slots that take two words
      // while a further word arrives were seen in such a catch-up, not in a steady stream.
      for (int n = 0; n < sets; n++) begin
        int first_beat;
        first_beat = fill_queue.size();
        queue_set(n, order);
        if (n % 4 == 3) fill_queue[first_beat].gap += pause;
      end
      note($sformatf("%0d sets of %0d stimulus words, %s", sets, stimulus_per_set, label));
      short_stream_end(label);
    endtask

    // End a run whose fill may stall, then clear the engine with a fill and a core reset for the next case
    task short_stream_end(input string label);
      wait_fill_drained(3000.0);
      wait_idle(3000.0, label);
      check_run(label, 32'h0, '1, 32'h0, '1, 0);
      fill_hold = 1'b1;
      fill_flush();
      fork
        pulse_core_reset(CORE_RESET_NS);
        begin
          vif.fill_rst_n = 1'b0;
          #(FILL_RESET_NS);
          vif.fill_rst_n = 1'b1;
        end
      join
      fill_hold = 1'b0;
      core_cycles(40);
    endtask

    task test_ring();
      logic [63:0] frame;
      bit          answered;
      logic [7:0]  status;
      logic [31:0] data;

      // Reset values
      note("reset values");
      reg_expect(REG_CONTROL, 32'h0, '1, "CONTROL");
      reg_expect(REG_SLOT_RANGE, 32'h3F00, '1, "SLOT_RANGE");
      reg_expect(REG_LOOPS, 32'h1, '1, "LOOPS");
      reg_expect(REG_SET_COUNT, 32'h1, '1, "SET_COUNT");
      reg_expect(REG_LANE_ENABLE, ALL_LANES, '1, "LANE_ENABLE");
      reg_expect(REG_LANE_STATUS, 32'h0, '1, "LANE_STATUS");
      reg_expect(REG_TIMEOUT, 32'd256, '1, "TIMEOUT");
      reg_expect(REG_ERROR, 32'h0, '1, "ERROR");
      reg_expect(REG_PACKETS, 32'h0, '1, "PACKETS");
      reg_expect(REG_LOG_SELECT, 32'h0, '1, "LOG_SELECT");
      for (int s = 0; s < SITES; s++) reg_expect(REG_FAIL_COUNT + 8'(s), 32'h0, '1, "FAIL_COUNT");

      // Field widths and reserved bits
      note("field widths");
      reg_write(REG_SLOT_RANGE, 32'hFFFF_FFFF);
      reg_expect(REG_SLOT_RANGE, 32'h3F3F, '1, "SLOT_RANGE fields");
      reg_write(REG_LOOPS, 32'hFFFF_FFFF);
      reg_expect(REG_LOOPS, 32'h1FF, '1, "LOOPS field");
      reg_write(REG_SET_COUNT, 32'hFFFF_FFFF);
      reg_expect(REG_SET_COUNT, 32'hFFFF, '1, "SET_COUNT field");
      reg_write(REG_TIMEOUT, 32'hFFFF_FFFF);
      reg_expect(REG_TIMEOUT, 32'hFFFF, '1, "TIMEOUT field");
      reg_write(REG_LANE_ENABLE, 32'hFFFF_FFFF);
      reg_expect(REG_LANE_ENABLE, ALL_LANES, '1, "LANE_ENABLE field");
      reg_write(REG_LOG_SELECT, 32'hFFFF_FFFF);
      reg_expect(REG_LOG_SELECT, 32'h0003_FF07, '1, "LOG_SELECT fields");
      reg_write(REG_SLOT_RANGE, 32'h2A15);
      reg_write(REG_LOOPS, 32'h0AB);
      reg_write(REG_SET_COUNT, 32'h1234);
      reg_write(REG_TIMEOUT, 32'h0F0F);
      reg_write(REG_LANE_ENABLE, 32'h5);
      reg_expect(REG_SLOT_RANGE, 32'h2A15, '1, "SLOT_RANGE");
      reg_expect(REG_LOOPS, 32'h0AB, '1, "LOOPS");
      reg_expect(REG_SET_COUNT, 32'h1234, '1, "SET_COUNT");
      reg_expect(REG_TIMEOUT, 32'h0F0F, '1, "TIMEOUT");
      reg_expect(REG_LANE_ENABLE, 32'h5, '1, "LANE_ENABLE");

      // Read-only registers and unused addresses
      note("read-only and unused addresses");
      reg_write(REG_ID, 32'h1234_5678);
      reg_expect(REG_ID, 32'h5DE00000 + SITES, '1, "ID after a write");
      reg_write(REG_STATUS, 32'h0);
      reg_expect(REG_STATUS, 32'h1, '1, "STATUS after a write");
      reg_write(8'h0D, 32'hDEAD_BEEF);
      reg_expect(8'h0D, 32'h0, '1, "unused address 0x0D");
      reg_write(8'h14, 32'hDEAD_BEEF);
      reg_expect(8'h14, 32'h0, '1, "unused address 0x14");
      reg_expect(8'hFF, 32'h0, '1, "unused address 0xFF");
      reg_expect(REG_TIMEOUT, 32'h0F0F, '1, "TIMEOUT after writes elsewhere");

      // Bad command
      note("bad command");
      ring_access(8'd7, REG_TIMEOUT, 32'h1, status, data, answered);
      if (!answered || status !== 8'd2) fail($sformatf("bad command answered %0b with status %0d", answered, status));
      reg_expect(REG_TIMEOUT, 32'h0F0F, '1, "TIMEOUT after a bad command");

      // Requests for other nodes pass with the hop count one lower, responses pass unchanged
      note("frames for other nodes");
      ring_frames.delete();
      ring_send(64'h1122_3344_0003_0205, -1);
      ring_wait_frame(40, frame, answered);
      if (!answered || frame !== 64'h1122_3344_0003_0204) fail($sformatf("passed request %h", frame));
      ring_send(64'hAABB_CCDD_0006_0083, -1);
      ring_wait_frame(40, frame, answered);
      if (!answered || frame !== 64'hAABB_CCDD_0006_0083) fail($sformatf("passed response %h", frame));
      reg_expect(REG_TIMEOUT, 32'h0F0F, '1, "TIMEOUT after passed frames");

      // A frame with a gap leaves only broken frames on ring_out, for this node and for the next ones
      note("frames with a gap");
      ring_broken_allowed = 1'b1;
      for (int gap = 1; gap < 8; gap++) begin
        for (int hops = 0; hops < 2; hops++) begin
          if (hops == 1 && gap % 3 != 1) continue;
          ring_frames.delete();
          ring_send({32'(90 + gap), 8'h00, REG_TIMEOUT, 8'd1, 1'b0, 7'(2 * hops)}, gap);
          repeat (30) @(negedge vif.ring_clk);
          if (ring_frames.size() != 0) begin
            fail($sformatf("whole frame %h on ring_out after a frame with a gap before byte %0d, hop count %0d",
                           ring_frames[0], gap, 2 * hops));
          end
        end
      end
      ring_broken_allowed = 1'b0;
      note($sformatf("%0d broken frames on ring_out", ring_broken_frames));
      reg_expect(REG_TIMEOUT, 32'h0F0F, '1, "TIMEOUT after frames with a gap");

      // A frame while the node is answering is dropped and flagged
      note("frame while answering");
      ring_frames.delete();
      ring_send({32'd55, 8'h00, REG_TIMEOUT, 8'd1, 8'h00}, -1);
      ring_send({32'd66, 8'h00, REG_LOOPS, 8'd1, 8'h00}, -1);
      repeat (60) @(negedge vif.ring_clk);
      if (ring_frames.size() != 1) fail($sformatf("%0d responses to two frames back to back", ring_frames.size()));
      ring_frames.delete();
      reg_expect(REG_TIMEOUT, 32'd55, '1, "TIMEOUT after back-to-back frames");
      reg_expect(REG_LOOPS, 32'h0AB, '1, "LOOPS after a dropped frame");
      reg_expect(REG_ERROR, 32'h4, '1, "ERROR.RING_OVERRUN");
      reg_write(REG_ERROR, 32'h3);
      reg_expect(REG_ERROR, 32'h4, '1, "ERROR after clearing other bits");
      reg_write(REG_ERROR, 32'h4);
      reg_expect(REG_ERROR, 32'h0, '1, "ERROR after clearing");

      // Frames back to back with no idle cycle: the ninth byte starts the next frame
      note("frames back to back");
      ring_frames.delete();
      ring_send_pair(64'h1122_3344_0003_0201, 64'h5566_7788_0004_0202);
      ring_wait_frame(40, frame, answered);
      if (!answered || frame !== 64'h1122_3344_0003_0200) fail($sformatf("first of two passed requests %h", frame));
      ring_wait_frame(40, frame, answered);
      if (!answered || frame !== 64'h5566_7788_0004_0201) fail($sformatf("second of two passed requests %h", frame));
      ring_send_pair({32'd55, 8'h00, REG_TIMEOUT, 8'd1, 8'h00}, {32'd66, 8'h00, REG_LOOPS, 8'd1, 8'h00});
      repeat (60) @(negedge vif.ring_clk);
      if (ring_frames.size() != 1) begin
        fail($sformatf("%0d responses to two frames for this node back to back", ring_frames.size()));
      end else if (ring_frames[0] !== {32'd55, 8'h00, REG_TIMEOUT, 8'h00, 8'h80}) begin
        fail($sformatf("response %h to the first of two frames back to back", ring_frames[0]));
      end
      ring_frames.delete();
      reg_expect(REG_LOOPS, 32'h0AB, '1, "LOOPS after a frame that followed another with no gap");
      reg_expect(REG_ERROR, 32'h4, '1, "ERROR.RING_OVERRUN after frames back to back");
      reg_write(REG_ERROR, 32'h4);

      // A run with writes to the run registers while it goes on
      note("writes during a run");
      random_tables(0);
      load_tables(0, 63);
      for (int s = 0; s < SITES; s++) begin
        device[s].clear_faults();
        device[s].round_trip = 8;
      end
      reset_shadows();
      shadow_first = 'h15;
      shadow_last = 'h2A;
      shadow_loops = 'hAB;
      shadow_sets = 'h1234;
      shadow_timeout = 55;
      shadow_lanes = 5;
      configure(0, 63, 2, 2, ALL_LANES, 256);
      plan_sets(2);
      device[2].flip_bits[16 * 7 + 1] = 64'hF0;
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      for (int n = 0; n < 2; n++) queue_set(n, ORDER_RANDOM);
      reg_write(REG_LOOPS, 32'h1);
      reg_write(REG_SLOT_RANGE, 32'h0700);
      reg_write(REG_LANE_ENABLE, 32'h1);
      wait_idle(20000.0, "writes during a run");
      check_run("writes during a run", 32'h0, '1, 32'h0, '1, 1);

      // The new values apply to the next run
      shadow_loops = 1;
      shadow_first = 0;
      shadow_last = 7;
      shadow_lanes = 1;
      configure(0, 7, 1, 1, 32'h1, 256);
      plan_sets(1);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      queue_set(0, ORDER_INTERLEAVE);
      wait_idle(20000.0, "run with the new values");
      check_run("run with the new values", 32'h0, '1, 32'h0, '1, 1);

      // START and ABORT together while idle, with a closed set in the buffers
      note("START and ABORT together while idle");
      configure(0, 7, 1, 1, ALL_LANES, 256);
      plan_sets(1);
      queue_set(0, ORDER_INTERLEAVE);
      wait_fill_drained(5000.0);
      core_cycles(60);
      reg_write(REG_CONTROL, 32'h3);
      core_cycles(300);
      reg_expect(REG_STATUS, 32'h1, '1, "STATUS after START and ABORT together");
      reg_expect(REG_LANE_STATUS, 32'h0, '1, "LANE_STATUS after START and ABORT together");
      reg_expect(REG_ERROR, 32'h0, '1, "ERROR after START and ABORT together");

      // Clear the unread set with a core reset, as after any ABORT, and run clean
      pulse_core_reset(CORE_RESET_NS);
      core_cycles(40);
      configure(0, 63, 1, 2, ALL_LANES, 256);
      plan_sets(2);
      for (int s = 0; s < SITES; s++) predict_lane(s);
      start_run();
      for (int n = 0; n < 2; n++) queue_set(n, ORDER_INTERLEAVE);
      wait_idle(20000.0, "run after START and ABORT together");
      check_run("run after START and ABORT together", 32'h0, '1, 32'h0, '1, 0);

      // Core reset swept across the end of a read, so that it meets the access in every ring cycle
      note("core reset across a read of LOOPS");
      reset_answers = 0;
      for (real delay = 105.0; delay <= 150.0; delay += 1.0) begin
        logic [31:0] request_data;
        logic [31:0] loops_value;
        request_data = $urandom();
        loops_value = shadow_loops;
        ring_frames.delete();
        fork
          ring_send({request_data, 8'h00, REG_LOOPS, 8'd2, 8'h00}, -1);
          begin
            // Keep the reset edge clear of a rising fill_clk edge, where the bench samples core_rst_n and
            // fill_tready in an order that depends on the simulator
            @(negedge vif.ring_clk);
            #(delay);
            @(negedge vif.fill_clk);
            #(0.1);
            pulse_core_reset(CORE_RESET_NS);
          end
        join
        ring_wait_frame(100, frame, answered);
        if (!answered) begin
          fail($sformatf("no response to a read of LOOPS with a core reset %0.1f ns after its first byte", delay));
        end else if (frame[7:0] !== 8'h80 || frame[23:16] !== REG_LOOPS || frame[31:24] !== 8'h00) begin
          fail($sformatf("response %h to a read of LOOPS with a core reset %0.1f ns after its first byte", frame, delay));
        end else if (frame[15:8] == 8'd1) begin
          reset_answers++;
          if (frame[63:32] !== request_data) begin
            fail($sformatf("status 1 response carries %h, the request's data was %h (core reset %0.1f ns after the first byte)",
                           frame[63:32], request_data, delay));
          end
        end else if (frame[15:8] == 8'd0) begin
          if (frame[63:32] !== loops_value) fail($sformatf("LOOPS read %h across a core reset, expected %h", frame[63:32], loops_value));
        end else begin
          fail($sformatf("status %0d for a read of LOOPS across a core reset", frame[15:8]));
        end
        while (!vif.core_rst_n) @(negedge vif.ring_clk);
        repeat (6) @(negedge vif.ring_clk);
        if (ring_frames.size() != 0) fail("extra ring frame after a core reset");
      end
      note($sformatf("%0d reads answered with status 1", reset_answers));
      if (reset_answers == 0) fail("no read of LOOPS was answered with status 1 in the reset window");
    endtask

    int reset_answers;

    // Start the monitors and run one test
    task run();
      if (!$value$plusargs("period_ns=%f", period_a)) period_a = 0.7092;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      error_count = 0;
      $display("pectolite_sde_tb: test %s, pll_a period %0.4f ns", test_name, period_a);
      fork
        pulse_monitor();
        reset_sampler();
        reset_flusher();
        core_monitor();
        fill_driver();
        ring_monitor();
      join_none
      bring_up(test_name == "f_low");
      case (test_name)
        "workload":        test_workload();
        "round_trip":      test_round_trip();
        "f_low":           test_f_low();
        "mode_switch":     test_mode_switch();
        "reset_core":      test_reset_core();
        "reset_fill_ring": test_reset_fill_ring();
        "reset_all":       test_reset_all();
        "lane_errors":     test_lane_errors();
        "packet_errors":   test_packet_errors();
        "schedule":        test_schedule();
        "ring":            test_ring();
        default:           fail($sformatf("unknown test %s", test_name));
      endcase
      note($sformatf("done, %0d core cycles, core_clk_out pulses at least %0.4f ns high and %0.4f ns low",
                     core_cycle, min_high_pulse, min_low_pulse));
      finish_bench();
    endtask

  endclass

endpackage
