// Configuration and status registers
module sde_regs #(
    parameter int SITES = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  rst_ring_n,
    input  logic                  request,
    input  logic                  request_write,
    input  logic [7:0]            request_address,
    input  logic [31:0]           request_data,
    output logic                  acknowledge,
    output logic [31:0]           read_data,
    input  logic                  overrun,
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

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SLOT_RANGE = 8'h03;
  localparam logic [7:0] ADDRESS_LOOPS = 8'h04;
  localparam logic [7:0] ADDRESS_SET_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_LANE_ENABLE = 8'h06;
  localparam logic [7:0] ADDRESS_LANE_STATUS = 8'h07;
  localparam logic [7:0] ADDRESS_TIMEOUT = 8'h08;
  localparam logic [7:0] ADDRESS_ERROR = 8'h09;
  localparam logic [7:0] ADDRESS_PACKETS = 8'h0A;
  localparam logic [7:0] ADDRESS_LOG_SELECT = 8'h0B;
  localparam logic [7:0] ADDRESS_LOG_DATA = 8'h0C;
  localparam logic [7:0] ADDRESS_FAIL_COUNT = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h5DE0_0000 + SITES;

  // Register handshake, cleared by either reset
  logic handshake_rst_n;
  logic request_sync;
  logic overrun_sync;

  assign handshake_rst_n = rst_n & rst_ring_n;

  sde_sync u_request_sync (
      .clk   (clk),
      .rst_n (handshake_rst_n),
      .d     (request),
      .q     (request_sync)
  );

  sde_sync u_overrun_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (overrun),
      .q     (overrun_sync)
  );

  // Start one access for each request
  // Address and data are held by the ring node while the request is up,
  // so they are sampled here without synchronizers.
  logic log_wait;
  logic access;
  logic write_access;
  logic read_access;

  assign access       = request_sync & ~acknowledge & ~log_wait;
  assign write_access = access & request_write;
  assign read_access  = access & ~request_write;

  // Status
  logic draining;

  assign draining    = resp_pending | (|lane_busy);
  assign engine_idle = ~(running | run_start | draining);

  // Control pulses
  logic control_write;

  assign control_write = write_access && request_address == ADDRESS_CONTROL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_start <= 1'b0;
      run_abort <= 1'b0;
    end else begin
      run_start <= control_write & request_data[0] & ~request_data[1] & engine_idle;
      run_abort <= control_write & request_data[1];
    end
  end

  // Run settings
  logic [2:0] log_lane;
  logic [7:0] log_entry;
  logic [1:0] log_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_first  <= 6'd0;
      slot_last   <= 6'd63;
      loops       <= 9'd1;
      set_count   <= 16'd1;
      lane_enable <= '1;
      timeout     <= 16'd256;
      log_lane    <= 3'd0;
      log_entry   <= 8'd0;
      log_word    <= 2'd0;
    end else if (write_access) begin
      case (request_address)
        ADDRESS_SLOT_RANGE: begin
          slot_first <= request_data[5:0];
          slot_last  <= request_data[13:8];
        end
        ADDRESS_LOOPS: begin
          loops <= request_data[8:0];
        end
        ADDRESS_SET_COUNT: begin
          set_count <= request_data[15:0];
        end
        ADDRESS_LANE_ENABLE: begin
          lane_enable <= request_data[SITES-1:0];
        end
        ADDRESS_TIMEOUT: begin
          timeout <= request_data[15:0];
        end
        ADDRESS_LOG_SELECT: begin
          log_lane  <= request_data[2:0];
          log_entry <= request_data[15:8];
          log_word  <= request_data[17:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Sticky errors, cleared by writing 1
  // A clearing write wins over a new error in the same cycle.
  logic error_write;
  logic sched_drop_flag;
  logic exp_wait_flag;

  assign error_write = write_access && request_address == ADDRESS_ERROR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_drop_flag <= 1'b0;
      exp_wait_flag   <= 1'b0;
    end else begin
      if (error_write && request_data[0]) begin
        sched_drop_flag <= 1'b0;
      end else if (sched_drop) begin
        sched_drop_flag <= 1'b1;
      end

      if (error_write && request_data[1]) begin
        exp_wait_flag <= 1'b0;
      end else if (exp_wait) begin
        exp_wait_flag <= 1'b1;
      end
    end
  end

  // Lanes that took part in the current run
  logic [SITES-1:0] lane_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_started <= '0;
    end else if (run_start) begin
      lane_started <= lane_enable;
    end
  end

  // Lane status word
  logic [31:0] lane_status;

  always_comb begin
    lane_status = 32'd0;
    for (int s = 0; s < SITES; s++) begin
      lane_status[s]      = lane_started[s] & ~lane_enabled[s];
      lane_status[5 + s]  = lane_cause[5*s];
      lane_status[10 + s] = lane_cause[5*s+1];
      lane_status[15 + s] = lane_cause[5*s+2];
      lane_status[20 + s] = lane_cause[5*s+3];
      lane_status[25 + s] = lane_cause[5*s+4];
    end
  end

  // Register read
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    case (request_address)
      ADDRESS_ID:          register_value = ID_VALUE;
      ADDRESS_STATUS:      register_value = {29'd0, draining, running, engine_idle};
      ADDRESS_SLOT_RANGE:  register_value = {18'd0, slot_last, 2'd0, slot_first};
      ADDRESS_LOOPS:       register_value = {23'd0, loops};
      ADDRESS_SET_COUNT:   register_value = {16'd0, set_count};
      ADDRESS_LANE_ENABLE: register_value[SITES-1:0] = lane_enable;
      ADDRESS_LANE_STATUS: register_value = lane_status;
      ADDRESS_TIMEOUT:     register_value = {16'd0, timeout};
      ADDRESS_ERROR:       register_value = {29'd0, overrun_sync, exp_wait_flag, sched_drop_flag};
      ADDRESS_PACKETS:     register_value = packets;
      ADDRESS_LOG_SELECT:  register_value = {14'd0, log_word, log_entry, 5'd0, log_lane};
      default: begin
        for (int s = 0; s < SITES; s++) begin
          if (request_address == ADDRESS_FAIL_COUNT + 8'(s)) begin
            register_value = fail_count[32*s+:32];
          end
        end
      end
    endcase
  end

  // Fail log read
  // LOG_DATA of a lane that does not exist reads as 0 without a log read.
  logic [SITES-1:0] log_lane_select;
  logic log_read;
  logic [127:0] log_entry_data;
  logic log_valid;

  always_comb begin
    log_entry_data = '0;
    for (int s = 0; s < SITES; s++) begin
      log_lane_select[s] = 32'(log_lane) == s;
      if (log_lane_select[s]) begin
        log_entry_data = log_rd_data[128*s+:128];
      end
    end
  end

  assign log_read = read_access && request_address == ADDRESS_LOG_DATA && (|log_lane_select);
  assign log_valid = log_wait & (|(log_rd_valid & log_lane_select));
  assign log_rd_entry = log_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_rd_req <= '0;
    end else begin
      log_rd_req <= log_read ? log_lane_select : '0;
    end
  end

  // Answer the ring node
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge <= 1'b0;
      log_wait    <= 1'b0;
    end else if (log_read) begin
      log_wait <= 1'b1;
    end else if (log_valid) begin
      log_wait    <= 1'b0;
      acknowledge <= 1'b1;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (log_valid) begin
      read_data <= log_entry_data[32*log_word+:32];
    end else if (read_access) begin
      read_data <= register_value;
    end
  end

endmodule
