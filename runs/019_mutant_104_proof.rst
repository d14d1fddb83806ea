The invariant behind cmap mutant 104, proved
============================================

Mutant 104 of sign-off's cmap draw forces the r = 4 term of
``mshrs_ok_accept`` to 1 (``ktex_cmap_mshr.sv:297``, still that line after
the admission's total work limit went from 9 to 8). Run 012 argued that the
real term is true whenever the flag is read, and run 015 left
``make prove-mutant-104`` failing in induction. The job now passes. It
proves, on the cmap RTL with its clock gates made enables, that a quad is
never accepted while four banks return their reservations and
``unreserved_base + 4 >= 8`` is false. This is the rule of the interface
specification (MSHR reservations): a quad may be accepted only on a count
of at least 4, or 8 after an accepted quad.

Cause
-----

On the current RTL the job from run 015 still ended in exit 4, with the
bound ``unreserved <= 16`` failing in induction. Its trace starts in a state
that no reset reaches. All 16 MSHRs are busy, yet ``unreserved`` is 8.
Releases on the free lane inputs then free MSHRs, ``freed_last`` adds them
back, and the count climbs past the number of MSHRs::

  step        0      1      2      3      4      5      6      7      8
  unreserved  8      8      5      1      8      9     14     16     19
  busy        ffff   ffff   ffff   bff8   bff9   98bf   187f   0867   0867

Nothing in the invariant set tied ``unreserved`` to the MSHR table, so
every bound on it was free to fail.

Fix
---

We added a count of every MSHR. Each of the 16 is unreserved, busy,
freed in the last cycle, or reserved by a quad that is still in the skid,
in decode or in a compare stage. A fresh head holds four reservations.
After its first decode cycle it holds one for each line among its pending
pixels, and the pixels that repeat a line wait one cycle in
``merged_return``. Each valid compare stage holds one, which it returns or
spends on an MSHR in that cycle. The quad captured at the last edge is in
the skid already but is not yet taken off ``unreserved``, so the bound is
20 rather than 16 in that cycle.

For example, take a quad with lines A, A, B, C in banks 0, 0, 1, 2,
captured at edge a with nothing else in flight. In the cycle after edge a the
head is fresh and the sum is 16 + 4 = 20. Its first decode cycle issues
three lookups. After edge a+1, ``unreserved`` is 12, ``merged_return`` is
1, the head holds nothing and three compare stages are valid, so the sum
is 12 + 1 + 3 = 16.

The count is asserted as an upper bound. A quad accepted into a full skid
would be lost with its reservations taken, which lowers the sum, and the
proof does not need to exclude that. The four assertions below are
1-inductive together, and no assumption on the lane or fill inputs was
needed.

.. csv-table::
   :header: Assertion, What it says

   "``accept && returns >= 4`` implies ``unreserved_base + 4 >= 8``", "the real term is true whenever the mutant's term is read (the goal)"
   "``quad_ready`` implies ``unreserved >= (captured ? 8 : 4)``", "the count that set ``quad_ready`` at the last edge is the one now held"
   "``captured`` implies ``unreserved >= 4``", "a captured quad's four reservations never take ``unreserved_base`` below zero"
   "``unreserved + freed_last + busy_count + merged_return + head_held + 4 * second_valid + compares <= (captured ? 20 : 16)``", "reservation count, so ``unreserved`` cannot wrap"

The job has a second task that covers the goal's case at its lowest
count, ``accept`` with four returns and ``unreserved_base`` equal to 4. It is
reached at step 5, so the proof does not pass on constraints that exclude
the mutant's case. The job exits 0 only if both tasks pass. From
``make prove-mutant-104``::

  [mshr_accept_cover] summary:   reached cover statement ktex_cmap._witness_.check_6171 at mshr_accept.sv:48.7-48.68 step 5
  [mshr_accept_cover] DONE (PASS, rc=0)
  [mshr_accept_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
  [mshr_accept_prove] summary: engine_0 (smtbmc yices) returned pass for induction
  [mshr_accept_prove] DONE (PASS, rc=0)
  mutant 104 invariant: sby exit 0

From there to the mutant takes one more step, made by reading the RTL.
``mshrs_ok_accept`` feeds only ``ready_plain`` in the admission, and
``quad_ready`` takes ``ready_plain`` only at an edge that accepts a quad.
The mutant can only set the flag where the real term is false, so the two
designs load the same ``quad_ready`` at every edge.

Results
-------

Exit is the prover's. Make's own exit is 2 wherever the prover's is not 0.

.. csv-table::
   :header: Job, Engine, Exit, Result, Time

   "run 015 set, current RTL", "k-induction, depth 8", 4, "base case passes, induction fails on ``unreserved <= 16``", 42 s
   "with the reservation count (``make prove-mutant-104``)", "k-induction, depth 8, and cover", 0, "both tasks pass", 62 s
   "same, proof task only", "k-induction, depth 1", 0, "passes, so the set is 1-inductive", 69 s
   "same, without ``captured`` implies 4", "k-induction, depth 8", 0, "passes, since the deeper induction covers that step", 78 s
   "same, proof task only", "PDR (abc pdr)", none, "stopped by a 600 s time-out at frame 9, no answer", 600 s

These were the bad inputs. Each one failed.

.. csv-table::
   :header: Bad input, Exit, Result

   "count bounded by 15 and 19 instead of 16 and 20", 2, "base case fails at step 1 on the count"
   "admission takes a quad on a count of 7 (``make prove-mutant-104-bad``)", 2, "base case fails at step 6 on the step assertion"
   "cover at ``unreserved_base`` equal to 3, which the proof excludes", 2, "cover unreached, proof passes"
   "``make prove-mutant-104-bad`` on the unmodified RTL", 0, "not refuted, so the target exits 1"

``make prove-mutant-104-bad`` passes only on the prover's failing trace. It
took 36 s. Its trace accepts a quad in every cycle from step 2. In step 5
the count is 4 with three returns, which the faulty threshold takes as
enough, so in step 6 ``quad_ready`` is set after a captured quad with
``unreserved`` at 7.

Each k-induction job ran with two processes and PDR with one. The job's
time varied from 50 s to 80 s between repeats on the shared machine. PDR
is not part of the job, since it gave no answer where k-induction proves the
set in about a minute.

Not covered
-----------

- The lane and fill inputs are free, which allows more than the real
  neighbours do. The proof holds for all of it, so it holds for them.
- The SRAMs and the clock gate cell are empty shells with free outputs, so
  hits, tags and read data are arbitrary in every cycle.
- ``scan_en`` is held at 0 and the first cycle is in reset. Reset is free
  after that.
- The proof runs on the copy in which ``tests/proofs/ungate.py`` turns each
  gated block into an enabled one. That this copy behaves like the gated
  RTL was not checked.
- The step from the assertion to the mutant's equivalence is made by
  reading the RTL, as above. The mutant is taken as
  ``tests/cases/cmap_mutant.sh`` writes it. Sign-off draws it in synthesized
  logic.
- Sign-off and ``make equiv-mutant-104`` were not run again, so
  sign-off's survivor count is unchanged. ``make ci`` now runs both
  ``prove-mutant-104`` and ``prove-mutant-104-bad``, which adds about
  a minute and a half.
