Four engines, placed
====================

This is the floorplan of run E in 003 with tile 3's reorder buffer moved
out of channel E (see 006). The core is 202.72 x 304.02 um (die
207.04 x 308.34 um), sized from 12,203 um2 of cells, counted at their scan
twins' area, and 26,021 um2 of macros at 62%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 73,306
   * - Placed cells, taps aside (sign-off's early count)
     - 78,350
   * - Utilization, cells, taps and macros over the core
     - 63.3%
   * - ``core_clk`` WNS, TNS
     - +21.7 ps, 0
   * - ``fclk0`` to ``fclk3`` WNS
     - +63.8 to +65.0 ps
   * - ``ring_clk`` WNS
     - +4025 ps
   * - SLVT share
     - 8.3% of instances
   * - Global route on the placement
     - no overflow, 18% of the tracks used

Slack is on ideal clocks and placement parasitics at the slow corner, with
scan flip-flops, clock gates, 5% OCV and the setup uncertainty. The worst
paths are FFE multiplier sums inside the engines, as at eight engines.

The picture (``build/foulard_hdm/3_place.png``) shows the lanes against the
west edge, the front end in the middle of the front-end strip, tiles 0 to 2
in channel W and tile 3 round column C. The units lie where the floorplan
check expects them, and the check passes. The early sign-off check passed
on the placed DEF (lock, placement taps, exceptions, constrained, sdc) and
on the synthesized netlist (the same but taps):

::

   PASS  placement    2 of 2 items passed, 22 s
           note: only taps were judged, by the rows and by the 78350 of 78350 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 453 s
   PASS  constrained  19 of 19 items passed, 454 s
   PASS  sdc          25 of 25 items passed, 454 s
