Foulard-HDM verification plan
=============================

The block is verified against a bit-accurate reference model in Python
(``model/``), written from the specification before the RTL. The model
writes the stimulus and the expected outputs of every testbench run into
``tests/cases/``. The self-checking testbench (``tb/``) drives the RTL with
that stimulus and compares every soft symbol and every timing-error word.
It is written from the specification and this plan, not from the RTL.

Signal that the model generates
-------------------------------

The transmitter draws three bits a symbol from a seeded generator. Bits 1:0
select the phase step, Gray-labelled (00: 0, 01: +90, 11: 180 and 10: 270
degrees), and bit 2 the ring of the symbol (1 for the outer ring). The outer
ring has an amplitude of 24 ADC codes and the inner of 12, so the envelope
at the FFE is about 576 and 144 and the register defaults (``ENV_MID`` 360,
``RING_TARGET`` 216) suit it. The symbols are shaped with a raised-cosine
pulse and pass a fixed linear channel, which adds to the waveform a copy
advanced by one symbol (pre-cursor) and a copy delayed by one symbol
(post-cursor), each scaled by a complex gain. The result is rotated by the
carrier frequency offset, split over the two polarizations by a fixed Jones
rotation and placed on the IF at fs/4. Gaussian noise is added to every ADC
sample before it is rounded and clipped to 6 bits. The noise generator is
seeded by the case, so every case is repeatable.

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Pre-cursor
     - Post-cursor
     - Noise (ADC codes rms)
     - Cases
   * - strong
     - 0.15 exp(-0.8j)
     - 0.25 exp(+0.4j)
     - 1.0
     - ``workload``, ``core_reset``, ``engine_off``, ``overrun``,
       ``engine_off_reset``
   * - mild
     - 0.04 exp(-0.8j)
     - 0.08 exp(+0.4j)
     - 1.0
     - ``offset_pos``, ``offset_neg``, ``offset_drift``, ``ofs_range``

The strong channel is chosen so that the equalizer changes the result. In
the ``workload`` case a quarter of the soft symbols differ between
``LMS_STEP`` 1 and 0, the taps leave their reset values within a few blocks
(``b1`` near -50), and the soft symbols change when the FFE taps, the DFE
taps or the taps carried from the previous block are replaced. The ring
decisions stay mostly right (about 3% wrong after adaptation). The offset
cases take the mild channel, because acquisition from zero at 0.12 of the
symbol rate has under 2 degrees of margin and the strong channel's phase
noise stalls it. ``ofs_range`` takes the mild channel for the same reason.
Its segment 0 ramps the offset from +0.10 to +0.145 of the symbol rate over
64 blocks, so that the estimate leaves +-0.12 by itself while the loop
tracks. Its segment 1 holds -0.105 over 56 blocks, where the estimate,
overshoot included, bottoms out at -7508 and stays inside the range. The
runs with drops hold the reset taps (``LMS_STEP`` 0), so there the channel
spreads the equalizer output across the LLR thresholds while ``b1`` and
``b2`` stay 0. The model description (doc/model.rst) gives the figures for
every case.

Before the data, every case starts with at least 8 periods of the training
pattern (one marker and seven fillers on every lane).

Case files
----------

Each case is a folder ``tests/cases/NAME/``. Every file is hexadecimal text
for ``$readmemh``: the first line holds the number of entries that follow,
and each further line one entry.

.. list-table::
   :header-rows: 1

   * - File
     - Entry
   * - ``segS_adc.hex``
     - one lane word of all four lanes, 96 hex digits:
       ``{adc3_data, adc2_data, adc1_data, adc0_data}``, in fclk cycles,
       training included
   * - ``segS_fec.hex``
     - one expected ``fec_data`` word, 16 hex digits, in order
   * - ``segS_ter.hex``
     - one expected ``ter_word``, 4 hex digits, in order
   * - ``segS_ofs.hex``
     - for the offset cases and ``ofs_range``: the ``OFS`` estimate that
       block n publishes at its first word, 4 hex digits, at entry n, from
       an estimate of 0 after reset
   * - ``segS_blocks.hex``
     - for runs with drops: the 60 result words of every block n in turn,
       as block n would give them if accepted (block n at entries 60n to
       60n + 59)

S is 0 for the stream after the first training, and 1 for the stream that
follows a core reset in the reset runs and in ``ofs_range``. Every expected
output is computed for the 4 engines built. After the last entry of ``adc``
the bench drives fillers. Once the stream has started these are data words,
so the block produces more results than the files list, and the bench
compares only as far as each file goes.

Testbench runs
--------------

The bench has twelve runs, the most that sign-off allows, each selected by
``+test=NAME`` and ending in ``BENCH PASS``. The register steps run at the
start of ``ring_reset``, and the checks of the two reset faults that release
1.2.1 mends are phases of ``core_reset_short`` and ``core_reset_long``. The
register steps are not placed in ``workload``, because sign-off takes the activity for
power from the whole ``workload`` run. The core clock comes from
``+period_ns``. The block is built with four engines, so the fclks run at
their line rate of 625 MHz, each with its own phase, and the lanes carry
their own skew. Only the ``overrun`` run drives them faster. The case files
count fclk cycles, so the lane rate changes no expected output.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it shows
   * - ``workload``
     - ``workload``
     - every soft symbol and timing-error word over 36 blocks, no drop, and
       ``FIGURE soft_symbols_per_cycle`` over 20 blocks in steady state,
       which must be 3.70 or more at four engines
   * - ``core_reset_short``
     - ``core_reset``
     - ``core_rst_n`` low for one cycle mid-traffic; a ring access in the
       first cycle after; retraining; segment 1 checked from its start;
       pairs of one-cycle resets; then eight one-cycle resets swept across
       the first word of a block due for engine 1, each epoch after them
       checked from block 0
   * - ``core_reset_long``
     - ``core_reset``
     - ``core_rst_n`` low for an odd number of cycles near 200, with a ring
       access taken at each end of the reset's reach, so that the status of
       both is fixed to the core cycle; then 17 resets of 45 cycles with one
       fclk stopped after its lane has answered and started again at each
       of the 16 pointer phases, each epoch checked with the exact
       latencies; then one fclk held through a one-cycle reset and
       ``STATUS`` read as it runs again, where every lane must show its bit
       as the four leave ``HOLD`` together
   * - ``ring_reset``
     - ``workload``
     - ``ring_rst_n`` in mid-access, a ring access in the first cycle after,
       datapath output unchanged; before that, every engine on one repeated
       block and on an unmodulated carrier, whose second block on each
       engine must start from inner-ring decisions. The register steps run
       first: every register read and written, an unknown address, a busy
       answer that changes nothing, requests during a ring reset
   * - ``ring_in_core_reset``
     - ``core_reset``
     - ring accesses during the core reset are answered with status 01 and
       change nothing
   * - ``offset_pos``
     - ``offset_pos``
     - offset +0.12 of the symbol rate, acquisition and every soft symbol.
       ``STATUS.OFS_RANGE`` is held to the published
       estimates: the estimate leaves the range at block 65, peaks at +8511
       and comes back inside, and the bit must stay set
   * - ``offset_neg``
     - ``offset_neg``
     - offset -0.12; the estimate leaves the range at block 64 and peaks at
       -8486
   * - ``offset_drift``
     - ``offset_drift``
     - offset drifting from +0.12 to -0.12; the estimate stays between -5332
       and +5065, and ``STATUS.OFS_RANGE`` must stay clear
   * - ``engine_off``
     - ``engine_off``
     - engine 3 of four turned off while a block is written into its bank,
       and on again later; three engines
       carry only 2.81 of the 3.70 symbols a cycle, so blocks drop within a
       few blocks; output in block order with drops skipped, ``DROP_COUNT``
       and ``ENGINE_IDLE`` checked
   * - ``overrun``
     - ``overrun``
     - all four engines with the lanes at 1.25 GHz, the 8-engine rate and
       twice the line rate, so about every other block drops; drops skipped,
       order kept, ``DROP_COUNT`` checked; every engine turned off while it
       still reads out its last blocks; then training words as data, and a
       write of ``DROP_COUNT`` in the cycle of a drop
   * - ``engine_off_reset``
     - ``engine_off_reset``
     - every engine adapting with ``LMS_STEP`` 15, compared symbol by symbol
       until engine 3 is turned off; once ``ENGINE_IDLE`` shows it,
       ``core_rst_n`` low for one cycle;
       retraining; segment 1, with the register defaults and all four
       engines on, checked symbol by symbol from its start, so the engine
       whose clock was stopped on adapted taps must leave reset like the
       others (design review row S3)
   * - ``ofs_range``
     - ``ofs_range``
     - ``STATUS.OFS_RANGE`` set once the estimate leaves the
       range at block 48 of the ramp; writes of ``OFS`` that clear it and
       set it again at both limits; a write inside the range while the
       estimate is beyond it; a core reset with the bit set; segment 1 just
       inside the range with the bit clear

The ``OFS_RANGE`` checks were seen to fail on four faulty copies of
``config_regs``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing runs
   * - the bit follows the estimate instead of holding
     - ``offset_pos``
   * - the estimate wins over a write of ``OFS`` in the same cycle
     - ``ofs_range``
   * - the limit tested with ``>=``
     - ``ofs_range``
   * - a core reset does not clear the bit
     - ``offset_pos`` and ``ofs_range``

The runs with drops (``engine_off`` and ``overrun``) set ``LMS_STEP`` to 0
and ``EST_HOLD`` to 1 before traffic, so that every block's result depends
only on its own samples, and compare each block that comes out with the next
block of ``seg0_blocks.hex`` that it matches in order.

Segment 0 of ``engine_off_reset`` runs with ``LMS_STEP`` 15 instead, so that
engine 3 stops on taps far from their reset values, and its ``seg0_fec.hex``
is the output of all four engines with the LMS running. The model predicts
it only while the four engines take the blocks in turn. Once engine 3 is
off, the engine of each later block, and whether it drops, depend on when
the write of ``ENGINE_EN`` lands against the blocks' first words and on
when each bank and result slot frees. Each engine's taps then carry a
history that depends on cycle timing, and so does every soft symbol after
it. The bench therefore compares segment 0 symbol by symbol up to the last
block that the sequencer must have decided before the write took effect
(blocks 0 to 13 at the default seed, which include three blocks of
engine 3), and from there on only counts the words and compares every
``ter_word``, which the engines do not touch. The core reset returns every
register and every engine's taps to their reset values, so segment 1 is
checked against ``seg1_fec.hex`` and ``seg1_ter.hex`` like the other reset
runs.

Mutants
-------

The sign-off mutants check draws 30 mutants over all modules and 20 in
control logic. On the RTL of release 1.2.1 its default draw catches 28 of
the 30 and 20 of the 20 (run 039), and sets one aside (a clock gate's
enable stuck at 1). The draw at ``--seed 7`` caught 29 of 30 and 19 of 20
on the RTL and bench of release 1.1.1 and was not run again. The
``ring_reset`` run's carrier phase catches the DFE mutant that lets a
block's first symbol see the decisions left from the engine's previous
block. Several mutants needed a test of their own:

- ``waiting`` of the ring bridge inverted. When no access is in progress,
  the inverted register toggles every core cycle, so a request is taken one
  core cycle late at every other core rise. At 1.35 GHz against the
  100 MHz ring that never moves a response to another ring cycle, so the
  ring latency alone cannot show it. The interface description fixes the
  core rise that takes a request and the rises at which a core reset
  refuses it, and ``core_reset_long`` places one access at the last rise
  that is still served and one at the last that is refused. The two rises
  differ in parity, so a late take changes one of the two statuses
  whatever the phase of the toggle.
- ``core_in_reset`` of the ring bridge without the pin register and the
  regional stage. The refusal then starts two cycles late.
  ``ring_in_core_reset`` takes its first write at the first core rise that
  must refuse it.
- ``result_pending`` of a tile set only in reset. The engine clock of a
  turned-off engine then stops before the read data of the last result
  word is registered. ``overrun`` turns every engine off while each still
  reads out its last blocks.

Mutants 99 and 24 of the seed-7 draw on the 1.1.1 RTL, and mutants 5 and
97 of the default draw, are kept as patches of the RTL in ``tests/cases``,
written by ``python3 scripts/mutant_patches.py``, which also holds each
patch to the place and change that a sign-off run lists for it. A change
that the check makes in one instance of a shared module gets a parameter
that only that instance sets.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 99, seed 7
     - the acknowledge of lane 2 inverted as the condition that ends
       ``DRAIN`` (``mutant_seed7_99.patch``)
     - caught by ``core_reset_short`` (``make mutant-tests``)
   * - 24, seed 7
     - ``release_write`` stuck at 1, so that every lane leaves ``HOLD``
       without waiting for the other lanes (``mutant_seed7_24.patch``)
     - caught by ``core_reset_long`` (``make mutant-tests``)
   * - 5, default draw
     - ``bank_high`` of bank 1 of tile 2 set on every read of the bank, not
       only on reads of its high half (``mutant_default_5.patch``)
     - survivor: no output changes, and the equivalence checker gave no
       answer within its budget (``make mutant-proofs``)
   * - 10, default draw
     - in lane 3, bit 2 of the synchronized write pointer stuck at 0 where
       it decodes bit 1, so that the read pointer that the hold sets is
       off its writer by 1 or 3 entries
     - survivor: the alignment search puts the lane back behind its writer

Mutant 99 takes a lane that a core reset meets in ``RELEASE``, while its
stale acknowledge is still high, into ``DRAIN``. When the acknowledge
falls in the next cycle, the mutated lane waits in ``DRAIN`` for an
acknowledge that never comes, since ``DRAIN`` requests nothing, and every
lane stays held until a reset of 32 cycles or more. The interface
description states that a reset pulse of any length resets both halves of
each FIFO, so ``core_reset_short`` follows its first reset with 72
pairs of one-cycle core resets, the second of each pair 1 to 24 cycles
after the first, in three rounds. The second reset of some pair then meets
every lane in every state of its handshake at several fclk phases, and the
run checks that ``STATUS.LANE_RESET`` reads 0 afterwards and that segment 1
comes out whole. The mutated copy fails there at seeds 0 to 7 (``STATUS
reads 0004 after core reset with no training``), and the unmutated RTL
passes all twelve runs.

Mutant 24 lets a lane's write side start as soon as its own acknowledge
is back. The read sides stay at their writers until every lane runs, so
the data cannot show when the write sides started. ``STATUS.LANE_RESET``
does: a lane shows its bit again from the cycle in which all four lanes
leave ``HOLD`` until its own write side runs. The last phase of
``core_reset_long`` holds one fclk through a one-cycle core reset and
moves a read of ``STATUS`` across the cycles in which it runs again. Every
other lane must show its bit in some read, and on the mutated copy none
does::

   ERROR: fclk1 held through a core reset: no read of STATUS after it started again shows lane 0 in RELEASE

Mutant 5 makes the high macro of the bank also read at low-half cycles,
and its output is not captured then. The bank's done flag rises at the
read of the low half of word 63, one half-word early, and clears
``bank_busy`` and ``bank_complete``. The sequencer accepts a block only
when the bank and the result slot of the same index are both free, and
that slot stays busy until the merger has read result word 59 of the
block, which depends on S510 and so on the last half-word. The engine
reads ``bank_complete`` only at the start of a block. No output can
therefore change, but a proof needs the sequencer and the merger around
the tile, and the tile alone is not equivalent (the checker finds the
difference at the high macro's chip enable). ``make mutant-proofs`` runs
the equivalence checker on the mutated RTL against the RTL at the top,
with the macro models in place of the macros, from a power-up reset of 64
core cycles with ``scan_en`` and ``scan_mode`` held at 0, and compares the
outputs in every cycle after it. ``make mutant-proofs-bad`` runs the same
recipe on mutant 97 of the default draw, which the bench catches, and must
end not equivalent. In run 024 both ended with no answer after their
600 s budget (exit 2), so both targets fail. The checker read about a
million gates, a quarter of them the flip-flops of the macro models, and
did not find even the difference of mutant 97, which shows one ring cycle
after the reset. The recipe is therefore not yet seen to decide anything
at this size, and mutant 5 stays open. A longer budget can be set with
``MUTANT_BUDGET_S``.

Mutant 10 leaves the read pointer of lane 3 off its writer by 1 or 3
entries whenever bit 2 of the write pointer is set at the end of the hold,
while the Gray-coded read pointer that says whether an entry is waiting is
right. In ``core_reset_long`` at seed 1 this happened in 6 of the 17
fclk-stop trials. The lane then reads entries of the previous lap, and its head is
ahead of its writer. Until training, the words are not used. During the
search the lane is read alone while the others wait on their markers, so
it runs through the stale entries up to its writer, and the lanes meet on
a marker of the pattern as on the unmutated RTL. Every soft symbol and
every latency then matches. In silicon such a lane can read an entry as it
is written, which a simulation without delays does not show. A test would
need words that look like markers before the training pattern, and the
interface description has the host start the pattern only once
``STATUS.LANE_RESET`` reads 0, because a pattern that runs on through a
reset can slip a lane. Mutant 10 therefore stays a survivor.

The specification states the rule that mutant 5 breaks, under Memories:
each read of a bank enables only the macro of its half, and the bank is
done at the read of the high half of word 63. An assertion of the rule in
the RTL caught mutant 5 on a copy of the RTL (``workload`` failed with
``engine tile bank 1: a read enables both macros``). It is not adopted,
because the sign-off mutants check reads the RTL without its assertions,
so it would not catch the mutant there, and the bench cannot check the rule,
because the sign-off rules for a bench forbid it to reach inside the
design.
