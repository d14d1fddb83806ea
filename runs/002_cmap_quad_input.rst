Cmap quad input cone
====================

The first cmap RTL found equal lines and bank conflicts of the incoming quad
on its pins, so that the registered ``quad_ready`` could admit the next
quad knowing the depth of this one. That put about 645 ps of logic behind
``quad_data``, which arrives 355 ps after the clock at the top's pins plus
the top's port buffer. Trial synthesis with an ideal clock::

  quad_data -> line compares -> decode-depth flags -> u_skid.head_left   -187 ps
  quad_data -> ... -> quad_ready                                          -222 ps

The skid now loads raw pixel records with an enable from registers, decode
works from the registered head, and ``quad_ready`` looks at the pins only
through two one-bit flags (two lines in one bank, a pixel over 2:1). A quad
with either flag is never followed at the next edge, which keeps the
15-cycle hit bound without knowing its exact depth.

=============================== ======= =====
Ideal-clock slack (ps)          Before  After
=============================== ======= =====
quad_data to skid registers     -187    +380
quad_data to quad_ready         +25     +28
pix_ready to output register    +12     +48
Cells                           26,998  28,256
=============================== ======= =====

The flag path to ``quad_ready`` reaches +28 ps only when synthesis' own
estimate does not credit the input with a clock-tree delay; with the
default estimate it is left about 15 gates deep (-186 ps ideal). The
partition bench kept one quad a cycle on six all-hit 2:1 patterns and a
largest hit latency of 15. Quads that follow a flagged quad now wait one
cycle more than before.
