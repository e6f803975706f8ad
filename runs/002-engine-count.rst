Engine count
============

Synthesis and a throwaway placement were run at three engine counts to
choose the build size. The four- and five-engine placements used 33%
utilization, so their slack is no guide to the final floorplan, only to the
logic.

.. list-table::
   :header-rows: 1

   * - Engines
     - Synthesized cells
     - Placed cells
     - core_clk WNS (ps)
   * - 8
     - 114,435
     - 124,374
     - +14.8 (62% target, 001)
   * - 5
     - 83,872
     - 90,381
     - +13.9 (33%)
   * - 4
     - 73,193
     - 78,268
     - +16.5 (33%)

Four engines come nearest the planned 84,000 instances, so ``ENGINES`` is 4
by default and the line rate is 5 GBd. Synthesis of the same RTL at the
time of run 004 gave 73,306 cells, a little above the figure of this study.

The logs of the five- and four-engine trial runs were not kept; the figures
above are those recorded when the count was chosen.
