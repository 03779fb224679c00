First routed layouts of the full design
=======================================

With the flow settings of ``place_second.rst`` we took two netlists of the
current architecture through floorplan, placement, clock tree, routing and
the final views, each with ``make synth`` and ``make final`` at four
threads, and read the router's DRC report with ``make check-route``.
Synthesis now uses LVT and SLVT only. With RVT in its library the sizer had
put half the cells on RVT, and the placed design missed by 253 ps before
repair; with LVT and SLVT alone the same RTL missed by 160 ps before repair
(TNS -20.7 ns against -102 ns), for 1% more cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Netlist of 3c7a1ab
     - Netlist of cec4316
   * - Synthesized cells (logic)
     - 115,826 (115,057)
     - 115,444 (114,750)
   * - Placed cells, taps, macros
     - 127,789, 9,284, 28
     - 126,366, 9,284, 28
   * - Die
     - 364.77 x 185.76 um
     - 364.61 x 185.76 um
   * - Setup at SS, placed (870 ps)
     - +16.1 ps, TNS 0
     - +21.2 ps, TNS 0
   * - 833 ps view, placed
     - -20.9 ps, 5,225 cells on failing paths (4.1%)
     - -15.8 ps, 2,857 cells on failing paths (2.3%)
   * - Setup at SS, clock tree
     - +9.0 ps
     - +6.8 ps
   * - Hold at FF, clock tree
     - +10.0 ps
     - +10.1 ps
   * - Setup at SS, routed
     - +14.3 ps
     - +8.5 ps
   * - Hold at FF, routed
     - +8.6 ps
     - +9.8 ps
   * - Router DRC markers
     - 0
     - 0
   * - Utilization (no fill)
     - 67.0%
     - 67.2%
   * - SLVT share of cells, final
     - not counted
     - 17.7% (LVT 23.7%, RVT 58.7%)

The sign-off command's slack and electrical checks
(``signoff run signoff/rre.toml --only slack,electrical``) on the final
layout of 3c7a1ab passed 36 of 36 and 13 of 13 items, in both modes and at
every corner, with extracted parasitics::

    PASS  electrical   13 of 13 items passed, 655 s
    PASS  slack        36 of 36 items passed, 659 s
    figures: period_ns=0.87 setup_slack_ns=0.019947 hold_slack_ns=0.009124

Shift mode had failed at -3.56 ns on the layout of the flow's last record,
on seven paths from the reset pins to the ready and valid outputs. In test
mode the pins reach those outputs directly, so the shift SDC now holds both
pins inactive, as the tester does while it shifts.

Paths through the SRAMs rest on typical-only views, so their slack is an
estimate. Scan chains are still unstitched, so hold repair pads the scan
inputs' temporary loops, and the full sign-off run (power, IR drop, DRC,
LVS, equivalence, crossings) was not made.

The 833 ps view at placement has its worst slack above the plan's -40 ps,
but 2.3% of instances lie on failing paths against the plan's 2%: the
repair at 870 ps leaves a wall of paths just above zero, so a tighter
repair target is the next thing to try before the ECO.
