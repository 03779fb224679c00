Sign-off of the stitched layout
===============================

Three whole ``signoff run`` passes were made on the layouts of 07661d7,
99cfdf5 and e3e9310, one at a time. The first ran on the layout of 07661d7 and was stopped once its
findings had been read; the second and third ran through ``make signoff``
on a fresh clone, so each rebuilt the layout from the checkout first.

Power grid
----------

The first sign-off run of cec4316 had failed the DRC deck on two rules in
the power grid: 13,432 V6 spacing markers and 20 M7 shapes over the 640 nm
maximum width. The grid went from the M6 straps to M8 through stacked vias,
so the tool drew M7 landing pads as wide as the M8 straps and V6 arrays at a
34 nm space. Commit 07661d7 adds M7 straps of 0.544 um (the widest legal M7
width under 0.64 um) at a 10.8 um pitch, and gives the M6-M7 and M7-M8
connections a 78 nm cut pitch (45 nm between 32 nm cuts).

Layout of 07661d7
-----------------

This run, at four cores, passed every check that had ended when it was
stopped to make room for the run of the frozen RTL: lock, size,
placement, design, structure, grid, lvs, rtl, equiv, crossings, coverage,
bench, power, electrical, parasitics, slack (36 of 36), corners, macros,
ir and gatesim (24 of 24). Structure passes with the reserved and unread
port bits listed under ``[[allow]]``. Its DRC deck had covered 48 of 141
windows, none with a V6 spacing or M7 width marker.

Frozen RTL, layout of 99cfdf5
-----------------------------

Commit ea62b36 fixed the reset finding of ``runs/reset_check.rst``, and RTL
freeze was declared on it. ``make signoff SIGNOFF_CORES=8`` on a fresh
clone of 99cfdf5 rebuilt the layout (routed setup +29.0 ps, hold +1.9 ps in
the flow) and ran the command in 75 minutes::

   FAIL  drc          3 of 5 items passed, 4221 s
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row rre:drc:rule/V6.S.1-2-3: remove the row
           fail pending/rule/M7.W.2: nothing fails under the pending row rre:drc:rule/M7.W.2: remove the row
   FAIL  clocks       14 of 16 items passed, 4466 s
           fail slew/func/TT: 60.042 ps (at most 60), u_desc_store.dsc_ready_q$_DFF_P_/CLK; 1 of 26365 pins over
           fail slew/shift/TT: 60.042 ps (at most 60), u_desc_store.dsc_ready_q$_DFF_P_/CLK; 1 of 26365 pins over
   OPEN  goals        0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rre: run once with --record, and commit it
   SIGNOFF FAIL rre (not signed off): 25 passed; failed: drc, clocks, record; open: goals

Every other check passed, in both modes and at every corner: setup +32.0 ps
and hold +2.3 ps in sign-off's figures, power 220.8 mW, 36 of 36 slack
items. The DRC deck found nothing under the two pending rows, so the grid
fix holds on the 141 windows it checked, and the rows went. 149,430 markers
lie in the 15 rule classes that stock blocks break too and are not judged.

The one clock slew miss was a leaf buffer (BUFx12) that drives 26 flops and
one SRAM clock pin 45 um away. The SRAM pins are hung on the register tree
after it is built, each on the nearest leaf not yet taken, and the pin's
25 fF and the long wire slowed the whole leaf. ``flow/cts_repair.tcl`` now
gives each such leaf a BUFx16f driver. On the same pin the slew at SS fell
from 77.1 ps to 66.4 ps, and the routed layout came out at setup +32.2 ps
and hold +5.9 ps. The record check wants ``runs/signoff.csv``, which a run
with ``--record`` writes.

Layout of e3e9310
-----------------

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
e3e9310 rebuilt the layout with the new leaf drivers and ran the command in
74 minutes, then the project's own checks::

   PASS  drc          3 of 3 items passed, 3990 s
   PASS  clocks       16 of 16 items passed, 4447 s
           slew/func/TT | 54.546 ps (at most 60); 0 of 26365 pins over
           port_skew/func/SS/clk | 0.019961 ns (at most 0.0435); 0 of 833 port registers over
   PASS  ir           2 of 2 items passed, 3182 s
           drop/VDD | 1.3496 % (at most 3), 9.45 mV
           drop/VSS | 1.4971 % (at most 3), 10.5 mV
   PASS  slack        36 of 36 items passed, 1644 s
           setup/func/SS | 0.038278 ns (at least 0)
   OPEN  goals        0 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rre (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but the throughput goal passed, in both modes and at every
corner: setup +38.3 ps, hold +6.6 ps, power 221.5 mW on the sustained
workload, IR drop 1.35% on VDD and 1.50% on VSS, and no DRC marker outside
the 14 rule classes that stock blocks break too (147,707 markers in those,
not judged). The 14 figures of this run are in ``runs/signoff.csv``, which
the record check compares later runs with. The own checks then passed::

   EQUIV PASS 6_final.v: EQUIVALENT, 2684 of 2684 points (301 outputs, 2380 macro pins), 26744 and 27702 register bits, 0 differences, 93 s, 2.9 GB
   SCAN PASS 16 chains, 26361 flops, 30727 bits compared, longest 1752
   RESET-X PASS 800 core edges, rst_n held 3 cycles and axil_rst_n 3 AXI cycles
   own check slvt_share: pass (25.9%, <=35%)
   own check port_register_skew: pass (21.5ps, <=30ps)
   own check eco_view_cells: pass (0.06%, <2%)
   own check eco_view_wns: pass (-3.8ps, >-40ps)
   own checks: 0 not listed

.. list-table::
   :header-rows: 1

   * - Figure
     - 99cfdf5
     - e3e9310
   * - Setup at SS (sign-off)
     - +32.0 ps
     - +38.3 ps
   * - Hold (sign-off)
     - +2.3 ps
     - +6.6 ps
   * - Worst clock slew at TT
     - 60.04 ps (fail)
     - 54.5 ps
   * - Power
     - 220.8 mW
     - 221.5 mW
   * - Cells, final
     - 148,506
     - 147,630
   * - SLVT share
     - 24.0%
     - 25.9%
   * - 1.20 GHz view, routed
     - 0.08% of cells, -7.0 ps
     - 0.06% of cells, -3.8 ps


Own checks
----------

``scripts/own_checks.sh`` ran after each ``make signoff`` and passed:
equivalence of the final netlist (2,684 of 2,684 points in 92 s), the shift
of all 16 chains, the reset check on the RTL and the synthesized netlist,
and the layout figures of ``make layout-reports``. With the 1.20 GHz view's
target lowered to 0.01% and the pending list without its row, the script
failed as it must (``own checks: 1 not listed``).

Estimates and what was not run
------------------------------

The fakeram views are typical only, so paths through the SRAMs, their power
and the IR drop are estimates. The DRC deck covers 141 of the die's 703
windows of 10 um. The gate-level and equivalence checks compare with scan
held off; the chains are checked by the shift simulation.
