Partition placement
===================

Both partitions were placed from the real RTL with ideal clocks, SS setup
and FF hold, 8 threads.

Three runs decided something:

1. The cmap placed at -22.1 ps because the floorplan's and the stock flow's
   repair used the platform's barred ``*xp*`` cells (11,075 in the cmap),
   among them a delay cell as a port buffer on a failing path. The barred
   list is now passed on the command line for the partitions, since the
   platform overwrites the variable.
2. The cmap placed at -70.7 ps on ``quad_valid`` to ``u_admit.quad_ready``
   (arithmetic on the raw valid), and later at -44 ps on line compares
   before the skid register. Both went with the RTL change of run 002.
3. A first crossing split of 40/20/40 gave -37.8 ps and -4,182 ps TNS, all
   on ``laneN_pix_ready`` paths into the cmap's 88-bit output load. The
   split is now made per signal (plan, "Port budgets").

The stock post-placement repair also fixed hold, and on the lane it put
hold buffers on SRAM inputs ahead of a fan-out on the critical path, which
cost 36 ps of setup. After placement only setup is repaired now; hold is
repaired after the clock tree.

=========== ============ ======= ========== ==== ======== ======== =========
Level       Die (um)     Cells   Cell area  Util Overflow WNS (ps) Hold (ps)
=========== ============ ======= ========== ==== ======== ======== =========
ktex_lane   43.20x92.88  8,831   1,534.7    55.8 0.0985   +59.3    -18.7
ktex_cmap   183.60x86.40 30,530  4,962.8    55.1 0.0987   +47.8    -2.8
=========== ============ ======= ========== ==== ======== ======== =========

Hold is negative before the tree, as expected; the SRAMs' 50 ps hold is
handled at the clock-tree stage. Worst setup paths: in the lane the probe
coordinate sum built as a chain of full-adder cells; in the cmap the
lowest-free MSHR choice feeding the message's MSHR field.
