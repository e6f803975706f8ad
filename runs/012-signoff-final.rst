Whole sign-off run on the final layout
======================================

The whole sign-off run 012 (``signoff run signoff/foulard_hdm.toml -j 4
--record``, 12:46 to 14:43 UTC, 118 minutes) judged the final layout of
commit 792c972: the routed four-engine block after the shift-mode hold ECO
of run 009, with fillers and the merged GDS. The layout was rebuilt from an
empty build folder before the run, and its DEF and netlist came out
identical to the ones of runs 009 and 011. The run was made in a clean
checkout of that commit, so the testbench is the one of 792c972. It ended
in SIGNOFF FAIL with 27 checks passed, one failed, one open and five not
applicable.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures or cause
   * - lock, size, structure, design, equiv, crossings, lvs, placement,
       grid, coverage, electrical, parasitics, slack, corners, bench,
       macros, power, ir, gatesim, rtl, routing, exceptions, clocks,
       constrained, sdc, drc, mutants
     - pass
     - see the table below
   * - goals
     - open
     - 3.7037 soft symbols a cycle against the locked 7.40, which states
       the 8-engine line rate (``signoff/pending``); the project's goal of
       3.70 for four engines passes
   * - record
     - fail
     - the run wrote ``runs/signoff.csv``, and the pending row that had
       stood for the missing record no longer matched a failure. The row
       is removed and the file is committed.

The two failures of run 010 on the earlier layout are gone. Hold in
``shift`` now passes with the ECO, and ``bench`` and ``gatesim`` pass with
the mended ``ring_reset`` run. The ``rtl`` check passes with the two
registers under ``[[retimed]]``.

.. list-table:: Main figures of run 012
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 010 (before the ECO)
   * - setup, ``func`` at SS
     - +14.8 ps
     - +14.8 ps
   * - hold, ``func`` and ``shift`` at FF
     - +5.6 ps
     - -27.6 ps (``shift``)
   * - hold, ``shift`` at SS
     - +25.8 ps
     - -39.3 ps
   * - ``core_clk`` mean latency and skew at SS
     - 311 ps and 46.0 ps
     - 311 ps and 46 ps
   * - worst port-register skew (``core_clk``, FF)
     - 26.0 ps, limit 37.0 ps
     -
   * - placed cells, utilization
     - 93,116, 65.6%
     - 92,030, 65.5%
   * - router and DRC violations
     - 0 and 0 (142,594 markers in the 13 rules that stock blocks break
       too, not judged; 131 of 651 windows)
     - 0 and 0
   * - power on the workload, IR drop
     - 195.6 mW, 1.04% (7.3 mV)
     - 195 mW, 1.04%
   * - coverage, lines and branches
     - 99.2% and 97.8%
     - 99.2% and 97.8%
   * - mutants, all and control
     - 93.3% and 95.0%
     - 93.3% and 95.0%

The worst setup path runs inside the FFE of engine 1
(``u_ffe.history[32]`` to ``u_ffe.product_low_q[3][14]``), and the worst
hold endpoint is the read enable of the reorder buffer of tile 1 at FF.
The ``rtl`` check noted that 1,475 of its 58,959 compare points rest on
20,000 random cycles rather than a proof; ``make equiv-final`` proves the
routed netlist equal to the RTL.

Three mutants survived: 5 (``bank_high`` read term), 16 (the DFE's
``decision_first`` stuck at 0) and 111 (the ring bridge's ``waiting``
inverted). The testbench was strengthened after this run so that mutant 16
is caught (commit 5ba76dc). Mutant 5 is argued equivalent and 111 stays a
survivor, both in the verification plan. The testbench of this run is the
older one, so its mutant figures do not yet count that change.

An excerpt of the run's report is in ``runs/reports/signoff_012.txt``.
Not run here: ``make signoff`` as one target from a clean checkout, and the
project's own checks in the same session as the sign-off run (they were run
separately on the identical layout, see the verification checks).
