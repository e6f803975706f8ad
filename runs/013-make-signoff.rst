Sign-off from a clean checkout
==============================

``make signoff THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record`` was run
in a fresh clone of commit 4baeb3a with an empty build folder, from 14:45
to 16:58 UTC (2 h 13 min, 11.5 GB at most in one process). Two CI runs in
other clones shared the machine during its first 45 minutes. The target
synthesized the RTL, laid out the block to the final GDS with the hold ECO,
built the hand-off views, ran the whole sign-off command and then the
project's own checks. This is the first run of the target to its end, and
the first whole sign-off run with the testbench that catches mutant 16
(commit 5ba76dc).

The layout came out identical to that of run 012: the same 16 figures were
written to ``runs/signoff.csv``, which did not change.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - sign-off command
     - SIGNOFF OPEN: 27 checks passed, the locked throughput goal open (3.7037
       against 7.40, listed in ``signoff/pending``), five not applicable
   * - own checks
     - all passed: ``check-floorplan`` (placed, routed and final DEF),
       ``check-lef``, ``reset-xcheck``, ``scan-shift``, ``equiv-final``
       (proved in 48 s), ``clock-report``, ``capture-spread``
   * - ``make signoff``
     - PASS, exit 0

.. list-table:: Figures against run 012
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 012
   * - setup at SS, hold at FF
     - +14.8 ps, +5.6 ps
     - +14.8 ps, +5.6 ps
   * - placed cells, utilization
     - 93,116, 65.6%
     - 93,116, 65.6%
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - power, IR drop
     - 195.6 mW, 1.04%
     - 195.6 mW, 1.04%
   * - coverage, lines and branches
     - 99.2% and 97.8%
     - 99.2% and 97.8%
   * - mutants, all and control
     - 96.7% and 95.0%
     - 93.3% and 95.0%
   * - SLVT on the final DEF
     - 12.8% of the functional instances
     -

Mutants 5 and 111 survived, as the verification plan lists. The verdict
cannot become SIGNOFF PASS while the locked throughput limit states the
8-engine line rate. The excerpt of the run is in
``runs/reports/signoff_013.txt``.
