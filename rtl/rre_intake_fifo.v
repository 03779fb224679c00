// FIFO in flip-flops for the intake. The entry under the write pointer
// loads whenever write is high, so wide data pins load without waiting for
// their valid. The caller holds write low while the FIFO is full and raises
// push only with write.
module rre_intake_fifo #(
  parameter WIDTH     = 8,
  parameter ADDR_BITS = 1
) (
  input  wire               clk,
  input  wire               core_reset,
  input  wire               write,
  input  wire               push,
  input  wire [WIDTH-1:0]   push_data,
  input  wire               pop,
  output wire [WIDTH-1:0]   head_data,
  output reg  [ADDR_BITS:0] count,
  output wire [ADDR_BITS:0] count_next
);

  localparam DEPTH = 1 << ADDR_BITS;

  reg [WIDTH-1:0]     entry [0:DEPTH-1];
  reg [ADDR_BITS-1:0] write_ptr;
  reg [ADDR_BITS-1:0] read_ptr;

  assign head_data  = entry[read_ptr];
  assign count_next = count + {{ADDR_BITS{1'b0}}, push} - {{ADDR_BITS{1'b0}}, pop};

  // storage
  always @(posedge clk) begin
    if (write) begin
      entry[write_ptr] <= push_data;
    end
  end

  // pointers
  always @(posedge clk) begin
    if (core_reset) begin
      write_ptr <= {ADDR_BITS{1'b0}};
      read_ptr  <= {ADDR_BITS{1'b0}};
      count     <= {(ADDR_BITS + 1){1'b0}};
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
    end
  end

endmodule
