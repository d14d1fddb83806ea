# Well taps and end caps
#
# Rows are cut around the macros by the halo. A cell must lie within 30 um
# of a tap along both its wells, and taps at 25 um stay inside that in the
# checkerboard that tapcell lays.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
