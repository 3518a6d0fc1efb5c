// Expected and mask buffer pairs
module sde_buffers_resp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [8:0]  set_slots,

    input  logic        exp_wr_en,
    input  logic [7:0]  exp_wr_addr,
    input  logic [63:0] exp_wr_data,
    output logic        exp_wr_ready,
    input  logic        mask_wr_en,
    input  logic [7:0]  mask_wr_addr,
    input  logic [63:0] mask_wr_data,
    output logic        mask_wr_ready,
    output logic        resp_wr_free,
    input  logic        resp_set_done,
    input  logic        resp_set_abort,

    input  logic        read_en,
    input  logic        read_last,
    input  logic [7:0]  read_index,
    output logic        ready_here,
    output logic        ready_next,
    output logic        ready_swap,
    output logic [63:0] exp_data,
    output logic [63:0] mask_data,
    output logic [10:0] issue_limit
);

  // Half state
  logic       fill_half;
  logic [1:0] closed;
  logic [1:0] consumed;
  logic [8:0] exp_count [2];
  logic [8:0] mask_count [2];
  logic       read_half;

  // Writes wait only while the read takes the same macro
  logic exp_write;
  logic mask_write;

  assign exp_wr_ready = !(read_en && read_half == fill_half);
  assign mask_wr_ready = exp_wr_ready;
  assign exp_write = exp_wr_en && exp_wr_ready;
  assign mask_write = mask_wr_en && mask_wr_ready;
  assign resp_wr_free = !closed[fill_half];

  // A half returns to the fill once it is both closed and read
  logic [1:0] closed_next;
  logic [1:0] consumed_next;

  always_comb begin
    closed_next = closed;
    consumed_next = consumed;
    if (resp_set_done) begin
      closed_next[fill_half] = 1'b1;
    end
    if (read_en && read_last) begin
      consumed_next[read_half] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      read_half <= 1'b0;
      closed <= 2'b00;
      consumed <= 2'b00;
      for (int h = 0; h < 2; h++) begin
        exp_count[h] <= '0;
        mask_count[h] <= '0;
      end
    end else begin
      if (resp_set_done) begin
        fill_half <= !fill_half;
      end
      if (read_en && read_last) begin
        read_half <= !read_half;
      end
      for (int h = 0; h < 2; h++) begin
        if (closed_next[h] && consumed_next[h]) begin
          closed[h] <= 1'b0;
          consumed[h] <= 1'b0;
          exp_count[h] <= '0;
          mask_count[h] <= '0;
        end else begin
          closed[h] <= closed_next[h];
          consumed[h] <= consumed_next[h];
          if (fill_half == 1'(h)) begin
            if (resp_set_abort) begin
              exp_count[h] <= '0;
              mask_count[h] <= '0;
            end else begin
              exp_count[h] <= exp_count[h] + {8'd0, exp_write};
              mask_count[h] <= mask_count[h] + {8'd0, mask_write};
            end
          end
        end
      end
    end
  end

  // Words already written at the read index, the one after, and word 0 of the next half
  logic [8:0] index_here;
  logic [8:0] index_next;
  logic       stored_here;
  logic       stored_next;
  logic       stored_swap;

  assign index_here = {1'b0, read_index};
  assign index_next = index_here + 9'd1;
  assign stored_here = exp_count[read_half] > index_here && mask_count[read_half] > index_here;
  assign stored_next = exp_count[read_half] > index_next && mask_count[read_half] > index_next;
  assign stored_swap = exp_count[!read_half] != '0 && mask_count[!read_half] != '0;

  // A set abort clears the counts at the end of this cycle, so report nothing
  // ready. The release decision is registered from these and would otherwise
  // read a dropped word in the next cycle.
  assign ready_here = stored_here && !resp_set_abort;
  assign ready_next = stored_next && !resp_set_abort;
  assign ready_swap = stored_swap && !resp_set_abort;

  // The issue limit is the run index of the first expected and mask word not
  // yet written, plus 15. Each half's written count is capped at the set
  // length, so the padding of a set's last beat is not counted. Three
  // register stages keep the paths short, and the limit only lags the writes.
  logic [10:0] set_base;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      set_base <= 11'd15;
    end else if (read_en && read_last) begin
      set_base <= set_base + {2'b00, set_slots};
    end
  end

  // Words written in each half, and the run index of each half's first word
  logic [8:0]  written [2];
  logic        snap_half;
  logic        snap_closed;
  logic [10:0] snap_base;
  logic [10:0] snap_base_next;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (exp_count[h] < mask_count[h] && exp_count[h] < set_slots) begin
        written[h] <= exp_count[h];
      end else if (exp_count[h] >= mask_count[h] && mask_count[h] < set_slots) begin
        written[h] <= mask_count[h];
      end else begin
        written[h] <= set_slots;
      end
    end
    snap_half <= read_half;
    snap_closed <= closed[read_half];
    snap_base <= set_base;
    snap_base_next <= set_base + {2'b00, set_slots};
  end

  // Count on from the other half once the read half is complete
  logic [10:0] ahead_base;
  logic [8:0]  ahead_words;

  always_ff @(posedge clk) begin
    if (snap_closed) begin
      ahead_base <= snap_base_next;
      ahead_words <= written[!snap_half];
    end else begin
      ahead_base <= snap_base;
      ahead_words <= written[snap_half];
    end
  end

  always_ff @(posedge clk) begin
    issue_limit <= ahead_base + {2'b00, ahead_words};
  end

  // Macro ports
  logic       exp_write0;
  logic       exp_write1;
  logic       mask_write0;
  logic       mask_write1;
  logic       read0;
  logic       read1;
  logic [63:0] exp_rdata0;
  logic [63:0] exp_rdata1;
  logic [63:0] mask_rdata0;
  logic [63:0] mask_rdata1;

  assign exp_write0 = exp_write && !fill_half;
  assign exp_write1 = exp_write && fill_half;
  assign mask_write0 = mask_write && !fill_half;
  assign mask_write1 = mask_write && fill_half;
  assign read0 = read_en && !read_half;
  assign read1 = read_en && read_half;

  // The first buffer of each pair is clock gated: the core clock tree
  // reaches these two macros early enough to carry a gate's delay, and the
  // second buffers too late (specification, section Power)
  sde_ram_256x64 #(
      .GATED (1'b1)
  ) u_exp0 (
      .clk    (clk),
      .enable (exp_write0 || read0),
      .write  (exp_write0),
      .addr   (read0 ? read_index : exp_wr_addr),
      .wdata  (exp_wr_data),
      .rdata  (exp_rdata0)
  );

  sde_ram_256x64 u_exp1 (
      .clk    (clk),
      .enable (exp_write1 || read1),
      .write  (exp_write1),
      .addr   (read1 ? read_index : exp_wr_addr),
      .wdata  (exp_wr_data),
      .rdata  (exp_rdata1)
  );

  sde_ram_256x64 #(
      .GATED (1'b1)
  ) u_mask0 (
      .clk    (clk),
      .enable (mask_write0 || read0),
      .write  (mask_write0),
      .addr   (read0 ? read_index : mask_wr_addr),
      .wdata  (mask_wr_data),
      .rdata  (mask_rdata0)
  );

  sde_ram_256x64 u_mask1 (
      .clk    (clk),
      .enable (mask_write1 || read1),
      .write  (mask_write1),
      .addr   (read1 ? read_index : mask_wr_addr),
      .wdata  (mask_wr_data),
      .rdata  (mask_rdata1)
  );

  // Read data in the cycle after the read
  logic data_half;

  always_ff @(posedge clk) begin
    data_half <= read_half;
  end

  assign exp_data = data_half ? exp_rdata1 : exp_rdata0;
  assign mask_data = data_half ? mask_rdata1 : mask_rdata0;

  // A word is read only once the fill has written it
  a_read_written : assert property (@(posedge clk) disable iff (!rst_n)
      read_en |-> stored_here);

endmodule
