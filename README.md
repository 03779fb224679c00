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

![Placed layout](doc/layout.png)

The design is not signed off. RTL freeze has not been declared.

## Targets and results

Figures come from commit 90cf3ce and the runs named in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, placed | 870 ps, WNS no worse than -44 ps at this stage | -160 ps before post-placement repair | placement, LVT and SLVT synthesis |
| 1.20 GHz view at placement | under 2% of instances on failing paths, WNS above -40 ps | 7,001 cells (5.4%), -197 ps | same |
| Throughput | 1.0 segments per cycle | 0.740 | bench `workload` |
| Bench runs | 12 of 12 | 12 of 12 pass | `make bench` |
| Mutants | 26 of 30 (all), 14 of 20 (control) | 24 of 30, control passed | sign-off mutant check |
| Coverage | 90% lines and branches | passed | sign-off coverage check |
| Cells | about 82,000 placed (estimate) | 116,552 synthesized, 129,569 placed | `make synth`, `make place` |
| SLVT share | at most 35% | 3.0% (synthesis) | `make synth` |
| Outline | about 2:1, 62% starting utilization | 364.9 x 184.7 um die | `make place` |

## Building

The tools and the steps each one runs are listed in [tools/README.rst](tools/README.rst).
The sign-off command `signoff` is needed as well; only its SIGNOFF PASS
signs the design off. `build/` is a link to a folder outside the checkout.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off of sources, bench and mutants, synthesis, placement, the floorplan check and the early sign-off of the placed design |
| `make bench` | the twelve testbench runs in Verilator |
| `make synth` | the synthesized netlist and its cell counts |
| `make place` | floorplan and placement at full size |
| `make check-floorplan` | the floorplan and scan targets held against the placed design |
| `make early` | constraints and taps of the placed design through the sign-off command |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, formats, registers, resets and ordering rules.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `runs/`: synthesis and layout runs with their figures.

## Open

- Throughput is 0.740 segments per cycle against 1.0 (listed in `signoff/pending`).
- Placed setup timing misses the -44 ps aim at this stage.
- Four mutant survivors need bench tests (listed in `signoff/pending`).
- The synthesized cell count is above the estimate of about 82,000 and about
  5% above the 110,000 that one sign-off level fits on this machine; eight
  banks are kept because four cannot reach the throughput target.
- Clock tree, routing, scan stitching, the full sign-off run and the ECO are
  not done.
