Foulard-HDM integration guide
=============================

``foulard_hdm`` is one flat ASAP7 block with 20 SRAM macros and 90,274
placed cells besides its taps and fillers. You place it as a hard macro. Its
ADC lanes enter on the west edge, the soft-symbol bus leaves on the east
edge, the register ring sits on the north edge and scan on the south edge.
Signals are routed on M1 to M7 and the supplies are pins on M9. The ports
and their behaviour are given in the interface description.

Release 1.2.1 is the current layout, commit ``dab1fc2``. Against release
1.1.1 it adds ``STATUS.OFS_RANGE`` (bit 7, see the interface description,
section "Registers"), the block sequencer's first-word decision takes the
core reset, and every lane read side is held after a core reset until all
four lanes run (see Resets). The ports, pins, floorplan, constraints and
budgets are those of release 1.1.1, and the shift-mode hold pads take a
margin of 12 ps (see Shift timing). Every spare cell is unused.

The earlier releases were each signed off in the run named here. Release
1.0 is commit ``308a466`` (run 021). Release 1.1 (commit ``6182b17``, run
029) was a new layout with a reserve of spare cells and the shift-mode
timing views. Release 1.1.1 (commit ``9896ba7``, run 032) kept that layout
and took the shift-mode hold pad off its one functional input. Release 1.2
(commit ``c2c4fdc``, run 035) added ``STATUS.OFS_RANGE`` to the 1.1.1
layout by a change in metal and vias alone.

The figures in this guide are those of the release 1.2.1 layout, from run
041: ``make signoff`` with the sign-off command's record, in a clean clone
of commit ``aaa006b``. Its final database has sha256
``68ca814eec78bd94...``. Each figure comes from
``build/foulard_hdm/7_final.odb``, the hand-off folder
``build/foulard_hdm/handoff/``, the sign-off command's report
(``build/signoff/foulard_hdm/report.json``) or the report named with it. A
figure that run 041 did not give names the run and the layout that it comes
from. The sign-off command gave SIGNOFF PASS in run 041, and every one of
the project's own checks passed.

Hand-off views
--------------

You build the views from the final database
(``build/foulard_hdm/7_final.odb``, written together with the final DEF
``build/foulard_hdm/final/foulard_hdm.def``) with::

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
     - 98,759 signal nets with their coupling capacitances
   * - ``foulard_hdm_func_ss.sdc``, ``foulard_hdm_func_ff.sdc``
     - ``func`` mode, port delays resolved at SS and at FF
   * - ``foulard_hdm_shift_ss.sdc``, ``foulard_hdm_shift_ff.sdc``
     - ``shift`` mode, port delays resolved at SS and at FF
   * - ``foulard_hdm_capture_spread.txt``
     - capture spread of every lane register at SS and FF
   * - ``foulard_hdm_spares.txt``
     - the spare-cell clusters, with place, contents and nearest unit (see
       Spare cells)
   * - ``manifest.rst``
     - commit and state of the tree, run, database, and the size and
       sha256 of every file

The manifest of run 041 names commit ``aaa006b`` with a clean tree, run
041 and the database ``68ca814eec78bd94...``, and lists the other 15 files.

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

The block's own power and static drop are those of the sign-off command in
run 041, at the typical corner on the testbench's sustained workload, with
``core_clk`` at 1.35 GHz and the lanes at 1.6 ns. The block draws 195.7 mW,
of which 126.8 mW is in the 20 macros: 90.0 mW from the power tables of the
kit's macro views, and the 36.8 mW that the specification assumes (2.0 mW
for each of the 16 ``fakeram7_64x256`` and 1.2 mW for each of the 4
``fakeregfile_128x64``), which the sign-off configuration adds to them.
With ideal supplies at the block's M9 straps, the worst static drop is
1.05% (7.32 mV) on ``VDD`` and 1.02% (7.14 mV) on ``VSS``, both at the
reorder buffer of tile 3. The drop of your grid adds to the block's, so the
two levels share the specification's 2.5% per rail.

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
SDC files of run 041, which OpenSTA writes from the hand-off netlist and
SPEF with the 5% derates and the project's input drivers. The port budgets
count from them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - SS early / late (ps)
     - FF early / late (ps)
   * - ``core_clk``
     - ``g_tile[1].u_tile.write_data_q[354]`` (SS),
       ``g_tile[2].u_tile.lms_step_q[1]`` (FF)
     - 305.02 / 353.78
     - 201.82 / 235.13
   * - ``fclk0``
     - ``u_lane0.entry[3][49]`` (SS), ``u_lane0.entry[1][54]`` (FF)
     - 76.98 / 95.36
     - 48.13 / 57.95
   * - ``fclk1`` .. ``fclk3``
     - one register of each lane
     - 77.52 to 77.88 / 95.74 to 96.05
     - 48.08 to 48.27 / 57.96 to 58.28
   * - ``ring_clk``
     - ``u_ring.ring_out_flit[29]`` (SS), ``u_ring.ring_out_flit[32]`` (FF)
     - 44.07 / 52.16
     - 28.43 / 33.12

The clock report of run 041 (``build/foulard_hdm/reports/clock_report.txt``)
gives the spread of each tree over all its sinks at SS and FF, as late
arrivals on extracted parasitics with the derates and a
``BUFx4_ASAP7_75t_L`` driver on each clock pin. ``core_clk`` reaches its
14,542 sinks, the 14,452 register and macro clock pins and the 90 spare
flip-flops, between 334.1 and 371.0 ps at SS (36.9 ps of skew) and between
223.1 and 249.6 ps at FF (26.4 ps). The specification allows an insertion
of at most 380 ps and a skew of at most 60 ps. The spare flip-flops are
clocked from branches of their own (see Spare cells), and the earliest pin
at both corners is a spare flip-flop's, of cluster ``c29`` at SS
(``spare_c29_dffhqnx1_2``) and of cluster ``c04`` at FF. The latest at both
corners is the clock pin of a macro of tile 1
(``g_tile[1].u_tile.u_bank0_lo.u_macro``). Each fclk reaches its 890 sinks
with at most 9.1 ps of skew at SS and 9.5 ps at FF, and ``ring_clk`` its 74
sinks with 1.2 ps at SS and 1.3 ps at FF. The clock tree arcs of the
Liberty views give the same trees from the block's pin, without a driver
(see Timing views).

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
       acknowledge. Every read side is then held at its lane's synchronized
       write pointer until all four write sides run, so a lane whose fclk
       is absent holds all four lanes. With every fclk running, the read
       sides leave reset together 7 to 13 cycles after the other core
       registers. ``fec_valid`` and ``ter_valid`` stay low. The ring node
       keeps running, and answers an access with status 01 while the core
       is in reset or leaving it. The lanes are unaligned afterwards, so
       the ADC must send its training pattern again once
       ``STATUS.LANE_RESET`` reads 0.
   * - ``ring_rst_n``
     - ``ring_clk``
     - The ring node drops any access in progress and any response waiting
       for a slot. ``ring_out_valid`` stays low and incoming flits are
       discarded. Through a synchronizer it also resets the core half of the
       ring crossing. The registers and the whole datapath run on.

The interface description gives the full behaviour of both resets, and
what a write in flight at a ring reset has done.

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
but not its clock-to-output and clock tree tables, so the view script
scales those tables by the same derates after writing them. Take the
block's cell out of your own derates, for example::

   set_timing_derate -early -cell_delay 1.0 [get_lib_cells */foulard_hdm]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells */foulard_hdm]

``make check-view-timing`` compares each view with the flat netlist and its
SPEF, both read from the hand-off folder in OpenSTA with the resolved SDC of
the same mode and corner and this derate setting. It also times the flat
netlist with the project's own constraints. The port delays are resolved in
OpenSTA, the timer that reads the hand-off files, because the layout tool's
timer can read the clock arrivals differently. On the 1.0 layout (run 017)
it read ``core_clk``'s arrivals 0.6 ps later at SS than OpenSTA on the same
netlist and SPEF, and the check failed on 275 setup slacks. The check
searches each input pin alone, because a search of a whole bus at once
missed some bits' worst setup paths on the 1.0 layout (run 020).

In run 041 the resolved SDC and the project's own constraints give the same
port slacks within 0.01 ps at both corners in both modes. The figures below
are from ``build/foulard_hdm/views/timing/compare.txt`` of that run.

The table gives the difference of the worst slack of each port, view minus
netlist, over each group of the ``func`` views, in ps. A positive
difference means that the view is optimistic. The ``shift`` views are
compared under Scan.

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
     - -0.11 to +0.15
     - -0.39 to -0.08
     - -0.07 to +0.21
     - -0.35 to -0.07
   * - ``core_rst_n``
     - ``core_clk``
     - -0.21
     - -0.10
     - -0.20
     - -0.24
   * - ``ter_word``, ``ter_valid``
     - ``core_clk``
     - -1.22 to -0.89
     - +0.20 to +0.49
     - -1.07 to -0.85
     - +0.27 to +0.51
   * - ``fec_data``, ``fec_valid``
     - ``core_clk``
     - -1.22 to -0.78
     - +0.03 to +0.53
     - -1.04 to -0.60
     - -0.01 to +0.47
   * - ``ring_rst_n``
     - ``ring_clk``
     - +0.04
     - -0.11
     - +0.03
     - -0.06
   * - ``ring_in_valid``
     - ``ring_clk``
     - -0.20
     - -6.60
     - -0.05
     - -2.57
   * - ``ring_in_flit``
     - ``ring_clk``
     - -3.94 to +0.03
     - -11.24 to -0.12
     - -2.04 to +0.04
     - -6.20 to -0.05
   * - ``ring_out_valid``, ``ring_out_flit``
     - ``ring_clk``
     - -0.40 to -0.24
     - +0.08 to +0.16
     - -0.23 to -0.15
     - +0.03 to +0.10
   * - ``scan_in``
     - the chain's clock
     - -2.21 to +0.52
     - -0.76 to +1.68
     - -2.36 to +0.52
     - -0.72 to +1.84
   * - ``scan_out``
     - the chain's clock
     - -1.29 to -0.04
     - -0.32 to +0.62
     - -1.13 to +0.07
     - -0.05 to +0.57

The differences within a few picoseconds are those of the tables: each arc
is the worst over rise and fall and over every register behind the pin,
looked up between table points, and the clock pin's slew enters the tables
while the netlist sees it at every sink.

The ring inputs' hold arcs are pessimistic by up to 11.24 ps at SS (on
``ring_in_flit[1]``) and 6.20 ps at FF. The layout tool's timer, which
writes the views, lowers a gate's earliest delay where several of its
inputs switch together, and the flat check's timer does not. Two ports
were traced at SS on the 1.0 layout (run 020):

- ``ring_in_flit[13]``'s path to its write-data register passes an
  ``AO32x1_ASAP7_75t_L`` whose A2 and A3 pins share the bit's net. The
  layout tool took 11.05 ps off that gate's falling delay, against the
  bit's difference of 11.2 ps.
- ``ring_in_valid``'s path to ``ring_out_flit[34]``'s register passes an
  ``AO332x1_ASAP7_75t_L`` whose C1 comes from ``ring_in_flit[34]``, a port
  with the same input delay. The layout tool took 6.77 ps off its falling
  delay (4.83 ps off its rising one), against the port's difference of
  6.6 ps.

In run 041 the same two ports read 10.47 ps and 6.60 ps at SS, on the same
registers. Their paths were not traced again, and the other bits were not
traced one by one. The views are on the safe side there and are not
changed.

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
     - 280.30 to 360.72
     - 282.30 to 363.03
     - 188.63 to 243.38
     - 190.52 to 245.62
   * - ``fclk0`` .. ``fclk3``
     - 67.85 to 92.23
     - 69.06 to 93.27
     - 40.47 to 57.79
     - 41.43 to 58.76
   * - ``ring_clk``
     - 40.02 to 48.34
     - 40.63 to 48.89
     - 25.88 to 31.26
     - 26.35 to 31.76

The minimum ``core_clk`` period in the ``func`` views is 732.2 ps at SS,
against the 740.7 ps of the specification.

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
summary from the final database of run 041:

.. list-table::
   :header-rows: 1

   * - Lane
     - SS min (ps)
     - SS max (ps)
     - FF min (ps)
     - FF max (ps)
   * - 0
     - -17.7
     - -10.2
     - -19.5
     - -12.4
   * - 1
     - -18.2
     - -11.1
     - -19.4
     - -12.7
   * - 2
     - -18.2
     - -10.9
     - -19.6
     - -12.5
   * - 3
     - -17.2
     - -11.0
     - -18.7
     - -12.4

Scan
----

Every flip-flop of the design is a scan flip-flop, in 32 chains that each
shift on their own domain's clock, so no chain crosses a domain and there is
no lockup latch or test clock mux. The spare flip-flops are on no chain.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and its clock is
the clock of that domain. The chain lengths below are those of the chain
table that the scan stage writes (``build/foulard_hdm/scan_chains.tsv``),
in run 041.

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
     - 535 (odd chains) or 534 (even chains)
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

The hold of the scan paths in ``shift`` is mended after routing by hold
pads, one ``BUFx2_ASAP7_75t_L`` each, on scan pins only, and the views
include them. The flow pads every scan pin whose hold slack in ``shift`` is
under 12 ps. In run 041 the layout holds 226 pads, 190 in front of scan
inputs (``SI``) and 36 in front of scan enable pins (``SE``). No functional
pin is padded, so nine of them stay under the margin in ``shift``, the
lowest at 8.3 ps at FF (``u_wbus_north.bus_data[366]``).

The scan arcs below are read from the views of run 041 at 20 ps of
transition on the clock and data pins and 10 fF on the outputs, over the
chains of each clock, in ps, as the comparison of ``make check-view-timing``
lists them (see Timing views). They count from the edge at the block's
clock pin, so they include the clock tree. A negative setup allows the data
to arrive after that edge, and a negative hold allows it to change before
it. The clock-to-output is the late arc (maximum) and the early arc
(minimum).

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
     - 41.36
     - 9.55
     - 231.50
     - 194.62
   * - ``fclk0``
     - 0
     - FF
     - 16.06
     - 14.36
     - 129.65
     - 110.49
   * - ``fclk1``
     - 1
     - SS
     - 15.01
     - 38.24
     - 287.76
     - 239.53
   * - ``fclk1``
     - 1
     - FF
     - 2.09
     - 27.08
     - 158.99
     - 135.51
   * - ``fclk2``
     - 2
     - SS
     - 28.20
     - 27.75
     - 247.96
     - 207.98
   * - ``fclk2``
     - 2
     - FF
     - 10.35
     - 19.98
     - 145.91
     - 125.53
   * - ``fclk3``
     - 3
     - SS
     - 34.37
     - 26.33
     - 295.27
     - 249.81
   * - ``fclk3``
     - 3
     - FF
     - 18.34
     - 14.70
     - 197.28
     - 166.71
   * - ``ring_clk``
     - 4
     - SS
     - 212.86
     - -149.49
     - 361.04
     - 316.57
   * - ``ring_clk``
     - 4
     - FF
     - 130.27
     - -92.71
     - 217.32
     - 190.21
   * - ``core_clk``
     - 5 to 31
     - SS
     - -167.58 to -30.51
     - 139.96 to 249.48
     - 463.34 to 572.07
     - 393.71 to 492.48
   * - ``core_clk``
     - 5 to 31
     - FF
     - -121.52 to -69.30
     - 133.18 to 174.20
     - 295.45 to 348.92
     - 254.11 to 301.69

``make check-view-timing`` compares the ``shift`` views with the flat
netlist and its SPEF under the resolved ``shift`` SDC, as it does the
``func`` views, with ``scan_in``, ``scan_out`` and ``scan_en`` grouped by
the clock of the registers at the other end. The differences are view
minus netlist over each group, in ps, from the comparison of run 041, and
a positive difference is optimistic.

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
     - -2.21 to +0.52
     - -0.76 to +1.68
     - -2.36 to +0.52
     - -0.72 to +1.84
   * - ``scan_in``
     - ``fclk0``
     - +0.16
     - -0.23
     - +0.13
     - -0.20
   * - ``scan_in``
     - ``fclk1``
     - -0.95
     - +0.82
     - -0.64
     - +0.69
   * - ``scan_in``
     - ``fclk2``
     - -0.75
     - +0.80
     - -0.86
     - +0.94
   * - ``scan_in``
     - ``fclk3``
     - -1.44
     - +1.61
     - -2.13
     - +1.73
   * - ``scan_in``
     - ``ring_clk``
     - -0.11
     - -0.06
     - -0.10
     - +0.03
   * - ``scan_out``
     - ``core_clk``
     - -1.29 to -0.72
     - +0.09 to +0.62
     - -1.13 to -0.70
     - +0.05 to +0.57
   * - ``scan_out``
     - ``fclk0``
     - -0.41
     - +0.30
     - -0.35
     - +0.23
   * - ``scan_out``
     - ``fclk1``
     - -0.59
     - +0.23
     - -0.47
     - +0.25
   * - ``scan_out``
     - ``fclk2``
     - -0.46
     - +0.17
     - -0.57
     - +0.39
   * - ``scan_out``
     - ``fclk3``
     - -0.52
     - +0.31
     - -0.44
     - +0.24
   * - ``scan_out``
     - ``ring_clk``
     - -0.03
     - -0.32
     - +0.07
     - -0.05
   * - ``scan_en``
     - ``core_clk``
     - -0.38
     - -0.81
     - +0.66
     - -0.69
   * - ``scan_en``
     - ``fclk0``
     - +0.23
     - -0.39
     - +0.24
     - -0.29
   * - ``scan_en``
     - ``fclk1``
     - +0.01
     - -0.36
     - +0.41
     - -0.30
   * - ``scan_en``
     - ``fclk2``
     - -0.65
     - -0.40
     - +0.24
     - -0.30
   * - ``scan_en``
     - ``fclk3``
     - -0.24
     - -0.35
     - +0.56
     - -0.32
   * - ``scan_en``
     - ``ring_clk``
     - -0.15
     - -0.15
     - -0.10
     - +0.14
   * - ``scan_mode``
     - 
     - untimed
     - untimed
     - untimed
     - untimed
   * - other ports
     - their domain's
     - -3.94 to +0.15
     - -11.24 to +0.53
     - -2.04 to +0.21
     - -6.20 to +0.51

The other ports keep their ``func`` differences in ``shift``, within 0.01 ps
(``ring_in_flit``'s hold up to 11.24 ps pessimistic at SS, see Timing
views). The clock tree arcs of the ``shift`` views equal those of the
``func`` views.

The ``shift`` SDC gives ``scan_en`` an input delay against each of the six
clocks. The lane and ring crossings are bounded by ``set_max_delay
-ignore_clock_latency``, which would take the capturing domain's tree out of
``scan_en``'s setup time, and a timing view cannot leave that tree out. The
paths of ``scan_en`` between ``core_clk`` and each lane and ring domain,
both ways, are therefore bounded by a ``set_max_delay`` of one period (10
ns) that names the port. It takes priority over the crossing bound, so these
paths keep their clock latency. A false path in its place would leave them
unbounded, since a false path overrides the crossing bound. The other
pairings of ``scan_en`` are timed as ordinary paths. The bounds are set
once the netlist holds scan flip-flops. The views and hand-off SDC of run
041 were written with these bounds, and every ``scan_en`` difference in the
table above is within 0.81 ps at both corners.

Scan enable window
~~~~~~~~~~~~~~~~~~

In ``shift`` your ``scan_en`` driver must keep the block's ``scan_en`` pin
stable from the setup time before to the hold time after every rising edge
of each clock, as that edge arrives at the block's pin of that clock. The
window below is read from the ``scan_en`` arcs of the ``shift`` views of run
041 at 20 ps of transition on the clock and data pins, as the larger figure
of a rising and a falling ``scan_en``, in ps. A negative hold allows
``scan_en`` to change that long before the edge. With the same transition
of 10 to 40 ps on both pins the figures move by up to 3.12 ps, and with each
pin anywhere in that range by up to 9.44 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``core_clk``
     - 862.15
     - 232.31
     - 530.56
     - 164.90
   * - ``fclk0``
     - 573.90
     - -8.48
     - 344.37
     - -3.91
   * - ``fclk1``
     - 471.76
     - -67.84
     - 297.54
     - -43.99
   * - ``fclk2``
     - 1025.10
     - -410.85
     - 643.86
     - -273.08
   * - ``fclk3``
     - 824.07
     - -158.73
     - 517.96
     - -119.51
   * - ``ring_clk``
     - 1062.79
     - -726.57
     - 666.58
     - -461.79

With the six edges together at the pins, the window runs from 1062.79 ps
before the edge (``ring_clk`` at SS) to 232.31 ps after it (``core_clk`` at
SS), and ``scan_en`` may change in the rest of the 10 ns shift period. The
hold against ``core_clk`` is the one that a driver clocked by ``core_clk``
can miss, because the block's ``scan_en`` tree reaches registers clocked
later than its ``core_clk`` pin. The top level under Reading the views from
a top level meets the window with 10.4 ps to spare at FF, without a hold
pad on ``scan_en``.

Spare cells
-----------

The block holds a reserve of 1,350 spare cells in 30 clusters of 45, so
that a late logic fix inside the block can be made by changing metal and
vias alone. Their inputs are tied low within the cluster and their outputs
are open, so they do nothing until a change wires them in. In release 1.2.1
every spare cell is unused. The kit of a cluster and the rules by which the
clusters are spread are given in the specification, section "Spare cells".

``foulard_hdm_spares.txt`` lists the clusters of the final layout, one a
line, with their centre and the box that their cells span, in um from the
block's south-west corner, their cell count and area, and the unit of the
design nearest to the centre with its distance. A line below the table
gives the kit. In run 041 the report lists 30 clusters of 45 cells and
4.97 um2 each. Ten lie along the front end on the west side, 18 among the
engine tiles, one beside the result merger and one beside the ring
registers. The last two lie just south of their unit in the narrow east
strip.

The three spare flip-flops of each cluster are already clocked from
``core_clk`` and are on no scan chain, so you need no clock wiring for a
change that uses one. The lane and ring domains have no spare flip-flops
of their own. The clock tree is built and balanced without the spares, and
each cluster then gets a clock branch of its own. The branch starts with a
copy of the nearest leaf driver that drives registers alone, placed beside
that driver and fed from its input. The copy drives the wire out to the
cluster's flip-flops alone, so no leaf net of the registers is stretched
out to a cluster. A cluster 55 um or more from such a driver gets a second
stage, one ``BUFx12f_ASAP7_75t_L`` half-way, and its branch starts one level
higher, from the input of the buffer that drives the leaf driver. No branch
has more than these two stages, and the branches are then padded together
with the register leaves. The last buffer of each branch is named after its
cluster (``clock_spare_c22`` for cluster ``c22``). In run 041 the branches
take 36 buffers, 30 copies and six ``BUFx12f_ASAP7_75t_L``. Cluster
``c22``, beside tile 3, lies farthest from such a driver, 121.9 um. A spare
flip-flop therefore has a clock arrival of its own, which can differ from
that of the registers beside it, and the earliest ``core_clk`` pin of the
block is a spare flip-flop's at both corners (see Clocks). When you time a
change that uses a spare flip-flop, take its clock arrival from the
hand-off netlist and SPEF.

A metal-only change takes its cells from a cluster beside the logic that
it changes, and the report's last column names the unit beside each
cluster. Each cell that the change uses is taken off its tie net and wired
in on the routing layers, and the base layers stay as they are. After such
a change you receive a new hand-off folder, whose manifest names the new
database. Its GDS keeps the base layers, and its netlist, SPEF and timing
views change with the fix, so you time the block again with them.

Estimates
---------

The kit's ``fakeram7_64x256`` and ``fakeregfile_128x64`` come with a timing
view at the typical corner only, and their GDS are empty. The block times
them with a 10% derate at both corners. These figures rest on them and are
therefore estimates: the ``core_clk`` insertion and skew, which include the
macro clock pins; the minimum periods of the views; every path into or out
of a macro; the power and the IR drop, whose macro share of 126.8 mW rests
on the kit views' power tables and the specification's assumed 36.8 mW. The
GDS holds the macros as black boxes, so DRC and LVS do not see inside them.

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
the top the two readings differ by tens of ps, and on the views of release
1.1.1 (database ``496c7111``) each found hold misses before the repair that
the other passed. The new buffers are legalized around the other cells and
their nets are routed again. The block is a fixed macro, so only the top's
own nets get buffers. The parasitics are estimated from the global routes
of the repaired layout, in one SPEF file a corner.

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

In run 041 the repaired top had 608 registers, 118 clock buffers and 98
hold buffers, and the global route closed without overflow. The check
compared 2,424 figures in ``func`` and 2,448 in ``shift`` at each corner,
and every one was within 0.002 ps of the view. Each of the four views that
it read has the sha256 that the manifest lists. Both modes give the same
arcs on every port except ``scan_en``. The arcs as the top read them, in
ps:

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
     - 20.8 to 37.3
     - 9.9 to 21.0
     - 3.5 to 11.9
     - 9.2 to 23.4
   * - ``core_rst_n``
     - ``core_clk``
     - -108.6 to -105.4
     - 188.3 to 193.8
     - -100.0 to -96.0
     - 143.7 to 155.4
   * - ``ring_in_valid``, ``ring_in_flit``
     - ``ring_clk``
     - 66.1 to 373.2
     - -42.4 to -14.7
     - 30.1 to 190.5
     - -16.1 to 2.1
   * - ``ring_rst_n``
     - ``ring_clk``
     - 112.0 to 118.9
     - -25.4 to -23.0
     - 54.8 to 55.5
     - -4.0 to -3.7
   * - ``scan_in[0]`` .. ``scan_in[3]``
     - ``fclkK``
     - 22.8 to 48.8
     - -2.0 to 25.5
     - 6.4 to 24.9
     - 3.3 to 21.8
   * - ``scan_in[4]``
     - ``ring_clk``
     - 222.7 to 223.7
     - -173.5 to -160.6
     - 126.1 to 133.9
     - -97.3 to -96.3
   * - ``scan_in[5]`` .. ``scan_in[31]``
     - ``core_clk``
     - -162.3 to -23.9
     - 125.3 to 241.3
     - -120.2 to -67.5
     - 127.3 to 170.9
   * - ``scan_en`` (``shift``)
     - every clock
     - 475.6 to 1069.2
     - -769.1 to 229.5
     - 273.8 to 668.2
     - -475.7 to 164.8

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Clock-to-output SS
     - Clock-to-output FF
   * - ``ter_word``, ``ter_valid``
     - ``core_clk``
     - 407.5 to 485.1
     - 250.7 to 296.6
   * - ``fec_data``, ``fec_valid``
     - ``core_clk``
     - 413.9 to 531.3
     - 260.9 to 334.2
   * - ``ring_out_valid``, ``ring_out_flit``
     - ``ring_clk``
     - 134.1 to 172.6
     - 75.5 to 95.6
   * - ``scan_out[0]`` .. ``scan_out[3]``
     - ``fclkK``
     - 179.2 to 292.5
     - 101.3 to 194.1
   * - ``scan_out[4]``
     - ``ring_clk``
     - 324.9 to 369.7
     - 197.2 to 225.0
   * - ``scan_out[5]`` .. ``scan_out[31]``
     - ``core_clk``
     - 385.7 to 553.1
     - 247.8 to 340.4

Each clock-to-output range runs from the earliest early arc to the latest
late arc. Every clock of the top ran above the view's minimum period, the
nearest being ``core_clk`` in ``func`` at SS (740.7 ps against 732.2 ps).
The figures come from ``build/foulard_hdm/top/compare.txt``. The arcs that
the top reads move with the slews and loads at the block's pins, and the
check reads each view's table at those of the repaired top.

Besides the top's reading of the views, the check holds the top's own
worst slack in each session to zero. The ``func`` session found 44 hold
misses with wire delay, all on the top's registers behind the block's
outputs. Its repair put two buffers in front of each register on
``ter_word``, ``ter_valid``, 16 bits of ``fec_data`` and 13 bits of
``scan_out``, and a third on four bits of ``ter_word`` and two of
``scan_out``: 58 ``BUFx2_ASAP7_75t_L`` and 40 ``BUFx4_ASAP7_75t_L`` in
all. Its pass without wire delay and the ``shift`` session, which starts
from that result, found no miss and added nothing. The worst slacks of
the top on the paths into and out of the block after the repair, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Hold with wire delay, before
     - Hold with wire delay, after
   * - ``func``
     - SS
     - 316.5
     - 50.7
     - -23.5
     - 6.1
   * - ``func``
     - FF
     - 530.1
     - 15.5
     - -11.6
     - 7.3
   * - ``shift``
     - SS
     - 8203.8
     - 50.7
     - 6.1
     - 6.1
   * - ``shift``
     - FF
     - 8803.5
     - 10.4
     - 7.3
     - 7.3

The setup and hold columns are those of the timing sessions, without wire
delay. Before the ``func`` repair the worst hold with wire delay was on the
register of ``scan_out[29]`` at SS. After it the worst hold in the sessions
is on ``scan_en`` at FF in ``shift``, which needed no pad. The worst-slack
reports over all paths of the top give the same setup and hold figures as
the table. The setup, hold and clock-to-output figures come from
``build/foulard_hdm/top/compare.txt``, and those with wire delay from the
layout tool's estimates in ``hold_func.log`` and ``hold_shift.log`` beside
it. The clock tree arcs and the minimum pulse widths of the views are not
compared, and the top was not run through sign-off, detailed routing, DRC
or LVS.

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
