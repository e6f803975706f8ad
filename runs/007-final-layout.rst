Final layout
============

The final stage fills the rows of the routed layout (585,615 filler cells
of both flavours) and writes the final DEF, the netlist and, through
KLayout, the GDS to the paths that sign-off reads:

.. list-table::
   :header-rows: 1

   * - File
     - Size
   * - ``build/foulard_hdm/final/foulard_hdm.def``
     - 164 MB
   * - ``build/foulard_hdm/final/foulard_hdm.gds``
     - 167 MB
   * - ``build/foulard_hdm/final/foulard_hdm.v``
     - 35 MB

The GDS holds 194 cell kinds. The two macro kinds (``fakeram7_64x256`` and
``fakeregfile_128x64``) are empty cells, since the kit has no drawn layout
for them; sign-off treats them as black boxes. The merge gave no warning
about vias.

The whole flow from the floorplan to the GDS took 4 min 23 s on 8 threads.
The slack, clock and layout figures are those of 005 F and 006 D; the
fillers changed none of them, and ``check_placement`` passed after them.

Not run: sign-off on the final layout (parasitics, slack at both corners and
in both modes, clocks, power, IR drop, DRC and LVS), the per-lane capture
spread and the hand-off views.
