Whole sign-off with the record on the final layout
==================================================

``signoff run signoff/foulard_hdm.toml -j 4 --record`` was run on the final
layout of commit ``0acc677`` (the balanced clock tree of run 015, rebuilt in
the main build folder) from a checkout of commit ``5b1b0fd``, from 21:13 to
23:04 UTC (111 min), beside the ``make signoff`` of run 017. Commits after
``0acc677`` up to ``5b1b0fd`` changed the testbench, the documents and the
hand-off scripts, not the layout.

It ended in **SIGNOFF PASS**: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The 16 recorded
figures were written to ``runs/signoff.csv``. Against the record of runs
012 and 013, the cell area fell by 1.6% (fewer hold buffers behind the
rebalanced tree) and setup at SS by 4.0 ps, all within the 2% that a later
run is held to. An excerpt is in ``runs/reports/signoff_018.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 012
   * - setup at SS (``func``), hold (worst, FF ``shift``)
     - +10.8 ps, +7.8 ps
     - +14.8 ps, +5.6 ps
   * - ``func`` hold at FF and SS
     - +10.2 ps, +22.3 ps
     - +5.6 ps, +25.8 ps
   * - clock latency and skew in sign-off, slew at TT
     - 306 ps mean at SS, 29.0 ps, 35.3 ps
     - 311 ps, 46.0 ps,
   * - core_clk port-register skew at SS, FF (at most 37.0 ps)
     - 8.4 ps, 8.5 ps or less
     -
   * - synthesized cells, placed cells, utilization
     - 73,596, 90,264, 65.2%
     - 73,286, 93,116, 65.6%
   * - router and DRC violations
     - 0 and 0 (142,308 stock markers in 14 rules)
     - 0 and 0
   * - power, IR drop
     - 194.3 mW, 1.04% (7.28 mV)
     - 195.6 mW, 1.04%
   * - coverage, lines and branches
     - 99.2% and 97.8%
     - 99.2% and 97.8%
   * - mutants, all and control
     - 96.7% and 100%
     - 93.3% and 95.0%

The worst setup path at SS runs from ``g_tile[1].u_lms.taps[40]`` to
``g_tile[1].u_ffe.product_low_q[4][13]`` through a hold buffer that the
shift-mode ECO put on that QN net (run 015). Mutant 5 survived, as the
implementation review lists; mutant 111 was caught.
