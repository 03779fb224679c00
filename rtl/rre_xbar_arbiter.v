// Round-robin arbiter, starting after the last grant
module rre_xbar_arbiter #(
  parameter COUNT = 8
) (
  input  wire             clk,
  input  wire             core_reset,
  input  wire [COUNT-1:0] request,
  input  wire             advance,
  output wire [COUNT-1:0] grant
);

  // positions after the last grant
  reg [COUNT-1:0] upper;

  reg [COUNT-1:0] upper_grant;
  reg [COUNT-1:0] lowest_grant;
  reg             upper_seen;
  reg             any_seen;
  reg [COUNT-1:0] next_upper;
  integer i;
  integer j;

  // first requester above the last grant, else the lowest
  always @(*) begin
    upper_seen = 1'b0;
    any_seen = 1'b0;
    for (i = 0; i < COUNT; i = i + 1) begin
      upper_grant[i] = request[i] & upper[i] & ~upper_seen;
      lowest_grant[i] = request[i] & ~any_seen;
      upper_seen = upper_seen | (request[i] & upper[i]);
      any_seen = any_seen | request[i];
    end
  end

  assign grant = upper_seen ? upper_grant : lowest_grant;

  // priority moves past the winner
  always @(*) begin
    next_upper[0] = 1'b0;
    for (j = 1; j < COUNT; j = j + 1) begin
      next_upper[j] = next_upper[j-1] | grant[j-1];
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      upper <= {COUNT{1'b0}};
    end else if (advance & any_seen) begin
      upper <= next_upper;
    end
  end

endmodule
