Trial synthesis of every level
==============================

The first synthesis of each level at the slow corner (SS, 0.63 V, 100 C)
counted the cells against the plan's estimates. ``REWEIGHT_UNITS`` is 4.

========= ======== ========== =========== ============================================
Level     Estimate First pass Current RTL Note
========= ======== ========== =========== ============================================
ktex_lane 20,000   7,875      7,919       2,622 registers, 2 register files
ktex_cmap 20,000   32,299     28,038      about 6,900 registers, 8 SRAMs; default
                                          effort first, high effort after
ktex_top  12,000   3,694      3,457       994 registers, partitions as black boxes
========= ======== ========== =========== ============================================

The lane is far under its estimate. Its arithmetic is smaller than the plan
assumed: the probe and trilinear weights are small multiples of powers of
two, so each reweight product is a 4 x 5-bit multiply, and the tap
coordinates are shifts and one subtraction. The lane is not over its size,
so ``REWEIGHT_UNITS`` stays at 4, which the throughput target needs; 2
units would give 6,896 cells and 2.25 Gpixels/s. The cmap is over its
estimate because of its 16 MSHRs with worst-case reservation, the 16-entry
FILL queue and the per-pixel compares in each bank. Clock-gating the wide
registers took it from 34,500 to 25,800 cells before the input
restructure (run 002) added about 1,200.

All levels together come to about 4 x 7,900 + 28,000 + 3,500 = 63,000
cells before scan, clock tree and repair, against the plan's 112,000. The
estimates were the plan's; the design was not padded to reach them.

SLVT at the tool's default leakage cost came out at about 44% of cells on a
stand-in netlist, over the 35% limit. With a higher leakage cost the placed
levels are at 8.6% (lane), 12.8% (cmap) and 4.6% (top).
