Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it. They worked concrete cases through the plan in ordinary operation, at
its limits and against its budgets. A second round of cases came from a
later reading of the plan. Each row gives the failing case, its severity,
the fix in the plan, and the test or run that covers it. A row stays
**open** until that test or run exists and passes.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The centred FFE for S511 needs two samples of the next block, which
       lie in another engine's bank, so one soft symbol in 480 would be
       wrong and the LMS would take a bad step there.
     - serious
     - Each engine emits S31 to S510. S511 is look-ahead only and is the
       next block's S31.
     - bench run ``workload`` and every run that compares soft symbols:
       S31 to S510 of every block against the model
     - closed
   * - R2
     - A read-ahead of the next bank by count meets its write burst on the
       single-port macros.
     - minor
     - An engine starts a block only on the bank-complete flag.
     - the bit-exact comparison in ``workload``, ``engine_off`` and
       ``overrun``, which a lost read or write would break; an assertion in
       ``engine_tile``, seen only in simulation, on a read and a write asked
       of one bank in one cycle, which fails on a copy whose engines start
       on a bank's first word (``make bench-bank-collision-bad``)
     - closed
   * - R3
     - Over 8 blocks the throughput reads 7.393, below its limit, with
       nothing wrong.
     - minor
     - Measure over a whole multiple of 5 blocks, at least 20.
     - bench run ``workload``: 3.7037 soft symbols a cycle over 20
       blocks, with the window printed
     - closed
   * - R4
     - Four engines at the 8-engine line rate drop every other block.
     - serious
     - Line rate, ADC rate, fclk and IF scale with ``ENGINES/8``; the
       throughput limit is stated for the built count.
     - bench run ``workload`` at four engines; bench run ``overrun`` with
       the lanes at the 8-engine rate
     - closed
   * - R5
     - The merger waits for a block that a turned-off engine never
       produces, and ``fec_valid`` stays low.
     - serious
     - Blocks go only to enabled engines, every block has a descriptor,
       the merger skips dropped blocks.
     - bench runs ``engine_off`` and ``overrun``
     - closed
   * - R6
     - A one-cycle core reset restarts a FIFO's read side while its write
       side is still running, so the read pointer passes the writer.
     - serious
     - Reset request and acknowledge per lane; the read side waits for the
       acknowledge asserted and released.
     - bench runs ``core_reset_short`` and ``core_reset_long``; the
       four-state reset simulation (``make reset-xcheck``)
     - closed
   * - R7
     - A ring write during a short core reset is carried out after the
       reset and reported as done.
     - serious
     - The core half of the crossing sees the core reset in its own domain
       and answers with status 01.
     - bench runs ``ring_in_core_reset``, ``core_reset_short`` and
       ``ring_reset``
     - closed
   * - R8
     - After a core reset alone the lanes cannot realign by themselves.
     - minor
     - The host has the ADC send the training pattern again; ``ALIGNED``
       shows the state.
     - bench runs ``core_reset_short`` and ``core_reset_long``, which
       retrain and check segment 1
     - closed
   * - R9
     - ``scan_en`` and ``core_rst_n`` cannot cross the die in half a
       period.
     - serious
     - ``scan_en`` is held at 0 in ``func`` and timed only in ``shift``;
       ``core_rst_n`` is registered at its pin and pipelined.
     - sign-off's sdc, constrained and slack checks in both modes, run
       012 on the layout after the shift-mode hold ECO (hold +5.6 ps at FF
       in both modes, ``scan_en`` setup +4.55 ns at SS in ``shift``)
     - closed
   * - R10
     - A test clock mux and a deep lane tree put the capture spread past
       -110 ps.
     - serious
     - No gate or mux on the fclk trees, two-level lane trees, capture
       registers within 20 um of their pins, data padded with the tree's
       own buffers where needed.
     - ``make capture-spread`` at both corners (-38.0 to -4.2 ps at SS,
       -24.0 to -11.5 ps at FF); sign-off hold
     - closed
   * - R11
     - No cell sites for the ring node and the offset estimator.
     - minor
     - Ring node and registers at the north end of the east strip,
       estimator in channel W between engines 0 and 1.
     - ``make check-floorplan`` (unit regions, pin sides) in CI
     - closed
   * - R12
     - An M7 band of a sixth of the width overhangs a macro column onto a
       channel.
     - minor
     - Three bands of one ninth of the core width, over column A, the seam
       of B and C, and column D.
     - ``make check-floorplan`` and ``make check-floorplan-routed`` (no M7
       shape in a band) in CI; ``make check-lef`` (the abstract leaves the
       three bands open, 4 M7 obstructions between them) in CI
     - closed
   * - R13
     - Core clock insertion has little margin, and muxed lane branches
       pass 380 ps in ``shift``.
     - serious
     - No test clock muxes; a scripted trunk and H-tree on M5 and M6.
     - ``make clock-report`` from the routed database (core_clk at most
       345 ps and 30.1 ps of skew at SS, 30.2 ps at FF, run 015)
     - closed
   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The host turns an engine off while it is inside a block. If the
       engine's clock stops at once, the block that the merger waits for
       never completes, and the output stops until a core reset.
     - serious
     - The enable only stops new assignments. The engine's clock gate
       closes once its last accepted block has been read by the merger,
       and ``ENGINE_IDLE`` shows it.
     - bench run ``engine_off`` (engine 3 turned off mid-traffic and on
       again, ``ENGINE_IDLE`` checked)
     - closed
   * - S2
     - With four of eight engines enabled, a block can be written into a
       bank whose previous block is still being read, because the drop
       rule looked at whether the engine was busy.
     - serious
     - The decision is taken at the block's first word: accept only with a
       free bank, a free result slot, and the engine not still filling the
       previous block.
     - bench runs ``overrun`` and ``engine_off``: every accepted block
       equals the model's
     - closed
   * - S3
     - An engine whose clock is gated misses a synchronous core reset and
       later works from the wrong bank.
     - serious
     - The clock gates of resettable registers are forced open while the
       regional or unit reset stage is asserted.
     - bench run ``engine_off_reset``: every engine adapts with
       ``LMS_STEP`` 15 before engine 3 stops, so its clock stops on taps far
       from their reset values, and segment 1 after the reset is compared
       from its first symbol; the four-state reset simulation
     - closed

Implementation review
---------------------

A later reading of the routed layout, the whole sign-off run 013 and the
documents gave these findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - After a core reset, a four-state simulation of the synthesized
       netlist shows ``fec_valid`` and ``ter_valid`` unknown, because each
       lane's reset handshake state and its synchronizers have no reset
       value and only the RTL's ``default`` branch hid it.
     - serious
     - A core reset that has lasted 32 cycles holds the handshake in
       ``REQUEST``, from a shift register that is known after 32 reset
       cycles (run 014).
     - ``reset-xcheck-final`` on the routed netlist in CI, which failed on
       the netlist of commit ``bf743a7``; ``reset-xcheck`` on the RTL
     - closed
   * - T2
     - core_clk skew at FF read 58.8 ps against the 60 ps limit, and 67.2 ps
       after the lane change, while SS read 49.3 and 55.5 ps: branches
       mixed cell and wire delay differently.
     - serious
     - Every tap on a hub, macro clock buffers at their pins, taps and
       leaves balanced at the worse of the two corners, the trunk priced at
       the width that the router draws (run 015).
     - ``make clock-report``: 30.1 ps at SS and 30.2 ps at FF; the
       specification states the skew definition
     - closed
   * - T3
     - Mutant 111 (the ring bridge takes a request one core cycle late)
       survives, and the bench does not check the lower bound of a ring
       response. Mutant 5 is argued equivalent without proof.
     - minor
     - The interface description states an exact latency of five ring
       cycles (one for a busy answer) and the core cycle in which a request
       is taken or refused around a core reset.
     - every ring access checked at its exact cycle; ``core_reset_long``
       places accesses at the last served and the first refused core rise,
       which catches mutant 111. Mutant 5 is not equivalent at tile level
       (the equivalence checker found a difference at the bank's enable in
       25 s), and no test catches it. Run 024 ran the checker on it at the
       top from the power-up reset (``make mutant-proofs``), which gave no
       proof
     - open for mutant 5
   * - T4
     - The R2 order check allowed 500 cycles from a block's word 63 to its
       first output word against 546 measured, and R2 had no assertion.
     - minor
     - The specification states the latency exactly (544 core rises to the
       first output word, 12 to a timing-error word), and an assertion in
       ``engine_tile`` watches the bank port selection.
     - every run checks both latencies exactly; the assertion fails on a
       copy whose engines read early (``make bench-bank-collision-bad``)
     - closed
   * - T5
     - Segment 0 of ``engine_off_reset`` was not compared block by block.
     - minor
     - The case generator writes that segment with the adapting taps, and
       the bench compares every block that was decided before the enable
       write. Later blocks depend on which blocks dropped, which the model
       can't predict, so only their count and the timing-error words are
       checked (verification plan).
     - ``engine_off_reset``
     - closed
   * - T6
     - DRC ran on 131 of the die's 651 windows.
     - minor
     - Four further draws of 131 windows (run 016).
     - ``signoff run --only drc --seed N``: no judged marker in any draw
     - closed
   * - T7
     - A further draw of mutants (seed 7) left mutants 10, 24, 91, 99 and
       105 alive.
     - minor
     - Better tests in ``overrun`` (every engine turned off while it reads
       out its last blocks) and ``ring_in_core_reset`` (the first write
       placed at the first core rise that must refuse it).
     - 10, 91 and 105 are caught. 99 (lane 2 leaving ``DRAIN`` on its
       acknowledge high) is caught since run 024 by the reset pairs of
       ``core_reset_short`` (``make mutant-tests``). 24 (``release_write``
       stuck at 1) is caught by the ``STATUS`` reads of ``core_reset_long``
       as an fclk held through a core reset runs again (``make
       mutant-tests``)
     - closed
