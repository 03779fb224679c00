Magnetite-RRE integration
=========================

Magnetite-RRE (``rre``) is one flat hard block in ASAP7 that paces the
RoCEv2 READ responses of the NIC. It sits between the receive parser on
its west edge and the packet builder on its east edge, and software
reaches it through AXI4-Lite on its north edge. It comes in two
revisions with the same logic, pins, outline, macros, power grid and
clock tree. ``rre`` runs its core clock at 1.15 GHz, and ``rre_eco``, made
from it by timing ECO, at 1.20 GHz. A chip takes one of the two. The
ports and registers are specified in the interface document
(*Magnetite-RRE interface*), and this page covers what the chip must do
around the block.

Views
-----

``make views`` builds the hand-off views of both revisions from a clean
checkout, ``make views-rre`` or ``make views-rre_eco`` one of them, and
``make views VIEWS_REVISIONS=rre`` does the same. Each revision's views
are written from its own routed database into ``build/views/rre/`` or
``build/views/rre_eco/``. The cell is called ``rre`` in every view of both
revisions.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rre.gds``
     - the merged layout; the SRAMs are empty cells, see `SRAM views`_
   * - ``rre.lef``
     - abstract: pins, the M9 supply straps, and every occupied layer
       blocked over the die
   * - ``rre.v``, ``rre_pg.v``
     - routed netlist without supply pins (no fill, decap or tap cells),
       and with them (every instance, for LVS)
   * - ``rre_ss.lib``, ``rre_tt.lib``, ``rre_ff.lib``
     - timing models of the functional mode, library ``rre_ss`` and so
       on (``rre_eco_ss`` for the other revision)
   * - ``rre_ss.spef``, ``rre_tt.spef``, ``rre_ff.spef``
     - extracted parasitics of the routed block
   * - ``rre_func.sdc``, ``rre_shift.sdc``
     - the constraints of each mode, written out flat with the clock
       tree built
   * - ``rre_pin_order.csv``
     - the pin order, checked against the revision's DEF

The ``rre_eco`` files carry that prefix instead. The Liberty corners are
the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each
model is written in a session that has only its own corner loaded,
because a session with several corners can give the fast model the
slow clock-to-output, which hides hold misses in the chip. The models
are written from the functional SDC without its ``set_driving_cell`` line, because a
model writer can count the clock port's driver into every arc, and the
chip's own driver would then be counted twice. The setup and hold
checks of the models hold the block's own derates (5%, and 10% on the
SRAMs), so the chip must not derate the checks of the ``rre`` cell
again. The clock-to-output arcs and the clock latency are written
without derates and take the chip's cell derate like any other cell.

Without the driving cell the model's FF session times the inputs with
an ideal edge. For the layouts of commit 4ff1fcf its worst hold slack
is +3.0 ps for ``rre`` and +4.6 ps for ``rre_eco``, where sign-off, with
the SDC's BUFx2 driver, gives +6.2 ps and +7.2 ps for the worst hold
path of the block. The model's hold arcs on the inputs carry these thin
margins, so the chip's hold check of the ``rre`` cell must see its real
drivers and wires.

The kit has one set of extraction rules, and sign-off extracts every
corner with it, so the three SPEF files of a revision come from one
extraction and are the same.

Instantiation
-------------

The block is instantiated as ``rre`` with every port connected. None is
left open: ``scan_en`` and ``test_mode`` are tied low or driven by the
test controller, and the scan ports go to the chip's scan router. The
ports leave the block on the edges of the plan, in the order that the
interface document gives (section *Pin order*). The request and CNP
ports face the receive parser, the two segment links face the packet
builder, and the AXI4-Lite port, ``clk``, both resets and ``axil_phase``
come in from the north. Sign-off assumes that every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output sees 5 fF, so the chip must drive
the inputs at least that strongly and load the outputs no more.
``seg0_valid`` and ``seg1_valid`` come from a flip-flop. The ready
outputs and the AXI4-Lite valid outputs are flip-flops gated by their
domain's synchronized reset, which closes them one edge before the
domain's flip-flops take their reset values.

Clocks
------

``clk`` is the only clock pin. The block makes its AXI4-Lite clock
``axil_clk`` from ``clk`` with a clock gate whose enable is a flip-flop
that samples ``axil_phase``. The NIC's clock controller must drive
``axil_phase`` from a flip-flop on ``clk`` that is high in exactly the
core cycles in which its divided AXI4-Lite clock is high. The block
then sees ``axil_phase`` high at the edge after the divided clock rises,
and ``axil_clk`` rises with the divided clock at the next core edge, so
the AXI4-Lite master and the block's bridge share their edges. With the
phase inverted, ``axil_clk`` rises on the divided clock's falling edges,
and a transfer between the master and the block has one core period
instead of two, which the budgets below do not allow for. The block
cannot tell the two phases apart.

``axil_phase`` must keep toggling while ``axil_rst_n`` is low, because the
AXI4-Lite reset is taken in on ``axil_clk``. The flip-flop that samples
it has no reset, so ``axil_clk`` runs through a core reset.

Both clocks share one tree inside the block. The insertion delay from the
``clk`` pin to the registers is 297 to 346 ps at SS and 179 to 212 ps at
FF (``make layout-reports`` on the release 1.4 layout of commit c07d67e).
The models include it, and the chip's tree must balance the block's
``clk`` pin against its own registers with that delay in mind.

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` the AXI4-Lite bridge. Both
are active low and asynchronous, and each is taken into its own domain
by a two-flop synchronizer. The timing of each is given in the interface
document (section *Resets*). The chip must keep to this order:

#. At power-up both pins are low together, with ``clk`` running and
   ``axil_phase`` toggling, for at least three cycles of each clock. The
   bridge's request to the core side is defined only once the AXI4-Lite
   reset has taken hold.
#. The pins may rise in either order. The core then runs its init sweep
   (at most 520 cycles), and until it ends the request and CNP ports stay
   closed and only ``ID`` and ``STATUS`` answer.
#. Software waits for ``STATUS`` bit 0 before it writes the parameters.

The packet builder must be reset with ``rst_n`` every time, because the
credit count of each link starts again at 0 after a core reset and
credits that the builder returns for older commands would be taken as
new. An AXI4-Lite reset alone may come at any time and clears only the
bridge.

Port budgets
------------

A budget is the time that the outside may take, counted from the mean
clock arrival at the block's registers, so the block's own tree is
already allowed for. Minimum delays are 0 everywhere: the block meets
hold with inputs that change right after the clock edge and outputs
that are sampled right at it. The figures are the sign-off limits of
each revision. The base's measured slack is in the README. Paths
through the SRAMs in these figures are estimates (see `SRAM views`_).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``rre``, 1.15 GHz
     - ``rre_eco``, 1.20 GHz
   * - ``clk`` period
     -
     - 870 ps
     - 833 ps
   * - ``axil_clk`` period
     -
     - 1,740 ps
     - 1,666 ps
   * - Uncertainty, setup and hold
     -
     - 26 ps and 8 ps
     - 25 ps and 8 ps
   * - ``req_*``, ``cnp_*`` (west), in and out
     - ``clk``
     - 348 ps
     - 333 ps
   * - ``seg0_*``, ``seg1_*`` (east), in and out
     - ``clk``
     - 391 ps
     - 375 ps
   * - ``s_axil_*`` (north), in and out
     - ``axil_clk``
     - 870 ps
     - 833 ps
   * - ``axil_phase``, and ``scan_in``, ``scan_out`` in functional mode
     - ``clk``
     - 435 ps
     - 417 ps
   * - ``rst_n``, ``axil_rst_n``, pin to synchronizer
     -
     - 870 ps at most, no hold check
     - 833 ps at most, no hold check
   * - Every port in shift mode
     - ``clk`` at 10 ns
     - 4 ns
     - 4 ns

Scan and test mode
------------------

In functional use ``scan_en`` and ``test_mode`` are both 0. For a scan
shift both are 1, ``clk`` runs at 10 ns (100 MHz), and both reset pins are
held high. ``test_mode`` holds the AXI4-Lite clock gate open and bypasses
the reset synchronizers, so every flip-flop shifts on ``clk`` and the
reset pins reach the flip-flops directly.

The block has 16 chains, ``scan_in[i]`` to ``scan_out[i]``, which hold all
38,528 scan flip-flops of the release 1.4 layout. The layout
flow splits each clock domain into chains of equal count, so fifteen
chains of 2,562 or 2,563 flip-flops are on ``clk`` and one of 92 is
behind the AXI4-Lite clock gate. The chains are stitched by location in
the layout flow, which writes their order to
``scan_chains.txt`` in the layout folder (chain, position, instance).
ASAP7's scan flip-flop has only an inverted output, so every flip-flop
of a chain inverts the bit that it passes on, and the pattern generator
must model that along with the order in that file. ``make scan-check``
simulates the shift of every chain on the routed netlist.

Supply and bumps
----------------

The block has one supply, ``VDD`` with ``VSS``. Its pins are the M9
straps, 1.6 um wide and running north to south over the whole core, one
rail every 6.4 um with ``VSS`` centred at x = 2.96 um and ``VDD`` 3.2 um
east of it. M8 and M9 carry only power, and the block's signals stay on
M1 to M7. The abstract blocks every layer from M1 to M9 over the whole
die, so the chip reaches the supply from the bumps above and routes
nothing across the block.

The IR check of sign-off feeds each rail at package bumps on a 50 um grid,
with ``VSS`` offset from ``VDD`` by half a pitch, each bump being the points
where its 16 um pad covers the rail's straps. The bump points are listed
in the sign-off configuration. The README gives each revision's static
drop at the sustained workload's activity, against 3% per rail, and
the power and the drop are estimates (see `SRAM views`_).
These figures hold only for a bump map at least as dense as that grid,
and they cover the block alone. The drops of the package and of the
chip's grid add to them, so the chip must share out its drop limit
between its own levels and the block, and give the block at least the
larger drop of the two revisions.

SRAM views
----------

The block holds 28 SRAMs, all of the kit's fakeram kind: twelve
``fakeram_256x128``, twelve ``fakeram7_256x34`` and four
``fakeram7_256x32``. Their LEF and Liberty come with the ASAP7 platform.
The Liberty views are typical only, so every corner reads the same
one, and sign-off derates the SRAMs by 10% instead of 5%. Their power is
the statement's figure of 4 mW for each 256x128 macro and 2 mW for each
smaller one. The kit has no layout for them, so they are empty cells in
the GDS and must be replaced by real SRAM layout with the same pins.

Every path through an SRAM, the power and the IR drop rest on these
views, so those figures are estimates.

Spare cells
-----------

The layout carries 48 groups of spare gates for later metal-only
changes, spread over the cell rows between the macros. Each
group holds one ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``
and ``OAI21x1`` (all ``_ASAP7_75t_L``) with every input on a
``TIELOx1`` of its own, and their outputs open. The instances are named
``spare_G_N`` and ``spare_tie_G`` for group G, and the tie nets
``spare_low_G``. A change connects a gate by cutting its input off the
tie net on the metal layers and routing it, and leaves the tie cell in
place for the rest of the group. The table gives each group's
south-west corner in the final layout of commit 4ff1fcf; it is written
by ``scripts/spare_cells.py build/rre/layout/6_final.def``, and the
placer may move a group by a few sites from one layout to the next.

.. list-table::
   :header-rows: 1

   * - Group
     - West edge (um)
     - South edge (um)
     - Cells
   * - 0
     - 14.80
     - 9.72
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 1
     - 127.49
     - 9.18
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 2
     - 353.16
     - 9.72
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 3
     - 127.55
     - 24.57
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 4
     - 353.16
     - 24.84
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 5
     - 127.06
     - 39.96
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 6
     - 285.12
     - 39.69
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 7
     - 15.98
     - 54.54
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 8
     - 285.50
     - 54.81
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 9
     - 15.28
     - 70.20
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 10
     - 285.44
     - 69.93
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 11
     - 352.73
     - 70.20
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 12
     - 127.39
     - 84.78
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 13
     - 353.11
     - 85.32
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 14
     - 37.15
     - 100.17
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 15
     - 82.62
     - 99.90
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 16
     - 127.76
     - 100.17
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 17
     - 149.69
     - 99.63
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 18
     - 195.26
     - 100.44
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 19
     - 240.62
     - 100.17
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 20
     - 285.12
     - 100.44
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 21
     - 331.29
     - 100.44
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 22
     - 353.11
     - 100.44
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 23
     - 37.26
     - 115.29
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 24
     - 82.13
     - 115.02
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 25
     - 127.44
     - 115.29
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 26
     - 172.53
     - 115.29
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 27
     - 195.21
     - 115.02
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 28
     - 240.41
     - 115.29
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 29
     - 285.07
     - 115.56
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 30
     - 330.53
     - 115.29
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 31
     - 14.15
     - 130.41
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 32
     - 59.72
     - 130.14
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 33
     - 82.84
     - 130.41
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 34
     - 126.79
     - 130.41
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 35
     - 172.26
     - 130.68
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 36
     - 216.32
     - 130.41
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 37
     - 262.87
     - 130.68
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 38
     - 284.09
     - 129.06
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 39
     - 330.59
     - 130.41
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 40
     - 14.80
     - 145.80
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 41
     - 104.76
     - 145.26
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 42
     - 352.73
     - 145.53
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 43
     - 14.74
     - 160.92
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 44
     - 105.30
     - 160.92
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 45
     - 353.00
     - 160.92
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 46
     - 60.10
     - 175.77
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1
   * - 47
     - 307.53
     - 175.77
     - AOI21x1, BUFx2, INVx2, NAND2x1, NOR2x1, OAI21x1, TIELOx1

The two revisions
-----------------

``rre_eco`` is the routed ``rre`` database after timing ECO rounds that
only resize cells, swap threshold voltages and buffer data paths, on at
most 4% of the instances. The RTL, the outline, the pins and their
order, the macros, the power grid and the clock tree are those of the
base, so the LEF abstract, the pin order and the supply and bump
assumptions above apply to both. The two differ in:

- the core clock (870 ps or 833 ps) and the AXI4-Lite clock (1,740 ps or
  1,666 ps), with ``axil_phase`` toggling at the matching rate;
- the port budgets and the setup uncertainty of the table above;
- the netlist, the parasitics and the timing models, since the rounds
  resize, swap or add cells;
- what the registers mean in time. ``RATE_MAX`` resets to 356,174,
  which is 800 Gb/s at 1.15 GHz, so at 1.20 GHz software writes 341,333
  after reset. Slot widths, the burst allowance and the timer period are
  counted in core cycles and are about 4% shorter.

Both revisions are judged with the same limits apart from the clock and
the budgets. The README gives each revision's sign-off status and its
measured slack, power, static drop, SLVT share and the share of
instances that the ECO rounds touched.
