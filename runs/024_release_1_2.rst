Release 1.2
===========

Release 1.2 adds islands of spare cells at every level, so that a
functional fix can be made in metal alone (plan, Spare cells). The RTL,
testbench, constraints and outline are those of release 1.1; only the
layout flow changed. Its commit is ``8bc10e5``, tagged ``v1.2``. Later
commits on ``main`` change only documents and run records.

Make signoff
------------

Run 023 is this release's clean build: a checkout of ``8bc10e5`` with
``build/`` linked to an empty folder ran ``make signoff`` to exit 0 after
8,498 s, with SIGNOFF PASS at the lane (29 passed), the cmap (29) and the
top (32, ``record`` included) and every own check passing, flat timing in
both modes at SS and FF included. Its record holds the verdict lines.

.. csv-table::
   :header: Figure, "Run 020 (release 1.1)", "Run 023 (release 1.2)"

   "Setup at SS, lane / cmap / top (ps)", "+35.6 / +24.4 / +33.4", "+30.0 / +48.6 / +20.3"
   "Hold at FF, lane / cmap / top (ps)", "+12.4 / +10.0 / +6.9", "+13.1 / +8.3 / +5.7"
   "Flat timing, func (ps)", "setup +18.0 (SS), hold +7.3 (FF)", "setup +2.1 (SS), hold +8.1 (FF)"
   "Flat timing, shift (ps)", "setup +1365.1 (SS), hold +6.9 (FF)", "setup +1222.5 (SS), hold +5.7 (FF)"
   "Power on the workload, all levels (mW)", 31.08, 31.89
   "Static IR drop, lane / cmap / top", "0.34% / 0.26% / 1.02%", "0.38% / 0.26% / 1.06%"
   "Routed cells, lane / cmap / top", "10,453 / 36,614 / 5,489", "10,522 / 36,695 / 5,813"
   "Placed utilization, lane / cmap (own check)", "56.7% / 57.2%", "57.7% / 58.2%"
   "Spare islands, lane / cmap / top", none, "10 / 36 / 4 + 2"

Release runs
------------

On the same build and checkout, ``signoff run signoff/LEVEL.toml
--release`` ran at each level, one level at a time (``-j 6``, each with
its own ``--out``), while DRC draws with other seeds ran beside them. The
runs were pinned to 6 of the 15 cores until 22:25, and from then on all
jobs shared every core, so the times are those of a loaded machine.

.. csv-table::
   :header: Level, Time, Faults, Verdict

   ktex_lane, "1,278 s", "2 of 2 caught (outline_grown, scan_enable_low)", "SIGNOFF PASS ktex_lane: 30 passed; not applicable: frozen, antenna, levels, goals"
   ktex_cmap, "2,460 s", "2 of 2 caught (sram_power_raised, slvt_swap)", "SIGNOFF PASS ktex_cmap: 30 passed; not applicable: frozen, antenna, levels, goals"
   ktex_top, "4,415 s", "3 of 3 caught (fill_valid_no_reset, cell_in_sensor_halo, shift_period_cut)", "SIGNOFF PASS ktex_top: 32 passed; not applicable: frozen, antenna"

Each run's ``record`` item passed against the figures in
``runs/signoff.csv`` (run 021's). The mutant draws left the survivors of
release 1.1 and no other: lane 9 (tried again with sign-off 1.6d; the
open item on ``patience`` stands as it was), cmap 100 and 104, and top 91.
The top's goals passed (3 of 3: throughput, hit latency and outline).

Hand-off
--------

``make handoff`` (58 s, exit 0) on that build wrote 41 files, three more
than release 1.1: each level's spare list ``LEVEL_spares.txt`` (instance,
cell, location and orientation, from the routed DEF; 150 cells in the
lane, 540 in the cmap, 90 at the top). Its manifest::

  Kariba-TEX hand-off, built by make handoff from commit 8bc10e52b7854678675530e579af66e22fedeed0.
  Each level's layout is the one that its last whole sign-off run passed.

         bytes  file
      58431578  ktex_cmap/ktex_cmap.gds
        170584  ktex_cmap/ktex_cmap.lef
       4688857  ktex_cmap/ktex_cmap.v
      72145329  ktex_cmap/ktex_cmap_FF.spef
      72145329  ktex_cmap/ktex_cmap_SS.spef
      72145329  ktex_cmap/ktex_cmap_TT.spef
       2595427  ktex_cmap/ktex_cmap_ff.lib
        492227  ktex_cmap/ktex_cmap_func.sdc
        492777  ktex_cmap/ktex_cmap_shift.sdc
         42645  ktex_cmap/ktex_cmap_spares.txt
       2573201  ktex_cmap/ktex_cmap_ss.lib
       2606189  ktex_cmap/ktex_cmap_tt.lib
      13339784  ktex_lane/ktex_lane.gds
         50965  ktex_lane/ktex_lane.lef
       1296490  ktex_lane/ktex_lane.v
      13732275  ktex_lane/ktex_lane_FF.spef
      13732275  ktex_lane/ktex_lane_SS.spef
      13732275  ktex_lane/ktex_lane_TT.spef
        939119  ktex_lane/ktex_lane_ff.lib
        132409  ktex_lane/ktex_lane_func.sdc
        132730  ktex_lane/ktex_lane_shift.sdc
         12020  ktex_lane/ktex_lane_spares.txt
        888736  ktex_lane/ktex_lane_ss.lib
        921097  ktex_lane/ktex_lane_tt.lib
      80540660  ktex_top/ktex_top.gds
        282232  ktex_top/ktex_top.lef
       6689564  ktex_top/ktex_top.v
       8112853  ktex_top/ktex_top_FF.spef
       8112853  ktex_top/ktex_top_SS.spef
       8112853  ktex_top/ktex_top_TT.spef
       4097963  ktex_top/ktex_top_ff.lib
        736221  ktex_top/ktex_top_func.sdc
        738737  ktex_top/ktex_top_shift.sdc
          7314  ktex_top/ktex_top_spares.txt
       3971067  ktex_top/ktex_top_ss.lib
       3824917  ktex_top/ktex_top_tt.lib
          4907  tdsensor/tdsensor.lef
          1083  tdsensor/tdsensor.sv
          8483  tdsensor/tdsensor_ff.lib
          8491  tdsensor/tdsensor_ss.lib
          8487  tdsensor/tdsensor_tt.lib

DRC draws
---------

Besides each level's default draw, draws with other seeds ran on the
build of ``main``, whose DEF files are byte-equal to this release's and
whose GDS files equal them record for record apart from the date records
(``signoff run ... --only drc --seed N``, each with its own ``--out``).
``scripts/drc_windows.py`` counts the distinct windows over the default
draw of run 023 and every seed.

.. csv-table::
   :header: Level, Seeds besides the default, Windows a draw, Distinct windows covered, Release 1.1

   ktex_lane, "3 to 11", 36, 44 of 45, 44 of 45
   ktex_cmap, "3 to 16", 36, 116 of 160, 114 of 160
   ktex_top, "3 to 14", 88, 338 of 437, 330 of 437

The new windows that each seed added, in seed order: cmap 21, 18, 9, 8, 5,
3, 4, 4, 0, 1, 2, 3, 1, 1 after the default draw's 36; top 48, 29, 31, 25,
23, 15, 15, 15, 18, 12, 8, 11 after the default draw's 88. A top draw took
46 to 78 minutes and a cmap draw 7 to 27, with the draws and release runs
sharing the machine.

Every draw passed: no marker in a rule that sign-off judges. The spare
cells do bring markers in rules that sign-off lists as broken by stock
blocks too and does not judge. Against release 1.1's draws with the same
seeds, LIG.SDT.S.8 is new at every level, and V1.S.4 rose from 0 or 1 to
40 to 60 markers a draw. Matched against the spare lists in the cmap's
seed 3, every LIG.SDT.S.8 marker lies on a ``DFFASRHQNx1`` spare and every
V1.S.4 marker on a ``DFFASRHQNx1`` or ``AOI22x1`` spare, where the tie
wires reach neighbouring pins (read from the positions only); the same cells also carry some V0.S.1 and
LIG.LISD.S.7 markers. This was read from the marker lists only; no rule
of the deck was changed or waived, and the cells were not swapped.

Pictures
--------

The routed pictures ``ktex_lane_routed.png``, ``ktex_cmap_routed.png`` and
``ktex_top_routed.png`` beside this record are run 021's, of the same
layouts. ``ktex_spares.png`` (``make spare-map``, drawn by
``scripts/spare_map.py`` from this build's routed DEFs) shows the 82 spare
islands of the block in red, the top's two port-row islands in orange, and
the partitions, SRAMs and sensor in grey.

Not checked
-----------

- Windows outside every draw have not been run through the deck.
- The 15-core setting of CI was not timed; run 022 timed it on 7 cores.
