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
pulse, rotated by the carrier frequency offset, split over the two
polarizations by a fixed Jones rotation, placed on the 10 GHz IF (fs/4) and
quantized to 6 bits. The case generator states its own parameters.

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
   * - ``segS_blocks.hex``
     - for runs with drops: the 60 result words of every block n in turn,
       as block n would give them if accepted (block n at entries 60n to
       60n + 59)

S is 0 for the stream after the first training, and 1 for the stream that
follows a core reset in the reset runs. After the last entry of ``adc`` the
bench drives fillers. Once the stream has started these are data words, so
the block produces more results than the files list, and the bench compares
only as far as each file goes.

Testbench runs
--------------

The bench has these runs, each selected by ``+test=NAME`` and ending in
``BENCH PASS``. The core clock comes from ``+period_ns``. The fclks run at
1.25 GHz, each with its own phase, and the lanes carry their own skew.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it shows
   * - ``workload``
     - ``workload``
     - every soft symbol and timing-error word over 30 blocks, no drop, and
       ``FIGURE soft_symbols_per_cycle`` over 20 blocks in steady state
   * - ``core_reset_short``
     - ``core_reset``
     - ``core_rst_n`` low for one cycle mid-traffic; a ring access in the
       first cycle after; retraining; segment 1 checked from its start
   * - ``core_reset_long``
     - ``core_reset``
     - the same with ``core_rst_n`` low for 200 cycles
   * - ``ring_reset``
     - ``workload``
     - ``ring_rst_n`` in mid-access, a ring access in the first cycle after,
       datapath output unchanged
   * - ``ring_in_core_reset``
     - ``core_reset``
     - ring accesses during the core reset are answered with status 01 and
       change nothing
   * - ``offset_pos``
     - ``offset_pos``
     - offset +0.12 of the symbol rate, acquisition and every soft symbol
   * - ``offset_neg``
     - ``offset_neg``
     - offset -0.12
   * - ``offset_drift``
     - ``offset_drift``
     - offset drifting from +0.12 to -0.12
   * - ``engine_off``
     - ``engine_off``
     - engine 3 turned off mid-traffic and on again; output in block order
       with drops skipped, ``DROP_COUNT`` and ``ENGINE_IDLE`` checked
   * - ``overrun``
     - ``overrun``
     - six engines at the 8-engine line rate; drops skipped, order kept,
       ``DROP_COUNT`` checked
   * - ``registers``
     - ``workload``
     - every register read and written, an unknown address, a busy answer

The runs with drops (``engine_off`` and ``overrun``) set ``LMS_STEP`` to 0
and ``EST_HOLD`` to 1 before traffic, so that every block's result depends
only on its own samples, and compare each block that comes out with the
next block of ``seg0_blocks.hex`` that it matches in order.
