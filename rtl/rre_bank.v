// Context bank. It holds the rate context and the link word of each of its
// QPs in a context RAM and a link RAM, each with a lane of its own. The
// context lane reads a row in an even cycle and writes it back in the odd
// cycle three cycles later, and its result register feeds the next operation
// of the same row without a stall. The link lane can start an operation in
// any cycle and keeps the words it has just used in a small buffer, so an
// operation whose row is there needs no read and writes back later.
module rre_bank #(
  parameter BANKS      = 8,
  parameter BANK_INDEX = 0,
  parameter ROW_BITS   = 8
) (
  input  wire         clk,
  input  wire         core_reset,
  output wire         init_done,
  input  wire [15:0]  cfg_burst,
  input  wire [15:0]  cfg_timer_period,
  input  wire [19:0]  cfg_rate_max,
  input  wire [19:0]  cfg_rate_min,
  input  wire [19:0]  cfg_rate_ai,
  input  wire [19:0]  cfg_rate_hai,
  input  wire [3:0]   cfg_alpha_g,
  input  wire [3:0]   cfg_stage_f,
  input  wire [15:0]  cfg_byte_limit,
  input  wire         enq_valid,
  output wire         enq_ready,
  input  wire [21:0]  enq_data,
  input  wire         lop0_valid,
  output wire         lop0_ready,
  input  wire [35:0]  lop0_data,
  input  wire         lop1_valid,
  output wire         lop1_ready,
  input  wire [35:0]  lop1_data,
  input  wire         nxt_valid,
  output wire         nxt_ready,
  input  wire [21:0]  nxt_data,
  input  wire         cnp_valid,
  output wire         cnp_ready,
  input  wire [10:0]  cnp_data,
  input  wire         sop0_valid,
  output wire         sop0_ready,
  input  wire [36:0]  sop0_data,
  input  wire         sop1_valid,
  output wire         sop1_ready,
  input  wire [36:0]  sop1_data,
  input  wire         ind_valid,
  input  wire         ind_write,
  input  wire         ind_link,
  input  wire [10:0]  ind_qp,
  input  wire [127:0] ind_wdata,
  output wire         ind_done,
  output wire [127:0] ind_rdata,
  output wire         ins_valid,
  input  wire         ins_ready,
  output wire         ins_port,
  output wire [61:0]  ins_data,
  output wire         prsp_valid,
  input  wire         prsp_ready,
  output wire         prsp_port,
  output wire [67:0]  prsp_data,
  output wire         dsc_valid,
  input  wire         dsc_ready,
  output wire [32:0]  dsc_data,
  output wire         rel_valid,
  input  wire         rel_ready,
  output wire [9:0]   rel_data
);

  localparam BANK_BITS = 11 - ROW_BITS;
  localparam MACROS    = 1 << (ROW_BITS - 8);
  localparam POST_DEPTH = 4;
  localparam POST_BITS  = ROW_BITS + 16;
  localparam LINK_WORDS = 4;
  localparam REL_DEPTH  = 4;

  localparam [10:0] BANK_ID = BANK_INDEX;

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] LISTED  = 2'd1;
  localparam [1:0] GHOST   = 2'd2;
  localparam [1:0] PENDING = 2'd3;

  // With TIMER_PERIOD at 0 the sweep still visits every row, only to pull
  // idle times forward.
  localparam [15:0] AGE_PERIOD = 16'd1024;

  // fast QPs whose interval a POPRSP carries
  localparam FAST_WORDS = 4;
  localparam [4:0] FAST_EXPONENT = 5'd15;

  localparam [1:0] WRITE_NEXT = 2'd0;
  localparam [1:0] READ_NEXT  = 2'd1;

  // 8191 for the rounding of the cut, and 12 for its twelve inverted rows
  localparam [34:0] CUT_ROUND = 35'd8203;

  function [69:0] add3;
    input [34:0] a;
    input [34:0] b;
    input [34:0] c;
    reg   [34:0] majority;
    begin
      majority = (a & b) | (a & c) | (b & c);
      add3 = {majority[33:0], 1'b0, a ^ b ^ c};
    end
  endfunction

  function [91:0] add3_long;
    input [45:0] a;
    input [45:0] b;
    input [45:0] c;
    reg   [45:0] majority;
    begin
      majority = (a & b) | (a & c) | (b & c);
      add3_long = {majority[44:0], 1'b0, a ^ b ^ c};
    end
  endfunction

  // a < b as a tree of five levels. Synthesis still maps it to carry
  // chains, but shorter ones than it builds from a plain compare.
  function less;
    input [23:0] a;
    input [23:0] b;
    reg   [23:0] below;
    reg   [23:0] equal;
    integer span;
    integer low;
    begin
      below = ~a & b;
      equal = ~(a ^ b);
      for (span = 1; span < 24; span = span * 2) begin
        for (low = 0; low + span < 24; low = low + 2 * span) begin
          below[low] = below[low + span] | (equal[low + span] & below[low]);
          equal[low] = equal[low + span] & equal[low];
        end
      end
      less = below[0];
    end
  endfunction

  function [3:0] first_from;
    input [3:0] want;
    input [1:0] turn;
    reg   [7:0] turned;
    reg   [3:0] lowest;
    reg   [7:0] back;
    begin
      turned = {want, want} >> turn;
      lowest = turned[3:0] & (~turned[3:0] + 4'd1);
      back = {lowest, lowest} << turn;
      first_from = back[7:4];
    end
  endfunction

  function [1:0] after;
    input [3:0] grant;
    begin
      after = {grant[1] | grant[2], grant[0] | grant[2]};
    end
  endfunction

  function [10:0] qp_of_row;
    input [ROW_BITS-1:0] row;
    reg   [10:0]         wide;
    begin
      wide = {{(11-ROW_BITS){1'b0}}, row};
      qp_of_row = (wide << BANK_BITS) | BANK_ID;
    end
  endfunction

  // parameters, time and init

  // local copies of the registers
  reg [15:0] burst;
  reg [15:0] timer_period;
  reg [19:0] rate_max;
  reg [19:0] rate_min;
  reg [19:0] rate_ai;
  reg [19:0] rate_hai;
  reg [3:0]  alpha_g;
  reg [3:0]  stage_f;
  reg [15:0] byte_limit;

  always @(posedge clk) begin
    burst <= cfg_burst;
    timer_period <= cfg_timer_period;
    rate_max <= cfg_rate_max;
    rate_min <= cfg_rate_min;
    rate_ai <= cfg_rate_ai;
    rate_hai <= cfg_rate_hai;
    alpha_g <= cfg_alpha_g;
    stage_f <= cfg_stage_f;
    byte_limit <= cfg_byte_limit;
  end

  // derived limits, one cycle after the copies
  reg [19:0] rate_floor;
  reg [19:0] rate_low;
  reg [3:0]  gain;
  reg [11:0] gain_mask;
  reg [25:0] burst_step;
  reg [15:0] timer_last;
  reg        timer_age;
  reg [23:0] hai_times_f;
  reg [21:0] hai_triple;
  reg [17:0] byte_limit_neg;

  wire [19:0] floor_next = (rate_min < 20'd64) ? 20'd64 : rate_min;
  wire [3:0]  gain_next = (alpha_g == 4'd0) ? 4'd1 : alpha_g;

  always @(posedge clk) begin
    rate_floor <= floor_next;
    rate_low <= (floor_next > rate_max) ? rate_max : floor_next;
    gain <= gain_next;
    gain_mask <= (gain_next >= 4'd12) ? 12'hfff : (12'd1 << gain_next) - 12'd1;
    burst_step <= 26'd1 - {10'd0, burst};
    timer_age <= (timer_period == 16'd0);
    timer_last <= (timer_period == 16'd0) ? AGE_PERIOD - 16'd1 : timer_period - 16'd1;
    hai_times_f <= rate_hai * stage_f;
    hai_triple <= {2'd0, rate_hai} + {1'b0, rate_hai, 1'b0};
    byte_limit_neg <= 18'd0 - {2'd0, byte_limit};
  end

  // Comparison constants, one more cycle on. Each rate comparison of X2 is
  // the sign of a carry-save sum that holds one of these, so no compare
  // waits for an add to resolve.
  reg [26:0] hyper_offset;
  reg [26:0] over_limit;
  reg [26:0] mean_low_limit;
  reg [26:0] mean_high_limit;
  reg [22:0] capped_low_limit;
  reg [22:0] capped_high_limit;
  reg [34:0] cut_low_limit;
  reg [34:0] cut_high_limit;

  always @(posedge clk) begin
    hyper_offset <= 27'd0 - {3'd0, hai_times_f};
    over_limit <= 27'd0 - {7'd0, rate_max} - 27'd1;
    mean_low_limit <= 27'd0 - {6'd0, rate_floor, 1'b0};
    mean_high_limit <= 27'd0 - {6'd0, rate_max, 1'b0} - 27'd2;
    capped_low_limit <= {3'd0, rate_max} - {2'd0, rate_floor, 1'b0};
    capped_high_limit <= 23'd0 - {3'd0, rate_max} - 23'd2;
    cut_low_limit <= CUT_ROUND - {2'd0, rate_floor, 13'd0};
    cut_high_limit <= CUT_ROUND - {2'd0, rate_max, 13'd0} - 35'd8192;
  end

  // cycle counter
  reg  [25:0] now;
  reg  [25:0] now_less_burst;
  wire [25:0] now_ahead = now + 26'd1;
  wire        odd = now[0];

  always @(posedge clk) begin
    if (core_reset) begin
      now <= 26'd0;
    end else begin
      now <= now_ahead;
    end
  end

  // now - BURST, aligned with now from the second cycle after reset; no
  // SEND can arrive before the init sweep ends, so it needs no reset
  wire [25:0] burst_ahead = now + burst_step;

  always @(posedge clk) begin
    now_less_burst <= burst_ahead;
  end

  // top seven bits of now and of now - BURST, plus one, for X1's time tests
  reg [6:0] now_top_up;
  reg [6:0] burst_top_up;

  always @(posedge clk) begin
    now_top_up <= (core_reset ? 7'd0 : now_ahead[25:19]) + 7'd1;
    burst_top_up <= burst_ahead[25:19] + 7'd1;
  end

  // init sweep, one row a cycle after one cycle for the parameter copies
  reg                init_run;
  reg                init_write;
  reg                init_finished;
  reg [ROW_BITS-1:0] init_row;

  always @(posedge clk) begin
    if (core_reset) begin
      init_run <= 1'b0;
      init_write <= 1'b0;
      init_finished <= 1'b0;
      init_row <= {ROW_BITS{1'b0}};
    end else if (!init_finished) begin
      init_run <= 1'b1;
      init_write <= ~init_run | ~(&init_row);
      if (init_run) begin
        init_row <= init_row + 1'b1;
        init_finished <= &init_row;
      end
    end
  end

  assign init_done = init_finished;

  // timer sweep

  reg  [15:0]         timer_count;
  reg  [1:0]          timer_owed;
  reg  [ROW_BITS-1:0] timer_row;
  wire                timer_take;
  wire                timer_expire = (timer_count >= timer_last);

  // A visit still owed when the next one falls due has waited a whole
  // period, so timer_owed reaching 2 makes the older visit urgent.
  always @(posedge clk) begin
    if (core_reset) begin
      timer_count <= 16'd0;
      timer_owed <= 2'd0;
    end else if (!init_finished) begin
      timer_count <= 16'd0;
      timer_owed <= 2'd0;
    end else begin
      timer_count <= timer_expire ? 16'd0 : timer_count + 16'd1;
      if (timer_expire && !timer_take && timer_owed != 2'd2) begin
        timer_owed <= timer_owed + 2'd1;
      end else if (!timer_expire && timer_take) begin
        timer_owed <= timer_owed - 2'd1;
      end
    end
  end

  // message queues

  wire        ins_push;
  wire [62:0] ins_entry;
  wire [62:0] ins_head;
  wire        ins_room_one;
  wire        ins_room_two;
  wire        ins_room_three;

  rre_bank_queue #(.WIDTH(63), .DEPTH(2)) u_ins_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (ins_push),
    .push_data  (ins_entry),
    .pop        (ins_valid & ins_ready),
    .out_valid  (ins_valid),
    .out_data   (ins_head),
    .room_one   (ins_room_one),
    .room_two   (ins_room_two),
    .room_three (ins_room_three)
  );

  assign ins_port = ins_head[62];
  assign ins_data = ins_head[61:0];

  wire        prsp_push;
  wire [68:0] prsp_entry;
  wire [68:0] prsp_head;
  wire        prsp_room_one;
  wire        prsp_room_two;
  wire        prsp_room_three;

  rre_bank_queue #(.WIDTH(69), .DEPTH(2)) u_prsp_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (prsp_push),
    .push_data  (prsp_entry),
    .pop        (prsp_valid & prsp_ready),
    .out_valid  (prsp_valid),
    .out_data   (prsp_head),
    .room_one   (prsp_room_one),
    .room_two   (prsp_room_two),
    .room_three (prsp_room_three)
  );

  assign prsp_port = prsp_head[68];
  assign prsp_data = prsp_head[67:0];

  wire        dsc_push;
  wire [32:0] dsc_entry;
  wire        dsc_room_one;
  wire        dsc_room_two;
  wire        dsc_room_three;

  rre_bank_queue #(.WIDTH(33), .DEPTH(2)) u_dsc_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (dsc_push),
    .push_data  (dsc_entry),
    .pop        (dsc_valid & dsc_ready),
    .out_valid  (dsc_valid),
    .out_data   (dsc_data),
    .room_one   (dsc_room_one),
    .room_two   (dsc_room_two),
    .room_three (dsc_room_three)
  );

  // finished descriptors, back to the store
  wire        rel_push;
  wire [9:0]  rel_entry;
  wire        rel_room_one;
  wire        rel_room_two;
  wire        rel_room_three;

  rre_bank_queue #(.WIDTH(10), .DEPTH(REL_DEPTH)) u_rel_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (rel_push),
    .push_data  (rel_entry),
    .pop        (rel_valid & rel_ready),
    .out_valid  (rel_valid),
    .out_data   (rel_data),
    .room_one   (rel_room_one),
    .room_two   (rel_room_two),
    .room_three (rel_room_three)
  );

  // Posts from the link lane to the context lane: ACT, and the SEND of a
  // CLOSE. An entry is {send, ins, port, len, row}.
  wire                 post_push;
  wire [POST_BITS-1:0] post_entry;
  wire                 post_pop;
  wire                 post_valid;
  wire [POST_BITS-1:0] post_head;
  wire                 post_room_one;
  wire                 post_room_two;
  wire                 post_room_three;

  rre_bank_queue #(.WIDTH(POST_BITS), .DEPTH(POST_DEPTH)) u_post_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (post_push),
    .push_data  (post_entry),
    .pop        (post_pop),
    .out_valid  (post_valid),
    .out_data   (post_head),
    .room_one   (post_room_one),
    .room_two   (post_room_two),
    .room_three (post_room_three)
  );

  wire                post_send = post_head[POST_BITS-1];
  wire                post_ins = post_head[POST_BITS-2];
  wire                post_port = post_head[POST_BITS-3];
  wire [12:0]         post_len = post_head[ROW_BITS+12:ROW_BITS];
  wire [ROW_BITS-1:0] post_row = post_head[ROW_BITS-1:0];

  // indirect access

  reg  ind_taken;
  reg  ind_done_q;
  wire ind_free = ind_valid & ~ind_taken;
  wire ctx_pick_ind;
  wire link_pick_ind;

  // each request is taken once, then ignored until ind_valid drops
  always @(posedge clk) begin
    if (core_reset) begin
      ind_taken <= 1'b0;
    end else begin
      ind_taken <= ind_valid & (ind_taken | ctx_pick_ind | link_pick_ind);
    end
  end

  wire [ROW_BITS-1:0] ind_row = ind_qp[10:BANK_BITS];

  // SOP forms: kind 1 with last set is CLOSE, for the link lane
  wire sop0_close = sop0_data[11] & sop0_data[25];
  wire sop1_close = sop1_data[11] & sop1_data[25];

  // context lane: arbitration (odd cycles)

  reg ctx_op_ind;
  reg ctx_op_cnp;
  reg ctx_op_send;
  reg ctx_op_recheck;
  reg ctx_op_act;
  reg ctx_op_timer;
  reg ctx_age;
  reg ctx_ins;

  wire ctx_busy = ctx_op_ind | ctx_op_cnp | ctx_op_send | ctx_op_recheck | ctx_op_act | ctx_op_timer;
  wire ctx_decide = odd & init_finished;

  // the operation in X1 pushes its INS at the end of the next cycle
  wire ins_room = ctx_ins ? ins_room_two : ins_room_one;

  wire want_ind = ind_free & ~ind_link;
  wire want_timer = (timer_owed != 2'd0);

  // round-robin order: CNP, SOP 0, SOP 1, posts
  wire [3:0] ctx_want = {
    post_valid & (~post_ins | ins_room),
    sop1_valid & ~sop1_close & ins_room,
    sop0_valid & ~sop0_close & ins_room,
    cnp_valid
  };

  // While events wait, an urgent visit takes at most one start in four, or a
  // short period would leave them too few starts.
  reg  [1:0] timer_recent;
  wire       want_urgent = timer_owed[1] & ~((timer_recent != 2'd0) & (|ctx_want));

  reg  [1:0] ctx_turn;
  wire [3:0] ctx_first = first_from(ctx_want, ctx_turn);
  wire       ctx_shared = ~want_ind & ~want_urgent;
  wire [3:0] ctx_pick = {4{ctx_shared}} & ctx_first;
  wire       pick_timer = ~want_ind & (want_urgent | (~(|ctx_want) & want_timer));

  assign ctx_pick_ind = ctx_decide & want_ind;
  assign timer_take = ctx_decide & pick_timer;

  reg grant_ind;
  reg grant_cnp;
  reg grant_sop0;
  reg grant_sop1;
  reg grant_post;
  reg grant_timer;

  always @(posedge clk) begin
    if (core_reset) begin
      grant_ind <= 1'b0;
      grant_cnp <= 1'b0;
      grant_sop0 <= 1'b0;
      grant_sop1 <= 1'b0;
      grant_post <= 1'b0;
      grant_timer <= 1'b0;
      timer_recent <= 2'd0;
      ctx_turn <= 2'd0;
    end else begin
      grant_ind <= ctx_decide & want_ind;
      grant_cnp <= ctx_decide & ctx_pick[0];
      grant_sop0 <= ctx_decide & ctx_pick[1];
      grant_sop1 <= ctx_decide & ctx_pick[2];
      grant_post <= ctx_decide & ctx_pick[3];
      grant_timer <= ctx_decide & pick_timer;
      if (ctx_decide) begin
        timer_recent <= pick_timer ? 2'd3 : timer_recent - {1'b0, timer_recent != 2'd0};
      end
      if (ctx_decide && (|ctx_pick)) begin
        ctx_turn <= after(ctx_pick);
      end
    end
  end

  assign cnp_ready = grant_cnp;
  assign post_pop = grant_post;

  always @(posedge clk) begin
    if (core_reset) begin
      timer_row <= {ROW_BITS{1'b0}};
    end else if (grant_timer) begin
      timer_row <= timer_row + 1'b1;
    end
  end

  // context lane: R (even cycles)

  wire ctx_read = grant_ind | grant_cnp | grant_sop0 | grant_sop1 | grant_post | grant_timer;

  wire [36:0] sop_data = grant_sop1 ? sop1_data : sop0_data;
  wire [12:0] read_len = grant_post ? post_len : sop_data[24:12];
  wire [13:0] read_len_up = {1'b0, read_len} + 14'd255;
  wire        read_send = grant_post ? post_send : ((grant_sop0 | grant_sop1) & ~sop_data[11]);
  wire        read_recheck = (grant_sop0 | grant_sop1) & sop_data[11];
  wire        read_act = grant_post & ~post_send;
  wire        read_ins = grant_post ? post_ins : (grant_sop0 | grant_sop1);

  // radix-4 Booth digits of the length, {negative, one, two} each
  wire [14:0] len_bits = {1'b0, read_len, 1'b0};
  reg  [20:0] read_digits;

  integer digit;
  always @(*) begin
    for (digit = 0; digit < 7; digit = digit + 1) begin
      read_digits[3*digit+2] = len_bits[2*digit+2] & ~(len_bits[2*digit+1] & len_bits[2*digit]);
      read_digits[3*digit+1] = len_bits[2*digit+1] ^ len_bits[2*digit];
      read_digits[3*digit] = (len_bits[2*digit+2] & ~len_bits[2*digit+1] & ~len_bits[2*digit]) |
                             (~len_bits[2*digit+2] & len_bits[2*digit+1] & len_bits[2*digit]);
    end
  end

  wire [ROW_BITS-1:0] ctx_read_row =
    ({ROW_BITS{grant_ind}} & ind_row) |
    ({ROW_BITS{grant_cnp}} & cnp_data[10:BANK_BITS]) |
    ({ROW_BITS{grant_sop0 | grant_sop1}} & sop_data[10:BANK_BITS]) |
    ({ROW_BITS{grant_post}} & post_row) |
    ({ROW_BITS{grant_timer}} & timer_row);

  reg [ROW_BITS-1:0] ctx_row;
  reg [20:0]         ctx_digits;
  reg [5:0]          ctx_units;
  reg                ctx_last;
  reg [9:0]          ctx_next;
  reg                ctx_next_valid;
  reg                ctx_port;
  reg                ctx_ind_write;

  // operation held through X1 and X2
  always @(posedge clk) begin
    if (core_reset) begin
      ctx_op_ind <= 1'b0;
      ctx_op_cnp <= 1'b0;
      ctx_op_send <= 1'b0;
      ctx_op_recheck <= 1'b0;
      ctx_op_act <= 1'b0;
      ctx_op_timer <= 1'b0;
      ctx_age <= 1'b0;
      ctx_ins <= 1'b0;
    end else if (!odd) begin
      ctx_op_ind <= grant_ind;
      ctx_op_cnp <= grant_cnp;
      ctx_op_send <= read_send;
      ctx_op_recheck <= read_recheck;
      ctx_op_act <= read_act;
      ctx_op_timer <= grant_timer;
      ctx_age <= grant_timer & timer_age;
      ctx_ins <= read_ins;
    end
  end

  // a posted SEND carries no segment fields, so its INS has done 0
  always @(posedge clk) begin
    if (!odd && ctx_read) begin
      ctx_row <= ctx_read_row;
      ctx_digits <= read_digits;
      ctx_units <= read_len_up[13:8];
      ctx_last <= ~grant_post & sop_data[25];
      ctx_next <= grant_post ? 10'd0 : sop_data[35:26];
      ctx_next_valid <= ~grant_post & sop_data[36];
      ctx_port <= grant_post ? post_port : grant_sop1;
      ctx_ind_write <= ind_write;
    end
  end

  wire [10:0] ctx_qp = qp_of_row(ctx_row);

  // context lane: X1 (odd cycles)

  reg                ctx_w_write;
  reg [ROW_BITS-1:0] ctx_w_row;
  reg                ctx_w_send;
  reg                ctx_w_held;
  reg                ctx_w_ind;
  reg [19:0]         res_rc;
  reg [19:0]         res_rt;
  reg [11:0]         res_alpha;
  reg [3:0]          res_t_stage;
  reg [3:0]          res_bc_stage;
  reg [15:0]         res_byte_count;
  reg                res_cnp_seen;
  reg [29:0]         res_nst;

  // W computes the interval from rc, for the RAM and the forward path; the
  // init sweep writes the interval of RATE_MAX
  wire [19:0] interval_rate = init_finished ? res_rc : rate_max;
  wire [13:0] res_int_mant;
  wire [4:0]  res_int_exp;

  rre_bank_interval u_interval (
    .rc       (interval_rate),
    .mantissa (res_int_mant),
    .exponent (res_int_exp)
  );

  wire [127:0] ctx_w_word = {
    2'b00,
    res_nst,
    res_int_exp,
    res_int_mant,
    res_cnp_seen,
    res_byte_count,
    res_bc_stage,
    res_t_stage,
    res_alpha,
    res_rt,
    res_rc
  };

  wire [MACROS*128-1:0] ctx_rdata;
  wire [9:0]            ctx_row_wide = {{(10-ROW_BITS){1'b0}}, ctx_row};
  wire [127:0]          ctx_ram_word = ctx_rdata[ctx_row_wide[9:8]*128 +: 128];

  // Forward mux. Its select is held in four copies, one for each group of
  // fields, to keep the fan-out off the SRAM paths.
  reg  [3:0]   ctx_forward;
  wire [127:0] ctx_word;

  assign ctx_word[51:0] = ctx_forward[0] ? ctx_w_word[51:0] : ctx_ram_word[51:0];
  assign ctx_word[76:52] = ctx_forward[1] ? ctx_w_word[76:52] : ctx_ram_word[76:52];
  assign ctx_word[95:77] = ctx_forward[2] ? ctx_w_word[95:77] : ctx_ram_word[95:77];
  assign ctx_word[127:96] = ctx_forward[3] ? ctx_w_word[127:96] : ctx_ram_word[127:96];

  wire [19:0] x_rc = ctx_word[19:0];
  wire [11:0] x_alpha = ctx_word[51:40];
  wire [3:0]  x_t_stage = ctx_word[55:52];
  wire [3:0]  x_bc_stage = ctx_word[59:56];
  wire [15:0] x_byte_count = ctx_word[75:60];
  wire [13:0] x_int_mant = ctx_word[90:77];
  wire [4:0]  x_int_exp = ctx_word[95:91];
  wire [29:0] x_nst = ctx_word[125:96];

  // rc * 8192 less rc * alpha, with the twelve partial products inverted,
  // reduced to three carry-save rows
  wire [13*35-1:0] cut_terms;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin : g_cut
      assign cut_terms[bit_index*35 +: 35] = ~({35{x_alpha[bit_index]}} & ({15'd0, x_rc} << bit_index));
    end
  endgenerate

  assign cut_terms[12*35 +: 35] = {2'd0, x_rc, 13'd0};

  wire [3*35-1:0] cut_partial;

  rre_bank_compress u_cut_compress (
    .terms   (cut_terms),
    .partial (cut_partial)
  );

  // interval per byte as a plain number with 16 fraction bits of a time unit
  wire [3:0]  interval_shift = 4'd3 - x_int_exp[3:0];
  wire [26:0] interval = {13'd0, x_int_mant} << interval_shift;

  // stage counts and the increase that they select
  wire [3:0] t_stage_up = (x_t_stage == 4'd15) ? 4'd15 : x_t_stage + 4'd1;
  wire [3:0] bc_stage_up = (x_bc_stage == 4'd15) ? 4'd15 : x_bc_stage + 4'd1;
  wire       ctx_sweep = ctx_op_timer & ~ctx_age;
  wire [3:0] stage_t = ctx_sweep ? t_stage_up : x_t_stage;
  wire [3:0] stage_b = ctx_op_send ? bc_stage_up : x_bc_stage;
  wire       t_past = stage_t > stage_f;
  wire       b_past = stage_b > stage_f;
  wire [3:0] stage_min = (stage_t < stage_b) ? stage_t : stage_b;

  // byte counter and its limit
  // The room left below the limit comes from registers alone, so the count
  // from the SRAM meets a plain compare.
  wire [16:0] byte_sum = {1'b0, x_byte_count} + {11'd0, ctx_units};
  wire [17:0] byte_room = 18'd0 - ({12'd0, ctx_units} + byte_limit_neg);
  wire        byte_event = byte_room[17] | ~less({8'd0, x_byte_count}, {7'd0, byte_room[16:0]});

  // Alpha terms. The decay is alpha >> g, rounded up by the bits that the
  // shift drops.
  wire [12:0] alpha_gap = 13'd4096 - {1'b0, x_alpha};
  wire [11:0] alpha_shifted = x_alpha >> gain;
  wire        alpha_dropped = |(x_alpha & gain_mask);

  // time comparisons against now (this cycle is the operation's X1)
  // Each test looks at bits 29 to 23 of a difference alone. Those are the
  // difference of the top seven bits less a borrow from the low bits, so a
  // 19-bit compare picks one of two 7-bit tests and no 30-bit carry follows
  // the SRAM read.
  wire [25:0] time_base = ctx_op_send ? now_less_burst : now;
  wire [6:0]  nst_top = x_nst[29:23];
  wire        below_now = less({5'd0, x_nst[22:4]}, {5'd0, now[18:0]});
  wire        below_burst = less({5'd0, x_nst[22:4]}, {5'd0, now_less_burst[18:0]});
  wire        above_now = less({1'b0, now[18:0], 4'd0}, {1'b0, x_nst[22:0]});
  wire        later_now = below_now ? (nst_top == now_top_up) : (nst_top == now[25:19]);
  wire        later_burst = below_burst ? (nst_top == burst_top_up) : (nst_top == now_less_burst[25:19]);
  wire [6:0]  behind_top = now[25:19] - nst_top;
  wire        far_behind = (behind_top[6:5] != 2'b00) & (behind_top != (above_now ? 7'd32 : 7'h7f));

  reg [127:0] ctx_m_word;
  reg [104:0] ctx_m_cut;
  reg [26:0]  ctx_m_interval;
  reg [3:0]   ctx_m_t_stage;
  reg [3:0]   ctx_m_bc_stage;
  reg         ctx_m_hyper;
  reg         ctx_m_additive;
  reg [3:0]   ctx_m_stage_min;
  reg [15:0]  ctx_m_byte_sum;
  reg         ctx_m_byte_event;
  reg [12:0]  ctx_m_alpha_gap;
  reg [11:0]  ctx_m_alpha_shifted;
  reg         ctx_m_alpha_dropped;
  reg         ctx_m_later_now;
  reg         ctx_m_later_burst;
  reg         ctx_m_pull;
  reg [25:0]  ctx_m_base;
  reg         ctx_m_cut_rate;

  always @(posedge clk) begin
    if (odd && ctx_busy) begin
      ctx_m_word <= ctx_word;
      ctx_m_cut <= cut_partial;
      ctx_m_interval <= interval;
      ctx_m_t_stage <= stage_t;
      ctx_m_bc_stage <= stage_b;
      ctx_m_hyper <= t_past & b_past;
      ctx_m_additive <= t_past ^ b_past;
      ctx_m_stage_min <= (t_past & b_past) ? stage_min : 4'd0;
      ctx_m_byte_sum <= byte_sum[15:0];
      ctx_m_byte_event <= byte_event;
      ctx_m_alpha_gap <= alpha_gap;
      ctx_m_alpha_shifted <= alpha_shifted;
      ctx_m_alpha_dropped <= alpha_dropped;
      ctx_m_later_now <= later_now;
      ctx_m_later_burst <= later_burst;
      ctx_m_pull <= far_behind;
      ctx_m_base <= time_base;
      ctx_m_cut_rate <= ctx_op_cnp;
    end
  end

  // context lane: X2 (even cycles)

  wire [19:0] m_rc = ctx_m_word[19:0];
  wire [19:0] m_rt = ctx_m_word[39:20];
  wire [11:0] m_alpha = ctx_m_word[51:40];
  wire [3:0]  m_t_stage = ctx_m_word[55:52];
  wire [3:0]  m_bc_stage = ctx_m_word[59:56];
  wire [15:0] m_byte_count = ctx_m_word[75:60];
  wire        m_cnp_seen = ctx_m_word[76];
  wire [29:0] m_nst = ctx_m_word[125:96];

  // The flags that pick the rate and the base time join the held operation
  // here rather than in X1, so X1's compares end at a register of their own.
  wire m_raise = (ctx_sweep & ~m_cnp_seen) | (ctx_op_send & ctx_m_byte_event);
  wire m_keep_rate = ~ctx_op_cnp & ~ctx_op_ind & ~m_raise;
  wire m_later = ctx_op_send ? ctx_m_later_burst : ctx_m_later_now;

  // Rate cut. The cut rate is (rc * 8192 + 8191 - product) >> 13, which is
  // rc less the truncated product. X1 leaves rc * 8192 less the product in
  // three carry-save rows, and the rounding and the comparisons join them
  // here in one carry-save sum.
  wire [69:0] cut_a = add3(ctx_m_cut[34:0], ctx_m_cut[69:35], ctx_m_cut[104:70]);

  wire [69:0] cut_value_d = add3(cut_a[34:0], cut_a[69:35], CUT_ROUND);
  wire [69:0] cut_low_d = add3(cut_a[34:0], cut_a[69:35], cut_low_limit);
  wire [69:0] cut_high_d = add3(cut_a[34:0], cut_a[69:35], cut_high_limit);

  wire [34:0] cut_value_sum = cut_value_d[34:0] + cut_value_d[69:35];
  wire [34:0] cut_low_sum = cut_low_d[34:0] + cut_low_d[69:35];
  wire [34:0] cut_high_sum = cut_high_d[34:0] + cut_high_d[69:35];

  wire [19:0] cut_value = cut_value_sum[32:13];
  wire        cut_low = cut_low_sum[34];
  wire        cut_high = ~cut_high_sum[34];

  // Increase. RATE_HAI * (min(T, B) - F) is RATE_HAI * min(T, B) in two
  // radix-4 rows plus the constant -RATE_HAI * F. X1 leaves min(T, B) at 0
  // unless the increase is hyper.
  wire [26:0] hai_once = {7'd0, rate_hai};
  wire [26:0] hai_twice = {6'd0, rate_hai, 1'b0};
  wire [26:0] hai_thrice = {5'd0, hai_triple};
  reg  [26:0] step_low;
  reg  [26:0] step_high;

  always @(*) begin
    case (ctx_m_stage_min[1:0])
      2'd0: step_low = 27'd0;
      2'd1: step_low = hai_once;
      2'd2: step_low = hai_twice;
      default: step_low = hai_thrice;
    endcase
    case (ctx_m_stage_min[3:2])
      2'd0: step_high = 27'd0;
      2'd1: step_high = hai_once << 2;
      2'd2: step_high = hai_twice << 2;
      default: step_high = hai_thrice << 2;
    endcase
  end

  wire [34:0] raise_offset = {8'd0, ({27{ctx_m_hyper}} & hyper_offset) | ({27{ctx_m_additive}} & {7'd0, rate_ai})};
  wire [34:0] mean_rc_row = {15'd0, m_rc};

  // The target, the mean with rc and their comparisons are six-row sums
  // at most, three levels each: the rows from the stage count, the offset
  // with rc, and each constant.
  wire [69:0] raise_a = add3({15'd0, m_rt}, {8'd0, step_low}, {8'd0, step_high});
  wire [69:0] mean_a = add3(raise_offset, mean_rc_row, 35'd0);
  wire [69:0] mean_low_a = add3(raise_offset, mean_rc_row, {8'd0, mean_low_limit});
  wire [69:0] mean_high_a = add3(raise_offset, mean_rc_row, {8'd0, mean_high_limit});
  wire [69:0] over_a = add3(raise_offset, {8'd0, over_limit}, 35'd0);

  wire [69:0] raise_b = add3(raise_a[34:0], raise_a[69:35], raise_offset);
  wire [69:0] mean_b = add3(raise_a[34:0], raise_a[69:35], mean_a[34:0]);
  wire [69:0] mean_low_b = add3(raise_a[34:0], raise_a[69:35], mean_low_a[34:0]);
  wire [69:0] mean_high_b = add3(raise_a[34:0], raise_a[69:35], mean_high_a[34:0]);
  wire [69:0] over_b = add3(raise_a[34:0], raise_a[69:35], over_a[34:0]);

  wire [69:0] mean_c = add3(mean_b[34:0], mean_b[69:35], mean_a[69:35]);
  wire [69:0] mean_low_c = add3(mean_low_b[34:0], mean_low_b[69:35], mean_low_a[69:35]);
  wire [69:0] mean_high_c = add3(mean_high_b[34:0], mean_high_b[69:35], mean_high_a[69:35]);
  wire [69:0] over_c = add3(over_b[34:0], over_b[69:35], over_a[69:35]);

  wire [26:0] raised = raise_b[26:0] + raise_b[61:35];
  wire [26:0] over_sum = over_c[26:0] + over_c[61:35];
  wire [26:0] mean_sum = mean_c[26:0] + mean_c[61:35];
  wire [26:0] mean_low_sum = mean_low_c[26:0] + mean_low_c[61:35];
  wire [26:0] mean_high_sum = mean_high_c[26:0] + mean_high_c[61:35];

  wire over = ~over_sum[26];
  wire mean_low = mean_low_sum[26];
  wire mean_high = ~mean_high_sum[26];

  // the mean when the target is capped at RATE_MAX
  wire [20:0] capped_sum = {1'b0, rate_max} + {1'b0, m_rc};
  wire [22:0] capped_low_sum = {3'd0, m_rc} + capped_low_limit;
  wire [22:0] capped_high_sum = {3'd0, m_rc} + capped_high_limit;
  wire        capped_low = capped_low_sum[22];
  wire        capped_high = ~capped_high_sum[22];

  // New rates. Each candidate is an AND-OR of one-hot picks, so a late sign
  // passes two gates to the register and never a chain of muxes. The flags
  // from X1 pick the operation.
  wire raise_pick_low = over ? capped_low : mean_low;
  wire raise_pick_max = ~raise_pick_low & (over ? capped_high : mean_high);
  wire raise_pick_mean = ~over & ~mean_low & ~mean_high;
  wire raise_pick_capped = over & ~capped_low & ~capped_high;
  wire cut_pick_max = ~cut_low & cut_high;
  wire cut_pick_value = ~cut_low & ~cut_high;

  wire [19:0] raise_rc = ({20{raise_pick_low}} & rate_low) |
                         ({20{raise_pick_max}} & rate_max) |
                         ({20{raise_pick_mean}} & mean_sum[20:1]) |
                         ({20{raise_pick_capped}} & capped_sum[20:1]);
  wire [19:0] cut_rc = ({20{cut_low}} & rate_low) |
                       ({20{cut_pick_max}} & rate_max) |
                       ({20{cut_pick_value}} & cut_value);

  wire [19:0] new_rc = ({20{m_raise}} & raise_rc) |
                       ({20{ctx_m_cut_rate}} & cut_rc) |
                       ({20{m_keep_rate}} & m_rc) |
                       ({20{ctx_op_ind}} & ind_wdata[19:0]);
  wire [19:0] new_rt = ({20{m_raise & over}} & rate_max) |
                       ({20{m_raise & ~over}} & raised[19:0]) |
                       ({20{ctx_m_cut_rate}} & m_rc) |
                       ({20{m_keep_rate}} & m_rt) |
                       ({20{ctx_op_ind}} & ind_wdata[39:20]);

  // alpha
  wire [12:0] alpha_rise = ctx_m_alpha_gap >> gain;
  wire [12:0] alpha_up = {1'b0, m_alpha} + alpha_rise;
  wire [11:0] alpha_down = m_alpha - ctx_m_alpha_shifted - {11'd0, ctx_m_alpha_dropped};

  // Next-send time: base + ((len * interval) >> 16) in one carry-save tree
  // of the seven Booth rows, a fix row and the base. Each digit is
  // {negative, one, two}. A negative row is its magnitude inverted with a
  // one added at its low end, and every row has its sign bit flipped
  // against the constant of the fix row instead of a sign extension.
  wire [29:0] pace_base = m_later ? m_nst : {ctx_m_base, 4'd0};
  wire [45:0] pace_rows [0:6];
  wire [6:0]  pace_negative;

  genvar digit_index;
  generate
    for (digit_index = 0; digit_index < 7; digit_index = digit_index + 1) begin : g_pace_row
      wire        negate = ctx_digits[3*digit_index+2];
      wire        one = ctx_digits[3*digit_index+1];
      wire        two = ctx_digits[3*digit_index];
      wire [28:0] magnitude = ({29{one}} & {2'b00, ctx_m_interval}) | ({29{two}} & {1'b0, ctx_m_interval, 1'b0});
      wire [28:0] signed_row = magnitude ^ {29{negate}};

      assign pace_rows[digit_index] = {17'd0, ~signed_row[28], signed_row[27:0]} << (2 * digit_index);
      assign pace_negative[digit_index] = negate;
    end
  endgenerate

  // minus the sum of 2^(28 + 2k) over the seven rows, and the negative ones
  localparam [45:0] SIGN_FIX = 46'h3eaab0000000;

  wire [45:0] pace_fix = SIGN_FIX | {33'd0, pace_negative[6], 1'b0, pace_negative[5], 1'b0, pace_negative[4], 1'b0,
                                     pace_negative[3], 1'b0, pace_negative[2], 1'b0, pace_negative[1], 1'b0,
                                     pace_negative[0]};

  // 9 to 6 to 4 to 3 to 2
  wire [91:0] pace_a = add3_long(pace_rows[0], pace_rows[1], pace_rows[2]);
  wire [91:0] pace_b = add3_long(pace_rows[3], pace_rows[4], pace_rows[5]);
  wire [91:0] pace_c = add3_long(pace_rows[6], pace_fix, {pace_base, 16'd0});
  wire [91:0] pace_d = add3_long(pace_a[45:0], pace_a[91:46], pace_b[45:0]);
  wire [91:0] pace_e = add3_long(pace_b[91:46], pace_c[45:0], pace_c[91:46]);
  wire [91:0] pace_f = add3_long(pace_d[45:0], pace_d[91:46], pace_e[45:0]);
  wire [91:0] pace_g = add3_long(pace_f[45:0], pace_f[91:46], pace_e[91:46]);
  wire [45:0] pace_total = pace_g[45:0] + pace_g[91:46];
  wire [29:0] pace_nst = pace_total[45:16];

  wire [29:0] pulled_nst = {ctx_m_base[25:24] - 2'd1, ctx_m_base[23:0], 4'd0};

  reg [11:0] new_alpha;
  reg [3:0]  new_t_stage;
  reg [3:0]  new_bc_stage;
  reg [15:0] new_byte_count;
  reg        new_cnp_seen;
  reg [29:0] new_nst;

  always @(*) begin
    new_alpha = m_alpha;
    new_t_stage = m_t_stage;
    new_bc_stage = m_bc_stage;
    new_byte_count = m_byte_count;
    new_cnp_seen = m_cnp_seen;
    new_nst = m_nst;

    if (ctx_op_ind) begin
      new_alpha = ind_wdata[51:40];
      new_t_stage = ind_wdata[55:52];
      new_bc_stage = ind_wdata[59:56];
      new_byte_count = ind_wdata[75:60];
      new_cnp_seen = ind_wdata[76];
      new_nst = ind_wdata[125:96];
    end

    if (ctx_op_cnp) begin
      new_alpha = alpha_up[11:0];
      new_t_stage = 4'd0;
      new_bc_stage = 4'd0;
      new_byte_count = 16'd0;
      new_cnp_seen = 1'b1;
    end

    if (ctx_sweep) begin
      if (m_cnp_seen) begin
        new_cnp_seen = 1'b0;
      end else begin
        new_alpha = alpha_down;
        new_t_stage = ctx_m_t_stage;
      end
    end

    if (ctx_op_timer) begin
      if (ctx_m_pull) begin
        new_nst = pulled_nst;
      end
    end

    if (ctx_op_send) begin
      new_nst = pace_nst;
      if (ctx_m_byte_event) begin
        new_byte_count = 16'd0;
        new_bc_stage = ctx_m_bc_stage;
      end else begin
        new_byte_count = ctx_m_byte_sum;
      end
    end
  end

  wire ctx_writes = (ctx_op_ind & ctx_ind_write) | ctx_op_cnp | ctx_op_timer | ctx_op_send;

  // the operation read now follows, two cycles behind, the one in X2
  always @(posedge clk) begin
    if (!odd) begin
      ctx_forward <= {4{ctx_writes & (ctx_row == ctx_read_row)}};
    end
  end

  // Result register. It loads in every cycle, without enable or reset, to
  // keep a mux off the end of X2. Only the value loaded at the end of an
  // X2 cycle is ever used, in the next cycle, and only after a write.
  always @(posedge clk) begin
    res_rc <= new_rc;
    res_rt <= new_rt;
    res_alpha <= new_alpha;
    res_t_stage <= new_t_stage;
    res_bc_stage <= new_bc_stage;
    res_byte_count <= new_byte_count;
    res_cnp_seen <= new_cnp_seen;
    res_nst <= new_nst;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      ctx_w_write <= 1'b0;
    end else if (!odd) begin
      ctx_w_write <= ctx_writes;
    end
  end

  always @(posedge clk) begin
    if (!odd && ctx_writes) begin
      ctx_w_row <= ctx_row;
      ctx_w_send <= ctx_op_send;
      ctx_w_held <= ctx_op_send & ctx_next_valid & ~ctx_last;
      ctx_w_ind <= ctx_op_ind;
    end
  end

  // INS for SEND, RECHECK and ACT. A held SEND (next valid without last)
  // comes from a segmenter that keeps pacing the QP itself, so its INS goes
  // back to that segmenter with the new time's fraction and the interval in
  // place of the next pointer.
  wire        ctx_hold = ctx_next_valid & ~ctx_last;
  wire [25:0] ins_time = ctx_op_send ? pace_nst[29:4] : ((ctx_op_act & ~m_later) ? ctx_m_base : m_nst[29:4]);
  wire [18:0] ins_interval = ctx_m_word[95:77];

  assign ins_push = ~odd & ctx_ins;
  assign ins_entry = {
    ctx_port,
    ins_interval[18:6],
    ctx_op_send & ctx_next_valid,
    (ctx_op_send & ctx_hold) ? {pace_nst[3:0], ins_interval[5:0]} : (ctx_op_send ? ctx_next : 10'd0),
    ctx_op_send & ctx_last,
    ins_time,
    ctx_qp
  };

  // context RAM (W in odd cycles)

  wire ctx_write = odd & ctx_w_write;
  wire ctx_ce = init_write | ctx_read | ctx_write;
  wire ctx_we = init_write | ctx_write;

  // the init word: rates at RATE_MAX, alpha at 4095, the rest 0
  wire [127:0] ctx_init_word = {32'd0, res_int_exp, res_int_mant, 17'd0, 8'd0, 12'd4095, rate_max, rate_max};
  wire [127:0] ctx_wdata = init_finished ? ctx_w_word : ctx_init_word;

  wire [ROW_BITS-1:0] ctx_addr_row = init_write ? init_row : (odd ? ctx_w_row : ctx_read_row);
  wire [9:0]          ctx_addr_wide = {{(10-ROW_BITS){1'b0}}, ctx_addr_row};

  genvar macro;
  generate
    for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_ctx_ram
      localparam [1:0] PLACE = macro;

      rre_sram_256x128 u_ram (
        .clk   (clk),
        .ce    (ctx_ce & (ctx_addr_wide[9:8] == PLACE)),
        .we    (ctx_we),
        .addr  (ctx_addr_wide[7:0]),
        .wdata (ctx_wdata),
        .rdata (ctx_rdata[macro*128 +: 128])
      );
    end
  endgenerate

  // Fast QPs. A QP whose interval is short is kept here with its interval
  // and time, written from W after each update of its row and from X2 of its
  // ACT, so that the POP that lists it can pass both to the segmenter. The
  // interval keeps its exponent less 15 and the time its low 16 bits, which
  // the segmenter extends from its own count. A held SEND takes no new word,
  // because its QP is in a train and listed nowhere until the train ends.
  // An indirect write clears the QP's word, because it may move the time
  // anywhere and the segmenter reads the low bits as lying within a slot.
  wire [FAST_WORDS-1:0]          fast_valid;
  wire [FAST_WORDS*ROW_BITS-1:0] fast_row;
  wire [FAST_WORDS*17-1:0]       fast_interval;
  wire [FAST_WORDS*16-1:0]       fast_nst;
  reg  [1:0]                     fast_replace;

  wire                fast_write = (odd & ctx_w_write) | (~odd & ctx_op_act);
  wire [ROW_BITS-1:0] fast_write_row = odd ? ctx_w_row : ctx_row;
  wire [18:0]         fast_write_interval = odd ? {res_int_exp, res_int_mant} : ctx_m_word[95:77];
  wire [15:0]         fast_write_nst = odd ? res_nst[15:0] : m_nst[15:0];
  wire [16:0]         fast_write_short = {fast_write_interval[16:14] - 3'd7, fast_write_interval[13:0]};
  wire                fast_write_new = ~odd | (ctx_w_send & ~ctx_w_held);
  wire                fast_write_keep = fast_quick & ~(odd & ctx_w_ind);
  wire                fast_quick = (fast_write_interval[18:14] >= FAST_EXPONENT);
  wire [FAST_WORDS-1:0] fast_write_hit;
  wire                fast_take = fast_write & ~(|fast_write_hit) & fast_quick & fast_write_new;

  // Each entry is a register set of its own, written by its own enables.
  genvar fast_index;
  generate
    for (fast_index = 0; fast_index < FAST_WORDS; fast_index = fast_index + 1) begin : g_fast
      localparam [1:0] ENTRY = fast_index;

      reg                entry_valid;
      reg [ROW_BITS-1:0] entry_row;
      reg [16:0]         entry_interval;
      reg [15:0]         entry_nst;

      wire hit  = entry_valid & (entry_row == fast_write_row);
      wire take = fast_take & (fast_replace == ENTRY);

      always @(posedge clk) begin
        if (core_reset) begin
          entry_valid <= 1'b0;
        end else if (fast_write & hit) begin
          entry_valid <= fast_write_keep;
        end else if (take) begin
          entry_valid <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if ((fast_write & hit) | take) begin
          entry_interval <= fast_write_short;
          entry_nst <= fast_write_nst;
        end
        if (take) begin
          entry_row <= fast_write_row;
        end
      end

      assign fast_write_hit[fast_index] = hit;
      assign fast_valid[fast_index] = entry_valid;
      assign fast_row[fast_index*ROW_BITS +: ROW_BITS] = entry_row;
      assign fast_interval[fast_index*17 +: 17] = entry_interval;
      assign fast_nst[fast_index*16 +: 16] = entry_nst;
    end
  endgenerate

  always @(posedge clk) begin
    if (core_reset) begin
      fast_replace <= 2'd0;
    end else if (fast_take) begin
      fast_replace <= fast_replace + 2'd1;
    end
  end

  // link lane: arbitration (any cycle)

  reg link_op_ind;
  reg link_op_nxt;
  reg link_op_pop;
  reg link_op_link;
  reg link_op_close;
  reg link_op_enq;

  // messages that the operations in R and X1 may still push
  reg read_may_dsc;
  reg read_may_rel;
  reg read_may_post;
  reg read_may_prsp;
  reg link_may_dsc;
  reg link_may_rel;
  reg link_may_post;
  reg link_may_prsp;

  wire dsc_room = (read_may_dsc & link_may_dsc) ? dsc_room_three :
                  ((read_may_dsc | link_may_dsc) ? dsc_room_two : dsc_room_one);
  wire rel_room = (read_may_rel & link_may_rel) ? rel_room_three :
                  ((read_may_rel | link_may_rel) ? rel_room_two : rel_room_one);
  wire post_room = (read_may_post & link_may_post) ? post_room_three :
                   ((read_may_post | link_may_post) ? post_room_two : post_room_one);
  wire prsp_room = (read_may_prsp & link_may_prsp) ? prsp_room_three :
                   ((read_may_prsp | link_may_prsp) ? prsp_room_two : prsp_room_one);
  wire done_room = dsc_room & rel_room;
  wire close_room = done_room & post_room;

  // an operation starts only when the word buffer has an entry for it
  wire words_one;
  wire words_two;
  wire link_read;
  wire words_room = link_read ? words_two : words_one;
  wire link_decide = init_finished & words_room;

  reg grant_link_ind;
  reg grant_nxt;
  reg grant_lop0;
  reg grant_lop1;
  reg grant_close0;
  reg grant_close1;
  reg grant_enq;

  // a message taken in this cycle is still at the head of its channel
  wire lop0_room = lop0_data[11] ? (~lop0_data[24] | done_room) : prsp_room;
  wire lop1_room = lop1_data[11] ? (~lop1_data[24] | done_room) : prsp_room;
  wire lop0_ask = lop0_valid & ~grant_lop0 & lop0_room;
  wire lop1_ask = lop1_valid & ~grant_lop1 & lop1_room;
  wire close_ask0 = sop0_valid & sop0_close & ~grant_close0 & close_room;
  wire close_ask1 = sop1_valid & sop1_close & ~grant_close1 & close_room;

  wire want_link_ind = ind_free & ind_link;
  wire want_nxt = nxt_valid & ~grant_nxt & rel_room;
  wire want_enq = enq_valid & ~grant_enq & dsc_room & post_room;

  // round-robin order: LOP 0, LOP 1, CLOSE 0, CLOSE 1
  wire [3:0] link_want = {close_ask1, close_ask0, lop1_ask, lop0_ask};

  // ENQ and the round-robin group take turns when both want the lane
  reg  [1:0] link_turn;
  reg        enq_turn;
  // A waiting CLOSE holds up its whole segmenter, so CLOSE goes ahead of LOP.
  wire [3:0] link_ahead = (link_want[3] | link_want[2]) ? {link_want[3:2], 2'b00} : link_want;
  wire [3:0] link_first = first_from(link_ahead, link_turn);
  wire       link_shared = ~want_link_ind & ~want_nxt;
  wire       enq_first = want_enq & (enq_turn | ~(|link_want));
  wire [3:0] link_pick = {4{link_shared & ~enq_first}} & link_first;
  wire       pick_nxt = ~want_link_ind & want_nxt;
  wire       pick_enq = link_shared & enq_first;
  wire       enq_contest = link_shared & want_enq & (|link_want);

  assign link_pick_ind = link_decide & want_link_ind;

  wire pick_done = (link_pick[0] & lop0_data[11] & lop0_data[24]) |
                   (link_pick[1] & lop1_data[11] & lop1_data[24]) |
                   link_pick[2] | link_pick[3];
  wire pick_pop = (link_pick[0] & ~lop0_data[11]) | (link_pick[1] & ~lop1_data[11]);

  always @(posedge clk) begin
    if (core_reset) begin
      grant_link_ind <= 1'b0;
      grant_nxt <= 1'b0;
      grant_lop0 <= 1'b0;
      grant_lop1 <= 1'b0;
      grant_close0 <= 1'b0;
      grant_close1 <= 1'b0;
      grant_enq <= 1'b0;
      read_may_dsc <= 1'b0;
      read_may_rel <= 1'b0;
      read_may_post <= 1'b0;
      read_may_prsp <= 1'b0;
      link_turn <= 2'd0;
      enq_turn <= 1'b0;
    end else begin
      grant_link_ind <= link_decide & want_link_ind;
      grant_nxt <= link_decide & pick_nxt;
      grant_lop0 <= link_decide & link_pick[0];
      grant_lop1 <= link_decide & link_pick[1];
      grant_close0 <= link_decide & link_pick[2];
      grant_close1 <= link_decide & link_pick[3];
      grant_enq <= link_decide & pick_enq;
      read_may_dsc <= link_decide & (pick_enq | pick_done);
      read_may_rel <= link_decide & (pick_nxt | pick_done);
      read_may_post <= link_decide & (pick_enq | link_pick[2] | link_pick[3]);
      read_may_prsp <= link_decide & pick_pop;
      if (link_decide && (|link_pick)) begin
        link_turn <= after(link_pick);
      end
      if (link_decide && enq_contest) begin
        enq_turn <= ~enq_turn;
      end
    end
  end

  assign nxt_ready = grant_nxt;
  assign lop0_ready = grant_lop0;
  assign lop1_ready = grant_lop1;
  assign enq_ready = grant_enq;
  assign sop0_ready = grant_sop0 | grant_close0;
  assign sop1_ready = grant_sop1 | grant_close1;

  // link lane: R, the buffer lookup and the macro read on a miss

  assign link_read = grant_link_ind | grant_nxt | grant_lop0 | grant_lop1 | grant_close0 | grant_close1 | grant_enq;

  wire [35:0] lop_data = grant_lop1 ? lop1_data : lop0_data;
  wire [36:0] close_data = grant_close1 ? sop1_data : sop0_data;
  wire        read_close = grant_close0 | grant_close1;
  wire        read_lop = grant_lop0 | grant_lop1;

  wire [ROW_BITS-1:0] link_read_row =
    ({ROW_BITS{grant_link_ind}} & ind_row) |
    ({ROW_BITS{grant_nxt}} & nxt_data[10:BANK_BITS]) |
    ({ROW_BITS{read_lop}} & lop_data[10:BANK_BITS]) |
    ({ROW_BITS{read_close}} & close_data[10:BANK_BITS]) |
    ({ROW_BITS{grant_enq}} & enq_data[10:BANK_BITS]);

  wire [9:0] read_next = grant_nxt ? nxt_data[20:11] : (read_close ? close_data[35:26] : lop_data[34:25]);

  reg [ROW_BITS-1:0] link_row;
  reg                link_channel;
  reg [9:0]          link_desc;
  reg                link_port;
  reg [10:0]         link_below;
  reg                link_below_valid;
  reg                link_done;
  reg [9:0]          link_next;
  reg                link_next_valid;
  reg [12:0]         link_len;
  reg                link_ind_write;
  reg                link_fast;
  reg [16:0]         link_fast_interval;
  reg [15:0]         link_fast_nst;

  reg                look_fast;
  reg [16:0]         look_fast_interval;
  reg [15:0]         look_fast_nst;
  integer            look_word;

  always @(*) begin
    look_fast = 1'b0;
    look_fast_interval = 17'd0;
    look_fast_nst = 16'd0;
    for (look_word = 0; look_word < FAST_WORDS; look_word = look_word + 1) begin
      if (fast_valid[look_word] && fast_row[look_word*ROW_BITS +: ROW_BITS] == link_read_row) begin
        look_fast = 1'b1;
        look_fast_interval = look_fast_interval | fast_interval[look_word*17 +: 17];
        look_fast_nst = look_fast_nst | fast_nst[look_word*16 +: 16];
      end
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      link_op_ind <= 1'b0;
      link_op_nxt <= 1'b0;
      link_op_pop <= 1'b0;
      link_op_link <= 1'b0;
      link_op_close <= 1'b0;
      link_op_enq <= 1'b0;
      link_may_dsc <= 1'b0;
      link_may_rel <= 1'b0;
      link_may_post <= 1'b0;
      link_may_prsp <= 1'b0;
    end else begin
      link_op_ind <= grant_link_ind;
      link_op_nxt <= grant_nxt;
      link_op_pop <= read_lop & ~lop_data[11];
      link_op_link <= read_lop & lop_data[11];
      link_op_close <= read_close;
      link_op_enq <= grant_enq;
      link_may_dsc <= read_may_dsc;
      link_may_rel <= read_may_rel;
      link_may_post <= read_may_post;
      link_may_prsp <= read_may_prsp;
    end
  end

  always @(posedge clk) begin
    if (link_read) begin
      link_row <= link_read_row;
      link_channel <= grant_lop1;
      link_desc <= enq_data[20:11];
      link_port <= enq_data[21];
      link_below <= lop_data[22:12];
      link_below_valid <= lop_data[23];
      link_done <= lop_data[24];
      link_next <= read_next;
      link_next_valid <= read_close ? close_data[36] : lop_data[35];
      link_len <= close_data[24:12];
      link_ind_write <= ind_write;
      link_fast <= look_fast;
      link_fast_interval <= look_fast_interval;
      link_fast_nst <= look_fast_nst;
    end
  end

  wire [10:0] link_qp = qp_of_row(link_row);

  // link lane: X1, the word from the buffer or the macro; the result goes
  // back into the buffer

  wire [33:0] link_new_word;
  reg         link_writes;
  wire        link_hit;
  wire        link_from_buffer;
  wire [33:0] link_buffer_word;
  wire [33:0] link_answer_word;
  wire        link_flush;
  wire [ROW_BITS-1:0] link_flush_row;
  wire [33:0]         link_flush_word;

  rre_bank_words #(.ROW_BITS(ROW_BITS), .WORDS(LINK_WORDS)) u_link_words (
    .clk          (clk),
    .core_reset   (core_reset),
    .look_valid   (link_read),
    .look_row     (link_read_row),
    .look_hit     (link_hit),
    .update_word  (link_new_word),
    .update_dirty (link_writes),
    .from_buffer  (link_from_buffer),
    .buffer_word  (link_buffer_word),
    .answer_word  (link_answer_word),
    .flush        (link_flush),
    .flush_row    (link_flush_row),
    .flush_word   (link_flush_word),
    .spare_one    (words_one),
    .spare_two    (words_two)
  );

  wire [MACROS*34-1:0] link_rdata;
  wire [9:0]           link_row_wide = {{(10-ROW_BITS){1'b0}}, link_row};
  wire [33:0]          link_ram_word = link_rdata[link_row_wide[9:8]*34 +: 34];
  wire [33:0]          link_word = link_from_buffer ? link_buffer_word : link_ram_word;

  wire [10:0] l_cal_link = link_word[10:0];
  wire [9:0]  l_head = link_word[20:11];
  wire [9:0]  l_tail = link_word[30:21];
  wire        l_port = link_word[31];
  wire [1:0]  l_state = link_word[33:32];
  wire        l_idle = (l_state == IDLE);
  wire        l_ghost = (l_state == GHOST);
  wire        l_single = (l_head == l_tail);

  reg [10:0] new_cal_link;
  reg [9:0]  new_head;
  reg [9:0]  new_tail;
  reg        new_port;
  reg [1:0]  new_state;
  reg        link_dsc;
  reg        link_rel;
  reg        link_post;
  reg        link_post_ins;

  // State 2 is only left by a LINK with done 1 that finds head = tail, which
  // CLOSE rules out; it is handled as before so the QP still leaves its list.
  always @(*) begin
    new_cal_link = l_cal_link;
    new_head = l_head;
    new_tail = l_tail;
    new_port = l_port;
    new_state = l_state;
    link_writes = 1'b0;
    link_dsc = 1'b0;
    link_rel = 1'b0;
    link_post = 1'b0;
    link_post_ins = 1'b1;

    if (link_op_enq) begin
      link_writes = 1'b1;
      new_tail = link_desc;
      if (l_idle) begin
        new_head = link_desc;
        new_port = link_port;
        new_state = LISTED;
        link_post = 1'b1;
      end else if (l_ghost) begin
        new_head = link_desc;
        new_state = LISTED;
      end else begin
        link_dsc = 1'b1;
      end
    end

    if (link_op_pop && l_ghost) begin
      link_writes = 1'b1;
      new_state = IDLE;
    end

    if (link_op_link && !l_idle) begin
      link_writes = 1'b1;
      if (link_below_valid) begin
        new_cal_link = link_below;
      end
      if (link_done) begin
        if (l_single) begin
          new_state = GHOST;
          link_rel = 1'b1;
        end else if (link_next_valid) begin
          new_head = link_next;
          link_rel = 1'b1;
        end else begin
          new_state = PENDING;
          link_dsc = 1'b1;
        end
      end
    end

    if (link_op_close && !l_idle) begin
      link_writes = 1'b1;
      link_post = 1'b1;
      if (l_single) begin
        new_state = IDLE;
        link_post_ins = 1'b0;
        link_rel = 1'b1;
      end else if (link_next_valid) begin
        new_head = link_next;
        link_rel = 1'b1;
      end else begin
        new_state = PENDING;
        link_dsc = 1'b1;
      end
    end

    if (link_op_nxt) begin
      link_writes = 1'b1;
      new_head = link_next;
      new_state = LISTED;
      link_rel = 1'b1;
    end

    if (link_op_ind) begin
      link_writes = link_ind_write;
    end
  end

  assign link_new_word = link_op_ind ? (link_ind_write ? ind_wdata[33:0] : link_word) :
                         {new_state, new_port, new_tail, new_head, new_cal_link};

  // POPRSP answers 1 for a listed QP with more than one request, 2 for a
  // listed QP with one, 3 for pending, and 0 for an idle QP or state 2
  wire [1:0] prsp_state = (l_state == LISTED) ? (l_single ? 2'd2 : 2'd1) :
                          (l_ghost ? IDLE : l_state);

  assign prsp_push = link_op_pop;
  assign prsp_entry = {link_channel, link_fast_nst, link_fast_interval, link_fast, l_head, prsp_state, l_cal_link, link_qp};

  assign dsc_push = link_dsc;
  assign dsc_entry = {
    link_qp,
    link_op_enq ? link_desc : 10'd0,
    link_op_enq ? l_tail : l_head,
    link_op_enq ? WRITE_NEXT : READ_NEXT
  };

  // the head that a LINK, CLOSE or NXT has finished
  assign rel_push = link_rel;
  assign rel_entry = l_head;

  // a posted SEND takes the QP's port from the link word
  assign post_push = link_post;
  assign post_entry = {
    link_op_close,
    link_post_ins,
    link_op_close ? l_port : link_port,
    link_op_close ? link_len : 13'd0,
    link_row
  };

  // link RAM: a read on a miss, otherwise the oldest dirty entry's write

  wire link_miss = link_read & ~link_hit;
  wire link_write = link_flush;
  wire link_ce = init_write | link_miss | link_write;
  wire link_we = init_write | link_write;

  wire [ROW_BITS-1:0] link_addr_row = init_write ? init_row : (link_miss ? link_read_row : link_flush_row);
  wire [9:0]          link_addr_wide = {{(10-ROW_BITS){1'b0}}, link_addr_row};

  generate
    for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_link_ram
      localparam [1:0] PLACE = macro;

      rre_sram_256x34 u_ram (
        .clk   (clk),
        .ce    (link_ce & (link_addr_wide[9:8] == PLACE)),
        .we    (link_we),
        .addr  (link_addr_wide[7:0]),
        .wdata (link_flush_word),
        .rdata (link_rdata[macro*34 +: 34])
      );
    end
  endgenerate

  // indirect answer

  // A context access answers in its W cycle (odd), after its write data has
  // been used in X2; a link access answers in the cycle after its X1, from
  // the buffer entry that took its result.
  reg ind_link_answer;

  always @(posedge clk) begin
    if (core_reset) begin
      ind_done_q <= 1'b0;
      ind_link_answer <= 1'b0;
    end else begin
      ind_done_q <= link_op_ind | (~odd & ctx_op_ind);
      ind_link_answer <= link_op_ind;
    end
  end

  assign ind_done = ind_done_q;
  assign ind_rdata = ind_link_answer ? {94'd0, link_answer_word} : ctx_m_word;

endmodule
