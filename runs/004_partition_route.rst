Partitions to GDS
=================

Both partitions were taken from placement through scan stitching, clock
tree, repair, routing and fill to GDS, 8 threads (the cmap's route at 4).

Runs that decided something:

1. **Scan enable timed at the core clock (lane).** After the tree, setup was
   -220 ps (TNS -118,712 ps) at the clock gates' test-enable pins, and repair
   swapped 2,111 cells to a faster Vt. ``scan_en`` is static in functional
   mode, so the flow's post-tree step now times it for hold only (input
   delay 0, setup false path), so that shift-path hold is still repaired.
   The sign-off constraints are unchanged and hold it by case analysis.
2. **Replay SRAM pins (lane).** 618 router violations, all at the SRAMs' west
   edge: 311 M4 spacing, 139 M4 shorts, 90 end-of-line. With the macros on
   the 0.432 um grid an M5 track crosses each 24 nm M4 pin, and the via
   dropped there lands 13 nm from the SRAM's own supply stripe. Restricting
   vias in pins did not help (613, then 593). The SRAMs are now placed 24 nm
   west of the grid: no violations.
3. **Hold margin 15 to 5 ps.** Lane hold buffers 1,429 to 602 (cells 10,356
   to 9,529, utilization 61.0% to 58.8%), setup unchanged at +30 ps; cmap
   hold buffers 5,614 to 4,410. At 15 ps the flow's hold equalled
   sign-off's exactly.
4. **Netlist names.** The first whole lane sign-off could not read the
   netlist, because ``scan_en_tree_0_0`` named both a cell and a net, and 148
   nets lost their parasitics. The buffers and nets now have distinct names.
5. **Port buffers (cmap).** Sign-off's electrical check failed on
   ``quad_valid``, which met an AND gate with no buffer. A script now fixes a
   ``BUFx2`` on every port without one after global placement (34 in the
   cmap, none in the lane).

========= ============ ====== ========= ==== ========= ========= ========== ======== ====
Level     Die (um)     Cells  Cell area Util WNS (ps)  Hold (ps) Overflow   Router   SLVT
                                                                            DRC
========= ============ ====== ========= ==== ========= ========= ========== ======== ====
ktex_lane 43.20x92.88  9,529  1,616.8   58.8 +30.7     +7.3      none       0        2.3%
ktex_cmap 183.60x86.40 35,221 5,439.6   60.3 +22.9     +4.2      23 tracks  0        7.7%
========= ============ ====== ========= ==== ========= ========= ========== ======== ====

The figures are the flow's own, at SS (setup) and FF (hold). Sign-off on
the same layouts read +35.9/+7.5 ps (lane) and +35.0/+5.2 ps (cmap). Clock
insertion delay is 191 to 201 ps in the lane (10 ps skew) and 276 to 301 ps
in the cmap (26 ps). The cmap carries 4,149 hold buffers, about 1,700 of
them on the skid registers, whose ``quad_data`` inputs have a minimum delay
of 0. Utilization here counts cells and taps over the core, macros
excluded; the 56% target was set at placement, and clock tree and repair
added 3 to 5 points.

Not run here: the scan shift simulation, IR drop and SRAM power (both need
a sign-off power run with a passing bench).
