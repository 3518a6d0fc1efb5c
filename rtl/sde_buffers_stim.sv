// Stimulus pattern buffer pair
module sde_buffers_stim (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        stim_wr_en,
    input  logic [7:0]  stim_wr_addr,
    input  logic [63:0] stim_wr_data,
    output logic        stim_wr_free,
    input  logic        stim_set_done,

    input  logic [8:0]  set_read_words,
    input  logic        set_padded,
    input  logic        prefetch_on,
    input  logic        prefetch_space,
    output logic        set_passed,
    output logic        read_valid,
    output logic [63:0] read_data
);

  // Half state
  logic       fill_half;
  logic [1:0] complete;
  logic       read_half;
  logic [8:0] read_addr;

  // Read pointer. Each half is read for the set's own stimulus words only,
  // so the padding in the set's last beat never enters the stream. A set
  // whose sum of advances has a remainder ends with a zero word.
  logic       read_ready;
  logic [8:0] read_addr_next;
  logic       read_at_end;
  logic       read_fire;
  logic       read_last;
  logic       zero_fire;

  assign read_ready = complete[read_half];
  assign read_addr_next = read_addr + 9'd1;
  assign read_at_end = read_addr == set_read_words;
  assign read_fire = prefetch_on && prefetch_space && read_ready && !read_at_end;
  assign read_last = read_addr_next == set_read_words;
  assign zero_fire = read_fire && read_last && set_padded;

  // The pointer leaves a half with its last read, or at once when the half is empty
  assign set_passed = prefetch_on && read_ready && (read_at_end || (read_fire && read_last));

  assign stim_wr_free = !complete[fill_half];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      complete  <= 2'b00;
      read_half <= 1'b0;
      read_addr <= '0;
    end else begin
      // Fill side
      if (stim_set_done) begin
        complete[fill_half] <= 1'b1;
        fill_half <= !fill_half;
      end

      // Read side, never on the half being filled
      if (set_passed) begin
        complete[read_half] <= 1'b0;
        read_half <= !read_half;
        read_addr <= '0;
      end else if (read_fire) begin
        read_addr <= read_addr_next;
      end
    end
  end

  // Macro ports
  logic       write0;
  logic       write1;
  logic       read0;
  logic       read1;
  logic [63:0] rdata0;
  logic [63:0] rdata1;

  assign write0 = stim_wr_en && !fill_half;
  assign write1 = stim_wr_en && fill_half;
  // The zero word's cycle reads the macro as well and its data is replaced,
  // to keep the end compare off the macro enable
  assign read0 = read_fire && !read_half;
  assign read1 = read_fire && read_half;

  sde_ram_256x64 u_stim0 (
      .clk    (clk),
      .enable (write0 || read0),
      .write  (write0),
      .addr   (write0 ? stim_wr_addr : read_addr[7:0]),
      .wdata  (stim_wr_data),
      .rdata  (rdata0)
  );

  sde_ram_256x64 u_stim1 (
      .clk    (clk),
      .enable (write1 || read1),
      .write  (write1),
      .addr   (write1 ? stim_wr_addr : read_addr[7:0]),
      .wdata  (stim_wr_data),
      .rdata  (rdata1)
  );

  // Read data in the cycle after the read
  logic data_half;
  logic data_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_fire;
    end
  end

  always_ff @(posedge clk) begin
    data_half <= read_half;
    data_zero <= zero_fire;
  end

  always_comb begin
    if (data_zero) begin
      read_data = '0;
    end else if (data_half) begin
      read_data = rdata1;
    end else begin
      read_data = rdata0;
    end
  end

  a_no_macro_clash : assert property (@(posedge clk) disable iff (!rst_n)
      !((write0 && read0) || (write1 && read1)));

endmodule
