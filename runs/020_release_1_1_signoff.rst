Release 1.1, one clean sign-off
===============================

Run 018 released ``2254409`` from a build of ``845eac7``, whose ``make
signoff`` failed the top's record of power, and then recorded that figure
and ran the release runs. No single ``make signoff`` on the release commit
itself had passed at every level. This run is that one. A clean checkout
of tag ``v1.1`` (``2254409``), with ``build/`` linked to an empty folder,
ran ``make signoff`` with 8 threads and nothing else heavy on the machine.
It ended with exit 0 after 5,922 s::

  SIGNOFF PASS ktex_lane: 29 passed; not applicable: frozen, antenna, levels, goals, faults
  SIGNOFF PASS ktex_cmap: 29 passed; not applicable: frozen, antenna, levels, goals, faults
  SIGNOFF PASS ktex_top: 32 passed; not applicable: frozen, antenna
  ktex_lane scan shift: PASS
  ktex_cmap scan shift: PASS
  ktex_top scan shift: PASS
  four-state reset: PASS, 3070 samples
  flat timing of ktex_top (func, slow): PASS
  flat timing of ktex_top (func, fast): PASS
  flat timing of ktex_top (shift, slow): PASS
  flat timing of ktex_top (shift, fast): PASS
  floorplan check of ktex_lane: 0 faults
  floorplan check of ktex_cmap: 0 faults
  floorplan check of ktex_top: 0 faults
  SLVT check: 0 faults
  utilization check of ktex_lane: passed
  utilization check of ktex_cmap: passed
  SRAM power check: 0 faults

The top's sign-off took about 11 minutes of it, DRC included. Every ``lock`` item passed (2 of 2 at each level), as did
``rebuilt`` (the committed views equal the ones built here) and the top's
``record`` and ``goals``.

A first attempt was cloned into a scratch folder where sign-off finds no
locked limits, so its ``lock`` check had nothing to compare and reported
N/A. It was stopped after the lane's run (SIGNOFF PASS, 28 passed, lock
not applicable) and started again from a checkout beside them. Nothing of
the first attempt is counted here.

Result
------

The three final DEF files are byte-equal to those of run 018's build, and
``make handoff`` (48 s, exit 0) on this build wrote the same 38 files with
the same sizes as run 018's manifest, its first line naming commit
``2254409ee1ae1dcd24d035d3a73bc4ab4cb32511``. So run 018's release runs,
hand-off and DRC draws stand for these layouts, and the committed
pictures are unchanged. Every figure equals run 018's, and the flat
timing reports (slack by group and clock arrival, four runs) are
byte-equal to run 018's.

.. csv-table::
   :header: Figure, Lane, Cmap, Top

   "Setup at SS (ps)", +35.6, +24.4, +33.4
   "Hold at FF (ps)", +12.4, +10.0, +6.9
   "Flat timing, func (ps)", , , "setup +18.0 (SS), hold +7.3 (FF)"
   "Flat timing, shift (ps)", , , "setup +1365.1 (SS), hold +6.9 (FF)"
   "Power on the workload (mW)", 4.06, 11.29, 31.08 (all levels)
   "Static IR drop (worst rail)", 0.34%, 0.26%, 1.02% (VSS)
   "Placed utilization (own check)", 56.7%, 57.2%, 69.3%
   "SLVT share of cells", 2.6%, 6.0%, 2.8%
   "Mutants, all and control", "29/30, 20/20", "30/30, 18/20", "30/30, 19/20"
   "Worst hit latency in the bench (cycles)", 15, 15, 15

The survivors are those of run 018: lane 9, cmap 100 and 104, top 91.
The lane's draw also set mutant 6 aside by the scan rule and proved 10
equivalent.

Timing views one corner a session
---------------------------------

Sign-off's notes (version 1.6d, closing) now say that a partition's
Liberty must be written with one corner loaded, because with several the
fast view gets the slow clock-to-output and hides hold misses at the top.
The flow already writes each corner in a session of its own (the views
rule runs ``flow/common/views.tcl`` once a corner), and without the port
drivers. In the committed lane views the first clock-to-output table starts at
313 ps at SS and at 170 ps at FF, so the fast view carries fast delays.

Lane mutant 9 and patience, again
---------------------------------

With sign-off 1.6d the lane's mutants were run once more with
``patience = 3`` on a scratch copy of the lane's configuration
(``--only mutants``, its own ``--out``, 279 s, during this run's layout
build). The scan rule's proof for mutant 9 still ran under ``prlimit
--cpu=9``, the other proofs under ``--cpu=20``, the same as at patience 1
and 10, and mutant 9 survived. In this run's own draw, on a quieter
machine, it survived as well. The open item stays as it was.

More DRC draws
--------------

While this run and the checks above went on, more draws with other seeds
ran on the build of ``main`` (``signoff run ... --only drc --seed N``, each
with its own ``--out``). Its DEF files are byte-equal to this run's and its
GDS files equal record for record apart from the date records. Every draw
passed with no marker. ``scripts/drc_windows.py`` counts the distinct
windows over this run's default draw and every seed so far.

.. csv-table::
   :header: Level, Seeds besides the default, Windows a draw, Distinct windows covered, Run 018

   ktex_lane, "3 to 11", 36, 44 of 45, 43 of 45
   ktex_cmap, "3 to 16", 36, 114 of 160, 101 of 160
   ktex_top, "3 to 14", 88, 330 of 437, 269 of 437

Each new seed added fewer windows than the one before (the cmap's seeds 15
and 16 one each, the lane's 7 to 11 none), so the draws do not spread
evenly over the die, and more seeds are a slow way to the rest. Windows
outside every draw have not been run through the deck.

Not run
-------

- The release runs (``--release``) and the DRC draws were not repeated,
  since the layouts are byte-equal to run 018's, where they passed.
- ``runs/signoff.csv`` was not written again. Its figures are run 018's,
  and this run's ``record`` check passed against them at every level.
