Run 26: release 2.0 build, make signoff from an empty build
===========================================================

Run 26 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone
of commit 0120c66 beside the project's folder, with an empty ``build/`` and
an empty ``HOME``, from 19:23:51 UTC. The two branches ran side by side: ddm
(release 1.1's layout, the ECO of release 1.2, their own checks and sign-off
runs) at 8 threads, and ddm256 at 6. For its first 16 minutes a CI run of
the same commit shared the machine at the lowest priority.

.. image:: 24_routed.png
   :width: 800
   :alt: routed ddm256 of runs 24 and 26, the same layout

Verdicts
--------

The run ended with ``rc 0`` after 118 minutes (21:21:58 UTC), the last line
of its log being::

   signoff: 118 min, peak memory 26101 MB on the machine


.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Own checks
   * - ``ddm``
     - **SIGNOFF PASS**, 29 passed, record written
     - scan flush 8 chains of 688 to 691 flops, four-state reset, gated
       flops 99.3%, floorplan, power 68.3% and 8.3%, self-tests
   * - ``ddm_eco1``
     - **SIGNOFF PASS**, 30 passed (``[frozen]`` included), record written
     - scan flush 8 chains of 688 to 691 flops, four-state reset, gated
       flops 99.3%, floorplan, power 68.3% and 8.3%
   * - ``ddm256``
     - **SIGNOFF PASS**, 29 passed, record written (15 figures)
     - scan flush 8 chains of 992 to 993 flops, four-state reset, gated
       flops 99.5%, floorplan at level ddm256, power 68.1% and 7.2%, the two
       spans of full load 0.73% apart

Layouts
-------

Every stage repeated the layouts that runs 21 and 24 built, byte for byte:

.. list-table:: SHA-256 of the final databases and GDS, first eight digits
   :header-rows: 1

   * - Layout
     - Final database
     - GDS
     - Earlier build
   * - ``ddm`` (release 1.1's layout)
     - ``72e7b68f``
     - ``fa1cebc6``
     - the same in the build of release 1.2's inputs (commit f3e0fdb)
   * - ``ddm_eco1`` (release 1.2)
     - ``adb8012c``
     - ``e82538e5``
     - the same in that build
   * - ``ddm256``
     - ``c64a2d4b``
     - ``c7add8b1``
     - the same in run 24

So the scripts that the three layouts share, which now take a level (top
cell, settings, view names), leave ddm's and ddm_eco1's layouts exactly as
released.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ddm, 8 threads
     - ddm256, 6 threads
   * - synthesis
     - 46 s
     - 56 s
   * - placement
     - 134 s
     - 169 s
   * - clock tree
     - 409 s
     - 419 s
   * - routing
     - 970 s
     - 1,646 s
   * - timing ECO
     - 260 s
     - 397 s
   * - finish and views
     - 103 s
     - 138 s
   * - ECO of release 1.2 and its views
     - 641 s
     -
   * - sign-off run, DRC of it
     - ddm 2,001 s of DRC
     - 2,444 s of DRC

The largest stage was routing at 4.5 GB. The peak memory used on the
machine, sampled every 10 s over the whole run, was 26,101 MB of 48 GB, the
CI run included.

Figures of ddm256
-----------------

The sign-off figures equal run 24's: setup +0.282 ns (func, slow), hold
+0.066 ns (func and shift, fast), 54,126 placed cells, static IR drop 0.101%,
0 DRC markers and LVS clean. ``runs/signoff.csv`` now holds its 15 recorded
figures; ddm's rows were written again with the same values.

Hand-off sets
-------------

The hand-off sets were collected from this build with the commands of ``make
handoff``, ``make handoff-eco1`` and ``make handoff-ddm256`` (the spare lists
and the collect steps, run by hand in a clone of the release commit 07e8665
whose ``build/`` is this build), so that each MANIFEST names 07e8665 and gives
its sources relative to the repository.

.. list-table:: SHA-256 against the build of release 1.2's inputs (first eight digits; ddm, ddm_eco1)
   :header-rows: 1

   * - File
     - Release 1.2 inputs
     - Run 26
   * - ``ddm.gds``
     - fa1cebc6, e82538e5
     - the same
   * - ``ddm.lef``
     - 83ad7ba8 in both
     - the same
   * - ``ddm.v``
     - 6a2081ff, 73dcbd01
     - the same
   * - ``ddm_slow.lib``, ``ddm_fast.lib``
     - c47dda7f, fb7a6b19; 4b7b30d0, b4f12c2c
     - the same
   * - ``ddm_slow.spef``
     - 139df11b, b77ef53f
     - e72ce26b, 4bbd2322
   * - ``ddm_fast.spef``
     - 15f14dc5, 1b9b05be
     - 8add1d4f, 07737aae
   * - ``ddm_func.sdc``, ``ddm_shift.sdc``
     - 757fdc6e, 896d40d7; a39745a7 in both
     - the same
   * - ``power/workload.saif``, ``open_service.saif``, ``idle.saif``
     - c35a8d08, 2c96afe1; 5ea153cd, 74074b84; 180beab0, 66f1a533
     - the same
   * - ``power/power.rpt``, ``power/figures.txt``
     - 960fc84a, 15ca4475; 785209b9, aeae3875
     - the same
   * - ``ddm_spares.csv``, ``ddm_spares_used.csv``
     - dbe19da5, 6699dd37; 4fd4eb5a (ddm_eco1)
     - the same

Only the four SPEF files differ. The extraction writes the time of the build
into the ``*DATE`` line of each, so they could not repeat between builds;
``flow/parasitics.tcl`` now sets that line to one fixed date, as the GDS
already has, and the SPEF of ddm then repeated between the working copy's
build and this one (``e72ce26b`` and ``8add1d4f`` in both). Nothing else in
them is written by a script that changed. The LEF macro, the Liberty cell and
the GDS top cell of both released sets are still ``ddm``.

The set of ddm256 holds 14 files under the cell name ``ddm256`` (LEF macro
``ddm256``, Liberty library ``ddm256_slow`` and ``ddm256_fast`` with cell
``ddm256``, GDS ``c7add8b1``, spare list of 595 cells with 35 flops, power
figures with both ratios and the two spans).
