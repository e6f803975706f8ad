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
by `flow/picture.tcl` from the final layout of release 1.1, the database
(sha256 `e76bb2fe...`) that runs 028 and 029 each built from the RTL.

The placement picture shows the cells of the same layout without wires,
coloured by unit, with the SRAM macros named by engine and bank, the three
M7 bands and the 30 spare-cell clusters. A cell's unit is taken from its
instance name, and an unnamed gate takes the unit of most of the cells that
it connects to. Fillers and taps are left out. It was drawn from the final
DEF of run 028 by `scripts/placement_picture.py` (`make placement-picture`).

## Targets and results

Measured by run 021: `make signoff` with `signoff run --release` from a
clean checkout of commit `308a466` (release 1.0) with an empty build folder.
It rebuilt the layout from the RTL, built the hand-off views, ran the whole
sign-off command (SIGNOFF PASS, nothing pending) and ran every own check
beside it (all pass). SS is 0.63 V and 100 C. Run 018, the whole sign-off
run with `--record` on the same database, gave the same figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup at SS, 5% OCV, 3% uncertainty | >= 0 | +10.8 ps (`func`), +4.42 ns (`shift`) | 021 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +10.2 ps at FF and +22.3 ps at SS (`func`), +7.8 ps at FF (`shift`) | 021 |
| core_clk insertion | <= 380 ps | 344.6 ps latest at SS, 234.7 ps at FF | 021 (clock report) |
| core_clk skew | <= 60 ps | 30.1 ps at SS, 30.2 ps at FF (late arrivals, derated, no common-path credit) | 021 (clock report) |
| fclk skew | <= 60 ps | 8.4 ps at most | 021 (clock report) |
| lane capture spread | -110 to +80 ps | -38.0 to -5.7 ps at SS, -24.6 to -12.4 ps at FF (`runs/reports/capture_spread.txt`) | 021 |
| SLVT share | <= 25% of instances | 13.3% of the functional instances (11,964 of 90,264) | 021 |
| die area | <= 63,840 um2 | 63,837.5 um2 (207.036 x 308.34 um, fixed at RTL freeze) | 021 |
| utilization | 62% at RTL freeze | 62.1% at the floorplan, 65.2% final | 021 |
| routing layers | M1 to M7, bands free | M2 to M7, no M7 shape in a band, bands open in the LEF | 021, CI |
| static IR drop | <= 2.5% | 1.04% (7.28 mV) | 021 |
| power on the workload | | 194.3 mW (126.8 mW in the macros, an estimate) | 021 |
| throughput | >= 3.70 a cycle | 3.7037 | 021 |
| instances | about 84,000 | 73,596 synthesized, 90,264 placed in the final DEF | 021 |
| router and DRC violations | 0 | 0 and 0 (and none in four further window draws, run 016) | 021, 016 |
| LVS, equivalence, crossings | pass | pass | 021, CI |
| coverage | 90% lines and branches | 99.2% and 97.8% | 021 |
| mutants | 85% and 70% | 96.7% and 100% (further draw, seed 7: 96.7% and 95%) | 021 |

Figures that rest on the SRAM macros' abstract timing and power models are
estimates (see `doc/integration.rst`).

## Status

Release 1.0 (commit `308a466`, run 021) is signed off. Release 1.1 is a
new layout (database `e76bb2fe...`) with the spare-cell reserve, shift-mode
hold pads on scan branches only and a clock branch of its own for each
spare cluster. The whole sign-off run with `--record` on it (run 028)
ended in SIGNOFF PASS with 28 checks, and every own check passed on it.
Run 027, on the earlier 1.1 layout, had failed `constrained` (unbounded
`scan_en` paths between domains, now bounded by one shift period) and
`clocks` (70.1 ps of clock slew at TT on spare flip-flops hung on register
leaves, now 35.0 ps). The release run of 1.1 (`make signoff` with
`--release` from a clean checkout) is run 029; until its result is given
here, the table of targets above is that of release 1.0.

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
  fixed floorplan, scan, placement, scripted clock trees balanced at both
  corners (run 015), routing, the hold ECO and the GDS, run in CI at full
  size with equivalence of the routed netlist.
- The hand-off views, built by `make handoff` into one folder with a
  manifest (see Release below), and the integrator's guide in
  `doc/integration.rst`.
- The project's own checks, each seen to fail on a bad input: the
  floorplan, SLVT and routed-layout checks, the LEF check, the views'
  pins and port timing, the four-state reset simulation of the RTL and of
  the routed netlist, the scan shift through all 32 chains, equivalence of
  the routed netlist, the clock and capture-spread reports, and the bank
  assertion.

Open (also in `doc/design_review.rst` and the verification plan):
- Mutant 5 (a bank's read term) is not equivalent at tile level, no test
  catches it, and the equivalence checker gave no answer at the top within
  its budget (run 024). Mutant 24 of a further draw (seed 7), in the lane
  reset handshake, survives because lane align absorbs it. Mutant 99 of
  that draw is caught since run 024.
- The trunk's rule of double width and spacing is not drawn by the router,
  and the SS setup margin rests on a net that the shift-mode hold ECO
  buffered.
- The two SPEF files are identical (one set of extraction rules in the
  kit).
- The `shift` views' setup arcs of `scan_en` against `fclk0` to `fclk3`
  are 13.5 to 15.2 ps optimistic at SS, so `make check-view-timing` fails
  there (run 022). The lane crossings' `set_max_delay -ignore_clock_latency`
  cannot take the fclk tree out of a view's arc. These paths keep more than
  4.8 ns of slack.
- The views' hold arcs of the ring inputs are up to 11.2 ps pessimistic
  against OpenSTA's flat timing, because the layout tool's timer, which
  writes them, speeds up a gate whose inputs switch together. Two ports were
  traced to their gates, the other bits were not (run 020).
- `duplicates` over the tree lists the four lane instances of the top and
  other port maps of the RTL, which the RTL freeze keeps as they are, and
  same-shape preambles of the flow and report scripts; real repetition
  found in this round (the patched-RTL copy of two check runners) was
  folded.

## Release

Release 1.0 is commit `308a466`, signed off by run 021
(`runs/021-release-1.0.rst`, with the sign-off excerpt in
`runs/reports/signoff_021.txt`). `make handoff` builds the hand-off folder
`build/foulard_hdm/handoff/` from the final database, with a manifest that
names the commit and the run and gives the size and sha256 of each file.
`make signoff` builds it too, and runs every check below:

| View | Files | Checked by |
|---|---|---|
| layout | `foulard_hdm.gds` (merged, with fill) | sign-off `drc`, `lvs`, `grid` |
| abstract | `foulard_hdm.lef` (pins, obstructions, the three M7 bands open) | `make check-lef`, `make check-views` |
| netlist | `foulard_hdm.v` (no fillers or taps) | `make check-views`, `make equiv-final` on the routed netlist |
| timing | `foulard_hdm_ss.lib`, `foulard_hdm_ff.lib` (func mode), `foulard_hdm_shift_ss.lib`, `foulard_hdm_shift_ff.lib` (shift mode), all derated | `make check-views`, `make check-view-timing` (each port group against the flat netlist) |
| parasitics | `foulard_hdm_ss.spef`, `foulard_hdm_ff.spef` (equal, one rule set in the kit) | used by `make check-view-timing` |
| constraints | `foulard_hdm_func_ss.sdc` and `_ff`, `foulard_hdm_shift_ss.sdc` and `_ff`, every port delay resolved | `make check-view-timing` (within 0.01 ps of the project's SDC), read with no file sourced |
| lanes | `foulard_hdm_capture_spread.txt` (both corners) | `make capture-spread` |

In run 021 the manifest named commit `308a466`, a clean tree, run 021 and
the database `3a577386...`. Every file in it has the same sha256 as in run
019 except the GDS, whose library and structure headers carry the date of
writing. The views were not run through a top level's sign-off, and no
chip has read them yet.

## Running it

The test command is `make ci`, which CI runs from `.ci/run`. It needs the
sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools, OpenROAD, KLayout and the ASAP7 kit as installed on this
machine; `tools/README.rst` names the four design tools with their versions
and the step each one runs. CI takes 17 to 24 minutes.

| Target | What it does |
|---|---|
| `make ci` | everything CI runs: model tests, the sign-off function checks and mutants, the reset X-check of the RTL and the routed netlist, the flow to GDS with its checks, equivalence, the scan shift, the clock reports, the LEF check, the views' pin check and the top level that reads the views |
| `make signoff` | rebuilds the layout and its views, then runs the whole sign-off command beside the project's own checks (2 h 1 min in run 021, at `THREADS=8 SIGNOFF_THREADS=4`) |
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
