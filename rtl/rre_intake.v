// Request and CNP intake with the free descriptor FIFO.
// Requests and CNPs land in two-entry buffers at the pins, and each ready
// flop looks one cycle ahead at the room that will be left. A request leaves
// its buffer with the descriptor at the head of the free FIFO, and in that
// cycle its body and a null link word go to the store and its ENQ to the bank.
module rre_intake #(
  parameter BANKS = 8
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
  input  wire             free_valid,
  output wire             free_ready,
  input  wire [9:0]       free_desc,
  output wire             dw_valid,
  output wire [9:0]       dw_desc,
  output wire [127:0]     dw_body,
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

  // free descriptor FIFO
  wire       free_push;
  wire       req_go;
  wire [9:0] free_head;
  wire [4:0] free_count_next;

  assign free_push = free_valid & free_ready_q;

  rre_intake_fifo #(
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
  // because req_ready counts them, so only the ENQ output can hold it back.
  reg  [BANKS-1:0] enq_valid_q;
  reg  [21:0]      enq_data_q;
  wire             enq_moving;
  wire             enq_open;

  assign enq_moving = |(enq_valid_q & enq_ready);
  assign enq_open   = ~(|enq_valid_q) | enq_moving;
  assign req_go     = (req_count != 3'd0) & enq_open;

  always @(posedge clk) begin
    if (core_reset) begin
      enq_valid_q <= {BANKS{1'b0}};
    end else if (req_go) begin
      enq_valid_q <= BANK_ONE << req_qp[BANK_BITS-1:0];
    end else if (enq_moving) begin
      enq_valid_q <= {BANKS{1'b0}};
    end
  end

  always @(posedge clk) begin
    if (req_go) begin
      enq_data_q <= {req_port, free_head, req_qp};
    end
  end

  // descriptor write, taken by the store in every cycle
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
      free_ready_q <= (free_count_next != 5'd16);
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
