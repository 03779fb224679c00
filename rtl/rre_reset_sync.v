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

  // Scan bypass
  // Scan takes the pin itself. The two arms are kept as nets of their own,
  // because synthesis otherwise adds the mux's consensus term, through which
  // the raw pin reaches every flip-flop of the domain while test_mode is 0.
  (* keep *) wire pin_reset;
  (* keep *) wire sync_reset;

  assign pin_reset  = test_mode & ~rst_n;
  assign sync_reset = ~test_mode & ~sync_n;
  assign reset      = pin_reset | sync_reset;

endmodule
