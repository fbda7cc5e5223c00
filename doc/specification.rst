Lourmarin-DDM specification
===========================

Lourmarin-DDM turns a stream of 4-bit complex samples into a delay-Doppler
map for two ranging codes, the wide open-service code (code A) and the
authorized code (code B). Each window of ``FFT_POINTS`` samples is
transformed once, multiplied by the conjugate replica spectrum of each enabled
code and transformed back. The first ``FFT_POINTS/8`` lags of each inverse
transform are rotated by 16 Doppler phasors and accumulated coherently, and the
power of each bin is accumulated into a map of those lags by 16 bins for each
code. The block is built with ``FFT_POINTS = 128`` (16 lags, a map of 16 by
16), for the reason given under Build size. The text below describes the
256-point design of the plan, which the RTL also builds, and gives the
128-point figures wherever they differ. The block runs on one clock,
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

Build size
~~~~~~~~~~

The plan puts the block at about 32,000 placed cells and lets the first
synthesis choose the FFT length that comes nearest. That synthesis (Yosys with
the slow-corner Liberty, scan flops in, recorded in runs/) gave:

.. list-table::
   :header-rows: 1

   * - ``FFT_POINTS``
     - Logic cells without buffers and ties
     - Flops
     - Logic area
   * - 256
     - 44,444
     - 7,955
     - 0.915 mm²
   * - 128
     - 38,298
     - 5,525
     - 0.700 mm²

Ties, the repair buffers and the clock tree come on top of both, so 128
points comes nearer 32,000 and the block is built at 128. The window then
advances 112 samples, T0 comes every 672 cycles, there are 16 lags, the lag
offset runs from 0 to 111, a replica is 128 words, and a frame holds 512 data
words. The sample throughput and the limits on window spacing (at most 1,344
cycles) and latency (at most 2,688 cycles) are unchanged.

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
clamps to the range -2048 to 2047. Note that a halved butterfly output can
still saturate: a difference of 4,095 halves to 2,048, which clamps to 2,047.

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
two cycles. In the first, the radix-4 Booth rows of both products are reduced
to two carry-save words, with the rounding constant entered as one more row.
In the second, the two words are added, shifted and saturated. The conjugate
multiplier and the zoom's products and squares are built the same way.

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
1/16, and saturates every stage output. With 128 points the lone stage 7
halves too, so the gain is again 1/16. Halving every stage would put the
lags below the engine's own rounding noise, because correlation noise grows
only 16 times over 256 points. A lag is the conjugate of the engine output,
``(y.re, sat12(-y.im))``, so conjugation of -2048 saturates to 2047.

The model's scaling report (``python3 model/report_scaling.py``, 4,000
windows of 4-bit noise at σ 2.5 codes carrying a code at 0.5 codes, replica
peak 511) compares the two schedules against floating point:

.. list-table::
   :header-rows: 1

   * - Inverse halving
     - Lag noise
     - Rounding error
     - Lag 0 bias
     - Bias / noise
     - SNR loss
   * - stages 1, 3, 5, 7 (gain 1/16)
     - 17.2 LSB
     - 2.1 LSB
     - +7.6 - 7.6j LSB
     - 0.44
     - 0.10 dB
   * - every stage (gain 1/256)
     - 1.1 LSB
     - 1.1 LSB
     - +2.0 - 2.0j LSB
     - 1.86
     - 3.08 dB

The bias comes from rounding half up and is the same in every window, so in a
Doppler bin whose phase does not turn it adds ``N`` times while the noise adds
``√N`` times. At ``N = 91`` it stands about four noise deviations above the
floor at lag 0. This happens only when the grid holds a bin with zero rotation
(``c + (b - 8)·s = 0`` modulo one turn), which the hub avoids by keeping the
specular Doppler off zero or by reading lag 0 of that bin with care. Odd lags
carry up to 6.2 LSB of bias too.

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
longest coherent block is 256 windows, so a sum stays within 2,093,056 and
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
cycles apart (672 cycles in the 128-point build, where a slot is 112
samples).

The engine latency ``L``, from the cycle in which input point 0 enters to the
cycle in which output position 0 leaves, is 270 cycles at 256 points: one
input register, ``D + 1`` cycles for each stage of delay ``D``, and two cycles
for each of the three twiddle multipliers (``L = 1 + (N - 1) + log2 N + 6``).
The steps of one window, from the RTL and measured in simulation, are:

.. list-table::
   :header-rows: 1

   * - Step
     - First cycle
     - Last cycle
   * - forward input, ring read
     - T0 + 4
     - T0 + 259
   * - forward output, spectrum written
     - T0 + 274
     - T0 + 529
   * - inverse input, code A
     - T0 + 534
     - T0 + 789
   * - inverse input, code B
     - T0 + 790
     - T0 + 1045
   * - lags of code A captured
     - T0 + 806
     - T0 + 1054
   * - lags of code B captured
     - T0 + 1062
     - T0 + 1310
   * - ``pass_start`` (``Z = 1061``)
     - T0 + 1061
     - T0 + 1061
   * - zoom pass, both codes
     - T0 + 1062
     - T0 + 2085
   * - last accumulator write
     -
     - T0 + 2089
   * - first frame word, when the pass ends a frame
     - T0 + 2097
     -
   * - next window's forward input
     - T0 + 1348 or later
     -

Lag position ``m`` of a code reaches its buffer two cycles after the engine
puts it out, so code B's lag ``m`` lands at ``T0 + 1062 + 8m``. The sequencer
raises ``pass_start`` in cycle ``T0 + Z`` (``Z = 2L + 2·256 + 9``), and the
zoom pass runs from the next cycle, exactly when code B's lag position 0
lands. From there the zoom reads position ``m`` from ``T0 + 1062 + 32m``,
which leaves ``24m`` cycles of slack. The latency from T0 to the last zoom
update is 2,089 cycles, against the limit of 2,688, and a frame's first word
leaves eight cycles later, at T0 + 2097.

In the 128-point build the same rules give ``L = 141`` and ``Z = 547``. The
forward input runs from T0 + 4 to T0 + 131, inverse A from T0 + 277 and
inverse B from T0 + 405, code B's lag ``m`` lands at ``T0 + 548 + 8m``, the zoom
pass covers T0 + 548 to T0 + 1059 (256 entries), the last accumulator write is
at T0 + 1063, and a frame's first word leaves at T0 + 1071. The next T0 comes
672 cycles after the last.

The engine takes transforms in bursts of 256 points. Bursts follow each other
either back to back or after a gap of at least 128 cycles, so that every
stage has drained its delay line before the next burst. The forward burst
runs only if some code is enabled in the window, and an inverse burst only
for a code that is enabled and has its replica. The engine is idle in the
place of a burst that is left out.

Two windows are in flight at once, since a window's zoom pass runs while the
next window is transformed. The settings in force are therefore copied into a
window record that travels with the window through every unit, and a dump
uses the record of the block that it dumps.

Lag-buffer release
~~~~~~~~~~~~~~~~~~

The zoom visits entries in the order ``e = 16·m + b`` (lag position ``m``,
bin ``b``), two cycles an entry, so lag position ``m`` is last read at
``T0 + 1093 + 32m``. The next window's lag position ``m`` of code A lands at
``T0' + 806 + 8m``, with ``T0' ≥ T0 + 1344``. The margin is therefore
``1056 - 24m`` cycles between the last read and the new lag, smallest at
``m = 31``, where it is 312 cycles (152 cycles at 128 points). The RTL
asserts that no lag is rewritten before its last zoom read, with a flag for
each lag that the zoom has yet to read, since code B's lags are still being
written while the pass reads the first positions.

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
the next slot to be processed is discarded at once. This includes a replica
whose last word is taken in the cycle of T0 of its window, because that T0
has already stepped the slot, and one for the slot that the record built at
that T0 skips. Neither holds the header of the next replica of its code.

Configuration packets set shadow registers. The Doppler grid and the lag
offset are copied into the window record at the next boundary of a coherent
block; the code enables and the integration lengths at the next boundary of
an incoherent block. The record of a window is built at the T0 of the window
before it, because the lag offset decides where the next window ends. Header 2
of a frame carries no grid. Its bit 3 marks a grid or offset change inside
the incoherent block, and bits 1:0 give the layout revision (Release 1.2:
mixed-settings status).

Samples are packed and written to the window ring whenever ``smp_valid`` is
high, also with both codes disabled, so the first window after an idle period
transforms the 256 samples that ended at its T0.

Clocking and clock gating
-------------------------

One clock, one domain. Clock gates are ``sg13g2_slgcp_1`` cells behind
``ddm_clock_gate``, with the test enable ``SCE`` on ``scan_en``. Gates sit at
unit level and below: one for each FFT stage and each word of its 64- and
32-word circular buffers, one for the correlator, one for each code's lag
buffer (one for each lag) and multiply-accumulate, and one for each register
group of eight or more flops. Where the two codes share a register or a macro
word, code B's part has a gate of its own, so that it stays still while code B
is off. The upper halves of the map's capture register and of its three
readout slots load only for a frame with code B (a dump read loads both
halves), and the readout sends zero for code B's words of any other frame,
whose upper halves are then stale. Code B's accumulator has its own copy of
the address and write strobe, clocked only in passes that enable or dump code
B. At least 90% of the flops are behind a gate.
Fine gates stand below a unit gate where a unit is idle for long stretches
and its fine gates lie close together (the lag buffers and the FFT ring
words), so that the free-running clock reaches few sinks. The zoom's gates
are spread over its whole area, and a gate below its pass gate put its
multiply-accumulates a whole subtree (1 ns at the slow corner) behind every
other flop, so they take the free clock and the pass gate's enable in their
own instead: they open in the same cycles, one gate deep. Three gates take their
enable from an input port instead of registered state (``rep_valid``,
``smp_valid``, ``map_ready``), each through at most one gate. Their slack
is smallest from ``map_ready`` (0.39 ns at the slow corner at the clock-tree
stage of run 08), and sign-off timing judges it.
Two further rules follow from the power estimate below: no more than about
230 flops may be clocked in every cycle, and the power and map-add path of a
code that is disabled must not be clocked, or the open-service ratio rises to
about 72%. Every enable comes from registered state, and its path must meet
setup at the slow corner against the gate's clock, which arrives earlier than
the clock of its registers. The tree stage and sign-off time these paths as a
group of their own.

Above the gates the clock toggles in every cycle of every workload, so that
part of the tree follows its sinks instead of the die. The tree builder makes
only the trees below the 146 gates. ``clk`` keeps a root buffer, the
builder's long-wire repeaters and one buffer for each group of up to eight
sinks, and the branches are balanced with small delay cells below the gates
(run 08).

Every flop and gate clock pin may see at most 150 ps at the typical corner.
The tree stage has only estimated wires, so it works at the slow corner with
two ratios taken from the routed blocks of runs 10 and 16 (run 16 rebuilt
the layout of run 14, release 1.1's first candidate, with the same figures)
and their extracted parasitics. A
leaf net with a pin more than 200 µm from its driver whose box overlaps a
macro or its pin halo routed round the macro. Such nets took up to 3.4 times
their estimated wire capacitance and reached up to 2.6 times their estimated
slew (0.43 ns at the slow corner at ``u_zoom.bin_phase[11]``, run 10). A
leaf net with a pin on the far side of a macro from its driver routed round
it too, however short the straight line: in run 16 the driver of
``clknet_2_2__leaf_u_fft.input_clk`` stood under the south edge of the
sample ring macro and ``u_fft.input_valid`` above its north edge, 197 µm
away, and that pin reached 2.0 times its estimated slew (0.085 ns estimated,
0.172 ns routed). Every other leaf net stayed within 1.12 times its
estimated slew in run 10 and 1.16 times in run 16, counting the pins from
0.12 ns up. At the typical corner no flop or gate clock pin read more than
0.84 of its slow-corner slew. The tree stage therefore does two things:

* a leaf net below a gate that has such a far pin across a macro, or a pin
  on the far side of a macro from its driver, is split into groups of at
  most 150 µm, each with a buffer beside it, so that no clock pin stays on
  the net that crosses the macro. A pin is on the far side when the box
  between it and the driver overlaps the macro, with one end beyond an edge
  and the other past the macro's middle: the tree builder places its
  buffers before they are legalized, some over a macro's edge, and
  legalizing takes each to the nearer side
* every leaf buffer takes the smallest size whose estimated slew at its flop
  and gate pins stays within 0.145 ns at the slow corner

Routed, a pin then stays within 0.145 x 1.16 = 0.168 ns at the slow corner,
below the 0.17 ns at which the ECO rebuilds a leaf net, and within
0.168 x 0.84 = 0.141 ns at the typical corner. The ECO's rebuild stays in the
flow as a safety net. The free tree is left out of the split, because its long
nets drive only gates and a buffer there would toggle in every cycle of every
workload. Those gates can still see a slow edge on their clock pin (up to
0.23 ns at the typical corner in run 10).

Ungated flops whose loads are only gate enables, reset pins, scan inputs or
other such flops are left out of the branch balance and keep the early clock
of the free tree. They feed gates whose own clock comes early, so delay cells
in front of them would only take setup margin and toggle in every workload.
In the current RTL these are the read strobes of the eight SRAM wrappers
(``read_issued``, run 30). The two flops of the reset synchronizer and the
replica parser's ``config_last`` also reach the data input of
``settings_written`` (through ``shadow_load``), so the tree balances them like
other flops. In release 1.1's RTL they fed only gates and reset pins and kept
the early clock too (the synchronizer into the readout gate's enable had
missed setup by 0.57 ns at the tree stage before repair with delay cells in
front of it).

In release 1.1's layout (run 18) the reset tree below the synchronizer was
built by placement's fanout repair from ``sg13g2_buf_1`` cells with edges of
up to 0.58 ns at the slow corner, six of them in series on the way to the
readout gate. With the early clock these drivers did not limit setup or
recovery, and the limit was the removal check at the fast corner on the
shortest branch, three logic cells and no buffer from the synchronizer to
``u_zoom.stage[2]``. In run 30, with the synchronizer balanced, the reset
paths keep 1.6 ns of recovery slack at the slow corner.

SRAM interface timing
---------------------

Every macro input (address, data and enables) is driven from a flop, and every
read lands in the capture register of its wrapper with no logic in between. The
macros need their inputs held for a long time after the clock edge, longer than
the clock-to-output of the flops that drive them. We therefore clock every
macro a time ``t`` ahead of its interface flops, which are the flops that
drive its pins and its capture register. The figures in this section are
printed by ``scripts/sram_timing.py``, which reads them from the kit's Liberty
files.

The slow corner is 1.08 V and 125 °C for macros and cells alike. The fast
corner is 1.32 V, with the macros at -55 °C and the cells at -40 °C, because the
kit has no SRAM Liberty at -40 °C. The fast corner needs far less advance than
the slow one, so this mismatch does not affect the choice of ``t``.

Every table is read at a slew of 0.1 ns on clock and data pins and at a load of
10 fF on each output, which is one pin and a short wire. Values between table
points are interpolated. A light load gives the shortest clock-to-output and is
therefore the worst case for hold.

Kit figures
~~~~~~~~~~~

The address and enable pins have the same figures on all four macros (ns):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``A_ADDR``, ``B_ADDR``
     - -0.60
     - 0.85
     - -0.18
     - 0.34
   * - ``MEN``
     - 0.45
     - 0.38
     - 0.21
     - 0.18
   * - ``WEN``
     - 0.44
     - 0.38
     - 0.20
     - 0.17
   * - ``REN``
     - 0.12
     - 0.41
     - 0.08
     - 0.19

The data pins and the read access time differ between macros. The bit mask has
the same figures as the data pins and is tied high in every wrapper. The table
gives the longest access at the slow corner and the shortest at the fast
corner, since those are the values the checks use (ns):

.. list-table::
   :header-rows: 1

   * - Macro
     - Used for
     - Access, slow
     - Data setup / hold, slow
     - Access, fast
     - Data setup / hold, fast
   * - 1P_256x32
     - window ring
     - 5.19
     - -0.69 / 0.85
     - 1.87
     - -0.17 / 0.30
   * - 2P_256x32
     - FFT delay, spectrum
     - 5.32
     - -0.81 / 0.98
     - 1.91
     - -0.21 / 0.34
   * - 2P_512x32
     - replicas A and B
     - 6.62
     - -0.81 / 0.98
     - 2.38
     - -0.21 / 0.34
   * - 1P_512x64
     - accumulators A and B, map
     - 6.48
     - -0.77 / 0.99
     - 2.35
     - -0.20 / 0.35

The flops, with the functional (``SCE`` low) arcs of the scan flop (ns):

.. list-table::
   :header-rows: 1

   * - Cell
     - Corner
     - Clock to Q
     - Setup
     - Hold
   * - ``sg13g2_sdfrbpq_1``
     - slow
     - 0.37
     - 0.34
     - -0.24
   * - ``sg13g2_sdfrbpq_1``
     - fast
     - 0.17
     - 0.14
     - -0.10
   * - ``sg13g2_dfrbpq_1``
     - slow
     - 0.32
     - 0.21
     - -0.06
   * - ``sg13g2_dfrbpq_1``
     - fast
     - 0.15
     - 0.09
     - -0.03

After scan replacement every flop is an ``sg13g2_sdfrbpq_1``. We still take the
shorter clock-to-output of the two cells for hold and the longer setup for the
read path, so the numbers hold for either mapping.

The wrappers tie ``A_DLY`` and ``B_DLY`` to 1. No arc in the Liberty files
depends on these pins, so we take the figures as valid for that setting.

Checks
~~~~~~

The checks use the period of 8.145 ns, a setup uncertainty of 0.25 ns, a hold
uncertainty of 0.05 ns and a 5% derate on cells and nets (1.05 on late paths,
0.95 on early ones). Wire delay is taken as zero, which is the worst case for
hold. Four paths touch a macro, and the advance ``t`` helps two of them and
hurts the other two.

The read path runs from the macro clock through the access time into the
capture register. The advance helps it::

    read slack = 8.145 - 0.25 - setup(flop) - 1.05·access + t

The hold at a macro input is set by the flop that drives it. The advance helps
here as well, and this check sets the lower bound::

    t >= hold(macro pin) + 0.05 - 0.95·clock_to_q(flop)

The read data must also hold at the capture register, which now sees it ``t``
earlier. This sets the upper bound::

    t <= 0.95·access(fast) - hold(flop) - 0.05

Finally the logic between an interface flop and a macro input loses ``t`` from
its budget::

    input budget = 8.145 - t - 0.25 - setup(macro pin) - 1.05·clock_to_q(flop)

The script prints these per macro and corner. At ``t`` = 1.0 ns:

.. code-block:: text

   macro      corner  read slack at 0  at 1.00  read hold at 1.00  input budget at 1.00  least advance
   1P_256x32  slow              2.103    3.103            3.829               6.058        0.598 DIN
   1P_256x32  fast              5.754    6.754            0.757               6.510        0.244 ADDR
   2P_256x32  slow              1.968    2.968            3.952               6.058        0.726 DIN
   2P_256x32  fast              5.720    6.720            0.788               6.510        0.244 ADDR
   2P_512x32  slow              0.605    1.605            5.185               6.058        0.724 DIN
   2P_512x32  fast              5.217    6.217            1.243               6.510        0.244 ADDR
   1P_512x64  slow              0.751    1.751            5.053               6.058        0.738 DIN
   1P_512x64  fast              5.255    6.255            1.208               6.510        0.257 DIN

   advance window 0.738 to 1.757 ns

Without an advance, the data pins fail hold by about 0.7 ns at the slow corner
(a hold of 0.99 ns against a clock-to-output of 0.32 ns). The read path of the
two 512-word macros then keeps only 0.61 ns and 0.75 ns of slack, and that
slack must also pay for the wire from the macro pins to the capture register.
This is why no logic may sit between a macro output and its capture register.

The input budget is about 6 ns at either corner, so logic in front of the
macros (the scan-enable gating in the wrappers and any address multiplexer) is
not what limits ``t``.

Chosen advance
~~~~~~~~~~~~~~

The kit figures allow an advance between the least advance of each type in
the table above (0.60 to 0.74 ns, set by the data hold at the macro pins at
the slow corner) and 1.76 ns (the read-data hold of the window ring at the
fast corner). Within that window each macro takes the least advance that its
own paths need at the clock-tree stage, plus 0.15 ns, the error that the tap
search accepts.

The need comes from the slacks of the macro's paths at the tree stage before
repair, with the advance ``t0`` that the tree gave the macro. The tree moves
a macro clock at the fast corner by a fraction ``r`` of its move at the slow
corner (0.42 to 0.50, from the macro's advance at both corners). A path is
met when its slack is at least 0.05 ns, the margin of hold repair::

    need = max(least advance, t0 - (hold_in,fast - 0.05) / r,
               t0 - (hold_in,slow - 0.05), t0 - read setup)
    t    = need + 0.15

Here ``hold_in`` is the worst hold slack into the macro pins and ``read
setup`` the worst setup slack from the macro clock into the capture register.
We took the larger need of two trees built on run 10's placement, the tree of
run 10 and the same stage with the leaf rule and the early flops described
under Clocking and clock gating:

.. list-table:: Advance at the slow corner (ns)
   :header-rows: 1

   * - Macro
     - Least advance
     - From hold in, fast
     - From hold in, slow
     - Need
     - Target ``t``
   * - ``u_sample_in.u_ring``
     - 0.60
     - 0.91
     - 0.80
     - 0.91
     - 1.06
   * - ``u_fft.u_delay128``
     - 0.73
     - 0.80
     - 0.86
     - 0.86
     - 1.01
   * - ``u_correlate.u_spectrum``
     - 0.73
     - 0.59
     - 0.47
     - 0.73
     - 0.88
   * - ``u_replica_in.u_bank_a``
     - 0.72
     - 0.39
     - 0.53
     - 0.72
     - 0.87
   * - ``u_replica_in.u_bank_b``
     - 0.72
     - 0.49
     - 0.49
     - 0.72
     - 0.87
   * - ``u_map.u_store``
     - 0.74
     - 0.86
     - 0.77
     - 0.86
     - 1.01
   * - ``u_zoom.u_acc_a``
     - 0.74
     - 0.82
     - 0.79
     - 0.82
     - 0.97
   * - ``u_zoom.u_acc_b``
     - 0.74
     - 0.79
     - 0.72
     - 0.79
     - 0.94

The read setup asks for no advance at all (its bound lies below zero for
every macro), so the hold at the macro inputs sets every need. The upper
bounds lie far off. The read data holds at the capture register by at least
1.3 ns at the fast corner, and the paths into the macros keep at least 2.7 ns
of setup at the slow corner, so a macro could take 2.7 ns more advance before
a path from it needed a hold buffer. Note that no hold buffer sat between a
macro output and its capture register in either tree. The hold buffers that
the advance decides are those in front of the macro inputs, three of them at
the window ring in run 10's tree, where the ring got 0.88 ns.

After clock tree synthesis, the advance at every macro clock pin must lie
between the least advance of its type and 1.6 ns, measured against the clock
at its interface flops. Sign-off timing at both corners remains the final
check.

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

A chain climbs the west half of its vertical strip and comes down the east
half. Each half is stitched as a walk that starts at its lowest flop and steps
to the nearest flop left. A flop on the same clock branch (its clock pin
on the same gate, or on ``clk`` itself) counts 80 µm nearer, and a step down
counts double, so the walk still climbs. Few shift paths then cross between
gates and carry the skew of the tree. A scan input that still fails hold gets
a delay cell of its own right at the pin, because a delay cell on the flop's
output would also slow its functional paths.

Tie cells
~~~~~~~~~

Synthesis maps every flop to the scan flop with an asynchronous reset and
ties ``RESET_B`` high on the flops that have no functional reset. It puts one
tie cell on every constant pin. Run 10 holds 6,479 tie cells, 12.8% of its
50,209 placed cells and 47,022 µm² at 7.26 µm² each. Of these, 4,624 hold the
reset pins of flops, 1,854 hold the constant pins of the macros (BIST inputs,
bit masks, ``A_DLY`` and ``B_DLY``, and the fixed controls and data of the
one-way ports) and one holds a flop's data input. The ties on the scan inputs
are gone by then, since stitching replaces them with the chains.

Placement shares these ties. After global placement and scan stitching, and
before repair and detailed placement, the ties that hold one pin each are
merged into groups, and each group keeps one tie of its own:

* Flop reset pins tied high are grouped around the first free pin, nearest
  first, for as long as the pins fit in 50 µm of half perimeter. The kept tie
  moves to the middle of its pins.
* Constant pins of one value on one macro are taken from west to east, and a
  group closes at 8 pins or at 60 µm along the pin edge. Pins of the other
  value may stand between them. The kept tie moves above the middle of its
  pins, outside the 40 µm pin halo.
* The tie on the flop data input is left alone.

Detailed placement then legalises the kept ties and packs the area of the
removed ones.

No group holds more than 8 pins, the fanout limit that sign-off applies on
this kit. We keep no margin under it, because nothing adds a load to a
constant net after placement. Repair skips constant nets, and a metal-only
change that takes a spare cell into use only removes loads from the spare
ties. No constant net runs across the block, since every group has its own
tie next to it.

The distance limits keep every shared net far inside the antenna rules. The
kit allows metal up to 200 times the connected gate area, summed up the
layers, so a single reset input (0.3276 µm² of gate) already covers about
300 µm of minimum-width Metal2. The tie's own diffusion is on the net from
Metal1 up, which protects the net wherever it is joined to the tie below
the layer in question. A macro pin carries part of the ratio from the
macro's own metal (Antennas). The longest shared net, 108 µm on a
macro, is also shorter than the longest macro tie net of run 10 (163 µm),
which routed with no antenna violation.

The table gives the half perimeter of the tie nets, tie included, from the
placed databases. Run 10's figures come from its final layout, and the shared
ties from ``make place`` on commit d41e57c, whose tie report prints these
lines after detailed placement.

.. list-table::
   :header-rows: 1

   * - Load
     - Run 10 ties / pins
     - Run 10 half perimeter, median / max (µm)
     - Shared ties / pins
     - Shared half perimeter, median / max (µm)
   * - flop reset
     - 4,624 / 4,624
     - 4.8 / 33.0
     - 869 / 4,624
     - 46.6 / 57.2
   * - macro
     - 1,854 / 1,854
     - 52.8 / 162.8
     - 270 / 1,854
     - 78.1 / 108.1
   * - flop data input
     - 1 / 1
     - 4.2 / 4.2
     - 1 / 1
     - 16.4 / 16.4
   * - total
     - 6,479
     -
     - 1,140
     -

Sharing removes 5,339 ties (38,748 µm²). The reset groups are limited by
distance rather than by fanout, with 5.3 pins a tie on average, and the macro
groups hold 6.9. The spare cells add 150 ties of their own (see Spare cells),
so the placed block holds 1,290. The floorplan check counts ties and spares
as cells, so the starting utilization that it reads from the placed block
falls from 52.9% in run 10 to 51.9%, still inside its bound of 51.5%.

Carried on to the layout (``make finish`` on commit d41e57c), the block holds
45,285 placed cells and 0.793 mm² of cells, against 50,209 and 0.829 mm² in
run 10. The router and the ECO found no antenna violation, and the sign-off
checks structure, equiv, placement, routing, lvs and electrical pass on that
layout. The other sign-off checks were not run on it.

Scan stitching still runs on one tie a pin, and it recognises a flop without a
functional reset by the tie on its reset net. That test holds after sharing
as well, because a shared reset net is still driven by a tie. The four-state
reset check names such a flop in the same way.

Spare cells
~~~~~~~~~~~

The block carries spare cells for metal-only changes after tape-out. Right
after the shared ties, placement adds 30 clusters of 12 cells, 360 cells in
all or 1.0% of the 35,740 logic cells of synthesis.

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_inv_2``
     - 2
     - ``A``
   * - ``sg13g2_buf_2``
     - 2
     - ``A``
   * - ``sg13g2_nand2_1``
     - 2
     - ``A``, ``B``
   * - ``sg13g2_nor2_1``
     - 2
     - ``A``, ``B``
   * - ``sg13g2_a21oi_1``
     - 1
     - ``A1``, ``A2``, ``B1``
   * - ``sg13g2_a22oi_1``
     - 1
     - ``A1``, ``A2``, ``B1``, ``B2``
   * - ``sg13g2_mux2_1``
     - 1
     - ``A0``, ``A1``, ``S``
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``D``, ``SCD``, ``SCE``, ``CLK`` low, ``RESET_B`` high
   * - ``sg13g2_tielo``
     - 4
     - none, holds the 26 low inputs above, at most 8 each
   * - ``sg13g2_tiehi``
     - 1
     - none, holds the flop's ``RESET_B``

Every output of a spare is open. Each cell and tie is named
``spare_NN_...``, where ``NN`` is the cluster from 00 to 29, for example
``spare_07_nand2_4``, ``spare_07_flop_11`` or ``spare_07_tielo_0``. The logic
spares are dont-touch, so repair, the clock tree stage and the ECO leave them
alone. The flops are not, because the tree builder stops on a dont-touch flop
(``ODB-0370``). They need no protection, since their clock, scan and data
inputs are constant and nothing times them.

The clusters are spread in proportion to the logic. Placement takes the
placed cells bin by bin, in 100 µm bins and rows of bins from the south, and
puts the cluster anchors at evenly spaced positions in that order. A band with
twice the cells therefore gets twice the clusters. In the placement of commit
e36d75e (``make place THREADS=4``), 17.7% of the placed cells and 5 clusters
stand above y = 1,050 µm (the north band), 45.5% and 14 clusters between 600
and 1,050 µm (the middle channel and the pockets of the north tier), and
36.7% and 11 clusters below (the south channel, the pockets of the middle tier
and the sides of the south tier). Detailed placement legalises each cluster
around its anchor, and no cluster stands in a macro halo, since the halos are
placement blockages and the floorplan check finds no cell inside them.

The spares stand outside full scan and clock gating because they carry no
function. The spare flops are made after scan stitching, so the stitcher never
sees them, and their clock is tied low, so they stand outside the clock tree
and draw no clock power. Sign-off accepts such a flop: its constraint check
counts no register clock pin without a clock, because the tied pin is
constant. Two steps of our own flow read every register and had to leave the
spare flops out. The flow check takes a spare flop's clock pin out of
``check_setup``'s unclocked pins only where its net is driven by an
``sg13g2_tielo``, and fails on any spare flop whose clock is not. The list of
working flops that the clock tree stage balances and the ECO averages leaves
``spare_*`` out.

The scan, gated-flop and floorplan checks leave the ``spare_*`` names out of
their flop counts and hold the spares to their ties instead. A spare flop must
take ``CLK``, ``SCE`` and ``SCD`` from an ``sg13g2_tielo`` and ``RESET_B``
from an ``sg13g2_tiehi``. The floorplan check also requires every input of a
spare to sit on a tie, every output to be open, every spare logic cell to be
dont-touch, no spare flop to be dont-touch and no tie to drive more than 8
pins.

A spare that an ECO takes into use is renamed, a flop to the register name of
synthesis and a logic cell to ``eco1_<function>_<n>``, so the checks judge it
as any working flop. A flop that is not ``spare_*`` and whose ``CLK`` comes
from a tie cell (or from nothing) fails the scan, gated-flop and floorplan
checks, and the floorplan check's scan coverage does not count it. A used
spare flop left off the chains fails the scan check, which names what its
``SCD`` and ``SCE`` take, and the floorplan check's scan enable or coverage.

Antennas
--------

The kit's antenna rule allows metal up to 200 times the gate area that it
joins, summed up the layers, until the net reaches a diffusion (a driver or a
diode). The route stage repairs the routed wires with ``repair_antennas``,
and OpenROAD's ``check_antennas`` then finds no violation, which is what
sign-off's antenna check reads. That check does not see the metal and gates
inside the SRAMs. An SRAM input's gate already carries up to 82.4 of the 200
from the macro's own metal (``A_ADDR[7]`` of the 2P macros: 16.4 µm² on
0.201 µm² of gate, from the macros' LEF views), and a gate that an SRAM
output drives reaches the output's driver only through the macro's metal.
The project's antenna check reads each GDS with the macros' content
(verification plan, Antennas of the GDS).

``ddm256``'s flow (setting ``macro_diodes``) gives every SRAM input pin a
diffusion next to it and every gate that an SRAM output drives a diode
beside its cell, in the route stage once the repairs have settled those
cells (``flow/macro_diodes.tcl``):

* A pin held by a tie has the tie's own output diffusion, where the tie
  stands within 40 µm of the pin's site just past the pin halo (x and y
  added). The shared macro ties stand above the middle of their pins
  (Tie cells). A pin whose tie stands farther takes a tie of its own
  beside it, since a diode would be a ninth load on the shared tie.
* Every other SRAM input pin gets an ``sg13g2_antennanp`` of its own, on
  the free row site nearest its site within the same 40 µm, placed there
  directly so that legalization need not push it away through the cells
  above the halo.
* Every cell input that an SRAM output drives gets an ``sg13g2_antennanp``
  of its own on the free site nearest its cell.

Each diode serves one pin. The 40 µm keeps the wire on the pin's side of its
diffusion under about 80 µm beyond the halo's 40, where the SRAM input with
the most metal inside the macro leaves 118 µm of 0.2 µm wide wire under the
ratio. The route stage and each round of the timing ECO add the diodes that
their edits call for and stop if a pin or gate is left without one.

``ddm``'s flow has no such diodes (``macro_diodes`` 0), and its layout is
that of release 2.1.

The diodes and their wires crowd the rows past the pin halos. In ``ddm256``
the routed twiddle paths of FFT stages 2 and 4, whose logic the placement
splits across the sample ring, came out 0.1 to 0.3 ns slower than without
them, and resizing in the timing ECO could not hold them, since every resized
cell has its nets routed again and their estimates read better than the
routed wires (run 32). ``ddm256``'s flow therefore runs the timing ECO three
times, each round on a new extraction. The first repairs as before. The
other two change clocks only and aim at 0.05 ns of setup slack: a capture
flop with slack to spare after it takes its clock through a delay cell, and
the flop that launches a path which still misses takes its clock from
higher up its own tree, where its input paths have slack to spare. It moves
only onto a net that a clock buffer drives with fewer than 8 loads, never
onto its clock gate's output: the gate (``sg13g2_slgcp_1``) drives the whole
tree below it, and the flop's wire there would make every flop of that tree
later.

Release 1.2: mixed-settings status
----------------------------------

Header 2 of every frame carries the mixed-settings bit (bit 3) and the
layout revision (bits 1:0), as the interface document gives them (Map frames
on ``map_*``). Both came with release 1.2 and are part of ddm's RTL and
model, so every layout built from them carries them. Release 1.2 itself put
the function into release 1.1's layout by a change of the metal layers only,
with the spare cells above. That layout stays buildable at its commit
b6ff666. The files of the change (the patch ``eco/release_1_2.patch``, the
ECO script ``eco/eco1.tcl``, its make file and ``signoff/ddm_eco1.toml``)
stay in the tree outside the build and CI, and run at that commit.

Mixed settings
~~~~~~~~~~~~~~

The grid and the lag offset reach the window records only at the copies
from the shadow registers, one at each coherent boundary (Replicas and
configuration). A frame is mixed when a copy other than the first of its
incoherent block may have brought new values, that is, when a configuration
packet was accepted between the block's first copy and one of its later
ones. We do not compare values, so a packet that repeats the values in force
marks the block too.

A flag records that the shadow has been written since the last copy. At each
copy that opens a coherent block inside the incoherent block, the flag is
collected into a mark of the block in progress. The mark of a finished block
then travels with the pass descriptor and the frame queue to header 2. Six
registers do this:

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Clock
     - Next state
   * - ``settings_written``
     - ``ddm_sequencer``
     - ``clk``
     - 1 in a cycle of ``shadow_load`` (the enable of ``u_shadow_gate``),
       else 0 in a cycle of ``window_update & coherent_end`` (a copy), else
       held
   * - ``block_mixed``
     - ``ddm_sequencer``
     - ``u_record_gate``
     - 0 at an incoherent boundary, else ORs in ``coherent_end &
       settings_written``
   * - ``finished_mixed``
     - ``ddm_sequencer``
     - ``u_record_gate``
     - ``block_mixed`` at an incoherent boundary with ``next_block != 0``,
       else held
   * - ``pass_header_settings[3]``
     - ``ddm_sequencer``
     - ``u_pass_gate``
     - ``finished_mixed & !previous_block_first``, with the rest of the pass
       descriptor
   * - ``pending_settings[3]``
     - ``ddm_map``
     - ``u_frame_gate``
     - ``pass_header_settings[3]``, with the rest of the waiting frame's
       header
   * - ``active_settings[3]``
     - ``ddm_map``
     - ``u_active_gate``
     - ``pending_settings[3]``, with the rest of the header of the frame
       being sent

The record gate opens at T0 + 1 of every window, the pass gate in the cycle
before the sequencer raises ``pass_start``, the frame gate when a dump
completes a frame and the active gate when a frame starts. Reset clears the
first four registers. The two bits of the map have no reset, like the words
they belong to.

``shadow_load`` is high in the cycle in which the shadow registers load, so
a packet whose last word is taken in the cycle of a T0 loads them at T0 + 1,
in the same cycle as the copy into the record that T0 builds. The record
takes the old values, and because the set wins over the clear, the flag then
carries the packet to the next copy. ``settings_written`` takes the free
clock, since the shadow load and the copy open two different gates, and a
gate of its own would have been a base-layer cell in the metal change of
release 1.2. It is the one flop of the function clocked in every cycle, one
more than the 51 counted in Flop-cycles a window, far inside the bound of
about 230.

``block_mixed`` is cleared at the copy that opens an incoherent block, so a
packet that comes before that copy never marks the block. It can only be set
in a block of two or more coherent blocks, so with ``M = 1`` the bit is
always 0.

Why six registers
~~~~~~~~~~~~~~~~~

The mark of a block is complete at the record that ends the block, built at
T0 + 1 of its last window, and it is needed by the dump pass of the next
window, which makes the frame. In the 128-point build T0 comes every 672
cycles, and the pass descriptor loads at the end of cycle T0 + 546 (one
cycle after the window cycle counter reaches 545). A block's mark therefore
has to be held for about 1,220 cycles after the record that ends the block.

``block_mixed`` cannot hold it that long. With ``N = 1`` the next block's
second coherent block opens at the next T0 + 1, and that copy may already
mark the next block. ``finished_mixed`` holds the finished block's mark
instead. A block of a single window (``N = M = 1``) ends at that same next
T0 + 1, before the pass of the block before it has loaded its descriptor, so
only a block of two or more coherent blocks writes ``finished_mixed``. The
pass then masks it with ``previous_block_first``, because the last window of
the dumped block lies in its first coherent block exactly when its ``M`` is
1. Such a block reads 0 and leaves ``finished_mixed`` to the block before
it.

The pass descriptor needs a bit of its own. Counted from the T0 of the
window whose pass dumps the block, the descriptor loads at T0 + 546, the
next block can end at T0 + 673 (with ``N = 1``) and overwrite
``finished_mixed``, and the frame queue takes the header only when the dump
is complete, at about T0 + 1,070, just before the first frame word leaves at
T0 + 1,071. The waiting frame and the frame being sent keep their bit in
``pending_settings`` and ``active_settings`` as they keep the rest of header
2, so a truncated frame, a waiting frame and the frame that replaces a
dropped one each carry their own.

Carried in the next, current and previous records, as the other settings
are, the mark would take seven registers (the flag, three record bits, and
the bits of the pass descriptor and the frame queue). The count mattered for
release 1.2, whose metal change took the registers from spare flops. The
north band, where the sequencer, the replica parser and the map stand, holds
five clusters and so five spare flops, and the sixth flop came from a nearby
cluster, clocked through a spare buffer.

Layout revision
~~~~~~~~~~~~~~~

Bits 1:0 of header 2 are a constant of the header-2 word in the map
(``LAYOUT_REVISION``, 1 in ``ddm`` and 2 in ``ddm256``), which replaces
``active_settings[1:0]`` in the readout's word multiplexer. In the netlist it
is a decode of the header-2 word kind into bit 0 (``ddm``) or bit 1
(``ddm256``) of the word that the output register and the skid register
load, and it needs no register. The revision names the macro and its frame
format, so ddm's layouts of release 1.2 and release 2.1 both send 1. Bit 2
stays 0, and revision 3 is kept for a later layout.

Spare cells used
~~~~~~~~~~~~~~~~

The layouts built from the RTL use no spare cell. The metal change of release
1.2 (``eco/eco1.tcl``) took 27 spare cells of six clusters for the six
registers, their logic, three buffers and three antenna loads. Which cells
it took, and how they are clocked and linked into the chains, belongs to
that layout, and its commit and runs 20 to 22 record it.

Floorplan
---------

The block is a rectangle twice as wide as it is high, with its long edge to the
north. The 67 ports of the three streams (``smp_*``, ``rep_*``, ``map_*``) are
placed along the north edge. The other 20 (``clk``, ``rst_n``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out``) are on the south edge, in the
stretch between the two south-tier macros, which sit in the corners to leave
it free. The scan chains are stitched in vertical strips that climb and come
back down, so that both ends of every chain lie near these pins. The eight
macros stand in three tiers across the core with their pins facing north.
Standard cells fill three horizontal bands: the north band under the stream
ports, a middle channel and a south channel.
Each band faces the pin edges of the tier below it, so every unit is placed
next to the macros it reads and writes.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (µm)
     - Area (mm²)
     - Count
     - Used for
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 0.0495
     - 1
     - window ring
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 0.0963
     - 2
     - FFT delay, spectrum
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 0.1507
     - 2
     - replicas A and B
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 0.1501
     - 3
     - accumulators A and B, map
   * - total
     -
     - 0.9936
     - 8
     -

The sizes are those of the kit's LEF files. The LEF places all signal pins on
the south edge (Metal2), so every macro is mirrored about the x axis (``MX``,
``FS`` in DEF) to bring its pins to the north.

From north to south the floorplan holds:

* the north band: sample input, FFT engine, sequencer, replica parser and map
  unit, below the stream ports
* the north tier: window ring, FFT delay and map, west to east
* the middle channel: correlator and replica writes
* the middle tier: replica A, spectrum and replica B, west to east
* the south channel: the two multiply-accumulates, the phasor generator and
  the lag buffers
* the south tier: accumulators A and B, flush with the south edge

The macros of the two upper tiers are 60 µm apart, so that vertical routes can
pass between them (the lag data from the engine to the lag buffers, for
example). A 40 µm halo free of cells runs along every pin edge, and every
logic band is at least 80 µm high. No macro lies under the stream ports,
because the north band runs along the whole north edge.

Core size
~~~~~~~~~

The outline was sized for a starting utilization of 53%, counting cells and
macros together, and a core twice as wide as it is high::

    core area = (cell area + 0.9936 mm²) / 0.53
    width     = sqrt(2 · core area)
    height    = width / 2

Before the first synthesis we used 0.75 mm² of cells. This gives a core of
3.290 mm², 2,565 µm wide and 1,282.5 µm high, and the tiers and bands below
are worked out on that example. At RTL freeze the cell area of the frozen
netlist went into the formulas once (see Outline at RTL freeze), and the
outline they gave is now fixed.

The die (2,573.28 x 1,300.32 µm) and the core (2,553.12 x 1,277.64 µm, with its
lower left corner at 10.08, 11.34 µm) are flow settings, so the outline no
longer follows from the synthesized area of a run. The floorplan builds that
outline and prints the starting utilization that the netlist gives at it,
52.95% for the frozen RTL. The floorplan check fails on any other die or
core. It also fails if the starting utilization is more than 1.5 points away
from 53% or the core more than 2% away from 2:1, so an RTL change that moves
the cell area noticeably shows up there rather than in a new outline. A row
of the project's pending list (``signoff/pending``) keyed
``floorplan-LEVEL-DATABASE-ITEM`` keeps one failing item open with its
reason, and the check fails on such a row when nothing fails under it. The
placed database of ``ddm256`` in release 2.1 stands there (51.4%, runs 29
and 30).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 0ba0ce5 (the zoom's gates one deep). From then on
an RTL change needs a reason from a report, a review or a failing test, named
in its commit. Two were made for the open-service power of release 1.1 (the
map and zoom lines of the power breakdown in run 12): code B's half of the
map's capture register and readout slots (41310a9) and code B's own
accumulator address (74e7a28). They add ten flops and five clock gates
(146). The function of release 1.2 adds the six flops of Release 1.2:
mixed-settings status and no gate, and the completion check of the replica
input (Replicas and configuration, case ``late_replica``) adds no flop. The
outline stays frozen. The floorplan stage of the frozen RTL (runs 05 and
06) counts 0.7335 mm² of cells, without the synthesis buffers and the scan
ties, and 0.9936 mm² of macros, 1.7271 mm² in all. At 53%:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 2,553.12 x 1,277.64 µm, 3.2620 mm² (52.95% of it cells and macros)
   * - die, with 10.08 and 11.34 µm margins
     - 2,573.28 x 1,300.32 µm, 3.3461 mm²

This outline is a goal on ``die_area_um2`` among the locked sign-off limits
(at most 3,346,088 µm²) and does not grow.

Tiers
~~~~~

.. list-table::
   :header-rows: 1

   * - Tier
     - Width with gaps (µm)
     - Spare width at 2,565 µm (µm)
     - Height (µm)
   * - north
     - 416.64 + 702.83 + 784.48 + 2·60 = 2,023.95
     - 541
     - 191.34
   * - middle
     - 685.49 + 702.83 + 685.49 + 2·60 = 2,193.81
     - 371
     - 219.77
   * - south
     - 2·784.48 = 1,568.96
     - 996
     - 191.34

The middle tier is the widest, so every tier fits as long as the core is at
least 2,194 µm wide. That takes 2.41 mm² of core, which any cell area above
0.28 mm² gives. The macros of a tier are aligned on their pin edges, so the
pockets under the shorter macros join the band below.

The tiers and halos take a fixed height of 191.34 + 219.77 + 191.34 + 3·40 =
722.45 µm. The three bands share the rest, 1,282.5 - 722.45 = 560.1 µm in the
example.

Band heights
~~~~~~~~~~~~

Each band is sized for the cell area of the units it holds, at a placement
density of 65%::

    band height = max(80 µm, share · cell area / (0.65 · width))

The shares are rough figures from the planned flop counts (a scan flop is
63.5 µm²) and the main arithmetic. The FFT engine holds half of all flops and
three twiddle multipliers. The lag buffers hold 1,536 flops with their read
multiplexers, and the zoom holds two complex multipliers. Clock gates, clock
buffers and hold buffers are spread in proportion. Every SRAM capture register
is placed in the band that faces its macro's pins. After the first synthesis
the shares are taken from the area of each unit in the netlist.

.. list-table::
   :header-rows: 1

   * - Band
     - Units and share of cell area
     - Share
   * - north band
     - FFT engine 44%, sequencer 7%, map unit 7%, replica parser 3%, sample
       input 2%, capture registers of ring, FFT delay and map 1.5%
     - 64.5%
   * - middle channel
     - correlator 5%, replica writes 1%, capture registers of spectrum and
       replicas 1%
     - 7%
   * - south channel
     - lag buffers 17%, multiply-accumulates and phasor generator 10%,
       capture registers of the accumulators 1.5%
     - 28.5%

With 0.75 mm² of cells the north band needs 290 µm, the middle channel 31.5 µm
(so 80 µm) and the south channel 128 µm. The total of 498 µm leaves 62 µm of
the 560 µm free. At 60% density the bands would need 533 µm, which still fits.
We give the spare height to the north band and the south channel in proportion
to their cells, which puts both at about the same density:

.. list-table::
   :header-rows: 1

   * - From (µm)
     - To (µm)
     - Content
   * - 0
     - 191.34
     - south tier
   * - 191.34
     - 231.34
     - halo
   * - 231.34
     - 381.34
     - south channel, 150 µm, 56% density
   * - 381.34
     - 601.11
     - middle tier, pin edges at 601.11
   * - 601.11
     - 641.11
     - halo
   * - 641.11
     - 721.11
     - middle channel, 80 µm, 26% density
   * - 721.11
     - 912.45
     - north tier, pin edges at 912.45
   * - 912.45
     - 952.45
     - halo
   * - 952.45
     - 1,282.45
     - north band, 330 µm, 57% density

The space at the ends of each tier and the pockets under the shorter macros
are not counted in these densities. They give the placer extra room.

The same arithmetic for other cell areas, with the middle channel at its
80 µm minimum:

.. list-table::
   :header-rows: 1

   * - Cell area (mm²)
     - Core (mm²)
     - Width x height (µm)
     - Free height (µm)
     - Bands at 65% (µm)
   * - 0.50
     - 2.818
     - 2,374 x 1,187
     - 465
     - 381
   * - 0.75
     - 3.290
     - 2,565 x 1,283
     - 560
     - 498
   * - 1.00
     - 3.762
     - 2,743 x 1,371
     - 649
     - 602

At 65% the bands fit for any likely cell area, because the free height grows
with the core. At 60% they fill the free height at about 1.05 mm² of cells. Beyond that
the starting utilization must come down.

Power estimate
--------------

Nearly all flops sit behind clock gates, so the dynamic power of the block
follows the number of flops that actually receive a clock edge. We count these
as clocked flop-cycles over one window of 672 cycles and compare three
workloads. The targets are at most 15% of full load when idle and at most 70%
of full load with only the open-service code. This is an estimate from clocked
flop-cycles, not a power analysis. It leaves out the SRAM accesses, the clock
tree and the combinational logic. The flop counts (5,496 flops in all) come
from the synthesized netlist of the RTL at commit 0ba0ce5. The ten flops that
commit 74e7a28 adds, and the upper-half gates of commit 41310a9, are not
counted in the tables below. The power runs ``workload``,
``open_service`` and ``idle`` on the final netlist give the figures that
count.

The first pass to GDS (run 03, 128 points) measured 22.3% at idle and 75.3% in
open service, where the plan's count at 256 points had given 6.3% and 67.7%.
The difference is the clock network, which the
estimate leaves out: it took 7.1 mW of the 8.8 mW idle power, in the free
part of the tree and in the tree builder's balancing delay buffers. Gates
therefore stand below unit gates (commit dced6dc), so that the free clock
reaches few gates and flops. The tree builder's latency balancing is off, since
its delay buffers sat on the free trunk; small delay cells below the early
gates balance the branches instead, and the leaf buffers of the tree take the
smallest size that keeps the clock-pin slew (runs 05 and 06). Run 06 still
missed open service by 0.9 points, and its breakdown (run 07) put the one
large part that open service shares in full with full load in the tree above
the gates (2.5 mW). That tree now follows its sinks instead of covering the
die (run 08). Measured for the cells only at the typical corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Total (mW)
     - Share of full load
   * - full load, run 06
     - 12.687
     - 9.460
     - 9.222
     - 31.369
     - 100%
   * - open service, run 06
     - 8.715
     - 6.268
     - 7.250
     - 22.233
     - 70.9% (limit 70%)
   * - idle, run 06
     - 0.541
     - 0.298
     - 2.816
     - 3.655
     - 11.7% (limit 15%)
   * - full load, run 10
     - 12.684
     - 9.530
     - 7.943
     - 30.157
     - 100%
   * - open service, run 10
     - 8.713
     - 6.331
     - 6.043
     - 21.086
     - 69.9% (limit 70%)
   * - idle, run 10
     - 0.540
     - 0.337
     - 1.784
     - 2.662
     - 8.8% (limit 15%)
   * - full load, run 14
     - 12.767
     - 9.113
     - 7.819
     - 29.699
     - 100%
   * - open service, run 14
     - 8.617
     - 5.930
     - 5.721
     - 20.267
     - 68.2% (limit 70%)
   * - idle, run 14
     - 0.542
     - 0.270
     - 1.608
     - 2.420
     - 8.1% (limit 15%)
   * - full load, run 18
     - 12.768
     - 9.168
     - 7.905
     - 29.841
     - 100%
   * - open service, run 18
     - 8.617
     - 5.981
     - 5.785
     - 20.383
     - 68.3% (limit 70%)
   * - idle, run 18
     - 0.541
     - 0.316
     - 1.624
     - 2.482
     - 8.3% (limit 15%)

Both ratios are met in run 10, in run 14 (release 1.1's first candidate) and
in run 18 (release 1.1). The rest of the power that open service shares
with full load lies in the free tree (1.5 mW), code A's zoom path, the map
and the always-on control (run 07's breakdown, repeated on run 10).

Open service also spent power on code B wherever the two codes share a
register or a macro word. In run 10 the map clocked code B's half of its
capture register and of its readout slots for every word it read out, which
cost about 0.13 mW in the flops alone in both workloads, and the pins of code
B's accumulator followed the shared address and write strobe through 0.07 mW of
hold buffers. Both parts now have gates of their own (see Clocking and clock
gating). We compared the two RTL versions at the clock-tree stage, each placed
and built at 4 threads and measured with ``make power-tree``:

.. list-table::
   :header-rows: 1

   * - Tree stage of
     - Full load (mW)
     - Open service (mW)
     - Idle (mW)
     - Open service share
     - Idle share
   * - commit 49308b4 (release 1.0 RTL)
     - 29.978
     - 20.916
     - 2.513
     - 69.8%
     - 8.4%
   * - commit 74e7a28 (code B gates)
     - 29.571
     - 20.205
     - 2.474
     - 68.3%
     - 8.4%

These figures compare with each other and not with a routed run. Measured as
open service less 69.5% of full load, the change gains 0.43 mW, of which the
breakdown puts 0.30 mW in the map and 0.12 mW in the zoom. The worst setup
slack of the tree stage went from +0.11 ns to -0.04 ns on a path that the
change leaves alone (code A's power into the map's adder), so the routed run
and sign-off timing must confirm the change.

The three workloads are those of the power runs:

* Full load (``workload``) has both codes enabled, ``N = M = 1``, a replica
  for each code in every window, and one frame a window taken at one word a
  cycle.
* Open service (``open_service``) has code A only and is otherwise the same.
* Idle (``idle``) has both codes disabled. Samples keep arriving, and the hub
  sends no replicas.

``N = M = 1`` is the heaviest case for the map, since every window then dumps
and sends a frame.

FFT engine
~~~~~~~~~~

The engine runs three transforms a window at full load, two with one code and
none when idle. During a transform, stage ``s`` is clocked for ``128 + D``
cycles, where ``D`` is its delay, the input register for 129 cycles and each
of the three twiddle multipliers for 130 cycles. The 64-word delay of stage 1
is in the two-port macro, and only its write register and address are flops.
The 32-word delay of stage 2 is a circular buffer with a clock gate on each
word, so only the word being written is clocked. The shorter delays are shift
registers, in which every word is clocked in every active cycle. A delay word
is 24 bits. The flops of a stage are its delay line, its control and its
output register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay ``D``
     - Storage
     - Flops
     - Flop-cycles a transform
   * - 1
     - 64
     - macro
     - 69
     - 69·192 = 13,248
   * - 2
     - 32
     - circular buffer
     - 854
     - (86 + 24)·160 = 17,600
   * - 3
     - 16
     - shift register
     - 421
     - 421·144 = 60,624
   * - 4
     - 8
     - shift register
     - 235
     - 235·136 = 31,960
   * - 5
     - 4
     - shift register
     - 133
     - 133·132 = 17,556
   * - 6
     - 2
     - shift register
     - 89
     - 89·130 = 11,570
   * - 7
     - 1
     - shift register
     - 68
     - 68·129 = 8,772
   * - input
     -
     - input register
     - 27
     - 27·129 = 3,483
   * - twiddles
     -
     - multipliers after stages 2, 4 and 6
     - 318
     - 318·130 = 41,340
   * - total
     -
     -
     - 2,214
     - 206,153

Stage 2 holds 768 flops in its 32 words and 86 others, and 24 of the 768 are
clocked in each of its cycles. Had its delay been a shift register, it would
add about 119,000 flop-cycles to every transform. The capture register of the
delay macro is counted with the other capture registers below.

Flop-cycles a window
~~~~~~~~~~~~~~~~~~~~

Figures are in thousands of flop-cycles a window. The flop counts are those
of the synthesized netlist of the frozen RTL, counted by instance name. A
register group is clocked in the cycles in which its gate is open, counted on
the 128-point schedule (Window schedule) at ``N = M = 1``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Clocked
     - Full load
     - Open service
     - Idle
   * - sample input: register, packing, ring write
     - 41
     - each sample (112 a window)
     - 4.6
     - 4.6
     - 4.6
   * - sample input: ring read and address
     - 25
     - forward input (128 cycles), the address also for each sample
     - 3.9
     - 3.9
     - 0.9
   * - sequencer: sample counter
     - 10
     - each sample
     - 1.1
     - 1.1
     - 1.1
   * - sequencer: schedule
     - 12
     - every cycle
     - 8.1
     - 8.1
     - 8.1
   * - sequencer: window records, pass descriptor, status counters
     - 400
     - at T0 and on events (about 3 cycles)
     - 0.4
     - 0.4
     - 0.3
   * - replica input: word path, packet state, banks
     - 116
     - each accepted word (258 or 129)
     - 25.9
     - 13.0
     - 0
   * - replica input: staging and shadow registers
     - 103
     - configuration packets only
     - 0
     - 0
     - 0
   * - FFT engine
     - 2,214
     - per stage, as above
     - 618.5
     - 412.3
     - 0
   * - correlator
     - 169
     - spectrum write and inverse input (384 or 256 cycles)
     - 47.6
     - 27.0
     - 0
   * - lag buffers
     - 784
     - the lag being written (16 a code), the select registers during the
       code's inverse output
     - 2.8
     - 1.4
     - 0
   * - zoom: pass control, phases, address
     - 82
     - zoom pass (519 cycles), the bin phase on 256 and the address on 512
       of them
     - 21.7
     - 21.7
     - 0
   * - zoom: multiply-accumulates
     - 356
     - once an entry (256 a pass), enabled codes only
     - 79.6
     - 39.8
     - 0
   * - zoom: power
     - 320
     - once an entry of a dump pass, codes enabled in the dumped block only
     - 90.1
     - 45.1
     - 0
   * - map: saturating add and write
     - 81
     - each entry of a dump pass, code B's lane only while it holds code B
     - 20.7
     - 12.3
     - 0
   * - map: readout, fetch slots, frame registers
     - 480
     - frame sent (515 cycles) and each fetched entry
     - 52.3
     - 52.3
     - 0
   * - SRAM capture registers
     - 264
     - cycle after each read
     - 67.1
     - 44.5
     - 0
   * - flops without a gate: read strobes, reset synchronizer, unit control
     - 39
     - every cycle
     - 26.2
     - 26.2
     - 26.2
   * - total
     - 5,496
     -
     - 1,070.7
     - 713.7
     - 41.2

The capture registers count the reads of one window at full load: 64 from
the window ring, 192 from the FFT delay for each transform, 128 from the
spectrum and from each replica for each inverse transform, 256 from each
accumulator and 256 from the map for the readout. Sample packing and ring
writes run on every ``smp_valid``, also with both codes disabled, so they
appear in the idle column. The map's store address (8 flops) is clocked in
dump and readout cycles, whose overlap the schedule does not fix, so we count
it in every cycle of a window with a frame.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Ratio
     - Estimate
     - Target
   * - idle / full load
     - 41.2 / 1,070.7 = 3.8%
     - at most 15%
   * - open service / full load
     - 713.7 / 1,070.7 = 66.7%
     - at most 70%

Both targets are met on this count, and two design rules carry the margin.
First, the power-and-add lane of a code that was disabled in the dumped block
must not be clocked. It writes or adds zero anyway, and clocking it would
raise the open-service ratio to 71.7%. Second, the flops clocked in every
cycle must stay few. The frozen RTL has 51 of them (the 39 flops without a
gate and the 12 of the schedule), and each further one adds 0.67 thousand
flop-cycles to every workload. The open-service ratio reaches 70% at about
228 such flops and the idle ratio reaches 15% at about 260, so at most about
230 flops may run ungated. That is a much tighter bound than the 10% of
ungated flops (550) that the clock-gating rule allows.

Release 2.0: the 256-point derivative ddm256
--------------------------------------------

The requirements plan the block at 256 points. The first synthesis chose
128 points because that build came nearer the planned cell count (Build
size), and ``ddm`` has been built at 128 points in every release since.
Release 2.0 adds the 256-point design as a second hard macro, ``ddm256``.
It is the same RTL with ``FFT_POINTS = 256``, so the sections above apply to
it with their 256-point figures, and this section gives what belongs to the
derivative alone. Its ports, pin order and edges, clock, modes, port
budgets, eight macros, scan, clock gating, supply grid and routing layers
are those of ``ddm``. It carries the function of release 1.2 in every
layout, with header 2 bit 3 as Release 1.2: mixed-settings status defines it
and bits 1:0 reading 2 in every frame (interface document, Layout revision).
Release 2.1 builds a new layout of it from the same sources as the new
layout of ``ddm``.

Sources
~~~~~~~

The derivative has no source files of its own. The build makes them in
``build/ddm256`` from ddm's files, in three steps:

1. It copies the RTL, the model, the testbenches and the design file.
2. ``scripts/derive_ddm256.py`` renames the top module to ``ddm256``, with
   ``FFT_POINTS`` defaulting to 256, and sets ``LAYOUT_REVISION`` to 2 in
   the map and in the model. It makes the testbench and the scan-shift and
   four-state benches instantiate ``ddm256 dut``, points the testbench at
   the copy's own case folder, and rewrites the copy's design file field by
   field, with top ``ddm256`` and the copy's sources, bench, cases and
   model.
3. The copy's model writes the 256-point cases into that folder
   (``generate_cases.py --points 256``), and ``derive_ddm256.py --cases``
   checks them (verification plan, The derivative ddm256).

Every edit of step 2 must match its text exactly as often as expected, so a
change in ddm's sources stops the build instead of giving a derivative that
differs silently. The default of the top matters because sign-off reads the
RTL at its defaults. The sources, bench and cases of ``ddm`` are left as
they are.

The six registers of Why six registers are ordinary flops in ``ddm256``,
which the flow places, scans and gates like any other, and the layout
revision is the constant of the header-2 word, 2 instead of 1.

The flow of ``ddm256`` is that of ``ddm`` run at the level ``ddm256``, in a
build folder of its own. The flow reads the settings of ``ddm`` and then
those of the derivative, which replace the top cell, the outline, the band
shares, the number of spare clusters and the SRAM clock advances with the
values below. The sign-off configuration of ``ddm256`` reads the copy's
design file and has limits of its own, among them a cell ceiling of
106,000 (twice the planned placed cells of about 53,000).

Size
~~~~

The first synthesis of the derivative (run 23) gave 41,670 logic cells
without buffers and ties, 7,943 scan flops and 243 clock gates, with
0.899 mm² of logic area, flops included. The flops are 44% more than at 128
points. The engine has eight stages instead of seven, its 64-word delay is
a circular buffer in flops where ``ddm`` keeps that delay in the macro, and
the lag buffers hold 32 lags instead of 16. Placed, with the spare cells and
the shared ties, the block holds 49,409 cells, and setup at the slow corner
keeps +0.223 ns on an ideal clock (run 23).

Outline
~~~~~~~

The outline follows the rule of Core size. The floorplan stage of run 23
counted 963,613 µm² of cells, without the synthesis buffers and the ties on
the scan inputs, and 993,629 µm² of macros::

    core area = (0.9636 + 0.9936 mm²) / 0.53 = 3.6929 mm²
    width     = sqrt(2 · 3.6929 mm²)         = 2,717.7 µm
    height    = width / 2                    = 1,358.8 µm

On the site and row grid this gives the outline below (run 23), which is a
setting of the derivative's flow and does not grow. The floorplan check
holds the layout to it, with the bounds of Core size on the starting
utilization and the aspect ratio.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 2,717.76 x 1,357.02 µm (5,662 sites by 359 rows), 3.6881 mm², lower
       left corner at (10.08, 11.34) µm
   * - die, with 10.08 and 11.34 µm margins
     - 2,737.92 x 1,379.70 µm, 3,777,508 µm²
   * - starting utilization, cells and macros
     - 53.07%

The middle tier, the widest at 2,193.81 µm, fits the core with 524 µm to
spare. The tiers take 191.34 + 219.77 + 191.34 = 602.45 µm of the core's
height and leave 754.57 µm to the three bands and their halos.

Bands
~~~~~

The band heights come from the share of cell area of the units that each
band holds, taken from a hierarchical synthesis of the derivative's
sources (run 23):

.. list-table::
   :header-rows: 1

   * - Band
     - Units and share of cell area
     - Share
   * - north band
     - FFT engine 50.6%, map 5.8%, sequencer 3.5%, replica parser 2.0%,
       sample input 0.9%
     - 62.9%
   * - middle channel
     - correlator 4.9%, replica writes 0.6%
     - 5.5%
   * - south channel
     - multiply-accumulates and phasor generator 18.6%, lag buffers 13.1%
     - 31.6%

At 65% density over the core's width the middle channel needs about 30 µm
and so takes its minimum of 80 µm. The rest of the free height goes to the
north band and the south channel in proportion to their cells. With the
40 µm pin halos the bands are 409.0, 120.7 and 224.9 µm of the 754.57 µm
(run 23), the middle one rounded up, which the settings give as shares of
0.5420, 0.1600 and 0.2980.

SRAM clock advances
~~~~~~~~~~~~~~~~~~~

The advances follow the rule of Chosen advance, with the derivative's own
tree. A first tree aimed at 1.0 ns for every macro, and the need of each
macro came from the slacks of its paths on that tree before repair (run 24,
the tree stage). The table gives the advance ``t0`` that the tree gave each
macro at the slow corner, the ratio ``r`` of its advance at the fast corner
to ``t0``, and the worst slacks of its paths:

.. list-table:: Advance of ddm256 at the slow corner (ns), run 24
   :header-rows: 1

   * - Macro
     - ``t0``
     - ``r``
     - Hold in, fast
     - Hold in, slow
     - Read setup
     - Least advance
     - Need
     - Target ``t``
   * - ``u_sample_in.u_ring``
     - 1.036
     - 0.41
     - 0.164
     - 0.437
     - 2.944
     - 0.598
     - 0.759
     - 0.91
   * - ``u_fft.u_delay128``
     - 1.106
     - 0.43
     - 0.155
     - 0.361
     - 2.477
     - 0.726
     - 0.862
     - 1.01
   * - ``u_correlate.u_spectrum``
     - 1.155
     - 0.44
     - 0.339
     - 0.742
     - 2.380
     - 0.726
     - 0.726
     - 0.88
   * - ``u_replica_in.u_bank_a``
     - 1.070
     - 0.43
     - 0.385
     - 0.786
     - 1.546
     - 0.724
     - 0.724
     - 0.87
   * - ``u_replica_in.u_bank_b``
     - 1.142
     - 0.44
     - 0.402
     - 0.774
     - 1.272
     - 0.724
     - 0.724
     - 0.87
   * - ``u_map.u_store``
     - 0.903
     - 0.46
     - 0.045
     - 0.019
     - 1.353
     - 0.738
     - 0.933
     - 1.08
   * - ``u_zoom.u_acc_a``
     - 0.928
     - 0.41
     - 0.025
     - 0.115
     - 1.481
     - 0.738
     - 0.989
     - 1.14
   * - ``u_zoom.u_acc_b``
     - 0.943
     - 0.45
     - 0.059
     - 0.098
     - 1.402
     - 0.738
     - 0.923
     - 1.07

The hold at the macro inputs at the fast corner sets the need of the
window ring, the FFT delay and both accumulators, and the hold at the slow
corner that of the map. The spectrum and the two replica banks take the
least advance of their type. As in ``ddm``, the read setup asks for no
advance (its bound lies below zero for every macro). Every target lies
between 0.87 and 1.14 ns, inside the window of 0.60 to 1.757 ns that the
kit's Liberty allows and below the bound of 1.6 ns after clock tree
synthesis.

Spare cells
~~~~~~~~~~~

``ddm256`` carries 35 clusters of 12 spare cells, 420 cells or about 1% of
the 41,670 logic cells of run 23, and each cluster has its five ties as in
Spare cells. The cells, their names (``spare_NN_...`` with ``NN`` from 00 to
34), the spread in proportion to the logic and the rules of the checks are
those of ``ddm``. No spare of ``ddm256`` is in use.

Schedule at 256 points
~~~~~~~~~~~~~~~~~~~~~~

The schedule is the 256-point one of Window schedule, and the bench and
the RTL hold the derivative to it. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddm256``
     - Limit or check
   * - engine latency ``L``
     - 270 cycles
     - RTL constant
   * - ``pass_start``, cycle ``Z``
     - T0 + 1,061
     - RTL constant
   * - zoom pass, from the cycle after ``pass_start``
     - T0 + 1,062 to T0 + 2,085
     - follows from ``Z``, 512 entries of two cycles
   * - T0 spacing
     - 1,344 cycles
     - at most 1,344, the bench's ``window_cycles``. The RTL asserts that
       no T0 comes sooner.
   * - last zoom update
     - T0 + 2,089
     - at most 2,688
   * - first frame word
     - T0 + 2,097
     - at most 2,688, the bench's ``window_latency_cycles``
   * - lag-buffer release margin, smallest at ``m = 31``
     - 312 cycles
     - the RTL asserts that no lag is rewritten before its last zoom read
   * - frame
     - 3 header words and 1,024 data words
     - every frame compared with the copy's model, bits 1:0 of header 2
       reading 2

The bench measures the latency to the frame header, which follows the last
zoom update by eight cycles, so its figure bounds that latency from above.
At sustained full load the schedule puts both bench figures at 1,344 and
2,097 cycles, against 672 and 1,071 for ``ddm`` (run 18), and the bench read
1,344 and 2,097 at 256 points (run 25). On the sources of release 2.1 the
bench reads the same four figures (run 28). The figure is the largest over the
workload run, well inside the limit. Since T0 comes
every 1,344 cycles, ``ddm256`` runs at the throughput limit of the
requirements, with no margin.

The counters and fields of the RTL hold the 256-point values: the window
cycle counter (11 bits) counts to 1,344, the sample reload (10 bits)
reaches at most 447, the lag offset (8 bits) goes up to 223, the trailer
count (11 bits) holds the 1,024 data words of a frame, and the map store
and the accumulators address 512 entries, every word of their macros.

The power check takes its window from the same schedule. At 256 points the
window is made of whole windows of 1,344 cycles and opens only after the
first frame of the full-load run is out, and the two halves of the
full-load window must agree within 1%. The window of ``ddm`` is left as it was. The
flop-cycle count of Power estimate is that of ``ddm``, and ``ddm256`` is
judged by its power runs alone.

The figures of the routed layout of ``ddm256``, its timing, power and
sign-off, are given by the run record of its sign-off build.
