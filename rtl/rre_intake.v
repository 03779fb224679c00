module rre_intake #(
  parameter BANKS = 8
) (
  input  wire             clk,
  input  wire             core_reset,
  input  wire             init_done,
  input  wire             req_valid,
  output wire             req_ready,
  input  wire [143:0]     req_data,
  input  wire             cnp_valid,
  output wire             cnp_ready,
  input  wire [15:0]      cnp_data,
  input  wire             free_valid,
  output wire             free_ready,
  input  wire [9:0]       free_desc,
  output wire             dw_valid,
  output wire [9:0]       dw_desc,
  output wire [127:0]     dw_body,
  output wire [BANKS-1:0] enq_valid,
  input  wire [BANKS-1:0] enq_ready,
  output wire [21:0]      enq_data,
  output wire [BANKS-1:0] cnq_valid,
  input  wire [BANKS-1:0] cnq_ready,
  output wire [10:0]      cnq_data
);
endmodule
