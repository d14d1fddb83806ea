Sign-off of every level on the frozen outline
=============================================

The layouts of commit ``8d2f167`` were signed off whole, partitions first,
each with ``--record``. All three levels pass::

  SIGNOFF PASS ktex_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS ktex_cmap: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS ktex_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the top's report::

  PASS  crossings    9 of 9 items passed
  PASS  ir           3 of 3 items passed
        drop/VDD: 0.80486 % (at most 2), 5.63 mV at u_cmap (122.472, 43.857)
        drop/VDD_SNS: 0.36629 % (at most 2), 2.56 mV at u_sensor (110.392, 90.352)
        drop/VSS: 1.0001 % (at most 2), 7 mV at u_cmap (122.472, 43.473)
  PASS  drc          3 of 3 items passed
        note: the deck ran on 88 of the die's 437 windows; --seed draws others
  PASS  goals        3 of 3 items passed
        gpixels_per_s: 4.5045 (at least 4.5)
        bench_max_hit_latency: 10 (at most 15)
        die_area_um2: 40212 (at most 40213)

Fixes on the way
----------------

Three runs before these failed and were stopped or rebuilt:

1. The lane and cmap runs on commit ``59003c4`` were stopped once the
   floorplan check showed both partitions below 56% (run 008). On commit
   ``5f8e901``, with the rounding fixed, the lane passed and the cmap
   failed DRC on one V5.M5.EN.1 marker (run 008).
2. The top's first run on the 1.21:1 outline failed the drop on VSS,
   2.73% at the sensor. No M9 ground strap crossed the sensor, so its M8
   ground strap joined nothing above, and its 1.5 mA reached the top's
   ground through the one M7 strap that the grid generator lengthens. The
   M9 straps now take their offset from the sensor's place, and one ground
   strap crosses it: 0.72% at the sensor in a drop run, 1.00% at the cmap
   in the whole run.
3. Flat timing on that layout missed setup by 19.0 ps from ``tap3_ready``
   to the lane's output clock gate, whose clock pin stood about 150 ps
   ahead of the 192 tap registers behind it. The lane now has a clock gate
   for each tap slot (+90 ps on that enable in the lane's own run, +62
   before). Flat timing also missed hold by 5.1 ps inside the lanes in
   shift mode, so the lane's repair keeps 15 ps of hold margin (822 more
   cells). The same margin at the cmap put hold buffers on its quad
   inputs and left the top's ``quad_valid`` input 26.6 ps short in the
   flow's report, so the cmap keeps 5 ps.

Figures
-------

.. csv-table::
   :header: Figure, Lane, Cmap, Top

   "Setup at SS, func (ps)", +24.1, +37.2, +9.9
   "Hold at FF, func and shift (ps)", +12.9, +3.9, +6.8
   "Static drop, worst rail", 0.40%, 0.33%, 1.00% (VSS)
   "Power on the workload (mW)", 3.99, 11.02, 31.60 (all levels)
   Placed cells, "10,319", "35,468", "5,631 (61,887 over all levels)"
   "Die (um)", 47.088 x 84.240, 193.968 x 79.920, 220.644 x 182.250
   "Mutants caught, all and control", "30/30, 19/20", "29/30, 17/20", "30/30, 19/20"

The top's worst setup path runs from ``tap2_ready`` into lane 2, and its
worst hold path from ``fill_rsp_data[9]`` into the top's fill response
buffer. The cmap's hold of +2.0 ps at SS (+3.9 at FF) is its smallest
margin.

Own checks on the same layouts
------------------------------

Scan shift passes on all three levels (24 chains and 18,398 scan flops at
the top), the four-state reset simulation passes (3,070 samples), and the
floorplan, SLVT, utilization and SRAM power checks have 0 faults (routed
utilization 61.9% lane, 62.8% cmap; SLVT at most 7.8%; SRAMs at most
0.214 mW).

Flat timing fails in three of its four runs::

  flat timing of ktex_top (func, slow): FAIL    overall -8.1, tap_inputs -6.8 ps
  flat timing of ktex_top (func, fast): FAIL    overall hold -10.8 ps
  flat timing of ktex_top (shift, slow): PASS
  flat timing of ktex_top (shift, fast): FAIL   overall hold -10.8 ps

The setup misses run from ``quad_data[100]`` to the cmap's admission
register and from ``tap2_ready`` to lane 2's output clock gates, and the
hold misses from ``quad_data[325]`` to the cmap's skid. Flat timing takes
each port's budget from the mean clock arrival over every register of the
flat design. At SS that mean is 449.6 ps, 23 ps later than the reference
of the top's own run (426.9 ps), and at FF the cmap's skid registers are
clocked 41 ps after it. The setup and hold misses sit on the same port
group at opposite corners, which points to the skew between the cmap's
registers and the rest of the chip rather than to the data paths. Hold
buffers on the quad inputs were tried once, through the cmap's hold
margin, and cost the top's own run 26.6 ps of setup. The misses are listed
in ``signoff/pending`` and left open.

A clean checkout of commit ``40f1471`` rebuilt the three final DEFs, the
lane's abstract, the cmap's fast view and the top's netlist byte for byte
equal to the ones signed off here.

Not checked in full: the DRC deck ran on a sample of windows at every level
(36 of 45 in the lane, 36 of 160 in the cmap, 88 of 437 at the top). A
second draw (``--only drc --seed 2``) was clean at every level too, and
windows outside both draws have not been run. The SRAM and
sensor figures rest on their typical-only and hand-written views and are
estimates.
