# Magnetite-RRE

Magnetite-RRE is the DCQCN read-response pacing engine of a dual-port 800G
RoCEv2 NIC. It takes READ request descriptors and congestion notifications
from the receive parser on its west edge, keeps a reaction-point rate for each
of 2,048 queue pairs in eight context banks, schedules every queue pair's next
segment on a timing wheel for its port, and issues segment commands to the
packet builder over two credit links on its east edge. Software reaches the
rate parameters and the per-QP contexts through AXI4-Lite on the north edge.
It is one flat block, `rre`, in ASAP7 at 1.15 GHz with 28 SRAMs; a 1.20 GHz
revision follows as a timing ECO on the routed base.

![Routed layout, cell density](doc/layout.png)

The picture is the routed layout of commit 79fafab with cell density drawn
over it, made by `make image LAYOUT_DEF=build/rre/layout/6_final.def`.

The design is not signed off. RTL freeze has not been declared.

## Targets and results

Figures come from two runs. The CI run of commit 79fafab (the RTL and flow
of the current head, with scan chains stitched) gives synthesis, placement,
routing and the bench; the run of commit cec4316 recorded in
`runs/route_first.rst` and `runs/signoff_first.rst` gives the sign-off
checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, placed | 870 ps, no worse than -44 ps at placement | +12.2 ps, TNS 0 | 79fafab, `make place` |
| Core clock, setup at SS, routed | 870 ps | +3.5 ps, TNS 0 | 79fafab, `make route` |
| Hold at FF, routed | met | +7.5 ps | 79fafab, `make route` |
| Router DRC | 0 | 0 | 79fafab, `make check-route` |
| Sign-off slack and electrical checks | pass | 36 of 36 and 13 of 13 (setup +19.9 ps, hold +9.1 ps) | 3c7a1ab, `signoff run --only slack,electrical` |
| 1.20 GHz view at placement | under 2% of instances on failing paths, WNS above -40 ps | 3.7%, -24.8 ps | 79fafab, `make place` |
| Throughput | 1.0 segments per cycle | 0.973 | a027d24, bench `workload` |
| Bench runs | 12 of 12 | 12 of 12 pass | a027d24, `make bench` |
| Mutants | 26 of 30 (all), 14 of 20 (control) | passed | 79fafab, sign-off mutant check |
| Coverage | 90% lines and branches | passed | cec4316, sign-off coverage check |
| Scan | 16 chains | 16 (15 of about 1,750 flops on clk, one of 92 on the AXI clock) | 79fafab, `make check-floorplan` |
| Cells | about 82,000 placed (estimate) | 116,633 synthesized, 129,507 placed | 79fafab, `make synth`, `make place` |
| SLVT share | at most 35% | 18.5% of cells, routed | 79fafab, final DEF |
| Static IR drop | 3% per rail | 2.53% with bump points from the final layout (3.60% with the old points) | cec4316, `signoff run --only power,ir` |
| Outline | about 2:1, 62% starting utilization | 365.4 x 185.8 um die | 79fafab, `make place` |

## Building

The tools and the steps each one runs are listed in [tools/README.rst](tools/README.rst).
The sign-off command `signoff` is needed as well; only its SIGNOFF PASS
signs the design off. `build/` is a link to a folder outside the checkout.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off of sources, bench and mutants, synthesis, placement, the floorplan check, the early sign-off of the placed design, routing and the route check |
| `make bench` | the twelve testbench runs in Verilator |
| `make synth` | the synthesized netlist and its cell counts |
| `make place` | floorplan and placement at full size |
| `make check-floorplan` | the floorplan and scan targets held against the placed design |
| `make early` | constraints and taps of the placed design through the sign-off command |
| `make final` | clock tree, routing and the final DEF, GDS, netlist and SPEF |
| `make check-route` | routed slack and router DRC held against `signoff/pending` |
| `make bumps` | the IR check's bump points, regenerated from the final layout |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, formats, registers, resets and ordering rules.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `runs/`: synthesis, layout and sign-off runs with their figures.

## Open

- Throughput is 0.973 segments per cycle against 1.0 (listed in
  `signoff/pending`); the segmenters wait on descriptor reads and on SOPs
  behind busy banks (`runs/throughput.rst`).
- The 833 ps view has 3.7% of instances on failing paths, against 2%.
- The sign-off DRC deck found 13,432 V6 spacing markers in the grid's
  M6-M7 via arrays and 20 M7 straps over the maximum width
  (`runs/signoff_first.rst`); the grid script needs a wider cut pitch and
  narrower M7 straps.
- The synthesized cell count is above the estimate of about 82,000 and about
  6% above the 110,000 that one sign-off level fits on this machine; eight
  banks are kept because four cannot reach the throughput target.
- The whole sign-off run of cec4316 (`runs/signoff_first.rst`) failed
  structure (reserved and unread port bits, allowed since with reasons) and
  IR (bump points of an older die; 2.53% with regenerated points); it is to
  be run again on a stitched layout.
- The scan shift simulation of the routed netlist, and of a broken chain,
  has not finished; the four-state simulation, equivalence in CI, RTL freeze
  and the 1.20 GHz ECO are not done.
