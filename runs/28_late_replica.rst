Run 28: a replica completing in the cycle of its T0, before and after the mend
==============================================================================

Run 28 is the bench of both macros on the RTL, with the new case
``late_replica`` in the ``replicas`` run, once on the sources of commit
6e167a9 and once on the same sources with the one line of the mend taken
back (``completion_late`` compared with ``window_slot`` in every cycle, as in
releases 1.1, 1.2 and 2.0)::

   signoff run signoff/ddm.toml --only lock,design,bench
   make ddm256-src; signoff run signoff/ddm256.toml --only lock,design,bench

The case runs at ``N = M = 1`` with both codes. At a plain slot, code A's
replica has its last word taken in the cycle of T0 of its window and the
next window's replicas follow at once. Later a lowered lag offset makes the
record built at a T0 skip a slot, and code A's replica for the skipped slot
completes in the cycle of that T0, again with the next replicas right
behind it.

Before the mend
---------------

The late replica stays valid in the idle bank and holds the next header of
code A until the following T0, so both codes miss the next window. The bench
stops at the first header that counts the extra skips::

   late_replica cycle 6972: frame 4 word 1: expected 01000000, got 02010000
   BENCH FAIL                                          (128 points)

   late_replica cycle 13470: frame 4 word 1: expected 01000000, got 02010000
   BENCH FAIL                                          (256 points)

Since the bench stops at the plain-slot scenario, a scratch copy of the case
with that scenario left out (written to a folder outside the repository and
not kept) was run at 128 points too. It fails on the skipped slot alone::

   late_replica cycle 7344: frame 4 word 1: expected 01000001, got 02010001

In both scenarios header 1 counts two skips of code A and one of code B
where the model counts one and none.

After the mend
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddm`` (128 points)
     - ``ddm256`` (256 points)
   * - ``bench``, before the mend
     - FAIL, 14 of 15 items (``late_replica``)
     - FAIL, 14 of 15 items (``late_replica``)
   * - ``bench``, after the mend
     - PASS, 15 of 15 items, 12 s
     - PASS, 15 of 15 items, 20 s
   * - ``bench_window_cycles``, latency
     - 672, 1,071 (as in release 1.2)
     - 1,344, 2,097 (as in release 2.0)
   * - ``late_replica``
     - 16 windows, 13 frames
     - 16 windows, 13 frames
   * - mutants, all and control logic
     - 30 of 30 (2 proved equivalent), 18 of 20 (1 proved equivalent)
     - 29 of 30 (1 proved equivalent), 17 of 20 (1 proved equivalent)
   * - lines and branches covered
     - 100% (954 of 954), 99.77% (429 of 430)
     - 100% (1,080 of 1,080), 99.82% (555 of 556)

The mutants and coverage of ``ddm256`` come from ``make ddm256-function``
(``-j 4``). The survivors of ddm's draw are 91 and 93, and those of the
derivative's draw 28, 91, 96 and 97, the mutations that the verification
plan argues; ddm's 28 is proved equivalent by the check in this draw. The
one branch not covered in either macro is the ``else`` of
``ddm_replica_in.sv`` line 156.

The case check of the derivative printed ``CASES PASS 22 cases at 256 points,
revision 2 in all 260 frames``. Every other case of both macros gives the
same frames as before the mend (only ``late_replica`` was added when the
cases were written again).
