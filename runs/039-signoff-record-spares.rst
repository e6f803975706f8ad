Release 1.2.1: the whole sign-off on run 038's layout, and the spare check
========================================================================

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record
HANDOFF_RUN=039`` ran in a fresh clone of commit ``1a0d95c`` from 00:16
UTC, in 48 min. It rebuilt run 038's database (``9cdf6c56...`` again).

The sign-off command ended in **SIGNOFF PASS** (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record had nothing to judge), and
wrote its figures into ``runs/signoff.csv``. ``rtl`` passed with the
``[[retimed]]`` list of release 1.2, and ``mutants`` caught 28 of 30 and 20
of 20 (93.3% and 100%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 039
   * - setup, func at SS
     - +38.6 ps
   * - hold, worst (func and shift at FF)
     - +4.2 ps
   * - power on the workload
     - 196.3 mW (126.8 mW in the macros, an estimate)
   * - static IR drop
     - 1.05% (7.33 mV)
   * - coverage, lines and branches
     - 99.4% and 99.1%
   * - clock skew, sign-off's ``clocks`` check
     - 41.6 ps

Every own check passed but one, so ``make signoff`` failed:

.. code-block:: text

   spares: FAIL c28: 3 cells lie over 40.0 um from its centre, such as ['spare_c28_dffhqnx1_2']

The same failure had stopped the CI run of commit ``0ea21f0``. Cluster
``c28`` was anchored at the centre of the merger's cells, in the east
strip, which the merger fills from 133 to 175 um. Legalization split the
cluster to both ends of the merger: 42 cells at 129 to 132 um and three
at 175 to 177 um, 41 to 44 um from the cluster's centre. The placement of
the 1.2.1 RTL is the cause; runs 036 and 037 had the same placement, and
neither ran the spare check to its end. Run 040 moves the east-strip
clusters. The figures above are replaced by those of run 041.
