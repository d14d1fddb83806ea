Spare cells at every level
==========================

Kariba-TEX is placed 84 times in the chip, so a functional fix after
tape-out must be made in metal alone, and release 1.1 had no spare cells
for one. This run adds islands of spare cells at every level, as the plan
derives them in its Spare cells section, and takes the three levels through
the whole flow and sign-off again. The RTL, bench, constraints and outline
are those of release 1.1. Only the layouts change.

``flow/common/spares.tcl`` runs after the power grid and before global
placement (``POST_PDN_TCL``). It finds the rows, macros, halos, blockages
and the top's partitions by query, chooses the island points, packs each
island's cells on free sites around its point, ties every input to the
island's own tie cells and sets the cells and tie nets FIRM and
dont_touch. Each level's count and mix come from its ``config.mk``.

========= ======= =========== ============ ======================= =========================
Level     Islands Cells       Routed cells Farthest register       Reach (plan)
========= ======= =========== ============ ======================= =========================
ktex_lane 10      150         10,522       13.5 um                 20 um
ktex_cmap 36      540         36,695       12.9 um                 20 um
ktex_top  4 + 2   90          5,813        84.7 um                 90 um
========= ======= =========== ============ ======================= =========================

The floorplan check (``scripts/check_floorplan.tcl``, in CI) now also
holds every level's spares to their count and mix, their ties, the flops'
clock, fixed placement, the keep-outs and the top's channel, and the reach
from every register. ``make check-spares-bad`` (in CI) runs it on the
lane's placed layout with island 03 removed and with island 03 moved 1 um
west of an SRAM, inside its halo::

  spare check, island remove: caught (exit 1)
  spare check, island move: caught (exit 1)

The first gives ``9 spare islands and 0 in port rows, the flow places 10
and 0``, the second ``spare_03_ao22x1_0 lies in
u_replay_queue.u_high.u_macro and its halo`` and 14 more such lines.

What was tried first
--------------------

Each trial was judged at placement or from the router's figures before the
next one, in this order.

- **Flop clocks tied low.** The lane's own timing checks after global
  placement failed with ``30 unclocked register/latch pins in func mode``
  (``check_setup -no_clock``), one for each spare flop, and every timing
  report of the level and of the chip would list them. The flops' clock
  pins now go to ``clk_core`` and the tree builder takes them as sinks.
  The tree builder reconnects them to its leaf nets despite dont_touch.
- **Farthest-point selection alone.** At the top it put islands at the
  far ends of the port rows and two under the gaps between the lanes,
  where the horizontal channel was not yet a keep-out because no lane
  stands directly above. The farthest register was 98.8 um away. The
  channel is now the whole band between the cmap and the lanes, and the
  check found the old layout's islands in it (``spare_00_ao22x1_0 lies in
  the channel between partitions``).
- **Rows of any length.** One island was strewn over the 1.2 um sliver of
  rows east of the cmap and the south port row. Rows under 8 um now take
  no spares, and an island that spreads more than 8 um from its point
  stops the flow.
- **Lloyd's iterations, full islands in the top's port rows.** The islands
  now follow the rows' area, but the top's spare flops in the port rows
  stretched ``clk_core``'s tree to the north and south edges. The launch
  latency of the tap ports rose from 413.4 to 438.9 ps and the routed top
  missed setup by 12.4 ps (``tap0_ready`` into ``u_lane0``). No register
  of the top stands in the port rows, so their two islands now hold gates
  only, and the four full islands lie in the west region.

At placement
------------

The figures after detailed placement and repair, against run 020's
layouts of release 1.1:

.. csv-table::
   :header: Figure, Lane 1.1, Lane, Cmap 1.1, Cmap, Top 1.1, Top

   "Cells", "8,879", "9,081", "30,474", "31,183", "5,345", "5,647"
   "Utilization (own check)", 56.7%, 57.7%, 57.2%, 58.2%, 10.9%, 11.2%
   "Global placement overflow", 0.0984, 0.0989, 0.0985, 0.0989, 0.0991, 0.1000
   "Setup at SS (ps)", +42.0, +41.2, +32.1, +43.0, +52.8, +50.2
   "Hold before the tree (ps)", -9.0, -8.8, -1.0, +0.3, +14.8, +16.1
   "Global route overflow (edges)", 0, 0, 153, 106, 0, 0

Placement and global routing came out as in release 1.1, so every level
went on to detailed routing. The cmap's tightest global-route tile, at
(128.8, 31.9) um, is about 10 um from the nearest island.

Sign-off
--------

Each level ran a whole ``signoff run`` with ``--record`` on the layouts
built from ``8bc10e5``'s flow (the partitions on 4 cores each side by
side, the top on 8)::

  SIGNOFF PASS ktex_lane: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
  SIGNOFF PASS ktex_cmap: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
  SIGNOFF PASS ktex_top: 31 passed; not applicable: frozen, antenna, record

``--record`` wrote each level's figures to ``runs/signoff.csv`` in place
of run 018's, so ``record`` is not applicable in these runs. A first run of
the lane without it had passed every other check and failed only
``record``, on power (4.150 against 4.059 mW) and wire length (45,341
against 44,443 um). The final-netlist rules do not see the spares:
``structure``, ``equiv``, ``rtl``, ``crossings`` and ``lvs`` passed with
no setting for them, so the configurations name none. The mutant survivors
are those of run 020 (lane 9, cmap 100 and 104, top 91).

.. csv-table::
   :header: Figure, "Run 020 (release 1.1)", This run

   "Setup at SS, lane / cmap / top (ps)", "+35.6 / +24.4 / +33.4", "+30.0 / +48.6 / +20.3"
   "Hold at FF, lane / cmap / top (ps)", "+12.4 / +10.0 / +6.9", "+13.1 / +8.3 / +5.7"
   "Power on the workload, all levels (mW)", 31.08, 31.89
   "Clock power, lane / cmap / top (mW)", "1.034 / 3.211 / 0.685", "1.077 / 3.530 / 0.740"
   "Static IR drop, lane / cmap / top", "0.34% / 0.26% / 1.02%", "0.38% / 0.26% / 1.06%"
   "Routed cells, lane / cmap / top", "10,453 / 36,614 / 5,489", "10,522 / 36,695 / 5,813"
   "Cell area, lane / cmap / top (um2)", "1,689.5 / 5,556.2 / 760.2", "1,706.0 / 5,594.4 / 785.1"

The spare flops cost power. They are clocked every cycle, so the lane's
clock power rose by 4% and the cmap's, with 108 spare flops, by 10%. Over
the block the workload's power rose by 0.81 mW, or 2.6%. The plan chose
this over tied clocks, which cost nothing but leave unclocked registers in
every timing report and an unbalanced clock wire in every fix that uses a
flop.

Own checks
----------

``make signoff-results-LEVEL``, then ``make -k scan-shift four-state
flat-timing`` and ``make -k layout-checks PARTITION_DEF=final.def`` on the
same build, both exit 0::

  ktex_lane scan shift: PASS      (note: 30 flops without scan, the spares)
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
   :header: Figure, "Run 020 (release 1.1)", This run

   "Flat timing, func (ps)", "setup +18.0 (SS), hold +7.3 (FF)", "setup +2.1 (SS), hold +8.1 (FF)"
   "Flat timing, shift (ps)", "setup +1365.1 (SS), hold +6.9 (FF)", "setup +1222.5 (SS), hold +5.7 (FF)"
   "Port registers against the flat mean (ps)", "16.4 (SS), 12.9 (FF)", "15.9 (SS), 14.8 (FF)"
   "SLVT share, lane / cmap / top", "2.6% / 6.0% / 2.8%", "3.4% / 10.9% / 5.3%"
   "SRAM power, most of one macro (mW)", 0.213, 0.213

The worst flat setup path is now the top's tap inputs (``tap_inputs``,
+2.1 ps at SS), where the top's own sign-off reads +20.3 ps. It passes,
but with little margin, and is listed in the README's open items.

DRC draws
---------

The lane's draws with seeds 3 to 11 (``signoff run --only drc --seed N``,
pinned to 7 cores) all passed, and with the default draw they cover 44 of
the lane's 45 windows (``scripts/drc_windows.py``), as on release 1.1. The
cmap's draws with seeds 3, 4 and 5 also passed, and with its default draw
cover 84 of its 160 windows. The chain was stopped there to free the cores
for a CI run. The top has had only its default draw.

Not done here
-------------

- Release 1.2's ``--release`` runs, hand-off and tag (the clean-checkout
  ``make signoff`` is run 023).
- DRC draws on the cmap and top layouts beyond the default draw.
- A spare-cell picture. The layout pictures do not mark the spares, and
  the hand-off's spare lists give their places.
