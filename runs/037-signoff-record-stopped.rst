Release 1.2.1: the whole sign-off stopped on the clock report
=============================================================

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record
HANDOFF_RUN=037`` ran in a fresh clone of commit ``2d4c5d6`` from 23:28
UTC. It rebuilt the layout of run 036 (``dfe5503d...`` again) and its
hand-off folder. The sign-off command passed 13 checks (lock, size,
structure, design, equiv, crossings, bench, placement, coverage, grid, lvs
and two with nothing to judge) before the run was stopped at 23:46, because
the project's clock report had failed:

.. code-block:: text

   slow     core_clk    14542      20        300.6        390.2        352.6     89.6  skew <= 60, insertion <= 380
   fast     core_clk    14542      20        193.9        261.5        233.3     67.6  skew <= 60, insertion <= 380
   miss: core_clk insertion 390.2 ps at slow exceeds 380 ps
   miss: core_clk skew 89.6 ps at slow exceeds 60 ps
   miss: core_clk skew 67.6 ps at fast exceeds 60 ps

Release 1.1.1 had read 43.3 ps and 350.2 ps. The registers alone spread
from 336.0 to 381.7 ps at SS. Three causes were read from the clock paths
and the tree stage's log:

- The tree builder drove tile 3's tap from a ``BUFx4_ASAP7_75t_L`` that
  took 66 ps at SS. Tile 3's mean latency (351.8 ps) was the latest of the
  nine taps, which read 264 to 330 ps, and every tap is padded up to the
  latest.
- A leaf of tile 3 driven by a ``BUFx4`` was evened out with a pad of its
  driver's type, which took 42 ps where the step is counted at 20 ps, and
  its registers ended at 381.7 ps.
- Spare cluster ``c22`` lay 110 um from the nearest free leaf driver and
  got a branch of three stages, one deeper than the registers (390.2 ps).
  The two-stage branches, which start one level up, clocked ``c10``,
  ``c16`` and ``c23`` as early as 300.6 ps.

The flow's own report at the tree stage had already read 85.4 ps of skew.
Run 038 mends the tree.
