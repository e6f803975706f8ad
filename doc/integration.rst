Foulard-HDM integration notes
=============================

``foulard_hdm`` is one flat ASAP7 block of 207.036 x 308.340 um, routed on
M1 to M7, with its supplies on M9 and 20 SRAM macros inside. You place it as
a hard macro. Its ADC lanes enter on the west edge, the soft-symbol bus
leaves on the east edge, the register ring sits on the north edge and scan
on the south edge. Three vertical bands of M7 over the block are left free
for your buses. The ports and their behaviour are given in the interface
description. The block is not yet signed off, so these views come from the
best routed layout so far.

Hand-off views
--------------

You build the views with::

   make handoff THREADS=4

This writes ``build/foulard_hdm/handoff/``, and the logs and the working
files go to ``build/foulard_hdm/views/``. Every view except the SDC is taken
from the final routed database (``build/foulard_hdm/7_final.odb``, written
together with the final DEF), and the GDS is the final one. The LEF and the
netlist come from one session, and each Liberty view and each SPEF from a
session of its own, because a session with both corners loaded writes the
slow clock-to-output into the fast view. The whole target took 71 s and at
most 1.6 GB with four threads. It rebuilds the layout only when the
layout's own inputs have changed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
     - Content
   * - GDS
     - ``foulard_hdm.gds``
     - 167 MB
     - the final layout, with the cells' layouts merged in
   * - LEF abstract
     - ``foulard_hdm.lef``
     - 97 kB
     - size, 616 pins, obstructions, M7 open in the three bands
   * - Liberty, slow
     - ``foulard_hdm_ss.lib``
     - 1.6 MB
     - SS, 0.63 V, 100 C, times in ps and loads in fF
   * - Liberty, fast
     - ``foulard_hdm_ff.lib``
     - 1.6 MB
     - FF, 0.77 V, 0 C
   * - Netlist
     - ``foulard_hdm.v``
     - 11.5 MB
     - 93,136 instances, without the fillers and taps
   * - SPEF, slow and fast
     - ``foulard_hdm_ss.spef``, ``foulard_hdm_ff.spef``
     - 143 MB each
     - 102,855 signal nets with their couplings, in ns, pF and ohm
   * - SDC
     - ``foulard_hdm_func.sdc``, ``foulard_hdm_shift.sdc``
     - 5 kB each
     - the block's constraints for the ``func`` and ``shift`` modes, in ps

The kit gives one set of extraction rules, so both SPEF files hold the same
values. They carry the corner in their names so that you can read each with
``read_spef -corner``. The netlist leaves out the fillers and tap cells
because they have no timing view. The DEF-level netlist with them is
``build/foulard_hdm/final/foulard_hdm.v``.

The SDC files source the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``), which sets the port delays from the mean clock
arrival at the block's registers. You need that file wherever you read
them.

The Liberty views are written from the functional constraints without their
``set_driving_cell`` line, because the timing-model writer counts the clock
port's driving cell into every arc. The arcs are tables of the input
transition, so your own drivers set the slew. The 5% derate of the
specification and the 10% derate of the macros are in the views. Two
properties of the views need care:

- They are written in ``func`` mode only. ``scan_en`` and ``scan_mode`` are
  held at 0 there, so these two pins have no arcs. Time the shift mode with
  the netlist, the SPEF and ``foulard_hdm_shift.sdc``.
- The model writer leaves out path exceptions with ``-to``. The block's only
  such exceptions bound its own clock-domain crossings, and no port of the
  views has an arc against a clock other than its own.

The header line of the LEF and of each Liberty view, and the program and
version lines of each SPEF, name the layout tool and its version. The
Liberty views have no supply pins, so VDD and VSS stand only in the LEF.

Pins
----

Signal pins are 0.024 um wide and reach 0.084 um into the block from its
edge. Positions are the pin centres from the final DEF, in um from the
south-west corner of the die.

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

M7 bands
--------

A third of the M7 tracks over the block is yours. The block leaves three
vertical bands over its macro columns with no M7 shape at all, power vias
included. Each band is one ninth of the core width (202.72 um), 22.524 um
wide, and runs over the whole height of the die.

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

The LEF closes M7 from the south edge to the north edge in the four
stretches between the bands and the die edges, and leaves the bands open.
M1 to M6, M8 and M9 are closed over the whole die. Route no signal on M8 or
M9 over the block. The specification derives the bands in its Floorplan
section.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9, 19 straps each, 1.6 um wide at a pitch
of 10.8 um, running from y 2.151 to y 306.189. The first ``VDD`` strap lies
at x 6.56 to 8.16 and the first ``VSS`` strap at x 3.36 to 4.96. Connect
your grid to every strap. The block's own static drop was 1.04% in run 010.
The specification gives this block the whole 2.5% limit, as the only level
so far. The drop of your grid adds to the block's, so the two levels must
share the chip's budget.

Clocks
------

The figures below are from ``runs/reports/clock_report.txt`` of run 011,
taken on the patched layout before the fillers were added. They are the late
arrival of the rising edge at every register and macro clock pin, with
extracted parasitics, the 5% derate and a ``BUFx4_ASAP7_75t_L`` driver on
each clock port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Latest at SS (ps)
     - Skew at SS (ps)
     - Latest at FF (ps)
     - Skew at FF (ps)
   * - ``core_clk``
     - 14,327 (20 macros)
     - 357.2
     - 49.3
     - 254.0
     - 58.8
   * - ``fclk0`` .. ``fclk3``
     - 890 each
     - 97.4 to 98.6
     - 7.3 to 7.9
     - 60.3 to 61.2
     - 7.6 to 8.5
   * - ``ring_clk``
     - 74
     - 49.9
     - 0.8
     - 32.2
     - 0.9

The specification allows a ``core_clk`` insertion of at most 380 ps and a
skew of at most 60 ps for every clock. The fast-corner ``core_clk`` skew
leaves 1.2 ps of margin. The Liberty views give the tree delays from the
port without a driver. At a clock transition of 0 ps, ``core_clk`` reaches
its sinks after 269.5 to 327.0 ps at SS and 173.1 to 236.0 ps at FF, and
``fclk0`` after 67.7 to 82.4 ps and 41.6 to 52.9 ps. The minimum
``core_clk`` period in the views is 731.1 ps at SS and 437.2 ps at FF,
against the 740.7 ps of the specification.

Capture spread
--------------

For each ADC lane, the capture spread is the data delay from the pin minus
the clock delay from the fclk port, across the lane's 96 capture registers.
The specification allows -110 to +80 ps. The figures are from
``runs/reports/capture_spread.txt`` of run 011, on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Lane
     - SS min (ps)
     - SS max (ps)
     - FF min (ps)
     - FF max (ps)
   * - 0
     - -37.3
     - -5.5
     - -23.0
     - -13.4
   * - 1
     - -36.4
     - -6.5
     - -23.5
     - -14.2
   * - 2
     - -28.2
     - -4.2
     - -18.6
     - -12.6
   * - 3
     - -38.0
     - -5.0
     - -24.0
     - -11.5

Port timing in the views
------------------------

The table gives the late clock-to-output of the Liberty views over each
bus, read at a clock transition of 0 ps and a load of 10 fF. The figures
include the clock tree, and come from the views that ``make handoff`` built
on the layout of run 011.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clock
     - SS (ps)
     - FF (ps)
   * - ``fec_data``
     - ``core_clk``
     - 430.5 to 530.4
     - 258.8 to 307.4
   * - ``ter_word``
     - ``core_clk``
     - 429.8 to 477.1
     - 267.5 to 290.2
   * - ``ring_out_flit``
     - ``ring_clk``
     - 160.7 to 172.7
     - 90.9 to 94.1

Every data input has setup and hold arcs against its own clock. The ADC
inputs need 6.4 to 32.3 ps of setup and 7.9 to 37.8 ps of hold at SS, and
-3.5 to 12.2 ps of setup and 6.9 to 30.1 ps of hold at FF, at 0 ps
transitions.

SRAM timing models
------------------

The kit's ``fakeram7_64x256`` and ``fakeregfile_128x64`` come with an
abstract timing model at the typical corner only, and their GDS are empty.
The block times them with a 10% derate at both corners. Every figure that
rests on them is therefore an estimate: the ``core_clk`` insertion and skew,
which include the macro clock pins, the minimum periods of the views, and
every path into or out of a macro. The GDS holds the macros as black boxes,
so DRC and LVS do not see inside them.

Checks on the views
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Result
   * - ``make check-lef``
     - every signal and supply pin of the final DEF is in the LEF, on the
       same layer, side and shape, with the same direction; the macro size
       equals the DIEAREA; no M7 obstruction or pin shape lies in a band,
       with the bands computed as in the floorplan check; M7 is closed in
       full between the bands
     - pass, 616 pins, 4 M7 obstructions
   * - ``make check-lef-bad``
     - the same check on a copy with an M7 obstruction across band 1 and
       the pin ``fec_valid`` dropped must fail and name both
     - pass, the check failed on both
   * - Liberty views, read once
     - one cell ``foulard_hdm``, a pin for each of the 614 signal ports,
       setup and hold on every data input and clock-to-output on every
       output against its clock, SS clock-to-output above FF on every output
     - all held, 151 of 151 outputs slower at SS

The check-floorplan-routed target proves on the routed DEF that no M7 shape
lies in a band. The views themselves were not run through sign-off, DRC or
LVS, and no top level has read them yet.
