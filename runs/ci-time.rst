CI time
=======

The requirements aim at 30 minutes for CI. Release 1.3's ``.ci/run`` took 28 to 32 minutes alone; release 1.4's
runs (42 and 45 minutes) each shared the machine with a sign-off run, so they did not show CI's own time. Both runs
below are ``.ci/run`` on a clean checkout with nothing else running on the machine (15 cores, 47 GB), each output
line time-stamped on arrival.

First run: 44.1 minutes
-----------------------

Clean checkout of 8332cf5 (the capture mode added; ``make ci`` as in release 1.4): passed, 2,646 s.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
     - what it runs
   * - ``lock``, ``fn-slice``
     - 70
     - sign-off's lock, design, bench, coverage and mutants items of the slice (``-j 4``)
   * - ``fn-top``
     - 855
     - the same at the top: bench 219 s, coverage 2 s, mutants 633 s (``-j 4``)
   * - ``ci-eco``
     - 143
     - the ECO configurations' lock, design and bench (the top's bench 122 s)
   * - ``ci-flow``
     - 377
     - both levels' layouts, the ECO-free own checks, equivalence, four-state resets, flat timing in three modes
   * - ``early-slice``, ``early-top``
     - 70
     - sign-off's early constraint checks on the placed databases
   * - ``test``: tests
     - 746
     - ``pytest model/tests tests``, serial (178 passed, 9 skipped); the top's ECO-stage tests took 384 s of it, four
       runs of about 75 to 132 s
   * - ``test``: ``make bench``
     - 222
     - both benches built and run in Verilator: the same 22 runs that ``fn-slice`` and ``fn-top`` had just run as
       sign-off's bench items
   * - ``scan-sim-top``
     - 162
     - the top's scan shift simulation through 36 chains

What repeated: the benches ran twice, once as sign-off's bench items and once by ``make bench``. What waited: the
mutant and bench runs went four at a time on 15 cores, and the tests one at a time.

Changes (e55c1c3)
-----------------

- ``make ci`` runs ``model-test`` instead of ``test``: the benches run once, as sign-off's bench items. ``make test``
  and ``make bench`` stay for use outside CI.
- The function items run 12 simulations at a time (``FN_JOBS``, was 4).
- The tests run on 3 pytest workers (``TEST_WORKERS``; pytest-xdist, which ``.ci/run`` installs). The top's ECO-stage
  tests each run the stage on 4 threads, so three workers keep the load at about 12 threads.

Every item of ``make ci`` stays.

Second run: 30.0 minutes
------------------------

Clean checkout of e55c1c3: passed, 1,800 s.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - ``lock``, ``fn-slice``
     - 49
   * - ``fn-top`` (bench 126 s, mutants 333 s)
     - 485
   * - ``ci-eco`` (the top's bench 133 s: its longest run)
     - 157
   * - ``ci-flow``
     - 489
   * - early checks
     - 86
   * - tests on 3 workers (178 passed, 9 skipped)
     - 364
   * - ``scan-sim-top``
     - 169

``ci-flow`` took 112 s longer than in the first run (the slice's and the top's synthesis and equivalence runs were
slower); the run is at the aim with no margin to spare.

Third run: 27.4 minutes
-----------------------

Clean checkout of the release commit 5387a75 (the same ``make ci`` as e55c1c3), nothing else running: passed,
1,642 s; tests 323 s on 3 workers (178 passed, 9 skipped); the top's function items 478 s at ``-j 12``, with 27 of
30 mutants caught (mutant 29 below was not a survivor in this run).

A difference between the two runs
---------------------------------

The top's mutants item passed in both runs, but its verdicts differed on one mutant: ``rtl/apg_sreg.sv:349``,
``idx_q2[0]`` inverted in the read of ``REG_DUT_FAILED``, was 'equivalent' in the first run (``-j 4``) and
'survived' in the second (``-j 12``): 27 of 30 caught against 26 of 30, with the bar at 85%. In the second run the
sign-off command's log of that mutant's proof is empty and a sequential search found the changed output in frame
27; in the first the combinational proof ended UNSATISFIABLE. The release 1.4 record run, also at ``-j 12``, caught
27. The project does not control which verdict a run reaches on that mutant; the item passed in both runs, and 26 of
30 is the fewest that meets the 85% bar. The benches are locked, so no better test for it was added in this release; the
mutant is listed as a weakness beside the top's other survivors.

What would cut more
-------------------

The function items (about 690 s) and the layouts with their checks (about 575 s) do not depend on each other and
could run side by side; that was not tried here, since the top's mutants are the step whose verdict moved with the
machine's load.

After release 1.5: the top laid out anew
----------------------------------------

``.ci/run`` on a clean checkout of 885a36e (the new top layout, the ECO stage's tree balance, the bench patch's
``test_entry`` run) passed in 52 minutes, 177 tests passed, 9 skipped and 1 expected failure
(``test_eco_mends_the_slew_of_the_held_trees``, listed in the README). It ran beside the record run of d29a4d7, so
the time is not comparable with the runs above; no CI run alone was timed on this layout.
