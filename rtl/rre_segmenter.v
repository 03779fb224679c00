// Segmenter of one link. DUEs wait in a short queue, and a read pointer sends
// the head descriptor read of each one to the store as soon as the store has
// taken the read before it. The answers come back in order and are cut at the
// path MTU, one segment command a cycle, which leaves as soon as the link's
// outstanding count is below its limit. With the command go the advanced body
// back to the store (unless the segment was the last) and a SEND to the QP's
// bank, or a CLOSE when the segment ends the only request the QP had queued.
// SEND, CLOSE and RECHECK wait in a queue of their own, so a busy bank holds
// up no later command. A recheck DUE only sends RECHECK. The request of a QP
// whose segments are shorter than the trip round the wheel is kept here after
// its first segment as a train, cut at the QP's own times until it ends, and
// its SENDs are marked held so the bank lists it nowhere. A train opened by
// a DUE that waited cuts its second segment only after the bank's answer,
// and a train whose last answer is older than AGE_HELD cuts only from an
// answer to every SEND it has sent.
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
  input  wire             due_late,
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

  // A QP that goes round the wheel sends once in about 20 cycles, and an
  // 800 Gb/s link carries at most six QPs at more than that with 256-byte
  // segments (2.9 cycles each).
  localparam TRAINS = 6;

  // DUE fields
  wire [10:0] due_qp       = due_data[10:0];
  wire [9:0]  due_head     = due_data[20:11];
  wire        due_recheck  = due_data[21];
  wire        due_single   = due_data[22];
  wire        due_fast     = due_data[23];
  wire [13:0] due_mantissa = due_data[37:24];
  wire [4:0]  due_exponent = {2'd0, due_data[40:38]} + 5'd15;

  // Train test for each path MTU code: a full segment of the QP lasts less
  // than 20 cycles, mantissa * 2^(code + 6 - exponent) with the mantissa in
  // (4096, 8192].
  reg [7:0] due_quick;
  integer code;

  always @(*) begin
    for (code = 0; code < 8; code = code + 1) begin
      due_quick[code] = due_fast & (({1'b0, due_exponent} >= code[5:0] + 6'd15) |
                                    (({1'b0, due_exponent} == code[5:0] + 6'd14) & (due_mantissa < 14'd5120)));
    end
  end

  // DUE queue, in order of acceptance
  reg [63:0]         entry_queue [0:DEPTH-1];
  reg [PTR_BITS-1:0] entry_wr_ptr;
  reg [PTR_BITS-1:0] entry_rd_ptr;
  reg [PTR_BITS:0]   entry_count;

  // An entry that waited in the calendar's queue, or here for longer than a
  // descriptor read takes, is late.
  localparam AGE_LATE = 3'd4;

  // A train's times older than this many cycles since the POP or the last
  // answer may miss a change that reached the bank more than 24 cycles
  // before the cut, once the bank's answer to a SEND is held up.
  localparam AGE_HELD = 4'd11;

  reg [DEPTH-1:0] entry_late;
  reg [2:0]       entry_age [0:DEPTH-1];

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
  reg [1:0]       wb_valid_q;
  reg [19:0]      wb_desc_q;
  reg [245:0]     wb_body_q;
  reg             wb_wr_ptr;
  reg             wb_rd_ptr;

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
  wire [63:0] head_entry    = entry_queue[entry_rd_ptr];
  wire [10:0] head_qp       = head_entry[10:0];
  wire [9:0]  head_desc     = head_entry[20:11];
  wire        head_recheck  = head_entry[21];
  wire        head_single   = head_entry[22];
  wire [7:0]  head_quick    = head_entry[30:23];
  wire [18:0] head_interval = {{2'd0, head_entry[47:45]} + 5'd15, head_entry[44:31]};
  wire [15:0] head_time_low = head_entry[63:48];
  wire        head_valid    = (entry_count != 0);
  wire        head_late     = entry_late[entry_rd_ptr] | (entry_age[entry_rd_ptr] >= AGE_LATE);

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

  // trains, one register set each
  reg [TRAINS-1:0]    train_valid;
  reg [TRAINS-1:0]    train_timed;
  reg [TRAINS-1:0]    train_opened;
  reg [TRAINS-1:0]    train_based;
  reg [TRAINS-1:0]    train_due;
  reg [TRAINS-1:0]    train_answer;
  reg [TRAINS-1:0]    train_heard;
  reg [TRAINS*4-1:0]  train_age;
  reg [TRAINS-1:0]    train_last;
  reg [TRAINS*11-1:0] train_qp;
  reg [TRAINS*10-1:0] train_desc;
  reg [TRAINS-1:0]    train_single;
  reg [TRAINS*11-1:0] train_link;
  reg [TRAINS*64-1:0] train_va;
  reg [TRAINS*32-1:0] train_remain;
  reg [TRAINS*24-1:0] train_psn;
  reg [TRAINS*3-1:0]  train_pmtu;
  reg [TRAINS*25-1:0] train_delta;
  reg [TRAINS*30-1:0] train_time;
  reg [TRAINS*30-1:0] train_floor;
  reg [TRAINS*3-1:0]  train_flight;

  // turns between trains, and between the trains and the head entry
  reg [TRAINS-1:0] train_above;
  reg              train_turn;

  // time, as the banks count it
  reg  [25:0] now;
  reg  [25:0] now_next;
  reg  [25:0] now_less_burst;

  always @(posedge clk) begin
    if (core_reset) begin
      now      <= 26'd0;
      now_next <= 26'd1;
    end else begin
      now      <= now + 26'd1;
      now_next <= now_next + 26'd1;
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

  function [29:0] later;
    input [29:0] a;
    input [29:0] b;
    reg   [29:0] ahead;
    begin
      ahead = a - b;
      later = (ahead[29:23] == 7'd0) ? a : b;
    end
  endfunction

  // lowest set bit
  function [TRAINS-1:0] first_of;
    input [TRAINS-1:0] bits;
    begin
      first_of = bits & (~bits + 1'b1);
    end
  endfunction

  wire [25:0] slot_mask = ~((26'd1 << wheel_shift) - 26'd1);

  // A train's first time is its opening DUE's, later(time, t - BURST), plus
  // one segment. It is worked out over the two cycles after the opening
  // from registers that follow the head entry, and the train is timed in
  // the second.
  reg [15:0] open_low;
  reg [25:0] open_now;
  reg [25:0] open_burst;
  reg [18:0] open_interval;
  reg [2:0]  open_pmtu;

  always @(posedge clk) begin
    open_low      <= head_time_low;
    open_now      <= now;
    open_burst    <= now_less_burst;
    open_interval <= head_interval;
    open_pmtu     <= answer_pmtu;
  end

  // The POP brings the low 16 bits of the QP's time. The bank clears a QP's
  // fast word on an indirect write, so a due QP's time is at most a slot
  // ahead, and a lead of more than a slot stands for a time more than 2,048
  // cycles behind, which is taken as 2,048 behind.
  wire [15:0] slot_lead   = 16'd16 << wheel_shift;
  wire [15:0] open_lead   = open_low - {open_now[11:0], 4'd0};
  wire        open_behind = ~open_lead[15] & (open_lead > slot_lead);
  wire [15:0] open_offset = open_behind ? 16'h8000 : open_lead;
  wire [29:0] open_start  = {open_now, 4'd0} + {{14{open_offset[15]}}, open_offset};

  reg [29:0] open_base;
  reg [24:0] open_delta;

  always @(posedge clk) begin
    open_base  <= later(open_start, {open_burst, 4'd0});
    open_delta <= segment_time(open_interval, open_pmtu);
  end

  wire [29:0] open_time = open_base + {5'd0, open_delta};

  // The pick among the trains uses only registers, so the cut's select is
  // settled early. A train skips the cycle in which the bank's answer is
  // applied, and keeps four held SENDs in flight at most.
  reg [TRAINS-1:0] train_fit;
  integer t;

  always @(*) begin
    for (t = 0; t < TRAINS; t = t + 1) begin
      train_fit[t] = train_due[t] & ~train_answer[t] & ~train_flight[t*3+2];
    end
  end

  wire [TRAINS-1:0] train_high = train_fit & train_above;
  wire [TRAINS-1:0] train_pick = first_of((|train_high) ? train_high : train_fit);
  wire              train_any  = |train_fit;
  wire [TRAINS-1:0] train_free = first_of(~train_valid);
  wire              train_room_free = |(~train_valid);

  // fields of the picked train
  reg [10:0] pick_qp;
  reg [9:0]  pick_desc;
  reg        pick_single;
  reg [10:0] pick_link;
  reg [63:0] pick_va;
  reg [31:0] pick_remain;
  reg [23:0] pick_psn;
  reg [2:0]  pick_pmtu;
  reg        pick_last;

  always @(*) begin
    pick_qp     = 11'd0;
    pick_desc   = 10'd0;
    pick_single = 1'b0;
    pick_link   = 11'd0;
    pick_va     = 64'd0;
    pick_remain = 32'd0;
    pick_psn    = 24'd0;
    pick_pmtu   = 3'd0;
    pick_last   = 1'b0;
    for (t = 0; t < TRAINS; t = t + 1) begin
      pick_qp     = pick_qp     | ({11{train_pick[t]}} & train_qp[t*11 +: 11]);
      pick_desc   = pick_desc   | ({10{train_pick[t]}} & train_desc[t*10 +: 10]);
      pick_single = pick_single | (train_pick[t] & train_single[t]);
      pick_link   = pick_link   | ({11{train_pick[t]}} & train_link[t*11 +: 11]);
      pick_va     = pick_va     | ({64{train_pick[t]}} & train_va[t*64 +: 64]);
      pick_remain = pick_remain | ({32{train_pick[t]}} & train_remain[t*32 +: 32]);
      pick_psn    = pick_psn    | ({24{train_pick[t]}} & train_psn[t*24 +: 24]);
      pick_pmtu   = pick_pmtu   | ({3{train_pick[t]}} & train_pmtu[t*3 +: 3]);
      pick_last   = pick_last   | (train_pick[t] & train_last[t]);
    end
  end

  // issue
  wire sop_room  = ~((|sop_valid_q) & (sop_count == SOP_SPARE));
  wire wb_free   = ~(&wb_valid_q);
  wire credit_ok = (credit_count < credit_limit);

  // The trains together keep at most two places of the SOP queue. Once a
  // train has waited four cycles for that room the head entry waits too, or
  // cuts for a busy bank would keep the queue at two and hold the train off
  // for good. Waiting at once cost the other QPs of a busy bank too much.
  reg  [2:0] train_held;
  wire       train_space = (sop_count < 2'd2) & sop_room;
  wire       train_wait  = train_any & credit_ok & ~train_space;
  wire       head_room   = sop_room & ~(train_wait & train_held[2]);

  always @(posedge clk) begin
    if (core_reset | ~train_wait) begin
      train_held <= 3'd0;
    end else if (~train_held[2]) begin
      train_held <= train_held + 3'd1;
    end
  end

  // The head entry and a due train take turns when both are ready. The pick
  // leaves out the answer's own fields, to keep them off the select.
  wire head_ready  = head_valid & head_room & (head_recheck | (answer_ready & credit_ok));
  wire train_ready = train_any & train_space & credit_ok & (pick_last | wb_free);
  wire head_waits  = head_valid & head_room & (head_recheck | credit_ok);
  wire take_train  = train_ready & (train_turn | ~head_waits);

  // segment cut
  wire [63:0] cut_va      = take_train ? pick_va : answer_va;
  wire [31:0] cut_remain  = take_train ? pick_remain : answer_remain;
  wire [23:0] cut_psn     = take_train ? pick_psn : answer_psn;
  wire [2:0]  cut_pmtu    = take_train ? pick_pmtu : answer_pmtu;
  wire        cut_started = take_train | answer_started;
  wire [10:0] cut_link    = take_train ? pick_link : answer_link;
  wire [10:0] cut_qp      = take_train ? pick_qp : head_qp;
  wire [9:0]  cut_desc    = take_train ? pick_desc : head_desc;
  wire        cut_single  = take_train ? pick_single : head_single;

  wire [12:0] mtu_bytes = 13'd128 << cut_pmtu;
  wire        cut_last  = (cut_remain <= {19'd0, mtu_bytes});
  wire [12:0] cut_len   = cut_last ? cut_remain[12:0] : mtu_bytes;
  wire [1:0]  cut_type  = {cut_last, cut_last ^ cut_started};

  // advanced body
  wire [63:0] next_va     = cut_va + {51'd0, mtu_bytes};
  wire [31:0] next_remain = cut_remain - {19'd0, mtu_bytes};
  wire [23:0] next_psn    = cut_psn + 24'd1;
  wire        next_last   = (next_remain <= {19'd0, mtu_bytes});

  // A head cut that leaves segments opens a train when one is free and a
  // full segment of the QP is shorter than the trip round the wheel.
  wire head_go    = head_ready & ~take_train & (head_recheck | cut_last | wb_free);
  wire send_head  = head_go & ~head_recheck;
  wire send       = send_head | take_train;
  wire recheck    = head_go & head_recheck;
  wire advance    = head_go;
  wire train_open = send_head & ~cut_last & train_room_free & head_quick[answer_pmtu];
  wire hold       = train_open | (take_train & ~cut_last);

  wire answer_push = rsp_valid & ~(send_head & answer_empty);
  wire answer_pop  = send_head & ~answer_empty;

  always @(posedge clk) begin
    if (core_reset) begin
      train_turn  <= 1'b0;
      train_above <= {TRAINS{1'b1}};
    end else begin
      if (train_ready & head_waits) begin
        train_turn <= ~take_train;
      end
      if (take_train) begin
        train_above <= ~(train_pick | (train_pick - 1'b1));
      end
    end
  end

  // The bank answers each held SEND with the QP's time for the next segment
  // and the interval it used. The answer is applied in the next cycle, with
  // one more segment's time for each held SEND cut since, so a train never
  // runs ahead of the bank after a rate change, a context write or a late
  // SEND.
  reg [TRAINS-1:0] trn_hit;
  reg [2:0]        trn_pmtu;

  always @(*) begin
    trn_pmtu = 3'd0;
    for (t = 0; t < TRAINS; t = t + 1) begin
      trn_hit[t] = trn_valid & train_valid[t] & (train_qp[t*11 +: 11] == trn_qp);
      trn_pmtu = trn_pmtu | ({3{trn_hit[t]}} & train_pmtu[t*3 +: 3]);
    end
  end

  reg [29:0] answer_time;
  reg [24:0] answer_delta;

  always @(posedge clk) begin
    if (|trn_hit) begin
      answer_time  <= trn_time;
      answer_delta <= segment_time(trn_interval, trn_pmtu);
    end
  end

  reg [2:0] answer_flight;

  always @(*) begin
    answer_flight = 3'd0;
    for (t = 0; t < TRAINS; t = t + 1) begin
      answer_flight = answer_flight | ({3{train_answer[t]}} & train_flight[t*3 +: 3]);
    end
  end

  wire [1:0]  answer_ahead = answer_flight[1:0] - 2'd1;
  wire [24:0] answer_extra = ({25{answer_ahead[0]}} & answer_delta) + ({25{answer_ahead[1]}} & {answer_delta[23:0], 1'b0});
  wire [29:0] answer_floor = answer_time + {5'd0, answer_extra};

  genvar g;
  generate
    for (g = 0; g < TRAINS; g = g + 1) begin : g_train
      wire cut   = take_train & train_pick[g];
      wire open  = train_open & train_free[g];
      wire reply = train_answer[g];

      // The train's times are exact once every SEND is answered, and
      // otherwise count on from an answer or a POP that is still recent.
      wire current = reply | (train_flight[g*3 +: 3] == 3'd0) | (train_age[g*4 +: 4] < AGE_HELD);

      always @(posedge clk) begin
        if (open | reply) begin
          train_age[g*4 +: 4] <= 4'd0;
        end else if (train_age[g*4 +: 4] != 4'd15) begin
          train_age[g*4 +: 4] <= train_age[g*4 +: 4] + 4'd1;
        end
      end

      // Each train works out its own times after a cut, so the pick sets
      // only the enables.
      wire [29:0] time_next  = later(train_time[g*30 +: 30], {now_less_burst, 4'd0}) + {5'd0, train_delta[g*25 +: 25]};
      wire [29:0] floor_next = train_floor[g*30 +: 30] + {5'd0, train_delta[g*25 +: 25]};

      // The floor that an answer sets counts at once, so an answer costs a
      // train no cycle beyond its own.
      // A train's first time and an answer's floor count in the cycle that
      // sets them, so neither costs the train a cycle.
      wire [29:0] floor_set  = train_based[g] ? open_time : (reply ? answer_floor : train_floor[g*30 +: 30]);
      wire [29:0] time_set   = train_based[g] ? open_time : train_time[g*30 +: 30];
      wire [25:0] time_wait  = now_next - (time_set[29:4] & slot_mask);
      wire [25:0] floor_wait = now_next - (floor_set[29:4] & slot_mask);

      always @(posedge clk) begin
        if (core_reset) begin
          train_valid[g]  <= 1'b0;
          train_timed[g]  <= 1'b0;
          train_opened[g] <= 1'b0;
          train_based[g]  <= 1'b0;
          train_due[g]    <= 1'b0;
          train_answer[g] <= 1'b0;
          train_heard[g]  <= 1'b0;
        end else begin
          if (open) begin
            train_valid[g] <= 1'b1;
            train_timed[g] <= 1'b0;
          end else if (cut & cut_last) begin
            train_valid[g] <= 1'b0;
          end else if (train_based[g]) begin
            train_timed[g] <= 1'b1;
          end
          train_opened[g] <= open;
          train_based[g]  <= train_opened[g];
          train_answer[g] <= trn_hit[g];

          // A late DUE's interval and time may be older than a context
          // write or a rate change that reached the bank while it waited, so
          // its train takes its second cut only after the bank's answer.
          train_heard[g] <= open ? ~head_late : (train_heard[g] | reply);
          train_due[g] <= train_valid[g] & (train_timed[g] | train_based[g]) & (train_heard[g] | reply) & current &
                          ~open & ~cut & ~time_wait[25] & ~floor_wait[25];
        end
      end

      // The free train picked for the next opening follows the head entry
      // in every cycle, so its enables wait for no answer from the store.
      always @(posedge clk) begin
        if (train_free[g]) begin
          train_qp[g*11 +: 11]   <= head_qp;
          train_desc[g*10 +: 10] <= head_desc;
          train_single[g]        <= head_single;
          train_link[g*11 +: 11] <= answer_link;
          train_pmtu[g*3 +: 3]   <= answer_pmtu;
        end
        if (train_free[g] | cut) begin
          train_va[g*64 +: 64]     <= next_va;
          train_remain[g*32 +: 32] <= next_remain;
          train_psn[g*24 +: 24]    <= next_psn;
          train_last[g]            <= next_last;
        end
        if (train_based[g]) begin
          train_time[g*30 +: 30]  <= open_time;
          train_floor[g*30 +: 30] <= open_time;
        end else if (cut) begin
          train_time[g*30 +: 30]  <= time_next;
          train_floor[g*30 +: 30] <= floor_next;
        end else if (reply) begin
          train_floor[g*30 +: 30] <= answer_floor;
        end
        if (train_based[g]) begin
          train_delta[g*25 +: 25] <= open_delta;
        end else if (reply) begin
          train_delta[g*25 +: 25] <= answer_delta;
        end
      end

      always @(posedge clk) begin
        if (core_reset | open) begin
          train_flight[g*3 +: 3] <= {2'd0, open & ~core_reset};
        end else if (cut & ~cut_last) begin
          train_flight[g*3 +: 3] <= train_flight[g*3 +: 3] + 3'd1;
        end else if (reply & (train_flight[g*3 +: 3] != 3'd0)) begin
          train_flight[g*3 +: 3] <= train_flight[g*3 +: 3] - 3'd1;
        end
      end
    end
  endgenerate

  // DUE queue
  always @(posedge clk) begin
    if (due_take) begin
      entry_queue[entry_wr_ptr] <= {due_data[56:24], due_quick, due_single, due_recheck, due_head, due_qp};
    end
  end

  integer e;

  always @(posedge clk) begin
    for (e = 0; e < DEPTH; e = e + 1) begin
      if (due_take && (entry_wr_ptr == e[PTR_BITS-1:0])) begin
        entry_late[e] <= due_late;
        entry_age[e] <= 3'd0;
      end else if (entry_age[e] != 3'd7) begin
        entry_age[e] <= entry_age[e] + 3'd1;
      end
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

  // Write-backs of the advanced body wait in a queue of two. A cut needs a
  // free entry at the start of the cycle, so the store's grant of this
  // cycle stays off the cut's enables.
  wire wb_push = send & ~cut_last;
  wire wb_pop  = wb_valid_q[wb_rd_ptr] & wb_ready;

  always @(posedge clk) begin
    if (core_reset) begin
      wb_valid_q <= 2'b00;
      wb_wr_ptr  <= 1'b0;
      wb_rd_ptr  <= 1'b0;
    end else begin
      if (wb_push) begin
        wb_valid_q[wb_wr_ptr] <= 1'b1;
        wb_wr_ptr <= ~wb_wr_ptr;
      end
      if (wb_pop) begin
        wb_valid_q[wb_rd_ptr] <= 1'b0;
        wb_rd_ptr <= ~wb_rd_ptr;
      end
    end
  end

  always @(posedge clk) begin
    if (wb_push & ~wb_wr_ptr) begin
      wb_desc_q[9:0]   <= cut_desc;
      wb_body_q[122:0] <= {cut_pmtu, next_psn, next_remain, next_va};
    end
    if (wb_push & wb_wr_ptr) begin
      wb_desc_q[19:10]   <= cut_desc;
      wb_body_q[245:123] <= {cut_pmtu, next_psn, next_remain, next_va};
    end
  end

  assign rd_valid  = rd_valid_q;
  assign rd_desc   = rd_desc_q;
  assign wb_valid  = wb_valid_q[wb_rd_ptr];
  assign wb_desc   = wb_rd_ptr ? wb_desc_q[19:10] : wb_desc_q[9:0];
  assign wb_body   = {4'd0, 1'b1, (wb_rd_ptr ? wb_body_q[245:123] : wb_body_q[122:0])};
  assign sop_valid = sop_valid_q;
  assign sop_data  = sop_data_q;
  assign seg_valid = seg_valid_q;
  assign seg_cmd   = {14'd0, seg_cmd_q};
  assign sent      = sent_q;

endmodule
