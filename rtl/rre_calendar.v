// The calendar of one port keeps a 512-slot timing wheel, a late list, eight
// far lists and eight walkers. An insert goes to the late list when its slot
// has come, to the far list of its group of 128 slots when its slot lies past
// the wheel, and otherwise into its slot by a read-modify-write of the slot
// word with forwarding, and it sends the LINK that chains the QP above the old
// top. Free walkers, taken in turn, get the due slots, the late list and each
// far list as its group comes within the wheel. They pop them through the
// banks, in turn where several wait for one bank, and pass the listed QPs
// straight to the segmenter as DUE and the pending ones as rechecks.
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
  input  wire [67:0]         prsp_data,
  output wire [BANKS-1:0]    lop_valid,
  input  wire [BANKS-1:0]    lop_ready,
  output wire [BANKS*36-1:0] lop_data,
  output wire                due_valid,
  input  wire                due_ready,
  output wire [56:0]         due_data,
  output wire                due_late,
  output wire [2:0]          wheel_shift
);

  localparam BANK_BITS   = (BANKS == 8) ? 3 : 2;
  localparam WALKERS     = 8;
  localparam LINK_DEPTH  = 4;

  // A queued LINK keeps two flags beside its message: it came from a wheel
  // insert, or from a far one.
  localparam LINK_WIDTH  = 38;

  // Far QPs are kept in one list for each group of 128 slots, modulo eight
  // groups. A group lies wholly within the wheel once the service pointer has
  // passed the first slot of the group three before it, and its list is
  // handed over then, at least 383 slots before the group's first slot.
  localparam FAR_LISTS  = 8;
  localparam FAR_BITS   = 3;
  localparam GROUP_BITS = 7;
  localparam [FAR_BITS-1:0] FAR_LEAD = 3'd3;

  // Every POP in flight owns a place in the DUE queue, so a POPRSP is never
  // refused. A POP may leave while fewer than the spare places are taken,
  // since an answered walker pops again in the cycle its answer is queued.
  localparam DUE_SPARE  = 2;
  localparam DUE_DEPTH  = WALKERS + DUE_SPARE;

  localparam [1:0] WALK_IDLE = 2'd0;
  localparam [1:0] WALK_LOAD = 2'd1;
  localparam [1:0] WALK_POP  = 2'd2;
  localparam [1:0] WALK_WAIT = 2'd3;

  localparam [1:0] STATE_IDLE    = 2'd0;
  localparam [1:0] STATE_SINGLE  = 2'd2;
  localparam [1:0] STATE_PENDING = 2'd3;

  integer i;

  // present time and slot width
  reg [25:0] now;
  reg [25:0] now_ahead;
  reg        init_seen;
  reg [2:0]  slot_shift_cfg;
  reg [2:0]  slot_shift;
  reg [1:0]  settle;

  always @(posedge clk) begin
    if (core_reset) begin
      now            <= 26'd0;
      now_ahead      <= 26'd1;
      init_seen      <= 1'b0;
      slot_shift_cfg <= 3'd3;
    end else begin
      now            <= now + 26'd1;
      now_ahead      <= now_ahead + 26'd1;
      init_seen      <= init_done;
      slot_shift_cfg <= cfg_slot_shift;
    end
  end

  wire [25:0] slot_unit   = 26'd1 << slot_shift;
  wire [25:0] slot_mask   = ~(slot_unit - 26'd1);
  wire [25:0] window_span = {17'd0, 9'd511} << slot_shift;
  wire [25:0] group_span  = {18'd0, 8'd128} << slot_shift;
  wire [25:0] group_mask  = ~(group_span - 26'd1);
  wire        steady      = (settle == 2'd0);

  // service pointer in cycles (slot start) and as a wheel index
  reg [25:0] sp_time;
  reg [8:0]  sp_slot;
  reg [25:0] far_time;

  // wheel state
  reg [511:0] occupied;
  reg         late_valid;
  reg [10:0]  late_top;
  reg [10:0]  late_bottom;
  reg         late_turn;
  reg [FAR_LISTS-1:0]    far_valid;
  reg [FAR_LISTS*11-1:0] far_top;
  reg [FAR_LISTS*11-1:0] far_bottom;
  reg [FAR_BITS-1:0]     far_next;
  reg [25:0]             far_mark;
  reg                    far_ripe;
  reg                    far_lapse;

  // search result
  wire        candidate_due;
  wire        candidate_idle;
  wire [8:0]  candidate_slot;
  reg  [25:0] candidate_base_time;
  reg  [8:0]  candidate_base_slot;
  reg  [25:0] candidate_advance_time;
  reg  [8:0]  candidate_advance_slot;

  // wheel pipeline: access, data, write
  reg         access_valid;
  reg         access_wheel;
  reg         access_far;
  reg  [FAR_BITS-1:0] access_group;
  reg         access_done;
  reg         access_next_valid;
  reg  [9:0]  access_next;
  reg  [10:0] access_qp;
  reg  [8:0]  access_slot;

  reg         data_valid;
  reg         data_wheel;
  reg         data_far;
  reg         data_done;
  reg         data_next_valid;
  reg  [9:0]  data_next;
  reg  [10:0] data_qp;
  reg  [8:0]  data_slot;
  reg         data_empty;
  reg         data_capture;
  reg         data_alive;
  reg  [10:0] data_below;
  reg  [21:0] data_capture_word;

  reg         write_valid;
  reg  [8:0]  write_slot;
  reg  [21:0] write_word;

  // selected slot waiting for its word
  reg               pick_valid;
  reg [WALKERS-1:0] pick_walker;
  reg [8:0]         pick_slot;
  reg               pick_merge;
  reg               pick_capture;
  reg [21:0]        pick_capture_word;

  wire [31:0] even_rdata;
  wire [31:0] odd_rdata;

  // queues
  wire [1:0]                ins_queue_valid;
  wire [97:0]               ins_queue_entries;
  wire [DUE_DEPTH-1:0]      due_queue_valid;
  wire [DUE_DEPTH*57-1:0]   due_queue_entries;
  wire [LINK_DEPTH-1:0]     link_queue_valid;
  wire [LINK_DEPTH*LINK_WIDTH-1:0] link_queue_entries;

  // walkers
  wire [WALKERS-1:0]    walker_idle;
  wire [WALKERS-1:0]    walker_popping;
  wire [WALKERS-1:0]    walker_waiting;
  wire [WALKERS*11-1:0] walker_top;
  wire [WALKERS*11-1:0] walker_bottom;
  wire [WALKERS-1:0]    walker_far;

  // LOP outputs
  reg [BANKS-1:0]    lop_valid_q;
  reg [BANKS*36-1:0] lop_data_q;

  assign lop_valid = lop_valid_q;
  assign lop_data  = lop_data_q;

  // ------------------------------------------------------------------
  // insert head
  wire        head_valid      = ins_queue_valid[0];
  wire [48:0] ins_head        = ins_queue_entries[48:0];
  wire [10:0] head_qp         = ins_head[10:0];
  wire [25:0] head_time       = ins_head[36:11];
  wire        head_done       = ins_head[37];
  wire [9:0]  head_next       = ins_head[47:38];
  wire        head_next_valid = ins_head[48];

  // classify against the slot of the next cycle and the end of the wheel
  // A slot that begins by the next cycle takes no more inserts, because the
  // search may look at it before the insert reaches the occupancy.
  wire [25:0] head_time_al     = head_time & slot_mask;
  wire [25:0] now_al           = now & slot_mask;
  wire [25:0] ahead_al         = now_ahead & slot_mask;
  wire [25:0] head_lead        = ahead_al - head_time_al;
  wire [25:0] head_beyond      = head_time_al - far_time;
  wire        head_late        = ~head_lead[25];
  wire        head_far         = head_lead[25] & ~head_beyond[25];
  wire        head_wheel       = ~head_late & ~head_far;
  wire [25:0] head_slot_number = head_time >> slot_shift;
  wire [8:0]  head_slot        = head_slot_number[8:0];
  wire [FAR_BITS-1:0] head_group = head_slot_number[GROUP_BITS +: FAR_BITS];

  // LINK queue room for every insert in flight
  reg [2:0] link_count;

  always @(*) begin
    link_count = 3'd0;
    for (i = 0; i < LINK_DEPTH; i = i + 1) begin
      link_count = link_count + {2'd0, link_queue_valid[i]};
    end
  end

  wire [2:0] link_promised = link_count + {2'd0, access_valid} + {2'd0, data_valid};
  wire       link_room     = link_promised < LINK_DEPTH;

  // An insert that may read its macro waits while the data stage will write the
  // other slot of that macro, so the access stage never stalls.
  wire head_clash = head_wheel & data_valid & data_wheel & data_alive &
                    (data_slot[0] == head_slot[0]) & (data_slot != head_slot);

  // An insert also waits while a due slot of the same macro is kept from its
  // read by the insert pipeline, so a stream of inserts cannot starve selection.
  wire pick_blocked;
  wire head_yield = pick_blocked & head_wheel & (candidate_slot[0] == head_slot[0]) &
                    (candidate_slot != head_slot);

  wire shift_change;
  wire head_go   = head_valid & link_room & ~head_clash & ~head_yield & steady & ~shift_change;
  wire ins_take  = head_go;

  always @(posedge clk) begin
    if (core_reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= head_go;
    end
  end

  always @(posedge clk) begin
    if (head_go) begin
      access_wheel      <= head_wheel;
      access_far        <= head_far;
      access_group      <= head_group;
      access_done       <= head_done;
      access_next_valid <= head_next_valid;
      access_next       <= head_next;
      access_qp         <= head_qp;
      access_slot       <= head_slot;
    end
  end

  // ------------------------------------------------------------------
  // access stage
  wire pick_go;
  wire late_go;
  wire far_go;
  wire access_insert   = access_valid & access_wheel;
  wire access_late     = access_valid & ~access_wheel & ~access_far;
  wire access_far_list = access_valid & access_far;
  wire access_occupied = occupied[access_slot];
  wire access_capture  = access_occupied & write_valid & (write_slot == access_slot);
  wire access_read     = access_insert & access_occupied & ~access_capture;
  wire access_merge    = access_insert & pick_go & (candidate_slot == access_slot);
  wire late_kept       = late_valid & ~late_go;

  // far list handed over and far list filled
  wire [FAR_LISTS-1:0] far_hand = {{(FAR_LISTS-1){1'b0}}, far_go} << far_next;
  wire [FAR_LISTS-1:0] far_fill = {{(FAR_LISTS-1){1'b0}}, access_far_list} << access_group;
  wire [FAR_LISTS-1:0] far_kept = far_valid & ~far_hand;

  wire access_empty    = access_wheel ? ~access_occupied :
                         access_far ? ~far_kept[access_group] : ~late_kept;

  always @(posedge clk) begin
    if (core_reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= access_valid;
    end
  end

  always @(posedge clk) begin
    data_wheel        <= access_wheel;
    data_far          <= access_far;
    data_done         <= access_done;
    data_next_valid   <= access_next_valid;
    data_next         <= access_next;
    data_qp           <= access_qp;
    data_slot         <= access_slot;
    data_empty        <= access_empty;
    data_capture      <= access_capture;
    data_alive        <= ~access_merge;
    data_below        <= access_far ? far_top[access_group*11 +: 11] : late_top;
    data_capture_word <= write_word;
  end

  // late list
  always @(posedge clk) begin
    if (core_reset) begin
      late_valid <= 1'b0;
    end else if (access_late) begin
      late_valid <= 1'b1;
    end else if (late_go) begin
      late_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (access_late) begin
      late_top <= access_qp;
    end
    if (access_late & ~late_kept) begin
      late_bottom <= access_qp;
    end
  end

  // far lists
  always @(posedge clk) begin
    if (core_reset) begin
      far_valid <= {FAR_LISTS{1'b0}};
    end else begin
      far_valid <= far_kept | far_fill;
    end
  end

  genvar f;
  generate
    for (f = 0; f < FAR_LISTS; f = f + 1) begin : g_far
      always @(posedge clk) begin
        if (far_fill[f]) begin
          far_top[f*11 +: 11] <= access_qp;
        end
        if (far_fill[f] & ~far_kept[f]) begin
          far_bottom[f*11 +: 11] <= access_qp;
        end
      end
    end
  endgenerate

  // The list of group far_next is due once the pointer is past the first slot
  // of the group FAR_LEAD before it, which starts at far_mark. An empty list
  // is passed over without a walker. An insert for that group is classed far
  // only while the pointer has not moved past far_mark, so it has reached its
  // list before the hand-over, which waits one cycle for this register.
  wire [25:0] far_age      = sp_time - far_mark;
  wire [25:0] far_rest     = far_age - slot_unit;
  wire        far_due      = ~far_rest[25];
  wire        far_occupied = far_valid[far_next] | far_fill[far_next];
  wire        far_skip     = far_lapse & steady;
  wire        far_step     = far_go | far_skip;

  wire [25:0] now_slot_number;
  wire [FAR_BITS-1:0] now_group = now_slot_number[GROUP_BITS +: FAR_BITS];

  // The core reset leaves the calendar settling for a cycle, which sets the
  // mark and the list from now, so the reset stays off the mark's adder.
  always @(posedge clk) begin
    if (~steady) begin
      far_mark <= now & group_mask;
      far_next <= now_group + FAR_LEAD;
    end else if (far_step) begin
      far_mark <= far_mark + group_span;
      far_next <= far_next + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (core_reset | ~steady | far_step) begin
      far_ripe  <= 1'b0;
      far_lapse <= 1'b0;
    end else begin
      far_ripe  <= far_due & far_occupied;
      far_lapse <= far_due & ~far_occupied;
    end
  end

  wire [10:0] far_hand_top    = far_top[far_next*11 +: 11];
  wire [10:0] far_hand_bottom = far_bottom[far_next*11 +: 11];

  // ------------------------------------------------------------------
  // data stage: old word, new word and LINK
  wire [31:0] data_rdata   = data_slot[0] ? odd_rdata : even_rdata;
  wire        data_forward = write_valid & (write_slot == data_slot);
  wire [21:0] data_old     = data_forward ? write_word :
                             data_capture ? data_capture_word : data_rdata[21:0];
  wire [21:0] data_word    = data_empty ? {data_qp, data_qp} : {data_old[21:11], data_qp};

  wire        link_push    = data_valid & ~(data_empty & ~data_done);
  wire [10:0] link_below   = data_empty ? 11'd0 : data_wheel ? data_old[10:0] : data_below;
  wire [35:0] link_message = {data_next_valid, data_next, data_done, ~data_empty,
                              link_below, 1'b1, data_qp};
  wire [LINK_WIDTH-1:0] link_entry = {data_far, data_wheel, link_message};

  always @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= data_valid & data_wheel & data_alive;
    end
  end

  always @(posedge clk) begin
    write_slot <= data_slot;
    write_word <= data_word;
  end

  // ------------------------------------------------------------------
  // hand-over of slots and lists to a free walker, taken in turn
  // The turn moves a cycle after each hand-over, to keep the late pick_go
  // off its register. The walker just taken is no longer idle by then.
  wire [WALKERS-1:0] free_walker;
  wire               walker_free = |walker_idle;
  reg                handed;

  always @(posedge clk) begin
    if (core_reset) begin
      handed <= 1'b0;
    end else begin
      handed <= pick_go | late_go | far_go;
    end
  end

  rre_xbar_arbiter #(
    .COUNT (WALKERS)
  ) u_free_turn (
    .clk        (clk),
    .core_reset (core_reset),
    .request    (walker_idle),
    .advance    (handed),
    .grant      (free_walker)
  );

  wire pick_write_clash  = write_valid & (write_slot[0] == candidate_slot[0]) &
                           (write_slot != candidate_slot);
  wire pick_access_clash = access_read & (access_slot[0] == candidate_slot[0]) &
                           (access_slot != candidate_slot);
  wire pick_hit_write    = write_valid & (write_slot == candidate_slot);
  wire pick_hit_access   = access_insert & (access_slot == candidate_slot);

  wire pick_ready = candidate_due & steady & walker_free & ~pick_write_clash & ~pick_access_clash;
  wire late_ready = late_valid & steady & walker_free;
  wire far_ready  = far_ripe & steady & walker_free;

  assign pick_blocked = candidate_due & walker_free & (pick_write_clash | pick_access_clash);

  // far list first, then the wheel and the late list in turn
  assign far_go  = far_ready;
  assign pick_go = pick_ready & ~far_ready & (~late_ready | ~late_turn);
  assign late_go = late_ready & ~far_ready & (~pick_ready | late_turn);

  wire pick_read  = pick_go & ~pick_hit_write & ~pick_hit_access;
  wire advance_go = candidate_idle & steady;

  always @(posedge clk) begin
    if (core_reset) begin
      late_turn <= 1'b0;
    end else if (pick_ready & late_ready & ~far_ready) begin
      late_turn <= ~late_turn;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_go;
    end
  end

  always @(posedge clk) begin
    pick_walker       <= free_walker;
    pick_slot         <= candidate_slot;
    pick_merge        <= pick_hit_access;
    pick_capture      <= pick_hit_write;
    pick_capture_word <= write_word;
  end

  // word of the selected slot
  wire [31:0] pick_rdata   = pick_slot[0] ? odd_rdata : even_rdata;
  wire        pick_forward = write_valid & (write_slot == pick_slot);
  wire [21:0] pick_word    = pick_merge ? data_word :
                             pick_forward ? write_word :
                             pick_capture ? pick_capture_word : pick_rdata[21:0];
  wire [10:0] pick_top     = pick_word[10:0];
  wire [10:0] pick_bottom  = pick_word[21:11];

  // occupancy, with predecoded slot numbers
  wire [7:0] occupy_high    = (8'd1 << access_slot[8:6]) & {8{access_insert}};
  wire [7:0] occupy_middle  = 8'd1 << access_slot[5:3];
  wire [7:0] occupy_low     = 8'd1 << access_slot[2:0];
  wire [7:0] release_high   = (8'd1 << candidate_slot[8:6]) & {8{pick_go}};
  wire [7:0] release_middle = 8'd1 << candidate_slot[5:3];
  wire [7:0] release_low    = 8'd1 << candidate_slot[2:0];

  wire [511:0] occupy_mask;
  wire [511:0] release_mask;

  genvar s;
  generate
    for (s = 0; s < 512; s = s + 1) begin : g_slot
      assign occupy_mask[s]  = occupy_high[s/64] & occupy_middle[(s/8)%8] & occupy_low[s%8];
      assign release_mask[s] = release_high[s/64] & release_middle[(s/8)%8] & release_low[s%8];
    end
  endgenerate

  wire [511:0] occupied_kept = occupied & ~release_mask;

  always @(posedge clk) begin
    if (core_reset) begin
      occupied <= 512'd0;
    end else begin
      occupied <= occupied_kept | occupy_mask;
    end
  end

  // service pointer
  wire [8:0]  pick_distance   = candidate_slot - candidate_base_slot;
  wire [9:0]  pick_step       = {1'b0, pick_distance} + 10'd1;
  wire [25:0] pick_time       = candidate_base_time + ({16'd0, pick_step} << slot_shift);
  assign now_slot_number = now >> slot_shift;

  reg [25:0] sp_time_next;
  reg [8:0]  sp_slot_next;

  always @(*) begin
    if (~steady) begin
      sp_time_next = now_al;
      sp_slot_next = now_slot_number[8:0];
    end else if (pick_go) begin
      sp_time_next = pick_time;
      sp_slot_next = candidate_slot + 9'd1;
    end else if (advance_go) begin
      sp_time_next = candidate_advance_time;
      sp_slot_next = candidate_advance_slot;
    end else begin
      sp_time_next = sp_time;
      sp_slot_next = sp_slot;
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      sp_time  <= 26'd0;
      sp_slot  <= 9'd0;
      far_time <= 26'd4088;
    end else begin
      sp_time  <= sp_time_next;
      sp_slot  <= sp_slot_next;
      far_time <= sp_time_next + window_span;
    end
  end

  // slot width taken only while the calendar is empty
  wire all_walkers_idle = &walker_idle;
  wire calendar_empty   = ~|occupied & ~late_valid & ~|far_valid & all_walkers_idle &
                          ~access_valid & ~data_valid & ~write_valid & ~pick_valid;

  assign shift_change = steady & calendar_empty & (slot_shift_cfg != slot_shift);
  assign wheel_shift = slot_shift;

  always @(posedge clk) begin
    if (core_reset) begin
      slot_shift <= 3'd3;
      settle     <= 2'd1;
    end else if (shift_change) begin
      slot_shift <= slot_shift_cfg;
      settle     <= 2'd3;
    end else if (~steady) begin
      settle     <= settle - 2'd1;
    end
  end

  // The search runs up to the slot of now. Its first stage also sees the
  // insert in the access stage, so an insert is never missed.
  wire [25:0] due_lead        = now_al - sp_time;
  wire [25:0] due_reach       = now_al - far_time;

  rre_calendar_search u_search (
    .clk         (clk),
    .core_reset  (core_reset),
    .occupied    (occupied),
    .remaining   (occupied_kept | occupy_mask),
    .next_start  (sp_slot_next),
    .start       (sp_slot),
    .none_due    (due_lead[25]),
    .all_due     (~due_reach[25]),
    .last_due    (now_slot_number[8:0]),
    .kill        (pick_go | ~steady | shift_change),
    .found_due   (candidate_due),
    .nothing_due (candidate_idle),
    .found_slot  (candidate_slot)
  );

  always @(posedge clk) begin
    candidate_base_time    <= sp_time;
    candidate_base_slot    <= sp_slot;
    candidate_advance_time <= now_al + slot_unit;
    candidate_advance_slot <= now_slot_number[8:0] + 9'd1;
  end

  // ------------------------------------------------------------------
  // wheel macros, even slots and odd slots
  wire even_write  = write_valid & ~write_slot[0];
  wire odd_write   = write_valid & write_slot[0];
  wire even_access = access_read & ~access_slot[0];
  wire odd_access  = access_read & access_slot[0];
  wire even_pick   = pick_read & ~candidate_slot[0];
  wire odd_pick    = pick_read & candidate_slot[0];

  wire [7:0] even_addr = even_write ? write_slot[8:1] :
                         even_access ? access_slot[8:1] : candidate_slot[8:1];
  wire [7:0] odd_addr  = odd_write ? write_slot[8:1] :
                         odd_access ? access_slot[8:1] : candidate_slot[8:1];

  rre_sram_256x32 u_wheel_even (
    .clk   (clk),
    .ce    (even_write | even_access | even_pick),
    .we    (even_write),
    .addr  (even_addr),
    .wdata ({10'd0, write_word}),
    .rdata (even_rdata)
  );

  rre_sram_256x32 u_wheel_odd (
    .clk   (clk),
    .ce    (odd_write | odd_access | odd_pick),
    .we    (odd_write),
    .addr  (odd_addr),
    .wdata ({10'd0, write_word}),
    .rdata (odd_rdata)
  );

  // ------------------------------------------------------------------
  // POPRSP
  wire        prsp_take  = prsp_valid & prsp_ready;
  wire [10:0] prsp_qp    = prsp_data[10:0];
  wire [10:0] prsp_link  = prsp_data[21:11];
  wire [1:0]  prsp_state = prsp_data[23:22];
  wire [9:0]  prsp_head  = prsp_data[33:24];

  assign prsp_ready = init_seen;

  wire [WALKERS-1:0] response_match;
  wire [WALKERS-1:0] response_bottom;

  genvar w;
  generate
    for (w = 0; w < WALKERS; w = w + 1) begin : g_match
      assign response_match[w]  = walker_waiting[w] & (walker_top[w*11 +: 11] == prsp_qp);
      assign response_bottom[w] = walker_bottom[w*11 +: 11] == prsp_qp;
    end
  endgenerate

  wire response_last     = |(response_match & response_bottom);
  wire response_far      = |(response_match & walker_far);
  wire response_continue = prsp_take & (|response_match) & ~response_last;

  // Listed and pending QPs become DUE, idle ones are dropped. A pending QP
  // goes as a recheck, so its bank inserts it again at its stored time.
  wire response_pending = (prsp_state == STATE_PENDING);
  wire due_arrive       = prsp_take & (prsp_state != STATE_IDLE);

  // DUE goes out in the cycle of its POPRSP when no older DUE waits
  wire [56:0] due_arrival = {prsp_data[67:34], prsp_state == STATE_SINGLE, response_far | response_pending, prsp_head, prsp_qp};
  wire        due_queued  = due_queue_valid[0];
  wire        due_push    = due_arrive & (due_queued | ~due_ready);

  assign due_valid = due_queued | due_arrive;
  assign due_data  = due_queued ? due_queue_entries[56:0] : due_arrival;
  assign due_late  = due_queued;

  // ------------------------------------------------------------------
  // POP issue
  wire pop_credit = ~due_queue_valid[DUE_SPARE-1];

  // Far-list traffic is never urgent, so far LINKs and the POPs of far
  // walkers hold back while a slot may be selected or its first POP is
  // loaded. Otherwise a recheck can take the bank's LOP register, or its link
  // lane, a cycle ahead of a QP whose slot has just come. The selection is
  // judged from flip-flops alone, which covers every cycle of a pick_go.
  wire fresh_near = pick_valid | (candidate_due & walker_free);

  wire [35:0]          link_head      = link_queue_entries[35:0];
  wire                 link_head_far  = link_queue_entries[37];
  wire [BANK_BITS-1:0] link_head_bank = link_head[BANK_BITS-1:0];
  wire [BANKS-1:0]     lop_free       = ~lop_valid_q | lop_ready;
  wire                 link_go        = link_queue_valid[0] & lop_free[link_head_bank] &
                                        ~(link_head_far & fresh_near);

  // A fresh slot's top comes late from the macro, so its POP waits while any
  // LINK of a wheel insert to its bank is queued. A LINK of a late or far
  // insert is never for that QP, because a listed QP is popped only after its
  // LINK has left, and it reaches a wheel slot only after that POP. Other POPs
  // wait only for a LINK of their own QP.
  reg [BANKS-1:0] link_block;

  always @(*) begin
    link_block = {BANKS{1'b0}};
    for (i = 0; i < LINK_DEPTH; i = i + 1) begin
      link_block = link_block |
                   ({BANKS{link_queue_valid[i] & link_queue_entries[i*LINK_WIDTH + 36]}} &
                    ({{(BANKS-1){1'b0}}, 1'b1} << link_queue_entries[i*LINK_WIDTH +: BANK_BITS]));
    end
    link_block = link_block |
                 ({BANKS{link_push & data_wheel}} & ({{(BANKS-1){1'b0}}, 1'b1} << data_qp[BANK_BITS-1:0]));
  end

  wire [WALKERS-1:0] walker_hazard;
  wire [LINK_DEPTH:0] answer_hits;

  genvar e;
  generate
    for (w = 0; w < WALKERS; w = w + 1) begin : g_hazard
      wire [LINK_DEPTH:0] hits;
      for (e = 0; e < LINK_DEPTH; e = e + 1) begin : g_entry
        assign hits[e] = link_queue_valid[e] & (link_queue_entries[e*LINK_WIDTH +: 11] == walker_top[w*11 +: 11]);
      end
      assign hits[LINK_DEPTH] = link_push & (data_qp == walker_top[w*11 +: 11]);
      assign walker_hazard[w] = |hits;
    end
    for (e = 0; e < LINK_DEPTH; e = e + 1) begin : g_answer_hit
      assign answer_hits[e] = link_queue_valid[e] & (link_queue_entries[e*LINK_WIDTH +: 11] == prsp_link);
    end
  endgenerate

  assign answer_hits[LINK_DEPTH] = link_push & (data_qp == prsp_link);

  // A bank's LOP register takes the LINK at the queue head first, then one
  // waiting walker, then the answered walker's next QP, then a fresh slot.
  // Waiting walkers take turns, because a walker reloaded with a new list
  // would otherwise win every cycle over a higher one that waits.
  wire [BANKS-1:0] link_load;
  wire [BANKS-1:0] bank_open;
  wire [BANKS-1:0] bank_walker;
  wire [BANKS*WALKERS-1:0] bank_grant;
  wire [BANKS*11-1:0] bank_walker_qp;

  wire [WALKERS-1:0] walker_request = walker_popping & ~walker_hazard & {WALKERS{pop_credit}} &
                                      ~(walker_far & {WALKERS{fresh_near}});

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank_pick
      wire [WALKERS-1:0] asks;
      wire [WALKERS-1:0] first;
      reg  [10:0]        qp;

      for (w = 0; w < WALKERS; w = w + 1) begin : g_ask
        assign asks[w] = walker_request[w] & (walker_top[w*11 +: BANK_BITS] == b);
      end

      assign link_load[b]   = link_go & (link_head_bank == b);
      assign bank_open[b]   = lop_free[b] & ~link_load[b];
      assign bank_walker[b] = bank_open[b] & (|asks);

      rre_xbar_arbiter #(
        .COUNT (WALKERS)
      ) u_walker_turn (
        .clk        (clk),
        .core_reset (core_reset),
        .request    (asks),
        .advance    (bank_open[b]),
        .grant      (first)
      );
      assign bank_grant[b*WALKERS +: WALKERS] = first & {WALKERS{bank_open[b]}};

      always @(*) begin
        qp = 11'd0;
        for (i = 0; i < WALKERS; i = i + 1) begin
          qp = qp | (walker_top[i*11 +: 11] & {11{first[i]}});
        end
      end

      assign bank_walker_qp[b*11 +: 11] = qp;
    end
  endgenerate

  reg [WALKERS-1:0] walker_grant;

  always @(*) begin
    walker_grant = {WALKERS{1'b0}};
    for (i = 0; i < BANKS; i = i + 1) begin
      walker_grant = walker_grant | bank_grant[i*WALKERS +: WALKERS];
    end
  end

  wire [BANKS-1:0] bank_left = bank_open & ~bank_walker;

  // answered walker goes on with cal_link
  wire [BANK_BITS-1:0] answer_bank = prsp_link[BANK_BITS-1:0];
  wire                 answer_go   = response_continue & pop_credit & ~(|answer_hits) &
                                     bank_left[answer_bank] & ~(response_far & fresh_near);

  // A fresh slot gives way to the answered walker on the same bank, judged on
  // the request alone so the two late paths stay apart. An answered far
  // walker never pops beside a fresh slot, so it is not waited for.
  wire [BANK_BITS-1:0] pick_bank  = pick_top[BANK_BITS-1:0];
  wire                 fresh_go   = pick_valid & pop_credit & ~link_block[pick_bank] &
                                    bank_left[pick_bank] &
                                    ~(response_continue & ~response_far & (answer_bank == pick_bank));

  // LOP registers, one for each bank
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_lop
      wire load_answer = answer_go & (answer_bank == b);
      wire load_fresh  = fresh_go & (pick_bank == b);
      wire load_pop    = bank_walker[b] | load_answer | load_fresh;

      wire [10:0] pop_qp = bank_walker[b] ? bank_walker_qp[b*11 +: 11] :
                           load_answer ? prsp_link : pick_top;

      always @(posedge clk) begin
        if (core_reset) begin
          lop_valid_q[b] <= 1'b0;
        end else if (link_load[b] | load_pop) begin
          lop_valid_q[b] <= 1'b1;
        end else if (lop_ready[b]) begin
          lop_valid_q[b] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (link_load[b]) begin
          lop_data_q[b*36 +: 36] <= link_head;
        end else if (load_pop) begin
          lop_data_q[b*36 +: 36] <= {25'd0, pop_qp};
        end
      end
    end
  endgenerate

  // ------------------------------------------------------------------
  // walkers
  generate
    for (w = 0; w < WALKERS; w = w + 1) begin : g_walker
      reg [1:0]  state;
      reg [10:0] top;
      reg [10:0] bottom;
      reg        far;

      wire chosen    = free_walker[w];
      wire take_pick = pick_go & chosen;
      wire take_late = late_go & chosen;
      wire take_far  = far_go & chosen;
      wire load      = pick_valid & pick_walker[w];
      wire respond   = prsp_take & response_match[w];

      always @(posedge clk) begin
        if (core_reset) begin
          state <= WALK_IDLE;
        end else if (take_pick) begin
          state <= WALK_LOAD;
        end else if (take_late | take_far) begin
          state <= WALK_POP;
        end else if (load) begin
          state <= fresh_go ? WALK_WAIT : WALK_POP;
        end else if (respond) begin
          state <= response_last ? WALK_IDLE : (answer_go ? WALK_WAIT : WALK_POP);
        end else if (walker_grant[w]) begin
          state <= WALK_WAIT;
        end
      end

      always @(posedge clk) begin
        if (take_late) begin
          top    <= late_top;
          bottom <= late_bottom;
          far    <= 1'b0;
        end else if (take_far) begin
          top    <= far_hand_top;
          bottom <= far_hand_bottom;
          far    <= 1'b1;
        end else if (load) begin
          top    <= pick_top;
          bottom <= pick_bottom;
          far    <= 1'b0;
        end else if (respond) begin
          top    <= prsp_link;
        end
      end

      assign walker_idle[w]            = state == WALK_IDLE;
      assign walker_popping[w]         = state == WALK_POP;
      assign walker_waiting[w]         = state == WALK_WAIT;
      assign walker_top[w*11 +: 11]    = top;
      assign walker_bottom[w*11 +: 11] = bottom;
      assign walker_far[w]             = far;
    end
  endgenerate

  // ------------------------------------------------------------------
  // queues
  assign ins_ready = init_seen & ~ins_queue_valid[1];

  rre_calendar_fifo #(.WIDTH(49), .DEPTH(2)) u_ins_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (ins_valid & ins_ready),
    .push_data  (ins_data),
    .pop        (ins_take),
    .valid      (ins_queue_valid),
    .entries    (ins_queue_entries)
  );

  rre_calendar_fifo #(.WIDTH(LINK_WIDTH), .DEPTH(LINK_DEPTH)) u_link_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (link_push),
    .push_data  (link_entry),
    .pop        (link_go),
    .valid      (link_queue_valid),
    .entries    (link_queue_entries)
  );

  rre_calendar_fifo #(.WIDTH(57), .DEPTH(DUE_DEPTH)) u_due_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .push       (due_push),
    .push_data  (due_arrival),
    .pop        (due_queued & due_ready),
    .valid      (due_queue_valid),
    .entries    (due_queue_entries)
  );

endmodule
