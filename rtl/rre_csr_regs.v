// Core side of the register port: the rate parameters, NOW, the segment
// counters and the indirect access engine, all reset by the core reset.
// A request from the bridge is captured, served and acknowledged, and the
// acknowledge stays high until the bridge drops its request. A CTX_CMD write
// holds the acknowledge until the bank reports the access done.
module rre_csr_regs #(
  parameter BANKS = 8
) (
  input  wire         clk,
  input  wire         core_reset,
  input  wire         init_done,
  input  wire         seg0_sent,
  input  wire         seg1_sent,
  input  wire         req,
  input  wire         req_write,
  input  wire [9:0]   req_addr,
  input  wire [31:0]  req_wdata,
  input  wire [3:0]   req_wstrb,
  output wire         ack,
  output wire         ack_error,
  output wire [31:0]  ack_rdata,
  output wire         busy,
  output wire         core_ready,
  output wire         core_init,
  output wire [2:0]   cfg_slot_shift,
  output wire [15:0]  cfg_burst,
  output wire [7:0]   cfg_credit0,
  output wire [7:0]   cfg_credit1,
  output wire [15:0]  cfg_timer_period,
  output wire [19:0]  cfg_rate_max,
  output wire [19:0]  cfg_rate_min,
  output wire [19:0]  cfg_rate_ai,
  output wire [19:0]  cfg_rate_hai,
  output wire [3:0]   cfg_alpha_g,
  output wire [3:0]   cfg_stage_f,
  output wire [15:0]  cfg_byte_limit,
  output wire         ind_valid,
  output wire         ind_write,
  output wire         ind_link,
  output wire [10:0]  ind_qp,
  output wire [127:0] ind_wdata,
  input  wire         ind_done,
  input  wire [127:0] ind_rdata
);

  localparam [1:0] IDLE     = 2'd0;
  localparam [1:0] EXECUTE  = 2'd1;
  localparam [1:0] INDIRECT = 2'd2;
  localparam [1:0] DONE     = 2'd3;

  // word addresses
  localparam [9:0] A_NOW          = 10'h002;
  localparam [9:0] A_SLOT_SHIFT   = 10'h004;
  localparam [9:0] A_BURST        = 10'h005;
  localparam [9:0] A_CREDIT0      = 10'h006;
  localparam [9:0] A_CREDIT1      = 10'h007;
  localparam [9:0] A_TIMER_PERIOD = 10'h008;
  localparam [9:0] A_RATE_MAX     = 10'h009;
  localparam [9:0] A_RATE_MIN     = 10'h00A;
  localparam [9:0] A_RATE_AI      = 10'h00B;
  localparam [9:0] A_RATE_HAI     = 10'h00C;
  localparam [9:0] A_ALPHA_G      = 10'h00D;
  localparam [9:0] A_STAGE_F      = 10'h00E;
  localparam [9:0] A_BYTE_LIMIT   = 10'h00F;
  localparam [9:0] A_SEG_COUNT0   = 10'h010;
  localparam [9:0] A_SEG_COUNT1   = 10'h011;
  localparam [9:0] A_CTX_QP       = 10'h020;
  localparam [9:0] A_CTX_CMD      = 10'h021;
  localparam [9:0] A_CTX_DATA0    = 10'h024;
  localparam [9:0] A_CTX_DATA1    = 10'h025;
  localparam [9:0] A_CTX_DATA2    = 10'h026;
  localparam [9:0] A_CTX_DATA3    = 10'h027;
  localparam [9:0] A_LINK_DATA0   = 10'h028;
  localparam [9:0] A_LINK_DATA1   = 10'h029;

  localparam [15:0] TIMER_PERIOD_RESET = (BANKS == 8) ? 16'd248 : 16'd124;

  // request and its state
  reg [1:0]  state;
  reg        busy_q;
  reg        ack_q;
  reg        error_q;
  reg [31:0] rdata_q;
  reg        cmd_write;
  reg [9:0]  cmd_addr;
  reg [31:0] cmd_wdata;
  reg [3:0]  cmd_wstrb;
  reg        ready_q;
  reg        init_q;

  // registers
  reg [2:0]  slot_shift;
  reg [15:0] burst;
  reg [7:0]  credit0;
  reg [7:0]  credit1;
  reg [15:0] timer_period;
  reg [19:0] rate_max;
  reg [19:0] rate_min;
  reg [19:0] rate_ai;
  reg [19:0] rate_hai;
  reg [3:0]  alpha_g;
  reg [3:0]  stage_f;
  reg [15:0] byte_limit;
  reg [25:0] now;
  reg        sent0_q;
  reg        sent1_q;
  reg [31:0] seg_count0;
  reg [31:0] seg_count1;
  reg [10:0] ctx_qp;
  reg [127:0] ctx_data;
  reg [33:0]  link_data;

  // indirect access
  reg        ind_valid_q;
  reg        ind_write_q;
  reg        ind_link_q;

  wire [31:0] mask = {{8{cmd_wstrb[3]}}, {8{cmd_wstrb[2]}}, {8{cmd_wstrb[1]}}, {8{cmd_wstrb[0]}}};
  wire [31:0] keep = ~mask;
  wire [31:0] put  = cmd_wdata & mask;

  wire serve     = (state == EXECUTE) & ready_q;
  wire store     = serve & cmd_write;
  wire start_ind = store & (cmd_addr == A_CTX_CMD) & cmd_wstrb[0];
  wire read_back = (state == INDIRECT) & ind_done & ~ind_write_q;

  // core status
  always @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
      init_q  <= 1'b0;
    end else begin
      ready_q <= init_done;
      init_q  <= ~init_done;
    end
  end

  // request capture
  always @(posedge clk) begin
    if ((state == IDLE) & req) begin
      cmd_write <= req_write;
      cmd_addr  <= req_addr;
      cmd_wdata <= req_wdata;
      cmd_wstrb <= req_wstrb;
    end
  end

  // request sequence
  always @(posedge clk) begin
    if (core_reset) begin
      state       <= IDLE;
      busy_q      <= 1'b0;
      ack_q       <= 1'b0;
      error_q     <= 1'b0;
      ind_valid_q <= 1'b0;
      ind_write_q <= 1'b0;
      ind_link_q  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req) begin
            busy_q <= 1'b1;
            state  <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (start_ind) begin
            ind_valid_q <= 1'b1;
            ind_write_q <= cmd_wdata[0];
            ind_link_q  <= cmd_wdata[1];
            state       <= INDIRECT;
          end else begin
            ack_q   <= 1'b1;
            error_q <= ~ready_q;
            state   <= DONE;
          end
        end

        INDIRECT: begin
          if (ind_done) begin
            ind_valid_q <= 1'b0;
            ack_q       <= 1'b1;
            error_q     <= 1'b0;
            state       <= DONE;
          end
        end

        default: begin
          if (~req) begin
            ack_q  <= 1'b0;
            busy_q <= 1'b0;
            state  <= IDLE;
          end
        end
      endcase
    end
  end

  // register reads
  always @(posedge clk) begin
    if (serve & ~cmd_write) begin
      case (cmd_addr)
        A_NOW:          rdata_q <= {6'd0, now};
        A_SLOT_SHIFT:   rdata_q <= {29'd0, slot_shift};
        A_BURST:        rdata_q <= {16'd0, burst};
        A_CREDIT0:      rdata_q <= {24'd0, credit0};
        A_CREDIT1:      rdata_q <= {24'd0, credit1};
        A_TIMER_PERIOD: rdata_q <= {16'd0, timer_period};
        A_RATE_MAX:     rdata_q <= {12'd0, rate_max};
        A_RATE_MIN:     rdata_q <= {12'd0, rate_min};
        A_RATE_AI:      rdata_q <= {12'd0, rate_ai};
        A_RATE_HAI:     rdata_q <= {12'd0, rate_hai};
        A_ALPHA_G:      rdata_q <= {28'd0, alpha_g};
        A_STAGE_F:      rdata_q <= {28'd0, stage_f};
        A_BYTE_LIMIT:   rdata_q <= {16'd0, byte_limit};
        A_SEG_COUNT0:   rdata_q <= seg_count0;
        A_SEG_COUNT1:   rdata_q <= seg_count1;
        A_CTX_QP:       rdata_q <= {21'd0, ctx_qp};
        A_CTX_DATA0:    rdata_q <= ctx_data[31:0];
        A_CTX_DATA1:    rdata_q <= ctx_data[63:32];
        A_CTX_DATA2:    rdata_q <= ctx_data[95:64];
        A_CTX_DATA3:    rdata_q <= ctx_data[127:96];
        A_LINK_DATA0:   rdata_q <= link_data[31:0];
        A_LINK_DATA1:   rdata_q <= {30'd0, link_data[33:32]};
        default:        rdata_q <= 32'd0;
      endcase
    end else if (state == EXECUTE) begin
      rdata_q <= 32'd0;
    end
  end

  // rate parameters
  always @(posedge clk) begin
    if (core_reset) begin
      slot_shift   <= 3'd3;
      burst        <= 16'd64;
      credit0      <= 8'd16;
      credit1      <= 8'd16;
      timer_period <= TIMER_PERIOD_RESET;
      rate_max     <= 20'd356174;
      rate_min     <= 20'd64;
      rate_ai      <= 20'd18;
      rate_hai     <= 20'd45;
      alpha_g      <= 4'd8;
      stage_f      <= 4'd5;
      byte_limit   <= 16'd40960;
    end else if (store) begin
      case (cmd_addr)
        A_SLOT_SHIFT:   slot_shift   <= (slot_shift & keep[2:0]) | put[2:0];
        A_BURST:        burst        <= (burst & keep[15:0]) | put[15:0];
        A_CREDIT0:      credit0      <= (credit0 & keep[7:0]) | put[7:0];
        A_CREDIT1:      credit1      <= (credit1 & keep[7:0]) | put[7:0];
        A_TIMER_PERIOD: timer_period <= (timer_period & keep[15:0]) | put[15:0];
        A_RATE_MAX:     rate_max     <= (rate_max & keep[19:0]) | put[19:0];
        A_RATE_MIN:     rate_min     <= (rate_min & keep[19:0]) | put[19:0];
        A_RATE_AI:      rate_ai      <= (rate_ai & keep[19:0]) | put[19:0];
        A_RATE_HAI:     rate_hai     <= (rate_hai & keep[19:0]) | put[19:0];
        A_ALPHA_G:      alpha_g      <= (alpha_g & keep[3:0]) | put[3:0];
        A_STAGE_F:      stage_f      <= (stage_f & keep[3:0]) | put[3:0];
        A_BYTE_LIMIT:   byte_limit   <= (byte_limit & keep[15:0]) | put[15:0];
        default: ;
      endcase
    end
  end

  // indirect access registers
  always @(posedge clk) begin
    if (core_reset) begin
      ctx_qp    <= 11'd0;
      ctx_data  <= 128'd0;
      link_data <= 34'd0;
    end else if (read_back & ind_link_q) begin
      link_data <= ind_rdata[33:0];
    end else if (read_back) begin
      ctx_data <= ind_rdata;
    end else if (store) begin
      case (cmd_addr)
        A_CTX_QP:     ctx_qp            <= (ctx_qp & keep[10:0]) | put[10:0];
        A_CTX_DATA0:  ctx_data[31:0]    <= (ctx_data[31:0] & keep) | put;
        A_CTX_DATA1:  ctx_data[63:32]   <= (ctx_data[63:32] & keep) | put;
        A_CTX_DATA2:  ctx_data[95:64]   <= (ctx_data[95:64] & keep) | put;
        A_CTX_DATA3:  ctx_data[127:96]  <= (ctx_data[127:96] & keep) | put;
        A_LINK_DATA0: link_data[31:0]   <= (link_data[31:0] & keep) | put;
        A_LINK_DATA1: link_data[33:32]  <= (link_data[33:32] & keep[1:0]) | put[1:0];
        default: ;
      endcase
    end
  end

  // NOW and the segment counters
  always @(posedge clk) begin
    if (core_reset) begin
      now        <= 26'd0;
      sent0_q    <= 1'b0;
      sent1_q    <= 1'b0;
      seg_count0 <= 32'd0;
      seg_count1 <= 32'd0;
    end else begin
      now     <= now + 26'd1;
      sent0_q <= seg0_sent;
      sent1_q <= seg1_sent;
      if (sent0_q) begin
        seg_count0 <= seg_count0 + 32'd1;
      end
      if (sent1_q) begin
        seg_count1 <= seg_count1 + 32'd1;
      end
    end
  end

  assign ack       = ack_q;
  assign ack_error = error_q;
  assign ack_rdata = rdata_q;
  assign busy      = busy_q;
  assign core_ready = ready_q;
  assign core_init  = init_q;

  assign cfg_slot_shift   = slot_shift;
  assign cfg_burst        = burst;
  assign cfg_credit0      = credit0;
  assign cfg_credit1      = credit1;
  assign cfg_timer_period = timer_period;
  assign cfg_rate_max     = rate_max;
  assign cfg_rate_min     = rate_min;
  assign cfg_rate_ai      = rate_ai;
  assign cfg_rate_hai     = rate_hai;
  assign cfg_alpha_g      = alpha_g;
  assign cfg_stage_f      = stage_f;
  assign cfg_byte_limit   = byte_limit;

  // Only the low 34 bits differ between the two words, and a link access
  // takes no more than those.
  assign ind_valid = ind_valid_q;
  assign ind_write = ind_write_q;
  assign ind_link  = ind_link_q;
  assign ind_qp    = ctx_qp;
  assign ind_wdata = {ctx_data[127:34], ind_link_q ? link_data : ctx_data[33:0]};

endmodule
