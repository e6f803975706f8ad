Whole sign-off with the record on the release 1.2 layout
========================================================

The main build folder held the release 1.1.1 database (``496c7111...``),
and ``make release handoff THREADS=8`` at commit ``3cf05f6`` built the
patched layout of release 1.2 on it. The ECO stage took 13.6 minutes with
the hand-off views. Its database ``release/8_metal.odb`` has the sha256
``88183e30f4d37d4a...``. A clean clone of the same commit gave the same
database when ``.ci/run`` built it, with an empty build folder and an empty
``HOME``.

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record
HANDOFF_RUN=034`` then ran the whole sign-off command on
``signoff/foulard_hdm_1v2.toml`` with ``--record`` beside every own check,
from 07:51 to 09:06 UTC. The clean-clone CI run shared the machine for the
first 38 minutes. The sign-off ended in **SIGNOFF FAIL** with 28 checks
passed and ``rtl`` failed. Every own check passed. The 16 recorded figures
are in ``runs/signoff.csv`` under ``foulard_hdm_1v2``, and an excerpt is in
``runs/reports/signoff_034.txt``.

``frozen`` was judged and passed. Base layers, pins, pin order, outline and
clock tree had 0 changes, and so did M8, M9, V7 and V8. No cell was added,
removed, resized or moved (the four goals of the configuration), and 199
nets were rerouted. ``equiv`` proved all 18,070 registers of the patched
netlist equal to the resynthesized RTL, with the flag held in the spare
flip-flop ``spare_c18_dffhqnx1_2``. ``gatesim`` ran all twelve runs of the
1.2 bench, ``ofs_range`` among them, on the synthesized and the patched
netlists from four start states each. Mutants scored 96.7% (29 of 30) and
100% on control (20 of 20), and coverage 99.4% of lines and 99.1% of
branches of the patched RTL.

``rtl`` failed on its registers item:

.. code-block:: text

   rtl/registers: fail: 18 of 18131 registers' next states differ from the RTL:
   g_tile[2].u_tile.u_engine.u_dfe.ring_llr[1], g_tile[3].u_tile.u_engine.u_ffe.sum_high_q[10], ...

The check pairs the routed registers with the RTL's by name. Seven RTL
registers found no partner this time: ``product_low_q[57]`` and ``[58]``
and ``product_high_q[58]`` of tile 3's FFE and four ``outcome_q`` bits of
tile 2's DFE, which the scan swap rebuilt under other names. The
configuration lists ``product_high_q`` and ``outcome_q`` under
``[[retimed]]``, but not ``product_low_q``, so the registers behind it had
to be proved and could not be. In release 1.1.1's run 032 the same check
paired 18,137 registers, and 298 points rested on the random runs. The
patched netlist is proved equal to the patched RTL by ``make
equiv-release`` (exit 0 after 53 s in this run) and to the resynthesized
netlist by ``equiv``. Commit ``c2c4fdc`` lists ``product_low_q`` beside
``product_high_q`` with the same reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031 (release 1.1.1)
     - Run 034 (release 1.2)
   * - setup at SS, ``func``
     - +19.7 ps
     - +19.7 ps
   * - hold at FF, ``func`` and ``shift``
     - +8.3 ps
     - +8.3 ps
   * - core_clk insertion and skew at SS (clock report)
     - 350.1 ps, 43.2 ps
     - 350.2 ps, 43.3 ps
   * - power on the workload
     - 196.05 mW
     - 196.06 mW
   * - wire length
     - 933,756 um
     - 936,170 um
   * - synthesized cells
     - 73,596
     - 73,590 (the patched RTL)
   * - new paths, worst setup at SS and hold at FF (flow)
     -
     - +81.2 ps and +15.5 ps
