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

The picture is the routed layout of commit cec4316 with cell density drawn
over it, made by `make image LAYOUT_DEF=build/rre/layout/6_final.def`.

The design is not signed off. RTL freeze has not been declared.

## Targets and results

Layout figures come from the run of commit cec4316 recorded in
`runs/route_first.rst`; bench figures from `make bench` on the same commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 870 ps | +21.2 ps placed, +8.5 ps routed (TNS 0) | `make final` |
| Hold at FF | met | +9.8 ps routed | `make final` |
| Sign-off slack and electrical checks | pass | 36 of 36 and 13 of 13 on the routed layout of 3c7a1ab | `signoff run --only slack,electrical` |
| Router DRC | 0 | 0 | `make check-route` |
| 1.20 GHz view at placement | under 2% of instances on failing paths, WNS above -40 ps | 2.3%, -15.8 ps | `make place` |
| Throughput | 1.0 segments per cycle | 0.923 | bench `workload` |
| Bench runs | 12 of 12 | 12 of 12 pass | `make bench` |
| Mutants | 26 of 30 (all), 14 of 20 (control) | passed | sign-off mutant check |
| Coverage | 90% lines and branches | passed | sign-off coverage check |
| Cells | about 82,000 placed (estimate) | 115,444 synthesized, 126,366 placed | `make synth`, `make place` |
| SLVT share | at most 35% | 17.7% of cells, routed | final DEF |
| Outline | about 2:1, 62% starting utilization | 364.6 x 185.8 um die | `make place` |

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

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, formats, registers, resets and ordering rules.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `runs/`: synthesis and layout runs with their figures.

## Open

- Throughput is 0.923 segments per cycle against 1.0 (listed in
  `signoff/pending`); the segmenters and the intake's ENQ register bind
  (`runs/throughput.rst`).
- The synthesized cell count is above the estimate of about 82,000 and about
  5% above the 110,000 that one sign-off level fits on this machine; eight
  banks are kept because four cannot reach the throughput target.
- The 833 ps view has 2.3% of instances on failing paths, against 2%.
- Scan chains are not stitched; the full sign-off run, IR drop, DRC and LVS,
  equivalence of the routed netlist, RTL freeze and the 1.20 GHz ECO are not
  done.
