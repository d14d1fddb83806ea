# Data and tag SRAMs of the four banks
#
# Banks go side by side from west to east in bank order. In each bank the
# data SRAM (MY) stands at the west side and the tag SRAM (R0) at the east
# side, so that their pin edges face each other across the bank's lookup
# logic and valid bits. They are centred in height, between the input
# register and decode along the south edge and the output registers along
# the north edge.

source flow/common/macro_util.tcl
set halo $::env(KTEX_MACRO_HALO)
lassign [core_box] core_llx core_lly core_urx core_ury

set data [macros_of fakeram_256x64]
set tags [macros_of fakeram7_256x32]
set bank_width [expr {($core_urx - $core_llx) / [llength $data]}]

foreach data_inst $data tag_inst $tags {
  set bank [lsearch -exact $data $data_inst]
  set bank_llx [expr {$core_llx + $bank * $bank_width}]
  set bank_urx [expr {$bank_llx + $bank_width}]

  lassign [macro_size $data_inst] width height
  set y [snap [expr {($core_lly + $core_ury - $height) / 2}] 2.16]
  # Bank 0's data SRAM goes flush with the west core edge. Rounded up to the
  # grid, it left a 0.38 um channel between its halo and the edge, where the
  # grid generator put 24 nm straps whose vias broke V5.M5.EN.1.
  if {$bank == 0} {
    set x [snap [expr {$bank_llx + $halo}] 0.432]
  } else {
    set x [snap_up [expr {$bank_llx + $halo}] 0.432]
  }
  place_macro -macro_name [$data_inst getName] -location [list $x $y] -orientation MY -exact

  lassign [macro_size $tag_inst] width height
  set x [snap [expr {$bank_urx - $halo - $width}] 0.432]
  place_macro -macro_name [$tag_inst getName] -location [list $x $y] -orientation R0 -exact
}
