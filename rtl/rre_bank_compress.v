// Carry-save reduction of thirteen rows to three in four full-adder levels
module rre_bank_compress (
  input  wire [13*35-1:0] terms,
  output wire [3*35-1:0]  partial
);

  function [69:0] add3;
    input [34:0] a;
    input [34:0] b;
    input [34:0] c;
    reg   [34:0] majority;
    begin
      majority = (a & b) | (a & c) | (b & c);
      add3 = {majority[33:0], 1'b0, a ^ b ^ c};
    end
  endfunction

  // 13 to 9
  wire [69:0] a = add3(terms[0*35 +: 35], terms[1*35 +: 35], terms[2*35 +: 35]);
  wire [69:0] b = add3(terms[3*35 +: 35], terms[4*35 +: 35], terms[5*35 +: 35]);
  wire [69:0] c = add3(terms[6*35 +: 35], terms[7*35 +: 35], terms[8*35 +: 35]);
  wire [69:0] d = add3(terms[9*35 +: 35], terms[10*35 +: 35], terms[11*35 +: 35]);

  // 9 to 6
  wire [69:0] e = add3(a[34:0], a[69:35], b[34:0]);
  wire [69:0] f = add3(b[69:35], c[34:0], c[69:35]);
  wire [69:0] g = add3(d[34:0], d[69:35], terms[12*35 +: 35]);

  // 6 to 4
  wire [69:0] h = add3(e[34:0], e[69:35], f[34:0]);
  wire [69:0] i = add3(f[69:35], g[34:0], g[69:35]);

  // 4 to 3
  wire [69:0] j = add3(h[34:0], h[69:35], i[34:0]);

  assign partial = {i[69:35], j};

endmodule
