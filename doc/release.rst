Magnetite-RRE release 1.0
=========================

Release 1.0 of Magnetite-RRE hands over both revisions of the block, ``rre``
at 1.15 GHz and ``rre_eco`` at 1.20 GHz, from one repository. The release
commit is 28fa5c6, tagged ``v1.0``, and the figures below were
measured on a fresh clone of it. The commits after it change only run
records and documents.

Status
------

Neither revision is signed off. ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` on a fresh clone of 28fa5c6 gave:

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Checks passed
     - Open
   * - ``rre``
     - SIGNOFF OPEN
     - 28
     - the goal ``bench_segments_per_cycle``
   * - ``rre_eco``
     - SIGNOFF OPEN
     - 28
     - the goal ``bench_segments_per_cycle``

Every check other than that goal passes for both revisions, in both modes
and at every corner. An earlier whole run, of 02254ef, failed power and
IR for ``rre_eco`` because its configuration ran the workload at 870 ps;
8da467d gives the period, and the run above is the first whole run with
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rre``
     - ``rre_eco``
   * - Setup at SS, both modes
     - +38.3 ps
     - +7.1 ps
   * - Hold at FF, both modes
     - +6.6 ps
     - +8.0 ps
   * - ECO rounds and touched share
     -
     - two rounds, 202 added and 33 resized (0.17% of placed cells)
   * - SLVT share
     - 25.9%
     - 25.9%
   * - IR drop, VDD and VSS
     - 1.35%, 1.50%
     - 1.39%, 1.54%
   * - Equivalence
     - RTL and routed netlist, 2,684 points
     - each round and the base netlist, 112,160 points

The project's own checks passed for both revisions: equivalence of the
routed netlist with the RTL, the scan shift of every chain, the four-state
reset check, the layout figures (SLVT share, utilization, insertion delay,
port-register skew, the 1.20 GHz view), and for ``rre_eco`` the equivalence
of each ECO round with the base netlist, the touched share, the frozen
macros, grid and SLVT share, and the last round's route check. The run
record is ``runs/signoff_release.rst``.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Throughput goal, both revisions
     - 0.973 segments per cycle on seed 1 (0.965 to 0.973 on seeds 1 to 8),
       against 1.0
     - The banks' link lanes bind first, then the segmenters' descriptor
       reads and SOPs. Three designs measured after freeze reached 0.975,
       0.988 and 0.990 on average and none reached 1.0 on any seed
       (``runs/throughput.rst``).
   * - Four surviving mutants
     - 27 of 30 and 19 of 20 caught (the check passes)
     - Two are equivalent, and two change only timing that the interface
       leaves free; the README gives each.
   * - Review row V21
     - a read's wait at the descriptor store, 1 cycle seen against a bound
       of 4
     - A run of intake writes to one macro pair is not bounded in the RTL.
   * - Cell count
     - 116,073 synthesized against an estimate of about 82,000
     - Eight banks are kept, since four cannot reach the throughput target.

Rebuilding
----------

From a clean checkout, with the tools that ``tools/README.rst`` lists and
the ``signoff`` command:

.. code-block:: sh

   make signoff SIGNOFF_CORES=8   # both revisions to GDS, both sign-off runs, own checks
   make views                     # hand-off views of both revisions in build/views/

``make signoff`` synthesizes, lays out the base (``make final``), runs the
ECO rounds (``make eco``), then the sign-off command on each revision and
the project's own checks. On this machine it took 153 minutes at eight cores. ``make views``
then writes the views from the two routed databases.

Hand-off views
--------------

For each revision, in ``build/views/rre/`` and ``build/views/rre_eco/``:
the merged GDS, the LEF abstract, Liberty timing models at SS, TT and FF
(each written in a session of its own from the functional SDC without its
driving cell), the routed netlist without and with supply pins, SPEF for
each corner, the SDC of each mode, and the pin order. The views are built,
not committed. In the clone of 28fa5c6, ``make views`` wrote every view of
both revisions in about three minutes after the sign-off run. The FF model
session of ``rre`` reports -1.3 ps of hold on ``s_axil_wdata[0]``, since
the model's SDC has no driving cell; ``doc/integration.rst`` says what the
chip must check there.

The pin order is committed as ``doc/pin_order.csv`` and
``doc/pin_order.rst``, written by ``scripts/pin_order.py`` from the base's
final DEF, and the interface document lists it by edge and order. Timing
reports of both revisions are in ``runs/timing_rre.rst`` and
``runs/timing_rre_eco.rst``. How a chip uses the block is in
``doc/integration.rst``.
