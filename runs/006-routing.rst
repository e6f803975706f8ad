Routing
=======

Global routing closes without overflow on every run of the four-engine
floorplan. Detailed routing on M1 to M7, with the M7 bands held free by
obstructions, first left router markers, all at tile 3's reorder buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile 3's reorder buffer
     - Router markers
     - Where
   * - A
     - in channel E, against the back of column B
     - 1,634
     - x 150 to 170, y 130 to 180 um
   * - B
     - below column C, under its M7 band
     - 333
     - x 180 to 190, y 20 to 56 um
   * - C
     - below column C, against column B
     - 350
     - x 160 to 170, y 20 to 56 um
   * - D
     - as C, pin edge midway between M5 strap pairs
     - 0
     -

In run A channel E is 12 um wide, so the buffer's pins faced the pins of
column C across about 3.6 um, and the router reported:

::

   [WARNING DRT-9910] 1634 violations are left after 4 rounds
   Cure: fewer wires over blocks (most over g_tile\[3\].u_tile.u_rob.u_macro)

Moving the buffer below column C (runs B and C) cleared the channel, but
about 330 end-of-line and spacing markers stayed on the buffer's M4 pins
wherever it stood. Its pin edge lay 0.43 um from a pair of M5 straps, where
the buffers of channel W had 1.42 um. The floorplan now places every
reorder buffer with its pin edge midway between two strap pairs, and run D
routed clean.

Figures of the routed layout as it now stands (run D, with the clock trees
of 005 F and a repair on extracted wires after detailed routing):

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Other clocks' WNS (ps)
   * - Clock tree, placement parasitics
     - +13.0
     - 0
     - +9.5
     - fclk +137 or more
   * - Global route (no overflow, 19% of the tracks used)
     - +8.2
     - 0
     - +10.0
     - fclk +110 or more
   * - Detailed route, extracted
     - +9.6
     - 0
     - +9.2
     - fclk +110.1 or more

Hold is the worse of the slow and fast corners; the flow repairs it with a
margin of 10 ps after the tree and after global routing, and of 3 ps on the
extracted wires after detailed routing, where one endpoint had come out at
-0.4 ps. 13,170 hold buffers went in, most on the short scan paths into SI. After detailed
routing there are no router markers, unrouted nets, open supply pins,
antenna violations (ASAP7 has no antenna rules) or illegal macros. Sign-off
timing on its own extraction, the shift mode and the DRC deck were not run
here.
