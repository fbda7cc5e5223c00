Lourmarin-DDM specification
===========================

Lourmarin-DDM turns a stream of 4-bit complex samples into a delay-Doppler
map for two ranging codes, the wide open-service code (code A) and the
authorized code (code B). Each window of 256 samples is transformed once,
multiplied by the conjugate replica spectrum of each enabled code and
transformed back. The first 32 lags of each inverse transform are rotated by
16 Doppler phasors and accumulated coherently, and the power of each bin is
accumulated into a 32 by 16 map for each code. The block runs on one clock,
``clk``, at 122.76 MHz (8.145 ns), which is six cycles per input sample. It is
hardened flat as the level ``ddm`` with top module ``ddm``, because the chip
places four copies of it as a hard macro beside the channel hub.

The ports, packet formats, frame format and the behaviour seen at the ports
are given in the Lourmarin-DDM interface document. This document explains how
the block works inside and why it is sized as it is. The Python reference
model (``model/``) defines every rounding and agrees with the RTL bit for bit.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Storage
   * - sample input
     - ``ddm_sample_in``
     - registers ``smp_*``, packs two samples a word, writes and reads the
       window ring
     - window ring, ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - FFT engine
     - ``ddm_fft``
     - radix-2² single-path delay feedback, one point a cycle, forward and
       inverse
     - 128-word delay in ``RM_IHPSG13_2P_256x32_c2_bm_bist``, shorter delays
       in flops
   * - replica input
     - ``ddm_replica_in``
     - parses ``rep_*`` packets, writes the replica banks, holds the shadow
       configuration registers
     - replica A and B, two ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - correlator
     - ``ddm_correlate``
     - writes the window spectrum, reads spectrum and replica in bin order,
       one conjugate multiplier for both codes, feeds the engine
     - spectrum, ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - lag capture
     - ``ddm_lag_buffer``
     - keeps the first 32 lags of each inverse transform, one buffer a code
     - flops, 32 x 24 bits a code
   * - zoom
     - ``ddm_zoom``
     - phasor generator, one complex multiply-accumulate a code, dump of
       finished blocks
     - accumulators A and B, two ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - map
     - ``ddm_map``
     - magnitude squared, saturating add, frame readout on ``map_*``
     - map, ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - sequencer
     - ``ddm_sequencer``
     - window schedule, window record, engine arbitration, clock-gate enables,
       status counters
     - flops

Every SRAM, clock gate and synchronizer sits behind a wrapper
(``ddm_sram_1p_256x32``, ``ddm_sram_2p_256x32``, ``ddm_sram_2p_512x32``,
``ddm_sram_1p_512x64``, ``ddm_clock_gate``, ``ddm_reset_sync``). The SRAM
wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs to 0, write
whole words (bit mask all ones), and hold the memory enables low while
``scan_en`` is high. The two-port macros have no collision logic, so no unit
may read and write one address of a two-port macro in the same cycle. The RTL
asserts this in the wrappers.

The FFT length is the top parameter ``FFT_POINTS``, 256 or 128. The lag count
and the window advance follow it (32 lags and 224 samples, or 16 lags and 112
samples). The macros keep their sizes in both cases.

Number formats
--------------

All values are two's complement unless stated.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - input sample
     - 4-bit I and 4-bit Q
   * - engine data, spectrum, lags
     - 12-bit I and Q
   * - twiddle factors
     - 12-bit I and Q, scale 2048
   * - replica spectrum
     - 10-bit I and Q
   * - Doppler phasors
     - 10-bit I and Q, scale 511
   * - phase
     - 16-bit unsigned, one turn is 65,536
   * - accumulators
     - 24-bit I and Q
   * - map entries
     - 32-bit unsigned, saturating

Rounding is round half up everywhere: a value is shifted right by ``s`` bits
as ``(x + 2**(s-1)) >> s`` with an arithmetic shift. Saturation to 12 bits
clamps to the range -2048 to 2047.

Forward transform
~~~~~~~~~~~~~~~~~

A sample (I, Q) enters the engine as ``(I << 7, Q << 7)``. The largest input
magnitude is then 8·√2·128 = 1448, below 2047. Every butterfly in the forward
pass halves its result, and a twiddle multiplication preserves magnitude, so
no value in the forward pass can exceed the input magnitude plus rounding, and
the first twiddle multiplier (after stage 2) cannot overflow. The forward gain
is 1/256.

The engine computes a radix-2² decimation-in-frequency transform. For
``N = FFT_POINTS = 2**n``, stage ``s`` (1 to n) has span ``D = 2**(n-s)``.
Stages are taken in pairs (1 and 2, 3 and 4, and so on). For the pair that
starts at stage ``s`` the block size is ``B = 2*D`` and the quarter size is
``Q = B/4``. Working on the array of points in input order, within each block
of ``B`` points:

1. First stage of the pair (BF2I): for ``i`` in 0 to ``B/2 - 1``, with
   ``a = x[i]`` and ``b = x[i + B/2]``, the upper output is ``a + b`` and the
   lower output is ``a - b``.
2. Second stage (BF2II): within each half of the block, for ``i`` in 0 to
   ``Q - 1``, with ``c = y[i]`` and ``d = y[i + Q]``: in the upper half the
   outputs are ``c + d`` and ``c - d``; in the lower half ``d`` is first
   multiplied by -j, so the outputs are ``(c.re + d.im, c.im - d.re)`` and
   ``(c.re - d.im, c.im + d.re)``. The -j is folded into the adders, so it
   adds no rounding or saturation of its own.
3. Each butterfly output is computed at 13 bits, then halved with rounding
   (where the schedule halves) and saturated to 12 bits.
4. Twiddle: a point at position ``m`` of the block, with quarter ``q = m // Q``
   and ``r = m % Q``, is multiplied by ``W_B**e`` with ``e`` = 0, 2r, r, 3r for
   ``q`` = 0, 1, 2, 3, where ``W_B = exp(-2πj/B)``. No twiddle follows the
   last pair (``B = 4``). Where ``e = 0`` the multiplier is bypassed, because a
   12-bit twiddle cannot hold +1.

Where ``n`` is odd (128 points) the last stage stands alone as a plain
radix-2 stage of span 1. The 256-point engine has twiddle multipliers after
stages 2, 4 and 6.

The twiddle constant for exponent ``e`` of block size ``B`` is
``(floor(2048·cos(2πe/B) + 0.5), floor(-2048·sin(2πe/B) + 0.5))``. The
product is ``(x.re·w.re - x.im·w.im, x.re·w.im + x.im·w.re)``, shifted right
by 11 with rounding and saturated to 12 bits. The multiplier is pipelined over
two cycles, products first and then the sum, rounding and saturation.

The engine output leaves in bit-reversed order: output position ``p`` holds
bin ``bitrev(p)``. It is written to the spectrum buffer at address
``bitrev(p)``, so the spectrum is read back in natural bin order.

Inverse transform and correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse transform runs on the same engine by conjugating its input and its
output. For bin ``k``, with spectrum ``S`` and replica ``R`` of one code, the
correlator feeds the engine with ``conj(S·conj(R)) = conj(S)·R``::

    u.re = S.re·R.re + S.im·R.im
    u.im = S.re·R.im - S.im·R.re

shifted right by 8 with rounding and saturated to 12 bits. The inverse pass
halves only in the first stage of each pair (stages 1, 3, 5 and 7), a gain of
1/16, and saturates every stage output. Halving every stage would put the
lags below the engine's own rounding noise, because correlation noise grows
only 16 times over 256 points. A lag is the conjugate of the engine output,
``(y.re, sat12(-y.im))``, so conjugation of -2048 saturates to 2047.

Lags 0 to 31 are the engine outputs at positions ``8m`` for ``m`` = 0 to 31,
and position ``8m`` holds lag ``bitrev5(m)``. We call ``m`` the lag position.
The lag buffers and the zoom keep the lags in lag-position order. With 128
points the lags are the 16 outputs at positions ``8m``, ``m`` = 0 to 15, and
position ``8m`` holds lag ``bitrev4(m)``.

Zoom
~~~~

The 16 Doppler bins of a coherent block lie on a grid set by two
configuration fields, the centre step ``c`` and the bin spacing ``s``, both
signed 16-bit phase steps per window. For the ``n``-th window of a coherent
block (``n`` from 0) and bin ``b`` (0 to 15) the phase is::

    phase = (n·c + (b - 8)·n·s) mod 65536

The phasor index is ``((phase + 128) >> 8) mod 256`` and the phasor is
``P = (C[index], -S[index])`` with ``C[i] = floor(511·cos(2πi/256) + 0.5)`` and
``S[i] = floor(511·sin(2πi/256) + 0.5)``. Bin 8 is the centre of the grid.

Each lag ``L`` is multiplied by the phasor of each bin::

    p.re = (L.re·P.re - L.im·P.im + 128) >> 8
    p.im = (L.re·P.im + L.im·P.re + 128) >> 8

A product component is at most 2048·511·2/256 = 8176 in magnitude. The
longest coherent block is 256 windows, so a sum stays below 2,093,312 and
the 24-bit accumulators cannot overflow. The bound would allow blocks of up to
1,024 windows; the coherent-length field stops at 256.

Power and map
~~~~~~~~~~~~~

A finished coherent sum ``A`` gives the power ``(A.re >> 8)**2 + (A.im >> 8)**2``
from the top 16 bits of each part (arithmetic shift, no rounding). The power is
at most 2**31, so it fits 32 bits. The first dump of an incoherent block
writes the power into the map, and later dumps add it with saturation at
2**32 - 1.

Window schedule
---------------

Windows are counted in slots. Slot ``w`` covers the 256 samples starting at
sample ``224·w + offset``, where ``offset`` is the lag offset in force
(0 to 223) and samples are numbered from 0, the first sample accepted after
reset. T0 of a window is the cycle in which its last sample (sample
``224·w + offset + 255``) has just been registered at the input. Samples
arrive at most once every six cycles, so consecutive T0 are at least 1,344
cycles apart.

With ``L`` the engine latency (first input point to first output position)
the steps of one window are:

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - forward input, ring read
     - T0 + 4
     - T0 + 260
   * - spectrum written
     - T0 + 4 + L
     - T0 + 260 + L
   * - inverse input, code A
     - T0 + 264 + L
     - T0 + 520 + L
   * - inverse input, code B
     - T0 + 520 + L
     - T0 + 776 + L
   * - lags of code A complete
     -
     - T0 + 512 + 2L
   * - lags of code B complete
     -
     - T0 + 768 + 2L
   * - zoom pass, both codes
     - T0 + Z
     - T0 + Z + 1024, plus pipeline
   * - next window's forward input
     - T0 + 1348 or later
     -

The engine takes transforms in bursts of 256 points. Bursts follow each other
either back to back or after a gap of at least 128 cycles, so that every
stage has drained its delay line before the next burst. The inverse bursts of
a code that is disabled or has no replica for the window are left out, and
the engine is idle in their place. The exact values of ``L`` and ``Z`` are
fixed by the RTL and given in the section on final latencies below.

Two windows are in flight at once, since a window's zoom pass runs while the
next window is transformed. The settings in force are therefore copied into a
window record that travels with the window through every unit, and a dump
uses the record of the block that it dumps.

Lag-buffer release
~~~~~~~~~~~~~~~~~~

The zoom visits entries in the order ``e = 16·m + b`` (lag position ``m``,
bin ``b``), two cycles an entry, so lag position ``m`` is last read at
``T0 + Z + 32·m + 31`` plus pipeline. The next window rewrites lag position
``m`` of code A at ``T0' + 264 + 2L + 8m`` or later, with ``T0' ≥ T0 + 1344``.
The release must come first for every ``m``; the worst case is ``m = 31``. The
RTL asserts that no lag is rewritten before its last zoom read.

Lag offset changes
~~~~~~~~~~~~~~~~~~

A lower lag offset would bring T0 closer than 1,344 cycles to the last one, so
a decrease of ``D`` samples takes effect by skipping one slot. The next window
then starts ``448 - D`` samples after the last. The skipped slot keeps its
number, so window numbers always count 224-sample slots, as the hub counts
them. A replica for the skipped slot is discarded as soon as the skip is
decided, so that the replica for the next slot can load in time. The skip is
counted in the frame header. An increase needs no skip.

Blocks and frames
-----------------

A coherent block is ``N`` windows (1 to 256) and an incoherent block is ``M``
coherent blocks (1 to 1,024). ``N`` and ``M`` are common to both codes, since
the zoom runs both codes in lockstep and each map word holds both codes.

The zoom pass runs in every window in which a code is enabled, and in the
first window after a block in which a code was enabled. For each code the
pass does the following at entry ``e``:

* In the first window of a coherent block, the accumulator is read and then
  written with the product. The value read is the finished sum of the previous
  block, and it is dumped to the map if the code was enabled in that block.
* In any other window the product is added to the accumulator.
* If the code is enabled but has no replica for the window, the product is
  zero. The window still counts in its block, so a missing replica never
  merges two coherent blocks.
* If the code is disabled in the window, its accumulator is not written.

Whether a code was enabled in the previous block is recorded in that block's
window record. Reset clears the records, so neither power-up contents nor a
disabled code's leftovers reach the map. When a code is switched off, the
first window of the next block still dumps its last block.

The first dump of an incoherent block writes the map, and later dumps add to
it, so the map is never cleared. A code that was disabled in the dumped block
writes 0 at the first dump and adds 0 at later ones.

After the pass that makes the last dump of an incoherent block, the map holds
a finished frame. The map unit reads it out on ``map_*`` in the cycles in
which the zoom does not use the map (all cycles outside dump passes, and the
read cycles of a pass that only writes the map). The zoom never stalls. A
frame stays readable until the first dump of the next incoherent block
overwrites it, entry by entry. If that dump is about to write an entry that
has not been read out, the frame is truncated: the words already fetched are
sent and a trailer word ends the frame. The hub must therefore take a frame
within the time of one coherent block; at ``N = 1`` a hub that takes one word
a cycle never truncates.

Replicas and configuration
--------------------------

Each code has two replica banks of 256 words in its two-port macro. The
active bank serves the windows being correlated and the idle bank receives the
next replica. A replica packet is written straight into the idle bank of its
code and marked valid, with its window number, only when its last word
arrives at the correct length. While the idle bank holds a valid replica for a
future window, ``rep_ready`` stays low after the header of a further replica
for that code, so a hub that runs ahead is held back rather than losing a
replica.

At T0 of slot ``w`` each code looks at its idle bank. A valid replica numbered
``w`` swaps the banks. A valid replica numbered below ``w`` is stale and is
discarded. A replica numbered above ``w`` stays. A code that is enabled and has
no replica numbered ``w`` at T0 is skipped for the window (its products are
zero) and the skip is counted. A replica that completes with a number below
the next slot to be processed is discarded at once.

Configuration packets set shadow registers. The Doppler grid and the lag
offset are copied into the window record at the next boundary of a coherent
block; the code enables and the integration lengths at the next boundary of
an incoherent block. The record of a window is built at the T0 of the window
before it, because the lag offset decides where the next window ends.

Samples are packed and written to the window ring whenever ``smp_valid`` is
high, also with both codes disabled, so the first window after an idle period
transforms the 256 samples that ended at its T0.

Clocking and clock gating
-------------------------

One clock, one domain. Clock gates are ``sg13g2_slgcp_1`` cells behind
``ddm_clock_gate``, with the test enable ``SCE`` on ``scan_en``. Gates sit at
unit level and below: one for each FFT stage and each word of its 64- and
32-word circular buffers, one for the correlator, one for each code's lag
buffer and multiply-accumulate, and one for each register group of eight or
more flops. At least 90% of the flops are behind a gate. Every enable is a
flop output or at most two gate levels from registered state, because the
gate's clock arrives earlier than the clock of its registers.

Reset
-----

``rst_n`` is asserted asynchronously and released through ``ddm_reset_sync``
(two flops), which ``test_mode`` bypasses. Reset returns every register,
including the shadow configuration, to its default. While reset is held, and
in the cycle that releases it, ``rep_ready`` and ``map_valid`` are low and
``smp_valid`` is ignored.

Scan
----

Scan is full, with mux-D flops (``sg13g2_sdfrbpq_1``) in eight chains
balanced within 10%, stitched by placement. No chain ends on a synchronizer's
first stage. The scan ports stand in the RTL, with ``scan_out`` tied low, and
the flow rewires them.
