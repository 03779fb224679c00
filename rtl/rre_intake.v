// Request and CNP intake with the free descriptor FIFO.
// Requests and CNPs land in two-entry buffers at the pins, and each ready
// flop looks one cycle ahead at the room that will be left. A request leaves
// its buffer with the descriptor at the head of the free FIFO, and in that
// cycle its body and a null link word go to the store. Its ENQ goes to the
// bank, or waits in a short queue while later ENQs to other banks pass.
module rre_intake #(
  parameter BANKS = 8,
  parameter HOLD  = 6
) (
  input  wire             clk,
  input  wire             core_reset,
  input  wire             init_done,
  input  wire             req_valid,
  output wire             req_ready,
  input  wire [143:0]     req_data,
  input  wire             cnp_valid,
  output wire             cnp_ready,
  input  wire [15:0]      cnp_data,
  input  wire [1:0]       free_valid,
  output wire             free_ready,
  input  wire [19:0]      free_desc,
  output wire             dw_valid,
  output wire [9:0]       dw_desc,
  output wire [127:0]     dw_body,
  input  wire [1:0]       dw_credit,
  output wire [BANKS-1:0] enq_valid,
  input  wire [BANKS-1:0] enq_ready,
  output wire [21:0]      enq_data,
  output wire [BANKS-1:0] cnq_valid,
  input  wire [BANKS-1:0] cnq_ready,
  output wire [10:0]      cnq_data
);

  localparam BANK_BITS = (BANKS == 8) ? 3 : 2;

  localparam [BANKS-1:0] BANK_ONE = {{(BANKS - 1){1'b0}}, 1'b1};

  reg req_ready_q;
  reg cnp_ready_q;
  reg free_ready_q;

  // descriptor write credits
  reg [3:0] write_credits;

  // free descriptor FIFO, refilled with up to two descriptors a cycle
  wire [1:0] free_push;
  wire       req_go;
  wire [9:0] free_head;
  wire [4:0] free_count_next;

  assign free_push = free_valid & {2{free_ready_q}};

  rre_intake_pair_fifo #(
    .WIDTH     (10),
    .ADDR_BITS (4)
  ) u_free_fifo (
    .clk        (clk),
    .core_reset (core_reset),
    .write      (free_ready_q),
    .push       (free_push),
    .push_data  (free_desc),
    .pop        (req_go),
    .head_data  (free_head),
    .count      (),
    .count_next (free_count_next)
  );

  // request buffer, reserved bits dropped
  wire         req_push;
  wire [134:0] req_head;
  wire [2:0]   req_count;
  wire [2:0]   req_count_next;

  assign req_push = req_valid & req_ready_q;

  // Four entries ride out a few cycles of a busy bank without dropping req_ready.
  rre_intake_fifo #(
    .WIDTH     (135),
    .ADDR_BITS (2)
  ) u_req_buffer (
    .clk        (clk),
    .core_reset (core_reset),
    .write      (req_ready_q),
    .push       (req_push),
    .push_data  ({req_data[143:24], req_data[14:0]}),
    .pop        (req_go),
    .head_data  (req_head),
    .count      (req_count),
    .count_next (req_count_next)
  );

  wire [10:0] req_qp;
  wire        req_port;
  wire [2:0]  req_pmtu_code;
  wire [2:0]  req_pmtu;
  wire [23:0] req_psn;
  wire [63:0] req_va;
  wire [31:0] req_length;

  assign req_qp        = req_head[10:0];
  assign req_port      = req_head[11];
  assign req_pmtu_code = req_head[14:12];
  assign req_psn       = req_head[38:15];
  assign req_va        = req_head[102:39];
  assign req_length    = req_head[134:103];

  // path MTU, codes 0, 6 and 7 as 4,096 bytes
  assign req_pmtu = ((req_pmtu_code == 3'd0) || (req_pmtu_code > 3'd5)) ? 3'd5 : req_pmtu_code;

  // Every buffered request already owns a descriptor in the free FIFO,
  // because req_ready counts them, so only room for its ENQ can hold it back.
  // The oldest queued ENQ whose bank is open goes first. A QP always maps to
  // one bank, so its requests stay in order. Eight entries let a run of ENQs
  // wait for a bank whose link lane is busy with POPs and CLOSEs while the
  // other banks still take one request a cycle.
  localparam ENQ_DEPTH = 8;
  localparam ENQ_WIDTH = 22;

  reg [BANKS-1:0]               enq_valid_q;
  reg [21:0]                    enq_data_q;
  reg [ENQ_DEPTH*ENQ_WIDTH-1:0] enq_queue;
  reg [ENQ_DEPTH-1:0]           enq_queued;

  // A bank is open when its channel has room and the output register is not
  // handing it a message in this cycle.
  wire [21:0]      enq_new       = {req_port, free_head, req_qp};
  wire [2:0]       new_bank      = (BANKS == 8) ? req_qp[2:0] : {1'b0, req_qp[1:0]};
  wire             enq_open      = ~(|enq_valid_q) | (|(enq_valid_q & enq_ready));
  wire [BANKS-1:0] enq_bank_open = enq_ready & ~enq_valid_q;

  assign req_go = (req_count != 3'd0) & ~enq_queued[ENQ_DEPTH-1] & (write_credits != 4'd0);

  // oldest queued ENQ whose bank is open
  reg [ENQ_DEPTH-1:0] enq_eligible;
  reg [ENQ_DEPTH-1:0] enq_same_bank;
  reg [ENQ_DEPTH-1:0] enq_pick;
  reg [21:0]          enq_picked;
  reg [2:0]           enq_picked_bank;
  reg [2:0]           entry_bank;
  reg                 enq_found;
  integer             i;

  always @* begin
    enq_found       = 1'b0;
    enq_picked      = enq_queue[21:0];
    enq_picked_bank = 3'd0;
    for (i = 0; i < ENQ_DEPTH; i = i + 1) begin
      entry_bank       = (BANKS == 8) ? enq_queue[i*ENQ_WIDTH +: 3] : {1'b0, enq_queue[i*ENQ_WIDTH +: 2]};
      enq_eligible[i]  = enq_queued[i] & enq_bank_open[entry_bank];
      enq_same_bank[i] = enq_queued[i] & (entry_bank == new_bank);
      enq_pick[i]      = enq_eligible[i] & ~enq_found;
      if (enq_pick[i]) begin
        enq_picked      = enq_queue[i*ENQ_WIDTH +: ENQ_WIDTH];
        enq_picked_bank = entry_bank;
      end
      enq_found = enq_found | enq_eligible[i];
    end
  end

  // A new ENQ goes straight out only when no older one waits for its bank.
  wire enq_from_queue = enq_open & enq_found;
  wire enq_direct     = enq_open & ~enq_found & req_go & enq_bank_open[new_bank] & ~(|enq_same_bank);
  wire enq_push       = req_go & ~enq_direct;

  // queue update, closing the gap of a picked entry
  wire [ENQ_DEPTH*ENQ_WIDTH-1:0] enq_queue_above  = enq_queue >> ENQ_WIDTH;
  wire [ENQ_DEPTH-1:0]           enq_queued_above = enq_queued >> 1;

  reg [ENQ_DEPTH*ENQ_WIDTH-1:0] enq_queue_next;
  reg [ENQ_DEPTH-1:0]           enq_queued_next;
  reg                           enq_gap;
  reg                           enq_placed;
  integer                       j;

  always @* begin
    enq_gap    = 1'b0;
    enq_placed = 1'b0;
    for (j = 0; j < ENQ_DEPTH; j = j + 1) begin
      enq_gap = enq_gap | (enq_from_queue & enq_pick[j]);
      if (enq_gap) begin
        enq_queue_next[j*ENQ_WIDTH +: ENQ_WIDTH] = enq_queue_above[j*ENQ_WIDTH +: ENQ_WIDTH];
        enq_queued_next[j]                       = enq_queued_above[j];
      end else begin
        enq_queue_next[j*ENQ_WIDTH +: ENQ_WIDTH] = enq_queue[j*ENQ_WIDTH +: ENQ_WIDTH];
        enq_queued_next[j]                       = enq_queued[j];
      end
      if (enq_push & ~enq_placed & ~enq_queued_next[j]) begin
        enq_queue_next[j*ENQ_WIDTH +: ENQ_WIDTH] = enq_new;
        enq_queued_next[j]                       = 1'b1;
        enq_placed                               = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    enq_queue <= enq_queue_next;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      enq_queued <= {ENQ_DEPTH{1'b0}};
    end else begin
      enq_queued <= enq_queued_next;
    end
  end

  // ENQ output register
  always @(posedge clk) begin
    if (core_reset) begin
      enq_valid_q <= {BANKS{1'b0}};
    end else if (enq_open) begin
      if (enq_from_queue) begin
        enq_valid_q <= BANK_ONE << enq_picked_bank;
      end else if (enq_direct) begin
        enq_valid_q <= BANK_ONE << new_bank;
      end else begin
        enq_valid_q <= {BANKS{1'b0}};
      end
    end
  end

  always @(posedge clk) begin
    if (enq_from_queue) begin
      enq_data_q <= enq_picked;
    end else if (enq_direct) begin
      enq_data_q <= enq_new;
    end
  end

  // A request leaves only with a write credit. The store holds one write
  // for each credit and returns the credit when the write lands, so the
  // store needs no ready on the long wire.
  always @(posedge clk) begin
    if (core_reset) begin
      write_credits <= HOLD;
    end else begin
      write_credits <= write_credits - {3'd0, req_go} + {3'd0, dw_credit[0]} + {3'd0, dw_credit[1]};
    end
  end

  // descriptor write
  reg         dw_valid_q;
  reg [9:0]   dw_desc_q;
  reg [127:0] dw_body_q;

  always @(posedge clk) begin
    if (core_reset) begin
      dw_valid_q <= 1'b0;
    end else begin
      dw_valid_q <= req_go;
    end
  end

  always @(posedge clk) begin
    if (req_go) begin
      dw_desc_q <= free_head;
      dw_body_q <= {4'd0, 1'b0, req_pmtu, req_psn, req_length, req_va};
    end
  end

  // CNP buffer
  wire        cnp_push;
  wire        cnp_go;
  wire [10:0] cnp_head;
  wire [1:0]  cnp_count;
  wire [1:0]  cnp_count_next;

  assign cnp_push = cnp_valid & cnp_ready_q;

  rre_intake_fifo #(
    .WIDTH     (11),
    .ADDR_BITS (1)
  ) u_cnp_buffer (
    .clk        (clk),
    .core_reset (core_reset),
    .write      (cnp_ready_q),
    .push       (cnp_push),
    .push_data  (cnp_data[10:0]),
    .pop        (cnp_go),
    .head_data  (cnp_head),
    .count      (cnp_count),
    .count_next (cnp_count_next)
  );

  reg  [BANKS-1:0] cnq_valid_q;
  reg  [10:0]      cnq_data_q;
  wire             cnq_moving;
  wire             cnq_open;

  assign cnq_moving = |(cnq_valid_q & cnq_ready);
  assign cnq_open   = ~(|cnq_valid_q) | cnq_moving;
  assign cnp_go     = (cnp_count != 2'd0) & cnq_open;

  always @(posedge clk) begin
    if (core_reset) begin
      cnq_valid_q <= {BANKS{1'b0}};
    end else if (cnp_go) begin
      cnq_valid_q <= BANK_ONE << cnp_head[BANK_BITS-1:0];
    end else if (cnq_moving) begin
      cnq_valid_q <= {BANKS{1'b0}};
    end
  end

  always @(posedge clk) begin
    if (cnp_go) begin
      cnq_data_q <= cnp_head;
    end
  end

  // ready flops, one cycle ahead
  always @(posedge clk) begin
    if (core_reset) begin
      req_ready_q  <= 1'b0;
      cnp_ready_q  <= 1'b0;
      free_ready_q <= 1'b0;
    end else begin
      req_ready_q  <= init_done & (req_count_next != 3'd4) & (free_count_next > {2'd0, req_count_next});
      cnp_ready_q  <= init_done & (cnp_count_next != 2'd2);
      free_ready_q <= (free_count_next < 5'd15);
    end
  end

  // The ready flops clear one edge after the reset takes hold, so the reset
  // itself closes the ports on that edge.
  assign req_ready  = req_ready_q & ~core_reset;
  assign cnp_ready  = cnp_ready_q & ~core_reset;
  assign free_ready = free_ready_q;

  assign dw_valid  = dw_valid_q;
  assign dw_desc   = dw_desc_q;
  assign dw_body   = dw_body_q;
  assign enq_valid = enq_valid_q;
  assign enq_data  = enq_data_q;
  assign cnq_valid = cnq_valid_q;
  assign cnq_data  = cnq_data_q;

endmodule
