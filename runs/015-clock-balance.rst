Clock tree balance at both corners
==================================

With the lane change of run 014 the core_clk tree read 55.5 ps of skew at
the slow corner and 67.2 ps at the fast one, where the limit is 60 ps. It
had read 49.3 and 58.8 ps before. A tree balanced at one corner that drifts
at the other has branches whose mix of cell and wire delay differs, since
cell delay at the fast corner is about 60% of that at the slow corner while
wire delay stays the same.

Timing every sink and every trunk buffer at each corner gave three causes:

- The east tap (seven pads) and tile 3 (three pads) hung on the root, so
  their branches were mostly pad buffers, while the others carried 200 to
  280 um of trunk wire. A pad is about 20 ps at SS and 12 ps at FF. The east
  tap was 35 ps early at SS and 40 ps early at FF, and held the earliest
  sink at both corners.
- The balance priced the trunk at its rule's double width, while the router
  draws the trunk at the default width (every routed segment is a taper).
  Root to hub W read 11.5 ps in the estimate and 24.9 ps extracted.
- Each macro's clock buffer stood beside its leaf buffer, and the wire on to
  the macro pin added 12 to 35 ps. The macros were the latest sinks.

``flow/cts.tcl`` now hangs every tap on a hub, puts each macro's clock
buffer beside its pin, times each tap at each corner and gives it the pad
count with the smaller error at the worse corner, pads a leaf only where it
lags at both corners, and assigns the trunk rule after the balance. The pad
delay is a setting for each corner. The clock report names the earliest and
latest sink of each corner with its tap and leaf driver, and the
specification states the skew definition it uses.

.. list-table:: Builds from placement, THREADS=8
   :header-rows: 1

   * - Build
     - Change
     - Skew SS / FF
     - Insertion SS
     - Setup SS
     - Hold FF
   * - 0
     - flow of run 014
     - 55.5 / 67.2 ps
     - 352.2 ps
     - +10.1 ps
     - +10.7 ps
   * - A
     - east tap on hub W, macro buffers at the pins, taps and leaves judged
       at both corners
     - 43.7 / 34.9 ps
     - 357.2 ps
     - +5.5 ps
     - +8.5 ps
   * - B
     - A, with tile 3 on hub W and the trunk rule assigned after the
       balance
     - 38.9 / 32.3 ps
     - 358.0 ps
     - -2.9 ps (2 endpoints)
     - +8.8 ps
   * - C
     - B, with leaf pads only where a leaf lags at both corners
     - 30.1 / 30.2 ps
     - 344.6 ps
     - +5.3 ps
     - +10.2 ps

In build A, leaf pads that helped one corner moved the error to the other,
and 376 registers of tile 0 set the slow maximum 17 ps late. In build B the
shift-mode hold ECO put a buffer on the QN net of
``g_tile[1].u_lms.taps[40]``, which drives both a scan input and a
setup-critical multiplier path. Build C is the layout of commit ``0acc677``,
rebuilt in the main build folder with the same figures:

::

   slow     core_clk    14451      20        314.5        344.6        332.4     30.1  skew <= 60, insertion <= 380
   fast     core_clk    14451      20        204.5        234.7        220.7     30.2  skew <= 60, insertion <= 380
   slow     core_clk   earliest      314.5  tile3    clkbuf_leaf_11__022425_    g_tile[3].u_tile.write_data_q[290]$_DFF_P_/CLK
   slow     core_clk   latest        344.6  tile3    clkbuf_leaf_1_clock_trunk_tile3_out    g_tile[3].u_tile.bank_low[0]$_DFF_P_/CLK
   fast     core_clk   earliest      204.5  tile1    clkbuf_leaf_17_clock_trunk_tile1_out   g_tile[1].u_tile.idle$_DFF_P_/CLK
   fast     core_clk   latest        234.7  tile2    clock_macro_15    g_tile[2].u_tile.u_bank1_lo.u_macro/clk

The fclk trees stay at 8.4 ps of skew or less, and the capture spread at
-38.0 to -5.7 ps (SS) and -24.6 to -12.4 ps (FF). CTS added 7,331 hold
buffers, against 8,393 before. Routing, antennas and the ECO checks are all
zero.

Open: the trunk's rule of double width and spacing is not drawn by the
router. The SS setup margin of +5.3 ps rests on a net that the shift-mode
hold ECO buffered, since that ECO does not look at ``func`` setup.
