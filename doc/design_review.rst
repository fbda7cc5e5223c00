Lourmarin-DDM design review
===========================

The plan was reviewed by working concrete cases through it, and every finding
listed here was checked against the plan and against the kit's files. R1 to
R11 are the findings of that review, and C1 to C5 are cases that failed when
they were worked through the revised plan. Each row names the fix that the
specification now carries and the run or check that covers it. Runs are named
as in the verification plan (section Runs).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - What fails
     - Severity
     - Fix
     - Covered by
   * - R1
     - An inverse transform scaled by 1/256 leaves the lags below the
       engine's rounding noise (the noise of 4-bit samples is about 2.5
       codes), losing 1.7 to 11 dB. Round half up also leaves a bias that
       builds a false peak near 0 Hz. A bias of 2 LSB sums over a 91-window
       block to 257, against 7.6 rms of noise.
     - high
     - The forward pass halves every stage and the inverse pass halves
       alternate stages (gain 1/16). Conjugate products, engine outputs and
       conjugation saturate, and the input has headroom.
     - Model scaling report (bias and SNR loss). Runs ``scaling`` and
       ``transforms``, bit-exact.
   * - R2
     - A registered ``map_ready`` halves the frame rate.
     - high
     - ``map_ready`` drives the load enables of the output and skid
       registers directly. With ``map_ready`` held high the block sends one
       word a cycle from the first header word to the last word of a frame,
       except for at most one cycle without a word early in the first dump
       of the next incoherent block, in a frame still being sent then.
     - Run ``ready`` at full rate, and the bench check of one word a cycle
       in a frame taken from the cycle in which its first header word is
       offered.
   * - R3
     - Lowering the lag offset shortens one window spacing. With a decrease
       of 11 a lag is rewritten before the zoom reads it, with 49 the banks
       swap while they are read, and a change from 223 to 0 lands inside the
       previous forward transform.
     - high
     - A decrease of ``D`` skips one slot, so the next window starts
       ``448 - D`` samples after the last, and the skip is counted. T0
       spacing never falls below 1,344 cycles.
     - RTL assertion on T0 spacing. Run ``offsets`` (20 to 0, 120 to 60,
       223 to 0).
   * - R4
     - Replicas are matched by arrival order only. A late replica is used
       for the next window, 224 samples stale, and no counter moves.
     - high
     - The replica header carries the window number, and a bank is taken at
       T0 only on a match. Missing, incomplete and stale replicas are
       discarded and counted.
     - Run ``replicas`` (a late replica for each code, skip counter).
   * - R5
     - One set of active settings serves two windows in flight. A grid
       switched at T0 rotates most entries of the previous window with the
       new grid, and a change of incoherent length overwrites the map in
       mid-frame.
     - high
     - A window record is latched at T0 and travels with the window. A dump
       uses the record of the block it dumps.
     - Run ``settings``.
   * - R6
     - Idle cannot be left, entering it loses the last frame, and stale sums
       reach the map.
     - high
     - Sample and window counters are always clocked. The first window of
       the next block flushes the last one, and a per-code finished flag
       comes from the previous block's record, cleared by reset.
     - Runs ``reenable`` and ``idle``.
   * - R7
     - The map FIFO absorbs a total of gap cycles rather than short gaps.
       Drops shift words, and a lost ``map_last`` merges two frames.
     - medium
     - Superseded by the fix of C2. A frame that the next incoherent block's
       first dump overtakes is truncated with a trailer, and the next frame
       is intact.
     - Run ``ready`` (a 40-cycle gap loses nothing, a 2,000-cycle gap
       truncates with a trailer).
   * - R8
     - The read offset of the 128-word delay line ignores the flops in its
       loop. The loop becomes 130 cycles long and every transform is wrong.
     - medium
     - The read offset is derived from the number of flops in the loop.
     - Run ``transforms`` (impulse, tone and noise, bit-exact) and the FFT
       unit test.
   * - R9
     - The outline was sized from too little cell area. The scan flops alone
       take 0.44 mm².
     - medium
     - The floorplan starts from 0.75 mm² of cells and about 3.3 mm² of
       core, and the band heights follow the units' area after the first
       synthesis.
     - First synthesis and floorplan run, with the floorplan check.
   * - R10
     - The open-service power ratio has no margin (0.69 to 0.71 against
       0.70).
     - medium
     - The 64- and 32-word delays are circular buffers gated word by word,
       and clocked flop-cycles are counted per unit.
     - Power estimate in the specification. Power runs of ``workload``,
       ``open_service`` and ``idle`` on the final netlist (runs 10 and
       18).
   * - R11
     - The SRAM read margin was overstated, and SRAM hold fails with the
       macros clocked on time. At the slow corner the address hold is
       0.85 ns and the data hold about 1.0 ns, against 0.3 to 0.4 ns of
       flop clock-to-output.
     - medium
     - Every macro is clocked ahead of its interface flops by the advance
       derived from the Liberty files of both corners (specification, SRAM
       interface timing).
     - Sign-off timing at the slow and fast corners. The flow's macro clock
       arrival report (runs 10 and 18).
   * - C1
     - A replica missing in the first window of a block merges two coherent
       blocks. That code neither dumps nor overwrites, so the following
       windows add into the previous block's sums.
     - high
     - The zoom pass runs in every window for every enabled code, and a
       missing replica gives zero products. Every block boundary therefore
       dumps and overwrites.
     - Run ``reenable`` (a replica missing in the first window of a block).
   * - C2
     - Ordinary back-pressure, such as a hub that takes a word every other
       cycle, either truncates frames or, without truncation, lets the next
       window overwrite lags before the zoom reads them.
     - high
     - The readout is separate from the zoom and reads the map in free
       cycles at the hub's pace. The zoom never stalls, and a frame stays
       readable until the first dump of the next incoherent block
       overwrites it.
     - Run ``ready`` (a hub taking every other cycle, ``N`` of 2 or more,
       no truncation).
   * - C3
     - ``rep_ready`` never falls, so a replica sent ahead overwrites the one
       waiting. A staging area large enough would not fit in flops.
     - high
     - After a replica header, ``rep_ready`` is held low while that code's
       idle bank holds a future replica. The payload is written straight
       into the idle bank and marked valid only at a last word of the
       correct length, so no staging area is needed.
     - Run ``replicas`` (a hub running ahead).
   * - C4
     - Window numbers across a lag-offset skip were undefined. A hub that
       numbers 224-sample slots and a block that counts processed windows
       disagree after a skip, and every later replica is 224 samples off
       with no error counted.
     - high
     - The skipped slot keeps its number, and its replica is discarded when
       the skip is decided. The next processed window is the first of its
       block, since offset changes apply at coherent boundaries.
     - Run ``offsets``.
   * - C5
     - The first window after idle transforms samples that were never
       stored, because ring writes stop while both codes are off. This
       corrupts the first block after every idle period.
     - medium
     - Sample packing and ring writes run on every ``smp_valid``, also with
       both codes off. Their flops are counted in the idle power estimate.
     - Run ``reenable``.

Status
------

Every bench run named above passes on the RTL of commit b0c95c1
(``signoff run --only lock,design,bench``, 15 of 15), bit for bit against the
model. The scaling report is quoted in the specification (Inverse transform
and correlation). The first synthesis and the floorplan check are recorded in
runs 01 and 02. The power runs (R10) and the macro clock arrivals (R11) are
recorded with the first pass to GDS.

Project findings
----------------

Work on the RTL and the flow found these further cases, each fixed where it
arose:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - What failed
     - Severity
     - Fix
     - Covered by
   * - P1
     - Every scan chain ended on a data flop without a reset, so
       ``scan_out`` was unknown after reset.
     - low
     - Chains end on a flop with a working reset.
     - Four-state reset check of the project.
   * - P2
     - Clock gates in front of reset flops stayed closed while reset was
       held from power-up, so those flops kept random values in a gate-level
       start.
     - medium
     - Gates in front of reset flops open while reset is low.
     - Gate-level simulation from random starts (``signoff`` gatesim).
   * - P3
     - A 2,000-cycle ``map_ready`` stall at ``N = M = 1`` with 128 points
       spans three windows, and the map unit then drops a whole frame.
     - low
     - None in the design: the interface document states the drop. The run
       uses ``N = 2``, where the stall truncates one frame and the next is
       intact.
     - Run ``ready`` (``ready_stall``).
   * - P4
     - In open service, the disabled code's lag buffer drew 0.44 mW from
       its flops' data pins, which followed every engine result.
     - medium
     - The engine result reaches a lag buffer only in its own code's lag
       cycles.
     - Power runs on the placed netlist.
   * - P5
     - A replica whose last word was taken in the cycle of T0 of its window,
       followed at once by the next window's replicas, cost both codes that
       next window. It was decoded in the ``window_update`` cycle, in which
       ``window_slot`` still names the window whose T0 has just passed, so
       the completion check found it in time and marked it valid in the idle
       bank. It then held the next header of its code until the following
       T0 discarded it as stale. A replica for the slot that the record
       built at that T0 skips did the same.
     - medium
     - In the ``window_update`` cycle the completion check compares with the
       following slot (``window_slot + 1``, or ``+ 2`` with ``slot_skip``),
       so such a replica is discarded as it completes.
     - Case ``late_replica`` (run ``replicas``) at 128 and 256 points, run
       28. Without the fix it fails at frame 4, header 1 (``expected
       01000000, got 02010000``).
   * - P6
     - Counted on the GDS with the metal and gates inside the SRAMs, two
       gates inside ``ddm256``'s spectrum SRAM
       (``u_correlate.u_spectrum.u_macro``), beside its address pins
       ``A_ADDR[2]``, ``A_ADDR[7]`` and ``A_ADDR[6]``, carried an antenna
       ratio of 257.3 on Metal3 against 200 in the layout of release 2.1, while
       OpenROAD's antenna check, which does not see inside a macro, and the
       kit's deck, which lets a driver joined on any layer protect the whole
       net, passed it.
     - medium
     - ``ddm256``'s flow gives every SRAM input a diffusion beside it, its
       tie's, a tie of its own or a diode of its own, and every gate that an
       SRAM output drives a diode beside its cell (specification, Antennas).
       Release 2.2 hands off that layout (run 35).
     - The project's antenna check on each GDS (verification plan, Antennas
       of the GDS). On release 2.1's layout of ``ddm256`` it fails with those
       two gates at 257.3 (run 32); on release 2.2's it passes, with no gate
       inside an SRAM at or over 200 (run 35).

Review of the clock tree above the gates
----------------------------------------

The clock-tree stage was changed to cut the power of the tree above the
gates, which toggles in every cycle of every workload (runs 07 and 08). The
change was read by a review that had no part in it, with the specification,
the constraints and the stage's script, on two clock-tree databases of the
change (estimated parasitics, read-only OpenROAD sessions). Nine findings came
back. The fixes went into the same change before its first whole run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - What failed
     - Severity
     - Fix
     - Covered by
   * - CT1
     - ``clk`` kept 11 loads (6 gates, 4 repeaters, a delay cell) against
       the fanout limit of 8, because the split pass skips a net driven by a
       port.
     - high
     - A root buffer beside the port takes every load of ``clk``, and the
       split pass then splits its net by count.
     - Run 08 (fanout at the tree stage), sign-off timing (fanout).
   * - CT2
     - The same 6 gates saw 0.34 to 0.38 ns of clock-pin slew at the
       typical corner, against 150 ps.
     - high
     - As CT1.
     - Sign-off clock slew on the final run.
   * - CT3
     - Four ungated flops of three units on ``clk`` formed one balance
       group, whose delay chain and drive buffer sat at their centroid and
       gave 0.32 to 0.34 ns of slew at the slow corner.
     - high
     - A group of flops without a gate is split by place (150 µm) before
       its delay cells go in, so each place gets its own chain.
     - Run 08 (clock report), sign-off clock slew.
   * - CT4
     - Gates now get their clock earlier (mean 1.45 ns against 1.71 ns at
       the slow corner), and the reset synchronizer into the readout gate's
       enable missed setup by 0.024 ns at the tree stage.
     - medium
     - None in the tree. The repair after global routing and the ECO close
       it (the routed trial of run 08 ends at +0.046 ns). The margin is
       smaller than run 06's +0.279 ns and is listed as open.
     - Setup at the slow corner in sign-off.
   * - CT5
     - One trial stopped with a Tcl error because the script was edited
       while it ran, so its power figure did not stand.
     - medium
     - Trials run from a copy of the flow folder. The trial was run again.
     - Run 08 (every figure from a complete run).
   * - CT6
     - The trunk buffers were ordered by object handle, which can change
       from run to run.
     - low
     - They are ordered by instance name.
     - The tree stage of run 09 (8 threads) gave the same balance log and
       clock report, to the digit, as attempt 6 of run 08 (6 threads) from
       the same placement. No run at the same thread count was repeated.
   * - CT7
     - Two macro taps share a free net driven by an ``sg13g2_buf_2`` that
       was sized before the taps were added.
     - low
     - None. The advance at the slow corner stays inside 0.8 to 1.6 ns.
     - Advance in the final clock report, hold at the SRAM inputs in
       sign-off.
   * - CT8
     - The leaf check allows 0.18 ns at the slow corner. On wire-dominated
       nets the typical slew is 0.91 of it, and 16 flops passed 0.15 ns at
       the typical corner at the tree stage.
     - low
     - None. Run 06 ended at 139 ps after routing with the same rule.
     - Sign-off clock slew on the final run.
   * - CT9
     - A comment described where a later delay cell goes wrongly.
     - low
     - Corrected.
     - None needed.

Not checked by that reading: power (measured in run 08 instead),
equivalence and the scan flush check (run by ``make signoff``), and
sign-off itself.


Review of code B's own gates in the map and zoom
-------------------------------------------------

Two RTL changes after the freeze cut the power that open service spends on
code B (commits 41310a9 and 74e7a28, answering the map and zoom lines of the
power breakdown in run 12). They were read by a review with no part in them,
which had only the requirements, the specification, the interface document
and the changed modules. It worked the cases below through the RTL cycle by
cycle, ran the twelve bench runs on both versions, and compared the zoom and
map of both versions side by side in a simulation of its own with random code
enables, block lengths, resets in mid-window and ``map_ready`` stalls of 500
to 3,000 cycles (28 seeds, about 1.3 million map words and 3,500 frames). No
output differed. Four findings came back.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - What failed
     - Severity
     - Fix
     - Covered by
   * - G1
     - A frame without code B is fully fetched and ``map_ready`` then stays
       low, so the frame stays active with ``frame_b`` low. The next block
       turns code B on with ``M`` of 2, and its second dump reads an entry.
       The upper half of the capture register loads only because
       ``fetch_wait`` is low two cycles after the dump read. The mutation
       ``store_upper = (~fetch_wait & ~active) | frame_b`` adds a stale
       value to code B's total, yet passed all twelve bench runs. The
       side-by-side simulation caught it (seeds 12 and 13).
     - medium
     - The ``settings`` case holds ``map_ready`` low for 1,008 cycles once
       frame 5 has fetched its last entry, over frame 6's second dump (no
       RTL change, the output is right today).
     - The ``settings`` run (commit 9fd05dc). On the mutated RTL it stops
       with ``frame 6 word 4: expected 00000005, got 00000004``, and with
       the old case it passed.
   * - G2
     - The interface document did not say that every code B word of a
       frame without code B is zero, which the readout now forces.
     - low
     - The interface document (Map frames) says so.
     - The ``settings`` run fails if the zero mask is removed.
   * - G3
     - The specification still named commit 0ba0ce5 as the last RTL change
       and counted the flops and flop-cycles of that RTL.
     - low
     - The freeze section names the two later changes, and the flop-cycle
       tables are marked as counts of the RTL at 0ba0ce5.
     - None needed.
   * - G4
     - The rule that a gate enable is a flop output or at most two gate
       levels from registered state does not hold for the new enables
       (``u_address_b_gate`` is six levels from ``pass_start``, the slot
       upper gates four), nor for some older ones (code A's
       multiply-accumulate gates, five).
     - low
     - The rule is restated as sign-off setup slack on every enable path,
       which the tree stage and sign-off time.
     - Setup at the slow corner in sign-off (the group of gate enables).

Checked and found sound by that reading: the ``read_upper`` timing (sampled
one cycle after the access), ``fetch_wait`` when the readout clock stops, the
dump add path, the zero code B words against the reference model, code B's
address copy in the zoom in every pass that enables or dumps code B, reset and
the first cycle after it, the sources of every new gate enable (registers
only), scan enable on every new gate, and the gate count (146). Not checked by
that reading: the flow's SRAM advance groups and the tree-stage timing, which
the tree stage and sign-off cover.

Review of the release 1.2 change
--------------------------------

Release 1.2 adds the mixed-settings bit and the layout revision to header 2
and puts them into release 1.1's layout by a change of the metal layers only
(specification, Release 1.2: mixed-settings status). The plan of that
change, from the RTL change to the ECO on the final database of release 1.1,
was reviewed by working cases through it. Five findings came back, and
every fix is in the plan. The fixes of K1 and K4 are in ddm's RTL and hold
for every layout built from it. K2, K3 and K5 concern the spare cells of the
metal change and hold for release 1.2's layout, since a layout built from
the RTL places, scans and clocks the six registers like any other flops.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - What failed
     - Severity
     - Fix
     - Covered by
   * - K1
     - Defined by when a configuration packet completes, the bit marks the
       wrong frame. With ``N = 1``, ``M = 2`` and a block K of slots 4 and 5,
       the record of slot 6, the first of block K+1, is built at T0 + 1 of
       slot 5 with the old grid. A packet that completes at T0 + 10 of
       slot 5 reaches the record of slot 7, so K+1 is mixed and K is clean,
       yet the packet completes while K's last window is in flight and
       marks K. With ``N = 2``, ``M = 2`` and K of slots 4 to 7, a packet at
       T0 + 100 of slot 3 reaches the record of slot 6, so K is mixed, but
       it completes before K's first T0 and leaves K clean.
     - high
     - Bit 3 follows the records. A flag is set by every shadow load and
       cleared by every copy into a record, a block is marked at its copies
       after the first, and the mark goes with the pass descriptor and the
       frame queue to its own frame.
     - The mixed-settings cases, each in one of ddm's bench runs:
       ``mixed_single``, ``mixed_pairs`` and ``mixed_single_block``
       (``settings``), ``mixed_meetings`` (``replicas``), ``mixed_truncated``
       and ``mixed_waiting`` (``ready``) and ``mixed_reset`` (``reset``).
       The same runs at 256 points for ``ddm256``.
   * - K2
     - Too few spare flops stand near the units, and a far one cannot be
       clocked within the leaf rule. The north band holds 5 clusters and so
       5 spare flops, while a natural patch needs 5 to 7 registers. A leaf
       net stretched to a cluster 250 to 500 µm away, or across a macro,
       reached 0.17 to 0.43 ns of slew at the slow corner in runs 10 and
       16, well over what the limit of 150 ps at the typical corner allows,
       and a new buffer is a base-layer change.
     - high
     - The patch uses as few registers as the function allows (six). A far
       spare flop takes its clock through a spare ``sg13g2_buf_2`` of its
       own cluster, and the used spare cells are the clock-tree exception.
       The ECO stops on a touched clock pin above 0.145 ns estimated or on a
       leaf net with more than 8 loads.
     - The ECO of run 21: 7 clock nets touched, each with at most 8 loads,
       and at most 0.127 ns of estimated slew at a touched clock pin. One
       far flop is clocked through its cluster's ``sg13g2_buf_2``.
   * - K3
     - The project's checks fail every used spare, and a used spare stays
       out of full scan. The gated-flop check fails a spare flop that is not
       clocked from an ``sg13g2_tielo``, the scan check fails ``CLK``,
       ``SCE`` or ``SCD`` off their ties, and the floorplan check fails a
       spare with ``Q`` connected. Since the checks skip ``spare_*``, a used
       spare left off every chain would pass unseen.
     - high
     - The ECO names each used spare flop after its RTL register and each
       used logic spare ``eco1_*``, so the checks judge it as a working
       cell. On a scratch copy with a renamed spare, the ``[frozen]``
       base-layer comparison reported no change, since it compares cells by
       master and place, and its clock-tree comparison listed the renamed
       flop as removed and added, which the exception names. With no spare
       used, the results of release 1.1 are unchanged. New bad inputs of the
       check self-tests, a used spare left off every chain and one whose
       clock is still tied, must make each check fail.
     - ``make checks-selftest`` and ``make check-floorplan-selftest``, and
       the checks on the ECO's layout.
   * - K4
     - A revision carried in the header registers becomes three registers:
       bit 0 of ``pass_header_settings`` (0 after reset, 1 from the first
       pass) and its copies in ``pending_settings`` and
       ``active_settings``. A tied ECO has no counterpart for them, so
       equivalence fails, or they take three more spare flops.
     - medium
     - The revision is a constant of the map's header-2 word.
     - Every frame of every bench run, since the model writes bits 1:0 = 1
       into every case of ``ddm`` and the copy's model 2 into every case of
       ``ddm256``.
   * - K5
     - A spare inserted into the nearest chain makes shift paths that cross
       gate branches. Run 18 measured such crossings at +0.21 to +0.90 ns of
       clock difference at the fast corner, which took 48 hold cells, and
       the buffers of a spare give about 0.1 ns.
     - medium
     - Each used spare goes between two adjacent chain flops of its own
       gate branch.
     - The ECO of run 21: five used flops sit between two chain flops on
       leaves of their own gate, and ``settings_written``, on the ungated
       tree, between two flops of the sample input one delay cell later,
       with two spare buffers on its shift path. Shift hold is +0.063 ns at
       the fast corner, as in release 1.1, and the scan flush passes with
       chains of 688 to 691 flops.

Checked and found to hold by that review:

* The record, pass, frame and active gates open in every cycle in which the
  bit must load.
* The code enables change only at incoherent boundaries, so the flush pass
  reads a consistent record.
* With ``M = 1`` every coherent boundary is an incoherent one.
* The new flops behind gates are clocked about once a window, so open
  service stays near 68.3% of full load (run 18).
* The scan chains stay within 10% of each other with up to ten more flops,
  and the change adds six.

Review of the release 2.0 job
-----------------------------

Release 2.0 adds ``ddm256``, a second hard macro built from the same RTL at
256 points, with the ports, clock and budgets of ``ddm`` and the function of
release 1.2 (specification, Release 2.0: the 256-point derivative ddm256).
The plan of that job, from the sources of the derivative to its sign-off
beside the two layouts of ``ddm`` then released, was reviewed by working
cases through it. Five findings came back, and every fix is in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - What failed
     - Severity
     - Fix
     - Covered by
   * - L1
     - A derivative built from release 1.1's RTL drops the function of
       release 1.2. With ``N = 1`` and ``M = 2``, a configuration packet
       that completes 10 cycles after T0 of the second window of a block
       sets header 2 bit 3 in the next frame of release 1.2's layout, while
       such a ``ddm256`` sends 0 there, and its bits 1:0 read 0, the
       revision of the base layout.
     - high
     - The sources of the derivative carry the function of release 1.2,
       with layout revision 2 in the RTL and in the model. They are made
       from ddm's sources, which carry the function themselves.
     - The K1 and K4 cases at 256 points, bit-exact to the copy's model on
       the RTL (bench of ``ddm256``'s sign-off configuration) and on the
       final netlist (gatesim of ``ddm256``'s sign-off run), with header 2
       bits 1:0 reading 2 in every frame. Release 2.0 passed in run 25
       (bench) and run 26 (gatesim, 24 items, on its final netlist), with
       revision 2 in all 247 frames. On the sources of release 2.1 the bench
       passes in run 28 and the case check finds revision 2 in all 260
       frames. The gatesim on the final netlist of release 2.1 passed in
       run 30 (24 items).
   * - L2
     - Sign-off cannot see a 256-point block under the existing top,
       benches and cases. The top ``ddm`` defaults to 128 points and
       sign-off reads the RTL at its defaults, the locked bench and the
       scan and four-state benches instantiate ``ddm dut``, and the case
       generator writes 128-point cases into the case folder of ``ddm``. With
       top ``ddm`` the bench and the proofs run the 128-point RTL against a
       256-point netlist (515-word frames where 1,027 are expected). With
       top ``ddm256`` the bench has no instance of that module.
     - high
     - The build writes a top ``ddm256`` that defaults to 256 points, bench
       copies that differ only in the module name and the case folder, and
       256-point cases in a folder of their own. Tables keyed by instance
       follow the derivative's names.
     - ``signoff run signoff/ddm256.toml --only lock,design,bench`` with top
       ``ddm256``, and the bench and cases of ``ddm`` untouched by the
       derivation. Passed in run 25, in CI (commit 139d07c) and in run 28,
       where ddm's bench passes on its own cases as well.
   * - L3
     - The power window is that of the 128-point schedule. The power check
       measures 16 windows of 672 cycles from cycle 4,032. At 256 points the
       first dump starts near cycle 7,238 and the first frame word near
       cycle 8,273, so about 30% of the window is start-up. Full load then
       reads about 10% low and idle about one point high.
     - high
     - The window follows the point count and opens after the first frame.
       The window of ``ddm`` stays as it is.
     - The power log at 256 points, with the window opening after the first
       frame and two consecutive spans of the full-load run agreeing within
       1%. Run 26, on release 2.0's layout: the window opens at cycle 9,408
       with frame 0 checked, and the halves read 36.548 and 36.814 mW,
       0.73% apart. Run 30, on release 2.1's layout: the halves read 36.946
       and 37.185 mW, 0.64% apart.
   * - L4
     - ``make signoff`` outgrows a working session. At release 2.0, the
       branch of ``ddm`` (release 1.1's layout and the ECO of release 1.2)
       takes 89 to 153 minutes. The derivative's flow (about
       54,000 placed cells, 44% more flops) takes an estimated 80 to 100
       minutes and its checks 40 to 100, so the whole target would take
       210 to 350 minutes in series, and two flows at 8 threads would ask
       for 16 threads of the machine's 15 cores.
     - medium
     - The two branches run side by side, ``ddm`` at 8 threads and
       ``ddm256`` at 6, within about five hours and 48 GB. CI takes the
       derivative's bench and early sign-off run, and stays near its aim of
       20 minutes.
     - The run time and peak memory of ``make signoff`` with both branches
       side by side. Run 26 (release 2.0): both branches side by side in a
       clean clone, 118 minutes and 26.1 GB peak on the machine. Run 30
       (release 2.1), whose branch of ``ddm`` builds a whole layout: 81
       minutes and 22.5 GB peak.
   * - L5
     - At release 2.0, the hash of the final database alone does not show
       that the released layouts are unchanged. Naming the derivative's
       views changes the stream, views and hand-off scripts, which run after
       the final database is written. A slip in a default name could
       rename the GDS top cell, the LEF macro or the Liberty cell of
       ``ddm`` or ``ddm_eco1`` while the final database still matches
       ``72e7b68f...``.
     - medium
     - The release run of 2.0 compares the final database and the GDS of
       both released layouts, and their hand-off files, with a build of
       b6ff666. Release 2.1 builds new layouts of both macros, so the
       comparison belongs to release 2.0 alone.
     - The SHA-256 of both released layouts' final databases, GDS and
       hand-off files against the build of the release 1.2 inputs. Run 26:
       the final databases, GDS and every hand-off file equal, but for the
       two SPEF files of each, which differ in their ``*DATE`` line and now
       carry a fixed date.

Checked and found to hold by that review: T0 comes every 1,344 cycles, so
the throughput sits at its limit. The last zoom update comes at T0 + 2,089,
within 2,688. The lag buffers are released with 312 cycles to spare. Every
macro word is used. The counters and fields hold their 256-point values.
The timing argument of release 1.2 for six registers holds at 256 points.
About 0.94 mm² of cells with the macros at 53% give a core near 2,700 by
1,350 µm. The cell ceiling of 64,000 would not hold, because sign-off
counted 84,585 synthesized cells for ``ddm`` (run 18), so about 98,000 are
expected at 256 points, and the derivative's sign-off limits set 106,000.

We checked these against the RTL, the specification and the sign-off
records as follows:

* T0 spacing. The window spacing of the RTL is six cycles for each sample
  of the advance, 6 · 224 = 1,344, and the sequencer asserts that no T0
  comes sooner. The requirements allow at most 1,344.
* Last zoom update. The engine latency of the RTL at 256 points is 270
  cycles, so the sequencer raises ``pass_start`` at T0 + 1,061
  (``Z = 2L + 2·256 + 9``) and the zoom pass runs from T0 + 1,062, as the
  specification's schedule gives. The figure of 2,089 itself and the
  release margin of 312 cycles are the specification's (Window schedule,
  Lag-buffer release) and were not measured again.
* Macro words. The map and both accumulators address 512 entries (32 lags
  by 16 bins) with 9 bits, each replica bank of 256 words holds a whole
  256-point replica, and the spectrum holds 256 bins. The window ring and
  the FFT delay run through all 256 addresses at either point count.
* Counters and fields. The window cycle counter (11 bits) resets to and
  stops at 1,344. The sample reload (10 bits) reaches at most 447, that is
  224 + 223 without a skip and ``448 - D`` with one, and the sample
  counter (9 bits) loads it, or 256 at reset. The lag offset (8 bits) is
  accepted up to 223. The trailer count (11 bits) holds twice the fetched
  entries, up to 1,024. The zoom's lag position is 5 bits.
* Six registers. Counted from the T0 of the window whose pass dumps a
  block, the pass descriptor loads at the end of T0 + 1,060 at 256 points
  (one cycle before the sequencer raises ``pass_start``), the next block can
  end at T0 + 1,345 (with ``N = 1``) and overwrite ``finished_mixed``, and
  the frame queue takes the header at about T0 + 2,096, just before the
  first frame word at T0 + 2,097. ``block_mixed`` can be set again by the
  next block's copy at T0 + 1. The events come in the same order as at 128
  points (T0 + 546, T0 + 673 and about T0 + 1,070), so each of the six
  registers is needed for the same reason.
* Core. With 0.94 mm² of cells the rule of the specification (Core size)
  gives 3.648 mm² of core, 2,701 by 1,351 µm. Run 23 put 0.9636 mm² of
  cells into the same rule and fixed the core at 2,717.76 by 1,357.02 µm.
* Cell count. The sign-off record of run 18 gives 84,585 synthesized cells
  for ``ddm``, against the ceiling of 64,000 in ``ddm``'s limits. Scaled by
  the logic cells of the two syntheses (41,670 in run 23 against the
  35,740 of ``ddm`` in the specification's Spare cells) it gives about
  98,600. The sign-off limits of ``ddm256`` set 106,000.
