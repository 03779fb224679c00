Magnetite-RRE release 1.0
=========================

Release 1.0 of Magnetite-RRE hands over both revisions of the block, ``rre``
at 1.15 GHz and ``rre_eco`` at 1.20 GHz, from one repository. The release
commit is tagged ``v1.0``. Its RTL, constraints, flow and ECO scripts are
those of commit 02254ef, on which the figures below were measured. The
commits after it change documents, run records, scripts that the flow
does not run, one line of the 1.20 GHz sign-off configuration (the
power workload's period, 8da467d), and the equivalence and own-check
scripts, which were merged into shared code (15c6a51, 71bbddf) and gave
the same results on the same build.

Status
------

Neither revision is signed off. ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` on a fresh clone of 02254ef gave:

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
     - SIGNOFF FAIL
     - 26
     - failed power and IR (the workload ran at 870 ps; fixed in 8da467d, after which power and IR alone pass); open: the goal ``bench_segments_per_cycle``

For ``rre_eco`` the configuration named the workload without the bench's
period argument, so power ran at 870 ps against the 833 ps SDC and failed,
and IR could not be judged. With the period given (8da467d), the power and
IR checks alone passed on the same layout: 227.5 mW at TT, a static drop
of 1.39% on VDD and 1.54% on VSS. The whole run of ``rre_eco`` was not
repeated.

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
     - 1.39%, 1.54% (power and IR alone)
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
   * - Whole sign-off of ``rre_eco`` with the fixed power workload
     - power and IR pass alone (227.5 mW, 1.39%, 1.54%)
     - The whole run was not repeated after 8da467d.
   * - Throughput goal, both revisions
     - 0.973 segments per cycle on seed 1 (0.965 to 0.973 on seeds 1 to 8),
       against 1.0
     - The calendars' POP round trips wait on the banks' link lanes, which
       are busy in about three quarters of their slots. The changes tried
       are in ``runs/throughput.rst``.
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
the project's own checks. On this machine it took 182 minutes at eight cores. ``make views``
then writes the views from the two routed databases.

Hand-off views
--------------

For each revision, in ``build/views/rre/`` and ``build/views/rre_eco/``:
the merged GDS, the LEF abstract, Liberty timing models at SS, TT and FF
(each written in a session of its own from the functional SDC without its
driving cell), the routed netlist without and with supply pins, SPEF for
each corner, the SDC of each mode, and the pin order. The views are built,
not committed. In the clone of 02254ef, ``make views`` wrote every view of both revisions in 5.6 minutes after the sign-off's ECO rounds, with both final GDS files marked old so that nothing was rebuilt under the running sign-off.

The pin order is committed as ``doc/pin_order.csv`` and
``doc/pin_order.rst``, written by ``scripts/pin_order.py`` from the base's
final DEF, and the interface document lists it by edge and order. Timing
reports of both revisions are in ``runs/timing_rre.rst`` and
``runs/timing_rre_eco.rst``. How a chip uses the block is in
``doc/integration.rst``.
