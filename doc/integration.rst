Foulard-HDM integration guide
=============================

``foulard_hdm`` is one flat ASAP7 block with 20 SRAM macros and about
90,000 placed instances. You place it as a hard macro. Its ADC lanes enter
on the west edge, the soft-symbol bus leaves on the east edge, the register
ring sits on the north edge and scan on the south edge. Signals are routed on
M1 to M7 and the supplies are pins on M9. The ports and their behaviour are
given in the interface description.

The block is signed off: release 1.0 (tag ``v1.0``, commit ``308a466``)
passed ``make signoff`` with the release bars from a clean checkout in run
021, with SIGNOFF PASS and every project check passing.

Figures in this guide come from the places named with them. Runs 017, 019 and
021 each rebuilt the block from the RTL to the same final database (sha256
``3a577386``), and their hand-off folders hold the same files, apart from
the dates in the GDS headers. So the figures of run 017 quoted below are
those of the release. Each comes from ``build/foulard_hdm/7_final.odb``,
``build/foulard_hdm/handoff/`` or the report named with it. When the block
is laid out again, the figures of the views change with it and are read
again from the same places.

Hand-off views
--------------

You build the views from the final database with::

   make handoff HANDOFF_RUN=NNN THREADS=4

This writes ``build/foulard_hdm/handoff/``, with logs and working files in
``build/foulard_hdm/views/``. Each view is read in a session of its own, so
that no view mixes the two corners. The folder is complete in itself: the
netlist, SPEF, Liberty views and constraints time the block with OpenSTA and
the kit's libraries alone, without this repository or the sign-off command.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``foulard_hdm.gds``
     - the final layout, with the cells' layouts and fill merged in
   * - ``foulard_hdm.lef``
     - size, 614 signal pins and 2 supply pins, obstructions, M7 open in the
       three bands
   * - ``foulard_hdm.v``
     - netlist, without the fillers and taps, which have no timing view
   * - ``foulard_hdm_ss.lib``, ``foulard_hdm_ff.lib``
     - timing views at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), ``func``
       mode, times in ps and loads in fF
   * - ``foulard_hdm_ss.spef``, ``foulard_hdm_ff.spef``
     - 99,990 signal nets with their coupling capacitances
   * - ``foulard_hdm_func_ss.sdc``, ``foulard_hdm_func_ff.sdc``
     - ``func`` mode, port delays resolved at SS and at FF
   * - ``foulard_hdm_shift_ss.sdc``, ``foulard_hdm_shift_ff.sdc``
     - ``shift`` mode, port delays resolved at SS and at FF
   * - ``foulard_hdm_capture_spread.txt``
     - capture spread of every lane register at SS and FF
   * - ``manifest.rst``
     - commit and state of the tree, run, database, and the size and
       sha256 of every file

The kit gives one set of extraction rules, so the two SPEF files hold the
same values. Both are kept, so that you read each corner's own file with
``read_spef -corner``. Use the SS files together (Liberty, SPEF, SDC) and
the FF files together.

The project's constraints count the port budgets from the clock arrival at
the block's registers through the sign-off command's helper. The hand-off
SDC files hold those delays as numbers instead, with the arrival that each
counts from written in a comment above it, so each file holds for its own
corner. They source no file.

Outline and pins
----------------

The die is 207.036 x 308.340 um, fixed at RTL freeze. Signal pins are
0.024 um wide and reach 0.084 um into the block from its edge. Positions are
pin centres from the final DEF, in um from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
     - Layer
     - Position
   * - ``adc0_data`` .. ``adc3_data``
     - west
     - M4
     - y 8.028 to 69.036, 85.116 to 146.124, 162.204 to 223.212 and
       239.292 to 300.300, lane 0 at the south
   * - ``fclk0`` .. ``fclk3``
     - west
     - M4
     - y 38.556, 115.644, 192.732 and 269.820, each in the middle of its
       lane
   * - ``ter_word``, ``ter_valid``
     - west
     - M4
     - y 150.396 to 157.932
   * - ``fec_data``, ``fec_valid``
     - east
     - M4
     - y 114.780 to 193.596
   * - ``core_clk``, ``core_rst_n``
     - east
     - M4
     - y 154.188 and 152.988
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - north
     - M5
     - x 198.972 to 203.868
   * - ``scan_mode``, ``scan_en``
     - south
     - M5
     - x 13.548 and 16.332
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - x 19.068 to 193.500
   * - ``VDD``, ``VSS``
     - top
     - M9
     - 19 straps each, see Supplies

Routing over the block
----------------------

A third of the M7 tracks over the block is yours. The block leaves three
vertical bands over its macro columns with no M7 shape at all, power vias
included. Each band is one ninth of the core width, 22.524 um, and runs over
the whole height of the die.

.. list-table::
   :header-rows: 1

   * - Band
     - Over
     - x from (um)
     - x to (um)
   * - 1
     - macro column A
     - 47.537
     - 70.061
   * - 2
     - macro column B
     - 124.811
     - 147.335
   * - 3
     - macro column C
     - 170.063
     - 192.587

The LEF closes M7 in the four stretches between the bands and the die
edges, and closes M1 to M6, M8 and M9 over the whole die. You may route
signals on M7 inside the bands only. Route no signal on M8 or M9 over the
block, since its power mesh uses them.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9, 19 straps each, 1.6 um wide at a pitch
of 10.8 um, running from y 2.151 to y 306.189. The first ``VDD`` strap lies
at x 6.56 to 8.16 and the first ``VSS`` strap at x 3.36 to 4.96. Connect
your grid to every strap.

The block's own static drop was 1.04% (7.28 mV) in run 018, with 194.3 mW on
the testbench's sustained workload at 1.35 GHz and ideal supplies at the
block's M9 pins. That power counts 2.0 mW for each of the 16
``fakeram7_64x256`` and 1.2 mW for each of the 4 ``fakeregfile_128x64``,
36.8 mW in all, as the specification assumes. The drop of your grid adds to
the block's, so the two levels share the specification's 2.5% per rail.

Clocks
------

Each clock enters on its own pin with no gate or mux ahead of its tree. The
functional periods are those of the block as built, with the lanes at
625 MHz.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 740.7 ps
     - 10 ns
     - 22.23 ps (3%)
     - 8 ps
   * - ``fclk0`` .. ``fclk3``
     - 800 ps
     - 10 ns
     - 24 ps (3%)
     - 8 ps
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps

The block's own slacks and the capture spread include these uncertainties.
The Liberty views do not: your SDC applies its own uncertainty to their
setup and hold arcs. In ``shift`` the setup uncertainty is 300 ps on every
clock.

The latencies below are those of the register that the project's
constraints take as each clock's reference, the one nearest the mean
latency of its registers. They are read from the comments of the hand-off
SDC files of run 017, which OpenSTA writes from the hand-off netlist and
SPEF with the 5% derates and the project's input drivers. The port budgets
count from them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - SS early / late (ps)
     - FF early / late (ps)
   * - ``core_clk``
     - ``g_tile[0].u_tile.u_engine.u_ffe.product_low_q[1][8]`` (SS),
       ``g_tile[3].u_tile.u_engine.u_lms.taps[14]`` (FF)
     - 285.84 / 332.91
     - 190.66 / 220.70
   * - ``fclk0``
     - ``u_lane0.entry[2][23]`` (SS), ``u_lane0.entry[4][20]`` (FF)
     - 78.76 / 96.87
     - 48.69 / 58.63
   * - ``fclk1`` .. ``fclk3``
     - one register of each lane's FIFO
     - 77.49 to 78.77 / 95.73 to 96.90
     - 48.08 to 48.68 / 57.94 to 58.59
   * - ``ring_clk``
     - ``u_ring.tag[4]`` (SS), ``u_ring.ring_out_flit[20]`` (FF)
     - 44.61 / 53.65
     - 29.25 / 34.54

The tree's spread over all its sinks is in the clock report of run 017
(``runs/reports/clock_report.txt``, late arrivals with a ``BUFx4_ASAP7_75t_L``
driver on each clock pin). ``core_clk`` reaches its 14,451 sinks between
314.5 and 344.6 ps at SS (30.1 ps of skew) and between 204.5 and 234.7 ps at
FF (30.2 ps), as in run 015. Each fclk reaches its 890 sinks with at most
8.4 ps of skew, and ``ring_clk`` its 74 sinks with 0.9 ps. The specification
allows a ``core_clk`` insertion of at most 380 ps and a skew of at most
60 ps. The clock tree arcs of the Liberty views give the same trees from
the block's pin, without a driver (see Timing views).

Resets
------

Both resets are synchronous and active low. Assert each for at least one
cycle of its own clock, with that clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - What it does alone
   * - ``core_rst_n``
     - ``core_clk``
     - Three ``core_clk`` cycles after the pin, every core register takes
       its reset value: lane read sides and lane align, downconverter,
       sequencer, engines and their taps, estimator, merger and the
       registers. Each lane's write side is reset through a request and
       acknowledge, and the lane read sides leave reset 7 to 13 cycles after
       the other core registers. ``fec_valid`` and ``ter_valid`` stay low.
       The ring node keeps running, and answers an access with status 01
       while the core is in reset or leaving it. The lanes are unaligned
       afterwards, so the ADC must send its training pattern again once
       ``STATUS.LANE_RESET`` reads 0.
   * - ``ring_rst_n``
     - ``ring_clk``
     - The ring node drops any access in progress and any response waiting
       for a slot. ``ring_out_valid`` stays low and incoming flits are
       discarded. Through a synchronizer it also resets the core half of the
       ring crossing. The registers and the whole datapath run on.

The interface description gives the full behaviour, and what a write in
flight at a ring reset has done.

Port timing budgets
-------------------

The budgets below are those of the specification, as the project's
constraints set them. "From the pin" counts from the clock edge at the
block's clock pin. "From the registers" counts from the reference
latency of the clock (see Clocks), which each hand-off SDC adds in at its
corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Budget
     - Counted
   * - ``adcK_data``
     - ``func``
     - ``fclkK``
     - input valid from 140 ps before to 140 ps after the rise
       (``-max 660``, ``-min 140``)
     - from the pin
   * - ``ter_word``, ``ter_valid``
     - ``func``
     - ``core_clk``
     - output delay 370 ps, hold 0
     - from the registers
   * - ``fec_data``, ``fec_valid``
     - ``func``
     - ``core_clk``
     - output delay 300 ps, hold 0
     - from the registers
   * - ``core_rst_n``
     - ``func``
     - ``core_clk``
     - input delay 370.35 ps (half the period), hold 0
     - from the registers
   * - ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - ``func``
     - ``ring_clk``
     - input and output delay 4.5 ns, hold 0
     - from the registers
   * - ``scan_in``, ``scan_out``
     - ``func``
     - the chain's clock
     - half the period, hold 0
     - from the registers
   * - every port
     - ``shift``
     - each port's domain
     - 4 ns (40% of 10 ns), hold 0; ``scan_en`` against every clock
     - from the registers

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output sees
10 fF in the block's constraints.

Timing views
------------

The Liberty views model the block in ``func`` mode. They are written from
the functional constraints without their ``set_driving_cell`` line, because
the timing-model writer counts the clock pin's driver into every arc. The
arcs are tables of the input transition and of the output load, so your
drivers and loads set the figures.

Every arc of a view holds the block's 5% derates (and the 10% of the
macros), early and late. The model writer derates its setup and hold arcs
but not its clock-to-output and clock tree tables, which came out about
22 ps short on the ``core_clk`` outputs at SS. The view script therefore
scales those tables by the same derates after writing them. Take the
block's cell out of your own derates, for example::

   set_timing_derate -early -cell_delay 1.0 [get_lib_cells */foulard_hdm]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells */foulard_hdm]

``make check-view-timing`` compares each view with the flat netlist and its
SPEF, both read from the hand-off folder in OpenSTA with the resolved SDC of
the same corner and this derate setting. It also times the flat netlist
with the project's own constraints. In run 017 the two gave the same port
slacks within 0.01 ps at both corners in both modes. In an earlier attempt
of that run the layout tool's timer resolved the port delays, and at SS it
read ``core_clk``'s arrivals 0.6 ps later than OpenSTA on the same netlist
and SPEF, so the check failed on 275 setup slacks. The constraints are now
resolved in OpenSTA, the timer that reads the hand-off files.

The table gives the difference of the worst slack of each port, view minus
netlist, over each group. A positive difference means that the view is
optimistic.

The figures are from ``build/foulard_hdm/views/timing/compare.txt`` of
run 020, which timed the views of run 017's layout again with each input
pin searched alone, in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``adc0_data`` .. ``adc3_data``
     - ``fclkK``
     - -0.2 to +0.1
     - -0.3 to 0.0
     - 0.0 to +0.2
     - -0.3 to -0.1
   * - ``core_rst_n``
     - ``core_clk``
     - -1.9
     - +1.2
     - -1.7
     - +1.0
   * - ``ter_word``, ``ter_valid``
     - ``core_clk``
     - -1.1 to -0.8
     - +0.2 to +0.3
     - -1.0 to -0.8
     - +0.2 to +0.3
   * - ``fec_data``, ``fec_valid``
     - ``core_clk``
     - -1.2 to -0.8
     - +0.1 to +0.6
     - -1.0 to -0.7
     - +0.1 to +0.5
   * - ``ring_rst_n``
     - ``ring_clk``
     - +0.1
     - -2.4
     - +0.1
     - -1.4
   * - ``ring_in_valid``
     - ``ring_clk``
     - -0.2
     - -6.6
     - -0.1
     - -1.3
   * - ``ring_in_flit``
     - ``ring_clk``
     - -4.0 to +0.1
     - -11.2 to -0.1
     - -2.1 to +0.1
     - -6.2 to -0.1
   * - ``ring_out_valid``, ``ring_out_flit``
     - ``ring_clk``
     - -0.3 to -0.2
     - +0.2 to +0.3
     - -0.3
     - +0.1 to +0.2
   * - ``scan_in``
     - the chain's clock
     - -2.9 to +0.4
     - -0.6 to +2.2
     - -2.8 to +0.5
     - -0.7 to +2.2
   * - ``scan_out``
     - the chain's clock
     - -1.3 to -0.2
     - 0.0 to +0.5
     - -1.0 to -0.2
     - -0.2 to +0.5

The differences within a few picoseconds are those of the tables: each arc
is the worst over rise and fall and over every register behind the pin,
looked up between table points, and the clock pin's slew enters the tables
while the netlist sees it at every sink.

The ring inputs' hold arcs are pessimistic by up to 11.2 ps at SS and
6.2 ps at FF. The layout tool's timer, which writes the views, lowers a
gate's earliest delay where several of its inputs switch together, and the
flat check's timer does not. Two ports were traced at SS:

- ``ring_in_flit[13]``'s path to its write-data register passes an
  ``AO32x1_ASAP7_75t_L`` whose A2 and A3 pins share the bit's net. The
  layout tool took 11.05 ps off that gate's falling delay, against the
  bit's difference of 11.2 ps.
- ``ring_in_valid``'s path to ``ring_out_flit[34]``'s register passes an
  ``AO332x1_ASAP7_75t_L`` whose C1 comes from ``ring_in_flit[34]``, a port
  with the same input delay. The layout tool took 6.77 ps off its falling
  delay (4.83 ps off its rising one), against the port's difference of
  6.6 ps.

The other bits were not traced one by one. The views are on the safe side
there and are not changed.

Run 017's check searched each input bus at once, with 50 paths to each
register, and read the ``ring_in_flit`` setup differences as -15.7 ps at SS
and -5.4 ps at FF. Searched pin by pin, the same layout reads -4.0 and
-2.1 ps, so the bus search had missed some bits' worst setup paths. The
check now searches each input pin alone.

The clock tree arcs, read at the slew that the clock pin sees, against the
earliest and latest arrival at the registers on the netlist from the same
pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS netlist (ps)
     - SS view (ps)
     - FF netlist (ps)
     - FF view (ps)
   * - ``core_clk``
     - 261.7 to 334.7
     - 263.8 to 336.9
     - 173.6 to 228.7
     - 175.3 to 230.9
   * - ``fclk0`` .. ``fclk3``
     - 68.6 to 92.3
     - 69.7 to 93.5
     - 40.9 to 57.3
     - 41.8 to 58.5
   * - ``ring_clk``
     - 39.1 to 47.0
     - 40.1 to 47.8
     - 25.7 to 30.9
     - 26.5 to 31.7

The minimum ``core_clk`` period in the views of run 017 is 735.4 ps at SS,
against the 740.7 ps of the specification.

Pins without arcs in ``func``:

- ``scan_en`` and ``scan_mode`` are held at 0 there, so they have no arc.
  Time ``shift`` with the netlist, the SPEF and the ``shift`` SDC.
- The ring ports carry arcs against ``ring_clk`` only. The ring bridge's
  request, response and reset cross to ``core_clk`` through two-stage
  synchronizers inside the block, bounded by ``set_max_delay
  -ignore_clock_latency`` with no hold check, so no ring port has an arc
  against ``core_clk``. The model writer leaves out exceptions with
  ``-to``; the block's only such exceptions bound these inner crossings.
- The clock pins carry the minimum period, the minimum pulse width and the
  clock tree arcs, and no data arc.

The ``scan_in`` and ``scan_out`` bits carry arcs in ``func`` against their
chain's clock, because their flip-flops' scan-input checks stay in force
with ``scan_en`` at 0.

Capture spread
--------------

For each ADC lane, the capture spread is the data delay from the pin minus
the clock delay from the fclk pin, over the lane's 96 capture registers, on
extracted parasitics with the derates. The specification allows -110 to
+80 ps. ``foulard_hdm_capture_spread.txt`` lists every register. The
summary from the final database of run 017:

.. list-table::
   :header-rows: 1

   * - Lane
     - SS min (ps)
     - SS max (ps)
     - FF min (ps)
     - FF max (ps)
   * - 0
     - -37.4
     - -7.9
     - -23.0
     - -14.9
   * - 1
     - -38.0
     - -5.7
     - -24.6
     - -12.4
   * - 2
     - -37.5
     - -6.7
     - -23.7
     - -14.3
   * - 3
     - -36.6
     - -7.1
     - -22.7
     - -15.0

Scan
----

Every flip-flop is a scan flip-flop, in 32 chains that each shift on their
own domain's clock, so no chain crosses a domain and there is no lockup
latch or test clock mux. Set ``scan_mode`` to 1 and toggle ``scan_en`` for
shift and capture. ``scan_mode`` is kept for your test controller, and no
cell reads it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 3
     - ``fclk0`` to ``fclk3``
     - 890
   * - 4
     - ``ring_clk``
     - 74
   * - 5 to 31
     - ``core_clk``
     - 534 or 535

The chains shift at 100 MHz on every clock. ``scan_en`` has a buffer tree
and is timed against every clock in ``shift``.

Estimates
---------

The kit's ``fakeram7_64x256`` and ``fakeregfile_128x64`` come with a timing
view at the typical corner only, and their GDS are empty. The block times
them with a 10% derate at both corners. These figures rest on them and are
therefore estimates: the ``core_clk`` insertion and skew, which include the
macro clock pins; the minimum periods of the views; every path into or out
of a macro; the power and the IR drop, whose macro share is the assumed
36.8 mW. The GDS holds the macros as black boxes, so DRC and LVS do not see
inside them.

Checks on the views
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it holds
   * - ``make check-lef``
     - every pin of the final DEF is in the LEF, on the same layer, side and
       shape, with the same direction; the size equals the die; no M7 shape
       lies in a band, and M7 is closed between the bands
   * - ``make check-views``
     - the LEF, both Liberty views and the netlist's module ports agree on
       names, directions and bus ranges; a file that cannot be parsed fails
   * - ``make check-view-timing``
     - the table above, with at most 3 ps of optimism and 20 ps of
       pessimism for every port, the clock tree arcs within 20 ps of the
       netlist's, and the resolved SDC within 0.5 ps of the project's own
       on every port slack
   * - ``make check-lef-bad``, ``check-views-bad``,
       ``check-view-timing-bad``
     - each check on spoiled copies, which must fail and name every fault

The views were not run through sign-off, DRC or LVS, and no top level has
read them yet.
