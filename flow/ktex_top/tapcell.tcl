# Rows and taps
#
# Rows stop at the macros' halos and at every hard placement blockage, which
# at this level covers the channels between lanes and the sensor halo, so no
# tap lands where no other cell may go. Pieces under 10 um are dropped.

set block [ord::get_db_block]
set shortest [ord::microns_to_dbu 10.0]

foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set cut [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$cut xMin] || [$box xMin] >= [$cut xMax] || [$box yMax] <= [$cut yMin] || [$box yMin] >= [$cut yMax]} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        set west_sites [expr {([$cut xMin] - [$box xMin]) / $site_width}]
        set east_x [expr {[$box xMin] + $site_width * (([$cut xMax] - [$box xMin] + $site_width - 1) / $site_width)}]
        set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
        odb::dbRow_destroy $row
        if {$west_sites * $site_width >= $shortest} {
            odb::dbRow_create $block ${name}_w $site [$box xMin] $y $orient HORIZONTAL $west_sites $site_width
        }
        if {$east_sites * $site_width >= $shortest} {
            odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 10
