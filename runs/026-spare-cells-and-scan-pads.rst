Spare cells, scan-branch hold pads and the trunk's spacing rule
===============================================================

This run rebuilt the layout from the RTL at commit ``ae2131d`` with an empty
build folder (``make final THREADS=8``) after four changes to the flow:

- the placement adds the spare-cell reserve of the specification's Spare
  cells section after global placement (``flow/spares.tcl``),
- the clock tree holds the spare flip-flops back and hangs each on the leaf
  of its nearest register once the tree is balanced,
- the shift-mode hold ECO pads the missing pin's own branch with
  ``insert_buffer -load_pins``, where ``repair_timing -hold`` had buffered
  whole nets, and the ADC port buffers are delay cells
  (``HB4xp67_ASAP7_75t_L``) kept from the optimizer,
- the trunk rule gives double spacing alone and is assigned before the
  balance (run 025).

The final database has sha256 ``4047c92019555f43...``. A build of the same
flow in a second folder before it gave the same database and the same DEF.
Sign-off figures of this layout are in run 027.

Cause
-----

Release 1.0's worst setup path at SS (``g_tile[1].u_lms.taps[40]`` to
``g_tile[1].u_ffe.product_low_q[4][13]``) ran through a buffer that the
shift-mode hold ECO had put on a QN net feeding both a scan input and the
datapath. ``repair_timing -hold`` chose its own place for each buffer, and
with an 8 ps margin it buffered 1,370 places. ``scripts/check_eco_pads.py``
on the DEF before and after that ECO sorts them by what they drive:

::

   check_eco_pads: 1370 cells added by the ECO (1189 BUFx2_ASAP7_75t_L, 181 BUFx4_ASAP7_75t_L)
   check_eco_pads: 760 pads on scan branches, 350 on ADC capture inputs, 260 reaching functional logic

A probe of the routed layout in ``shift`` listed what misses the 8 ps
margin before any repair: 17 scan enables of lane 0 (worst -7.1 ps at FF),
385 ADC capture inputs (worst -1.1 ps), one register data input and one
scan input. The ADC inputs are timed in ``shift`` from the mean fclk arrival
with no minimum delay, and their path was one fast port buffer long.

Fix
---

The ECO now finds each pin under the margin at either corner and puts a
``BUFx2_ASAP7_75t_L`` ahead of that pin alone, in up to six rounds. Only
scan inputs, scan enables, ``scan_out`` and the ADC capture inputs may be
padded. A functional pin under the margin in ``shift`` is printed and left
to the functional repair (none was left in this run). The ADC port buffers
were made delay cells at placement. By the kit's tables such a cell is
about 13 ps slower at FF than the ``BUFx4_ASAP7_75t_L`` before it, and the
ADC inputs under the margin fell from 385 to one, without a cell added on
the lane's path.

In the first build with the reserve, a cluster was anchored on a cell that
global placement had left over a column C macro, and legalization split it
in two. The anchors now skip such cells. In a later build the spare
flip-flops were sorted into the taps by location with the other registers.
The tile taps then reached across channel W, and the mean core_clk arrival
at SS came out 17 ps later, so the spare flip-flops now wait until the
tree stands.

Results
-------

Flow figures, from the reports of the patched layout (``7_eco``) and the
project's checks, against the 1.0 layout (runs 017 to 021).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 026
   * - cells added by the shift-mode hold ECO
     - 1,370
     - 36 (35 scan enables, 1 ADC capture input)
   * - of these, reaching functional logic
     - 260
     - 0
   * - setup at SS (``func``, flow)
     - +5.3 ps
     - +9.1 ps
   * - hold at FF (``func``, flow), hold at FF (``shift``, flow)
     - +10.2 ps, +10.2 ps
     - +8.9 ps, +8.7 ps
   * - spare cells
     - none
     - 1,350 in 30 clusters, 149.2 um2, 1.47% of 91,696 instances
   * - utilization of the final DEF
     - 65.2%
     - 65.6%, 65.4% without the reserve
   * - SLVT share
     - 13.3%
     - 13.5%
   * - trunk wire drawn as taper
     - 697 um
     - 0 um
   * - core_clk insertion and skew at SS (clock report)
     - 344.6 ps, 30.1 ps
     - 350.8 ps, 40.2 ps
   * - core_clk insertion and skew at FF
     - 234.7 ps, 30.2 ps
     - 233.6 ps, 30.1 ps
   * - lane capture spread
     - -38.0 to -4.2 ps
     - -25.1 to +9.3 ps
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

The latest core_clk sinks at SS are spare flip-flops
(``spare_c16_dffhqnx1_1`` at 350.8 ps), 8 ps after the latest register
(342.9 ps), so the spares account for 8 ps of the 40.2 ps of skew. The
check of the reserve passed:

::

   spares: 1350 spare cells in 30 clusters, 1.47% of 91696 instances
   spares: PASS
   check_eco_pads: 35 pads on scan branches, 1 on ADC capture inputs, 0 reaching functional logic
   check_eco_pads: PASS

Open
----

One pad sits on the data input of ``u_lane2.capture_q[92]``, whose
capture register is clocked late in lane 2. An ADC input has no branch
that only scan sees, so that pad lies on the lane's data path, which has
about 90 ps of setup slack at SS. The ECO margin of 8 ps was kept.
