// AXI4-Lite bridge on axil_clk and the register file on clk
module rre_csr #(
  parameter BANKS = 8
) (
  input  wire         clk,
  input  wire         axil_clk,
  input  wire         core_reset,
  input  wire         axil_reset,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [11:0]  s_axil_awaddr,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  output wire [1:0]   s_axil_bresp,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  input  wire [11:0]  s_axil_araddr,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  input  wire         init_done,
  input  wire         seg0_sent,
  input  wire         seg1_sent,
  output wire [2:0]   cfg_slot_shift,
  output wire [15:0]  cfg_burst,
  output wire [7:0]   cfg_credit0,
  output wire [7:0]   cfg_credit1,
  output wire [15:0]  cfg_timer_period,
  output wire [19:0]  cfg_rate_max,
  output wire [19:0]  cfg_rate_min,
  output wire [19:0]  cfg_rate_ai,
  output wire [19:0]  cfg_rate_hai,
  output wire [3:0]   cfg_alpha_g,
  output wire [3:0]   cfg_stage_f,
  output wire [15:0]  cfg_byte_limit,
  output wire         ind_valid,
  output wire         ind_write,
  output wire         ind_link,
  output wire [10:0]  ind_qp,
  output wire [127:0] ind_wdata,
  input  wire         ind_done,
  input  wire [127:0] ind_rdata
);

  // between the domains
  wire        req;
  wire        req_write;
  wire [9:0]  req_addr;
  wire [31:0] req_wdata;
  wire [3:0]  req_wstrb;
  wire        ack;
  wire        ack_error;
  wire [31:0] ack_rdata;
  wire        core_busy;
  wire        core_ready;
  wire        core_init;

  rre_csr_bridge #(.BANKS(BANKS)) u_bridge (
    .axil_clk       (axil_clk),
    .axil_reset     (axil_reset),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .core_reset     (core_reset),
    .core_ready     (core_ready),
    .core_init      (core_init),
    .core_busy      (core_busy),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack            (ack),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata)
  );

  rre_csr_regs #(.BANKS(BANKS)) u_regs (
    .clk              (clk),
    .core_reset       (core_reset),
    .init_done        (init_done),
    .seg0_sent        (seg0_sent),
    .seg1_sent        (seg1_sent),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .ack              (ack),
    .ack_error        (ack_error),
    .ack_rdata        (ack_rdata),
    .busy             (core_busy),
    .core_ready       (core_ready),
    .core_init        (core_init),
    .cfg_slot_shift   (cfg_slot_shift),
    .cfg_burst        (cfg_burst),
    .cfg_credit0      (cfg_credit0),
    .cfg_credit1      (cfg_credit1),
    .cfg_timer_period (cfg_timer_period),
    .cfg_rate_max     (cfg_rate_max),
    .cfg_rate_min     (cfg_rate_min),
    .cfg_rate_ai      (cfg_rate_ai),
    .cfg_rate_hai     (cfg_rate_hai),
    .cfg_alpha_g      (cfg_alpha_g),
    .cfg_stage_f      (cfg_stage_f),
    .cfg_byte_limit   (cfg_byte_limit),
    .ind_valid        (ind_valid),
    .ind_write        (ind_write),
    .ind_link         (ind_link),
    .ind_qp           (ind_qp),
    .ind_wdata        (ind_wdata),
    .ind_done         (ind_done),
    .ind_rdata        (ind_rdata)
  );

endmodule
