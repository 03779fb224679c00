// The descriptor store holds four pairs of body and link macros, picked by the
// low two bits of a descriptor, with a free list threaded through each link.
// Each pair serves one access a cycle: a held intake write, then a DSC head
// that has waited, a segmenter read or write-back, the DSC head, a new intake
// write, and last a released descriptor or a free-list pop. Segmenter accesses
// are granted in the cycle they are offered, so a read answers with rsp_valid
// exactly two cycles after the cycle it was accepted.
module rre_desc_store #(
  parameter BANKS = 8
) (
  input  wire             clk,
  input  wire             core_reset,
  output wire             init_done,
  input  wire             dw_valid,
  input  wire [9:0]       dw_desc,
  input  wire [127:0]     dw_body,
  output wire             free_valid,
  input  wire             free_ready,
  output wire [9:0]       free_desc,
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
  input  wire             dsc_valid,
  output wire             dsc_ready,
  input  wire [32:0]      dsc_data,
  output wire [BANKS-1:0] nxt_valid,
  input  wire [BANKS-1:0] nxt_ready,
  output wire [21:0]      nxt_data,
  input  wire             rel_valid,
  output wire             rel_ready,
  input  wire [9:0]       rel_desc
);

  localparam BANK_BITS = (BANKS == 8) ? 3 : 2;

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

  // An intake write gives way once to the other accesses of its pair and
  // then waits in the held register, which goes first in the next cycle.
  reg         held_valid;
  reg [9:0]   held_desc;
  reg [127:0] held_body;
  wire [3:0]  held_hit;
  wire        intake_defer;

  assign held_hit = {4{held_valid}} & (4'b0001 << held_desc[1:0]);

  // DSC head that has waited a cycle goes ahead of the segmenters
  reg        dsc_waited;
  wire [3:0] dsc_first;

  // segmenter claims on each pair
  reg        turn;
  wire [3:0] wb0_claim;
  wire [3:0] rd0_claim;
  wire [3:0] wb1_claim;
  wire [3:0] rd1_claim;
  wire [3:0] seg0_open;
  wire [3:0] seg1_open;

  assign wb0_claim = {4{wb0_valid}} & (4'b0001 << wb0_desc[1:0]);
  assign rd0_claim = {4{rd0_valid}} & (4'b0001 << rd0_desc[1:0]);
  assign wb1_claim = {4{wb1_valid}} & (4'b0001 << wb1_desc[1:0]);
  assign rd1_claim = {4{rd1_valid}} & (4'b0001 << rd1_desc[1:0]);

  // The segmenter whose turn it is goes first on a shared pair. A write-back
  // goes ahead of a read of its own segmenter, because it is the older access.
  assign seg0_open = {4{init_done_q}} & ~held_hit & ~({4{turn}} & (wb1_claim | rd1_claim));
  assign seg1_open = {4{init_done_q}} & ~held_hit & ~({4{~turn}} & (wb0_claim | rd0_claim));

  assign wb0_ready = seg0_open[wb0_desc[1:0]];
  assign rd0_ready = seg0_open[rd0_desc[1:0]] & ~wb0_claim[rd0_desc[1:0]] & ~dsc_first[rd0_desc[1:0]];
  assign wb1_ready = seg1_open[wb1_desc[1:0]];
  assign rd1_ready = seg1_open[rd1_desc[1:0]] & ~wb1_claim[rd1_desc[1:0]] & ~dsc_first[rd1_desc[1:0]];

  always @(posedge clk) begin
    if (core_reset) begin
      turn <= 1'b0;
    end else begin
      turn <= ~turn;
    end
  end

  wire [3:0] wb0_hit;
  wire [3:0] rd0_hit;
  wire [3:0] wb1_hit;
  wire [3:0] rd1_hit;

  assign wb0_hit = {4{wb0_ready}} & wb0_claim;
  assign rd0_hit = {4{rd0_ready}} & rd0_claim;
  assign wb1_hit = {4{wb1_ready}} & wb1_claim;
  assign rd1_hit = {4{rd1_ready}} & rd1_claim;

  // A read or intake claim keeps its link macro from the free lists even
  // when the access itself waits, so those paths skip the grant logic.
  wire [3:0] link_taken;

  assign link_taken = held_hit | intake_claim | rd0_claim | rd1_claim;

  // DSC queue, a head register and a spare behind it
  reg        dsc_ready_q;
  reg        dsc_head_valid;
  reg [32:0] dsc_head;
  reg        dsc_spare_valid;
  reg [32:0] dsc_spare;
  wire       dsc_take;
  wire       dsc_go;
  wire       dsc_head_open;
  wire       dsc_spare_next;

  assign dsc_take       = dsc_valid & dsc_ready_q;
  assign dsc_head_open  = ~dsc_head_valid | dsc_go;
  assign dsc_spare_next = ~dsc_head_open & (dsc_spare_valid | dsc_take);

  always @(posedge clk) begin
    if (core_reset) begin
      dsc_head_valid  <= 1'b0;
      dsc_spare_valid <= 1'b0;
      dsc_ready_q     <= 1'b0;
    end else begin
      if (dsc_head_open) begin
        dsc_head_valid <= dsc_spare_valid | dsc_take;
      end
      dsc_spare_valid <= dsc_spare_next;
      dsc_ready_q     <= init_done_q & ~dsc_spare_next;
    end
  end

  // the spare loads whenever it is empty, valid or not
  always @(posedge clk) begin
    if (dsc_head_open) begin
      dsc_head <= dsc_spare_valid ? dsc_spare : dsc_data;
    end
    if (dsc_ready_q) begin
      dsc_spare <= dsc_data;
    end
  end

  wire [1:0]  dsc_kind;
  wire [9:0]  dsc_desc;
  wire [9:0]  dsc_ptr;
  wire [10:0] dsc_qp;
  wire [1:0]  dsc_pair;

  assign dsc_kind = dsc_head[1:0];
  assign dsc_desc = dsc_head[11:2];
  assign dsc_ptr  = dsc_head[21:12];
  assign dsc_qp   = dsc_head[32:22];
  assign dsc_pair = dsc_desc[1:0];

  // free lists
  reg  [3:0]  list_valid;
  reg  [31:0] list_rows;
  reg  [3:0]  pop_pending;
  reg  [1:0]  list_turn;
  reg         free_valid_q;
  reg  [9:0]  free_desc_q;
  wire        free_room;

  assign free_room = ~free_valid_q | free_ready;

  // NXT output
  reg              read_next_pending;
  reg [1:0]        read_next_pair;
  reg [10:0]       read_next_qp;
  reg [BANKS-1:0]  nxt_valid_q;
  reg [21:0]       nxt_data_q;
  wire             nxt_moving;

  assign nxt_moving = |(nxt_valid_q & nxt_ready);

  // DSC head: kind 0 writes a next pointer, kind 1 reads one
  wire        dsc_link_open;
  wire        dsc_write_next;
  wire        dsc_read_next;
  wire [3:0]  dsc_hit;

  assign dsc_link_open  = ~held_hit[dsc_pair] & (dsc_waited | ~(rd0_claim[dsc_pair] | rd1_claim[dsc_pair]));
  assign dsc_write_next = dsc_head_valid & ~dsc_kind[0] & dsc_link_open;
  assign dsc_read_next  = dsc_head_valid & dsc_kind[0] & dsc_link_open
                        & ~read_next_pending & ~(|nxt_valid_q);
  assign dsc_go         = dsc_write_next | dsc_read_next;
  assign dsc_hit        = {4{dsc_go}} & (4'b0001 << dsc_pair);
  assign dsc_first      = {4{dsc_waited}} & dsc_hit;

  always @(posedge clk) begin
    if (core_reset) begin
      dsc_waited <= 1'b0;
    end else begin
      dsc_waited <= dsc_head_valid & ~dsc_go;
    end
  end

  // A finished descriptor goes straight to the intake's FIFO when that has
  // room, and otherwise onto its macro's free list (one link write).
  wire [1:0] rel_pair;
  wire       rel_list;
  wire       rel_direct;
  wire       rel_push;

  assign rel_pair   = rel_desc[1:0];
  assign rel_list   = ~free_room & ~link_taken[rel_pair] & ~pop_pending[rel_pair] & ~dsc_hit[rel_pair];
  assign rel_ready  = init_done_q & (free_room | rel_list);
  assign rel_direct = rel_valid & rel_ready & free_room;
  assign rel_push   = rel_valid & rel_ready & ~free_room;

  // free-list pop, lists taken in turn
  wire [3:0] pop_candidate;
  reg  [1:0] pop_list;
  wire       pop_go;
  integer    k;

  // The pop stays off a pair that the DSC head names, whether or not the
  // head goes, and gives the refill register to a finished descriptor. The
  // refill ready comes from the intake across the die, so it only gates the
  // last step.
  wire [3:0] dsc_claim;

  assign dsc_claim     = {4{dsc_head_valid}} & (4'b0001 << dsc_pair);
  assign pop_candidate = {4{init_done_q}} & list_valid & ~pop_pending & ~link_taken & ~dsc_claim;
  assign pop_go        = (|pop_candidate) & free_room & ~rel_valid;

  // new intake write or its deferral
  assign intake_hit   = intake_claim & ~held_hit & ~(wb0_claim | rd0_claim | wb1_claim | rd1_claim | dsc_claim);
  assign intake_defer = intake_valid & ~(|intake_hit);

  always @(posedge clk) begin
    if (core_reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= intake_defer;
    end
  end

  always @(posedge clk) begin
    if (intake_defer) begin
      held_desc <= intake_desc;
      held_body <= intake_body;
    end
  end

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
        end else if (rel_push & (rel_pair == m)) begin
          list_valid[m]          <= 1'b1;
          list_rows[m * 8 +: 8]  <= rel_desc[9:2];
        end
      end
    end
  endgenerate

  // refill of the intake FIFO
  always @(posedge clk) begin
    if (core_reset) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= rel_direct | pop_go | (free_valid_q & ~free_ready);
    end
  end

  always @(posedge clk) begin
    if (free_room) begin
      free_desc_q <= rel_valid ? rel_desc : {list_rows[pop_list * 8 +: 8], pop_list};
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
      read_next_pair <= dsc_pair;
      read_next_qp   <= dsc_qp;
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

  // macro pairs
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      localparam [1:0] PAIR = p;

      wire rel_here = rel_push & (rel_pair == PAIR);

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
        .wb1_select  (wb1_claim[p] & (turn | ~wb0_claim[p])),
        .rd0_hit     (rd0_hit[p]),
        .rd0_row     (rd0_desc[9:2]),
        .rd1_hit     (rd1_hit[p]),
        .rd1_row     (rd1_desc[9:2]),
        .dsc_hit     (dsc_hit[p] | rel_here),
        .dsc_select  ((dsc_head_valid & (dsc_pair == PAIR)) | rel_here),
        .dsc_write   (~dsc_read_next | rel_here),
        .dsc_row     (rel_here ? rel_desc[9:2] : dsc_desc[9:2]),
        .dsc_word    (rel_here ? {list_valid[p], list_rows[p * 8 +: 8], PAIR} : {1'b1, dsc_ptr}),
        .pop_hit     (pop_go & (pop_list == p)),
        .pop_row     (list_rows[p * 8 +: 8]),
        .body_rdata  (body_rdata[p * 128 +: 128]),
        .link_rdata  (link_rdata[p * 11 +: 11])
      );
    end
  endgenerate

  assign init_done  = init_done_q;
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
