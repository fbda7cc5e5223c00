Lourmarin-DDM verification plan
================================

The block is checked at its ports by one self-checking testbench,
``tb/ddm_tb.sv``, written from the specification and the interface document.
It drives samples, packets and ``map_ready`` from the files of a test case and
compares every frame with the frames that the Python reference model expects.
The model (``model/``) writes the cases with ``model/generate_cases.py`` into
``tests/cases/``. Each bench run is one case, chosen by ``+test=NAME``.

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
     - idle, both codes on, off, on again; a replica missing in the first
       window of a block; first window after idle
     - R6, C1, C5
   * - ``reset``
     - reset in mid-packet and mid-frame, then an access on every input in
       the first cycle after reset ends
     -
   * - ``ready``
     - ``map_ready`` high through a frame, low for 40 cycles, low for 2,000
       cycles, and a hub that takes a word every other cycle
     - R2, R7, C2
   * - ``replicas``
     - a late replica for each code, unknown tags, short and long packets,
       a hub that sends replicas ahead
     - R4, C3
   * - ``settings``
     - changes of Doppler grid, code enables and integration lengths at block
       boundaries
     - R5
   * - ``offsets``
     - lag offset decreases 20 to 0, 120 to 60 and 223 to 0, with replicas
       numbered by slot across each skip
     - R3, C4
   * - ``lengths``
     - integration lengths at 1 and at their largest
     -
   * - ``scaling``
     - full-scale inputs and a weak code in noise
     - R1
   * - ``transforms``
     - impulse, tone and noise windows
     - R8

Checks in the bench
-------------------

* Every frame matches the model's frame of the same number, header and data.
  A truncated frame must match the model's frame word for word up to its
  trailer, and the trailer must carry the frame number and the count of data
  words sent. Truncation fails a run unless the case allows it.
* Each run receives at least the number of frames that the case names.
* ``map_data`` and ``map_last`` hold while ``map_valid`` is high and
  ``map_ready`` is low.
* With ``map_ready`` high, a frame's words come one a cycle.
* While ``rst_n`` is low, ``rep_ready`` and ``map_valid`` are low.
* A watchdog ends every run.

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
1,344 cycles apart, that no lag is rewritten before its last zoom read, and
that no two-port macro is read and written at one address in one cycle.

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
     - number of samples to drive
   * - 1
     - ``map_ready`` pattern: 0 always high, 1 high every other cycle,
       2 pseudo-random with the duty in index 2 (percent), 3 low for
       index 3 cycles starting index 2 words into frame index 4
   * - 2
     - pattern parameter A
   * - 3
     - pattern parameter B
   * - 4
     - pattern parameter C
   * - 5
     - sample index at which reset is asserted, 0 for none
   * - 6
     - reset length in cycles
   * - 7
     - least number of frames expected after the last reset
   * - 8
     - flags: bit 0 truncation allowed, bit 1 print the throughput and
       latency figures
   * - 9
     - lag offset in force during the figure measurement

``samples.hex`` holds one 8-bit sample a line. Sample ``i`` is driven with
``smp_valid`` high in cycle ``C0 + 6·i``. If ``Cr`` is the first cycle in
which ``rst_n`` is high after the reset at the start of the run, ``C0`` is
``Cr + 6``. T0 of the window that ends with sample ``j`` is then cycle
``C0 + 6·j + 1``.

``packets.hex`` holds 32-bit entries whose top four bits give the kind:

.. list-table::
   :header-rows: 1

   * - Bits 31:28
     - Meaning
   * - 1
     - bits 27:0 are a sample index; the next packet starts no earlier than
       the cycle in which that sample is driven
   * - 2
     - a packet word: bit 20 is ``rep_last`` and bits 19:0 are ``rep_data``
   * - 3
     - reset barrier: words after it are sent after the reset of the run
   * - F
     - end of the list

Words are offered in order, one a cycle while ``rep_ready`` allows.

``frames.hex`` holds the expected frames after the last reset, in frame
number order, each as its three header words and all its data words.

When a case resets the block, the sample at the reset index is driven in
cycle ``Cr``, the first cycle with ``rst_n`` high again, where the block must
ignore it, and the samples after it follow every six cycles from there. The
next sample, in cycle ``Cr + 6``, is sample 0 of the block after reset. ``rep_valid`` (with the first word after
the barrier) and ``map_ready`` are also high in that first cycle.

Timing of packets in the model
------------------------------

The model places each T0 at its sample and each packet at the cycles in which
the bench sends it, with ``rep_ready`` low for one cycle after each header and
while a replica waits for its bank. It refuses to write a case in which a
replica or configuration packet completes within 16 cycles of a T0, because
the outcome would then depend on cycle detail that the model does not keep.
