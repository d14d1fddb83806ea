Release 1.0
===========

Release 1.0 is commit ``8aff1cc``, tagged ``v1.0``. A clean checkout of that
commit, with ``build/`` linked to an empty folder, ran ``make signoff`` in
43 minutes (2,580 s, 8 threads), then ``signoff run signoff/LEVEL.toml
--release`` for the lane, the cmap and the top, one after another, then
``make handoff``. Every step ended with exit 0.

The commit differs from run 013's in one way that matters here. Sign-off's
copy of the project for a deliberate fault leaves its own output folders
out, so the SRAM power fault's clean run found no power table and the
cmap's release run failed (run 013). ``make signoff`` now copies each
level's SPEF and instance power to ``build/results/`` after the level's
run, the own checks read them there, and the faults name those copies.

Make signoff
------------

The layouts came out byte for byte equal to those of run 013 (the same DEF
at every level), and so did every sign-off figure::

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

.. csv-table::
   :header: Figure, Lane, Cmap, Top

   "Setup at SS (ps)", +39.3, +43.4, +28.8
   "Hold at FF (ps)", +12.3, +4.3, +6.3
   "Flat timing, func (ps)", , , "setup +11.2 (SS), hold +6.3 (FF)"
   "Flat timing, shift (ps)", , , "setup +1287.6 (SS), hold +6.3 (FF)"
   "Power on the workload (mW)", 4.06, 11.39, 31.33 (all levels)
   "Synthesized cells", "7,873", "26,899", "3,544"
   "Cell area (um2)", 1673.2, 5503.1, 767.99
   "Mutants, survivors of the draw", none, "100, 104", 91

The top's goals: 4.5045 Gpixels/s, a worst hit latency of 15 cycles over
the runs that time all-hit quads, and 40,212 um2. The layout pictures drawn
by this run are pixel for pixel those committed with run 013.

Release runs
------------

.. csv-table::
   :header: Level, Time, Faults, Verdict

   ktex_lane, 258 s, 2 of 2 caught, "SIGNOFF PASS ktex_lane: 30 passed; not applicable: frozen, antenna, levels, goals"
   ktex_cmap, 761 s, 2 of 2 caught, "SIGNOFF PASS ktex_cmap: 30 passed; not applicable: frozen, antenna, levels, goals"
   ktex_top, "1,277 s", 3 of 3 caught, "SIGNOFF PASS ktex_top: 32 passed; not applicable: frozen, antenna"

From the reports::

  ktex_cmap  PASS  faults       2 of 2 items passed, 9 s
  ktex_top   PASS  faults       3 of 3 items passed, 410 s
  ktex_top   PASS  levels       2 of 2 items passed, 0 s
  ktex_top   PASS  goals        3 of 3 items passed, 0 s
  ktex_top   PASS  drc          3 of 3 items passed, 861 s
  ktex_top         note: survivor 91 (control): rtl/ktex_top_event_counter.sv:26: bit 9 of 'high_half + 16'(carry_pending)' stuck at 0, ...

Hand-off
--------

``make handoff`` (31 s) wrote 38 files and a manifest into
``build/handoff/``:

.. csv-table::
   :header: Folder, Files

   ktex_top, "ktex_top.gds, ktex_top.lef, ktex_top.v, ktex_top_{SS,TT,FF}.spef, ktex_top_{ss,tt,ff}.lib, ktex_top_{func,shift}.sdc"
   ktex_cmap, "ktex_cmap.gds, ktex_cmap.lef, ktex_cmap.v, ktex_cmap_{SS,TT,FF}.spef, ktex_cmap_{ss,tt,ff}.lib, ktex_cmap_{func,shift}.sdc"
   ktex_lane, "ktex_lane.gds, ktex_lane.lef, ktex_lane.v, ktex_lane_{SS,TT,FF}.spef, ktex_lane_{ss,tt,ff}.lib, ktex_lane_{func,shift}.sdc"
   tdsensor, "tdsensor.lef, tdsensor_{ss,tt,ff}.lib, tdsensor.sv"
   (top folder), manifest.txt

DRC draws
---------

Besides the default draw of each whole run, draws with other seeds ran on
the same layouts (``signoff run ... --only drc --seed N``, each with its own
``--out``), all clean. ``scripts/drc_windows.py`` counts the distinct
windows that the draws cover together, knowing a window by the extent of
its clipped shapes.

.. csv-table::
   :header: Level, Seeds besides the default, Windows a draw, Distinct windows covered

   ktex_lane, "3, 4, 5, 6", 36, 43 of 45
   ktex_cmap, "3, 4, 5, 6", 36, 91 of 160
   ktex_top, "3, 4, 5, 6, 7, 8", 88, 256 of 437

Windows outside every draw have not been run through the deck.

Open at release
---------------

Sign-off passes at every level, but the design is not signed off against
the requirement of at most 15 cycles from quad to tap on a hit in every
case. After tap back-pressure, the cmap's per-lane estimate of the
expander work ahead of a new quad drops work that the lane still holds,
and an all-hit quad accepted with every tap port ready then takes 16 to 22
cycles. The signed-off bench runs do not reach it. ``make hit-latency-misses``
runs nine bench cases that do, and fails on this release (9 of 9 over the
bound). The cause and a fix are in the README's open items.

Also open: cmap mutants 100 and 104 and top mutant 91 survive sign-off's
draw (``make mutant-tests`` catches 91 and 100 outside sign-off, 104 is
unproved), and the DRC windows not drawn.
