First scan chains
=================

Until now every scan flop shifted its own QN back into SI, and ``scan_out``
was tied low. The chains are now stitched in the placement stage, on a first
global placement that ignores timing. The flow skips that placement because
the pins are placed with the floorplan, so the stitching hook runs it itself.
The final placement then starts again from the centre with the chains in
the netlist.

Each flop's clock is traced back through the clock gates to the clock port.
The 26,060 flops on ``clk`` make 15 chains, and the 92 flops behind the AXI
clock gate make a chain of their own. Each domain is cut west to east into
strips of equal count. A chain runs north in bands up the west half of its
strip and comes back south down the east half, so both ends lie near the
scan pins on the south edge. The order is written to
``build/rre/layout/scan_chains.txt`` (chain, position, instance).

=========================  ==========  ==========
Result                     before      after
=========================  ==========  ==========
Chains                     0           16
Chain lengths              none        1,737 to 1,738, AXI 92
Cells after routing        141,981     147,304
Placed setup at SS         16.1 ps     20.7 ps
Setup at SS, clock tree    9.0 ps      2.9 ps
Hold at FF, clock tree     10.0 ps     9.7 ps
Routed setup at SS         14.3 ps     12.8 ps
Routed hold at FF          8.6 ps      8.3 ps
Router DRC violations      0           0
=========================  ==========  ==========

The floorplan check now traces every SI back through buffers and
inverters to a QN or a ``scan_in`` pin. On the placed DEF it reads::

   pass  scan-chains: 16 chains of 16 holding 26152 of 26152 scan flops, 0 bad links , 0 bad ends
   pass  scan-balance: chains per clock domain within 10% of each other: 15 on clk 1737 to 1738, 1 on clk u_clocks.u_axil_gate.u_icg 92 to 92

On the unstitched placed DEF it fails with 0 chains and 26,152 bad links.
The placement's repair hangs some SI pins on the inverters it adds to a
QN net, so the chain can see an inversion more than its flop count gives.

The shift simulation (``make scan-check``) first holds the netlist's scan
flops against the stitching record, then runs the routed netlist in the
four-state simulator from an unknown state, with the kit's cell models and
no delays, the clock gate's own model and empty SRAMs. It holds
``test_mode``, ``scan_en`` and both resets high, shifts in the pattern 0011
and then random bits for twice the longest chain plus 64 cycles, and
compares every ``scan_out`` with the bit sent one chain length earlier,
inverted for an odd length. The first shift in Verilator took about 11
minutes to build at this size; the simulator builds and runs it in seconds.

On the routed netlist of 07661d7 (whose RTL is that of 5b7d1b2)::

   SCAN PASS: 16 chains, 26361 flops, 30727 bits compared, longest chain 1752

Three broken copies of the same netlist failed, as they must:

.. list-table::
   :header-rows: 1

   * - Copy (``BREAK=``)
     - Result
   * - ``3:1000``, one SI tied low
     - chain 3 fails, 911 of 1,817 bits wrong
   * - ``7:500:swap``, two SI links swapped
     - chain 7 fails, 906 of 1,817 bits wrong
   * - ``1:45``, on the AXI clock's chain
     - chain 1 fails, 1,740 of 3,476 bits wrong

A chain record with one line deleted stops the run before the shift
("1 scan flops not on a chain"). Every chain's parity follows its length,
so the inversions that the repair adds on QN nets are even on every chain of
this layout.

Not checked
-----------

The shift runs without delays, so it shows the chain order and polarity and
not shift timing; shift-mode timing is the sign-off command's. No capture
cycle and no test pattern is run. The chains are balanced within each clock
domain only. The AXI chain is short because that domain holds 92 flops,
fewer than a twentieth of a chain.
