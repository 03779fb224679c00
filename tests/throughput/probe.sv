// Throughput probes, bound to the top, the crossbar, the segmenters and the SRAM wrappers
`timescale 1ns / 1ps

// Window and port handshakes
module rre_probe_top (
  input wire clk,
  input wire req_valid,
  input wire req_ready,
  input wire cnp_valid,
  input wire cnp_ready,
  input wire seg0_valid,
  input wire seg1_valid,
  input wire seg0_credit,
  input wire seg1_credit
);

  import rre_probe_pkg::*;

  bit     started = 1'b0;
  bit     printed = 1'b0;
  int     left = 0;
  longint cycles = 0;
  longint requests = 0;
  longint requests_refused = 0;
  longint cnps = 0;
  longint cnps_refused = 0;
  longint commands0 = 0;
  longint commands1 = 0;
  longint credits0 = 0;
  longint credits1 = 0;

  // The outputs are flip-flops, so at the falling edge they already hold what
  // the bench samples at the next rising edge, the first of the window.
  always @(negedge clk) begin
    if (in_window) begin
      left -= 1;
      window_cycles += 1;
      if (left == 0) begin
        in_window = 1'b0;
        window_closed = 1'b1;
      end
    end
    if (!started && (window_auto ? (seg0_valid === 1'b1 || seg1_valid === 1'b1) : window_request)) begin
      started = 1'b1;
      in_window = 1'b1;
      left = window_length;
    end
  end

  always @(posedge clk) begin
    if (in_window) begin
      cycles += 1;
      if (req_valid === 1'b1 && req_ready === 1'b1) requests += 1;
      if (req_valid === 1'b1 && req_ready !== 1'b1) requests_refused += 1;
      if (cnp_valid === 1'b1 && cnp_ready === 1'b1) cnps += 1;
      if (cnp_valid === 1'b1 && cnp_ready !== 1'b1) cnps_refused += 1;
      if (seg0_valid === 1'b1) commands0 += 1;
      if (seg1_valid === 1'b1) commands1 += 1;
      if (seg0_credit === 1'b1) credits0 += 1;
      if (seg1_credit === 1'b1) credits1 += 1;
    end
    if (window_closed && !printed) begin
      printed = 1'b1;
      $display("PROBE %m cycles=%0d commands=%0d commands0=%0d commands1=%0d requests=%0d requests_refused=%0d cnps=%0d cnps_refused=%0d credits0=%0d credits1=%0d",
               cycles, commands0 + commands1, commands0, commands1, requests, requests_refused,
               cnps, cnps_refused, credits0, credits1);
    end
  end

endmodule

// Reads and writes of one macro
module rre_probe_sram #(
  parameter WIDTH = 128
) (
  input wire clk,
  input wire ce,
  input wire we
);

  import rre_probe_pkg::*;

  bit     printed = 1'b0;
  longint reads = 0;
  longint writes = 0;

  always @(posedge clk) begin
    if (in_window && ce === 1'b1) begin
      if (we === 1'b1) begin
        writes += 1;
      end else begin
        reads += 1;
      end
    end
    if (window_closed && !printed) begin
      printed = 1'b1;
      if (WIDTH == 32) begin
        wheel_reads += reads;
        wheel_writes += writes;
      end
      $display("PROBE %m width=%0d reads=%0d writes=%0d", WIDTH, reads, writes);
    end
  end

endmodule

// Handshakes and waits of every crossbar channel. A channel has one lane for
// each bank at its bank end and one or two lanes at a shared receiver.
module rre_probe_xbar #(
  parameter BANKS = 8
) (
  input wire             clk,
  input wire [BANKS-1:0] enq_in_valid,
  input wire [BANKS-1:0] enq_in_ready,
  input wire [BANKS-1:0] enq_out_valid,
  input wire [BANKS-1:0] enq_out_ready,
  input wire [BANKS-1:0] cnq_in_valid,
  input wire [BANKS-1:0] cnq_in_ready,
  input wire [BANKS-1:0] cnq_out_valid,
  input wire [BANKS-1:0] cnq_out_ready,
  input wire [BANKS-1:0] lop0_in_valid,
  input wire [BANKS-1:0] lop0_in_ready,
  input wire [BANKS-1:0] lop0_out_valid,
  input wire [BANKS-1:0] lop0_out_ready,
  input wire [BANKS-1:0] lop1_in_valid,
  input wire [BANKS-1:0] lop1_in_ready,
  input wire [BANKS-1:0] lop1_out_valid,
  input wire [BANKS-1:0] lop1_out_ready,
  input wire [BANKS-1:0] sop0_in_valid,
  input wire [BANKS-1:0] sop0_in_ready,
  input wire [BANKS-1:0] sop0_out_valid,
  input wire [BANKS-1:0] sop0_out_ready,
  input wire [BANKS-1:0] sop1_in_valid,
  input wire [BANKS-1:0] sop1_in_ready,
  input wire [BANKS-1:0] sop1_out_valid,
  input wire [BANKS-1:0] sop1_out_ready,
  input wire [BANKS-1:0] nxt_in_valid,
  input wire [BANKS-1:0] nxt_in_ready,
  input wire [BANKS-1:0] nxt_out_valid,
  input wire [BANKS-1:0] nxt_out_ready,
  input wire [BANKS-1:0] ins_in_valid,
  input wire [BANKS-1:0] ins_in_ready,
  input wire             ins0_out_valid,
  input wire             ins0_out_ready,
  input wire             ins1_out_valid,
  input wire             ins1_out_ready,
  input wire [BANKS-1:0] prsp_in_valid,
  input wire [BANKS-1:0] prsp_in_ready,
  input wire             prsp0_out_valid,
  input wire             prsp0_out_ready,
  input wire             prsp1_out_valid,
  input wire             prsp1_out_ready,
  input wire [BANKS-1:0] dsc_in_valid,
  input wire [BANKS-1:0] dsc_in_ready,
  input wire [1:0]       dsc_out_valid,
  input wire [1:0]       dsc_out_ready,
  input wire [BANKS-1:0] rel_in_valid,
  input wire [BANKS-1:0] rel_in_ready,
  input wire [1:0]       rel_out_valid,
  input wire [1:0]       rel_out_ready
);

  import rre_probe_pkg::*;

  localparam CHANNELS = 11;

  string names [CHANNELS] = '{"enq", "cnq", "lop0", "lop1", "sop0", "sop1", "nxt", "ins", "prsp", "dsc", "rel"};

  // lanes of each channel, unused lanes held low; DSC and REL reach the
  // store on one channel or two
  wire [BANKS-1:0] in_valid [CHANNELS];
  wire [BANKS-1:0] in_ready [CHANNELS];
  wire [BANKS-1:0] out_valid [CHANNELS];
  wire [BANKS-1:0] out_ready [CHANNELS];
  wire [BANKS-1:0] none = {BANKS{1'b0}};

  assign in_valid[0] = enq_in_valid;
  assign in_ready[0] = enq_in_ready;
  assign out_valid[0] = enq_out_valid;
  assign out_ready[0] = enq_out_ready;
  assign in_valid[1] = cnq_in_valid;
  assign in_ready[1] = cnq_in_ready;
  assign out_valid[1] = cnq_out_valid;
  assign out_ready[1] = cnq_out_ready;
  assign in_valid[2] = lop0_in_valid;
  assign in_ready[2] = lop0_in_ready;
  assign out_valid[2] = lop0_out_valid;
  assign out_ready[2] = lop0_out_ready;
  assign in_valid[3] = lop1_in_valid;
  assign in_ready[3] = lop1_in_ready;
  assign out_valid[3] = lop1_out_valid;
  assign out_ready[3] = lop1_out_ready;
  assign in_valid[4] = sop0_in_valid;
  assign in_ready[4] = sop0_in_ready;
  assign out_valid[4] = sop0_out_valid;
  assign out_ready[4] = sop0_out_ready;
  assign in_valid[5] = sop1_in_valid;
  assign in_ready[5] = sop1_in_ready;
  assign out_valid[5] = sop1_out_valid;
  assign out_ready[5] = sop1_out_ready;
  assign in_valid[6] = nxt_in_valid;
  assign in_ready[6] = nxt_in_ready;
  assign out_valid[6] = nxt_out_valid;
  assign out_ready[6] = nxt_out_ready;
  assign in_valid[7] = ins_in_valid;
  assign in_ready[7] = ins_in_ready;
  assign out_valid[7] = none | {ins1_out_valid, ins0_out_valid};
  assign out_ready[7] = none | {ins1_out_ready, ins0_out_ready};
  assign in_valid[8] = prsp_in_valid;
  assign in_ready[8] = prsp_in_ready;
  assign out_valid[8] = none | {prsp1_out_valid, prsp0_out_valid};
  assign out_ready[8] = none | {prsp1_out_ready, prsp0_out_ready};
  assign in_valid[9] = dsc_in_valid;
  assign in_ready[9] = dsc_in_ready;
  assign out_valid[9] = none | dsc_out_valid;
  assign out_ready[9] = none | dsc_out_ready;
  assign in_valid[10] = rel_in_valid;
  assign in_ready[10] = rel_in_ready;
  assign out_valid[10] = none | rel_out_valid;
  assign out_ready[10] = none | rel_out_ready;

  // counts
  bit     printed = 1'b0;
  string  line;
  longint top_moves;
  longint top_busy;
  longint in_moves [CHANNELS];
  longint in_waits [CHANNELS];
  longint out_moves [CHANNELS];
  longint out_waits [CHANNELS];
  longint lane_moves [CHANNELS][BANKS];
  longint lane_busy [CHANNELS][BANKS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      in_moves[c] = 0;
      in_waits[c] = 0;
      out_moves[c] = 0;
      out_waits[c] = 0;
      for (int l = 0; l < BANKS; l++) begin
        lane_moves[c][l] = 0;
        lane_busy[c][l] = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (in_window) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int l = 0; l < BANKS; l++) begin
          if (in_valid[c][l] === 1'b1 && in_ready[c][l] === 1'b1) in_moves[c] += 1;
          if (in_valid[c][l] === 1'b1 && in_ready[c][l] !== 1'b1) in_waits[c] += 1;
          if (out_valid[c][l] === 1'b1 && out_ready[c][l] === 1'b1) begin
            out_moves[c] += 1;
            lane_moves[c][l] += 1;
          end
          if (out_valid[c][l] === 1'b1 && out_ready[c][l] !== 1'b1) out_waits[c] += 1;
          if (out_valid[c][l] === 1'b1) lane_busy[c][l] += 1;
        end
      end
    end
    if (window_closed && !printed) begin
      printed = 1'b1;
      line = "";
      for (int c = 0; c < CHANNELS; c++) begin
        top_moves = 0;
        top_busy = 0;
        for (int l = 0; l < BANKS; l++) begin
          if (lane_moves[c][l] > top_moves) top_moves = lane_moves[c][l];
          if (lane_busy[c][l] > top_busy) top_busy = lane_busy[c][l];
        end
        line = {line, $sformatf(" %s_in=%0d %s_in_wait=%0d %s_out=%0d %s_out_wait=%0d %s_lane_out=%0d %s_lane_busy=%0d",
                                names[c], in_moves[c], names[c], in_waits[c], names[c], out_moves[c],
                                names[c], out_waits[c], names[c], top_moves, names[c], top_busy)};
      end
      $display("PROBE %m%s", line);
    end
  end

endmodule

// DUEs, descriptor reads, SOPs and commands of one segmenter
module rre_probe_segmenter #(
  parameter BANKS = 8
) (
  input wire             clk,
  input wire             due_valid,
  input wire             due_ready,
  input wire             rd_valid,
  input wire             rd_ready,
  input wire             rsp_valid,
  input wire             wb_valid,
  input wire             wb_ready,
  input wire [BANKS-1:0] sop_valid,
  input wire [BANKS-1:0] sop_ready,
  input wire             seg_valid
);

  import rre_probe_pkg::*;

  bit     printed = 1'b0;
  int     unanswered = 0;
  longint dues = 0;
  longint dues_refused = 0;
  longint reads = 0;
  longint reads_busy = 0;
  longint reads_held = 0;
  longint reads_open = 0;
  longint answers = 0;
  longint write_backs = 0;
  longint write_backs_held = 0;
  longint sops = 0;
  longint sops_busy = 0;
  longint sops_waiting = 0;
  longint commands = 0;

  // Reads are counted from the store's acceptance to its answer in and out
  // of the window alike, so a read open at the window's start is not lost.
  always @(posedge clk) begin
    if (in_window) begin
      if (due_valid === 1'b1 && due_ready === 1'b1) dues += 1;
      if (due_valid === 1'b1 && due_ready !== 1'b1) dues_refused += 1;
      if (rd_valid === 1'b1 && rd_ready === 1'b1) reads += 1;
      if (rd_valid === 1'b1) reads_busy += 1;
      if (rd_valid === 1'b1 && rd_ready !== 1'b1) reads_held += 1;
      if (rd_valid === 1'b1 || unanswered > 0) reads_open += 1;
      if (rsp_valid === 1'b1) answers += 1;
      if (wb_valid === 1'b1 && wb_ready === 1'b1) write_backs += 1;
      if (wb_valid === 1'b1 && wb_ready !== 1'b1) write_backs_held += 1;
      if ((|(sop_valid & sop_ready)) === 1'b1) sops += 1;
      if ((|sop_valid) === 1'b1) sops_busy += 1;
      if ((|sop_valid) === 1'b1 && (|(sop_valid & sop_ready)) !== 1'b1) sops_waiting += 1;
      if (seg_valid === 1'b1) commands += 1;
    end
    if (rd_valid === 1'b1 && rd_ready === 1'b1) unanswered += 1;
    if (rsp_valid === 1'b1 && unanswered > 0) unanswered -= 1;
    if (window_closed && !printed) begin
      printed = 1'b1;
      $display("PROBE %m commands=%0d dues=%0d dues_refused=%0d reads=%0d reads_busy=%0d reads_held=%0d reads_open=%0d answers=%0d write_backs=%0d write_backs_held=%0d sops=%0d sops_busy=%0d sops_waiting=%0d",
               commands, dues, dues_refused, reads, reads_busy, reads_held, reads_open, answers,
               write_backs, write_backs_held, sops, sops_busy, sops_waiting);
    end
  end

endmodule

bind rre rre_probe_top u_probe (
  .clk         (clk),
  .req_valid   (req_valid),
  .req_ready   (req_ready),
  .cnp_valid   (cnp_valid),
  .cnp_ready   (cnp_ready),
  .seg0_valid  (seg0_valid),
  .seg1_valid  (seg1_valid),
  .seg0_credit (seg0_credit),
  .seg1_credit (seg1_credit)
);

bind rre_sram_256x128 rre_probe_sram #(.WIDTH(128)) u_probe (.clk(clk), .ce(ce), .we(we));
bind rre_sram_256x34 rre_probe_sram #(.WIDTH(34)) u_probe (.clk(clk), .ce(ce), .we(we));
bind rre_sram_256x32 rre_probe_sram #(.WIDTH(32)) u_probe (.clk(clk), .ce(ce), .we(we));

bind rre_xbar rre_probe_xbar #(.BANKS(BANKS)) u_probe (
  .clk             (clk),
  .enq_in_valid    (enq_in_valid),
  .enq_in_ready    (enq_in_ready),
  .enq_out_valid   (enq_out_valid),
  .enq_out_ready   (enq_out_ready),
  .cnq_in_valid    (cnq_in_valid),
  .cnq_in_ready    (cnq_in_ready),
  .cnq_out_valid   (cnq_out_valid),
  .cnq_out_ready   (cnq_out_ready),
  .lop0_in_valid   (lop0_in_valid),
  .lop0_in_ready   (lop0_in_ready),
  .lop0_out_valid  (lop0_out_valid),
  .lop0_out_ready  (lop0_out_ready),
  .lop1_in_valid   (lop1_in_valid),
  .lop1_in_ready   (lop1_in_ready),
  .lop1_out_valid  (lop1_out_valid),
  .lop1_out_ready  (lop1_out_ready),
  .sop0_in_valid   (sop0_in_valid),
  .sop0_in_ready   (sop0_in_ready),
  .sop0_out_valid  (sop0_out_valid),
  .sop0_out_ready  (sop0_out_ready),
  .sop1_in_valid   (sop1_in_valid),
  .sop1_in_ready   (sop1_in_ready),
  .sop1_out_valid  (sop1_out_valid),
  .sop1_out_ready  (sop1_out_ready),
  .nxt_in_valid    (nxt_in_valid),
  .nxt_in_ready    (nxt_in_ready),
  .nxt_out_valid   (nxt_out_valid),
  .nxt_out_ready   (nxt_out_ready),
  .ins_in_valid    (ins_in_valid),
  .ins_in_ready    (ins_in_ready),
  .ins0_out_valid  (ins0_out_valid),
  .ins0_out_ready  (ins0_out_ready),
  .ins1_out_valid  (ins1_out_valid),
  .ins1_out_ready  (ins1_out_ready),
  .prsp_in_valid   (prsp_in_valid),
  .prsp_in_ready   (prsp_in_ready),
  .prsp0_out_valid (prsp0_out_valid),
  .prsp0_out_ready (prsp0_out_ready),
  .prsp1_out_valid (prsp1_out_valid),
  .prsp1_out_ready (prsp1_out_ready),
  .dsc_in_valid    (dsc_in_valid),
  .dsc_in_ready    (dsc_in_ready),
  .dsc_out_valid   (dsc_out_valid),
  .dsc_out_ready   (dsc_out_ready),
  .rel_in_valid    (rel_in_valid),
  .rel_in_ready    (rel_in_ready),
  .rel_out_valid   (rel_out_valid),
  .rel_out_ready   (rel_out_ready)
);

bind rre_segmenter rre_probe_segmenter #(.BANKS(BANKS)) u_probe (
  .clk       (clk),
  .due_valid (due_valid),
  .due_ready (due_ready),
  .rd_valid  (rd_valid),
  .rd_ready  (rd_ready),
  .rsp_valid (rsp_valid),
  .wb_valid  (wb_valid),
  .wb_ready  (wb_ready),
  .sop_valid (sop_valid),
  .sop_ready (sop_ready),
  .seg_valid (seg_valid)
);
