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

The shift simulation (``make scan-check``) builds the routed netlist in
Verilator with cell models from the Liberty files, the clock gate's own
model and empty SRAMs. It holds ``test_mode``, ``scan_en`` and both resets
high, shifts random bits in for the longest chain plus 64 cycles and
compares every ``scan_out`` with the bit sent one chain length earlier,
inverted for an odd length. On the stitched netlist before placement it
passed with 2,680 bits compared. The build takes about 11 minutes at this
size.

Not yet checked
---------------

The shift simulation of the routed netlist, and of a copy with one link cut,
had not finished when this was written, so the polarity through the
repair's inverters is unproven. The chains are balanced within each clock
domain only. The AXI chain is short because that domain holds 92 flops,
fewer than a twentieth of a chain.
