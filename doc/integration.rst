Foulard-HDM integration guide
=============================

``foulard_hdm`` is one flat ASAP7 block with 20 SRAM macros and about
90,000 placed instances. You place it as a hard macro. Its ADC lanes enter
on the west edge, the soft-symbol bus leaves on the east edge, the register
ring sits on the north edge and scan on the south edge. Signals are routed on
M1 to M7 and the supplies are pins on M9. The ports and their behaviour are
given in the interface description.

Release 1.0 of the block is commit ``308a466``, which passed ``make
signoff`` with the release bars from a clean checkout in run 021, with
SIGNOFF PASS and every project check passing. Release 1.1 (commit
``6182b17``, run 029) is a new base layout, with a reserve of spare cells,
a clock branch of its own for each spare cluster, shift-mode hold pads on
scan branches and a spacing rule on the clock trunk. Its hand-off folder
adds the shift-mode timing views and a report of the spare cells.

Release 1.1.1 differs from release 1.1 in the shift-mode hold ECO alone,
which now pads scan pins only: release 1.1 had one pad on the data input
of ``u_lane2.capture_q[92]``, a functional path, and release 1.1.1 has
none there (35 pads, against 36). The RTL, the
ports, the constraints and every other cell are as in release 1.1, and the
views differ on that pad's input, ``adc2_data[92]``. This database is the
base for later metal-only changes. Release 1.1.1 is commit ``9896ba7``,
which passed ``make signoff`` with the release bars from a clean checkout
in run 032, with SIGNOFF PASS and every project check passing, after the
whole sign-off run with the record on the same database (run 031) had
passed.

Release 1.2 is the current layout. It adds ``STATUS.OFS_RANGE`` by a
change in metal and vias alone on the release 1.1.1 database, and keeps its
cells, pins, outline and clock tree (see Release 1.2).

The figures of the section Release 1.2 are those of the patched layout
that the ECO stage built from commit ``3cf05f6`` (run 033, last trial).
The other figures in this guide were not read again from it. They are
those of the release 1.1.1 layout (final database sha256 ``496c7111``),
from run 031, which wrote its hand-off folder and ran the project's own
checks and the whole sign-off on it. Run
030 built that database, and the ECO of run 031 gave it again. Run 028
built release 1.1's layout (database ``e76bb2fe``), runs 026 and 027 each
built an earlier 1.1 layout (database ``4047c920``), and runs 017, 019 and
021 each rebuilt the 1.0 layout (database ``3a577386``). A figure that run
031's outputs do not hold is kept from the run that made it, and the guide
names that run with it, together with the layout where the figure is of an
earlier one. Each figure of release 1.1.1 comes from
``build/foulard_hdm/7_final.odb``, ``build/foulard_hdm/handoff/`` or the
report named with it, and each of release 1.2 from the ECO report in the
hand-off folder or the metal stage's reports beside it. When the block
is laid out again, the figures of the views change with it and are read
again from the same places.

Hand-off views
--------------

You build the views from the patched database of release 1.2
(``build/foulard_hdm/release/8_metal.odb``) with::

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
   * - ``foulard_hdm_shift_ss.lib``, ``foulard_hdm_shift_ff.lib``
     - timing views at SS and FF, ``shift`` mode, times in ps and loads in
       fF
   * - ``foulard_hdm_ss.spef``, ``foulard_hdm_ff.spef``
     - 100,751 signal nets with their coupling capacitances
   * - ``foulard_hdm_func_ss.sdc``, ``foulard_hdm_func_ff.sdc``
     - ``func`` mode, port delays resolved at SS and at FF
   * - ``foulard_hdm_shift_ss.sdc``, ``foulard_hdm_shift_ff.sdc``
     - ``shift`` mode, port delays resolved at SS and at FF
   * - ``foulard_hdm_capture_spread.txt``
     - capture spread of every lane register at SS and FF
   * - ``foulard_hdm_spares.txt``
     - the spare-cell clusters, with place, contents and nearest unit (see
       Spare cells)
   * - ``foulard_hdm_eco.rst``
     - the metal-only change of release 1.2: spares used, changed nets and
       masks, timing of the new paths, spares left (see Release 1.2)
   * - ``manifest.rst``
     - commit and state of the tree, run, database, and the size and
       sha256 of every file

The kit gives one set of extraction rules, so the two SPEF files hold the
same values. Both are kept, so that you read each corner's own file with
``read_spef -corner``. Use the SS files together (Liberty, SPEF, SDC) and
the FF files together.

The project's constraints count the port budgets from the clock arrival at
the block's registers through a procedure of the sign-off command. The
hand-off SDC files hold those delays as numbers instead, with the arrival
that each counts from written in a comment above it, so each file holds for
its own corner. They source no file.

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

The block's own static drop was 1.04% (7.28 mV) on the 1.0 layout in run
018, with 194.3 mW on the testbench's sustained workload at 1.35 GHz and
ideal supplies at the block's M9 pins. That power counts 2.0 mW for each of
the 16 ``fakeram7_64x256`` and 1.2 mW for each of the 4
``fakeregfile_128x64``, 36.8 mW in all, as the specification assumes.
The whole sign-off run of run 027 passed its drop and power checks on the
earlier 1.1 layout (database ``4047c920``), and its figures are not quoted
here. The drop of your grid adds to the block's, so the two levels share
the specification's 2.5% per rail.

Clocks
------

Each clock enters on its own pin with no gate or mux ahead of its tree. The
fclk period is 800 ps, the rate of eight engines, which is stricter than
the 1.6 ns of the lanes as built.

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
SDC files of run 031, which OpenSTA writes from the hand-off netlist and
SPEF with the 5% derates and the project's input drivers. The port budgets
count from them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - SS early / late (ps)
     - FF early / late (ps)
   * - ``core_clk``
     - ``g_tile[2].u_tile.u_engine.u_lms.sign_history[5][1]`` (SS),
       ``g_tile[3].u_tile.u_engine.u_ffe.envelope_q[1]`` (FF)
     - 286.85 / 334.88
     - 193.27 / 222.38
   * - ``fclk0``
     - ``u_lane0.entry[3][79]`` (SS), ``u_lane0.entry[6][37]`` (FF)
     - 77.40 / 95.63
     - 48.12 / 57.98
   * - ``fclk1`` .. ``fclk3``
     - one register of each lane
     - 76.41 to 78.18 / 94.47 to 96.31
     - 47.55 to 48.24 / 57.29 to 58.04
   * - ``ring_clk``
     - ``u_ring.tag[3]`` (SS), ``u_ring.ring_out_flit[18]`` (FF)
     - 44.80 / 53.01
     - 28.87 / 33.65

The clock report of run 031 (``build/foulard_hdm/reports/clock_report.txt``)
gives the spread of each tree over all its sinks at SS and FF, as late
arrivals on extracted parasitics with the derates and a
``BUFx4_ASAP7_75t_L`` driver on each clock pin. ``core_clk`` reaches its
14,541 sinks, the 14,451 register and macro clock pins and the 90 spare
flip-flops, between 306.9 and 350.1 ps at SS (43.2 ps of skew) and between
195.0 and 238.7 ps at FF (43.7 ps). The spare flip-flops are clocked from
branches of their own (see Spare cells). The earliest pin at both corners
is that of a spare flip-flop of cluster ``c26``
(``spare_c26_dffhqnx1_2``), and the latest is a register's at SS and a
macro's at FF. Each fclk reaches its 890 sinks with at most 8.3 ps of skew
at SS and 8.7 ps at FF, and ``ring_clk`` its 74 sinks with 1.1 ps at both
corners. The specification allows a ``core_clk`` insertion of at most
380 ps and a skew of at most 60 ps. The clock tree arcs of the Liberty
views give the same trees from the block's pin, without a driver (see
Timing views).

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
     - 4 ns (40% of 10 ns), hold 0. ``scan_en`` is timed against every
       clock (see Shift timing).
     - from the registers

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output sees
10 fF in the block's constraints.

Timing views
------------

Each mode has a pair of Liberty views. ``foulard_hdm_ss.lib`` and
``foulard_hdm_ff.lib`` model the block in ``func`` mode, and
``foulard_hdm_shift_ss.lib`` and ``foulard_hdm_shift_ff.lib`` in ``shift``
mode (see Scan). All four hold one cell, ``foulard_hdm``, in libraries
named after their files, so you can load a ``func`` and a ``shift`` view of
one corner side by side in separate analyses. Each is written from its
mode's constraints without their ``set_driving_cell`` line, because the
timing-model writer counts the clock pin's driver into every arc. The arcs
are tables of the input transition and of the output load, so your drivers
and loads set the figures.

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
the same mode and corner and this derate setting. It also times the flat
netlist with the project's own constraints. In run 031 the two gave the same
port slacks within 0.01 ps at both corners in both modes. In an earlier
attempt of run 017 the layout tool's timer resolved the port delays, and at
SS it read ``core_clk``'s arrivals 0.6 ps later than OpenSTA on the same
netlist and SPEF, so the check failed on 275 setup slacks. The constraints
are now resolved in OpenSTA, the timer that reads the hand-off files.

The table gives the difference of the worst slack of each port, view minus
netlist, over each group of the ``func`` views. A positive difference means
that the view is optimistic. The ``shift`` views are compared under Scan.

The figures are from ``build/foulard_hdm/views/timing/compare.txt`` of
run 031, with each input pin searched alone, in ps.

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
     - -0.1 to +0.2
     - -0.3 to +0.1
     - -0.1 to +0.2
     - -0.4 to -0.1
   * - ``core_rst_n``
     - ``core_clk``
     - -1.8
     - +1.0
     - -1.9
     - +1.0
   * - ``ter_word``, ``ter_valid``
     - ``core_clk``
     - -1.3 to -0.9
     - +0.2 to +0.5
     - -1.1 to -0.8
     - +0.2 to +0.5
   * - ``fec_data``, ``fec_valid``
     - ``core_clk``
     - -1.3 to -0.8
     - 0.0 to +0.6
     - -1.0 to -0.6
     - 0.0 to +0.5
   * - ``ring_rst_n``
     - ``ring_clk``
     - +0.1
     - -2.7
     - +0.1
     - -1.4
   * - ``ring_in_valid``
     - ``ring_clk``
     - -0.3
     - -5.0
     - -0.1
     - -0.1
   * - ``ring_in_flit``
     - ``ring_clk``
     - -3.9 to +0.1
     - -11.2 to -0.1
     - -2.0 to +0.1
     - -6.2 to -0.1
   * - ``ring_out_valid``, ``ring_out_flit``
     - ``ring_clk``
     - -0.3
     - +0.1 to +0.2
     - -0.3 to -0.2
     - 0.0 to +0.1
   * - ``scan_in``
     - the chain's clock
     - -2.8 to +0.5
     - -0.7 to +2.1
     - -2.7 to +0.5
     - -0.8 to +2.1
   * - ``scan_out``
     - the chain's clock
     - -1.3 to -0.1
     - -0.2 to +0.6
     - -1.2 to -0.2
     - -0.1 to +0.6

The differences within a few picoseconds are those of the tables: each arc
is the worst over rise and fall and over every register behind the pin,
looked up between table points, and the clock pin's slew enters the tables
while the netlist sees it at every sink.

The ring inputs' hold arcs are pessimistic by up to 11.2 ps at SS and
6.2 ps at FF. The layout tool's timer, which writes the views, lowers a
gate's earliest delay where several of its inputs switch together, and the
flat check's timer does not. Two ports were traced at SS on the 1.0 layout
(run 020):

- ``ring_in_flit[13]``'s path to its write-data register passes an
  ``AO32x1_ASAP7_75t_L`` whose A2 and A3 pins share the bit's net. The
  layout tool took 11.05 ps off that gate's falling delay, against the
  bit's difference of 11.2 ps.
- ``ring_in_valid``'s path to ``ring_out_flit[34]``'s register passes an
  ``AO332x1_ASAP7_75t_L`` whose C1 comes from ``ring_in_flit[34]``, a port
  with the same input delay. The layout tool took 6.77 ps off its falling
  delay (4.83 ps off its rising one), against the port's difference of
  6.6 ps.

In run 031 the same two ports read 11.2 ps and 5.0 ps at SS. Their paths
were not traced again, and the other bits were not traced one by one. The
views are on the safe side there and are not changed.

Run 017's check searched each input bus at once, with 50 paths to each
register, and read the ``ring_in_flit`` setup differences of the 1.0 layout
as -15.7 ps at SS and -5.4 ps at FF. Searched pin by pin in run 020, the
same layout read -4.0 and -2.1 ps, so the bus search had missed some bits'
worst setup paths. The check now searches each input pin alone.

The clock tree arcs, read at the slew that the clock pin sees, against the
earliest and latest arrival at the registers on the netlist from the same
pin, in run 031:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS netlist (ps)
     - SS view (ps)
     - FF netlist (ps)
     - FF view (ps)
   * - ``core_clk``
     - 257.3 to 339.9
     - 259.4 to 342.1
     - 163.9 to 232.5
     - 165.9 to 234.8
   * - ``fclk0`` .. ``fclk3``
     - 67.8 to 92.4
     - 68.9 to 93.2
     - 40.3 to 57.1
     - 41.2 to 58.2
   * - ``ring_clk``
     - 40.4 to 48.6
     - 41.1 to 49.2
     - 26.1 to 31.3
     - 26.6 to 31.9

The minimum ``core_clk`` period in the ``func`` views of run 031 is
726.9 ps at SS, against the 740.7 ps of the specification.

Pins without arcs in ``func``:

- ``scan_en`` and ``scan_mode`` are held at 0 there, so they have no arc.
  The ``shift`` views time them (see Scan).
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
summary from the final database of run 031:

.. list-table::
   :header-rows: 1

   * - Lane
     - SS min (ps)
     - SS max (ps)
     - FF min (ps)
     - FF max (ps)
   * - 0
     - -17.8
     - -12.3
     - -18.9
     - -13.5
   * - 1
     - -17.2
     - -9.9
     - -24.6
     - -12.3
   * - 2
     - -18.0
     - -11.4
     - -24.8
     - -14.6
   * - 3
     - -18.9
     - -13.0
     - -25.0
     - -14.5

Scan
----

Every flip-flop of the design is a scan flip-flop, in 32 chains that each
shift on their own domain's clock, so no chain crosses a domain and there is
no lockup latch or test clock mux. The spare flip-flops are on no chain.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and its clock is
the clock of that domain. The chain lengths below are those of the chain
table that the scan stage writes (``build/foulard_hdm/scan_chains.tsv``),
in run 031.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
     - Ports
   * - 0 to 3
     - ``fclk0`` to ``fclk3``
     - 890
     - ``scan_in[0]`` .. ``scan_in[3]``, ``scan_out[0]`` .. ``scan_out[3]``
   * - 4
     - ``ring_clk``
     - 74
     - ``scan_in[4]``, ``scan_out[4]``
   * - 5 to 31
     - ``core_clk``
     - 534 (odd chains) or 535 (even chains)
     - ``scan_in[5]`` .. ``scan_in[31]``, ``scan_out[5]`` .. ``scan_out[31]``

Each flip-flop passes its ``QN`` to the next one's ``SI``, and ``scan_out``
takes the last one's ``QN``. A bit is therefore inverted once for every
flip-flop that it passes, so the 535-flop chains give their data back
inverted and the others give it back unchanged.

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Use
   * - ``scan_mode``
     - 0
     - 1
     - held for the whole test. No cell reads it, so it has no arc.
   * - ``scan_en``
     - 0
     - 1 to shift, 0 to capture
     - enables every chain at once, through a buffer tree that reaches the
       registers of all six clocks

The chains shift at 100 MHz on every clock. In ``shift`` the setup
uncertainty is 300 ps and the hold uncertainty 8 ps on every clock, and
every port has the 4 ns budget given under Port timing budgets.

Shift timing
~~~~~~~~~~~~

``foulard_hdm_shift_ss.lib`` and ``foulard_hdm_shift_ff.lib`` model the
block with ``scan_mode`` at 1 and ``scan_en`` free, so they hold both the
shift and the capture paths. Use them for your test-mode analysis in place
of the ``func`` views, with the same derate setting (see Timing views).
``scan_in[i]`` has a setup and a hold arc against the clock of chain
``i``, ``scan_out[i]`` a clock-to-output arc from it, and ``scan_en`` a
setup and a hold arc against each of the six clocks. ``scan_mode`` has
none.

The scan arcs below are read from the views of run 031 at 20 ps of
transition on the clock and data pins and 10 fF on the outputs, over the
chains of each clock, in ps, as ``make check-view-timing`` lists them in
``build/foulard_hdm/views/timing/compare.txt``. They count from the edge at
the block's clock pin, so they include the clock tree. A negative setup
allows the data to arrive after that edge, and a negative hold allows it to
change before it.
The clock-to-output is the late arc (maximum) and the early arc (minimum).

.. list-table::
   :header-rows: 1

   * - Clock
     - Chains
     - Corner
     - ``scan_in`` setup
     - ``scan_in`` hold
     - ``scan_out`` max
     - ``scan_out`` min
   * - ``fclk0``
     - 0
     - SS
     - 26.8
     - 22.3
     - 233.9
     - 195.6
   * - ``fclk0``
     - 0
     - FF
     - 8.2
     - 22.3
     - 131.4
     - 112.0
   * - ``fclk1``
     - 1
     - SS
     - 23.1
     - 30.7
     - 289.8
     - 242.9
   * - ``fclk1``
     - 1
     - FF
     - 6.2
     - 24.2
     - 161.4
     - 137.7
   * - ``fclk2``
     - 2
     - SS
     - 22.3
     - 30.6
     - 249.2
     - 206.9
   * - ``fclk2``
     - 2
     - FF
     - 9.7
     - 21.2
     - 150.5
     - 127.9
   * - ``fclk3``
     - 3
     - SS
     - 21.7
     - 33.0
     - 238.8
     - 200.1
   * - ``fclk3``
     - 3
     - FF
     - 17.9
     - 15.3
     - 154.5
     - 127.4
   * - ``ring_clk``
     - 4
     - SS
     - 197.0
     - -138.6
     - 407.3
     - 354.3
   * - ``ring_clk``
     - 4
     - FF
     - 123.0
     - -85.5
     - 244.7
     - 213.7
   * - ``core_clk``
     - 5 to 31
     - SS
     - -139.9 to -94.8
     - 184.0 to 222.3
     - 434.8 to 581.3
     - 370.5 to 494.4
   * - ``core_clk``
     - 5 to 31
     - FF
     - -114.5 to -93.4
     - 149.9 to 166.9
     - 281.4 to 360.3
     - 240.9 to 311.5

``make check-view-timing`` compares the ``shift`` views with the flat
netlist and its SPEF under the resolved ``shift`` SDC, as it does the
``func`` views, with ``scan_in``, ``scan_out`` and ``scan_en`` grouped by
the clock of the registers at the other end. The figures are from
``build/foulard_hdm/views/timing/compare.txt`` of run 031. The differences
are view minus netlist over each group, in ps, and a positive difference is
optimistic.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``scan_in``
     - ``core_clk``
     - -2.8 to +0.5
     - -0.7 to +2.1
     - -2.7 to +0.5
     - -0.8 to +2.1
   * - ``scan_in``
     - ``fclk0``
     - +0.2
     - -0.4
     - +0.2
     - -0.3
   * - ``scan_in``
     - ``fclk1``
     - -0.9
     - +0.7
     - -0.6
     - +0.6
   * - ``scan_in``
     - ``fclk2``
     - -0.5
     - +0.7
     - -1.0
     - +0.9
   * - ``scan_in``
     - ``fclk3``
     - -2.0
     - +2.1
     - -2.4
     - +2.0
   * - ``scan_in``
     - ``ring_clk``
     - -0.3
     - +0.4
     - -0.6
     - +0.5
   * - ``scan_out``
     - ``core_clk``
     - -1.3 to -0.7
     - +0.1 to +0.6
     - -1.2 to -0.8
     - +0.1 to +0.6
   * - ``scan_out``
     - ``fclk0``
     - -0.6
     - +0.2
     - -0.5
     - +0.3
   * - ``scan_out``
     - ``fclk1``
     - -0.3
     - +0.2
     - -0.5
     - +0.3
   * - ``scan_out``
     - ``fclk2``
     - -0.5
     - +0.2
     - -0.4
     - +0.2
   * - ``scan_out``
     - ``fclk3``
     - -0.2
     - -0.2
     - -0.2
     - -0.1
   * - ``scan_out``
     - ``ring_clk``
     - -0.1
     - +0.1
     - -0.2
     - 0.0
   * - ``scan_en``
     - ``core_clk``
     - +0.5
     - -0.7
     - +0.2
     - -0.7
   * - ``scan_en``
     - ``fclk0``
     - -0.1
     - -0.3
     - +0.6
     - -0.4
   * - ``scan_en``
     - ``fclk1``
     - -0.5
     - -0.4
     - +0.5
     - -0.3
   * - ``scan_en``
     - ``fclk2``
     - 0.0
     - -0.4
     - -0.3
     - -0.3
   * - ``scan_en``
     - ``fclk3``
     - -0.3
     - -0.2
     - +0.6
     - -0.3
   * - ``scan_en``
     - ``ring_clk``
     - 0.0
     - -0.1
     - -0.4
     - +0.2
   * - ``scan_mode``
     - 
     - untimed
     - untimed
     - untimed
     - untimed
   * - other ports
     - their domain's
     - -3.9 to +0.2
     - -11.2 to +1.0
     - -2.0 to +0.2
     - -6.2 to +1.0

The other ports keep their ``func`` differences in ``shift``, within 0.02 ps
(``ring_in_flit``'s hold up to 11.2 ps pessimistic at SS, see Timing views).
The clock tree arcs of the ``shift`` views equal those of the ``func``
views.

The ``shift`` SDC gives ``scan_en`` an input delay against each of the six
clocks. The lane and ring crossings are bounded by ``set_max_delay
-ignore_clock_latency``, which would take the capturing domain's tree out of
``scan_en``'s setup time, and a timing view cannot leave that tree out. The
paths of ``scan_en`` between ``core_clk`` and each lane and ring domain,
both ways, are therefore bounded by a ``set_max_delay`` of one period (10
ns) that names the port. It takes priority over the crossing bound, so these
paths keep their clock latency. The other pairings of ``scan_en`` are timed
as ordinary paths. The bounds are set once the netlist holds scan
flip-flops.

The views and hand-off SDC of run 031 were written with these bounds. With
them ``make check-view-timing`` passed, and every ``scan_en`` difference in
the table above is within 0.71 ps at both corners. Run 027's views had been
written with the constraints of commit ``4b8a8ea``, which made the setup of
every pairing of one clock's delay with another domain's registers a false
path instead. Before that commit the check had found the view 13.5 to
15.2 ps optimistic on ``scan_en``'s setup against ``fclk0`` to ``fclk3`` at
SS, on the 1.0 layout in run 022. The whole sign-off run of run 027 found
the paths of ``scan_en`` between domains unbounded, since a false path
overrides the crossing bound, and the false paths were replaced by the
bounds above.

Scan enable window
~~~~~~~~~~~~~~~~~~

In ``shift`` your ``scan_en`` driver must keep the block's ``scan_en`` pin
stable from the setup time before to the hold time after every rising edge
of each clock, as that edge arrives at the block's pin of that clock. The
window below is read from the ``scan_en`` arcs of the ``shift`` views at
20 ps of transition on the clock and data pins, as the larger figure of a
rising and a falling ``scan_en``, in ps. A negative hold allows ``scan_en``
to change that long before the edge. Between 10 and 40 ps of transition the
figures move by up to 4.4 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``core_clk``
     - 871.7
     - 241.0
     - 510.0
     - 169.1
   * - ``fclk0``
     - 456.4
     - -16.4
     - 267.0
     - -13.6
   * - ``fclk1``
     - 637.9
     - -132.4
     - 377.0
     - -78.8
   * - ``fclk2``
     - 801.7
     - -226.2
     - 470.0
     - -150.2
   * - ``fclk3``
     - 978.7
     - -224.2
     - 583.8
     - -150.4
   * - ``ring_clk``
     - 928.3
     - -620.7
     - 587.2
     - -399.3

With the six edges together at the pins, the window runs from 978.7 ps
before the edge (``fclk3`` at SS) to 241.0 ps after it (``core_clk`` at SS),
and ``scan_en`` may change in the rest of the 10 ns shift period. The hold
against ``core_clk`` is the one that a driver clocked by ``core_clk`` can
miss, because the block's ``scan_en`` tree reaches registers clocked later
than its ``core_clk`` pin. The top level under Reading the views from a top
level meets it with 12.7 ps to spare at FF after its hold repair.

Spare cells
-----------

The block holds a reserve of 1,350 spare cells in 30 clusters of 45, so
that a late logic fix inside the block can be made by changing metal and
vias alone. Their inputs are tied low within the cluster and their outputs
are open, so they do nothing until a change wires them in. The kit of a
cluster and the rules by which the clusters are spread are given in the
specification, section "Spare cells".

``foulard_hdm_spares.txt`` lists the clusters of the final layout, one a
line, with their centre and the box that their cells span, in um from the
block's south-west corner, their cell count and area, and the unit of the
design nearest to the centre with its distance. A line below the table
gives the kit. In run 031 the report lists 30 clusters of 45 cells and
4.97 um2 each. Ten lie along the front end on the west side, 18 among the
engine tiles, one beside the result merger and one beside the ring bridge.

The three spare flip-flops of each cluster are already clocked from
``core_clk`` and are on no scan chain, so you need no clock wiring for a
change that uses one. The lane and ring domains have no spare flip-flops
of their own. The clock tree is built and balanced without the spares, and
each cluster then gets a clock branch of its own. The branch starts with a
copy of the nearest leaf driver that drives registers alone, placed beside
that driver and fed from its input. The copy drives the wire out to the
cluster's flip-flops alone, so no leaf net of the registers is stretched
out to a cluster. A cluster 55 um or more from such a driver gets one
``BUFx12f_ASAP7_75t_L`` for each further 55 um, spaced along the way, and
its branch starts one level higher, from the input of the buffer that
drives the leaf driver. The last buffer of each branch is named after its
cluster (``clock_spare_c26`` for cluster ``c26``). In run 031 the branches
take 34 buffers, 30 copies and four ``BUFx12f_ASAP7_75t_L``. A spare
flip-flop therefore has a clock arrival of its own, which can differ from
that of the registers beside it, and the earliest ``core_clk`` pin of the
block is a spare's (see Clocks). When you time a change that uses a spare
flip-flop, take its clock arrival from the hand-off netlist and SPEF.

A metal-only change takes its cells from a cluster beside the logic that
it changes, and the report's last column names the unit beside each
cluster. Each cell that the change uses is taken off its tie net and wired
in on the routing layers, and the base layers stay as they are. After such
a change you receive a new hand-off folder, whose manifest names the new
database. Its GDS keeps the base layers, and its netlist, SPEF and timing
views change with the fix, so you time the block again with them.

Release 1.2
-----------

Release 1.2 adds ``STATUS`` bit 7, ``OFS_RANGE``, which records that the
offset estimate in ``OFS`` has left +-0.12 of the symbol rate. Its rule,
and the outcome of a ring write that meets a setting in the same cycle, are
given in the interface description, sections "Registers" and "Requests on
one resource". Release 1.1.1 reads 0 in bit 7. No port, constraint or
budget changes.

The change is made in metal and vias alone on the release 1.1.1 database.
Every one of its 682,374 components keeps the master, place and
orientation that it has in release 1.1.1, so the base layers, the pins,
the outline and the clock tree are those of release 1.1.1, and your
floorplan, pin and clock plans stay as they are. The change rewires 42
spare cells of nine clusters (see the specification, section "Spare
cells"). The ECO report ``foulard_hdm_eco.rst`` in the hand-off folder
lists them, with every changed net and its length.

The masks below change, with these shapes added and removed on each layer,
signal and supply nets counted. V0, M1, V7, M8, V8, M9 and V9 are
unchanged, and so is the supply mesh on M8 and M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Added
     - Removed
   * - V1
     - 216
     - 177
   * - M2
     - 753
     - 411
   * - V2
     - 943
     - 291
   * - M3
     - 916
     - 298
   * - V3
     - 618
     - 102
   * - M4
     - 380
     - 95
   * - V4
     - 48
     - 26
   * - M5
     - 59
     - 32
   * - V5
     - 17
     - 6
   * - M6
     - 31
     - 10
   * - V6
     - 32
     - 8
   * - M7
     - 20
     - 8

The new and rewired nets are routed on M2 to M4. Above M4, 28 nets change.
Four of them carry bits 7, 11, 12 and 13 of the offset estimate
(``_002227_``, ``_002231_``, ``_002232_`` and ``_002233_``, driven by
``u_est.offset_q[7]``, ``[11]``, ``[12]`` and ``[13]``). No net on M1 to M4
carries these bits, so the change taps the register's own output net,
which keeps its wire up to M5, M6 or M7 and gains a branch. To make way for
the new wires, the router moved the other 24, whose pins are unchanged.

.. list-table::
   :header-rows: 1

   * - Highest layer changed
     - Moved nets
   * - M5
     - ``_005850_``, ``_022183_``, ``_022195_``, ``_022333_``, ``_023011_``,
       ``_028756_``, ``_030771_``, ``_032228_``, ``_032260_``,
       ``_032398_``, ``_032434_``, ``_052202_``, ``net11865``, ``net6539``
   * - M6
     - ``_023275_``, ``_029404_``, ``net6340``
   * - M7
     - ``_023266_``, ``_032220_``, ``_032414_``, ``_032532_``,
       ``_033813_``, ``clknet_0__022429_``, ``net13834``

``clknet_0__022429_`` is the first net of the clock tree behind tile 3's
bank-read clock gate (``g_tile[3].u_tile.u_gate_read``). Its wire was routed again from V1 to
M7, while its buffers and loads are those of release 1.1.1. The clock
figures under Clocks were not read again on the patched layout.

Every path through the changed nets was timed on extracted parasitics in
both modes at both corners. The table gives the worst slack of those paths
and the clock arrival at the spare flip-flop that holds the flag
(``spare_c18_dffhqnx1_2``), in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup
     - Worst hold
     - Flag clock arrival
   * - ``func``
     - SS
     - 81.2
     - 37.1
     - 341.0
   * - ``func``
     - FF
     - 376.1
     - 15.5
     - 217.1
   * - ``shift``
     - SS
     - 9062.8
     - 37.1
     - 341.0
   * - ``shift``
     - FF
     - 9357.6
     - 15.5
     - 217.1

The worst setup runs from ``u_est.offset_q[9]`` through its tapped net to
``u_regs.reply_data[9]``, a path of release 1.1.1 whose net gained a load.
The worst hold runs from ``u_est.offset_q[0]`` to the scan input of
``u_est.offset_q[1]``. In ``func`` the flag's own paths have at least
142.4 ps of setup slack into the flag and 91.1 ps out of it to
``u_regs.reply_data[7]`` at SS, and 80.3 ps of hold slack at FF. The flag
flip-flop is clocked from its cluster's branch of the ``core_clk`` tree,
and its arrival lies within the spread of release 1.1.1's ``core_clk``
pins given under Clocks. It is on no scan
chain. The figures come from the section "Timing of the new paths" of the
ECO report, written from ``build/foulard_hdm/8_metal.func.paths.tsv`` and
``8_metal.shift.paths.tsv``.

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

Reading the views from a top level
----------------------------------

``make top-level`` builds a small top level, ``foulard_top``, from the
hand-off folder alone and reads the block there as your chip will, as a hard
macro with its LEF and Liberty views. The top has the block's own ports.
Every data port passes through one ``DFFHQNx2_ASAP7_75t_L`` on the clock of
its group, and every clock port drives the block's clock pin and the
registers of its group through a clock tree. The netlist is written by
``scripts/top_netlist.py`` from the pins of the LEF and the groups of
``integration/port_groups.tsv``, so a block pin that no group holds stops the
build.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - Arcs in ``func``
     - Arcs in ``shift``
   * - ``adcK_data``
     - ``fclkK``
     - 96 a lane
     - yes
     - yes
   * - ``ter_word``, ``ter_valid``
     - ``core_clk``
     - 17
     - yes
     - yes
   * - ``fec_data``, ``fec_valid``
     - ``core_clk``
     - 65
     - yes
     - yes
   * - ``core_rst_n``
     - ``core_clk``
     - 1
     - yes
     - yes
   * - ``ring_in_valid``, ``ring_in_flit``, ``ring_rst_n``
     - ``ring_clk``
     - 38
     - yes
     - yes
   * - ``ring_out_valid``, ``ring_out_flit``
     - ``ring_clk``
     - 37
     - yes
     - yes
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 64
     - yes
     - yes
   * - ``scan_en``
     - ``core_clk``
     - 1
     - no
     - yes, against every clock
   * - ``scan_mode``
     - ``core_clk``
     - 1
     - no
     - no

The layout tool places the block at (21.6, 21.6) um in a die of
250.236 x 351.540 um. The margin is a whole number of rows, sites and M4 and
M5 tracks, so that the block's pins stay on the top's tracks. It cuts the
rows under the block, places and legalizes the 608 registers and the top's
pins, builds the clock trees and routes globally on M2 to M7. The top has no
power grid and is not routed in detail.

The top is then repaired for hold by the block flow's repair, in one layout
session for each mode: ``func`` on the routed layout, then ``shift`` on its
result. A session links the block to one of its views, and the ``func``
views have no ``scan_en`` arcs, so the two modes cannot share a session.
Each session reads the kit's libraries and the block's views of its mode at
both corners, keeps the block's list of cells from use, and pads only the
ends under a margin of 5 ps. It repairs twice, on the estimates with their
wire resistance and on the same estimates without it, because the timing
sessions below read the top without wire delay. On the long clock wires of
the top the two readings differ by tens of ps, and before the repair each
found hold misses that the other passed. The new buffers are legalized
around the other cells and their nets are routed again. The block is a
fixed macro, so only the top's own nets get buffers. The parasitics are
estimated from the global routes of the repaired layout, in one SPEF file a
corner.

OpenSTA then times the repaired top in each mode at each corner, one
session each, with the kit's LVT libraries of that corner, the block's view
of that mode and corner, the SPEF file of that corner, and
``integration/func.sdc`` or ``integration/shift.sdc``. These
take the block's clock periods and uncertainties and the 5% derates, with the
block's cell taken out of the derates as described under Timing views. The
top's own ports get no delay, since only the paths between the registers and
the block are read. The sessions use the lumped-capacitance delay
calculator, because the default one reads an output arc at the effective
load of its wire, which is below the total load in the report. In run 023,
on the 1.0 layout, the default calculator put the clock-to-output of
``scan_out[3]``, on the longest wire of the top (61 um), 3.4 ps below the
table at the total load at SS.

``scripts/check_top_level.py`` reads the four views directly and compares
them with the top's path reports:

- For every path into the block, the setup or hold time that the top
  applies, against the view's table at the slews of the clock pin and of the
  data pin.
- For every path out of the block, the clock-to-output delay, against the
  view's table at the slew of the clock pin and the load on the output pin.
- Rise and fall of every arc, and both the early and the late arc of each
  output.
- The period of every clock of the top, which must not be below the view's
  minimum period of that clock pin.

The check fails on a difference of more than 0.05 ps, on an arc of the view
that the top does not report, on a reported path that no arc of the view
explains, on a group with no arc where the table above expects arcs (or with
arcs where it expects none), on a missing view or report, and on a report
line that its reader cannot parse. It also fails when the worst setup or
hold slack of any path of the top is negative in any of the four sessions.
Each session writes these two figures with the timer's own worst-slack
report (``worst_max.rpt`` and ``worst_min.rpt``), and a missing report or a
figure that cannot be read fails as well. The check prints the sha256 of
each view that it reads, and whether the manifest lists the same sum, and
lists the worst setup and hold slack of each session in its table.
``make top-level-bad`` runs it with a setup table of ``adc2_data[17]``
raised by 2 ps in a copy of the SS view, the FF view missing, a line
inserted into a report, the ring outputs cut out of the reports and the
worst hold slack of ``func`` at SS set to -3 ps, and passes only if the
check names all five faults.

On the views of release 1.1.1 the repaired top had 608 registers, 131 clock
buffers and 54 hold buffers, and the global route closed without overflow.
The check compared 2,424 figures in ``func`` and 2,448 in ``shift`` at each
corner, and every one was within 0.002 ps of the view. Each of the four
views that it read has the sha256 that the manifest lists. Both modes give
the same arcs on every port except ``scan_en``. The arcs as the top read
them, in ps:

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
     - 15.5 to 36.4
     - 11.6 to 21.6
     - 3.4 to 11.4
     - 10.5 to 23.4
   * - ``core_rst_n``
     - ``core_clk``
     - -124.7 to -119.7
     - 189.7 to 203.6
     - -103.3 to -96.7
     - 140.8 to 153.7
   * - ``ring_in_valid``, ``ring_in_flit``
     - ``ring_clk``
     - 65.7 to 424.1
     - -44.1 to -13.6
     - 29.7 to 215.1
     - -17.0 to 3.0
   * - ``ring_rst_n``
     - ``ring_clk``
     - 87.6 to 90.0
     - -11.9 to -10.5
     - 38.2 to 39.9
     - 1.8 to 3.6
   * - ``scan_in[0]`` .. ``scan_in[3]``
     - ``fclkK``
     - 29.5 to 35.6
     - 6.9 to 19.2
     - 9.7 to 24.7
     - 5.2 to 20.6
   * - ``scan_in[4]``
     - ``ring_clk``
     - 210.5 to 211.4
     - -161.7 to -152.9
     - 119.8 to 128.8
     - -91.2 to -91.1
   * - ``scan_in[5]`` .. ``scan_in[31]``
     - ``core_clk``
     - -143.4 to -85.6
     - 173.1 to 220.5
     - -115.9 to -92.1
     - 142.4 to 167.7
   * - ``scan_en`` (``shift``)
     - every clock
     - 447.6 to 979.0
     - -654.3 to 242.0
     - 245.0 to 585.8
     - -404.9 to 170.8

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Clock-to-output SS
     - Clock-to-output FF
   * - ``ter_word``, ``ter_valid``
     - ``core_clk``
     - 382.1 to 460.0
     - 238.6 to 281.7
   * - ``fec_data``, ``fec_valid``
     - ``core_clk``
     - 394.6 to 572.6
     - 244.6 to 339.6
   * - ``ring_out_valid``, ``ring_out_flit``
     - ``ring_clk``
     - 135.7 to 172.0
     - 76.5 to 95.4
   * - ``scan_out[0]`` .. ``scan_out[3]``
     - ``fclkK``
     - 183.7 to 286.6
     - 105.3 to 166.6
   * - ``scan_out[4]``
     - ``ring_clk``
     - 363.9 to 419.4
     - 222.2 to 254.1
   * - ``scan_out[5]`` .. ``scan_out[31]``
     - ``core_clk``
     - 359.0 to 572.7
     - 233.3 to 353.3

Each clock-to-output range runs from the earliest early arc to the latest
late arc. Every clock of the top ran above the view's minimum period, the
nearest being ``core_clk`` in ``func`` at SS (740.7 ps against 726.9 ps).
The figures come from ``build/foulard_hdm/top/compare.txt``.

The arcs that the top reads move with the slews at the block's pins, so
the ranges of the padded pins differ from those of the unrepaired top by up
to 7.4 ps. Every figure stays within 0.002 ps of the view's table at the
slews of the repaired top.

Besides the top's reading of the views, the check holds the top's own
worst slack in each session to zero. The repair added two buffers in
front of ``scan_en``, one in front of each of ``scan_in[5]`` and
``scan_in[26]``, and two in front of each of the top's registers on
``ter_word``, ``ter_valid``, ``scan_out[6]``, ``scan_out[16]`` to
``scan_out[20]``, ``scan_out[28]`` and ``scan_out[30]``: 46
``BUFx2_ASAP7_75t_L`` and 8 ``BUFx4_ASAP7_75t_L`` in all. The worst
slacks of the top on the paths into and out of the block, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
     - Hold with wire delay, after
   * - ``func``
     - SS
     - 385.4
     - 385.4
     - 21.9
     - 21.9
     - 7.6
   * - ``func``
     - FF
     - 501.1
     - 501.1
     - 1.5
     - 6.1
     - 9.5
   * - ``shift``
     - SS
     - 8321.6
     - 8280.0
     - 21.9
     - 21.9
     - 7.6
   * - ``shift``
     - FF
     - 8896.7
     - 8871.8
     - -9.4
     - 6.1
     - 9.5

Before the repair the worst hold was -9.4 ps at FF in ``shift``, on
``scan_en``, and with wire delay, as the ``func`` session read the routed
layout, it was -15.4 ps at SS and -4.4 ps at FF, on the registers of
``scan_out[20]`` and ``ter_word[13]``. After it the worst hold in the
sessions is on ``scan_in[27]`` at FF, which needed no pad. The worst-slack
reports over all paths of the top give the same setup and hold figures
after the repair as the table. The setup, hold
and clock-to-output figures come from ``build/foulard_hdm/top/compare.txt``,
and those with wire delay from the layout tool's estimates in
``hold_func.log`` and ``hold_shift.log`` beside it. The layout, the two hold
sessions and the four timing sessions take about 10 s on 4 threads, and the
check 11 s. The clock tree arcs and the minimum pulse widths of the views
are not compared, and the top was not run through sign-off, detailed
routing, DRC or LVS.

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
     - the LEF, the four Liberty views and the netlist's module ports agree
       on names, directions and bus ranges; a file that cannot be parsed
       fails
   * - ``make check-view-timing``
     - the tables under Timing views and Scan, with at most 3 ps of optimism
       and 20 ps of pessimism for every port and clock, the clock tree arcs
       within 20 ps of the netlist's, and the resolved SDC within 0.5 ps of
       the project's own on every port slack; a missing port group, a port
       or clock timed on one side only, and an unparsed table line fail
   * - ``make top-level``
     - the top level above reads every arc of the four views within 0.05 ps
       of their tables, in both modes at both corners, and no path of the
       top has a negative setup or hold slack
   * - ``make check-lef-bad``, ``check-views-bad``,
       ``check-view-timing-bad``, ``top-level-bad``
     - each check on spoiled copies, which must fail and name every fault

The views were not run through sign-off, DRC or LVS. The only top level
that has read them is the one above.
