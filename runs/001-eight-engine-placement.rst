Eight engines, placed
=====================

The first full-size flow placed the planned eight engines: 114,435 cells
from synthesis and 124,374 placed cells (taps aside) in a core of
272.38 x 408.51 um at 64.9% utilization, with the four-column floorplan of
the plan. Timing was met at the slow corner with scan flip-flops, clock
gates, OCV and uncertainty, on ideal clocks and placement parasitics, and
the early sign-off check passed.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
   * - ``core_clk``
     - +14.8
     - 0
   * - ``fclk0`` to ``fclk3``
     - +57.0 to +59.4
     - 0
   * - ``ring_clk``
     - +3794.1
     - 0

The worst path runs inside an FFE multiplier of engine 7
(``u_ffe.product_high_q[4][13]``), a chain of full adders with no wire of
note, so the slack is set by the logic and not by the floorplan.

The cell count was the finding that mattered: 124,374 placed cells against
the 84,000 that the plan assumed, and more than sign-off fits on this
machine at full size once the tree and hold buffers are added. The run
that followed compared engine counts (002).

Not checked here: congestion, clock trees and routing. The placed DEF of
this run was overwritten by the four-engine build.
