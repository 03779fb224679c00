// FIFO in flip-flops that takes up to two entries a cycle and gives one.
// The two entries under the write pointer load whenever write is high, and
// push[1] is raised only with push[0]. The caller holds write low unless two
// entries are free.
module rre_intake_pair_fifo #(
  parameter WIDTH     = 8,
  parameter ADDR_BITS = 1
) (
  input  wire                 clk,
  input  wire                 core_reset,
  input  wire                 write,
  input  wire [1:0]           push,
  input  wire [2*WIDTH-1:0]   push_data,
  input  wire                 pop,
  output wire [WIDTH-1:0]     head_data,
  output reg  [ADDR_BITS:0]   count,
  output wire [ADDR_BITS:0]   count_next
);

  localparam DEPTH = 1 << ADDR_BITS;

  reg  [WIDTH-1:0]     entry [0:DEPTH-1];
  reg  [ADDR_BITS-1:0] write_ptr;
  reg  [ADDR_BITS-1:0] read_ptr;
  wire [ADDR_BITS-1:0] write_ptr_second = write_ptr + 1'b1;

  assign head_data  = entry[read_ptr];
  assign count_next = count + {{ADDR_BITS{1'b0}}, push[0]} + {{ADDR_BITS{1'b0}}, push[1]}
                    - {{ADDR_BITS{1'b0}}, pop};

  // storage
  always @(posedge clk) begin
    if (write) begin
      entry[write_ptr]        <= push_data[WIDTH-1:0];
      entry[write_ptr_second] <= push_data[2*WIDTH-1:WIDTH];
    end
  end

  // pointers
  always @(posedge clk) begin
    if (core_reset) begin
      write_ptr <= {ADDR_BITS{1'b0}};
      read_ptr  <= {ADDR_BITS{1'b0}};
      count     <= {(ADDR_BITS + 1){1'b0}};
    end else begin
      write_ptr <= write_ptr + {{(ADDR_BITS - 1){1'b0}}, push[0]} + {{(ADDR_BITS - 1){1'b0}}, push[1]};
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
    end
  end

endmodule
