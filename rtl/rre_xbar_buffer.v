// Channel buffer with a registered ready, one or two entries deep
module rre_xbar_buffer #(
  parameter WIDTH = 8,
  parameter DEPTH = 2
) (
  input  wire             clk,
  input  wire             core_reset,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg             head_valid;
  reg [WIDTH-1:0] head_data;

  generate
    if (DEPTH == 1) begin : g_single
      // A single entry passes one message every two cycles, which is all
      // that a bank lane or a bank's output can use on one channel.
      wire push = in_valid & ~head_valid;

      always @(posedge clk) begin
        if (core_reset) begin
          head_valid <= 1'b0;
        end else begin
          head_valid <= push | (head_valid & ~out_ready);
        end
      end

      always @(posedge clk) begin
        if (push) begin
          head_data <= in_data;
        end
      end

      assign in_ready = ~head_valid;
    end else begin : g_double
      reg             spare_valid;
      reg [WIDTH-1:0] spare_data;

      wire push = in_valid & ~spare_valid;
      wire head_load = (~head_valid | out_ready) & (spare_valid | in_valid);
      wire spare_load = push & head_valid & ~out_ready;

      // occupancy
      always @(posedge clk) begin
        if (core_reset) begin
          head_valid <= 1'b0;
          spare_valid <= 1'b0;
        end else begin
          head_valid <= spare_valid | push | (head_valid & ~out_ready);
          spare_valid <= ~out_ready & (spare_valid | (push & head_valid));
        end
      end

      // entries
      always @(posedge clk) begin
        if (head_load) begin
          head_data <= spare_valid ? spare_data : in_data;
        end
        if (spare_load) begin
          spare_data <= in_data;
        end
      end

      assign in_ready = ~spare_valid;
    end
  endgenerate

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
