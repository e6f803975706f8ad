Release sign-off from a clean checkout
======================================

``make signoff THREADS=8 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--release
HANDOFF_RUN="run 017"`` was run in a fresh clone of commit ``c4d0932`` with
an empty build folder, from 21:37 to 23:34 UTC (1 h 57 min), beside the
record run 018. It synthesized the RTL, laid the block out to the final
GDS with the hold ECO, built the hand-off folder with its manifest, and then
ran the whole sign-off command with the release bars beside the project's
own checks. The final database has the same sha256 (``3a577386``) as in the
first attempt below, and the final DEF equals that of run 018.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - sign-off command, ``--release``
     - SIGNOFF FAIL: 28 checks passed, and the record check failed on one
       figure, ``excepted_endpoints`` 153,578 against 152,338 recorded,
       which is compared exactly
   * - own checks (three at a time, beside it)
     - all passed: ``check-floorplan`` (placed, routed and final DEF),
       ``check-lef``, ``check-views``, ``check-view-timing`` (the resolved
       and the project's SDC within 0.01 ps), ``reset-xcheck`` and
       ``reset-xcheck-final``, ``scan-shift``, ``equiv-final`` (proved in
       54 s), ``clock-report`` (skew 30.1 ps at SS, 30.2 ps at FF),
       ``capture-spread`` (-38.0 to -5.7 ps at SS, -24.6 to -12.4 ps at FF)
   * - ``make signoff``
     - FAIL, because of the record check alone

The first attempt, at commit ``eec22af`` with ``--release --record``, was
refused by the sign-off command, which does not record in a release run, so
the record was made in run 018 instead. The second attempt, at the same
commit with ``--release`` alone, was stopped after its own checks had ended:
``check-view-timing`` failed on 275 setup slacks at SS, where the hand-off
SDC, whose port delays the layout tool's timer had resolved, differed from
the project's SDC by 0.62 to 0.64 ps against a bar of 0.5 ps. The layout
tool's timer reads ``core_clk``'s arrivals 0.6 ps later than OpenSTA on the
same netlist and SPEF. Commit ``c4d0932`` resolves the hand-off SDC in
OpenSTA from the hand-off netlist and SPEF, and the difference fell to
0.01 ps.

The record check compared with ``runs/signoff.csv`` as committed in
``c4d0932``, which still held the figures of runs 012 and 013. Run 018
renewed that file after the clone had been taken (commit ``3862fb6``), and
its ``excepted_endpoints`` is the 153,578 that this run measured, so the one
failing item matches the committed record now. Every other recorded figure
lay within its 2% (setup at SS +10.8 ps against +14.8 ps recorded, with
14.8 ps allowed). The next step is ``make signoff`` with ``--release`` from
a clean checkout of a commit that holds the new record. It was not run in
this round, so the block is not signed off and no release is made.

Figures of this run equal those of run 018 wherever both measure them
(setup +10.8 ps, hold +7.8 ps, 194.3 mW, 1.04% drop, coverage 99.2% and
97.8%, mutants 96.7% and 100%, DRC 0 judged markers). An excerpt of the
sign-off output is in ``runs/reports/signoff_017.txt``.
