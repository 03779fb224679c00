// Small message queue of the context bank, a ring of DEPTH entries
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
  output wire             room_two,
  output wire             room_three
);

  // DEPTH is 2, 3 or 4
  localparam POINTER = (DEPTH > 2) ? 2 : 1;

  // Entries never move, so a push writes its data straight into one entry
  // and the pushing logic sees no mux behind the enable.
  reg [WIDTH-1:0]   store [0:DEPTH-1];
  reg [POINTER-1:0] write_at;
  reg [POINTER-1:0] read_at;
  reg [POINTER:0]   count;

  wire [POINTER:0] kept = count - {{POINTER{1'b0}}, pop};
  wire [POINTER:0] write_next = {1'b0, write_at} + 1'b1;
  wire [POINTER:0] read_next = {1'b0, read_at} + 1'b1;

  always @(posedge clk) begin
    if (core_reset) begin
      write_at <= {POINTER{1'b0}};
      read_at <= {POINTER{1'b0}};
      count <= {(POINTER+1){1'b0}};
    end else begin
      if (push) begin
        write_at <= (write_next == DEPTH) ? {POINTER{1'b0}} : write_next[POINTER-1:0];
      end
      if (pop) begin
        read_at <= (read_next == DEPTH) ? {POINTER{1'b0}} : read_next[POINTER-1:0];
      end
      count <= kept + {{POINTER{1'b0}}, push};
    end
  end

  always @(posedge clk) begin
    if (push) begin
      store[write_at] <= push_data;
    end
  end

  assign out_valid = (count != {(POINTER+1){1'b0}});
  assign out_data = store[read_at];

  // space left once this cycle's pop has gone
  assign room_one = (kept < DEPTH);
  assign room_two = (kept + 1 < DEPTH);
  assign room_three = (kept + 2 < DEPTH);

endmodule
