// Segmenter of one link. DUEs wait in a short queue, and a read pointer sends
// the head descriptor read of each one to the store as soon as the store has
// taken the read before it. The answers come back in order and are cut at the
// path MTU, one segment command a cycle, which leaves as soon as the link's
// outstanding count is below its limit. With the command go the advanced body
// back to the store (unless the segment was the last) and a SEND to the QP's
// bank, or a CLOSE when the segment ends the only request the QP had queued.
// SEND, CLOSE and RECHECK wait in a queue of their own, so a busy bank holds
// up no later command. A recheck DUE only sends RECHECK.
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
  input  wire [22:0]      due_data,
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

  // Four entries keep one DUE a cycle going with a store that answers two
  // cycles after it takes the read.
  localparam DEPTH    = 4;
  localparam PTR_BITS = 2;

  // SOP queue: the output register and three entries behind it
  localparam SOP_SPARE = 3;

  // DUE fields
  wire [10:0] due_qp      = due_data[10:0];
  wire [9:0]  due_head    = due_data[20:11];
  wire        due_recheck = due_data[21];
  wire        due_single  = due_data[22];

  // DUE queue, in order of acceptance
  reg [22:0]         entry_queue [0:DEPTH-1];
  reg [PTR_BITS-1:0] entry_wr_ptr;
  reg [PTR_BITS-1:0] entry_rd_ptr;
  reg [PTR_BITS:0]   entry_count;

  // entries whose descriptor read has not been offered yet
  reg [DEPTH-1:0] read_wait;

  // descriptor read
  reg       rd_valid_q;
  reg [9:0] rd_desc_q;

  // Answers have no ready, so every one lands here unless it is cut at once.
  reg [134:0]      answer_queue [0:DEPTH-1];
  reg [PTR_BITS:0] answer_wr_ptr;
  reg [PTR_BITS:0] answer_rd_ptr;

  // credits
  reg       credit_return;
  reg [7:0] credit_count;
  reg [7:0] credit_limit;

  // SOP queue
  reg [36:0] sop_queue [0:SOP_SPARE-1];
  reg [1:0]  sop_wr_ptr;
  reg [1:0]  sop_rd_ptr;
  reg [1:0]  sop_count;

  // outputs
  reg             seg_valid_q;
  reg [113:0]     seg_cmd_q;
  reg             sent_q;
  reg [BANKS-1:0] sop_valid_q;
  reg [36:0]      sop_data_q;
  reg             wb_valid_q;
  reg [9:0]       wb_desc_q;
  reg [122:0]     wb_body_q;

  // admission
  assign due_ready = init_done & (entry_count != DEPTH);

  wire due_take = due_valid & due_ready;
  wire due_read = due_take & ~due_recheck;
  wire rd_free  = ~rd_valid_q | rd_ready;

  // oldest entry whose read waits
  reg [PTR_BITS-1:0] read_pick;
  integer k;

  always @(*) begin
    read_pick = entry_rd_ptr;
    for (k = DEPTH - 1; k >= 0; k = k - 1) begin
      if (read_wait[entry_rd_ptr + k[PTR_BITS-1:0]]) begin
        read_pick = entry_rd_ptr + k[PTR_BITS-1:0];
      end
    end
  end

  wire read_queued = |read_wait;
  wire read_direct = rd_free & ~read_queued & due_read;

  // head of the queue
  wire [22:0] head_entry   = entry_queue[entry_rd_ptr];
  wire [10:0] head_qp      = head_entry[10:0];
  wire [9:0]  head_desc    = head_entry[20:11];
  wire        head_recheck = head_entry[21];
  wire        head_single  = head_entry[22];
  wire        head_valid   = (entry_count != 0);

  // An answer that comes while none is queued belongs to the oldest read.
  wire         answer_empty = (answer_wr_ptr == answer_rd_ptr);
  wire [134:0] answer_word  = answer_empty ? {rsp_link, rsp_body[123:0]} : answer_queue[answer_rd_ptr[PTR_BITS-1:0]];
  wire         answer_ready = ~answer_empty | rsp_valid;

  // body and link fields
  wire [63:0] cut_va      = answer_word[63:0];
  wire [31:0] cut_remain  = answer_word[95:64];
  wire [23:0] cut_psn     = answer_word[119:96];
  wire [2:0]  cut_pmtu    = answer_word[122:120];
  wire        cut_started = answer_word[123];
  wire [10:0] cut_link    = answer_word[134:124];

  // segment cut
  wire [12:0] mtu_bytes = 13'd128 << cut_pmtu;
  wire        cut_last  = (cut_remain <= {19'd0, mtu_bytes});
  wire [12:0] cut_len   = cut_last ? cut_remain[12:0] : mtu_bytes;
  wire [1:0]  cut_type  = {cut_last, cut_last ^ cut_started};

  // advanced body
  wire [63:0] next_va     = cut_va + {51'd0, mtu_bytes};
  wire [31:0] next_remain = cut_remain - {19'd0, mtu_bytes};
  wire [23:0] next_psn    = cut_psn + 24'd1;

  // issue
  wire sop_room  = ~((|sop_valid_q) & (sop_count == SOP_SPARE));
  wire wb_free   = ~wb_valid_q | wb_ready;
  wire credit_ok = (credit_count < credit_limit);

  wire send    = head_valid & ~head_recheck & answer_ready & credit_ok & sop_room & (cut_last | wb_free);
  wire recheck = head_valid & head_recheck & sop_room;
  wire advance = send | recheck;

  wire answer_push = rsp_valid & ~(send & answer_empty);
  wire answer_pop  = send & ~answer_empty;

  // DUE queue
  always @(posedge clk) begin
    if (due_take) begin
      entry_queue[entry_wr_ptr] <= {due_single, due_recheck, due_head, due_qp};
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      entry_wr_ptr <= {PTR_BITS{1'b0}};
      entry_rd_ptr <= {PTR_BITS{1'b0}};
      entry_count  <= {(PTR_BITS+1){1'b0}};
    end else begin
      if (due_take) begin
        entry_wr_ptr <= entry_wr_ptr + 1'b1;
      end
      if (advance) begin
        entry_rd_ptr <= entry_rd_ptr + 1'b1;
      end
      if (due_take & ~advance) begin
        entry_count <= entry_count + 1'b1;
      end else if (~due_take & advance) begin
        entry_count <= entry_count - 1'b1;
      end
    end
  end

  // The read register takes the oldest waiting entry, or a new DUE straight
  // away when none waits, so a DUE that finds the queue empty loses no cycle.
  always @(posedge clk) begin
    if (core_reset) begin
      read_wait  <= {DEPTH{1'b0}};
      rd_valid_q <= 1'b0;
    end else begin
      read_wait <= (read_wait & ~({{(DEPTH-1){1'b0}}, rd_free & read_queued} << read_pick))
                 | ({{(DEPTH-1){1'b0}}, due_read & ~read_direct} << entry_wr_ptr);
      if (rd_free) begin
        rd_valid_q <= read_queued | due_read;
      end
    end
  end

  always @(posedge clk) begin
    if (rd_free & read_queued) begin
      rd_desc_q <= entry_queue[read_pick][20:11];
    end else if (read_direct) begin
      rd_desc_q <= due_head;
    end
  end

  // answer queue
  always @(posedge clk) begin
    if (answer_push) begin
      answer_queue[answer_wr_ptr[PTR_BITS-1:0]] <= {rsp_link, rsp_body[123:0]};
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      answer_wr_ptr <= {(PTR_BITS+1){1'b0}};
      answer_rd_ptr <= {(PTR_BITS+1){1'b0}};
    end else begin
      if (answer_push) begin
        answer_wr_ptr <= answer_wr_ptr + 1'b1;
      end
      if (answer_pop) begin
        answer_rd_ptr <= answer_rd_ptr + 1'b1;
      end
    end
  end

  // Returns land in a flop before they count, because the east inputs
  // arrive late in the cycle. A return in reset or init finds the count at
  // 0 and takes nothing off.
  always @(posedge clk) begin
    if (core_reset) begin
      credit_return <= 1'b0;
      credit_count  <= 8'd0;
    end else begin
      credit_return <= seg_credit;
      if (send & ~credit_return) begin
        credit_count <= credit_count + 8'd1;
      end else if (~send & credit_return & (credit_count != 8'd0)) begin
        credit_count <= credit_count - 8'd1;
      end
    end
  end

  // local copy of the limit
  always @(posedge clk) begin
    credit_limit <= cfg_credit;
  end

  // segment command
  always @(posedge clk) begin
    if (core_reset) begin
      seg_valid_q <= 1'b0;
      sent_q      <= 1'b0;
    end else begin
      seg_valid_q <= send;
      sent_q      <= send;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      seg_cmd_q <= {cut_len, cut_va, cut_psn, cut_type, head_qp};
    end
  end

  // SEND, CLOSE or RECHECK to the bank
  wire [36:0] sop_new = recheck ? {11'd0, 1'b0, 13'd0, 1'b1, head_qp} :
                                  {cut_link, cut_last, cut_len, head_single & cut_last, head_qp};

  // The output register takes the oldest queued SOP, or a new one straight
  // away when none is queued.
  wire        sop_leave  = |(sop_valid_q & sop_ready);
  wire        sop_open   = ~(|sop_valid_q) | sop_leave;
  wire        sop_queued = (sop_count != 2'd0);
  wire        sop_push   = advance & ~(sop_open & ~sop_queued);
  wire        sop_pop    = sop_open & sop_queued;
  wire [36:0] sop_oldest = (sop_rd_ptr == 2'd2) ? sop_queue[2] : ((sop_rd_ptr == 2'd1) ? sop_queue[1] : sop_queue[0]);
  wire [36:0] sop_next   = sop_queued ? sop_oldest : sop_new;
  wire [2:0]  sop_bank   = (BANKS == 8) ? sop_next[2:0] : {1'b0, sop_next[1:0]};

  always @(posedge clk) begin
    if (sop_push) begin
      sop_queue[sop_wr_ptr] <= sop_new;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      sop_wr_ptr  <= 2'd0;
      sop_rd_ptr  <= 2'd0;
      sop_count   <= 2'd0;
      sop_valid_q <= {BANKS{1'b0}};
    end else begin
      if (sop_push) begin
        sop_wr_ptr <= (sop_wr_ptr == SOP_SPARE - 1) ? 2'd0 : sop_wr_ptr + 2'd1;
      end
      if (sop_pop) begin
        sop_rd_ptr <= (sop_rd_ptr == SOP_SPARE - 1) ? 2'd0 : sop_rd_ptr + 2'd1;
      end
      if (sop_push & ~sop_pop) begin
        sop_count <= sop_count + 2'd1;
      end else if (~sop_push & sop_pop) begin
        sop_count <= sop_count - 2'd1;
      end
      if (sop_open) begin
        sop_valid_q <= (sop_queued | advance) ? ({{(BANKS-1){1'b0}}, 1'b1} << sop_bank) : {BANKS{1'b0}};
      end
    end
  end

  always @(posedge clk) begin
    if (sop_open) begin
      sop_data_q <= sop_next;
    end
  end

  // write-back of the advanced body
  always @(posedge clk) begin
    if (core_reset) begin
      wb_valid_q <= 1'b0;
    end else if (wb_free) begin
      wb_valid_q <= send & ~cut_last;
    end
  end

  always @(posedge clk) begin
    if (send & ~cut_last) begin
      wb_desc_q <= head_desc;
      wb_body_q <= {cut_pmtu, next_psn, next_remain, next_va};
    end
  end

  assign rd_valid  = rd_valid_q;
  assign rd_desc   = rd_desc_q;
  assign wb_valid  = wb_valid_q;
  assign wb_desc   = wb_desc_q;
  assign wb_body   = {4'd0, 1'b1, wb_body_q};
  assign sop_valid = sop_valid_q;
  assign sop_data  = sop_data_q;
  assign seg_valid = seg_valid_q;
  assign seg_cmd   = {14'd0, seg_cmd_q};
  assign sent      = sent_q;

endmodule
