Release sign-off from a clean checkout of a9744a7
=================================================

``make signoff THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--release
HANDOFF_RUN=019`` was run in a fresh clone of commit ``a9744a7``, a sibling
of the other checkouts, with an empty build folder. It ran from 23:55 to
01:53 UTC (1 h 57 min; its largest process held 10.4 GB). This commit holds run 018's
record in ``runs/signoff.csv``, which run 017's clone lacked.

The run synthesized the RTL and laid the block out to the final GDS with
the hold ECO, in 15 minutes with the hand-off folder. The final database
has the sha256 ``3a577386`` of runs 017 and 018. The manifest names the
commit, a clean tree and run 019. The whole sign-off command then ran with
the release bars, and the project's own checks ran beside it, three at a
time.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - sign-off command, ``--release``
     - **SIGNOFF PASS**: 29 checks passed, the record check
       among them (18 of 18 items). Frozen, antenna, rebuilt, levels and
       faults had nothing to judge. Nothing is pending.
   * - own checks
     - all passed: ``check-floorplan`` (placed, routed and final DEF),
       ``check-lef``, ``check-views``, ``check-view-timing``,
       ``reset-xcheck`` and ``reset-xcheck-final``, ``scan-shift``,
       ``equiv-final`` (proved in 44 s), ``clock-report`` (skew 30.1 ps at
       SS, 30.2 ps at FF), ``capture-spread``
   * - ``make signoff``
     - **PASS**

The figures equal run 018's: setup +10.8 ps at SS (``func``), hold +7.8 ps
(FF, ``shift``) and +10.2 ps (FF, ``func``), 194.3 mW, IR drop 1.04%
(7.28 mV), coverage 99.2% and 97.8%, mutants 96.7% and 100%, 0 judged DRC
markers, die 63,837.5 um2, throughput 3.7037 a cycle.

This run's ``check-view-timing`` still searched each input bus at once, and
it read the ring inputs' setup as 15.7 ps pessimistic, as in run 017. Run
020 traced that to the search, and commit ``308a466`` changed the search.
Run 021 repeats this run on that commit.

The sign-off output and the own checks' verdict lines are in
``runs/reports/signoff_019.txt``.
