// AXI4-Lite clock gate and the reset synchronizers of both domains
module rre_clocks (
  input  wire clk,
  input  wire rst_n,
  input  wire axil_rst_n,
  input  wire axil_phase,
  input  wire test_mode,
  input  wire scan_en,
  output wire axil_clk,
  output wire core_reset,
  output wire axil_reset
);

  // phase of the divided clock
  reg phase_q;

  always @(posedge clk) begin
    phase_q <= axil_phase;
  end

  rre_clock_gate u_axil_gate (
    .clk         (clk),
    .enable      (phase_q | test_mode),
    .test_enable (scan_en),
    .gclk        (axil_clk)
  );

  rre_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  rre_reset_sync u_axil_sync (
    .clk       (axil_clk),
    .rst_n     (axil_rst_n),
    .test_mode (test_mode),
    .reset     (axil_reset)
  );

endmodule
