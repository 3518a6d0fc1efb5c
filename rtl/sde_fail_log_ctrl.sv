// Fail log write and read control
module sde_fail_log_ctrl (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pipe_clk,
    input  logic         start,
    input  logic         report,
    input  logic [63:0]  fail_bits,
    input  logic [31:0]  packet,
    input  logic [3:0]   word_index,
    input  logic [5:0]   slot,
    input  logic [1:0]   error_type,
    output logic [31:0]  fail_count,
    output logic         writing,
    input  logic         rd_req,
    input  logic [7:0]   rd_entry,
    output logic         rd_valid,
    output logic         ram_enable,
    output logic         ram_write,
    output logic [7:0]   ram_addr,
    output logic [127:0] ram_wdata
);

  logic [8:0] log_count;
  logic       log_full;
  logic [7:0] write_addr;
  logic       read_waiting;
  logic [7:0] read_entry;
  logic       read_request;
  logic       reading;

  assign log_full = log_count[8];

  // Count reports and logged entries
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail_count <= '0;
      log_count <= '0;
      writing <= 1'b0;
    end else begin
      if (report) begin
        fail_count <= fail_count + 32'd1;
      end
      if (report && !log_full) begin
        log_count <= log_count + 9'd1;
      end
      writing <= report && !log_full;
    end
  end

  // Capture the entry, stage 6
  always_ff @(posedge pipe_clk) begin
    write_addr <= log_count[7:0];
    ram_wdata <= {20'd0, error_type, slot, word_index, packet, fail_bits};
  end

  // Hold a read while the lane writes, since the write goes first
  assign read_request = rd_req || read_waiting;
  assign reading = read_request && !writing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_waiting <= read_request && writing;
      rd_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req) begin
      read_entry <= rd_entry;
    end
  end

  // Drive the macro port
  assign ram_enable = writing || reading;
  assign ram_write = writing;

  always_comb begin
    ram_addr = rd_entry;
    if (writing) begin
      ram_addr = write_addr;
    end else if (read_waiting) begin
      ram_addr = read_entry;
    end
  end

endmodule
