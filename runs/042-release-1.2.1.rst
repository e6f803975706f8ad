Release 1.2.1 signed off
========================

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release
HANDOFF_RUN=042`` ran in a fresh clone of commit ``dab1fc2`` with an empty
build folder, from 01:46 UTC, in 43 min 24 s. It rebuilt the layout of
runs 040 and 041 (database ``68ca814e...`` again) and the hand-off views,
whose manifest names commit ``dab1fc2`` with a clean tree and run 042.

The sign-off command with the release bars ended in **SIGNOFF PASS** (29
checks passed; frozen, antenna, rebuilt, levels and faults had nothing to
judge), and every own check passed, so ``make signoff`` passed. ``record``
passed 18 of 18 against run 041's figures, and the figures equal run
041's: setup +14.9 ps at SS, hold +4.9 ps at FF, 195.7 mW. The excerpt is
in ``runs/reports/signoff_042.txt``.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS foulard_hdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff: PASS

A local run of ``.ci/run`` with an empty HOME on a clean clone of the same
commit passed beside it, in 14 min 22 s.
