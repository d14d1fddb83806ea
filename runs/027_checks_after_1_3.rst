Checks after release 1.3: flat timing's limits and the cmap's assertions
=========================================================================

Three checks were weaker than the documents said. Flat timing wrote each
port group's clock offsets but never judged them against the 30 ps of the
targets table, it timed the SRAMs with the top's 5% derate where the
partitions' constraints give them 10%, and the cmap's six internal
assertions had been deleted (commit ``cd958f8``) when gate-level runs from
a random start fired them before the reset reached the partition. This run
restores all three on release 1.3's layouts, which it rebuilds byte for
byte. It also holds the scratch runs behind the replay wait bound (plan,
Replay wait) and a second try of the lane's mutant 9 row.

Rebuild
-------

An empty build of ``main`` rebuilt every layout in about 14 minutes on 8
threads, and ``make eco13-base`` found them equal to release 1.2's
digests (``layout digests: 6 of 6 equal to eco/1.3/base.sha256``). A first
try with ``make -j3`` failed::

  ERROR: [LIB-001] cannot read build/ktex_lane/views/ktex_lane_ss.lib: No such file or directory

because the top's synthesis started before the lane's views existed. Its
rule does not name them as prerequisites. The serial build passed, and the
gap is listed in the README.

Flat timing
-----------

``scripts/flat_timing.tcl`` now fails when any register of a port group
lies more than 30 ps from its clock's flat mean, and it applies
``set_timing_derate -early 0.90`` and ``-late 1.10`` to
``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeregfile_128x64`` after
reading the constraints. With the limit set to 10 ps for one run
(``KTEX_PORT_LIMIT_PS=10``, func at SS) it failed as it should::

  FAIL: port group quad has registers up to 11.8 ps from the flat mean of clk_core (limit 10.0)
  FAIL: port group tap0 has registers up to 12.5 ps from the flat mean of clk_core (limit 10.0)
  ...
  FAIL: port group fill has registers up to 15.9 ps from the flat mean of clk_core (limit 10.0)
  flat timing of ktex_top (func, slow): FAIL

At 30 ps all four runs pass. The old script and the new one on the same
stitched parasitics:

.. csv-table::
   :header: "Group (func)", "SS setup, 5%", "SS setup, 10%", "FF hold, 5%", "FF hold, 10%"

   overall, +2.1, +2.1, +8.1, +8.1
   inside_cmap, +67.3, +59.2, +8.3, +8.3
   "inside_lane0 to 3", +30.0, +30.0, +13.1, +13.1
   tap_inputs, +2.1, +2.1, +42.0, +42.0

Inside the cmap the setup slack at FF went from +297.0 to +286.1 ps. The
lanes' worst inside paths and every group's worst hold path do not pass
through an SRAM, so they did not move, and no path needs repair. The shift mode's figures
(+1222.4 ps setup at SS, +5.8 ps hold at FF) are unchanged too.

The cmap's assertions
---------------------

Each of the five modules gets a ``reset_seen`` flag, 0 from its
declaration and set at a clock edge with ``rst_n`` low, and the assertions
are disabled until it is set. The flag and the assertions stand in one
```ifndef SYNTHESIS`` block. Synthesis's reader defines ``SYNTHESIS``, so
its read of the patched copy equals its read of the frozen RTL, and the
cmap synthesized from the patched copy gave the frozen cmap's netlist, byte
for byte. By the requirements' ECO rule ``rtl/`` stays as released, so the
change is ``eco/1.3/assertions.patch``, applied after ``rtl.patch``.

In Verilator, on scratch copies:

- the patched copy passed all 12 bench runs and ``trip_seen``, and 52
  random-start runs (the 13 runs with ``+verilator+rand+reset+2`` at seeds
  1, 2 and 3, and with all ones), while the original unqualified assertions
  failed all 13 runs at time 0 at seeds 2 and 3 (``release_after_fill``)
  and passed at seed 1 and all ones,
- the four-state check passed on the patched copy (3,070 samples), and also
  with its ``$assertoff`` taken out,
- each assertion fired on a broken copy:

========================= ========================================================= ============ ==========
Assertion                 Broken copy                                               Run          First fail
========================= ========================================================= ============ ==========
``exclusive``             decode ignores a bank that a forced fill write takes      misses       374 ns
``fifo_room``             channel ``FIFO_DEPTH`` 4 instead of 5                     backpressure 18.2 us
``enough_free``           idle reservation threshold 1 instead of 4                 workload     365 ns
``release_after_fill``    an MSHR is freed on any one lane's release                misses       4.0 us
``overflow``              decode-start check ignores a quad captured at that edge   conflicts    28.3 us
``never_full``            the assertion's bound lowered by two                      backpressure 23.8 us
========================= ========================================================= ============ ==========

``overflow`` fired 7 ns after the bench's own port check. ``never_full``
fired only with its own bound edited: eight breaks of the fill queue's
logic were each caught first by ``release_after_fill`` or by the bench, and
the correct design reaches 15 of the 16 queue entries in ``backpressure``.

In the working build the released top's sign-off then passed with the
assertions in its sources: bench 17 of 17, gatesim 24 of 24 (the final
netlist's build compiles the patched copy's ``ktex_cmap_bank.sv``, whose
model holds ``reset_seen``), ``SIGNOFF PASS ktex_top_eco13: 33 passed;
not applicable: antenna``.

Replay wait
-----------

A probe bound into a scratch copy of the RTL bench recorded, for every
lane, the edge at which the queue head's FILL was written and the edge at
which its replay or confirm was taken at the tap port. 760 runs
(``replay``, ``misses``, ``conflicts``, ``mixed``, ``workload``,
``aniso16`` and ``invalidate`` at seeds 1 to 100, ``backpressure`` at 1 to
20) all passed. With every tap port ready the longest wait was 25 cycles
against the derived 30, in lane 3 (a 16:1 last pixel in ``aniso16`` seed
87, and six FILLs ahead of GRANT in ``replay`` seeds 58 and 60). Each term
of the plan's table stayed within its figure. Waits with a port held
reached 383 cycles and do not count. The probe is not committed, and no run
reached 30.

Lane mutant 9
-------------

The lane's mutants ran again with ``patience = 10`` in a scratch
configuration that includes ``signoff/ktex_lane.toml``. The proofs that set
mutants aside by rule still ran under ``prlimit --cpu=9``, and mutant 9
survived (``note: survivor 9 (all)``), so the README's ``tool:`` row stays.

Make signoff
------------

A checkout of ``3c06b12`` with ``build/`` linked to an empty folder ran
``make signoff THREADS=8`` to exit 0 after 6,106 s, beside a CI run of the
same commit (``.ci/run`` with an empty home, exit 0 after 817 s). It
rebuilt every layout (``layout digests: 6 of 6 equal to
eco/1.3/base.sha256``), and the ECO's final DEF and netlist equal those of
the working build::

  SIGNOFF PASS ktex_lane: 29 passed; not applicable: frozen, antenna, levels, goals, faults
  SIGNOFF PASS ktex_cmap: 29 passed; not applicable: frozen, antenna, levels, goals, faults
  PASS  frozen       6 of 6 items passed, 100 s
  PASS  bench        17 of 17 items passed, 330 s
  PASS  gatesim      24 of 24 items passed, 479 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ktex_top_eco13: 33 passed; not applicable: antenna
  four-state reset: PASS, 3070 samples
  flat timing of ktex_top (func, slow): PASS
  flat timing of ktex_top (func, fast): PASS
  flat timing of ktex_top (shift, slow): PASS
  flat timing of ktex_top (shift, fast): PASS

Scan shift of the three levels, the floorplan checks (0 faults, 7 used
spares at the top), SLVT, utilization and SRAM power passed as well. The
flat timing figures are those of the table above, and the port groups lie
within 15.9 ps of the flat mean at SS and 14.8 ps at FF. Since the layouts
did not change, run 026's pictures stand.

.. csv-table::
   :header: Figure, "Run 026 (release 1.3)", "Run 027"

   "Setup at SS, lane / cmap / top (ps)", "+30.0 / +48.6 / +19.9", "+30.0 / +48.6 / +19.9"
   "Hold at FF, lane / cmap / top (ps)", "+13.1 / +8.3 / +5.75", "+13.1 / +8.3 / +5.75"
   "Flat timing func, SS setup / FF hold (ps)", "+2.1 / +8.1", "+2.1 / +8.1"
   "Flat timing inside the cmap, SS setup (ps)", "+67.3 (SRAMs at 5%)", "+59.2 (SRAMs at 10%)"
   "Port registers from the flat mean, SS / FF (ps)", "15.9 / 14.8, not judged", "15.9 / 14.8, limit 30"
   "Power on the workload, all levels (mW)", 31.89, 31.89
   "Top mutants (all / control)", "30/30, 19/20", "30/30, 19/20"

Not run
-------

No ``signoff run --release`` and no ``make handoff`` were run, since the
layouts and the hand-off's files equal release 1.3's. The lane's and the
cmap's own sign-off runs do not carry the assertions. No extra DRC draws
were made.
