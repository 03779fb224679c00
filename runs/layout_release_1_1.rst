Layout of the release 1.1 RTL
=============================

The release 1.1 RTL synthesizes to 125,582 cells (4ff1fcf; 125,863 at
bdda308 and 125,412 at 9783f80), 9,509 more than release 1.0's 116,073:
19,139 um2 of cells against 17,619. The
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
     - First layout (9783f80)
     - Tree margin and spare cells (b1d4852)
     - Final RTL (bdda308)
     - Reset bypass kept apart (4ff1fcf)
   * - Placed setup WNS
     - +22.8 ps
     - -55.2 ps (359 endpoints)
     - +19.3 ps
     - +18.8 ps
   * - Tree setup WNS, hold WNS
     - +3.6 ps, +9.1 ps
     - +16.4 ps, +10.0 ps
     - +21.4 ps, +9.7 ps
     - +20.5 ps, +10.0 ps
   * - Routed setup WNS, TNS
     - -8.7 ps, -15.9 ps
     - +22.8 ps, 0
     - +19.1 ps, 0
     - +28.7 ps, 0
   * - Routed hold WNS
     - +8.9 ps
     - +8.2 ps
     - +5.7 ps
     - +5.0 ps
   * - Global-route overflow
     - not read
     - 575 tracks on 567 gcell edges
     - 507 tracks on 505 gcell edges
     - 779 tracks on 775 gcell edges
   * - Router DRC markers
     - 0
     - 0
     - 0
     - 0
   * - Cells, placed and final (fill aside)
     - 159,901 final
     - 139,813 placed, 160,709 final
     - 140,659 placed, 159,450 final
     - 140,467 placed, 158,185 final
   * - Utilization, placed and final
     - 70.8% final
     - 68.7%, 72.0%
     - 68.6%, 71.1%
     - 68.6%, 71.1%

Every gcell edge over its adjusted capacity still had free tracks.
``make layout-reports`` on the layout of bdda308 gave an SLVT share of
25.5%, insertion delay of 288 to 342 ps at SS, 17.8 ps of port-register
skew, and in the 833 ps view -16.9 ps at 3 endpoints with 0.03% of cells
on their paths. On the layout of 4ff1fcf, the release layout, it gives
26.0%, 261 to 310 ps at SS and 154 to 196 ps at FF, 18.4 ps, and -7.3 ps
with 0.04% of cells. The starting utilization is 64.0% for both (listed
in ``signoff/pending``, since the outline stays frozen). The routed hold
of the release layout in the flow, +5.0 ps, is 0.9 ps thinner than
release 1.0's +5.9 ps there; its sign-off reads +6.2 ps, against +6.6 ps
for release 1.0 (``runs/signoff_release_1_1.rst``).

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

Equivalence
-----------

The proof of the routed netlist against the RTL (``make equiv``) gave no
answer within its 1,200 s, against 93 s for release 1.0: it found no
partner for 1,910 registers and no relation between the two designs'
registers (the checker's own lines are in ``tools/README.rst``).

Synthesis had warned that three reads of the store's held queue and one
of the segmenter's SOP queue could pass the end of their arrays, whose
sizes (six and three) are not powers of two, so that each synthesis may
give such a read any value. The pointers never reach those values, but
the reference and the netlist came from two syntheses, and with the
registers free at power-up the checker could not relate them. Commit
bdda308 writes both selects out with a zero default, which changes no
reachable behaviour. The synthesized netlist then proved equal in 68 s
(2,684 of 2,684 points), and the bench, unit benches and throughput runs
were repeated on it.
