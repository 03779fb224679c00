First synthesis
===============

We synthesized the whole RTL flat at the slow corner (SS, 0.63 V, 100 C)
against the functional constraints at 870 ps, with ``BANKS`` = 8, once every
unit had its RTL. The netlist is the one the layout flow reads at
``build/rre/synth/rre.v``. The figures below are from this checkout's RTL as
of 2026-12-20 05:29 UTC:

.. code-block:: sh

   make synth            # flat netlist and build/rre/synth/cells.txt
   make synth-units      # same settings, units kept as modules, for the table by unit
   make synth BANKS=4    # four-bank trial, in build/rre/synth_banks4

The tools and their settings are in ``tools/`` (see its README).

Results
-------

Logic cells leave out buffers and tie cells, as the sign-off size check
counts them. Areas are Liberty areas.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 banks
     - 4 banks (trial)
   * - Cells, macros aside
     - 104,806
     - 67,857
   * - Logic cells
     - 104,344
     - 67,491
   * - Flip-flops
     - 24,405
     - 15,746
   * - Clock gates (ICGx2)
     - 1,353
     - 837
   * - SRAM macros
     - 28
     - 28
   * - Cell area
     - 15,607 um\ :sup:`2`
     - 10,061 um\ :sup:`2`
   * - Macro area
     - 22,273 um\ :sup:`2`
     - 22,273 um\ :sup:`2`
   * - LVT, RVT, SLVT cells
     - 50,531, 50,144, 4,131 (3.9% SLVT)
     - 33,086, 31,809, 2,962 (4.4% SLVT)

Every flip-flop is an LVT DFFHQNx1, x2 or x3, so each has an SDFH twin for
the scan swap. The synthesis estimate of the layout, with wires, clock tree
and port buffers, meets 870 ps with no time to spare. Its latest path runs
from ``g_bank[3].u_bank.ctx_m_pace_partial[46]`` to
``g_bank[3].u_bank.u_ins_queue.store[23]``.

By unit, from the run with the units kept (108,631 cells with the macros,
about 3,800 more than flat because no logic crosses a unit boundary):

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells, each
     - Share
   * - ``rre_bank``
     - 8
     - 7,520 to 7,674
     - 56.1%
   * - ``rre_calendar``
     - 2
     - 9,270 and 9,217
     - 17.0%
   * - ``rre_xbar``
     - 1
     - 17,118
     - 15.8%
   * - ``rre_segmenter``
     - 2
     - 2,414 and 2,436
     - 4.5%
   * - ``rre_desc_store``
     - 1
     - 3,027
     - 2.8%
   * - ``rre_csr``
     - 1
     - 2,749
     - 2.5%
   * - ``rre_intake``
     - 1
     - 1,316
     - 1.2%
   * - ``rre_clocks`` and top
     - 1
     - 98
     - 0.1%

Size
----

At eight banks the netlist is 28% over the planned 82,000 cells and about
5% under the 110,000 synthesized cells that one sign-off level fits on this
machine. Keeping every register of the RTL costs part of that. On the RTL of
05:00, a build that let synthesis join equal and constant registers gave
99,942 cells and 21,321 flip-flops, against 105,653 and 24,397 with all
registers kept. About 3,100 registers are therefore constant or equal to
another, mostly the per-bank copies of the rate parameters.

Four banks give 67,857 cells, but they cannot reach the throughput target:
a segment costs a bank's link lane three operations or more, and four lanes
starting one operation every two cycles carry at most 0.67 segments a
cycle, against the locked 1.0. We keep eight banks. The crossbar and the
calendars are the places to save cells if the RTL grows past the machine's
limit, and four banks remain the fallback.

Later netlists
--------------

The architecture changes of the following commits (CLOSE, eight walkers,
the far list, the REL channel, spare-slot POPs) and the move to LVT and SLVT
only raised the count. ``make synth`` on commit cec4316 gives 115,444 cells
(114,750 logic, 26,156 flip-flops, 2.8% SLVT), 5% above the 110,000 that one
sign-off level fits on this machine, and 41% above the 82,000 estimate.
Eight banks stay, for the reason above; the full sign-off run will need
``-j 4``, with which the machine's notes saw 113,000 cells fit.

Timing
------

OpenSTA on the 05:05 netlist, with ideal clocks, no wires and the SDC's
derates and uncertainty, gave a worst slack of -46 ps (total -405 ps) on the
calendar's slot search (``u_calendar1.access_slot`` to
``u_calendar1.u_search.group_high``), where a net with many readers is left
unbuffered for layout. With the first placed DEF read back as a floorplan
(``make synth SYNTH_FLOORPLAN=build/rre/layout/3_place.def``), the synthesis
estimate missed the clock by 120 ps on the bank's rate select
(``ctx_m_step`` to ``res_rc``), the path that also leads the first
placement.

.. list-table::
   :header-rows: 1

   * - Wires estimated
     - Result at 870 ps
   * - By a rough placement of the synthesis tool
     - met, 0 ps to spare
   * - In the first placed floorplan
     - missed by 120 ps, bank rate select

Not checked
-----------

The equivalence check of the 05:14 netlist against the RTL passed with
registers matched by behaviour. With registers paired one to one by name it
gave no answer, which is not yet understood. Clock gates that synthesis
added have their test enable tied low until the layout flow connects it to
``scan_en``. All SRAM timing comes from typical-only views and is an
estimate.
