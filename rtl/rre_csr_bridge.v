// AXI4-Lite side of the register port, on axil_clk. It takes one access at a
// time, offering the write and read channels in turn, and answers ID and
// STATUS itself. Every other access is passed to the core side by a
// four-phase request and acknowledge, or ends with SLVERR while the core is
// in reset or init, or when the core reset takes hold while it waits.
module rre_csr_bridge #(
  parameter BANKS = 8
) (
  input  wire        axil_clk,
  input  wire        axil_reset,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [11:0] s_axil_awaddr,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  output wire [1:0]  s_axil_bresp,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  input  wire [11:0] s_axil_araddr,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  input  wire        core_reset,
  input  wire        core_ready,
  input  wire        core_init,
  input  wire        core_busy,
  output wire        req,
  output wire        req_write,
  output wire [9:0]  req_addr,
  output wire [31:0] req_wdata,
  output wire [3:0]  req_wstrb,
  input  wire        ack,
  input  wire        ack_error,
  input  wire [31:0] ack_rdata
);

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] DECODE = 2'd1;
  localparam [1:0] WAIT   = 2'd2;
  localparam [1:0] RESP   = 2'd3;

  localparam [31:0] BLOCK_ID = 32'h5252_4501;
  localparam [3:0]  BANK_COUNT = (BANKS == 8) ? 4'd8 : 4'd4;

  localparam [1:0] OKAY   = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  reg [1:0]  state;
  reg        turn_write;
  reg        aw_have;
  reg        w_have;
  reg        write;
  reg [9:0]  addr;
  reg [31:0] wdata;
  reg [3:0]  wstrb;
  reg        req_q;

  reg        awready_q;
  reg        wready_q;
  reg        arready_q;
  reg        bvalid_q;
  reg        rvalid_q;
  reg [1:0]  resp_q;
  reg [31:0] rdata_q;

  // handshakes
  wire aw_take = s_axil_awvalid & awready_q;
  wire w_take  = s_axil_wvalid & wready_q;
  wire ar_take = s_axil_arvalid & arready_q;
  wire b_done  = bvalid_q & s_axil_bready;
  wire r_done  = rvalid_q & s_axil_rready;

  wire aw_next       = aw_have | aw_take;
  wire w_next        = w_have | w_take;
  wire write_started = aw_next | w_next;
  wire write_whole   = aw_next & w_next;

  // Channels open only in IDLE once the core side has gone idle, so after
  // an AXI reset an indirect access still under way finishes unseen.
  wire stay_idle  = (state == IDLE) & ~ar_take & ~write_whole;
  wire open_next  = stay_idle & ~core_busy;
  wire turn_next  = write_started | ~turn_write;

  // address map
  wire is_id     = (addr == 10'h000);
  wire is_status = (addr == 10'h001);
  wire is_mapped = (addr <= 10'h002) | ((addr >= 10'h004) & (addr <= 10'h011)) | (addr == 10'h020) | (addr == 10'h021) | ((addr >= 10'h024) & (addr <= 10'h029));

  wire [31:0] status_word = {20'd0, BANK_COUNT, 6'd0, core_init, core_ready};

  // capture
  always @(posedge axil_clk) begin
    if (ar_take) begin
      addr <= s_axil_araddr[11:2];
    end else if (aw_take) begin
      addr <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      wdata <= s_axil_wdata;
      wstrb <= s_axil_wstrb;
    end
  end

  // channel readiness
  always @(posedge axil_clk) begin
    if (axil_reset) begin
      turn_write <= 1'b0;
      awready_q  <= 1'b0;
      wready_q   <= 1'b0;
      arready_q  <= 1'b0;
    end else begin
      if (stay_idle) begin
        turn_write <= turn_next;
      end
      awready_q <= open_next & turn_next & ~aw_next;
      wready_q  <= open_next & turn_next & ~w_next;
      arready_q <= open_next & ~turn_next;
    end
  end

  // access sequence
  always @(posedge axil_clk) begin
    if (axil_reset) begin
      state    <= IDLE;
      aw_have  <= 1'b0;
      w_have   <= 1'b0;
      write    <= 1'b0;
      req_q    <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (ar_take) begin
            write <= 1'b0;
            state <= DECODE;
          end else if (write_whole) begin
            aw_have <= 1'b0;
            w_have  <= 1'b0;
            write   <= 1'b1;
            state   <= DECODE;
          end else begin
            aw_have <= aw_next;
            w_have  <= w_next;
          end
        end

        DECODE: begin
          if (is_id | is_status | ~is_mapped | ~core_ready | core_reset) begin
            bvalid_q <= write;
            rvalid_q <= ~write;
            state    <= RESP;
          end else begin
            req_q <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (ack | core_reset) begin
            req_q    <= 1'b0;
            bvalid_q <= write;
            rvalid_q <= ~write;
            state    <= RESP;
          end
        end

        default: begin
          if (b_done | r_done) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            state    <= IDLE;
          end
        end
      endcase
    end
  end

  // response
  always @(posedge axil_clk) begin
    if (state == DECODE) begin
      if (is_id | is_status) begin
        resp_q <= OKAY;
      end else begin
        resp_q <= SLVERR;
      end
      if (write) begin
        rdata_q <= 32'd0;
      end else if (is_id) begin
        rdata_q <= BLOCK_ID;
      end else if (is_status) begin
        rdata_q <= status_word;
      end else begin
        rdata_q <= 32'd0;
      end
    end else if ((state == WAIT) & ack) begin
      resp_q  <= ack_error ? SLVERR : OKAY;
      rdata_q <= write ? 32'd0 : ack_rdata;
    end else if ((state == WAIT) & core_reset) begin
      resp_q  <= SLVERR;
      rdata_q <= 32'd0;
    end
  end

  // The synchronizer's own output closes the port from the edge at which
  // the reset takes hold, one edge before the flops clear.
  assign s_axil_awready = awready_q & ~axil_reset;
  assign s_axil_wready  = wready_q & ~axil_reset;
  assign s_axil_arready = arready_q & ~axil_reset;
  assign s_axil_bvalid  = bvalid_q & ~axil_reset;
  assign s_axil_rvalid  = rvalid_q & ~axil_reset;
  assign s_axil_bresp   = resp_q;
  assign s_axil_rresp   = resp_q;
  assign s_axil_rdata   = rdata_q;

  // The request is held off the same way. At power-up the core can leave
  // reset before this domain's flops have cleared, and must not take an
  // unknown request from them.
  assign req       = req_q & ~axil_reset;
  assign req_write = write;
  assign req_addr  = addr;
  assign req_wdata = wdata;
  assign req_wstrb = wstrb;

endmodule
