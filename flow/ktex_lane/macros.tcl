# Replay queue SRAMs of the lane
#
# Both SRAMs stack along the east edge, upright (R0), so that their pins on
# the left edge face the lane's logic. The queue is written from the input
# register and read by the expander, which sit in the south half, so the
# stack starts just above the sensor blockage in the south-east corner.

source flow/common/macro_util.tcl
set halo $::env(KTEX_MACRO_HALO)
lassign [core_box] core_llx core_lly core_urx core_ury

set y [snap_up [expr {$core_lly + 4 + $halo}] 2.16]
foreach inst [macros_of fakeregfile_128x64] {
  lassign [macro_size $inst] width height
  set x [snap [expr {$core_urx - $halo - $width}] 0.432]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set y [snap_up [expr {$y + $height + 2 * $halo}] 2.16]
}
