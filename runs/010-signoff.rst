First whole sign-off run
========================

The first whole sign-off run (``signoff run signoff/foulard_hdm.toml -j 4``,
started at 09:54 UTC, 103 minutes, about 21 GB at its peak) judged the
routed four-engine layout of run 007, before the hold ECO of run 009, with
the RTL of commit bc2de24 and the testbench as it stood at 09:54. It ended
in SIGNOFF FAIL with 23 checks passed, five failed, one open (the locked
throughput goal) and five not applicable.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures or cause
   * - lock, design, size, structure, crossings, equiv, macros, grid,
       placement, routing, drc, lvs, corners, parasitics, electrical,
       clocks, sdc, constrained, exceptions, power, ir, coverage, mutants
     - pass
     - 73,286 synthesized cells; 92,030 placed cells at 65.5%; 0 router
       and 0 DRC violations (142,567 markers in the 13 rules that stock
       blocks break too, not judged); core_clk latency 311 ps and skew 46
       ps at SS; 195 mW on the workload; IR drop 1.04%; lines 99.2% and
       branches 97.8% covered; mutants 93.3% and 95.0% caught
   * - slack
     - fail
     - hold in ``shift``: -39 ps at SS, -34 ps at TT, -27.6 ps at FF (166
       endpoints). Functional setup +14.8 ps at SS and hold +5.6 ps at FF
       passed. Mended by the ECO of run 009.
   * - bench, gatesim
     - fail
     - ``ring_reset``: the bench closed a write cancelled by a ring reset
       one edge too early and took its legal response for a stray one.
       Mended in the bench; all 12 runs pass since.
   * - rtl
     - fail
     - 5 bits of two multi-dimensional engine registers lost their pairing
       names in the scan swap, and 8 registers fed by them were left
       unmatched. The equivalence checker proves the routed netlist equal
       to the RTL; the registers are now listed under ``[[retimed]]``.
   * - record
     - fail
     - no recorded run yet
   * - goals
     - open
     - 3.7037 soft symbols a cycle against the locked 7.40, which states
       the 8-engine line rate; the project's goal of 3.70 for four engines
       passes

Not run since: a whole run on the layout after the ECO. Only its slack
check was run there (run 009).
