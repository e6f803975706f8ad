Non-default rule of the core_clk trunk
======================================

The ``core_clk`` trunk (the ``clock_trunk_*`` and ``clock_pad_*`` buffers
and the 18 nets between them) runs on M5 and M6. Before this run it was
given a rule of double width and spacing after the tree was balanced, and the
router wrote every segment of those nets as a taper, at the default width
and spacing. This run finds out why, and under which rule the router draws
what is asked.

Cause
-----

The router draws a non-default rule only where the kit allows its widths.
The ASAP7 technology LEF gives M5 and M6 a width table
(``LEF58_WIDTHTABLE``): M5 takes 0.024, 0.12, 0.216 um and up, M6 takes
0.032, 0.16, 0.288 um and up. Double width (0.048 and 0.064 um) is not in
either table, so the router drops the width and the spacing of such a rule
together and writes the segments as tapers. Its log on the main build says
so, and build A below repeats it: 697 um of the rule's wire was written as
taper, because the cuts must be as wide as the metal or the layer's table
lacks the width. The router's lines are kept in
``tools/router_excerpts.txt``.

For what is drawn, the order of the commands makes no difference, and
neither does the form of the width (microns or a multiple). A rule of
spacing alone, or of a width from the table, is drawn whether it is
assigned before or after global routing.

Small case
----------

The small case was built in a scratch folder and is not kept in the
repository. It holds two ``BUFx16f_ASAP7_75t_L`` 105 um apart in both
directions on a 130 um die, with four ``DFFHQNx1`` behind the second. The
net between the buffers is held to M5 and M6 as the trunk is, gets
the rule from ``create_ndr`` and ``assign_ndr``, and goes through
global and detailed routing (0 violations in every variant). The
drawn widths were measured from the written DEF in KLayout, and the delays
are those of the net at the slow corner.

.. list-table::
   :header-rows: 1

   * - Rule
     - Assigned
     - Drawn M5 / M6 (um)
     - Taper (um)
     - Estimate (ps)
     - Extracted (ps)
   * - none
     - 
     - 0.024 / 0.032
     - 
     - 41.6
     - 31.9
   * - ``-width {M5:M6 *2} -spacing {M5:M6 *2}``
     - before global route
     - 0.024 / 0.032
     - 208
     - 23.1
     - 31.9
   * - ``-width {M5:M6 *2} -spacing {M5:M6 *2}``
     - after global route
     - 0.024 / 0.032
     - 208
     - 41.6
     - 31.9
   * - ``-width {M5 0.048 M6 0.064} -spacing {M5 0.048 M6 0.064}``
     - before global route
     - 0.024 / 0.032
     - 208
     - 23.1
     - 31.9
   * - ``-width {M5:M6 *2}``
     - before global route
     - 0.024 / 0.032
     - 208
     - 23.1
     - 31.9
   * - ``-width {M5:M6 *2} -spacing {M5:M6 *2}``, signal net
     - before global route
     - 0.024 / 0.032
     - 208
     - 27.2
     - 31.9
   * - ``-spacing {M5:M6 *2}``
     - before or after global route
     - 0.024 / 0.032
     - 0
     - 41.6
     - 31.9
   * - ``-width {M5 0.12 M6 0.16}`` or ``{M5:M6 *5}``, with or without
       double spacing
     - before global route
     - 0.120 / 0.160
     - 0
     - 11.6
     - 11.9
   * - ``-width {M5 0.12 M6 0.16} -spacing {M5 0.048 M6 0.064}``
     - after global route
     - 0.120 / 0.160
     - 0
     - 41.6
     - 11.9

The estimate is the placement estimate ahead of global routing, so a rule
assigned after it is not priced there.

In the DEF a drawn rule shows as ``+ NONDEFAULTRULE trunk_rule`` with
segments that carry no ``TAPER``:

::

   - trunk ( u_root Y ) ( u_far A ) + USE CLOCK + NONDEFAULTRULE trunk_rule
     ...
     NEW M6 ( 11148 115024 ) ( 114972 * )
     NEW M5 ( 11148 10140 ) ( * 115024 )

The estimate prices a rule's width once the rule is assigned, also a width
that the router will not draw. This is the mismatch that run 015 met.

Change
------

``flow/cts.tcl`` now creates the trunk rule with double spacing alone,
``create_ndr -name clock_trunk -spacing {M5:M6 *2}``, and assigns it to
each trunk net as the net is kept, ahead of the balance. The estimate then
prices the default width that is drawn, so the balance is the same as
before: the nine taps came out of the balance with the same latencies to
0.1 ps as in build A.

Rule widths from the table were tried as well (build C). The router draws
them, and the trunk wire is about 40% faster, but the estimate prices the
wide wire at far less than it extracts. The balance then added 22 more leaf
pads, and the tree came out 17 ps later and 8 ps more skewed than in build
A. That rule is not taken.

Results
-------

Each build ran from the ``3_place.odb`` of the main build at 4 threads,
through ``flow/cts.tcl``, ``flow/global_route.tcl`` and
``flow/detail_route.tcl``. Build A is the flow before the change, and gave
the same figures as the main build at 8 threads. The clock figures come
from ``flow/clock_report.tcl`` on each ``6_droute.odb`` (extracted, both
corners), the wire delays from the driver to the farthest trunk buffer of
each net on the same extraction, and the gaps from the routed DEF in
KLayout, for the 18 nets with the rule.

.. list-table::
   :header-rows: 1

   * - 
     - A: width and spacing ``*2``, after the balance
     - B: spacing ``*2``, before the balance
     - C: width 0.12 / 0.16 um, spacing ``*2``, before the balance
   * - Trunk wire written as taper
     - 697 um
     - 0 um
     - 3 um
   * - Drawn width M5 / M6
     - 0.024 / 0.032 um
     - 0.024 / 0.032 um
     - 0.120 / 0.160 um
   * - Places closer to other metal than double spacing, M5 / M6
     - 93 / 85
     - 0 / 0
     - 2 / 2
   * - Wire delay SS: root, hub W, hub F
     - 18.2, 37.0, 13.4 ps
     - 17.0, 37.5, 13.6 ps
     - 12.1, 22.8, 7.2 ps
   * - Wire capacitance of ``clock_trunk_hub_w_out``
     - 57.6 fF
     - 55.0 fF
     - not read
   * - Mean latency, estimate of the tree stage / extracted
     - 317.8 / 332.3 ps
     - 335.8 / 329.1 ps
     - 307.6 / 345.2 ps
   * - core_clk insertion SS / FF
     - 344.6 / 234.7 ps
     - 341.4 / 235.0 ps
     - 361.4 / 227.1 ps
   * - core_clk skew SS / FF
     - 30.1 / 30.2 ps
     - 31.4 / 31.7 ps
     - 38.5 / 33.2 ps
   * - Leaf pads
     - 43
     - 43
     - 65
   * - core_clk setup WNS / hold at detailed route
     - +8.7 / +6.1 ps
     - +10.3 / +8.2 ps
     - +9.8 / +7.0 ps
   * - Router markers, antennas, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Area
     - 40,101 um2
     - 40,087 um2
     - 40,272 um2

With the change, the router reports 0 violations on build B and 0 um of
the rule's wire written as taper, and the clock report reads:

::

   slow     core_clk    14451      20        309.9        341.4        329.1     31.4  skew <= 60, insertion <= 380
   fast     core_clk    14451      20        203.3        235.0        218.8     31.7  skew <= 60, insertion <= 380
   PASS clock trees: core_clk insertion <= 380 ps, skew <= 60 ps at slow and fast

The trunk keeps the default width, so its delay changes by about a
picosecond a net. Its worst input slew is 125.3 ps at ``clock_trunk_tile2/A``
(125.5 ps in build A), on a trunk buffer and not at a register pin. The
stage report of the tree now reads the mean latency 7 ps above the
extracted one, where it read 15 ps below before.

Commands
--------

Each build ran the stage scripts as the ``Makefile`` runs them, with the
layout command of ``tools/flow.mk``, ``THREADS=4``, ``SDC`` set to
``constraints/func.sdc`` and ``OUT_DIR`` set to the build's own folder:
``flow/cts.tcl``, ``flow/global_route.tcl`` and ``flow/detail_route.tcl``.
The clock report was run on each routed database:

::

   make clock-report THREADS=4 REPORT_DB=DIR/6_droute.odb REPORTS=DIR/reports

Not run or not checked: the hold ECO, the final layout and GDS, sign-off
(DRC included) and the capture-spread report on build B. Build C, whose
wide wires sit on single default vias, was not checked against the kit's
DRC deck either. The settings, the specification's clock tree section and
the README still describe the trunk rule as double width and spacing that
the router does not draw.
