// Ring node and registers
module sde_config #(
    parameter int SITES = 4
) (
    input  logic                  ring_clk,
    input  logic                  rst_ring_n,
    input  logic                  rst_ring_core_n,
    input  logic [7:0]            ring_in_data,
    input  logic                  ring_in_valid,
    output logic [7:0]            ring_out_data,
    output logic                  ring_out_valid,
    input  logic                  core_clk,
    input  logic                  rst_core_n,
    input  logic                  rst_core_ring_n,
    output logic                  run_start,
    output logic                  run_abort,
    output logic [5:0]            slot_first,
    output logic [5:0]            slot_last,
    output logic [8:0]            loops,
    output logic [15:0]           set_count,
    output logic [SITES-1:0]      lane_enable,
    output logic [15:0]           timeout,
    output logic                  engine_idle,
    input  logic                  running,
    input  logic                  resp_pending,
    input  logic [SITES-1:0]      lane_busy,
    input  logic [SITES-1:0]      lane_enabled,
    input  logic [5*SITES-1:0]    lane_cause,
    input  logic [31:0]           packets,
    input  logic                  sched_drop,
    input  logic                  exp_wait,
    input  logic [32*SITES-1:0]   fail_count,
    output logic [SITES-1:0]      log_rd_req,
    output logic [7:0]            log_rd_entry,
    input  logic [128*SITES-1:0]  log_rd_data,
    input  logic [SITES-1:0]      log_rd_valid
);

  // Four-phase handshake between the ring and core domains
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        overrun;

  sde_ring_node u_ring_node (
      .ring_clk        (ring_clk),
      .rst_ring_n      (rst_ring_n),
      .rst_ring_core_n (rst_ring_core_n),
      .ring_in_data    (ring_in_data),
      .ring_in_valid   (ring_in_valid),
      .ring_out_data   (ring_out_data),
      .ring_out_valid  (ring_out_valid),
      .request         (request),
      .request_write   (request_write),
      .request_address (request_address),
      .request_data    (request_data),
      .acknowledge     (acknowledge),
      .read_data       (read_data),
      .overrun         (overrun)
  );

  sde_regs #(
      .SITES (SITES)
  ) u_regs (
      .clk             (core_clk),
      .rst_n           (rst_core_n),
      .rst_ring_n      (rst_core_ring_n),
      .request         (request),
      .request_write   (request_write),
      .request_address (request_address),
      .request_data    (request_data),
      .acknowledge     (acknowledge),
      .read_data       (read_data),
      .overrun         (overrun),
      .run_start       (run_start),
      .run_abort       (run_abort),
      .slot_first      (slot_first),
      .slot_last       (slot_last),
      .loops           (loops),
      .set_count       (set_count),
      .lane_enable     (lane_enable),
      .timeout         (timeout),
      .engine_idle     (engine_idle),
      .running         (running),
      .resp_pending    (resp_pending),
      .lane_busy       (lane_busy),
      .lane_enabled    (lane_enabled),
      .lane_cause      (lane_cause),
      .packets         (packets),
      .sched_drop      (sched_drop),
      .exp_wait        (exp_wait),
      .fail_count      (fail_count),
      .log_rd_req      (log_rd_req),
      .log_rd_entry    (log_rd_entry),
      .log_rd_data     (log_rd_data),
      .log_rd_valid    (log_rd_valid)
  );

endmodule
