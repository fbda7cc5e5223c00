Run 25: function checks of ddm256 at 256 points
===============================================

Run 25 is the bench, mutant and coverage runs of the derivative on the
sources that make writes under ``build/ddm256`` at commit ea2ddf6::

   make ddm256-bench      # signoff run signoff/ddm256.toml --only lock,design,bench
   make ddm256-function   # signoff run signoff/ddm256.toml -j 4 --only mutants,coverage

Both pass. The case check ahead of them printed
``CASES PASS 21 cases at 256 points, revision 2 in all 247 frames``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ddm256 (run 25)
     - ddm (run 21)
   * - bench runs
     - 12, every case log giving 256 points
     - 12
   * - ``bench_window_cycles``
     - 1,344 (limit 1,344)
     - 672
   * - ``bench_window_latency_cycles``
     - 2,097 (limit 2,688)
     - 1,071
   * - simulation time of the twelve runs
     - 26.7 s
     - about 13 s (ddm_eco1's copy)
   * - mutants, all and control logic
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - lines and branches covered
     - 100%, 99.82% (553 of 554)
     - 100%, 99.8%

The survivors and the two cases whose stalls were set again for 256 points
are described in the verification plan (The derivative ddm256). ddm's own
bench on the same commit still passes with 672 and 1,071 cycles, and its
cases and ddm_eco1's are byte for byte those of release 1.2.
