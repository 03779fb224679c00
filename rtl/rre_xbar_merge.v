// One buffer per sender at a shared receiver, picked round-robin
module rre_xbar_merge #(
  parameter COUNT = 8,
  parameter WIDTH = 8,
  parameter DEPTH = 2
) (
  input  wire                   clk,
  input  wire                   core_reset,
  input  wire [COUNT-1:0]       in_valid,
  output wire [COUNT-1:0]       in_ready,
  input  wire [COUNT*WIDTH-1:0] in_data,
  output wire                   out_valid,
  input  wire                   out_ready,
  output wire [WIDTH-1:0]       out_data
);

  wire [COUNT-1:0]       head_valid;
  wire [COUNT*WIDTH-1:0] head_data;
  wire [COUNT-1:0]       grant;
  wire [COUNT-1:0]       take = grant & {COUNT{out_ready}};
  reg  [WIDTH-1:0]       picked;
  integer i;

  genvar b;
  generate
    for (b = 0; b < COUNT; b = b + 1) begin : g_sender
      rre_xbar_buffer #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
      ) u_buffer (
        .clk        (clk),
        .core_reset (core_reset),
        .in_valid   (in_valid[b]),
        .in_ready   (in_ready[b]),
        .in_data    (in_data[b*WIDTH +: WIDTH]),
        .out_valid  (head_valid[b]),
        .out_ready  (take[b]),
        .out_data   (head_data[b*WIDTH +: WIDTH])
      );
    end
  endgenerate

  rre_xbar_arbiter #(
    .COUNT (COUNT)
  ) u_arbiter (
    .clk        (clk),
    .core_reset (core_reset),
    .request    (head_valid),
    .advance    (out_ready),
    .grant      (grant)
  );

  // grant is one-hot, so an AND-OR mux is enough
  always @(*) begin
    picked = {WIDTH{1'b0}};
    for (i = 0; i < COUNT; i = i + 1) begin
      picked = picked | (head_data[i*WIDTH +: WIDTH] & {WIDTH{grant[i]}});
    end
  end

  assign out_valid = |head_valid;
  assign out_data = picked;

endmodule
