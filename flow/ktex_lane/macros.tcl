# Replay queue SRAMs of the lane
#
# Both SRAMs stack along the east edge, upright (R0), so that their pins on
# the left edge face the lane's logic. The queue is written from the input
# register and read by the expander, which sit in the south half, so the
# stack starts just above the sensor blockage in the south-east corner.

source flow/common/macro_util.tcl

# The SRAMs' M4 pins are 24 nm squares, 24 nm from their own supply stripes.
# With an M5 track through them the router drops its via on the pin, and the
# via's landing breaks the end-of-line rules against the stripes. Half an M5
# pitch off the 0.432 um grid no track crosses a pin, so the pins are reached
# along M4 and the via stands clear of the SRAM.
set pin_offset 0.024
set halo $::env(KTEX_MACRO_HALO)
lassign [core_box] core_llx core_lly core_urx core_ury

set y [snap_up [expr {$core_lly + 4 + $halo}] 2.16]
foreach inst [macros_of fakeregfile_128x64] {
  lassign [macro_size $inst] width height
  set x [expr {[snap [expr {$core_urx - $halo - $width}] 0.432] - $pin_offset}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set y [snap_up [expr {$y + $height + 2 * $halo}] 2.16]
}
