Release 1.3
===========

Release 1.3 is release 1.2 with ``STATUS.trip_seen``, made in metal alone on
release 1.2's routed top (plan, Metal-only ECO 1.3; run 025). Its commit is
``b19b783``, tagged ``v1.3``. Later commits on ``main`` change only
documents and run records.

Make signoff
------------

A checkout of ``3d70aa3`` with ``build/`` linked to an empty folder ran
``make signoff`` on 8 cores. It rebuilt every layout, and the base's check
found all six layouts equal to release 1.2's::

  layout digests: 6 of 6 equal to eco/1.3/base.sha256

The lane and the cmap passed (``SIGNOFF PASS ktex_lane: 29 passed``,
``SIGNOFF PASS ktex_cmap: 29 passed``), but the ECO's sign-off failed at
once::

  ERROR size         0 of 1 items passed, 0 s
        error run: files.synth: there is no file build/ktex_top_eco13/synth/ktex_top.v
  FAIL  design       2 of 4 items passed, 0 s
        fail files: 33 named files do not exist: build/ktex_top_eco13/src/rtl/ktex_pkg.sv, ...
  SIGNOFF FAIL ktex_top_eco13 (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, levels, goals, record

``make signoff`` did not make the patched copy or its synthesis, which the
ECO's layout does not read but its sign-off does. In the working build they
had been made by hand, so run 025 did not show it. Commit ``b19b783`` adds
them (and ``make eco13-nets``) to the target's prerequisites. The same
checkout was brought to ``b19b783``, which changes only that line of the
Makefile, and ``make signoff LEVELS_SIGNED=ktex_top_eco13`` ran the top's
sign-off and every own check in the same build. The layouts were not made
again, since none of their inputs had changed, and the partitions' passing
runs of the first call stand.

The second call ended with exit 0 after 4,464 s, on a machine shared with
the release run. Its sign-off of the ECO's top::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  faults       2 of 2 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS ktex_top_eco13: 33 passed; not applicable: antenna

``frozen`` is judged, against the rebuilt release 1.2 layout, and gives 0
cells added, removed, resized or moved and 17 nets rerouted, as in run 025.
``record`` passed 19 of 19 against run 025's figures. The ECO's final DEF,
GDS (dates aside) and netlist are byte-equal to run 025's, and so are its
change log and timing report. The own checks passed: scan shift of the
lane, the cmap and the top (24 chains, 18,406 scan flops), four-state
reset (3,070 samples), flat timing in both modes at SS and FF, the
floorplan checks (the 7 used spares accepted), SLVT, utilization, SRAM
power, and ``make eco13-nets`` (every tapped net proved).

.. csv-table::
   :header: Figure, "Run 023 (release 1.2)", "Release 1.3"

   "Setup at SS, lane / cmap / top (ps)", "+30.0 / +48.6 / +20.3", "+30.0 / +48.6 / +19.9"
   "Hold at FF, lane / cmap / top (ps)", "+13.1 / +8.3 / +5.73", "+13.1 / +8.3 / +5.75"
   "Flat timing, func (ps)", "setup +2.1 (SS), hold +8.1 (FF)", "setup +2.1 (SS), hold +8.1 (FF)"
   "Flat timing, shift (ps)", "setup +1222.5 (SS), hold +5.7 (FF)", "setup +1222.4 (SS), hold +5.8 (FF)"
   "Power on the workload, all levels (mW)", 31.891, 31.890
   "Static IR drop, lane / cmap / top", "0.38% / 0.26% / 1.06%", "0.38% / 0.26% / 1.06%"
   "Routed cells, lane / cmap / top", "10,522 / 36,695 / 5,813", "10,522 / 36,695 / 5,813"
   "Spare cells left, lane / cmap / top", "150 / 540 / 90", "150 / 540 / 83"
   "Frozen: added, removed, resized, moved, rerouted", , "0, 0, 0, 0, 17"


Release run
-----------

On the same checkout and build, ``signoff run signoff/ktex_top_eco13.toml
--release -j 7`` ran beside the second ``make signoff`` call, so its time is
a loaded machine's::

  PASS  faults       4 of 4 items passed, 787 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ktex_top_eco13: 33 passed; not applicable: antenna

Every deliberate fault was caught: ``fill_valid_no_reset``,
``shift_period_cut``, ``cell_in_sensor_halo`` and ``eco_moves_a_spare``
(3,239 s in all). The mutant draw on release 1.3's RTL and bench left only
mutant 91 of release 1.2 (30 of 30 and 19 of 20); it had no mutant in the
new lines. The lane's and the cmap's final DEF and GDS are those of release
1.2 (``make eco13-base``: 6 of 6 digests equal, ``ktex_lane.def
d14b6353b0c20145``, ``ktex_lane.gds 5e39bf48323ecf71``, ``ktex_cmap.def
a76bd55447eb2150``, ``ktex_cmap.gds 240cb1c07216c174``), so run 024's
release runs of the partitions stand for release 1.3.

DRC draws
---------

The ECO changes the top's GDS only on M2 to M6 and V1 to V5, inside 9 of
the 437 windows of 10 um, columns 0 to 2 and rows 7 to 9 from the
south-west (``scripts/layout_delta.py``; the partitions' GDS are byte-equal
to release 1.2's). Draws of sign-off's DRC on release 1.3's top, with the
default seed and seeds 10, 3 and 4, all passed (no marker in a judged rule)
and cover 197 distinct windows (``scripts/drc_windows.py``), all 9 changed
windows among them (the default draw has 8, seed 10 all 9). The draws ran
on the working build of run 025, whose top DEF, GDS (dates aside) and
netlist are byte-equal to this build's. Release 1.2's draws covered 338
windows, and outside the 9 changed ones the layout is the same, so their
results stand for release 1.3; the other 141 windows of release 1.2's
draws were not drawn again on release 1.3 for lack of machine time in this
run. In the default draw's windows the ECO's wires add 4 markers of M4.S.5
and 2 of M5.S.5, rules that stock blocks break and that sign-off does not
judge (1,398 and 234 markers before).

Hand-off
--------

``make handoff`` (55 s, exit 0) wrote 42 files, one more than release 1.2:
the top's ECO change log ``ktex_top_eco_changes.tsv``. The top's GDS,
netlist, SPEF, Liberty, LEF and SDC come from the ECO's layout and its
sign-off run, and ``ktex_top_spares.txt`` marks the seven wired spares as
used (``spares: 90 cells of ktex_top, 7 used by ECOs``). The manifest names
commit ``b19b783``.
