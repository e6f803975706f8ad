Foulard-HDM interface
=====================

This is what you see at the ports and registers of ``foulard_hdm``. The
arithmetic behind the soft symbols is in the specification.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``ENGINES``
     - 4
     - equalizer engines, 4 to 8; line rate scales with ``ENGINES/8``
   * - ``RING_NODE``
     - 0
     - the ring node's address in the ``node`` field of a flit

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``fclk0`` .. ``fclk3``
     - 1
     - in
     -
     - west
     - lane clocks from the ADC, ``ENGINES/8`` x 1.25 GHz (625 MHz as
       built) or slower, with up to 400 ps between lanes
   * - ``adc0_data`` .. ``adc3_data``
     - 96
     - in
     - fclk k
     - west
     - lane words, 16 samples of 6 bits, earliest in bits 5:0; valid from
       140 ps before to 140 ps after each fclk rise at the pins
   * - ``ter_word``
     - 16
     - out
     - core_clk
     - west
     - timing-error word for the ADC clock loop
   * - ``ter_valid``
     - 1
     - out
     - core_clk
     - west
     - ``ter_word`` is new, for one cycle every 64 data words
   * - ``fec_data``
     - 64
     - out
     - core_clk
     - east
     - eight soft symbols, the earliest in bits 7:0
   * - ``fec_valid``
     - 1
     - out
     - core_clk
     - east
     - ``fec_data`` holds a word
   * - ``core_clk``
     - 1
     - in
     -
     - east
     - core clock, 1.35 GHz
   * - ``core_rst_n``
     - 1
     - in
     - core_clk
     - east
     - core reset, synchronous, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - north
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - 1
     - in
     - ring_clk
     - north
     - ring node reset, synchronous, active low
   * - ``ring_in_valid``, ``ring_in_flit``
     - 1, 36
     - in
     - ring_clk
     - north
     - flit from the previous node
   * - ``ring_out_valid``, ``ring_out_flit``
     - 1, 36
     - out
     - ring_clk
     - north
     - flit to the next node
   * - ``scan_mode``
     - 1
     - in
     -
     - south
     - 0 in functional mode, 1 in scan shift
   * - ``scan_en``
     - 1
     - in
     -
     - south
     - shift enable of every chain
   * - ``scan_in``, ``scan_out``
     - 32, 32
     - in, out
     - the chain's clock
     - south
     - chains 0 to 3 on fclk0 to fclk3, chain 4 on ring_clk, chains 5 to 31
       on core_clk

Every output is registered. In the RTL, ``scan_out`` is tied low and
``scan_in`` is unread; the chains are stitched in the layout.

Soft symbols
------------

``fec_data`` carries the soft symbols of S31 to S510 of every block that
was not dropped, in block order, 60 words a block. Each byte is
``{llr2[1:0], llr1[2:0], llr0[2:0]}``: the LLRs of the two Gray-labelled
phase-difference bits and of the ring bit, positive for a 0.
Words come at most one a cycle; gaps carry ``fec_valid`` low and no meaning.

Register ring
-------------

A flit is 36 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 35
     - ``response``
     - 0 for a request, 1 for a response
   * - 34
     - ``write``
     - 1 for a write, 0 for a read
   * - 33:30
     - ``node``
     - the node addressed (request) or answering (response)
   * - 29:24
     - ``address``
     - register address
   * - 23:22
     - ``status``
     - responses only: 00 done, 01 core in reset, 10 no such register,
       11 node busy; 00 in requests
   * - 21:16
     - ``tag``
     - copied from the request into its response
   * - 15:0
     - ``data``
     - write data in a request; read data in a read response with status
       00, 0 otherwise

The status field of a request, and the data field of a read request, are
not read.

The node registers each incoming flit. A flit that is not a request for
``RING_NODE`` passes to ``ring_out`` one ``ring_clk`` cycle later,
unchanged. A request for ``RING_NODE`` is taken off the ring when the node
has no access in progress, and the slot leaves empty. The node then carries
out the access in the core domain and sends the response in the first slot
in which no flit passes through. A request for ``RING_NODE`` that arrives
while an access is in progress, or its response is still waiting for a slot,
is answered at once in its own slot with status 11 (busy) and has no
effect. A host should therefore keep one access to this node in flight.

A response copies ``write``, ``address`` and ``tag`` from its request.
A write with status 00 has taken effect before its response leaves. A read
returns the value at the moment of the access in the core domain. Writes to
the read-only registers are answered with status 00 and change nothing.

Count ``ring_clk`` rises from the one that samples a request at ``ring_in``
(rise r). The ring half hands the request to the core at rise r + 1. The
core half takes it at the third ``core_clk`` rise after rise r + 1, past a
two-stage synchronizer, and reads or writes the register at the fourth. It
refuses the access with status 01 when ``core_rst_n`` was sampled low at one
of the three ``core_clk`` rises before the one that takes it. The response
is back at the ring half within five ``core_clk`` cycles of rise r + 1
(3.7 ns), so before rise r + 2 at any phase of the two clocks. It passes the
ring half's synchronizer at rises r + 2 and r + 3 and leaves on ``ring_out``
at rise r + 4, or at the first later rise at which no flit arrives. The next
node samples it one rise later. With the slot free, every access takes
exactly 5 ``ring_clk`` cycles from request to response, and a busy answer
exactly 1.

Registers
---------

Registers are 16 bits, in the core domain, and reset by the core reset.
Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ENGINE_EN``
     - rw
     - 0x000F
     - bit e enables engine e for new blocks; every present engine is
       enabled at reset, and bits ``ENGINES`` and up read 0
   * - 0x01
     - ``LMS_STEP``
     - rw
     - 1
     - bits 3:0, step of the sign-sign LMS in tap LSBs; 0 stops adaptation
   * - 0x02
     - ``ENV_MID``
     - rw
     - 360
     - bits 11:0, unsigned, subtracted from the envelope before the FFE
   * - 0x03
     - ``RING_TARGET``
     - rw
     - 216
     - bits 11:0, unsigned, the equalized envelope expected for the outer
       ring
   * - 0x04
     - ``EST_CTRL``
     - rw
     - 0x0006
     - bits 3:0 ``EST_SHIFT``, bit 4 ``EST_HOLD``
   * - 0x05
     - ``OFS``
     - rw
     - 0
     - offset estimate per symbol, 1/65536 of a turn; a write sets it
   * - 0x06
     - ``STATUS``
     - r
     - see below
     - bits 3:0 ``LANE_RESET``, bit 4 ``ALIGNED``, bit 5 ``STARTED``, bit 6
       ``DROPPED``, bit 7 ``OFS_RANGE`` (release 1.2 on)
   * - 0x07
     - ``DROP_COUNT``
     - r, write clears
     - 0
     - blocks dropped, saturating at 0xFFFF; any write clears it and
       ``DROPPED``
   * - 0x08
     - ``ENGINE_IDLE``
     - r
     - 0
     - bit e: engine e is turned off, has finished, and its clock is stopped;
       bits ``ENGINES`` and up read 0

``LMS_STEP``, ``ENV_MID`` and ``RING_TARGET`` are read by the engines
directly. Change them only while no block is in flight; otherwise a block
may use the old value for some symbols and the new for others. A write of
``ENGINE_EN`` or ``EST_CTRL`` counts from the first block whose first word
reaches the sequencer after it. A write that reaches the core within two
``core_clk`` cycles of a block's first word may count from that block or
from the next, since the ring crossing is not timed to the core cycle.

``STATUS.LANE_RESET`` bit k is set from a core reset until lane k's write
side has acknowledged it, and clear while lane k then waits for the other
lanes. Once all four have acknowledged and the reset has ended, the bit is
set again until lane k's write side has been released and runs, and then
reads 0 until the next core reset. A lane whose fclk is absent keeps its
bit set. A lane whose fclk stops after it has acknowledged reads 0 until
the reset has ended and all four have acknowledged, and then keeps its bit
set until its fclk runs again and its write side has been released. In the
one cycle in which the last lane has acknowledged and all four wait
together, every bit reads 0, and the lanes run a few nanoseconds later,
before the response of a read taken in that cycle leaves the node. Every
read side stays held at its lane's synchronized write pointer until every
lane runs, so that no entry is read before its write has crossed and the
lanes start within a word of each other. ``ALIGNED`` is set when the four
lanes have met on a marker, and ``STARTED`` when data word 0 has passed.
Both clear on a core reset.

``STATUS.OFS_RANGE`` records that ``OFS`` has held an estimate beyond
+-0.12 of the symbol rate, the range in which the estimator acquires from
an estimate of zero. The bit samples ``OFS`` at every ``core_clk`` cycle,
reading it as a signed 16-bit number, and is set at the end of a cycle in
which ``OFS`` lies outside -7864 to 7864 (7865 to 32767 or -32768 to -7865).
It stays set, so an excursion between two polls of ``OFS`` is not lost. A
core reset clears it, and so does a ring write to ``OFS``. A written value
is judged like an estimate, from the cycle after the write. When you
read the bit set, read ``OFS``, preset it after the next core reset and
report the laser's offset. Release 1.1.1 reads 0 in bit 7.

Requests on one resource
------------------------

The core carries out a ring access in one ``core_clk`` cycle. A read returns
the register as it stands at the start of that cycle, before any update that
the core makes in it, and a write takes effect at its end. A write of
``OFS`` takes effect at the end of the next cycle, so for ``OFS`` and
``STATUS.OFS_RANGE`` the table's same cycle is the cycle after the access.
The core itself
changes only the registers below, and a ring write that meets such a change
in the same cycle ends as the table shows.

.. list-table::
   :header-rows: 1

   * - Register
     - Changed by the core
     - Ring write in the same cycle
   * - ``OFS``
     - the updates that fall due at a block's first word
     - The write wins. The block publishes the written value, and the
       updates due at it are lost.
   * - ``DROP_COUNT``
     - each drop
     - The count becomes 0, and the drop is not counted.
   * - ``STATUS.DROPPED``
     - each drop
     - A write to ``DROP_COUNT`` leaves it set.
   * - ``STATUS`` bits 5:0
     - lane reset and lane align
     - The write is ignored, as at any other time.
   * - ``STATUS.OFS_RANGE``
     - an ``OFS`` value outside -7864 to 7864, sampled at every cycle
     - A write to ``OFS`` wins: the bit is 0 after the write, even where
       the estimate that it replaces lay outside the range in that cycle.
       The written value is judged from the next cycle on, so a written
       value outside the range sets the bit again one cycle later. A write
       to ``STATUS`` is ignored.
   * - ``ENGINE_IDLE``
     - the engines
     - The write is ignored, as at any other time.

A write to ``OFS`` at any other time also replaces the estimate. Updates
that are still pending stay queued and are added when they fall due, so the
next block publishes the written value plus the updates due at it.

Clearing a bit of ``ENGINE_EN`` affects only blocks that start later. A
block that is being written into the engine's bank, or is being processed,
when its bit clears is finished and comes out in order. It also keeps its
reference flag, so its sum still reaches the estimator. ``ENGINE_IDLE``
shows the engine only once its last block has been read out. The bit sets
at most three cycles after the engine's last word is on ``fec_data``, or
after the write that turns off an engine with nothing left to do.

The lanes are aligned once after each core reset. From data word 0 on,
every word is data and lane align does not search again, so a training
pattern or a marker that the ADC sends during traffic passes through as
data. A lane that gains or loses a word during traffic, for example because
its fclk stops, stays out of step with the others until the next core reset
and training.

Inside the core, requests meet on these resources:

- A bank is never read and written in one cycle, because an engine starts a
  block only when its bank is complete, and a block is accepted only into a
  free bank. A result slot is written only after the merger has read all 60
  words of its previous block, and it is read only after the engine has
  written all 60.
- The sequencer sees a bank or result slot as free from the second cycle
  after the read that frees it. A block whose first word comes in the cycle
  right after that read is dropped.
- During the four shared words one bus word is written into the banks of two
  engines in the same cycle, each at its own address. The two blocks are
  always on different engines, because a block whose engine is still being
  filled is dropped.
- Two reference engines that finish in the same cycle hand their sums to the
  estimator one after the other, lower engine first.
- A sum that reaches the estimator while four updates are pending is
  discarded, even when one of them falls due in the same cycle. A sum that
  reaches it within two cycles before a block's first word is applied at the
  next block at the earliest.
- The merger reads one result slot at a time, in block order, whichever
  engine finishes first. A block that is finished early waits in its slot.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
     - What it keeps
   * - ``core_rst_n``
     - Three ``core_clk`` cycles after the pin, every core register takes its
       reset value: lane read sides and lane align (back to search), the
       downconverter, sequencer, engines with their taps, estimator, merger
       and the registers. Each lane's write side is reset through a request
       and acknowledge. Every lane's read side stays held at its synchronized
       write pointer until every lane's acknowledge has come back asserted
       and then released, so a reset pulse of any length resets both halves
       of each FIFO. Once the reset
       has lasted 32 cycles, each handshake is held at its request until the
       reset ends, so that it starts from a known state at power-up. ``fec_valid``
       and ``ter_valid`` stay low, and the lanes are ignored.
     - the ring node, which answers every request as described below
   * - ``ring_rst_n``
     - The ring node drops any access in progress and any response waiting
       for a slot. ``ring_out_valid`` stays low while the reset is asserted,
       and every incoming flit is discarded, so a request that arrives then
       gets no response and has no effect. Through a synchronizer the reset
       also resets the core half of the ring crossing.
     - the registers and the whole datapath, which runs on

The core half carries out a request one ``ring_clk`` cycle and up to four
``core_clk`` cycles after the node takes it. A request that reaches the core
while the core is in reset is answered with status 01 and has no effect. For
the ring crossing the reset lasts from the first ``core_clk`` rise after the
one that samples ``core_rst_n`` low to the second rise after the one that
samples it high.
A request that the node takes at either of the last two ``ring_clk`` rises
before ``core_rst_n`` falls or rises can therefore find the core on either
side of the reset. Status 00 then means that it has taken effect, before the
reset, which then wipes it, or after it. Status 01 means that it has not. A
request that the node takes at a ``ring_clk`` rise after ``core_rst_n`` has
risen is always served with status 00, the first one included.

After the core reset, the lanes are unaligned:
``ALIGNED`` is 0, and the host must have the ADC send its training pattern
again. Start the pattern only once ``STATUS.LANE_RESET`` reads 0. A pattern
that runs on through the reset can let the search begin between two lanes'
markers and slip a lane by most of a period. The four lane read sides leave
reset together, once every lane's handshake is done, 7 to 13 cycles after
the other core registers with every fclk running, and one cycle later after
a reset of 32 cycles or more. At power-up, hold
``core_rst_n`` low for at least 64 ``core_clk`` cycles with every fclk
running, so that each lane's handshake and its synchronizers reach known
values before the reset ends.

A write that is in flight when ``ring_rst_n`` falls may have taken effect in
the core with no response. A request that the node takes at the first
``ring_clk`` rise after ``ring_rst_n`` rises is served normally.
