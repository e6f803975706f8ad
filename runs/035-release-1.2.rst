Release 1.2 signed off
======================

``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release
HANDOFF_RUN=035`` ran in a fresh clone of commit ``c2c4fdc`` with an empty
build folder, from 09:06 UTC, in 92 min 43 s. It rebuilt the release 1.1.1
database from the RTL, which ``make base`` found equal to
``eco/base.sha256`` (``496c7111...``), then the patched copy of the
sources, its synthesis, the edit list, the metal-only ECO and the hand-off
views. The patched database has the sha256 ``88183e30f4d37d4a...``, the
same as run 034's and the CI run's.

The sign-off command on ``signoff/foulard_hdm_1v2.toml`` with the release
bars ended in **SIGNOFF PASS** (30 checks passed; antenna, rebuilt, levels
and faults had nothing to judge), and every own check passed, so ``make
signoff`` passed. ``frozen`` was judged and passed: base layers, pins, pin
order, outline, clock tree, M8, M9, V7 and V8 unchanged, and the four goals
of no cell added, removed, resized or moved met. ``rtl`` passed 7 of 7 with
``product_low_q`` under ``[[retimed]]``: 1,445 of 59,328 compare points
rest on the random runs, with 0 differences in 64 runs of 20,000 cycles.
The same check run alone on the main build folder (``--only rtl``) gave the
same result in 1,573 s. ``record`` passed 18 of 18 against run 034's
figures. The excerpt is in ``runs/reports/signoff_035.txt``.
