# Magnetite-RRE

Magnetite-RRE is the DCQCN read-response pacing engine of a dual-port 800G
RoCEv2 NIC. It takes READ request descriptors and congestion notifications
from the receive parser on its west edge, keeps a reaction-point rate for each
of 2,048 queue pairs in eight context banks, schedules every queue pair's next
segment on a timing wheel for its port, and issues segment commands to the
packet builder over two credit links on its east edge. Software reaches the
rate parameters and the per-QP contexts through AXI4-Lite on the north edge.
It is one flat block, `rre`, in ASAP7 with 28 SRAMs, delivered in two
revisions with the same logic: `rre` at 1.15 GHz, and `rre_eco` at 1.20 GHz,
made by timing ECO rounds on the routed `rre` database.

![Routed layout, cell density](doc/layout.png)

The picture is the routed layout of the base with cell density drawn over
it (commit e3e9310; `make final` at 28fa5c6 rebuilds the same layout), made
by `make image LAYOUT_DEF=build/rre/layout/6_final.def`.

RTL freeze is declared at commit ea62b36. The frozen netlist (116,073
cells, 17,619 um2 of cells and 22,273 um2 of SRAMs) gives a core of
360.94 x 181.44 um (65,489 um2) at 61.7% starting utilization, inside a die
of 365.26 x 185.76 um (67,851 um2), about 2:1 with the long axis west to
east.

Neither revision is signed off. `make signoff` on a fresh clone of 28fa5c6,
the release commit (tag `v1.0`), ends SIGNOFF OPEN for `rre` and for
`rre_eco`: every check passes in both modes and at every corner, and only
the throughput goal (0.973 of 1.0 segments per cycle) stays open for the
shared RTL. The release is described in `doc/release.rst`.

## Targets and results

Unless a row names another run, the figures come from `make signoff
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record` on a fresh clone of commit 28fa5c6,
whose RTL is the frozen one (later commits change only run records and
documents), recorded in `runs/signoff_release.rst` and `runs/signoff.csv`.

| Target | Specification | `rre`, 1.15 GHz | `rre_eco`, 1.20 GHz | Run |
|---|---|---|---|---|
| Setup at SS, routed | 870 ps / 833 ps | +38.3 ps (flow +32.2 ps) | +7.1 ps (flow +4.2 ps) | sign-off slack check |
| Hold at FF, routed | met | +6.6 ps (flow +5.9 ps) | +8.0 ps (flow +8.2 ps) | sign-off slack check |
| Both modes, every corner | pass | 36 of 36 slack items, 16 of 16 clock items | 36 of 36 slack items, 16 of 16 clock items | sign-off slack and clocks checks |
| Sign-off DRC | no class beyond a stock block's | pass (141 of 703 windows, as the command samples) | pass | sign-off drc check |
| LVS | pass | pass | pass | sign-off lvs check |
| Static IR drop | 3% per rail | 1.35% VDD, 1.50% VSS | 1.39% VDD, 1.54% VSS | sign-off ir check |
| Power, sustained workload | (reported) | 221.5 mW at TT | 227.5 mW at TT | sign-off power check |
| SLVT share | at most 35% | 25.9% of cells | 25.9% of cells | `make layout-reports`, `make eco-check-frozen` |
| Port-register skew | 5% of the period | 20.0 ps at SS (limit 43.5) | 20.0 ps at SS (limit 41.7) | sign-off clocks check |
| ECO touched share | at most 4% | | 0.16% (202 added, 33 resized, 0 moved, of 147,658) | `make eco-touched`, sign-off goal `eco_touched_pct` 0.17% |
| ECO frozen parts | logic, pins, pin order, outline, clock tree, grid | | no change (7 of 7); macros, grid on M1 to M7 unchanged | sign-off frozen check, `make eco-check-frozen` |
| Equivalence | proved | routed netlist and RTL, 2,684 of 2,684 points | each round and the base netlist, 112,160 of 112,160 points | `make equiv`, `make eco-equiv` |
| Throughput | 1.0 segments per cycle | 0.973 (seeds 1 to 8: 0.965 to 0.973) | the same RTL | bench `workload` |
| Bench runs | all pass | 12 of 12 | 12 of 12 | sign-off bench check |
| Mutants | 85% (all), 70% (control) | 27 of 30, 19 of 20 (four survivors, listed below) | 27 of 30, 19 of 20 | sign-off mutant check |
| Coverage | 90% of lines and branches | 100% of lines (1,453) and branches (758), two unreachable branches excluded with reasons | the same | sign-off coverage check |
| Scan | 16 chains, each shifts | 16 chains of 26,361 flops shift end to end | the base's chains, proved equal | `make scan-check` |
| Reset | no control output unknown after reset | none, on the RTL and the synthesized netlist | the same RTL | `make xcheck` |
| Starting utilization | 62% | 61.7% (65.7% placed, 68.7% final) | 68.7% final | `make layout-reports` |
| Outline | fixed at RTL freeze | die 365.26 x 185.76 um (67,850 um2) | the same | sign-off goal `die_area_um2` |
| Cells | about 82,000 placed (estimate) | 116,073 synthesized, 128,361 placed, 147,630 final | 147,832 final | `make synth`, `make final`, `make eco` |
| Lint | clean or waived | clean, 65 warnings waived with reasons | the same RTL | `make lint` |

The flat design has one level, so timing across a hierarchy does not apply.
Paths through the SRAMs, their power and so the IR drop rest on the
fakeram views, which are typical only, and on the statement's power
figures, so those figures are estimates. The worst paths of each check,
mode and corner are in `runs/timing_rre.rst` and `runs/timing_rre_eco.rst`.

## Building

The tools and the steps each one runs are listed in [tools/README.rst](tools/README.rst).
The sign-off command `signoff` is needed as well; only its SIGNOFF PASS
signs the design off. `build/` is a link to a folder outside the checkout,
or a plain folder that CI makes.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off of sources, bench, mutants and coverage, lint, synthesis, the reset check, placement, the floorplan check, the early sign-off of the placed design, routing, the route check, the final stage, equivalence, the scan shift and the pin order, then the ECO rounds with their route check, frozen parts, early sign-off, touched share and equivalence |
| `make signoff` | both revisions rebuilt to GDS, the whole sign-off run of each and the project's own checks, each miss held against `signoff/pending` |
| `make views` | the hand-off views of both revisions (`make views-rre`, `make views-rre_eco` for one) |
| `make bench` | the twelve testbench runs in Verilator, as sign-off runs them |
| `make lint` | Verilator's full lint, with the waivers of `rtl/lint.vlt` |
| `make xcheck` | the four-state reset check of the RTL and the synthesized netlist |
| `make synth` | the synthesized netlist and its cell counts |
| `make place` | floorplan and placement at full size |
| `make check-floorplan` | the floorplan and scan targets held against the placed design |
| `make early` | constraints and taps of the placed design through the sign-off command |
| `make final` | clock tree, routing and the final DEF, GDS, netlist and SPEF of the base |
| `make check-route` | routed slack and router DRC held against `signoff/pending` |
| `make equiv` | equivalence of the final netlist with the RTL, scan held off |
| `make scan-check` | the shift of every scan chain in the final netlist |
| `make layout-reports` | SLVT share, utilization, insertion delay, port-register skew and the 1.20 GHz view of the final layout |
| `make eco` | the ECO rounds of the 1.20 GHz revision on the routed base, into `build/rre_eco` |
| `make eco-check-route`, `make eco-check-frozen`, `make eco-early`, `make eco-touched`, `make eco-equiv` | the last round's slack and router DRC; macros, grid on M1 to M7 and SLVT share; constraints of the ECO layout; the touched share against 4%; each round against the base netlist |
| `make pin-order`, `make check-pin-order` | the pin order written from the base's final DEF, and its check |
| `make bumps` | the IR check's bump points of both revisions, regenerated from the final layout |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, formats, registers, resets, ordering rules and the pin order.
- `doc/integration.rst`: how a chip instantiates, clocks, resets and supplies the block, and the two revisions.
- `doc/release.rst`: the release, what is signed off and what is open.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `runs/`: synthesis, layout, ECO and sign-off runs with their figures.

## Closed

- The whole sign-off runs of both revisions pass every check in both modes
  and at every corner; only the throughput goal is open
  (`runs/signoff_release.rst`).
- The 1.20 GHz revision: two scripted ECO rounds on the routed base,
  0.16% of instances touched, each round proved equal to the base netlist,
  the frozen parts held by sign-off and by `make eco-check-frozen`
  (`runs/eco_rounds.rst`).
- Hand-off views of both revisions (`make views`), the pin order with its
  generator and check, and the integration notes.
- RTL freeze at ea62b36, with the outline above and coverage of 100% of
  lines and branches.
- Review rows V21 and V23 each have a run that bounds them; the walked-list
  check is seen to fail as a planted fault; `make lint` is clean with
  waivers and runs in CI.

## Open

- Throughput is 0.973 segments per cycle against 1.0 on seed 1, and 0.965
  to 0.973 on seeds 1 to 8 (listed in `signoff/pending` for both
  revisions). The banks' link lanes bind first, then the segmenters'
  descriptor reads and SOPs. Three designs were measured after freeze on
  eight seeds and none reached 1.0: a segmenter and store change (0.975
  mean), the link lane with a write buffer (0.988; 0.991 for a two-port
  bound), and both together (0.990). None was adopted, since each would
  mean a new layout of both revisions for a figure that still misses
  (`runs/throughput.rst`).
- Four mutants survive the bench. Two are equivalent: bank 3's link RAM
  read enable stuck on only adds reads that no operation uses, and bank 2's
  `ctx_m_keep_rate` enable stuck on only loads a register that is always
  loaded again before it is read. Two change only timing that the
  interface leaves free: calendar 0 winning every spare-slot tie in one
  bank, and one calendar's answered walker waiting a cycle while a LINK is
  queued (gaps stay within the bench's bounds of 8 and 10 cycles). A bench
  assertion inside the design would catch them, but the sign-off design
  check rejects a bench that reaches inside the design. The mutant check
  passes at 27 of 30 and 19 of 20.
- Review row V21: a run of intake writes to one descriptor macro pair can
  hold a segmenter read for the length of the run, because each write
  gives way once and then goes first. No run has produced one; the bench
  bounds the wait it sees (1 cycle against 4).
- The synthesized cell count is above the estimate of about 82,000 and
  about 6% above the 110,000 that one sign-off level fits on this machine;
  eight banks are kept because four cannot reach the throughput target.
