// Probe window of the workload run, taken from the testbench's own window
`timescale 1ns / 1ps
module rre_probe_window (
  input wire    clk,
  input longint cycle,
  input longint window_start,
  input longint window_end
);

  import rre_probe_pkg::*;

  initial window_auto = 1'b0;

  // The bench counts the commands it samples at rising edges whose cycle
  // lies in its window, and it sets the window at one of those edges. The
  // request opens the probes at the next falling edge, so they count the
  // rest of the window's edges.
  always @(posedge clk) begin
    if (!window_request && window_start >= 0 && cycle >= window_start - 1) begin
      window_length = int'(window_end - cycle - 1);
      window_request = 1'b1;
    end
  end

endmodule

bind rre_tb rre_probe_window u_probe_window (
  .clk          (clk),
  .cycle        (cycle),
  .window_start (window_start),
  .window_end   (window_end)
);
