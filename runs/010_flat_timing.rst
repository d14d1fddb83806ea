Flat timing closed in both modes at SS and FF
=============================================

Run 009 signed off every level alone, but flat timing failed in three of
its four runs. This run finds the causes, fixes them at the clock, in the
port budgets and in a new ECO stage, and signs off the three levels again.
The layouts are those that the scripts of this record's commit build.

Before and after
----------------

.. csv-table::
   :header: Figure, Run 009, Run 010

   "Flat func SS, worst setup (ps)", -8.1, +11.2 (``tap_inputs``)
   "Flat func FF, worst hold (ps)", -10.8, +6.3
   "Flat shift SS, setup / hold (ps)", "pass", "+1287.6 / +22.9"
   "Flat shift FF, worst hold (ps)", -10.8, +6.3
   "Flat quad inputs, setup SS / hold FF (ps)", "-8.1 / -10.8", "+36.4 / +20.4"
   "Flat tap inputs, setup SS (ps)", -6.8, +11.2
   "Unannotated drivers with loads in flat timing", "2,142 (not checked)", 0
   "Lane, setup SS / hold FF (ps)", "+24.1 / +12.9", "+39.3 / +12.3"
   "Cmap, setup SS / hold FF (ps)", "+37.2 / +3.9", "+43.4 / +4.3"
   "Top, setup SS / hold FF (ps)", "+9.9 / +6.8", "+28.8 / +6.3"
   "Power on the workload, all levels (mW)", "31.60 (sensor counted twice)", 31.33
   "Placed cells lane / cmap / top", "10,319 / 35,468 / 5,631", "10,186 / 35,884 / 5,539"

Causes
------

**Missing wires.** Flat timing read each partition's SPEF by instance path.
A net that crosses a partition's edge is split in the two extractions, and
the partition's half, whose driver or loads sit on the other level, was
dropped: 309 drivers had no parasitics and 1,833 only part of them (the
cmap's ``quad_data[325]`` pin net lost 15 fF). The FF hold miss of
-10.8 ps came from those missing wires. ``scripts/stitch_spef.py`` now joins
the top's and the partitions' SPEF into one file at the join of each pin and
port (2,329 crossings), coupling capacitors that name a partition port
included, and flat timing fails on any driver with loads that has no wire.
On run 009's layouts the stitched run gave func SS setup -11.5 ps on the
quad inputs and -10.7 ps on ``tap2_ready``, and func FF hold +5.6 ps.

**The top's input path.** The plan allowed the top 30 ps between a quad or
tap port and the partition's pin. At SS the specification's outside driver
(a BUFx2 into the die port's 10 fF) takes 38 ps and the top's port buffer
then takes 33 to 35 ps because of the slow edge it gets, and ``tap_ready``
passes the 22 ps port-open gate too. The plan now derives 70 ps for quad inputs and 90 ps for ``tap_ready``, so
the cmap's quad input budget is 425 ps (least 10 ps) and the lane's
``tap_ready`` budget 580 ps. The top's budgets are unchanged.

**Clock.** Two delay buffers in front of each partition put the top's own
registers 21 ps before the flat mean. With one stage each they are 16.0 ps
early at SS and 6.0 ps at FF. The tree reached lanes 2 and 3 16 ps before
lanes 0 and 1 in run 009, and a lane clocked early misses on ``tap_ready``,
whose path ends at its output clock gates. The top now measures each
lane's pin after the tree and gives an early lane one more stage per 17 ps
(in the last build every lane got one stage).

**Hold at the cmap.** With the new budgets the cmap's repair after global
routing met its margin, but detailed routing took hold at FF to 2.5 ps by
the router's extraction and sign-off read -0.4 ps (``lane0_rel_mshr[2]``
into its channel's release register). A 10 ps margin left 1.9 ps after
routing. The new ECO stage (``flow/common/eco.tcl``, make target
``eco-LEVEL``, run by ``make signoff`` through ``final-LEVEL``) repairs hold
to 5 ps and setup to 0 on the extracted wires of the routed layout, routes
and extracts again, then lays the filler cells. On the cmap it added 705
hold buffers and took hold to 10.2 ps by the router's extraction (+4.3 ps
in sign-off); setup stayed at 32.7 ps. On the lane it changed nothing.

The two view gaps named for large ASAP7 blocks were checked. The views are
written one corner a session from an SDC without ``set_driving_cell``, and
their hold arcs match timing at an ideal pin slew (the cmap's
``quad_data[325]`` arc 131.8 ps = 163.9 + 3.6 - 35.8 ps), so neither
explains the old gap between the top's own hold (+6.8 ps) and the flat one.
Inside the cmap, flat hold reads +9.9 ps at FF against +4.3 ps alone.

Clock arrival by port group
---------------------------

Offsets from each clock's flat mean (``clock_arrival.txt`` of each flat
run), in ps. The clock gate column is the earliest ICG on the group's
paths, which sits ahead of its registers in the tree by design.

.. csv-table::
   :header: Group, SS earliest, SS mean, SS latest, FF earliest, FF mean, FF latest, ICG SS / FF

   quad, -9.0, +0.5, +9.2, -7.0, -0.8, +6.1, none
   tap0, -4.8, -2.8, -1.5, -4.9, -2.4, +2.1, -86.8 / -48.5
   tap1, -15.0, -1.4, -0.0, -4.9, -1.0, +3.6, -85.3 / -47.0
   tap2, -15.0, -2.7, -1.3, -4.9, -2.7, +1.9, -86.6 / -48.7
   tap3, -3.6, -1.6, -0.3, -4.9, -1.6, +2.9, -85.5 / -47.7
   fill, -18.2, -16.2, -14.1, -7.8, -6.0, -4.8, none
   AHB (clk_fab), -2.0, +0.1, +1.5, -1.9, +0.0, +1.8, none
   cmap to lane 0-3, -6.1, -0.6 to +0.4, +4.8, -5.4, -0.2 to +0.5, +7.0, -116.0 / -67.2
   lane 0-3 to cmap, -2.3, +0.4 to +1.9, +4.2, +2.7, +5.1 to +6.1, +7.1, none

Every port group's registers are within 30 ps of the mean at both
corners. The flat mean of ``clk_core`` is 403.4 ps at SS and 239.0 ps at
FF. By level the register means are top -16.0, lanes -0.8 to +0.7 and cmap
+1.5 ps at SS (cmap latest +23.8), and top -6.0, lanes -1.0 to +0.7 and
cmap +1.0 ps at FF (cmap latest +15.2, against +41 ps at the skid in run
009).

Reports
-------

::

  flat timing of ktex_top (func, slow): PASS     overall +11.2, tap_inputs +11.2, quad_inputs +36.4
  flat timing of ktex_top (func, fast): PASS     overall hold +6.3, quad_inputs +20.4, inside_cmap +9.9
  flat timing of ktex_top (shift, slow): PASS    overall +1287.6, hold +22.9
  flat timing of ktex_top (shift, fast): PASS    overall hold +6.3
  Found 308 unannotated drivers.   (all without loads)

  SIGNOFF PASS ktex_lane: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
  ktex_cmap   slack: setup +43.4 ps (rst_core_n to a channel's read clock gate), hold +4.3 ps
              (quad_data[166] to the skid); rebuilt FAIL, since the committed views were those
              of the layouts before the ECO stage
  ktex_top    slack 36 of 36 items passed: setup +28.8 ps (tap0_ready to u_lane0/tap_ready),
              hold +6.3 ps; drop VDD 0.83%, VSS 1.03%, VDD_SNS 0.18%; power 31.33 mW;
              goals: 4.5045 Gpixels/s, hit latency 15 (at most 15), 40,212 um2;
              rebuilt and levels FAIL for the same stale views

The views were then committed again from these layouts. The whole clean
run of every level on the same commit is recorded in run 013.

Also seen to fail: flat timing given only the top's SPEF (a bad input)
reports 76,182 unannotated drivers and fails on each one with loads.

Own checks on these layouts: scan shift passes at every level (24 chains,
18,398 scan flops at the top), four-state reset passes (3,070 samples), the
floorplan, utilization (routed lane 61.5%, cmap 63.3%), SLVT (at most
11.7%, the cmap) and SRAM power (at most 0.214 mW) checks have 0 faults.

Not checked: the DRC deck ran on its default sample of windows only.
