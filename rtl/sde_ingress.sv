// Fill ingress: asynchronous FIFO and dispatcher
module sde_ingress (
    input  logic         fill_clk,
    input  logic         rst_fill_n,
    input  logic         rst_fill_core_n,
    input  logic [255:0] fill_tdata,
    input  logic [1:0]   fill_tuser,
    input  logic         fill_tlast,
    input  logic         fill_tvalid,
    output logic         fill_tready,

    input  logic         core_clk,
    input  logic         rst_core_n,
    input  logic         rst_core_fill_n,
    input  logic         scan_en,
    input  logic         engine_idle,
    output logic         sched_drop,
    output logic         stim_wr_en,
    output logic [7:0]   stim_wr_addr,
    output logic [63:0]  stim_wr_data,
    input  logic         stim_wr_free,
    output logic         stim_set_done,
    output logic         exp_wr_en,
    output logic [7:0]   exp_wr_addr,
    output logic [63:0]  exp_wr_data,
    input  logic         exp_wr_ready,
    output logic         mask_wr_en,
    output logic [7:0]   mask_wr_addr,
    output logic [63:0]  mask_wr_data,
    input  logic         mask_wr_ready,
    input  logic         resp_wr_free,
    output logic         resp_set_done,
    output logic         resp_set_abort,
    output logic         sched_wr_en,
    output logic         sched_wr_table,
    output logic         sched_wr_half,
    output logic [5:0]   sched_wr_slot,
    output logic [255:0] sched_wr_data
);

  // Fill side
  logic         write;
  logic [5:0]   write_addr;
  logic [255:0] write_data;
  logic [2:0]   write_tag;
  logic [6:0]   write_pointer_gray;
  logic [6:0]   retire_pointer_gray;
  logic [6:0]   retire_pointer_gray_fill;
  logic         flush_request;
  logic         flush_request_fill;
  logic         flush_ack;
  logic         flush_ack_core;

  sde_fill_write u_fill_write (
      .clk                 (fill_clk),
      .rst_fill_n          (rst_fill_n),
      .rst_fill_core_n     (rst_fill_core_n),
      .scan_en             (scan_en),
      .fill_tdata          (fill_tdata),
      .fill_tuser          (fill_tuser),
      .fill_tlast          (fill_tlast),
      .fill_tvalid         (fill_tvalid),
      .fill_tready         (fill_tready),
      .write               (write),
      .write_addr          (write_addr),
      .write_data          (write_data),
      .write_tag           (write_tag),
      .write_pointer_gray  (write_pointer_gray),
      .retire_pointer_gray (retire_pointer_gray_fill),
      .flush_request       (flush_request_fill),
      .flush_ack           (flush_ack)
  );

  // Tag store
  logic [191:0] tags;

  sde_fifo_tags u_tags (
      .clk        (fill_clk),
      .write      (write),
      .write_addr (write_addr),
      .write_tag  (write_tag),
      .tags       (tags)
  );

  // FIFO macros, one 64-bit word of the beat in each
  logic         read;
  logic [5:0]   read_addr;
  logic [255:0] read_data;

  sde_regfile_64x64 u_fifo0 (
      .write_clk  (fill_clk),
      .write      (write),
      .write_addr (write_addr),
      .wdata      (write_data[63:0]),
      .read_clk   (core_clk),
      .read       (read),
      .read_addr  (read_addr),
      .rdata      (read_data[63:0])
  );

  sde_regfile_64x64 u_fifo1 (
      .write_clk  (fill_clk),
      .write      (write),
      .write_addr (write_addr),
      .wdata      (write_data[127:64]),
      .read_clk   (core_clk),
      .read       (read),
      .read_addr  (read_addr),
      .rdata      (read_data[127:64])
  );

  sde_regfile_64x64 u_fifo2 (
      .write_clk  (fill_clk),
      .write      (write),
      .write_addr (write_addr),
      .wdata      (write_data[191:128]),
      .read_clk   (core_clk),
      .read       (read),
      .read_addr  (read_addr),
      .rdata      (read_data[191:128])
  );

  sde_regfile_64x64 u_fifo3 (
      .write_clk  (fill_clk),
      .write      (write),
      .write_addr (write_addr),
      .wdata      (write_data[255:192]),
      .read_clk   (core_clk),
      .read       (read),
      .read_addr  (read_addr),
      .rdata      (read_data[255:192])
  );

  // Crossings, each cleared by the reset of its destination
  logic fill_clear_n;
  logic core_clear_n;

  assign fill_clear_n = rst_fill_n && rst_fill_core_n;
  assign core_clear_n = rst_core_n && rst_core_fill_n;

  logic [6:0] write_pointer_gray_core;

  sde_sync #(
      .WIDTH (7)
  ) u_write_pointer_sync (
      .clk   (core_clk),
      .rst_n (core_clear_n),
      .d     (write_pointer_gray),
      .q     (write_pointer_gray_core)
  );

  sde_sync #(
      .WIDTH (7)
  ) u_retire_pointer_sync (
      .clk   (fill_clk),
      .rst_n (fill_clear_n),
      .d     (retire_pointer_gray),
      .q     (retire_pointer_gray_fill)
  );

  sde_sync u_flush_request_sync (
      .clk   (fill_clk),
      .rst_n (fill_clear_n),
      .d     (flush_request),
      .q     (flush_request_fill)
  );

  sde_sync u_flush_ack_sync (
      .clk   (core_clk),
      .rst_n (core_clear_n),
      .d     (flush_ack),
      .q     (flush_ack_core)
  );

  // Core side
  sde_dispatch u_dispatch (
      .clk                 (core_clk),
      .rst_core_n          (rst_core_n),
      .rst_core_fill_n     (rst_core_fill_n),
      .scan_en             (scan_en),
      .tags                (tags),
      .write_pointer_gray  (write_pointer_gray_core),
      .retire_pointer_gray (retire_pointer_gray),
      .flush_request       (flush_request),
      .flush_ack           (flush_ack_core),
      .read                (read),
      .read_addr           (read_addr),
      .read_data           (read_data),
      .engine_idle         (engine_idle),
      .sched_drop          (sched_drop),
      .stim_wr_en          (stim_wr_en),
      .stim_wr_addr        (stim_wr_addr),
      .stim_wr_data        (stim_wr_data),
      .stim_wr_free        (stim_wr_free),
      .stim_set_done       (stim_set_done),
      .exp_wr_en           (exp_wr_en),
      .exp_wr_addr         (exp_wr_addr),
      .exp_wr_data         (exp_wr_data),
      .exp_wr_ready        (exp_wr_ready),
      .mask_wr_en          (mask_wr_en),
      .mask_wr_addr        (mask_wr_addr),
      .mask_wr_data        (mask_wr_data),
      .mask_wr_ready       (mask_wr_ready),
      .resp_wr_free        (resp_wr_free),
      .resp_set_done       (resp_set_done),
      .resp_set_abort      (resp_set_abort),
      .sched_wr_en         (sched_wr_en),
      .sched_wr_table      (sched_wr_table),
      .sched_wr_half       (sched_wr_half),
      .sched_wr_slot       (sched_wr_slot),
      .sched_wr_data       (sched_wr_data)
  );

endmodule
