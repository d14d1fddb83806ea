# Outline from the netlist's cell area at the partition's utilization, with
# an allowance for the cells that placement adds

set db [ord::get_db]
set block [ord::get_db_block]
set halo $::env(KTEX_MACRO_HALO)

# Registers count at the size of their scan twins, because the flops are
# swapped right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
    set master [$db findMaster SDF${edge}x${drive}_$suffix]
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# The die goes on 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows
# and M4 tracks), so that the partition's pins land on the top's tracks
# wherever the top puts it. The margin is a multiple of both.
set core_area [expr {$macro_area + $cell_area * $::env(KTEX_GROWTH) / $::env(KTEX_UTILIZATION)}]
set x_grid 0.432
set y_grid 2.16
set margin $::env(KTEX_CORE_MARGIN)
if {[info exists ::env(KTEX_WIDTH)]} {
  set core_width [expr {$x_grid * floor(($::env(KTEX_WIDTH) - 2 * $margin) / $x_grid + 1e-6)}]
} else {
  set core_width [expr {$x_grid * ceil(sqrt($core_area / $::env(KTEX_ASPECT)) / $x_grid - 1e-6)}]
}
# Rounded down to whole rows: rounded up, both partitions placed at 54.7%
# against the 56% target.
set core_height [expr {$y_grid * floor($core_area / $core_width / $y_grid + 1e-6)}]

set die_width [format %.3f [expr {$core_width + 2 * $margin}]]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [format %.3f [expr {$margin + $core_width}]] [format %.3f [expr {$margin + $core_height}]]]

puts [format "Outline: cells %.1f um2 as scan twins, macros with halos %.1f um2, die %.2f x %.2f um" \
  $cell_area $macro_area $die_width $die_height]
