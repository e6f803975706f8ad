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

The routed layout of release 1.2.1 (ADC lanes on the west edge, FEC bus on
the east edge, macro columns A, B and C under the three M7 bands), drawn by
`flow/picture.tcl` from the final DEF of run 040 (database `68ca814e...`),
which runs 041 and 042 built again from clean checkouts.

The placement picture shows the cells of the same layout without wires,
coloured by unit, with the SRAM macros named by engine and bank, the three
M7 bands and the 30 spare-cell clusters. A cell's unit is taken from its
instance name, and an unnamed gate takes the unit of most of the cells that
it connects to. Fillers and taps are left out. It was drawn from the same
DEF by `scripts/placement_picture.py` (`make placement-picture`).

## Targets and results

Measured by run 041: `make signoff` with `signoff run --record` from a
clean checkout of commit `aaa006b` with an empty build folder. It rebuilt
the layout (database `68ca814e...`, the same as run 040's) and the
hand-off views, ran the whole sign-off command (SIGNOFF PASS, 28 checks)
and every own check (all pass). SS is 0.63 V and 100 C.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup at SS, 5% OCV, 3% uncertainty | >= 0 | +14.9 ps (`func`), +4.29 ns (`shift`) | 041 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +4.9 ps at FF (`func` and `shift`, a bank macro's write-data pin, an estimate), +27.7 ps at SS | 041 |
| core_clk insertion | <= 380 ps | 371.0 ps latest at SS, 249.6 ps at FF | 041 (clock report) |
| core_clk skew | <= 60 ps | 36.9 ps at SS, 26.4 ps at FF, spare flip-flops counted (late arrivals, derated, no common-path credit) | 041 (clock report) |
| clock slew at TT | <= 60 ps | 35.2 ps | 041 |
| fclk skew | <= 60 ps | 9.5 ps at most | 041 (clock report) |
| lane capture spread | -110 to +80 ps | -18.2 to -10.2 ps at SS, -19.6 to -12.4 ps at FF | 041 |
| die area | <= 63,840 um2 | 63,837.5 um2 (207.036 x 308.34 um, fixed at RTL freeze) | 041 |
| utilization | 62% at RTL freeze | 65.3% final | 041 |
| SLVT share | <= 25% | 10.5% of the functional instances | 041 |
| spare cells | 1 to 2% of the instances | 1,350 in 30 clusters (1.50%), none in use | 041 |
| shift-mode hold cells on functional nets | none | none: 226 pads, all on scan pins | 041 |
| routing layers | M1 to M7, bands free | M2 to M7, no M7 shape in a band, bands open in the LEF | 041, CI |
| static IR drop | <= 2.5% | 1.05% (7.32 mV) | 041 |
| power on the workload | | 195.7 mW (126.8 mW in the macros, an estimate) | 041 |
| throughput | >= 3.70 a cycle | 3.7037 | 041 |
| instances | about 84,000 | 73,748 synthesized, 90,274 placed | 041 |
| router and DRC violations | 0 | 0 and 0 | 041 |
| LVS, equivalence, crossings | pass | pass | 041, CI |
| equivalence with the RTL, register by register (`rtl`) | pass | pass, 16,658 of 18,126 registers proved, the rest on 64 random runs with no difference | 041 |
| coverage | 90% lines and branches | 99.4% and 99.1% | 041 |
| mutants | 85% and 70% | 93.3% and 100% | 041 |

Figures that rest on the SRAM macros' abstract timing and power models are
estimates (see `doc/integration.rst`).

## Status

Release 1.2.1 (commit `dab1fc2`, run 042) is signed off and is the current
layout: `make signoff --release` from a clean checkout ended in SIGNOFF
PASS (29 checks, `record` matching run 041's figures) with every own check
passing. Run 041, the whole sign-off with `--record` from a clean checkout
of commit `aaa006b`, had passed on the same database before it. The
release table below gives what each release changed, and the runs that
signed off the earlier ones.

The scripts, patches and sign-off configuration of release 1.2, a change in
metal only on the database of release 1.1.1 (`496c7111...`), are in the
tree but not in the build or in CI: `eco/` (the RTL and bench patches and
the base's sha256), `scripts/eco_sources.py`, `scripts/eco_netlist.py`,
`scripts/eco_report.py`, `flow/eco_metal.tcl`, `flow/eco_metal_timing.tcl`,
`tools/eco_map.tcl`, `signoff/foulard_hdm_1v2.toml` and
`tests/cases/eco_netlist_bad.py` and `eco_report_bad.py`. They run at
commit `c2c4fdc` (`make release`, `make signoff`).

RTL freeze is declared at commit bc2de24 (the four-engine RTL). The
specification's RTL freeze section lists each change since, with its
reason.

Closed:
- Specification, interface (with the outcome wherever requests meet on one
  register or resource), reference model and test cases; the RTL of the
  whole block; the self-checking testbench with 12 runs, all passing on the
  RTL and in sign-off's gate simulation of the routed netlist, with the
  ring access and block latencies checked exactly, and phases for a core
  reset that meets a block's first word and for an fclk that stops after
  its lane has answered a core reset.
- Constraints for `func` and `shift`; the flow from synthesis through the
  fixed floorplan, scan, placement with the spare-cell reserve, scripted
  clock trees balanced at both corners, routing with the trunk's spacing
  rule, the shift hold ECO and the GDS, run in CI at full size with
  equivalence of the routed netlist.
- The hand-off views of both modes, built by `make handoff` into one
  folder with a manifest, a top level that reads them, repaired for hold
  in each mode at both corners, and the integrator's guide in
  `doc/integration.rst`, which also gives the window that the chip's
  `scan_en` driver must meet.
- The project's own checks, each seen to fail on a bad input: the
  floorplan, SLVT and routed-layout checks, the LEF check, the views'
  pins and port timing, the top level against the views and its own
  slack, the spare cells, the shift-mode hold pads, the four-state reset
  simulation of the RTL and of the routed netlist, the scan shift through
  all 32 chains, equivalence of the routed netlist, the clock and
  capture-spread reports, and the bank assertion.

Open (also in `doc/design_review.rst` and the verification plan):
- Mutants 5 (a bank's read term) and 10 (a bit of lane 3's pointer
  decode) of the default draw survive. Neither changes a port under the
  interface rules: mutant 10's read pointer starts off its writer, and
  the alignment search puts the lane back behind its writer before any
  word is used. The draw at seed 7 was not run again on the 1.2.1 RTL;
  its mutants 24 and 99 are caught by `make mutant-tests`.
- The checks of a core reset at a block's first word and of an fclk stop
  after a core reset are phases of `core_reset_short` and
  `core_reset_long`, not runs of their own, since the bench already has
  the twelve runs that sign-off allows.
- The exact same-cycle case of `STATUS.OFS_RANGE` with the bit still clear
  is not hit by the bench.
- No run of the bench is built to fill the estimator's four pending
  updates, so the discard of a reference sum that arrives then is not
  checked, and the reference model leaves the discard out
  (`doc/testbench.rst`, `doc/model.rst`).
- The worst hold paths at FF are the tiles' write data into the bank
  macros and scan inputs, a few ps above 0, on typical-only macro views.
  The flow reads the macro paths at least 6 ps better than sign-off, and a
  routed hold margin of 10 ps did not reach them (run 036).
- The two SPEF files are identical (one set of extraction rules in the
  kit).
- The views' hold arcs of the ring inputs are pessimistic against
  OpenSTA's flat timing, because the layout tool's timer, which writes
  them, speeds up a gate whose inputs switch together. Two ports were
  traced to their gates, the other bits were not (run 020).
- The top level is placed, globally routed, repaired for hold and timed,
  but not routed in detail or signed off.
- `duplicates` over the tree lists the four lane instances of the top and
  other port maps of the RTL, which the RTL freeze keeps as they are,
  same-shape preambles of the flow and report scripts (release 1.2's metal
  ECO routing steps repeat the hold ECO's), and the shift and function view
  rules of the Makefile.

## Release

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | `308a466` | 021 (`runs/021-release-1.0.rst`) | the first signed-off layout and hand-off folder |
| 1.1 | `6182b17` | 029 (`runs/029-release-1.1.rst`) | spare-cell reserve with its report and check, shift-mode hold pads mostly on scan branches, spare clock branches, the trunk's spacing rule drawn, shift-mode timing views, a top level that reads the views, `scan_en` bounded between domains |
| 1.1.1 | `9896ba7` | 032 (`runs/032-release-1.1.1.rst`) | the shift-mode hold ECO pads scan pins only |
| 1.2 | `c2c4fdc` | 035 (`runs/035-release-1.2.rst`), record 034 | `STATUS.OFS_RANGE` in metal only on the 1.1.1 base: 42 spares rewired, no cell added, removed, resized or moved |
| 1.2.1 | `dab1fc2` | 042 (`runs/042-release-1.2.1.rst`), record 041 | a new layout: `OFS_RANGE` in the RTL, the sequencer's first-word flag reset, every lane read side held at its write pointer until every lane runs; tap trees of strong buffers, spare branches at the registers' depth, east-strip spare clusters south of their units, a 12 ps shift hold margin |

Each release is named by its commit. The sign-off excerpts are in
`runs/reports/signoff_NNN.txt` for runs 021, 029, 032, 034, 035, 041 and
042. `make handoff` builds the hand-off folder `build/foulard_hdm/handoff/`
from the final database, with a manifest that names the commit and the run
and gives the size and sha256 of each file. `make signoff` builds it too,
runs the sign-off command on `signoff/foulard_hdm.toml`, and runs every
check below:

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

The views were read by the project's own small top level, but by no chip's
sign-off yet.

## Running it

The test command is `make ci`, which CI runs from `.ci/run`. It needs the
sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools, OpenROAD, KLayout and the ASAP7 kit as installed on this
machine; `tools/README.rst` names the four design tools with their versions
and the step each one runs. A local run of `.ci/run` with an empty HOME
on a clean clone of commit `dab1fc2` passed in 14 minutes, beside the
release run.

| Target | What it does |
|---|---|
| `make ci` | everything CI runs: model tests, the sign-off function checks and mutants, the reset X-check of the RTL and the routed netlist, the flow to GDS with its checks, equivalence, the scan shift, the clock reports, the LEF check, the views' pin check and the top level that reads the views |
| `make signoff` | rebuilds the layout and its views, then runs the whole sign-off command on `signoff/foulard_hdm.toml` beside the project's own checks (44 min in run 041 from an empty build folder, at `THREADS=8 SIGNOFF_THREADS=8`) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | `signoff run --only lock,design,bench,coverage` (the goals, which include the die area, are judged in the whole run) |
| `make mutants` | `signoff run --only mutants` |
| `make mutant-checks` | the bench on mutants 99 and 24 of the seed-7 draw, which `core_reset_short` and `core_reset_long` catch, and the equivalence proof of mutant 5 with its check on a caught mutant (verification plan, Mutants) |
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
