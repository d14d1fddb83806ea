Outline at 1.21:1, and the reset bypass kept
============================================

The layouts of runs 004 to 007 gave a top of 210.06 x 197.37 um (1.07:1),
because the lanes were tall and narrow (43.2 x 92.9 um). The outline must
be near 1.2:1 at RTL freeze. We widened the lanes to 47.1 um and the cmap
to 194.0 um, which keeps their areas and puts the top at 1.2:1 with less
die. The plan's Floorplan section derives the figures. The same rebuild
took the RTL change to the reset bypass and the top grid's V6 cut pitch.

Reset bypass
------------

The top's crossings check had failed on 443 endpoints::

  fail reset/rst_core_n: rst_core_n reaches u_cmap.quad_valid, which is no flip-flop,
       rst_core_n reaches u_cmap.rst_core_n, which is no flip-flop, ... and 434 more

Synthesis had merged each scan-mode select into OA222 gates of the form
``(!s | !r) & (s | x) & (!r | x)``. With ``scan_mode`` (s) at 0 the output
is x, but the consensus term ``!r | x`` still passes the raw reset (r)
at the cell's pins, and our flat timing found the reset's max-delay bound
missed by 6.6 ps through it. Each select is now an inverter and an AO22 of
the kit, kept by synthesis (``ktex_scan_mux``). The crossings check on the
rebuilt top passes (9 of 9 items).

Rebuilds
--------

1. **First reshape.** Lanes 47.088 x 86.400 um, cmap 193.968 x 82.080 um,
   top 220.644 x 186.570 um (1.18:1). Global routing of the top ended 478
   tracks over with 8 edges short at the cmap's south-west corner, and
   detailed routing left 11 shorts there. The pin placer had put 65 of
   the cmap's 514 quad pins in its first 10 um, and the top's port buffers
   below them crowded the 4 um strip. The quad pins now go evenly along
   the whole south edge in bit order, clear of the cmap's M5 straps. The
   top then routed clean with 4 tracks over at global route.
2. **Utilization.** The floorplan check failed on both partitions::

     FAULT: utilization 54.8% is below the target of 56%    (lane)
     FAULT: utilization 54.7% is below the target of 56%    (cmap)

   The outline script rounded the core height up to whole rows, which
   added 2.3% (lane) and 2.6% (cmap) of core. It now rounds down: the lane
   is 47.088 x 84.240 um and the cmap 193.968 x 79.920 um, placed at 56.6%
   and 57.3%, and the top 220.644 x 182.250 um (1.21:1, 40,212 um2).
3. **Cmap DRC.** The whole cmap run failed on one marker::

     fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two
          opposite sides : 11nm' at (1.16, 60.99) in ktex_cmap

   Bank 0's data SRAM stood 0.376 um off the west core edge after rounding
   up to the placement grid. The grid generator filled that channel with
   two 24 nm M5 straps, whose V5 cuts have no enclosure. The SRAM now
   rounds down, so its halo reaches the edge, and no M5 strap narrower
   than 120 nm remains. The deck runs on a sample of windows (36 of 160
   here), so earlier cmap layouts may have had the same fault unseen.
4. **quad_ready.** In bit order the handshake pins stood at the east end
   of the cmap's south edge. The cmap's view then gave quad_ready 591 ps
   from the clock to the pin, and the top met that port by 0.9 ps. The
   handshake now stands mid-edge between the pixels' data bits.

.. csv-table::
   :header: Figure, Run 006 and 007, First reshape, Committed

   "Lane die (um)", "43.2 x 92.88", "47.088 x 86.40", "47.088 x 84.24"
   "Cmap die (um)", "183.6 x 86.4", "193.968 x 82.08", "193.968 x 79.92"
   "Top die (um)", "210.06 x 197.37", "220.644 x 186.57", "220.644 x 182.25"
   "Aspect", "1.07:1", "1.18:1", "1.21:1"
   "Lane and cmap placed", "about 56%", "54.8% and 54.7%", "56.6% and 57.3%"
   "Top global route over", "146 tracks", "478 tracks", "180 tracks"
   "Top setup and hold (flow, ps)", "+19.4 and +5.9", "+13.4 and +6.4", "+9.6 and +3.7"

Figures in the last column are the flow's own on commit ``2681f82``'s
scripts. The sign-off runs on these layouts are in run 009. The SRAM
figures rest on their typical-only views and are estimates.
