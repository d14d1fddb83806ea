Top level to GDS
================

The top was placed again on the routed partitions' abstracts (lane
43.200 x 92.880 um, cmap 183.600 x 86.400 um) and taken through its own scan
chains, three clock trees, repair, routing and fill to a GDS merged with the
partitions' own. The outline is 210.06 x 197.37 um. The lanes, the sensor and
the cmap's keep-outs now follow from the shared lane-pitch and sensor-centre
rules, so the sensor halo meets the blockages that the partitions carry.
Each layout stage of the top takes well under a minute on 8 threads.

The top holds 1,026 scan flops in four chains of its own: 312 and 312 on
``clk_core`` (chains 20 and 21), 331 on ``clk_fab`` (22) and 71 on
``clk_sns`` (23). The sensor's seven falling-edge flops lead chain 23,
because a falling-edge flop behind a rising-edge one takes its
neighbour's new bit in the same shift cycle and the neighbour's captured bit
is lost. Chains 0 to 19 pass through the top by port buffers only.

Runs that decided something:

1. **Partition clock delay.** The tree balances the top's registers to the
   cmap's insertion delay (max clock tree path 275 to 307 ps at SS), which
   is about 100 ps longer than the lane's (179 to 224 ps). The top's mean
   arrival came out at 447 ps, with the lanes' registers about 45 ps
   earlier, and the port budgets count from that mean::

     tap0_ready to u_lane0/tap_ready     -18.2 ps
     quad_data[375] to u_cmap            -16.4 ps
     tap outputs +53 ps, quad_ready +93 ps

   Two clock buffers now stand in front of every partition's clock pin
   after the tree (about 35 ps). The worst of each group after the tree:
   quad inputs +13, tap inputs +11, tap outputs +25, quad output +44 ps.
2. **Crosstalk buffering over the partitions.** After global routing the
   router's repair put 11,630 buffers into 9,087 nets to sharpen edges into
   and over the partitions, which no limit asks for, and the incremental
   route failed (GRT-0232, overflow 125,224). Those cures are off for the
   top (a hook in ``tools/``): one buffer is added now.
3. **Quad port buffers.** The next global route failed on congestion
   (GRT-0116, 3,358 tracks over) at the cmap's south-west corner.
   Routability-driven placement had moved 274 of the 512 quad buffers
   sideways out of the 4 um strip below the cmap, and their wires ran along
   it. The quad and tap port buffers are now put back inside their ports
   after global placement, and detailed placement legalizes them: one is
   more than 3 um off its port, and global routing ends at 146 tracks over
   with none short.
4. **Pins under the straps.** The first detailed route left two M5 spacing
   faults between quad pins and the rails' via stacks under M7 straps. 241
   north and south pins now move to the nearest free track beside the
   straps, and the grid is built again after the move, because the
   generator had left out the rail vias that the pins touched. Sign-off's
   drop on ``VDD`` in the south-edge rail was 2.30% before the rebuild.
5. **Sensor ground.** ``VSS`` dropped 2.36% at the sensor, whose ground
   reached the top only through the one M7 strap that the grid generator
   lengthens. An M8 ground strap in the sensor's grid now joins the top's M9
   ground strap above it (drop 1.12% on the worse rail).
6. **Scan enable in shift.** Shift-mode hold failed by 98 ps at 320
   ``clk_core`` scan enables, timed from ``scan_en`` against the fabric and
   sensor clocks, whose trees arrive about 300 ps before the core's. The
   shift constraints now time ``scan_en`` against ``clk_core`` alone.
   ``rst_core_n`` still missed shift hold by 18 ps at its synchronizer,
   which the functional constraints leave unchecked. A hold pass with the
   shift constraints after the tree added 7 buffers.

====================== ======= ====== ====== ======== ===== ===== =========
Stage                  WNS ps  TNS ps Hold   Overflow DRC   Cells Area um2
====================== ======= ====== ====== ======== ===== ===== =========
placed (ideal clocks)  -20.2   -20.2  +8.5   0.099          5,569 741.8
after the tree (run 1) -18.2   -576   +7.8
routed (final)         +19.4   0      +5.9   none     0     5,694 764.5
====================== ======= ====== ====== ======== ===== ===== =========

The placed figure is a single path into ``u_cmap/quad_valid`` through the
top's port gate, with ideal clocks; it closes after the tree and routing.

Sign-off with ``--only`` on the final layout (build/signoff-try/topbe_r4 and
topbe_r5, the second with the entries that the configuration still lacks):
slack, clocks, placement, routing, grid, ir, structure and crossings pass.
Setup slack is +17.7 ps at SS; hold is +7.1 ps at FF in functional mode and
+1.9 ps at FF in shift; clock skew at port registers is 10 ps; drop is 1.12%.
All figures rest on the partitions' timing views and on the sensor's and
SRAMs' typical-only models, so they are estimates, and the top is not timed
flat across both levels here.

The whole sign-off run of the top on this layout (build/signoff/ktex_top)
ends in FAIL with 25 checks passed. Structure and crossings fail for want of
configuration entries (the ``--only`` run above passes with them). Levels
fails because the cmap's own whole run fails (structure and drop). The
record check has no row for the top yet. DRC fails on the top's own grid::

  fail rule/V6.S.1-2-3: 8128 of 'Min. spacing between V6 : 45nm' at
  (10.64, 83.97) in ktex_top ...

All of them lie outside the partitions, in the via stacks that join the
top's M2 rails to its M7 straps, which have no cut pitch of their own. That
connection needs a ``-cut_pitch`` as the M6 to M7 ones have; this is not yet
done or checked.
