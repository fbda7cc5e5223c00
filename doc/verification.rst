Lourmarin-DDM verification plan
================================

The block is checked at its ports by one self-checking testbench,
``tb/ddm_tb.sv``, written from the specification and the interface document.
It drives samples, packets and ``map_ready`` from the files of a test case and
compares every frame with the frames that the Python reference model expects.
The model (``model/``) writes the cases with ``model/generate_cases.py`` into
``tests/cases/``.

The cases are written for the FFT length of the design, 128 points, which is
one constant at the top of the generator (``POINTS``, 128 or 256). Each case
records its length in ``params.hex``, and the bench takes the frame length,
the window advance and the T0 of every window from there. The bench never
sets a design parameter, so a case written for the other length fails at its
first frame.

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
       the first cycle after reset ends
     -
   * - ``ready``
     - ``map_ready`` low for 40 cycles in mid-frame (``ready``), low for
       2,000 cycles in mid-frame with ``N = 2``, which truncates that frame
       and leaves the next one intact (``ready_stall``), and high every other
       cycle with ``N = 2`` (``ready_half``)
     - R2, R7, C2
   * - ``replicas``
     - a late replica for each code, unknown tags, short and long packets of
       each kind, a lag offset one above the largest, lone headers with
       ``rep_last``, and a hub that sends replicas ahead
     - R4, C3
   * - ``settings``
     - changes of Doppler grid, code enables and integration lengths at block
       boundaries, and ``map_ready`` low for 1,008 cycles (one and a half
       windows) from word 512 of frame 5, the last frame without code B, so
       that frame 5 is still being sent during the second dump of frame 6
       (code B on, ``N = 1``, ``M = 3``)
     - R5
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
* While ``map_ready`` stays high from the first header word of a frame, the
  words of that frame come one a cycle.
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
six times the window advance apart (672 cycles at 128 points), that no lag is
rewritten before its last zoom read, and that no two-port macro is read and
written at one address in one cycle.

Mutants
-------

The mutants check draws its mutants from the text of the RTL, so the same
mutants come back until that text changes. At 128 points three of them
survive all runs. None of them changes what the ports show for inputs that
keep to the interface, so we answer them with the arguments below rather than
with a test.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no port shows it
   * - 29, ``ddm_map.sv`` line 390
     - The write select of readout slot 2 ignores bit 0 of ``write_slot``, so
       the slot would also load with ``write_slot`` at 3.
     - ``write_slot`` counts 0, 1 and 2 and then wraps to 0, so it is never
       3.
   * - 91, ``ddm_sequencer.sv`` line 138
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

Timing of packets in the model
------------------------------

The model places each T0 at its sample and each packet at the cycles in which
the bench sends it, with ``rep_ready`` low for one cycle after each header and
while a replica waits for its bank. It refuses to write a case in which a
replica or configuration packet completes within 16 cycles of a T0, because
the outcome would then depend on cycle detail that the model does not keep.
