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
words and one record per block.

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

``Registers`` holds the register values, with the reset values as defaults.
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
     - x[n] = Re(P[n] j^n) for each polarization P
   * - ADC
     - rounded to nearest (ties to even), clipped to -32 to +31; no added
       noise
   * - Lanes
     - lane 0 holds X samples 32w to 32w + 15, lane 1 X samples 32w + 16 to
       32w + 31, lanes 2 and 3 the same for Y
   * - Training
     - 8 periods of marker and seven fillers before data word 0

The largest sample in the test cases is 30 codes, so the ADC does not clip.
At offset 0 the model recovers every transmitted bit, and the timing-error
words of the cases stay between -11 and +11.

Test cases
----------

The cases and their sizes are listed in ``tests/cases/README.rst``, which the
generator writes with them. To regenerate every case, run this from the top
of the repository (about 20 s):

.. code-block:: sh

   python3 -m model.gen_cases

Name cases on the command line to regenerate only those. The generator is
deterministic, so an unchanged model rewrites the same files. The cases with
drops (``engine_off`` and ``overrun``) get a ``blocks`` file instead of a
``fec`` file, computed with ``LMS_STEP`` 0, ``EST_HOLD`` 1 and ``OFS`` 0, so
that each block's result does not depend on which engine ran it or on which
blocks were dropped before it.

To run the unit tests of the model (about 5 s):

.. code-block:: sh

   pytest tests/model

The tests check each unit against hand-worked values, the CORDIC against
``math.atan2``, and that the committed ``core_reset`` files are what the
generator writes now.

Offset estimator
----------------

The study below was made with the register defaults (``EST_SHIFT`` 5, all
eight engines, so blocks 8i and 8i + 1 are reference blocks) over 320 blocks a
scenario, with this command (about 40 s):

.. code-block:: sh

   python3 -m model.offset_study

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
     - block 36
     - block 68
     - +0.00036
     - 0.00036
     - 0.00045
   * - -0.12
     - block 29
     - block 61
     - +0.00014
     - 0.00027
     - 0.00054
   * - +0.12 to -0.12
     - block 60
     - never
     - +0.01259
     - 0.01267
     - 0.01521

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
     - +0.0241
     - -0.0308
     - +0.1076
     - +0.0275
   * - 32
     - +0.0917
     - -0.1027
     - +0.0956
     - +0.1091
   * - 48
     - +0.1393
     - -0.1383
     - +0.0836
     - +0.1165
   * - 64
     - +0.1274
     - -0.1248
     - +0.0716
     - +0.0853
   * - 80
     - +0.1164
     - -0.1160
     - +0.0596
     - +0.0679
   * - 128
     - +0.1205
     - -0.1200
     - +0.0236
     - +0.0363
   * - 240
     - +0.1204
     - -0.1197
     - -0.0604
     - -0.0480
   * - 319
     - +0.1203
     - -0.1198
     - -0.1196
     - -0.1077

The first update reaches the estimate at block 12. The early sums are less
than half of what the offset suggests (R of block 0 is 23,726 at +0.12, not
480 x 123 = 59,040), because the residual starts at 43 degrees and 138 of the
480 residuals cross 45 degrees and wrap. The 12-block lag makes the loop
overshoot by about 0.019 near block 48 before it settles. In steady state the
estimate sits 0.0001 to 0.0004 of the symbol rate high (1 to 4 MHz at
10 GBd).

With two updates in eight blocks and a gain of 0.23 each, the loop moves
0.059 of the error a block. The drift scenario changes by 0.00075 a block, so
the estimate lags by 0.00075 / 0.059 = 0.0127, as measured. In the
``offset_drift`` case, which drifts over 120 blocks, the lag is about 0.033.

The loop acquires from zero only within 1/8 of the symbol rate, where the
residual is still inside 45 degrees. Beyond that it locks a quarter turn
away: ``python3 -m model.offset_study --offset 0.125 --blocks 120`` settles
at -0.125.
