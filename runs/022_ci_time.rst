CI jobs side by side
====================

``make ci`` ran its jobs one after another: sign-off's source checks of
the lane, cmap and top, the directed mutant tests, the mutant 104 proofs,
the ungated-copy checks, the hit latency cases, the work estimate, then the
layouts of the three levels with the lane's equivalence check, sign-off's
early checks and the floorplan checks. On a clean checkout pinned to seven
cores it took 2,178 s. The source checks took more than half of that, and
they kept on average fewer than four of the seven cores busy, with long
stretches on one or two. The layouts kept fewer than two busy.

Only the layouts depend on one another: the cmap's floorplan reads the
lane's abstract, and the top reads both. Everything else reads the sources
alone, so CI now runs the jobs side by side.

What changed
------------

``.ci/run`` calls ``make -k -j5 --output-sync=target ci`` and pins every
thread count. Each job of ``ci`` is now a make call of its own
(``ci-job-NAME``). It writes its output to ``build/ci/logs/NAME.log`` and
prints the log in one piece when it ends, with a line that gives its exit
code and seconds::

  ci: ci-placed: exit 0 after 489 s

Inside a job the steps still run one at a time, so a job never uses more
than the threads it is given. The three source checks run beside the
layout chain from the start, each sign-off run with its own ``-j``. Once
the layouts are placed, the early checks run beside the tests and the
floorplan checks, on the cores that the layout used. The tests only wait
for those cores. They are ordered with ``.WAIT``, so they also run when a
layout fails, and each test runs even if the one before it failed. With
``-k`` every job runs that can, and any failing job makes ``make ci`` exit
non-zero. ``make ci`` without ``-j`` still runs every job in turn, with
the tools' own thread counts.

Each job writes to its own folder, so no two parallel jobs share an output
folder. The sign-off runs write to ``build/ci/LEVEL`` and
``build/ci/LEVEL.early``, and the equivalence checks to
``build/ktex_lane/eqcheck`` and ``build/ungate/{copy,bad}``. The simulator
runs in CI without a cache.

Thread counts
-------------

CI runs alone on the machine's 15 cores. The counts below never add up to
more than 15 at any time.

.. csv-table::
   :header: Job, Setting, Threads or cores

   "layouts, synthesis, lane equivalence", ``THREADS=8``, 8
   "source checks, lane", ``CI_FUNCTION_CORES_ktex_lane=2`` (``signoff -j``), 2
   "source checks, cmap", ``CI_FUNCTION_CORES_ktex_cmap=2``, 2
   "source checks, top", ``CI_FUNCTION_CORES_ktex_top=3``, 3
   "early checks, after the layouts", ``CI_EARLY_CORES=4`` (``signoff -j``), 4
   "tests and floorplan checks, after the layouts", "simulator 4 (set in ``tools/``), ``CI_PROOF_JOBS=3`` (prover's job slots), ``UNGATE_THREADS=2``", 4

The layout keeps 8 threads because the release flow (``make signoff``)
builds at 8, so CI checks the same placements that are signed off. The
placed DEF files of the two runs below are byte-equal. The source checks
get the other 7 cores. The top's run has the most mutant simulation, so it
gets 3. The layout chain keeps only about two cores busy on average, but
its 8 are held for it, because another count would change the layouts.

Measurement
-----------

Both runs used a clean clone under ``/work`` with ``build`` linked to an
empty folder, and ran pinned with ``taskset -c 8-14`` on 7 cores, since
cores 0 to 7 were taken by other layout builds. 'Before' is ``371ee94``.
Its ``make ci`` was run as one make call for each prerequisite of ``ci``,
in the same order and with the environment of ``.ci/run``, and its source
checks are split by sign-off's own times. 'After' is ``99737c8``, run as
``env -i PATH=$PATH HOME= TERM=dumb bash .ci/run``, and its times are the
``ci:`` lines. Both runs passed every job.

.. csv-table::
   :header: Job, Before (s), After (s), "After, started at (s)"

   "source checks, ktex_lane", 289, 815, 0
   "source checks, ktex_cmap", 454, 1049, 0
   "source checks, ktex_top", 444, 1133, 0
   mutant-tests, 31, 73, 561
   prove-mutant-104, 42, 154, 634
   prove-mutant-104-bad, 26, 42, 788
   check-ungate, 17, 32, 830
   check-ungate-bad, 60, 85, 862
   hit-latency-misses, 18, 44, 947
   work-estimate, 11, 24, 991
   ci-flow, 33, 61, 0
   equiv-lane, 4, 10, 61
   "layouts (``ci-placed``)", 351, 489, 71
   ci-early, 288, 588, 561
   check-floorplan-ktex_lane, 2, 3, 1015
   check-floorplan-ktex_cmap, 79, 99, 1018
   check-floorplan-ktex_top, 27, 25, 1117
   **whole CI**, "**2,178**", "**1,150**", 

Each job takes longer side by side because the 15-core setting had only 7
cores here. The layout chain (560 s) and then the early checks (588 s)
made up the whole run. A first run of the same split took 1,238 s. There
the floorplan checks waited for the early checks and added 114 s at the
end, and the prover had 2 slots.

Sign-off's mutant verdicts were the same in both runs for the lane and
cmap. At the top, mutant 21 was caught by a failing run before and by a
hanging run after, on the same scan run, and both count as caught. Which
run catches a mutant first also changed for a few mutants. The ``mutants``
check passed at every level.

A failing job fails CI. The same make line, with ``CI_CHECKS=lock`` to
shorten the source checks and ``caught_91='no such message'`` so that
mutant test 91 cannot be caught, ran on the 'after' build (layouts already
built)::

  mutant test 91: FAIL, the mutant was caught by no run
  ci: mutant-tests: exit 2 after 50 s
  make: *** [Makefile:77: ci-job-mutant-tests] Error 2
  ci: prove-mutant-104: exit 0 after 65 s
  ...
  ci: check-floorplan-ktex_top: exit 0 after 20 s
  ci: ci-early: exit 0 after 423 s
  make: Target 'ci' not remade because of errors.

make exited with 2 after 432 s. Mutant test 100, the tests after the
failing one and the early and floorplan checks all ran and passed.

What was not measured
---------------------

- The 15-core setting on 15 cores. Both runs had 7 cores, and 'after'
  had 15 cores' worth of jobs on them. In the first such run 5.8 of the 7
  cores were busy on average, against 3.1 before. We expect less than
  the 1,150 s here on 15 cores, but it was not run.
- Each configuration ran once, so run-to-run spread is unknown.
- The simulator's build threads are its own default. ``tools/`` sets only
  its 4 simulation threads. The tests never kept more than 4 of the 7
  cores busy before.
- Sign-off's mutant proofs give up after about a minute, so a heavily
  loaded machine can turn a proved mutant into a survivor. This did not
  happen here.

With spare cells
----------------

``.ci/run`` ran again on a clean clone of ``41cbd83``, which adds the
spare cells and ``make check-spares-bad`` to the floorplan checks, pinned
to the same 7 cores while another build used the other 8. It passed every
job and ended with exit 0 after 1,235 s (the source checks 841, 1,123 and
1,161 s, the layouts 494 s, the early checks 665 s, ``check-spares-bad``
8 s).
