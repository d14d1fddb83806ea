Directed tests and a proof job for the last three mutants
=========================================================

Run 012 left three survivors of the sign-off draw: cmap 100 and 104 and
top 91. We wanted a test that catches 91 and 100 and a settled proof for
104. Both tests need the RTL's hierarchy, and sign-off's description of the
bench (function, bench) says that the bench does not reach inside ``dut``.
So neither test went into the sign-off bench. They are own tests,
``make mutant-tests``, which bind a checker into the top bench and run it
in the simulator on the RTL and on a mutated copy. The sign-off survivors
stay as they were, and the bench gained only a variable that is 0 in its
own runs.

Top 91: FILLS bit 25
--------------------

``tests/mutants/fills_preload.sv`` waits for cycle 200 of the misses run,
takes a falling edge with no carry pending and writes 0x01FFFFF0 into the
two halves of the FILLS counter. It hands the difference to the bench as
``fills_preload``, which the bench adds to the model's fill count in
``check_counters``. The misses run makes 1,411 fills, so the counter crosses
bit 25 and the run's last counter check reads it over AHB. The simulator
warns about a second writer of the halves and applies the write (tool
layer's log excerpts, Directed tests of surviving mutants). On the copy
with mutant 91 (``tests/cases/top_mutant.sh``)::

  ktex_fills_preload: FILLS set from 16 to 0x01fffff0 at cycle 200
  BENCH FAIL at 28751000 ps: counter FILLS: register 028 still reads 00000563 after 5000 ns, expected 02000563 under mask ffffffff

Cmap 100: SRAM reads of a held word
-----------------------------------

The design plan said that a bank reads its SRAMs unless the index matches
its last read. The RTL also forgets the held word at a fill write, an
invalidate and a core reset, and the plan now says so (Pipeline, Decoder
and cache). ``tests/mutants/sram_reads.sv`` follows that rule at the pins
of each bank's data macro, with the invalidate request and the reset taken
from the cmap's ports a cycle ahead, and fails on a read of the held
index. It counts reads, so a mutant that reads less would pass it, but a
missing read changes the data and the bench catches that. In the workload
run::

  RTL:        ktex_sram_reads: data SRAM reads per bank 63 49 81 56, 0 0 0 0 of them repeated
  mutant 100: ktex_sram_reads: data SRAM reads per bank 63 49 2204 56, 0 0 2123 0 of them repeated

All twelve runs pass on the RTL and all twelve fail on the mutant.

Cmap 104: the invariant
-----------------------

The equivalence checker had left ``make equiv-mutant-104`` undecided, so
an open prover stood in: SymbiYosys with Yosys's SystemVerilog front end.
``make prove-mutant-104`` proves, on the unmodified RTL, that whenever a
quad is accepted while four banks return their reservation, the real term
``unreserved_base + 4 >= 8`` holds. Since ``mshrs_ok_accept`` is read only
when a quad is accepted, that is enough for equivalence. The prover steps
every register on one clock, so the job runs on a copy in which each block
behind a clock gate takes the gate's condition as an enable
(``tests/proofs/ungate.py``, 10 blocks). The SRAMs and the gate cell are
empty shells with free outputs, ``scan_en`` is held at 0 and the first
cycle is in reset. The lanes' and the top's inputs are free, which allows
more than the real neighbours do.

Plain k-induction failed at once. We added the step of the argument in run
012, that ``quad_ready`` implies ``unreserved`` of at least 8 after a
captured quad and 4 otherwise. Its induction then failed on a state with
``unreserved`` at 27, which wraps the 5-bit count, so we added the bound
``unreserved <= 16``. That bound is where it stops. Keeping it inductive
needs the whole count of reservations, busy MSHRs and quads in flight, and
perhaps limits on the free lane inputs, and we did not write that.

.. csv-table::
   :header: Job, Engine, Exit, Result

   invariant only, "k-induction, depth 4", 4, "base case passes, induction fails"
   invariant only, "PDR (abc pdr)", none, "stopped by us after about 5 min at frame 5, no answer"
   "invariant, step, bound", "k-induction, depth 8", 4, "base case passes, induction fails on ``unreserved <= 16``"
   "bound raised to a false 12 (bad input)", "k-induction, depth 8", 2, "base case fails at step 5"

The last row is the check of the job itself. The mutant stays unproved.

Results
-------

The sign-off figures did not move, as expected, since the sign-off bench
runs as before. The own tests catch two of the three.

.. csv-table::
   :header: Level, "Control, before", "Control, after", Survivors after, Own test

   ktex_cmap, 18/20, 18/20, "100, 104", "100 caught in 12 of 12 runs; 104 unproved"
   ktex_top, 19/20, 19/20, 91, "91 caught in the misses run"

Both levels keep 30 of 30 over all modules. The lane was not run again,
since nothing of it changed.

Timings
-------

.. csv-table::
   :header: Step, Threads, Time

   "``signoff run signoff/ktex_top.toml --only bench,coverage``", "about 4", 69 s
   ``signoff run signoff/ktex_top.toml --only mutants``, "about 4", 148 s
   ``signoff run signoff/ktex_cmap.toml --only mutants``, "about 4", 168 s
   ``make mutant-tests`` (26 simulations), 4, 18 s
   ``make prove-mutant-104``, 1 to 2, 19 s

``make ci`` now runs ``mutant-tests`` after the sign-off checks, which adds
about 18 s. The proof is not part of it, since it does not pass. The
bench's change costs nothing measurable.

Not checked
-----------

- No gate-level simulation. The two checkers read RTL names and run in
  RTL simulation only, and gate-level runs of sign-off never see them.
- The directed tests use one seed each, in the simulator and not in
  Verilator, which sign-off's bench uses.
- ``bench,coverage`` of the cmap was not run again. Its bench is the same
  file, with the one variable added.
- Mutant 104 is unproved by both the equivalence checker and the open
  prover.
