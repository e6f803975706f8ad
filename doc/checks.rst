Foulard-HDM reset, scan and equivalence checks
==============================================

The block powers up in an unknown state and leaves it only through its
synchronous resets. Its 32 scan chains shift on six clocks and exist only in
the layout, since they are stitched after placement. The testbench and the
sign-off command simulate in two states and do not trace scan chains, so
three checks of the project's own cover these points:

- a four-state simulation of the RTL and of the routed netlist from reset,
  in which no control output may be unknown once the reset has acted,
- a formal equivalence check of the synthesized netlist, and of the placed
  netlist with its scan chains, against the RTL,
- a scan shift simulation of the placed netlist through every chain.

The layout is held to the targets that the sign-off command does not
measure by two more checks:

- a floorplan check of the placed, routed and final DEF (utilization, SLVT
  share, macro columns, M7 bands, unit regions, pin sides, routing layers
  and scan chains),
- reports of the clock trees and of the lane capture spread on the routed
  database, from extracted parasitics at both corners.

Each has a make target, and each has a second target that runs it on a
deliberately broken input and passes only if the check fails there for the
stated reason. The tool command lines and options of the first three are in
``tools/verify.mk``, and their outputs go to ``build/verify/``. The layout
checks write into ``build/foulard_hdm/``.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Checks
     - Run time
   * - ``reset-xcheck``
     - RTL
     - the RTL from an unknown state through both resets
     - 1 s
   * - ``reset-xcheck-bad``
     - RTL
     - the same on a copy with ``tests/cases/reset_xcheck_bad.patch``
       applied, which must fail
     - 1 s
   * - ``reset-xcheck-final``
     - final netlist (``final/foulard_hdm.v``)
     - the routed netlist, with the kit's cell models and no timing, from an
       unknown state through both resets
     - 15 s
   * - ``equiv-synth``
     - synthesized netlist
     - the synthesized netlist against the RTL
     - 45 s
   * - ``equiv-synth-bad``
     - synthesized netlist
     - a copy of that netlist with one inverter made a buffer, which must
       be found unequal
     - 3 min
   * - ``equiv-place``
     - placed design
     - the placed netlist, scan and repair buffers included, against the
       RTL
     - 45 s
   * - ``equiv-final``
     - final netlist
     - the routed netlist after the hold ECO and fill, against the RTL
     - 45 s
   * - ``scan-shift``
     - placed design
     - a shift through all 32 chains of the placed netlist
     - 4 s
   * - ``scan-shift-bad``
     - placed design
     - a copy of the placed netlist with two scan inputs of chain 7
       swapped, which must fail on chain 7
     - 3 s
   * - ``check-floorplan``
     - placed DEF
     - the floorplan and scan targets
     - 13 s
   * - ``check-floorplan-routed``
     - routed DEF (``6_droute.def``)
     - the same targets, and no wire in the M7 bands
     - 57 s
   * - ``check-floorplan-final``
     - final DEF, fillers included
     - the same targets on the signed layout
     - 62 s
   * - ``check-floorplan-bad``
     - placed DEF
     - a spoiled copy with a turned macro, a moved pin, a wire in a band,
       the merger moved and 27% SLVT, which must fail
     - 13 s
   * - ``clock-report``
     - database of the hold ECO (``7_eco.odb``)
     - core_clk insertion and skew, and the skew of each fclk
     - 20 s
   * - ``capture-spread``
     - database of the hold ECO
     - the capture spread of each lane
     - 20 s
   * - ``clock-report-bad``
     - spoiled copy of the hold ECO's database (``7_eco.odb``)
     - the clock report, which must fail on core_clk and fclk0 skew
     - 27 s
   * - ``capture-spread-bad``
     - spoiled copy of the hold ECO's database
     - the spread report, which must fail on lane 0 alone
     - 21 s
   * - ``check-eco-pads``
     - routed DEF and the hold ECO's DEF (``7_eco.def``)
     - every cell that the shift-mode hold ECO added drives scan inputs,
       scan enables or ``scan_out`` alone, and none reaches a functional
       pin; writes ``reports/eco_pads.tsv``. It failed on the hold ECO's DEF
       of release 1.1 (run 028), whose one pad on an ADC capture input it
       counts as reaching functional logic
     - 86 s
   * - ``check-eco-pads-bad``
     - spoiled copy of the hold ECO's DEF
     - a merger register's data input hung on a pad's output, which must
       fail on that pad
     - 87 s
   * - ``check-spares``
     - final DEF
     - the spare-cell reserve against the specification's kit: the
       contents of each cluster, inputs tied low in the cluster, outputs
       open, flip-flops clocked from ``core_clk``, every cell within 10 um
       of its cluster's centre (40 um in the east strip), a cluster in every bin of the 4 x 6 grid and
       beside the merger and the ring node, 1 to 2% of the instances, and
       every spare still tied. Given the edit list of a metal-only change
       (``--edits``), a spare that a ``use`` line names must instead have an
       input off its tie net and a load on its output, and a used flip-flop
       its clock from ``core_clk``
     - 41 s
   * - ``check-spares-bad``
     - spoiled copy of the final DEF
     - one spare dropped, another one's output joined to a capture
       register and a third one's input moved from its tie net to that
       register's net, which must fail on all three; then the same copy with
       an edit list that names only the joined inverter as used, which must
       fail on the moved input as neither tied nor listed as used
     - 56 s
   * - ``top-level``
     - hand-off views
     - the top level of the integration guide (section "Reading the views
       from a top level"), which also fails when the worst setup or hold
       slack of any path of the top is negative in any of its four timing
       sessions, or when a session's worst-slack report is missing or
       cannot be read
     - 11 s, after about 10 s of layout and timing
   * - ``top-level-bad``
     - spoiled copies of the views and reports
     - a setup table of ``adc2_data[17]`` raised by 2 ps, the FF view
       missing, a line inserted into a report, the ring outputs cut out of
       the reports and, as the fifth fault, the worst hold slack of ``func``
       at SS set to -3 ps, which must fail and name all five
     - not timed

The times of ``check-eco-pads``, ``check-spares`` and their spoiled cases
are those on the layout of run 026, measured while the sign-off run of run
027 shared the machine.

A target first builds what it needs, so that ``make scan-shift`` runs the
flow up to placement if the placed design is out of date. To run the three
checks and their failing counterparts:

.. code-block:: text

   make reset-xcheck equiv-synth equiv-place scan-shift
   make reset-xcheck-bad equiv-synth-bad scan-shift-bad

Each target prints its progress and ends with a pass or a failure. A check
that cannot run (a missing netlist, a simulator error, a time-out) fails.
The targets use at most 4 threads (``VERIFY_THREADS``) and take the engine
count from ``ENGINES``, like the flow.

To run the layout checks and their failing counterparts:

.. code-block:: text

   make check-floorplan check-floorplan-routed check-floorplan-final clock-report capture-spread \
       check-eco-pads check-spares top-level
   make check-floorplan-bad clock-report-bad capture-spread-bad check-eco-pads-bad check-spares-bad \
       top-level-bad

The layout reports take the flow's ``THREADS``, which is 8 unless it is
set.

Reset simulation
----------------

The testbench ``tb/reset_xcheck_tb.sv`` simulates the RTL in four states,
with every register and every memory starting unknown. The macros use the
project's own models in ``rtl/macros/`` and the clock gate cell the model in
``tb/cells/``. The testbench drives the ports as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Stimulus
   * - ``core_clk``
     - 0.7407 ns from 0.21 ns
   * - ``fclk0`` to ``fclk3``
     - ``8 / ENGINES`` x 0.8 ns (1.6 ns as built), from 0.05, 0.47, 0.96 and
       1.31 ns, so every lane has its own phase
   * - ``ring_clk``
     - 10 ns from 3.7 ns
   * - ``ring_rst_n``
     - low from time zero for 7 ring cycles
   * - ``core_rst_n``
     - low from time zero for 241 core cycles, released after the ring
       reset
   * - ``adc0_data`` to ``adc3_data``
     - zero words until the lanes have left reset, then 12 periods of the
       training pattern, then random samples, each word changed at the
       falling edge of the lane's own fclk
   * - ``ring_in_valid``, ``ring_in_flit``
     - register reads for node 0, changed at the falling edge of
       ``ring_clk``
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - 0

The fclks run through the whole reset, since each lane's write side is
reset by a request and acknowledge on its own clock. The run then goes
through these steps:

1. It reads ``STATUS`` over the ring while the core is still in reset.
2. After the core reset it reads ``STATUS`` until ``LANE_RESET`` is 0,
   and then reads every register once.
3. It starts the training pattern, reads ``STATUS`` until ``ALIGNED`` and
   ``STARTED`` are set, and runs until 120 soft-symbol words have left the
   block.

The checks start 8 core cycles and 2 ring cycles after time zero, once the
reset has acted, and run to the end.

.. list-table::
   :header-rows: 1

   * - Check
     - Sampled
   * - ``fec_valid`` and ``ter_valid`` are never unknown
     - every falling edge of ``core_clk``
   * - ``fec_valid`` and ``ter_valid`` are 0 while ``core_rst_n`` is low
     - every falling edge of ``core_clk``
   * - ``fec_data`` has no unknown bit while ``fec_valid`` is 1, and
       ``ter_word`` none while ``ter_valid`` is 1
     - every falling edge of ``core_clk``
   * - ``ring_out_valid`` is never unknown, and ``ring_out_flit`` has no
       unknown bit while ``ring_out_valid`` is 1
     - every falling edge of ``ring_clk``
   * - every read is answered within 40 ring cycles, with no unknown bit
       in the response
     - each read
   * - ``fec_valid`` and ``ring_out_valid`` are unknown before the first
       clock edge, which shows that the simulation did start unknown
     - once

The run ends with ``RESET XCHECK PASS``, or stops after the tenth failure
with ``RESET XCHECK FAIL``.

Equivalence
-----------

The equivalence checker proves a netlist equal to a word-level reference
that synthesis writes from the RTL, with the macros compared at their pins.
Every clock port is named to it (``core_clk``, ``fclk0`` to ``fclk3`` and
``ring_clk``). Because the design has several clocks, its rule against
glitches on clocks, resets and crossings is turned off, so glitches and
clock-domain crossings are not judged here (the sign-off command checks the
crossings). Registers may be merged or copied, and the RTL is taken to
power up in whatever state serves.

``equiv-place`` compares the netlist that ``scan-shift`` writes from the
placed DEF, and ``equiv-final`` the final netlist of the routed layout. Both
run the same job as ``equiv-synth`` and its failing counterpart
``equiv-synth-bad``, and in addition hold ``scan_en`` at 0 and take
``scan_out``, which the RTL ties low, off both designs. The stages that synthesis keeps beside its
netlist guide the search in both targets. The budget is 1800 s
(``EQUIV_BUDGET_S``). Only a proof passes: a difference fails, and so does
a run that ends without an answer.

Scan shift
----------

``scan-shift`` writes the placed design as a Verilog netlist
(``scripts/scan_shift.tcl``), and simulates it with the PDK's cell models
without timing. The models come from the platform's RVT Verilog, renamed
for the LVT and SLVT cells that the layout uses
(``scripts/scan_shift.py models``). The chain lengths come from
``scan_chains.tsv`` of the scan stage.

The testbench ``tb/scan_shift_tb.sv`` holds ``scan_mode`` and ``scan_en`` at
1 and the resets inactive. It shifts one clock domain at a time at 100 MHz,
with every other clock stopped: ``fclk0`` to ``fclk3`` (chains 0 to 3), then
``ring_clk`` (chain 4), then ``core_clk`` (chains 5 to 31). A flop of a
chain that sits on another domain's clock therefore holds still and breaks
its chain. Each domain gets its longest chain's length plus 100 shifts.

Each chain gets its own pseudo-random pattern on ``scan_in``, changed at the
falling edge of its clock. Every scan flop has only an inverted output, so
a chain of length L shows at ``scan_out`` the pattern delayed by L shifts
and inverted when L is odd. At every falling edge the testbench checks:

- before L shifts, that ``scan_out`` is still unknown (a chain that is too
  short shows a known bit early),
- from L shifts on, that ``scan_out`` equals the pattern bit of L shifts
  before, inverted for odd L.

A chain passes with at least 100 bits checked, no wrong bit and no early
bit. The run prints one line for each chain and ends with
``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``. In a run by hand on a copy of
the netlist with one flop of chain 7 moved to ``ring_clk``, chain 7 failed
with all 101 bits unknown.

Layout checks
-------------

``scripts/check_floorplan.py`` reads a DEF and the flow's settings.
Utilization is the area of all cells and macros, fillers excepted, over the
core area. It may lie from 0.5 points below to 8 points above the
floorplan's 62%, because the clock trees, repair and the hold ECO add cells
after placement.

The SLVT share is the count of cells whose master ends in
``_ASAP7_75t_SL``, over the functional instances. Fillers, tap cells and
the 20 macros are left out, because they only dilute the share, and the
specification's limit of 25% is held to this stricter figure. The check
prints the share over all instances too.

``clock-report`` and ``capture-spread`` read ``7_eco.odb`` at the slow and
fast corners with ``func.sdc``, and extract parasitics with the flow's
rules (``flow/clock_report.tcl`` and ``flow/capture_spread.tcl``). Each
writes its report into ``build/foulard_hdm/reports/`` and passes only when
the report's last line begins with ``PASS``.

Results
-------

The checks were run at four engines, on the RTL, the synthesized netlist
of 73,306 cells and the placed design of 88,310 instances with 17,941 scan
flops.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``reset-xcheck``
     - pass, with the core outputs checked over 2194 cycles (131
       soft-symbol words, 6 timing-error words) and the ring outputs over
       161 cycles (16 responses)
     - under 1 s
   * - ``reset-xcheck-final``
     - pass on the routed netlist of commit ``3281005``, with the same
       counts as the RTL run
     - 11 s
   * - ``equiv-synth``
     - pass, proved equal, 20 macros compared at their pins
     - 41 s
   * - ``equiv-place``
     - pass, proved equal with ``scan_en`` at 0
     - 41 s
   * - ``scan-shift``
     - pass, with 101 or 102 bits checked on each chain and none wrong or
       early.
       Chains 0 to 3 hold 890 flops, chain 4 holds 74 and chains 5 to 31
       hold 529 or 530.
     - 4 s

The reset run read these values after the core reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Read
   * - ``ENGINE_EN``
     - 0x000F
   * - ``LMS_STEP``
     - 0x0001
   * - ``ENV_MID``
     - 0x0168
   * - ``RING_TARGET``
     - 0x00D8
   * - ``EST_CTRL``
     - 0x0006
   * - ``OFS``, ``STATUS``, ``DROP_COUNT``, ``ENGINE_IDLE``
     - 0x0000

``STATUS`` read 0x0030 (``ALIGNED`` and ``STARTED``) after training. The
read during the core reset was answered with status 01.

The layout checks were run with 4 threads on the build of run 011. Times
and peak memory are from ``/usr/bin/time -v`` on a machine that a sign-off
run shared. The results of ``clock-report`` and ``capture-spread`` are
those of run 017, the ``make signoff`` of commit ``c4d0932``, whose reports
are kept in ``runs/reports/``, while their times and memory are still those
of the run on the build of run 011.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
     - Memory
   * - ``check-floorplan``
     - pass, utilization 63.3%, SLVT on 7,323 of 78,350 functional
       instances (9.3%) and 8.3% of all 88,566
     - 13 s
     - 0.3 GB
   * - ``check-floorplan-routed``
     - pass, utilization 65.5%, SLVT on 11,981 of 92,030 functional
       instances (13.0%) and 11.7% of all 102,246
     - 57 s
     - 1.3 GB
   * - ``check-floorplan-final``
     - pass, utilization 65.6% without the 582,806 fillers, SLVT on 11,901
       of 93,116 functional instances (12.8%) and 6.5% of all 686,138
     - 62 s
     - 1.6 GB
   * - ``clock-report``
     - pass, core_clk insertion 344.6 ps at slow, core_clk skew 30.1 ps at
       slow and 30.2 ps at fast, fclk skew 8.4 ps at most
     - 20 s
     - 1.6 GB
   * - ``capture-spread``
     - pass, -38.0 to -5.7 ps at slow and -24.6 to -12.4 ps at fast
     - 20 s
     - 1.7 GB

Note that the flow's own summary of ``7_eco`` gives 11.5% SLVT, because it
counts the tap cells and macros as instances. The five layout targets that
``ci-layout`` runs after ``equiv-final`` took 2 min 23 s together, and the
spoiled database adds 8 s where it must be written first.

Deliberate failures
-------------------

Each check was seen to fail on a bad input.

``reset-xcheck-bad`` applies ``tests/cases/reset_xcheck_bad.patch`` to a
copy of the RTL. The patch removes the reset of the result merger's
``reading`` flag, so that the merger's read request stays unknown. The run
stopped at the tenth failure, the first 5 ns after the core reset ended:

.. code-block:: text

   reset_xcheck: 178.180 ns: core reset released after 241 cycles
   reset_xcheck: 183.360 ns: FAIL fec_valid is unknown
   reset_xcheck: 184.100 ns: FAIL fec_valid is unknown
   ...
   RESET XCHECK FAIL, stopped after 10 errors

``equiv-synth-bad`` turns the inverter that drives ``fec_data[11]`` into a
buffer (``tests/cases/equiv_synth_bad.py``). The checker found the
difference at ``fec_data[11]`` and ended unequal after 154 s. The
checker's own lines of these runs are kept under ``tools/``.

``scan-shift-bad`` swaps the scan inputs of positions 100 and 200 of
chain 7 (``tests/cases/scan_shift_bad.py``). Flops 100 to 199 then form a
closed loop and the chain is 100 flops short:

.. code-block:: text

   scan_shift: chain 7 gives 1 after 430 shifts, before its first bit can arrive
   scan_shift: chain 7 gives 0 after 531 shifts, expected 1
   scan_shift: chain  7 on core_clk length  530: 101 bits checked, 58 wrong, 100 early, FAIL
   SCAN SHIFT FAIL, 1 chains

``check-floorplan-bad`` spoils a copy of the placed DEF in five ways
(``tests/cases/check_floorplan_bad.py``). One of them swaps LVT cells to
their SLVT twins, in DEF order and only where the SLVT LEF has the twin,
until SLVT holds 27% of the functional instances. The share over all
instances then stays below 25%, so only the functional count can fail:

.. code-block:: text

   check_floorplan_bad: 7323 of 78350 functional cells are SLVT, 13831 more swapped to their SLVT twins
   check_floorplan: SLVT 21154 of 78350 functional instances, 27.0% (limit 25%), and 21154 of 88566 instances, 23.9%, with fillers, taps and macros
   check_floorplan: FAIL SLVT on 27.0% of the functional instances, above 25%
   check_floorplan: 5 failures
   check_floorplan_bad: PASS, the check failed as it must (exit 1)

``clock-report-bad`` and ``capture-spread-bad`` run the two reports on a
copy of ``7_eco.odb`` that ``tests/cases/clock_report_bad.tcl`` writes. It
puts a chain of four ``HB4xp67_ASAP7_75t_L`` ahead of the clock pin of the
first core_clk register by name (``g_tile[0].u_tile.bank_address[0]``) and
of ``u_lane0.capture_q[0]``. A target passes only if the report exits
non-zero, ends in ``FAIL`` and names the expected misses, while no other
clock or lane fails:

.. code-block:: text

   slow     core_clk    14327      20        307.8        588.1        337.2    280.2  skew <= 60, insertion <= 380
   slow     fclk0         890       0         90.6        346.7         95.0    256.1  skew <= 60
   miss: core_clk insertion 588.1 ps at slow exceeds 380 ps
   miss: core_clk skew 280.2 ps at slow exceeds 60 ps
   miss: fclk0 skew 256.1 ps at slow exceeds 60 ps
   miss: core_clk skew 163.5 ps at fast exceeds 60 ps
   miss: fclk0 skew 143.1 ps at fast exceeds 60 ps
   FAIL clock trees: core_clk insertion <= 380 ps, skew <= 60 ps at slow and fast
   clock-report-bad: PASS, the report failed on the delayed registers

   miss: lane 0 at slow spreads -259.2 to -3.7 ps, outside -110 to 80 ps
   miss: lane 0 at fast spreads -152.1 to -12.3 ps, outside -110 to 80 ps
   FAIL capture spread: every lane within -110 to 80 ps at slow and fast
   capture-spread-bad: PASS, the report failed on lane 0

With the limits opened on purpose (``CLOCK_SKEW_LIMIT=1000`` and
``CORE_INSERTION_LIMIT=1000``, or ``SPREAD_MIN=-1000``), both reports
passed the spoiled copy, and both targets failed with ``the report
passed``.

``check-spares-bad`` failed five times on the spoiled 1.1.1 final DEF, on the
dropped spare (the cluster's contents and two of its tie cells), on the
joined output and on the moved input. With the edit list that names the
joined inverter as used, the moved input failed as
``spare_c07_nand2x1_0 is neither tied nor listed as used: A is on net1``,
and the inverter failed as used with every input still tied low.

Limits
------

In the RTL run an ``if`` on an unknown condition takes its ``else`` branch
and a ``case`` on an unknown value takes its ``default``, so an unknown
state can be hidden there that the netlist would show. Both runs cover one
power-up with both resets long. The short and mid-traffic
resets are covered by the testbench runs ``core_reset_short``,
``core_reset_long`` and ``ring_reset``.

``reset-xcheck-final`` runs the same testbench on the routed netlist with
the kit's cell models and no timing, so an unknown state can't hide there.
On the final netlist of the layout before the lane handshake was given its
long-reset hold (commit ``bf743a7``), it failed with ``fec_valid`` unknown
12 ns after the core reset and ``ter_valid`` unknown soon after, which is
its failure on a bad input. Its zero-delay clock tree relies on the
simulator's ordering of events at each edge, which the kit's models handle
here, but a race in it would show up as a wrong value rather than as an
unknown one.

The scan simulation has no timing, so hold on the shift paths rests on the
sign-off timing checks in ``shift``. It tests shifting only, not capture.

The routed floorplan check in ``ci-flow`` reads the layout before the hold
ECO, because the final DEF does not exist yet at that point. The signed
layout is checked by ``check-floorplan-final`` later in ``ci-layout``. The
fillers are recognized by the names that the settings list, so a filler of
another name would count as a functional cell.

The spoiled database of the clock reports loses the detailed wires of the
two leaf nets that it changes, so the other sinks on those nets are timed
without wire load there. Lane 0's largest spread at the slow corner moves
from -5.5 to -3.7 ps because of that. The reports do not check the shift
mode.

The last netlist that is proved equal to the RTL is the final one of the
routed layout (``equiv-final``, in CI). ``equiv-place`` and ``equiv-final``
have no failing counterparts of their own; ``equiv-synth-bad`` shows that
the same check finds a difference.
