Timing views of the shift mode
==============================

``make handoff`` now writes Liberty views of the ``shift`` mode at SS and
FF (``foulard_hdm_shift_ss.lib``, ``foulard_hdm_shift_ff.lib``), each in a
session of its own from ``constraints/shift.sdc`` without its
``set_driving_cell`` line, as the ``func`` views are written. The run was
made on the 1.0 layout (database ``3a577386``) with ``THREADS=4`` and
``HANDOFF_RUN=022``. ``check-views`` reads the four views, and
``check-view-timing`` times each ``shift`` view against the flat netlist and
its SPEF for every port group: ``scan_in`` and ``scan_out`` by chain clock,
``scan_en`` against each clock, and the clock pins.

Finding
-------

Every group was within the check's 3 ps of optimism except ``scan_en``
against the four lane clocks at SS:

::

   scan_en setup against fclk0 in shift at SS: view slack 5350.61 ps, netlist 5336.28 ps
   scan_en setup against fclk1 ... 5096.93 / 5082.12     fclk2 ... 4902.61 / 4887.41     fclk3 ... 4835.79 / 4833.33

``scan_en`` has an input delay against every clock, and the pairing of the
``core_clk`` delay with a lane's registers fell under the lane crossing's
``set_max_delay -ignore_clock_latency``, which leaves the lane's tree out of
the required time on the netlist. A view's setup arc holds the tree and
cannot leave it out. At FF the differences were within 0.3 ps, and all these
paths have over 4.8 ns of slack.

Fix
---

``constraints/shift.sdc`` now makes the setup of every pairing of one
domain's ``scan_en`` delay with another domain's registers false, with its
reason written beside it, and keeps hold on every pairing. The hold ECO
pads the same pins with it, and the final database of run 026 came out the
same (sha256 ``4047c920``). The views and their comparison were run again
on the layout of run 026 in the sign-off of release 1.1 (run 028).

Other groups
------------

On the 1.0 layout the ``shift`` view minus the netlist was -2.9 to +0.5 ps
for ``scan_in`` against ``core_clk`` (setup) and -0.7 to +2.2 ps (hold),
within 1.5 ps for the lane and ring chains, and -1.3 to +0.5 ps for
``scan_out``. The other ports matched their ``func`` differences within
0.01 ps, and the resolved constraints matched the project's own within
0.01 ps on 1,212 ``func`` and 1,224 ``shift`` port slacks a corner. Each
table of the flat netlist took 7 to 18 minutes in the timer.
