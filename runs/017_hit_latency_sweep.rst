Hit latency seed sweep
======================

The specification's bound says that a quad whose lookups all hit reaches
its first tap within 15 cycles of being accepted. Run 016 found nine bench
cases over it among seeds 1 to 60, which ``make hit-latency-misses`` keeps
in CI, and a wider sweep of seeds 61 to 160 was then run on a scratch copy
only. ``make hit-latency-sweep`` now runs that sweep from the repository,
outside CI.

The bench's scoreboard times every all-hit quad whose tap ports were all
ready from its acceptance to its last first tap, whatever the run kind, and
each of the twelve kinds printed a ``FIGURE hit_latency`` at seeds 61 and
62. The sweep therefore takes all of them: workload, misses, conflicts,
aniso16, backpressure, invalidate, registers, resets, reset_min, scan,
replay and mixed.

Target
------

Each (kind, seed) is one make target, so make ``-j`` runs them side by side.
The first run fills the simulator's cache and the rest wait for it, which
took a mixed run from 7.5 s of CPU to 1.4 s. The summary gives per
kind the number of runs, the worst latency, the first seed that gave it,
the runs over the bound and those without a verdict. The target fails on
any run over the bound and on any run without a verdict (no log, no exit
code, a log that stops before the bench's verdict, the time limit of
300 s, or another bench check failing). ::

  make -j4 hit-latency-sweep
  make -j4 hit-latency-sweep HIT_LATENCY_KINDS="backpressure mixed" HIT_LATENCY_SEEDS="8 49 61"

The target was seen to fail three ways. On the RTL of release 1.0 (commit
``8aff1cc``) in a scratch copy, the second command above gives::

  backpressure +seed=8: MISS, worst 18 cycles; first over the bound: all-hit quad 146 accepted at cycle 1214, 18 cycles; 1 over in all
  mixed +seed=49: MISS, worst 22 cycles; first over the bound: all-hit quad 2192 accepted at cycle 30802, 22 cycles; 1 over in all
  hit latency sweep: 6 runs over seeds 8 49 61, bound 15 cycles: 2 over the bound, 0 without a verdict

With ``HIT_LATENCY_TIME_LIMIT=1`` both mixed runs are stopped (exit 124)
and counted without a verdict. The summary step alone, given copies of
three kinds' logs with one miss written in, one log cut after six lines
and one exit code deleted, reports 1 over the bound and 2 without a
verdict and exits 2.

Result
------

``make -j4 hit-latency-sweep`` over seeds 61 to 160 on the RTL of run 016
(last changed in ``787dcd7``) ran 1,200 runs in the simulator. It took
7 min 18 s (3,452 s of user CPU), and 10 min 32 s in a second run while a
layout build loaded the machine, with the same summary both times. No run
is over the bound, and six kinds reach it exactly.

.. csv-table::
   :header: Run kind, Runs, Worst (cycles), First seed at worst, Seeds at worst, Over the bound

   workload, 100, 10, 61, 100, 0
   misses, 100, 14, 62, 38, 0
   conflicts, 100, 15, 61, 100, 0
   aniso16, 100, 14, 65, 50, 0
   backpressure, 100, 15, 74, 1, 0
   invalidate, 100, 15, 99, 1, 0
   registers, 100, 14, 62, 3, 0
   resets, 100, 15, 84, 2, 0
   reset_min, 100, 14, 66, 14, 0
   scan, 100, 14, 61, 9, 0
   replay, 100, 15, 114, 2, 0
   mixed, 100, 15, 66, 2, 0

The target still fails, because one run has no verdict. In resets
``+seed=151`` the hit latency is met (worst 14 cycles), but other checks of
the bench fail::

  BENCH FAIL at 3473000 ps: lane 1 pixel of quad 553 missed line 01034616, which was valid (fills: [mshr 3 requested 3870 responded 3890 value 46514b595e0a1039])
  BENCH FAIL at 3482000 ps: lane 1 resolved the pixel of quad 553 (line 01034616) before any fill it can wait for (fills: [mshr 3 requested 3870 responded 3890 value 46514b595e0a1039])
  BENCH FAIL at 9703000 ps: counter CONFIRMS: register 030 still reads 000001f6 after 5000 ns, expected 000001f5 under mask ffffffff

Cause
-----

We traced the case in a waveform of the port, the top's fill buffer, the
cmap's fill write and bank 0. The port took three fill responses in cycles
3888 to 3890 into the top's two-entry buffer, the last of them for MSHR 3
(line ``01034616``, bank 0, index ``0x85``). The cmap takes them one at a
time and writes each when its bank is free or its wait runs out, so MSHR 3's
line was written at cycle 3903, 13 cycles after the port. Quad 553 was
accepted at 3901, and its lookup read bank 0 before that write. It therefore
missed and joined MSHR 3, which was still pending when its tag was compared.
This is what the interface specification allows (sections Fill requests
and responses, and Decode backlog).

The reference model assumes that a response is in its bank at most 10
cycles after the port takes it (``WRITE_CYCLES``), so it required a hit for
any lookup accepted after cycle 3900. It then found no fill that the miss
could have waited for and dropped the pixel's resolution, which also leaves
its CONFIRMS count one short of the register. The fault is in the model's
allowance, not in the RTL or the hit latency.

Second run, on release 1.1's RTL
--------------------------------

The model's fixed allowance was then replaced (commit ``09e82bb``): it now
works out each response's latest write from its own port edge and the
bound of the response ahead of it, as the interface specification's fill
rules give it (pass at the later of the next edge and two edges after the
write ahead, then at most 4 cycles of waiting). With two responses ahead
that is 16 edges from the port, and the failing write above landed at 13.
With the old allowance resets ``+seed=151`` failed on run 016's RTL, and
passes with the new one. A copy of the model with a 3-cycle wait fails
``misses +seed=61``, so the bound is reached by the RTL.

On the RTL of release 1.1 (admission limit of 8, commit ``5290182``) and
the new model, ``make -j2 hit-latency-sweep`` ran the same 1,200 runs in
21 min 16 s under a loaded machine, with no run over the bound and every
run with a verdict::

  hit latency sweep: 1200 runs over seeds 61 to 160, bound 15 cycles: 0 over the bound, 0 without a verdict

.. csv-table::
   :header: Run kind, Runs, Worst (cycles), First seed at worst, Seeds at worst, Over the bound

   workload, 100, 10, 61, 100, 0
   misses, 100, 14, 61, 46, 0
   conflicts, 100, 15, 61, 100, 0
   aniso16, 100, 14, 63, 57, 0
   backpressure, 100, 14, 61, 91, 0
   invalidate, 100, 15, 99, 1, 0
   registers, 100, 14, 86, 3, 0
   resets, 100, 15, 82, 1, 0
   reset_min, 100, 14, 67, 23, 0
   scan, 100, 14, 61, 8, 0
   replay, 100, 15, 93, 1, 0
   mixed, 100, 14, 62, 32, 0

Not done
--------

- Only the simulator named in ``tools/`` was swept. Sign-off runs the bench
  in Verilator, where a seed gives other traffic.
- Seeds stop at 160. The sweep samples traffic; the bound's argument is
  the derivation in the plan (Latency budget) and the protocol model
  ``work``.
