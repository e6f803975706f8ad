Release 1.2.1: the east-strip spare clusters south of their units
=================================================================

The merger's and the ring node's clusters now end one row below their
unit's lowest cell (commit ``aaa006b``), so that legalization moves them
one way. The flow ran again from placement (``make final THREADS=8``) and
gave the database ``68ca814eec78bd94...``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 038 and 039
     - Run 040
   * - ``c28``, farthest cell from the centre
     - 43.7 um
     - 2.6 um
   * - ``c29``, farthest cell from the centre
     - not read
     - 4.2 um
   * - setup, core_clk, flow at SS
     - +30.2 ps
     - +8.5 ps
   * - core_clk, clock report, SS
     - 335.4 to 365.2 ps, skew 29.7 ps
     - 334.1 to 371.0 ps, skew 36.9 ps
   * - core_clk skew, clock report, FF
     - 42.2 ps
     - 26.4 ps
   * - shift hold ECO pads
     - 232
     - 226
   * - sign-off setup, func at SS
     - +38.6 ps
     - +14.9 ps
   * - sign-off hold, worst
     - +4.2 ps
     - +4.9 ps

The new placement moves every cell, so the setup margin changed with it;
the worst path and its slack are given by run 041. ``check-spares``,
``clock-report``, ``capture-spread``, the three floorplan checks,
``check-eco-pads`` and ``check-flow`` passed on the new layout, and
sign-off ``--only slack,electrical`` passed.
