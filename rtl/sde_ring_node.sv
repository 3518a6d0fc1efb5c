// Configuration ring node
module sde_ring_node (
    input  logic        ring_clk,
    input  logic        rst_ring_n,
    input  logic        rst_ring_core_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,
    output logic        request,
    output logic        request_write,
    output logic [7:0]  request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge,
    input  logic [31:0] read_data,
    output logic        overrun
);

  localparam logic [1:0] KIND_DROP = 2'd0;
  localparam logic [1:0] KIND_TAKE = 2'd1;
  localparam logic [1:0] KIND_PASS_REQUEST = 2'd2;
  localparam logic [1:0] KIND_PASS_RESPONSE = 2'd3;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ACCESS = 2'd1;
  localparam logic [1:0] STATE_SEND = 2'd2;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_BAD_COMMAND = 2'd2;

  localparam logic [7:0] COMMAND_WRITE = 8'd1;
  localparam logic [7:0] COMMAND_READ = 8'd2;
  localparam logic [7:0] ADDRESS_ERROR = 8'h09;

  // Capture ring input
  // These flops have no reset, so that a byte taken during the reset
  // release is still seen and a frame that began in reset is recognized.
  logic [7:0] in_data;
  logic       in_valid;
  logic       in_valid_last;

  always_ff @(posedge ring_clk) begin
    in_data       <= ring_in_data;
    in_valid      <= ring_in_valid;
    in_valid_last <= in_valid;
  end

  // Frame boundaries
  logic       aligned;
  logic       in_frame;
  logic [2:0] position;
  logic [1:0] frame_kind;
  logic [1:0] state;
  logic       frame_start;
  logic [1:0] start_kind;
  logic       frame_byte;
  logic       frame_end;

  assign frame_start = rst_ring_n & in_valid & ~in_frame & (aligned | ~in_valid_last);
  assign frame_byte  = in_valid & in_frame;
  assign frame_end   = frame_byte & (position == 3'd7);

  // Classify a frame by its first byte
  always_comb begin
    if (state != STATE_IDLE) begin
      start_kind = KIND_DROP;
    end else if (in_data[7]) begin
      start_kind = KIND_PASS_RESPONSE;
    end else if (in_data[6:0] == 7'd0) begin
      start_kind = KIND_TAKE;
    end else begin
      start_kind = KIND_PASS_REQUEST;
    end
  end

  // Track position, dropping broken frames and any frame that began in reset
  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      aligned    <= 1'b0;
      in_frame   <= 1'b0;
      position   <= 3'd0;
      frame_kind <= KIND_DROP;
    end else begin
      if (!in_valid) begin
        aligned <= 1'b1;
      end

      if (frame_start) begin
        in_frame   <= 1'b1;
        position   <= 3'd1;
        frame_kind <= start_kind;
      end else if (frame_byte) begin
        in_frame <= ~frame_end;
        position <= position + 3'd1;
      end else begin
        in_frame <= 1'b0;
        position <= 3'd0;
      end
    end
  end

  // Register handshake, cleared by either reset
  logic handshake_rst_n;
  logic acknowledge_sync;

  assign handshake_rst_n = rst_ring_n & rst_ring_core_n;

  sde_sync u_acknowledge_sync (
      .clk   (ring_clk),
      .rst_n (handshake_rst_n),
      .d     (acknowledge),
      .q     (acknowledge_sync)
  );

  // Raise the request only once the previous acknowledge has fallen
  always_ff @(posedge ring_clk) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
    end else if (state == STATE_ACCESS && !request && !acknowledge_sync) begin
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Collect a request for this node
  logic       take_byte;
  logic       command_valid;
  logic       command_write;
  logic [7:0] address;
  logic [31:0] frame_data;

  assign take_byte = frame_byte & (frame_kind == KIND_TAKE);

  always_ff @(posedge ring_clk) begin
    if (take_byte && position == 3'd1) begin
      command_valid <= (in_data == COMMAND_WRITE) || (in_data == COMMAND_READ);
      command_write <= in_data == COMMAND_WRITE;
    end

    if (take_byte && position == 3'd2) begin
      address <= in_data;
    end

    // Keep the request's data when a core reset ends the access in the same
    // cycle as its acknowledge, because the response then has status 1.
    if (take_byte && position[2]) begin
      frame_data <= {in_data, frame_data[31:8]};
    end else if (state == STATE_ACCESS && rst_ring_core_n && request && acknowledge_sync && !command_write) begin
      frame_data <= read_data;
    end
  end

  assign request_write   = command_write;
  assign request_address = address;
  assign request_data    = frame_data;

  // Answer the request
  logic [1:0] status;
  logic [2:0] send_position;

  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      state         <= STATE_IDLE;
      status        <= STATUS_DONE;
      send_position <= 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          send_position <= 3'd0;
          if (take_byte && position == 3'd7) begin
            if (!command_valid) begin
              state  <= STATE_SEND;
              status <= STATUS_BAD_COMMAND;
            end else if (!rst_ring_core_n) begin
              state  <= STATE_SEND;
              status <= STATUS_CORE_RESET;
            end else begin
              state  <= STATE_ACCESS;
              status <= STATUS_DONE;
            end
          end
        end
        STATE_ACCESS: begin
          if (!rst_ring_core_n) begin
            state  <= STATE_SEND;
            status <= STATUS_CORE_RESET;
          end else if (request && acknowledge_sync) begin
            state <= STATE_SEND;
          end
        end
        default: begin
          send_position <= send_position + 3'd1;
          if (send_position == 3'd7) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Flag frames that arrive while the node is answering
  // A completed write of ERROR with bit 2 set clears the flag, and wins
  // over a new overrun in the same cycle.
  logic overrun_clear;

  assign overrun_clear = request && acknowledge_sync && command_write && address == ADDRESS_ERROR
                         && frame_data[2];

  always_ff @(posedge ring_clk) begin
    if (!handshake_rst_n) begin
      overrun <= 1'b0;
    end else if (overrun_clear) begin
      overrun <= 1'b0;
    end else if (frame_start && state != STATE_IDLE) begin
      overrun <= 1'b1;
    end
  end

  // Select the response byte
  logic [7:0] send_byte;

  always_comb begin
    case (send_position)
      3'd0: send_byte = 8'h80;
      3'd1: send_byte = {6'd0, status};
      3'd2: send_byte = address;
      3'd3: send_byte = 8'h00;
      3'd4: send_byte = frame_data[7:0];
      3'd5: send_byte = frame_data[15:8];
      3'd6: send_byte = frame_data[23:16];
      default: send_byte = frame_data[31:24];
    endcase
  end

  // Drive the ring, passing other frames with one cycle of delay
  logic forward;
  logic [7:0] forward_byte;

  assign forward = frame_start ? start_kind[1] : (frame_byte & frame_kind[1]);
  assign forward_byte = (frame_start && start_kind == KIND_PASS_REQUEST) ? in_data - 8'd1 : in_data;

  always_comb begin
    if (state == STATE_SEND) begin
      ring_out_valid = 1'b1;
      ring_out_data  = send_byte;
    end else if (forward) begin
      ring_out_valid = 1'b1;
      ring_out_data  = forward_byte;
    end else begin
      ring_out_valid = 1'b0;
      ring_out_data  = 8'h00;
    end
  end

endmodule
