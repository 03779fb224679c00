// The crossbar carries every message between the intake, the banks, the
// calendars and the descriptor store. Each channel ends in a buffer with a
// registered ready beside its receiver, so no path crosses the die in both
// directions within one cycle. A channel into a bank lane has a single entry,
// except ENQ and CNP, which keep two so that bursts to one bank pass at the
// lane's full rate, and LOP, which keeps two because the link lane can take a
// POP in any cycle. Where several banks send to one receiver, each bank has
// its own buffer there and a round-robin arbiter picks among them. Those
// buffers keep two entries at the store, where a single entry cost the
// workload 5% of its throughput, and one for POPRSP, where two gained nothing.
// DSC and REL each reach the store on two channels, the lower half of the
// banks on the first and the upper half on the second. A bank always uses
// the same channel, so its DSCs stay in order.
module rre_xbar #(
  parameter BANKS = 8
) (
  input  wire clk,
  input  wire core_reset,
  input  wire [BANKS-1:0] enq_in_valid,
  output wire [BANKS-1:0] enq_in_ready,
  input  wire [21:0] enq_in_data,
  output wire [BANKS-1:0] enq_out_valid,
  input  wire [BANKS-1:0] enq_out_ready,
  output wire [BANKS*22-1:0] enq_out_data,
  input  wire [BANKS-1:0] cnq_in_valid,
  output wire [BANKS-1:0] cnq_in_ready,
  input  wire [10:0] cnq_in_data,
  output wire [BANKS-1:0] cnq_out_valid,
  input  wire [BANKS-1:0] cnq_out_ready,
  output wire [BANKS*11-1:0] cnq_out_data,
  input  wire [BANKS-1:0] lop0_in_valid,
  output wire [BANKS-1:0] lop0_in_ready,
  input  wire [BANKS*36-1:0] lop0_in_data,
  output wire [BANKS-1:0] lop0_out_valid,
  input  wire [BANKS-1:0] lop0_out_ready,
  output wire [BANKS*36-1:0] lop0_out_data,
  input  wire [BANKS-1:0] lop1_in_valid,
  output wire [BANKS-1:0] lop1_in_ready,
  input  wire [BANKS*36-1:0] lop1_in_data,
  output wire [BANKS-1:0] lop1_out_valid,
  input  wire [BANKS-1:0] lop1_out_ready,
  output wire [BANKS*36-1:0] lop1_out_data,
  input  wire [BANKS-1:0] sop0_in_valid,
  output wire [BANKS-1:0] sop0_in_ready,
  input  wire [36:0] sop0_in_data,
  output wire [BANKS-1:0] sop0_out_valid,
  input  wire [BANKS-1:0] sop0_out_ready,
  output wire [BANKS*37-1:0] sop0_out_data,
  input  wire [BANKS-1:0] sop1_in_valid,
  output wire [BANKS-1:0] sop1_in_ready,
  input  wire [36:0] sop1_in_data,
  output wire [BANKS-1:0] sop1_out_valid,
  input  wire [BANKS-1:0] sop1_out_ready,
  output wire [BANKS*37-1:0] sop1_out_data,
  input  wire [BANKS-1:0] nxt_in_valid,
  output wire [BANKS-1:0] nxt_in_ready,
  input  wire [21:0] nxt_in_data,
  output wire [BANKS-1:0] nxt_out_valid,
  input  wire [BANKS-1:0] nxt_out_ready,
  output wire [BANKS*22-1:0] nxt_out_data,
  input  wire [BANKS-1:0] ins_in_valid,
  output wire [BANKS-1:0] ins_in_ready,
  input  wire [BANKS-1:0] ins_in_port,
  input  wire [BANKS*62-1:0] ins_in_data,
  output wire ins0_out_valid,
  input  wire ins0_out_ready,
  output wire [61:0] ins0_out_data,
  output wire ins1_out_valid,
  input  wire ins1_out_ready,
  output wire [61:0] ins1_out_data,
  input  wire [BANKS-1:0] prsp_in_valid,
  output wire [BANKS-1:0] prsp_in_ready,
  input  wire [BANKS-1:0] prsp_in_port,
  input  wire [BANKS*68-1:0] prsp_in_data,
  output wire prsp0_out_valid,
  input  wire prsp0_out_ready,
  output wire [67:0] prsp0_out_data,
  output wire prsp1_out_valid,
  input  wire prsp1_out_ready,
  output wire [67:0] prsp1_out_data,
  input  wire [BANKS-1:0] dsc_in_valid,
  output wire [BANKS-1:0] dsc_in_ready,
  input  wire [BANKS*33-1:0] dsc_in_data,
  output wire [1:0] dsc_out_valid,
  input  wire [1:0] dsc_out_ready,
  output wire [65:0] dsc_out_data,
  input  wire [BANKS-1:0] rel_in_valid,
  output wire [BANKS-1:0] rel_in_ready,
  input  wire [BANKS*10-1:0] rel_in_data,
  output wire [1:0] rel_out_valid,
  input  wire [1:0] rel_out_ready,
  output wire [19:0] rel_out_data,
  input  wire ind_valid,
  input  wire [10:0] ind_qp,
  output wire [BANKS-1:0] ind_bank_valid,
  input  wire [BANKS-1:0] ind_bank_done,
  input  wire [BANKS*128-1:0] ind_bank_rdata,
  output wire ind_done,
  output wire [127:0] ind_rdata
);

  localparam BANK_BITS = (BANKS == 8) ? 3 : 2;
  localparam HALF      = BANKS / 2;

  // buffers at each bank
  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank
      rre_xbar_buffer #(
        .WIDTH (22)
      ) u_enq (
        .clk        (clk),
        .core_reset (core_reset),
        .in_valid   (enq_in_valid[b]),
        .in_ready   (enq_in_ready[b]),
        .in_data    (enq_in_data),
        .out_valid  (enq_out_valid[b]),
        .out_ready  (enq_out_ready[b]),
        .out_data   (enq_out_data[b*22 +: 22])
      );

      rre_xbar_buffer #(
        .WIDTH (11)
      ) u_cnq (
        .clk        (clk),
        .core_reset (core_reset),
        .in_valid   (cnq_in_valid[b]),
        .in_ready   (cnq_in_ready[b]),
        .in_data    (cnq_in_data),
        .out_valid  (cnq_out_valid[b]),
        .out_ready  (cnq_out_ready[b]),
        .out_data   (cnq_out_data[b*11 +: 11])
      );

      rre_xbar_buffer #(
        .WIDTH (36),
        .DEPTH (2)
      ) u_lop0 (
        .clk        (clk),
        .core_reset (core_reset),
        .in_valid   (lop0_in_valid[b]),
        .in_ready   (lop0_in_ready[b]),
        .in_data    (lop0_in_data[b*36 +: 36]),
        .out_valid  (lop0_out_valid[b]),
        .out_ready  (lop0_out_ready[b]),
        .out_data   (lop0_out_data[b*36 +: 36])
      );

      rre_xbar_buffer #(
        .WIDTH (36),
        .DEPTH (2)
      ) u_lop1 (
        .clk        (clk),
        .core_reset (core_reset),
        .in_valid   (lop1_in_valid[b]),
        .in_ready   (lop1_in_ready[b]),
        .in_data    (lop1_in_data[b*36 +: 36]),
        .out_valid  (lop1_out_valid[b]),
        .out_ready  (lop1_out_ready[b]),
        .out_data   (lop1_out_data[b*36 +: 36])
      );

      rre_xbar_buffer #(
        .WIDTH (37),
        .DEPTH (2)
      ) u_sop0 (
        .clk        (clk),
        .core_reset (core_reset),
        .in_valid   (sop0_in_valid[b]),
        .in_ready   (sop0_in_ready[b]),
        .in_data    (sop0_in_data),
        .out_valid  (sop0_out_valid[b]),
        .out_ready  (sop0_out_ready[b]),
        .out_data   (sop0_out_data[b*37 +: 37])
      );

      rre_xbar_buffer #(
        .WIDTH (37),
        .DEPTH (2)
      ) u_sop1 (
        .clk        (clk),
        .core_reset (core_reset),
        .in_valid   (sop1_in_valid[b]),
        .in_ready   (sop1_in_ready[b]),
        .in_data    (sop1_in_data),
        .out_valid  (sop1_out_valid[b]),
        .out_ready  (sop1_out_ready[b]),
        .out_data   (sop1_out_data[b*37 +: 37])
      );

      rre_xbar_buffer #(
        .WIDTH (22),
        .DEPTH (1)
      ) u_nxt (
        .clk        (clk),
        .core_reset (core_reset),
        .in_valid   (nxt_in_valid[b]),
        .in_ready   (nxt_in_ready[b]),
        .in_data    (nxt_in_data),
        .out_valid  (nxt_out_valid[b]),
        .out_ready  (nxt_out_ready[b]),
        .out_data   (nxt_out_data[b*22 +: 22])
      );
    end
  endgenerate

  // inserts to the calendar the port names
  wire [BANKS-1:0] ins0_ready;
  wire [BANKS-1:0] ins1_ready;

  rre_xbar_merge #(
    .COUNT (BANKS),
    .WIDTH (62)
  ) u_ins0 (
    .clk        (clk),
    .core_reset (core_reset),
    .in_valid   (ins_in_valid & ~ins_in_port),
    .in_ready   (ins0_ready),
    .in_data    (ins_in_data),
    .out_valid  (ins0_out_valid),
    .out_ready  (ins0_out_ready),
    .out_data   (ins0_out_data)
  );

  rre_xbar_merge #(
    .COUNT (BANKS),
    .WIDTH (62)
  ) u_ins1 (
    .clk        (clk),
    .core_reset (core_reset),
    .in_valid   (ins_in_valid & ins_in_port),
    .in_ready   (ins1_ready),
    .in_data    (ins_in_data),
    .out_valid  (ins1_out_valid),
    .out_ready  (ins1_out_ready),
    .out_data   (ins1_out_data)
  );

  assign ins_in_ready = (ins_in_port & ins1_ready) | (~ins_in_port & ins0_ready);

  // pop responses to the calendar that popped
  wire [BANKS-1:0] prsp0_ready;
  wire [BANKS-1:0] prsp1_ready;

  rre_xbar_merge #(
    .COUNT (BANKS),
    .WIDTH (68),
    .DEPTH (1)
  ) u_prsp0 (
    .clk        (clk),
    .core_reset (core_reset),
    .in_valid   (prsp_in_valid & ~prsp_in_port),
    .in_ready   (prsp0_ready),
    .in_data    (prsp_in_data),
    .out_valid  (prsp0_out_valid),
    .out_ready  (prsp0_out_ready),
    .out_data   (prsp0_out_data)
  );

  rre_xbar_merge #(
    .COUNT (BANKS),
    .WIDTH (68),
    .DEPTH (1)
  ) u_prsp1 (
    .clk        (clk),
    .core_reset (core_reset),
    .in_valid   (prsp_in_valid & prsp_in_port),
    .in_ready   (prsp1_ready),
    .in_data    (prsp_in_data),
    .out_valid  (prsp1_out_valid),
    .out_ready  (prsp1_out_ready),
    .out_data   (prsp1_out_data)
  );

  assign prsp_in_ready = (prsp_in_port & prsp1_ready) | (~prsp_in_port & prsp0_ready);

  // descriptor requests and finished descriptors, by half of the banks
  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_half
      rre_xbar_merge #(
        .COUNT (HALF),
        .WIDTH (33)
      ) u_dsc (
        .clk        (clk),
        .core_reset (core_reset),
        .in_valid   (dsc_in_valid[h*HALF +: HALF]),
        .in_ready   (dsc_in_ready[h*HALF +: HALF]),
        .in_data    (dsc_in_data[h*HALF*33 +: HALF*33]),
        .out_valid  (dsc_out_valid[h]),
        .out_ready  (dsc_out_ready[h]),
        .out_data   (dsc_out_data[h*33 +: 33])
      );

      rre_xbar_merge #(
        .COUNT (HALF),
        .WIDTH (10)
      ) u_rel (
        .clk        (clk),
        .core_reset (core_reset),
        .in_valid   (rel_in_valid[h*HALF +: HALF]),
        .in_ready   (rel_in_ready[h*HALF +: HALF]),
        .in_data    (rel_in_data[h*HALF*10 +: HALF*10]),
        .out_valid  (rel_out_valid[h]),
        .out_ready  (rel_out_ready[h]),
        .out_data   (rel_out_data[h*10 +: 10])
      );
    end
  endgenerate

  // indirect access
  wire [BANKS-1:0] ind_select = {{(BANKS-1){1'b0}}, 1'b1} << ind_qp[BANK_BITS-1:0];
  reg  [BANKS-1:0] ind_bank_valid_q;
  reg              ind_done_q;
  reg  [127:0]     ind_rdata_q;
  reg  [127:0]     ind_returned;
  integer i;

  // read data of the bank that answered
  always @(*) begin
    ind_returned = 128'd0;
    for (i = 0; i < BANKS; i = i + 1) begin
      ind_returned = ind_returned | (ind_bank_rdata[i*128 +: 128] & {128{ind_bank_done[i]}});
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      ind_bank_valid_q <= {BANKS{1'b0}};
      ind_done_q <= 1'b0;
    end else begin
      ind_bank_valid_q <= ind_select & {BANKS{ind_valid}};
      ind_done_q <= |ind_bank_done;
    end
  end

  always @(posedge clk) begin
    ind_rdata_q <= ind_returned;
  end

  assign ind_bank_valid = ind_bank_valid_q;
  assign ind_done = ind_done_q;
  assign ind_rdata = ind_rdata_q;

endmodule
