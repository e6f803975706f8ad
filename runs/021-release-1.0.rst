Release 1.0: sign-off from a clean checkout of 308a466
======================================================

``make signoff THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--release
HANDOFF_RUN=021`` was run in a fresh clone of commit ``308a466`` with an
empty build folder, from 01:01 to 03:02 UTC (2 h 1 min; its largest
process held 10.5 GB). It ran beside run 019 for its first 52 minutes.
Commit ``308a466`` differs from run 019's ``a9744a7`` in the view timing
check's search of input ports, the integrator's guide and run 020's
record. The layout scripts and the RTL did not change.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - layout
     - rebuilt from the RTL to the same final database as runs 017 to 019
       (sha256 ``3a577386``)
   * - hand-off folder
     - manifest: commit ``308a466``, tree clean, run 021. Every file has
       the same sha256 as in run 019 except the GDS. The two GDS files
       have the same size and differ only in the dates of their library
       and structure headers (1,206 bytes, all in BGNLIB and BGNSTR
       records, read by a script that walked the records).
   * - sign-off command, ``--release``
     - **SIGNOFF PASS**: 29 checks passed, the record check among them
       (18 of 18 items). Frozen, antenna, rebuilt, levels and faults had
       nothing to judge. Nothing is pending.
   * - own checks
     - all passed: ``check-floorplan`` (placed, routed and final DEF),
       ``check-lef``, ``check-views``, ``check-view-timing``,
       ``reset-xcheck`` and ``reset-xcheck-final``, ``scan-shift``,
       ``equiv-final`` (proved in 34 s), ``clock-report``,
       ``capture-spread``
   * - ``make signoff``
     - **PASS**

Every figure of ``report.json`` equals run 019's, except the simulator's
time. ``check-view-timing`` wrote the same ``compare.txt`` as run 020: the
ring inputs' setup differences are -4.0 ps at SS and -2.1 ps at FF, and the
hold differences stay at -11.2 and -6.2 ps, which run 020 traced to the
layout tool's delay calculator.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
   * - setup at SS (``func``, ``shift``)
     - +10.8 ps, +4.42 ns
   * - hold (``func`` SS, ``func`` FF, ``shift`` FF)
     - +22.3 ps, +10.2 ps, +7.8 ps
   * - ``core_clk`` insertion and skew (own clock report)
     - 344.6 ps latest and 30.1 ps at SS, 234.7 ps and 30.2 ps at FF
   * - die, utilization
     - 63,837.5 um2, 65.2% final
   * - power, IR drop
     - 194.3 mW (126.8 mW in the macros, an estimate), 1.04% (7.28 mV)
   * - coverage, mutants
     - 99.2% and 97.8%; 96.7% and 100%
   * - throughput
     - 3.7037 soft symbols a cycle
   * - DRC, router violations
     - 0 judged markers (131 windows), 0

Release 1.0 is this commit, ``308a466``. The sign-off output and the own checks'
verdict lines are in ``runs/reports/signoff_021.txt``.
