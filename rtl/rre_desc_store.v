// The descriptor store holds four pairs of body and link macros, picked by the
// low two bits of a descriptor, with a free list threaded through each link.
// Each pair serves one body and one link access a cycle, ranked so that an
// access that gave way to the other side once goes first from then on. DSCs
// and finished descriptors arrive on two channels each, and the intake's FIFO
// is refilled with up to two descriptors a cycle. A granted read answers with
// rsp_valid exactly two cycles after the cycle it was accepted.
module rre_desc_store #(
  parameter BANKS = 8,
  parameter HOLD  = 6
) (
  input  wire             clk,
  input  wire             core_reset,
  output wire             init_done,
  input  wire             dw_valid,
  input  wire [9:0]       dw_desc,
  input  wire [127:0]     dw_body,
  output wire [1:0]       dw_credit,
  output wire [1:0]       free_valid,
  input  wire             free_ready,
  output wire [19:0]      free_desc,
  input  wire             rd0_valid,
  output wire             rd0_ready,
  input  wire [9:0]       rd0_desc,
  output wire             rsp0_valid,
  output wire [127:0]     rsp0_body,
  output wire [10:0]      rsp0_link,
  input  wire             wb0_valid,
  output wire             wb0_ready,
  input  wire [9:0]       wb0_desc,
  input  wire [127:0]     wb0_body,
  input  wire             rd1_valid,
  output wire             rd1_ready,
  input  wire [9:0]       rd1_desc,
  output wire             rsp1_valid,
  output wire [127:0]     rsp1_body,
  output wire [10:0]      rsp1_link,
  input  wire             wb1_valid,
  output wire             wb1_ready,
  input  wire [9:0]       wb1_desc,
  input  wire [127:0]     wb1_body,
  input  wire [1:0]       dsc_valid,
  output wire [1:0]       dsc_ready,
  input  wire [65:0]      dsc_data,
  output wire [BANKS-1:0] nxt_valid,
  input  wire [BANKS-1:0] nxt_ready,
  output wire [21:0]      nxt_data,
  input  wire [1:0]       rel_valid,
  output wire [1:0]       rel_ready,
  input  wire [19:0]      rel_desc
);

  localparam BANK_BITS = (BANKS == 8) ? 3 : 2;
  localparam HOLD_BITS = (HOLD > 4) ? 3 : 2;
  localparam integer HOLD_END = HOLD - 1;
  localparam [HOLD_BITS-1:0] HOLD_LAST = HOLD_END[HOLD_BITS-1:0];

  localparam [BANKS-1:0] BANK_ONE = {{(BANKS - 1){1'b0}}, 1'b1};


  wire [511:0] body_rdata;
  wire [43:0]  link_rdata;

  // init sweep
  reg       init_done_q;
  reg [7:0] init_row;
  wire      init_write;

  assign init_write = ~init_done_q & ~core_reset;

  always @(posedge clk) begin
    if (core_reset) begin
      init_done_q <= 1'b0;
      init_row    <= 8'd0;
    end else if (~init_done_q) begin
      init_row    <= init_row + 8'd1;
      init_done_q <= (init_row == 8'd255);
    end
  end

  // intake write, registered after its long wire
  reg         intake_valid;
  reg [9:0]   intake_desc;
  reg [127:0] intake_body;
  wire [3:0]  intake_claim;
  wire [3:0]  intake_hit;

  always @(posedge clk) begin
    if (core_reset) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= dw_valid;
    end
  end

  always @(posedge clk) begin
    if (dw_valid) begin
      intake_desc <= dw_desc;
      intake_body <= dw_body;
    end
  end

  assign intake_claim = {4{intake_valid}} & (4'b0001 << intake_desc[1:0]);

  // An intake write that cannot land at once waits in the held queue, which
  // has one entry for each credit of the intake, so it never overflows. The
  // head lands when its pair is free at its rank, and a new write may land
  // past it, since the writes name different descriptors.
  reg  [HOLD*10-1:0]  held_descs;
  reg  [HOLD*128-1:0] held_bodies;
  reg  [HOLD-1:0]     held_full;
  reg  [HOLD_BITS-1:0] held_write_ptr;
  reg  [HOLD_BITS-1:0] held_read_ptr;
  wire                held_valid;
  wire [9:0]          held_desc;
  wire [127:0]        held_body;
  wire [3:0]          held_claim;
  wire [3:0]          held_hit;
  wire                held_push;
  wire                held_pop;
  reg  [1:0]          dw_credit_q;
  integer             i;
  integer             h;
  reg                 held_head_full;
  reg  [9:0]          held_head_desc;
  reg  [127:0]        held_head_body;

  // Head of the held queue. The select is written out, so a pointer past
  // the last entry reads zero in every netlist, as it must for proofs.
  always @(*) begin
    held_head_full = 1'b0;
    held_head_desc = 10'd0;
    held_head_body = 128'd0;
    for (h = 0; h < HOLD; h = h + 1) begin
      if (held_read_ptr == h[HOLD_BITS-1:0]) begin
        held_head_full = held_full[h];
        held_head_desc = held_descs[h * 10 +: 10];
        held_head_body = held_bodies[h * 128 +: 128];
      end
    end
  end

  assign held_valid = held_head_full;
  assign held_desc  = held_head_desc;
  assign held_body  = held_head_body;
  assign held_claim = {4{held_valid}} & (4'b0001 << held_desc[1:0]);
  assign held_push  = intake_valid & ~(|intake_hit);
  assign held_pop   = |held_hit;

  always @(posedge clk) begin
    if (core_reset) begin
      held_full      <= {HOLD{1'b0}};
      held_write_ptr <= {HOLD_BITS{1'b0}};
      held_read_ptr  <= {HOLD_BITS{1'b0}};
      dw_credit_q    <= 2'b00;
    end else begin
      for (i = 0; i < HOLD; i = i + 1) begin
        if (held_push && (held_write_ptr == i[HOLD_BITS-1:0])) begin
          held_full[i] <= 1'b1;
        end else if (held_pop && (held_read_ptr == i[HOLD_BITS-1:0])) begin
          held_full[i] <= 1'b0;
        end
      end
      if (held_push) begin
        held_write_ptr <= (held_write_ptr == HOLD_LAST) ? {HOLD_BITS{1'b0}} : held_write_ptr + 1'b1;
      end
      if (held_pop) begin
        held_read_ptr <= (held_read_ptr == HOLD_LAST) ? {HOLD_BITS{1'b0}} : held_read_ptr + 1'b1;
      end
      dw_credit_q <= {held_pop, |intake_hit};
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < HOLD; i = i + 1) begin
      if (held_push && (held_write_ptr == i[HOLD_BITS-1:0])) begin
        held_descs[i * 10 +: 10]    <= intake_desc;
        held_bodies[i * 128 +: 128] <= intake_body;
      end
    end
  end

  // A read or DSC of a descriptor whose intake write has not landed waits
  // for it, because the write clears the link word.
  reg  [1:0] rd_blocked;
  reg  [1:0] dsc_blocked;
  wire [9:0] dsc_desc_zero;
  wire [9:0] dsc_desc_one;

  always @* begin
    rd_blocked[0]  = intake_valid & (intake_desc == rd0_desc);
    rd_blocked[1]  = intake_valid & (intake_desc == rd1_desc);
    dsc_blocked[0] = intake_valid & (intake_desc == dsc_desc_zero);
    dsc_blocked[1] = intake_valid & (intake_desc == dsc_desc_one);
    for (i = 0; i < HOLD; i = i + 1) begin
      rd_blocked[0]  = rd_blocked[0] | (held_full[i] & (held_descs[i * 10 +: 10] == rd0_desc));
      rd_blocked[1]  = rd_blocked[1] | (held_full[i] & (held_descs[i * 10 +: 10] == rd1_desc));
      dsc_blocked[0] = dsc_blocked[0] | (held_full[i] & (held_descs[i * 10 +: 10] == dsc_desc_zero));
      dsc_blocked[1] = dsc_blocked[1] | (held_full[i] & (held_descs[i * 10 +: 10] == dsc_desc_one));
    end
  end

  // segmenter claims on each pair
  reg        turn;
  wire [3:0] wb0_claim;
  wire [3:0] rd0_claim;
  wire [3:0] wb1_claim;
  wire [3:0] rd1_claim;
  wire [3:0] wb0_hit;
  wire [3:0] rd0_hit;
  wire [3:0] wb1_hit;
  wire [3:0] rd1_hit;

  assign wb0_claim = {4{wb0_valid}} & (4'b0001 << wb0_desc[1:0]);
  assign rd0_claim = {4{rd0_valid}} & (4'b0001 << rd0_desc[1:0]);
  assign wb1_claim = {4{wb1_valid}} & (4'b0001 << wb1_desc[1:0]);
  assign rd1_claim = {4{rd1_valid}} & (4'b0001 << rd1_desc[1:0]);

  always @(posedge clk) begin
    if (core_reset) begin
      turn <= 1'b0;
    end else begin
      turn <= ~turn;
    end
  end

  // A segmenter access that gave way to an intake write or a DSC goes ahead
  // of them from then on, and so does an intake write or DSC that gave way.
  reg  [1:0] rd_yielded;
  reg  [1:0] wb_yielded;
  reg  [1:0] wb_waited;
  wire [1:0] wb_first;

  // A write-back goes ahead of its own segmenter's read of the same
  // descriptor, and of any read once it has waited.
  assign wb_first[0] = wb_waited[0] | (wb0_desc == rd0_desc);
  assign wb_first[1] = wb_waited[1] | (wb1_desc == rd1_desc);

  // DSC queues, a head register and a spare behind it on each channel
  reg  [1:0]  dsc_waited;
  reg  [1:0]  dsc_ready_q;
  reg  [1:0]  dsc_head_valid;
  reg  [65:0] dsc_head;
  reg  [1:0]  dsc_spare_valid;
  reg  [65:0] dsc_spare;
  wire [1:0]  dsc_take;
  wire [1:0]  dsc_go;
  wire [1:0]  dsc_head_open;
  wire [1:0]  dsc_spare_next;

  assign dsc_take       = dsc_valid & dsc_ready_q;
  assign dsc_head_open  = ~dsc_head_valid | dsc_go;
  assign dsc_spare_next = ~dsc_head_open & (dsc_spare_valid | dsc_take);

  always @(posedge clk) begin
    if (core_reset) begin
      dsc_head_valid  <= 2'b00;
      dsc_spare_valid <= 2'b00;
      dsc_ready_q     <= 2'b00;
    end else begin
      dsc_head_valid  <= (dsc_head_open & (dsc_spare_valid | dsc_take)) | (~dsc_head_open & dsc_head_valid);
      dsc_spare_valid <= dsc_spare_next;
      dsc_ready_q     <= {2{init_done_q}} & ~dsc_spare_next;
    end
  end

  // the spare loads whenever it is empty, valid or not
  genvar c;
  generate
    for (c = 0; c < 2; c = c + 1) begin : g_dsc_queue
      always @(posedge clk) begin
        if (dsc_head_open[c]) begin
          dsc_head[c*33 +: 33] <= dsc_spare_valid[c] ? dsc_spare[c*33 +: 33] : dsc_data[c*33 +: 33];
        end
        if (dsc_ready_q[c]) begin
          dsc_spare[c*33 +: 33] <= dsc_data[c*33 +: 33];
        end
      end
    end
  endgenerate

  wire [3:0]  dsc_kind;
  wire [1:0]  dsc_read_kind;
  wire [19:0] dsc_ptr;
  wire [21:0] dsc_qp;
  wire [3:0]  dsc_pair;

  assign dsc_kind      = {dsc_head[34:33], dsc_head[1:0]};
  assign dsc_read_kind = {dsc_kind[2], dsc_kind[0]};
  assign dsc_desc_zero = dsc_head[11:2];
  assign dsc_desc_one  = dsc_head[44:35];
  assign dsc_ptr       = {dsc_head[54:45], dsc_head[21:12]};
  assign dsc_qp        = {dsc_head[65:55], dsc_head[32:22]};
  assign dsc_pair      = {dsc_head[36:35], dsc_head[3:2]};

  // free lists
  reg  [3:0]  list_valid;
  reg  [31:0] list_rows;
  reg  [3:0]  pop_pending;
  reg  [1:0]  rel_urgent;
  reg  [1:0]  rel_pressing;
  reg  [1:0]  list_turn;
  reg  [1:0]  free_valid_q;
  reg  [19:0] free_desc_q;
  wire        free_room;

  assign free_room = ~free_valid_q[0] | free_ready;

  // NXT output
  reg              read_next_pending;
  reg [1:0]        read_next_pair;
  reg [10:0]       read_next_qp;
  reg [BANKS-1:0]  nxt_valid_q;
  reg [21:0]       nxt_data_q;
  wire             nxt_moving;
  wire             nxt_free;

  assign nxt_moving = |(nxt_valid_q & nxt_ready);
  assign nxt_free   = ~read_next_pending & ~(|nxt_valid_q);

  // DSC heads: kind 0 writes a next pointer, kind 1 reads one. A waited head
  // goes ahead of a new one, and the turn settles a tie. When both heads
  // name one pair, or both are READ_NEXTs, only the first may go, so the
  // link address can be picked before the grants.
  reg        dsc_turn;
  wire       dsc_first_zero;
  wire       dsc_same;
  wire [1:0] dsc_able;
  wire [3:0] dsc_able_zero;
  wire [3:0] dsc_able_one;
  wire [3:0] dsc_hit_zero;
  wire [3:0] dsc_hit_one;
  wire [3:0] dsc_hit;
  wire [3:0] dsc_claim;
  wire       dsc_read_next;

  assign dsc_first_zero = (dsc_waited[0] & ~dsc_waited[1]) | (~(dsc_waited[0] ^ dsc_waited[1]) & ~dsc_turn);
  assign dsc_same       = (&dsc_head_valid) & (dsc_pair[1:0] == dsc_pair[3:2]);
  assign dsc_able[0]    = dsc_head_valid[0] & ~dsc_blocked[0] & (~dsc_read_kind[0] | nxt_free)
                        & ~((dsc_same | (&dsc_read_kind)) & ~dsc_first_zero);
  assign dsc_able[1]    = dsc_head_valid[1] & ~dsc_blocked[1] & (~dsc_read_kind[1] | nxt_free)
                        & ~((dsc_same | (&dsc_read_kind)) & dsc_first_zero);
  assign dsc_able_zero  = {4{dsc_able[0]}} & (4'b0001 << dsc_pair[1:0]);
  assign dsc_able_one   = {4{dsc_able[1]}} & (4'b0001 << dsc_pair[3:2]);
  // Only a head that can go holds its pair from pushes and pops. A
  // READ_NEXT that waits for the NXT register must not: its bank may be
  // waiting for REL room to take that NXT, behind a push on this pair.
  assign dsc_claim      = dsc_able_zero | dsc_able_one;
  assign dsc_hit        = dsc_hit_zero | dsc_hit_one;
  assign dsc_go         = {|dsc_hit_one, |dsc_hit_zero};
  assign dsc_read_next  = |(dsc_go & dsc_read_kind);

  always @(posedge clk) begin
    if (core_reset) begin
      dsc_waited <= 2'b00;
      dsc_turn   <= 1'b0;
    end else begin
      dsc_waited <= dsc_head_valid & ~dsc_go;
      if (dsc_same | (&dsc_read_kind)) begin
        dsc_turn <= dsc_go[0] | (dsc_turn & ~dsc_go[1]);
      end
    end
  end

  // Grants on each pair, one body and one link access a cycle, in this order:
  // segmenter accesses that gave way, DSCs that have waited, the held write,
  // the new intake write, the other segmenter accesses, then new DSCs. The
  // segmenters take turns, and a write-back that wb_first marks goes ahead
  // of its own segmenter's read. Pushes and pops of the free lists come last
  // and are settled below, apart from a push that has waited, which takes
  // its pair's link ahead of all but the reads that gave way.
  // A waited push takes its pair's link unless a read that has already
  // given way once wants it, and a read that gives way to the push goes
  // first from then on, as after an intake write. It gives way to the head
  // of the held writes once, and then goes ahead of it too.
  wire [3:0] rd_first    = (rd0_claim & {4{rd_yielded[0]}}) | (rd1_claim & {4{rd_yielded[1]}});
  wire [1:0] rel_taking  = rel_valid & rel_urgent & (rel_pressing | ~{held_claim[rel_desc[11:10]], held_claim[rel_desc[1:0]]});
  wire [3:0] link_urgent = (({4{rel_taking[0]}} & (4'b0001 << rel_desc[1:0]))
                          | ({4{rel_taking[1]}} & (4'b0001 << rel_desc[11:10]))) & ~pop_pending & ~rd_first;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_grant
      wire [1:0] rd_on = {rd1_claim[p] & ~rd_blocked[1], rd0_claim[p] & ~rd_blocked[0]};
      wire [1:0] wb_on = {wb1_claim[p], wb0_claim[p]};
      wire [1:0] dsc_on = {dsc_able_one[p], dsc_able_zero[p]};

      reg       body_free;
      reg       link_free;
      reg [1:0] rd_grant;
      reg [1:0] wb_grant;
      reg [1:0] dsc_grant;
      reg       held_grant;
      reg       intake_grant;
      reg       seg;
      reg       chan;
      reg       wb_turn;
      integer   rank;
      integer   step;
      integer   order;

      always @* begin
        body_free    = init_done_q;
        link_free    = init_done_q & ~link_urgent[p];
        rd_grant     = 2'b00;
        wb_grant     = 2'b00;
        dsc_grant    = 2'b00;
        held_grant   = 1'b0;
        intake_grant = 1'b0;
        seg          = 1'b0;
        chan         = 1'b0;
        wb_turn      = 1'b0;
        for (rank = 0; rank < 2; rank = rank + 1) begin
          // segmenter accesses, first those that gave way
          for (step = 0; step < 2; step = step + 1) begin
            seg = turn ^ step[0];
            for (order = 0; order < 2; order = order + 1) begin
              wb_turn = wb_first[seg] ^ order[0];
              if (wb_turn) begin
                if (wb_on[seg] & (wb_yielded[seg] == (rank == 0)) & body_free) begin
                  wb_grant[seg] = 1'b1;
                  body_free     = 1'b0;
                end
              end else begin
                if (rd_on[seg] & (rd_yielded[seg] == (rank == 0)) & body_free & link_free) begin
                  rd_grant[seg] = 1'b1;
                  body_free     = 1'b0;
                  link_free     = 1'b0;
                end
              end
            end
          end

          // DSC heads, first those that have waited, then the held write
          for (step = 0; step < 2; step = step + 1) begin
            chan = ~dsc_first_zero ^ step[0];
            if (dsc_on[chan] & (dsc_waited[chan] == (rank == 0)) & link_free) begin
              dsc_grant[chan] = 1'b1;
              link_free       = 1'b0;
            end
          end
          if (held_claim[p] & (rank == 0) & body_free & link_free) begin
            held_grant = 1'b1;
            body_free  = 1'b0;
            link_free  = 1'b0;
          end
          if (intake_claim[p] & (rank == 0) & body_free & link_free) begin
            intake_grant = 1'b1;
            body_free    = 1'b0;
            link_free    = 1'b0;
          end
        end
      end

      assign rd0_hit[p]      = rd_grant[0];
      assign rd1_hit[p]      = rd_grant[1];
      assign wb0_hit[p]      = wb_grant[0];
      assign wb1_hit[p]      = wb_grant[1];
      assign dsc_hit_zero[p] = dsc_grant[0];
      assign dsc_hit_one[p]  = dsc_grant[1];
      assign held_hit[p]     = held_grant;
      assign intake_hit[p]   = intake_grant;
    end
  endgenerate

  assign rd0_ready = |rd0_hit;
  assign rd1_ready = |rd1_hit;
  assign wb0_ready = |wb0_hit;
  assign wb1_ready = |wb1_hit;

  // who gave way to whom
  wire [3:0] link_other;
  wire [3:0] body_other;

  assign link_other = held_hit | intake_hit | dsc_hit | link_urgent;
  assign body_other = held_hit | intake_hit;

  always @(posedge clk) begin
    if (core_reset) begin
      rd_yielded <= 2'b00;
      wb_yielded <= 2'b00;
      wb_waited  <= 2'b00;
    end else begin
      rd_yielded[0] <= rd0_valid & ~rd0_ready & (rd_yielded[0] | (~rd_blocked[0] & link_other[rd0_desc[1:0]]));
      rd_yielded[1] <= rd1_valid & ~rd1_ready & (rd_yielded[1] | (~rd_blocked[1] & link_other[rd1_desc[1:0]]));
      wb_yielded[0] <= wb0_valid & ~wb0_ready & (wb_yielded[0] | body_other[wb0_desc[1:0]]);
      wb_yielded[1] <= wb1_valid & ~wb1_ready & (wb_yielded[1] | body_other[wb1_desc[1:0]]);
      wb_waited     <= {wb1_valid & ~wb1_ready, wb0_valid & ~wb0_ready};
    end
  end

  // Finished descriptors go straight to the intake's FIFO when that has
  // room, two a cycle, and otherwise onto their macros' free lists (one
  // link write each) on a pair that no other access names. A descriptor
  // that found the FIFO full keeps waiting for its push even when room
  // comes, and the room goes to the lists. Otherwise the descriptors of a
  // busy pair, which cannot be pushed, would take the FIFO, and their pair
  // would grow busier still. Two pushes on one list take turns, so a stream
  // of pushes on one channel cannot hold off the other. A push that has
  // found its pair's link taken once goes ahead of the pair's other link
  // accesses in the next cycle, or a stream of reads could hold it off.
  reg  [1:0] rel_pushing;
  reg        rel_turn;
  wire [3:0] link_claim;
  wire [1:0] rel_pair_zero;
  wire [1:0] rel_pair_one;
  wire [3:0] link_busy;
  wire [1:0] rel_straight;
  wire [1:0] rel_open;
  wire       rel_clash;
  wire [1:0] rel_list;
  wire [1:0] rel_move;
  wire [1:0] rel_push;
  wire [1:0] rel_direct;
  wire [3:0] rel_claim;

  assign link_claim    = held_claim | intake_claim | rd0_claim | rd1_claim | dsc_claim;
  assign rel_pair_zero = rel_desc[1:0];
  assign rel_pair_one  = rel_desc[11:10];
  assign link_busy     = link_claim | pop_pending;
  assign rel_straight  = {2{free_room}} & ~rel_pushing;
  assign rel_open[0]   = ~rel_straight[0] & (rel_urgent[0] ? (rel_taking[0] & link_urgent[rel_pair_zero]) : ~link_busy[rel_pair_zero]);
  assign rel_open[1]   = ~rel_straight[1] & (rel_urgent[1] ? (rel_taking[1] & link_urgent[rel_pair_one]) : ~link_busy[rel_pair_one]);
  assign rel_clash     = (&(rel_valid & rel_open)) & (rel_pair_zero == rel_pair_one);
  assign rel_list[0]   = rel_open[0] & ~(rel_clash & rel_turn);
  assign rel_list[1]   = rel_open[1] & ~(rel_clash & ~rel_turn);
  assign rel_ready     = {2{init_done_q}} & (rel_straight | rel_list);
  assign rel_move      = rel_valid & rel_ready;
  assign rel_direct    = rel_move & rel_straight;
  assign rel_push      = rel_move & ~rel_straight;
  assign rel_claim     = ({4{rel_valid[0] & rel_pushing[0]}} & (4'b0001 << rel_pair_zero))
                       | ({4{rel_valid[1] & rel_pushing[1]}} & (4'b0001 << rel_pair_one));

  always @(posedge clk) begin
    if (core_reset) begin
      rel_pushing <= 2'b00;
      rel_urgent  <= 2'b00;
      rel_pressing <= 2'b00;
      rel_turn    <= 1'b0;
    end else begin
      rel_pushing <= rel_valid & ~rel_move & (rel_pushing | {2{~free_room}});
      rel_urgent  <= rel_valid & ~rel_move & rel_pushing;
      rel_pressing <= rel_valid & ~rel_move & rel_urgent;
      rel_turn    <= rel_turn ^ rel_clash;
    end
  end

  // free-list pop, lists taken in turn
  wire [3:0] pop_candidate;
  reg  [1:0] pop_list;
  wire       pop_go;
  integer    k;

  // The pop gives the refill register to finished descriptors. The refill
  // ready comes from the intake across the die, so it only gates the last
  // step.
  assign pop_candidate = {4{init_done_q}} & list_valid & ~pop_pending & ~link_claim & ~rel_claim;
  assign pop_go        = (|pop_candidate) & free_room & ~(|(rel_valid & rel_straight));

  // first candidate from list_turn on
  always @* begin
    pop_list = list_turn;
    for (k = 3; k >= 0; k = k - 1) begin
      if (pop_candidate[list_turn + k[1:0]]) begin
        pop_list = list_turn + k[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      pop_pending <= 4'd0;
      list_turn   <= 2'd0;
    end else begin
      pop_pending <= {4{pop_go}} & (4'b0001 << pop_list);
      if (pop_go) begin
        list_turn <= pop_list + 2'd1;
      end
    end
  end

  // Every list starts at row 0 of its macro, and the init sweep links the rest.
  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_list
      always @(posedge clk) begin
        if (core_reset) begin
          list_valid[m]          <= 1'b1;
          list_rows[m * 8 +: 8]  <= 8'd0;
        end else if (pop_pending[m]) begin
          list_valid[m]          <= link_rdata[m * 11 + 10];
          list_rows[m * 8 +: 8]  <= link_rdata[m * 11 + 2 +: 8];
        end else if (rel_push[0] & (rel_pair_zero == m)) begin
          list_valid[m]          <= 1'b1;
          list_rows[m * 8 +: 8]  <= rel_desc[9:2];
        end else if (rel_push[1] & (rel_pair_one == m)) begin
          list_valid[m]          <= 1'b1;
          list_rows[m * 8 +: 8]  <= rel_desc[19:12];
        end
      end
    end
  endgenerate

  // Refill of the intake FIFO, two entries with the second used only with
  // the first. A lone finished descriptor takes the first.
  always @(posedge clk) begin
    if (core_reset) begin
      free_valid_q <= 2'b00;
    end else if (free_room) begin
      free_valid_q <= {&rel_direct, (|rel_direct) | pop_go};
    end
  end

  always @(posedge clk) begin
    if (free_room) begin
      free_desc_q[9:0]   <= (rel_valid[0] & rel_straight[0]) ? rel_desc[9:0] :
                            ((rel_valid[1] & rel_straight[1]) ? rel_desc[19:10] : {list_rows[pop_list * 8 +: 8], pop_list});
      free_desc_q[19:10] <= rel_desc[19:10];
    end
  end

  // READ_NEXT answer
  always @(posedge clk) begin
    if (core_reset) begin
      read_next_pending <= 1'b0;
    end else begin
      read_next_pending <= dsc_read_next;
    end
  end

  always @(posedge clk) begin
    if (dsc_read_next) begin
      read_next_pair <= (dsc_go[0] & dsc_read_kind[0]) ? dsc_pair[1:0] : dsc_pair[3:2];
      read_next_qp   <= (dsc_go[0] & dsc_read_kind[0]) ? dsc_qp[10:0] : dsc_qp[21:11];
    end
  end

  always @(posedge clk) begin
    if (core_reset) begin
      nxt_valid_q <= {BANKS{1'b0}};
    end else if (read_next_pending) begin
      nxt_valid_q <= BANK_ONE << read_next_qp[BANK_BITS-1:0];
    end else if (nxt_moving) begin
      nxt_valid_q <= {BANKS{1'b0}};
    end
  end

  always @(posedge clk) begin
    if (read_next_pending) begin
      nxt_data_q <= {link_rdata[read_next_pair * 11 +: 11], read_next_qp};
    end
  end

  // read responses
  reg         rsp0_pending;
  reg [1:0]   rsp0_pair;
  reg         rsp0_valid_q;
  reg [127:0] rsp0_body_q;
  reg [10:0]  rsp0_link_q;
  reg         rsp1_pending;
  reg [1:0]   rsp1_pair;
  reg         rsp1_valid_q;
  reg [127:0] rsp1_body_q;
  reg [10:0]  rsp1_link_q;

  always @(posedge clk) begin
    if (core_reset) begin
      rsp0_pending <= 1'b0;
      rsp0_valid_q <= 1'b0;
      rsp1_pending <= 1'b0;
      rsp1_valid_q <= 1'b0;
    end else begin
      rsp0_pending <= rd0_valid & rd0_ready;
      rsp0_valid_q <= rsp0_pending;
      rsp1_pending <= rd1_valid & rd1_ready;
      rsp1_valid_q <= rsp1_pending;
    end
  end

  always @(posedge clk) begin
    rsp0_pair <= rd0_desc[1:0];
    rsp1_pair <= rd1_desc[1:0];
    if (rsp0_pending) begin
      rsp0_body_q <= body_rdata[rsp0_pair * 128 +: 128];
      rsp0_link_q <= link_rdata[rsp0_pair * 11 +: 11];
    end
    if (rsp1_pending) begin
      rsp1_body_q <= body_rdata[rsp1_pair * 128 +: 128];
      rsp1_link_q <= link_rdata[rsp1_pair * 11 +: 11];
    end
  end

  // The write-back data of a pair is picked from the claims, in the order of
  // the grants.
  wire wb_zero_first = (wb_yielded[0] & ~wb_yielded[1]) | (~(wb_yielded[0] ^ wb_yielded[1]) & ~turn);

  // macro pairs
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      localparam [1:0] PAIR = p;

      // One link-only access a pair: a DSC head, picked from the claims
      // alone, or a released descriptor pushed on the free list.
      wire       rel_here_zero = rel_push[0] & (rel_pair_zero == PAIR);
      wire       rel_here_one  = rel_push[1] & (rel_pair_one == PAIR);
      wire       rel_here      = rel_here_zero | rel_here_one;
      wire       dsc_zero_here = dsc_able_zero[p];
      wire [7:0] rel_row       = rel_here_zero ? rel_desc[9:2] : rel_desc[19:12];
      wire [7:0] dsc_row       = dsc_zero_here ? dsc_desc_zero[9:2] : dsc_desc_one[9:2];
      wire [9:0] dsc_next      = dsc_zero_here ? dsc_ptr[9:0] : dsc_ptr[19:10];
      wire       dsc_reads     = dsc_zero_here ? dsc_read_kind[0] : dsc_read_kind[1];

      rre_desc_store_pair #(
        .PAIR (p)
      ) u_pair (
        .clk         (clk),
        .init_write  (init_write),
        .init_row    (init_row),
        .intake_hit  (intake_hit[p]),
        .intake_row  (intake_desc[9:2]),
        .intake_body (intake_body),
        .held_hit    (held_hit[p]),
        .held_row    (held_desc[9:2]),
        .held_body   (held_body),
        .wb0_hit     (wb0_hit[p]),
        .wb0_row     (wb0_desc[9:2]),
        .wb0_body    (wb0_body),
        .wb1_hit     (wb1_hit[p]),
        .wb1_row     (wb1_desc[9:2]),
        .wb1_body    (wb1_body),
        .wb1_select  (wb1_claim[p] & ~(wb0_claim[p] & wb_zero_first)),
        .rd0_hit     (rd0_hit[p]),
        .rd0_row     (rd0_desc[9:2]),
        .rd1_hit     (rd1_hit[p]),
        .rd1_row     (rd1_desc[9:2]),
        .dsc_hit     (dsc_hit[p] | rel_here),
        .dsc_select  (dsc_able_zero[p] | dsc_able_one[p] | rel_here),
        .dsc_write   (~dsc_reads | rel_here),
        .dsc_row     (rel_here ? rel_row : dsc_row),
        .dsc_word    (rel_here ? {list_valid[p], list_rows[p * 8 +: 8], PAIR} : {1'b1, dsc_next}),
        .pop_hit     (pop_go & (pop_list == p)),
        .pop_row     (list_rows[p * 8 +: 8]),
        .body_rdata  (body_rdata[p * 128 +: 128]),
        .link_rdata  (link_rdata[p * 11 +: 11])
      );
    end
  endgenerate

  assign init_done  = init_done_q;
  assign dw_credit  = dw_credit_q;
  assign free_valid = free_valid_q;
  assign free_desc  = free_desc_q;
  assign dsc_ready  = dsc_ready_q;
  assign nxt_valid  = nxt_valid_q;
  assign nxt_data   = nxt_data_q;
  assign rsp0_valid = rsp0_valid_q;
  assign rsp0_body  = rsp0_body_q;
  assign rsp0_link  = rsp0_link_q;
  assign rsp1_valid = rsp1_valid_q;
  assign rsp1_body  = rsp1_body_q;
  assign rsp1_link  = rsp1_link_q;

endmodule
