Release 1.1.1: sign-off from a clean checkout of 9896ba7
========================================================

``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release
HANDOFF_RUN=032`` was run in a fresh clone of commit ``9896ba7`` with an
empty build folder, from 02:44 to 04:16 UTC (1 h 32 min). Commit
``9896ba7`` holds run 031's record in ``runs/signoff.csv``, and its layout
scripts, constraints and RTL are those of run 031.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - layout
     - rebuilt from the RTL to the same final database as runs 030 and 031
       (sha256 ``496c7111f451a8bc...``), in 17 minutes with the hand-off
       folder. The ECO added 35 pads on scan pins and listed
       ``u_lane2.capture_q[92]/D`` at +7.8 ps at FF, unpadded.
   * - hand-off folder
     - manifest: commit ``9896ba7``, tree clean, run 032
   * - sign-off command, ``--release``
     - **SIGNOFF PASS**: 29 checks passed, the record check among them
       (18 of 18 items). Frozen, antenna, rebuilt, levels and faults had
       nothing to judge. Nothing is pending.
   * - own checks
     - all passed: ``check-floorplan`` (placed, routed and final DEF),
       ``check-lef``, ``check-views``, ``check-view-timing``,
       ``reset-xcheck`` and ``reset-xcheck-final``, ``scan-shift``,
       ``equiv-final`` (equivalent, 61 s), ``clock-report``,
       ``capture-spread``, ``check-spares`` (1,350 cells in 30 clusters,
       1.46%), ``check-eco-pads`` (35 pads on scan branches, none reaching
       functional logic), ``top-level``
   * - ``make signoff``
     - **PASS**

Every recorded figure equals run 031's: setup at SS +19.7 ps, hold
+8.3 ps, power 196.05 mW, 73,596 synthesized cells, 21 exceptions, a
throughput of 3.7037 soft symbols a cycle. The top level's own worst hold
slack is still -9.4 ps at FF in ``shift`` on ``scan_en``, which the top
level does not repair. The sign-off excerpt is in
``runs/reports/signoff_032.txt``.
