A top level that reads the hand-off views
=========================================

``make top-level`` builds a small top level from the hand-off folder
alone: the block as a hard macro from its LEF and Liberty views, and one
``DFFHQNx2_ASAP7_75t_L`` on each data pin of the block, 608 registers in
all, on a die of 250.236 x 351.540 um with the block at (21.6, 21.6) um.
The layout tool places and legalizes the registers, builds their clock
trees and routes globally on M2 to M7, and the timer reads the top with
the parasitics of the global route in ``func`` and ``shift`` at SS and FF,
one session each. ``scripts/check_top_level.py`` then looks up every arc
in the view's tables at the slews and loads that the top reports (setup
and hold of the inputs, early and late clock-to-output, rise and fall) and
fails on a difference over 0.05 ps, an arc that one side lacks, a missing
group, view or report, or a line that it cannot parse.

On the 1.0 layout (database ``3a577386``, ``THREADS=4``) every one of
2,424 figures in each ``func`` session and 2,448 in each ``shift`` session
agreed within 0.002 ps. The layout had no global-route overflow, and the
longest wire from a register to the block was 61 um (``scan_out[3]``).
``make top-level`` took 22 s from an empty top folder. ``make
top-level-bad`` failed on each of its four faults: a 2 ps shift in one
setup table of the SS view, a missing FF view, an inserted report line,
and the ring outputs cut from the reports.

Not checked: the top's own timing (it has no repair, and its worst hold
is -4.0 ps at SS behind the core_clk scan outputs), its detailed routing,
power grid, DRC and sign-off. The sessions use the lumped capacitance
delay calculator, since with the default one the top reads an output arc
at the wire's effective load (``scan_out[3]`` came out 3.4 ps below the
table). The hand-off SDC files are not read by this top level.
