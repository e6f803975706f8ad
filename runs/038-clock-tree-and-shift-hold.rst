Release 1.2.1: tap trees, spare branches and the shift hold margin
==================================================================

Three changes to the tree stage followed run 037 (commit ``1a0d95c``):
the tap trees are built from ``BUFx10``, ``BUFx12f`` and ``BUFx16f``
alone; a spare branch has one stage within 55 um of a free leaf driver and
two from one level up beyond it; and the spare branches are evened out
with the register leaves.

A trial that also padded every leaf with the trunk's ``BUFx16f``, whose
delay is the 20 ps step, was dropped at the tree stage. The heavier input
of the pads slowed their neighbours, the target climbed from 364.1 to
375.6 ps over the three rounds, and 264 leaves were padded. The pads keep
their driver's type.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 036
     - Run 038
   * - tile 3 tap, mean latency before the tap balance (SS)
     - 351.8 ps
     - 347.2 ps
   * - leaves padded in the three rounds
     - 38, 16, 31
     - 75, 7, 0
   * - spare arrivals at the tree stage (SS)
     - 316.3 to 401.5 ps
     - 344.1 to 366.0 ps
   * - core_clk, clock report, SS
     - 300.6 to 390.2 ps, skew 89.6 ps
     - 335.4 to 365.2 ps, skew 29.7 ps
   * - core_clk skew, clock report, FF
     - 67.6 ps
     - 42.2 ps
   * - setup, core_clk, flow at SS
     - +9.3 ps
     - +30.2 ps

The spares are clocked from 337.0 to 354.6 ps at SS, inside the registers'
spread, with six two-stage branches.

Sign-off ``--only slack,electrical`` on that layout then failed one
endpoint:

.. code-block:: text

   fail hold/shift/FF: -0.000206 ns (at least 0), scan_en to u_lane0.reset_history[11]$_DFF_P_/SE; 1 of 57672 endpoints miss, by 0.000206 ns in all

The flow had read the same path 8.3 ps above, after its one pad. The port
delays of ``scan_en`` count from the register whose arrival lies nearest
the mean, and each timer picks that register from its own extraction. The
shift hold ECO's margin went from 8 to 12 ps. It now puts 232 pads on scan
pins and lists 86 functional pins within the margin, each above 9.9 ps.

.. list-table::
   :header-rows: 1

   * - Sign-off ``--only slack,electrical``
     - 8 ps margin
     - 12 ps margin
   * - setup, func, SS
     - +38.6 ps
     - +38.6 ps
   * - hold, worst
     - -0.2 ps (shift, FF)
     - +4.2 ps, ``scan_in[8]`` to an ``SI`` pin (func and shift, FF)
   * - electrical
     - pass
     - pass

The database of this layout has the sha256 ``9cdf6c56bf47b2b1...``.
