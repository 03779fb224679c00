// One body macro and one link macro of the descriptor store with their
// access muxes. The caller grants at most one access to each macro in a
// cycle, and the init sweep threads the pair's free list in index order.
// The write-back data and DSC address selects come from the claims alone,
// ahead of the grants, to keep late ready inputs off the wide muxes.
module rre_desc_store_pair #(
  parameter PAIR = 0
) (
  input  wire         clk,
  input  wire         init_write,
  input  wire [7:0]   init_row,
  input  wire         intake_hit,
  input  wire [7:0]   intake_row,
  input  wire [127:0] intake_body,
  input  wire         held_hit,
  input  wire [7:0]   held_row,
  input  wire [127:0] held_body,
  input  wire         wb0_hit,
  input  wire [7:0]   wb0_row,
  input  wire [127:0] wb0_body,
  input  wire         wb1_hit,
  input  wire [7:0]   wb1_row,
  input  wire [127:0] wb1_body,
  input  wire         wb1_select,
  input  wire         rd0_hit,
  input  wire [7:0]   rd0_row,
  input  wire         rd1_hit,
  input  wire [7:0]   rd1_row,
  input  wire         dsc_hit,
  input  wire         dsc_select,
  input  wire         dsc_write,
  input  wire [7:0]   dsc_row,
  input  wire [10:0]  dsc_word,
  input  wire         pop_hit,
  input  wire [7:0]   pop_row,
  output wire [127:0] body_rdata,
  output wire [10:0]  link_rdata
);

  localparam [1:0] PAIR_BITS = PAIR;

  // body macro
  reg         body_ce;
  reg         body_we;
  reg [7:0]   body_addr;
  reg [127:0] body_wdata;

  always @* begin
    body_ce    = intake_hit | held_hit | wb0_hit | wb1_hit | rd0_hit | rd1_hit;
    body_we    = intake_hit | held_hit | wb0_hit | wb1_hit;
    body_addr  = rd1_row;
    body_wdata = wb1_select ? wb1_body : wb0_body;
    if (intake_hit) begin
      body_addr  = intake_row;
      body_wdata = intake_body;
    end else if (held_hit) begin
      body_addr  = held_row;
      body_wdata = held_body;
    end else if (wb0_hit) begin
      body_addr  = wb0_row;
    end else if (wb1_hit) begin
      body_addr  = wb1_row;
    end else if (rd0_hit) begin
      body_addr  = rd0_row;
    end
  end

  rre_sram_256x128 u_body (
    .clk   (clk),
    .ce    (body_ce),
    .we    (body_we),
    .addr  (body_addr),
    .wdata (body_wdata),
    .rdata (body_rdata)
  );

  // init word, linking each row to the next
  wire [10:0] init_word;

  assign init_word = {init_row != 8'd255, init_row + 8'd1, PAIR_BITS};

  // link macro
  reg        link_ce;
  reg        link_we;
  reg [7:0]  link_addr;
  reg [10:0] link_word;

  always @* begin
    link_ce   = init_write | intake_hit | held_hit | rd0_hit | rd1_hit | dsc_hit | pop_hit;
    link_we   = init_write | intake_hit | held_hit | (dsc_hit & dsc_write);
    link_addr = dsc_select ? dsc_row : pop_row;
    link_word = dsc_word;
    if (init_write) begin
      link_addr = init_row;
      link_word = init_word;
    end else if (intake_hit) begin
      link_addr = intake_row;
      link_word = 11'd0;
    end else if (held_hit) begin
      link_addr = held_row;
      link_word = 11'd0;
    end else if (rd0_hit) begin
      link_addr = rd0_row;
    end else if (rd1_hit) begin
      link_addr = rd1_row;
    end
  end

  wire [33:0] link_rword;

  rre_sram_256x34 u_link (
    .clk   (clk),
    .ce    (link_ce),
    .we    (link_we),
    .addr  (link_addr),
    .wdata ({23'd0, link_word}),
    .rdata (link_rword)
  );

  assign link_rdata = link_rword[10:0];

endmodule
