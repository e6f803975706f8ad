Spare clock branches and the 1.1 layout rebuilt
===============================================

Run 027's whole sign-off on the 1.1 layout failed the ``clocks`` check with
a clock slew of 70.1 ps at TT, against 60 ps, at spare flip-flops. Each
spare flip-flop had been hung on the leaf of its nearest register after the
tree was balanced, so a cluster's three flip-flops stretched that leaf's
wire out to the cluster. This run changed the clock tree stage
(``flow/cts.tcl``, commit ``139214f``), rebuilt the layout from the RTL in
an empty build folder (``make handoff THREADS=8 HANDOFF_RUN=028``), ran
the project's own checks on it, and then ran the whole sign-off command
with ``--record`` on it.

Fix
---

Each spare cluster now gets a branch of its own at the tree's last level. It
starts with a copy of the nearest driver of a leaf that drives registers
alone, placed beside that driver and fed from its input, so that the
spares are clocked at the level of the registers around them and no
leaf's wire is stretched. The copy drives the wire out to the cluster
alone. A cluster 55 um or more away gets one ``BUFx12f_ASAP7_75t_L`` for
each further 55 um, and its branch starts one level higher. In this
layout 30 copies and four repeaters clock the 90 spare flip-flops.

Three other ways were built at the tree in this run and dropped, judged by
the clock tree stage's own log (SS, placement parasitics) or the routed
clock report:

.. list-table::
   :header-rows: 1

   * - Spare clock
     - Result
   * - copy of the leaf driver placed at the cluster
     - the net that feeds the driver was stretched up to 104 um, to 153 ps
       of slew
   * - one buffer at the cluster, fed from the nearest leaf whose slew was
       at most 40 ps
     - that leaf's slew went from 36 ps to 117 ps (85 um out to the
       cluster beside tile 3)
   * - one ``BUFx8_ASAP7_75t_L`` beside the leaf's register, and one more
       for each further 40 um
     - every slew under 31 ps, but the farthest spares were clocked 98 ps
       after the mean, and the routed core_clk skew was 119.4 ps against
       60 ps
   * - the branch above (kept)
     - spares clocked from 306.9 ps to within the registers' latest 350.1
       ps at SS, skew 43.2 ps

Results
-------

The final database has sha256 ``e76bb2fe86f4b876...``. A second build of
commit ``c5d0a93`` in another clone with an empty build folder (the flow and
the hand-off only) gave the same database. Figures from the flow's reports
of ``7_eco`` and the project's checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026 (database ``4047c920``)
     - Run 028 (database ``e76bb2fe``)
   * - setup at SS, hold at FF (flow, ``func``)
     - +9.1 ps, +8.9 ps
     - +13.8 ps, +9.2 ps
   * - core_clk latest arrival and skew at SS, at FF (clock report)
     - 350.8 ps and 40.2 ps, 233.6 ps and 30.1 ps
     - 350.1 ps and 43.2 ps, 238.7 ps and 43.7 ps
   * - cells added by the shift-mode hold ECO, on functional nets
     - 36, 0
     - 36 (35 scan enables, 1 ADC capture input), 0
   * - spare cells, utilization with and without them
     - 1,350, 65.6% and 65.4%
     - 1,350, 65.7% and 65.5%
   * - SLVT share of the functional instances
     - 13.5%
     - 14.5%
   * - capture spread
     - -25.1 to +9.3 ps
     - -25.0 to +11.2 ps

Every own check passed on this layout: ``check-floorplan`` (placed,
routed and final), ``check-lef``, ``check-views``, ``check-view-timing``
(the ``scan_en`` arcs with the bound of commit ``c61d754`` among them),
``reset-xcheck-final``, ``scan-shift``, ``equiv-final`` (equivalent, 45 s),
``clock-report``, ``capture-spread``, ``check-spares`` (1,350 cells in 30
clusters, 1.46% of 92,176 instances), ``check-eco-pads`` and
``top-level``. ``reset-xcheck`` of the RTL was not run here, since the RTL
did not change.

A sign-off run with ``--only clocks,constrained,exceptions`` on this
layout passed all three, with a clock slew of 35.0 ps at TT (70.1 ps in
run 027).

Whole sign-off with the record
------------------------------

``signoff run signoff/foulard_hdm.toml -j 6 --record`` ran on this layout
from a checkout of commit ``c5d0a93``, from 19:55 to 21:19 UTC (84 min). It
ended in **SIGNOFF PASS**: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. The 16 recorded figures
were written to ``runs/signoff.csv``. An excerpt is in
``runs/reports/signoff_028.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028
     - Run 018 (release 1.0)
   * - setup at SS (``func``), hold (worst, FF)
     - +19.7 ps, +8.3 ps
     - +10.8 ps, +7.8 ps
   * - clock slew at TT, latency, skew
     - 35.0 ps, 307 ps, 39.2 ps
     - 35.3 ps, 306 ps, 29.0 ps
   * - placed cells, cell area, utilization
     - 92,156, 14,177.5 um2, 65.7%
     - 90,264, 13,892.3 um2, 65.2%
   * - power, IR drop
     - 196.1 mW, 1.04% (7.30 mV)
     - 194.3 mW, 1.04% (7.28 mV)
   * - exceptions, excepted endpoints
     - 21, 229,447
     - 19, 153,578
   * - coverage, lines and branches
     - 99.4% and 99.1%
     - 99.2% and 97.8%
   * - mutants, all and control
     - 96.7% and 100%
     - 96.7% and 100%
   * - router and DRC violations
     - 0 and 0 (141,930 stock markers)
     - 0 and 0

The two further exceptions are the ``scan_en`` bounds of commit
``c61d754``, and the excepted endpoints grow with them, since each bound
covers every register of a lane or of the ring behind the scan enable.
