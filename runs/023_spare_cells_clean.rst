Spare cells, one clean sign-off
===============================

A clean checkout of ``8bc10e5`` (the flow, views and recorded figures of
run 021), with ``build/`` linked to an empty folder, ran ``make signoff``
with 8 threads on 8 cores, beside DRC draws and a CI run on the other 7.
It ended with exit 0 after 8,498 s::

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

``record`` passed at every level (the top's 19 of 19 items) against the
figures that run 021 wrote, and ``lock`` and ``rebuilt`` passed at every
level. The three final DEF files are byte-equal to run 021's, and the flat
timing slacks are the same (func setup +2.1 ps at SS and hold +8.1 ps at
FF, shift setup +1222.5 ps and hold +5.7 ps), so run 021's figures stand
for this build.

This is not yet the release run of 1.2. The ``--release`` runs, ``make
handoff`` with the spare lists, the DRC draws on the cmap and top beyond
those in run 021, and the tag remain.
