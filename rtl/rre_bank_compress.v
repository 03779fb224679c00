// Carry-save reduction of twelve partial products to two in five full-adder levels
module rre_bank_compress (
  input  wire [12*32-1:0] terms,
  output wire [2*32-1:0]  partial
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

  // 12 to 8
  wire [63:0] a = add3(terms[0*32 +: 32], terms[1*32 +: 32], terms[2*32 +: 32]);
  wire [63:0] b = add3(terms[3*32 +: 32], terms[4*32 +: 32], terms[5*32 +: 32]);
  wire [63:0] c = add3(terms[6*32 +: 32], terms[7*32 +: 32], terms[8*32 +: 32]);
  wire [63:0] d = add3(terms[9*32 +: 32], terms[10*32 +: 32], terms[11*32 +: 32]);

  // 8 to 6
  wire [63:0] e = add3(a[31:0], a[63:32], b[31:0]);
  wire [63:0] f = add3(b[63:32], c[31:0], c[63:32]);

  // 6 to 4
  wire [63:0] g = add3(e[31:0], e[63:32], f[31:0]);
  wire [63:0] h = add3(f[63:32], d[31:0], d[63:32]);

  // 4 to 3 to 2
  wire [63:0] i = add3(g[31:0], g[63:32], h[31:0]);
  wire [63:0] j = add3(i[31:0], i[63:32], h[63:32]);

  assign partial = j;

endmodule
