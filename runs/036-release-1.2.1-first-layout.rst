Release 1.2.1: the reset mends and a first new layout
=====================================================

Release 1.2 carried ``STATUS.OFS_RANGE`` in metal on the 1.1.1 layout. Two
reset faults then needed RTL changes, so release 1.2.1 takes the flag into
``rtl/`` and lays the block out anew (commits ``6cc96b3`` to ``2d4c5d6``).
``block_sequencer`` resets ``first_decided``, and every lane read side is
held at its synchronized write pointer until no lane is in reset.

The bench
---------

Three phases were added to ``core_reset_short`` and ``core_reset_long``
(commit ``d34575c``), since the bench already has the twelve runs that
sign-off allows. Each was run on the RTL of release 1.2 (``rtl/`` at
``c2c4fdc`` with ``eco/01_ofs_range_rtl.patch``) and on the mended RTL,
in Verilator, at seeds 0 to 7.

.. list-table::
   :header-rows: 1

   * - Phase
     - Release 1.2 RTL
     - Mended RTL
   * - eight one-cycle core resets sampled 0 to 7 rises after the first
       word of a block due for engine 1
     - fails at the reset sampled 3 rises after the word: 41 of the 60
       words of block 3, engine 1's first block, differ
     - passes
   * - 17 resets of 45 cycles with fclk k stopped 26 cycles in and started
       again at each of the 16 pointer phases
     - fails at every seed; at seed 0 the trials with j = 10, 12, 13 and
       14 and the held trial give a ``ter_word`` or a block's first word
       one cycle early
     - passes
   * - fclk1 to fclk3 held through a one-cycle reset, ``STATUS`` read as
       the fclk runs again
     - passes
     - passes; fails on mutant 24 of the seed-7 draw

.. code-block:: text

   ERROR: segment 1 fec word 181 (block 3 word 1): got 43e4dda373f49a9a, expected 4324dda373349a9a, symbols S41 S45
   ERROR: segment 1 ter word 0: 11 core cycles after data word 63 reached the core, expected 12
   ERROR: fclk1 held through a core reset: no read of STATUS after it started again shows lane 0 in RELEASE

The fault's first report had 15 of 16 fclk restarts fail; at seed 0 five
of 17 trials fail here. The trials that stop lane 3, the last lane at that
seed, pass, as do those that restart within 21 core cycles of the end of
the reset. Which restarts fail depends on the pointer phase and the lane,
and the cause of the difference in count was not traced.

The layout
----------

``make final THREADS=8`` from the new RTL took 4 min 38 s and gave the
database ``dfe5503d8e857e63...``. Synthesis gave 73,768 cells, 18,066 of
them registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (``6_droute``, ``7_eco``)
     - Sign-off ``--only slack,electrical``
   * - setup, core_clk, SS
     - +9.3 ps
     - +18.5 ps
   * - hold, FF
     - +7.5 ps
     - +0.2 ps, ``g_tile[0].u_tile.write_data_q[126]`` to
       ``u_bank1_lo`` ``wd_in[126]``
   * - core_clk skew (flow's report)
     - 89.6 ps
     - not judged

The worst hold paths were the tiles' write data into the bank macros, at 0
to 3 ps, on the macros' typical-only views. A trial with the routed repair's
hold margin at 10 ps instead of 3 gave +2.2 ps on the same kind of path
(flow hold +10.5 ps): the flow reads these paths at least 6 ps above
sign-off, and the margin does not reach them. It was not adopted. The
flow's skew figure was read only after run 037 had failed on it.
