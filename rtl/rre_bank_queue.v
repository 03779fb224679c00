// Small message queue of the context bank, head always in entry 0
module rre_bank_queue #(
  parameter WIDTH = 8,
  parameter DEPTH = 2
) (
  input  wire             clk,
  input  wire             core_reset,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             out_valid,
  output wire [WIDTH-1:0] out_data,
  output wire             room_one,
  output wire             room_two
);

  // full is a thermometer code: entry k holds a message when full[k] is set
  reg [DEPTH-1:0]       full;
  reg [DEPTH*WIDTH-1:0] store;

  wire [DEPTH:0] full_ext = {1'b0, full};
  wire [DEPTH:0] kept = pop ? (full_ext >> 1) : full_ext;
  wire [DEPTH:0] filled_below = {kept[DEPTH-1:0], 1'b1};

  // occupancy
  always @(posedge clk) begin
    if (core_reset) begin
      full <= {DEPTH{1'b0}};
    end else if (push) begin
      full <= {kept[DEPTH-2:0], 1'b1};
    end else begin
      full <= kept[DEPTH-1:0];
    end
  end

  // entries shift towards the head on a pop
  genvar k;
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
      wire slot_free = ~kept[k];
      wire take_push = push & slot_free & filled_below[k];
      wire take_next;
      wire [WIDTH-1:0] next_data;

      if (k < DEPTH - 1) begin : g_shift
        assign take_next = pop & full[k+1];
        assign next_data = store[(k+1)*WIDTH +: WIDTH];
      end else begin : g_end
        assign take_next = 1'b0;
        assign next_data = push_data;
      end

      always @(posedge clk) begin
        if (take_next) begin
          store[k*WIDTH +: WIDTH] <= next_data;
        end else if (take_push) begin
          store[k*WIDTH +: WIDTH] <= push_data;
        end
      end
    end
  endgenerate

  assign out_valid = full[0];
  assign out_data = store[WIDTH-1:0];

  // space left once this cycle's pop has gone
  assign room_one = ~kept[DEPTH-1];
  assign room_two = ~kept[DEPTH-2];

endmodule
