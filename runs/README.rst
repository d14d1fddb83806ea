Runs
====

One row for each run that decided something. Slack is at SS for setup and
at FF for hold, in ps; area is the standard-cell area in um2. The records
beside this table give the paths, the cause and the fix. Figures from the
flow are the flow's own; sign-off's figures are in ``signoff.csv`` and in
the excerpts of each record. The layout pictures beside them are drawn by
the flow's picture step and reduced to 1,000 pixels and 128 colours with
ImageMagick before they are committed.

.. csv-table::
   :header: Run, Level, Stage reached, WNS, TNS, Hold, Overflow, DRC, Cells, Area, Record

   001, all, synthesis, , , , , , see record, , 001_trial_synthesis
   002, ktex_cmap, synthesis (before), -187, -50399, , , , 26998, , 002_cmap_quad_input
   002, ktex_cmap, synthesis (after), +28, -1931, , , , 28256, , 002_cmap_quad_input
   003, ktex_cmap, placement (barred cells), -22.1, , , , , , , 003_partition_placement
   003, ktex_cmap, placement (40/20/40 split), -37.8, -4182, , , , , , 003_partition_placement
   003, ktex_lane, placement, +59.3, 0, -18.7, 0.0985, , 8831, 1534.7, 003_partition_placement
   003, ktex_cmap, placement, +47.8, 0, -2.8, 0.0987, , 30530, 4962.8, 003_partition_placement
   004, ktex_lane, detailed route (first), , , , none, 618, , , 004_partition_route
   004, ktex_lane, GDS, +30.7, 0, +7.3, none, 0, 9529, 1616.8, 004_partition_route
   004, ktex_cmap, GDS, +22.9, 0, +4.2, 23 tracks, 0, 35221, 5439.6, 004_partition_route
   006, ktex_top, clock tree (before the partition delay), -18.2, -576, +7.8, , , , , 006_top_route
   006, ktex_top, global route (crosstalk buffering), , , , 125224 tracks, , , , 006_top_route
   006, ktex_top, global route (quad buffers spread), , , , 3358 tracks, , , , 006_top_route
   006, ktex_top, detailed route (pins under straps), , , , , 2, , , 006_top_route
   006, ktex_top, GDS, +19.4, 0, +5.9, 146 tracks, 0, 5694, 764.5, 006_top_route
   005, ktex_lane, sign-off PASS, +35.9, 0, +7.5, none, 0, 9529, 1616.8, 005_lane_signoff
   007, ktex_cmap, sign-off FAIL (ir), +35.0, 0, +5.2, 23 tracks, 0, 35221, 5439.6, 007_cmap_signoff
   007, ktex_cmap, GDS (M5 at 2.7 um), +26.8, 0, +5.9, , 0, 35293, 5441.1, 007_cmap_signoff
   008, ktex_top, global route (first reshape), , , , 478 tracks, , , , 008_outline
   008, ktex_top, detailed route (first reshape), , , , , 11, , , 008_outline
   008, ktex_lane, placement (height rounded up), , , , , , , , 008_outline
   008, ktex_cmap, sign-off FAIL (drc), +37.7, 0, +5.1, , 1, 35431, 5496.8, 008_outline
   008, ktex_top, GDS (quad_ready at the east end), +0.9, 0, +8.1, , 0, 5544, 761.3, 008_outline
   009, ktex_top, sign-off stopped (VSS drop 2.73%), , , , , , , , 009_signoff
   009, ktex_top, flat timing (one output clock gate), -19.0, , -12.1, , , , , 009_signoff
   009, ktex_lane, sign-off PASS, +24.1, 0, +12.9, , 0, 10319, 1685.5, 009_signoff
   009, ktex_cmap, sign-off PASS, +37.2, 0, +3.9, , 0, 35468, 5454.1, 009_signoff
   009, ktex_top, sign-off PASS, +9.9, 0, +6.8, 4 tracks, 0, 5631, 765.1, 009_signoff
   009, ktex_top, flat timing, -8.1, , -10.8, , , , , 009_signoff
   010, ktex_top, flat timing (stitched parasitics; layouts of run 009), -11.5, , +5.6, , , , , 010_flat_timing
   010, ktex_cmap, sign-off FAIL (hold before the ECO stage), , , -0.4, , , , , 010_flat_timing
   010, ktex_lane, sign-off PASS, +39.3, 0, +12.3, , 0, 10186, 1673.2, 010_flat_timing
   010, ktex_cmap, sign-off (after the ECO stage; stale views), +43.4, 0, +4.3, , 0, 35884, 5503.1, 010_flat_timing
   010, ktex_top, sign-off (stale views), +28.8, 0, +6.3, , 0, 5539, 768.0, 010_flat_timing
   010, ktex_top, flat timing PASS, +11.2, , +6.3, , , , , 010_flat_timing
   011, all, own checks on deliberate faults, , , , , , , , 011_faults
   012, all, mutants check (source), , , , , , , , 012_mutants
   013, ktex_lane, clean sign-off PASS, +39.3, 0, +12.3, , 0, 10186, 1673.2, 013_clean_signoff
   013, ktex_cmap, clean sign-off PASS, +43.4, 0, +4.3, , 0, 35884, 5503.1, 013_clean_signoff
   013, ktex_top, clean sign-off PASS, +28.8, 0, +6.3, , 0, 5539, 768.0, 013_clean_signoff
   013, ktex_top, flat timing PASS (clean run), +11.2, , +6.3, , , , , 013_clean_signoff
   014, ktex_lane, release PASS (2 of 2 faults), +39.3, 0, +12.3, , 0, 10186, 1673.2, 014_release
   014, ktex_cmap, release PASS (2 of 2 faults), +43.4, 0, +4.3, , 0, 35884, 5503.1, 014_release
   014, ktex_top, release PASS (3 of 3 faults), +28.8, 0, +6.3, , 0, 5539, 768.0, 014_release
   014, ktex_top, flat timing PASS (release), +11.2, , +6.3, , , , , 014_release
   015, "ktex_cmap, ktex_top", directed mutant tests and proof job, , , , , , , , 015_mutants
   016, ktex_lane, sign-off PASS (hit latency fix), +35.6, 0, +12.4, , 0, 10453, 1689.5, 016_hit_latency
   016, ktex_cmap, sign-off PASS (rail-end blockages), +29.8, 0, +8.2, , 0, 36208, 5533.5, 016_hit_latency
   016, ktex_top, sign-off PASS, +17.0, 0, +5.8, , 0, 5477, 759.4, 016_hit_latency
   016, ktex_top, flat timing FAIL (func SS), -2.1, , +7.5, , , , , 016_hit_latency
   016, ktex_top, sign-off PASS (tap_ready port buffer), +33.2, 0, +5.1, , 0, 5518, 760.8, 016_hit_latency
   016, ktex_top, flat timing PASS (tap_ready port buffer), +13.5, , +5.1, , , , , 016_hit_latency
   017, ktex_top, "hit latency sweep, run 016 RTL and old fill model (1,200 runs: 0 over, 1 without a verdict)", , , , , , , , 017_hit_latency_sweep
   017, ktex_top, "hit latency sweep, release 1.1 RTL (1,200 runs: 0 over, 0 without a verdict)", , , , , , , , 017_hit_latency_sweep
   018, ktex_lane, release 1.1 PASS (2 of 2 faults), +35.6, 0, +12.4, , 0, 10453, 1689.5, 018_release_1_1
   018, ktex_cmap, release 1.1 PASS (2 of 2 faults), +24.4, 0, +10.0, , 0, 36614, 5556.2, 018_release_1_1
   018, ktex_top, make signoff FAIL (record of power only), +33.4, 0, +6.9, , 0, 5489, 760.2, 018_release_1_1
   018, ktex_top, release 1.1 PASS (3 of 3 faults), +33.4, 0, +6.9, , 0, 5489, 760.2, 018_release_1_1
   018, ktex_top, flat timing PASS (release 1.1), +18.0, , +6.9, , , , , 018_release_1_1
   019, ktex_cmap, "proof of the invariant behind mutant 104 PASS (1-inductive)", , , , , , , , 019_mutant_104_proof
   020, ktex_lane, make signoff PASS (release 1.1 commit), +35.6, 0, +12.4, , 0, 10453, 1689.5, 020_release_1_1_signoff
   020, ktex_cmap, make signoff PASS (release 1.1 commit), +24.4, 0, +10.0, , 0, 36614, 5556.2, 020_release_1_1_signoff
   020, ktex_top, make signoff PASS (release 1.1 commit), +33.4, 0, +6.9, , 0, 5489, 760.2, 020_release_1_1_signoff
   020, ktex_top, flat timing PASS (release 1.1 commit), +18.0, , +6.9, , , , , 020_release_1_1_signoff
   021, ktex_lane, spare cells: signoff PASS with --record, +30.0, 0, +13.1, , 0, 10522, 1706.0, 021_spare_cells
   021, ktex_cmap, spare cells: signoff PASS with --record, +48.6, 0, +8.3, , 0, 36695, 5594.4, 021_spare_cells
   021, ktex_top, spare cells: signoff PASS with --record, +20.3, 0, +5.7, , 0, 5813, 785.1, 021_spare_cells
   021, ktex_top, spare cells: flat timing PASS, +2.1, , +5.7, , , , , 021_spare_cells
   022, all, "CI jobs side by side (2,178 s before, 1,150 s after, both on 7 cores)", , , , , , , , 022_ci_time
   023, all, "spare cells, clean-checkout make signoff PASS at every level (8bc10e5), own checks pass", +20.3, , +5.7, , , 84596, , 023_spare_cells_clean
   024, ktex_lane, release 1.2 PASS (2 of 2 faults), +30.0, 0, +13.1, , 0, 10522, 1706.0, 024_release_1_2
   024, ktex_cmap, release 1.2 PASS (2 of 2 faults), +48.6, 0, +8.3, , 0, 36695, 5594.4, 024_release_1_2
   024, ktex_top, release 1.2 PASS (3 of 3 faults), +20.3, 0, +5.7, , 0, 5813, 785.1, 024_release_1_2
   024, all, "release 1.2 DRC draws, every one clean: lane 44/45, cmap 116/160, top 338/437 windows", , , , , 0, , , 024_release_1_2
   025, ktex_top_eco13, "metal-only ECO of release 1.2's top (7 spares, 16 nets routed again, 0 router violations)", +19.9, 0, +5.8, none, 0, 5813, 785.1, 025_eco_trip_seen
   025, ktex_top_eco13, "whole sign-off with --record: 31 passed, faults missed fill_valid_no_reset (Makefile order), then 2 of 2", +19.9, 0, +5.8, , 0, 5813, 785.1, 025_eco_trip_seen
   025, ktex_top_eco13, "own checks on the ECO: scan shift, four-state, flat timing (4 of 4), layout checks pass", +2.1, , +5.7, , , , , 025_eco_trip_seen
   026, all, "release 1.3 clean checkout: make signoff PASS at lane and cmap, ECO top failed on missing patched sources (3d70aa3)", , , , , , , , 026_release_1_3
   026, ktex_top_eco13, "release 1.3 (b19b783): make signoff PASS with frozen judged, own checks pass", +19.9, 0, +5.8, none, 0, 5813, 785.1, 026_release_1_3
   026, ktex_top_eco13, "release 1.3 --release PASS (4 of 4 faults), record 19 of 19", +19.9, 0, +5.8, , 0, 5813, 785.1, 026_release_1_3
   026, ktex_top_eco13, "release 1.3 DRC draws (default, seeds 10, 3, 4), every one clean: 197/437 windows, all 9 changed ones", , , , , 0, , , 026_release_1_3
   027, all, "rebuild of release 1.3 from an empty build: 6 of 6 base digests equal; make -j3 failed (top synthesis before the lane's views)", , , , , , , , 027_checks_after_1_3
   027, ktex_top_eco13, "flat timing with the 30 ps port-register limit and the SRAMs at 10%: 4 of 4 pass, cmap inside +59.2 (was +67.3); fails at a 10 ps limit", +2.1, , +8.1, , , , , 027_checks_after_1_3
   027, ktex_top_eco13, "sign-off with the cmap's assertions in the patched copy: PASS 33, gatesim 24 of 24", +19.9, 0, +5.8, none, 0, 5813, 785.1, 027_checks_after_1_3
   027, all, "clean checkout of 3c06b12: make signoff exit 0 (PASS lane 29, cmap 29, top 33; own checks pass)", +19.9, 0, +5.8, none, 0, , , 027_checks_after_1_3
