# Foulard-HDM

Foulard-HDM is the polarization-diversity heterodyne demodulator of a 25G
coherent access-link receiver. It takes two real IF streams from a 6-bit ADC
over four source-synchronous lanes, mixes them down from fs/4, cuts the
symbol stream into 512-symbol blocks for its equalizer engines, and delivers
8-bit soft symbols of two-ring 8-star QAM to the FEC decoder without carrier
recovery. A pre-decision angle-differential estimator removes the carrier
frequency offset. The block is one flat ASAP7 level, `foulard_hdm`, with a
1.35 GHz core clock, built with four engines (5 GBd) and 20 SRAM macros.

| Routed layout | Placement by unit |
|---|---|
| ![Routed layout](doc/images/layout.png) | ![Placement by unit](doc/images/placement.png) |

The routed layout after the hold ECO (ADC lanes on the west edge, FEC bus
on the east edge, macro columns A, B and C under the three M7 bands), drawn
by `flow/picture.tcl` from the final layout of release 1.1.1, the database
(sha256 `496c7111...`) of runs 030 and 031.

The placement picture shows the cells of the same layout without wires,
coloured by unit, with the SRAM macros named by engine and bank, the three
M7 bands and the 30 spare-cell clusters. A cell's unit is taken from its
instance name, and an unnamed gate takes the unit of most of the cells that
it connects to. Fillers and taps are left out. It was drawn from the final
DEF of run 030 by `scripts/placement_picture.py` (`make placement-picture`).

## Targets and results

Measured by run 032: `make signoff` with `signoff run --release` from a
clean checkout of commit `9896ba7` (release 1.1.1) with an empty build
folder. It rebuilt the layout from the RTL (database `496c7111...`), built
the hand-off views, ran the whole sign-off command (SIGNOFF PASS, nothing
pending) and ran every own check beside it (all pass). SS is 0.63 V and
100 C. Run 031, the whole sign-off run with `--record` on the same
database, gave the same figures. Release 1.1's runs 028 and 029 gave them
too, except the capture spread of lane 2 and the count of hold pads.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup at SS, 5% OCV, 3% uncertainty | >= 0 | +19.7 ps (`func`), +4.40 ns (`shift`) | 032 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +8.3 ps at FF and +15.1 ps at SS (`func`), +8.3 ps at FF (`shift`) | 032 |
| core_clk insertion | <= 380 ps | 350.1 ps latest at SS, 238.7 ps at FF | 032 (clock report) |
| core_clk skew | <= 60 ps | 43.2 ps at SS, 43.7 ps at FF, spare flip-flops counted (late arrivals, derated, no common-path credit) | 032 (clock report) |
| clock slew at TT | <= 60 ps | 35.0 ps | 032 |
| fclk skew | <= 60 ps | 8.7 ps at most | 032 (clock report) |
| lane capture spread | -110 to +80 ps | -18.9 to -9.9 ps at SS, -25.0 to -12.3 ps at FF (`runs/reports/capture_spread.txt`) | 032 |
| SLVT share | <= 25% of instances | 14.5% of the functional instances (13,374 of 92,156) | 032 |
| die area | <= 63,840 um2 | 63,837.5 um2 (207.036 x 308.34 um, fixed at RTL freeze) | 032 |
| utilization | 62% at RTL freeze | 63.6% placed, 65.7% final (65.5% without the 1,350 spare cells) | 032 |
| spare cells | 1 to 2% of the instances | 1,350 in 30 clusters, 1.46% | 032 |
| shift-mode hold cells on functional nets | none | none: 35 pads, 34 on scan enables and one on a scan input (260 on shared nets in 1.0, one in 1.1) | 032 |
| routing layers | M1 to M7, bands free | M2 to M7, no M7 shape in a band, bands open in the LEF | 032, CI |
| static IR drop | <= 2.5% | 1.04% (7.30 mV) | 032 |
| power on the workload | | 196.1 mW (126.8 mW in the macros, an estimate) | 032 |
| throughput | >= 3.70 a cycle | 3.7037 | 032 |
| instances | about 84,000 | 73,596 synthesized, 92,156 placed in the final DEF | 032 |
| router and DRC violations | 0 | 0 and 0 | 032 |
| LVS, equivalence, crossings | pass | pass | 032, CI |
| coverage | 90% lines and branches | 99.4% and 99.1% | 032 |
| mutants | 85% and 70% | 96.7% and 100% | 032 |

Figures that rest on the SRAM macros' abstract timing and power models are
estimates (see `doc/integration.rst`).

## Status

Release 1.1.1 (commit `9896ba7`, run 032) is signed off and is the current
layout (database `496c7111...`). The whole sign-off run with `--record` on
it (run 031) and the release run from a clean checkout (run 032) both ended
in SIGNOFF PASS with every own check passing. It is release 1.1 with one
change in the shift-mode hold ECO, which now pads scan pins only: release
1.1 had one pad on the data input of an ADC capture register
(`u_lane2.capture_q[92]`, a functional path), and 1.1.1 has none on a
functional net. That register holds +10.9 ps at FF in `shift` without it
(sign-off, run 031). Run 030 had first tried to time the ADC lanes in
`shift` with their `func` window, which the specification's limits do not
allow (they give every port in `shift` the tester's budget), and failed
the `sdc` check.

Release 1.1 (commit `6182b17`, run 029) and release 1.0 (commit `308a466`,
run 021) are signed off before it. Release 1.1 is a new base layout with a
reserve of 1,350 spare cells, a clock branch of its own for each spare
cluster, shift-mode hold pads on scan branches and the trunk's spacing rule
drawn. Its hand-off folder adds the shift-mode timing views and the report
of the spare cells, and a small top level reads the views in CI.

RTL freeze is declared at commit bc2de24 (the four-engine RTL). The
specification's RTL freeze section lists the two changes since, each with
its reason: the lane reset handshake's long-reset hold (the four-state
reset check of the netlist, run 014) and a simulation-only bank assertion.

Closed:
- Specification, interface (with the outcome wherever requests meet on one
  register or resource), reference model and test cases; the RTL of the
  whole block; the self-checking testbench with 12 runs, all passing, with
  the ring access and block latencies checked exactly.
- Constraints for `func` and `shift`; the flow from synthesis through the
  fixed floorplan, scan, placement with the spare-cell reserve, scripted
  clock trees balanced at both corners, routing with the trunk's spacing
  rule, the hold ECO and the GDS, run in CI at full size with equivalence
  of the routed netlist.
- The hand-off views of both modes, built by `make handoff` into one folder
  with a manifest (see Release below), a top level that reads them, and
  the integrator's guide in `doc/integration.rst`.
- The project's own checks, each seen to fail on a bad input: the
  floorplan, SLVT and routed-layout checks, the LEF check, the views'
  pins and port timing, the top level against the views, the spare cells,
  the shift-mode hold pads, the four-state reset simulation of the RTL and
  of the routed netlist, the scan shift through all 32 chains, equivalence
  of the routed netlist, the clock and capture-spread reports, and the bank
  assertion.

Open (also in `doc/design_review.rst` and the verification plan):
- Mutant 5 (a bank's read term) is not equivalent at tile level, no test
  catches it, and the equivalence checker gave no answer at the top within
  its budget (run 024). Mutant 24 of a further draw (seed 7), in the lane
  reset handshake, survives because lane align absorbs it. Mutant 99 of
  that draw is caught since run 024.
- The ADC capture registers have no pad by rule, so their `shift` hold
  rests on the delay cells of the ADC port buffers. The flow reads the
  tightest at +7.8 ps at FF, under the hold ECO's 8 ps margin, and
  sign-off at +10.9 ps (run 031).
- The two SPEF files are identical (one set of extraction rules in the
  kit).
- The views' hold arcs of the ring inputs are pessimistic against
  OpenSTA's flat timing, because the layout tool's timer, which writes
  them, speeds up a gate whose inputs switch together. Two ports were
  traced to their gates, the other bits were not (run 020).
- The top level is placed and timed but has no repair or sign-off of its
  own. Its worst hold slack is -9.4 ps at FF in `shift` on `scan_en`
  (run 028), a path of the top's own register, which the comparison with
  the views does not judge.
- The spare flip-flops are clocked up to 27 ps before the mean core_clk
  arrival at SS (run 028), so a change that uses one must be timed with
  its own arrival (integration guide, Spare cells).
- `duplicates` over the tree lists the four lane instances of the top and
  other port maps of the RTL, which the RTL freeze keeps as they are,
  same-shape preambles of the flow and report scripts, and the shift and
  function view rules of the Makefile.

## Release

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | `308a466` | 021 (`runs/021-release-1.0.rst`) | the first signed-off layout and hand-off folder |
| 1.1 | `6182b17` | 029 (`runs/029-release-1.1.rst`) | spare-cell reserve with its report and check, shift-mode hold pads mostly on scan branches (36, one of them on an ADC capture input, against 260 on shared nets in 1.0), spare clock branches, the trunk's spacing rule drawn, shift-mode timing views, a top level that reads the views, `scan_en` bounded between domains |
| 1.1.1 | `9896ba7` | 032 (`runs/032-release-1.1.1.rst`) | the shift-mode hold ECO pads scan pins only: 35 pads and none on a functional net (the pad on `u_lane2.capture_q[92]` of 1.1 is gone), and the base for later metal-only changes |

Each release is named by its commit. The sign-off excerpts are in
`runs/reports/signoff_021.txt`, `runs/reports/signoff_029.txt` and
`runs/reports/signoff_032.txt`.
`make handoff` builds the hand-off folder `build/foulard_hdm/handoff/` from
the final database, with a manifest that names the commit and the run and
gives the size and sha256 of each file. `make signoff` builds it too, and
runs every check below:

| View | Files | Checked by |
|---|---|---|
| layout | `foulard_hdm.gds` (merged, with fill) | sign-off `drc`, `lvs`, `grid` |
| abstract | `foulard_hdm.lef` (pins, obstructions, the three M7 bands open) | `make check-lef`, `make check-views` |
| netlist | `foulard_hdm.v` (no fillers or taps) | `make check-views`, `make equiv-final` on the routed netlist |
| timing | `foulard_hdm_ss.lib`, `foulard_hdm_ff.lib` (func mode), `foulard_hdm_shift_ss.lib`, `foulard_hdm_shift_ff.lib` (shift mode), all derated | `make check-views`, `make check-view-timing` (each port group against the flat netlist), `make top-level` |
| parasitics | `foulard_hdm_ss.spef`, `foulard_hdm_ff.spef` (equal, one rule set in the kit) | used by `make check-view-timing` |
| constraints | `foulard_hdm_func_ss.sdc` and `_ff`, `foulard_hdm_shift_ss.sdc` and `_ff`, every port delay resolved | `make check-view-timing` (within 0.01 ps of the project's SDC), read with no file sourced |
| lanes | `foulard_hdm_capture_spread.txt` (both corners) | `make capture-spread` |
| spare cells | `foulard_hdm_spares.txt` (clusters, place, contents, nearest unit) | `make check-spares` |

In run 032 the manifest named commit `9896ba7`, a clean tree, run 032 and
the database `496c7111...`, the same database as runs 030 and 031. The
views were read by the project's own small top level, but by no chip's
sign-off yet.

## Running it

The test command is `make ci`, which CI runs from `.ci/run`. It needs the
sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools, OpenROAD, KLayout and the ASAP7 kit as installed on this
machine; `tools/README.rst` names the four design tools with their versions
and the step each one runs. CI takes 17 to 24 minutes.

| Target | What it does |
|---|---|
| `make ci` | everything CI runs: model tests, the sign-off function checks and mutants, the reset X-check of the RTL and the routed netlist, the flow to GDS with its checks, equivalence, the scan shift, the clock reports, the LEF check, the views' pin check and the top level that reads the views |
| `make signoff` | rebuilds the layout and its views, then runs the whole sign-off command beside the project's own checks (1 h 32 min in run 032, at `THREADS=8 SIGNOFF_THREADS=12`) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | `signoff run --only lock,design,bench,coverage` (the goals, which include the die area, are judged in the whole run) |
| `make mutants` | `signoff run --only mutants` |
| `make mutant-checks` | the bench on the mutant that the reset pairs catch, and the equivalence proof of mutant 5 with its check on a caught mutant (verification plan, Mutants) |
| `make place`, `make final` | the flow to placement, or to the final DEF and GDS |
| `make placement-picture` | the placement picture of the final DEF in `build/foulard_hdm/placement.png` (cells by unit, macros, M7 bands and spare-cell clusters) |
| `make handoff` | the hand-off views in `build/foulard_hdm/handoff`, with the SDC of each mode resolved at each corner and a manifest |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan`, `make check-floorplan-final` | the floorplan, SLVT and scan targets on the placed or final DEF |
| `make check-lef` | the LEF abstract against the final DEF |
| `make check-views` | pin names, directions and bus ranges of the LEF, the Liberty views and the netlist |
| `make check-view-timing` | each Liberty view against the flat netlist and SPEF, read from the hand-off folder alone |
| `make top-level` | a top level built from the hand-off folder, with a register on every port of the block, placed and timed in both modes at both corners; its port timing against the Liberty views |
| `make reset-xcheck`, `make reset-xcheck-final`, `make scan-shift`, `make equiv-final` | the four-state reset simulation of the RTL and of the routed netlist, the scan shift, and equivalence of the routed netlist |
| `make clock-report`, `make capture-spread` | clock insertion and skew at both corners, and the per-lane capture spread, on the routed layout |

Each own check has a `-bad` target that runs it on a spoiled input and
passes only if the check fails there (`doc/checks.rst`).

Build results go to `build/`, which is never committed. Make `build` a link
to a folder outside the checkout if you want the results to outlive it.

## Documents

- `doc/specification.rst`: the plan, with the arithmetic of every unit, the
  floorplan, the clock trees, scan and power.
- `doc/interface.rst`: ports, registers, the ring flit and the resets.
- `doc/integration.rst`: the hand-off views, pins, M7 bands, supplies and clocks.
- `doc/verification.rst`, `doc/testbench.rst`, `doc/model.rst`,
  `doc/checks.rst`: the test plan, the testbench, the reference model and
  the project's own checks.
- `doc/design_review.rst`: the review's findings and the runs that cover
  them.
- `runs/`: the table of runs and a record of each run that decided
  something.
