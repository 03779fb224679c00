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

The picture is the routed layout of the release 1.2 base with cell
density drawn over it (the layout of commit de62735), made by `make image
LAYOUT_DEF=build/rre/layout/6_final.def`.

Release 1.2 (commit de62735) mends five pacing faults of release 1.1: one
queue pair (QP) at line rate now keeps its rate with 256- to 2,048-byte
segments, a long far list no longer makes far QPs late, an idle QP's old
time no longer comes back as a future one with the timer stopped, short
timer periods no longer stop the banks, and a due QP in a busy bank is no
longer passed over without bound. The top-level testbench now bounds a
lone QP from its slot's start, holds every segment to its time and
measures the workload once its backlog has drained. The base `rre` is not signed off: its sign-off run ended SIGNOFF FAIL with 24 checks passed, the throughput goal open at 0.9934 against 1.0, and the command stopped its timing audit of the final layout (the sdc, exceptions, constrained and clocks checks) at its 60-minute limit, which `signoff/pending` lists as a fault of the command. The 1.20 GHz revision `rre_eco` was not signed off in this round.
The outline is the one frozen with release 1.0: a die of 365.26 x 185.76
um (67,850 um2) around a core of 360.94 x 181.44 um, about 2:1 with the
long axis west to east. What changed and why is in `doc/release.rst`;
release 1.1 (tag `v1.1`, commit 4ff1fcf) and release 1.0 (tag `v1.0`,
commit 28fa5c6) are described there too.

## Release 1.2 figures

Unless a row names another run, the `rre` figures come from `make synth
final` and `signoff run signoff/rre.toml -j 8 --record` on a fresh clone of
commit de62735, recorded in `runs/signoff_release_1_2.rst` and
`runs/signoff.csv`. `rre_eco` was not signed off in this round.

| Target | Specification | `rre`, 1.15 GHz | `rre_eco`, 1.20 GHz | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; goals open (throughput); sdc, exceptions, constrained and clocks stopped at the command's 60-minute limit | not run in this round | sign-off command |
| Throughput | 1.0 segments per cycle, sustained | 0.9934 (seed 1), listed in `signoff/pending` | the same RTL | sign-off goal |
| One QP at line rate | its rate, each segment within the interface's bound | 2.75, 5.75, 11.68 cycles a segment at 256, 512, 1,024 bytes (intervals 2.94, 5.94, 11.88) | the same RTL | directed run `line_rate`, bench run `pacing` |
| Setup at SS, routed | 870 ps / 833 ps | met in both modes at every corner (36 of 36 slack items); flow +13.6 ps | flow -19.3 ps after two ECO rounds (listed) | sign-off slack check, `make check-route`, `make eco-check-route` |
| Hold at FF, routed | met | met (36 of 36 slack items); flow +8.8 ps | flow +8.8 ps | sign-off slack check |
| Sign-off DRC | no class beyond a stock block's | pass on the run's draw | not run | sign-off drc check |
| LVS | pass | pass | not run | sign-off lvs check |
| Static IR drop | 3% per rail | pass | not run | sign-off ir check |
| Power, sustained workload | (reported) | pass, reported in the run | not run | sign-off power check |
| SLVT share | at most 35% | 25.8% of cells | | `make layout-reports` |
| Port-register skew | own check 30 ps | 13.9 ps at SS | | `make layout-reports` |
| ECO touched share | at most 4% | | 0.28% of instances (flow, not signed off) | `make eco-touched` |
| Equivalence | proved | routed netlist and RTL (sign-off equiv check, 6 of 6 items) | not run | sign-off equiv check |
| Bench runs | all pass | 12 of 12, and 24 of 24 on the netlist | the same RTL | sign-off bench and gatesim checks |
| Directed runs | all pass | 8 of 9; `far_list` listed | the same RTL | `make directed-bench` |
| Mutants | 85% (all), 70% (control) | pass (four survivors, listed below) | the same RTL | sign-off mutant check |
| Coverage | 90% of lines and branches | pass (5 of 5 items) | the same RTL | sign-off coverage check |
| Starting utilization | 62% | 68.5% (listed), 73.9% placed, 77.2% final (both listed against 72%) | the same outline | `make layout-reports`, `make check-floorplan` |
| Outline | fixed at RTL freeze | die 365.26 x 185.76 um (67,850 um2) | the same | sign-off goal `die_area_um2` |
| Cells | about 82,000 placed (estimate) | 143,826 synthesized, 160,360 placed, 183,291 final | | `make synth`, `make final` |
| Lint | clean or waived | clean, with waivers and their reasons | the same RTL | `make lint` |

The flat design has one level, so timing across a hierarchy does not apply.
Paths through the SRAMs, their power and so the IR drop rest on the
fakeram views, which are typical only, and on the statement's power
figures, so those figures are estimates. Release 1.1's sign-off figures
are in `doc/release.rst` and `runs/signoff_release_1_1.rst`.

## Building

The tools and the steps each one runs are listed in [tools/README.rst](tools/README.rst).
The sign-off command `signoff` is needed as well; only its SIGNOFF PASS
signs the design off. `build/` is a link to a folder outside the checkout,
or a plain folder that CI makes.
No CI dry run of release 1.2 was made on a fresh clone in this round;
release 1.1's took 3,175 s (`runs/README.rst`).

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off of sources, bench, mutants and coverage, the unit benches and directed runs, lint, synthesis, the reset check, placement, the floorplan check, the early sign-off of the placed design, routing, the route check, the final stage, equivalence, the scan shift and the pin order, then the ECO rounds with their route check, frozen parts, early sign-off, touched share and equivalence |
| `make signoff` | both revisions rebuilt to GDS, the whole sign-off run of each and the project's own checks, each miss held against `signoff/pending` |
| `make views` | the hand-off views of both revisions (`make views-rre`, `make views-rre_eco` for one) |
| `make bench` | the twelve testbench runs in Verilator, as sign-off runs them |
| `make unit-bench` | the unit benches of the store and the link lane's word buffer |
| `make directed-bench` | the directed pacing runs at the block's ports, each listed miss reported and not counted |
| `make throughput` | the workload on seeds 1 to 8 and the paced case with the occupancy probe (`DESIGN=name` for a recorded design; the recorded design patches apply to the release 1.1 RTL of 4ff1fcf) |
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
| `make image` | the layout picture, from `LAYOUT_DEF` |
| `make bumps` | the IR check's bump points of both revisions, regenerated from the final layout |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, formats, registers, resets, ordering rules
  and the pin order.
- `doc/integration.rst`: how a chip instantiates, clocks, resets and
  supplies the block, and the two revisions.
- `doc/release.rst`: the release, what is signed off and what is open.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `runs/`: synthesis, layout, ECO and sign-off runs with their figures.

## Closed

- One QP at line rate keeps its rate: 2.75, 5.75 and 11.68 cycles between
  commands with 256-, 512- and 1,024-byte segments against intervals of
  2.94, 5.94 and 11.88, where release 1.1 sent one segment every 20
  cycles (directed run `line_rate`, and the testbench's pacing run, which
  failed on release 1.1). A fast QP's request runs as a train in its
  segmenter (specification, *Trains*).
- A long far list no longer makes far QPs late at a slot width of 8: 0 of
  696 late, against 28 by up to 1,109 cycles (`far_list`).
- With the timer stopped an aged idle time no longer reads as a future
  one (`timer_stopped`), and `TIMER_PERIOD` of 1 or 2 no longer stops the
  banks (`timer_period`).
- A due QP in a busy bank waits at most 198 cycles between two segments
  in the starvation case, against 4,012 (`starvation`); the interface
  gives the bound.
- The trains were reviewed apart from their design; the six findings,
  two of them serious, are mended and have their directed runs
  (`doc/design_review.rst`, T1 to T6).
- The first sign-off run of the release RTL found that synthesis read one
  indexed write of the bank's fast table differently from the simulator,
  so trains did not open in the netlist; the table is now written by
  fixed enables and the twelve bench runs pass on the RTL as synthesis
  reads it (`runs/pacing_release_1_2.rst`).
- The testbench's restored measures: the pacing and latency runs pass
  with a lone QP bounded from its slot's start; the sustained workload is
  measured once the backlog has drained (open below).
- The interface, integration notes and specification now state the
  ready outputs' edge in reset, `STATUS` and `NOW` after reset, the pacing
  latency from a slot's start, the `BURST` and SEND delays, the cycles
  from a handshake to the bank, the indirect-access rules, when a
  parameter takes effect, which requests may change port, and the wait
  bound under contention.

## Open

- `rre_eco` is not signed off in this round. On the release base the two
  ECO rounds reach -19.3 ps at 833 ps (250 endpoints, listed in
  `signoff/pending`) on the banks' X1 time compares behind the context
  RAM and their rate-update loops, in a placement that is 73.9% full.
  The pull and later-of tests need only the top bits of the two times,
  which is where the next round starts. Release 1.1's `rre_eco` (tag
  `v1.1`) stays the signed-off 1.20 GHz revision.
- The sign-off command stopped its timing audit of the final layout at
  its 60-minute limit, while the audit's table was still growing, so the
  sdc, exceptions, constrained and clocks checks of `rre` could not run.
  They are listed in `signoff/pending` as a fault of the command; the
  same items pass with `--early` on the placed design (CI's `make
  early`), and `make layout-reports` measures the insertion delay and
  the port-register skew (13.9 ps) in the meantime.
- The sustained workload reads 0.9934 segments a cycle (seed 1) against
  1.0, now that the window opens after the backlog built with the links
  closed has drained; its cause was not traced in this round. Release
  1.1's 1.047 to 1.052 came from the earlier window, on that backlog.
- Far QPs at a slot width of 1: 5 of 150 leave up to 15 cycles after
  their times against the bound of 13 (directed run `far_list`, listed
  in `signoff/pending`); one case was traced to a recheck walker's POP
  waiting behind the LINK of a far QP re-inserted in the same bank.
- Utilization: 68.5% at the start against 62%, 73.9% placed and 77.2%
  final against the floorplan check's and the layout report's 72%, all
  listed. The trains' fields and queues added about 17,000 cells in the
  outline frozen with release 1.0.
- The synthesized cell count, 143,826, is above the estimate of about
  82,000 and the 110,000 that one sign-off level was noted to fit on this
  machine. The sign-off run fits when nothing else runs beside it; one
  run lost its process to the kernel's out-of-memory killer with a
  layout's checks running beside it.
- Four mutants survive the bench, as in release 1.1 (the mutant check
  passes): the store's DSC grant on one pair, the DSC merge's turn bit,
  one calendar's answered-walker match and bank 2's `ctx_m_keep_rate`
  enable. Each changes only timing that the interface leaves free or
  nothing at the ports (release 1.1's notes in `doc/release.rst`).
- The audit of every fixed-order arbiter for the starvation pattern
  covered the calendar's walkers (now taken in turn); the crossbar
  merges, the bank's lanes and the store were not audited in this round.
- Not run: the directed runs at four banks, the workload at
  `TIMER_PERIOD` 1 with the new urgent rule, `make throughput` and the
  throughput budget on release 1.2 (its recorded design patches apply to
  4ff1fcf), `make views` of release 1.2, and a CI dry run on a fresh
  clone.
- From release 1.1: two budget rows above their ceilings, the share of
  the die read by DRC's draws, and sign-off's mutant check running a
  draw of 30.
