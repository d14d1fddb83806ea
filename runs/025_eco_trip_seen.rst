Metal-only ECO of release 1.2's top: STATUS.trip_seen
=====================================================

Release 1.3 adds ``STATUS.trip_seen`` (interface specification,
Configuration and registers) in metal alone on release 1.2's routed top
(plan, Metal-only ECO 1.3). This run is the ECO's development in the
working build of ``main``: the base rebuilt and checked against release
1.2, the ECO script, the bench's tests, the review, and the first whole
sign-off of the ECO's configuration ``signoff/ktex_top_eco13.toml``. The
clean build and release runs are run 026.

Base
----

The frozen RTL and flow rebuilt the three levels, and ``make eco13-base``
compared their final DEF and GDS with release 1.2's digests
(``eco/1.3/base.sha256``, from run 023's clean build of ``8bc10e5``)::

  equal: ktex_top.def build/ktex_top/final.def 0e86b2e9e5cb0a6b
  equal: ktex_top.gds build/ktex_top/final.gds a9d3b58caea65718
  ...
  layout digests: 6 of 6 equal to eco/1.3/base.sha256

The GDS files of two builds differ only in the dates that the writer
stamps into them, which the digest sets to zero.

The ECO
-------

``make eco13-nets`` found every tapped net in the base's netlist and proved
it over all values of its cone's inputs (the STATUS decode over all 1,024
word addresses). Two nets that random values had matched to the fabric
reset were refuted that way, which is why the proof step was added (design
review, E5). With ``--require fabric_reset=_02317_`` the target fails
(exit 1, "FAIL: fabric_reset=_02317_ is not proved").

``eco/1.3/eco.tcl`` chose island ``spare_02`` (113.8 um to the taps, against
201.9, 391.9 and 564.7 for the others) and ``clk_fab``'s leaf 4 (its buffer
3.7 um from the flop), moved 26 pins (log in ``eco_changes.tsv``), and
routed 16 nets again. Detailed routing took under a second: one M2 spacing
violation after the first pass, none after the second. DRT-1231 did not
occur, so the script's way out of it has not run. With one AO22 input left
on the tie, the script stopped with "ECO: spare_02_ao22x1_0/B1 is still on
spare_02_tie_low" (exit 2).

The ECO's timing report (``eco/1.3/report.tcl``, extracted, before is the
base layout)::

  leaf (ps)                  sinks  SS latest      FF earliest
  clknet_leaf_17_clk_core    38     429.9 -> 429.1  220.9 -> 220.5
  clknet_leaf_4_port_clk_fab 45     184.7 -> 185.0   80.2 ->  80.4

  worst slack to (ps)        setup SS         hold FF
  hrdata[5]                  405.4 -> 338.8   64.8 -> 64.8
  u_regs.read_hold[5]/D      737.3 -> 736.9   36.4 -> 36.4
  spare_02_dffhqnx1_0/D      775.0            40.3

The new register's clock arrives 0.3 to 1.4 ps before those of
``pm_trip``, ``read_hold[5]``, ``write_phase``, ``phase_addr`` and
``u_fab_reset.running`` at both corners. ``hrdata[5]`` loses 66.6 ps of its
405 ps, because bit 5 of the read data now passes the AO22 and runs by way
of the island.

Sign-off
--------

The first partial runs passed ``frozen``, ``equiv``, ``rtl``,
``structure``, ``crossings`` and ``size`` on the first try, and then every
layout and timing check. The whole run with ``--record`` wrote the
configuration's figures to ``runs/signoff.csv`` and ended::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 91 (control): ...ktex_top_event_counter.sv:26: bit 9 of 'high_half + 16'(carry_pending)' stuck at 0
  FAIL  faults       1 of 2 items passed
        fail fill_valid_no_reset: the command exited with 0 and did not print 'four-state reset: FAIL'
  SIGNOFF FAIL ktex_top_eco13 (not signed off): 31 passed; failed: faults; not applicable: antenna, record

``make four-state`` in the fault's copy ran on the patched copy made before
the fault was planted. The Makefile set ``TOP_SOURCES`` after including the
rules that name it as a prerequisite, so ``four-state`` did not remake the
copy. With the variables set before the includes, ``--only faults`` passed
2 of 2 (``fill_valid_no_reset`` and ``eco_moves_a_spare``, which moves one
used spare by a site and is caught by ``frozen``).

Frozen figures: 0 cells added, removed, resized or moved, 17 nets rerouted:
the 16 of the script and ``_03708_``, whose wire the router moved to clear
the spacing violation.

.. csv-table::
   :header: Figure, "Release 1.2 (run 023)", "ECO (this run)"

   "Setup at SS (ps)", +20.3, +19.9
   "Hold at FF (ps)", +5.73, +5.75
   "Power on the workload (mW)", 31.891, 31.890
   "Static IR drop", 1.06%, 1.06%
   "Wire length (um)", "51,164", "51,197"
   "Placed cells", "5,813", "5,813"
   "Timed endpoints", "8,884", "8,886"
   "Spare cells left at the top", 90, 83

The worst setup path is the same in both, ``tap3_ready`` into ``u_lane3``.
Its input delay counts from the latest ``clk_core`` register of the top,
which is now ``u_counter_crossing.held_data[18]`` at 429.9 ps instead of
``u_fill_rsp_buffer.tail_free`` at 429.5 ps, because the clock tree's
leaves moved by a fraction of a ps when leaf 17 lost the spare flop. The
path itself is unchanged, so the 0.4 ps loss is in the reference.

The bench
---------

The bench's new cases (``eco/1.3/bench.patch``) check every STATUS read
against a model of the bit in every run, and run by ``+test=trip_seen`` and
after the ``registers`` run, which keeps sign-off's bench at its limit of
12 runs. On the frozen RTL both fail ("STATUS read ending at fabric cycle
3152: trip_seen 0 and trip 1, expected 1 and 1"); on the patched copy both
pass, as does every other run. Five hand-made mutants of the new RTL lines
(clear without ``hwdata[5]``, set from ``reading_valid``, no reset, clear
winning over set, clear without the address decode) each failed
``+test=trip_seen`` in the four-state simulator. Sign-off's mutant draw
had none in the new lines, and its only survivor is mutant 91 of release
1.2.

Own checks on the ECO's layout: scan shift of the top PASS (24 chains,
18,406 scan flops, 248 flops without scan, the new register among them),
four-state reset PASS (3,070 samples), and the floorplan check 0 faults
with the 7 used spares accepted. With one used spare's input cut from its
net, the floorplan check reported "spare spare_02_ao22x1_0/B2, used by an
ECO, has no driver".

Not run here: the release runs, the hand-off and DRC draws beyond the
default one, which are run 026's.
