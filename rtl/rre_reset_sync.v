// Reset synchronizer that asserts and releases on the clock
module rre_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire reset
);

  // Assertion is synchronized too, so every flip-flop of the domain enters
  // reset on the same edge and no port output changes between edges.
  reg meta_n;
  reg sync_n;

  always @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  // scan needs the pin itself
  assign reset = test_mode ? ~rst_n : ~sync_n;

endmodule
