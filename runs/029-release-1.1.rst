Release 1.1: sign-off from a clean checkout of 6182b17
======================================================

``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release
HANDOFF_RUN=029`` was run in a fresh clone of commit ``6182b17`` with an
empty build folder, from 21:21 to 22:56 UTC (1 h 35 min). Commit
``6182b17`` holds run 028's record in ``runs/signoff.csv``, and its layout
scripts and RTL are those of run 028.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - layout
     - rebuilt from the RTL to the same final database as run 028 (sha256
       ``e76bb2fe86f4b876...``), in 19 minutes with the hand-off folder
   * - hand-off folder
     - manifest: commit ``6182b17``, tree clean, run 029, with the shift
       views and the spare-cell report
   * - sign-off command, ``--release``
     - **SIGNOFF PASS**: 29 checks passed, the record check among them
       (18 of 18 items). Frozen, antenna, rebuilt, levels and faults had
       nothing to judge. Nothing is pending.
   * - own checks
     - all passed: ``check-floorplan`` (placed, routed and final DEF),
       ``check-lef``, ``check-views``, ``check-view-timing``,
       ``reset-xcheck`` and ``reset-xcheck-final``, ``scan-shift``,
       ``equiv-final`` (equivalent, 71 s), ``clock-report``,
       ``capture-spread``, ``check-spares``, ``check-eco-pads``,
       ``top-level``
   * - ``make signoff``
     - **PASS**

Every figure of ``report.json`` equals run 028's, except the simulator's
time. The own checks' reports (clock report, capture spread, view timing,
top level) give the figures of run 028.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
   * - setup at SS (``func``, ``shift``)
     - +19.7 ps, +4.40 ns
   * - hold (``func`` SS, ``func`` FF, ``shift`` FF)
     - +15.1 ps, +8.3 ps, +8.3 ps
   * - clock slew at TT
     - 35.0 ps
   * - ``core_clk`` insertion and skew (own clock report)
     - 350.1 ps latest and 43.2 ps at SS, 238.7 ps and 43.7 ps at FF
   * - die, utilization
     - 63,837.5 um2, 65.7% final (65.5% without the spare cells)
   * - power, IR drop
     - 196.1 mW (126.8 mW in the macros, an estimate), 1.04% (7.30 mV)
   * - coverage, mutants
     - 99.4% and 99.1%, 96.7% and 100%
   * - DRC and router violations
     - 0 and 0

The top level of ``make top-level`` compared 2,424 ``func`` and 2,448
``shift`` arcs with the views within 0.002 ps. Its own worst hold slack is
-9.4 ps at FF in ``shift`` on ``scan_en``, a path to the top's own
register, which that comparison does not judge and no repair of the top
level fixes. Mutant 5 survived, as listed since run 024. The sign-off
excerpt is in ``runs/reports/signoff_029.txt``.
