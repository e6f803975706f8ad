Flow in continuous integration
==============================

``make ci-flow`` was run in a fresh copy of the tree with an empty build
folder, on 8 threads. It synthesizes, lays out the block through detailed
routing, and then runs the routed-layout check and its failing demo, the
floorplan check and its failing demo, and the early sign-off checks on the
placed DEF and on the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Synthesis to detailed routing
     - 73,306 cells; no router markers, unrouted nets, open supplies or
       illegal macros; core_clk +9.6 ps setup, +9.2 ps hold
   * - ``check-flow``
     - PASS
   * - ``check-flow-bad``
     - the check failed on the spoiled reports, as it must
   * - ``check-floorplan``
     - PASS
   * - ``check-floorplan-bad``
     - the check failed on the spoiled DEF, as it must
   * - ``early`` (placed DEF)
     - placement, exceptions, constrained and sdc passed
   * - ``early-synth`` (netlist)
     - exceptions, constrained and sdc passed
   * - Wall time
     - 13 min 30 s, exit 0

The early check on the placed DEF takes 7 of those minutes, most of it in
the exceptions item. In the copy the lock item was not applicable, since the
copy stood outside the project's checkout; in the checkout it passes.
