Layout of the release 1.1 RTL
=============================

The release 1.1 RTL (9783f80) synthesizes to 125,412 cells, 9,339 more
than release 1.0's 116,073: 19,177 um2 of cells against 17,619. The
outline stays the one frozen with release 1.0, so the floorplan now takes
its core size from ``FROZEN_CORE_SIZE`` in ``flow/config.mk`` instead of
deriving it from the netlist's area, and the starting utilization rises
from 61.7% to 64.0%. Macros, pins, pin order and the power grid are
placed by the same scripts as before.

A first layout of the netlist went from +3.6 ps of setup slack after the
clock tree to -8.7 ps routed (TNS -15.9 ps), on one bank's next-send-time
add::

   Startpoint: g_bank[4].u_bank.ctx_digits[19]$_DFFE_PP_
   Endpoint: g_bank[4].u_bank.res_nst[25]$_DFF_P_
     41.00 1095.25 ^ hold89993/Y (BUFx4_ASAP7_75t_R)
     27.35 1122.60 ^ hold92253/Y (BUFx2_ASAP7_75t_R)
          -8.75   slack (VIOLATED)

The tree stage had repaired setup to zero margin, its hold repair had then
put 68 ps of buffers on that endpoint, and routing's wires took another
12 ps. The tree stage now repairs setup to a margin of 20 ps
(``CTS_SETUP_MARGIN``), and its hold repair keeps that margin too, so
hold buffers no longer land on paths that routing will need. The same
run added the spare cells (``flow/spare_cells.tcl``), 48 groups of six
gates and a tie cell each, after global placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - First layout
     - With the tree margin and spare cells
   * - Placed setup WNS
     - +22.8 ps
     - -55.2 ps (359 endpoints)
   * - Tree setup WNS, hold WNS
     - +3.6 ps, +9.1 ps
     - +16.4 ps, +10.0 ps
   * - Routed setup WNS, TNS
     - -8.7 ps, -15.9 ps
     - +22.8 ps, 0
   * - Routed hold WNS
     - +8.9 ps
     - +8.2 ps
   * - Global-route overflow
     - not read
     - 575 tracks on 567 gcell edges, each with free tracks
   * - Router DRC markers
     - 0
     - 0
   * - Cells, final (fill aside)
     - 159,901
     - 160,709
   * - Utilization, final
     - 70.8%
     - 72.0%

The placed slack of the second layout is worse because the placement's
timing repair did not close this placement (it reports setup violations
left), which the tree stage's repair then recovered. Its global
placement took the same settings, and the spare cells are placed only
after it, so the difference is the placer's path from a changed start
and not a setting. It is recorded here because the 833 ps view and the
ECO rounds start from the routed result, not the placed one.

A layout of the RTL before the review's two fixes (not committed) routed
at +21.3 ps of setup and +6.5 ps of hold with 157,423 cells, and a
placement trial of design 1 (127,383 cells, ``lane_seg`` in the
throughput record) placed at -1.1 ps at 69.6% utilization with 3,234
tracks of overflow, all on edges with free tracks.
