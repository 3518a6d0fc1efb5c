// FIFO read cursor for one side of the dispatcher
module sde_dispatch_cursor #(
    parameter logic RESPONSE = 1'b0
) (
    input  logic         clk,
    input  logic         restart,
    input  logic [191:0] tags,
    input  logic [6:0]   write_pointer,
    input  logic         grant,
    input  logic         drained,
    input  logic         free,
    output logic         request,
    output logic [1:0]   entry_type,
    output logic [6:0]   position,
    output logic         close,
    output logic         set_done
);

  logic [6:0] position_next;
  logic       present;
  logic       entry_last;
  logic       own;
  logic       skip;
  logic       advance;
  logic       closing;

  // Expected and mask beats belong to the response side, the others to stimulus
  assign own = present && ((entry_type[0] ^ entry_type[1]) == RESPONSE);
  assign request = own && !closing;
  assign skip = present && !own && !closing;
  assign advance = skip || grant;

  // A set closes once its words are out and the half can take the close
  assign close = closing && drained && free && !set_done;

  // Look up both candidate entries from registered addresses
  logic [2:0] tag_here;
  logic [2:0] tag_next;

  assign tag_here = tags[3*position[5:0]+:3];
  assign tag_next = tags[3*position_next[5:0]+:3];

  always_ff @(posedge clk) begin
    if (restart) begin
      position <= '0;
      position_next <= 7'd1;
      present <= 1'b0;
    end else if (advance) begin
      position <= position_next;
      position_next <= position_next + 7'd1;
      present <= position_next != write_pointer;
    end else begin
      present <= position != write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      {entry_type, entry_last} <= tag_next;
    end else begin
      {entry_type, entry_last} <= tag_here;
    end
  end

  // Stop at a set's last beat until the close is signalled
  always_ff @(posedge clk) begin
    if (restart) begin
      closing <= 1'b0;
      set_done <= 1'b0;
    end else begin
      if (close) begin
        closing <= 1'b0;
      end else if (advance && entry_last) begin
        closing <= 1'b1;
      end
      set_done <= close;
    end
  end

endmodule
