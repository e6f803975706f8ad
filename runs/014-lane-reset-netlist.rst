Lane reset handshake and the netlist reset check
================================================

The four-state reset simulation had passed on the RTL only. Run on the
synthesized netlist by hand, it showed ``fec_valid`` and ``ter_valid``
unknown 17 cycles after the core reset. Each lane's reset handshake state
(``u_laneK.state``) and its two synchronizers have no reset value. In the RTL
an unknown state falls into the ``default`` branch and becomes ``DRAIN``,
while the gates keep it unknown, and the read side behind it too.

The state now has a reset that does not depend on its own value. A 31-bit
shift register of the lane's staged core reset is known after 32 cycles of
reset whatever it starts from, and from then until the reset ends the state
is held in ``REQUEST``. A lane with a running fclk reaches ``REQUEST`` or
``HOLD`` from every state within about 20 cycles of reset, so the hold
changes no handshake in progress, and a short reset pulse behaves exactly as
before. The request then reaches the write side, its synchronizers fill
with known values, and the acknowledge comes back known. After a reset of 32
cycles or more the lanes leave reset one cycle later than before, since the
handshake passes ``HOLD`` once more (9 to 11 cycles against 8 to 9 in the
power-up run). The interface description gives the new timing and asks for
a power-up reset of at least 64 cycles with the fclks running.

``reset-xcheck-final`` runs the reset testbench on the routed netlist with
the kit's cell models and no timing. It is in CI and in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
   * - ``reset-xcheck-final`` on the final netlist of commit ``bf743a7``
     - before the change
     - FAIL: ``fec_valid is unknown`` 12.6 ns after the core reset,
       ``ter_valid`` from 15.5 ns, stopped after 10 errors (2 s)
   * - ``reset-xcheck-final`` on the final netlist of commit ``3281005``
     - after the change
     - PASS: core outputs checked over 2194 cycles, 131 soft-symbol words
       (11 s)
   * - ``reset-xcheck``
     - RTL after the change
     - PASS, the same counts (1 s)

The layout was rebuilt from synthesis with the outline fixed at its RTL
freeze size (62.1% utilization of the new netlist, 73,427 synthesized
cells). A sign-off run of every check but ``drc`` and ``mutants``, which ran
separately, passed on it in a clone of commit ``cbe3d4b`` (23 checks, about
1 h 45 min at ``-j 4`` on a loaded machine). Its figures against run 012:

.. list-table::
   :header-rows: 1

   * - Figure
     - This layout
     - Run 012
   * - setup at SS (``func``), hold at FF, from the flow
     - +10.1 ps, +10.7 ps
     - +14.8 ps, +5.6 ps
   * - core_clk skew in the clock report, SS and FF
     - 55.5 ps and **67.2 ps**
     - 49.3 ps and 58.8 ps

The project's clock report failed at the fast corner on this layout, which
run 015 mends. Sign-off's own clocks check passed, since it measures skew
only on the registers of port paths.
