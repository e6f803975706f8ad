Clock trees
===========

The ``core_clk`` trunk is drawn by ``flow/cts.tcl``: a root buffer beside
the port, a hub in channel W and a hub in the front-end strip, all
``BUFx16f`` on M5 and M6 at double width and spacing. It feeds nine taps:
one for each tile (its own registers and clock gates), four along the
front-end strip of equal sink count, and one for the rest east of column B.
The tree builder makes only the trees below the taps and behind the clock
gates, and the macro clock pins are hung on the nearest leaf of their gated
tree through a buffer of the leaf's own type.

Three faults were found and mended in turn.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ps)
     - Skew (ps)
   * - A
     - tap trees and gated trees built in one call
     - up to 540 at a tile 3 register
     - not balanced
   * - B
     - gated trees built first, taps padded to the latest
     - 320 to 382 at global route
     - 62
   * - C
     - a tap per tile, one hub less
     - 306 to 361 at global route
     - 55
   * - D
     - padding that climbed round by round
     - 307 to 394 at global route
     - 87
   * - E
     - a fixed padding target, and early leaves padded
     - 322 to 366 after detailed routing
     - 44
   * - F
     - sinks in channel W sorted by tile rows, leaf slew aim of 45 ps, two-level fclk trees
     - 308 to 357 after detailed routing
     - 49

In run A the builder took each clock gate's clock pin for an ordinary sink
at the bottom of its tap's tree, so the gated registers saw two trees in
series:

::

   clkbuf_leaf_32_clock_trunk_east_out/Y   291.05
   g_tile[3].u_tile.u_gate_engine.u_icg/GCLK 314.15
   ...
   g_tile[3].u_tile.slot_ready[0]$_DFF_P_/CLK 540.30

Building the gated trees first lets the builder see each gate's tree behind
its clock pin, and it then drives the gates from near the top of the tap's
tree. Run D padded every tap that lagged the latest by more than a step
each round; a pad of about 22 ps overshot, and the taps climbed together.
Run E sets the target once, adds as many pads as the gap needs, and then
gives the earliest leaves (lagging the 90th percentile by over 15 ps) a
buffer of their driver's type. Run F mends the sorting of sinks in channel
W, which had taken the tie cells beside the macros for tile rows and put 484
registers of the sequencer and the estimator on tile 2's tap. The builder
aims at a leaf slew of 45 ps in place of the libraries' 33 ps, which saves a
level in the larger gated trees (skew 35 ps after the tree, against 45). The
builder had given each fclk three levels; the script now builds two: a
``BUFx16f`` root at the middle of the lane's registers and 16 ``BUFx12f``
leaves, each over a slice of about 56 registers from south to north.

Figures of run F, from the routed and extracted layout at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion (ps)
     - Skew (ps)
   * - ``core_clk``
     - 14,327
     - 307.8 to 357.2
     - 49.3
   * - ``fclk0`` to ``fclk3``
     - 890 each
     - 90.2 to 98.4
     - 7.2 to 7.9
   * - ``ring_clk``
     - 74
     - 49.1 to 49.9
     - 0.8

These are the project's own figures (``6_droute.clocks.txt``): late arrival
at the slow corner without derates. The fast corner, sign-off's own clock
checks and the per-lane capture spread were not run.
