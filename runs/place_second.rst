Second placement
================

We took the current netlist (105,897 cells, 24,678 flip-flops, 1,371 clock
gates and the 28 SRAMs) through the layout flow again at four threads. With
the settings of the first placement, setup at the slow corner missed by
297 ps on the banks' rate update, although synthesis had estimated those
paths as met. The gap came from the flow, which resized the netlist before
it was ever timed with placed wires. With the fixes below the placed design
meets 870 ps, and the same flow now runs through the clock tree and routing
to the final GDS.

Cause
-----

We listed the cell of every instance in each stage's database and compared
them. Three steps change synthesis's cells:

- The floorplan stage runs a setup repair before any cell is placed, so it
  times the netlist with the library's wire load models. It found 20
  endpoints up to 34 ps short and resized or swapped the threshold voltage of
  about 2,700 cells.
- Timed global placement starts by removing every buffer, synthesis's 511
  among them. Those split the wide nets, such as a bank's ``ctx_forward``.
- During global placement the placer buffers and sizes the whole netlist
  twice, at overflows of 0.3 and 0.18, while the cells are still clumped,
  and keeps the result. In the stock run it changed 50,722 cells, 45,466 of
  them in threshold voltage alone (28,723 from LVT to RVT).

The worst path of the stock run shows it. Of the 20 logic cells that
synthesis put on it, 16 left global placement smaller or slower, and none
faster. The placement stage itself repairs only slew and capacitance, so
nothing took these changes back.

.. list-table::
   :header-rows: 1

   * - Cell
     - Synthesis
     - After global placement
   * - ``_184727_``
     - OR2x6_SL
     - OR2x2_SL
   * - ``_171865_``
     - AO331x2_SL
     - AO331x1_L
   * - ``_176705_``
     - XNOR2x2_SL
     - XNOR2x1_R
   * - ``_163293_``
     - OA22x2_L
     - OA22x2_R

Fix
---

The settings are in ``flow/config.mk`` by stage:

- Floorplan: ``FLOORPLAN_SETUP_MARGIN`` of -870 ps is the setup margin of
  that stage's repair alone, so no endpoint counts as failing and it changes
  nothing.
- Placement: ``GPL_KEEP_OVERFLOW`` = 0, so timed placement still weights nets
  by slack but leaves the cells as they are. Synthesis's buffers are held by
  dont-touch during global placement (``flow/place_hold.tcl``) and freed again
  after it (``flow/place_release.tcl``).
- ``make place`` ends with the stock post-placement repair
  (``3_6_place_repair_timing``). The placed database, its DEF and
  ``place_report.txt`` come from that step.

Holding the buffers and the repair after placement carry most of the gain.
Without the held buffers the slew repair strung six buffers in series onto
``ctx_forward``, and the worst slack before the repair was -573 ps. The
repair alone, on the stock placement, stops at -172 ps. With the buffers
held, the placer's own resizing made little difference once the repair had
run (-38.5 ps against -41.3 ps), so that setting mainly keeps synthesis's
cells until a repair that sees placed wires. We did not try the floorplan
margin on its own. Setup at SS, from ``place_report.txt`` of each run:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at 870 ps
     - TNS
     - Cells on failing paths
     - WNS at 833 ps
     - TNS
     - Cells on failing paths
   * - Stock settings
     - -297.4 ps
     - -122,285 ps
     - 7,352
     - -334.4 ps
     - -181,250 ps
     - 9,699
   * - Stock, with the repair after placement
     - -171.7 ps
     - -59,137 ps
     - 5,633
     - -208.7 ps
     - -106,083 ps
     - 8,690
   * - Floorplan and placement settings, buffers not held, repair
     - -219.9 ps
     - -49,686 ps
     - 5,204
     - -256.9 ps
     - -85,555 ps
     - 8,188
   * - All fixes but the placer's resizing
     - -38.5 ps
     - -3,914 ps
     - 2,155
     - -75.5 ps
     - -19,703 ps
     - 4,908
   * - All fixes
     - -41.3 ps
     - -3,129 ps
     - 2,228
     - -78.3 ps
     - -19,669 ps
     - 5,251
   * - All fixes, core 177.12 um tall
     - +15.2 ps
     - 0
     - 0
     - -21.8 ps
     - -4,152 ps
     - 4,247
   * - Same, SRAM pairs 0.54 um apart
     - +23.8 ps
     - 0
     - 0
     - -13.2 ps
     - -681 ps
     - 1,798 (1.4%)

The last three rows differ only in small floorplan changes, made for routing
(see below), so a placement moves by some 50 ps from one floorplan to the
next. Settings should be compared over several runs before a smaller
difference is trusted.

Bank regions
------------

The first placement had bank 7's result flip-flops about 80 um west of its
context RAM, and in our placements before repair the endpoints of SRAM read
paths lay up to 207 um from their RAM. We tried holding each bank's registers (about 1,400) to a box
around its context RAM: the half channel on its pin side and the band above
it, up to the north row. Only registers keep the bank's name in the flat
netlist, so the logic between them stayed free. Before the repair, the worst
path from an SRAM went from -243 ps to -1,856 ps, and 878 endpoints fed by
SRAMs failed instead of 326. The repair then diverged (-3.3 ns), and we
stopped it. Without regions, no path from an SRAM fails after the repair
(worst +26.3 ps), so the flow has no placement guidance.

Clock tree and routing
----------------------

``make -f flow/layout.mk final`` continues with ``cts``, ``route`` and
``final``. The tree is built from ``clk`` alone, with BUFx12 cells, its
wires priced on M5 and a skew limit of 40 ps. The gate of ``axil_clk`` is a
sink of that tree. The SRAM clock pins are taken off before the tree is built
and hung on the nearest register leaf afterwards, 7 to 55 um from its
driver. The constraints are then read again with the tree built, setup is
repaired at SS, hold at FF with a margin of 10 ps, and the cells are
legalized. Global routing repairs timing once more on its own parasitics.

It took six runs to get there:

- The first run stopped in global routing, because none of the 1,120 pins of
  the north SRAMs had an access point. Those macros hang from the core's top
  edge, which was not on the M4 track pitch. The core height now goes in
  steps of 2.16 um (two rows and a whole number of M4 tracks), 177.12 um
  here.
- The second run routed with 20 spacing markers on M4, each between the two
  SRAMs of a back-to-back pair, so the pairs now stand 0.54 um apart.
- The third run routed clean and met setup and hold, but sign-off found 553
  pins over the 320 ps slew limit at SS, by up to 70 ps, all on the buffer
  tree of ``scan_en`` (see below).
- The fourth and fifth runs repaired the nets of ports under case analysis
  after placement and again after the tree. That left 397 and then 513 pins
  over the limit, because those nets are constant and their inner nets show
  no slew to a repair that honours the case analysis.
- The sixth run lifts the case analysis on ``scan_en`` and ``test_mode``
  after global routing, repairs slew on the global routes and sets the cases
  again (``flow/route_constant_nets.tcl``). The flow's own check of the
  final layout, with the cases lifted, then finds no pin over the limit.

The sixth run took 7 minutes 24 seconds from placement to the final GDS at
four threads (the floorplan takes 10 s more), with at most 2.8 GB of
memory. Setup and hold are met at every stage, and the router left no
marker. The tree has 2,365 buffers, a latency
of 283 to 322 ps and 38.6 ps of skew, with a slew of at most 38 ps at the
registers. Hold repair added about 3,400 buffers, 2,082 after the tree and
1,325 in global routing, and the slew repair after global routing 85 more.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS (FF)
     - Overflow
     - Router markers
     - Run time
     - Memory
   * - Floorplan
     - not timed
     -
     -
     -
     -
     - 10 s
     - 1.1 GB
   * - Placement, after repair
     - +23.8 ps
     - 0
     - not timed
     - 651 tracks (trial route)
     -
     - 1 min 52 s
     - 2.0 GB
   * - Clock tree, after repair
     - +9.6 ps
     - 0
     - +10.0 ps
     -
     -
     - 42 s
     - 2.4 GB
   * - Global route, after repair
     - +5.8 ps (repair's own figure)
     - 0
     - +10.0 ps
     - 967 tracks on 960 edges, all with free tracks
     -
     - 48 s
     - 2.2 GB
   * - Detailed route and fill cells
     - +6.7 ps
     - 0
     - +6.8 ps
     -
     - 0
     - 39 s
     - 2.8 GB
   * - Final (report, GDS)
     - +6.7 ps
     - 0
     - +6.8 ps
     -
     -
     - 42 s
     - 1.9 GB

The final layout has 132,637 cells at 67.9% utilization. Its cells are
20.1% SLVT, 18.0% LVT and 61.9% RVT, against 4.1%, 48.3% and 47.6% after
synthesis. The repairs after placement and after the tree size the whole
netlist for slack and area together, so paths with slack went to RVT and the
worst ones to SLVT. The final DEF and GDS are written to
``build/rre/layout/6_final.def`` and ``6_final.gds``, where
``signoff/rre.toml`` expects them.

Sign-off
--------

We ran ``signoff run signoff/rre.toml --only slack,electrical`` on the final
layouts of the third and sixth runs (9 minutes and 4 GB each). In the
functional mode both pass setup and hold at all three corners. On the sixth
run setup has 19.0 ps to spare at SS, against 6.7 ps in the flow's own
report, and hold 9.7 ps at FF, on a scan input loop. The electrical check
failed on the third run with the slews on ``scan_en``'s tree and passes on
the sixth.

.. list-table::
   :header-rows: 1

   * - Check
     - Third run
     - Sixth run
   * - Setup, func, SS
     - +19.0 ps
     - +19.0 ps
   * - Hold, func, FF
     - +9.7 ps
     - +9.7 ps
   * - Output setup, shift, SS
     - -3,558 ps
     - -3,561 ps
   * - Slew, SS
     - 553 pins over, worst 390 ps
     - none over

Shift mode still fails on seven ready and valid outputs, reached from the
reset pins, such as ``rst_n`` to ``cnp_ready`` (0.43 ns long) and the
AXI4-Lite ready outputs. In test mode the
reset bypass makes them combinational, and the shift constraints give them
both the 870 ps bound of the reset's ``set_max_delay`` and 4 ns of output
delay, which no layout can meet. The shift constraints must settle which of
the two applies.

Not done
--------

All runs used the netlist synthesized from one committed checkout. Scan
chains are not stitched yet, so shift mode was not timed by the flow, and
until then each scan flip-flop's SI pin takes its own output. Hold repair
pads some of those loops, and those buffers will go when the chains are
stitched. Of sign-off, only the early checks on the placed DEF and the slack
and electrical checks on the final layout were run. The IR drop is left to
sign-off. The flow adds fill cells but no metal fill. The second run's
router also noted 3,068 markers among cells and supplies that it does not
count, and the later runs noted none, but we have not checked the final
layout with the router's checker on its own. At 833 ps the distinct cells
on failing paths were counted at placement only.
