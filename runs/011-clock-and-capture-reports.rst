Clock and capture reports
=========================

Two reports now judge the patched layout (``7_eco.odb``) against the clock
targets of the specification. Both read the database at the slow and fast
corners with ``func.sdc``, extract parasitics with the flow's own rules, and
end in a PASS or FAIL line. The flow defines no typical corner, so none is
reported.

::

   make clock-report     # build/foulard_hdm/reports/clock_report.txt
   make capture-spread   # build/foulard_hdm/reports/capture_spread.txt

``flow/clock_report.tcl`` takes the late arrival of the rising edge, derates
included, at every register and macro clock pin of each clock. It fails on a
core_clk insertion above 380 ps, on a skew above 60 ps for core_clk or any
fclk, on a core_clk tree that reaches no macro, on a missing clock, and on a
register clock pin that no clock reaches. ``flow/capture_spread.tcl`` times
the late path from each ADC pin to its capture register's D pin
(``u_lane{k}.capture_q[*]``) and subtracts the late clock arrival at that
register's CK pin, from the fclk port. It fails when a lane's spread leaves
-110 to +80 ps at either corner, or when a lane has other than 96 registers
or timed paths. Each took about 15 s with 4 threads. The limits are make
variables (``CORE_INSERTION_LIMIT``, ``CLOCK_SKEW_LIMIT``, ``SPREAD_MIN``,
``SPREAD_MAX``), and ``REPORT_DB`` and ``REPORTS`` choose the database and
the output folder.

Results
-------

Both targets pass.

.. list-table:: Clock trees on the patched layout (ps)
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Earliest
     - Latest
     - Mean
     - Skew
   * - slow
     - core_clk (20 macros)
     - 14,327
     - 307.8
     - 357.2
     - 337.2
     - 49.3
   * - slow
     - fclk0 to fclk3
     - 890 each
     - 90.2 to 90.9
     - 97.4 to 98.6
     - 94.9 to 95.4
     - 7.3 to 7.9
   * - slow
     - ring_clk
     - 74
     - 49.1
     - 49.9
     - 49.5
     - 0.8
   * - fast
     - core_clk (20 macros)
     - 14,327
     - 195.2
     - 254.0
     - 225.2
     - 58.8
   * - fast
     - fclk0 to fclk3
     - 890 each
     - 52.7 to 52.9
     - 60.3 to 61.2
     - 57.6 to 57.9
     - 7.6 to 8.5
   * - fast
     - ring_clk
     - 74
     - 31.3
     - 32.2
     - 31.8
     - 0.9

Note that the core_clk skew at the fast corner, 58.8 ps, leaves 1.2 ps of
margin. The arrivals carry the 5% late derate on every sink and no CRPR, so
this skew is about 5% above the tree's own.

.. list-table:: Capture spread, data delay minus clock delay (ps)
   :header-rows: 1

   * - Lane
     - Slow min
     - Slow max
     - Slow mean
     - Fast min
     - Fast max
     - Fast mean
   * - 0
     - -37.3
     - -5.5
     - -18.9
     - -23.0
     - -13.4
     - -17.3
   * - 1
     - -36.4
     - -6.5
     - -19.7
     - -23.5
     - -14.2
     - -17.4
   * - 2
     - -28.2
     - -4.2
     - -14.6
     - -18.6
     - -12.6
     - -15.7
   * - 3
     - -38.0
     - -5.0
     - -21.5
     - -24.0
     - -11.5
     - -17.9

Every lane stays at least 72 ps inside the lower limit and 84 ps inside the
upper one. The data delay of 32 to 92 ps includes the hold buffers of run 009.

Failing inputs
--------------

Each report was seen to fail. With limits tightened on purpose
(``CLOCK_SKEW_LIMIT=5`` and ``SPREAD_MAX=-30``, output in
``reports/bad/``), both exit non-zero with every clock and lane listed:

::

   miss: core_clk skew 58.8 ps at fast exceeds 5 ps
   FAIL clock trees: core_clk insertion <= 380 ps, skew <= 5 ps at slow and fast
   miss: lane 3 at fast spreads -24.0 to -11.5 ps, outside -110 to -30 ps
   FAIL capture spread: every lane within -110 to -30 ps at slow and fast

A spoiled copy of the database, with the clock pin of
``u_lane0.capture_q[0]`` disconnected and ``u_lane1.capture_q[5]`` removed,
failed both at the default limits:

::

   miss: 1 register clock pins carry no clock
   FAIL clock trees
   miss: lane 0 at slow has 95 timed capture paths, not 96
   miss: lane 1 has 95 capture registers, not 96
   FAIL capture spread

The first version of the clock report passed that copy, because a register
without a clock simply drops out of the sinks. The check for unclocked
register pins was added for that reason. A database that does not exist
stops make before the layout tool starts.

Not checked: the shift mode, and the sign-off tool's own extraction, which
reads a few ps more pessimistic than the flow's.
