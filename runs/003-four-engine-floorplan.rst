Four-engine floorplan and congestion
====================================

At four engines and 62% utilization the core is 202.72 x 304.02 um, too
narrow for the four macro columns of the plan. The new floorplan has three
columns: A (pins east) and B (pins west) face channel W, which holds tiles 0
to 2, and column C (pins west) holds the four banks of tile 3, which lives
in channel E. The front-end strip lies west of column A and a narrow east
strip holds the result merger and the ring node.

The first placements put each unit where its registers were fenced, but
only registers carry their unit's name in the flat netlist; the gates
between them are unnamed. Five runs were needed to find a floorplan that
routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Strips (um): front, W, E, east
     - Fences
     - core_clk WNS (ps)
     - Nets across column A
     - Global route
   * - A
     - 27.7, 39.6, 19.8, 15.8
     - lanes, stages, estimator (exclusive)
     - +19.9
     - not counted
     - not run
   * - B
     - 36.0, 40.0, 16.0, 11.0
     - also front end, merger, ring (inclusive)
     - -6.6
     - not counted
     - not run
   * - C
     - 28.0, 46.0, 20.0, 9.0
     - as B
     - +4.1
     - 4,578
     - 31% of the die over capacity, 880% at worst
   * - D
     - 40.0, 44.0, 12.0, 7.0
     - front end over the whole strip
     - -39.5
     - 10,653
     - 34% over capacity, 691% at worst
   * - E
     - 40.0, 44.0, 12.0, 7.0
     - no front-end fence
     - +24.2
     - 623
     - no overflow, 18% of the tracks used

In run A the downconverter and sequencer drifted into channel W (centres at
x 64 um, east of column A), the merger sat at x 112 um instead of the east
strip, and tile 1's logic spilled into channel E; the floorplan check failed
on six units. Fencing the front end and the east units (run B) put them in
place but filled channel W.

Run C's global route showed the real fault:

::

   [WARNING GRT-9012] 31% of the die asks for more than detailed routing can
   fill, up to 880% near (30.8, 197.2) um.

The hot spot lies at the mouth of the gap between tiles 1 and 2 on the west
side of column A. Of the 4,578 nets that cross column A, 2,126 joined
downconverter registers in the front-end strip to their own gates placed in
channel W: the placer keeps other cells out of a fence, so the unnamed gates
of a fenced unit had no room beside their registers. Run D gave the front
end the whole strip and pushed the lanes' read multiplexers into channel W
instead (about 1,700 crossing nets a lane).

Run E keeps fences only for units whose gates are few (the lanes' capture
registers, the write-bus stages, the estimator, the merger and the ring
node), leaves the downconverter and sequencer free in a 40 um front-end
strip, and centres tile 3's banks in column C so that its logic can use the
rows at both ends of the column. Only the write-bus stages now cross column
A, and the route has no overflow. Run 004 routed this floorplan.
