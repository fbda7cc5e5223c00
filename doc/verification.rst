Lourmarin-DDM verification plan
================================

The block is checked at its ports by one self-checking testbench,
``tb/ddm_tb.sv``, written from the specification and the interface document.
It drives samples, packets and ``map_ready`` from the files of a test case and
compares every frame with the frames that the Python reference model expects.
The model (``model/``) writes the cases with ``model/generate_cases.py`` into
``tests/cases/``.

The cases are written for the FFT length of the design. The generator takes
it as ``--points``, 128 (the default, for ``ddm``) or 256, and ``--folder``
names the folder that the case folders go into, by default ``tests/cases/``
beside the folder of the model. Each case records its length in ``params.hex``,
and the bench takes the frame length, the window advance and the T0 of every
window from there. The bench never sets a design parameter, so a case
written for the other length fails at its first frame.

A bench run is chosen by ``+test=``, which names one case or a comma list of
cases (``+test=ready,ready_stall,ready_half``). The cases of a list run one
after the other, each from its own reset, and the run passes only if every
case passes.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - Design review cases
   * - ``workload``
     - sustained full load, both codes, ``N = M = 1``, prints the figures
       ``window_cycles`` and ``window_latency_cycles``
     - R2, R10
   * - ``open_service``
     - code A only, otherwise as ``workload``
     - R10
   * - ``idle``
     - both codes disabled throughout, samples only, no replicas
     - R6, R10
   * - ``reenable``
     - idle, both codes on, off, on again, a replica missing in the first
       window of a block, and the first window after idle
     - R6, C1, C5
   * - ``reset``
     - reset in mid-packet and mid-frame, then an access on every input in
       the first cycle after reset ends, and ``mixed_reset``, reset in the
       middle of a mixed block (see Header 2 status)
     - K1, K4
   * - ``ready``
     - ``map_ready`` low for 40 cycles in mid-frame (``ready``), low for
       2,000 cycles in mid-frame with ``N = 2``, which truncates that frame
       and leaves the next one intact (``ready_stall``), and high every other
       cycle with ``N = 2`` (``ready_half``), and ``mixed_truncated`` and
       ``mixed_waiting``, a truncated frame and the frame that waits behind
       it, each with its own header 2 bit 3
     - R2, R7, C2, K1, K4
   * - ``replicas``
     - a late replica for each code, unknown tags, short and long packets of
       each kind, a lag offset one above the largest, lone headers with
       ``rep_last`` and a hub that sends replicas ahead, then
       ``mixed_meetings``, configuration packets completing in the cycle of
       a T0 and one cycle before it, and ``late_replica``, a replica for a
       plain slot and one for a skipped slot, each with its last word taken
       in the cycle of the T0 that passes its slot and the next window's
       replicas right behind
     - R4, C3, K1, K4, P5
   * - ``settings``
     - changes of Doppler grid, code enables and integration lengths at block
       boundaries, and ``map_ready`` low for 1,008 cycles (one and a half
       windows) from word 512 of frame 5, the last frame without code B, so
       that frame 5 is still being sent during the second dump of frame 6
       (code B on, ``N = 1``, ``M = 3``), and ``mixed_single``,
       ``mixed_pairs`` and ``mixed_single_block``, configuration packets at
       each place in the blocks of frames with ``N = 1``, ``N = 2`` and
       ``M = 1``
     - R5, K1, K4
   * - ``offsets``
     - lag offset decreases 20 to 0, 110 to 55 and 111 to 0 (the largest),
       with replicas numbered by slot across each skip (120 to 60 and 223
       to 0 in the place of the last two at 256 points)
     - R3, C4
   * - ``lengths``
     - ``N`` and ``M`` at 1 and at their largest (256 and 1,024), with code A
       near full scale so that the map words of code A reach bit 20
     -
   * - ``scaling``
     - full-scale inputs, matched and full-scale replicas, a lag that
       saturates at -2048, and a weak code in noise
     - R1
   * - ``transforms``
     - impulse, tone and noise windows, with code A matched to each window
       at a known delay
     - R8

Checks in the bench
-------------------

* Every frame matches the model's frame of the same number, header and data,
  with ``map_last`` on its last data word. Frame numbers follow each other
  from 0 after the last reset.
* A truncated frame must match the model's frame word for word up to its
  trailer, and the trailer must carry the frame number and the count of data
  words sent. Truncation fails a case unless the case allows it.
* Each case receives exactly the number of frames given in ``params.hex``,
  and no frame is left unfinished at its end.
* ``map_data`` and ``map_last`` hold while ``map_valid`` is high and
  ``map_ready`` is low.
* With ``map_ready`` held high the block sends one word a cycle from the
  first header word to the last word of a frame, except for at most one
  cycle without a word early in the first dump of the next incoherent block,
  in a frame still being sent then (interface document, Flow control under
  Map frames on ``map_*``). The bench checks that while ``map_ready`` stays
  high from the cycle in which the first header word of a frame is offered,
  the words of that frame come one a cycle. A frame whose first header word
  waits for ``map_ready`` is not checked for gaps.
* ``rep_ready`` is low in the cycle after each header word is taken.
* While ``rst_n`` is low, ``rep_ready`` and ``map_valid`` are low.
* A watchdog ends every case.

In the ``reset`` case the bench also drives a sample in the cycle that
releases reset. The model leaves that sample out, so a block that took it
would fail the frame comparison.

Power runs
----------

The runs ``workload``, ``open_service`` and ``idle`` also give the activity
for the three standard-cell power figures. Each is simulated on the final
netlist, and its power is computed with the parasitics of the final layout.
The SRAMs are left out. Idle must be at most 15% of full load and open
service only at most 70%.

Checks inside the RTL
---------------------

The bench sees only the ports, so the checks that need internal state are
immediate assertions in the RTL, next to the logic they watch. A failed
assertion fails the bench run. They check that consecutive T0 are at least
six times the window advance apart (672 cycles at 128 points and 1,344 at
256), that no lag is rewritten before its last zoom read, and that no
two-port macro is read and written at one address in one cycle.

Mutants
-------

The mutants check draws its mutants from the text of the RTL, so the same
mutants come back until that text changes. In the draw of the current RTL at
128 points (run 28) two of them survive all runs, and one more, 28, is
proved equivalent by the check itself (the write select of readout slot 2
ignores bit 0 of ``write_slot``, which counts 0, 1 and 2 and never reaches
3). Neither survivor changes what the ports show for inputs that keep to the
interface, so we answer them with the arguments below rather than with a
test.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no port shows it
   * - 91, ``ddm_sequencer.sv`` line 139
     - ``forward_start`` ignores the code enables, so windows with both codes
       disabled are also transformed.
     - Such a window runs no inverse burst, so its spectrum is never read,
       and the next enabled window writes all 128 bins before its own
       inverse reads. The lag buffers take only inverse outputs. Only power
       changes.
   * - 93, ``ddm_fft_stage.sv`` line 119
     - Stage 7, which is the last stage and has a span of 1 at 128 points,
       loads ``tail_kind`` in every cycle instead of on the last point of a
       burst.
     - In a stage of span 1, ``tail`` is high only in the cycle after the
       last point of a burst, and only then does ``tail_kind`` reach a valid
       output. In that cycle the mutant holds the kind of that last point,
       as the design does. In every other cycle the changed ``out_kind``
       goes with ``out_valid`` low, and the correlator and the lag buffers
       both qualify the kind with ``out_valid``.

A third survivor of an earlier draw, 97 (``ddm_replica_in.sv``, the
condition of ``config_last`` stuck at 1), let a replica cut after its fourth
payload word apply the words that a short configuration packet had left
staged. The ``replicas`` case now sends that pair, and the mutant is caught.

Survivor 9 of the current draw (``ddm_sram_1p_512x64.sv`` line 57, bit 14 of
the map's capture register stuck at 0 in code A's word) was a gap in the
bench. No expected frame held a code A word with bit 14 set, because the
largest words, in ``lengths``, used only bits 0 to 12 and 16 to 18. The
``lengths`` case now drives code A near full scale. In its ``M = 1,024``
frame the peak lag gives 24,677 in all 16 bins, its ``N = 256`` peak is
1,559,168, and together its code A words set every bit from 0 to 18 and
bit 20. The ``lengths`` run catches the mutant. Code B's words stay below
2**7 in every case (the largest, 70, is in ``scaling``), so a mutant on an
upper bit of code B's half of the capture register would still survive.

The review of code B's gates in the map found a path that no case drove
(its finding G1). A dump read must load both halves of the store capture even
while a frame without code B is being sent, and the map does so only because
``fetch_wait`` is low two cycles after the dump read. With ``store_upper``
changed to ``(~fetch_wait & ~active) | frame_b`` in ``ddm_map.sv``, the second
dump of a frame adds code B's power to a stale upper half, and still every run
passed. The ``settings`` case now holds frame 5, whose last entry has already
been fetched, until after the second dump of frame 6. With that change the
``settings`` run fails at word 4 of frame 6, the first code B word (5
expected, 4 received), and with the RTL as it stands it passes.

The argument for 91 relies on the window schedule, in which the forward burst
of a disabled window takes the place that it would take if a code were
enabled, so it meets no other burst. A sample rate above the interface limit
breaks that schedule, and the RTL asserts it.

Case files
----------

A case is a folder ``tests/cases/NAME/`` with four files of hexadecimal
text, one value a line.

``params.hex`` holds 32-bit values in this order:

.. list-table::
   :header-rows: 1

   * - Index
     - Meaning
   * - 0
     - number of lines of ``samples.hex`` to drive
   * - 1
     - ``map_ready`` pattern, 0 to 3
   * - 2
     - pattern parameter A
   * - 3
     - pattern parameter B
   * - 4
     - pattern parameter C
   * - 5
     - sample index at which reset is asserted in traffic, 0 for none
   * - 6
     - length of that reset in cycles
   * - 7
     - number of frames expected after the last reset
   * - 8
     - flags: bit 0 truncation allowed, bit 1 print the throughput and
       latency figures
   * - 9
     - lag offset of the frames used for the figures
   * - 10
     - FFT points of the design, 128 or 256

``samples.hex`` holds one 8-bit sample a line. Line ``i`` is driven with
``smp_valid`` high in cycle ``C0 + 6·i``. If ``Cr`` is the first cycle in
which ``rst_n`` is high after the reset at the start of the case, ``C0`` is
``Cr + 6``. T0 of the window that ends with sample ``j`` is then cycle
``C0 + 6·j + 1``.

``packets.hex`` holds 32-bit entries whose top four bits give the kind:

.. list-table::
   :header-rows: 1

   * - Bits 31:28
     - Meaning
   * - 1
     - sample marker: bits 27:0 are a line number of ``samples.hex``, and the
       next packet word is offered no earlier than the cycle in which that
       line is driven
   * - 2
     - a packet word: bit 20 is ``rep_last`` and bits 19:0 are ``rep_data``
   * - 3
     - reset barrier: words after it are sent after the reset in traffic
   * - F
     - end of the list

Words are offered in order, one a cycle while ``rep_ready`` allows.

``frames.hex`` holds the expected frames after the last reset, in frame
number order, each as its three header words and all its data words. A frame
is ``3 + 4·P`` words long for ``P`` points, which is 515 words at 128 points
and 1,027 at 256.

``map_ready``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pattern
     - ``map_ready``
   * - 0
     - always high
   * - 1
     - high in the cycle that releases reset and in every other cycle after it
   * - 2
     - high in each cycle with a chance of A percent, from a pseudo-random
       sequence that is the same in every run
   * - 3
     - high, except for B cycles that start once A words of frame C have been
       taken

For pattern 3, words are counted from the first header word and frames from 0
after the last reset. With A at 0 the stall starts when the first header word
of frame C is offered. The stall happens once in a case. In every pattern
``map_ready`` is high while reset is held and in the cycle that releases it.

Reset in traffic
~~~~~~~~~~~~~~~~

A case with a reset index ``R`` drives lines 0 to ``R - 1`` of
``samples.hex`` and then stops the samples while packets and frames go on.
The bench asserts reset at the first of these moments:

* three words of a packet have been taken while a frame is being received
* 3,000 cycles have passed and a packet or a frame is in progress
* 6,000 cycles have passed

Reset is held for the length in ``params.hex`` (at least 2 cycles). Packet
words still waiting before the reset barrier are never sent. Frames received
before this reset are not compared, since the model covers only the block
after it.

Line ``R`` is driven in cycle ``Cr``, the first cycle with ``rst_n`` high
again, where the block must ignore it, and the following lines come every six
cycles from there. The next line, in cycle ``Cr + 6``, is sample 0 of the
block after reset. ``rep_valid`` (with the first word after the barrier) and
``map_ready`` are also high in cycle ``Cr``. Sample markers keep counting
lines of ``samples.hex``, including the ignored line ``R``, so sample ``k``
of the block after such a reset is line ``R + 1 + k``.

End of a case
~~~~~~~~~~~~~

After the last sample the bench waits 8,000 cycles and then ends the case in
the first cycle with no frame in progress and ``map_valid`` low. A case whose
``map_*`` is still busy 200,000 cycles later fails.

Figures
~~~~~~~

With flag bit 1 set, the bench prints two figures from the frames whose
header 2 carries the lag offset in index 9. ``window_cycles`` is the mean
spacing, rounded, of the first header words of consecutive frames.
``window_latency_cycles`` is the largest number of cycles from T0 of the
window whose zoom pass completes a frame (the slot after the frame's last
slot) to the cycle in which the frame's first header word is offered. The
header follows the last accumulator write of that pass by a few cycles, so
the figure is an upper bound to the latency from T0 to the last zoom update.

For ``P`` points the window advance is ``A = P - P/8`` samples, and the bench
takes T0 of slot ``w`` at lag offset ``o`` to be cycle::

    T0 = C0 + 6·(A·w + o + P - 1) + 1

At 128 points and ``o = 100`` (the ``workload`` case), T0 of slot 5 is cycle
``C0 + 6·787 + 1``. The run gives ``window_cycles`` 672, which is six cycles
for each of the 112 samples of the advance, and
``window_latency_cycles`` 1,071, eight cycles after the last zoom update at
``T0 + 1063``.

Header 2 status
---------------

Header 2 bit 3, mixed settings, is set in a frame whose incoherent block did
not take its Doppler grid and lag offset from one configuration, and bits
1:0 carry the layout revision, which is 1 in every frame of ``ddm``. Bit 2
stays 0. The model writes both into every expected frame, so every case
checks the revision. Seven cases are written for bit 3, and they run in four
of the twelve runs beside the other cases of those runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``reset``
     - ``reset,mixed_reset``
   * - ``ready``
     - ``ready,ready_stall,ready_half,mixed_truncated,mixed_waiting``
   * - ``replicas``
     - ``replicas,mixed_meetings,late_replica``
   * - ``settings``
     - ``settings,mixed_single,mixed_pairs,mixed_single_block``

The model follows the definition of the bit. A flag is set by every write of
the shadow configuration, that is by every configuration packet that
completes and is accepted, and cleared by every copy of the grid and offset
into a record, which happens when the record of the first window of a
coherent block is built. When both fall in one cycle the flag stays set. A
record built at a coherent boundary that is not the first of its incoherent
block marks that block if the flag is set, and the mark travels with the
block's records to header 2 of the frame that the block makes. A packet that
repeats the old values sets the flag, and a dropped packet does not. With
``M = 1`` a block has no boundary inside it, so bit 3 is 0.

The generator checks bit 3 of every frame of each new case against the
pattern that the case was written for, and stops if they differ:

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives
     - Bit 3, frame 0 first
   * - ``mixed_single``
     - ``N = 1`` and ``M = 2``, then ``M = 3`` from frame 9. A grid change
       after T0 of a frame's last window, which built the record of the
       next frame's first window, leaves that frame clean and mixes the
       next (frame 1). A change after T0 of a frame's first window mixes
       neither (frames 2 and 3). A packet that repeats the values mixes
       (frame 4). A lag offset above the largest (frame 5), a packet cut
       short and a lone configuration header (frame 8) mix nothing. The
       offset rises (frame 6) and falls with a skipped slot (frame 7). At
       ``M = 3`` a mark made at the first copy inside a frame holds over a
       clean second copy (frame 10), a mark made at the second copy counts
       (frame 11), and a change after the second copy mixes neither frame
       (frames 12 and 13).
     - 01001011001100
   * - ``mixed_pairs``
     - ``N = 2`` and ``M = 2``. A change after T0 of a frame's last window,
       which built the record of the next frame's first window, but before
       that window's T0, mixes the next frame (frame 1). A change inside a
       frame's first block mixes it (frames 2 and 5). A change after the
       copy for the second block mixes neither frame (frames 3 and 4, and
       the second change in frame 5).
     - 0110010
   * - ``mixed_single_block``
     - ``M = 1`` in frames 2 to 8 (``N = 1`` up to frame 4, then ``N = 2``),
       with a configuration packet in every block: after T0 of the first or
       the second window of a block, in the cycle of a T0, and one cycle
       before a T0. Frames 2 and 11, with ``N = M = 1``, follow a mixed
       frame with ``M = 2`` (frames 1 and 10), and their single window ends
       its frame before the mixed frame's last dump.
     - 010000000010
   * - ``mixed_meetings``
     - ``N = 1`` and ``M = 2``, with configuration packets whose last word is
       taken one cycle before or in the cycle of a T0 that copies the grid
       (interface document, Where requests meet). At T0 - 1 of a frame's
       first window the copy takes the new values and marks the frame
       (frame 1). At T0 of a frame's first window the copy keeps the old
       values, and the packet counts for the next copy, which starts the
       next frame and marks nothing (frame 2). At T0 of a frame's last
       window it counts for the next frame's second copy (frame 3). At
       T0 - 1 of a frame's last window the next frame's first copy takes it
       (frame 4). A packet with an unknown tag, dropped and counted in
       header 1, goes before each to set its cycle.
     - 01010
   * - ``mixed_truncated``
     - ``N = 1`` and ``M = 2`` with every other frame mixed, and
       ``map_ready`` low for 1,290 cycles from word 100 of frame 3. Frame 3
       (mixed) is truncated after 104 data words, and frame 4 (clean) waits
       behind it and then goes out whole.
     - 0101010
   * - ``mixed_waiting``
     - As ``mixed_truncated``, with ``map_ready`` low for 2,000 cycles from
       word 100 of frame 2. Frame 2 (clean) is truncated after 104 data
       words, frame 3 (mixed) waits, is overwritten and goes out as its
       header and a trailer with a count of 0, and frame 4 (clean) is
       intact.
     - 0101010
   * - ``mixed_reset``
     - Reset in traffic while an ``M = 3`` block is marked and the shadow
       has been written since its last copy, 49 words into a replica and 76
       words into a frame. After reset ``N = 1`` and ``M = 2``, and the
       first frame is clean.
     - 0101

Every frame of every case of ``ddm`` has 1 in bits 1:0 and 0 in bit 2. Of
the cases not written for bit 3, only ``settings`` has a mixed frame (frame
7).

The truncated, waiting and overwritten frames above were seen in the runs of
the RTL, since the model does not keep the readout queue. A third
frame that completes while one frame is sent and another waits drops the
waiting frame, whose number then never appears on the port (interface
document, Where requests meet). The bench requires frame numbers to follow
each other, so no case drops a frame, and the bench does not check the
header of the frame that takes a dropped frame's place. With ``map_ready``
low for 3,000 cycles in ``mixed_waiting``, the run stops with ``frame 4
arrived, frame 3 was next``.

Each of these changes to the logic of the bit fails a run, and with the RTL
as it stands every run passes:

.. list-table::
   :header-rows: 1

   * - Change
     - First failure
   * - the copy wins over the load in a shared cycle
     - ``replicas``: ``mixed_meetings`` frame 3 word 2, expected
       ``28000079``, got ``28000071``
   * - ``finished_mixed`` taken at the end of every incoherent block, also
       of one with a single window
     - ``settings``: ``mixed_single_block`` frame 1 word 2, expected
       ``28000079``, got ``28000071``
   * - a clean later copy clears the block's mark
     - ``settings``: ``mixed_single`` frame 10 word 2, expected ``140000b9``,
       got ``140000b1``
   * - bit 3 without the mask of frames with ``M = 1``
     - ``settings``: ``settings`` frame 8 word 2, expected ``28030011``, got
       ``28030019``
   * - the first copy of an incoherent block also marks it
     - ``reset``, ``ready``, ``replicas`` and ``settings``, each at word 2 of
       frame 0 of a case
   * - header 2 bit 3 read from the sequencer when the frame is sent,
       instead of queued with the frame
     - ``ready``: ``mixed_waiting`` frame 3 word 2, expected ``28000079``,
       got ``28000071``

The reset value of the flag cannot be seen at the ports. Slot 0 ends its
incoherent block, so T0 of slot 0 clears the flag before any copy that could
mark a block. With the flag reset to 1, every run still passes.

Timing of packets in the model
------------------------------

The model places each T0 at its sample and each packet at the cycles in which
the bench sends it, with ``rep_ready`` low for one cycle after each header and
while a replica waits for its bank. It refuses to write a case in which a
replica or configuration packet completes within 16 cycles of a T0, because
the outcome would then depend on cycle detail that the model does not keep.

There is one exception. A configuration packet or a replica whose last word
is taken in the cycle of a T0, or one cycle before it, has the outcome that
the interface document gives (Where requests meet), so its header and its
last word may come that close to the T0, and after such a replica so may the
header of the next packet, which its bank no longer holds back. Every other
event keeps the margin, a dropped packet included. The model
steps every T0 up to the cycle of a word before it applies the word. A
configuration packet completing in the cycle of a T0 therefore applies from
the copy after that T0's copy and keeps its flag set, and one completing a
cycle earlier is written before the copy. A replica completing in the cycle
of a T0 finds the next slot already past its own and is discarded, and one
completing a cycle earlier is in time for that T0.

The bench offers words from cycles ``C0 + 6·i``, and T0 falls on
``C0 + 6·j + 1``. To put a configuration packet's last word on the cycle
needed, ``mixed_meetings`` and ``mixed_single_block`` send a dropped packet
with an unknown tag and 18 to 23 payload words from a sample marker.
``late_replica`` puts a sample marker on the window's last sample and then
sends the replica's last two words, the second of which is taken in the
cycle of T0.

Replicas completing at T0
-------------------------

``late_replica`` has ``N = M = 1``, both codes and a lag offset of 70. At a
plain slot, code B's replica is in time and code A's completes in the cycle
of the slot's T0, and both replicas for the next slot follow at once. Later
a configuration lowers the offset to 20, so the record built at the next T0
skips a slot. Code B's replica for the window of that T0 is in time, code A
sends none for it, and code A's replica for the skipped slot completes in
the cycle of that T0, again with both replicas for the slot after the skip
right behind. Each late replica must be discarded as it completes, with no
stall, so header 1 counts one code A skip for each of the two places, none
for code B, and one skipped slot. The case has 16 windows and 13 frames at
either point count.

If the completion check compares with the sequencer's slot in the
``window_update`` cycle instead of the following slot, the ``replicas`` run
fails the case at 128 and at 256 points at frame 4, header 1 (``expected
01000000, got 02010000``, one skip too many for each code). With the RTL as
it stands all twelve runs pass at both point counts (run 28).

Extraction of the final layout
------------------------------

Sign-off reads a net as open when its extracted network leaves a pin apart
from the others, even where the wire is whole and LVS is clean (run 29). The
views stage therefore runs ``scripts/spef_opens.py --check`` on the slow SPEF
of every layout and stops if any net has a pin apart, and ``make
checks-selftest`` shows the script failing on a hand-written SPEF with such a
pin (``spef_bad.spef`` in the case folder's ``checks/``). The ECO stage runs
the same script on its own extraction and moves the pins apart of a tie net
to a tie of their own (one in ``ddm``, run 30).

Antennas of the GDS
-------------------

Sign-off's antenna check reads OpenROAD's ``check_antennas`` on the routed
wires, which does not see the metal and gates inside the SRAMs. The
project's antenna check, ``scripts/antenna_strict.py``, reads the whole GDS
with the macros' content. It writes a copy of the kit's KLayout antenna deck
into its build folder at run time, edited in three places so that a layer's
metal counts towards a gate's ratio wherever the net, as joined up to that
layer, reaches no diffusion (a driver or a diode), and so that no gate counts
as protected, which holds every gate to the ratio of 200 of the rule without
a diode. It
lists each gate that the deck marks with its largest cumulative ratio, the
layer where that ratio is reached and the instance that holds the gate. A
gate up to 220 may stand under this reading (signoff's notes on closing,
ihp-sg13g2), and is listed as standing; one above 220, or a marker without a
ratio, fails the check. So does a deck that does not reach its last rule,
a missing or unreadable report, or a kit deck in which one of the three
edits no longer matches exactly once. ``make check-antenna`` runs it on
``ddm``'s GDS, ``make ddm256-checks`` on ``ddm256``'s, and ``make signoff``
runs both.

On release 2.1's GDS of ``ddm256`` the check fails: two gates inside its
spectrum SRAM reach 257.3 on Metal3 (run 32). On the layouts of release 2.2
(run 35) it passes both macros: ``ddm`` with two gates inside its spectrum
SRAM standing at 202.0 on Metal3 (``ddm``'s flow adds no SRAM diodes), and
``ddm256`` with two gates of ``_104048_`` (``sg13g2_nor4_1``) standing at
200.2 on Metal4 and none inside an SRAM at or over 200.

``make check-antenna-selftest`` (in ``make ci`` and ``make signoff``) writes
two small layouts with ``antenna_gates.py`` of the case folder's
``checks/``: two gates of 0.065 µm² on bare Metal1 plates of 20 and
13.65 µm², and the same gates with each plate joined to a diffusion of its
own. The check must fail on the first layout with the gate at 307.7 over and
the gate at 210.0 standing, and pass the second with no gate marked.

The derivative ddm256
---------------------

``ddm256`` is the block at 256 points, made from the sources of ``ddm``, and
header 2 bits 1:0 read 2, its layout revision (specification, Release 2.0:
the 256-point derivative ddm256). It is checked with the bench, the runs and
the cases of ``ddm``, with the cases written again for 256 points. The
derivation leaves the bench and the cases of ``ddm`` as they are.

Cases and bench
~~~~~~~~~~~~~~~

The build copies the RTL, the model, the benches and the design file into
``build/ddm256/`` and turns the copy into ``ddm256``. The copy's model
writes the 256-point cases into ``build/ddm256/tests/cases/``
(``generate_cases.py --points 256``), and ``scripts/derive_ddm256.py
--points 256 --cases`` then checks them. Each case must be written for 256
points (index 10 of ``params.hex``), and each frame of ``frames.hex`` must
carry 2 in header 2 bits 1:0 and 0 in bit 2. In run 28 the check reports
``CASES PASS 22 cases at 256 points, revision 2 in all 260 frames`` (21
cases and 247 frames in run 25).

The bench of the derivative is a copy of the locked bench. It differs from
it only in the module that it instantiates (``ddm256 dut``) and in the
folder that it reads the cases from. The scan-shift and four-state benches
are copied with the same change of module. The twelve runs and their cases
are those of ``ddm``, the seven cases of Header 2 status and
``late_replica`` among them, so they cover K1 and K4 of the design review
(Review of the release 1.2 change) and P5 (Project findings) at 256 points.

Results at 256 points
~~~~~~~~~~~~~~~~~~~~~

The function checks of run 28 ran on the sources of commit 6e167a9, those
of release 2.1. The bench was run by ``signoff run signoff/ddm256.toml --only
lock,design,bench`` (``make ddm256-bench``), and the mutants and coverage by
``make ddm256-function``. Run 25 gave the same figures on the sources of
release 2.0, which had one line and two branches fewer to cover.

.. list-table:: Function checks of ddm256, run 28
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - lock, design and bench
     - pass, 12 runs, and each case log gives 256 points
     -
   * - ``bench_window_cycles``
     - 1,344
     - at most 1,344
   * - ``bench_window_latency_cycles``
     - 2,097
     - at most 2,688
   * - mutants caught, whole design
     - 29 of 30 (96.7%)
     - at least 85%
   * - mutants caught, control logic
     - 17 of 20 (85%)
     - at least 70%
   * - lines covered
     - 1,080 of 1,080 (100%)
     - at least 90%
   * - branches covered
     - 555 of 556 (99.82%)
     - at least 90%

The latency figure comes eight cycles after the last zoom update at
T0 + 2,089, as the figure of 1,071 does at 128 points after T0 + 1,063. One
mutant of each draw was proved equivalent (27 and 93) and is not counted.
The branch that no run takes is the ``else`` of ``if (word_valid)`` at line
156 of ``ddm_replica_in.sv``, the same branch as at 128 points.

Stalls set for 256 points
~~~~~~~~~~~~~~~~~~~~~~~~~

The stalls of ``mixed_truncated`` and ``mixed_waiting`` must each end
between two readout events, such as the next frame completing and the dump
that overwrites a waiting frame. These events move with the window, which is
twice as long at 256 points, and with the latency to the first frame word,
which is 2,097 cycles in run 25 rather than twice 1,071. The ranges were
therefore found again in bench runs of the RTL of ``ddm256``. Frame 4 waits
behind a truncated frame 3 for stalls of 2,580 to 2,880 cycles, and frame 3
is overwritten for stalls of 2,920 to 5,200 cycles. The generator keeps the
lengths of 128 points and sets these at 256 points:

.. list-table::
   :header-rows: 1

   * - Case
     - ``map_ready`` low at 128 points
     - At 256 points
   * - ``mixed_truncated``
     - 1,290 cycles from word 100 of frame 3
     - 2,700 cycles
   * - ``mixed_waiting``
     - 2,000 cycles from word 100 of frame 2
     - 4,000 cycles

It stops if either case is no longer written with the 128-point length
that the new one replaces. The length matters. With the stall of 2,000
cycles kept in ``mixed_waiting``, the change that reads header 2 bit 3 from
the sequencer when the frame is sent, instead of queuing it with the frame
(the last change in the table of Header 2 status), passed all twelve runs
at 256 points. With 4,000 cycles it fails.

``mixed_reset`` works as written at 256 points. In run 25 its reset comes
70 words into a replica and 1 word into a frame (49 and 76 at 128 points).
At that moment the block of frame 1 is still marked, and the shadow has
been written since its last copy, as the case intends.

Mutants at 256 points
~~~~~~~~~~~~~~~~~~~~~

The draw at 256 points differs from that at 128 points, since the text of
its RTL differs. Four mutants survive all runs in runs 25 and 28. Two of
them are the mutations 28 and 91 of ddm's draw (28 is proved equivalent
there), and the other two are in the engine, whose last stages change with
the point count. None of them
changes what the ports show for inputs that keep to the interface.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no port shows it
   * - 28, ``ddm_map.sv`` line 393
     - The write select of readout slot 2 ignores bit 0 of ``write_slot``,
       and the slot would also load with ``write_slot`` at 3.
     - ``write_slot`` counts 0, 1 and 2 and then wraps to 0. It does not
       reach 3.
   * - 91, ``ddm_sequencer.sv`` line 139
     - ``forward_start`` ignores the code enables, and windows with both
       codes disabled are also transformed.
     - Such a window runs no inverse burst, and its spectrum is not read.
       The next enabled window writes all 256 bins before its own inverse
       reads, and the lag buffers take only inverse outputs. Only power
       changes.
   * - 96, ``ddm_fft_stage.sv`` line 119
     - Stage 7 loads ``tail_kind`` in every cycle instead of on the last
       point of a burst. This is the change of survivor 93 at 128 points,
       in the same stage, which has a span of 2 at 256 points.
     - Stage 7 puts out the last two points of a burst in the two cycles
       after the last input point, with the kind in ``tail_kind``. With
       the mutant the second of them takes the kind that the input of the
       stage had one cycle earlier. Where the next burst follows with no
       gap, that is the kind of the next burst. Only the inverse bursts of
       codes A and B run back to back (specification, Window schedule),
       and there the engine puts out the outputs of code A at positions 254
       and 255 as code B. The lag buffers capture only positions that are multiples
       of 8, and the spectrum takes only forward outputs, so these two
       outputs reach no buffer. After the other bursts the input of stage 7
       still carries the old kind while the stage empties.
   * - 97, ``ddm_fft_stage.sv`` line 56
     - Stage 8, the last stage, has a span of 1. The mutant drops ``tail``
       from its ``active``, which opens the stage clock.
     - In a stage of span 1, ``tail`` rises in the cycle after the last
       point of a burst and falls one cycle later. ``out_valid`` is high in
       that cycle too, as it carries the sum of the last pair. ``active``
       is high whenever ``tail`` is, with or without it.

Survivor 97 here is not the mutant 97 of the earlier draw on
``ddm_replica_in.sv`` (see Mutants). Numbers belong to one draw.

Power runs at 256 points
~~~~~~~~~~~~~~~~~~~~~~~~

The power check (``scripts/power_figures.py``) takes its window from the
point count of the cases that the bench reads, index 10 of ``params.hex``
of the three power runs, and fails if they are not written for one known
count. The window is made of whole windows of six cycles for each sample of
the advance:

.. list-table::
   :header-rows: 1

   * - Points
     - Window
     - Why there
   * - 128 (``ddm``)
     - 16 windows of 672 cycles from cycle 4,032, as before
     - every run is steady by then, and the idle case has samples until
       cycle 15,300
   * - 256 (``ddm256``)
     - 14 windows of 1,344 cycles from cycle 9,408 to cycle 28,224
     - frame 0 of the workload run is out at cycle 9,299, and the idle
       case has its last sample at cycle 30,175

At 256 points a run of the workload that stops when the window opens must
have checked frame 0, or the power check fails. With ``--halves`` the check
also measures the full-load run over each half of the window, seven windows
each, and fails if the two differ by more than 1% (design review, Review of
the release 2.0 job, L3). The power figures of ``ddm256`` on its final
netlist are given by the run record of its sign-off build.

Checks of the layout of ddm256
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ddm256-checks`` runs the project's layout checks on ``ddm256``, with
the bench copies that instantiate ``ddm256`` and read its cases:

* the scan flush (``check_scan.py``), with the scan-shift bench copy
* the four-state reset (``check_xstate.py``), with the four-state bench copy
* the clock gating (``check_gating.py``)
* the floorplan at the level ``ddm256`` (``check_floorplan.py --level
  ddm256``)
* the antenna ratios of the GDS (``antenna_strict.py``, see Antennas of the
  GDS)
* the power runs with ``--halves``

As for ``ddm``, these checks judge a layout and do not build one, and a
missing netlist, database or GDS fails its check. The target fails if any
of the six fails.

``make ddm256-checks-selftest`` gives three of these checks a bad input
each, and passes only if each of them fails with the expected report:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Report expected
   * - ``mixed_meetings`` with revision 1 in header 2 of frame 0
     - ``derive_ddm256.py --cases``
     - ``mixed_meetings frame 0 has 1 in header 2 bits 2:0``
   * - the bad power report of ``make checks-selftest``, with its
       workload run as the first half of full load and its open-service
       run as the second
     - ``power_figures.py --reports``
     - ``the two halves of the full-load window are 23.76% apart``
   * - the window opened at cycle 8,064 (``--first-window 6``), before the
       first frame of the workload is out
     - ``power_figures.py`` on the final netlist
     - ``the window opens at cycle 8064, before frame 0 of the workload is
       out``

On the final netlist of run 24 (the layout that run 26 rebuilt) the self-test
passed: each check failed on its bad input with the report above. ``make
signoff`` runs it after ``make ddm256-checks``, as it runs ddm's self-tests.
