# Keep-out areas for the sensor's halo: a hard placement blockage, and rows
# cut around it so that the end caps and taps of later steps stay out too.

proc keep_out {x1 y1 x2 y2} {
  create_blockage -region [list $x1 $y1 $x2 $y2]

  set block [ord::get_db_block]
  set left [ord::microns_to_dbu $x1]
  set right [ord::microns_to_dbu $x2]
  set bottom [ord::microns_to_dbu $y1]
  set top [ord::microns_to_dbu $y2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row

    set west_sites [expr {($left - $row_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x + $site_width * (($right - $row_x + $site_width - 1) / $site_width)}]
    set east_sites [expr {($row_end - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}
