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

Measured by the whole sign-off run of 09:54 UTC on the routed layout of
commit 2e1b6bf (run 010), except where a row names run 009 (the sign-off
slack check after the hold ECO of commit 79cc83f) or run 011 (the project's
clock and capture-spread reports on that same layout, from extracted
parasitics). SS is 0.63 V and 100 C.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 3% uncertainty | >= 0 | +14.8 ps (func) | 009, 010 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +5.6 ps (func and shift, FF) | 009 |
| shift-mode hold before the ECO | >= 0 | -39.3 ps (SS) | 010 |
| core_clk insertion | <= 380 ps | 357 ps latest at SS, 254 ps at FF | 011 |
| core_clk skew | <= 60 ps | 49.3 ps at SS, 58.8 ps at FF (derated, no common-path credit); 46 ps in sign-off | 011, 010 |
| fclk skew | <= 60 ps | 7.3 to 8.5 ps | 011 |
| lane capture spread | -110 to +80 ps | -38.0 to -4.2 ps at SS, -24.0 to -11.5 ps at FF (`runs/reports/capture_spread.txt`) | 011 |
| SLVT share | <= 25% | 11.5% | 009 |
| utilization | 62% at RTL freeze | 62% at the floorplan, 65.5% routed | 010 |
| die aspect | 1.5:1, ADC and FEC on the long edges | 202.7 x 304.0 um core | 010 |
| routing layers | M1 to M7, bands free | M2 to M7, no M7 shape in a band | CI |
| static IR drop | <= 2.5% | 1.04% | 010 |
| throughput at the built line rate | >= 3.70 a cycle | 3.7037 | bench |
| throughput, locked limit | >= 7.40 a cycle | open: states eight engines | bench |
| instances as placed | about 84,000 | 78,350 placed, 92,030 routed | 004, 010 |
| router and DRC violations | 0 | 0 and 0 | 010 |
| LVS, equivalence, crossings | pass | pass | 010, CI |
| coverage | 90% lines and branches | 99.2% and 97.8% | 010 |
| mutants | 85% and 70% | 93.3% and 95.0% | 010, CI |

## Status

The block is **not signed off**. The one whole sign-off run (010) was made
before the hold ECO and ended in SIGNOFF FAIL; every failure it found has
been mended since, but no whole run has been made on the final layout yet.

Closed:
- Specification, interface, reference model and test cases; the RTL of the
  whole block; the self-checking testbench with 12 runs, all passing.
- Constraints for `func` and `shift`; the flow from synthesis through the
  floorplan, scan, placement, scripted clock trees, routing, the hold ECO
  and the GDS, run in CI at full size.
- The project's own checks: floorplan and routed-layout checks, the
  four-state reset simulation, the scan shift through all 32 chains, and
  equivalence of the routed netlist with the RTL, each seen to fail on a
  bad input.

Open (also in `signoff/pending` and `doc/design_review.rst`):
- A whole sign-off run on the final layout, with `--record`.
- The locked throughput limit of 7.40, which states the 8-engine line rate;
  the block is built with four engines, the count nearest the planned
  84,000 instances (see the specification).
- The SLVT and utilization report on the routed database as a check of
  its own (the figures are in the flow's reports), and the clock and
  capture-spread reports in CI.
- The hand-off views (LEF abstract, Liberty, SPEF) and `make signoff`.
- RTL freeze has not been declared.

## Running it

The test command is `make ci`, which CI runs from `.ci/run`. It needs the
sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools, OpenROAD, KLayout and the ASAP7 kit as installed on this
machine; `tools/README.rst` names the four design tools with their versions
and the step each one runs. CI takes about 20 minutes.

| Target | What it does |
|---|---|
| `make ci` | everything CI runs: model tests, the sign-off function checks and mutants, the reset X-check, the flow to GDS with its checks, equivalence and the scan shift |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | `signoff run --only lock,design,bench,coverage,goals` |
| `make mutants` | `signoff run --only mutants` |
| `make place`, `make final` | the flow to placement, or to the final DEF and GDS |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan` | the floorplan and scan targets on the placed DEF |
| `make reset-xcheck`, `make scan-shift`, `make equiv-final` | the four-state reset simulation, the scan shift, and equivalence of the routed netlist |
| `make clock-report`, `make capture-spread` | clock insertion and skew at both corners, and the per-lane capture spread, on the routed layout |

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
