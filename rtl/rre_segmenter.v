module rre_segmenter #(
  parameter BANKS = 8,
  parameter PORT  = 0
) (
  input  wire             clk,
  input  wire             core_reset,
  input  wire             init_done,
  input  wire [7:0]       cfg_credit,
  input  wire             due_valid,
  output wire             due_ready,
  input  wire [21:0]      due_data,
  output wire             rd_valid,
  input  wire             rd_ready,
  output wire [9:0]       rd_desc,
  input  wire             rsp_valid,
  input  wire [127:0]     rsp_body,
  input  wire [10:0]      rsp_link,
  output wire             wb_valid,
  input  wire             wb_ready,
  output wire [9:0]       wb_desc,
  output wire [127:0]     wb_body,
  output wire [BANKS-1:0] sop_valid,
  input  wire [BANKS-1:0] sop_ready,
  output wire [36:0]      sop_data,
  output wire             seg_valid,
  output wire [127:0]     seg_cmd,
  input  wire             seg_credit,
  output wire             sent
);
endmodule
