Whole sign-off with the record on the 1.1.1 layout
==================================================

Commit ``714d8e5`` restored the ``shift`` constraints of release 1.1 after
run 030's ``sdc`` failure and kept the hold ECO to scan pins: a scan input,
a scan enable or ``scan_out`` gets a pad, and any other pin under the
ECO's 8 ps margin is listed with its slack. The main build folder ran the
flow again from placement (``make final handoff THREADS=8``). Placement
and the ECO gave the same databases as in run 030, so the final database
is again ``496c7111f451a8bc...``. The ECO log:

.. code-block:: text

   eco: round 5, 1 ends under 8 ps, 0 padded
   eco: 35 pads, 1 functional pins under the margin, not padded
   eco: functional pin u_lane2.capture_q[92]$_DFF_P_/D under 8 ps in shift, slack fast 7.846733

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record
HANDOFF_RUN=030`` then ran the whole sign-off command with ``--record``
beside every own check, from 01:33 to 02:43 UTC. It ended in **SIGNOFF
PASS** (28 checks passed, frozen, antenna, rebuilt, levels, faults and
record had nothing to judge), and every own check passed. The hand-off
manifest names run 030, since it was written before this run was numbered.
The 16 recorded figures are in ``runs/signoff.csv``, and an excerpt is in
``runs/reports/signoff_031.txt``.

The sign-off reads the ADC capture path that lost its pad at +10.9 ps at
FF in ``shift`` (``adc2_data[92]`` to ``u_lane2.capture_q[92]``, from its
hold report), above the flow's +7.8 ps. The worst ``shift`` hold at FF is
+8.3 ps, on a bank write path of tile 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028 (release 1.1)
     - Run 031 (release 1.1.1)
   * - ECO pads, on functional nets
     - 36, 1
     - 35, 0
   * - setup at SS (``func``), hold (worst, FF)
     - +19.7 ps, +8.3 ps
     - +19.7 ps, +8.3 ps
   * - capture spread at SS, at FF
     - -18.9 to +11.2 ps, -25.0 to -4.8 ps
     - -18.9 to -9.9 ps, -25.0 to -12.3 ps
   * - power, wire length
     - 196.055 mW, 933,757 um
     - 196.054 mW, 933,756 um
   * - core_clk latest arrival and skew at SS (clock report)
     - 350.1 ps and 43.2 ps
     - 350.1 ps and 43.2 ps
   * - spare cells
     - 1,350 in 30 clusters
     - 1,350 in 30 clusters (1.46% of 92,175 instances)

The ``func`` setup margin is unchanged, since the pad sat on an ADC
capture input and on no core path. Release 1.0 had 260
shift-mode hold cells on nets that fed functional logic, release 1.1 had
one, and this layout has none.

The top level of ``make top-level`` compared its port timing with the views
within 0.002 ps. Its own worst hold slack is still -9.4 ps at FF in
``shift`` on ``scan_en``, a path to the top's own register, which the top
level does not repair. Mutant 5 survived, as listed since run 024.
