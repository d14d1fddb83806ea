Clean sign-off of every level
=============================

A clean checkout of commit ``606029d``, with ``build/`` linked to an empty
folder, ran ``make signoff`` in 43 minutes (2,581 s, 8 threads): every level
to GDS, the sign-off run of each level, and the own checks. It ended with
exit 0::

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
  SRAM power check: 0 faults

Every sign-off figure equals that of run 010 (the record check passed at
every level), so the layouts rebuilt the same from committed files. The
main figures:

.. csv-table::
   :header: Figure, Lane, Cmap, Top

   "Setup at SS (ps)", +39.3, +43.4, +28.8
   "Hold at FF (ps)", +12.3, +4.3, +6.3
   "Power on the workload (mW)", 4.06, 11.39, 31.33 (all levels)
   "Synthesized cells", "7,873", "26,899", "3,544"
   "Cells by sign-off's count (ceiling)", "7,867 (16,000 planned)", "26,863 (54,000)", "3,538 (8,000)"
   "Mutants caught, all and control", "30/30, 19/20", "29/30, 18/20", "30/30, 19/20"
   "Coverage, lines and branches", 100%, 100%, 100%

The top's goals: 4.5045 Gpixels/s (at least 4.5), a worst hit latency of 15
cycles over every run that times all-hit quads (at most 15), and 40,212 um2
(at most 40,213). Drop: VDD 0.83%, VSS 1.03%, VDD_SNS 0.18% at the top;
lane 0.31% and 0.30%, cmap 0.34% and 0.30%.

Surviving mutants of the draw: cmap 10 (the skid's ``head_within`` term),
100 (a bank's last-line valid held at 0) and 104 (an admission term held
at 1), lane 96 (an output clock gate that also opens with no data) and top
91 (bit 9 of a fill counter's upper half). Cmap 101 is caught since the
bench checks the cycle in which ``quad_ready`` follows the MSHR count.

After the run, ``make handoff`` in the same checkout wrote the GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of both
modes for each level, and the sensor's LEF, Liberty and model, with a
manifest, into ``build/handoff/`` (exit 0).

DRC draws
---------

Beside the default draw of this run, further draws ran on the same layouts
(``signoff run ... --only drc --seed N``, each with its own ``--out``):
seeds 3, 4 and 5 on the lane, 3 and 4 on the cmap and 3 and 4 at the top. All
were clean. Each draw covers 36 of 45 windows in the lane, 36 of 160 in the
cmap and 88 of 437 at the top. How many distinct windows the draws cover
together was not counted, because the window files of the deck all keep
the die's extent and their places were not read. Windows outside every
draw have not been run.

Release runs
------------

In the same checkout, ``signoff run signoff/ktex_lane.toml --release``
passed, with both of its deliberate faults caught::

  PASS  faults       2 of 2 items passed, 18 s
  SIGNOFF PASS ktex_lane: 30 passed; not applicable: frozen, antenna, levels, goals

The cmap's release run, started beside it, failed its faults check::

  ERROR faults       1 of 2 items passed, 7 s
        error sram_power_raised: the command fails without the fault

The SRAM power fault's clean run in sign-off's copy found neither
partition's power report (``build/signoff/ktex_lane/power/instances.tsv``
and the cmap's own are reported missing there), so the check failed before
the fault was planted. Run again alone, the cmap's release run failed the
same way, so running beside the lane was not the cause: the fault entry's
``needs`` files do not reach the copy in a release run. That entry must be
mended before the cmap can pass a release run. The top's release run has
not been made, and no commit is tagged ``v1.0``.
