Release 1.2.1: the whole sign-off with the record
=================================================

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record
HANDOFF_RUN=041`` ran in a fresh clone of commit ``aaa006b`` with an empty
build folder, from 01:01 UTC, in 43 min 40 s. It rebuilt the layout of
run 040 (``68ca814e...`` again) and the hand-off views.

The sign-off command ended in **SIGNOFF PASS** (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record had nothing to judge), and
every own check passed, so ``make signoff`` passed. The figures went into
``runs/signoff.csv``. The excerpt is in ``runs/reports/signoff_041.txt``.

.. code-block:: text

   slack/setup/func/SS: 0.014909 ns (at least 0), g_tile[1].u_tile.u_engine.u_ffe.product_low_q[2][1]$_DFF_P_/QN to g_tile[1].u_tile.u_engine.u_ffe.sum_low_q[17]$_DFF_P_/D
   slack/hold/func/FF: 0.004873 ns (at least 0), g_tile[0].u_tile.write_data_q[215]$_DFF_P_/QN to g_tile[0].u_tile.u_bank1_hi.u_macro/wd_in[23]
   SIGNOFF PASS foulard_hdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 034 (release 1.2)
     - Run 041
   * - setup, func at SS
     - +19.7 ps
     - +14.9 ps
   * - hold, worst
     - +8.3 ps at FF
     - +4.9 ps at FF, a bank macro's write-data pin (an estimate)
   * - core_clk insertion and skew at SS (clock report)
     - 350.2 ps, 43.3 ps
     - 371.0 ps, 36.9 ps
   * - core_clk skew at FF (clock report)
     - 43.7 ps
     - 26.4 ps
   * - capture spread, SS and FF
     - -18.9 to -9.9 ps, -25.0 to -12.3 ps
     - -18.2 to -10.2 ps, -19.6 to -12.4 ps
   * - power on the workload
     - 196.1 mW
     - 195.7 mW
   * - static IR drop
     - 1.04%
     - 1.05%
   * - utilization, final
     - 65.7%
     - 65.3%
   * - shift hold pads
     - 35
     - 226, on scan pins alone
   * - coverage, lines and branches
     - 99.4%, 99.1%
     - 99.4%, 99.1%
   * - mutants, all and control
     - 96.7%, 100%
     - 93.3%, 100%
   * - ``rtl``, registers proved
     - 1,445 points on random runs
     - 16,658 of 18,126, the rest on 64 random runs with no difference

The mutants check's default draw on the new RTL left mutants 5 and 10
alive (see the verification plan, Mutants). The top level that reads the
views passed in all four sessions, with worst hold slacks of 50.7 and
15.5 ps in ``func`` at SS and FF and 10.4 ps in ``shift`` at FF.
