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

# Core on a grid of two rows, near the plan's aspect or at a given die width
set core_area [expr {$macro_area + $cell_area * $::env(KTEX_GROWTH) / $::env(KTEX_UTILIZATION)}]
set grid 0.54
set margin $::env(KTEX_CORE_MARGIN)
if {[info exists ::env(KTEX_WIDTH)]} {
  set core_width [expr {$grid * floor(($::env(KTEX_WIDTH) - 2 * $margin) / $grid)}]
  set core_height [expr {$grid * ceil($core_area / $core_width / $grid)}]
} else {
  set core_width [expr {$grid * ceil(sqrt($core_area / $::env(KTEX_ASPECT)) / $grid)}]
  set core_height [expr {$grid * ceil($core_width * $::env(KTEX_ASPECT) / $grid)}]
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2 as scan twins, macros with halos %.1f um2, die %.2f x %.2f um" \
  $cell_area $macro_area $die_width $die_height]
