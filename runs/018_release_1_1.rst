Release 1.1
===========

Release 1.1 carries the hit latency fixes (design review, F1 and F2) and
the layout changes they brought. Its commit is ``2254409``, tagged
``v1.1``. Against release 1.0 the RTL differs in two commits: ``787dcd7``
(``rel_idle`` and the hold kept over replays) and ``5290182`` (admission's
total work limit from 9 to 8). The top's flow now deals the quad and tap
port buffers over three rows inside their edge, and gives a port that
repair left without a buffer a new one after the tree.

A clean checkout of ``845eac7``, with ``build/`` linked to an empty
folder, ran ``make signoff`` (8 threads). Every level's layout and every
own check passed, and the lane and the cmap passed sign-off, but the top
failed one item, its record of power::

  fail power_mw: 31.084, recorded as 31.734 (within 0.635)

The recorded figure was run 016's, kept when the top's other figures were
renewed from a partial run, because a partial run counts the partitions by
their Liberty alone. ``signoff run signoff/ktex_top.toml --only power
--record`` on the same build, where every partition's run had passed, gave
31.084 mW, committed as ``2254409``. That commit changes only
``runs/signoff.csv`` and documents, so the build of ``845eac7`` stands for
it. The release runs then followed on that build, one level at a time,
the top's from a checkout of ``2254409``.

Make signoff
------------

The layouts came out equal to those built step by step on ``main`` before
the release (the same DEF at every level, and GDS files that differ only in
their date records). ::

  SIGNOFF PASS ktex_lane: 29 passed; not applicable: frozen, antenna, levels, goals, faults
  SIGNOFF PASS ktex_cmap: 29 passed; not applicable: frozen, antenna, levels, goals, faults
  SIGNOFF FAIL ktex_top (not signed off): 31 passed; failed: record; not applicable: frozen, antenna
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

``make signoff`` took 10,040 s and ended with exit 2, for the top's record
item alone.

.. csv-table::
   :header: Figure, Lane, Cmap, Top

   "Setup at SS (ps)", +35.6, +24.4, +33.4
   "Hold at FF (ps)", +12.4, +10.0, +6.9
   "Flat timing, func (ps)", , , "setup +18.0 (SS), hold +7.3 (FF)"
   "Flat timing, shift (ps)", , , "setup +1365.1 (SS), hold +6.9 (FF)"
   "Power on the workload (mW)", 4.06, 11.29, 31.08 (all levels)
   "Static IR drop (worst rail)", 0.34%, 0.26%, "1.02% (VSS), 0.82% (VDD), VDD_SNS 0.18%"
   "Synthesized cells", "7,970", "27,008", "3,505"
   "Cell area (um2)", 1689.5, 5556.2, 760.2
   "Mutants, all and control", "29/30, 20/20", "30/30, 18/20", "30/30, 19/20"

Lane mutant 9 survived this run's draw (see below), as did cmap 100 and
104 and top 91, as in release 1.0. The top's goals passed: 4.5045
Gpixels/s and a worst hit latency of 15 cycles over the runs that time
all-hit quads.

Release runs
------------

.. csv-table::
   :header: Level, Time, Faults, Verdict

   ktex_lane, "1,362 s", 2 of 2 caught, "SIGNOFF PASS ktex_lane: 30 passed; not applicable: frozen, antenna, levels, goals"
   ktex_cmap, "2,665 s", 2 of 2 caught, "SIGNOFF PASS ktex_cmap: 30 passed; not applicable: frozen, antenna, levels, goals"
   ktex_top, "2,487 s", 3 of 3 caught, "SIGNOFF PASS ktex_top: 32 passed; not applicable: frozen, antenna"

The cmap's release run wrote to a folder of its own (``--out``) while
``make signoff`` went on to the top, and the lane's ran while the cmap's
sign-off ran; no two release runs overlapped. Times are long because DRC
draws with other seeds ran on the same machine.

Hand-off
--------

``make handoff`` (62 s, exit 0) on that build, from the checkout of
``2254409``, wrote 38 files and a manifest into ``build/handoff/``. Its
manifest::

  Kariba-TEX hand-off, built by make handoff from commit 2254409ee1ae1dcd24d035d3a73bc4ab4cb32511.
  Each level's layout is the one that its last whole sign-off run passed.

         bytes  file
      58275360  ktex_cmap/ktex_cmap.gds
        170582  ktex_cmap/ktex_cmap.lef
       4664899  ktex_cmap/ktex_cmap.v
      71998351  ktex_cmap/ktex_cmap_FF.spef
      71998351  ktex_cmap/ktex_cmap_SS.spef
      71998351  ktex_cmap/ktex_cmap_TT.spef
       2557618  ktex_cmap/ktex_cmap_ff.lib
        473183  ktex_cmap/ktex_cmap_func.sdc
        473733  ktex_cmap/ktex_cmap_shift.sdc
       2552598  ktex_cmap/ktex_cmap_ss.lib
       2578152  ktex_cmap/ktex_cmap_tt.lib
      13159178  ktex_lane/ktex_lane.gds
         50962  ktex_lane/ktex_lane.lef
       1285110  ktex_lane/ktex_lane.v
      13599945  ktex_lane/ktex_lane_FF.spef
      13599945  ktex_lane/ktex_lane_SS.spef
      13599945  ktex_lane/ktex_lane_TT.spef
        936327  ktex_lane/ktex_lane_ff.lib
        129881  ktex_lane/ktex_lane_func.sdc
        130202  ktex_lane/ktex_lane_shift.sdc
        888248  ktex_lane/ktex_lane_ss.lib
        918805  ktex_lane/ktex_lane_tt.lib
      80256580  ktex_top/ktex_top.gds
        282216  ktex_top/ktex_top.lef
       6626789  ktex_top/ktex_top.v
       8320714  ktex_top/ktex_top_FF.spef
       8320714  ktex_top/ktex_top_SS.spef
       8320714  ktex_top/ktex_top_TT.spef
       3958509  ktex_top/ktex_top_ff.lib
        739327  ktex_top/ktex_top_func.sdc
        741847  ktex_top/ktex_top_shift.sdc
       4051638  ktex_top/ktex_top_ss.lib
       4203290  ktex_top/ktex_top_tt.lib
          4907  tdsensor/tdsensor.lef
          1083  tdsensor/tdsensor.sv
          8483  tdsensor/tdsensor_ff.lib
          8491  tdsensor/tdsensor_ss.lib
          8487  tdsensor/tdsensor_tt.lib

DRC draws
---------

Besides each level's default draw, draws with other seeds ran on the same
layouts (``signoff run ... --only drc --seed N``, each with its own
``--out``), on the build of ``main`` whose DEF and GDS equal the release's.
Every draw passed with no marker. ``scripts/drc_windows.py`` counts the
distinct windows that the draws cover together.

.. csv-table::
   :header: Level, Seeds besides the default, Windows a draw, Distinct windows covered, Release 1.0

   ktex_lane, "3, 4, 5, 6", 36, 43 of 45, 43 of 45
   ktex_cmap, "3 to 9", 36, "101 of 160 (91 with seeds 3 to 6)", 91 of 160
   ktex_top, "3 to 9", 88, "269 of 437 (256 with seeds 3 to 8)", 256 of 437

Windows outside every draw have not been run through the deck.

Lane mutant 9
-------------

Sign-off sets lane mutant 9 aside by its scan rule only when that rule's
proof ends within its CPU limit. Three runs of the lane's mutant check on
a loaded machine, with the configuration's ``patience`` at 1, 3 and 10,
all kept ``prlimit --cpu=9`` on that proof (``spread9``) and 20 s on its
equivalence proof, and mutant 9 survived each time. The setting does not
reach those limits, so it is not used, and the verdict still depends on
load. The lane passes its bars either way (29 or 30 of 30).

Not checked
-----------

- The release runs of the lane and the cmap ran from the checkout of
  ``845eac7``, whose files differ from ``2254409`` only in the top's
  recorded power and in documents.
- Stall cases ``stall_backlog`` and ``stall_limit`` are not in sign-off's
  bench (at most 12 runs); they run in ``make hit-latency-misses``.
