Reference model
===============

The reference model in ``model/`` computes, to the bit, what Foulard-HDM
gives for a stream of ADC samples: the soft symbols on ``fec_data``, the
timing-error words, and for every block its engine, its published offset and
its residual sum. It follows the data path of the specification unit by unit
and uses Python integers only. The signal generator is the one part that uses
numpy.

The model works on aligned four-lane data words. Lane align is modelled at
the word level, and the case generator passes each lane stream that it writes
to an ``adc`` file through it, so data word 0 is found as the RTL finds it.
Cycle timing is not modelled.

Organisation
------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/foulard.py``
     - every unit of the data path, from lane align to the merger
   * - ``model/signal.py``
     - transmitter, channel and ADC of the test signal
   * - ``model/gen_cases.py``
     - writes the test cases in ``tests/cases/``
   * - ``model/offset_study.py``
     - runs the estimator over long streams
   * - ``tests/model/``
     - unit tests of the model

The entry point is ``run_stream(data_words, registers, engines,
unavailable)``. It models one stream from reset and returns the timing-error
words and one record per block. The engine count defaults to the 4 engines
built (``ENGINES`` in ``model/foulard.py``), and any count from 4 to 8 can
be given.

.. list-table:: Block record
   :header-rows: 1

   * - Field
     - Meaning
   * - ``index``
     - block number n, data words 60n to 60n + 63
   * - ``engine``
     - engine chosen by the round robin, ``None`` when no engine is enabled
   * - ``dropped``
     - the block was dropped and gives no output
   * - ``reference``
     - the block's residual sum feeds the estimator
   * - ``ofs``
     - offset published at the block's first word
   * - ``residual_sum``
     - R of S31 to S510
   * - ``words``
     - the 60 result words, soft symbol S31 in bits 7:0 of the first

``Registers`` holds the register values, with the reset values as defaults
(``EST_SHIFT`` 6). Enable bits at and above the engine count are ignored.
``OffsetEstimator.write`` stands for a write of ``OFS`` between two blocks.
It replaces the estimate and keeps the pending updates, which are added when
they fall due. The update lost when a write meets a block's first word in the
same cycle depends on cycle timing and is not modelled.
When a mismatch must be traced, pass a list as ``trace`` to
``Engine.run_block``. It receives one entry per symbol with z, y, the ring
decision, the differential product, theta, phi and the taps in effect.

Four rules of the specification depend on cycle timing or are open, and the
model settles them as follows:

- A block is dropped when its engine is still being filled with block n - 1.
  A drop because the next bank or result slot is still busy depends on cycle
  timing, so the caller lists those blocks in ``unavailable``. The test cases
  leave it empty.
- The estimator keeps every update until it falls due. The RTL keeps four
  and discards one that arrives while four are pending, which can happen
  with engines turned off or at a low lane rate (specification, Offset
  estimator). Whether an update is discarded depends on cycle timing, so
  the model leaves the discard out.
- Samples before S0 of a block enter the FFE as v = 0, not as the envelope
  of a zero sample (-``ENV_MID``). No soft symbol of the test cases depends on
  this choice.
- Results are produced only for blocks whose 64 data words are all in the
  stream. The fillers that the testbench drives after the last ``adc`` entry
  are data words to the RTL, so the RTL will go on to produce results that no
  file lists.

Test signal
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Symbol bits
     - three a symbol from Python's ``random.Random(seed).getrandbits(3)``
   * - Phase step
     - bits 1:0, Gray-labelled (00: 0, 01: +90, 11: 180, 10: 270 degrees)
   * - Rings
     - bit 2, outer 24 ADC codes, inner 12, at 45 degrees plus a multiple
       of 90
   * - Pulse
     - raised cosine, roll-off 0.35, truncated to 8 symbols each side
   * - Channel
     - the waveform w[n] becomes w[n] + pre w[n + 4] + post w[n - 4]
       (n in ADC samples), with the complex gains of the channel table below
   * - Sampling
     - 4 ADC samples a symbol, symbol k centred on ADC sample 4k - 3, where
       the half-band filter puts complex sample 2k
   * - Offset
     - constant, or a linear ramp from the first to the last data sample, in
       turns per symbol
   * - Jones rotation
     - X = cos(0.7) s, Y = sin(0.7) exp(j 1.1) s
   * - IF
     - fs/4 (5 GHz at the 20 GS/s of four engines), x[n] = Re(P[n] j^n) for
       each polarization P
   * - Noise
     - Gaussian, added to every ADC sample of both polarizations, from
       Python's ``random.Random(2**20 + seed).gauss``, one X and one Y value
       a sample in turn, so a shorter stream is a prefix of a longer one
   * - ADC
     - rounded to nearest (ties to even), clipped to -32 to +31
   * - Lanes
     - lane 0 holds X samples 32w to 32w + 15, lane 1 X samples 32w + 16 to
       32w + 31, lanes 2 and 3 the same for Y
   * - Training
     - 8 periods of marker and seven fillers before data word 0

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - pre
     - post
     - Noise (codes rms)
     - Used by
   * - strong
     - 0.15 exp(-0.8j)
     - 0.25 exp(+0.4j)
     - 1.0
     - every case but the offset cases
   * - mild
     - 0.04 exp(-0.8j)
     - 0.08 exp(+0.4j)
     - 1.0
     - ``offset_pos``, ``offset_neg``, ``offset_drift``
   * - none
     - 0
     - 0
     - 0
     - the default of ``signal.data_words``, used by most unit tests

The channels are ``signal.STRONG`` and ``signal.MILD``. The largest sample
in the test cases is 30 codes, so the ADC does not clip. Without a channel
the model recovers every transmitted bit at offset 0. The timing-error words
of the cases stay between -24 and +27 at offset 0, and between -35 and +39
in the offset cases.

The strong channel gives the equalizer work to do. Both cursors mix each
symbol's envelope with its neighbours', so the FFE taps on the half-symbol
samples next to the centre (``c2`` and ``c4``) and the DFE tap ``b1``
settle well away from their reset values. The table below compares, for every
segment with a ``fec`` file, the soft symbols with ``LMS_STEP`` 1 (the
register default) and 0, and counts ring-bit errors against the transmitted
bits with the reset taps (before) and with adaptation (after). The phase
bits are not equalized, and their error rate is given for the whole
segment.

.. list-table:: Equalizer figures
   :header-rows: 1

   * - Case, segment
     - Channel
     - Soft symbols that differ with ``LMS_STEP`` 0
     - Ring-bit errors, before
     - Ring-bit errors, after
     - Phase-bit errors
   * - ``workload``
     - strong
     - 26.3% (4,545 of 17,280)
     - 8.4%
     - 2.7% (2.3% in blocks 18 to 35)
     - 3.9%
   * - ``core_reset``, 0
     - strong
     - 21.6%
     - 8.6%
     - 3.7%
     - 4.0%
   * - ``core_reset``, 1
     - strong
     - 19.9%
     - 8.8%
     - 3.8%
     - 4.2%
   * - ``engine_off_reset``, 1
     - strong
     - 20.5%
     - 9.0%
     - 4.2%
     - 4.1%
   * - ``offset_pos``
     - mild
     - 8.2%
     - 0.08%
     - 0.01%
     - 5.3% (0 in blocks 60 to 119)
   * - ``offset_neg``
     - mild
     - 9.0%
     - 0.11%
     - 0.03%
     - 5.2% (0 in blocks 60 to 119)
   * - ``offset_drift``
     - mild
     - 8.0%
     - 0.06%
     - 0.02%
     - 1.7% (0.03% in blocks 60 to 119)

In the ``workload`` case every block differs between the two steps. The
taps leave their reset values within the first round of blocks and keep
moving by a few LSBs from block to block. Engine 0 starts block 16 with
c = (28, -22, -142, 366, -94, 42, 30) and b = (-62, 8), and block 32 with
c = (42, -58, -154, 366, -116, 42, 10) and b = (-46, 4). The unit tests
replay every block of the ``workload`` case from the taps it starts with
and with ``LMS_STEP`` 0. Forcing ``b1`` and ``b2`` to 0 then changes 2,803
of the 15,360 soft symbols of blocks 4 to 35, and resetting the FFE taps
changes 4,665. Running each of those blocks from the reset taps instead of
the carried ones, with adaptation, changes 3,129.

The segments with drops hold the reset taps, so their ring-bit error rate is
that of the before column, 8.3% to 8.5%. The channel changes about 80% of
their soft symbols against the same bits sent without it, because the equalizer
output spreads across the thresholds of the ring LLR.

Test cases
----------

The cases and their sizes are listed in ``tests/cases/README.rst``, which the
generator writes with them. To regenerate every case, run this from the top
of the repository (about 25 s):

.. code-block:: sh

   python3 -m model.gen_cases

Name cases on the command line to regenerate only those. The generator is
deterministic, so an unchanged model rewrites the same files, with Python
3.13 and numpy 2.2 as with Python 3.11 and numpy 2.4. Every case is computed for the 4 engines built. The segments
with drops (``engine_off`` and ``overrun``) get a ``blocks`` file instead
of a ``fec`` file, computed with ``LMS_STEP`` 0, ``EST_HOLD`` 1 and ``OFS``
0, so that each block's result does not depend on which engine ran it, on
the engine count or on which blocks were dropped before it. Segment 0 of
``engine_off_reset`` carries the ``engine_off`` stream, and its ``fec``
file is computed with ``LMS_STEP`` 15 and ``EST_HOLD`` 1 on all four
engines, which holds only until the run turns engine 3 off.

To run the unit tests of the model (about 30 s):

.. code-block:: sh

   python3 -m pytest tests/model

The tests check each unit against hand-worked values, the CORDIC against
``math.atan2``, the sequencer at every engine count from 4 to 8, and that the
committed ``core_reset`` and ``offset_pos`` files, one case of each channel,
are what the generator writes now. They also measure the equalizer figures
of the ``workload`` case given above and fail when the soft symbols stop
depending on the LMS step, the DFE taps, the FFE taps or the carried taps.

Offset estimator
----------------

The study below was made with the register defaults (``EST_SHIFT`` 6, four
engines, so blocks 4i and 4i + 1 are reference blocks) and the mild channel
over 320 blocks a scenario, with this command (about 35 s):

.. code-block:: sh

   python3 -m model.offset_study

Give ``--engines`` for another count, ``--blocks`` for another length and
``--channel`` for the strong channel or none. Errors are the published
offset less the true offset at the centre of the block, in symbol rates. A
scenario is acquired from the first block after which the error stays
within the tolerance, and the error statistics cover blocks 160 to 319.

.. list-table:: Acquisition and steady state, mild channel
   :header-rows: 1

   * - Scenario
     - Acquired within 0.02
     - Acquired within 0.005
     - Mean error
     - RMS error
     - Peak error
   * - +0.12
     - block 57
     - block 88
     - -0.00008
     - 0.00020
     - 0.00042
   * - -0.12
     - block 56
     - block 85
     - +0.00016
     - 0.00024
     - 0.00049
   * - +0.12 to -0.12
     - block 72
     - never
     - +0.01319
     - 0.01320
     - 0.01410

.. list-table:: Published offset against block, mild channel
   :header-rows: 1

   * - Block
     - +0.12
     - -0.12
     - Drift, true
     - Drift, estimate
   * - 0
     - +0.0000
     - +0.0000
     - +0.1196
     - +0.0000
   * - 16
     - +0.0041
     - -0.0056
     - +0.1076
     - +0.0053
   * - 32
     - +0.0231
     - -0.0236
     - +0.0956
     - +0.0439
   * - 48
     - +0.0683
     - -0.0705
     - +0.0836
     - +0.0951
   * - 64
     - +0.1195
     - -0.1216
     - +0.0716
     - +0.0953
   * - 80
     - +0.1282
     - -0.1280
     - +0.0596
     - +0.0738
   * - 128
     - +0.1197
     - -0.1199
     - +0.0236
     - +0.0371
   * - 240
     - +0.1197
     - -0.1197
     - -0.0604
     - -0.0472
   * - 319
     - +0.1200
     - -0.1198
     - -0.1196
     - -0.1057

The first update reaches the estimate at block 12. The early sums are small
against what the offset suggests (R of block 0 is 3,822 at +0.12, not
480 x 123 = 59,040), because the residual starts at 43 degrees and the
noise and the channel push 216 of the 480 residuals across 45 degrees, where
they wrap. Without a channel the same block gives 23,726 with 138 wrapped.
Each update moves the estimate closer, so fewer residuals wrap and the loop
speeds up. The 12-block lag makes it overshoot by about 0.008 near block 80
before it settles. In steady state the estimate stays within 0.0005 of the
symbol rate of the offset (2.5 MHz at 5 GBd).

With two updates in four blocks and a gain of 0.117 each, the loop moves
0.059 of the error a block. The drift scenario changes by 0.00075 a block, so
the estimate lags by 0.00075 / 0.059 = 0.0127, and 0.0132 is measured.

The offset cases are 120 blocks long. With ``--blocks 120`` the study
acquires within 0.005 at blocks 88 and 85, so the cases show acquisition and
then some 30 blocks of tracking. In the cases themselves acquisition within
0.005 comes at block 88 in ``offset_pos`` and 85 in ``offset_neg``, and the
error at block 116 is -0.0012 and +0.0011. The ``offset_drift`` case moves by
0.002 a block, so its estimate lags by about 0.034, and by 0.0354 at block
116.

The strong channel leaves too little margin for acquisition at 0.12. With
``--channel strong`` the +0.12 scenario comes within 0.02 only at block 240
and never within 0.005, which is why the offset cases take the mild channel.

The loop acquires from zero only within 1/8 of the symbol rate, where the
residual is still inside 45 degrees. Beyond that it locks a quarter turn
away: ``python3 -m model.offset_study --offset 0.125 --blocks 120`` heads
for -0.125 and reads -0.133 at block 119.
