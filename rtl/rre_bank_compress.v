// Carry-save reduction of up to 13 partial products to three in four full-adder levels
module rre_bank_compress (
  input  wire [13*32-1:0] terms,
  output wire [3*32-1:0]  partial
);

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

  wire [31:0] t0 = terms[0*32 +: 32];
  wire [31:0] t1 = terms[1*32 +: 32];
  wire [31:0] t2 = terms[2*32 +: 32];
  wire [31:0] t3 = terms[3*32 +: 32];
  wire [31:0] t4 = terms[4*32 +: 32];
  wire [31:0] t5 = terms[5*32 +: 32];
  wire [31:0] t6 = terms[6*32 +: 32];
  wire [31:0] t7 = terms[7*32 +: 32];
  wire [31:0] t8 = terms[8*32 +: 32];
  wire [31:0] t9 = terms[9*32 +: 32];
  wire [31:0] t10 = terms[10*32 +: 32];
  wire [31:0] t11 = terms[11*32 +: 32];
  wire [31:0] t12 = terms[12*32 +: 32];

  // 13 to 9
  wire [63:0] a = add3(t0, t1, t2);
  wire [63:0] b = add3(t3, t4, t5);
  wire [63:0] c = add3(t6, t7, t8);
  wire [63:0] d = add3(t9, t10, t11);

  // 9 to 6
  wire [63:0] e = add3(a[31:0], a[63:32], b[31:0]);
  wire [63:0] f = add3(b[63:32], c[31:0], c[63:32]);
  wire [63:0] g = add3(d[31:0], d[63:32], t12);

  // 6 to 4
  wire [63:0] h = add3(e[31:0], e[63:32], f[31:0]);
  wire [63:0] i = add3(f[63:32], g[31:0], g[63:32]);

  // 4 to 3
  wire [63:0] j = add3(h[31:0], h[63:32], i[31:0]);

  assign partial = {i[63:32], j};

endmodule
