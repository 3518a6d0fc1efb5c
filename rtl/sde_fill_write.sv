// Fill stream slice and FIFO write side
module sde_fill_write
  import sde_pkg::*;
(
    input  logic         clk,
    input  logic         rst_fill_n,
    input  logic         rst_fill_core_n,
    input  logic         scan_en,

    input  logic [255:0] fill_tdata,
    input  logic [1:0]   fill_tuser,
    input  logic         fill_tlast,
    input  logic         fill_tvalid,
    output logic         fill_tready,

    output logic         write,
    output logic [5:0]   write_addr,
    output logic [255:0] write_data,
    output logic [2:0]   write_tag,
    output logic [6:0]   write_pointer_gray,
    input  logic [6:0]   retire_pointer_gray,

    input  logic         flush_request,
    output logic         flush_ack
);

  logic clear;

  assign clear = !rst_fill_n || !rst_fill_core_n;

  // Handshake at the port
  // The core reset reaches the port only through the ready register, so
  // that the port changes at clock edges alone. The fill reset resets the
  // stream itself and gates the port at once.
  logic ready;
  logic accept;
  logic set_beat;

  assign fill_tready = ready && rst_fill_n;
  assign accept = fill_tvalid && fill_tready;
  assign set_beat = fill_tuser != TAG_SCHED;

  // Set tracking, kept across a core reset
  logic in_set;
  logic dropping;
  logic keep;

  always_ff @(posedge clk) begin
    if (!rst_fill_n) begin
      in_set <= 1'b0;
    end else if (accept && set_beat) begin
      in_set <= !fill_tlast;
    end
  end

  // Drop the rest of a set that a core reset cut in two
  // The flag is loaded at every edge of the core reset, so its last load
  // counts the beat taken at the edge that first sees the reset.
  always_ff @(posedge clk) begin
    if (!rst_fill_n) begin
      dropping <= 1'b0;
    end else if (!rst_fill_core_n) begin
      dropping <= in_set;
    end else if (accept && set_beat && fill_tlast) begin
      dropping <= 1'b0;
    end
  end

  assign keep = accept && !dropping;

  // Beat register
  logic        capture_clk;
  logic        capture_valid;
  logic [1:0]  capture_type;
  logic        capture_last;

  sde_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (fill_tvalid && ready),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_data <= fill_tdata;
    capture_type <= fill_tuser;
    capture_last <= fill_tlast && set_beat;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= keep;
    end
  end

  // Flush responder: wait for the core's request after a reset, then acknowledge
  logic flush_wait;
  logic idle;

  always_ff @(posedge clk) begin
    if (clear) begin
      flush_wait <= 1'b1;
      flush_ack <= 1'b0;
    end else if (flush_request) begin
      flush_wait <= 1'b0;
      flush_ack <= 1'b1;
    end else begin
      flush_ack <= 1'b0;
    end
  end

  assign idle = !flush_wait && !flush_ack;

  // Write pointer, cleared only while the flush request is seen
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;

  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge clk) begin
    if (flush_request) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (capture_valid) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  assign write = capture_valid;
  assign write_addr = write_pointer[5:0];
  assign write_tag = {capture_type, capture_last};

  // Retire pointer in binary
  logic [6:0] retire_pointer;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      retire_pointer[i] <= ^(retire_pointer_gray >> i);
    end
  end

  // Ready for the next cycle counts the beat in the register and the one taken now
  logic [6:0] used;
  logic       room_one;
  logic       room_two;
  logic       room;

  assign used = write_pointer - retire_pointer;
  assign room_one = capture_valid ? used < 7'd63 : used < 7'd64;
  assign room_two = capture_valid ? used < 7'd62 : used < 7'd63;
  assign room = keep ? room_two : room_one;

  always_ff @(posedge clk) begin
    if (clear) begin
      ready <= 1'b0;
    end else begin
      ready <= idle && !flush_request && room;
    end
  end

endmodule
