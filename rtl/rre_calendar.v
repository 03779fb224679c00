module rre_calendar #(
  parameter BANKS = 8,
  parameter PORT  = 0
) (
  input  wire                clk,
  input  wire                core_reset,
  input  wire                init_done,
  input  wire [2:0]          cfg_slot_shift,
  input  wire                ins_valid,
  output wire                ins_ready,
  input  wire [48:0]         ins_data,
  input  wire                prsp_valid,
  output wire                prsp_ready,
  input  wire [33:0]         prsp_data,
  output wire [BANKS-1:0]    lop_valid,
  input  wire [BANKS-1:0]    lop_ready,
  output wire [BANKS*36-1:0] lop_data,
  output wire                due_valid,
  input  wire                due_ready,
  output wire [21:0]         due_data
);
endmodule
