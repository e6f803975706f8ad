View timing of the ring inputs
==============================

Run 017's ``make check-view-timing`` passed, but the ring inputs read up to
15.7 ps pessimistic in the Liberty views, and the cause was not known. This
run traced it on the final layout of commit ``a9744a7``. The final database
is the same as that of runs 017 and 018: sha256 ``3a577386`` at the start.
The hand-off folder was rebuilt with ``make handoff THREADS=4``.

Setup: the check's search
-------------------------

The check searched each input bus at once, with 50 paths to each register.
The ring node's write-data and output registers are each reached by
``ring_in_valid`` and by several ``ring_in_flit`` bits. A bit whose worst
path was not among a register's 50 was then read at a better path, and the
netlist side looked better than it is. A copy of the check's timing script
searched each ring input pin alone, with the worst path to each endpoint.
The worst setup difference of ``ring_in_flit`` fell from -15.7 to -4.0 ps at
SS and from -5.4 to -2.1 ps at FF. Its hold figures did not change.
``flow/view_timing.tcl`` now searches every input pin alone.

Hold: the layout tool's delay calculator
----------------------------------------

The hold differences stayed at -11.2 ps (SS) and -6.2 ps (FF), almost the
same on every ``ring_in_flit`` bit. Three probes on ``ring_in_flit[13]``, whose
worst hold path ends at ``u_ring.access_wdata[13]``:

* Both the view and the flat constraints without their
  ``set_timing_derate`` lines: the view was still 12.0 ps pessimistic, so the
  derates are not the cause.
* The view written without ``set_clock_uncertainty``: its hold table did not
  change, so the uncertainty is not counted twice.
* The same path in the layout tool, on the final database with the view's
  constraints: its data path was 11 ps shorter than OpenSTA's, all of it in
  one gate. ``_113779_`` is an ``AO32x1_ASAP7_75t_L`` whose A2 and A3 pins are
  both on ``net390``, the buffered bit. The layout tool's delay calculator
  took 11.05 ps off the gate's falling delay (and 1.14 ps off its slew)
  because those two inputs switch together, while OpenSTA used the cell's
  table delay (34.78 ps before derating, in both tools).

So the views, written by the layout tool, hold the shorter earliest delay,
and OpenSTA's flat timing does not. The difference comes from the model
writer's delay calculation and lies on the safe side for hold, so the views
are not changed.

After the release (run 021), ``ring_in_valid``'s hold difference of -6.6 ps
at SS was traced the same way, on the same database and constraints. Its
worst hold path ends at ``u_ring.ring_out_flit[34]`` and passes
``_118547_``, an ``AO332x1_ASAP7_75t_L``. Its C2 is ``ring_in_valid``'s
buffered net, and its C1 comes from ``ring_in_flit[34]``, whose input delay
is the same. The layout tool took 6.77 ps off the gate's falling delay
and 4.83 ps off its rising one, because those inputs switch together. The
other ``ring_in_flit`` bits were not traced gate by gate.

The check with the new search
-----------------------------

``make -j 6 check-view-timing THREADS=4`` with the changed script passed in
22 minutes: the resolved and the project's constraints gave the same port
slacks within 0.01 ps, the most optimistic port was 2.24 ps
(``scan_in`` hold at FF), and the worst pessimism was the 11.2 ps above.
Against run 017's ``compare.txt``, every line is the same except the
``ring_in_flit`` setup minimum at both corners. The ring rows::

   ports            check  corner  timed  netlist_worst  view_worst  diff_min  diff_max
   ring_in_valid    setup  SS          1        4728.91     4728.72     -0.19     -0.19
   ring_in_valid    hold   SS          1          65.47       58.87     -6.60     -6.60
   ring_in_flit     setup  SS         36        4815.49     4815.25     -3.99      0.11
   ring_in_flit     hold   SS         36          42.89       39.33    -11.20     -0.12
   ring_in_valid    setup  FF          1        4953.11     4953.01     -0.10     -0.10
   ring_in_valid    hold   FF          1          29.72       28.38     -1.34     -1.34
   ring_in_flit     setup  FF         36        4999.73     4999.62     -2.06      0.09
   ring_in_flit     hold   FF         36          15.30       13.47     -6.22     -0.11

doc/integration.rst gives the whole table from this run.
