ADC lanes with their own window in shift: sign-off failed
=========================================================

Release 1.1 (run 029) carried one shift-mode hold pad on a functional path,
on the data input of ``u_lane2.capture_q[92]``. In ``shift`` the ADC inputs
were timed from the mean fclk arrival with no minimum delay, and that
register came within the ECO's 8 ps margin. This run tried to remove the pad by timing the ADC lanes in
``shift`` as in ``func``, against fclk at the pin with the 140 ps window
(commit ``9d94836``), and by letting the ECO pad scan pins alone.

The layout was rebuilt from the placed database in the main build folder
(``make final handoff THREADS=8``). Placement gave the same database as run
028, so the clock tree and routing were not run again. The ECO added 35
pads (34 on scan enables, one on a scan input of an LMS tap) and none on a
functional pin. The final database has sha256 ``496c7111f451a8bc...``.

.. list-table::
   :header-rows: 1

   * - Figure (flow, ``7_eco``)
     - Run 028
     - Run 030
   * - ECO pads, on functional nets
     - 36, 1 (``u_lane2.capture_q[92]``)
     - 35, 0
   * - ADC hold in ``shift``, worst at SS and FF
     - not reported alone
     - +98.3 ps and +103.4 ps (pin window, on the routed database ahead
       of the ECO)
   * - ``shift`` hold at SS and FF after the ECO
     - not kept
     - +15.5 ps, +9.2 ps

Every own check passed on this layout, ``check-eco-pads`` with 35 pads on
scan branches and none reaching functional logic. The same check, with the
rule of commit ``9d94836`` that counts a pad on an ADC capture input as
functional, failed on the patched DEF of run 028:

.. code-block:: text

   check_eco_pads: 35 pads on scan branches, 1 reaching functional logic
   check_eco_pads: FAIL scan_hold20532 (BUFx2_ASAP7_75t_L) reaches functional pins such as [('u_lane2.capture_q\\[92\\]$_DFF_P_', 'D')]

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record
HANDOFF_RUN=030`` ended in **SIGNOFF FAIL** (27 checks passed, ``sdc``
failed), 00:13 to 01:24 UTC. No figure is kept in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  sdc          24 of 25 items passed, 4238 s
           fail input_delay/shift: adc0_data[0], adc0_data[10], adc0_data[11] and 93 more: [0.05436, 0.5744] ns
           against the mean clock arrival at SS (min at most 0, max at least 4); ...

The specification's limits give every port in ``shift``, the ADC lanes
among them, the tester's budget against the mean clock arrival, with a
minimum delay of at most 0, since the tester drives the lanes in that mode.
The pin window holds only in ``func``. Commit ``714d8e5`` restored the
``shift`` constraints of release 1.1 and kept the ECO to scan pins. Without
its pad, ``u_lane2.capture_q[92]`` holds +7.8 ps at FF in the flow, under
the 8 ps margin but above zero, and the ECO lists it with that slack. The
database is the same, since the ECO added the same 35 pads.

The other figures of this run, read from its log: setup at SS +19.7 ps,
hold +8.3 ps, power 196.05 mW, 73,596 synthesized cells, 21 exceptions.
