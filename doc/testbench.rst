Foulard-HDM testbench
=====================

The testbench ``foulard_hdm_tb`` (``tb/foulard_hdm_tb.sv``) drives the
design, instantiated once as ``dut``, through its ports only. It plays the
ADC lanes from the case files in ``tests/cases/``, acts as the host on the
register ring, and compares every soft symbol and every timing-error word
with the reference model's results. It was written from the specification,
the interface description and the verification plan, not from the RTL.

Each run is selected with ``+test=NAME`` and ends with one line,
``BENCH PASS`` or ``BENCH FAIL``. Every run prints a line as it enters a
phase, so you can see how far a failing run got. The bench uses no DPI,
writes no files and overrides no parameter, so it checks the design at its
default size of four engines. The bench states that count once
(``ENGINES``), and the lane rate, the implemented bits of ``ENGINE_EN`` and
``ENGINE_IDLE`` and the loop gain of the offset estimate follow from it.

The bench has twelve runs, the most that sign-off allows, so some checks
are phases of a run with another name. The register steps run at the start
of ``ring_reset``, and ``ofs_range`` checks ``STATUS.OFS_RANGE``. A core
reset that meets a block's first word and an fclk that stops during a core
reset are phases of ``core_reset_short`` and ``core_reset_long`` (see Core
resets against the sequencer and the lanes).

Stimulus
--------

.. list-table::
   :header-rows: 1

   * - Signal
     - Stimulus
   * - ``core_clk``
     - period from ``+period_ns`` (0.7407 ns), rising edges placed at whole
       picoseconds of ``k x period``, so the 25-in-54 pattern of the lanes
       against the core is exact
   * - ``fclk0`` to ``fclk3``
     - 1.6 ns, the line rate of four engines (625 MHz), and 0.8 ns in
       ``overrun``; a common phase and a skew per lane from the run's seed.
       One lane is at 0 ps and one at 400 ps, so every run uses the whole
       lane-to-lane skew. ``ring_reset`` and ``core_reset_long`` hold single
       fclks low for whole periods
   * - ``adc0_data`` to ``adc3_data``
     - the lane's 96 bits of the current word from 140 ps before to 140 ps
       after its fclk rise, random bits for the rest of the period
   * - ``ring_clk``
     - 10 ns, phase from the seed
   * - ``ring_in_valid``, ``ring_in_flit``
     - the ring host, changed on the falling edge of ``ring_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - low at time zero, changed on the falling edge of their own clock
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - 0

The seed is a hash of the run name, to which ``+seed=N`` adds. The first
lines of a run print the fclk period, the phases and the skews it uses, so
you can repeat any placement of the clocks.

The fclks run from time zero, so that each lane's write side can answer the
core reset, but the ADC sends random words and no training pattern until
the host asks for it. The host does so only once ``STATUS.LANE_RESET``
reads 0, as the interface description requires after every core reset. The
lane stream then plays segment 0 of the case. While the host programs the
design, the stream replays the first training period (one marker and seven
fillers) instead of moving on, so the data always starts after the
configuration and the outputs do not depend on how long the ring accesses
take. When the host releases it, the stream continues with the rest of the
training and the data. After the last entry of the file the lanes carry
fillers. In the reset runs the ADC keeps sending segment 0 through the
reset, and the stream switches to segment 1, training first, once
``LANE_RESET`` reads 0 again. ``ofs_range`` switches to segment 1 in the
same way at its core reset. In ``core_reset_short`` and ``core_reset_long``
each later core reset starts segment 1 again from its training, and the
outputs are checked against it from its first word. In the runs with drops
the fclks stop three words after the last data word of the case's last
block, so that no later block can be counted.

Checks
------

Outputs are sampled at every ``core_clk`` rise. Nothing is judged until the
initial reset has acted, because a gate-level start fills every register
with random values.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``fec_data``
     - every word with ``fec_valid`` equals the next entry of
       ``segS_fec.hex``, as far as the file goes; a mismatch names the block,
       the word and the soft symbols (S31 to S510) that differ
   * - blocks, runs with drops
     - every 60 output words equal the next block of ``seg0_blocks.hex``
       that they match, in order; the blocks passed over are the drops
   * - ``ter_word``
     - every word with ``ter_valid`` equals the next entry of
       ``segS_ter.hex``
   * - latency
     - a block's first output word comes exactly 544 core cycles after
       its word 63 reached the core, and a ``ter_word`` exactly 12 cycles
       after the last of its 64 data words did (see below); in the runs with
       drops a block's word may come later, but never earlier
   * - core reset
     - with ``core_rst_n`` sampled low at rise k - 4, ``fec_valid`` and
       ``ter_valid`` are low at rise k (three cycles of reset pipeline and the
       output register)
   * - lanes after a core reset
     - ``STATUS`` reads exactly 0 once ``LANE_RESET`` has cleared and before
       training, then ``ALIGNED`` alone during training; while fclks are
       held after a core reset, exactly the bits of their lanes
   * - lanes leaving ``HOLD``
     - with one fclk held through a core reset, a read of ``STATUS`` taken
       less than one fclk period after it runs again shows that lane's bit
       alone, and among the reads taken up to 10 ns later each other lane
       shows its bit at least once (see Core resets against the sequencer
       and the lanes)
   * - ``STATUS.OFS_RANGE``
     - in the offset runs and ``ofs_range``, ``STATUS`` read continuously
       while the case plays, bit 7 held to the published estimates (see
       Offset range flag), and at the end of each segment set exactly when
       the segment's estimates leave the range
   * - ring reset
     - with ``ring_rst_n`` sampled low at a ``ring_clk`` rise,
       ``ring_out_valid`` is low at the next rise
   * - ring monitor
     - a flit that passes through leaves exactly one ``ring_clk`` cycle after
       the node took it, unchanged; every other flit on ``ring_out`` is a
       response from node ``RING_NODE`` whose tag an access is waiting for.
       An access that a ring reset cancels may still answer at the rise that
       first samples the reset, since that response left before it, and
       never later
   * - ring latency
     - every response arrives exactly 5 ``ring_clk`` cycles after its
       request, later only by the slots that carried a flit from the fourth
       cycle on, and a busy answer exactly 1 cycle after
   * - ring status
     - every access is answered 01 exactly when ``core_rst_n`` was sampled
       low at one of the three core rises before the one that takes the
       request, the third core rise after the ring rise that follows it
   * - ring host
     - one access in flight; its response has the expected status and data,
       a write response carries data 0, and no response comes for 60
       ``ring_clk`` cycles ends the run
   * - stall
     - no fec or ter word for 5000 core cycles while output is due ends the
       run; a watchdog ends any run that runs past 20 us plus 1.5 fclk
       periods a case entry

The latencies are counted from the first core rise after the fclk rise at
which the last lane writes the data word into its FIFO, the rise after the
one that captured it. The bench knows every edge, so it knows that core
rise exactly. Where a core rise falls within 5 ps of that fclk rise, or of
the ring rise after a request, the two orders of the edges are both
allowed (one cycle less latency, or the take one core rise earlier).

A run stops at its tenth error. At the end it prints the shortest latency
that it saw from a block's word 63 to its first output word, and from a
``ter_word``'s last data word to the word, and the range of both for each
segment. Add ``+ring_trace`` to print every ring response with its
latency.

Register values follow the interface description at four engines:
``ENGINE_EN`` resets to 0x000F and keeps bits 3:0, ``ENGINE_IDLE`` uses bits
3:0 and reads 0 above them, and ``EST_CTRL`` resets to 0x0006.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it does and checks
   * - ``workload``
     - ``workload``
     - all 36 blocks at line rate; every soft symbol and ``ter_word``;
       ``DROP_COUNT`` 0 halfway and at the end; ``STATUS`` and
       ``ENGINE_IDLE`` at the end; the throughput figure, which must be
       3.70 or more
   * - ``core_reset_short``
     - ``core_reset``
     - after at least 150 words of segment 0, ``core_rst_n`` low for one
       cycle; a read of ``OFS`` sampled by the first ring rise after the pin
       rises (1.5 to 3 ns after it), which must be served with status 00 and
       read 0, then ``OFS`` 0 and ``STATUS`` 0 (lanes
       out of reset, not aligned) while the ADC still sends segment 0's data;
       72 pairs of one-cycle core resets, the second of each pair 1 to 24
       cycles after the first, in three rounds, so that one meets every lane
       in each state of its reset handshake, then ``STATUS`` 0 again;
       then segment 1 with its training, checked from its first word. Then
       eight one-cycle core resets, each 0 to 7 core cycles after the first
       word of a block due for engine 1 reached the core, one per epoch of
       segment 1; each reset is followed by ``STATUS`` 0, the training and
       segment 1 checked from its first word, at least up to block 3, and
       the last epoch is checked whole
   * - ``core_reset_long``
     - ``core_reset``
     - after 210 words, ``core_rst_n`` low for an odd number of cycles from
       181 to 221, placed against the ring clock so that a write of
       ``ENV_MID`` is taken at the first core rise that samples the pin low
       (answered 00, and wiped by the reset) and a read of ``OFS`` at the
       second rise after the first that samples it high (answered 01); no
       core rise lies within 50 ps of either ring rise. Then ``STATUS`` 0
       and segment 1 as in ``core_reset_short``, without the reset pairs.
       Then 17 core resets of 45 cycles in traffic, each with one fclk
       stopped 26 cycles after the pin falls and started again 0 to 15 lane
       words after the reset ends,
       so that it meets each of the 16 pointer positions of the lanes that
       kept running, on each lane in turn; the last one holds the fclk until
       ``STATUS`` has read exactly that lane's bit twice. Each epoch after
       them is checked from its first word with the exact latencies, at
       least up to the first ``ter_word`` and the first word of block 0.
       Last, 24 one-cycle core resets with fclk1, fclk2 or fclk3 held,
       each followed by a read of ``STATUS`` taken 0.8 to 10 ns after that
       fclk runs again (see Core resets against the sequencer and the lanes)
   * - ``ring_in_core_reset``
     - ``core_reset``
     - ``core_rst_n`` low for 1190 to 1210 cycles, placed so that a write of
       ``ENV_MID`` is taken at the first core rise that refuses it, one after
       the first that samples the pin low (answered 01, and no effect), and
       so that the pin rises 1.5 to 3 ns before a ring rise; five writes and a read during the
       reset, each answered 01; a ring reset inside the core reset, followed
       by a read in the first ring cycle after it that must still be
       answered 01; a write of ``RING_TARGET`` sampled by the first ring rise
       after the pin rises, answered 00 and in effect; every register written
       during the reset reads its reset value; segment 1 checked
   * - ``ring_reset``
     - ``workload``
     - first every engine on one repeated block and then on an unmodulated
       carrier (see below), each followed by a core reset and the case
       from its training; two ring resets in
       mid-traffic: one a cycle after the node took a read (3 cycles long,
       with a passing flit sent into it that must be discarded), one while
       the core half holds a write (1 cycle long); then a one-cycle ring
       reset placed 1 to 6 cycles after a write; each followed by an access
       in the first ring cycle after, and no cancelled access may answer
       after the reset; the whole output is checked. Before all of this,
       after training, the register steps: the ADC back to random words
       and a core reset with the fclks of lanes 1 and 2 held low
       (``STATUS`` reads 0x0006, then 0x0004 once fclk1 runs, then 0 once
       fclk2 runs, and 0x0010 after training);
       every reset value; every writable bit with 0xFFFF, 0xA5A5 and 0,
       reading back only the implemented bits; ``ENGINE_IDLE`` against every
       ``ENGINE_EN`` value; writes to the read-only registers ignored; reads
       and writes of four unknown addresses (status 10) that alias no
       register; a busy answer in the slot of the second request, and a
       write refused as busy that changes nothing; passing flits (requests
       for other nodes, and a response naming this node); a response that
       waits for a free slot in a train of eleven passing flits, while a
       request sent in the train is refused in its own slot; a ring reset
       that keeps the registers, with a read in the first cycle after it;
       two writes sent during a ring reset, which must get no response and
       change nothing
   * - ``offset_pos``
     - ``offset_pos``
     - first engine 3 alone as the reference engine (see below), then a
       core reset and the case from its training; offset +0.12 of the symbol
       rate over 120 blocks; every soft symbol; ``OFS`` read every 20 blocks
       and judged at block 116. In the first phase ``OFS`` is also written
       while an update is pending, which must still be added. That write
       (0x2000) lies beyond the range and must set
       ``STATUS.OFS_RANGE``, the core reset after the phase must clear it,
       and ``STATUS`` is polled between the reads of ``OFS``. The estimate
       leaves the range at block 65, peaks at +8511 and comes back inside
       before the end, and the bit must stay set
   * - ``offset_neg``
     - ``offset_neg``
     - the same at -0.12; the estimate leaves the range at block 64 and
       peaks at -8486
   * - ``offset_drift``
     - ``offset_drift``
     - the offset moving linearly from +0.12 to -0.12 over the data;
       ``STATUS`` is polled as in ``offset_pos``, and the bit must
       stay clear, since the estimate stays between -5332 and +5065
   * - ``engine_off``
     - ``engine_off``
     - ``LMS_STEP`` 0 and ``EST_HOLD`` 1 first; engine 3 turned off after 3
       output blocks, while its next block is being written into its bank
       (the lanes 16 words into it), which must still come out;
       ``ENGINE_IDLE`` polled until it reads exactly 0x0008;
       engine 3 kept off until ``DROP_COUNT`` is no longer 0 and a skipped
       block has come out (or 10 blocks of the case remain, which is an
       error), then turned on, ``ENGINE_IDLE`` 0 at once; blocks matched in
       order, at least one drop, ``DROP_COUNT`` checked
   * - ``overrun``
     - ``overrun``
     - the same settings with all four engines on and the lanes at 0.8 ns,
       twice the line rate; at least one drop; ``ENGINE_EN`` 0 as soon as
       the lanes stop, so that every engine reads out its last blocks with
       its enable off (their last words are checked, and ``ENGINE_IDLE``
       then reads 0x000F); blocks matched in order, ``DROP_COUNT`` checked,
       then cleared by a write together with ``STATUS.DROPPED``; then the
       lanes running on with every engine off and the training pattern until
       more than 4100 blocks have dropped, with ``DROP_COUNT`` read every
       20,000 cycles against the blocks that have started, so the markers
       must pass as data; then a write of ``DROP_COUNT`` moved across a drop
       (see below)
   * - ``engine_off_reset``
     - ``engine_off_reset``
     - segment 0 with ``LMS_STEP`` 15 and ``EST_HOLD`` 1, compared symbol by
       symbol up to the last block that the sequencer decided before
       engine 3 was turned off (see below); engine 3 turned off after 8
       output blocks, so that it has adapted on two blocks, and
       ``ENGINE_IDLE`` polled as in ``engine_off``; then ``core_rst_n`` low
       for one cycle, with a read in the first ring cycle after; every changed register back at its reset
       value, ``ENGINE_IDLE`` and ``DROP_COUNT`` 0; segment 1 with the
       register defaults and all four engines, checked symbol by symbol from
       its start, so the engine whose clock was stopped must have left reset
       like the others, its taps included
   * - ``ofs_range``
     - ``ofs_range``
     - Segment 0, the offset ramping from +0.10 to +0.145 of
       the symbol rate over 64 blocks, with ``STATUS`` polled throughout;
       the estimate leaves the range at block 48. Then ``EST_HOLD`` set,
       ``OFS`` beyond the range and ``STATUS`` 0x00B0; a write of 0x1000,
       which must read back and leave the bit clear (see below); writes of
       7865, 7864, -7865, -7864, -32768, 32767, -1 and 32767, each read
       back, with the bit set exactly for the values beyond the range, so
       that both limits, the clear by a write and the setting again are
       shown. Then a core reset with the bit set, after which ``STATUS``
       reads 0, ``OFS`` 0 and ``EST_CTRL`` its reset value. Segment 1 holds
       -0.105 over 56 blocks, the estimate bottoms out at -7508, and
       ``STATUS`` is polled with the bit clear throughout

Throughput
----------

The ``workload`` run measures the output over the last 20 whole blocks of
the case, from the first word of block 15 to the first word of block 35
(fec words 900 to 2100), and prints

.. code-block:: text

   FIGURE soft_symbols_per_cycle 3.7037
   FIGURE window_start_ns 2227.623
   FIGURE window_end_ns 4147.518

with the window in blocks, words and core cycles on the line before, and
the line rate beside it. The figure is 9600 soft symbols over the core
cycles between the two words. 20 blocks are 1200 input words, 1920 ns at
625 MHz and exactly 2592 cycles of the 25-in-54 pattern, so at line rate the
figure is 3.704, and one cycle of jitter at either end moves it by 0.0014.
The run fails below 3.70. The window's start and end, in ns, serve as the
window for the power estimate.

Offset estimate
---------------

The soft symbols already check the estimator to the bit, since every
symbol depends on the offset published for its block. The ``OFS`` check
shows that the loop acquires and tracks the case's offset. It reads ``OFS``
when the lanes reach block 116, while every update that has fallen due
comes from data and not from the fillers that follow the case, and
compares it with the true offset at that block plus the lag of the loop.

Each reference block adds ``R >>> 6``, about 480 / 4096 = 0.117 of the
error, and two of every four blocks are reference blocks, so the loop gain
is 0.0586 a block. A constant offset is then tracked with no lag, and the
tolerance is 0.005 of the symbol rate (328 ``OFS`` units). That is five
steps of the 1/1024 turn to which the offset is applied, and more than
the estimate wanders once it has settled. A ramp is tracked with a lag of
its slope over the gain: the drift case moves by 0.002 a block, so the
estimate stays 0.034 above the true offset. The tolerance there is 0.015,
since the two updates of every four blocks move the estimate in steps of
about 0.008, and the read can fall a block either way.

Offset range flag
-----------------

The offset runs and ``ofs_range`` read ``STATUS`` back to
back while the case plays, and hold bit 7 to ``segS_ofs.hex``. The bench
finds the first block of each segment whose published estimate lies outside
-7864 to 7864 and prints it. Each read is placed at the core rise that takes
it, as in the ring status check. The bit must read 0 before the first word
of that block reaches the core, and 1 once more than 20 core cycles have
passed since. Reads in between are not judged, because the specification
does not fix the cycle in which a block publishes its offset, and the 20
cycles are a bound of the bench's own. In a segment that stays inside the
range, reads from the first word after the segment's last block on are not
judged either, since the file holds no later estimate. The run prints how
many reads it judged and how many it did not.

Checks without the model
------------------------

Four phases check rules that the case files cannot express. Each runs
before the case's own traffic and ends with a core reset, after which the
case is played again from its training and checked as usual.

In ``offset_pos``, ``ENGINE_EN`` is 0x0008, so engine 3 alone takes blocks
and every block it accepts is a reference block. Block 0 is accepted, and
its sum must reach ``OFS`` at the first word of block 12 and no earlier.
``OFS`` is read continuously, must read 0 until the lanes reach block 12,
and must be positive once they are 24 words into it (94 at the default
seed).

In ``ring_reset``, the lanes repeat the first 60 data words of the case, so
that every block holds the same samples. ``LMS_STEP`` is 15 and
``EST_HOLD`` 1. Every engine then starts from the reset taps and sees the
same blocks, so the k-th block of each engine must come out equal: blocks
4k to 4k + 3 are compared word by word for k = 0 to 3. A fault in one
engine shows as a block that differs from its round, and the large step
makes the DFE and FFE taps matter within a block.

The second phase of ``ring_reset`` sends an unmodulated carrier with the
register defaults. Each polarization carries the samples 12, -6, -12 and
6, repeated, which the downconverter turns into I = 12 and Q = 6, an
envelope of 360. Every FFE input is then 0, and the ring decision depends on
the DFE taps and the two decisions before it alone. The first block of each
engine starts from b1 = b2 = 0 and decides the outer ring at every symbol,
and the LMS takes b1 + b2 to about -216. The next block starts from
a[-1] = a[-2] = 0, so y[0] is about -216, and every decision of that block
is the inner ring. Two rounds are compared across the engines as above. In
addition every ring LLR of the first round must be negative and every ring
LLR of the second zero or positive. An engine that carried its last
decisions into a new block would stay on the outer ring.

In ``overrun``, ``DROP_COUNT`` is taken past 4095, which needs about
200 us of simulated time at 0.8 ns a word and takes most of the run's wall
time. No shorter run reads the upper four bits of the register.

``overrun`` then moves a write of ``DROP_COUNT`` across a drop, with every
engine off. The lanes are stopped and fed single words until one starts a
block, so that from then on every 60th word starts one. Each of 80 trials
lets exactly 60 words through and stretches one ``ring_clk`` cycle so that
the write is sampled at a chosen offset before the fclk rise of the last of
them, from 1 ns to 12.85 ns in steps of 150 ps. The write reaches the core
about one ``ring_clk`` cycle after it is sampled, and it met the drop at
offsets of 6.3 to 7.3 ns at seeds 0 to 5. The 60 words are chosen so that
the core sees the last one at the same phase of ``core_clk`` in every
trial, which keeps the outcome from jumping by more than one cycle between
two trials. After each trial ``STATUS`` and ``DROP_COUNT`` are read with the
lanes stopped. A write after the drop must leave 0 with ``DROPPED`` clear,
one before it 1 with ``DROPPED`` set, and one in the same cycle 0 with
``DROPPED`` set. The outcomes must follow that order as the write moves
earlier, the sweep must cover both ends, and between one and six trials
must meet the drop, since the collision spans one core cycle and the phase
of the last word varies by up to 60 ps. The run prints the outcome of every
trial.

``ofs_range`` meets the same-cycle rule of
``STATUS.OFS_RANGE`` where the bit is already set. With ``EST_HOLD`` set and
the estimate beyond the range, every cycle samples an estimate outside it,
so the cycle that takes the write of 0x1000 samples one as well, and the bit
must read 0 after the write.

The other same-cycle rules of the interface description are not provoked,
because nothing at the ports shows their cycle: a write of ``OFS`` in the
cycle of a block's first word, a write of ``ENGINE_EN`` or ``EST_CTRL``
within two cycles of one, a write of ``OFS`` in the cycle in which an update
first takes the estimate beyond the range while ``OFS_RANGE`` is still
clear, a bank or slot freed in the cycle before a first word, and two
reference sums in one cycle. The soft symbols of every run check the
published offsets, and ``offset_pos`` checks that a write of ``OFS`` keeps
the pending updates.

A reference sum that meets a full estimator queue is not provoked either,
although its discard would show in the published offset. The reference
model keeps every update, so the bench has no expected output for a
discard.

Drops
-----

In the runs with drops, ``LMS_STEP`` 0 and ``EST_HOLD`` 1 make every block's
result depend on its own samples alone, so that each output block equals
its entry in ``seg0_blocks.hex`` whichever blocks were dropped. The lanes stop
after the last block of the case, and the bench waits until no output has
come for 2500 cycles. The blocks that were never matched are then the drops
among the case's blocks. The first words of the next block have entered
too, and that block may have been dropped as well, so ``DROP_COUNT`` must
equal the number skipped or one more.

In ``engine_off_reset`` the LMS runs at step 15 on every engine, and the
case's ``seg0_fec.hex`` holds the output of all four engines taking the
blocks in turn. The write that turns engine 3 off lands at the fourth core
rise after the ring rise that follows its request. The sequencer decides a
block at its first word, at most 544 - 512 = 32 cycles after that word
reached the core, since the engine still spends 512 cycles after the
block's word 63. Every block whose first word reached the core earlier by
that margin is compared word by word, and later words are only counted. At
the default seed these are blocks 0 to 13, and the core reset comes before
any later block is out.

With engine 3 off, three engines carry at most 2.81 soft symbols a cycle
against a line of 3.70. Each of them gets a block every 388.8 cycles and
needs about 518, so once its second bank is taken, blocks drop. In the
``engine_off`` case the first drops come about nine blocks after the engine
is turned off. In ``overrun`` each engine gets a block every 259 cycles; its
two banks take the first eight blocks, and from then on four blocks in
every eight drop.

Core resets against the sequencer and the lanes
-----------------------------------------------

A one-cycle core reset holds the sequencer in reset for one cycle, three
cycles after the pin. A block's first word that reaches the sequencer in
that cycle must leave nothing behind: after the reset, block 0 goes to the
lowest enabled engine, and every engine starts from bank 0 and the reset
taps. The bench cannot see the cycle in which the sequencer takes a word.
It knows the core rise at which the word reached the core (rise 0 in the
specification's Latency section). Lane align registers the word at rise 3
and the bank writes it at rise 11, so the sequencer takes it in a cycle that
ends at one of rises 4 to 10. ``core_reset_short`` therefore samples the
reset at rises 0 to 7 after rise 0, one position in each epoch of segment 1,
which puts the sequencer's reset cycle on the cycles that end at rises 3 to
10. The resets are placed at block 9, which is due for engine 1 as block 1
is, and whose first word reaches the core after blocks 0 to 3 have come
out. Each epoch thus shows the first block of every engine before the next
reset, and the run fails an epoch that has put out fewer than 240 words by
then. The last epoch runs to the end of the segment.

A lane whose fclk stops after it has answered a core reset stays in
``RELEASE`` with its ``LANE_RESET`` bit set, while the other three write
sides run. The read sides must stay at their writers until that lane runs,
so that the four start together when it does. ``core_reset_long`` resets
the core for 45 cycles in traffic and stops fclk k 26 cycles after the pin
falls, when every lane has answered, since the read sides leave reset at
most 13 cycles after the other core registers. Fclk k then starts again j
lane words after the first rise at which it could have run, for j from 0 to
15, 0 to 35 core cycles after the reset ends, so that its 4-bit write
pointer meets each of the 16 positions of the other lanes' pointers. The
lane moves on with j, and a 17th trial holds fclk0 until ``STATUS`` has read
0x0001 twice. Each epoch after a trial is checked with the exact latencies,
at least up to its first ``ter_word`` and the first word of block 0.

The specification has the four lanes leave ``HOLD`` in the same core cycle.
A lane in ``HOLD`` has answered and shows its ``LANE_RESET`` bit clear, and
once released it shows the bit again until its own write side runs
(interface description, Registers). With one fclk held through a one-cycle
core reset, the other three lanes answer and wait in ``HOLD``, and
``STATUS`` shows the held lane's bit alone. When the fclk runs and its lane
answers, all four lanes enter ``RELEASE`` together, so for a few core
cycles ``STATUS`` shows the bit of every lane (0x000F from about 4 to 8 ns
after the fclk's first rise at the default seed). A lane that left ``HOLD``
on its own acknowledge would have finished its release long before and
would show no bit then. The last phase of ``core_reset_long`` holds fclk1,
fclk2 and fclk3 in turn and moves a read of ``STATUS`` from 0.8 to 10 ns
after the fclk's first rise, in steps of 0.4 ns, by choosing that rise
against the core rise that takes the read. A read taken less than one fclk
period after the rise must show the held lane's bit alone, since its write
side needs two fclk rises to see the request. For each held lane, every
other lane must show its bit in at least one read. Lane 0 is never held, so
it waits in ``HOLD`` in every trial.

The soft symbols cannot show this rule, because the read sides stay at
their writers until every lane runs, and the times at which the write sides
start leave no trace in the data. A copy of the RTL in which every lane
leaves ``HOLD`` on its own acknowledge (mutant 24 of the sign-off draw at
seed 7) passes every other check and fails there, at seeds 0 to 7, and so
does a copy in which lane 0 alone does::

   ERROR: fclk1 held through a core reset: no read of STATUS after it started again shows lane 0 in RELEASE

Design review findings
----------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
   * - R1, last symbol of each block
     - every run that compares soft symbols, ``workload`` first: S31 to S510
       of every block across every block boundary
   * - R2, read-ahead against the write burst
     - the latency check (first output word exactly 544 cycles after
       the block's word 63 reached the core, never earlier), and the
       assertion in ``engine_tile`` that fails on a read and a write asked of
       one bank in the same cycle, which fails any run that meets it.
       ``make bench-bank-collision-bad`` shows it fail on a copy of the RTL
       whose engines start on the first word of a bank
   * - R3, short throughput windows
     - ``workload``: the figure over 20 blocks, with its window printed
   * - R4, four engines at the 8-engine rate
     - ``workload`` at the built count and line rate; ``overrun`` drives the
       8-engine rate into four engines and checks that the drops keep the
       output in order
   * - R5, dropped blocks and turned-off engines
     - ``engine_off`` and ``overrun``
   * - R6, short core reset and the FIFO halves
     - ``core_reset_short``, ``core_reset_long`` (each seed gives other fclk
       phases), the held fclks at the start of ``ring_reset``, and the fclk
       stopped in a long core reset in ``core_reset_long``
   * - R7, ring access during core reset
     - ``ring_in_core_reset``, the first-cycle access of
       ``core_reset_short``, the accesses at both ends of the reset in
       ``core_reset_long``, ``ring_reset``, and the ring status check in
       every run
   * - R8, realignment after a core reset
     - ``core_reset_short`` and ``core_reset_long``: ``STATUS`` reads 0
       while the ADC sends data, and segment 1 retrains after every core
       reset
   * - R9 to R13
     - no bench run applies: they are timing, floorplan and clock-tree
       findings. The bench models the lane eye at the pins, but a zero-delay
       simulation cannot show the capture spread of R10
   * - S1, engine turned off inside a block
     - ``engine_off``: the output stays in order and ``ENGINE_IDLE`` shows
       the engine only after it has drained
   * - S2, a block written into a bank still being read
     - ``overrun`` and ``engine_off``: every accepted block comes out equal
       to the model's, which it would not if its bank had been overwritten
   * - S3, gated engine and the core reset
     - ``engine_off_reset``: engine 3 stops with adapted taps, and segment 1
       after the reset is compared from its first symbol

Limits
------

Some rules are checked more loosely than the documents state them:

- In the runs with drops, a block's latency is only bounded below, since a
  busy engine or merger delays it by an amount that depends on timing.
- Segment 0 of ``engine_off_reset`` is compared only up to the last block
  that the sequencer decided before engine 3 was turned off (block 13 of 40
  at the default seed). From there on each engine's taps depend on which
  blocks it got and which were dropped, and those depend on timing, so the
  bench only counts those words, while it still compares every
  ``ter_word``. At the default seed the core reset comes before any such
  word. ``engine_off`` compares the same case data with the LMS held.
- Where a core rise falls within 5 ps of a lane's FIFO write or of the ring
  rise that hands a request to the core, either order of the two edges is
  accepted.
- ``STATUS.OFS_RANGE`` is not judged for a short window after the first
  block beyond the range reaches the core, nor past the last block of a
  segment that stays inside (see Offset range flag).
- The one-cycle resets of ``core_reset_short`` cover the cycles in which the
  sequencer can take a block's first word, and the bench does not know
  which of them it is. The release of the lanes in ``core_reset_long`` is
  judged over all the reads for one held lane together, and a read taken
  after the held lane has answered and before the release, which reads 0
  for about one core cycle, is not judged.

Running one run by hand
-----------------------

Build the bench once from the top of the repository, with the RTL files
that the design configuration lists and a model of the kit's clock-gate
cell, and run it from there, since the case paths are relative to the
repository:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 3 --top-module foulard_hdm_tb \
       -Mdir build/tb/obj tb/foulard_hdm_tb.sv rtl/*.sv rtl/macros/*.sv tb/cells/*.sv
   build/tb/obj/Vfoulard_hdm_tb +test=core_reset_short +period_ns=0.7407

Add ``+seed=N`` to place the clocks differently. The sign-off command runs
the twelve runs with ``+period_ns`` added (``signoff run
signoff/foulard_hdm.toml --only design,bench``). The build takes about five
minutes. In the sign-off run the twelve runs took 6.7 s of wall time
together, 3.8 s of it in ``overrun``, 0.4 s in ``core_reset_short`` and
0.3 s in ``core_reset_long``. A build without C++ optimization
(``-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"``) builds in about 100 s with four
jobs and runs about nine times slower.
