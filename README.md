# Foulard-HDM

Foulard-HDM is the polarization-diversity heterodyne demodulator of a 25G
coherent access-link receiver. It takes two real IF streams from a 6-bit ADC
over four source-synchronous lanes, mixes them down from fs/4, cuts the
symbol stream into 512-symbol blocks for its equalizer engines, and delivers
8-bit soft symbols of two-ring 8-star QAM to the FEC decoder without carrier
recovery. A pre-decision angle-differential estimator removes the carrier
frequency offset. The block is one flat ASAP7 level, `foulard_hdm`, with a
1.35 GHz core clock, built with four engines (5 GBd) and 20 SRAM macros.

![Routed layout](doc/images/layout.png)

The routed layout after the hold ECO (ADC lanes on the west edge, FEC bus
on the east edge, macro columns A, B and C under the three M7 bands).

## Targets and results

Measured by the whole sign-off run 012 (12:46 UTC, commit 792c972) on the
final layout, and repeated exactly by `make signoff` from a clean checkout
of commit 4baeb3a (run 013, which also ran the project's own checks),
except where a row names run 011 (the project's clock and capture-spread
reports on the same layout, from extracted parasitics). SS is 0.63 V and
100 C.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup at SS, 5% OCV, 3% uncertainty | >= 0 | +14.8 ps (`func`), +4.55 ns (`shift`) | 012 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +5.6 ps at FF, +25.8 ps at SS (both modes) | 012 |
| core_clk insertion | <= 380 ps | 357 ps latest at SS, 254 ps at FF; 311 ps mean in sign-off | 011, 012 |
| core_clk skew | <= 60 ps | 49.3 ps at SS, 58.8 ps at FF (derated, no common-path credit); 46.0 ps in sign-off | 011, 012 |
| fclk skew | <= 60 ps | 7.3 to 8.5 ps | 011 |
| lane capture spread | -110 to +80 ps | -38.0 to -4.2 ps at SS, -24.0 to -11.5 ps at FF (`runs/reports/capture_spread.txt`) | 011 |
| SLVT share | <= 25% of instances | 12.8% of the functional instances (11,901 of 93,116) | 013 |
| utilization | 62% at RTL freeze | 62% at the floorplan, 63.3% placed, 65.6% final | 013 |
| die aspect | 1.5:1, ADC and FEC on the long edges | 202.7 x 304.0 um core | 012 |
| routing layers | M1 to M7, bands free | M2 to M7, no M7 shape in a band, bands open in the LEF | CI |
| static IR drop | <= 2.5% | 1.04% (7.3 mV) | 012 |
| power on the workload | | 195.6 mW (126.8 mW in the macros, an estimate) | 012 |
| throughput at the built line rate | >= 3.70 a cycle | 3.7037 | 012 |
| throughput, locked limit | >= 7.40 a cycle | open: states eight engines | 012 |
| instances as placed | about 84,000 | 78,350 placed, 93,116 final | 004, 012 |
| router and DRC violations | 0 | 0 and 0 | 012 |
| LVS, equivalence, crossings | pass | pass | 012, CI |
| coverage | 90% lines and branches | 99.2% and 97.8% | 012 |
| mutants | 85% and 70% | 96.7% and 95.0% | 013 |

Figures that rest on the SRAM macros' abstract timing and power models are
estimates (see `doc/integration.rst`).

## Status

The block is **not signed off**. `make signoff` from a clean checkout
(run 013) ended in SIGNOFF OPEN with 27 checks passed and the project's own
checks all passing. The one open item is the locked throughput goal, which
states the 8-engine line rate, so the block cannot reach SIGNOFF PASS at
four engines. `runs/signoff.csv` holds the recorded figures of runs 012 and
013, which were equal.

RTL freeze is declared at commit bc2de24 (the four-engine RTL). The
specification's RTL freeze section lists any later RTL change with its
reason. There has been none.

Closed:
- Specification, interface, reference model and test cases; the RTL of the
  whole block; the self-checking testbench with 12 runs, all passing.
- Constraints for `func` and `shift`; the flow from synthesis through the
  floorplan, scan, placement, scripted clock trees, routing, the hold ECO
  and the GDS, run in CI at full size with equivalence of the routed
  netlist.
- The hand-off views (`make handoff`: GDS, LEF abstract, Liberty at SS and
  FF, netlist, SPEF, SDC), described in `doc/integration.rst`.
- The project's own checks, each seen to fail on a bad input: the
  floorplan, SLVT and routed-layout checks, the LEF check, the four-state
  reset simulation, the scan shift through all 32 chains, equivalence of the
  routed netlist, and the clock and capture-spread reports.
- `make signoff`, run to its end from a clean checkout (run 013).

Open (also in `signoff/pending`, `doc/design_review.rst` and the
verification plan):
- The locked throughput limit of 7.40, which states the 8-engine line rate.
  The block is built with four engines, the count nearest the planned
  84,000 instances (see the specification).
- Mutant 111 (the ring bridge's `waiting` inverted) survives, and mutant 5
  is argued equivalent without a proof. Review row R2 has no assertion on
  the bank pins.
- The core_clk skew at FF leaves 1.2 ps to its limit in the project's
  clock report.

## Running it

The test command is `make ci`, which CI runs from `.ci/run`. It needs the
sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools, OpenROAD, KLayout and the ASAP7 kit as installed on this
machine; `tools/README.rst` names the four design tools with their versions
and the step each one runs. CI takes about 20 minutes.

| Target | What it does |
|---|---|
| `make ci` | everything CI runs: model tests, the sign-off function checks and mutants, the reset X-check, the flow to GDS with its checks, equivalence, the scan shift, the clock reports and the LEF check |
| `make signoff` | rebuilds the layout and its views, runs the whole sign-off command, then the project's own checks (2 h 13 min in run 013) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | `signoff run --only lock,design,bench,coverage` (the goals, which include the die area, are judged in the whole run) |
| `make mutants` | `signoff run --only mutants` |
| `make place`, `make final` | the flow to placement, or to the final DEF and GDS |
| `make handoff` | the hand-off views in `build/foulard_hdm/handoff`, with the SDC of each mode resolved at each corner and a manifest |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan`, `make check-floorplan-final` | the floorplan, SLVT and scan targets on the placed or final DEF |
| `make check-lef` | the LEF abstract against the final DEF |
| `make check-views` | pin names, directions and bus ranges of the LEF, the Liberty views and the netlist |
| `make check-view-timing` | each Liberty view against the flat netlist and SPEF, read from the hand-off folder alone |
| `make reset-xcheck`, `make scan-shift`, `make equiv-final` | the four-state reset simulation, the scan shift, and equivalence of the routed netlist |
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
