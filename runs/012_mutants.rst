Surviving mutants of the sign-off draw
======================================

The whole sign-off of run 009 left six mutants alive: cmap 10, 100, 101 and
104, lane 96 and top 91. Earlier bench work had settled the idle tap data
and the MSHR admission timing and had added proof targets, but none of it
had been run against the mutants check. We ran the mutants check of each
level on its own (``signoff run signoff/LEVEL.toml --only mutants``, each
with its own output folder), worked on what still survived, and ran it
again on commit ``b7c0335``.

First runs
----------

Cmap 101 was already caught, by the misses run's directed step on the MSHR
reservation count. Five survived::

  note: survivor 10 (all): rtl/ktex_cmap_skid.sv:230: 'head_left_next == 3'd0' stuck at 1, in the logic of u_skid.head_within
  note: survivor 100 (control): rtl/ktex_cmap_bank.sv:116: g_bank[2].u_bank.last_valid stuck at 0 in 'last_valid <= 1'b1;', ...
  note: survivor 104 (control): rtl/ktex_cmap_mshr.sv:297: 'unreserved_base + 7'(r) >= 7'd8' stuck at 1, in the logic of u_admit.mshrs_ok_accept
  note: survivor 96 (control): rtl/ktex_lane_output.sv:59: u_output.skid_valid stuck at 1 in 'skid_valid || format_valid', ...
  note: survivor 91 (control): rtl/ktex_top_event_counter.sv:26: bit 9 of 'high_half + 16'(carry_pending)' stuck at 0, in the logic of u_counters.u_fills.high_half

To see what each one does we ran the bench by hand on a copy of the RTL
with the five mutants behind a run-time switch, and with probes that print
the cycles in which a mutant's value differs from the real one. The copy
and its build stayed in the build folder.

Cmap 10: decode backlog
-----------------------

The mutant tells admission that a head still decoding finishes in the
current cycle. It matters only when a fill response is at risk of a forced
write and a quad is accepted at the same edge. ``quad_ready`` then rises a
cycle early and the extra quad waits in the skid, which no check saw. The
probe found this case once in the mixed run and once in the invalidate run,
and never in the conflicts run.

The interface specification now has a subsection on the decode backlog
(Latency and throughput, Decode backlog). It gives the count that admission keeps, how a
response passes the top's two-entry fill buffer and waits for its bank, and
the limit above which ``quad_ready`` must be 0. The model follows the skid,
the head's count and the waiting response from every quiet point and checks
``quad_ready`` on every edge. A first version ignored the top's fill buffer
and was wrong by a cycle whenever a second response arrived while one
waited. We compared it with the cmap's own count and flags on every edge of
all twelve runs before trusting it. The conflicts run also gained a
directed step for each bank, with responses held behind a one-line and a
three-line quad in their bank, which reaches the case on purpose. In the
conflicts run::

  ktex_tb: quad_ready held to the decode backlog in 42569 cycles, 8340 of them over the limit

Lane 96: tap data after a reset
-------------------------------

The mutant loads the tap register of slot 0 on every idle edge. While the
port is idle that register already equals the format register, except
after a reset: the lane's last reset edge copies the format register, whose
value still moves during the reset, and the mutant copies it once more at
the next edge. That edge is the fourth after ``rst_core_n`` rises, the one
at which the ports open, and the bench started its hold check there. The
interface now says that the cmap and lanes leave reset at the third edge
and that tap data holds from then until the first beat (interface
specification, Tap and Resets). The bench checks the hold from the third edge.

Cmap 100 and 104: proofs
------------------------

Both mutants are equivalent at the cmap's outputs, by the arguments below,
so no test can tell them apart. Their proof targets were run with two
threads each. Only exit 0 passes, and neither passed.

.. csv-table::
   :header: Target, Job, Exit, Result

   ``make equiv-mutant-104``, no reset, 2, "no answer after about 600 s of search"
   ``make equiv-mutant-104``, ``rst_core_n`` low for 4 cycles, 2, "no answer, budget used at 1183 s"
   ``make equiv-mutant-100``, ``rst_core_n`` low for 4 cycles, 1, "difference at ``g_bank[2].u_bank.u_data.u_macro.ce_in``"

A job with the reset but without its cycle count was refused as a bad
configuration (exit 4) before it searched. The verdict lines are in the
tool layer's log excerpts (Proofs of surviving cmap mutants).

Mutant 100 keeps bank 2's last-read register from ever being set, so the
bank reads its SRAM again where it would reuse the held word. A write or
an invalidate clears that register, so the word read again is the one the
macro already holds, and the outputs do not change. Only the SRAM's enable
does, and the equivalence checker compares macros at their pins, so exit 1
is the expected answer. The mutant costs SRAM power and nothing else.

Mutant 104 makes ``mshrs_ok_accept`` true whenever all four banks return
their reservation in one cycle. Let the count of the cycle be
``U + freed + merged - 4 * captured``. A quad can be accepted at the end of
that cycle only if ``quad_ready`` was set at the edge before, which needed
the count of the previous cycle plus its returns to be at least 4 (or 8
with a quad accepted at that edge). That sum is the new ``U``, and freed
and merged returns are never negative, so the count is at least 4 whenever
the mutant's term is used, and the real term is then true too. The
argument needs the state of the cycle before, which is why a search for a
relation between the registers of the two designs finds none.

Top 91: FILLS bit 25
--------------------

The mutant keeps bit 25 of the FILLS counter at 0. The counter is
read-only and cleared only by a core reset (interface specification,
Configuration and registers), so the only legal way to reach the bit is
2^25 fills. The cmap takes at most one fill response every two cycles,
which is at least 2^26 core cycles (60 ms of clk_core). The bench runs
about 22,000 core cycles a second, so that test would take close to an
hour against the bench's 40 seconds for all runs. The mutant stays a
survivor for that reason, which the control bar allows for.

Results
-------

.. csv-table::
   :header: Level, "All, before", "All, after", "Control, before", "Control, after", Survivors after

   ktex_cmap, 29/30, 30/30, 18/20, 18/20, "100, 104 (equivalent, proofs not passed)"
   ktex_lane, 30/30, 30/30, 19/20, 20/20, none
   ktex_top, 30/30, 30/30, 19/20, 19/20, "91 (2^25 fills)"

The bars are 26 of 30 and 14 of 20, so every level passed before and
after. The killing runs, from the check's own logs::

  cmap 10, test=resets: BENCH FAIL at 6855000 ps: quad_ready 1 at cycle 7719 after a decode backlog of 1 cycles, above its limit
  lane 96, test=scan: BENCH FAIL at 2744000 ps: lane 0 tap data changed at cycle 945 with tap_valid 0: ...

By hand, on the copy with the switch, mutant 10 also fails the conflicts,
invalidate and mixed runs, and mutant 96 the resets and reset_min runs.

Timings
-------

The checks ran on a shared machine, one level at a time, with
``lock,design,bench,coverage`` in one call and the mutants check in another:

.. csv-table::
   :header: Level, "Lock to coverage, 4 cores", "Mutants, 4 cores (first run)", "Mutants, 2 cores (last run)"

   ktex_cmap, 106 s, 198 s, 262 s
   ktex_lane, 104 s, 115 s, 165 s
   ktex_top, 108 s, 266 s, 302 s

Bench and coverage take about 105 s at every level, almost all of it the
bench's compile. The twelve runs themselves took about 6.5 s by hand, where
the new directed step adds about 0.1 s to the conflicts run. On four cores
the source checks of all three levels come to about 15 minutes, which
leaves about 5 minutes of the 20-minute budget for the layout steps.

Not checked
-----------

- Gate-level simulation of the changed bench was not run, since it needs
  the netlists of a full build. The new checks read only ports, and the
  hold from the third edge holds from random starts in RTL simulation
  (resets, reset_min, scan, workload and conflicts runs with zero and random
  initial values, three simulator seeds each).
- No whole sign-off was run, only the checks above.
- Cmap 100 and 104 are unproved. The arguments above were not checked by a
  tool.
- The mixed run with ``+seed=6`` and ``+seed=7`` and the backpressure run
  with ``+seed=8`` fail the hit latency bound (19, 16 and 18 cycles against
  15). This was found while checking the new model for false failures. The
  same runs fail on the bench of commit ``91a9175``, so the new checks do not
  cause it, and it was not looked into further. The signed-off runs use
  other seeds.
