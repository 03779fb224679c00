// Segmenter of one link. DUEs wait in a short queue, and a read pointer sends
// the head descriptor read of each one to the store as soon as the store has
// taken the read before it. The answers come back in order and are cut at the
// path MTU, one segment command a cycle, which leaves as soon as the link's
// outstanding count is below its limit. With the command go the advanced body
// back to the store (unless the segment was the last) and a SEND to the QP's
// bank, or a CLOSE when the segment ends the only request the QP had queued.
// SEND, CLOSE and RECHECK wait in a queue of their own, so a busy bank holds
// up no later command. A recheck DUE only sends RECHECK. A fast QP's request
// is kept here after its first segment as a train, cut at the QP's own times
// until it ends, and its SENDs are marked held so the bank lists it nowhere.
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
  input  wire [56:0]      due_data,
  input  wire [2:0]       wheel_shift,
  input  wire [15:0]      cfg_burst,
  input  wire             trn_valid,
  input  wire [10:0]      trn_qp,
  input  wire [29:0]      trn_time,
  input  wire [18:0]      trn_interval,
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
  wire [33:0] due_fast    = due_data[56:23];

  // DUE queue, in order of acceptance
  reg [56:0]         entry_queue [0:DEPTH-1];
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
  wire [56:0] head_entry   = entry_queue[entry_rd_ptr];
  wire [10:0] head_qp      = head_entry[10:0];
  wire [9:0]  head_desc    = head_entry[20:11];
  wire        head_recheck = head_entry[21];
  wire        head_single  = head_entry[22];
  wire        head_valid   = (entry_count != 0);
  wire        head_fast    = head_entry[23];
  wire [18:0] head_interval = {{2'd0, head_entry[40:38]} + 5'd15, head_entry[37:24]};
  wire [15:0] head_time_low = head_entry[56:41];

  // An answer that comes while none is queued belongs to the oldest read.
  wire         answer_empty = (answer_wr_ptr == answer_rd_ptr);
  wire [134:0] answer_word  = answer_empty ? {rsp_link, rsp_body[123:0]} : answer_queue[answer_rd_ptr[PTR_BITS-1:0]];
  wire         answer_ready = ~answer_empty | rsp_valid;

  // body and link fields of the answer
  wire [63:0] answer_va      = answer_word[63:0];
  wire [31:0] answer_remain  = answer_word[95:64];
  wire [23:0] answer_psn     = answer_word[119:96];
  wire [2:0]  answer_pmtu    = answer_word[122:120];
  wire        answer_started = answer_word[123];
  wire [10:0] answer_link    = answer_word[134:124];

  // train: the request of a fast QP, cut at the QP's own times
  reg         train_valid;
  reg         train_timed;
  reg         train_turn;
  reg [10:0]  train_qp;
  reg [9:0]   train_desc;
  reg         train_single;
  reg [10:0]  train_link;
  reg [63:0]  train_va;
  reg [31:0]  train_remain;
  reg [23:0]  train_psn;
  reg [2:0]   train_pmtu;
  reg [18:0]  train_interval;
  reg [29:0]  train_base;
  reg [29:0]  train_time;
  reg [29:0]  train_floor;
  reg [2:0]   train_flight;

  // the bank's answer to a held SEND, applied in the next cycle
  reg         answer_take;
  reg [29:0]  answer_time;

  // time, as the banks count it
  reg  [25:0] now;
  reg  [25:0] now_less_burst;

  always @(posedge clk) begin
    if (core_reset) begin
      now <= 26'd0;
    end else begin
      now <= now + 26'd1;
    end
  end

  // The bank takes a SEND's present three or four cycles after its command,
  // so the train counts from four cycles after, less BURST, and never runs
  // ahead of the bank when the QP has fallen behind.
  always @(posedge clk) begin
    now_less_burst <= now + 26'd6 - {10'd0, cfg_burst};
  end

  // Time of a full segment, (mtu * interval) >> 16 in sixteenths of a
  // cycle, the same sum the bank adds for it.
  function [24:0] segment_time;
    input [18:0] interval;
    input [2:0]  pmtu;
    begin
      segment_time = ({7'd0, interval[13:0], 4'd0} << pmtu) >> (interval[18:14] - 5'd6);
    end
  endfunction

  // The POP brings the low 16 bits of the QP's time. A due QP's time is at
  // most a slot ahead, so a lead of more than 128 cycles stands for a time
  // more than 2,048 cycles behind, which is taken as 2,048 behind.
  wire [15:0] head_lead   = head_time_low - {now[11:0], 4'd0};
  wire        head_behind = ~head_lead[15] & (head_lead > 16'h0800);
  wire [15:0] head_offset = head_behind ? 16'h8000 : head_lead;
  wire [29:0] head_time   = {now, 4'd0} + {{14{head_offset[15]}}, head_offset};

  wire [24:0] train_delta = segment_time(train_interval, train_pmtu);
  wire [25:0] slot_mask   = ~((26'd1 << wheel_shift) - 26'd1);
  wire [25:0] train_wait  = now - (train_time[29:4] & slot_mask);
  wire [25:0] floor_wait  = now - (train_floor[29:4] & slot_mask);
  wire        train_due   = train_valid & train_timed & ~train_wait[25] & ~floor_wait[25];

  wire [12:0] train_mtu   = 13'd128 << train_pmtu;
  wire        train_last  = (train_remain <= {19'd0, train_mtu});

  // issue
  wire sop_room  = ~((|sop_valid_q) & (sop_count == SOP_SPARE));
  wire wb_free   = ~wb_valid_q | wb_ready;
  wire credit_ok = (credit_count < credit_limit);

  // The head entry and a due train take turns when both are ready. The pick
  // leaves out the answer's own fields, to keep them off the select.
  wire head_ready  = head_valid & sop_room & (head_recheck | (answer_ready & credit_ok));
  // A train keeps at most two places of the SOP queue and four held SENDs
  // in flight, and skips the cycle in which the bank's answer is applied.
  wire train_room  = (sop_count < 2'd2) & (train_flight < 3'd4) & ~answer_take;
  wire train_ready = train_due & train_room & sop_room & credit_ok & (train_last | wb_free);
  wire head_waits  = head_valid & sop_room & (head_recheck | credit_ok);
  wire take_train  = train_ready & (train_turn | ~head_waits);

  // segment cut
  wire [63:0] cut_va      = take_train ? train_va : answer_va;
  wire [31:0] cut_remain  = take_train ? train_remain : answer_remain;
  wire [23:0] cut_psn     = take_train ? train_psn : answer_psn;
  wire [2:0]  cut_pmtu    = take_train ? train_pmtu : answer_pmtu;
  wire        cut_started = take_train | answer_started;
  wire [10:0] cut_link    = take_train ? train_link : answer_link;
  wire [10:0] cut_qp      = take_train ? train_qp : head_qp;
  wire [9:0]  cut_desc    = take_train ? train_desc : head_desc;
  wire        cut_single  = take_train ? train_single : head_single;

  wire [12:0] mtu_bytes = 13'd128 << cut_pmtu;
  wire        cut_last  = (cut_remain <= {19'd0, mtu_bytes});
  wire [12:0] cut_len   = cut_last ? cut_remain[12:0] : mtu_bytes;
  wire [1:0]  cut_type  = {cut_last, cut_last ^ cut_started};

  // advanced body
  wire [63:0] next_va     = cut_va + {51'd0, mtu_bytes};
  wire [31:0] next_remain = cut_remain - {19'd0, mtu_bytes};
  wire [23:0] next_psn    = cut_psn + 24'd1;

  // A head cut that leaves segments starts a train when the train is free
  // and the QP's interval makes a segment shorter than about 32 cycles.
  wire head_go    = head_ready & ~take_train & (head_recheck | cut_last | wb_free);
  wire send_head  = head_go & ~head_recheck;
  wire send       = send_head | take_train;
  wire recheck    = head_go & head_recheck;
  wire advance    = head_go;
  wire train_open = send_head & ~cut_last & ~train_valid & head_fast &
                    (head_interval[18:14] >= {2'd0, answer_pmtu} + 5'd14);
  wire hold       = train_open | (take_train & ~cut_last);

  wire answer_push = rsp_valid & ~(send_head & answer_empty);
  wire answer_pop  = send_head & ~answer_empty;

  // train register
  always @(posedge clk) begin
    if (core_reset) begin
      train_valid <= 1'b0;
      train_timed <= 1'b0;
      train_turn  <= 1'b0;
    end else begin
      if (train_open) begin
        train_valid <= 1'b1;
        train_timed <= 1'b0;
      end else if (take_train & cut_last) begin
        train_valid <= 1'b0;
      end else if (train_valid) begin
        train_timed <= 1'b1;
      end
      if (train_ready & head_waits) begin
        train_turn <= ~take_train;
      end
    end
  end

  // Each time follows the bank's rule from the QP's time that the POP
  // brought, and a segment goes in the slot of its time, as from the wheel.
  // The bank's answer to a held SEND gives its time for the next segment,
  // and every segment cut since adds one more segment's time, so the train
  // never runs ahead of the bank after a rate change, a context write or a
  // late SEND.
  wire trn_take = trn_valid & train_valid & (trn_qp == train_qp);

  always @(posedge clk) begin
    if (core_reset) begin
      answer_take <= 1'b0;
    end else begin
      answer_take <= trn_take;
    end
  end

  always @(posedge clk) begin
    if (trn_take) begin
      answer_time <= trn_time;
    end
  end

  wire [1:0]  answer_ahead = train_flight[1:0] - 2'd1;
  wire [24:0] answer_extra = ({25{answer_ahead[0]}} & train_delta) + ({25{answer_ahead[1]}} & {train_delta[23:0], 1'b0});
  wire [29:0] answer_floor = answer_time + {5'd0, answer_extra};

  always @(posedge clk) begin
    if (core_reset | train_open) begin
      train_flight <= {2'd0, train_open & ~core_reset};
    end else if ((take_train & ~cut_last) & ~answer_take) begin
      train_flight <= train_flight + 3'd1;
    end else if (~(take_train & ~cut_last) & answer_take & (train_flight != 3'd0)) begin
      train_flight <= train_flight - 3'd1;
    end
  end

  // A free train register follows the head entry in every cycle, so its
  // enables wait for no answer from the store.
  always @(posedge clk) begin
    if (~train_valid) begin
      train_qp       <= head_qp;
      train_desc     <= head_desc;
      train_single   <= head_single;
      train_link     <= answer_link;
      train_pmtu     <= answer_pmtu;
      train_interval <= head_interval;
      train_base     <= later(head_time, {now_less_burst, 4'd0});
    end else if (trn_take) begin
      train_interval <= trn_interval;
    end
    if (~train_valid | take_train) begin
      train_va     <= next_va;
      train_remain <= next_remain;
      train_psn    <= next_psn;
    end
    if (train_valid & ~train_timed) begin
      train_time <= train_base + {5'd0, train_delta};
    end else if (take_train) begin
      train_time <= later(train_time, {now_less_burst, 4'd0}) + {5'd0, train_delta};
    end
  end

  // The bank's floor for the next segment moves with each cut, and an answer
  // sets it apart from the train's own time, so no compare of the two sits
  // in front of a register.
  always @(posedge clk) begin
    if (train_valid & ~train_timed) begin
      train_floor <= train_base + {5'd0, train_delta};
    end else if (take_train) begin
      train_floor <= train_floor + {5'd0, train_delta};
    end else if (answer_take & train_valid) begin
      train_floor <= answer_floor;
    end
  end

  function [29:0] later;
    input [29:0] a;
    input [29:0] b;
    reg   [29:0] ahead;
    begin
      ahead = a - b;
      later = (ahead[29:23] == 7'd0) ? a : b;
    end
  endfunction

  // DUE queue
  always @(posedge clk) begin
    if (due_take) begin
      entry_queue[entry_wr_ptr] <= {due_fast, due_single, due_recheck, due_head, due_qp};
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
      seg_cmd_q <= {cut_len, cut_va, cut_psn, cut_type, cut_qp};
    end
  end

  // SEND, CLOSE or RECHECK to the bank
  // A SEND that is not the last carries next valid only when it is held.
  wire [10:0] sop_link = cut_last ? cut_link : {hold, 10'd0};
  wire [36:0] sop_new  = recheck ? {11'd0, 1'b0, 13'd0, 1'b1, head_qp} :
                                   {sop_link, cut_last, cut_len, cut_single & cut_last, cut_qp};

  // The output register takes the oldest queued SOP, or a new one straight
  // away when none is queued.
  wire        sop_leave  = |(sop_valid_q & sop_ready);
  wire        sop_open   = ~(|sop_valid_q) | sop_leave;
  wire        sop_queued = (sop_count != 2'd0);
  wire        sop_add    = send | recheck;
  wire        sop_push   = sop_add & ~(sop_open & ~sop_queued);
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
        sop_valid_q <= (sop_queued | sop_add) ? ({{(BANKS-1){1'b0}}, 1'b1} << sop_bank) : {BANKS{1'b0}};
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
      wb_desc_q <= cut_desc;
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
