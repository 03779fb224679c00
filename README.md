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

The picture is the routed layout of commit e3e9310 (the frozen RTL) with
cell density drawn over it, made by
`make image LAYOUT_DEF=build/rre/layout/6_final.def`.

RTL freeze is declared at commit ea62b36. The frozen netlist (116,073
cells, 17,619 um2 of cells and 22,273 um2 of SRAMs) gives a core of
360.94 x 181.44 um (65,489 um2) at 61.7% starting utilization, inside a die
of 365.26 x 185.76 um (67,851 um2), about 2:1 with the long axis west to
east. From here on an RTL change needs a reason from a report, a review
finding or a failing test.

The design is not signed off. Its whole sign-off run ends SIGNOFF OPEN: every
check passes in both modes and at every corner, and only the throughput
goal (0.973 of 1.0 segments per cycle) stays open.

## Targets and results

Unless a row names another run, the figures come from `make signoff` on a
fresh clone of commit e3e9310, whose RTL is the frozen one (later commits
add bench checks, coverage exclusions and documents), recorded in
`runs/signoff_second.rst`. Coverage comes from the sign-off run of the
bench of 2cea1da.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, placed | 870 ps | +15.5 ps, TNS 0 | `make place` |
| Core clock, setup at SS, routed | 870 ps | +32.2 ps, TNS 0 (flow); +38.3 ps (sign-off) | `make final`, sign-off slack check |
| Hold at FF, routed | met | +5.9 ps (flow); +6.6 ps (sign-off) | `make final`, sign-off slack check |
| Both modes, every corner | pass | 36 of 36 slack items, 16 of 16 clock items | sign-off slack and clocks checks |
| Router DRC | 0 | 0 | `make check-route` |
| Sign-off DRC | no class beyond a stock block's | pass (141 of 703 windows, as the command samples) | sign-off drc check |
| Static IR drop | 3% per rail | 1.35% VDD, 1.50% VSS | sign-off ir check |
| Power, sustained workload | (reported) | 221.5 mW at TT | sign-off power check |
| SLVT share | at most 35% | 25.9% of cells | `make layout-reports` |
| Starting utilization | 62% | 61.7% (65.7% placed, 68.7% final) | `make layout-reports` |
| Port-register skew | 43.5 ps (5% of the period) | 20.0 ps at SS | sign-off clocks check (21.5 ps in `make layout-reports`) |
| Clock insertion delay | (reported) | 284 to 324 ps at SS, 170 to 200 ps at FF | `make layout-reports` |
| 1.20 GHz view | under 2% of instances on failing paths | 0.06% routed, WNS -3.8 ps (4.1% and -20.5 ps at placement) | `make layout-reports`, `make place` |
| Throughput | 1.0 segments per cycle | 0.973 | bench `workload` |
| Bench runs | all pass | 12 of 12 | sign-off bench check |
| Mutants | 26 of 30 (all), 14 of 20 (control) | 27 of 30, 19 of 20 (four survivors, listed below) | sign-off mutant check |
| Coverage | 90% of lines and branches | 100% of lines (1,453) and branches (758), two unreachable branches excluded with reasons | sign-off coverage check, 2cea1da |
| Equivalence, routed netlist and RTL | proved | proved, 2,684 of 2,684 points, 93 s | `make equiv` |
| Scan | 16 chains, each shifts | 16 chains of 26,361 flops shift end to end | `make scan-check` |
| Reset | no control output unknown after reset | none, on the RTL and the synthesized netlist | `make xcheck` |
| Cells | about 82,000 placed (estimate) | 116,073 synthesized, 128,361 placed, 147,630 final | `make synth`, `make final` |
| Outline | about 2:1, 62% starting utilization | die 365.26 x 185.76 um | `make place` |

The flat design has one level, so timing across a hierarchy does not apply.
Paths through the SRAMs, their power and so the IR drop rest on the
fakeram views, which are typical only, and on the statement's power
figures, so those figures are estimates.

## Building

The tools and the steps each one runs are listed in [tools/README.rst](tools/README.rst).
The sign-off command `signoff` is needed as well; only its SIGNOFF PASS
signs the design off. `build/` is a link to a folder outside the checkout,
or a plain folder that CI makes.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off of sources, bench, mutants and coverage, synthesis, the reset check, placement, the floorplan check, the early sign-off of the placed design, routing, the route check, the final stage, equivalence and the scan shift |
| `make signoff` | every result rebuilt to GDS, the whole sign-off run and the project's own checks, each miss held against `signoff/pending` |
| `make bench` | the twelve testbench runs in Verilator, as sign-off runs them |
| `make xcheck` | the four-state reset check of the RTL and the synthesized netlist |
| `make synth` | the synthesized netlist and its cell counts |
| `make place` | floorplan and placement at full size |
| `make check-floorplan` | the floorplan and scan targets held against the placed design |
| `make early` | constraints and taps of the placed design through the sign-off command |
| `make final` | clock tree, routing and the final DEF, GDS, netlist and SPEF |
| `make check-route` | routed slack and router DRC held against `signoff/pending` |
| `make equiv` | equivalence of the final netlist with the RTL, scan held off |
| `make scan-check` | the shift of every scan chain in the final netlist |
| `make layout-reports` | SLVT share, utilization, insertion delay, port-register skew and the 1.20 GHz view of the final layout |
| `make bumps` | the IR check's bump points, regenerated from the final layout |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, formats, registers, resets and ordering rules.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `runs/`: synthesis, layout and sign-off runs with their figures.

## Closed

- The whole sign-off run of e3e9310 passes every check in both modes and
  at every corner (`runs/signoff_second.rst`); only the throughput goal
  is open.
- RTL freeze at ea62b36, with the outline above and coverage of 100% of
  lines and branches.
- The power grid's DRC findings (M7 straps and cut pitches, 07661d7), the
  clock slew on leaves that carry an SRAM (e3e9310) and the bridge's
  request at power-up (ea62b36, `runs/reset_check.rst`).
- CI runs the flow at full size through detailed routing, then
  equivalence of the final netlist with the RTL and the scan shift.

## Open

- Throughput is 0.973 segments per cycle against 1.0 (listed in
  `signoff/pending`); the segmenters wait on descriptor reads and on SOPs
  behind busy banks (`runs/throughput.rst`).
- Four mutants survive the bench: the calendar's POPRSP link compare, the
  spare-slot tie between calendars, the link RAM's read enable and one
  load of the context pipeline. None changes what the ports show within a
  documented bound; the mutant check passes at 27 of 30 and 19 of 20.
- The walked-list gap check of the `slots` run has not been seen to fail on
  a bad input.
- Review rows V21 (a bound on a read's wait at the descriptor store) and V23
  (a nine-cycle round trip when both calendars walk lists in one bank) have
  no run that bounds them.
- The synthesized cell count is above the estimate of about 82,000 and
  about 6% above the 110,000 that one sign-off level fits on this machine;
  eight banks are kept because four cannot reach the throughput target.
- `make lint` reports Verilator warnings and is not part of CI.
- The 1.20 GHz ECO has not been started.
