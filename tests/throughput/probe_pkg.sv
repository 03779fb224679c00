// Measurement window and totals shared by the throughput probes and benches
`timescale 1ns / 1ps
package rre_probe_pkg;

  // The window opens on the first segment command unless a bench clears
  // window_auto and raises window_request itself.
  bit window_auto = 1'b1;
  bit window_request = 1'b0;
  int window_length = 10000;

  // in_window changes only at the falling edge, so every probe counts the
  // same rising edges whatever order the simulator runs them in
  bit     in_window = 1'b0;
  bit     window_closed = 1'b0;
  longint window_cycles = 0;

  // wheel macro totals, for benches that check their inserts
  longint wheel_reads = 0;
  longint wheel_writes = 0;

endpackage
