// Lane alignment FIFO
module sde_lane_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,
    input  logic        write,
    input  logic [64:0] write_data,
    input  logic        read,
    output logic [64:0] head
);

  localparam int DEPTH = 32;

  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic [64:0] stored [DEPTH];

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (read) begin
        read_ptr <= read_ptr + 5'd1;
      end
    end
  end

  // Store each entry on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_word;

    sde_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (write && write_ptr == 5'(i)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= write_data;
    end

    assign stored[i] = entry_word;
  end

  assign head = stored[read_ptr];

endmodule
