Lourmarin-DDM interface
=======================

The block has three streams: samples in on ``smp_*``, replicas and
configuration in on ``rep_*``, and map frames out on ``map_*``. All are
synchronous to ``clk`` (122.76 MHz). A transfer takes place in the cycle
that ends with the rising edge at which valid and ready (``smp_valid`` for
samples) are high, so a word taken at the edge that registers a window's last
sample is taken one cycle before T0 (see Windows).

The block comes as two hard macros built from the same RTL. ``ddm`` runs
128-point transforms and is the block of every release. ``ddm256`` runs
256-point transforms and comes with releases 2.0 and 2.1. Both have the
ports below and follow the same rules. This document describes the
256-point design and gives the figures of ``ddm`` wherever they differ.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - clock, 8.145 ns in functional mode, 50 ns in scan shift
   * - ``rst_n``
     - 1
     - in
     - reset, active low, asserted asynchronously
   * - ``smp_data``
     - 8
     - in
     - sample, I in bits 7:4 and Q in bits 3:0, 4-bit two's complement each
   * - ``smp_valid``
     - 1
     - in
     - sample strobe, at most once in any six consecutive cycles
   * - ``rep_data``
     - 20
     - in
     - replica and configuration packet word
   * - ``rep_valid``
     - 1
     - in
     - word valid
   * - ``rep_last``
     - 1
     - in
     - last word of a packet
   * - ``rep_ready``
     - 1
     - out
     - block accepts a word
   * - ``map_data``
     - 32
     - out
     - frame word
   * - ``map_valid``
     - 1
     - out
     - word valid
   * - ``map_last``
     - 1
     - out
     - last word of a frame
   * - ``map_ready``
     - 1
     - in
     - hub accepts a word
   * - ``test_mode``
     - 1
     - in
     - test mode, bypasses the reset synchronizer; 0 in functional use
   * - ``scan_en``
     - 1
     - in
     - scan shift enable; 0 in functional use
   * - ``scan_in``
     - 8
     - in
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - scan chain outputs

Every output comes from a flop. Every input reaches its first flop through at
most a load-enable multiplexer, with two exceptions. ``map_ready`` also drives
the load enables of the map output register and its skid register, so that
frames can leave at one word a cycle. ``rep_valid`` also reaches the
``rep_ready`` flop through one gate, because ``rep_ready`` must fall in the
cycle after a header is taken. Three inputs also drive clock-gate enables,
so that their registers are clocked only when a word is taken: ``rep_valid``
(with ``rep_ready``, through one gate) for the replica input register,
``smp_valid`` for the sample register, and ``map_ready`` for the skid
register of the map output.

Samples
-------

The block registers ``smp_data`` in every cycle in which ``smp_valid`` is
high. The hub delivers 20.46 Msps, one sample every six cycles. Sample
numbers count from 0, the first sample accepted after reset. A faster
sample rate is outside the specification, since T0 spacing relies on it.

Windows
~~~~~~~

The samples are cut into overlapping windows of one transform length each.
Windows are counted in slots, and slot ``w`` starts at sample
``224·w + offset`` (``112·w + offset`` in ``ddm``), where ``offset`` is
the lag offset in force. T0 of a
window is the cycle in which its last sample has just been registered. The
hub uses T0 to time replicas (see Replica timing), and header 0 of a frame
names the slot of its last window. The figures of the two macros:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddm256``
     - ``ddm``
   * - transform length (``FFT_POINTS``)
     - 256
     - 128
   * - window advance, samples a slot
     - 224
     - 112
   * - T0 spacing at one sample every six cycles
     - 1,344 cycles
     - 672 cycles
   * - lags
     - 32
     - 16
   * - map entries (lags by 16 Doppler bins)
     - 512
     - 256
   * - replica payload
     - 256 words
     - 128 words
   * - largest lag offset
     - 223
     - 111
   * - T0 to the last zoom update of the window
     - 2,089 cycles
     - 1,063 cycles
   * - T0 to the first word of a frame, when the window ends one
     - 2,097 cycles
     - 1,071 cycles
   * - whole frame, header and data
     - 1,027 words
     - 515 words

The requirements allow at most 1,344 cycles a window and at most 2,688
cycles from a window's last sample to its last zoom update. ``ddm256``
processes one window every 1,344 cycles, so it runs exactly at the
throughput limit, and ``ddm`` at half of it. The internal steps of a window
are given in the specification (Window schedule).

Packets on ``rep_*``
--------------------

A packet is a header word followed by its payload, with ``rep_last`` high on
the last word. The header carries a tag in bits 19:16.

.. list-table::
   :header-rows: 1

   * - Tag
     - Packet
     - Header bits 15:0
     - Payload
   * - 1
     - replica, code A
     - window number (slot, low 16 bits)
     - 256 words
   * - 2
     - replica, code B
     - window number
     - 256 words
   * - 3
     - configuration
     - ignored
     - 4 words

A replica payload word ``k`` (0 to 255) holds bin ``k`` of the conjugate-free
replica spectrum, I in bits 19:10 and Q in bits 9:0, 10-bit two's complement
each. Bins are in natural order. In ``ddm`` the payload is 128 words.

A configuration payload has four words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Reset value
   * - 0
     - 15:0
     - Doppler centre step ``c``, signed, 2**-16 turn per window
     - 0
   * - 1
     - 15:0
     - Doppler bin spacing ``s``, signed, 2**-16 turn per window
     - 0
   * - 2
     - 7:0
     - lag offset in samples, 0 to 223 (0 to 111 with 128 points)
     - 0
   * - 2
     - 8
     - code A enable
     - 0
   * - 2
     - 9
     - code B enable
     - 0
   * - 3
     - 7:0
     - coherent length ``N`` less one (``N`` = 1 to 256 windows)
     - 0
   * - 3
     - 17:8
     - incoherent length ``M`` less one (``M`` = 1 to 1,024 coherent blocks)
     - 0

Other bits are ignored. The grid and the lag offset take effect at the next
coherent block boundary, the enables and the lengths at the next incoherent
block boundary (see the specification, Replicas and configuration). The
record of a window is built at T0 of the window before it, and slot 0 has no
window before it, so slot 0 always runs with the reset values. A
configuration that completes before T0 of slot 0 applies from slot 1.

A packet is dropped whole, and counted in the drop counter, if its tag is
unknown, if ``rep_last`` comes on a word other than its last, if its last
word comes without ``rep_last``, or if a configuration packet holds a lag
offset above the largest. After a dropped packet the block discards words up
to and including the next word with ``rep_last``. If the word that causes the
drop carries ``rep_last`` itself, the dropped packet ends there. A replica
header with ``rep_last`` is dropped there, without holding ``rep_ready``, and
leaves both banks as they are. Any other replica that is dropped leaves its
bank invalid, so no words of it reach a correlation.

Flow control
~~~~~~~~~~~~

``rep_ready`` is low for one cycle after every header is accepted, while the
block decodes it. After the header of a replica for a code whose idle bank
already holds a valid replica for a later window, ``rep_ready`` stays low
until cycle T0 + 3 of the T0 that frees the bank, also for a header taken in
the cycle of that T0. Otherwise ``rep_ready`` is high. The hub may lower
``rep_valid`` before its word is taken.

Replica timing
~~~~~~~~~~~~~~

Window numbers are compared as a signed 16-bit distance, so slot numbers may
wrap. A replica numbered up to 32,767 slots ahead of a window is a future
replica, and any other is stale.

The replica for window ``w`` must be complete (last word accepted) before T0
of window ``w``, and it can only be loaded after T0 of window ``w - 1``, when
the banks swap. A replica that is not complete at T0 misses its window and is
discarded when it completes.

Map frames on ``map_*``
-----------------------

A frame is sent after the last dump of each incoherent block. It has three
header words, then 1,024 data words (512 in ``ddm``), with ``map_last`` on
the last data word. A whole frame is therefore 1,027 words long (515 in
``ddm``).

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header 0
     - 31:28
     - 0xA
   * -
     - 27:16
     - frame number, from 0 after reset, modulo 4,096
   * -
     - 15:0
     - slot number of the last window in the frame
   * - header 1
     - 31:24
     - code A replica skips, modulo 256
   * -
     - 23:16
     - code B replica skips, modulo 256
   * -
     - 15:8
     - dropped packets, modulo 256
   * -
     - 7:0
     - skipped slots, modulo 256
   * - header 2
     - 31:24
     - lag offset of the frame
   * -
     - 23:16
     - ``N - 1`` of the frame
   * -
     - 15:6
     - ``M - 1`` of the frame
   * -
     - 5
     - code A enabled in the frame
   * -
     - 4
     - code B enabled in the frame
   * -
     - 3
     - mixed settings (from release 1.2)
   * -
     - 2
     - 0
   * -
     - 1:0
     - layout revision (see Layout revision)

The four counters in header 1 count from reset. They are read at T0 of the
window whose zoom pass makes the frame's last dump, before the skips decided
at that T0 are added. A drop counts from the word that causes it (the last
word, for a lag offset above the largest), and a frame reads it if that word
was taken two or more cycles before T0. Header 2 gives the lag offset of the
frame's last window. A frame is sent only if some code was enabled in its
last coherent block, so a block with both codes disabled produces no frame.

Releases 1.0 and 1.1 send 0 in bits 3:0 of header 2. Every later layout
fills bits 3 and 1:0. Release 1.2 put the function into release 1.1's
layout of ``ddm`` by a change of the metal layers only, and the layouts of
``ddm256`` and the layout of ``ddm`` in release 2.1 are built from RTL that
carries it. In a frame of revision 0, bit 3 is 0 and says nothing about the
settings. Bit 2 is 0 in every release so far.

Bit 3 is set when the windows of the frame did not all take their Doppler
grid and lag offset from the same configuration. Header 2 gives no grid and
only the last window's lag offset, so the ground processing must not assume
one grid and one offset for a frame with bit 3 set. The block decides the
bit at the copies of grid and offset into the window records, which happen
at coherent block boundaries:

* A configuration packet that completes and is accepted marks the next
  copy, also when it repeats the values in force.
* A marked copy that opens a coherent block other than the first of its
  incoherent block sets bit 3 of the frame that the incoherent block makes.
* A marked copy that opens an incoherent block sets nothing, so every
  incoherent block starts clean.
* With ``M = 1`` every copy opens an incoherent block, so bit 3 is always 0.

For example, with ``N = 1`` and ``M = 2`` and a block of slots 4 and 5, the
record of slot 6 is built at T0 of slot 5 and opens the next block. A packet
that completes 10 cycles after that T0 reaches the record of slot 7, so the
frame of slots 6 and 7 has bit 3 set and the frame of slots 4 and 5 does
not. With ``N = 2`` and ``M = 2`` and a block of slots 4 to 7, a packet that
completes 100 cycles after T0 of slot 3 misses the record of slot 4, which
is already built, and reaches the record of slot 6, so the frame of slots 4
to 7 has bit 3 set.

The bit stays with its frame in the block's frame queue, so a truncated
frame, a frame that waits behind another and a frame that takes the place
of a dropped one each carry their own. Reset clears the mark of the block in
progress. Bit 3 works in the same way in ``ddm256``. The windows are twice
as far apart there, but the examples above hold as they stand, since they
count in slots and cycles after T0.

Data word ``d`` (0 to 1,023) holds entry ``e = d >> 1``, code A for even ``d``
and code B for odd ``d``. Entry ``e`` is lag position ``m = e >> 4`` and bin
``b = e & 15``. Lag position ``m`` is lag ``bitrev5(m)``, so the lags leave in
bit-reversed order: 0, 16, 8, 24, 4 and so on. Bin 8 is the centre of the
Doppler grid and bin ``b`` lies ``(b - 8)·s`` from it. In a frame whose header
2 has bit 4 low (code B not enabled), every code B word is 0.

For example, data word 101 of a ``ddm256`` frame is code B of entry 50,
which is lag position 3 and bin 2. Lag position 3 is lag ``bitrev5(3) = 24``,
so the word holds code B's power at lag 24 in the bin that lies ``-6·s``
from the centre of the grid.

In ``ddm`` there are 16 lags, 256 entries and 512 data words (0 to 511), and
lag position ``m`` is lag ``bitrev4(m)``, so the lags leave as 0, 8, 4, 12, 2
and so on.

Layout revision
~~~~~~~~~~~~~~~

Bits 1:0 of header 2 name the macro and the frame format of the layout
that sends the frame. The value is a constant of the layout and is the same
in every frame, the first one after reset included. It does not tell
release 1.2's layout of ``ddm`` from release 2.1's.

.. list-table::
   :header-rows: 1

   * - Bits 1:0
     - Macro
     - Layout
     - Release
     - Header 2 bit 3
     - Data words
   * - 0
     - ``ddm``
     - base layout
     - 1.0 and 1.1
     - always 0
     - 512
   * - 1
     - ``ddm``
     - release 1.2's metal change of the base layout, and the layout of
       release 2.1
     - 1.2 and 2.1
     - mixed settings
     - 512
   * - 2
     - ``ddm256``
     - its own layout, 256 points
     - 2.0 and 2.1
     - mixed settings
     - 1,024
   * - 3
     - none
     - kept for a later layout
     -
     -
     -

The hub tells the macros and frame formats apart on the port by these two
bits. A frame of revision 0 or 1 has 16 lags and ends after 515 words, and a
frame of revision 2 has 32 lags and ends after 1,027 words. The length of a
truncated frame is given by its trailer in every revision.

The revision only arrives with the first frame, and a frame is only sent
once a code is enabled. The hub must therefore know from the chip which
macro sits on a port before it sends replicas and configuration, and use
the revision to confirm it. A replica of the wrong length is dropped and
counted in header 1. For example, a 256-word replica sent to ``ddm`` reaches
word 127 without ``rep_last`` and is dropped there, and a 128-word replica
sent to ``ddm256`` ends with ``rep_last`` on word 127, before its last word.
A configuration with a lag offset from 112 to 223 is dropped by ``ddm`` and
accepted by ``ddm256``.

Truncated frames
~~~~~~~~~~~~~~~~

A frame is truncated when the first dump of the next incoherent block is
about to overwrite an entry that has not been read out. The words already
fetched are still sent, and then a trailer word, with ``map_last``, ends the
frame:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 31:28
     - 0xF
   * - 27:16
     - frame number
   * - 15:11
     - 0
   * - 10:0
     - number of data words sent in the frame, an even number below 1,024
       (below 512 in ``ddm``)

The first dump writes map entry ``e`` in cycle T0 + 1,070 + 2e of the window
whose pass makes it (T0 + 556 + 2e in ``ddm``). If the readout has not
fetched entry ``e`` by then, the frame ends after 2e data words. The readout
fetches at most three entries ahead of the word on the port.

A frame has a trailer only when it is truncated. The next frame starts with
its header, intact.

Flow control
~~~~~~~~~~~~

Once ``map_valid`` is high, ``map_data`` and ``map_last`` hold until the word
is taken. With ``map_ready`` held high the block sends one word a cycle from
the first header word to the last word of a frame, except for at most one
cycle without a word early in the first dump of the next incoherent block, in
a frame still being sent then. The hub may take words at any pace; a frame is
lost only by truncation.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - replica completes in the cycle of T0 of its window
     - the replica misses the window; it must be complete one cycle before T0
   * - configuration packet completes in the cycle of the T0 that builds the
       next record
     - the packet applies from the boundary after that record
   * - configuration packet completes in the cycle of the T0 that builds a
       record at a coherent boundary
     - the record keeps the old grid and offset, and the packet marks the
       next copy instead (from release 1.2), so header 2 bit 3 is set for the
       incoherent block in which that copy falls unless the copy opens it
   * - replica for a window whose slot is skipped
     - discarded when the skip is decided, or at once if it completes later
   * - a header arrives while the idle bank holds a future replica of its
       code
     - the header is taken, ``rep_ready`` stays low until cycle T0 + 3 of
       the T0 that frees the bank, also for a header taken in the cycle of
       that T0, and then the payload is written
   * - ``map_valid`` and ``map_ready`` high in one cycle
     - the word is taken and the next word, if any, is offered in the next
       cycle, but for the one cycle without a word that Flow control under
       Map frames on ``map_*`` allows
   * - a first dump reaches an entry not yet read out
     - the frame is truncated with a trailer
   * - a first dump reaches a frame that has not started
     - the frame is sent as its header and a trailer with a count of 0
   * - a further frame completes while a truncated frame still waits for its
       trailer
     - the newer frame waits and follows the trailer
   * - a third frame completes while one frame is sending and one waits
     - the waiting frame, already overwritten, is dropped, and its frame
       number never appears on the port
   * - two-port macro read and written at one address in one cycle
     - never happens; the RTL asserts it
   * - reset during a packet or a frame
     - the packet is lost, the frame ends without a trailer; after reset the
       first frame is frame 0

Reset
-----

While ``rst_n`` is low, and in the cycle in which the synchronized reset is
released, ``rep_ready`` and ``map_valid`` are low and ``smp_valid`` is
ignored. A transfer is therefore never accepted on any port while the logic
behind it is in reset. With ``test_mode`` high the synchronizer is bypassed.
After ``rst_n`` rises, the first sample can be taken at the third rising edge
and the first ``rep_*`` word at the fourth (with ``test_mode`` high, at the
first and the second). A low pulse on ``rst_n`` of any length resets the
block.

After reset the configuration is at its reset values (both codes disabled,
``N = M = 1``, offset 0, grid 0), sample and slot numbers start from 0, and
frame numbers start from 0.
