// Context bank. It holds the rate context and the link word of each of its
// QPs in a context RAM and a link RAM, each with a lane of its own. A lane
// reads a row in an even cycle and writes it back in the odd cycle three
// cycles later, so it starts an operation every two cycles, and the result
// register feeds the next operation of the same row without a stall.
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
  output wire [48:0]  ins_data,
  output wire         prsp_valid,
  input  wire         prsp_ready,
  output wire         prsp_port,
  output wire [33:0]  prsp_data,
  output wire         dsc_valid,
  input  wire         dsc_ready,
  output wire [32:0]  dsc_data
);

  localparam BANK_BITS = 11 - ROW_BITS;
  localparam MACROS    = 1 << (ROW_BITS - 8);
  localparam ACT_DEPTH = 4;

  localparam [10:0] BANK_ID = BANK_INDEX;

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] LISTED  = 2'd1;
  localparam [1:0] GHOST   = 2'd2;
  localparam [1:0] PENDING = 2'd3;

  localparam [1:0] WRITE_NEXT = 2'd0;
  localparam [1:0] READ_NEXT  = 2'd1;
  localparam [1:0] FREE       = 2'd2;

  function [63:0] add3;
    input [31:0] a;
    input [31:0] b;
    input [31:0] c;
    reg   [31:0] majority;
    begin
      majority = (a & b) | (a & c) | (b & c);
      add3 = {majority[30:0], 1'b0, a ^ b ^ c};
    end
  endfunction

  function [19:0] clamp_rate;
    input [19:0] rate;
    input [19:0] floor;
    input [19:0] low;
    input [19:0] high;
    begin
      if (rate < floor) begin
        clamp_rate = low;
      end else if (rate > high) begin
        clamp_rate = high;
      end else begin
        clamp_rate = rate;
      end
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

  // derived limits
  reg [19:0] rate_floor;
  reg [19:0] rate_low;
  reg [25:0] rate_max_neg;
  reg [3:0]  gain;
  reg [15:0] gain_mask;
  reg [25:0] burst_step;
  reg [15:0] timer_last;
  reg [31:0] floor_twice_neg;
  reg [31:0] max_twice_neg;

  wire [19:0] floor_next = (rate_min < 20'd64) ? 20'd64 : rate_min;
  wire [3:0]  gain_next = (alpha_g == 4'd0) ? 4'd1 : alpha_g;

  always @(posedge clk) begin
    rate_floor <= floor_next;
    rate_low <= (floor_next > rate_max) ? rate_max : floor_next;
    rate_max_neg <= ~{6'd0, rate_max};
    gain <= gain_next;
    gain_mask <= (16'd1 << gain_next) - 16'd1;
    burst_step <= 26'd1 - {10'd0, burst};
    floor_twice_neg <= 32'd0 - {11'd0, floor_next, 1'b0};
    max_twice_neg <= 32'd0 - {11'd0, rate_max, 1'b0} - 32'd2;
    timer_last <= timer_period - 16'd1;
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
  always @(posedge clk) begin
    now_less_burst <= now + burst_step;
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
  wire                timer_stopped = (timer_period == 16'd0);
  wire                timer_expire = (timer_count >= timer_last);

  // A visit still owed when the next one falls due has waited a whole
  // period, so timer_owed reaching 2 makes the older visit urgent.
  always @(posedge clk) begin
    if (core_reset) begin
      timer_count <= 16'd0;
      timer_owed <= 2'd0;
    end else if (!init_finished || timer_stopped) begin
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
  wire [49:0] ins_entry;
  wire [49:0] ins_head;
  wire        ins_room_one;
  wire        ins_room_two;

  rre_bank_queue #(.WIDTH(50), .DEPTH(2)) u_ins_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (ins_push),
    .push_data  (ins_entry),
    .pop        (ins_valid & ins_ready),
    .out_valid  (ins_valid),
    .out_data   (ins_head),
    .room_one   (ins_room_one),
    .room_two   (ins_room_two)
  );

  assign ins_port = ins_head[49];
  assign ins_data = ins_head[48:0];

  wire        prsp_push;
  wire [34:0] prsp_entry;
  wire [34:0] prsp_head;
  wire        prsp_room_one;
  wire        prsp_room_two;

  rre_bank_queue #(.WIDTH(35), .DEPTH(2)) u_prsp_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (prsp_push),
    .push_data  (prsp_entry),
    .pop        (prsp_valid & prsp_ready),
    .out_valid  (prsp_valid),
    .out_data   (prsp_head),
    .room_one   (prsp_room_one),
    .room_two   (prsp_room_two)
  );

  assign prsp_port = prsp_head[34];
  assign prsp_data = prsp_head[33:0];

  wire        dsc_push;
  wire [32:0] dsc_entry;
  wire        dsc_room_one;
  wire        dsc_room_two;

  rre_bank_queue #(.WIDTH(33), .DEPTH(2)) u_dsc_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (dsc_push),
    .push_data  (dsc_entry),
    .pop        (dsc_valid & dsc_ready),
    .out_valid  (dsc_valid),
    .out_data   (dsc_data),
    .room_one   (dsc_room_one),
    .room_two   (dsc_room_two)
  );

  // ACT from the link lane to the context lane
  wire                act_push;
  wire [ROW_BITS:0]   act_entry;
  wire                act_pop;
  wire                act_valid;
  wire [ROW_BITS:0]   act_head;
  wire                act_room_one;
  wire                act_room_two;

  rre_bank_queue #(.WIDTH(ROW_BITS + 1), .DEPTH(ACT_DEPTH)) u_act_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (act_push),
    .push_data  (act_entry),
    .pop        (act_pop),
    .out_valid  (act_valid),
    .out_data   (act_head),
    .room_one   (act_room_one),
    .room_two   (act_room_two)
  );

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

  // context lane: arbitration (odd cycles)

  reg ctx_op_ind;
  reg ctx_op_cnp;
  reg ctx_op_send;
  reg ctx_op_recheck;
  reg ctx_op_act;
  reg ctx_op_timer;

  wire ctx_busy = ctx_op_ind | ctx_op_cnp | ctx_op_send | ctx_op_recheck | ctx_op_act | ctx_op_timer;
  wire ctx_decide = odd & init_finished;

  // the operation in X1 may still push an INS
  wire ctx_ins_ahead = ctx_op_send | ctx_op_recheck | ctx_op_act;
  wire ins_room = ctx_ins_ahead ? ins_room_two : ins_room_one;

  wire want_ind = ind_free & ~ind_link;
  wire want_urgent = timer_owed[1];
  wire want_cnp = cnp_valid;
  wire want_sop0 = sop0_valid & ins_room;
  wire want_sop1 = sop1_valid & ins_room;
  wire want_act = act_valid & ins_room;
  wire want_timer = (timer_owed != 2'd0);

  reg sop_turn;

  wire ahead_cnp = want_ind | want_urgent;
  wire ahead_sop = ahead_cnp | want_cnp;
  wire ahead_act = ahead_sop | want_sop0 | want_sop1;

  wire pick_urgent = ~want_ind & want_urgent;
  wire pick_cnp = ~ahead_cnp & want_cnp;
  wire pick_sop0 = ~ahead_sop & want_sop0 & (~want_sop1 | ~sop_turn);
  wire pick_sop1 = ~ahead_sop & want_sop1 & (~want_sop0 | sop_turn);
  wire pick_act = ~ahead_act & want_act;
  wire pick_timer = pick_urgent | (~ahead_act & ~want_act & want_timer);

  assign ctx_pick_ind = ctx_decide & want_ind;
  assign timer_take = ctx_decide & pick_timer;

  reg grant_ind;
  reg grant_cnp;
  reg grant_sop0;
  reg grant_sop1;
  reg grant_act;
  reg grant_timer;

  always @(posedge clk) begin
    if (core_reset) begin
      grant_ind <= 1'b0;
      grant_cnp <= 1'b0;
      grant_sop0 <= 1'b0;
      grant_sop1 <= 1'b0;
      grant_act <= 1'b0;
      grant_timer <= 1'b0;
      sop_turn <= 1'b0;
    end else begin
      grant_ind <= ctx_decide & want_ind;
      grant_cnp <= ctx_decide & pick_cnp;
      grant_sop0 <= ctx_decide & pick_sop0;
      grant_sop1 <= ctx_decide & pick_sop1;
      grant_act <= ctx_decide & pick_act;
      grant_timer <= ctx_decide & pick_timer;
      if (ctx_decide & pick_sop0) begin
        sop_turn <= 1'b1;
      end else if (ctx_decide & pick_sop1) begin
        sop_turn <= 1'b0;
      end
    end
  end

  assign cnp_ready = grant_cnp;
  assign sop0_ready = grant_sop0;
  assign sop1_ready = grant_sop1;
  assign act_pop = grant_act;

  always @(posedge clk) begin
    if (core_reset) begin
      timer_row <= {ROW_BITS{1'b0}};
    end else if (grant_timer) begin
      timer_row <= timer_row + 1'b1;
    end
  end

  // context lane: R (even cycles)

  wire ctx_read = grant_ind | grant_cnp | grant_sop0 | grant_sop1 | grant_act | grant_timer;

  wire [36:0] sop_data = grant_sop1 ? sop1_data : sop0_data;
  wire [12:0] sop_len = sop_data[24:12];
  wire [13:0] sop_len_up = {1'b0, sop_len} + 14'd255;

  wire [ROW_BITS-1:0] ctx_read_row =
    ({ROW_BITS{grant_ind}} & ind_row) |
    ({ROW_BITS{grant_cnp}} & cnp_data[10:BANK_BITS]) |
    ({ROW_BITS{grant_sop0 | grant_sop1}} & sop_data[10:BANK_BITS]) |
    ({ROW_BITS{grant_act}} & act_head[ROW_BITS-1:0]) |
    ({ROW_BITS{grant_timer}} & timer_row);

  reg [ROW_BITS-1:0] ctx_row;
  reg [12:0]         ctx_len;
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
    end else if (!odd) begin
      ctx_op_ind <= grant_ind;
      ctx_op_cnp <= grant_cnp;
      ctx_op_send <= (grant_sop0 | grant_sop1) & ~sop_data[11];
      ctx_op_recheck <= (grant_sop0 | grant_sop1) & sop_data[11];
      ctx_op_act <= grant_act;
      ctx_op_timer <= grant_timer;
    end
  end

  always @(posedge clk) begin
    if (!odd && ctx_read) begin
      ctx_row <= ctx_read_row;
      ctx_len <= sop_len;
      ctx_units <= sop_len_up[13:8];
      ctx_last <= sop_data[25];
      ctx_next <= sop_data[35:26];
      ctx_next_valid <= sop_data[36];
      ctx_port <= grant_act ? act_head[ROW_BITS] : grant_sop1;
      ctx_ind_write <= ind_write;
    end
  end

  wire [10:0] ctx_qp = qp_of_row(ctx_row);

  // context lane: X1 (odd cycles)

  reg                ctx_w_write;
  reg [ROW_BITS-1:0] ctx_w_row;
  reg [19:0]         res_rc;
  reg [19:0]         res_rt;
  reg [11:0]         res_alpha;
  reg [3:0]          res_t_stage;
  reg [3:0]          res_bc_stage;
  reg [15:0]         res_byte_count;
  reg                res_cnp_seen;
  reg [29:0]         res_nst;

  // W computes the interval from rc, for the RAM and the forward path
  wire [13:0] res_int_mant;
  wire [4:0]  res_int_exp;

  rre_bank_interval u_interval (
    .rc       (res_rc),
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

  // forward mux
  reg          ctx_forward;
  wire [127:0] ctx_word = ctx_forward ? ctx_w_word : ctx_ram_word;

  wire [19:0] x_rc = ctx_word[19:0];
  wire [11:0] x_alpha = ctx_word[51:40];
  wire [3:0]  x_t_stage = ctx_word[55:52];
  wire [3:0]  x_bc_stage = ctx_word[59:56];
  wire [15:0] x_byte_count = ctx_word[75:60];
  wire [13:0] x_int_mant = ctx_word[90:77];
  wire [29:0] x_nst = ctx_word[125:96];

  // rc * alpha and len * int_mant in carry-save form
  wire [13*32-1:0] cut_terms;
  wire [13*32-1:0] pace_terms;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 13; bit_index = bit_index + 1) begin : g_terms
      if (bit_index < 12) begin : g_cut
        assign cut_terms[bit_index*32 +: 32] = {32{x_alpha[bit_index]}} & ({12'd0, x_rc} << bit_index);
      end else begin : g_cut_pad
        assign cut_terms[bit_index*32 +: 32] = 32'd0;
      end
      assign pace_terms[bit_index*32 +: 32] = {32{ctx_len[bit_index]}} & ({18'd0, x_int_mant} << bit_index);
    end
  endgenerate

  wire [3*32-1:0] cut_partial;
  wire [3*32-1:0] pace_partial;

  rre_bank_compress u_cut_compress (
    .terms   (cut_terms),
    .partial (cut_partial)
  );

  rre_bank_compress u_pace_compress (
    .terms   (pace_terms),
    .partial (pace_partial)
  );

  // The pace product leaves X1 as three vectors, because its forward path
  // starts with the interval lookup; X2 takes the last level.
  wire [63:0] cut_cs = add3(cut_partial[31:0], cut_partial[63:32], cut_partial[95:64]);

  // stage counts and the increase that they select
  wire [3:0] t_stage_up = (x_t_stage == 4'd15) ? 4'd15 : x_t_stage + 4'd1;
  wire [3:0] bc_stage_up = (x_bc_stage == 4'd15) ? 4'd15 : x_bc_stage + 4'd1;
  wire [3:0] stage_t = ctx_op_timer ? t_stage_up : x_t_stage;
  wire [3:0] stage_b = ctx_op_send ? bc_stage_up : x_bc_stage;
  wire       t_past = stage_t > stage_f;
  wire       b_past = stage_b > stage_f;
  wire [3:0] stage_min = (stage_t < stage_b) ? stage_t : stage_b;

  wire [16:0] byte_sum = {1'b0, x_byte_count} + {11'd0, ctx_units};

  // alpha terms before their shift by g
  wire [12:0] alpha_gap = 13'd4096 - {1'b0, x_alpha};
  wire [15:0] alpha_round = {4'd0, x_alpha} + gain_mask;

  // time comparisons against now (this cycle is the operation's X1)
  wire [25:0] time_base = ctx_op_send ? now_less_burst : now;
  wire [29:0] time_ahead = x_nst - {time_base, 4'd0};
  wire [29:0] time_behind = {now, 4'd0} - x_nst;

  reg [127:0] ctx_m_word;
  reg [31:0]  ctx_m_cut_sum;
  reg [31:0]  ctx_m_cut_carry;
  reg [80:0]  ctx_m_pace_partial;
  reg [3:0]   ctx_m_t_stage;
  reg [3:0]   ctx_m_bc_stage;
  reg         ctx_m_hyper;
  reg         ctx_m_additive;
  reg [3:0]   ctx_m_step;
  reg [16:0]  ctx_m_byte_sum;
  reg [12:0]  ctx_m_alpha_gap;
  reg [15:0]  ctx_m_alpha_round;
  reg         ctx_m_later;
  reg         ctx_m_pull;
  reg [25:0]  ctx_m_base;

  always @(posedge clk) begin
    if (odd && ctx_busy) begin
      ctx_m_word <= ctx_word;
      ctx_m_cut_sum <= cut_cs[31:0];
      ctx_m_cut_carry <= cut_cs[63:32];
      ctx_m_pace_partial <= {pace_partial[90:64], pace_partial[58:32], pace_partial[26:0]};
      ctx_m_t_stage <= stage_t;
      ctx_m_bc_stage <= stage_b;
      ctx_m_hyper <= t_past & b_past;
      ctx_m_additive <= t_past ^ b_past;
      ctx_m_step <= stage_min - stage_f;
      ctx_m_byte_sum <= byte_sum;
      ctx_m_alpha_gap <= alpha_gap;
      ctx_m_alpha_round <= alpha_round;
      ctx_m_later <= ~time_ahead[29];
      ctx_m_pull <= (time_behind[29:28] == 2'b01);
      ctx_m_base <= time_base;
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
  wire [4:0]  m_int_exp = ctx_m_word[95:91];
  wire [29:0] m_nst = ctx_m_word[125:96];

  // rate cut
  wire [31:0] cut_product = ctx_m_cut_sum + ctx_m_cut_carry;
  wire [19:0] cut_rate = m_rc - {1'b0, cut_product[31:13]};
  wire [19:0] cut_rc = clamp_rate(cut_rate, rate_floor, rate_low, rate_max);

  // Increase. The target add, its comparison with RATE_MAX and the mean with
  // rc are three sums of one carry-save tree, so the mean never waits for
  // the target to be resolved.
  wire [31:0] hai_wide = {12'd0, rate_hai};
  wire [31:0] inc0 = ctx_m_hyper ? ({32{ctx_m_step[0]}} & hai_wide) : ({32{ctx_m_additive}} & {12'd0, rate_ai});
  wire [31:0] inc1 = {32{ctx_m_hyper & ctx_m_step[1]}} & (hai_wide << 1);
  wire [31:0] inc2 = {32{ctx_m_hyper & ctx_m_step[2]}} & (hai_wide << 2);
  wire [31:0] inc3 = {32{ctx_m_hyper & ctx_m_step[3]}} & (hai_wide << 3);

  wire [63:0] raise_a = add3({12'd0, m_rt}, inc0, inc1);
  wire [63:0] raise_b = add3(raise_a[31:0], raise_a[63:32], inc2);
  wire [63:0] raise_c = add3(raise_b[31:0], raise_b[63:32], inc3);
  wire [63:0] over_cs = add3(raise_c[31:0], raise_c[63:32], {6'd0, rate_max_neg});
  wire [63:0] mean_cs = add3(raise_c[31:0], raise_c[63:32], {12'd0, m_rc});

  wire [31:0] raised = raise_c[31:0] + raise_c[63:32];
  wire [31:0] over_sum = over_cs[31:0] + over_cs[63:32];
  wire [31:0] mean_sum = mean_cs[31:0] + mean_cs[63:32];
  wire [20:0] capped_sum = {1'b0, rate_max} + {1'b0, m_rc};
  wire        over = over_sum[26];

  // The mean is held against 2 * floor and 2 * RATE_MAX + 2 in carry-save
  // form, beside its own add, rather than after it.
  wire [63:0] mean_low_cs = add3(mean_cs[31:0], mean_cs[63:32], floor_twice_neg);
  wire [63:0] mean_high_cs = add3(mean_cs[31:0], mean_cs[63:32], max_twice_neg);
  wire [31:0] mean_low_sum = mean_low_cs[31:0] + mean_low_cs[63:32];
  wire [31:0] mean_high_sum = mean_high_cs[31:0] + mean_high_cs[63:32];
  wire        mean_low = mean_low_sum[31];
  wire        mean_high = ~mean_high_sum[31];

  wire [19:0] capped_rc = clamp_rate(capped_sum[20:1], rate_floor, rate_low, rate_max);
  wire [19:0] mean_rc = mean_low ? rate_low : (mean_high ? rate_max : mean_sum[20:1]);
  wire [19:0] raised_rt = over ? rate_max : raised[19:0];
  wire [19:0] raised_rc = over ? capped_rc : mean_rc;

  // alpha
  wire [12:0] alpha_rise = ctx_m_alpha_gap >> gain;
  wire [12:0] alpha_up = {1'b0, m_alpha} + alpha_rise;
  wire [15:0] alpha_fall = ctx_m_alpha_round >> gain;
  wire [11:0] alpha_down = m_alpha - alpha_fall[11:0];

  // next-send time
  // The product is shifted in carry-save form. The carry that the shift
  // cuts off is bit s of the full sum against bit s of its two parts.
  wire [63:0] pace_cs = add3({5'd0, ctx_m_pace_partial[26:0]}, {5'd0, ctx_m_pace_partial[53:27]}, {5'd0, ctx_m_pace_partial[80:54]});
  wire [26:0] pace_sum = pace_cs[26:0];
  wire [26:0] pace_carry = pace_cs[58:32];
  wire [4:0]  pace_shift = m_int_exp - 5'd3;
  wire [26:0] pace_product = pace_sum + pace_carry;
  wire [26:0] pace_cut_bits = pace_product ^ pace_sum ^ pace_carry;
  wire        pace_round = pace_cut_bits[pace_shift];
  wire [29:0] pace_from = ctx_m_later ? m_nst : {ctx_m_base, 4'd0};
  wire [63:0] pace_add = add3({2'd0, pace_from}, {5'd0, pace_sum >> pace_shift}, {5'd0, pace_carry >> pace_shift});
  wire [29:0] pace_nst = pace_add[29:0] + pace_add[61:32] + {29'd0, pace_round};
  wire [29:0] pulled_nst = {ctx_m_base[25:24] - 2'd1, ctx_m_base[23:0], 4'd0};

  wire byte_event = (ctx_m_byte_sum >= {1'b0, byte_limit});

  wire use_raise = (ctx_op_timer & ~m_cnp_seen) | (ctx_op_send & byte_event);

  reg [19:0] early_rc;
  reg [19:0] early_rt;

  // rates without an increase, so the increase sums meet one mux
  always @(*) begin
    if (ctx_op_ind) begin
      early_rc = ind_wdata[19:0];
      early_rt = ind_wdata[39:20];
    end else if (ctx_op_cnp) begin
      early_rc = cut_rc;
      early_rt = m_rc;
    end else begin
      early_rc = m_rc;
      early_rt = m_rt;
    end
  end

  wire [19:0] new_rc = use_raise ? raised_rc : early_rc;
  wire [19:0] new_rt = use_raise ? raised_rt : early_rt;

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

    if (ctx_op_timer) begin
      if (m_cnp_seen) begin
        new_cnp_seen = 1'b0;
      end else begin
        new_alpha = alpha_down;
        new_t_stage = ctx_m_t_stage;
      end
      if (ctx_m_pull) begin
        new_nst = pulled_nst;
      end
    end

    if (ctx_op_send) begin
      new_nst = pace_nst;
      if (byte_event) begin
        new_byte_count = 16'd0;
        new_bc_stage = ctx_m_bc_stage;
      end else begin
        new_byte_count = ctx_m_byte_sum[15:0];
      end
    end
  end

  wire ctx_writes = (ctx_op_ind & ctx_ind_write) | ctx_op_cnp | ctx_op_timer | ctx_op_send;

  // the operation read now follows, two cycles behind, the one in X2
  always @(posedge clk) begin
    if (!odd) begin
      ctx_forward <= ctx_writes & (ctx_row == ctx_read_row);
    end
  end

  // result register; it holds the init word until the sweep ends
  always @(posedge clk) begin
    if (core_reset || !init_finished) begin
      res_rc <= rate_max;
      res_rt <= rate_max;
      res_alpha <= 12'd4095;
      res_t_stage <= 4'd0;
      res_bc_stage <= 4'd0;
      res_byte_count <= 16'd0;
      res_cnp_seen <= 1'b0;
      res_nst <= 30'd0;
    end else if (!odd && ctx_writes) begin
      res_rc <= new_rc;
      res_rt <= new_rt;
      res_alpha <= new_alpha;
      res_t_stage <= new_t_stage;
      res_bc_stage <= new_bc_stage;
      res_byte_count <= new_byte_count;
      res_cnp_seen <= new_cnp_seen;
      res_nst <= new_nst;
    end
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
    end
  end

  // INS for SEND, RECHECK and ACT
  wire [25:0] ins_time = ctx_op_send ? pace_nst[29:4] : ((ctx_op_act & ~ctx_m_later) ? ctx_m_base : m_nst[29:4]);

  assign ins_push = ~odd & ctx_ins_ahead;
  assign ins_entry = {
    ctx_port,
    ctx_op_send & ctx_next_valid,
    ctx_op_send ? ctx_next : 10'd0,
    ctx_op_send & ctx_last,
    ins_time,
    ctx_qp
  };

  // context RAM (W in odd cycles)

  wire ctx_write = odd & ctx_w_write;
  wire ctx_ce = init_write | ctx_read | ctx_write;
  wire ctx_we = init_write | ctx_write;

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
        .wdata (ctx_w_word),
        .rdata (ctx_rdata[macro*128 +: 128])
      );
    end
  endgenerate

  // link lane: arbitration (odd cycles)

  reg link_op_ind;
  reg link_op_nxt;
  reg link_op_pop;
  reg link_op_link;
  reg link_op_enq;
  reg link_done;

  wire link_busy = link_op_ind | link_op_nxt | link_op_pop | link_op_link | link_op_enq;
  wire link_decide = odd & init_finished;

  // messages that the operation in X1 pushes at the end of this cycle
  wire link_dsc_ahead = link_op_enq | link_op_nxt | (link_op_link & link_done);
  wire dsc_room = link_dsc_ahead ? dsc_room_two : dsc_room_one;
  wire prsp_room = link_op_pop ? prsp_room_two : prsp_room_one;
  wire act_room = link_op_enq ? act_room_two : act_room_one;

  wire lop0_room = lop0_data[11] ? (~lop0_data[24] | dsc_room) : prsp_room;
  wire lop1_room = lop1_data[11] ? (~lop1_data[24] | dsc_room) : prsp_room;

  wire want_link_ind = ind_free & ind_link;
  wire want_nxt = nxt_valid & dsc_room;
  wire want_lop0 = lop0_valid & lop0_room;
  wire want_lop1 = lop1_valid & lop1_room;
  wire want_enq = enq_valid & dsc_room & act_room;

  reg lop_turn;

  wire ahead_lop = want_link_ind | want_nxt;
  wire ahead_enq = ahead_lop | want_lop0 | want_lop1;

  wire pick_nxt = ~want_link_ind & want_nxt;
  wire pick_lop0 = ~ahead_lop & want_lop0 & (~want_lop1 | ~lop_turn);
  wire pick_lop1 = ~ahead_lop & want_lop1 & (~want_lop0 | lop_turn);
  wire pick_enq = ~ahead_enq & want_enq;

  assign link_pick_ind = link_decide & want_link_ind;

  reg grant_link_ind;
  reg grant_nxt;
  reg grant_lop0;
  reg grant_lop1;
  reg grant_enq;

  always @(posedge clk) begin
    if (core_reset) begin
      grant_link_ind <= 1'b0;
      grant_nxt <= 1'b0;
      grant_lop0 <= 1'b0;
      grant_lop1 <= 1'b0;
      grant_enq <= 1'b0;
      lop_turn <= 1'b0;
    end else begin
      grant_link_ind <= link_decide & want_link_ind;
      grant_nxt <= link_decide & pick_nxt;
      grant_lop0 <= link_decide & pick_lop0;
      grant_lop1 <= link_decide & pick_lop1;
      grant_enq <= link_decide & pick_enq;
      if (link_decide & pick_lop0) begin
        lop_turn <= 1'b1;
      end else if (link_decide & pick_lop1) begin
        lop_turn <= 1'b0;
      end
    end
  end

  assign nxt_ready = grant_nxt;
  assign lop0_ready = grant_lop0;
  assign lop1_ready = grant_lop1;
  assign enq_ready = grant_enq;

  // link lane: R (even cycles)

  wire link_read = grant_link_ind | grant_nxt | grant_lop0 | grant_lop1 | grant_enq;

  wire [35:0] lop_data = grant_lop1 ? lop1_data : lop0_data;

  wire [ROW_BITS-1:0] link_read_row =
    ({ROW_BITS{grant_link_ind}} & ind_row) |
    ({ROW_BITS{grant_nxt}} & nxt_data[10:BANK_BITS]) |
    ({ROW_BITS{grant_lop0 | grant_lop1}} & lop_data[10:BANK_BITS]) |
    ({ROW_BITS{grant_enq}} & enq_data[10:BANK_BITS]);

  reg [ROW_BITS-1:0] link_row;
  reg                link_channel;
  reg [9:0]          link_desc;
  reg                link_port;
  reg [10:0]         link_below;
  reg                link_below_valid;
  reg [9:0]          link_next;
  reg                link_next_valid;
  reg                link_ind_write;

  always @(posedge clk) begin
    if (core_reset) begin
      link_op_ind <= 1'b0;
      link_op_nxt <= 1'b0;
      link_op_pop <= 1'b0;
      link_op_link <= 1'b0;
      link_op_enq <= 1'b0;
    end else if (!odd) begin
      link_op_ind <= grant_link_ind;
      link_op_nxt <= grant_nxt;
      link_op_pop <= (grant_lop0 | grant_lop1) & ~lop_data[11];
      link_op_link <= (grant_lop0 | grant_lop1) & lop_data[11];
      link_op_enq <= grant_enq;
    end
  end

  always @(posedge clk) begin
    if (!odd && link_read) begin
      link_row <= link_read_row;
      link_channel <= grant_lop1;
      link_desc <= enq_data[20:11];
      link_port <= enq_data[21];
      link_below <= lop_data[22:12];
      link_below_valid <= lop_data[23];
      link_done <= lop_data[24];
      link_next <= grant_nxt ? nxt_data[20:11] : lop_data[34:25];
      link_next_valid <= lop_data[35];
      link_ind_write <= ind_write;
    end
  end

  wire [10:0] link_qp = qp_of_row(link_row);

  // link lane: X1 (odd cycles), the new word goes straight to the result

  reg                link_w_write;
  reg [ROW_BITS-1:0] link_w_row;
  reg [33:0]         link_w_word;

  wire [MACROS*34-1:0] link_rdata;
  wire [9:0]           link_row_wide = {{(10-ROW_BITS){1'b0}}, link_row};
  wire [33:0]          link_ram_word = link_rdata[link_row_wide[9:8]*34 +: 34];

  // forward mux
  reg         link_forward;
  wire [33:0] link_word = link_forward ? link_w_word : link_ram_word;

  always @(posedge clk) begin
    if (!odd) begin
      link_forward <= link_w_write & (link_w_row == link_read_row);
    end
  end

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
  reg        link_writes;
  reg        link_dsc;
  reg [1:0]  link_dsc_kind;
  reg        link_act;

  always @(*) begin
    new_cal_link = l_cal_link;
    new_head = l_head;
    new_tail = l_tail;
    new_port = l_port;
    new_state = l_state;
    link_writes = 1'b0;
    link_dsc = 1'b0;
    link_dsc_kind = FREE;
    link_act = 1'b0;

    if (link_op_enq) begin
      link_writes = 1'b1;
      new_tail = link_desc;
      if (l_idle) begin
        new_head = link_desc;
        new_port = link_port;
        new_state = LISTED;
        link_act = 1'b1;
      end else if (l_ghost) begin
        new_head = link_desc;
        new_state = LISTED;
      end else begin
        link_dsc = 1'b1;
        link_dsc_kind = WRITE_NEXT;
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
        link_dsc = 1'b1;
        if (l_single) begin
          new_state = GHOST;
        end else if (link_next_valid) begin
          new_head = link_next;
        end else begin
          new_state = PENDING;
          link_dsc_kind = READ_NEXT;
        end
      end
    end

    if (link_op_nxt) begin
      link_writes = 1'b1;
      new_head = link_next;
      new_state = LISTED;
      link_dsc = 1'b1;
    end

    if (link_op_ind) begin
      link_writes = link_ind_write;
    end
  end

  wire [33:0] link_new_word = link_op_ind ? (link_ind_write ? ind_wdata[33:0] : link_word) :
                              {new_state, new_port, new_tail, new_head, new_cal_link};

  always @(posedge clk) begin
    if (core_reset) begin
      link_w_write <= 1'b0;
    end else if (odd) begin
      link_w_write <= link_writes;
    end
  end

  // result register; zero is the init word
  always @(posedge clk) begin
    if (core_reset || !init_finished) begin
      link_w_word <= 34'd0;
    end else if (odd && link_busy) begin
      link_w_word <= link_new_word;
    end
  end

  always @(posedge clk) begin
    if (odd && link_busy) begin
      link_w_row <= link_row;
    end
  end

  // POPRSP, DSC and ACT
  assign prsp_push = odd & link_op_pop;
  assign prsp_entry = {link_channel, l_head, l_state, l_cal_link, link_qp};

  assign dsc_push = odd & link_dsc;
  assign dsc_entry = {
    link_qp,
    link_op_enq ? link_desc : 10'd0,
    link_op_enq ? l_tail : l_head,
    link_dsc_kind
  };

  assign act_push = odd & link_act;
  assign act_entry = {link_port, link_row};

  // link RAM (W in odd cycles)

  wire link_write = odd & link_w_write;
  wire link_ce = init_write | link_read | link_write;
  wire link_we = init_write | link_write;

  wire [ROW_BITS-1:0] link_addr_row = init_write ? init_row : (odd ? link_w_row : link_read_row);
  wire [9:0]          link_addr_wide = {{(10-ROW_BITS){1'b0}}, link_addr_row};

  generate
    for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_link_ram
      localparam [1:0] PLACE = macro;

      rre_sram_256x34 u_ram (
        .clk   (clk),
        .ce    (link_ce & (link_addr_wide[9:8] == PLACE)),
        .we    (link_we),
        .addr  (link_addr_wide[7:0]),
        .wdata (link_w_word),
        .rdata (link_rdata[macro*34 +: 34])
      );
    end
  endgenerate

  // indirect answer

  // A context access answers in its W cycle (odd), after its write data has
  // been used in X2; a link access answers in the even cycle after its X1.
  always @(posedge clk) begin
    if (core_reset) begin
      ind_done_q <= 1'b0;
    end else begin
      ind_done_q <= odd ? link_op_ind : ctx_op_ind;
    end
  end

  assign ind_done = ind_done_q;
  assign ind_rdata = odd ? ctx_m_word : {94'd0, link_w_word};

endmodule
