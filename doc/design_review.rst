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
       ``overrun``, which a lost read or write would break. No assertion
       watches the bank pins, because the bench sees the design through its
       ports only, as sign-off requires of it. A single-port macro cannot
       show a read and a write in one cycle at its pins anyway: a collision
       appears as a lost word, which the comparison catches
     - open: no
       assertion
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
       357 ps and 49.3 ps of skew at SS, 58.8 ps at FF)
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
