// Magnetite-RRE: DCQCN read-response pacing engine of a dual-port RoCEv2 NIC.
// Requests and CNPs enter on the west edge, context banks keep each QP's rate
// and request queue, per-port calendars schedule segments, and the segmenters
// send commands to the packet builder on the east edge.
module rre #(
  parameter BANKS = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         axil_rst_n,
  input  wire         axil_phase,

  input  wire         req_valid,
  output wire         req_ready,
  input  wire [143:0] req_data,

  input  wire         cnp_valid,
  output wire         cnp_ready,
  input  wire [15:0]  cnp_data,

  output wire         seg0_valid,
  output wire [127:0] seg0_cmd,
  input  wire         seg0_credit,

  output wire         seg1_valid,
  output wire [127:0] seg1_cmd,
  input  wire         seg1_credit,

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

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  localparam BANK_BITS = (BANKS == 8) ? 3 : 2;
  localparam ROW_BITS  = 11 - BANK_BITS;

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // clocks and resets
  wire axil_clk;
  wire core_reset;
  wire axil_reset;

  rre_clocks u_clocks (
    .clk        (clk),
    .rst_n      (rst_n),
    .axil_rst_n (axil_rst_n),
    .axil_phase (axil_phase),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .axil_clk   (axil_clk),
    .core_reset (core_reset),
    .axil_reset (axil_reset)
  );

  // parameters
  wire [2:0]  cfg_slot_shift;
  wire [15:0] cfg_burst;
  wire [7:0]  cfg_credit0;
  wire [7:0]  cfg_credit1;
  wire [15:0] cfg_timer_period;
  wire [19:0] cfg_rate_max;
  wire [19:0] cfg_rate_min;
  wire [19:0] cfg_rate_ai;
  wire [19:0] cfg_rate_hai;
  wire [3:0]  cfg_alpha_g;
  wire [3:0]  cfg_stage_f;
  wire [15:0] cfg_byte_limit;

  // indirect access
  wire         ind_valid;
  wire         ind_write;
  wire         ind_link;
  wire [10:0]  ind_qp;
  wire [127:0] ind_wdata;
  wire         ind_done;
  wire [127:0] ind_rdata;
  wire [BANKS-1:0]     ind_bank_valid;
  wire [BANKS-1:0]     ind_bank_done;
  wire [BANKS*128-1:0] ind_bank_rdata;

  // init
  wire [BANKS-1:0] bank_init_done;
  wire             store_init_done;
  reg              init_done;

  always @(posedge clk) begin
    if (core_reset) begin
      init_done <= 1'b0;
    end else begin
      init_done <= (&bank_init_done) & store_init_done;
    end
  end

  wire seg0_sent;
  wire seg1_sent;

  rre_csr #(.BANKS(BANKS)) u_csr (
    .clk              (clk),
    .axil_clk         (axil_clk),
    .core_reset       (core_reset),
    .axil_reset       (axil_reset),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .init_done        (init_done),
    .seg0_sent        (seg0_sent),
    .seg1_sent        (seg1_sent),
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

  // intake and descriptor store
  wire [1:0]       free_valid;
  wire             free_ready;
  wire [19:0]      free_desc;
  wire             dw_valid;
  wire [9:0]       dw_desc;
  wire [127:0]     dw_body;
  wire [1:0]       dw_credit;
  wire [BANKS-1:0] enq_in_valid;
  wire [BANKS-1:0] enq_in_ready;
  wire [21:0]      enq_in_data;
  wire [BANKS-1:0] cnq_in_valid;
  wire [BANKS-1:0] cnq_in_ready;
  wire [10:0]      cnq_in_data;

  // Descriptor writes the store can hold back, one credit each. Eight cover
  // the store's busy spells at one request a cycle.
  localparam HOLD = 8;

  rre_intake #(.BANKS(BANKS), .HOLD(HOLD)) u_intake (
    .clk        (clk),
    .core_reset (core_reset),
    .init_done  (init_done),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .cnp_valid  (cnp_valid),
    .cnp_ready  (cnp_ready),
    .cnp_data   (cnp_data),
    .free_valid (free_valid),
    .free_ready (free_ready),
    .free_desc  (free_desc),
    .dw_valid   (dw_valid),
    .dw_desc    (dw_desc),
    .dw_body    (dw_body),
    .dw_credit  (dw_credit),
    .enq_valid  (enq_in_valid),
    .enq_ready  (enq_in_ready),
    .enq_data   (enq_in_data),
    .cnq_valid  (cnq_in_valid),
    .cnq_ready  (cnq_in_ready),
    .cnq_data   (cnq_in_data)
  );

  wire             rd0_valid;
  wire             rd0_ready;
  wire [9:0]       rd0_desc;
  wire             rsp0_valid;
  wire [127:0]     rsp0_body;
  wire [10:0]      rsp0_link;
  wire             wb0_valid;
  wire             wb0_ready;
  wire [9:0]       wb0_desc;
  wire [127:0]     wb0_body;
  wire             rd1_valid;
  wire             rd1_ready;
  wire [9:0]       rd1_desc;
  wire             rsp1_valid;
  wire [127:0]     rsp1_body;
  wire [10:0]      rsp1_link;
  wire             wb1_valid;
  wire             wb1_ready;
  wire [9:0]       wb1_desc;
  wire [127:0]     wb1_body;
  wire [1:0]       dsc_out_valid;
  wire [1:0]       dsc_out_ready;
  wire [65:0]      dsc_out_data;
  wire [BANKS-1:0] nxt_in_valid;
  wire [BANKS-1:0] nxt_in_ready;
  wire [21:0]      nxt_in_data;
  wire [1:0]       rel_out_valid;
  wire [1:0]       rel_out_ready;
  wire [19:0]      rel_out_data;

  rre_desc_store #(.BANKS(BANKS), .HOLD(HOLD)) u_desc_store (
    .clk        (clk),
    .core_reset (core_reset),
    .init_done  (store_init_done),
    .dw_valid   (dw_valid),
    .dw_desc    (dw_desc),
    .dw_body    (dw_body),
    .dw_credit  (dw_credit),
    .free_valid (free_valid),
    .free_ready (free_ready),
    .free_desc  (free_desc),
    .rd0_valid  (rd0_valid),
    .rd0_ready  (rd0_ready),
    .rd0_desc   (rd0_desc),
    .rsp0_valid (rsp0_valid),
    .rsp0_body  (rsp0_body),
    .rsp0_link  (rsp0_link),
    .wb0_valid  (wb0_valid),
    .wb0_ready  (wb0_ready),
    .wb0_desc   (wb0_desc),
    .wb0_body   (wb0_body),
    .rd1_valid  (rd1_valid),
    .rd1_ready  (rd1_ready),
    .rd1_desc   (rd1_desc),
    .rsp1_valid (rsp1_valid),
    .rsp1_body  (rsp1_body),
    .rsp1_link  (rsp1_link),
    .wb1_valid  (wb1_valid),
    .wb1_ready  (wb1_ready),
    .wb1_desc   (wb1_desc),
    .wb1_body   (wb1_body),
    .dsc_valid  (dsc_out_valid),
    .dsc_ready  (dsc_out_ready),
    .dsc_data   (dsc_out_data),
    .nxt_valid  (nxt_in_valid),
    .nxt_ready  (nxt_in_ready),
    .nxt_data   (nxt_in_data),
    .rel_valid  (rel_out_valid),
    .rel_ready  (rel_out_ready),
    .rel_desc   (rel_out_data)
  );

  // bank side of the crossbar
  wire [BANKS-1:0]     bank_enq_valid;
  wire [BANKS-1:0]     bank_enq_ready;
  wire [BANKS*22-1:0]  bank_enq_data;
  wire [BANKS-1:0]     bank_cnq_valid;
  wire [BANKS-1:0]     bank_cnq_ready;
  wire [BANKS*11-1:0]  bank_cnq_data;
  wire [BANKS-1:0]     bank_lop0_valid;
  wire [BANKS-1:0]     bank_lop0_ready;
  wire [BANKS*36-1:0]  bank_lop0_data;
  wire [BANKS-1:0]     bank_lop1_valid;
  wire [BANKS-1:0]     bank_lop1_ready;
  wire [BANKS*36-1:0]  bank_lop1_data;
  wire [BANKS-1:0]     bank_sop0_valid;
  wire [BANKS-1:0]     bank_sop0_ready;
  wire [BANKS*37-1:0]  bank_sop0_data;
  wire [BANKS-1:0]     bank_sop1_valid;
  wire [BANKS-1:0]     bank_sop1_ready;
  wire [BANKS*37-1:0]  bank_sop1_data;
  wire [BANKS-1:0]     bank_nxt_valid;
  wire [BANKS-1:0]     bank_nxt_ready;
  wire [BANKS*22-1:0]  bank_nxt_data;
  wire [BANKS-1:0]     bank_ins_valid;
  wire [BANKS-1:0]     bank_ins_ready;
  wire [BANKS-1:0]     bank_ins_port;
  wire [BANKS*62-1:0]  bank_ins_data;
  wire [BANKS-1:0]     bank_prsp_valid;
  wire [BANKS-1:0]     bank_prsp_ready;
  wire [BANKS-1:0]     bank_prsp_port;
  wire [BANKS*68-1:0]  bank_prsp_data;
  wire [BANKS-1:0]     bank_dsc_valid;
  wire [BANKS-1:0]     bank_dsc_ready;
  wire [BANKS*33-1:0]  bank_dsc_data;
  wire [BANKS-1:0]     bank_rel_valid;
  wire [BANKS-1:0]     bank_rel_ready;
  wire [BANKS*10-1:0]  bank_rel_data;

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank
      rre_bank #(
        .BANKS      (BANKS),
        .BANK_INDEX (b),
        .ROW_BITS   (ROW_BITS)
      ) u_bank (
        .clk              (clk),
        .core_reset       (core_reset),
        .init_done        (bank_init_done[b]),
        .cfg_burst        (cfg_burst),
        .cfg_timer_period (cfg_timer_period),
        .cfg_rate_max     (cfg_rate_max),
        .cfg_rate_min     (cfg_rate_min),
        .cfg_rate_ai      (cfg_rate_ai),
        .cfg_rate_hai     (cfg_rate_hai),
        .cfg_alpha_g      (cfg_alpha_g),
        .cfg_stage_f      (cfg_stage_f),
        .cfg_byte_limit   (cfg_byte_limit),
        .enq_valid        (bank_enq_valid[b]),
        .enq_ready        (bank_enq_ready[b]),
        .enq_data         (bank_enq_data[b*22 +: 22]),
        .lop0_valid       (bank_lop0_valid[b]),
        .lop0_ready       (bank_lop0_ready[b]),
        .lop0_data        (bank_lop0_data[b*36 +: 36]),
        .lop1_valid       (bank_lop1_valid[b]),
        .lop1_ready       (bank_lop1_ready[b]),
        .lop1_data        (bank_lop1_data[b*36 +: 36]),
        .nxt_valid        (bank_nxt_valid[b]),
        .nxt_ready        (bank_nxt_ready[b]),
        .nxt_data         (bank_nxt_data[b*22 +: 22]),
        .cnp_valid        (bank_cnq_valid[b]),
        .cnp_ready        (bank_cnq_ready[b]),
        .cnp_data         (bank_cnq_data[b*11 +: 11]),
        .sop0_valid       (bank_sop0_valid[b]),
        .sop0_ready       (bank_sop0_ready[b]),
        .sop0_data        (bank_sop0_data[b*37 +: 37]),
        .sop1_valid       (bank_sop1_valid[b]),
        .sop1_ready       (bank_sop1_ready[b]),
        .sop1_data        (bank_sop1_data[b*37 +: 37]),
        .ind_valid        (ind_bank_valid[b]),
        .ind_write        (ind_write),
        .ind_link         (ind_link),
        .ind_qp           (ind_qp),
        .ind_wdata        (ind_wdata),
        .ind_done         (ind_bank_done[b]),
        .ind_rdata        (ind_bank_rdata[b*128 +: 128]),
        .ins_valid        (bank_ins_valid[b]),
        .ins_ready        (bank_ins_ready[b]),
        .ins_port         (bank_ins_port[b]),
        .ins_data         (bank_ins_data[b*62 +: 62]),
        .prsp_valid       (bank_prsp_valid[b]),
        .prsp_ready       (bank_prsp_ready[b]),
        .prsp_port        (bank_prsp_port[b]),
        .prsp_data        (bank_prsp_data[b*68 +: 68]),
        .dsc_valid        (bank_dsc_valid[b]),
        .dsc_ready        (bank_dsc_ready[b]),
        .dsc_data         (bank_dsc_data[b*33 +: 33]),
        .rel_valid        (bank_rel_valid[b]),
        .rel_ready        (bank_rel_ready[b]),
        .rel_data         (bank_rel_data[b*10 +: 10])
      );
    end
  endgenerate

  // east side: calendars and segmenters
  wire [BANKS-1:0]    lop0_in_valid;
  wire [BANKS-1:0]    lop0_in_ready;
  wire [BANKS*36-1:0] lop0_in_data;
  wire [BANKS-1:0]    lop1_in_valid;
  wire [BANKS-1:0]    lop1_in_ready;
  wire [BANKS*36-1:0] lop1_in_data;
  wire [BANKS-1:0]    sop0_in_valid;
  wire [BANKS-1:0]    sop0_in_ready;
  wire [36:0]         sop0_in_data;
  wire [BANKS-1:0]    sop1_in_valid;
  wire [BANKS-1:0]    sop1_in_ready;
  wire [36:0]         sop1_in_data;
  wire                ins0_valid;
  wire                ins0_ready;
  wire [61:0]         ins0_data;
  wire                ins1_valid;
  wire                ins1_ready;
  wire [61:0]         ins1_data;
  wire                prsp0_valid;
  wire                prsp0_ready;
  wire [67:0]         prsp0_data;
  wire                prsp1_valid;
  wire                prsp1_ready;
  wire [67:0]         prsp1_data;
  wire                due0_valid;
  wire                due0_ready;
  wire [56:0]         due0_data;
  wire                due0_late;
  wire                due1_valid;
  wire                due1_ready;
  wire [56:0]         due1_data;
  wire                due1_late;
  wire [2:0]          wheel0_shift;
  wire [2:0]          wheel1_shift;

  // An INS with next valid and without done answers a held SEND. It goes
  // to the segmenter that paces the QP, which always takes it, and never
  // reaches the calendar.
  wire trn0_valid = ins0_valid & ~ins0_data[37] & ins0_data[48];
  wire trn1_valid = ins1_valid & ~ins1_data[37] & ins1_data[48];
  wire cal_ins0_ready;
  wire cal_ins1_ready;

  assign ins0_ready = cal_ins0_ready | trn0_valid;
  assign ins1_ready = cal_ins1_ready | trn1_valid;

  rre_calendar #(.BANKS(BANKS), .PORT(0)) u_calendar0 (
    .clk            (clk),
    .core_reset     (core_reset),
    .init_done      (init_done),
    .cfg_slot_shift (cfg_slot_shift),
    .ins_valid      (ins0_valid & ~trn0_valid),
    .ins_ready      (cal_ins0_ready),
    .ins_data       (ins0_data[48:0]),
    .prsp_valid     (prsp0_valid),
    .prsp_ready     (prsp0_ready),
    .prsp_data      (prsp0_data),
    .lop_valid      (lop0_in_valid),
    .lop_ready      (lop0_in_ready),
    .lop_data       (lop0_in_data),
    .due_valid      (due0_valid),
    .due_ready      (due0_ready),
    .due_data       (due0_data),
    .due_late       (due0_late),
    .wheel_shift    (wheel0_shift)
  );

  rre_calendar #(.BANKS(BANKS), .PORT(1)) u_calendar1 (
    .clk            (clk),
    .core_reset     (core_reset),
    .init_done      (init_done),
    .cfg_slot_shift (cfg_slot_shift),
    .ins_valid      (ins1_valid & ~trn1_valid),
    .ins_ready      (cal_ins1_ready),
    .ins_data       (ins1_data[48:0]),
    .prsp_valid     (prsp1_valid),
    .prsp_ready     (prsp1_ready),
    .prsp_data      (prsp1_data),
    .lop_valid      (lop1_in_valid),
    .lop_ready      (lop1_in_ready),
    .lop_data       (lop1_in_data),
    .due_valid      (due1_valid),
    .due_ready      (due1_ready),
    .due_data       (due1_data),
    .due_late       (due1_late),
    .wheel_shift    (wheel1_shift)
  );

  rre_segmenter #(.BANKS(BANKS), .PORT(0)) u_segmenter0 (
    .clk        (clk),
    .core_reset (core_reset),
    .init_done  (init_done),
    .cfg_credit (cfg_credit0),
    .due_valid  (due0_valid),
    .due_ready  (due0_ready),
    .due_data   (due0_data),
    .due_late   (due0_late),
    .wheel_shift (wheel0_shift),
    .cfg_burst  (cfg_burst),
    .trn_valid  (trn0_valid),
    .trn_qp     (ins0_data[10:0]),
    .trn_time   ({ins0_data[36:11], ins0_data[47:44]}),
    .trn_interval ({ins0_data[61:49], ins0_data[43:38]}),
    .rd_valid   (rd0_valid),
    .rd_ready   (rd0_ready),
    .rd_desc    (rd0_desc),
    .rsp_valid  (rsp0_valid),
    .rsp_body   (rsp0_body),
    .rsp_link   (rsp0_link),
    .wb_valid   (wb0_valid),
    .wb_ready   (wb0_ready),
    .wb_desc    (wb0_desc),
    .wb_body    (wb0_body),
    .sop_valid  (sop0_in_valid),
    .sop_ready  (sop0_in_ready),
    .sop_data   (sop0_in_data),
    .seg_valid  (seg0_valid),
    .seg_cmd    (seg0_cmd),
    .seg_credit (seg0_credit),
    .sent       (seg0_sent)
  );

  rre_segmenter #(.BANKS(BANKS), .PORT(1)) u_segmenter1 (
    .clk        (clk),
    .core_reset (core_reset),
    .init_done  (init_done),
    .cfg_credit (cfg_credit1),
    .due_valid  (due1_valid),
    .due_ready  (due1_ready),
    .due_data   (due1_data),
    .due_late   (due1_late),
    .wheel_shift (wheel1_shift),
    .cfg_burst  (cfg_burst),
    .trn_valid  (trn1_valid),
    .trn_qp     (ins1_data[10:0]),
    .trn_time   ({ins1_data[36:11], ins1_data[47:44]}),
    .trn_interval ({ins1_data[61:49], ins1_data[43:38]}),
    .rd_valid   (rd1_valid),
    .rd_ready   (rd1_ready),
    .rd_desc    (rd1_desc),
    .rsp_valid  (rsp1_valid),
    .rsp_body   (rsp1_body),
    .rsp_link   (rsp1_link),
    .wb_valid   (wb1_valid),
    .wb_ready   (wb1_ready),
    .wb_desc    (wb1_desc),
    .wb_body    (wb1_body),
    .sop_valid  (sop1_in_valid),
    .sop_ready  (sop1_in_ready),
    .sop_data   (sop1_in_data),
    .seg_valid  (seg1_valid),
    .seg_cmd    (seg1_cmd),
    .seg_credit (seg1_credit),
    .sent       (seg1_sent)
  );

  rre_xbar #(.BANKS(BANKS)) u_xbar (
    .clk             (clk),
    .core_reset      (core_reset),
    .enq_in_valid    (enq_in_valid),
    .enq_in_ready    (enq_in_ready),
    .enq_in_data     (enq_in_data),
    .enq_out_valid   (bank_enq_valid),
    .enq_out_ready   (bank_enq_ready),
    .enq_out_data    (bank_enq_data),
    .cnq_in_valid    (cnq_in_valid),
    .cnq_in_ready    (cnq_in_ready),
    .cnq_in_data     (cnq_in_data),
    .cnq_out_valid   (bank_cnq_valid),
    .cnq_out_ready   (bank_cnq_ready),
    .cnq_out_data    (bank_cnq_data),
    .lop0_in_valid   (lop0_in_valid),
    .lop0_in_ready   (lop0_in_ready),
    .lop0_in_data    (lop0_in_data),
    .lop0_out_valid  (bank_lop0_valid),
    .lop0_out_ready  (bank_lop0_ready),
    .lop0_out_data   (bank_lop0_data),
    .lop1_in_valid   (lop1_in_valid),
    .lop1_in_ready   (lop1_in_ready),
    .lop1_in_data    (lop1_in_data),
    .lop1_out_valid  (bank_lop1_valid),
    .lop1_out_ready  (bank_lop1_ready),
    .lop1_out_data   (bank_lop1_data),
    .sop0_in_valid   (sop0_in_valid),
    .sop0_in_ready   (sop0_in_ready),
    .sop0_in_data    (sop0_in_data),
    .sop0_out_valid  (bank_sop0_valid),
    .sop0_out_ready  (bank_sop0_ready),
    .sop0_out_data   (bank_sop0_data),
    .sop1_in_valid   (sop1_in_valid),
    .sop1_in_ready   (sop1_in_ready),
    .sop1_in_data    (sop1_in_data),
    .sop1_out_valid  (bank_sop1_valid),
    .sop1_out_ready  (bank_sop1_ready),
    .sop1_out_data   (bank_sop1_data),
    .nxt_in_valid    (nxt_in_valid),
    .nxt_in_ready    (nxt_in_ready),
    .nxt_in_data     (nxt_in_data),
    .nxt_out_valid   (bank_nxt_valid),
    .nxt_out_ready   (bank_nxt_ready),
    .nxt_out_data    (bank_nxt_data),
    .ins_in_valid    (bank_ins_valid),
    .ins_in_ready    (bank_ins_ready),
    .ins_in_port     (bank_ins_port),
    .ins_in_data     (bank_ins_data),
    .ins0_out_valid  (ins0_valid),
    .ins0_out_ready  (ins0_ready),
    .ins0_out_data   (ins0_data),
    .ins1_out_valid  (ins1_valid),
    .ins1_out_ready  (ins1_ready),
    .ins1_out_data   (ins1_data),
    .prsp_in_valid   (bank_prsp_valid),
    .prsp_in_ready   (bank_prsp_ready),
    .prsp_in_port    (bank_prsp_port),
    .prsp_in_data    (bank_prsp_data),
    .prsp0_out_valid (prsp0_valid),
    .prsp0_out_ready (prsp0_ready),
    .prsp0_out_data  (prsp0_data),
    .prsp1_out_valid (prsp1_valid),
    .prsp1_out_ready (prsp1_ready),
    .prsp1_out_data  (prsp1_data),
    .dsc_in_valid    (bank_dsc_valid),
    .dsc_in_ready    (bank_dsc_ready),
    .dsc_in_data     (bank_dsc_data),
    .dsc_out_valid   (dsc_out_valid),
    .dsc_out_ready   (dsc_out_ready),
    .dsc_out_data    (dsc_out_data),
    .rel_in_valid    (bank_rel_valid),
    .rel_in_ready    (bank_rel_ready),
    .rel_in_data     (bank_rel_data),
    .rel_out_valid   (rel_out_valid),
    .rel_out_ready   (rel_out_ready),
    .rel_out_data    (rel_out_data),
    .ind_valid       (ind_valid),
    .ind_qp          (ind_qp),
    .ind_bank_valid  (ind_bank_valid),
    .ind_bank_done   (ind_bank_done),
    .ind_bank_rdata  (ind_bank_rdata),
    .ind_done        (ind_done),
    .ind_rdata       (ind_rdata)
  );

endmodule
