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
When a mismatch must be traced, pass a list as ``trace`` to
``Engine.run_block``. It receives one entry per symbol with z, y, the ring
decision, the differential product, theta, phi and the taps in effect.

Three rules of the specification depend on cycle timing or are open, and the
model settles them as follows:

- A block is dropped when its engine is still being filled with block n - 1.
  A drop because the next bank or result slot is still busy depends on cycle
  timing, so the caller lists those blocks in ``unavailable``. The test cases
  leave it empty.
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
   * - ADC
     - rounded to nearest (ties to even), clipped to -32 to +31; no added
       noise
   * - Lanes
     - lane 0 holds X samples 32w to 32w + 15, lane 1 X samples 32w + 16 to
       32w + 31, lanes 2 and 3 the same for Y
   * - Training
     - 8 periods of marker and seven fillers before data word 0

The largest sample in the test cases is 30 codes, so the ADC does not clip.
At offset 0 the model recovers every transmitted bit. The timing-error words
of the cases stay between -15 and +11 at offset 0, and between -23 and +19
in the offset cases.

Test cases
----------

The cases and their sizes are listed in ``tests/cases/README.rst``, which the
generator writes with them. To regenerate every case, run this from the top
of the repository (about 15 s):

.. code-block:: sh

   python3 -m model.gen_cases

Name cases on the command line to regenerate only those. The generator is
deterministic, so an unchanged model rewrites the same files, with numpy 2.2
as with 2.4. Every case is computed for the 4 engines built. The segments
with drops (``engine_off``, ``overrun`` and segment 0 of
``engine_off_reset``) get a ``blocks`` file instead of a ``fec`` file,
computed with ``LMS_STEP`` 0, ``EST_HOLD`` 1 and ``OFS`` 0, so that each
block's result does not depend on which engine ran it, on the engine count
or on which blocks were dropped before it. Segment 0 of ``engine_off_reset``
is the ``engine_off`` stream, file for file.

To run the unit tests of the model (about 10 s):

.. code-block:: sh

   python3 -m pytest tests/model

The tests check each unit against hand-worked values, the CORDIC against
``math.atan2``, the sequencer at every engine count from 4 to 8, and that the
committed ``core_reset`` and ``offset_pos`` files are what the generator
writes now. The ``offset_pos`` case is regenerated as well because nearly
every soft symbol of ``core_reset`` is the same at any engine count, while
those of ``offset_pos`` follow each estimator update.

Offset estimator
----------------

The study below was made with the register defaults (``EST_SHIFT`` 6, four
engines, so blocks 4i and 4i + 1 are reference blocks) over 320 blocks a
scenario, with this command (about 30 s):

.. code-block:: sh

   python3 -m model.offset_study

Give ``--engines`` for another count and ``--blocks`` for another length.
Errors are the published offset less the true offset at the centre of the
block, in symbol rates. A scenario is acquired from the first block after
which the error stays within the tolerance, and the error statistics cover
blocks 160 to 319.

.. list-table:: Acquisition and steady state
   :header-rows: 1

   * - Scenario
     - Acquired within 0.02
     - Acquired within 0.005
     - Mean error
     - RMS error
     - Peak error
   * - +0.12
     - block 33
     - block 65
     - +0.00020
     - 0.00022
     - 0.00036
   * - -0.12
     - block 32
     - block 64
     - +0.00018
     - 0.00024
     - 0.00045
   * - +0.12 to -0.12
     - block 60
     - never
     - +0.01320
     - 0.01321
     - 0.01413

.. list-table:: Published offset against block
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
     - +0.0178
     - -0.0225
     - +0.1076
     - +0.0218
   * - 32
     - +0.0922
     - -0.1004
     - +0.0956
     - +0.1025
   * - 48
     - +0.1348
     - -0.1347
     - +0.0836
     - +0.1127
   * - 64
     - +0.1255
     - -0.1239
     - +0.0716
     - +0.0869
   * - 80
     - +0.1181
     - -0.1178
     - +0.0596
     - +0.0704
   * - 128
     - +0.1204
     - -0.1202
     - +0.0236
     - +0.0369
   * - 240
     - +0.1202
     - -0.1200
     - -0.0604
     - -0.0473
   * - 319
     - +0.1201
     - -0.1200
     - -0.1196
     - -0.1056

The first update reaches the estimate at block 12. The early sums are less
than half of what the offset suggests (R of block 0 is 23,726 at +0.12, not
480 x 123 = 59,040), because the residual starts at 43 degrees and 138 of the
480 residuals cross 45 degrees and wrap. The 12-block lag makes the loop
overshoot by about 0.015 near block 48 before it settles. In steady state the
estimate stays within 0.0005 of the symbol rate of the offset (2.5 MHz at
5 GBd), and 0.0002 high on average.

With two updates in four blocks and a gain of 0.117 each, the loop moves
0.059 of the error a block. The drift scenario changes by 0.00075 a block, so
the estimate lags by 0.00075 / 0.059 = 0.0127, and 0.0132 is measured.

The offset cases are 120 blocks long. With ``--blocks 120`` the study
acquires within 0.005 at blocks 65 and 64, so the cases show acquisition and
then some 55 blocks of tracking. In the cases themselves the error at block
116 is +0.0003 in ``offset_pos`` and -0.0002 in ``offset_neg``. The
``offset_drift`` case moves by 0.002 a block, so its estimate lags by about
0.034, and by 0.0355 at block 116.

The loop acquires from zero only within 1/8 of the symbol rate, where the
residual is still inside 45 degrees. Beyond that it locks a quarter turn
away: ``python3 -m model.offset_study --offset 0.125 --blocks 120`` settles
at -0.125.
