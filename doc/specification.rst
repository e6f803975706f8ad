Foulard-HDM specification
=========================

Foulard-HDM is the polarization-diversity heterodyne demodulator of a 25G
coherent access-link receiver. It takes two real IF streams, one per
polarization, from a 6-bit, 40 GS/s ADC carrying 10 GBd two-ring 8-star QAM
at a 10 GHz IF, and it emits 8-bit soft symbols to the FEC decoder without
carrier recovery. The block is built flat in ASAP7 as the level
``foulard_hdm``.

The plan set eight equalizer engines for 10 GBd, with 40 SRAM macros and
about 84,000 instances as placed. The first synthesis counted 114,435 cells
at eight engines, and placement 124,374 instances. The size parameter was
then set to the engine count that comes nearest 84,000 placed instances:
78,268 at four engines, against 90,381 at five. The block is therefore
built with four engines, 20 SRAM macros and a line rate of 5 GBd, with the
lanes at 625 MHz. Every rate below follows the engine count, and nothing
else in the function changed.

This document is the plan of the block. It fixes the arithmetic of every
unit to the bit, so that the reference model in ``model/`` and the RTL in
``rtl/`` give the same soft symbols. Ports, registers, the ring flit and
reset behaviour are in the interface description (doc/interface.rst).

Rates and sizes
---------------

The size parameter is ``ENGINES``, the number of equalizer engines (planned
8, accepted 4 to 8, built 4). Port widths do not depend on it. Every rate of
the line scales with ``ENGINES/8``.

.. list-table:: Rates per engine count
   :header-rows: 1

   * - ENGINES
     - Symbol rate
     - ADC rate per polarization
     - fclk
     - Engine ceiling (symbols per core cycle)
     - Line (symbols per core cycle)
   * - 8
     - 10 GBd
     - 40 GS/s
     - 1.25 GHz
     - 7.500
     - 7.407
   * - 6
     - 7.5 GBd
     - 30 GS/s
     - 937.5 MHz
     - 5.625
     - 5.556
   * - 4
     - 5 GBd
     - 20 GS/s
     - 625 MHz
     - 3.750
     - 3.704

At 8 engines, four lanes of 16 samples at 1.25 GHz give 80 GS/s, 40 GS/s per
polarization. The fs/4 mix and the decimation by two give 20 G complex
samples per second per polarization, two per symbol, so one lane word of all
four lanes carries 8 symbols. The core at 1.35 GHz sees 25 lane words in 27
cycles, or 7.407 symbols a cycle.

A block carries 480 new symbols, so a block arrives every 60 words, or 64.8
core cycles. Each of the 8 engines then gets a block every 518.4 cycles and
spends 512 cycles on it, one symbol a cycle, which leaves 6.4 cycles of
overhead a block. The engine ceiling is ``ENGINES x 480 / 512`` symbols a
cycle, 7.5 at 8 engines and 3.75 at 4. The throughput figure
``soft_symbols_per_cycle`` must reach the line: 7.40 or more at 8 engines,
and 3.70 or more at the 4 engines built. At 4 engines a block arrives every
129.6 cycles, and each engine still gets one every 518.4. It is measured over a whole multiple of 5
blocks (300 words, exactly 324 cycles of the 25-in-27 pattern), at least 20,
since shorter windows read as low as 7.393 with nothing wrong.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reaches
   * - ``core_clk``
     - 1.35 GHz (740.7 ps), 100 MHz in ``shift``
     - everything but the lane write sides and the ring node
   * - ``fclk0`` to ``fclk3``
     - 1.25 GHz (800 ps), 100 MHz in ``shift``
     - lane k's capture register and the write side of its FIFO
   * - ``ring_clk``
     - 100 MHz
     - the ring node and the ring half of its crossing

The fclks are frequency-locked to each other with unknown phase. The three
groups are asynchronous to each other. Every reset is synchronous and active
low.

``core_rst_n`` is registered beside its pin, then passes one register per
region and one per unit, so the datapath enters and leaves reset exactly
three ``core_clk`` cycles after the pin. The reset behaviour of each domain,
seen from the ports, is given in the interface description.

Clock gates that hold resettable registers are forced open while the
regional reset stage or the unit stage is asserted. Every gated register
therefore sees at least one clock edge with its reset active, even when the
engine it belongs to was turned off.

Data path
---------

The units below work on a stream of *data words*. A data word is one
aligned word of all four lanes after training, 384 bits of ADC samples, and
word 0 is the first data word after alignment. All arithmetic is on
two's-complement integers. ``sat_n(v)`` clamps ``v`` to the range of an
n-bit signed number, ``>>>`` is an arithmetic shift right (it rounds toward
minus infinity), and ``mod`` gives a result in ``[0, m)``.

Lane capture
~~~~~~~~~~~~

Lane k registers its 96-bit ``adck_data`` on each rising edge of ``fclkk``
and writes the registered word into an eight-entry FIFO of flip-flops at the
next edge. The FIFO has a Gray-coded write pointer, which crosses to the core
through a two-stage synchronizer. The write side never stalls: the ADC sends
a word every fclk cycle, and the core reads faster than the lanes write.

A core reset reaches each write side through a request and acknowledge
handshake. A lane whose acknowledge has come back waits in ``HOLD`` until all
four lanes have acknowledged, and the four leave ``HOLD`` in the same
``core_clk`` cycle, so that their write sides start within a word of each
other.

Until every lane's write side runs, each read side is held with its read
pointer at its lane's synchronized write pointer and its head empty. A lane
whose fclk stops in ``HOLD`` cannot finish its release, and the other write
sides run on meanwhile, so this hold keeps each reader behind its writer.
Once every lane runs, the four read sides start together, and each reads
an entry only after its write pointer has crossed.

Each lane word holds 16 consecutive 6-bit samples, the earliest in bits 5:0.
Lanes 0 and 1 carry polarization X and lanes 2 and 3 polarization Y. Lane 0
(or 2) holds the earlier 16 of each 32 samples.

Lane align
~~~~~~~~~~

Lane align reads all four FIFOs in the same cycle, and only in a cycle in
which none of them is empty. A lane word is a *marker* when all 16 samples
are +31 (``6'h1F``) and a *filler* when all are -32 (``6'h20``). The ADC's
training pattern is one marker followed by seven fillers on every lane,
repeated.

After reset the unit searches. In a search cycle, if all four heads are
markers, all four are read and the lanes are aligned. Otherwise every lane
whose head is not a marker is read, and every lane whose head is a marker is
held, so that its read pointer slips by one word against the others. Since
lane-to-lane skew is well under a word and the pattern repeats every eight
words, the lanes meet on the same marker within one pattern period.

Once aligned, the four heads are read together whenever none is empty. An
aligned word is a *training word* when all 64 samples are +31 or all are -32.
Training words are discarded until the first word that is not one; that word
is data word 0, and every later word is data, whatever it holds. The status
bits ``ALIGNED`` and ``STARTED`` show the two steps. A core reset returns
the unit to search, and the host must then have the ADC send the training
pattern again.

Downconverter
~~~~~~~~~~~~~

For each polarization P, the 32 samples of data word w are ``x[n]`` for
``n = 32w`` to ``32w + 31`` in time order. The fs/4 mix multiplies by
``exp(-j pi n / 2)``, which leaves a real part at even n and an imaginary
part at odd n:

.. code-block:: text

   u[n] =  x[n]   when n mod 4 = 0        (real part)
   u[n] = -x[n]   when n mod 4 = 1        (imaginary part)
   u[n] = -x[n]   when n mod 4 = 2        (real part)
   u[n] =  x[n]   when n mod 4 = 3        (imaginary part)

The half-band filter ``(-1, 0, 9, 16, 9, 0, -1) / 16`` then runs at the even
samples only. Complex sample m of polarization P is

.. code-block:: text

   I[m] = sat_6((-u[2m] + 9 u[2m-2] + 9 u[2m-4] - u[2m-6] + 8) >>> 4)
   Q[m] = sat_6(u[2m-3])

with ``u[n] = 0`` for ``n < 0``. Data word w gives complex samples ``16w`` to
``16w + 15`` of each polarization. Symbol k is made of samples ``2k`` (on
time) and ``2k + 1`` (half a symbol later) of both polarizations, so data word
w carries symbols ``8w`` to ``8w + 7``.

A symbol is 48 bits on the write bus and in the banks:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0, 11:6
     - X, sample 2k: I, Q
   * - 17:12, 23:18
     - X, sample 2k+1: I, Q
   * - 29:24, 35:30
     - Y, sample 2k: I, Q
   * - 41:36, 47:42
     - Y, sample 2k+1: I, Q

Symbol ``8w + j`` occupies bits ``48j + 47`` to ``48j`` of the 384-bit word.

Timing-error word
~~~~~~~~~~~~~~~~~

The Gardner detector gives, for every symbol k,

.. code-block:: text

   g[k] = sum over P of  (I_P[2k-2] - I_P[2k]) * I_P[2k-1]
                       + (Q_P[2k-2] - Q_P[2k]) * Q_P[2k-1]

with samples before sample 0 taken as zero. An accumulator sums ``g`` over
the 512 symbols of 64 consecutive data words (23 bits hold it exactly). After data words ``64i`` to
``64i + 63`` the block drives ``ter_word = sat_16(acc >>> 6)`` with
``ter_valid`` high for one cycle, and the accumulator starts again from zero.

Block sequencer
~~~~~~~~~~~~~~~

Block n is data words ``60n`` to ``60n + 63``, written to bank addresses 0 to
63. Its symbols are S0 to S511. The first four words of block n + 1 are the
last four of block n, so during those words the same bus word is written to
two engines, each at its own address.

At the first word of block n the sequencer makes every decision for the
block, in one cycle:

1. The engine is the next engine after the one chosen for block n - 1 whose
   bit is set in ``ENGINE_EN``, in increasing order with wrap-around. After
   reset the previous choice counts as engine 7, so block 0 goes to the
   lowest enabled engine. The pointer moves on even when the block is
   dropped. With no bit set, the block is dropped and the pointer stays.
2. The engine accepts the block only if its next bank is free (the engine
   has read every word of the block last held there), its next result slot is
   free (the merger has read every word of it), and it is not still being
   filled with block n - 1. Otherwise the block is dropped: nothing is
   written for it, ``DROP_COUNT`` counts it and ``STATUS.DROPPED`` is set.
3. The block is a *reference block* when it is accepted and its engine is
   one of the two lowest-numbered engines set in ``ENGINE_EN``.
4. The offset estimator publishes the offset for the block (below).
5. A descriptor (engine, slot, dropped) is queued for the merger.

Each engine alternates between its two banks, and between its two result
slots, with every block that it accepts, so bank and slot always carry the
same index. A bank is *complete* when its word 63 has been written. An engine
starts a block only on that flag, never on a count, so a read never meets a
write of the same single-port macros. At 8 engines with every engine on, no
block is dropped at line rate.

Clearing a bit of ``ENGINE_EN`` only stops new assignments to that engine.
The engine finishes every block it has accepted. Once the merger has read
the last of them, the engine's clock gate closes and ``ENGINE_IDLE`` shows
it. Setting the bit again opens the gate at once.

Engine
~~~~~~

The engine processes a block's symbols S0 to S510 in order, one a cycle.
S511 serves only as look-ahead for S510. The histories below are cleared at
the start of every block, so a block's output depends only on its own
samples, the taps that the engine brings from its previous block, and the
offset published for it. The engine emits the soft symbols of S31 to S510,
480 in all. Block n's S31 is block n - 1's S511.

In the formulas, k is the symbol index within the block. A sample, an FFE
input ``v`` or a decision with a negative index is zero.

*Envelope.* For each half-symbol sample index t (``t = 2k`` and ``2k + 1``),

.. code-block:: text

   env[t] = I_X[t]^2 + Q_X[t]^2 + I_Y[t]^2 + Q_Y[t]^2      (0 to 4096)
   v[t]   = sat_10(env[t] - ENV_MID)

*Envelope FFE.* Seven taps ``c0`` to ``c6`` (10-bit signed, 256 is 1.0),
centred on the on-time sample:

.. code-block:: text

   z[k] = sat_12((c0 v[2k-3] + c1 v[2k-2] + ... + c6 v[2k+3]) >>> 8)

*DFE.* The ring decision ``a[k]`` is 1 for the outer ring and 0 for the
inner. With ``A(a) = +1`` when ``a = 1`` and ``-1`` when ``a = 0``, and two
taps ``b1`` and ``b2`` (12-bit signed),

.. code-block:: text

   y[k] = z[k] - b1 A(a[k-1]) - b2 A(a[k-2])                 (14-bit signed)
   a[k] = 1 when y[k] >= 0, else 0

with ``a[-1] = a[-2] = 0``. The hardware unrolls the newest tap: it slices
both candidates for ``a[k-1]`` a cycle ahead, and ``a[k-1]`` only selects
between them.

*Sign-sign LMS.* With ``sgn(x) = +1`` for ``x >= 0`` and -1 otherwise, and
``mu = LMS_STEP``, symbol j (only S31 to S510) gives the update

.. code-block:: text

   e      = y[j] - RING_TARGET   when a[j] = 1
   e      = y[j] + RING_TARGET   when a[j] = 0
   ci    <- sat_10(ci - mu sgn(e) sgn(v[2j-3+i]))     for i = 0 to 6
   bm    <- sat_12(bm + mu sgn(e) A(a[j-m]))          for m = 1, 2

The update from symbol j takes effect from symbol j + 8 on, one update a
symbol, in order. Updates from S503 to S510 are discarded. The next block on
the same engine starts with the taps in effect at S510. After reset the taps
are ``c = (0, 0, 0, 256, 0, 0, 0)`` and ``b1 = b2 = 0``.

*Angle.* The differential product of the on-time samples, combined over
both polarizations, is

.. code-block:: text

   re[k] = sum over P of  I_P[2k] I_P[2k-2] + Q_P[2k] Q_P[2k-2]
   im[k] = sum over P of  Q_P[2k] I_P[2k-2] - I_P[2k] Q_P[2k-2]

Its angle ``theta[k]``, in units of 1/1024 of a turn, comes from a vectoring
CORDIC defined to the bit:

.. code-block:: text

   if re < 0:  x = -4 re, y = -4 im, base = 8192
   else:       x =  4 re, y =  4 im, base = 0
   z = 0
   for i = 0 to 11:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
   theta = (((base + z) mod 16384) + 8) >> 4  mod 1024

with ``T = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1)``, the
angles ``atan(2^-i)`` in units of 1/16384 of a turn. The values x and y fit
18 bits.

*Offset subtraction.* With the offset ``OFS`` published for the block
(16 bits, 6 of them fractional),

.. code-block:: text

   phi[k] = (theta[k] - (((OFS + 32) >> 6) mod 1024)) mod 1024

*Slicer and LLR map.* The phase difference carries two bits, Gray-labelled:
00 for 0 degrees, 01 for 90, 11 for 180 and 10 for 270. The ring of the
current symbol carries the third bit (1 for the outer ring). Each LLR is
positive for a 0 and negative for a 1. With ``w(p) = ((p + 512) mod 1024) -
512`` and ``tri(p) = 256 - |w(p)|``,

.. code-block:: text

   llr0 = sat_3(tri((phi + 128) mod 1024) >>> 5)        bit 0 of the pair
   llr1 = sat_3(tri((phi - 128) mod 1024) >>> 5)        bit 1 of the pair
   llr2 = sat_2((-y[k] - 1) >>> 7)                      ring bit

The soft symbol is ``{llr2[1:0], llr1[2:0], llr0[2:0]}``. The residual that
feeds the offset estimator is ``r[k] = ((phi[k] + 128) mod 256) - 128``,
the distance to the nearest multiple of 90 degrees.

Offset estimator
~~~~~~~~~~~~~~~~

The estimator is the pre-decision-based angle differential frequency offset
estimator of the paper *Wide-range frequency offset estimator in a real-time
coherent receiver* (section "Compensation of frequency offset"). The angle
differential contains the data phase, a multiple of 90 degrees, plus the
offset. The pre-decision removes the data phase, and the residual drives the
estimate. Because the estimate is subtracted before the decision, the loop
tracks offsets past the +-1/8 of the symbol rate of the fourth-power method.
At the planned +-0.12 of the symbol rate the residual at acquisition is 43
degrees, inside the decision range of 45. Acquisition from an estimate of
zero therefore works only within 1/8 of the symbol rate, with 1.8 degrees of
margin at 0.12. For a larger offset the host presets ``OFS``, and the loop
then tracks up to half the symbol rate. From release 1.2 on,
``STATUS.OFS_RANGE`` records an estimate beyond +-0.12 (a magnitude above
7864), so that the host learns of an excursion that it did not poll.

For each reference block m, its engine sums the residuals ``R_m = r[31] +
... + r[510]`` (17-bit signed) and hands ``(m, R_m)`` to the estimator.

At the first word of every block n, dropped or not, the estimator first
applies every update from a reference block ``m <= n - 12``, as
``OFS <- (OFS + (R_m >>> EST_SHIFT)) mod 65536``, and then publishes OFS for
block n. With ``EST_HOLD`` set, updates that fall due are discarded instead.
A write to the ``OFS`` register sets the estimate at once.

The lag of 12 blocks (778 cycles at line rate) is longer than a block's
processing (about 600 cycles from its first word to its sum), so the
published offset does not depend on cycle timing. At 4 engines the lag is
1,555 cycles. The estimator keeps up to four pending updates. An update that
arrives while four are pending is discarded, and one that arrives after its
block has fallen due is applied at the next block. Neither happens with
every engine on and the lanes at 80% to 100% of their rate. With engines
turned off, or at four engines below about 75% of the rate, more than four
reference sums can fall within the lag, and the excess is discarded.

The default ``EST_SHIFT`` of 6 gives a loop gain of about 0.117 for each
update. At 4 engines half the blocks are reference blocks, so the 12-block
lag holds six updates, and the gain must stay below 2 sin(pi/26) = 0.24 for
the loop to be stable. The gain per block is then about 0.059.

Result merger
~~~~~~~~~~~~~

The merger takes the descriptors in block order. It skips a dropped block
in one cycle. For any other block it waits until the engine has written all 60
words of the slot, then reads them in order, one a cycle, onto ``fec_data``
with ``fec_valid``, and frees the slot. Result word i of a block holds soft
symbols 8i to 8i + 7 of S31 to S510, the earliest in bits 7:0.

Latency
~~~~~~~

Count ``core_clk`` rises from the first one after the fclk rise at which the
last lane writes a data word into its FIFO, the fclk rise after the one that
captured it (rise 0). The pointer synchronizer takes rises 0 and 1, the
FIFO head loads at rise 2, and lane align registers the word at rise 3.

For word 63 of a block, the downconverter, the sequencer and the write bus
bring it to the bank, which writes it and sets the complete flag at rise 11.
The engine issues its first read at rise 12 and writes the block's last
result word 526 cycles later, at rise 538, after a cycle for each symbol
S0 to S510 and the depth of its read-ahead and pipeline. The merger starts
to read the slot at rise 541, and the first result word is on ``fec_data``
after rise 543, so the FEC decoder samples it at rise 544. A
``ter_word`` leaves its output register at rise 11 after the last of its 64
data words and is sampled at rise 12.

Both figures are exact whenever the block's engine is free when its bank
completes and the merger is free when its slot is ready. That holds at or
below line rate, where each engine gets a block every 518.4 cycles. With
drops a block can only come later, never earlier, and the timing-error word
is unaffected.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Wrapper
     - Macro
     - Count
     - Organisation
   * - Input banks
     - ``sram_sp_64x256``
     - ``fakeram7_64x256``
     - 4 per engine, 16 as built
     - two banks per engine, each two macros at one address; 192 bits of each
       macro are used (4 symbols)
   * - Reorder buffer
     - ``sram_tp_128x64``
     - ``fakeregfile_128x64``
     - 1 per engine, 4 as built
     - 8 soft symbols a word; slot 0 at addresses 0 to 59, slot 1 at 64 to 123

Both read in the cycle after the clock edge, and the read data is registered
at once. An engine reads a bank word in two halves, the low macro's 192 bits
and then the high macro's. Each read enables only the macro of its half, and
the bank is done with its block at the read of the high half of word 63. The
kit gives only a typical timing view, so paths to and from the
macros carry a 10% derate, and every figure that rests on them is an
estimate. The project's own behavioural models stand for both macros.

Every other store is made of flip-flops: the lane FIFOs (8 x 96 per lane),
the engine histories and taps, and the registers.

Floorplan
---------

The floorplan follows the data flow from the west edge to the east edge.
The die is a 1.5:1 rectangle, taller than it is wide, so that the ADC lanes
and the FEC bus both sit on long edges. The outline was derived once, at
RTL freeze, from the frozen netlist's cells (flip-flops counted at their
scan-flop area) and the macros at 62% utilization, and it is fixed from then
on. The floorplan settings hold the core and die sizes, a later netlist must
fit that outline, and the floorplan and its check report the utilization
that the current netlist gives in it (62.1% after the lane handshake change
below).

.. list-table:: Main sizes at four engines
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Input-bank macros
     - 16 x 1,556 um2
     - ``fakeram7_64x256``, 33.25 x 46.80 um
   * - Reorder-buffer macros
     - 4 x 281 um2
     - ``fakeregfile_128x64``, 8.36 x 33.60 um
   * - Macro area
     - 26,021 um2
     -
   * - Standard cells
     - 12,203 um2
     - synthesis of the frozen netlist, with every flip-flop at its scan
       twin's area
   * - Core
     - 202.716 x 304.02 um
     - (26,021 + 12,203) / 0.62 at 1.5:1, on the 0.054 um site and 0.27 um
       row grid
   * - Die
     - 207.036 x 308.34 um (63,837.5 um2)
     - a 2.16 um margin, against the specification's limit of 63,840 um2
   * - M7 keep-out bands
     - three of 22.5 um, one ninth of the core width each
     - a third of the M7 tracks for the chip's buses

Across the core, from west to east:

.. list-table::
   :header-rows: 1

   * - Strip
     - Width
     - Contents
   * - Front-end strip
     - 40 um
     - lane capture registers in the west 8.8 um beside their pins (lane 0
       at the south), the FIFOs, lane align, downconverter and sequencer, and
       the two write-bus stages at the strip's east edge at the mean height
       of the tiles they feed
   * - Macro column A
     - 33.25 um
     - the lo bank macros of tiles 0 to 2, mirrored (MY), pins east
   * - Channel W
     - 44 um
     - the logic and reorder buffers of tiles 0 to 2, and the offset
       estimator where tiles 0 and 1 meet
   * - Macro column B
     - 33.25 um
     - the hi bank macros of tiles 0 to 2, R0, pins west
   * - Channel E
     - 12 um
     - pin access for column C and part of tile 3's logic
   * - Macro column C
     - 33.25 um
     - the four bank macros of tile 3, stacked at the middle of the core,
       R0, pins west
   * - East strip
     - 7 um
     - the result merger beside the ``fec_`` pins, the ring node and the
       registers at the north end below the ring pins

Tiles 0 to 2 are two macros high on each side of channel W, with tile 0
flush with the south edge, tile 2 with the north edge and 11 um between
tiles. Tile 3's reorder buffer stands below column C against the back of
column B, since channel E is too narrow beside column C's pins, and tile 3's
logic fills the free rows at both ends of column C. Each reorder buffer's
pin edge lies midway between a pair of M5 straps, so that its pins are
reachable.

The 384-bit write bus leaves the sequencer registered, passes one register
stage at the east edge of the front-end strip (``u_wbus_south`` for tiles 0
and 1, ``u_wbus_north`` for tiles 2 and 3), and is registered again in each
tile. The four 64-bit result buses run east over the macros to the merger.
The macros block M1 to M4 only, so traffic over them uses M5 to M7.

Signals use M1 to M7. The three M7 bands lie over columns A, B and C.
Inside them the block has no M7 shape at all, power vias included, and the
LEF shows them free.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Structure
     - Targets
   * - ``core_clk``
     - a root buffer beside the east-edge port, a hub in channel W and a hub
       in the front-end strip, all ``BUFx16f`` on M5 and M6, feeding nine
       taps: one for each tile, four along the front-end strip and one east
       of column B. Every tap hangs on a hub. The taps are padded with
       buffers of the trunk's type toward the latest tap at both corners.
       The trees behind the clock gates are built first, then the tree
       builder makes the leaf levels below the taps from ``BUFx10``,
       ``BUFx12f`` and ``BUFx16f`` alone. Each macro clock pin
       gets a buffer of its own beside the pin, fed from the nearest leaf of
       its gated tree.
     - insertion at most 380 ps, skew at most 60 ps, at every corner
   * - ``fclk0`` to ``fclk3``
     - one ``BUFx16f`` root and 16 ``BUFx12f`` leaves of about 56 registers
       each, inside the lane's quarter of the front-end strip, with no gate
       or mux ahead of the tree
     - skew at most 60 ps; capture spread -110 to +80 ps
   * - ``ring_clk``
     - a small tree at the north end of the east strip
     -

The farthest ``core_clk`` sinks lie about 300 um from the root, and the
gated trees of the tiles set the latest arrival, so the trunk is drawn by
script rather than left to the tree builder. A tap's own tree spans its
region with few sinks, mostly clock gates. Left to choose, the tree builder
drove tile 3's tap from a ``BUFx4`` that took 66 ps at SS, and every tap
was then padded up to tile 3's latency, so the tap trees take strong
buffers only.

A branch of the tree is a mix of cell delay and wire delay. Cell delay at
the fast corner is about 60% of that at the slow corner, while the wire
delay stays the same, so two branches that are balanced at one corner drift
apart at the other when their mixes differ. The tree is therefore built so
that the mixes are alike. Every branch carries the trunk wire from the root
to the hub in channel W and a feed of its own, and no tap is fed from the
root through a chain of pads. The macros' clock buffers stand at the pins,
so that no long wire follows them. The script times each tap and each leaf
at both corners. A tap gets the number of pads that leaves the smaller
error at the worse of the two, and a leaf gets a pad only where it lags at
both. The trunk nets carry a rule of double spacing on M5 and M6, which
is assigned before the balance and drawn by the router. The rule has no
double width, because the kit's width tables for M5 and M6 hold no width
between the minimum and five times it, and the router draws a rule with
such a width at the default width and spacing (run 025).

The clock report (``make clock-report``) gives the figures that are held to
the targets. It reads the routed layout with extracted parasitics and
takes the slow and the fast corner separately. At each corner it takes the
late arrival of the rising edge at every register clock pin and every macro
clock pin, counted from the clock port, with the 5% late derate on cells
and wires and without common-path credit. Insertion is the latest of these
arrivals, and skew is the latest less the earliest. The measure covers
every pair of sinks, whether or not a path joins them, because the
specification limits the tree and not a set of paths, and the macros are
included because they are clocked from the same leaves. Both ends are taken
late, so that the figure shows the tree rather than the window between the
early and the late derate, and no common-path credit is needed. Because the
late derate scales both ends, the skew reads 5% above that of the arrivals
without derates. Other figures are not comparable with it. The
timer's ``report_clock_latency`` takes the earliest sink with the early
derate (75.0 ps at the slow corner where this report reads 30.1 ps), and
the sign-off clock check looks only at the registers on port paths. Note
that the limits must be met at each corner separately.

For each lane, the capture spread is the data delay minus the clock delay
across its 96 capture registers. Setup holds only up to about +70 ps (24 ps
of uncertainty, about 25 ps of setup time and 5% OCV within the 140 ps
window), so the usable window is -110 to +70 ps and the target is -30 ps at
both corners. The two-level tree gives about 95 ps of clock delay at the
slow corner against about 35 ps of data delay. Where the extracted spread
misses the target by more than 20 ps, the data is padded with buffers of the
tree's own cell type, so that both sides track across corners.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop, swapped after the floorplan and
stitched by location after a first global placement, into 32 chains: one
for each lane's fclk domain (chains 0 to 3, 890 flip-flops each), one for
the ring domain (chain 4, 74) and 27 for the core (chains 5 to 31, 534 or
535 each). Each chain
shifts on its own domain's clock, so no chain crosses a domain and no lockup
latch or test clock mux is needed. No chain ends on a synchronizer's first
stage. ``scan_en`` gets a buffer tree and is timed in ``shift`` at 100 MHz;
in ``func`` it is held at 0.

Clock gates (``clock_gate``, test enable on ``scan_en``) hold the registers
that load rarely: each tile's write-data register, the bank read registers,
the LMS taps, and a gate per engine for an engine that is turned off.

Hold in ``shift`` is mended on the routed layout by pads of
``BUFx2_ASAP7_75t_L``, each put ahead of the one scan pin that comes within
12 ps of missing hold,
so that the other loads of a shared net keep their timing. A pad may drive a
scan input, a scan enable or ``scan_out``, and no functional input. The ADC
inputs are timed in ``shift`` from the mean fclk arrival with no minimum
delay, as the tester drives them, so capture registers clocked late see
them early. Their port buffers are therefore delay cells
(``HB4xp67_ASAP7_75t_L``), chosen at placement and kept from the optimizer,
which hold the data without a cell added for ``shift`` on the lane's path.
A capture register, like any other functional pin, gets no pad: the ECO
lists one that comes within its margin, and the sign-off's hold check judges
it.

Spare cells
-----------

A reserve of spare cells is placed in the base layers, so that a late logic
fix can be made by changing metal and vias alone. The reserve is a kit of
cells repeated in clusters over the core. The flow adds it after global
placement, ties every input low through tie cells of the cluster, leaves
every output open and keeps the optimizer off the gates and the tie nets.

.. list-table:: Kit of one cluster
   :header-rows: 1

   * - Cell
     - Count
     - Use in a change
   * - ``INVx2_ASAP7_75t_L``
     - 6
     - a missing or wrong inversion, the select inversion of a mux
   * - ``BUFx2_ASAP7_75t_L``
     - 3
     - a rerouted long net, a delay on a hold path
   * - ``NAND2x1_ASAP7_75t_L``
     - 4
     - a term added to or taken out of a cone
   * - ``NOR2x1_ASAP7_75t_L``
     - 4
     - as NAND2
   * - ``NAND3x1_ASAP7_75t_L``
     - 2
     - a decode of three bits
   * - ``NOR3x1_ASAP7_75t_L``
     - 2
     - as NAND3
   * - ``AOI21x1_ASAP7_75t_L``
     - 2
     - an enable or a clear folded into a path
   * - ``OAI21x1_ASAP7_75t_L``
     - 2
     - as AOI21
   * - ``AOI22x1_ASAP7_75t_L``
     - 2
     - a choice of two terms
   * - ``OAI22x1_ASAP7_75t_L``
     - 2
     - as AOI22
   * - ``AO22x1_ASAP7_75t_L``
     - 2
     - a 2:1 mux with a spare inverter, since the LVT library has no mux
   * - ``XOR2x1_ASAP7_75t_L``
     - 2
     - a compare or parity bit, a conditional inversion
   * - ``XNOR2x1_ASAP7_75t_L``
     - 1
     - as XOR2
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 3
     - a missing register stage, a held control bit
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - a constant 1 for a changed input
   * - ``TIELOx1_ASAP7_75t_L``
     - 7
     - the ties of the kit's 82 inputs, 12 inputs each at most

A cluster holds 45 cells, of which 38 are usable, in about 5.0 um2. The
mix follows the changes that a metal fix most often needs: single inverting
gates, because any function can be rebuilt from them in a few levels, and
a few complex gates, XORs and flip-flops for the changes that would
otherwise take many gates.

The clusters are spread by logic density. The core is divided into a grid
of 4 x 6 bins of about 51 x 51 um. Every bin gets one cluster, and a bin
that holds more than 1.5 times the mean cell count gets a second one. The
cluster is anchored on the placed cell nearest the centre of the bin's
cells, or of the southern or northern half of them. The merger and the
ring node in the narrow east strip get one cluster each, just south of
their cells, since the strip beside them is full of their own cells and a
cluster anchored there is split by legalization. With the four-engine placement this gives 30 clusters: 10 in the
front-end strip, 12 in and beside channel W over the tiles 0 to 2, the
reorder buffers and the estimator, 6 around column C for tile 3, and the
two in the east strip. Every cell of a cluster lies within 10 um of the
cluster's centre, or within 40 um in the east strip, which is 7 um wide. The
1,350 spare cells are about 1.5% of the placed
instances. In the layout of run 026 half the cells lie within 15 um of a
cluster's centre and 99% within 42 um (Manhattan distance), and the
farthest cell lies 66 um away.

The spare flip-flops are clocked from ``core_clk`` from the start, with
their data input tied low, so that a change that uses one needs no clock
wiring. The tree is built and balanced without them, and each cluster's
three spare flip-flops then get a branch of their own at the tree's last
level. The branch starts with a copy of the nearest driver of a leaf that
drives registers alone, placed beside that driver and fed from its input,
so that the spares are clocked at the level of the registers around them
and the net that feeds the driver gains one pin and no wire. The copy
drives the wire out to the cluster's flip-flops alone. A cluster 55 um or
more from such a driver gets a second stage, one ``BUFx12f_ASAP7_75t_L``
half-way, and its branch starts one level higher, from the input of the
buffer that drives the leaf driver, so that the added buffer takes the
place of that level and the spares stay at the depth of the registers.
Most registers of the engine tiles sit behind clock gates, so a cluster
beside a tile can lie far from a free leaf's driver (122 um for cluster
``c22``). A branch that starts one level up can still reach its cluster
well before the registers around it, so the spare branches are padded with
the register leaves. In run 041 the branches take 36 buffers (30 copies
and six ``BUFx12f_ASAP7_75t_L``), and the spares are clocked from 334.1 to
366.3 ps at SS, against the registers' 337.6 to 371.0 ps. The skew with
the spares counted is 36.9 ps at SS and 26.4 ps at FF.

Four other ways were built and dropped. Sorted into the taps like the
other registers, the spare flip-flops stretched the tile taps' trees across
channel W, and the mean core_clk arrival came out 17 ps later. Hung on the
leaf of their nearest register (run 026), they stretched that leaf's wire
out to the cluster, and the clock slew at its registers reached 70.1 ps at
TT in sign-off (run 027), over the limit of 60 ps. In the trial builds of
run 028, a copy of the leaf driver placed at the cluster stretched the net
that feeds the driver to 153 ps of slew at SS (placement estimate). A chain
of buffers from the leaf's register kept every slew under 31 ps, but it
clocked the farthest spares 98 ps after the mean, for a core_clk skew of
119 ps. A third stage for a cluster beyond 110 um (run 036) clocked its
spares 38 ps after the mean arrival and 8.5 ps after the latest register.
A flip-flop that a change uses is not on a scan chain. The ring and lane
domains have no spare flip-flops of their own.

The flow writes a report of the reserve from the final layout, cluster by
cluster (place, contents and the nearest unit), into the hand-off folder.

Power
-----

M1 and M2 carry the rails. M5 and M6 straps cover the logic and cross the
macros' M4 supply pins. M8 and M9 form the top mesh, and the M9 straps are
the block's supply pins. Vias from M6 to M8 land on M7 only outside the
reserved bands. The static drop is at most 2.5% on each rail, with 2.0 mW
for each ``fakeram7_64x256`` and 1.2 mW for each ``fakeregfile_128x64``
counted at 1.35 GHz. The chip shares its drop budget between levels; this
block takes the whole 2.5% of the specification's limit, since it is the
only level.

RTL freeze
----------

The RTL is frozen at commit ``bc2de24``, the four-engine build. The whole
sign-off run on the routed layout (run 010) and the project's own checks
asked for no change to the RTL. Their misses were mended in the testbench
(the ``ring_reset`` run), in the layout (the shift-mode hold ECO) and in the
sign-off configuration (the registers that the scan swap renames, with the
routed netlist proved equal to the RTL).

From the freeze on, a change under ``rtl/`` needs a reason from a report, a
review or a failing test. The commit that makes it names that reason, and
this section lists it. Coverage of lines and branches is checked in CI from
the freeze on.

.. list-table:: Changes since the freeze
   :header-rows: 1

   * - Change
     - Reason
   * - ``lane_fifo``: a core reset that has lasted 32 cycles holds the lane's
       reset handshake in ``REQUEST``
     - The four-state reset simulation of the synthesized and of the routed
       netlist showed ``fec_valid`` and ``ter_valid`` unknown after the core
       reset (finding T1 of the implementation review), because the
       handshake state and its two synchronizers have no reset value and
       only the RTL's ``default`` branch hid it. The check runs on the
       routed netlist in CI (``reset-xcheck-final``).
   * - ``engine_tile``: an assertion, seen only in simulation, that a bank
       is never asked for a read and a write in one cycle
     - finding T4 of the implementation review (review row R2 had no
       assertion). The netlist is unchanged, since synthesis skips it.

Release 1.2 made the first functional change after release, in metal only
on the layout of release 1.1.1. Release 1.2.1 carries that change in
``rtl/``, mends two reset faults, and lays the block out anew.

.. list-table:: Functional changes after release
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.2
     - ``config_regs``: ``STATUS`` bit 7 ``OFS_RANGE``, set when ``OFS``
       lies outside -7864 to 7864, sticky, cleared by a core reset and by a
       ring write to ``OFS``
     - The host reads ``OFS`` only when it polls, so an excursion beyond the
       acquisition range between two reads was lost. The next core reset
       then started from a zero estimate, which acquires only within 1/8 of
       the symbol rate, and nothing in ``STATUS`` said why the link did not
       come up.
   * - 1.2.1
     - ``block_sequencer``: ``first_decided`` is reset
     - A one-cycle core reset whose sequencer stage met a block's first word
       let the engine state update in the cycle after the reset, from a
       decision taken before it. Block 0 of the new epoch went to the wrong
       engine, and the shared words of the next block completed a stale
       bank, which its engine processed.
   * - 1.2.1
     - ``lane_fifo``: every read side is held at its synchronized write
       pointer until every lane runs
     - A lane whose fclk stopped in ``HOLD`` stayed in ``RELEASE`` while the
       other write sides wrote into their eight entries with nothing read.
       The core then read entries as they were overwritten, one cycle early
       against the latency, and some restart cycles gave words out of
       order.
