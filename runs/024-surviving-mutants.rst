Run 024: the surviving mutants 5, 24 and 99
===========================================

The sign-off mutants check was run twice on the RTL and testbench of commit
``fe2f23f``, with ``-j 4``: once at the default draw and once with
``--seed 7``. Both passed their bars and left the same survivors as before.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 633 s
           note: survivor 5 (all): rtl/engine_tile.sv:135: g_tile[2].u_tile.u_engine.u_control.read_part[0] stuck at 1 ...
   PASS  mutants      2 of 2 items passed, 576 s
           note: survivor 24 (all): rtl/foulard_hdm.sv:157: u_lane0.release_write stuck at 1
           note: survivor 99 (control): rtl/lane_fifo.sv:81: u_lane2.u_acknowledge_sync.stage2_q inverted as the condition of 'state_next = REQUEST;' ...

Each survivor, and mutant 97 of the default draw as a caught one, was
written as a patch of the RTL by ``scripts/mutant_patches.py``, which
checked each against the ``mutants.csv`` of these two runs. The mutated
net of mutant 24 is the shared ``release_write``, which all four lanes
read. Mutant 5 changes only the term of bank 1.

Mutant 99 leaves a lane in ``DRAIN`` for good when a core reset meets it
in the last cycle of ``RELEASE``. ``core_reset_short`` now places 72 pairs
of one-cycle core resets after its first reset, the second of each pair 1
to 24 cycles after the first, in three rounds. Mutant 24 and mutant 5 need
no test change to stay alive, and the reasons are given in the
verification plan, section Mutants.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - mutant 99, ``core_reset_short``
     - passes (survivor)
     - fails at seeds 0 to 7, ``STATUS reads 0004 after core reset with
       no training`` (``make mutant-tests``, exit 0)
   * - mutant 24, ``core_reset_short``, ``core_reset_long``, ``registers``
     - pass
     - pass at seeds 0 to 3 (survivor)
   * - unmutated RTL, the twelve runs
     - pass
     - pass, 77 s for all twelve on an unoptimised build beside another job;
       ``core_reset_short`` ends at 6.39 us instead of 3.00 us and takes
       1.5 s
   * - mutant 5 against the RTL at the top, reset mode
     - not run
     - no answer after the 600 s budget (exit 2, 4.8 GB)
   * - mutant 97 against the RTL, the same recipe
     - not run
     - no answer after the 600 s budget (exit 2, 4.9 GB), where exit 1 is
       wanted (``make mutant-proofs-bad`` fails)

The equivalence run of mutant 5 was made by hand in the build folder with
the same references, gate netlist and job as ``make mutant-proofs``, whose
recipe was written from it. ``make mutant-proofs-bad`` was run through make.
The checker read about a million gates with 250,000 flip-flops of the
macro models and compared no point before its budget ran out, so the
recipe has not been seen to decide at this size, and mutant 5 stays open.

Not run: the sign-off bench and mutants checks with the new test (the
twelve runs were run from a local build with the sign-off's start state
of all ones), a longer proof budget, and the gate-level runs. When the
power-up reset of 24 cycles in the bench's bring-up meets a lane whose
handshake starts in ``DRAIN`` with its acknowledge low, which a start from
all zeros gives, mutant 99 already fails there. The interface description
asks for 64 cycles at power-up, so that bring-up is shorter than the stated
minimum.
