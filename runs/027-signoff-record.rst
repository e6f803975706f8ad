Whole sign-off with the record on the 1.1 layout
================================================

``signoff run signoff/foulard_hdm.toml -j 5 --record`` was run on the final
layout of run 026 (database sha256 ``4047c92019555f43...``), rebuilt from a
checkout of commit ``10eb936``, after that build had written its hand-off
folder and passed every project check of the layout (check-view-timing,
check-views, check-spares, check-eco-pads, top-level and their spoiled
copies, check-flow, scan-shift, clock-report, capture-spread, check-lef).

It ended in **SIGNOFF FAIL**: 26 checks passed and two failed. No figure was
recorded, and ``runs/signoff.csv`` is unchanged.

- ``constrained``: in ``shift``, paths of ``scan_en`` from the core to the
  lane and ring domains had no bound. Commit ``4b8a8ea`` had made those
  crossings false paths for setup, which left them unconstrained. Commit
  ``c61d754`` replaced the false paths with a bound of one shift period
  naming the port (``set_max_delay 10000.0 -through [get_ports scan_en]``),
  set only once scan exists, since before scan insertion the enable reaches
  only core clock gates and the bound then matched no path.
- ``clocks``: the clock slew at TT in ``func`` and ``shift`` reached
  70.132 ps at ``spare_c22_dffhqnx1_1/CLK``, against the limit of 60 ps, on
  12 of 18,155 clock pins. Each spare flip-flop had been hung on the leaf of
  its nearest register after the tree was balanced, so a cluster's
  flip-flops stretched that leaf's wire out to the cluster. Run 028 gives
  each cluster a leaf buffer of its own.

The other figures of this run, read from its log and not recorded: power
195.24 mW, setup at SS +15.6 ps, hold +8.07 ps, throughput 3.7037 soft
symbols a cycle, 73,596 synthesized cells.
