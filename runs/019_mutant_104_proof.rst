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
  gated block into an enabled one. The copy was later proved equal to the
  gated RTL in functional mode from a reset (The ungated copy, below), but
  not in scan mode.
- The step from the assertion to the mutant's equivalence is made by
  reading the RTL, as above. The mutant is taken as
  ``tests/cases/cmap_mutant.sh`` writes it. Sign-off draws it in synthesized
  logic.
- Sign-off and ``make equiv-mutant-104`` were not run again, so
  sign-off's survivor count is unchanged. ``make ci`` now runs
  ``prove-mutant-104``, ``prove-mutant-104-bad``, ``check-ungate`` and
  ``check-ungate-bad``, which adds about two and a half minutes.

The ungated copy
----------------

``make check-ungate`` compares the gated cmap RTL with the copy that
``tests/proofs/ungate.py`` writes, using the equivalence checker. The gated
RTL is the first design, with each clock gate read from the kit's Liberty
as a latch that follows the enable while the clock is low and an AND that
passes the clock. This is also how our simulation model of the cell behaves.
The copy is the second design. The checker takes word-level cells only in
the first design, so the copy's reference is taken down to Yosys's gate
cells, and the x that a part select leaves on bits it never selects is tied
to 0 there. ``scan_en`` is held at 0 and ``rst_core_n`` is low in the first
cycle and free after it, as in the proof. From then on every output and
every pin of the eight SRAM macros must agree in every cycle. The macros
are boxes, and their read data is free and the same in both designs.
Registers are matched by the checker itself, not by name.

The job passes. It compares 432 outputs and 472 macro pins. The gated RTL
has 6964 stored bits and the copy 6896, and the 68 more are the latches of
the gates that the copy turns into enables. The checker's lines are in the
tool layer's log excerpts (Ungated copy of the mutant 104 proof).

We first tried a miter for the open prover in its multiclock mode, with
both copies side by side, every register of one asserted equal to its twin,
the gates' latches modelled and the clock free. It gave no answer. The
model has 25,534 latches and 258,031 AND gates after the clocks are turned
into logic. Base case and induction both stalled in the solver until a
15-minute time-out (base case at step 1, induction at step 3). PDR timed
out on the property in its first frames, and ABC's signal correspondence
gave nothing in 5 minutes, so we stopped those runs.

.. csv-table::
   :header: Job, Exit, Result, Time

   "prover miter, k-induction, depth 4", none, "stopped by a 900 s time-out in the solver", 900 s
   "prover miter, PDR", none, "stopped by hand, time-outs in frames 1 and 2", under 2 min
   "prover miter, signal correspondence", none, "stopped by a 300 s time-out", 300 s
   "``make check-ungate``", 0, "equivalent after the reset", 19 s

These were the bad inputs.

.. csv-table::
   :header: Bad input, Exit, Result, Time

   "each lane's message register loads on the inverse of its enable (``make check-ungate-bad``)", 1, "differs at ``lane0_pix_data[13]``", 57 s
   "every block of the copy loads on the inverse of its enable, through ``make check-ungate``", 1, "differs at a write data pin of bank 0's data SRAM", 58 s
   "the skid head register drops ``|| !rst_n``, with a 600 s budget", 2, "no answer, budget used up", 524 s

``make check-ungate-bad`` passes only where the checker reports a
difference. With every enable inverted, ``make check-ungate`` failed as it
should, and make exited 2. The dropped reset term gave no answer rather than
a difference. In reset the real gate is open, so the head register loads
whatever the skid offers, while the faulty copy keeps its power-up value.
Its contents count only while ``head_valid`` is set, which takes a load,
so the two may well never differ at an output, but this was not decided. Each check ran on two
threads.

Not covered by this check:

- Scan mode. With ``scan_en`` at 1 the gates open in every cycle, which
  the copy does not model, and the proof does not need it.
- Timing of the gates. The latch is a zero-delay model, and glitches and
  clock crossings are not judged.
- The macros' contents, which are boxes here as in the proof.
- The front ends. The prover reads the copy with its own SystemVerilog
  reader, while the checker reads a reference of it written by synthesis
  and taken down to gate cells by Yosys. That these readings agree, and the
  lowering itself, were not checked.
- States before the reset. Both designs start from the reset cycle.
