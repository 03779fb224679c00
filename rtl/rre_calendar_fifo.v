// Small FIFO of shifting entries, so the head is always a flip-flop
module rre_calendar_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 2
) (
  input  wire                   clk,
  input  wire                   core_reset,
  input  wire                   push,
  input  wire [WIDTH-1:0]       push_data,
  input  wire                   pop,
  output wire [DEPTH-1:0]       valid,
  output wire [DEPTH*WIDTH-1:0] entries
);

  wire [DEPTH-1:0] keep_valid;
  wire [DEPTH-1:0] write;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      reg              entry_valid;
      reg  [WIDTH-1:0] entry_data;
      wire [WIDTH-1:0] keep_data;
      wire             room;

      // shift down on pop
      if (i == DEPTH - 1) begin : g_last
        assign keep_valid[i] = entry_valid & ~pop;
        assign keep_data     = entry_data;
      end else begin : g_inner
        assign keep_valid[i] = pop ? valid[i+1] : entry_valid;
        assign keep_data     = pop ? entries[(i+1)*WIDTH +: WIDTH] : entry_data;
      end

      // push into the first free entry
      if (i == 0) begin : g_head
        assign room = 1'b1;
      end else begin : g_tail
        assign room = keep_valid[i-1];
      end
      assign write[i] = push & room & ~keep_valid[i];

      always @(posedge clk) begin
        if (core_reset) begin
          entry_valid <= 1'b0;
        end else begin
          entry_valid <= keep_valid[i] | write[i];
        end
      end

      always @(posedge clk) begin
        if (write[i]) begin
          entry_data <= push_data;
        end else begin
          entry_data <= keep_data;
        end
      end

      assign valid[i] = entry_valid;
      assign entries[i*WIDTH +: WIDTH] = entry_data;
    end
  endgenerate

endmodule
