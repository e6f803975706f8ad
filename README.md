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

The routed layout of release 1.2 (ADC lanes on the west edge, FEC bus on
the east edge, macro columns A, B and C under the three M7 bands), drawn by
`flow/picture.tcl` from the patched layout that `make release` built at
commit `3cf05f6`: the release 1.1.1 layout (database `496c7111...`) with
42 spare cells rewired in metal for `STATUS.OFS_RANGE`.

The placement picture shows the cells of the same layout without wires,
coloured by unit, with the SRAM macros named by engine and bank, the three
M7 bands and the 30 spare-cell clusters. A cell's unit is taken from its
instance name, and an unnamed gate takes the unit of most of the cells that
it connects to. Fillers and taps are left out. It was drawn from the same
DEF by `scripts/placement_picture.py` (`make placement-picture`).

## Targets and results

Measured by run 035: `make signoff` with `signoff run --release` from a
clean checkout of commit `c2c4fdc` (release 1.2) with an empty build
folder. It rebuilt the release 1.1.1 database (`496c7111...`, checked), the
patched database of release 1.2 (`88183e30...`) and the hand-off views,
ran the whole sign-off command (SIGNOFF PASS, `frozen` judged and passing)
and every own check (all pass). The figures below are those of run 034, the
whole sign-off run with `--record` on the same database, which run 035's
`record` check matched (18 of 18). SS is 0.63 V and 100 C.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup at SS, 5% OCV, 3% uncertainty | >= 0 | +19.7 ps (`func`), +4.40 ns (`shift`) | 034 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +8.3 ps at FF and +15.1 ps at SS (`func`), +8.3 ps at FF (`shift`) | 034 |
| new paths of the metal ECO, both modes and corners | >= 0 | worst setup +81.2 ps at SS, worst hold +15.5 ps at FF (flow, extracted) | 034 (ECO report) |
| core_clk insertion | <= 380 ps | 350.2 ps latest at SS, 238.7 ps at FF | 034 (clock report) |
| core_clk skew | <= 60 ps | 43.3 ps at SS, 43.7 ps at FF, spare flip-flops counted (late arrivals, derated, no common-path credit) | 034 (clock report) |
| clock slew at TT | <= 60 ps | 35.0 ps | 034 |
| fclk skew | <= 60 ps | 8.7 ps at most | 034 (clock report) |
| lane capture spread | -110 to +80 ps | -18.9 to -9.9 ps at SS, -25.0 to -12.3 ps at FF | 034 |
| die area | <= 63,840 um2 | 63,837.5 um2 (207.036 x 308.34 um, fixed at RTL freeze) | 034 |
| utilization | 62% at RTL freeze | 65.7% final | 034 |
| metal-only change | no cell added, removed, resized or moved | 0, 0, 0 and 0; base layers, pins, outline, clock tree, M8, M9, V7 and V8 unchanged; M5 to M7 change on 28 nets | 034 (`frozen`) |
| spare cells | 1 to 2% of the instances | 1,350 in 30 clusters (1.46%), 42 used by release 1.2 | 034 |
| shift-mode hold cells on functional nets | none | none: 35 pads, 34 on scan enables and one on a scan input | 034 |
| routing layers | M1 to M7, bands free | M2 to M7, no M7 shape in a band, bands open in the LEF | 034, CI |
| static IR drop | <= 2.5% | 1.04% (7.30 mV) | 034 |
| power on the workload | | 196.1 mW (126.8 mW in the macros, an estimate) | 034 |
| throughput | >= 3.70 a cycle | 3.7037 | 034 |
| instances | about 84,000 | 73,590 synthesized (patched RTL), 92,155 placed in the final DEF | 034 |
| router and DRC violations | 0 | 0 and 0 | 034 |
| LVS, equivalence, crossings | pass | pass (equivalence with the resynthesized RTL, and `make equiv-release` with the patched RTL) | 034, CI |
| equivalence with the RTL, register by register (`rtl`) | pass | pass, 1,445 of 59,328 points on the random runs (run 034 failed it before `product_low_q` joined `[[retimed]]`) | 035 |
| coverage | 90% lines and branches | 99.4% and 99.1% | 034 |
| mutants | 85% and 70% | 96.7% and 100% | 034 |

Figures that rest on the SRAM macros' abstract timing and power models are
estimates (see `doc/integration.rst`).

## Status

Release 1.2 adds `STATUS.OFS_RANGE` (bit 7), a sticky flag of an offset
estimate beyond +-0.12 of the symbol rate (interface, `STATUS` and the
table of requests on one resource), as a change in metal only on the
release 1.1.1 layout. `make base` rebuilds the 1.1.1 database from the
committed sources and holds it to `eco/base.sha256`. The RTL and bench
changes are patches in `eco/`, applied to a copy of the sources. The new RTL
is synthesized as the base was, the cones that differ are found and cut by
`scripts/eco_netlist.py`, mapped onto the spare kit and placed on 42 spares
of nine clusters, and `flow/eco_metal.tcl` rewires them with no cell added,
removed, moved or resized (`make release`). The hand-off folder is built
from the patched layout and holds the ECO report (`foulard_hdm_eco.rst`),
with the spares used, the changed nets, the masks that change and the new
paths' timing. Release 1.2 (commit `c2c4fdc`, run 035) is signed off and
is the current layout: `make signoff --release` from a clean checkout
ended in SIGNOFF PASS with every own check passing. The whole sign-off with
`--record` before it (run 034) had failed `rtl` on registers that the scan
swap renames, which `[[retimed]]` now lists.

Release 1.1.1 (commit `9896ba7`, run 032) is signed off before it, and its
database (`496c7111...`) is the base of 1.2. Releases 1.1 (commit
`6182b17`, run 029) and 1.0 (commit `308a466`, run 021) were signed off
before it.

RTL freeze is declared at commit bc2de24 (the four-engine RTL). The
specification's RTL freeze section lists the two changes since, each with
its reason: the lane reset handshake's long-reset hold (the four-state
reset check of the netlist, run 014) and a simulation-only bank assertion.
It lists release 1.2's `OFS_RANGE` as the first functional change after
release, made in `eco/` so that `rtl/` still builds the 1.1.1 database.

Closed:
- Specification, interface (with the outcome wherever requests meet on one
  register or resource), reference model and test cases; the RTL of the
  whole block; the self-checking testbench with 12 runs (the 1.2 bench in
  `eco/` folds the four `OFS_RANGE` scenarios into one run, `ofs_range`),
  all passing on the RTL and in sign-off's gate simulation of the patched
  netlist, with the ring access and block latencies checked exactly.
- Constraints for `func` and `shift`; the flow from synthesis through the
  fixed floorplan, scan, placement with the spare-cell reserve, scripted
  clock trees balanced at both corners, routing with the trunk's spacing
  rule, the hold ECO, the GDS and release 1.2's metal-only ECO, run in CI
  at full size with equivalence of the routed and the patched netlists.
- The hand-off views of both modes, built by `make handoff` from the
  patched layout into one folder with a manifest and the ECO report (see
  Release below), a top level that reads them, repaired for hold in each
  mode at both corners (worst hold +6.1 ps in its timing sessions, against
  -9.4 ps before), and the integrator's guide in `doc/integration.rst`,
  which also gives the window that the chip's `scan_en` driver must meet.
- The project's own checks, each seen to fail on a bad input: the
  floorplan, SLVT and routed-layout checks, the LEF check, the views'
  pins and port timing, the top level against the views and its own
  slack, the spare cells (used and still tied), the shift-mode hold pads,
  the ECO's netlist work, report and layout checks, the four-state reset
  simulation of the RTL and of the patched netlist, the scan shift through
  all 32 chains of the placed and the patched netlists, equivalence of the
  routed and the patched netlists, the clock and capture-spread reports,
  and the bank assertion.

Open (also in `doc/design_review.rst` and the verification plan):
- Sign-off's `rtl` check rests 1,445 of 59,328 points on random runs, since
  the scan swap renames bits of `outcome_q`, `product_high_q` and
  `product_low_q`, listed under `[[retimed]]` (run 035). `make
  equiv-release` proves the patched netlist equal to the patched RTL.
- The aim of changing M1 to M4 and their vias alone is missed: M5 to M7 and
  their vias change on 28 nets. Offset bits 7, 11, 12 and 13 have no copy
  on M1 to M4, so their register nets gain a branch, and the incremental
  global route moves 24 neighbouring nets to make way (run 033). The
  sign-off freezes M8, M9, V7 and V8, the layers that stay as they were.
  The ECO report lists every net above M4 that changes.
- Mutants 5 (a bank's read term) and 24 of a further draw (seed 7, the lane
  reset handshake) survive. Neither changes a port, and sign-off's bench
  rules forbid the bench from reaching inside the design, so no bench
  assertion can catch them. Their rules now stand in the specification
  (Lane capture and Memories), and RTL assertions of those rules caught
  both on a copy of the RTL, but they are not adopted: `rtl/` must rebuild
  the 1.1.1 database, and sign-off's mutants check reads the RTL without
  assertions.
- The 1.2 bench hits a write to `OFS` that meets an estimate beyond the
  range with the bit already set, not the cycle in which an update first
  takes the estimate out with the bit still clear.
- The flag's spare flip-flop is off the scan chains, so the flag and the 28
  cells of its set and clear logic are not observed by scan (one register
  of 18,066).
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
- The top level is placed, globally routed, repaired for hold and timed,
  but not routed in detail or signed off.
- The spare flip-flops are clocked up to 27 ps before the mean core_clk
  arrival at SS (306.9 ps against 334.1 ps, run 034), so a change that uses
  one must be timed with its own arrival, as the ECO report does (341.0 ps
  at SS for the flag's).
- `duplicates` over the tree lists the four lane instances of the top and
  other port maps of the RTL, which the RTL freeze keeps as they are,
  same-shape preambles of the flow and report scripts (the metal ECO's
  routing steps repeat the hold ECO's), and the shift and function view
  rules of the Makefile.

## Release

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | `308a466` | 021 (`runs/021-release-1.0.rst`) | the first signed-off layout and hand-off folder |
| 1.1 | `6182b17` | 029 (`runs/029-release-1.1.rst`) | spare-cell reserve with its report and check, shift-mode hold pads mostly on scan branches (36, one of them on an ADC capture input, against 260 on shared nets in 1.0), spare clock branches, the trunk's spacing rule drawn, shift-mode timing views, a top level that reads the views, `scan_en` bounded between domains |
| 1.1.1 | `9896ba7` | 032 (`runs/032-release-1.1.1.rst`) | the shift-mode hold ECO pads scan pins only: 35 pads and none on a functional net (the pad on `u_lane2.capture_q[92]` of 1.1 is gone), and the base for later metal-only changes |
| 1.2 | `c2c4fdc` | 035 (`runs/035-release-1.2.rst`), record 034 | `STATUS.OFS_RANGE` in metal only on the 1.1.1 base: 42 spares rewired, no cell added, removed, resized or moved; the ECO report in the hand-off folder; the top level repaired for hold |

Each release is named by its commit. The sign-off excerpts are in
`runs/reports/signoff_021.txt`, `runs/reports/signoff_029.txt`,
`runs/reports/signoff_032.txt`, `runs/reports/signoff_034.txt` and
`runs/reports/signoff_035.txt`. Release
1.1.1's database still builds from any later commit: `make base` rebuilds
it and checks that it gives `496c7111...` again.
`make handoff` builds the hand-off folder `build/foulard_hdm/handoff/` from
the patched database of release 1.2, with a manifest that names the commit
and the run and gives the size and sha256 of each file. `make signoff`
builds it too, runs the sign-off command on
`signoff/foulard_hdm_1v2.toml`, and runs every check below:

| View | Files | Checked by |
|---|---|---|
| layout | `foulard_hdm.gds` (merged, with fill) | sign-off `drc`, `lvs`, `grid` |
| abstract | `foulard_hdm.lef` (pins, obstructions, the three M7 bands open) | `make check-lef`, `make check-views` |
| netlist | `foulard_hdm.v` (no fillers or taps) | `make check-views`, `make equiv-final` on the routed netlist |
| timing | `foulard_hdm_ss.lib`, `foulard_hdm_ff.lib` (func mode), `foulard_hdm_shift_ss.lib`, `foulard_hdm_shift_ff.lib` (shift mode), all derated | `make check-views`, `make check-view-timing` (each port group against the flat netlist), `make top-level` |
| parasitics | `foulard_hdm_ss.spef`, `foulard_hdm_ff.spef` (equal, one rule set in the kit) | used by `make check-view-timing` |
| constraints | `foulard_hdm_func_ss.sdc` and `_ff`, `foulard_hdm_shift_ss.sdc` and `_ff`, every port delay resolved | `make check-view-timing` (within 0.01 ps of the project's SDC), read with no file sourced |
| lanes | `foulard_hdm_capture_spread.txt` (both corners) | `make capture-spread` |
| spare cells | `foulard_hdm_spares.txt` (clusters, place, contents, nearest unit) | `make check-spares` (used spares against the edit list, the rest still tied) |
| metal ECO | `foulard_hdm_eco.rst` (spares used, changed nets and their lengths, masks that change, the frozen figures after a whole sign-off run, the new paths' setup and hold with the flag's clock arrival, spares left per cluster) | `make check-eco-report-bad`, sign-off `frozen` |

In run 034 the manifest, written again at the run's end, named commit
`16d902f` (which changed documents and a check after the build's commit
`3cf05f6`), a tree with one changed file (the record), run 034 and the
database `88183e30...`, which the CI run of `3cf05f6` built from a clean
clone too. The views were read by the project's own small top
level, but by no chip's sign-off yet.

## Running it

The test command is `make ci`, which CI runs from `.ci/run`. It needs the
sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools, OpenROAD, KLayout and the ASAP7 kit as installed on this
machine; `tools/README.rst` names the four design tools with their versions
and the step each one runs. CI took 38 minutes at commit `3cf05f6`,
sharing the machine with a whole sign-off run.

| Target | What it does |
|---|---|
| `make ci` | everything CI runs: model tests, the sign-off function checks and mutants, the reset X-check of the RTL and the routed netlist, the flow to GDS with its checks, equivalence, the scan shift, the clock reports, the LEF check, the views' pin check and the top level that reads the views |
| `make signoff` | rebuilds the 1.1.1 layout, checks its sha256, makes release 1.2's metal ECO and its views, then runs the whole sign-off command on `signoff/foulard_hdm_1v2.toml` beside the project's own checks (75 min in run 034 on a built folder, at `THREADS=8 SIGNOFF_THREADS=8`) |
| `make base` | the 1.1.1 database from the committed sources, checked against `eco/base.sha256` |
| `make eco-sources`, `make eco-synth`, `make eco-edits`, `make metal`, `make release` | the patched copy of the sources, its synthesis, the edit list on the spares, the patched layout, and its GDS |
| `make bench-eco` | `signoff run --only design,bench,coverage` on the patched copy |
| `make equiv-release`, `make scan-shift-release` | equivalence of the patched netlist with the patched RTL, and the scan shift through it |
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
